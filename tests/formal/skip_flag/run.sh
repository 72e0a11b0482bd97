#!/usr/bin/env bash
# Skip flag proof

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work_dir=$(realpath -m "${1:-$root/build/skip_flag_proof}")
original=$root/rtl/top/tsn_release_arbiter.sv

# Write one copy of the arbiter under a module name of its own, with a title and the sed
# expressions given, and check that exactly the expected number of lines changed
write_copy() {
  local name=$1 title=$2 lines=$3 source=$4
  shift 4
  local target=$work_dir/$name.sv
  echo "skip-flag-proof: writing $name to $target"
  sed -e "1s|.*|// $title|" -e "s/^module tsn_release_arbiter\$/module $name/" "$@" "$source" > "$target"
  changed=$(diff "$original" "$target" | grep -c '^>')
  if [ "$changed" -ne "$lines" ]; then
    echo "skip-flag-proof: $name changed $changed lines instead of $lines, so its edit no longer fits the RTL"
    echo "SKIP FLAG PROOF FAIL"
    exit 1
  fi
}

rm -rf "$work_dir"
mkdir -p "$work_dir"

# Make the mutant. Bit 0 of bank 2's write target is inverted in the compare that clears a skip
# flag at a skipping write's target, which is the top's surviving mutant in the arbiter. Sign-off
# mutates the compare of one address, so the copy takes that address from the miter, where it is
# free.
clear_line="        end else if (write_grant\[b\] \&\& write_target\[b\] == 5'(p)) begin"
clear_mutant="        end else if (write_grant[b] \&\& (b == 2 \&\& p == miter.mutant_address ? write_target[b] ^ 5'd1 : write_target[b]) == 5'(p)) begin"
write_copy tsn_release_arbiter_mutant "Release arbiter with the skip flag clear mutant" 3 "$original" \
  -e "s/^$clear_line\$/$clear_mutant/"

# Make a copy whose skip flag is set at the wrong address. Bit 0 of bank 2's write pointer is
# inverted in the compare that sets the skip flag of the miter's address, so a skipped address
# can go unflagged.
set_line="        if (write_grant\[b\] \&\& write_pointer\[b\] == 5'(p)) begin"
set_mutant="        if (write_grant[b] \&\& (b == 2 \&\& p == miter.mutant_address ? write_pointer[b] ^ 5'd1 : write_pointer[b]) == 5'(p)) begin"
write_copy tsn_release_arbiter_set "Release arbiter with a skip flag set mutant" 3 "$original" \
  -e "s/^$set_line\$/$set_mutant/"

# Make the original and the mutant with a read pointer that stays on an address skipped while
# its region was empty. The read then consults the flag at the skipping write's target, which
# the mutant may leave stale.
held_line="      skip_passed\[b\] = read_bank\[b\] ? skip_after_read\[b\] : skip_taken\[b\] \&\& count_zero\[b\];"
held_change="      skip_passed[b] = read_bank[b] ? skip_after_read[b] : 1'b0;"
write_copy tsn_release_arbiter_held "Release arbiter with a held read pointer" 3 "$original" \
  -e "s/^$held_line\$/$held_change/"
write_copy tsn_release_arbiter_held_mutant "Release arbiter with a held read pointer and the skip flag clear mutant" 4 \
  "$work_dir/tsn_release_arbiter_mutant.sv" -e "s/^module tsn_release_arbiter_mutant\$/module tsn_release_arbiter_held_mutant/" \
  -e "s/^$held_line\$/$held_change/"

# Elaborate the miter for each task and turn the clock gates into enables. The RTL's own
# assertions are left out, and undefined values and the staging macros' read data become free.
# The copies then share every register but the ones kept apart. The proof and the tasks on its
# model assert that the copies load the same next state into each shared register. The tasks
# that look for a difference at the pins assume it one cycle late instead, and keep bank 2's
# region bookkeeping apart as well, so that a pin difference that they find is one of the two
# copies.
sources=("$root/rtl/pkg/tsn_pkg.sv" "$root/rtl/common/tsn_clock_gate.sv" "$here/../icg_blackbox.v"
         "$here/fakeram_free.v" "$root/rtl/top/tsn_skid_stage.sv" "$root/rtl/top/tsn_return_stage.sv"
         "$root/rtl/top/tsn_output_stage.sv" "$root/rtl/top/tsn_event_counter.sv" "$root/rtl/top/tsn_sram_64x256.sv"
         "$root/rtl/top/tsn_staging_buffer.sv" "$original" "$work_dir"/tsn_release_arbiter_*.sv "$here/miter.sv")
flags="b_arbiter.skip_flags[95:64]"
region=("b_arbiter.count[17:12]" "b_arbiter.read_pointer[14:10]" "b_arbiter.skip_count[8:6]")
for task in proof set set_pins held stale; do
  mode=()
  apart=("$flags")
  case $task in
    proof) defines="-DGOLD=tsn_release_arbiter -DGATE=tsn_release_arbiter_mutant" ;;
    set) defines="-DGOLD=tsn_release_arbiter -DGATE=tsn_release_arbiter_set" ;;
    set_pins) defines="-DGOLD=tsn_release_arbiter -DGATE=tsn_release_arbiter_set -DPINS_ONLY" ;;
    held) defines="-DGOLD=tsn_release_arbiter_held -DGATE=tsn_release_arbiter_held_mutant -DPINS_ONLY" ;;
    stale) defines="-DGOLD=tsn_release_arbiter -DGATE=tsn_release_arbiter_mutant -DSTALE" ;;
  esac
  if [ "$task" = set_pins ] || [ "$task" = held ]; then
    mode=(--assume clk)
    apart+=("${region[@]}")
  fi
  echo "skip-flag-proof: elaborating the miter for $task"
  if ! yosys -q -l "$work_dir/$task.elaborate.log" -p "read_slang $defines ${sources[*]} --top miter; \
       hierarchy -top miter; proc; flatten; chformal -remove t:\$check a:src=*miter.sv* %d; opt_clean; \
       setundef -undriven -anyseq; write_json $work_dir/$task.gated.json" > /dev/null 2>&1; then
    echo "skip-flag-proof: elaboration failed, see $work_dir/$task.elaborate.log"
    echo "SKIP FLAG PROOF FAIL"
    exit 1
  fi
  if ! python3 "$here/../gate_to_enable.py" "$work_dir/$task.gated.json" "$work_dir/$task.enabled.json" \
     || ! python3 "$here/../share_state.py" "${mode[@]}" "$work_dir/$task.enabled.json" "$work_dir/$task.json" \
          a_arbiter b_arbiter "${apart[@]}"; then
    echo "SKIP FLAG PROOF FAIL"
    exit 1
  fi
done

# Run and judge tasks
check_name=skip-flag-proof
sby_file=skip_flag.sby
failed=0
source "$here/../tasks.sh"

# Start the proof, which takes about a minute and a half, and run the other tasks beside it
start=$(date +%s)
echo "skip-flag-proof: starting proof (smtbmc z3, k-induction)"
run_task proof 3600 &
proof=$!
for task in set set_pins held stale; do
  echo "skip-flag-proof: starting $task (smtbmc z3)"
  run_task "$task" 1800
done
wait "$proof"
echo "skip-flag-proof: all tasks finished after $(( $(date +%s) - start )) s"

# Judge each task against what it must show. The tasks at the pins must fail at the miter's
# comparison of outputs and macro pins.
judge proof PASS 'successful proof by k-induction'
judge set FAIL 'failed assertion .* step [0-9]+'
judge set_pins FAIL 'failed assertion .* at .*miter\.sv:[0-9.-]* step [0-9]+'
judge held FAIL 'failed assertion .* at .*miter\.sv:[0-9.-]* step [0-9]+'
judge stale PASS 'reached cover statement .* step [0-9]+'

if [ "$failed" -ne 0 ]; then
  echo "SKIP FLAG PROOF FAIL"
  exit 1
fi
echo "SKIP FLAG PROOF PASS"
