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

# The partition to GDS with its views, and the top to placement beside it;
# two stages at a time, so that the top's synthesis, floorplan and placement
# run beside the partition's later stages (each stage pins its own thread
# count)
step flow-partition make -j "${FLOW_JOBS:-2}" gds-partition abstract-partition-final place-top

# The checks that give the record's figures (runs/signoff.csv), in a run of
# their own, since a release run compares its figures with the record and
# cannot write it
record_checks=design,size,structure,placement,parasitics,corners,slack,constrained,routing,power,exceptions,bench

# The sign-off command on the partition (the record's figures, then every
# check at the release bars, with nothing open) beside the top's flow from
# its clock tree to GDS and the views of both levels. The partition's
# sign-off reads only its own build folder. The top's levels check reads the
# partition's verdict, so the top's sign-off waits for it.
partition_jobs=${PARTITION_SIGNOFF_JOBS:-4}
partition_log=build/signoff_partition.log
rm -f "$partition_log" "$partition_log.record" "$partition_log.release"
echo "signoff: the partition's sign-off starts beside the top's flow, output in $partition_log"
( signoff run signoff/toa_partition.toml -j "$partition_jobs" --only "$record_checks" --record \
    --out build/signoff/record_toa_partition > "$partition_log" 2>&1
  echo $? > "$partition_log.record"
  signoff run signoff/toa_partition.toml -j "$partition_jobs" --release >> "$partition_log" 2>&1
  echo $? > "$partition_log.release" ) &
partition_pid=$!
step flow make -j "${FLOW_JOBS:-2}" views
wait $partition_pid
cat "$partition_log"
# A missing status is a failure
step record-partition test "$(cat "$partition_log.record" 2>/dev/null)" = 0
step signoff-partition test "$(cat "$partition_log.release" 2>/dev/null)" = 0

step record-top signoff run signoff/toa_top.toml -j "$jobs" --only "$record_checks" --record \
    --out build/signoff/record_toa_top

# Run the project's own checks and their bad inputs beside the top's sign-off,
# whose layout checks take most of an hour; they read the built databases and
# export into folders of their own
own_log=build/own_checks.log
rm -f "$own_log" "$own_log.status"
echo "signoff: own checks start beside the top's sign-off, output in $own_log"
( start=$SECONDS
  make --no-print-directory own-checks > "$own_log" 2>&1
  status=$?
  echo "signoff: own checks ended with status $status in $((SECONDS - start)) s" >> "$own_log"
  echo $status > "$own_log.status" ) &
own_pid=$!
step signoff-top signoff run signoff/toa_top.toml -j "$jobs" --release

# Collect the own checks' output; a missing status is a failure
wait $own_pid
cat "$own_log"
step own-checks test "$(cat "$own_log.status" 2>/dev/null)" = 0

if [ "$failed" -ne 0 ]; then
    echo "signoff: failed steps:$failures"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
