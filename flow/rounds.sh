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
resume=$out/$stage.resume

# Resume after the last full route of an earlier run of the same inputs
# (STAGE_HASH from flow/stage.sh), with the state that that route followed.
# A level's full route can take two hours, and a session ends all runs.
round=1
if [[ -n ${STAGE_HASH:-} && -f $resume ]]; then
  read -r hash last < "$resume"
  if [[ $hash == "$STAGE_HASH" && -f $out/${stage}_route$last.odb && -f $out/${stage}_state$last.tcl ]]; then
    cp "$out/${stage}_state$last.tcl" "$out/${stage}_state.tcl"
    round=$((last + 1))
    echo "$label: resuming at round $round on the full route of round $last, which an earlier run of the same inputs made"
  fi
fi
if ((round == 1)); then
  rm -f "$resume" "$out/$stage.next" "$out/${stage}"_state*.tcl "$out/${stage}"_round*.odb "$out/${stage}"_route*.odb
fi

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

  # Keep the state that the next round starts from, for a resume
  cp "$out/${stage}_state.tcl" "$out/${stage}_state$round.tcl"
  if [[ -n ${STAGE_HASH:-} ]]; then
    echo "$STAGE_HASH $round" > "$resume"
  fi
  round=$((round + 1))
done
rm -f "$resume" "$out/$stage.next" "$out/${stage}"_state*.tcl "$out/${stage}"_route*.odb
