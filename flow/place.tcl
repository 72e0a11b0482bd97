# Placement and timing repair

source flow/platform.tcl
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# Read the kit, the bank views for the top, and the power grid
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(EXTRA_LEFS)] {
  read_lef $lef
}
foreach lib [concat $cell_libs(slow) $macro_libs $::env(EXTRA_LIBS)] {
  read_liberty $lib
}
read_db $out_dir/2_2_pdn.odb
set block [ord::get_db_block]

# Time the functional mode at the slow corner
set ::env(MODE) func
set MODE func
read_sdc constraints/$level.sdc
source $platform_dir/setRC.tcl

# Keep out the cells that the kit bars, scan and gate cells, and SLVT until
# LVT has had its turn
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_SL}

# Give every tied pin a tie cell of its own, because synthesis leaves one
# cell for the whole block and the repair skips constant nets
foreach {cell port} [concat $tie_low $tie_high] {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# Place globally, timing driven
set density $::env(PLACE_DENSITY)
global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1

# Stitch the scan chains along the placed flops
source flow/scan.tcl
stitch_scan_chains $block $::env(SCAN_CHAINS)

# Stop here, legalized, when only the global placement is asked for
if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} {
  detailed_placement
  check_placement
  write_db $out_dir/3_gpl.odb
  puts "place: stopped after global placement"
  exit
}

# Buffer every port, then repair slew, capacitance and fanout, then setup
# with LVT alone. Case analysis hides the scan enable nets from both steps,
# which would leave every SE pin on the port's driver, so it is lifted for
# them. The repair leaves a net from a bank pin straight to a port as it is,
# so the port buffer is what lets it split that wire. The 10% margin covers
# the growth from later legalization and sizing.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
estimate_parasitics -placement
puts "place: before timing repair"
report_worst_slack -max -digits 1
report_tns -digits 1
repair_timing -setup -repair_tns 100 -max_utilization 80
puts "place: after LVT repair"
report_worst_slack -max -digits 1
report_tns -digits 1

# Let SLVT in only where a path still fails
if {[sta::worst_slack -max] < 0} {
  unset_dont_use *_ASAP7_75t_SL
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
  repair_timing -setup -repair_tns 100 -max_utilization 80
  puts "place: after SLVT repair"
  report_worst_slack -max -digits 1
  report_tns -digits 1
}

# Mend the slews that timing repair left, then legalize
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
source flow/mirror.tcl
mirror_cells $block $out_dir/3_place_mirror
check_placement -verbose
estimate_parasitics -placement

# Report timing, area and threshold mix
set cells 0
set slvt 0
set cell_area 0.0
set used 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_pct [expr {100.0 * $slvt / $cells}]
set core [$block getCoreArea]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
set summary [open $report_dir/3_place_summary.txt w]
puts $summary "level            $level"
puts $summary "wns_ps           [format %.1f [sta::worst_slack -max]]"
puts $summary "tns_ps           [format %.1f [sta::total_negative_slack -max]]"
puts $summary "cells            $cells"
puts $summary "cell_area_um2    [format %.1f $cell_area]"
puts $summary "slvt_cells       $slvt"
puts $summary "slvt_pct         [format %.1f $slvt_pct]"
puts $summary "utilization_pct  [format %.1f $utilization]"
close $summary
if {$slvt_pct > 25.0} {
  puts "place: WARNING SLVT share [format %.1f $slvt_pct]% is over the 25% limit"
}
report_design_area
report_cell_usage -file $report_dir/3_place_cells.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $report_dir/3_place_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_place_electrical.txt

# Report the table loop: context and interval macro outputs to the registers
# of the decision
set table_macros {}
foreach inst [$block getInsts] {
  set role [odb::dbStringProperty_find $inst tsn_role]
  if {$role ne "NULL" && [$role getValue] in {context interval}} {
    lappend table_macros [$inst getName]
  }
}
if {[llength $table_macros] > 0} {
  report_checks -path_delay max -from [get_cells $table_macros] -group_path_count 5 \
    -endpoint_path_count 1 -fields {slew cap fanout input_pins} -digits 1 > $report_dir/3_place_table_loop.txt
}

write_db $out_dir/3_place.odb
puts "place: [format %.1f [sta::worst_slack -max]] ps worst slack, $cells cells, [format %.1f $slvt_pct]% SLVT"

# Route globally to judge congestion; the result is not kept
set routed [expr {[info exists ::env(GLOBAL_ROUTE)] && $::env(GLOBAL_ROUTE)}]
if {$routed} {
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -allow_congestion -verbose \
    -congestion_report_file $report_dir/3_place_congestion.rpt
}

# Save a picture of the placement, without the power grid
if {[gui::enabled]} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  # Cells are below a pixel at the top's scale, so show their density
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement GridX 4
  gui::set_heatmap Placement GridY 4
  set die [$block getDieArea]
  set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  save_image -area $area -width 1200 $report_dir/3_place.png
  if {$routed} {
    gui::set_display_controls "Heat Maps/Placement Density" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -area $area -width 1200 $report_dir/3_place_congestion.png
  }
}
