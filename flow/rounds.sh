#!/usr/bin/env bash
# The top's rounds on its routed wires, a session each
#
# Runs flow/rounds.tcl once a round, with the command given as arguments
# (the OpenROAD command line). Where a round has repaired and taken the
# wires off the signal nets, flow/route_full.tcl routes them in a session
# of its own, and the next round checks that route. OUT_DIR and the
# environment of flow/rounds.tcl come from the caller.

set -euo pipefail
(($#)) || { echo "usage: flow/rounds.sh OPENROAD_COMMAND..." >&2; exit 2; }
out=$OUT_DIR
rm -f "$out"/5_4_rounds.next "$out"/5_4_rounds_state.tcl "$out"/5_4_rounds_round*.odb "$out"/5_4_rounds_route*.odb
round=1
while :; do
  ROUND=$round "$@" flow/rounds.tcl
  next=$(cat "$out/5_4_rounds.next")
  if [[ $next == done ]]; then
    break
  fi
  if [[ $next != route ]]; then
    echo "rounds: round $round ended with '$next', neither done nor route" >&2
    exit 1
  fi
  ROUTE_IN=$out/5_4_rounds_round$round.odb ROUTE_OUT=$out/5_4_rounds_route$round.odb \
    ROUTE_LABEL="rounds: round $round" "$@" flow/route_full.tcl
  rm -f "$out/5_4_rounds_round$round.odb"
  round=$((round + 1))
done
rm -f "$out"/5_4_rounds.next "$out"/5_4_rounds_state.tcl "$out"/5_4_rounds_route*.odb
