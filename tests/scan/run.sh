#!/usr/bin/env bash
# Scan shift simulation of stitched chains

set -euo pipefail

top=$1
work_dir=$2
shift 2
here=$(dirname "$0")
mkdir -p "$work_dir"

# Read the cell functions at the slow corner, LVT and SLVT, as synthesis does
liberty_args=()
for file in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_SS_nldm_*.lib*; do
  liberty_args+=(--liberty "$file")
done

netlist_args=()
for netlist in "$@"; do
  netlist_args+=(--netlist "$netlist")
done

# Give each chain the clock of the specification's chain table
case $top in
  tsn_top) clock_args=(--clock 0-18=core_clk --clock 19-19=reg_clk) ;;
  tsn_bank) clock_args=(--clock 0-3=core_clk) ;;
  *) clock_args=() ;;
esac

# Trace the chains and write the cell models
echo "scan: tracing the chains of $top in $*"
status=0
python3 "$here/scan_prep.py" --top "$top" "${netlist_args[@]}" "${liberty_args[@]}" "${clock_args[@]}" \
  --models "$work_dir/cells.v" --wrapper "$work_dir/scan_dut.v" \
  --chains "$work_dir/chains.hex" --members "$work_dir/members.txt" 2>&1 | tee "$work_dir/trace.log" || status=$?
if [ "$status" -ne 0 ]; then
  echo "SCAN FAIL (trace)"
  exit 1
fi
chains=$(wc -l < "$work_dir/chains.hex")

# Stop after the trace where only the chain members are wanted
if [ "${SCAN_TRACE_ONLY:-0}" = 1 ]; then
  echo "scan: $chains chains traced, members in $work_dir/members.txt"
  exit 0
fi

# Copy the kit's SRAM models without their specify blocks, which Icarus does not parse,
# and without the warning that every shift cycle would print
kit_models=$FLOW_HOME/platforms/asap7/verilog
macros=()
for macro in fakeram_256x128 fakeram_256x64 fakeram7_256x32; do
  sed -e '/^ *specify/,/endspecify/d' -e '/\$display/d' "$kit_models/$macro.v" > "$work_dir/$macro.v"
  macros+=("$work_dir/$macro.v")
done
macros+=(models/fakeram7_64x256.v)

# Compile and shift
echo "scan: compiling $chains chains with $(iverilog -V 2>&1 | head -n 1)"
if ! iverilog -g2012 -o "$work_dir/scan.vvp" -s scan_tb -Pscan_tb.CHAINS="$chains" \
    "$here/scan_tb.sv" "$work_dir/scan_dut.v" "$@" "$work_dir/cells.v" "${macros[@]}" \
    > "$work_dir/compile.log" 2>&1; then
  cat "$work_dir/compile.log"
  echo "SCAN FAIL (compile)"
  exit 1
fi

status=0
vvp -n "$work_dir/scan.vvp" +chains="$work_dir/chains.hex" | tee "$work_dir/sim.log" || status=$?
if [ "$status" -ne 0 ] || [ "$(grep -c '^SCAN PASS$' "$work_dir/sim.log")" -ne 1 ]; then
  echo "scan: shift failed, log in $work_dir/sim.log"
  exit 1
fi
