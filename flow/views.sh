#!/bin/sh
# Gather the hand-off views of both levels under build/views/LEVEL:
# GDS, LEF, Liberty for each corner, netlist, SPEF, and SDC for each mode and
# corner

set -e
# Name the commit that made the views, and whether its files were changed
mkdir -p build/views
{
  echo "commit $(git rev-parse HEAD)"
  if [ -n "$(git status --porcelain -- rtl flow constraints scripts signoff Makefile)" ]; then
    echo "changed files: yes, the views do not match the commit"
  else
    echo "changed files: none"
  fi
  echo "made $(date -u +%Y-%m-%dT%H:%M:%SZ)"
  echo "run ${RUN:-unnamed}"
} > build/views/MANIFEST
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
  env LEVEL=$level BLOCK_VIEWS=abstract_final SPEF=$views/$level.spef ALL_CORNERS=1 RCX_RULES=$RCX_RULES \
    flow/lib/run.sh $out/logs/views_spef.log openroad -exit -no_init flow/spef.tcl
  flow/lib/check_log.sh $out/logs/views_spef.log
  rm $views/$level.spef
  for corner in slow typ fast; do
    grep -q "^\*C_UNIT" $views/${level}_$corner.spef || { echo "views: no ${level}_$corner.spef"; exit 1; }
  done

  # Write stand-alone constraints for each mode and corner, with the port
  # budgets referred to the ideal clock edge on these parasitics
  for mode in func shift; do
    for corner in slow typ fast; do
      env LEVEL=$level MODE=$mode CORNER=$corner VIEWS_DIR=build/views BLOCK_VIEWS=abstract_final \
        flow/lib/run.sh $out/logs/views_sdc_${mode}_$corner.log \
        openroad -exit -no_init -threads 1 scripts/write_handoff_sdc.tcl
      flow/lib/check_log.sh $out/logs/views_sdc_${mode}_$corner.log
      echo "views: $views/${level}_${mode}_$corner.sdc"
    done
  done
  echo "views: $views"
  ls -l $views
done
