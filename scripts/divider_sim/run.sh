#!/usr/bin/env bash
# Divider phase simulation on the gate netlists
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"

top_netlist=${TOP_NETLIST:-}
chain_netlist=${CHAIN_NETLIST:-}
sram_model=${SRAM_MODEL:-rtl/model/fakeregfile_64x64.sv}
seeds=${DIVIDER_SEEDS:-$(seq 1 48)}
build=${DIVIDER_BUILD:-build/scripts/divider_sim}
build_limit=${DIVIDER_BUILD_TIMEOUT:-3600}
run_limit=${DIVIDER_RUN_TIMEOUT:-300}
threads=${DIVIDER_THREADS:-4}

fail() {
  echo "divider_sim: $*"
  echo "divider_sim: FAIL"
  exit 1
}

# Self-test: the simulation must fail on two bad inputs
# A missing netlist, and a top netlist in which chain 2's divider takes its
# reset from the input of the register that resets the other dividers, one
# clk_dp edge ahead of them.
if [[ ${1:-} == --selftest ]]; then
  [[ -s $top_netlist && -s $chain_netlist ]] || fail "the self-test needs TOP_NETLIST and CHAIN_NETLIST"
  selftest=$build/selftest
  mkdir -p "$selftest"
  result=PASS

  echo "divider_sim selftest: a missing top netlist"
  if TOP_NETLIST=$selftest/missing.v "$0" > "$selftest/missing.log" 2>&1; then
    echo "divider_sim selftest: passed a missing netlist"
    result=FAIL
  else
    tail -n 2 "$selftest/missing.log"
  fi

  echo "divider_sim selftest: chain 2's divider one reset stage early"
  python3 - "$top_netlist" "$selftest/early_chain2.v" <<'PYTHON' || fail "the bad netlist could not be written"
import re
import sys
text = open(sys.argv[1]).read()
register = re.search(r"\\u_clock_reset\.divider_rst_n\S*\s*\((.*?)\);", text, re.S)
if not register:
    sys.exit("no register u_clock_reset.divider_rst_n")
source = re.search(r"\.D\s*\(([^)]*)\)", register.group(1))
if not source:
    sys.exit("no D pin on u_clock_reset.divider_rst_n")
start = re.search(r"\brcal_chain\s+u_chain2\s*\(", text)
if not start:
    sys.exit("no instance u_chain2")
end = text.index(");", start.end())
block, count = re.subn(r"\.rst_dp_n\s*\([^)]*\)", lambda match: f".rst_dp_n({source.group(1).strip()} )",
                       text[start.end():end])
if count != 1:
    sys.exit("no rst_dp_n connection on u_chain2")
open(sys.argv[2], "w").write(text[:start.end()] + block + text[end:])
PYTHON
  if TOP_NETLIST=$selftest/early_chain2.v DIVIDER_BUILD=$selftest/early DIVIDER_SEEDS=1 "$0" \
       > "$selftest/early.log" 2>&1; then
    echo "divider_sim selftest: passed a divider out of phase"
    result=FAIL
  else
    grep -m 3 'clk_half differs' "$selftest/early.log"
    tail -n 2 "$selftest/early.log"
    grep -q 'clk_half differs' "$selftest/early.log" || { echo "divider_sim selftest: failed for another reason"; result=FAIL; }
  fi

  echo "divider_sim selftest: $result"
  [[ $result == PASS ]]
  exit
fi

# Check the tools and inputs
for tool in verilator timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[[ -n $top_netlist ]] || fail "TOP_NETLIST is not set"
[[ -n $chain_netlist ]] || fail "CHAIN_NETLIST is not set"
for file in "$top_netlist" "$chain_netlist" "$sram_model"; do
  [[ -s $file ]] || fail "$file is missing or empty"
done

# Find the dividers
# The testbench reads the bypass mux of each divider by instance name.
for name in u_clock_reset.u_half_divider.u_bypass.u_mux u_clock_reset.u_qtr_divider.u_bypass.u_mux; do
  grep -qF "\\$name " "$top_netlist" || fail "$top_netlist has no instance $name"
done
grep -qF '\u_divider.u_bypass.u_mux ' "$chain_netlist" || fail "$chain_netlist has no instance u_divider.u_bypass.u_mux"
for chain in 0 1 2 3; do
  grep -qE "^\s*rcal_chain\s+u_chain$chain\b" "$top_netlist" || fail "$top_netlist has no instance u_chain$chain"
done
mkdir -p "$build"
echo "divider_sim: rcal_top from $top_netlist, rcal_chain from $chain_netlist"

# Build the simulation
models=$("$here/kit_models.sh" "$build/cells") || fail "the cell models could not be written"
sources=($models "$sram_model" "$top_netlist" "$chain_netlist" "$here/divider_tb.sv")
echo "divider_sim: building with Verilator (log in $build/build.log)"
start=$SECONDS
timeout "$build_limit" verilator --binary --timing -j "$threads" --top-module divider_tb \
  -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
  --Mdir "$build/obj" -o divider_sim "${sources[@]}" > "$build/build.log" 2>&1
status=$?
[[ $status -eq 124 ]] && fail "the build passed its limit of $build_limit s"
[[ $status -eq 0 ]] || { tail -n 20 "$build/build.log"; fail "the build failed"; }
echo "divider_sim: built in $((SECONDS - start)) s"

# Run each seed from its own random start
# +verilator+rand+reset+2 gives every flip-flop and memory bit a random
# value at time 0. Most starts find a synchronizer in reset, which stops
# the dividers together, so several seeds are needed for starts with the
# dividers out of phase.
passed=0
failed=0
apart=0
for seed in $seeds; do
  log=$build/seed$seed.log
  timeout "$run_limit" "$build/obj/divider_sim" +verilator+quiet +verilator+rand+reset+2 \
    +verilator+seed+$seed +seed=$seed > "$log" 2>&1
  status=$?
  grep '^divider_tb' "$log"
  grep -q 'before any reset.*out of phase' "$log" && apart=$((apart + 1))
  result=$(grep -E '^(PASS|FAIL)$' "$log" | tail -n 1)
  if [[ $status -eq 124 ]]; then
    echo "divider_sim: seed $seed passed its limit of $run_limit s"
    failed=$((failed + 1))
  elif [[ $status -ne 0 || $result != PASS ]]; then
    echo "divider_sim: seed $seed failed (status $status, see $log)"
    failed=$((failed + 1))
  else
    echo "divider_sim: seed $seed passed"
    passed=$((passed + 1))
  fi
done

echo "divider_sim: $passed seeds passed, $failed failed, $apart started with the dividers out of phase"
[[ $failed -eq 0 && $passed -gt 0 ]] || fail "not every seed passed"
[[ $apart -gt 0 ]] || fail "no seed started with the dividers out of phase"
echo "divider_sim: PASS"
