#!/usr/bin/env bash
# Merge gate proof

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work_dir=$(realpath -m "${1:-$root/build/merge_gate_proof}")
original=$root/rtl/bank/tsn_release_scheduler.sv
mutant=$work_dir/tsn_release_scheduler_mutant.sv

# Make the mutant. The merge stage's clock gate no longer opens in reset, which is the bank's
# surviving control mutant of the gate's enable.
echo "merge-gate-proof: writing the mutant to $mutant"
rm -rf "$work_dir"
mkdir -p "$work_dir"
sed -e '1s|.*|// Release scheduler with a deliberate mutation for the merge gate proof|' \
    -e 's/^module tsn_release_scheduler$/module tsn_release_scheduler_mutant/' \
    -e 's/^    \.enable      (step_go || !rst_n),$/    .enable      (step_go),/' \
    "$original" > "$mutant"

# Expect the title, the module name and the gate's enable to differ
changed=$(diff "$original" "$mutant" | grep -c '^>')
if [ "$changed" -ne 3 ]; then
  echo "merge-gate-proof: the mutation changed $changed lines instead of 3, so it no longer fits the RTL"
  echo "MERGE GATE PROOF FAIL"
  exit 1
fi

# Elaborate the miter for each task, from a start of zeros, and turn the clock gates into enables
sources=("$root/rtl/pkg/tsn_pkg.sv" "$root/rtl/common/tsn_clock_gate.sv" "$here/../icg_blackbox.v"
         "$root/rtl/bank/tsn_reg_fifo.sv" "$root/rtl/bank/tsn_out_queue.sv" "$root/rtl/bank/tsn_comparator.sv"
         "$root/rtl/bank/tsn_byte_funnel.sv" "$root/rtl/bank/tsn_byte_aligner.sv" "$original" "$mutant"
         "$here/miter.sv")
for task in proof pins reach; do
  case $task in
    proof) define="" ;;
    pins) define="-DALL_PINS" ;;
    reach) define="-DREACH" ;;
  esac
  echo "merge-gate-proof: elaborating the miter for $task"
  if ! yosys -q -l "$work_dir/$task.elaborate.log" -p "read_slang $define ${sources[*]} --top miter; \
       hierarchy -top miter; proc; flatten; opt_clean; setundef -zero -init; write_json $work_dir/$task.gated.json" \
       > /dev/null 2>&1; then
    echo "merge-gate-proof: elaboration failed, see $work_dir/$task.elaborate.log"
    echo "MERGE GATE PROOF FAIL"
    exit 1
  fi
  if ! python3 "$here/../gate_to_enable.py" "$work_dir/$task.gated.json" "$work_dir/$task.json"; then
    echo "MERGE GATE PROOF FAIL"
    exit 1
  fi
done

# Run and judge tasks
check_name=merge-gate-proof
sby_file=merge_gate.sby
failed=0
source "$here/../tasks.sh"

# Start the proof, which takes about 15 minutes, and run the two tasks that must fail beside it
start=$(date +%s)
echo "merge-gate-proof: starting proof (abc pdr)"
run_task proof 5400 &
proof=$!
for task in pins reach; do
  echo "merge-gate-proof: starting $task (abc bmc3)"
  run_task "$task" 1200
done
wait "$proof"
echo "merge-gate-proof: all tasks finished after $(( $(date +%s) - start )) s"

# Judge each task against what it must show
judge proof PASS 'Property proved'
judge pins FAIL 'failed assertion .* at .*miter\.sv:[0-9.-]* step [0-9]+'
judge reach FAIL 'failed assertion .* at .*miter\.sv:[0-9.-]* step [0-9]+'

if [ "$failed" -ne 0 ]; then
  echo "MERGE GATE PROOF FAIL"
  exit 1
fi
echo "MERGE GATE PROOF PASS"
