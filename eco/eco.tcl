# Hold and slew ECO on a routed level
#
# Sourced by each level's ECO script, which sets level, top_layer, the
# repairs' setup_margin, hold_margin and slew_margin, and the routed checks'
# margins and rounds. Starts from the base's final database and its
# extraction, and writes 5_eco.odb, its extraction 5_eco.spef and
# reports/eco_report.txt into OUT_DIR.

source flow/platform.tcl
set base_dir $::env(BASE_DIR)
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set ::env(REVISION) eco
set ::clock_tree_built 1

# Read the kit at the slow and fast corners, and the routed base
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
read_db $base_dir/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the fill out; it goes in again after routing
remove_fillers

# Each cell's master, place and orientation, each signal net's pins, and
# the length and entry count of its wire
proc eco_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  set wires {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
    set wire [$net getWire]
    dict set wires [$net getName] [expr {$wire eq "NULL" ? "" : [list [$wire length] [$wire count]]}]
  }
  return [list $cells $nets $wires]
}

# A cell's size and pin shapes; a cell that keeps them keeps its wires
proc eco_footprint {master_name} {
  global eco_footprints
  if {![info exists eco_footprints($master_name)]} {
    set master [[ord::get_db] findMaster $master_name]
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [$mterm getName] [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    set eco_footprints($master_name) $shapes
  }
  return $eco_footprints($master_name)
}

# A standard cell that carries logic: no macro, tap, fill or decap
proc eco_logic_cell {master} {
  set type [$master getType]
  return [expr {![$master isBlock] && $type ne "CORE_WELLTAP" && $type ne "CORE_SPACER" \
    && ![string match ENDCAP* $type]}]
}

# Read the constraints of one mode in the revision
proc eco_constraints {mode} {
  global level
  set ::env(MODE) $mode
  set ::MODE $mode
  read_sdc constraints/$level.sdc
  set_propagated_clock [all_clocks]
}

# Setup and hold at both corners and the slew misses, in each mode as
# the constraints hold it
proc eco_timing {label} {
  set figures {}
  foreach mode {func shift} {
    eco_constraints $mode
    foreach corner {slow fast} {
      set scene [sta::find_scene $corner]
      foreach {check min_max} {setup max hold min} {
        set wns [expr {[sta::worst_slack_scene $scene $min_max] * 1e12}]
        set tns [expr {[sta::total_negative_slack_scene_cmd $scene $min_max] * 1e12}]
        dict set figures $mode $corner $check [list $wns $tns]
      }
      puts [format "eco: %s %s %s setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" $label $mode $corner \
        {*}[dict get $figures $mode $corner setup] {*}[dict get $figures $mode $corner hold]]
    }
    sta::redirect_string_begin
    report_check_types -max_slew
    set text [sta::redirect_string_end]
    set worst [list "" 0.0]
    if {[regexp {\n(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-?[0-9.]+} $text line pin slew]} {
      set worst [list $pin $slew]
    }
    dict set figures $mode slew [list [sta::max_slew_violation_count] {*}$worst]
    puts [format "eco: %s %s %d pins over the slew limit, worst %.1f ps at %s" $label $mode \
      {*}[lrange [dict get $figures $mode slew] 0 0] [lindex $worst 1] [lindex $worst 0]]
  }
  return $figures
}

# Time on the base's extraction. Nets that the repairs add or change are
# estimated from placement.
source $platform_dir/setRC.tcl
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $base_dir/6_final.spef
}
set before [eco_timing before]
lassign [eco_snapshot $block] cells_before nets_before wires_before
set base_cells 0
dict for {name value} $cells_before {
  if {[eco_logic_cell [[ord::get_db] findMaster [lindex $value 0]]]} {
    incr base_cells
  }
}

# Repair in the functional mode. The hold buffers serve hold repair alone:
# slew repair took HB1xp67 as a repeater on the critical path, at 44 to 52 ps
# a stage (P2, and the E7 trial of the old order).
eco_constraints func
set hold_buffers {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* DHL* DLL* ICG*}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# Keep the repairs off the clock nets. Registers, clock gates and macros
# keep their cells, since none of them may be swapped for another.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}
puts "eco: [llength $clock_nets] clock nets held"

# Setup at the slow corner with the scan controls low, and hold at the
# fast corner with them free, in ps
proc eco_setup_wns {} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  return [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
}
proc eco_hold_wns {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  return [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
}

# Print setup, hold and the slew misses
proc eco_progress {label} {
  set setup [eco_setup_wns]
  puts [format "eco: %s, setup wns %.1f ps, hold wns %.1f ps, %d pins over the slew limit" $label $setup \
    [eco_hold_wns] [sta::max_slew_violation_count]]
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# Repair setup with scan enable and scan mode held low, since the chains
# do not shift at the functional clock. It resizes and buffers only: no pin
# swaps, clones or removed buffers, which the revision does not allow. A
# repair that stops short of its margin can gain in a fresh call (P4's last
# one from 11.8 to 13.3 ps), so it is called again while it gains, up to
# three times.
proc eco_repair_setup {margin} {
  global block added
  set count [llength [$block getInsts]]
  set wns [eco_setup_wns]
  for {set call 1} {$call <= 3 && $wns < $margin} {incr call} {
    repair_timing -setup -setup_margin $margin -repair_tns 100 -max_utilization 90 \
      -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    set previous $wns
    set wns [eco_setup_wns]
    if {$wns < $previous + 0.1} {
      break
    }
  }
  dict incr added setup [expr {[llength [$block getInsts]] - $count}]
}

# Repair hold with the scan controls free, keeping a setup margin. The
# hold buffers serve this repair alone.
proc eco_repair_hold {hold_margin setup_margin} {
  global block added hold_buffers
  set count [llength [$block getInsts]]
  unset_dont_use $hold_buffers
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -max_utilization 90 \
    -max_buffer_percent 10
  set_dont_use $hold_buffers
  dict incr added hold [expr {[llength [$block getInsts]] - $count}]
}

# Repair slew and capacitance with the scan controls free, so that shift
# paths get theirs too, and return the count of cells added. Extra options
# go to repair_design.
proc eco_repair_slew {margin args} {
  global block added
  set count [llength [$block getInsts]]
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin $margin -cap_margin 10 -max_utilization 90 {*}$args
  set count [expr {[llength [$block getInsts]] - $count}]
  dict incr added slew $count
  return $count
}

# repair_timing takes a routed design's parasitics from detailed routing,
# and then builds its buffers from global routes that the incremental
# router does not hold (RSZ-0074 on P4's routed bank). So the design never
# counts as routed here: nets that a repair changes are estimated from
# placement, and the others keep their extraction.
proc design_is_routed {args} {
  return 0
}

# Repair with the incremental router watching: slew first, then setup to
# its margin, so that hold repair, which keeps that margin, sees the slack
# that the paths will have.
global_route -start_incremental
set added {slew 0 setup 0 hold 0}
eco_progress before
eco_repair_slew $slew_margin
eco_progress "slew repaired"
eco_repair_setup $setup_margin
eco_progress "setup repaired"

# Repair hold with the scan controls free, then slew on the hold buffers'
# nets. A hold buffer can drive its wire over the limit (two at 143 ps in
# P2), and the repeater that slew repair puts there speeds the path up
# again (fast hold from +12.0 to +3.1 ps in the E7 trial), so hold is
# repaired again until slew repair adds nothing.
for {set round 1} {$round <= 3} {incr round} {
  eco_repair_hold $hold_margin $setup_margin
  eco_progress "hold repaired, round $round"
  set repeaters [eco_repair_slew $slew_margin]
  eco_progress "slew repaired, round $round"
  if {!$repeaters} {
    break
  }
}

# Repair setup last, so that no later step spends its margin
eco_repair_setup $setup_margin
eco_progress "setup repaired again"
foreach net $clock_nets {
  $net setDoNotTouch 0
}
puts "eco: added [dict get $added slew] cells for slew, [dict get $added setup] for setup,\
  [dict get $added hold] for hold"

# Lock every cell that kept its place and footprint since a snapshot, and
# legalise the rest, so that only new and resized cells move
proc eco_legalise {cells_from} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_from $name] || [$inst isFixed]} {
      continue
    }
    lassign [dict get $cells_from $name] master location orient
    if {$location eq [$inst getLocation] && [eco_footprint $master] eq [eco_footprint [[$inst getMaster] getName]]} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement -verbose
}

# The nets whose pins changed since a snapshot, or that reach a cell that
# is new, moved or of another footprint
proc eco_touched_nets {cells_from nets_from} {
  global block
  lassign [eco_snapshot $block] cells_now nets_now
  set touched {}
  dict for {name pins} $nets_now {
    if {![dict exists $nets_from $name] || [dict get $nets_from $name] ne $pins} {
      dict set touched $name 1
    }
  }
  dict for {name value} $cells_now {
    lassign $value master location orient
    if {[dict exists $cells_from $name]} {
      lassign [dict get $cells_from $name] old_master old_location old_orient
      if {$location eq $old_location && $orient eq $old_orient \
        && [eco_footprint $master] eq [eco_footprint $old_master]} {
        continue
      }
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  return [dict keys $touched]
}

eco_legalise $cells_before
set touched [eco_touched_nets $cells_before $nets_before]
set clock_touched [llength [lmap name $touched \
  {expr {[[$block findNet $name] getSigType] eq "CLOCK" ? $name : [continue]}}]]
puts "eco: [llength $touched] nets touched, $clock_touched of them clock nets"

# Take the wires off a list of nets
proc eco_unwire {block names} {
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Take the wires off every signal net, and keep those of the clock nets.
# Routing only the touched nets around the kept wires stopped in the
# router's third pass with DRT-1231 on an untouched net (trial P1), and
# left markers that its passes did not clear on the base's own repair
# (trial E1); a full route on the kept guides did neither (E2 to E6).
set unwired [eco_unwire $block \
  [lmap net [$block getNets] {expr {[$net getSigType] eq "SIGNAL" ? [$net getName] : [continue]}}]]
puts "eco: $unwired signal nets lost their wires, the clock nets keep theirs"
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_congestion.rpt

# Route in detail on the guides, and return the number of tries. The
# router can stop on a pin that has no access point next to the new cells
# (DRT-1231), on a net that was not touched; that net then loses its wires
# too, and the route starts again.
proc eco_route {label} {
  global block report_dir
  set drc_report $report_dir/eco_drc.rpt
  for {set try 1} {1} {incr try} {
    file delete $drc_report
    set failed [catch {tee -variable route_log [list detailed_route -output_drc $drc_report \
      -drc_report_iter_step 10 -verbose 1]} message]
    if {!$failed} {
      break
    }
    set names {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
      set split [string last / $pin]
      set inst_name [string range $pin 0 [expr {$split - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst ne "NULL"} {
        lappend names [[[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet] getName]
      }
    }
    if {![llength $names] || $try == 4} {
      error $message
    }
    puts "eco: $label stopped on [join $names {, }] without an access point, so\
      [eco_unwire $block $names] nets lose their wires"
  }
  set violations 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set violations [llength [regexp -all -inline {violation type} [read $file]]]
    close $file
  }
  puts "eco: $label left $violations router violations after $try tries"
  if {$violations} {
    error "eco: the router left $violations violations"
  }
  return $try
}

# Route every signal net in detail on its guides
set route_tries [eco_route route]

# Extract the routed wires in a session of their own, and time on them.
# Extraction here would reorder every wire and drop the router's patches
# (88,700 on P4's route), so the wires that the rounds keep would reach the
# router changed. Nets that a repair then changes are estimated from
# placement.
proc eco_extract {} {
  global out_dir report_dir
  write_db $out_dir/5_eco.odb
  exec env ODB=$out_dir/5_eco.odb SPEF=$out_dir/5_eco.spef openroad -no_init -threads 1 -exit \
    eco/extract.tcl >& $report_dir/eco_extract.log
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/5_eco.spef
  }
}

# The pins over the routed slew margin and their slews, with the scan
# controls free
proc eco_routed_slew_pins {} {
  global routed_slew_margin
  unset_case_analysis [get_ports {scan_en scan_mode}]
  sta::redirect_string_begin
  report_check_types -max_slew
  set text [sta::redirect_string_end]
  if {![regexp {\n\S+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+} $text line limit]} {
    return {}
  }
  set_max_transition [expr {$limit * (1.0 - $routed_slew_margin / 100.0)}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition $limit [current_design]
  return [lmap {line pin slew} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} \
    $text] {list $pin $slew}]
}

# Repair slew on the nets of those pins alone, every other signal net
# held, to the first repairs' margin and a longest wire. The repair sees
# each net on a placement estimate, which put some of P4's routed
# input-register nets at half their extracted slew (port_data[202]/D at
# 55.0 ps for 105.6 ps, on 55 um of M6), and left them as they were. The
# longest wire makes it buffer them. Returns the number of those nets.
proc eco_repair_routed_slew {pins} {
  global block slew_margin routed_wire_length
  set names {}
  foreach {pin slew} [concat {*}$pins] {
    set object [get_pins -quiet $pin]
    if {$object ne ""} {
      set net [[sta::sta_to_db_pin $object] getNet]
    } else {
      set net [[sta::sta_to_db_port [get_ports $pin]] getNet]
    }
    dict set names [$net getName] 1
  }
  if {![dict size $names]} {
    return 0
  }
  set held {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $names [$net getName]]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  eco_repair_slew $slew_margin -max_wire_length $routed_wire_length
  foreach net $held {
    $net setDoNotTouch 0
  }
  return [dict size $names]
}

# Check the route on its extraction. Where pins are over the routed slew
# margin, or setup or hold is under its routed target, repair those on the
# new wires, route again only the nets that changed and keep every other
# wire, then check again. P4 routed every signal net again after its
# repairs, which took two input registers' nets over the limit (121.2 ps)
# and 10.2 ps of setup, where the repairs had seen the old wires.
set rounds {}
for {set round 1} {1} {incr round} {
  eco_extract
  eco_constraints func
  set slew_pins [eco_routed_slew_pins]
  set setup [eco_setup_wns]
  set hold [eco_hold_wns]
  set check [format "%d pins over the routed slew margin%s, setup wns %.1f ps, hold wns %.1f ps" \
    [llength $slew_pins] [join [lmap entry [lrange $slew_pins 0 3] {format " %s %.1f ps" {*}$entry}] ,] \
    $setup $hold]
  puts "eco: check $round on the routed wires: $check"
  if {![llength $slew_pins] && $setup >= $routed_setup_target && $hold >= $routed_hold_target} {
    lappend rounds "Check $round: $check, met"
    break
  }
  if {$round > $routed_rounds} {
    lappend rounds "Check $round: $check, no round left"
    break
  }

  # Repair what missed, with the clock nets held
  lassign [eco_snapshot $block] cells_round nets_round
  set count [llength [$block getInsts]]
  global_route -start_incremental
  foreach net $clock_nets {
    $net setDoNotTouch 1
  }
  set steps [list "slew on [eco_repair_routed_slew $slew_pins] nets"]
  if {$setup < $routed_setup_target} {
    eco_repair_setup $routed_setup_margin
    lappend steps [format "setup to %.1f ps" [eco_setup_wns]]
  }
  if {$hold < $routed_hold_target} {
    eco_repair_hold $routed_hold_margin $routed_setup_margin
    lappend steps [format "hold to %.1f ps" [eco_hold_wns]] \
      "slew on [eco_repair_routed_slew [eco_routed_slew_pins]] nets after it"
  }
  foreach net $clock_nets {
    $net setDoNotTouch 0
  }
  eco_legalise $cells_round

  # Route again only the nets that changed
  set names [eco_touched_nets $cells_round $nets_round]
  set unwired [eco_unwire $block $names]
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_congestion.rpt
  set tries [eco_route "round $round"]
  set note [format "Round %d: %s; %d cells added, %d nets routed again in %d tries" $round [join $steps ", "] \
    [expr {[llength [$block getInsts]] - $count}] $unwired $tries]
  puts "eco: $note"
  lappend rounds "Check $round: $check" $note
}
check_antennas -report_file $report_dir/eco_antennas.rpt

# Count the changes to the base's cells, and the nets whose wires differ
# from the base's
lassign [eco_snapshot $block] cells_final nets_final wires_final
set resized 0
set moved 0
set removed 0
dict for {name value} $cells_before {
  lassign $value master location orient
  if {![dict exists $cells_final $name]} {
    incr removed
    continue
  }
  lassign [dict get $cells_final $name] new_master new_location new_orient
  if {$new_master ne $master} {
    incr resized
  }
  if {$new_location ne $location || $new_orient ne $orient} {
    incr moved
  }
}
set new_cells [lmap name [dict keys $cells_final] {expr {[dict exists $cells_before $name] ? [continue] : $name}}]
puts "eco: [llength $new_cells] cells added, $resized resized, $moved moved and $removed removed of\
  $base_cells base cells"
set rerouted 0
dict for {name wire} $wires_final {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $wire} {
    incr rerouted
  }
}

# Time the result on the last check's extraction
set after [eco_timing after]
eco_constraints func
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $report_dir/eco_setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $report_dir/eco_hold.txt
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_electrical.txt

# Share of the logic area in hold buffers, which carry the resizer's hold
# names, and of the logic cells in SLVT
set logic_area 0.0
set logic_count 0
set hold_area 0.0
set hold_count 0
set new_hold 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![eco_logic_cell $master]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  incr logic_count
  set logic_area [expr {$logic_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    if {![dict exists $cells_before [$inst getName]]} {
      incr new_hold
    }
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

# Write the ECO report
set move_limit [expr {int(floor(0.03 * $base_cells))}]
set hold_share [expr {100.0 * $hold_area / $logic_area}]
proc eco_verdict {ok} {
  return [expr {$ok ? "PASS" : "FAIL"}]
}
proc eco_row {name before after} {
  return [format "%-34s %14s %14s" $name $before $after]
}
set lines [list "ECO report of $level, production revision" \
  "Base [file normalize $base_dir/6_final.odb]" "" \
  [format "%-44s %s" "Base standard cells" $base_cells] \
  [format "%-44s %d (slew %d, setup %d, hold %d)" "Cells added" [llength $new_cells] \
    [dict get $added slew] [dict get $added setup] [dict get $added hold]] \
  [format "%-44s %d" "Base cells resized" $resized] \
  [format "%-44s %d" "Base cells removed" $removed] \
  [format "%-44s %d of %d, %.2f%%, limit 3%% (%d cells), %s" "Base cells moved" $moved $base_cells \
    [expr {100.0 * $moved / $base_cells}] $move_limit [eco_verdict [expr {$moved <= $move_limit}]]] \
  [format "%-44s %.2f%% (%d cells, %.1f of %.1f um2; %d added), limit 10%%, %s" "Hold-buffer share of cell area" \
    $hold_share $hold_count $hold_area $logic_area $new_hold [eco_verdict [expr {$hold_share < 10.0}]]] \
  [format "%-44s %.2f%% (%d of %d cells), limit 25%%, %s" "SLVT share of cells" [expr {100.0 * $slvt / $logic_count}] \
    $slvt $logic_count [eco_verdict [expr {100.0 * $slvt / $logic_count <= 25.0}]]] \
  [format "%-44s %d (%d clock nets)" "Nets whose pins or cells changed" [llength $touched] $clock_touched] \
  [format "%-44s %d" "Signal nets routed again" $unwired] \
  [format "%-44s %d" "Nets whose wires differ from the base" $rerouted] \
  [format "%-44s %d, no violation left" "Tries of the first detailed route" $route_tries] "" \
  "Checks and rounds on the routed wires (a pin over [expr {100 - $routed_slew_margin}]% of the slew limit,\
setup under $routed_setup_target ps or hold under $routed_hold_target ps starts a round)" \
  {*}$rounds "" \
  "Timing on extracted wires, in ps, with 10 ps of hold uncertainty and 110 ps of maximum transition" "" \
  [eco_row "" before after]]
foreach mode {func shift} {
  foreach corner {slow fast} {
    foreach check {setup hold} {
      foreach figure {WNS TNS} index {0 1} {
        lappend lines [eco_row "$mode $corner $check $figure" \
          [format %.1f [lindex [dict get $before $mode $corner $check] $index]] \
          [format %.1f [lindex [dict get $after $mode $corner $check] $index]]]
      }
    }
  }
  lappend lines [eco_row "$mode pins over the slew limit" \
    [lindex [dict get $before $mode slew] 0] [lindex [dict get $after $mode slew] 0]]
  lappend lines [eco_row "$mode worst slew" \
    [format %.1f [lindex [dict get $before $mode slew] 2]] [format %.1f [lindex [dict get $after $mode slew] 2]]]
}
set file [open $report_dir/eco_report.txt w]
puts $file [join $lines \n]
close $file
foreach line $lines {
  puts "eco_report: $line"
}
