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

# Run and judge tasks
check_name=dispatcher-proof
sby_file=dispatcher_spacing.sby
failed=0
source "$here/../tasks.sh"

# Start the proof, which takes about 50 minutes, and run the others beside it one by one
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
judge plain PASS 'Property proved'
judge commands FAIL 'failed assertion .* at miter\.sv:[0-9.-]* step [0-9]+'
judge framing FAIL 'failed assertion .* at miter\.sv:[0-9.-]* step [0-9]+'
judge cover PASS 'reached cover statement .* step [0-9]+'

if [ "$failed" -ne 0 ]; then
  echo "DISPATCHER PROOF FAIL"
  exit 1
fi
echo "DISPATCHER PROOF PASS"
