# Synthesized netlist at SS, without wires

source flow/platform.tcl

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)

# Load the slow corner and the netlist
# The top is read without a view of tsn_bank, which then stands as a black box
suppress_msg 1212
foreach lib [concat $cell_libs(slow) $macro_libs] {
  read_liberty $lib
}
read_verilog $out_dir/1_synth.v
link_design $level

# Constrain the functional mode
set ::MODE func
read_sdc constraints/$level.sdc

# Count cells by kind
set counts [dict create cells 0 area 0.0 macro 0 buffer 0 inverter 0 tie 0 flop 0 clock_gate 0 slvt 0]
set macros {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set name [get_property $cell ref_name]
  set lib_cells [get_lib_cells -quiet */$name]
  if {![llength $lib_cells] || [string match fakeram* $name]} {
    dict incr counts macro
    lappend macros [get_full_name $cell]
    continue
  }
  dict incr counts cells
  dict set counts area [expr {[dict get $counts area] + [get_property [lindex $lib_cells 0] area]}]
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
  switch -glob $name {
    BUF* { dict incr counts buffer }
    INV* { dict incr counts inverter }
    TIE* { dict incr counts tie }
    DFF* -
    SDF* { dict incr counts flop }
    ICG* { dict incr counts clock_gate }
  }
}
dict with counts {
  set report [open $out_dir/1_synth_cells.rpt w]
  puts $report "$level cells at synthesis"
  puts $report [format "  %-34s %7d" "standard cells" $cells]
  puts $report [format "  %-34s %7d" "logic cells (no buffers or ties)" [expr {$cells - $buffer - $tie}]]
  puts $report [format "  %-34s %7d" "buffers" $buffer]
  puts $report [format "  %-34s %7d" "inverters" $inverter]
  puts $report [format "  %-34s %7d" "ties" $tie]
  puts $report [format "  %-34s %7d" "flops" $flop]
  puts $report [format "  %-34s %7d" "clock gates" $clock_gate]
  puts $report [format "  %-34s %7d (%.1f%%)" "SLVT cells" $slvt [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
  puts $report [format "  %-34s %9.1f um2" "standard cell area" $area]
  puts $report [format "  %-34s %7d" "macros and black boxes" $macro]
  close $report
}

# Report the worst paths
sta::redirect_file_begin $out_dir/1_synth_timing.rpt
puts "$level at SS, functional mode, no wires"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -fields {fanout cap slew} -digits 1
foreach name $macros {
  if {[string match fakeram* [get_property [get_cells $name] ref_name]]} {
    puts "\nWorst path from $name"
    report_checks -path_delay max -from [get_cells $name] -fields {fanout cap slew} -digits 1
  }
}
sta::redirect_file_end

# Summarize
puts [exec cat $out_dir/1_synth_cells.rpt]
puts "worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"
