# Clock nets by structure

# Name the port of every clock
proc clock_source_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_full_name $source]
    }
  }
  return [lsort -unique $ports]
}

# Find the instance pin that drives a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Collect the clock nets below the named root nets, through buffers and
# inverters, and through clock gates unless told to stop at them
proc clock_tree_nets {block roots {gates 1}} {
  set pattern [expr {$gates ? {^(BUF|INV|ICG|CKINV)} : {^(BUF|INV|CKINV)}}]
  set found {}
  set seen {}
  set queue {}
  foreach root $roots {
    set net [$block findNet $root]
    if {$net ne "NULL"} {
      lappend queue $net
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp $pattern [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [net_driver $net]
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

# Give the driver of every clock net below the roots whose slowest pin is
# over the limit the next larger cell of its kind; a net that clocks
# registers may take a lower limit. Cells fixed in place keep their size.
# Return the number of cells resized.
proc repair_clock_slew {block roots limit {register_limit ""}} {
  set ladders {
    {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12 BUFx16f BUFx24}
    {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
    {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC}
  }
  set resized 0
  foreach net [clock_tree_nets $block $roots] {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    set net_limit $limit
    if {$register_limit ne ""} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
          set net_limit $register_limit
          break
        }
      }
    }
    set driver [net_driver $net]
    if {$worst <= $net_limit || $driver eq "NULL" || [[$driver getInst] getPlacementStatus] eq "FIRM"} {
      continue
    }
    set inst [$driver getInst]
    regexp {^([A-Za-z0-9]+)_(.*)$} [[$inst getMaster] getName] -> size suffix
    foreach ladder $ladders {
      set index [lsearch -exact $ladder $size]
      if {$index < 0} {
        continue
      }
      foreach larger [lrange $ladder [expr {$index + 1}] end] {
        if {[llength [get_lib_cells -quiet */${larger}_$suffix]]} {
          replace_cell [$inst getName] ${larger}_$suffix
          incr resized
          break
        }
      }
    }
  }
  return $resized
}

# The nets of the clock trunk, which carry its own routing rule
proc trunk_nets {block} {
  set found {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      lappend found $net
    }
  }
  return $found
}

# The two upper signal layers that the trunk routes on, below and at the top layer
proc trunk_layers {top_layer} {
  set tech [ord::get_db_tech]
  set below [$tech findRoutingLayer [expr {[[$tech findLayer $top_layer] getRoutingLevel] - 1}]]
  return [$below getName]-$top_layer
}
