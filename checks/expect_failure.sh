#!/usr/bin/env bash
# Self-test step: the command must fail, and its output must hold every message
# Usage: expect_failure.sh NAME LOG MESSAGE... -- COMMAND...
set -u

name=$1
log=$2
shift 2
messages=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    messages+=("$1")
    shift
done
shift

if "$@" > "$log" 2>&1; then
    echo "SELFTEST FAIL: $name passed on a bad input (log in $log)"
    exit 1
fi
for message in "${messages[@]}"; do
    if ! grep -qF -- "$message" "$log"; then
        echo "SELFTEST FAIL: $name failed without '$message' (log in $log)"
        tail -n 5 "$log"
        exit 1
    fi
done
echo "SELFTEST PASS: $name fails as it must (${#messages[@]} messages)"
