# Placement of the top: the common placement, then the wide clock gates
# cloned next to their registers, repaired and legalized again

source flow/place.tcl
source flow/clone_gates.tcl

set clone_group $::env(CLONE_GROUP)
set clones [clone_clock_gates $block $clone_group]
puts "place: $clones clock gates added, at most $clone_group registers a gate"
global_connect

# The enables now fan out to several gates: repair their nets, then setup
# with the cells that the common placement ended with
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -repair_tns 100 -max_utilization 80
detailed_placement
mirror_cells $block $out_dir/3_place_mirror
check_placement -verbose
estimate_parasitics -placement

# Add the clone step's timing to the summary; cell counts and the SLVT share
# are measured again on the routed database
set summary [open $report_dir/3_place_summary.txt a]
puts $summary "after cloning the clock gates ($clones added)"
puts $summary "wns_ps           [format %.1f [sta::worst_slack -max]]"
puts $summary "tns_ps           [format %.1f [sta::total_negative_slack -max]]"
close $summary
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $report_dir/3_place_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_place_electrical.txt

write_db $out_dir/3_place.odb
puts "place: after cloning [format %.1f [sta::worst_slack -max]] ps worst slack"
