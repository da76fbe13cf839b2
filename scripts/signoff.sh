#!/bin/bash
# Sign-off of every level from committed files: the flow to GDS and hand-off
# views, the sign-off command on the partition and then the top, and the
# project's own checks. Every step runs; the script fails if any step fails.

cd "$(dirname "$0")/.."
jobs=${SIGNOFF_JOBS:-8}
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "signoff: step $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "signoff: step $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "signoff: step $name FAILED in $((SECONDS - start)) s"
    fi
}

# Both levels to GDS, with their views
step flow make views

# The sign-off command, whole, the partition first: the top's levels check
# reads the partition's verdict
step signoff-partition signoff run signoff/toa_partition.toml -j "$jobs" --record
step signoff-top signoff run signoff/toa_top.toml -j "$jobs" --record

# The project's own checks and their bad inputs
step own-checks make own-checks

if [ "$failed" -ne 0 ]; then
    echo "signoff: failed steps:$failures"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
