#!/usr/bin/env bash
# Rounds on a routed level, a session each
#
# Runs SCRIPT once a round (ROUND set) with the OpenROAD command line that
# follows it: the top's rounds on its post-route repair (flow/rounds.tcl)
# or a level's production ECO (eco/LEVEL.tcl). Where a round has repaired
# and taken the wires off the signal nets, flow/route_full.tcl routes them
# in a session of its own, and the next round checks that route. STAGE
# names the files of the hand-off in OUT_DIR. OUT_DIR and the environment
# of the script come from the caller.

set -euo pipefail
(($# >= 4)) || { echo "usage: flow/rounds.sh LABEL STAGE SCRIPT OPENROAD_COMMAND..." >&2; exit 2; }
label=$1
stage=$2
script=$3
shift 3
out=$OUT_DIR
rm -f "$out/$stage.next" "$out/${stage}_state.tcl" "$out/${stage}"_round*.odb "$out/${stage}"_route*.odb
round=1
while :; do
  ROUND=$round "$@" "$script"
  next=$(cat "$out/$stage.next")
  if [[ $next == done ]]; then
    break
  fi
  if [[ $next != route ]]; then
    echo "$label: round $round ended with '$next', neither done nor route" >&2
    exit 1
  fi
  ROUTE_IN=$out/${stage}_round$round.odb ROUTE_OUT=$out/${stage}_route$round.odb \
    ROUTE_LABEL="$label: round $round" "$@" flow/route_full.tcl
  rm -f "$out/${stage}_round$round.odb"
  round=$((round + 1))
done
rm -f "$out/$stage.next" "$out/${stage}_state.tcl" "$out/${stage}"_route*.odb
