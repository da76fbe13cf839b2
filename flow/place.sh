#!/bin/sh
# Placement stage of one level

set -e
out=build/$LEVEL

# Place and repair in the functional mode
flow/lib/run.sh $out/logs/3_place.log openroad -exit -no_init flow/place.tcl
flow/lib/check_log.sh $out/logs/3_place.log

# Report scan shift timing on the same placement
env MODE=shift flow/lib/run.sh $out/logs/3_place_shift.log openroad -exit -no_init flow/report.tcl
flow/lib/check_log.sh $out/logs/3_place_shift.log

# Draw the placed layout
flow/lib/run.sh $out/logs/3_place_image.log klayout -zz -r flow/lib/layout_image.py \
  -rd layout_file=$out/3_place.def -rd image=$out/3_place.png -rd lefs="$(cat $out/3_place.lefs)"
