#!/usr/bin/env bash
# Totals of the DFT simulation logs
set -uo pipefail

passed=0
failed=0
if [ $# -eq 0 ]; then
    echo "FAIL: no logs to add up"
    exit 1
fi

# Add up each log, and count a log without a result line or with a failed exit as one failure
for log in "$@"; do
    if [ ! -s "$log" ]; then
        echo "FAIL: no log $log"
        failed=$((failed + 1))
        continue
    fi
    result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
    status=$(sed -n 's/^exit status \([0-9]*\)$/\1/p' "$log" | tail -1)
    if [ -z "$result" ]; then
        echo "FAIL: $log has no result line, so the simulation did not finish"
        failed=$((failed + 1))
        continue
    fi
    log_passed=${result%% passed*}
    log_failed=${result#*, }
    log_failed=${log_failed%% failed}
    passed=$((passed + log_passed))
    failed=$((failed + log_failed))
    if [ -z "$status" ]; then
        echo "FAIL: $log has no exit status"
        failed=$((failed + 1))
    elif [ "$status" != 0 ] && [ "$log_failed" = 0 ]; then
        echo "FAIL: $log ended with exit status $status"
        failed=$((failed + 1))
    fi
done

if [ "$passed" -eq 0 ] && [ "$failed" -eq 0 ]; then
    echo "FAIL: the logs hold no checks"
    failed=1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
