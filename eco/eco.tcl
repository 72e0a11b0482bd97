# Hold and slew ECO on a routed level
#
# Sourced by each level's ECO script, which sets level, top_layer, the
# repairs' setup_margin, hold_margin and slew_margin, and the routed checks'
# margins and rounds. Starts from the base's final database and its
# extraction, and writes 5_eco.odb, its extraction 5_eco.spef and
# reports/eco_report.txt into OUT_DIR. flow/rounds.sh runs it once a
# round (ROUND): the first session repairs and routes, and each round's
# repairs are routed in a session of their own (flow/route_full.tcl),
# whose database the next session checks.

source flow/platform.tcl
set base_dir $::env(BASE_DIR)
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set ::env(REVISION) eco
set ::clock_tree_built 1
set eco_round $::env(ROUND)
set routed_label eco:
set routed_stage 5_eco
source flow/routed.tcl

# Read the routed base, or the last round's route
if {$eco_round == 1} {
  routed_read_level $base_dir/6_final.odb
} else {
  routed_read_level $out_dir/5_eco_route[expr {$eco_round - 1}].odb
}
set dbu [$block getDbUnitsPerMicron]

# Take the fill out; it goes in again after routing. Time on the base's
# extraction. Nets that the repairs add or change are estimated from
# placement.
if {$eco_round == 1} {
  remove_fillers
}
source $platform_dir/setRC.tcl
estimate_parasitics -placement
if {$eco_round == 1} {
  foreach corner {slow fast} {
    read_spef -corner $corner $base_dir/6_final.spef
  }
  set before [routed_timing before]
  lassign [routed_snapshot $block] cells_before nets_before wires_before
  set base_cells 0
  dict for {name value} $cells_before {
    if {[routed_logic_cell [[ord::get_db] findMaster [lindex $value 0]]]} {
      incr base_cells
    }
  }
}

# Repair with the hold buffers and the clock nets held
routed_repair_settings

# Later rounds take the first session's figures and the lines of the
# rounds before them from the state file
if {$eco_round > 1} {
  source $out_dir/5_eco_state.tcl
} else {
  foreach net $clock_nets {
    $net setDoNotTouch 1
  }

  # Repair with the incremental router watching: slew first, then setup to
  # its margin, so that hold repair, which keeps that margin, sees the slack
  # that the paths will have.
  global_route -start_incremental
  set added {slew 0 setup 0 hold 0}
  routed_progress before
  routed_repair_slew $slew_margin
  routed_progress "slew repaired"
  routed_repair_setup $setup_margin
  routed_progress "setup repaired"

  # Repair hold with the scan controls free, then slew on the hold buffers'
  # nets. A hold buffer can drive its wire over the limit (two at 143 ps in
  # P2), and the repeater that slew repair puts there speeds the path up
  # again (fast hold from +12.0 to +3.1 ps in the E7 trial), so hold is
  # repaired again until slew repair adds nothing.
  for {set round 1} {$round <= 3} {incr round} {
    routed_repair_hold $hold_margin $setup_margin
    routed_progress "hold repaired, round $round"
    set repeaters [routed_repair_slew $slew_margin]
    routed_progress "slew repaired, round $round"
    if {!$repeaters} {
      break
    }
  }

  # Repair setup last, so that no later step spends its margin
  routed_repair_setup $setup_margin
  routed_progress "setup repaired again"
  foreach net $clock_nets {
    $net setDoNotTouch 0
  }
  puts "eco: added [dict get $added slew] cells for slew, [dict get $added setup] for setup,\
    [dict get $added hold] for hold"

  # Legalise the new and resized cells, and list the nets that they touch
  routed_legalise $cells_before
  set touched [routed_touched_nets $cells_before $nets_before]
  set clock_touched [llength [lmap name $touched \
    {expr {[[$block findNet $name] getSigType] eq "CLOCK" ? $name : [continue]}}]]
  puts "eco: [llength $touched] nets touched, $clock_touched of them clock nets"

  # Take the wires off every signal net, and keep those of the clock nets.
  # Routing only the touched nets around the kept wires stopped in the
  # router's third pass with DRT-1231 on an untouched net (trial P1), and
  # left markers that its passes did not clear on the base's own repair
  # (trial E1); a full route on the kept guides did neither (E2 to E6).
  set unwired [routed_unwire $block \
    [lmap net [$block getNets] {expr {[$net getSigType] eq "SIGNAL" ? [$net getName] : [continue]}}]]
  puts "eco: $unwired signal nets lost their wires, the clock nets keep theirs"
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_congestion.rpt

  # Route every signal net in detail on its guides
  set route_tries [routed_route route]
  set rounds {}
}

# Check the route on its extraction, and where the check misses, repair
# and hand the level to a full route in a session of its own
routed_hand_off $eco_round [routed_check_round $eco_round] \
  {before cells_before wires_before base_cells added touched clock_touched unwired route_tries rounds}
check_antennas -report_file $report_dir/eco_antennas.rpt

# Count the changes to the base's cells, and the nets whose wires differ
# from the base's
lassign [routed_snapshot $block] cells_final nets_final wires_final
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
set after [routed_timing after]
routed_constraints func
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
  if {![routed_logic_cell $master]} {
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
