# Formal task runner and judge

# The caller sets check_name, here, work_dir, sby_file and failed=0 before it sources this.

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
  note=$(grep -o -E "$evidence" "$task_dir/logfile.txt" 2>/dev/null | head -n 1 \
    | sed -e 's/^failed assertion .* step /difference at step /' -e 's/^reached cover statement .* step /reached at step /')
  if [ "$status" = "$expected" ] && [ -n "$note" ]; then
    printf '%s: %-9s %-7s expected %-5s ok    %5s s  %s\n' "$check_name" "$task" "$status" "$expected" "${seconds:-?}" "$note"
  else
    printf '%s: %-9s %-7s expected %-5s WRONG %5s s  see %s\n' "$check_name" "$task" "$status" "$expected" "${seconds:-?}" "$work_dir/$task.log"
    failed=1
  fi
}
