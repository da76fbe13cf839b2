#!/bin/bash
# Four-state reset simulation of a level

cd "$(dirname "$0")/.."
level=$1
edit=""
if [ "$2" = "--edit" ]; then
  edit=$(realpath -e "$3") || exit 2
fi
out=build/own/$level/reset_x${edit:+_$(basename "$edit" .ys)}
mkdir -p "$out"

# Stop with status 2 when the simulation cannot run
cannot_run() {
  echo "reset_x: $level cannot run: $*"
  exit 2
}

# Take the synthesized netlists; the top's partitions are the partition's netlist
case $level in
  toa_partition)
    netlists=(build/toa_partition/1_synth.v)
    defines=()
    outputs=7
    data_inputs=13
    ;;
  toa_top)
    netlists=(build/toa_top/1_synth.v build/toa_partition/1_synth.v)
    defines=(-DTOP_LEVEL)
    outputs=130
    data_inputs=3
    ;;
  *)
    echo "usage: scripts/reset_x.sh toa_partition|toa_top [--edit FILE.ys]"
    exit 2
    ;;
esac
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || cannot_run "no netlist $netlist"
done

# Apply a test's edit to a copy of the level's own netlist
if [ -n "$edit" ]; then
  echo "reset_x: editing ${netlists[0]} with $edit"
  liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  TMPDIR=/tmp timeout 600 yosys -q -l "$out/edit.log" \
    -p "read_liberty -lib $liberty; read_verilog ${netlists[0]}; hierarchy -top $level; script $edit; write_verilog -noattr $out/edited.v" \
    > /dev/null 2>&1 || cannot_run "yosys failed, see $out/edit.log"
  netlists[0]=$out/edited.v
fi

# Compile with the kit's models
models=$(scripts/cell_models.sh "$out/models") || cannot_run "no cell models"
echo "reset_x: compiling ${netlists[*]}"
timeout 900 iverilog -g2012 "${defines[@]}" -s reset_x_tb -o "$out/sim.vvp" \
  scripts/reset_x_tb.sv "${netlists[@]}" $models > "$out/compile.log" 2>&1 \
  || cannot_run "iverilog failed, see $out/compile.log"
if grep -v "sorry: ifnone with an edge-sensitive path" "$out/compile.log" | grep -qi "error\|warning"; then
  cannot_run "iverilog reported problems, see $out/compile.log"
fi

# Run from every register and data input unknown through both resets
echo "reset_x: simulating, log in $out/sim.log"
timeout 1800 vvp -n "$out/sim.vvp" | tee "$out/sim.log" | grep "^reset_x_tb:"
[ "${PIPESTATUS[0]}" -eq 0 ] || cannot_run "vvp failed or timed out, see $out/sim.log"

# Judge every control output in every sampled cycle
# A data input that was known in any sampled cycle leaves the run without its
# premise, so it stops the check instead of passing it.
misses=0
judged=0
mask_known=0
unknown_inputs=()
while read -r line; do
  if [[ $line =~ ^input\ ([a-z_]+)\ width\ ([0-9]+)\ samples\ ([0-9]+)\ unknown\ ([0-9]+)$ ]]; then
    name=${BASH_REMATCH[1]}
    samples=${BASH_REMATCH[3]}
    [ "$samples" -gt 0 ] || cannot_run "$name was never sampled"
    [ "${BASH_REMATCH[4]}" -eq "$samples" ] \
      || cannot_run "data input $name known in $((samples - BASH_REMATCH[4])) of $samples cycles"
    unknown_inputs+=("$name[$((BASH_REMATCH[2] - 1)):0]")
  elif [[ $line =~ ^output\ ([a-z_]+(\[[0-9]+\])?)\ samples\ ([0-9]+)\ ones\ ([0-9]+)\ unknown\ ([0-9]+)(\ first\ ([0-9.]+))?$ ]]; then
    name=${BASH_REMATCH[1]}
    samples=${BASH_REMATCH[3]}
    ones=${BASH_REMATCH[4]}
    unknown=${BASH_REMATCH[5]}
    [ "$samples" -gt 0 ] || cannot_run "$name was never sampled"
    judged=$((judged + 1))
    if [ "$unknown" -ne 0 ]; then
      echo "reset_x: $level $name unknown in $unknown of $samples cycles, first at ${BASH_REMATCH[7]} ns: FAIL"
      misses=$((misses + 1))
    elif [[ $name == throttle_mask* ]]; then
      mask_known=$((mask_known + 1))
    else
      echo "reset_x: $level $name known in all $samples cycles after release, 1 in $ones: PASS"
    fi
  else
    cannot_run "unparsed line in $out/sim.log: $line"
  fi
done < <(grep -v "^reset_x_tb:\|\$finish called" "$out/sim.log")
[ "$judged" -eq "$outputs" ] || cannot_run "$judged outputs judged, the level has $outputs"
[ "${#unknown_inputs[@]}" -eq "$data_inputs" ] \
  || cannot_run "${#unknown_inputs[@]} data inputs unknown, the level has $data_inputs"
echo "reset_x: $level data inputs unknown in every cycle, reset included: ${unknown_inputs[*]}"
if [ "$level" = toa_top ]; then
  echo "reset_x: $level throttle_mask known in all cycles after release on $mask_known of 128 bits"
fi

if [ "$misses" -ne 0 ]; then
  echo "reset_x: $level FAIL, $misses of $outputs control outputs unknown after reset"
  exit 1
fi
echo "reset_x: $level PASS, $outputs control outputs known after reset"
