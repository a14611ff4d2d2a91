#!/bin/bash
# Runs each named make target and counts the passes and failures. With -j N,
# up to N targets run side by side, each with its output in a log of its own
# that is printed, in the order given, once the target ends.
set -u
cd "$(dirname "$0")/.."

jobs=1
if [ "${1:-}" = "-j" ]; then
    jobs=$2
    shift 2
fi

passed=0
failed=0
failures=""

report() {
    local target=$1 status=$2 seconds=$3
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "=== $target passed in $seconds s"
    else
        failed=$((failed + 1))
        failures="$failures $target"
        echo "=== $target FAILED in $seconds s"
    fi
}

if [ "$jobs" -le 1 ]; then
    for target in "$@"; do
        echo "=== make $target"
        start=$(date +%s)
        make --no-print-directory "$target"
        report "$target" $? $(( $(date +%s) - start ))
    done
else
    logs=build/checks
    mkdir -p "$logs"
    declare -A pids
    for target in "$@"; do
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n
        done
        rm -f "$logs/$target.status"
        ( start=$(date +%s); make --no-print-directory "$target" > "$logs/$target.log" 2>&1; status=$?
          echo "$status $(( $(date +%s) - start ))" > "$logs/$target.status" ) &
        pids[$target]=$!
    done
    for target in "$@"; do
        wait "${pids[$target]}"
        echo "=== make $target"
        cat "$logs/$target.log"
        if [ -f "$logs/$target.status" ]; then
            read -r status seconds < "$logs/$target.status"
        else
            status=1
            seconds=0
            echo "no status of $target"
        fi
        report "$target" "$status" "$seconds"
    done
fi

if [ -n "$failures" ]; then
    echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
