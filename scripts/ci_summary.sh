#!/usr/bin/env bash
# Print the CI steps and the closing count; fail when a step failed or none ran.
set -u
steps=build/ci/steps.txt
if [ ! -s "$steps" ]; then
    echo "no CI step ran"
    echo "0 passed, 1 failed"
    exit 1
fi
column -t "$steps" 2>/dev/null || cat "$steps"
passed=$(grep -c ' passed ' "$steps")
failed=$(grep -c ' failed ' "$steps")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
