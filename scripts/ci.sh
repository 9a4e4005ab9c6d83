#!/usr/bin/env bash
# CI steps; each one runs even after an earlier one failed, and any failure
# fails the whole.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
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

# model and benches
step model-test make model-test
step bench-part make bench-part
step bench-top make bench-top
step mutants-part make mutants-part
step mutants-top make mutants-top

# partition through global placement
step part-place make part-place
step part-check make part-check
step part-early make part-early

# top constraints on its synthesized netlist, with the placed partition's views
step top-abstract make top-abstract
step top-early make early-top

echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
