#!/usr/bin/env bash
# The production ECO of a level, a session each round
#
# Runs the level's ECO script (the first argument) once a round with the
# OpenROAD command line that follows it. The first session repairs and
# routes; where a round has repaired and taken the wires off the signal
# nets, flow/route_full.tcl routes them in a session of its own, and the
# next session checks that route. OUT_DIR, TOP_LAYER and the environment of
# eco/eco.tcl come from the caller.

set -euo pipefail
(($# >= 2)) || { echo "usage: eco/eco.sh ECO_SCRIPT OPENROAD_COMMAND..." >&2; exit 2; }
script=$1
shift
out=$OUT_DIR
rm -f "$out"/5_eco.next "$out"/5_eco_state.tcl "$out"/5_eco_round*.odb "$out"/5_eco_route*.odb
round=1
while :; do
  ROUND=$round "$@" "$script"
  next=$(cat "$out/5_eco.next")
  if [[ $next == done ]]; then
    break
  fi
  if [[ $next != route ]]; then
    echo "eco: round $round ended with '$next', neither done nor route" >&2
    exit 1
  fi
  ROUTE_IN=$out/5_eco_round$round.odb ROUTE_OUT=$out/5_eco_route$round.odb \
    ROUTE_LABEL="eco: round $round" "$@" flow/route_full.tcl
  rm -f "$out/5_eco_round$round.odb"
  round=$((round + 1))
done
rm -f "$out"/5_eco.next "$out"/5_eco_state.tcl "$out"/5_eco_route*.odb
