#!/bin/sh
# Build and run the top unit bench with Verilator.
# With --real-chain the bench uses the chain RTL and runs the register, table
# and phase tests only, because the record tests need the stand-in.
set -e
cd "$(dirname "$0")/../../.."
out=build/unit-top
chain_files=tb/unit/top/chain_standin.sv
plusargs=""
if [ "$1" = "--real-chain" ]; then
  out=build/unit-top/real-chain
  chain_files="$(ls rtl/rcal_chain*.sv rtl/rcal_tx_*.sv rtl/rcal_knot_*.sv rtl/rcal_stat_*.sv | tr '\n' ' ')"
  plusargs="+real_chain"
fi
mkdir -p "$out"

fitter_files="rtl/rcal_fitter_pkg.sv $(ls rtl/rcal_fitter*.sv rtl/rcal_fp_*.sv | grep -v rcal_fitter_pkg.sv | tr '\n' ' ')"
files="rtl/rcal_pkg.sv rtl/rcal_clock_mux.sv rtl/rcal_clock_div2.sv rtl/rcal_clock_div4.sv
  rtl/rcal_clock_gate.sv rtl/rcal_reset_sync.sv rtl/rcal_sram_64x64.sv rtl/model/fakeregfile_64x64.sv
  $fitter_files $chain_files
  rtl/rcal_clock_reset.sv rtl/rcal_strobe_pipe.sv rtl/rcal_orx_capture.sv rtl/rcal_window.sv
  rtl/rcal_accumulator.sv rtl/rcal_bin_reader.sv rtl/rcal_loader.sv rtl/rcal_packet.sv rtl/rcal_top.sv
  tb/unit/top/rcal_top_unit_tb.sv"

echo "building the top unit bench in $out"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module rcal_top_unit_tb --Mdir "$out/obj" -o rcal_top_unit_tb $files > "$out/build.log" 2>&1 \
  || { tail -40 "$out/build.log"; exit 1; }

echo "running"
"$out/obj/rcal_top_unit_tb" $plusargs | tee "$out/run.log"
grep -q "^UNIT PASS" "$out/run.log"
