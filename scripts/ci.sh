#!/bin/bash
# Continuous integration steps

cd "$(dirname "$0")/.."
jobs=${CI_JOBS:-8}
passed=0
failed=0
failures=""

# Run one named step and count its verdict
step() {
    local name=$1
    shift
    echo "ci: step $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: step $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: step $name FAILED in $((SECONDS - start)) s"
    fi
}

# Function checks of both levels on the RTL
step function-partition signoff run signoff/toa_partition.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff/ci_toa_partition
step function-top signoff run signoff/toa_top.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff/ci_toa_top

# Every directed case through the testbench
step bench-cases make bench-cases

# Synthesis of both levels and the partition through global placement
step flow-partition make ci-flow
step early-partition signoff run signoff/toa_partition.toml --early build/toa_partition/3_place.odb

# Scan shift and four-state reset on the partition, and their bad inputs
step scan-shift-partition make scan-shift-partition
step reset-x-partition make reset-x-partition
step test-scan-shift make test-scan-shift
step test-reset-x make test-reset-x

# The top on the partition's placed abstract
step flow-top make check-floorplan-top
step early-top signoff run signoff/toa_top.toml -D views=abstract --early build/toa_top/3_place.odb

if [ "$failed" -ne 0 ]; then
    echo "ci: failed steps:$failures"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
