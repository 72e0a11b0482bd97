# Formal task runner and judge

# The caller sets check_name, here, work_dir, failed=0 and, for sby tasks, sby_file before it
# sources this.

# Run one sby task in its own folder. sby takes the paths under [files] from the current folder,
# and a bmc task without a difference would search for hours, so every task has a time limit.
run_task() {
  local task=$1 seconds=$2
  (
    cd "$here"
    WORK_DIR=$work_dir timeout "$seconds" sby -f -d "$work_dir/$task" "$sby_file" "$task" > "$work_dir/$task.log" 2>&1
    echo $? > "$work_dir/$task.rc"
  )
  echo "$check_name: $task finished, $(grep -o 'DONE.*' "$work_dir/$task.log" || echo "stopped after $seconds s")"
}

# Run one Yosys script as a task, from the task's own folder, which the caller has filled with
# the script's inputs. The task's log, status and time take the places of an sby task's, so
# that judge reads both alike. Yosys stops with an error where a check of the script fails.
run_script() {
  local task=$1 seconds=$2 script=$3
  local task_dir=$work_dir/$task
  local start=$SECONDS
  (
    cd "$task_dir"
    timeout "$seconds" yosys -q -l "$task_dir/logfile.txt" -s "$script" > "$work_dir/$task.log" 2>&1
    echo $? > "$work_dir/$task.rc"
  )
  if [ "$(cat "$work_dir/$task.rc")" = 0 ]; then
    echo PASS > "$task_dir/status"
  else
    echo FAIL > "$task_dir/status"
  fi
  echo $((SECONDS - start)) > "$task_dir/seconds"
  echo "$check_name: $task finished, $(cat "$task_dir/status") after $((SECONDS - start)) s"
}

# Judge a task by its status and the log line that must show it
judge() {
  local task=$1 expected=$2 evidence=$3
  local task_dir=$work_dir/$task
  local status seconds note
  status=$(cut -d' ' -f1 "$task_dir/status" 2>/dev/null || echo MISSING)
  if [ "$(cat "$work_dir/$task.rc" 2>/dev/null)" = 124 ]; then
    status=TIMEOUT
  fi
  seconds=$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' "$task_dir/logfile.txt" 2>/dev/null | tail -n 1)
  if [ -z "$seconds" ]; then
    seconds=$(cat "$task_dir/seconds" 2>/dev/null)
  fi
  note=$(grep -o -E "$evidence" "$task_dir/logfile.txt" 2>/dev/null | head -n 1 \
    | sed -e 's/^failed assertion .* step /difference at step /' -e 's/^reached cover statement .* step /reached at step /')
  if [ "$status" = "$expected" ] && [ -n "$note" ]; then
    printf '%s: %-9s %-7s expected %-5s ok    %5s s  %s\n' "$check_name" "$task" "$status" "$expected" "${seconds:-?}" "$note"
  else
    printf '%s: %-9s %-7s expected %-5s WRONG %5s s  see %s\n' "$check_name" "$task" "$status" "$expected" "${seconds:-?}" "$work_dir/$task.log"
    failed=1
  fi
}
