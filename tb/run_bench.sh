#!/bin/sh
# Build the top-level testbench with Verilator and run every run
set -e
cd "$(dirname "$0")/.."
out=build/bench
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
period=$(python3 -c 'import json; d = json.load(open("design.json")); print(d["clocks"][0]["period_ns"])')

# RANDOM_START=1 starts every register and memory at random, as the netlist runs do
start_options=""
start_args=""
if [ "${RANDOM_START:-0}" = 1 ]; then
  out=build/bench/random
  mkdir -p "$out"
  start_options="--x-initial unique --no-assert"
  start_args="+verilator+rand+reset+2 +verilator+seed+${SEED:-7}"
fi

echo "building the bench"
# shellcheck disable=SC2086
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps $start_options \
  --top-module rcal_tb -Mdir "$out/obj" -o rcal_tb rtl/model/fakeregfile_64x64.sv $files \
  > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

status=0
echo "$runs" | while read -r args; do
  [ -n "$args" ] || continue
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/rcal_tb" $start_args $args +period_ns=$period > "$out/$name.log" 2>&1 || true
  end=$(date +%s.%N)
  last=$(grep -v "^- " "$out/$name.log" | tail -1)
  printf '%-24s %-12s %6.1f s\n' "$name" "$last" "$(echo "$end - $start" | bc)"
  grep '^FIGURE' "$out/$name.log" || true
  [ "$last" = "BENCH PASS" ] || echo "  see $out/$name.log"
done
