#!/bin/sh
# Build and run the fitter unit benches with Verilator, and the refit
# cases once more in Icarus for unknown values and on the RTL as Yosys
# reads it (read_slang, as the mutant check reads it)
#
# Usage: tb/unit/fitter/run.sh [KNOTS]
# With KNOTS, the benches use a copy of the package with that NUM_KNOTS
# (12 to 20), so that other table sizes can be tried without editing it.
# FITTER_BUILD moves the output folder (default build/unit-fitter).
set -e
cd "$(dirname "$0")/../../.."

BASE=${FITTER_BUILD:-build/unit-fitter}
OUT=$BASE
PACKAGE=rtl/rcal_pkg.sv
if [ -n "$1" ]; then
  OUT=$BASE/knots-$1
  mkdir -p "$OUT"
  sed "s/localparam int NUM_KNOTS = [0-9]*;/localparam int NUM_KNOTS = $1;/" rtl/rcal_pkg.sv > "$OUT/rcal_pkg.sv"
  PACKAGE=$OUT/rcal_pkg.sv
fi
mkdir -p "$OUT"

RTL="$PACKAGE
  rtl/rcal_fitter_pkg.sv
  rtl/rcal_fp_fma.sv
  rtl/rcal_fp_recip.sv
  rtl/rcal_fp_from_int.sv
  rtl/rcal_fp_to_fixed.sv
  rtl/rcal_fp_less.sv
  rtl/rcal_fitter_program.sv
  rtl/rcal_fitter_issue.sv
  rtl/rcal_fitter_inputs.sv
  rtl/rcal_fitter_datapath.sv
  rtl/rcal_fitter_handover.sv
  rtl/rcal_fitter_sequencer.sv
  rtl/rcal_fitter.sv
  rtl/rcal_sram_64x64.sv
  rtl/model/fakeregfile_64x64.sv"

echo "== vectors"
python3 tb/unit/fitter/make_vectors.py "$OUT/vectors" "$PACKAGE"

echo "== lint"
verilator --lint-only -Wall --top-module rcal_fitter tb/unit/fitter/lint.vlt $RTL

echo "== build"
verilator --binary --timing -j 4 --top-module rcal_fitter_tb -Mdir "$OUT/obj_fitter" -o fitter_tb \
  $RTL tb/unit/fitter/rcal_fitter_tb.sv > "$OUT/build_fitter.log" 2>&1 || { tail -20 "$OUT/build_fitter.log"; exit 1; }
verilator --binary --timing -j 4 --top-module rcal_fp_tb -Mdir "$OUT/obj_fp" -o fp_tb \
  rtl/rcal_fp_fma.sv rtl/rcal_fp_recip.sv rtl/rcal_fp_to_fixed.sv tb/unit/fitter/rcal_fp_tb.sv \
  > "$OUT/build_fp.log" 2>&1 || { tail -20 "$OUT/build_fp.log"; exit 1; }

echo "== refit cases"
"$OUT/obj_fitter/fitter_tb" +vectors="$OUT/vectors" | tee "$OUT/fitter.log"
echo "== refit cases, four-state (Icarus)"
iverilog -g2012 -o "$OUT/fitter_tb.vvp" $RTL tb/unit/fitter/rcal_fitter_tb.sv 2> "$OUT/build_icarus.log" || { cat "$OUT/build_icarus.log"; exit 1; }
vvp -n "$OUT/fitter_tb.vvp" +vectors="$OUT/vectors" | tee "$OUT/fitter_icarus.log"
echo "== refit cases, RTL as Yosys reads it"
cat > "$OUT/read_yosys.ys" <<EOF
read_verilog -sv -lib rtl/model/fakeregfile_64x64.sv
read_slang --top rcal_fitter --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing --ignore-assertions --unroll-limit 100000 --blackboxed-module fakeregfile_64x64 $(echo $RTL | sed 's| rtl/model/fakeregfile_64x64.sv||')
proc
flatten
opt_expr -mux_undef -mux_bool
opt_clean
pmuxtree
bwmuxmap
write_verilog -noattr $OUT/rcal_fitter_yosys.v
EOF
yosys -q -l "$OUT/read_yosys.log" -s "$OUT/read_yosys.ys" > /dev/null || { tail -20 "$OUT/read_yosys.log"; exit 1; }
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module rcal_fitter_tb -Mdir "$OUT/obj_yosys" -o fitter_tb \
  "$PACKAGE" "$OUT/rcal_fitter_yosys.v" rtl/model/fakeregfile_64x64.sv tb/unit/fitter/rcal_fitter_tb.sv \
  > "$OUT/build_yosys.log" 2>&1 || { tail -20 "$OUT/build_yosys.log"; exit 1; }
"$OUT/obj_yosys/fitter_tb" +vectors="$OUT/vectors" | tee "$OUT/fitter_yosys.log"

echo "== arithmetic"
"$OUT/obj_fp/fp_tb" +vectors="$OUT/vectors" | tee "$OUT/fp.log"

grep -q "fitter bench: PASS" "$OUT/fitter.log"
grep -q "fitter bench: PASS" "$OUT/fitter_icarus.log"
grep -q "fitter bench: PASS" "$OUT/fitter_yosys.log"
grep -q "arithmetic bench: PASS" "$OUT/fp.log"
echo "fitter unit benches: PASS"
