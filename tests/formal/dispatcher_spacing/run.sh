#!/usr/bin/env bash
# Dispatcher spacing proof

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work_dir=$(realpath -m "${1:-$root/build/mutant_proof}")
original=$root/rtl/top/tsn_dispatcher.sv
mutant=$work_dir/tsn_dispatcher_mutant.sv

# Make the mutant. Bit 1 of every value that since_start takes outside reset is stuck at 1,
# so the dispatcher never holds back an operation start.
echo "dispatcher-proof: writing the mutant to $mutant"
rm -rf "$work_dir"
mkdir -p "$work_dir"
sed -e '1s|.*|// Dispatcher with a deliberate mutation for the spacing proof|' \
    -e 's/^module tsn_dispatcher$/module tsn_dispatcher_mutant/' \
    -e "s/since_start <= 2'd0;/since_start <= 2'd2;/" \
    -e "s/since_start <= since_start + 2'd1;/since_start <= (since_start + 2'd1) | 2'd2;/" \
    "$original" > "$mutant"

# Expect the title, the module name and the two assignments to differ
changed=$(diff "$original" "$mutant" | grep -c '^>')
if [ "$changed" -ne 4 ]; then
  echo "dispatcher-proof: the mutation changed $changed lines instead of 4, so it no longer fits the RTL"
  echo "DISPATCHER PROOF FAIL"
  exit 1
fi

# Run one task in its own folder. sby takes the paths under [files] from the current folder.
# A bmc task without a difference would search for hours, so every task has a time limit.
run_task() {
  local task=$1 seconds=$2
  (
    cd "$here"
    MUTANT_DIR=$work_dir timeout "$seconds" sby -f -d "$work_dir/$task" dispatcher_spacing.sby "$task" \
      > "$work_dir/$task.log" 2>&1
    echo $? > "$work_dir/$task.rc"
  )
  echo "dispatcher-proof: $task finished, $(grep -o 'DONE.*' "$work_dir/$task.log" || echo "stopped after $seconds s")"
}

# Start the proof, which takes about 25 minutes, and run the others beside it one by one
start=$(date +%s)
echo "dispatcher-proof: starting plain (abc pdr)"
run_task plain 5400 &
proof=$!
for task in commands framing cover; do
  echo "dispatcher-proof: starting $task (smtbmc z3)"
  run_task "$task" 600
done
wait "$proof"
echo "dispatcher-proof: all tasks finished after $(( $(date +%s) - start )) s"

# Judge each task against what it must show
failed=0
judge() {
  local task=$1 expected=$2 evidence=$3
  local task_dir=$work_dir/$task
  local status seconds note
  status=$(cut -d' ' -f1 "$task_dir/status" 2>/dev/null || echo MISSING)
  if [ "$(cat "$work_dir/$task.rc" 2>/dev/null)" = 124 ]; then
    status=TIMEOUT
  fi
  seconds=$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' "$task_dir/logfile.txt" 2>/dev/null | tail -n 1)
  note=$(grep -o -E "$evidence" "$task_dir/logfile.txt" 2>/dev/null | head -n 1 \
    | sed -e 's/^failed assertion .* step /difference at step /' -e 's/^reached cover statement .* step /reached at step /')
  if [ "$status" = "$expected" ] && [ -n "$note" ]; then
    printf 'dispatcher-proof: %-9s %-7s expected %-5s ok    %5s s  %s\n' "$task" "$status" "$expected" "${seconds:-?}" "$note"
  else
    printf 'dispatcher-proof: %-9s %-7s expected %-5s WRONG %5s s  see %s\n' "$task" "$status" "$expected" "${seconds:-?}" "$work_dir/$task.log"
    failed=1
  fi
}

judge plain PASS 'Property proved'
judge commands FAIL 'failed assertion .* at miter\.sv:[0-9.-]* step [0-9]+'
judge framing FAIL 'failed assertion .* at miter\.sv:[0-9.-]* step [0-9]+'
judge cover PASS 'reached cover statement .* step [0-9]+'

if [ "$failed" -ne 0 ]; then
  echo "DISPATCHER PROOF FAIL"
  exit 1
fi
echo "DISPATCHER PROOF PASS"
