#!/bin/bash
set -uo pipefail
log=$1
prefix=$2
shift 2

poppy sim "$@" > "$log" 2>&1
status=$?
echo "$prefix: log $log"
grep -E "^$prefix" "$log" || true

# a run passes only with exit 0 and its own pass line
if [ "$status" -ne 0 ] || ! grep -q "^$prefix: PASS" "$log"; then
    echo "$prefix: FAIL, poppy exit $status, log $log"
    grep -E '^(ERROR|FATAL|Error|Fatal)' "$log" | head -n 5
    exit 1
fi
