# Timing and slew repair on the routed level

source flow/platform.tcl
set level $::env(LEVEL)
set top_layer $::env(TOP_LAYER)
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# Read the kit at the slow and fast corners, and the routed level
define_corners slow fast
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach corner {slow fast} {
  foreach lib [concat $cell_libs($corner) $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
source flow/bank_views.tcl
read_db $out_dir/5_route.odb
set block [ord::get_db_block]

# Time the functional mode on the built tree
set ::env(MODE) func
set MODE func
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set clock_slew_limit 110
set_max_transition $clock_slew_limit -clock_path [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

proc report_slack {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s: %s setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" $stage $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
  puts "$stage: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
}

proc extract {file} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $file
  foreach corner {slow fast} {
    read_spef -corner $corner $file
  }
}

# Repair on the extracted wires. The cells that the repair left alone are
# locked while the new and resized ones are legalized. Every signal wire is
# then routed again on the kept guides, because the detailed router does not
# take a routed block with a few nets cut out (its first pass on one ran to
# over a million violations). Extraction drops the router's patches, so the
# database is written before it.
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/5_route.spef
}
report_slack "repair: routed"
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set slews [sta::max_slew_violation_count]
if {$setup < 0 || $hold < 0 || $slews > 0} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 85
  repair_timing -hold -hold_margin 8 -max_utilization 85 -max_buffer_percent 20

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr changed
    }
  }
  puts "repair: $added cells added, $changed resized"

  global_route -end_incremental -congestion_report_file $report_dir/5_2_repair_congestion.rpt
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $report_dir/5_2_repair_drc.rpt -drc_report_iter_step 10 -verbose 1
  write_db $out_dir/5_2_repair.odb
  extract $out_dir/5_2_repair.spef
} else {
  puts "repair: nothing to repair"
  write_db $out_dir/5_2_repair.odb
}

# Count the router's violations left
set violations 0
if {[file exists $report_dir/5_2_repair_drc.rpt]} {
  set report [open $report_dir/5_2_repair_drc.rpt]
  set violations [llength [regexp -all -inline {violation type} [read $report]]]
  close $report
}
puts "repair: $violations router violations"

# Report
report_slack "repair: final"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $report_dir/5_2_repair_setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $report_dir/5_2_repair_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_2_repair_electrical.txt
