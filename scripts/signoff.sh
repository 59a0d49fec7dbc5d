#!/bin/bash
# Runs the sign-off command and then every check of our own, and fails on a miss that signoff/pending does not list.
set -uo pipefail
cd "$(dirname "$0")/.."
CORES=${NUM_CORES:-8}
BUILD=${BUILD_DIR:-build/demod}
CONFIG=${SIGNOFF_CONFIG:-signoff/demod.toml}
NAME=$(basename "$CONFIG" .toml)
OUT=build/signoff/$NAME
CHECKS=build/checks/$NAME
mkdir -p "$CHECKS"
rm -f "$CHECKS"/*.result

listed_open() {
  grep -Eq "^$1[[:space:]]" signoff/pending 2>/dev/null
}

# A check writes its verdict to build/checks/NAME.result: passed, open or failed.
check() {
  local name=$1
  shift
  local log=$CHECKS/$name.run.log
  local start=$SECONDS
  local verdict
  if "$@" > "$log" 2>&1; then
    verdict=passed
  elif listed_open "$name"; then
    verdict=open
  else
    verdict=failed
  fi
  echo "signoff: $name $verdict ($((SECONDS - start)) s): $(tail -n 1 "$log")"
  echo "$verdict" > "$CHECKS/$name.result"
}

# SIGN-OFF COMMAND
# Its verdict is SIGNOFF PASS, OPEN (every miss listed) or FAIL.
# SIGNOFF_ARGS adds options, such as --record.
signoff run "$CONFIG" -j "$CORES" -D build="$BUILD" --out "$OUT" ${SIGNOFF_ARGS:-} > $CHECKS/signoff.log 2>&1
verdict=$(tail -n 1 $CHECKS/signoff.log)
echo "signoff: $verdict"

# OWN CHECKS
OWN="DB=$BUILD/final.odb GDS=$BUILD/final.gds NETLIST=$BUILD/final.v LEF=$BUILD/views/demod.lef NUM_CORES=$CORES"
check scan_shift make --no-print-directory scan-shift $OWN
check four_state make --no-print-directory four-state $OWN
check context_loop make --no-print-directory context-loop $OWN
check m7_tracks make --no-print-directory m7-tracks $OWN
check slvt_share make --no-print-directory slvt-share $OWN
check port_skew make --no-print-directory port-skew $OWN SPEF=$BUILD/views/demod_slow.spef CHECK_CORNER=slow
check port_skew_fast make --no-print-directory port-skew $OWN SPEF=$BUILD/views/demod_fast.spef CHECK_CORNER=fast
check chain_balance make --no-print-directory chain-balance $OWN
check utilization make --no-print-directory utilization $OWN
check views_lef make --no-print-directory check_views_lef DB=$BUILD/final.odb BUILD_DIR=$BUILD NUM_CORES=$CORES
check views_liberty make --no-print-directory check_views_liberty DB=$BUILD/final.odb BUILD_DIR=$BUILD NUM_CORES=$CORES

failed=0
for result in "$CHECKS"/*.result; do
  if [ "$(cat "$result")" = failed ]; then
    failed=$((failed + 1))
  fi
done
echo "signoff: $failed own checks failed outside signoff/pending"
case $verdict in
  "SIGNOFF PASS"*|"SIGNOFF OPEN"*) [ "$failed" -eq 0 ] ;;
  *) exit 1 ;;
esac
