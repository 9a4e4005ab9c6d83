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

# model, benches with coverage, and mutants
step model-test make model-test
step bench-part make bench-part
step bench-top make bench-top
step mutants-part make mutants-part
step mutants-top make mutants-top

# partition through global placement
step part-place make part-place
step part-check make part-check
step outline-check make outline-check
step part-early make part-early

# top constraints on its synthesized netlist, with the placed partition's views
step top-abstract make top-abstract
step top-early make early-top

# own checks that need no routed layout, each on a good and a bad input
step assert-check make assert-check
step upf-check make upf-check-demo
step clamp-check make clamp-check-demo \
    TOP_NETLIST=build/flow/pme_top/results/asap7/pme_top/base/1_2_yosys.v \
    PART_NETLIST=build/flow/pme_part/results/asap7/pme_part/base/1_2_yosys.v

echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
