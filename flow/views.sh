#!/bin/sh
# Gather the hand-off views of both levels under build/views/LEVEL:
# GDS, LEF, Liberty for each corner, netlist, SPEF and SDC

set -e
for level in toa_partition toa_top; do
  out=build/$level
  views=build/views/$level
  rm -rf $views
  mkdir -p $views
  cp $out/6_final.gds $views/$level.gds
  cp $out/abstract_final/$level.lef $views/$level.lef
  for corner in slow typ fast; do
    cp $out/abstract_final/${level}_$corner.lib $views/${level}_$corner.lib
  done
  cp $out/6_final.v $views/$level.v
  for mode in func shift; do
    cp constraints/${level}_$mode.sdc $views/${level}_$mode.sdc
  done
  env LEVEL=$level BLOCK_VIEWS=abstract_final SPEF=$views/$level.spef RCX_RULES=$RCX_RULES \
    flow/lib/run.sh $out/logs/views_spef.log openroad -exit -no_init flow/spef.tcl
  flow/lib/check_log.sh $out/logs/views_spef.log
  echo "views: $views"
  ls -l $views
done
