#!/bin/bash
# CI checks, each counted, with one closing line
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

# run one check and count it
check() {
  local name=$1
  shift
  echo "ci: running $name"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines:"
    tail -n 20 "build/ci/$name.log"
  fi
}

# expect a check to fail on a bad input
check_fails() {
  local name=$1
  shift
  echo "ci: running $name (must fail)"
  if "$@" > "build/ci/$name.log" 2>&1; then
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name passed a bad input"
  else
    passed=$((passed + 1))
    echo "ci: $name failed on the bad input, as it must"
  fi
}

# a sign-off run passes on its own verdict line only
signoff_check() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && grep -qE '^SIGNOFF (PARTIAL|PASS)' "$log"
}

# function at both levels
check top-function signoff_check build/ci/top-function.out signoff/rcal_top.toml --only lock,design,bench --out build/ci/signoff-top-function
check chain-function signoff_check build/ci/chain-function.out signoff/rcal_chain.toml --only lock,design,bench --out build/ci/signoff-chain-function

# own simulations
check fourstate tests/fourstate/run.sh
check_fails fourstate-no-reset tests/fourstate/run.sh +no_reset
check unit-chain tb/unit/chain/run.sh
check unit-fitter tb/unit/fitter/run.sh

# chain flow through global placement, its floorplan check and early sign-off
check chain-flow make ci-flow
check_fails floorplan-check-bare make check-floorplan CHECK_ODB=build/rcal_chain/2_1_floorplan.odb
check chain-early signoff_check build/ci/chain-early.out signoff/rcal_chain.toml --early build/rcal_chain/3_2_global_place.odb --out build/ci/signoff-chain-early

# top synthesis and early sign-off on its netlist
check top-synth make top-synth
check top-early signoff_check build/ci/top-early.out signoff/rcal_top.toml --early build/rcal_top/synth.v --out build/ci/signoff-top-early

if [ $failed -ne 0 ]; then
  echo "ci: failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
