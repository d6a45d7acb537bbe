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

# start a check in the background; finish_background counts it
started=()
start_background() {
  local name=$1
  shift
  echo "ci: starting $name in the background"
  ( local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
      echo "passed in $((SECONDS - start)) s" > "build/ci/$name.status"
    else
      echo "FAILED in $((SECONDS - start)) s" > "build/ci/$name.status"
    fi ) &
  started+=("$name")
}

finish_background() {
  wait
  local name
  for name in "${started[@]}"; do
    if grep -q '^passed' "build/ci/$name.status" 2>/dev/null; then
      passed=$((passed + 1))
      echo "ci: $name $(cat "build/ci/$name.status")"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "ci: $name FAILED ($(cat "build/ci/$name.status" 2>/dev/null || echo "no status")), last lines:"
      tail -n 20 "build/ci/$name.log"
    fi
  done
}

# function, mutants and coverage at both levels, side by side with the rest
rm -f build/ci/*.status
start_background top-function signoff_check build/ci/top-function.out signoff/rcal_top.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff-top-function
start_background chain-function signoff_check build/ci/chain-function.out signoff/rcal_chain.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff-chain-function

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

finish_background

if [ $failed -ne 0 ]; then
  echo "ci: failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
