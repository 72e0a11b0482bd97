# Repairs and rounds on a routed level

# Sourced by the production ECO (eco/eco.tcl), the top's rounds on its
# post-route repair (flow/rounds.tcl) and the full route between rounds
# (flow/route_full.tcl). The sourcing script sets level, top_layer,
# out_dir, report_dir, the repairs' slew_margin, the routed checks'
# margins, targets, longest wire and rounds, the dict added, and
# routed_label, which starts each message, and routed_stage, which names
# the stage's files in out_dir.

# Read the kit, the bank's views and a level
proc routed_read_level {db} {
  read_kit_corners
  read_db $db
  set ::block [ord::get_db_block]
}

# Repair in the functional mode. The hold buffers serve hold repair alone:
# slew repair took HB1xp67 as a repeater on the critical path, at 44 to 52
# ps a stage (P2, and the E7 trial of the old order). Registers, clock
# gates and macros keep their cells, since none of them may be swapped for
# another, and the repairs hold the clock nets (clock_nets).
proc routed_repair_settings {} {
  global block top_layer
  routed_constraints func
  set ::hold_buffers {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* DHL* DLL* ICG*}
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  set_global_routing_layer_adjustment M2-$top_layer 0.25
  set ::clock_nets [lmap net [$block getNets] \
    {expr {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch] ? $net : [continue]}}]
  puts "$::routed_label [llength $::clock_nets] clock nets held"
  routed_keep_extraction
}

# Record a check in the list rounds. Where it missed, take the wires off
# every signal net, save the level and the named variables for the next
# session and stop, so that the full route runs in a session of its own.
# A partial route of a round's changed nets in the session that repaired
# them, and a full route after it in the same session, kept C1's first
# round of the top at 577 violations and left 12 in its bank ECO; the full
# route in a session of its own left none.
proc routed_hand_off {round check saved} {
  global block out_dir routed_stage rounds
  lassign $check line done steps count unwired
  lappend rounds $line
  set next done
  if {!$done} {
    set signal_nets [lmap net [$block getNets] {expr {[$net getSigType] eq "SIGNAL" ? [$net getName] : [continue]}}]
    set all [routed_unwire $block $signal_nets]
    set note [format "Round %d: %s; %d cells added, %d nets changed, every signal net (%d) routed again in a\
      session of its own" $round $steps $count $unwired $all]
    puts "$::routed_label $note"
    lappend rounds $note
    write_db $out_dir/${routed_stage}_round$round.odb
    set file [open $out_dir/${routed_stage}_state.tcl w]
    foreach name $saved {
      puts $file [list set $name [set ::$name]]
    }
    close $file
    set next route
  }
  set file [open $out_dir/$routed_stage.next w]
  puts $file $next
  close $file
  if {$next eq "route"} {
    exit
  }
}

# Each cell's master, place and orientation, each signal net's pins, and
# the length and entry count of its wire
proc routed_snapshot {block} {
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
proc routed_footprint {master_name} {
  global routed_footprints
  if {![info exists routed_footprints($master_name)]} {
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
    set routed_footprints($master_name) $shapes
  }
  return $routed_footprints($master_name)
}

# A standard cell that carries logic: no macro, tap, fill or decap
proc routed_logic_cell {master} {
  set type [$master getType]
  return [expr {![$master isBlock] && $type ne "CORE_WELLTAP" && $type ne "CORE_SPACER" \
    && ![string match ENDCAP* $type]}]
}

# Read the constraints of one mode, in the revision where REVISION is set
proc routed_constraints {mode} {
  global level
  set ::env(MODE) $mode
  set ::MODE $mode
  read_sdc constraints/$level.sdc
  set_propagated_clock [all_clocks]
}

# Setup and hold at both corners and the slew misses, in each mode as
# the constraints hold it
proc routed_timing {label} {
  set figures {}
  foreach mode {func shift} {
    routed_constraints $mode
    foreach corner {slow fast} {
      set scene [sta::find_scene $corner]
      foreach {check min_max} {setup max hold min} {
        set wns [expr {[sta::worst_slack_scene $scene $min_max] * 1e12}]
        set tns [expr {[sta::total_negative_slack_scene_cmd $scene $min_max] * 1e12}]
        dict set figures $mode $corner $check [list $wns $tns]
      }
      puts [format "%s %s %s %s setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" $::routed_label $label $mode $corner \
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
    puts [format "%s %s %s %d pins over the slew limit, worst %.1f ps at %s" $::routed_label $label $mode \
      {*}[lrange [dict get $figures $mode slew] 0 0] [lindex $worst 1] [lindex $worst 0]]
  }
  return $figures
}

# Setup at the slow corner with the scan controls low, and hold at the
# fast corner with them free, in ps
proc routed_setup_wns {} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  return [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
}
proc routed_hold_wns {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  return [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
}

# Print setup, hold and the slew misses
proc routed_progress {label} {
  set setup [routed_setup_wns]
  puts [format "%s %s, setup wns %.1f ps, hold wns %.1f ps, %d pins over the slew limit" $::routed_label $label $setup \
    [routed_hold_wns] [sta::max_slew_violation_count]]
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# Repair setup with scan enable and scan mode held low, since the chains
# do not shift at the functional clock. It resizes and buffers only: no pin
# swaps, clones or removed buffers, which the revision does not allow. A
# repair that stops short of its margin can gain in a fresh call (P4's last
# one from 11.8 to 13.3 ps), so it is called again while it gains, up to
# three times.
proc routed_repair_setup {margin} {
  global block added
  set count [llength [$block getInsts]]
  set wns [routed_setup_wns]
  for {set call 1} {$call <= 3 && $wns < $margin} {incr call} {
    repair_timing -setup -setup_margin $margin -repair_tns 100 -max_utilization 90 \
      -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    set previous $wns
    set wns [routed_setup_wns]
    if {$wns < $previous + 0.1} {
      break
    }
  }
  dict incr added setup [expr {[llength [$block getInsts]] - $count}]
}

# Repair hold with the scan controls free, keeping a setup margin. The
# hold buffers serve this repair alone.
proc routed_repair_hold {hold_margin setup_margin} {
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
proc routed_repair_slew {margin args} {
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
# placement, and the others keep their extraction. The repairing script
# calls this ahead of its first repair.
proc routed_keep_extraction {} {
  proc ::design_is_routed {args} {
    return 0
  }
}

# Lock every cell that kept its place and footprint since a snapshot, and
# legalise the rest, so that only new and resized cells move. Those keep a
# site free on each side while they are legalised. In C1's bank ECO the
# first round's legalisation put five of its eleven new buffers against a
# neighbour on their left. Four of those five carried all seven shorts
# that a full route of 60 iterations kept; none of the six new buffers with
# a free site beside them had one.
proc routed_legalise {cells_from} {
  global block
  set locked {}
  set free {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isFixed]} {
      continue
    }
    if {[dict exists $cells_from $name]} {
      lassign [dict get $cells_from $name] master location orient
      if {$location eq [$inst getLocation] \
        && [routed_footprint $master] eq [routed_footprint [[$inst getMaster] getName]]} {
        lappend locked [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
        continue
      }
    }
    lappend free $inst
  }
  foreach inst $free {
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement
  foreach inst $free {
    dpl::set_padding_inst $inst 0 0
  }
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement -verbose
}

# The nets whose pins changed since a snapshot, or that reach a cell that
# is new, moved or of another footprint
proc routed_touched_nets {cells_from nets_from} {
  global block
  lassign [routed_snapshot $block] cells_now nets_now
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
        && [routed_footprint $master] eq [routed_footprint $old_master]} {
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

# Take the wires off a list of nets
proc routed_unwire {block names} {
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

# The count of violations that the router's last iteration left, from its
# log (DRT-0199); a route that prints none cannot be judged, and fails
proc routed_violations {route_log} {
  set counts [regexp -all -inline {DRT-0199\]\s+Number of violations = (\d+)} $route_log]
  if {![llength $counts]} {
    error "$::routed_label the router printed no count of violations"
  }
  return [lindex $counts end]
}

# The nets of the pins that the router found no access point for
# (DRT-1231), from its log
proc routed_access_nets {route_log} {
  global block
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
  return $names
}

# Route in detail on the guides, and return the number of tries. The
# router can stop on a pin that has no access point (DRT-1231), on a net
# that was not touched; that net then loses its wires too, and the route
# starts again, up to four tries in each mode. In C1's top rounds the partial route
# stopped so on in_data[940]$_DFF_P_/SE, whose cell and neighbours the
# round had not moved. Where only the changed nets were to be routed
# (partial), the route ends after its first three iterations
# (-droute_end_iter 2; at 3 the router went on into a fourth), and if it
# fails otherwise or leaves violations, every signal net loses its wires
# and the level is routed in full on its guides. On T18's first round the
# router stopped so on two scan nets in turn, and in its third try it
# crashed in its first guides-tiles iteration (vector<bool>::_M_fill_insert);
# on P8's database a round that buffered 2 nets left 20 spacing violations
# on M2 after three iterations, and crashed so in the fourth. The router
# keeps its end iteration from one call to the next, so a full route sets
# the default of 64 again: P9's full route after a partial one stopped
# after three iterations with 1,742 violations.
set routed_full_iterations 64
proc routed_route {label {partial 0}} {
  global block report_dir
  set drc_report $report_dir/${::routed_stage}_drc.rpt
  set mode_tries 0
  for {set try 1} {1} {incr try} {
    incr mode_tries
    file delete $drc_report
    set options [list -output_drc $drc_report -drc_report_iter_step 10 -verbose 1]
    if {$partial} {
      lappend options -droute_end_iter 2
    } else {
      lappend options -droute_end_iter $::routed_full_iterations
    }
    set route_log ""
    set failed [catch {tee -variable route_log [list detailed_route {*}$options]} message]
    if {!$failed} {
      set violations [routed_violations $route_log]
      if {!($partial && $violations)} {
        break
      }
    } else {
      set names [routed_access_nets $route_log]
      if {[llength $names] && $mode_tries < 4} {
        puts "$::routed_label $label stopped on [join $names {, }] without an access point, so\
          [routed_unwire $block $names] nets lose their wires"
        continue
      }
    }
    if {!$partial} {
      error $message
    }
    set partial 0
    set mode_tries 0
    set ::routed_in_full 1
    set signal_nets [lmap net [$block getNets] \
      {expr {[$net getSigType] eq "SIGNAL" ? [$net getName] : [continue]}}]
    if {$failed} {
      set reason "stopped ([string trim [lindex [split $message \n] 0]])"
    } else {
      set reason "left $violations violations after three iterations"
    }
    puts "$::routed_label $label $reason, so every signal net loses its wires\
      ([routed_unwire $block $signal_nets]) and the level is routed in full"
  }
  puts "$::routed_label $label left $violations router violations after $try tries"
  if {$violations} {
    error "$::routed_label the router left $violations violations"
  }
  return $try
}


# Extract the routed wires in a session of their own, and time on them.
# Extraction here would reorder every wire and drop the router's patches
# (88,700 on P4's route), so the wires that the rounds keep would reach the
# router changed. Nets that a repair then changes are estimated from
# placement.
proc routed_extract {} {
  global out_dir report_dir
  write_db $out_dir/$::routed_stage.odb
  exec env ODB=$out_dir/$::routed_stage.odb SPEF=$out_dir/$::routed_stage.spef openroad -no_init -threads 1 -exit \
    flow/extract.tcl >& $report_dir/${::routed_stage}_extract.log
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/$::routed_stage.spef
  }
}

# The pins over the routed slew margin and their slews, with the scan
# controls free
proc routed_slew_pins {} {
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
proc routed_repair_slew_pins {pins} {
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
  routed_repair_slew $slew_margin -max_wire_length $routed_wire_length

  # Size up the drivers of those nets that stay over the margin on their
  # extracted wires. The repair judges a net on its placement estimate,
  # and passed T18's in_data[850], an INVx2 on 77 um and 21.0 fF that
  # the extraction reads at 156.5 ps; sized to the slew on that load, the
  # inverter became an INVx8 and the pin read 86.7 ps.
  set sized 0
  set sized_nets {}
  foreach {pin slew} [concat {*}[routed_slew_pins]] {
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
      set object [get_ports $pin]
    }
    set sta_net [get_nets -of_objects $object]
    set name [[sta::sta_to_db_net $sta_net] getName]
    if {![dict exists $names $name] || [dict exists $sized_nets $name]} {
      continue
    }
    dict set sized_nets $name 1
    foreach driver [get_pins -quiet -of_objects $sta_net -filter "direction == output"] {
      set inst [[sta::sta_to_db_pin $driver] getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
        continue
      }
      rsz::resize_to_target_slew $driver
      if {[[$inst getMaster] getName] ne $master} {
        incr sized
      }
    }
  }
  puts "$::routed_label $sized drivers sized up to their nets' extracted load"

  # Buffer the nets that stay over with a third of the wire limit. Their
  # estimate is short and under the margin, and their drivers are the
  # largest of their kind: on P8's routed top an AO21x2 drove 24 um that
  # the extraction reads at 14.4 fF, and its load pin at 121.7 ps.
  set left {}
  foreach {pin slew} [concat {*}[routed_slew_pins]] {
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
      set object [get_ports $pin]
    }
    set name [[sta::sta_to_db_net [get_nets -of_objects $object]] getName]
    if {[dict exists $names $name]} {
      dict set left $name 1
    }
  }
  if {[dict size $left]} {
    set also_held {}
    foreach name [dict keys $names] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![dict exists $left $name] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend also_held $net
      }
    }
    set count [routed_repair_slew $slew_margin -max_wire_length [expr {$routed_wire_length / 3.0}]]
    foreach net $also_held {
      $net setDoNotTouch 0
    }
    puts "$::routed_label [dict size $left] nets still over, buffered with $count cells at a third of the wire limit"
  }
  foreach net $held {
    $net setDoNotTouch 0
  }
  return [dict size $names]
}

# Check the route on its extraction. Where pins are over the routed slew
# margin, or setup or hold is under its routed target, repair those on the
# new wires, and take the wires off the nets that changed, which the
# incremental global route guides again; every other wire stays. P4 routed
# every signal net again after its repairs, which took two input
# registers' nets over the limit (121.2 ps) and 10.2 ps of setup, where the
# repairs had seen the old wires. Returns the check's line and 1 where the
# check ends the rounds, or the check's line, 0, and the round's steps,
# cells added and nets unwired.
proc routed_check_round {round} {
  global block report_dir clock_nets routed_setup_target routed_setup_margin routed_hold_target \
    routed_hold_margin routed_rounds
  routed_extract
  routed_constraints func
  set slew_pins [routed_slew_pins]
  set setup [routed_setup_wns]
  set hold [routed_hold_wns]
  set check [format "%d pins over the routed slew margin%s, setup wns %.1f ps, hold wns %.1f ps" \
    [llength $slew_pins] [join [lmap entry [lrange $slew_pins 0 3] {format " %s %.1f ps" {*}$entry}] ,] \
    $setup $hold]
  puts "$::routed_label check $round on the routed wires: $check"
  if {![llength $slew_pins] && $setup >= $routed_setup_target && $hold >= $routed_hold_target} {
    return [list "Check $round: $check, met" 1]
  }
  if {$round > $routed_rounds} {
    return [list "Check $round: $check, no round left" 1]
  }

  # Repair what missed, with the clock nets held
  lassign [routed_snapshot $block] cells_round nets_round
  set count [llength [$block getInsts]]
  global_route -start_incremental
  foreach net $clock_nets {
    $net setDoNotTouch 1
  }
  set steps [list "slew on [routed_repair_slew_pins $slew_pins] nets"]
  if {$setup < $routed_setup_target} {
    routed_repair_setup $routed_setup_margin
    lappend steps [format "setup to %.1f ps" [routed_setup_wns]]
  }
  if {$hold < $routed_hold_target} {
    routed_repair_hold $routed_hold_margin $routed_setup_margin
    lappend steps [format "hold to %.1f ps" [routed_hold_wns]] \
      "slew on [routed_repair_slew_pins [routed_slew_pins]] nets after it"
  }
  foreach net $clock_nets {
    $net setDoNotTouch 0
  }
  routed_legalise $cells_round

  # Take the wires off the nets that changed, and guide them again
  set names [routed_touched_nets $cells_round $nets_round]
  set unwired [routed_unwire $block $names]
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/${::routed_stage}_congestion.rpt
  return [list "Check $round: $check" 0 [join $steps ", "] [expr {[llength [$block getInsts]] - $count}] $unwired]
}
