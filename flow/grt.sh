#!/bin/sh
# Shift-mode hold repair and global routing stage of one level

set -e
out=build/$LEVEL

flow/lib/run.sh $out/logs/5_0_shift.log openroad -exit -no_init flow/shift_hold.tcl
flow/lib/check_log.sh $out/logs/5_0_shift.log
flow/lib/run.sh $out/logs/5_1_grt.log openroad -exit -no_init flow/grt.tcl
flow/lib/check_log.sh $out/logs/5_1_grt.log
flow/lib/check_overflow.sh $out/logs/5_1_grt.log
