# Hold and slew repair on the routed database
#
# Repairs slew, capacitance and hold on the extracted wires of 5_route. Cells
# that were not added, resized or moved are locked through legalisation, so
# the placement stays as routed. Every signal net then loses its wires and is
# routed again in detail on the kept global-route guides; the new nets get
# theirs from the incremental global route. Routing only the touched nets
# around the kept wires left router markers that its passes did not clear
# (trial E1 in the bank's routing record), a full detailed route on the kept
# guides did not. Writes 5_3_repair.odb and its extraction 5_3_repair.spef.

source flow/platform.tcl
set level $::env(LEVEL)
set top_layer $::env(TOP_LAYER)
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set hold_margin $::env(REPAIR_HOLD_MARGIN)
set slew_margin $::env(REPAIR_SLEW_MARGIN)

# Read the kit at the slow and fast corners, and the routed level
read_kit_corners
read_db $out_dir/5_route.odb
set block [ord::get_db_block]

# Time on the built tree with the routed stage's extraction. Nets that repair
# adds or changes are estimated from placement, not from wire-load models.
# Scan enable and scan mode stay free, so that shift paths get their hold
# repair as well.
set ::env(MODE) func
set MODE func
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en scan_mode}]
source $platform_dir/setRC.tcl
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/5_route.spef
}
set_max_transition 110 -clock_path [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# Slack at both corners and the count of slew and capacitance misses
proc repair_report {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "repair: %s %s setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
  puts [format "repair: %s %d slew, %d capacitance misses" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# A cell's footprint: its size and the shapes of its pins. A cell that keeps
# its footprint keeps its wires.
proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $shapes
}

# Each cell's master and place, and each signal net's pins
proc snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

repair_report before
lassign [snapshot $block] cells_before nets_before

# A level's own repairs ahead of the common ones, such as the top's clock nets
foreach script $::env(REPAIR_SCRIPTS) {
  source $script
}
set footprints {}
foreach master_name [lsort -unique [lmap {name value} $cells_before {lindex $value 0}]] {
  dict set footprints $master_name [footprint [[ord::get_db] findMaster $master_name]]
}

# Repair slew and capacitance, then hold, with the incremental router watching
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin 10 -max_utilization 90
repair_timing -hold -hold_margin $hold_margin -max_utilization 90 -max_buffer_percent 10

# Lock every cell that kept its master and place, and legalise the rest
set locked {}
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    lassign [dict get $cells_before $name] master location orient
    set new_master [[$inst getMaster] getName]
    if {$location eq [$inst getLocation]} {
      if {$new_master eq $master} {
        if {![$inst isFixed]} {
          lappend locked [list $inst [$inst getPlacementStatus]]
          $inst setPlacementStatus LOCKED
        }
        continue
      }
    }
  }
  lappend changed_cells $inst
}
puts "repair: [llength $changed_cells] cells added, resized or moved by repair"
detailed_placement
foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose

# Count the nets whose pins changed, or that reach a cell that moved or
# changed its footprint, and take the wires off every signal net
lassign [snapshot $block] cells_after nets_after
set touched {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
set moved 0
dict for {name value} $cells_after {
  lassign $value master location orient
  if {[dict exists $cells_before $name]} {
    lassign [dict get $cells_before $name] old_master old_location old_orient
    if {$location eq $old_location && $orient eq $old_orient} {
      if {![dict exists $footprints $master]} {
        dict set footprints $master [footprint [[ord::get_db] findMaster $master]]
      }
      if {[dict get $footprints $master] eq [dict get $footprints $old_master]} {
        continue
      }
    }
  }
  incr moved
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set unwired 0
foreach name [lmap net [$block getNets] {expr {[$net isSpecial] ? [continue] : [$net getName]}}] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "repair: $moved cells with a new place or footprint, [dict size $touched] nets touched, $unwired lost their wires"
global_route -end_incremental -congestion_report_file $report_dir/5_3_repair_congestion.rpt

# Route every signal net in detail on its guides. The router can stop
# on a pin of an untouched net that has no access point next to the new cells
# (DRT-1231); those nets then lose their wires too, and the route starts again.
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {tee -variable route_log [list detailed_route -output_drc $report_dir/5_3_repair_drc.rpt \
    -drc_report_iter_step 10 -verbose 1]} message]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {![llength $pins] || $attempt == 4} {
    error $message
  }
  foreach {line pin} $pins {
    set split [string last / $pin]
    set inst_name [string range $pin 0 [expr {$split - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "repair: no cell for the pin $pin that the router named"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "repair: $pin has no access point, so the wires of [$net getName] go too"
  }
}
set violations 0
if {[file exists $report_dir/5_3_repair_drc.rpt]} {
  set report [open $report_dir/5_3_repair_drc.rpt]
  set violations [llength [regexp -all -inline {violation type} [read $report]]]
  close $report
}
puts "repair: $violations router violations"
check_antennas -report_file $report_dir/5_3_repair_antennas.rpt
write_db $out_dir/5_3_repair.odb

# Extract again and report in both modes' terms: scan controls free, as repaired
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_3_repair.spef
# Blank the write time, so that equal runs give equal files
exec sed -i {1,5s/^\*DATE .*/*DATE ""/} $out_dir/5_3_repair.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/5_3_repair.spef
}
repair_report extracted
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $report_dir/5_3_repair_setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $report_dir/5_3_repair_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_3_repair_electrical.txt
