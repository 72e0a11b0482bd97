#!/usr/bin/env bash
# Rate misses of the sign-off bench against the listed misses
#
# Usage: tests/bench/check_misses.sh LOG_DIR [LIST]. Reads the run logs of a
# sign-off bench (LOG_DIR/run.*.log), built at the delivered compare width of
# 32, and fails when a release-rate case misses that the list does not give
# for cmp32, or when no run log is found.

set -u
log_dir=${1:?usage: tests/bench/check_misses.sh LOG_DIR [LIST]}
list=${2:-tests/bench/listed_misses.txt}

# Read the listed misses at the delivered width
if [ ! -f "$list" ]; then
  echo "check-misses: no list of misses at $list"
  exit 1
fi
declare -A listed=()
while read -r width_key case_name reason; do
  case "$width_key" in ''|'#'*) continue ;; esac
  [ "$width_key" = cmp32 ] && listed["$case_name"]=1
done < "$list"

# Hold every miss that a run printed against the list
shopt -s nullglob
logs=("$log_dir"/run.*.log)
if [ ${#logs[@]} -eq 0 ]; then
  echo "check-misses: no run logs in $log_dir"
  exit 1
fi
unlisted=0
misses=0
for log in "${logs[@]}"; do
  while read -r case_name; do
    misses=$((misses + 1))
    if [ -n "${listed[$case_name]:-}" ]; then
      echo "check-misses: $case_name misses in $(basename "$log"), as listed"
    else
      echo "check-misses: $case_name misses in $(basename "$log") and is not listed"
      unlisted=$((unlisted + 1))
    fi
  done < <(sed -n -E 's/^MISS \(listed\): ([^:]*):.*/\1/p' "$log")
done
echo "check-misses: ${#logs[@]} run logs read, $misses misses, $unlisted of them not listed"
[ "$unlisted" -eq 0 ]
