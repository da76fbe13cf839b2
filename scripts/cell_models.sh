#!/bin/bash
# Kit cell and SRAM models for gate-level simulation

set -eo pipefail
out=$1
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

# Delay every flop and latch output by 100 ps in a run-time copy of the cells
# The kit's models have no delays, so a flop on a clock gate or behind clock
# buffers would otherwise take its neighbour's new value in the same edge.
sed 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #(0.1) (Q, int_fwire_IQ);/' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$out/sg13g2_stdcell.v"
count=$(grep -c 'buf #(0.1) (Q, int_fwire_IQ);' "$out/sg13g2_stdcell.v")
if [ "$count" -lt 10 ]; then
  echo "cell_models: only $count flop outputs delayed; the kit's models have changed" >&2
  exit 1
fi

# List the cells, the primitives and the SRAMs with their behavioural cores
echo "$out/sg13g2_stdcell.v"
echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
for macro in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
  RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist; do
  echo "$kit/sg13g2_sram/verilog/$macro.v"
done
