#!/bin/bash
# Testbench runs of every case in tests/cases

cd "$(dirname "$0")/.."
out=build/bench
mkdir -p "$out"

# Read the sources and the core period from the top's design file
read -r period files < <(python3 -c '
import json
design = json.load(open("design.json"))
print(design["clocks"][0]["period_ns"], " ".join(design["files"] + design["bench"]["files"]))')

# Build as sign-off does, with the kit's cell and SRAM models
models=$(scripts/cell_models.sh "$out/models") || { echo "bench-cases: no cell models"; exit 2; }
libraries=()
for model in $models; do
  libraries+=(-v "$model")
done
echo "bench-cases: building the testbench in $out"
start=$SECONDS
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
    --x-initial unique --x-assign unique --top-module toa_tb -o bench -j 4 \
    --Mdir "$out/obj" "${libraries[@]}" $files > "$out/build.log" 2>&1; then
  echo "bench-cases: the build failed, see $out/build.log"
  exit 2
fi
echo "bench-cases: built in $((SECONDS - start)) s"

# Run each case; it passes on a last line of BENCH PASS with no error or failed assertion
passed=0
failed=()
for stim in tests/cases/*.stim.hex; do
  name=$(basename "$stim" .stim.hex)
  log=$out/$name.log
  start=$SECONDS
  timeout 300 "$out/obj/bench" +verilator+seed+1 "+test=$name" "+period_ns=$period" > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    passed=$((passed + 1))
    echo "bench-cases: $name passed in $((SECONDS - start)) s"
  else
    failed+=("$name")
    echo "bench-cases: $name FAILED in $((SECONDS - start)) s (status $status, see $log)"
    grep -m 5 'ERROR\|%Error\|BENCH FAIL' "$log" | sed 's/^/  /'
  fi
done

echo "bench-cases: ${passed} passed, ${#failed[@]} failed${failed:+: ${failed[*]}}"
[ ${#failed[@]} -eq 0 ]
