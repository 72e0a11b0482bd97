#!/usr/bin/env bash
# Checks run on every landing

set -u
cd "$(dirname "$0")/.."
threads="${THREADS:-8}"
passed=0
failed=0
failures=()
mkdir -p build/ci

# Run one step and count its outcome
step() {
  local name=$1
  shift
  echo "ci: step $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: step $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: step $name FAILED in $((SECONDS - start)) s"
  fi
}

# A signoff run passes on PASS, OPEN or PARTIAL with exit 0
signoff_step() {
  local log=$1
  shift
  signoff "$@" > "$log" 2>&1
  local status=$?
  tail -n 40 "$log"
  [ "$status" -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

step lock signoff lock

# Bench, coverage and mutants run beside the flow, because they take longest
echo "ci: starting the top's bench, coverage and mutants in the background"
signoff_step build/ci/top_function.log run signoff/tsn_top.toml --only lock,design,bench,coverage,mutants \
  --out build/ci/top_function > build/ci/top_function.out 2>&1 &
function_pid=$!

step bank-placement make check-floorplan THREADS="$threads"
step bank-early signoff_step build/ci/bank_early.log run signoff/tsn_bank.toml --early build/tsn_bank/3_place.odb \
  --out build/ci/bank_early
step bank-views make views-bank THREADS="$threads"
step top-synthesis make synth-top THREADS="$threads"
step top-early signoff_step build/ci/top_early.log run signoff/tsn_top.toml -D bank_views=build/tsn_bank --early build/tsn_top/1_synth.v \
  --out build/ci/top_early
step fourstate make fourstate
step bench-own make bench-own THREADS=4
step fourstate-fault make fourstate-fault

echo "ci: waiting for the bench, coverage and mutants"
step top-function wait "$function_pid"
cat build/ci/top_function.out
step bench-misses tests/bench/check_misses.sh build/ci/top_function/bench

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
