#!/bin/bash
# Runs every CI step in two lanes, counts them, and fails only on a step that is neither passed nor listed open.
set -uo pipefail
cd "$(dirname "$0")/.."
FLOW_CORES=${FLOW_CORES:-8}
CHECK_CORES=${CHECK_CORES:-6}
mkdir -p build/ci
rm -f build/ci/*.result

listed_open() {
  grep -Eq "^$1[[:space:]]" signoff/pending 2>/dev/null
}

# A step writes its verdict to build/ci/NAME.result: passed, open or failed.
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  local verdict
  if "$@" > "$log" 2>&1; then
    verdict=passed
  elif listed_open "$name"; then
    verdict=open
  else
    verdict=failed
  fi
  echo "ci: $name $verdict ($((SECONDS - start)) s)"
  if [ "$verdict" != passed ]; then
    tail -n 30 "$log" | sed "s/^/ci: $name: /"
  fi
  echo "$verdict" > "build/ci/$name.result"
  [ "$verdict" != failed ]
}

signoff_step() {
  signoff run signoff/demod.toml "$@"
}

# FUNCTION LANE
function_lane() {
  step model_tests python3 -m pytest -q model
  step function signoff_step -j "$CHECK_CORES" --only lock,design,bench,coverage,mutants --out build/ci/signoff_function
}

# FLOW LANE
# Each stage needs the one before it, so the lane stops at the first failure.
# Placement without timing drive keeps CI near 30 minutes; every make call of
# the lane sees the same setting, so no stage is redone.
flow_lane() {
  export PLACE_TIMING_DRIVEN=0
  step synthesis make synth NUM_CORES="$FLOW_CORES" &&
  step floorplan make floorplan NUM_CORES="$FLOW_CORES" &&
  step power_grid make pdn NUM_CORES="$FLOW_CORES" &&
  step global_placement make place NUM_CORES="$FLOW_CORES" &&
  step early_signoff signoff_step -j "$FLOW_CORES" --early build/demod/4_gplace.odb --out build/ci/signoff_early &&
  step check_floorplan make check_floorplan CHECKED_DB=build/demod/4_gplace.odb NUM_CORES="$FLOW_CORES" &&
  step scan_stitch make scan_stitch NUM_CORES="$FLOW_CORES" &&
  step check_scan make check_scan CHECKED_DB=build/demod/4_scan.odb NUM_CORES="$FLOW_CORES"
}

function_lane &
flow_lane &
wait

passed=0
failed=0
open=0
for name in model_tests function synthesis floorplan power_grid global_placement early_signoff check_floorplan scan_stitch check_scan; do
  verdict=$(cat "build/ci/$name.result" 2>/dev/null || echo failed)
  case $verdict in
    passed) passed=$((passed + 1)) ;;
    open) open=$((open + 1)) ;;
    *) failed=$((failed + 1)); echo "ci: $name did not pass" ;;
  esac
done
echo "ci: $open open"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
