#!/bin/bash
# Runs each CI step, keeps going after a failure, and ends with one summary line.
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

step lock         signoff lock
step formal       make --no-print-directory formal
step bench-top    make --no-print-directory bench-top
step bench-slice  make --no-print-directory bench-slice
step place-slice  make --no-print-directory ci-place
step early-slice  make --no-print-directory early-slice
step early-top    make --no-print-directory early-top
step floorplan    make --no-print-directory check-floorplan-ci
step four-state   make --no-print-directory sim4-rtl
step gate-check   make --no-print-directory gate-check
step share-check  make --no-print-directory share-check
step engine-check make --no-print-directory engine-check
step upset-check  make --no-print-directory upset-check
step split-check  make --no-print-directory split-check
step step-check   make --no-print-directory step-check
step coverage     make --no-print-directory bench-coverage

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
