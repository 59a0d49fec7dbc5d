#!/bin/bash
# Runs every CI step, counts them, and fails only on a step that is neither passed nor listed open.
set -uo pipefail
cd "$(dirname "$0")/.."
NUM_CORES=${NUM_CORES:-8}
mkdir -p build/ci
passed=0
failed=0
open=0

listed_open() {
  grep -Eq "^$1[[:space:]]" signoff/pending 2>/dev/null
}

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "ci: $name started"
  if "$@" > "$log" 2>&1; then
    echo "ci: $name passed ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  elif listed_open "$name"; then
    echo "ci: $name open, as signoff/pending lists ($((SECONDS - start)) s)"
    tail -n 20 "$log"
    open=$((open + 1))
  else
    echo "ci: $name FAILED ($((SECONDS - start)) s)"
    tail -n 40 "$log"
    failed=$((failed + 1))
  fi
}

# signoff's verdict is its last line: PASS, OPEN and PARTIAL exit 0, FAIL and ERROR do not.
signoff_step() {
  signoff run signoff/demod.toml -j "$NUM_CORES" "$@"
}

step model_tests python3 -m pytest -q model
step function signoff_step --only lock,design,bench,mutants --out build/ci/signoff_function
step synthesis make synth NUM_CORES="$NUM_CORES"
step floorplan make floorplan NUM_CORES="$NUM_CORES"
step power_grid make pdn NUM_CORES="$NUM_CORES"
step global_placement make place NUM_CORES="$NUM_CORES"
step early_signoff signoff_step --early build/demod/4_gplace.odb --out build/ci/signoff_early
step check_floorplan make check_floorplan_placed NUM_CORES="$NUM_CORES"

echo "ci: $open open"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
