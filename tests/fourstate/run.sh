#!/bin/bash
# Four-state reset check of rcal_top in Icarus Verilog
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/fourstate
mkdir -p "$out"

# collect RTL in package-first order, model of the SRAM included
files=(rtl/rcal_pkg.sv rtl/rcal_fitter_pkg.sv)
for file in rtl/*.sv rtl/model/*.sv; do
  case "$file" in rtl/rcal_pkg.sv|rtl/rcal_fitter_pkg.sv) ;; *) files+=("$file") ;; esac
done

echo "fourstate: compiling ${#files[@]} files with $(iverilog -V 2>&1 | head -1)"
iverilog -g2012 -o "$out/fourstate.vvp" -s rcal_fourstate_tb "${files[@]}" tests/fourstate/rcal_fourstate_tb.sv

echo "fourstate: running"
vvp -n "$out/fourstate.vvp" "$@" | tee "$out/fourstate.log"

# the run passes only on its own closing line
grep -q '^fourstate: 1 passed, 0 failed$' "$out/fourstate.log"
