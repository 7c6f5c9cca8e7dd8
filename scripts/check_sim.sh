#!/bin/bash
set -u
[ $# -ge 3 ] || { echo "usage: check_sim.sh LOG PASS_LINE COMMAND..."; exit 2; }
log=$1
pass=$2
shift 2
mkdir -p "$(dirname "$log")"

start=$SECONDS
timeout --kill-after=10 "${CHECK_TIMEOUT:-600}" "$@" > "$log" 2>&1
status=$?
seconds=$((SECONDS - start))

# VERDICT
# A run passes only when it ends in time with status 0, prints its pass line and reports no error.
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
    verdict="FAIL time-out after $seconds s"
elif [ $status -ne 0 ]; then
    verdict="FAIL exit status $status"
elif grep -qE '^(ERROR|FATAL|Error|Fatal)' "$log"; then
    verdict="FAIL error reported"
elif ! grep -qF "$pass" "$log"; then
    verdict="FAIL no '$pass' line"
else
    verdict="PASS"
fi

tail -n 40 "$log"
echo "check: $verdict ($log, $seconds s)"
[ "$verdict" = PASS ]
