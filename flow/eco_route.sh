#!/bin/bash
set -uo pipefail
build=$1
tech_lef=$2
logs=$build/logs

# One detailed route of the whole database (flow/eco_full_route.tcl). Where
# it stops with DRT-1231, the net of the pin that it names loses its wires too
# and the route runs again, up to three times. In run 015 the first route
# stopped so in its third pass, on the SI pins of two unchanged flops, and the
# second ended with 0 markers. ECO_ROUTE=kept repeats the same way for the
# kept nets beside a marker on a routed net.
# ECO_ROUTE=all destroys every signal wire and routes from the guides, as the
# detailed-route stage does. ECO_ROUTE=full turns to it after a second stop on
# DRT-1231: in run 019 each try stopped on new pins (1, 1, then 3).
mode=${ECO_ROUTE:-full}
case $mode in
  full|kept|all) ;;
  *) echo "ECO_ROUTE is '${ECO_ROUTE}', expected full, kept or all"; exit 1 ;;
esac
stops=0
: > "$build/9_eco_destroy.txt"
# ECO_DESTROY_FIRST names a file of nets whose wires go from the first route
# on ('#' starts a comment): nets on whose pins an earlier route of the same
# base stopped with DRT-1231, so that the route need not stop there again.
if [ -n "${ECO_DESTROY_FIRST:-}" ]; then
  grep -v '^#' "$ECO_DESTROY_FIRST" | grep . >> "$build/9_eco_destroy.txt" || { echo "ECO route: no net in $ECO_DESTROY_FIRST"; exit 1; }
  echo "ECO route: $(grep -c . "$build/9_eco_destroy.txt") nets from $ECO_DESTROY_FIRST lose their wires from the first route"
fi
: > "$build/9_eco_release.txt"
for attempt in 1 2 3 4; do
  if ECO_ROUTE=$mode ECO_DESTROY_FILE=$build/9_eco_destroy.txt ${OPENROAD:-openroad} -exit -no_init -threads "$NUM_CORES" \
      flow/eco_full_route.tcl > "$logs/9_eco_full_route_$attempt.log" 2>&1; then
    grep "ECO route: " "$logs/9_eco_full_route_$attempt.log"
    exit 0
  fi
  pins=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$logs/9_eco_full_route_$attempt.log")
  # ECO_ROUTE=kept: markers on routed nets name the kept nets beside them.
  if [ -z "$pins" ] && [ -s "$build/9_eco_release.txt" ] && [ "$attempt" != 4 ]; then
    cat "$build/9_eco_release.txt" >> "$build/9_eco_destroy.txt"
    echo >> "$build/9_eco_destroy.txt"
    echo "ECO route: markers beside $(grep -c . "$build/9_eco_release.txt") kept nets; they lose their wires too"
    : > "$build/9_eco_release.txt"
    continue
  fi
  if [ -z "$pins" ] || [ "$attempt" = 4 ]; then
    tail -20 "$logs/9_eco_full_route_$attempt.log"
    exit 1
  fi
  # The net of each named pin, read from the database.
  PINS="$pins" ${OPENROAD:-openroad} -exit -no_init flow/eco_pin_nets.tcl \
    > "$logs/9_eco_pin_nets_$attempt.log" 2>&1 || { tail -5 "$logs/9_eco_pin_nets_$attempt.log"; exit 1; }
  sed -n 's/^pin net: //p' "$logs/9_eco_pin_nets_$attempt.log" >> "$build/9_eco_destroy.txt"
  echo "ECO route: DRT-1231 on $(echo "$pins" | wc -l) pins; their nets lose their wires too"
  stops=$((stops + 1))
  if [ "$mode" = full ] && [ "$stops" -ge 2 ]; then
    mode=all
    echo "ECO route: second stop on DRT-1231; every signal wire is destroyed and the block routed from its guides"
  fi
done
exit 1
