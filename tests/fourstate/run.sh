#!/bin/bash
# Four-state reset check of rcal_top in Icarus Verilog
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/fourstate
mkdir -p "$out"

# print the count and the first lines of a message list, then fail
report_unexpected() {
  local what=$1 list=$2
  echo "fourstate: FAILED, $(wc -l < "$list") unexpected $what lines," \
       "$(grep -ciE '^(error|fatal|warning)|: (error|sorry|warning)' "$list" || true) of them errors or warnings, the first ones:"
  head -n 12 "$list" | sed 's/^/  /'
  exit 1
}

# collect RTL in package-first order, model of the SRAM included
files=(rtl/rcal_pkg.sv rtl/rcal_fitter_pkg.sv)
for file in rtl/*.sv rtl/model/*.sv; do
  case "$file" in rtl/rcal_pkg.sv|rtl/rcal_fitter_pkg.sv) ;; *) files+=("$file") ;; esac
done

echo "fourstate: compiling ${#files[@]} files with $(iverilog -V 2>&1 | head -1)"
iverilog -g2012 -o "$out/fourstate.vvp" -s rcal_fourstate_tb "${files[@]}" tests/fourstate/rcal_fourstate_tb.sv \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "fourstate: FAILED, compile error"; exit 1; }

# known compiler notes
# Icarus 13 makes an always_* block with a constant part-select sensitive to
# the whole vector, which only adds evaluations, runs a unique case as a plain
# case without the violation check, and flags every $error in an always_ff
# block as unsynthesizable. Any other note fails the check.
grep -vE 'sorry: constant selects in always_\* processes are not fully supported|vvp\.tgt sorry: Case unique/unique0 qualities are ignored\.$|warning: System task \(\$error\) cannot be synthesized in an always_ff process\.$' \
  "$out/compile.log" > "$out/compile_unexpected.log" || true
echo "fourstate: compiled, $(wc -l < "$out/compile.log") compiler notes in $out/compile.log"
if [ -s "$out/compile_unexpected.log" ]; then
  report_unexpected compiler "$out/compile_unexpected.log"
fi

echo "fourstate: running"
set +e
timeout 600 vvp -n "$out/fourstate.vvp" "$@" 2>&1 | tee "$out/fourstate.log"
status=${PIPESTATUS[0]}
set -e
if [ "$status" -ne 0 ]; then
  echo "fourstate: FAILED, vvp exited with status $status"
  exit 1
fi

# The testbench prints only its own progress, FAIL and closing lines and the
# $finish note, so any other line is an assertion, $error, $fatal, $warning
# or simulator message, and fails the run.
grep -vE '^fourstate: |^FAIL cycle [0-9]+: |^tests/fourstate/rcal_fourstate_tb\.sv:[0-9]+: \$finish called at ' \
  "$out/fourstate.log" > "$out/fourstate_unexpected.log" || true
if [ -s "$out/fourstate_unexpected.log" ]; then
  report_unexpected simulation "$out/fourstate_unexpected.log"
fi

# the closing line decides
if ! grep -q '^fourstate: 1 passed, 0 failed$' "$out/fourstate.log"; then
  echo "fourstate: FAILED, no passing closing line"
  exit 1
fi
echo "fourstate: passed with a clean log"
