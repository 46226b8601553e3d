#!/usr/bin/env bash
set -uo pipefail
reason=$1
log=$2
shift 2
"$@" >"$log" 2>&1
status=$?
if [ $status -eq 0 ]; then
    echo "expect_fail: '$*' passed on a bad input (log $log)"
    exit 1
fi
if ! grep -q -- "$reason" "$log"; then
    echo "expect_fail: '$*' failed, but without '$reason' (log $log)"
    tail -n 20 "$log"
    exit 1
fi
echo "expect_fail: failed as expected: $(grep -m1 -- "$reason" "$log")"
