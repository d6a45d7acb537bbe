#!/bin/sh
# Build the top-level testbench with Verilator and run every run
set -e
cd "$(dirname "$0")/.."

# BENCH_OUT names another build folder, RUNS a subset of the runs
out=${BENCH_OUT:-build/bench}
mkdir -p "$out"

# Take the file list and the runs from design.json
# Packages first, then every RTL file; say where design.json lags behind
files=$(ls rtl/*_pkg.sv; ls rtl/*.sv | grep -v '_pkg.sv$')
listed=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
for f in $files; do
  case " $listed " in
    *" $f "*) ;;
    *) echo "note: $f is not in design.json" ;;
  esac
done
files="rtl/rcal_pkg.sv $(echo "$files" | grep -v '^rtl/rcal_pkg.sv$') tb/rcal_tb.sv"
runs=$(python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["bench"]["plusargs"]))')
if [ -n "${RUNS:-}" ]; then
  runs=$(echo "$runs" | grep -E "test=(${RUNS})( |\$)")
fi
period=$(python3 -c 'import json; d = json.load(open("design.json")); print(d["clocks"][0]["period_ns"])')

# RANDOM_START=1 starts every register and memory at random, as the netlist runs do
start_options=""
start_args=""
if [ "${RANDOM_START:-0}" = 1 ]; then
  out=$out/random
  mkdir -p "$out"
  start_options="--x-initial unique --no-assert"
  start_args="+verilator+rand+reset+2 +verilator+seed+${SEED:-7}"
fi

echo "building the bench"
# shellcheck disable=SC2086
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps $start_options \
  --top-module rcal_tb -Mdir "$out/obj" -o rcal_tb rtl/model/fakeregfile_64x64.sv $files \
  > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

# Run each entry; a run passes only on a last line of BENCH PASS
failed=0
total_start=$(date +%s.%N)
while read -r args; do
  [ -n "$args" ] || continue
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/rcal_tb" $start_args $args +period_ns=$period > "$out/$name.log" 2>&1 || true
  end=$(date +%s.%N)
  last=$(grep -v "^- " "$out/$name.log" | tail -1)
  printf '%-24s %-12s %6.2f s\n' "$name" "$last" "$(echo "$end - $start" | bc)"
  grep '^FIGURE' "$out/$name.log" || true
  if [ "$last" != "BENCH PASS" ]; then
    failed=$((failed + 1))
    grep -m 8 -E '^ERROR|BENCH FAIL|%Error|Assertion' "$out/$name.log" | sed 's/^/  /' || true
    echo "  see $out/$name.log"
  fi
done <<RUNS
$runs
RUNS
printf 'all runs %.2f s, %d failed\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failed"
[ "$failed" -eq 0 ]
