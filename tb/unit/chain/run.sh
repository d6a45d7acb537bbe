#!/bin/sh
# Build and run the chain unit testbench with Verilator
set -e
cd "$(dirname "$0")/../../.."
out=build/unit-chain
mkdir -p "$out"

rtl="rtl/rcal_pkg.sv rtl/rcal_clock_mux.sv rtl/rcal_clock_div2.sv
  rtl/rcal_tx_power.sv rtl/rcal_tx_level.sv rtl/rcal_tx_interp.sv
  rtl/rcal_tx_multiply.sv rtl/rcal_tx_path.sv rtl/rcal_knot_table.sv
  rtl/rcal_chain_settings.sv rtl/rcal_chain_status.sv
  rtl/rcal_stat_record.sv rtl/rcal_stat_front.sv rtl/rcal_chain.sv"

echo "lint"
verilator --lint-only -Wall --top-module rcal_chain tb/unit/chain/lint.vlt $rtl

echo "build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module rcal_chain_unit_tb --Mdir "$out/obj" \
  $rtl tb/unit/chain/rcal_chain_unit_tb.sv > "$out/build.log" 2>&1

echo "run"
"$out/obj/Vrcal_chain_unit_tb" "$@" | tee "$out/run.log"
grep -q "^BENCH PASS" "$out/run.log"

echo "run four-state"
iverilog -g2012 -o "$out/bench.vvp" -s rcal_chain_unit_tb $rtl tb/unit/chain/rcal_chain_unit_tb.sv
vvp -n "$out/bench.vvp" | tee "$out/run_icarus.log"
grep -q "^BENCH PASS" "$out/run_icarus.log"
