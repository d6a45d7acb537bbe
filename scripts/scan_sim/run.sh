#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"

level=${SCAN_LEVEL:-chain}
chain_netlist=${CHAIN_NETLIST:-}
top_netlist=${TOP_NETLIST:-}
sram_model=${SRAM_MODEL:-rtl/model/fakeregfile_64x64.sv}
build=${SCAN_BUILD:-build/scripts/scan_sim/$level}
build_limit=${SCAN_BUILD_TIMEOUT:-3600}
run_limit=${SCAN_RUN_TIMEOUT:-600}
threads=${SCAN_THREADS:-4}

fail() {
  echo "scan_sim: $*"
  echo "scan_sim: FAIL"
  exit 1
}

# Self-test: the simulation must fail on two bad inputs
# A missing netlist, and a chain netlist in which one scan flip-flop has
# its scan enable tied low. That chain still traces whole through SI, so
# only the simulation can find it.
if [[ ${1:-} == --selftest ]]; then
  [[ -s $chain_netlist ]] || fail "the self-test needs CHAIN_NETLIST"
  selftest=$(dirname "$build")/selftest
  mkdir -p "$selftest"
  result=PASS

  echo "scan_sim selftest: a missing chain netlist"
  if SCAN_LEVEL=chain CHAIN_NETLIST=$selftest/missing.v "$0" > "$selftest/missing.log" 2>&1; then
    echo "scan_sim selftest: passed a missing netlist"
    result=FAIL
  else
    tail -n 2 "$selftest/missing.log"
  fi

  echo "scan_sim selftest: one scan flip-flop held in capture"
  python3 - "$chain_netlist" "$selftest/held_flop.v" <<'PYTHON' || fail "the bad netlist could not be written"
import re
import sys
text = open(sys.argv[1]).read()
flops = list(re.finditer(r"\bSDFH\w*\s+(\S+)\s*\((.*?)\);", text, re.S))
if len(flops) < 100:
    sys.exit("fewer than 100 scan flip-flops")
flop = flops[99]
body, count = re.subn(r"\.SE\s*\([^)]*\)", ".SE(1'b0)", flop.group(2))
if count != 1:
    sys.exit("no SE pin on " + flop.group(1))
print("scan_sim selftest: SE tied low on " + flop.group(1))
open(sys.argv[2], "w").write(text[:flop.start(2)] + body + text[flop.end(2):])
PYTHON
  if SCAN_LEVEL=chain CHAIN_NETLIST=$selftest/held_flop.v SCAN_BUILD=$selftest/held "$0" \
       > "$selftest/held.log" 2>&1; then
    echo "scan_sim selftest: passed a broken chain"
    result=FAIL
  else
    grep 'bits differ\|no pattern' "$selftest/held.log"
    tail -n 2 "$selftest/held.log"
    grep -q 'bits differ\|no pattern' "$selftest/held.log" || { echo "scan_sim selftest: failed for another reason"; result=FAIL; }
  fi

  echo "scan_sim selftest: $result"
  [[ $result == PASS ]]
  exit
fi

# Check the tools and inputs
for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
case $level in
  chain)
    top=rcal_chain
    define=
    netlists=("$chain_netlist")
    ;;
  top)
    top=rcal_top
    define=-DSCAN_TOP
    netlists=("$top_netlist" "$chain_netlist")
    ;;
  *)
    fail "SCAN_LEVEL must be chain or top, not $level"
    ;;
esac
[[ -n $chain_netlist ]] || fail "CHAIN_NETLIST is not set"
[[ $level == chain || -n $top_netlist ]] || fail "TOP_NETLIST is not set"
for file in "${netlists[@]}" "$sram_model"; do
  [[ -s $file ]] || fail "$file is missing or empty"
done
mkdir -p "$build"
echo "scan_sim: $top from ${netlists[*]}"

# Trace the chains in the netlists
echo "scan_sim: tracing the scan chains"
python3 "$here/trace_chains.py" --top "$top" --out "$build/expected.txt" "${netlists[@]}" \
  || fail "the netlist trace failed"

# Build the simulation
models=$("$here/../divider_sim/kit_models.sh" "$build/cells") || fail "the cell models could not be written"
sources=($models "$sram_model" "${netlists[@]}" "$here/scan_tb.sv")
echo "scan_sim: building with Verilator (log in $build/build.log)"
start=$SECONDS
timeout "$build_limit" verilator --binary --timing -j "$threads" --top-module scan_tb $define \
  -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
  --Mdir "$build/obj" -o scan_sim "${sources[@]}" > "$build/build.log" 2>&1
status=$?
[[ $status -eq 124 ]] && fail "the build passed its limit of $build_limit s"
[[ $status -eq 0 ]] || { tail -n 20 "$build/build.log"; fail "the build failed"; }
echo "scan_sim: built in $((SECONDS - start)) s"

# Shift and check
start=$SECONDS
timeout "$run_limit" "$build/obj/scan_sim" +verilator+quiet +expected="$build/expected.txt" 2>&1 | tee "$build/run.log"
status=${PIPESTATUS[0]}
[[ $status -eq 124 ]] && fail "the simulation passed its limit of $run_limit s"
[[ $status -eq 0 ]] || fail "the simulation stopped with status $status"
echo "scan_sim: ran in $((SECONDS - start)) s"
[[ $(grep -E '^(PASS|FAIL)$' "$build/run.log" | tail -n 1) == PASS ]] || fail "the testbench did not pass"
echo "scan_sim: PASS"
