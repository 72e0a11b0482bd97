#!/usr/bin/env bash
# Four-state reset simulation of tsn_top

set -euo pipefail

rtl_dir=${1:-rtl}
work_dir=${2:-build/own_checks/fourstate}
here=$(dirname "$0")
kit_models=$FLOW_HOME/platforms/asap7/verilog
mkdir -p "$work_dir/models"

# Copy the kit's fakeram models with two changes. A write replaces the word, as in the
# macro, because the kit's model ORs it into the old word and an X there never clears.
# The specify block goes, because neither Yosys nor Icarus parses it.
echo "fourstate: preparing SRAM models in $work_dir/models"
for macro in fakeram_256x128 fakeram_256x64 fakeram7_256x32; do
  sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e '/^ *specify/,/endspecify/d' \
    "$kit_models/$macro.v" > "$work_dir/models/$macro.v"
  if grep -q 'mem\[addr_in\]) *;' <(grep 'wd_in' "$work_dir/models/$macro.v"); then
    echo "fourstate: could not correct the write of $macro"
    echo "FOURSTATE FAIL"
    exit 1
  fi
done
models="$here/icg_model.v models/fakeram7_64x256.v $(ls "$work_dir"/models/fakeram*.v | tr '\n' ' ')"

# Elaborate the RTL into plain Verilog
rtl_files="$rtl_dir/pkg/tsn_pkg.sv $(ls "$rtl_dir"/common/*.sv "$rtl_dir"/bank/*.sv "$rtl_dir"/top/*.sv | tr '\n' ' ')"
echo "fourstate: elaborating $rtl_dir with Yosys"
if ! env TOP=tsn_top RTL_FILES="$rtl_files" CELL_MODELS="$models" OUT_FILE="$work_dir/tsn_top_elab.v" \
    yosys -q -l "$work_dir/elaborate.log" -c "$here/elaborate.tcl"; then
  echo "fourstate: elaboration failed, see $work_dir/elaborate.log"
  echo "FOURSTATE FAIL"
  exit 1
fi

# Compile and run
echo "fourstate: compiling with $(iverilog -V 2>&1 | head -n 1)"
if ! iverilog -g2012 -o "$work_dir/fourstate.vvp" -s fourstate_tb \
    "$here/fourstate_tb.sv" "$work_dir/tsn_top_elab.v" $models > "$work_dir/compile.log" 2>&1; then
  cat "$work_dir/compile.log"
  echo "FOURSTATE FAIL"
  exit 1
fi

echo "fourstate: simulating"
status=0
vvp -n "$work_dir/fourstate.vvp" | grep -v '^warning: ce_in=1' | tee "$work_dir/sim.log" || status=$?
if [ "$status" -ne 0 ] || [ "$(grep -c '^FOURSTATE PASS$' "$work_dir/sim.log")" -ne 1 ]; then
  echo "fourstate: simulation failed, log in $work_dir/sim.log"
  exit 1
fi
