#!/bin/bash
# Formal checks of the surviving mutants
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/mutants
mkdir -p "$out"

# Each proof task must pass; each selftest gives its miter a bad input and
# must find the difference (sby's expect fail). A time-out fails.
TASKS="m99_packet:proof m99_packet:selftest
m99_chain:proof m99_chain:selftest
m90_sequencer:proof m90_sequencer:selftest
m4_fma:mutant m4_fma:operands m4_fma:special m4_fma:selftest
m4_datapath:proof m4_datapath:selftest"

echo "mutants: writing the mutated modules"
python3 tests/mutants/make_mutants.py "$out/src" || exit 1

passed=0
failed=0
for entry in $TASKS; do
  file=${entry%%:*}
  task=${entry##*:}
  if [ -n "${ONLY:-}" ] && ! echo "$entry" | grep -qE "$ONLY"; then
    continue
  fi
  name=${file}_$task
  echo "mutants: running $name"
  start=$SECONDS
  # sby finds the files of a task from the folder it runs in
  if (cd tests/mutants && timeout "${PROOF_SECONDS:-1200}" sby -f "$file.sby" -d "../../$out/$name" "$task") \
    > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    case $task in
      selftest) echo "mutants: $name found the difference in $((SECONDS - start)) s, as it must" ;;
      *) echo "mutants: $name proved in $((SECONDS - start)) s" ;;
    esac
  else
    failed=$((failed + 1))
    echo "mutants: $name FAILED in $((SECONDS - start)) s, last lines:"
    tail -n 5 "$out/$name.log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
