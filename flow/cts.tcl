# Clock tree and timing repair

source flow/platform.tcl
source flow/clock_nets.tcl
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# Read the kit at the slow and fast corners
read_kit_corners
read_db $out_dir/3_place.odb
set block [ord::get_db_block]

# Time the functional mode
set ::env(MODE) func
set MODE func
read_sdc constraints/$level.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set clock_ports [clock_source_ports]
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Report the slowest clock pin at each corner, and fail on one over the limit
proc report_clock_slew {block limit stage} {
  set over 0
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
    puts "$stage: clock pin slew $corner [format %.1f $worst] ps at $worst_pin"
    if {$worst > $limit} {
      incr over
    }
  }
  return $over
}

# Report slack, skew and insertion delay at both corners
proc report_corners {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set setup_tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    set hold_tns [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]
    puts [format "%s: %s setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" \
      $stage $corner $setup $setup_tns $hold $hold_tns]
  }
}

# Take the SRAM clock pins off the tree, so that it is built for the registers
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend sram_clock_pins $iterm [[$iterm getNet] getName]
  $iterm disconnect
}
puts "cts: [expr {[llength $sram_clock_pins] / 2}] SRAM clock pins taken off the tree"

# Build the tree from LVT buffers
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang each SRAM about 40 ps ahead of the mean register arrival at the slow
# corner. This lowers the hold buffering at its inputs and gives the time to
# its read path. The SRAM takes a buffer at an early tap of its own clock,
# above any clock gate, because a gated branch would stop it, and then more
# buffers in front of its pin until it is no longer early by more.
proc slow_arrival {pin} {
  sta::worst_slack -max
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrival core_clk slow]} {
    return 1e9
  }
  return [sta::time_sta_ui [dict get $arrival core_clk slow]]
}

# Add a clock buffer at a place, driven from a net, and return its output net
proc add_clock_buffer {block net x y} {
  set name clkbuf_sram_[incr ::sram_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block clknet_sram_$::sram_buffers]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  return $branch
}

# The earliest register clock pin that an SRAM's read data reaches, found
# through the logic cone, since the SRAM is off the tree here and no path
# starts at it
proc capture_arrival {block macro} {
  set queue {}
  foreach iterm [[$block findInst $macro] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  set seen {}
  set earliest 1e9
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        if {[string match ICG* [$master getName]]} {
          continue
        }
        set clock_pin [get_pins -quiet [$inst getName]/CLK]
        if {[llength $clock_pin]} {
          set earliest [expr {min($earliest, [slow_arrival $clock_pin])}]
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $earliest
}

# Lead each SRAM ahead of the earliest register that its read data reaches,
# and ahead of the mean: the register tree's arrivals spread over about 80 ps,
# and the read-to-compare registers of the table loop sat at its early end
# (run R8), so a lead on the mean left the SRAM 16 ps behind them
set sram_lead 40.0
set sram_buffers 0
set register_mean [mean_clock_arrival core_clk slow]
set dbu [$block getDbUnitsPerMicron]
foreach {iterm root} $sram_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set macro [[$iterm getInst] getName]
  set capture [capture_arrival $block $macro]
  set target [expr {min($capture, $register_mean) - $sram_lead}]

  # Take the latest tap within reach that still arrives well ahead of the
  # target, and the nearest early tap if none is within reach
  set taps {}
  foreach net [clock_tree_nets $block [list $root] 0] {
    foreach tap [$net getITerms] {
      if {![$tap isInputSignal] || ![regexp {^(BUF|ICG)} [[[$tap getInst] getMaster] getName]]} {
        continue
      }
      lassign [$tap getAvgXY] found tx ty
      set distance [expr {(abs($tx - $x) + abs($ty - $y)) / double($dbu)}]
      set tap_arrival [slow_arrival [get_pins [[$tap getInst] getName]/[[$tap getMTerm] getName]]]
      if {$tap_arrival < $target - 40.0} {
        lappend taps [list $distance $tap_arrival $net $tx $ty]
      }
    }
  }
  set near {}
  foreach tap $taps {
    if {[lindex $tap 0] <= 40.0} {
      lappend near $tap
    }
  }
  if {[llength $near]} {
    set best [lindex [lsort -real -decreasing -index 1 $near] 0]
  } else {
    set best [lindex [lsort -real -index 0 $taps] 0]
  }
  lassign $best best_distance tap_arrival net tx ty
  set branch [add_clock_buffer $block $net $tx $ty]
  $iterm connect $branch
  estimate_parasitics -placement
  set arrival [slow_arrival [get_pins $macro/clk]]

  # Delay the branch next to the pin until the SRAM is close to its target
  set added 0
  while {$arrival < $target - 12.0 && $added < 8} {
    $iterm disconnect
    set branch [add_clock_buffer $block $branch $x $y]
    $iterm connect $branch
    incr added
    estimate_parasitics -placement
    set arrival [slow_arrival [get_pins $macro/clk]]
  }
  puts "cts: $macro/clk hung on [$net getName], [format %.1f $best_distance] um away,\
    $added buffers added, [format %.1f [expr {$target + $sram_lead - $arrival}]] ps ahead\
    of [format %.1f [expr {$target + $sram_lead}]] ps (read registers from [format %.1f $capture] ps)"
}

# Connect the new buffers' supplies
global_connect
estimate_parasitics -placement

# Bring every clock pin within the tree's limit at the slow corner
set clock_slew_limit 110
set_max_transition $clock_slew_limit -clock_path [all_clocks]
for {set pass 1} {$pass <= 4} {incr pass} {
  set resized [repair_clock_slew $block $clock_ports [expr {$clock_slew_limit - 5}]]
  puts "cts: clock slew pass $pass resized $resized drivers"
  if {$resized == 0} {
    break
  }
  estimate_parasitics -placement
}

# Read the constraints again, so that port budgets follow the built tree
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
set_max_transition $clock_slew_limit -clock_path [all_clocks]
estimate_parasitics -placement
report_corners "cts: tree"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $report_dir/4_cts_tree_setup.txt

# Repair slew, setup and then hold at both corners, SLVT only where LVT fails
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -repair_tns 100 -max_utilization 80
if {[sta::worst_slack -max] < 0} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
  unset_dont_use *_ASAP7_75t_SL
  repair_timing -setup -repair_tns 100 -max_utilization 80
}
report_corners "cts: setup repaired"
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 5 -max_utilization 80 -max_buffer_percent 20
report_corners "cts: hold repaired"

# Legalize
detailed_placement
source flow/mirror.tcl
mirror_cells $block $out_dir/4_cts_mirror
check_placement -verbose
estimate_parasitics -placement

write_db $out_dir/4_cts.odb

# Report the tree, timing and clock slew
report_corners "cts: final"
foreach corner {slow fast} {
  set mean [mean_clock_arrival core_clk $corner]
  puts "cts: insertion delay $corner [format %.1f $mean] ps"
  report_clock_skew -setup -scenes $corner -digits 1
  foreach {iterm root} $sram_clock_pins {
    set pin [get_pins [[$iterm getInst] getName]/clk]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set time [sta::time_sta_ui [dict get $arrival core_clk $corner]]
    puts "cts: SRAM clock $corner [get_full_name $pin] [format %.1f $time] ps,\
      [format %.1f [expr {$mean - $time}]] ps ahead of the mean"
  }
}
report_clock_slew $block $clock_slew_limit "cts"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_cts_electrical.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $report_dir/4_cts_setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $report_dir/4_cts_hold.txt
