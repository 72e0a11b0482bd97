#!/usr/bin/env bash
# Own bench of the top, with bank probes, at both compare widths

set -uo pipefail
cd "$(dirname "$0")/../.."
rtl_dir=${RTL_DIR:-rtl}
work_dir=${1:-build/own_bench}
threads=${THREADS:-4}
widths=${WIDTHS:-"32 16"}
kit_models=${FLOW_HOME:?FLOW_HOME must name the installed flow}/platforms/asap7/verilog
start=$SECONDS

# Runs of each build
runs=("+test=overlap" "+test=rates" "+test=random +seed=3")

# Prepare the kit's SRAM models. A write replaces the word, because the kit's model ORs it
# into the old word, and the specify block goes.
mkdir -p "$work_dir/models"
for macro in fakeram_256x128 fakeram_256x64 fakeram7_256x32; do
  sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e '/^ *specify/,/endspecify/d' \
    "$kit_models/$macro.v" > "$work_dir/models/$macro.v"
  if ! grep -q 'mem\[addr_in\] <= (*wd_in)*;' "$work_dir/models/$macro.v"; then
    echo "bench-own: could not correct the write of $macro"
    echo "bench-own: 0 passed, 1 failed"
    exit 1
  fi
done
models="tests/fourstate/icg_model.v models/fakeram7_64x256.v $(ls "$work_dir"/models/fakeram*.v | tr '\n' ' ')"

# Build one width. Verilator takes no parameter override below the top level, so the bank's
# compare width is set in a copy of the RTL.
build() {
  local width=$1
  local build_dir=$work_dir/cmp$width
  local jobs=$2
  rm -rf "$build_dir"
  mkdir -p "$build_dir"
  cp -r "$rtl_dir" "$build_dir/rtl"
  sed -i -E "s/parameter int CMP_BYTES = 32/parameter int CMP_BYTES = $width/" "$build_dir/rtl/bank/tsn_bank.sv"
  if ! grep -q "parameter int CMP_BYTES = $width\b" "$build_dir/rtl/bank/tsn_bank.sv"; then
    echo "bench-own: could not set CMP_BYTES to $width in the bank" > "$build_dir/build.log"
    return 1
  fi
  local rtl_files
  rtl_files="$build_dir/rtl/pkg/tsn_pkg.sv $(ls "$build_dir"/rtl/common/*.sv "$build_dir"/rtl/bank/*.sv \
    "$build_dir"/rtl/top/*.sv | tr '\n' ' ')"

  # Compile without optimization, because the runs are short and the bench's test process
  # makes one C++ file of over 10 MB
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --x-initial unique --x-assign unique -j "$jobs" --output-groups "$jobs" --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$build_dir/obj" --top-module tsn_tb -o bench \
    -DTSN_OWN_BENCH -Itests/bench -Itb $models $rtl_files tb/tsn_ref_pkg.sv tb/tsn_tb_pkg.sv tb/tsn_tb.sv \
    > "$build_dir/build.log" 2>&1
}

# Build every width at once, sharing the threads
count=$(echo $widths | wc -w)
jobs=$(( threads / count > 0 ? threads / count : 1 ))
build_pids=()
for width in $widths; do
  echo "bench-own: building the bench with CMP_BYTES $width from $rtl_dir"
  build "$width" "$jobs" &
  build_pids+=($!)
done

passed=0
failed=0
failures=()
index=0
for width in $widths; do
  build_dir=$work_dir/cmp$width
  if ! wait "${build_pids[$index]}"; then
    tail -n 30 "$build_dir/build.log"
    echo "bench-own: the build with CMP_BYTES $width failed, log in $build_dir/build.log"
    failed=$((failed + 1))
    failures+=("cmp$width build")
  else
    echo "bench-own: built CMP_BYTES $width at $((SECONDS - start)) s"
  fi
  index=$((index + 1))
done

# Run each test of each build, as many at once as there are threads
pids=()
logs=()
names=()
for width in $widths; do
  build_dir=$work_dir/cmp$width
  [ -x "$build_dir/obj/bench" ] || continue
  for run in "${runs[@]}"; do
    log=$build_dir/$(echo "$run" | tr -d '+' | tr ' =' ',_').log
    echo "bench-own: running cmp$width $run"
    "$build_dir/obj/bench" +verilator+seed+1 $run +period_ns=1.1198 > "$log" 2>&1 &
    pids+=($!)
    logs+=("$log")
    names+=("cmp$width $run")
    while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
      sleep 1
    done
  done
done

# Judge each run by its last line
for i in "${!pids[@]}"; do
  wait "${pids[$i]}"
  status=$?
  log=${logs[$i]}
  name=${names[$i]}
  grep -E '^(ERROR|release rate:|overlap:)' "$log" | head -n 80 | sed "s/^/  $name: /"
  grep -E '^(FIGURE|MISS)' "$log" | sed "s/^/  $name: /"
  if [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)" = "BENCH PASS" ]; then
    echo "bench-own: $name passed"
    passed=$((passed + 1))
  else
    echo "bench-own: $name FAILED, log in $log"
    failed=$((failed + 1))
    failures+=("$name")
  fi
done

# Hold the rate cases against the listed misses. A case that misses must be listed, and a listed
# case that passes must leave the list.
listed_file=${LISTED_MISSES:-tests/bench/listed_misses.txt}
echo "bench-own: holding the rate cases against $listed_file"
declare -A listed=()
if [ ! -f "$listed_file" ]; then
  echo "bench-own: no list of misses at $listed_file"
  failed=$((failed + 1))
  failures+=("listed misses")
else
  while read -r width_key case_name reason; do
    case "$width_key" in ''|'#'*) continue ;; esac
    if [ -z "$reason" ]; then
      echo "bench-own: the listed miss $width_key $case_name gives no reason"
      failed=$((failed + 1))
      failures+=("listed $width_key $case_name")
    fi
    listed["$width_key $case_name"]=1
  done < "$listed_file"
fi
declare -A judged=()
declare -A missed=()
for width in $widths; do
  for log in "$work_dir/cmp$width"/*.log; do
    [ -f "$log" ] && [ "$(basename "$log")" != build.log ] || continue
    for case_name in $(sed -n -E 's/^FIGURE (.*)_idle_beyond_rule_cycles .*/\1/p' "$log"); do
      judged["cmp$width $case_name"]=1
    done
    for case_name in $(sed -n -E 's/^MISS \(listed\): ([^:]*):.*/\1/p' "$log"); do
      missed["cmp$width $case_name"]=1
    done
  done
done
while read -r key; do
  [ -n "$key" ] || continue
  if [ -n "${listed[$key]:-}" ]; then
    echo "bench-own: $key misses, as listed"
  else
    echo "bench-own: $key misses and is not listed"
    failed=$((failed + 1))
    failures+=("unlisted $key")
  fi
done < <(printf '%s\n' "${!missed[@]}" | sort)
while read -r key; do
  [ -n "$key" ] || continue
  width=${key%% *}
  case " $widths " in *" ${width#cmp} "*) ;; *) continue ;; esac
  if [ -n "${missed[$key]:-}" ]; then
    continue
  elif [ -n "${judged[$key]:-}" ]; then
    echo "bench-own: $key is listed as a miss but passes, so the list must be renewed"
  else
    echo "bench-own: $key is listed as a miss but was not judged"
  fi
  failed=$((failed + 1))
  failures+=("listed $key")
done < <(printf '%s\n' "${!listed[@]}" | sort)

echo "bench-own: failed: ${failures[*]:-none}"
echo "bench-own: finished in $((SECONDS - start)) s"
echo "bench-own: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
