# Scan insertion on the database
#
# Source this file in an OpenROAD session, then call:
#   swap_scan_flops BLOCK           after floorplan and power grid, before placement
#   stitch_scan_chains BLOCK CHAINS  after global placement, before detailed placement
# CHAINS pairs a clock port with its chain count: {core_clk 4} for the bank, {core_clk 3 reg_clk 1} for the top.
# Chains take the scan_in bits that nothing reads yet, lowest bit first, in the order of CHAINS, and drive the
# scan_out bit of the same index.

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

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG* { set net [[$inst findITerm CLK] getNet] }
      BUF* -
      INV* -
      HB* { set net [[$inst findITerm A] getNet] }
      default { return "" }
    }
  }
  return ""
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
    foreach iterm [$port_net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [llength [$port_net getITerms]] == 1} {
        set input [$inst findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $net
        remove_if_unloaded $old
        return
      }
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
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] isPlaced]} {
      $buffer setLocation {*}[[$iterm getInst] getLocation]
      $buffer setPlacementStatus PLACED
    }
  }
}

# Stitch the scan flops into chains by location, one clock at a time
proc stitch_scan_chains {block chains} {
  # Group the scan flops by clock port
  set by_clock [dict create]
  set total 0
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
    incr total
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
    set flops [serpentine [dict get $by_clock $clock] $stripe]
    dict unset by_clock $clock
    set length [expr {int(ceil(double([llength $flops]) / $count))}]
    for {set chain 0} {$chain < $count} {incr chain} {
      if {![llength $free]} {
        error "scan: no free scan_in bit for chain $chain of $clock"
      }
      set free [lassign $free bit]
      set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

      # Link scan_in, each flop's QN to the next SI, and the last QN to scan_out
      set net [port_load_net $block "scan_in\[$bit\]"]
      foreach inst $members {
        set input [$inst findITerm SI]
        if {[$input getNet] ne "NULL"} {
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
      incr chained [llength $members]
      puts "scan: chain on scan_in\[$bit\] -> scan_out\[$bit\], clock $clock, [llength $members] flops"
    }
  }
  if {[dict size $by_clock]} {
    error "scan: flops on clocks [dict keys $by_clock] belong to no chain"
  }
  puts "scan: $chained of $total scan flops stitched"
  return $chained
}
