# Rounds on the top's routed wires
#
# The post-route repair mends slew on placement estimates and then routes
# every signal net again. On run T18 that left a spine net of 60 um from
# one buffer at 188.0 ps at SS, where the repair had aimed 25% under the
# 150 ps limit. This stage checks the repaired top on its extraction and,
# where a pin is over 90% of the slew limit, or setup or hold is under its
# target, repairs those on the routed wires with wires of 35 um at most,
# takes the wires off every signal net and checks again on a full route,
# which flow/route_full.tcl makes in a session of its own (flow/rounds.sh
# runs this script once a round, with ROUND set). Writes 5_4_rounds.odb and
# its extraction 5_4_rounds.spef.

source flow/platform.tcl
set level $::env(LEVEL)
set top_layer $::env(TOP_LAYER)
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set ::clock_tree_built 1
set routed_label rounds:
set routed_stage 5_4_rounds
source flow/routed.tcl

# Read the repaired level, or the last round's route
set round $::env(ROUND)
if {$round == 1} {
  routed_read_level $out_dir/5_3_repair.odb
} else {
  routed_read_level $out_dir/5_4_rounds_route[expr {$round - 1}].odb
}

# Time on the repair's extraction in the first round; later rounds take
# the figures and lines of the rounds before them from the state file
source $platform_dir/setRC.tcl
estimate_parasitics -placement
if {$round == 1} {
  foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/5_3_repair.spef
  }
  set before [routed_timing before]
  set rounds {}
  set added {slew 0 setup 0 hold 0}
} else {
  source $out_dir/5_4_rounds_state.tcl
}

# Repair with the cells of the post-route repair
routed_repair_settings

# Margins: slew as the post-route repair's, setup's as the ECO's, and
# hold's as the post-route repair's, which leaves room for flat timing's
# 10 ps at the bank ports
set slew_margin $::env(REPAIR_SLEW_MARGIN)
set routed_slew_margin 10
set routed_wire_length 35
set routed_setup_target 5
set routed_setup_margin 12
set routed_hold_target 9
set routed_hold_margin 12
set routed_rounds 3

# Check, and where the check misses, repair and hand the level to a full
# route in a session of its own
routed_hand_off $round [routed_check_round $round] {before rounds added}
foreach line $rounds {
  puts "rounds: $line"
}
check_antennas -report_file $report_dir/5_4_rounds_antennas.rpt

# Report on the last check's extraction
set after [routed_timing after]
routed_constraints func
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $report_dir/5_4_rounds_setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $report_dir/5_4_rounds_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_4_rounds_electrical.txt
puts "rounds: added [dict get $added slew] cells for slew, [dict get $added setup] for setup,\
  [dict get $added hold] for hold"
