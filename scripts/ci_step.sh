#!/usr/bin/env bash
# Run one CI step, log it, and record its outcome for the summary.
set -u
name="$1"
shift
mkdir -p build/ci
log="build/ci/$name.log"
start=$(date +%s)
echo "=== $name: $*"
if "$@" >"$log" 2>&1; then
    outcome=passed
else
    outcome=failed
fi
seconds=$(( $(date +%s) - start ))
tail -n 15 "$log"
echo "=== $name $outcome in ${seconds} s"
echo "$name $outcome $seconds" >>build/ci/steps.txt
