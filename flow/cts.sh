#!/bin/sh
# Clock tree stage of one level

set -e
out=build/$LEVEL

# Build the trees at the slow corner, then repair at slow and fast
flow/lib/run.sh $out/logs/4_1_tree.log openroad -exit -no_init flow/cts.tcl
flow/lib/check_log.sh $out/logs/4_1_tree.log
flow/lib/run.sh $out/logs/4_2_repair.log openroad -exit -no_init flow/cts_repair.tcl
flow/lib/check_log.sh $out/logs/4_2_repair.log

# Report each mode and corner, one corner a session
for mode in func shift; do
  for corner in slow fast; do
    env STAGE=4_cts MODE=$mode CORNER=$corner flow/lib/run.sh $out/logs/4_cts_${mode}_$corner.log \
      openroad -exit -no_init flow/timing.tcl
    flow/lib/check_log.sh $out/logs/4_cts_${mode}_$corner.log
  done
done
cp $out/reports/4_cts_latency_slow.rpt $out/reports/4_cts_latency.rpt
