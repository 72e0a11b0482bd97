#!/usr/bin/env bash
# Release arbiter equivalence proof

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work_dir=$(realpath -m "${1:-$root/build/release_equiv_proof}")
reference=$here/tsn_release_arbiter_reference.sv
arbiter=$root/rtl/top/tsn_release_arbiter.sv
broken=$work_dir/tsn_release_arbiter_broken.sv

# Make the broken copy. The round robin over the staging writes searches downward from the
# bank that wrote last instead of upward, so two banks that stage at once are served in the
# other order.
echo "release-equiv-proof: writing the broken copy to $broken"
rm -rf "$work_dir"
mkdir -p "$work_dir"
sed -e '1s|.*|// Release arbiter with a deliberate fault for the equivalence proof|' \
    -e 's/free = free \&\& !stage_wanted\[(c + i) % 4\];/free = free \&\& !stage_wanted[(c + 4 - i) % 4];/' \
    -e 's/if (last_writer_onehot\[c\] \&\& free \&\& stage_wanted\[(c + j) % 4\]) begin/if (last_writer_onehot[c] \&\& free \&\& stage_wanted[(c + 4 - j) % 4]) begin/' \
    -e 's/write_grant\[(c + j) % 4\] = 1.b1;/write_grant[(c + 4 - j) % 4] = 1'"'"'b1;/' \
    "$arbiter" > "$broken"

# Expect the title and the three lines of the search to differ
changed=$(diff "$arbiter" "$broken" | grep -c '^>')
if [ "$changed" -ne 4 ]; then
  echo "release-equiv-proof: the fault changed $changed lines instead of 4, so it no longer fits the RTL"
  echo "RELEASE EQUIV PROOF FAIL"
  exit 1
fi

# Elaborate the reference beside the arbiter of each task, and turn the clock gates into enables.
# Neither module keeps its top mark, because flatten would delete the one that it does not take
# as the top, and the assertions in the RTL are left out.
sources=("$root/rtl/pkg/tsn_pkg.sv" "$root/rtl/common/tsn_clock_gate.sv" "$here/../icg_blackbox.v"
         "$here/fakeram_blackbox.v" "$root/rtl/top/tsn_skid_stage.sv" "$root/rtl/top/tsn_return_stage.sv"
         "$root/rtl/top/tsn_output_stage.sv" "$root/rtl/top/tsn_event_counter.sv" "$root/rtl/top/tsn_sram_64x256.sv"
         "$root/rtl/top/tsn_staging_buffer.sv" "$reference")
for task in proof broken; do
  case $task in
    proof) under_test=$arbiter ;;
    broken) under_test=$broken ;;
  esac
  echo "release-equiv-proof: elaborating the reference and $(basename "$under_test") for $task"
  mkdir -p "$work_dir/$task"
  if ! yosys -q -l "$work_dir/$task.elaborate.log" -p "read_slang ${sources[*]} $under_test \
       --top tsn_release_arbiter_reference --top tsn_release_arbiter; setattr -mod -unset top; proc; flatten; \
       chformal -remove; opt_clean; write_json $work_dir/$task.gated.json" > /dev/null 2>&1; then
    echo "release-equiv-proof: elaboration failed, see $work_dir/$task.elaborate.log"
    echo "RELEASE EQUIV PROOF FAIL"
    exit 1
  fi
  if ! python3 "$here/../gate_to_enable.py" "$work_dir/$task.gated.json" "$work_dir/$task/design.json"; then
    echo "RELEASE EQUIV PROOF FAIL"
    exit 1
  fi
done

# Run and judge tasks
check_name=release-equiv-proof
failed=0
source "$here/../tasks.sh"

# Start the proof, which takes under a minute, and run the broken copy beside it
start=$(date +%s)
echo "release-equiv-proof: starting proof (equiv_simple)"
run_script proof 1800 "$here/equiv.ys" &
proof=$!
echo "release-equiv-proof: starting broken (equiv_simple)"
run_script broken 1800 "$here/equiv.ys"
wait "$proof"
echo "release-equiv-proof: all tasks finished after $(( $(date +%s) - start )) s"

# Judge each task against what it must show
judge proof PASS 'Of those cells [0-9]+ are proven and 0 are unproven'
judge broken FAIL "Found [0-9]+ unproven \\\$equiv cells in 'equiv_status -assert'"

# Name the arbiter's registers and the staging macro pins that the broken copy changes
if [ "$failed" -eq 0 ]; then
  differences=$(grep '^ *Unproven' "$work_dir/broken/logfile.txt" | awk '{print $4}' \
    | sed -n -e 's/^\\\([a-z_]*\)\.d_gold$/\1/p' -e 's/^\\u_staging\.\(u_[a-z]*\)\.u_macro\.\([a-z_]*\)_gold$/\1.\2/p' \
    | sort -u | tr '\n' ' ')
  echo "release-equiv-proof: broken differs at $differences"
fi

if [ "$failed" -ne 0 ]; then
  echo "RELEASE EQUIV PROOF FAIL"
  exit 1
fi
echo "RELEASE EQUIV PROOF PASS"
