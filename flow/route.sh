#!/bin/sh
# Final stage of one level, from the detailed routes: timing repair on the
# extracted routes, the final database, and its timing on extracted wires

set -e
out=build/$LEVEL

flow/lib/run.sh $out/logs/5_3_eco.log openroad -exit -no_init flow/eco.tcl
flow/lib/check_log.sh $out/logs/5_3_eco.log
flow/lib/run.sh $out/logs/6_finish.log openroad -exit -no_init flow/finish.tcl
flow/lib/check_log.sh $out/logs/6_finish.log

# Report each mode and corner on the extracted wires, one corner a session
for mode in func shift; do
  for corner in slow fast; do
    env STAGE=6_final MODE=$mode CORNER=$corner RCX_RULES=$RCX_RULES flow/lib/run.sh $out/logs/6_final_${mode}_$corner.log \
      openroad -exit -no_init flow/timing.tcl
    flow/lib/check_log.sh $out/logs/6_final_${mode}_$corner.log
  done
done
