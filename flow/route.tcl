# Global and detailed routing

source flow/platform.tcl
set level $::env(LEVEL)
set top_layer $::env(TOP_LAYER)
set out_dir $::env(OUT_DIR)
set step $::env(ROUTE_STEP)
set report_dir $out_dir/reports
file mkdir $report_dir

# Read the kit at the slow and fast corners
read_kit_corners
if {$step eq "all"} {
  read_db $out_dir/4_cts.odb
} elseif {$step eq "global"} {
  read_db $out_dir/[expr {[info exists ::env(GLOBAL_FROM)] ? $::env(GLOBAL_FROM) : "4_cts"}].odb
} else {
  read_db $out_dir/5_1_grt.odb
}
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

# Clock nets from the clock ports down through buffers, inverters and clock gates
source flow/clock_nets.tcl
source flow/guides.tcl
set clock_ports [clock_source_ports]

# Report slack, insertion delay, skew and the slowest clock pin at both corners
proc report_stage {block stage limit} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set setup_tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    set hold_tns [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]
    puts [format "%s: %s setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" \
      $stage $corner $setup $setup_tns $hold $hold_tns]
  }
  # Registers alone, since the clock gates sit higher on the tree by design
  lassign [::clock_arrival::measure core_clk] name registers means
  foreach corner {slow fast} {
    set latencies {}
    dict for {pin corners} $registers {
      lappend latencies [sta::time_sta_ui [dict get $corners $corner]]
    }
    set latencies [lsort -real $latencies]
    puts [format "%s: %s insertion delay %.1f ps, registers from %.1f to %.1f ps, skew %.1f ps" \
      $stage $corner [mean_clock_arrival core_clk $corner] [lindex $latencies 0] [lindex $latencies end] \
      [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
  }
  foreach corner {slow fast} {
    set worst 0.0
    set worst_pin ""
    foreach net [clock_tree_nets $block $::clock_ports] {
      foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
        sta::redirect_string_begin
        report_slews -scenes $corner -digits 1 $pin
        set line [sta::redirect_string_end]
        foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $line] {
          if {$value > $worst} {
            set worst $value
            set worst_pin [get_full_name $pin]
          }
        }
      }
    }
    set verdict [expr {$worst > $limit ? "over the limit" : "within the limit"}]
    puts "$stage: clock pin slew $corner [format %.1f $worst] ps at $worst_pin, $verdict"
  }
}

# Hold the routes between M2 and the level's top layer, the clocks above the SRAM pins on M4
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# Route every net once, then give the clock nets the routes of the tree
# stage again. The global router detours clock nets among the signal nets
# (trial T11); the next session reads these routes from the database.
if {$step eq "all"} {
  set clock_guides [kept_clock_guides $block]
  global_route -congestion_report_file $report_dir/5_0_grt_congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_stage $block "grt: every net routed" $clock_slew_limit
  restore_guides $block $clock_guides
  puts "grt: [dict size $clock_guides] clock nets keep the guides of the tree stage"
  write_db $out_dir/5_0_grt.odb
  exit
}

if {$step eq "global"} {
  set trunk_guides [kept_clock_guides $block]
  # Margins of the repairs below, in percent of the slew limit and in ps
  set grt_slew_margin [expr {[info exists ::env(GRT_SLEW_MARGIN)] ? $::env(GRT_SLEW_MARGIN) : 10}]
  set grt_hold_margin [expr {[info exists ::env(GRT_HOLD_MARGIN)] ? $::env(GRT_HOLD_MARGIN) : 5}]
  set grt_setup_margin [expr {[info exists ::env(GRT_SETUP_MARGIN)] ? $::env(GRT_SETUP_MARGIN) : 0}]

  # Route globally, which stops on any overflow, unless the routes come
  # from the database
  if {[info exists ::env(GLOBAL_FROM)]} {
    if {![grt::have_routes]} {
      error "grt: no routes in $::env(GLOBAL_FROM).odb"
    }
  } else {
    global_route -congestion_report_file $report_dir/5_1_grt_congestion.rpt -verbose
  }
  estimate_parasitics -global_routing
  report_stage $block "grt: routed" $clock_slew_limit

  # Repair slew and capacitance on the routed wires
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin $grt_slew_margin -cap_margin 10
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_design.rpt

  # Repair setup and then hold on the routed wires
  estimate_parasitics -global_routing
  unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100 -max_utilization 80
  repair_timing -hold -hold_margin $grt_hold_margin -max_utilization 80 -max_buffer_percent 20
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_timing.rpt

  # Mend antennas, which the kit's rules may leave empty
  repair_antennas -iterations 5
  check_antennas -report_file $report_dir/5_1_grt_antennas.rpt
  check_placement -verbose

  # Report and save
  estimate_parasitics -global_routing
  report_stage $block "grt: final" $clock_slew_limit
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_1_grt_electrical.txt
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 1 > $report_dir/5_1_grt_setup.txt
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 1 > $report_dir/5_1_grt_hold.txt

  # Give the clock nets their guides back for detailed routing
  restore_guides $block $trunk_guides
  puts "grt: [dict size $trunk_guides] clock nets keep the guides of the tree stage"
  write_db $out_dir/5_1_grt.odb
  exit
}

# Route in detail on the kept guides
if {![grt::have_routes]} {
  error "route: no global routes in 5_1_grt.odb"
}
detailed_route -output_drc $report_dir/5_route_drc.rpt -drc_report_iter_step 10 -verbose 1
set violations 0
if {[file exists $report_dir/5_route_drc.rpt]} {
  set report [open $report_dir/5_route_drc.rpt]
  set violations [llength [regexp -all -inline {violation type} [read $report]]]
  close $report
}
puts "route: $violations router violations"
check_antennas -report_file $report_dir/5_route_antennas.rpt
write_db $out_dir/5_route.odb

# Extract the routed wires and report; the extraction stays out of the database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_route.spef
# Blank the write time, so that equal runs give equal files
exec sed -i {1,5s/^\*DATE .*/*DATE ""/} $out_dir/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/5_route.spef
}
report_stage $block "route: extracted" $clock_slew_limit
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $report_dir/5_route_setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $report_dir/5_route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_route_electrical.txt
