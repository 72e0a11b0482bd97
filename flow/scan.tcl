# Scan insertion on the database
#
# Source this file in an OpenROAD session, then call:
#   swap_scan_flops BLOCK           after floorplan and power grid, before placement
#   stitch_scan_chains BLOCK CHAINS  after global placement, before detailed placement
#   reorder_scan_chains BLOCK        after the clock tree, to stitch each clock's chains again by leaf
# CHAINS pairs a clock port with its chain count: {core_clk 4} for the bank, {core_clk 3 reg_clk 1} for the top.
# Chains take the scan_in bits that nothing reads yet, lowest bit first, in the order of CHAINS, and drive the
# scan_out bit of the same index.

source flow/clock_nets.tcl

# Name the scan twin of a plain flop, or nothing
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> size flavor]} {
    return SDFHx${size}_ASAP7_75t_$flavor
  }
  return ""
}

# Tell whether an instance lies inside a synchronizer wrapper
# Synthesis keeps tsn_sync_bit and tsn_reset_sync as the only modules, so in a flat database their
# cells are the only ones whose names hold the hierarchy divider.
proc in_synchronizer {block inst} {
  set module [$inst getModule]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    return [regexp {^(tsn_sync_bit|tsn_reset_sync)} [$module getName]]
  }
  return [string match */* [$inst getName]]
}

# Find the net that a port feeds inside the block, past an input buffer if there is one
proc port_load_net {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan: no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
    return $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Count the instance pins that a net feeds
proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Remove a tie or buffer that drives nothing any more, with its output net
proc remove_if_unloaded {net} {
  if {$net eq "NULL" || [net_loads $net] || [llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set upstream "NULL"
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set upstream [[$inst findITerm A] getNet]
    }
    if {[regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
    remove_if_unloaded $upstream
  }
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}

# Swap every plain flop outside the synchronizers for its scan twin
proc swap_scan_flops {block} {
  set db [ord::get_db]
  set scan_enable [port_load_net $block scan_en]
  set swapped 0
  set kept 0
  set plain 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|ASYNC)} $master_name]} {
      continue
    }
    set twin_name [scan_twin $master_name]
    if {[in_synchronizer $block $inst]} {
      incr kept
      continue
    }
    if {$twin_name eq ""} {
      if {![string match SDF* $master_name]} {
        incr plain
        puts "scan: [$inst getName] ($master_name) has no scan twin and stays off the chains"
      }
      continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "scan: no LEF master $twin_name"
    }

    # Create the twin beside the flop and move the connections over
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
    $scan_inst setOrient [$inst getOrient]
    $scan_inst setLocation {*}[$inst getLocation]
    if {[$inst isPlaced]} {
      $scan_inst setPlacementStatus [$inst getPlacementStatus]
    }
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan twins, $kept synchronizer flops kept, $plain flops without a twin"
  return $swapped
}

# Order flops along horizontal stripes, west to east and back, from north to south
proc serpentine {flops stripe} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {-int($y / $stripe)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Drive a scan_out port from a net through a buffer
proc drive_scan_out {block port_name net} {
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  if {$port_net ne "NULL"} {
    set driver [net_driver $port_net]
    if {$driver ne "NULL" && [llength [$port_net getITerms]] == 1 \
        && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      set old [$input getNet]
      $input disconnect
      $input connect $net
      remove_if_unloaded $old
      return
    }
    $bterm disconnect
    remove_if_unloaded $port_net
  }

  # Add a port buffer where there was none, beside the last flop
  set port_net [odb::dbNet_create $block "${port_name}__scan"]
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "${port_name}__scan_buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set driver [net_driver $net]
  if {$driver ne "NULL" && [[$driver getInst] isPlaced]} {
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
  }
}

# Group the scan flops by clock port
proc scan_flops_by_clock {block} {
  set by_clock [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    if {![$inst isPlaced]} {
      error "scan: [$inst getName] is not placed; stitch after global placement"
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock eq ""} {
      error "scan: no clock port found for [$inst getName]"
    }
    dict lappend by_clock $clock $inst
  }
  return $by_clock
}

# Cut ordered flops into one chain for each scan_in bit, and link scan_in,
# each flop's QN to the next SI, and the last QN to the scan_out bit of the
# same index. Cells that fed only a replaced link go.
proc link_scan_chains {block clock flops bits} {
  set length [expr {int(ceil(double([llength $flops]) / [llength $bits]))}]
  set replaced {}
  set chain 0
  foreach bit $bits {
    set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    incr chain
    set net [port_load_net $block "scan_in\[$bit\]"]
    foreach inst $members {
      set input [$inst findITerm SI]
      if {[$input getNet] ne "NULL"} {
        lappend replaced [$input getNet]
        $input disconnect
      }
      $input connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]__scan_qn"]
        [$inst findITerm QN] connect $net
      }
    }
    drive_scan_out $block "scan_out\[$bit\]" $net
    puts "scan: chain on scan_in\[$bit\] -> scan_out\[$bit\], clock $clock, [llength $members] flops"
  }
  foreach net [lsort -unique $replaced] {
    if {![catch {$net getName}]} {
      remove_if_unloaded $net
    }
  }
}

# Stitch the scan flops into chains by location, one clock at a time
proc stitch_scan_chains {block chains} {
  set by_clock [scan_flops_by_clock $block]
  set total 0
  dict for {clock flops} $by_clock {
    incr total [llength $flops]
  }

  # Find the scan_in bits that nothing reads yet
  set free {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
      set net [$bterm getNet]
      if {$net eq "NULL" || ![net_loads [port_load_net $block [$bterm getName]]]} {
        lappend free $bit
      }
    }
  }
  set free [lsort -integer $free]

  # Size the stripes so that neighbours in a chain lie close together
  set core [$block getCoreArea]
  set area [expr {double([$core dx]) * [$core dy]}]
  set stripe [expr {max(2 * [$block getDbUnitsPerMicron], int(2.0 * sqrt($area / max($total, 1))))}]

  set chained 0
  foreach {clock count} $chains {
    if {![dict exists $by_clock $clock]} {
      error "scan: no scan flops on clock $clock"
    }
    if {[llength $free] < $count} {
      error "scan: $count chains of $clock but only [llength $free] free scan_in bits"
    }
    set bits [lrange $free 0 [expr {$count - 1}]]
    set free [lrange $free $count end]
    set flops [serpentine [dict get $by_clock $clock] $stripe]
    dict unset by_clock $clock
    link_scan_chains $block $clock $flops $bits
    incr chained [llength $flops]
  }
  if {[dict size $by_clock]} {
    error "scan: flops on clocks [dict keys $by_clock] belong to no chain"
  }
  puts "scan: $chained of $total scan flops stitched"
  return $chained
}

# Stitch the chains again after the clock tree, each clock's flops on the
# scan_in bits that its chains already use, so that neighbours in a chain
# share the net that clocks them. Leaves follow one another by location, and
# the flops of a leaf by location within it.
proc reorder_scan_chains {block} {
  set by_clock [scan_flops_by_clock $block]

  # Find each chain's clock from its first flop, past any buffers
  set bits_of {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set queue [list [port_load_net $block [$bterm getName]]]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[string match SDF* [[$inst getMaster] getName]]} {
          dict lappend bits_of [clock_port [$inst findITerm CLK]] $bit
          set queue {}
          break
        }
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend queue [[$inst findITerm Y] getNet]
        }
      }
    }
  }

  set reordered 0
  dict for {clock flops} $by_clock {
    if {![dict exists $bits_of $clock]} {
      error "scan: no chain starts on a flop of clock $clock"
    }

    # Group the flops by leaf and place each leaf at its centre
    set leaves [dict create]
    foreach inst $flops {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set centres {}
    dict for {leaf members} $leaves {
      set sum_x 0.0
      set sum_y 0.0
      foreach inst $members {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      lappend centres [list $leaf [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    }

    # Order the leaves in stripes west to east and back, from north to
    # south, and the flops of each leaf the same way
    set core [$block getCoreArea]
    set area [expr {double([$core dx]) * [$core dy]}]
    set stripe [expr {max(1.0, 2.0 * sqrt($area / [dict size $leaves]))}]
    set keyed {}
    foreach centre $centres {
      lassign $centre leaf x y
      set row [expr {-int($y / $stripe)}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $leaf]
    }
    set ordered {}
    set leaf_stripe [expr {max(2 * [$block getDbUnitsPerMicron], int(2.0 * sqrt($area / [llength $flops])))}]
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend ordered {*}[serpentine [dict get $leaves [lindex $entry 2]] $leaf_stripe]
    }

    link_scan_chains $block $clock $ordered [lsort -integer [dict get $bits_of $clock]]
    puts "scan: $clock, [llength $ordered] flops on [dict size $leaves] leaves reordered"
    incr reordered [llength $ordered]
  }
  return $reordered
}
