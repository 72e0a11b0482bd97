# Floorplan and scan check

source flow/platform.tcl
set level $::env(LEVEL)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

# Print one finding, counting failures
proc verdict {ok message} {
  global failures
  if {$ok} {
    puts "check_floorplan: ok    $message"
  } else {
    puts "check_floorplan: FAIL  $message"
    incr failures
  }
}

# Utilization: cells, taps and macros over the core
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
if {$::env(UTILIZATION) ne ""} {
  set target $::env(UTILIZATION)
  set tolerance $::env(UTIL_TOLERANCE)
  verdict [expr {abs($utilization - $target) <= $tolerance}] \
    "utilization [format %.1f $utilization]% against $target +/- $tolerance%"
} else {
  puts "check_floorplan: info  utilization [format %.1f $utilization]%, no target at this level"
}

# Macros: legal orientation, fixed, inside the core, with a clear keep-out
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set bad_orient {}
set loose {}
set outside {}
set crowded {}
set keep_outs {}
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend bad_orient "$name [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend loose $name
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside $name
  }
  lappend keep_outs [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach entry $keep_outs {
    lassign $entry name xmin ymin xmax ymax
    if {[$box xMax] > $xmin - $halo && [$box xMin] < $xmax + $halo
        && [$box yMax] > $ymin - $halo && [$box yMin] < $ymax + $halo} {
      lappend crowded "[$inst getName] by $name"
    }
  }
}
verdict [expr {[llength $bad_orient] == 0}] \
  "macro orientations in R0 MX MY R180 ([llength $macros] macros) [lrange $bad_orient 0 4]"
verdict [expr {[llength $loose] == 0}] "macros fixed [lrange $loose 0 4]"
verdict [expr {[llength $outside] == 0}] "macros inside the core [lrange $outside 0 4]"
verdict [expr {[llength $crowded] == 0}] \
  "keep-outs of $::env(MACRO_HALO) um round macros clear ([llength $crowded] cells inside) [lrange $crowded 0 4]"

# Signal pins: every one placed on the north edge, on the allowed layers
set pin_layers $::env(PIN_LAYERS)
set off_edge {}
set off_layer {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend off_edge "[$bterm getName] unplaced"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] != [$die yMax]} {
        lappend off_edge "[$bterm getName] at y [expr {[$box yMax] / double($dbu)}]"
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni $pin_layers} {
        lappend off_layer "[$bterm getName] on $layer"
      }
    }
  }
}
verdict [expr {[llength $off_edge] == 0}] \
  "$signal_pins signal pins on the north edge [lrange $off_edge 0 4]"
verdict [expr {[llength $off_layer] == 0}] "signal pins on $pin_layers [lrange $off_layer 0 4]"

# Routing layers: the database's setting against the specification's limit
set limits [open signoff/$level.limits.toml]
set limit_layer ""
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> limit_layer
close $limits
set max_level [$block getMaxRoutingLayer]
set max_layer ""
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] == $max_level && $max_level > 0} {
    set max_layer [$layer getName]
  }
}
verdict [expr {$max_layer ne "" && $max_layer eq $limit_layer}] \
  "top routing layer $max_layer against the limit $limit_layer"

# Scan: every flop outside the synchronizers is a scan flop
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    incr scan_flops
    incr flops
  } elseif {[regexp {^(DFF|ASYNC)} $name] && ![string match */* [$inst getName]]} {
    incr flops
  }
}
verdict [expr {$scan_flops > 0 && $scan_flops == $flops}] "$scan_flops of $flops flops are scan flops"

# Find the next element of a chain behind a net: a scan flop's SI, a scan_out
# port or a block's scan input, searched through buffers and inverters
proc next_in_chain {net} {
  set front [list $net]
  set seen [dict create $net 1]
  # A long wire to a port can hold dozens of repair buffers in a row
  for {set depth 0} {$depth < 256 && [llength $front]} {incr depth} {
    set relays {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock] && [string match scan_in* $pin]} {
          return [list block "[$inst getName]/$pin"]
        }
        if {[string match SDF* [$master getName]] && $pin eq "SI"} {
          return [list flop $inst]
        }
        if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL" && ![dict exists $seen $out]} {
            dict set seen $out 1
            lappend relays $out
          }
        }
      }
    }
    set front $relays
  }
  return [list none ""]
}

# Follow a chain from a net to its end; return the end and the flop count
proc trace_chain {net} {
  set length 0
  set visited {}
  while {$net ne "NULL"} {
    lassign [next_in_chain $net] kind item
    if {$kind ne "flop"} {
      return [list $item $length]
    }
    if {[dict exists $visited $item]} {
      return [list "loop" $length]
    }
    dict set visited $item 1
    incr length
    set net [[$item findITerm QN] getNet]
  }
  return [list "" $length]
}

# Chains of this level: from each scan_in port that reaches a scan flop to
# the scan_out port of the same bit
set chains 0
set chained 0
set broken {}
set handed {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\\?\[(\d+)\\?\]$} [$bterm getName] -> bit]} {
    continue
  }
  lassign [trace_chain [$bterm getNet]] end length
  if {[string match scan_out* $end] && $length > 0} {
    regexp {(\d+)\\?\]$} $end -> end_bit
    if {$end_bit == $bit} {
      incr chains
      incr chained $length
    } else {
      lappend broken "scan_in\[$bit\] ends at $end"
    }
  } elseif {[string match */scan_in* $end]} {
    lappend handed $end
  } else {
    lappend broken "scan_in\[$bit\] ends at '$end' after $length flops"
  }
}
verdict [expr {$chains == $::env(SCAN_CHAIN_COUNT) && $chained == $scan_flops}] \
  "$chains chains of $::env(SCAN_CHAIN_COUNT) hold $chained of $scan_flops scan flops"
verdict [expr {[llength $broken] == 0}] "no broken chain [lrange $broken 0 4]"

# Chains of the hardened blocks: each block's scan outputs reach the top's
set block_chains 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[string match scan_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lassign [next_in_chain [$iterm getNet]] kind item
      if {$kind eq "port"} {
        incr block_chains
      }
    }
  }
}
if {$::env(BLOCK_CHAIN_COUNT) > 0} {
  verdict [expr {[llength $handed] == $::env(BLOCK_CHAIN_COUNT) && $block_chains == $::env(BLOCK_CHAIN_COUNT)}] \
    "[llength $handed] block chains in and $block_chains out of $::env(BLOCK_CHAIN_COUNT)"
}

if {$failures > 0} {
  puts "check_floorplan: $level FAILED, $failures findings"
  exit 1
}
puts "check_floorplan: $level passed"
