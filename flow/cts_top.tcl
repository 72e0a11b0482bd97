# Clock tree of the top

source flow/platform.tcl
source flow/scan.tcl
source flow/clone_gates.tcl
set level $::env(LEVEL)
set top_layer $::env(TOP_LAYER)
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set stop_after [expr {[info exists ::env(CTS_STOP)] ? $::env(CTS_STOP) : ""}]
set step $::env(CTS_STEP)

# Read the kit at the slow and fast corners
read_kit_corners
if {$step eq "build"} {
  read_db $out_dir/3_place.odb
} else {
  read_db $out_dir/4_1_cts.odb
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the functional mode
set ::env(MODE) func
set MODE func
if {$step ne "build"} {
  set ::clock_tree_built 1
}
read_sdc constraints/$level.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set clock_slew_limit 110
set_max_transition $clock_slew_limit -clock_path [all_clocks]
if {$step ne "build"} {
  set_propagated_clock [all_clocks]
}

# Cells of the trunk and the leaves
set trunk_cell BUFx16f_ASAP7_75t_L
set delay_cell BUFx4_ASAP7_75t_L
set leaf_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Find the SRAM and bank clock pins on the core clock, and take them off it
# before the tree is built
set clock_name core_clk
set port_name [get_full_name [lindex [get_property [get_clocks $clock_name] sources] 0]]
set port_net [$block findNet $port_name]
set bank_pins {}
set sram_pins {}
foreach net [clock_tree_nets $block $port_name 0] {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock]} {
      continue
    }
    if {[string match fakeram* [$master getName]]} {
      lappend sram_pins $iterm
    } else {
      lappend bank_pins $iterm
    }
  }
}
if {$step eq "build"} {
  foreach iterm [concat $bank_pins $sram_pins] {
    $iterm disconnect
  }
  puts "cts: [llength $sram_pins] SRAM and [llength $bank_pins] bank clock pins taken off $port_name"
}

# Read the spine from the floorplan: the band between the bank row and the
# core's north edge. The trunk runs along its middle below the spine macros,
# and the bank branch along the banks' edge.
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set bank_top [$core yMin]
foreach iterm $bank_pins {
  set bank_top [expr {max($bank_top, [[[$iterm getInst] getBBox] yMax])}]
}
set macro_bottom $core_uy
foreach iterm $sram_pins {
  set box [[$iterm getInst] getBBox]
  if {[$box yMin] >= $bank_top} {
    set macro_bottom [expr {min($macro_bottom, [$box yMin])}]
  }
}
set spine_height [expr {$core_uy - $bank_top}]
set trunk_y [expr {($bank_top + $macro_bottom) / 2}]
set bank_branch_y [expr {$bank_top + 2 * $dbu}]
set width [expr {$core_ux - $core_lx}]

# Cut the spine into leaf regions about as wide as the spine is tall, a power
# of two of them, so that the trunk is a binary tree of equal arms
set levels [expr {max(1, int(round(log(double($width) / $spine_height) / log(2))))}]
set regions [expr {1 << $levels}]
set max_arm [expr {100 * $dbu}]
proc node_x {level index} {
  expr {$::core_lx + (2 * $index + 1) * $::width / (2 << $level)}
}
puts [format "cts: spine %.2f um high above the banks, trunk at y %.2f um, %d leaf regions %.2f um wide" \
  [expr {$spine_height / double($dbu)}] [expr {$trunk_y / double($dbu)}] $regions \
  [expr {$width / double($dbu) / $regions}]]

# Fixed cells by row, so that the clock cells at fixed points keep clear of them
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set fixed_rows [dict create]
proc row_spans_add {box} {
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::row_height} {
    dict lappend ::fixed_rows $y [list [$box xMin] [$box xMax]]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    row_spans_add [$inst getBBox]
  }
}

# Log the database ids of each new clock cell and net. Two builds of this
# stage on the same placement wrote the balancing buffers in another order in
# the database (run Q17), and the ids show where the builds part.
proc log_created {inst net} {
  puts "cts: [$inst getName] is instance [$inst getId], [$net getName] is net [$net getId]"
}
proc log_destroyed {inst} {
  puts "cts: [$inst getName] (instance [$inst getId]) removed"
}

# Put a clock cell on the free site nearest a point, fixed there
proc place_clock_cell {name master_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  set cell_width [$master getWidth]
  set best {}
  foreach row $::rows {
    set box [$row getBBox]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$dy > 30 * $::dbu || $x < [$box xMin] - 30 * $::dbu || $x > [$box xMax] + 30 * $::dbu} {
      continue
    }
    set site [[$row getSite] getWidth]
    set spans {}
    if {[dict exists $::fixed_rows [$box yMin]]} {
      set spans [dict get $::fixed_rows [$box yMin]]
    }
    set start [expr {[$box xMin] + (min(max($x, [$box xMin]), [$box xMax]) - [$box xMin]) / $site * $site}]
    for {set step 0} {$step < 400} {incr step} {
      set sx [expr {$start + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site}]
      if {$sx < [$box xMin] || $sx + $cell_width > [$box xMax]} {
        continue
      }
      set free 1
      foreach span $spans {
        if {$sx < [lindex $span 1] && $sx + $cell_width > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {$free} {
        set cost [expr {abs($sx - $x) + $dy}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $row $sx]
        }
        break
      }
    }
  }
  if {![llength $best]} {
    error "cts: no free site near [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] um for $name"
  }
  lassign $best cost row sx
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $sx [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  row_spans_add [$inst getBBox]
  return $inst
}

# Drive a new clock net from a net through a buffer; return the new net
proc clock_buffer {name master_name x y input} {
  set inst [place_clock_cell $name $master_name $x $y]
  set output [odb::dbNet_create $::block [regsub {^clk(buf_)?} $name clknet_]]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  log_created $inst $output
  return $output
}

# Run an arm from a node to a point, with repeaters at equal steps where it
# is longer than the longest arm; return the net at its end
proc clock_arm {name net x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set repeaters [expr {max(0, int(ceil(double($length) / $::max_arm)) - 1)}]
  for {set step 1} {$step <= $repeaters} {incr step} {
    set share [expr {double($step) / ($repeaters + 1)}]
    set net [clock_buffer ${name}_r$step $::trunk_cell \
      [expr {int($x0 + $share * ($x1 - $x0))}] [expr {int($y0 + $share * ($y1 - $y0))}] $net]
    lappend ::trunk_nets $net
  }
  return $net
}

# Build the trunk, the leaves and the tap trees
if {$step eq "build"} {
  # Assign the register sinks to leaf regions by location
  set sinks {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set region_sinks [dict create]
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set region [expr {min($regions - 1, max(0, int(double($x - $core_lx) * $regions / $width)))}]
    dict lappend region_sinks $region $iterm
  }

  # Root buffer at the port, which feeds the bank branch and the register trunk
  set trunk_nets {}
  lassign [[$block findBTerm $port_name] getFirstPinLocation] found port_x port_y
  set root_net [clock_buffer clkbuf_trunk_root $trunk_cell $port_x [expr {$core_uy - $dbu}] $port_net]
  lappend trunk_nets $root_net

  # Register trunk: a binary tree of equal arms from the middle of the spine
  # to the middle of each leaf region, built only where it has sinks below
  proc build_register_trunk {level index net} {
    set x [node_x $level $index]
    set first [expr {$index << ($::levels - $level)}]
    set last [expr {(($index + 1) << ($::levels - $level)) - 1}]
    set count 0
    for {set region $first} {$region <= $last} {incr region} {
      if {[dict exists $::region_sinks $region]} {
        incr count
      }
    }
    if {!$count} {
      return
    }
    set output [clock_buffer clkbuf_trunk_${level}_$index $::trunk_cell $x $::trunk_y $net]
    if {$level == $::levels} {
      dict set ::tap_nets $index $output
      return
    }
    lappend ::trunk_nets $output
    foreach child [list [expr {2 * $index}] [expr {2 * $index + 1}]] {
      set child_x [node_x [expr {$level + 1}] $child]
      set arm [clock_arm clkbuf_trunk_[expr {$level + 1}]_${child}_arm $output $x $::trunk_y $child_x $::trunk_y]
      build_register_trunk [expr {$level + 1}] $child $arm
    }
  }
  set tap_nets [dict create]
  set register_root [clock_arm clkbuf_trunk_0_0_arm $root_net $port_x [expr {$core_uy - $dbu}] [node_x 0 0] $trunk_y]
  build_register_trunk 0 0 $register_root

  # Bank branch: the same tree down to the level with a node for each bank,
  # along the banks' edge, then a stub from that node to the bank's pin
  set bank_level [expr {int(ceil(log(max(1, [llength $bank_pins])) / log(2)))}]
  set bank_taps [dict create]
  foreach iterm $bank_pins {
    lassign [$iterm getAvgXY] found x y
    set nearest 0
    for {set index 1} {$index < (1 << $bank_level)} {incr index} {
      if {abs([node_x $bank_level $index] - $x) < abs([node_x $bank_level $nearest] - $x)} {
        set nearest $index
      }
    }
    dict lappend bank_taps $nearest $iterm
  }
  proc build_bank_branch {level index net} {
    set first [expr {$index << ($::bank_level - $level)}]
    set last [expr {(($index + 1) << ($::bank_level - $level)) - 1}]
    set banks {}
    for {set tap $first} {$tap <= $last} {incr tap} {
      if {[dict exists $::bank_taps $tap]} {
        lappend banks {*}[dict get $::bank_taps $tap]
      }
    }
    if {![llength $banks]} {
      return
    }
    set x [node_x $level $index]
    set output [clock_buffer clkbuf_bank_${level}_$index $::trunk_cell $x $::bank_branch_y $net]
    lappend ::trunk_nets $output
    if {$level == $::bank_level} {
      foreach iterm $banks {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set name [[$iterm getInst] getName]
        set stub [clock_arm clkbuf_bank_${name}_arm $output $x $::bank_branch_y $pin_x $::bank_branch_y]
        set pin_net [clock_buffer clkbuf_bank_$name $::trunk_cell $pin_x $::bank_branch_y $stub]
        $iterm connect $pin_net
      }
      return
    }
    foreach child [list [expr {2 * $index}] [expr {2 * $index + 1}]] {
      set child_x [node_x [expr {$level + 1}] $child]
      set arm [clock_arm clkbuf_bank_[expr {$level + 1}]_${child}_arm $output $x $::bank_branch_y $child_x $::bank_branch_y]
      build_bank_branch [expr {$level + 1}] $child $arm
    }
  }
  set bank_root [clock_arm clkbuf_bank_0_0_arm $root_net $port_x [expr {$core_uy - $dbu}] [node_x 0 0] $bank_branch_y]
  build_bank_branch 0 0 $bank_root

  # Cut a list of {iterm x y} at the middle of its longer side until each
  # group holds at most count sinks and spans at most span, half perimeter
  proc compact_groups {sinks count span} {
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    set dx [expr {[lindex $xs end] - [lindex $xs 0]}]
    set dy [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $sinks] <= 1 || ([llength $sinks] <= $count && $dx + $dy <= $span)} {
      return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [compact_groups [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
      [compact_groups [lrange $sorted $half end] $count $span]
  }

  # Drive a new clock net from a net through a buffer placed near a point, for
  # legalisation later; return the new net
  proc loose_buffer {name master_name x y input} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $::block [regsub {^clk(buf_)?} $name clknet_]]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    log_created $inst $output
    return $output
  }

  # Leaves: every register is clocked through a tap tree and then a clock gate
  # or, if it runs free, a head buffer that stands in for a gate, each driving
  # a compact group of registers directly. Gates whose registers lie apart are
  # split by location, like the clones of placement.
  # Groups of at most 24 registers within 30 um: behind gates of 37 registers
  # within 40 um, the release area's register clock pins reached 94.3 ps at
  # SS on their routes (trial T10), against 60 ps at TT in sign-off
  set leaf_span [expr {30 * $dbu}]
  set gate_group 1
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate_group [expr {max($gate_group, [llength [gated_registers $inst]])}]
    }
  }
  set gate_group [expr {min($gate_group, 24)}]
  set head_buffers 0
  set gate_splits 0
  proc build_heads {net sinks} {
    set free {}
    foreach iterm $sinks {
      set inst [$iterm getInst]
      $iterm disconnect
      if {[string match ICG* [[$inst getMaster] getName]]} {
        $iterm connect $net
        set groups [compact_groups [gated_registers $inst] $::gate_group $::leaf_span]
        if {[llength $groups] > 1} {
          incr ::gate_splits [split_gate $::block $inst $groups leaf]
        }
      } else {
        lassign [$iterm getAvgXY] found x y
        lappend free [list $iterm $x $y]
      }
    }
    if {![llength $free]} {
      return
    }
    foreach group [compact_groups $free $::gate_group $::leaf_span] {
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
      }
      set count [llength $group]
      set head_net [loose_buffer clkbuf_head_[incr ::head_buffers] [lindex $::leaf_cells 0] \
        [expr {$sum_x / $count}] [expr {$sum_y / $count}] $net]
      foreach sink $group {
        [lindex $sink 0] connect $head_net
      }
    }
  }
  dict for {region net} $tap_nets {
    build_heads $net [dict get $region_sinks $region]
  }

  # Hang each gate and head on the tap of the region where it stands. A gate
  # that placement left away from its registers moves to their middle when it
  # is split, and kept its first region's tap: on run T17 the gate of
  # u_release.u_verdicts stood 220 um from its tap, with 370 ps at its clock pin.
  set moved_sinks 0
  dict for {region net} $tap_nets {
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      set home [expr {min($regions - 1, max(0, int(double($x - $core_lx) * $regions / $width)))}]
      if {$home != $region && [dict exists $tap_nets $home]} {
        $iterm disconnect
        $iterm connect [dict get $tap_nets $home]
        incr moved_sinks
      }
    }
  }
  puts "cts: $moved_sinks gates and heads moved to the tap of the region where they stand"
  puts "cts: trunk of [llength $trunk_nets] nets, [dict size $tap_nets] taps, [llength $bank_pins] bank stubs,\
    $gate_splits gates added where registers lie more than [expr {$leaf_span / $dbu}] um apart,\
    $head_buffers heads of at most $gate_group free-running registers"

  # Run an arm from each other clock's port to the middle of its sinks
  set other_roots {}
  foreach port [clock_source_ports] {
    if {$port eq $port_name} {
      continue
    }
    set net [$block findNet $port]
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    lassign [[$block findBTerm $port] getFirstPinLocation] found x0 y0
    set input [clock_buffer clkbuf_${port}_root $trunk_cell $x0 [expr {$core_uy - $dbu}] $net]
    set x1 [expr {$sum_x / [llength $loads]}]
    set y1 [expr {$sum_y / [llength $loads]}]
    set arm [clock_arm clkbuf_${port}_arm $input $x0 [expr {$core_uy - $dbu}] $x1 $y1]
    set output [clock_buffer clkbuf_${port}_tap $trunk_cell $x1 $y1 $arm]
    build_heads $output $loads
    lappend other_roots [$output getName]
  }

  # Give the trunk twice the spacing. Twice the width, 0.064 um, is not one
  # of the widths that M6's and M7's width tables allow.
  create_ndr -name clock_trunk -spacing {M2:M7 *2}
  foreach net $trunk_nets {
    $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
  }

  # Move a gate or head that shares its clock pin's place with another a site
  # east. The tree builder clocks one sink a place and leaves the others
  # unconnected: on run C2 two split gates of the release pins, one of slot 0
  # and one of slot 1, stood on the same spot, and one lost its clock.
  set tap_names [lmap net [dict values $tap_nets] {$net getName}]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set places [dict create]
  set tree_sinks {}
  set shifted 0
  foreach name [concat $tap_names $other_roots] {
    foreach iterm [[$block findNet $name] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lappend tree_sinks $iterm
      set inst [$iterm getInst]
      lassign [$iterm getAvgXY] found x y
      while {[dict exists $places $x,$y]} {
        lassign [$inst getLocation] inst_x inst_y
        $inst setLocation [expr {$inst_x + $site_width}] $inst_y
        lassign [$iterm getAvgXY] found x y
        incr shifted
      }
      dict set places $x,$y 1
    }
  }
  puts "cts: $shifted site steps to give each of [llength $tree_sinks] gates and heads a clock pin place of its own"

  # Build the tap trees down to the gates and heads, whose leaves stand already
  clock_tree_synthesis -clk_nets [concat $tap_names $other_roots] -buf_list $leaf_cells \
    -root_buf [lindex $leaf_cells end] -sink_clustering_enable -sink_clustering_size 6 \
    -sink_clustering_max_diameter 30 -apply_ndr none -dont_use_dummy_load

  # Stop on a gate or head that the tree builder left without a clock
  foreach iterm $tree_sinks {
    if {[$iterm getNet] eq "NULL"} {
      error "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock after the tap trees"
    }
  }

  # Read the constraints again, so that port budgets follow the built tree
  set ::clock_tree_built 1
  read_sdc constraints/$level.sdc
  set_propagated_clock [all_clocks]
  set_max_transition $clock_slew_limit -clock_path [all_clocks]
  estimate_parasitics -placement
}

# Arrival of a pin at a corner, in ps
proc pin_arrival {name corner} {
  sta::worst_slack -max
  set pin [get_pins $name]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrival $::clock_name $corner]} {
    return 1e9
  }
  return [sta::time_sta_ui [dict get $arrival $::clock_name $corner]]
}

# Registers on the stream ports, whose skew sign-off judges
proc pin_owner {name} {
  string range $name 0 [expr {[string last / $name] - 1}]
}
set port_registers {}
foreach pin [concat [get_fanout -from [get_ports {seg_* rel_*}] -endpoints_only -flat] \
  [get_fanin -to [get_ports {seg_* rel_*}] -startpoints_only -flat]] {
  set name [get_full_name $pin]
  if {[string first / $name] > 0} {
    dict set port_registers [pin_owner $name] 1
  }
}

# Report the registers' arrivals, the port registers' skew, the bank and
# SRAM pins against their targets, the slowest clock pin and the slack
proc report_tree {stage} {
  lassign [::clock_arrival::measure $::clock_name] name registers means
  foreach corner {slow fast} {
    set mean [sta::time_sta_ui [dict get $means $corner]]
    set arrivals {}
    set port_arrivals {}
    dict for {pin corners} $registers {
      set time [sta::time_sta_ui [dict get $corners $corner]]
      lappend arrivals $time
      if {[dict exists $::port_registers [pin_owner [get_full_name $pin]]]} {
        lappend port_arrivals $time
      }
    }
    set arrivals [lsort -real $arrivals]
    set port_arrivals [lsort -real $port_arrivals]
    set port_mean [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]
    puts [format "cts: %s: %s registers %.1f to %.1f ps, mean %.1f, spread %.1f" $stage $corner \
      [lindex $arrivals 0] [lindex $arrivals end] $mean [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    puts [format "cts: %s: %s %d port registers within %.1f ps of their mean %.1f" $stage $corner \
      [llength $port_arrivals] [expr {max($port_mean - [lindex $port_arrivals 0], [lindex $port_arrivals end] - $port_mean)}] \
      $port_mean]
    set insertion [read_bank_insertion $corner]
    foreach iterm $::bank_pins {
      set bank [[$iterm getInst] getName]
      set arrival [pin_arrival $bank/[[$iterm getMTerm] getName] $corner]
      puts [format "cts: %s: %s %s clock %.1f ps, %.1f ps ahead of the mean against %.1f" $stage $corner \
        $bank $arrival [expr {$mean - $arrival}] $insertion]
    }
    foreach iterm $::sram_pins {
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      set macro [[$iterm getInst] getName]
      set arrival [pin_arrival $macro/[[$iterm getMTerm] getName] $corner]
      puts [format "cts: %s: %s %s clock %.1f ps, %.1f ps ahead of the mean" $stage $corner $macro $arrival \
        [expr {$mean - $arrival}]]
    }
  }
  report_clock_slews $stage
  report_slack $stage
}

# Slack at both corners
proc report_slack {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "cts: %s: %s setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" $stage $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
}

proc is_register_clock {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  expr {$iterm ne "NULL" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]}
}

# The slowest pin of every clock net at each corner, and the slowest
# register clock pin
proc report_clock_slews {stage} {
  set pins {}
  foreach net [clock_tree_nets $::block [clock_source_ports]] {
    lappend pins {*}[get_pins -quiet -of_objects [get_nets [$net getName]]]
  }
  foreach corner {slow fast} {
    set worst 0.0
    set worst_pin ""
    set worst_register 0.0
    foreach pin $pins {
      sta::redirect_string_begin
      report_slews -scenes $corner -digits 1 $pin
      set line [sta::redirect_string_end]
      set slew [tcl::mathfunc::max 0.0 {*}[regexp -all -inline {[0-9]+\.[0-9]+} $line]]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $worst_register && [is_register_clock $pin]} {
        set worst_register $slew
      }
    }
    puts [format "cts: %s: %s clock pin slew %.1f ps at %s, register clock pins %.1f ps" $stage $corner \
      $worst $worst_pin $worst_register]
  }
}

proc read_bank_insertion {corner} {
  set file [open $::env(BANK_VIEWS)/tsn_bank_insertion_$corner.txt]
  set value [string trim [read $file]]
  close $file
  return $value
}

# Merge SPEF files: a base, nets to take from the base alone, then pairs of a
# file and the nets to take from it, all when none are named; later files
# win. A routed net whose load pin has since moved to a buffer put in front
# of it, at the same place, keeps its route with the pin renamed.
proc merge_spef {out base skip args} {
  set later [dict create]
  set pairs {}
  foreach {file names} $args {
    set pairs [linsert $pairs 0 [list $file $names]]
  }
  foreach pair $pairs {
    lassign $pair file names
    set wanted [dict create]
    foreach name $names {
      dict set wanted $name 1
    }
    set channel [open $file]
    set net ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^\*D_NET (\S+)} $line -> name]} {
        set take [expr {![dict exists $later $name] && ![dict exists $skip $name]
          && (![dict size $wanted] || [dict exists $wanted $name])}]
        set net [expr {$take ? $name : ""}]
      }
      if {$net ne ""} {
        dict append later $net "$line\n"
      }
      if {$line eq "*END"} {
        set net ""
      }
    }
    close $channel
  }
  dict for {net moves} $::pin_moves {
    if {![dict exists $later $net]} {
      continue
    }
    set text [dict get $later $net]
    foreach move $moves {
      lassign $move old new cell
      regsub -all {[][{}()*+?.\\^$|]} $old {\\&} pattern
      regsub -line "^\\*I $pattern I \\*D \\S+" $text "*I $new I *D $cell" text
      set text [string map [list "$old " "$new " "$old\n" "$new\n"] $text]
    }
    dict set later $net $text
  }
  set input [open $base]
  set output [open $out w]
  set keep 1
  set header 1
  while {[gets $input line] >= 0} {
    if {[regexp {^\*D_NET (\S+)} $line -> name]} {
      if {$header} {
        puts -nonewline $output [join [dict values $later] ""]
        set header 0
      }
      set keep [expr {![dict exists $later $name]}]
    }
    if {$keep} {
      puts $output $line
    }
    if {$line eq "*END"} {
      set keep 1
    }
  }
  close $input
  close $output
}

# Route the clock nets alone: the leaves on the clock layers, and the trunk
# on the two upper layers. The router keeps its list of nets, so routing
# the trunk takes every clock net once more, and only the trunk's routes of
# that pass count. Routing the trunk twice in one session stops the router,
# so it routes once, last.
set clock_spef $report_dir/4_cts_spef
set changed_nets [dict create]
set pin_moves [dict create]
file delete {*}[glob -nocomplain ${clock_spef}_*.spef]
proc route_leaf_nets {} {
  set trunk_names [lmap net [trunk_nets $::block] {$net getName}]
  set leaf_names {}
  foreach net [clock_tree_nets $::block [clock_source_ports]] {
    if {[$net getName] ni $trunk_names} {
      lappend leaf_names [$net getName]
    }
  }
  set_routing_layers -clock M4-$::top_layer
  set_nets_to_route $leaf_names
  global_route
  estimate_parasitics -global_routing -spef_file ${::clock_spef}_leaves.spef
  set ::changed_nets [dict create]
  set ::pin_moves [dict create]
}
proc route_trunk {} {
  set trunk_names [lmap net [trunk_nets $::block] {$net getName}]
  set_routing_layers -clock [trunk_layers $::top_layer]
  set_nets_to_route $trunk_names
  global_route
  estimate_parasitics -global_routing -spef_file ${::clock_spef}_trunk.spef
  set_routing_layers -clock M4-$::top_layer
  report_wire_length -net $trunk_names -global_route -verbose
}

# Time the clock nets on their routes and the signal nets on placement
# estimates. Nets changed since the routes take the estimates too.
proc read_clock_routes {{estimate 1}} {
  set trunk_names [lmap net [trunk_nets $::block] {$net getName}]
  if {$estimate} {
    estimate_parasitics -placement -spef_file ${::clock_spef}_placement.spef
  }
  foreach corner {slow fast} {
    set routes [list ${::clock_spef}_leaves_$corner.spef {}]
    if {[file exists ${::clock_spef}_trunk_$corner.spef]} {
      lappend routes ${::clock_spef}_trunk_$corner.spef $trunk_names
    }
    merge_spef ${::clock_spef}_$corner.spef ${::clock_spef}_placement_$corner.spef $::changed_nets {*}$routes
    read_spef -corner $corner ${::clock_spef}_$corner.spef
  }
}

# Mean arrival at a corner of the registers behind each gate or head
proc head_arrivals {corner} {
  lassign [::clock_arrival::measure $::clock_name] name registers means
  set times [dict create]
  dict for {pin corners} $registers {
    set head [net_driver [[sta::sta_to_db_pin $pin] getNet]]
    if {$head eq "NULL"} {
      continue
    }
    dict lappend times [[$head getInst] getName] [sta::time_sta_ui [dict get $corners $corner]]
  }
  dict map {head values} $times {
    list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]
  }
}

# The arrival that nine in ten registers reach at the slow corner
proc balance_target {heads} {
  set ranked [lsort -real -index 1 [lmap {head entry} $heads {list $head {*}$entry}]]
  set total [tcl::mathop::+ {*}[lmap entry $ranked {lindex $entry 2}]]
  set counted 0
  foreach entry $ranked {
    incr counted [lindex $entry 2]
    if {$counted >= 0.9 * $total} {
      return [lindex $entry 1]
    }
  }
}

# Parasitics of the nets that the tree stage changes, from placement until
# the clock nets are routed, and from the routes after that, where the few
# small nets added since go without
proc update_parasitics {} {
  if {$::clock_routes} {
    read_clock_routes 0
  } else {
    estimate_parasitics -placement
  }
}

# Hold back the early gates and heads to the target. Each one early by more
# than the tolerance gets a small buffer at its clock input, one a pass; one
# late by more takes its last such buffer off again and keeps it off in that
# round, but only before the clock nets are routed: the router keeps its
# nets in a list and stops on one left empty. A buffer taken off stays,
# unconnected, until the end.
set early_tolerance 12.0
set released [dict create]
set idle_pads {}
set late_tolerance 20.0
set pads 0
proc balance_heads {target} {
  set heads [head_arrivals slow]
  for {set pass 1} {$pass <= 8} {incr pass} {
    set padded 0
    set unpadded 0
    dict for {head entry} $heads {
      set inst [$::block findInst $head]
      set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
      set early [expr {$target - [lindex $entry 0]}]
      set driver [net_driver [$input getNet]]
      if {$early > $::early_tolerance && ![dict exists $::released $head]} {
        lassign [$inst getLocation] x y
        set upstream [$input getNet]
        set pad clkpad_[incr ::pads]
        if {![string match clknet_pad_* [$upstream getName]]} {
          dict lappend ::pin_moves [$upstream getName] [list $head:[[$input getMTerm] getName] $pad:A BUFx2_ASAP7_75t_L]
        }
        $input disconnect
        $input connect [loose_buffer $pad BUFx2_ASAP7_75t_L $x $y $upstream]
        incr padded
      } elseif {!$::clock_routes && -$early > $::late_tolerance && $driver ne "NULL"
          && [string match clkpad_* [[$driver getInst] getName]]} {
        set pad [$driver getInst]
        set upstream [[$pad findITerm A] getNet]
        dict set ::changed_nets [$upstream getName] 1
        dict set ::released $head 1
        $input disconnect
        $input connect $upstream
        if {[llength [[[$pad findITerm Y] getNet] getITerms]] == 1} {
          [$pad findITerm A] disconnect
          [$pad findITerm Y] disconnect
          lappend ::idle_pads $pad
        }
        incr unpadded
      }
    }
    update_parasitics
    puts [format "cts: balance pass %d: %d gates and heads held back, %d released, to %.1f ps at the slow corner" \
      $pass $padded $unpadded $target]
    if {!$padded && !$unpadded} {
      break
    }
    set heads [head_arrivals slow]
  }
}
set clock_routes [expr {$step ne "build"}]

# Hold the register trunk back by a delay line at its root, until the bank
# pins lead the registers by the bank's own insertion delay at the fast corner
proc bank_lateness {} {
  set target [expr {[mean_clock_arrival $::clock_name fast] - [read_bank_insertion fast]}]
  set late -1e9
  foreach iterm $::bank_pins {
    set late [expr {max($late, [pin_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] fast] - $target)}]
  }
  return $late
}
set delay_input [[$block findInst clkbuf_trunk_0_0] findITerm A]
set delay_buffers [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clkbuf_delay_*]]
proc tune_delay_line {} {
  set lateness [bank_lateness]
  puts [format "cts: bank pins %.1f ps late at the fast corner with %d buffers in the delay line" \
    $lateness $::delay_buffers]
  while {$lateness > 5.0 && $::delay_buffers < 40} {
    set net [$::delay_input getNet]
    dict set ::changed_nets [$net getName] 1
    $::delay_input disconnect
    set delayed [clock_buffer clkbuf_delay_[incr ::delay_buffers] $::delay_cell [node_x 0 0] $::trunk_y $net]
    $::delay_input connect $delayed
    update_parasitics
    set lateness [bank_lateness]
  }
  while {$lateness < -10.0 && $::delay_buffers > 0} {
    set last [[net_driver [$::delay_input getNet]] getInst]
    set delayed [$::delay_input getNet]
    dict set ::changed_nets [[[$last findITerm A] getNet] getName] 1
    $::delay_input disconnect
    $::delay_input connect [[$last findITerm A] getNet]
    log_destroyed $last
    odb::dbInst_destroy $last
    odb::dbNet_destroy $delayed
    incr ::delay_buffers -1
    update_parasitics
    set lateness [bank_lateness]
  }
  puts [format "cts: %d buffers in the delay line, bank pins %.1f ps late" $::delay_buffers $lateness]
}
# Size the gates and heads, balance them, set the delay line and hang the
# SRAMs on estimates, then stitch the scan chains again by leaf
set register_slew_limit 70
if {$step eq "build"} {
  report_tree "leaves built"

  # Size the gates and heads for their registers, and any tree driver for its
  # loads
  for {set pass 1} {$pass <= 8} {incr pass} {
    set resized [repair_clock_slew $block [clock_source_ports] [expr {$clock_slew_limit - 10}] $register_slew_limit]
    puts "cts: clock slew pass $pass resized $resized drivers"
    if {!$resized} {
      break
    }
    estimate_parasitics -placement
  }

  balance_heads [balance_target [head_arrivals slow]]
  tune_delay_line

  # Hang each SRAM about 40 ps ahead of the mean register arrival at the slow
  # corner. This lowers the hold buffering at its inputs and gives the time to
  # its read path. The SRAM takes a buffer beside the latest tree buffer within
  # reach that arrives early enough for that buffer and its wire, about 70 ps
  # ahead of the target, above the gates, and then more buffers in front of its
  # pin until it is no longer early by more.
  # The staging pair takes no lead: its write data comes through the release
  # logic, which missed setup by 65 ps at global route on run T13 with a lead
  # of 46 to 57 ps, while its read data had 587 ps to spare
  set mean [mean_clock_arrival $clock_name slow]
  set sram_buffers 0
  set register_nets [lsearch -all -inline -not [lmap net [clock_tree_nets $block $port_name 0] {
    expr {[string match clknet_bank_* [$net getName]] ? "" : $net}}] {}]
  foreach iterm $sram_pins {
    lassign [$iterm getAvgXY] found x y
    set macro [[$iterm getInst] getName]
    set sram_lead [expr {[string match u_release.u_staging.* $macro] ? 0.0 : 40.0}]
    set target [expr {$mean - $sram_lead}]
    set taps {}
    foreach net $register_nets {
      foreach tap [$net getITerms] {
        set inst [$tap getInst]
        if {![$tap isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        set arrival [pin_arrival [$inst getName]/[[$tap getMTerm] getName] slow]
        if {$arrival < $target - 70.0} {
          lassign [$tap getAvgXY] found tx ty
          lappend taps [list [expr {(abs($tx - $x) + abs($ty - $y)) / double($dbu)}] $arrival $net $tx $ty]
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
    lassign $best distance tap_arrival net tx ty
    set branch [clock_buffer clkbuf_sram_[incr sram_buffers] BUFx8_ASAP7_75t_L $tx $ty $net]
    $iterm connect $branch
    estimate_parasitics -placement
    set pin $macro/[[$iterm getMTerm] getName]
    set arrival [pin_arrival $pin slow]
    set added 0
    while {$arrival < $target - 12.0 && $added < 8} {
      $iterm disconnect
      set branch [clock_buffer clkbuf_sram_[incr sram_buffers] $delay_cell $x $y $branch]
      $iterm connect $branch
      incr added
      estimate_parasitics -placement
      set arrival [pin_arrival $pin slow]
    }
    puts [format "cts: %s hung %.1f um from its tap, %d buffers added, %.1f ps ahead" $pin $distance $added \
      [expr {$target + $sram_lead - $arrival}]]
  }

  reorder_scan_chains $block
  global_connect
  estimate_parasitics -placement
  report_tree "tree on estimates"

}

# Route the clock nets of the legal placement, leaves then trunk, and time
# them on those routes
detailed_placement
route_leaf_nets
route_trunk
read_clock_routes
report_tree "clock nets routed"
set clock_routes 1

# In the build session, size the clock drivers, balance the gates and heads
# and set the delay line on the routes, and hand the tree on. The router
# cannot route the same nets again in one session, so a second session
# routes the clock nets again and judges them.
if {$step eq "build"} {
  for {set pass 1} {$pass <= 4} {incr pass} {
    set resized [repair_clock_slew $block [clock_source_ports] [expr {$clock_slew_limit - 10}] $register_slew_limit]
    puts "cts: clock slew pass $pass on the routes resized $resized drivers"
    if {!$resized} {
      break
    }
  }
  read_clock_routes 0
  set released [dict create]
  balance_heads [balance_target [head_arrivals slow]]
  tune_delay_line
  foreach pad $idle_pads {
    log_destroyed $pad
    odb::dbInst_destroy $pad
  }
  foreach net [$block getNets] {
    if {[string match clknet_pad_* [$net getName]] && ![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
  }
  read_clock_routes
  report_tree "tree tuned on clock routes"
  detailed_placement
  write_db $out_dir/4_1_cts.odb
  exit
}

# Set the delay line on the routes, legalize and hold every clock cell where
# it stands, so that repair leaves the tree as routed
tune_delay_line
read_clock_routes
detailed_placement
foreach net [clock_tree_nets $block [clock_source_ports]] {
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    [$driver getInst] setPlacementStatus FIRM
  }
}
report_tree "tree on clock routes"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $report_dir/4_cts_tree_setup.txt
if {$stop_after eq "tree"} {
  write_db $out_dir/4_cts_tree.odb
  exit
}

# Repair slew, setup and then hold at both corners, SLVT only where LVT
# fails. Nets that repair adds or changes are estimated from placement.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -repair_tns 100 -max_utilization 80
if {[sta::worst_slack -max] < 0} {
  unset_dont_use *_ASAP7_75t_SL
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
  repair_timing -setup -repair_tns 100 -max_utilization 80
}
report_slack "setup repaired"
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 5 -max_utilization 80 -max_buffer_percent 20
report_slack "hold repaired"

# Legalize around the fixed clock cells and save
detailed_placement
source flow/mirror.tcl
mirror_cells $block $out_dir/4_cts_mirror
check_placement -verbose
write_db $out_dir/4_cts.odb

# Report on the clock routes
report_tree "final"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_cts_electrical.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $report_dir/4_cts_setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $report_dir/4_cts_hold.txt
