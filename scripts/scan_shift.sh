#!/bin/bash
# Scan shift simulation of a level

cd "$(dirname "$0")/.."
level=$1
edit=""
if [ "$2" = "--edit" ]; then
  edit=$(realpath -e "$3") || exit 2
fi
out=build/own/$level/scan_shift${edit:+_$(basename "$edit" .tcl)}
mkdir -p "$out"

# Stop with status 2 when the simulation cannot run
cannot_run() {
  echo "scan_shift: $level cannot run: $*"
  exit 2
}

# Take the final database of a level, or the placed one until it exists
database() {
  if [ -f "build/$1/6_final.odb" ]; then
    echo "build/$1/6_final.odb"
  else
    echo "build/$1/3_place.odb"
  fi
}

# Read the stitched chains of a level: port and length, first port offset
# Chain k of partition p appears at the top as chain 12p + k.
declare -A expected
read_chains() {
  local report=build/$1/reports/3_scan_chains.rpt
  local offset=$2
  [ -f "$report" ] || cannot_run "no chain report $report"
  while read -r line; do
    [ -z "$line" ] && continue
    if [[ $line =~ ^chain\ ([0-9]+)\ clock\ [^\ ]+\ length\ ([0-9]+)\ first\ [^\ ]+\ last\ [^\ ]+$ ]]; then
      expected[$((BASH_REMATCH[1] + offset))]=${BASH_REMATCH[2]}
    else
      cannot_run "unparsed line in $report: $line"
    fi
  done < "$report"
}

# Collect the netlists and the chains of the level
case $level in
  toa_partition)
    chains=12
    levels=(toa_partition)
    read_chains toa_partition 0
    defines=()
    ;;
  toa_top)
    # Simulate the top with the partition's netlist in each of its four instances
    chains=72
    levels=(toa_top toa_partition)
    read_chains toa_top 0
    for partition in 0 1 2 3; do
      read_chains toa_partition $((12 * partition))
    done
    defines=(-DTOP_LEVEL)
    ;;
  *)
    echo "usage: scripts/scan_shift.sh toa_partition|toa_top [--edit FILE]"
    exit 2
    ;;
esac
[ "${#expected[@]}" -eq "$chains" ] || cannot_run "${#expected[@]} chains in the reports, the level has $chains"

# Write each netlist from its database
netlists=()
for name in "${levels[@]}"; do
  source_db=$(database "$name")
  [ -f "$source_db" ] || cannot_run "no database $source_db"
  netlist=$out/$name.v
  step_edit=""
  [ "$name" = "$level" ] && step_edit=$edit
  echo "scan_shift: writing $netlist from $source_db${step_edit:+ with edit $step_edit}"
  DATABASE=$source_db NETLIST=$netlist EDIT=$step_edit \
    timeout 600 openroad -exit -no_init scripts/write_netlist.tcl > "$out/$name.netlist.log" 2>&1 \
    || cannot_run "openroad failed, see $out/$name.netlist.log"
  grep -q "^write_netlist: " "$out/$name.netlist.log" || cannot_run "no netlist written, see $out/$name.netlist.log"
  netlists+=("$netlist")
done

# Compile with the kit's models
models=$(scripts/cell_models.sh "$out/models") || cannot_run "no cell models"
echo "scan_shift: compiling $level with $chains chains"
timeout 900 iverilog -g2012 -DCHAINS=$chains "${defines[@]}" -s scan_shift_tb -o "$out/sim.vvp" \
  scripts/scan_shift_tb.sv "${netlists[@]}" $models > "$out/compile.log" 2>&1 \
  || cannot_run "iverilog failed, see $out/compile.log"
if grep -v "sorry: ifnone with an edge-sensitive path" "$out/compile.log" | grep -qi "error\|warning"; then
  cannot_run "iverilog reported problems, see $out/compile.log"
fi

# Shift
echo "scan_shift: shifting, log in $out/sim.log"
timeout 1800 vvp -n "$out/sim.vvp" | tee "$out/sim.log" | grep "^scan_shift_tb:"
[ "${PIPESTATUS[0]}" -eq 0 ] || cannot_run "vvp failed or timed out, see $out/sim.log"

# Judge each chain: its length as stitched and every pattern bit intact
misses=0
judged=0
while read -r line; do
  if [[ $line =~ ^chain\ ([0-9]+)\ length\ ([0-9]+)\ errors\ ([0-9]+)\ bits\ ([0-9]+)$ ]]; then
    chain=${BASH_REMATCH[1]}
    length=${BASH_REMATCH[2]}
    errors=${BASH_REMATCH[3]}
    bits=${BASH_REMATCH[4]}
    verdict=PASS
    if [ "$length" -ne "${expected[$chain]}" ] || [ "$errors" -ne 0 ]; then
      verdict=FAIL
      misses=$((misses + 1))
    fi
    echo "scan_shift: $level chain $chain length $length of ${expected[$chain]}, $errors of $bits bits wrong: $verdict"
  elif [[ $line =~ ^chain\ ([0-9]+)\ length\ none ]]; then
    echo "scan_shift: $level chain ${BASH_REMATCH[1]} never shows the pattern: FAIL"
    misses=$((misses + 1))
  else
    cannot_run "unparsed line in $out/sim.log: $line"
  fi
  judged=$((judged + 1))
done < <(grep -v "^scan_shift_tb:\|\$finish called" "$out/sim.log")
[ "$judged" -eq "$chains" ] || cannot_run "$judged chains judged, the level has $chains"

if [ "$misses" -ne 0 ]; then
  echo "scan_shift: $level FAIL, $misses of $chains chains"
  exit 1
fi
echo "scan_shift: $level PASS, $chains chains"
