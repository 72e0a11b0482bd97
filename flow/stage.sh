#!/usr/bin/env bash
# Content-based stage runner

set -euo pipefail

usage() {
  echo "usage: flow/stage.sh -s STAMP [-o OUTPUT]... [-l LOG] -i INPUT... -- COMMAND..." >&2
  exit 2
}

# Parse the arguments
stamp=""
log=""
outputs=()
inputs=()
while (($#)); do
  case $1 in
    -s) stamp=$2; shift 2 ;;
    -o) outputs+=("$2"); shift 2 ;;
    -l) log=$2; shift 2 ;;
    -i)
      shift
      while (($#)) && [[ $1 != -- ]]; do
        inputs+=("$1")
        shift
      done
      ;;
    --) shift; break ;;
    *) usage ;;
  esac
done
(($#)) || usage
[[ -n $stamp ]] || usage
name=$(basename "$stamp" .hash)

# Hash the command and the content of every input
for file in "${inputs[@]}"; do
  if [[ ! -f $file ]]; then
    echo "stage $name: missing input $file" >&2
    exit 1
  fi
done
hash=$(
  {
    printf 'command'
    printf ' %q' "$@"
    printf '\n'
    if ((${#inputs[@]})); then
      printf '%s\n' "${inputs[@]}" | LC_ALL=C sort -u | while IFS= read -r file; do
        printf '%s %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$file"
      done
    fi
  } | sha256sum | cut -d' ' -f1
)

# Skip when the hash matches and every output exists
current=true
for file in "${outputs[@]}"; do
  [[ -e $file ]] || current=false
done
if $current && [[ -f $stamp ]] && [[ $(cat "$stamp") == "$hash" ]]; then
  echo "stage $name: up to date"
  exit 0
fi

# Run the command, which may read the hash of its inputs to resume an
# earlier run of the same inputs
export STAGE_HASH=$hash
rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
echo "stage $name: running $*"
start=$SECONDS
status=0
if [[ -n $log ]]; then
  mkdir -p "$(dirname "$log")"
  "$@" > "$log" 2>&1 || status=$?
else
  "$@" || status=$?
fi
if ((status)); then
  echo "stage $name: FAILED with status $status after $((SECONDS - start)) s" >&2
  if [[ -n $log ]]; then
    tail -n 30 "$log" >&2
  fi
  exit "$status"
fi

# Record the hash once every output is there
for file in "${outputs[@]}"; do
  if [[ ! -e $file ]]; then
    echo "stage $name: FAILED, no output $file" >&2
    exit 1
  fi
done
echo "$hash" > "$stamp"
echo "stage $name: done in $((SECONDS - start)) s"
