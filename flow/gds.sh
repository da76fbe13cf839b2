#!/bin/sh
# GDS of one level, streamed with KLayout

set -e
out=build/$LEVEL
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# Take the kit flow's layer map at run time, next to a copy of its technology file
mkdir -p $out/gds
cp $PLATFORM_DIR/sg13g2.lyt $PLATFORM_DIR/sg13g2.map $PLATFORM_DIR/sg13g2.lyp $out/gds/

gds_files=$kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds
for macro in $MACROS; do
  gds_files=$gds_files,$kit/sg13g2_sram/gds/$macro.gds
done
# A hardened block's own GDS goes in after the kit's, in place of its abstract
block_gds=$(echo $BLOCK_GDS | tr ' ' ',')
flow/lib/run.sh $out/logs/6_gds.log klayout -zz -r flow/gds.py \
  -rd def_file=$out/6_final.def -rd tech_file=$out/gds/sg13g2.lyt -rd lefs="$(cat $out/3_place.lefs)" \
  -rd gds_files=$gds_files -rd block_gds="$block_gds" -rd out_file=$out/6_final.gds -rd design=$LEVEL

# Picture of the routed layout
flow/lib/run.sh $out/logs/6_image.log klayout -zz -r flow/lib/layout_image.py \
  -rd layout_file=$out/6_final.def -rd image=$out/6_final.png -rd lefs="$(cat $out/3_place.lefs)"
