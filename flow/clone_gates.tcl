# Clock gates cloned next to their registers
#
# Synthesis gives one clock gate to each enable, and at the top one gate can
# feed 320 registers spread over 250 um. The gated tree below it is then
# deep, so the gate must clock far ahead of the registers, and the enable
# path loses that lead at the gate's clock-gating check. Each such gate is
# split here, after placement: its registers are cut by location into groups
# of at most CLONE_GROUP, and each group gets a copy of the gate at its
# centre, with the same clock, enable and test-enable nets. Every register
# keeps the same gating function, so only the clock nets change.

# Split a list of {iterm x y} into count groups of near equal size, cutting
# the longer side of the bounding box at each step
proc split_sinks {sinks count} {
  if {$count <= 1 || [llength $sinks] <= 1} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set dx [expr {[lindex $xs end] - [lindex $xs 0]}]
  set dy [expr {[lindex $ys end] - [lindex $ys 0]}]
  set index [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set left_count [expr {$count / 2}]
  set cut [expr {int(round(double([llength $sorted]) * $left_count / $count))}]
  return [concat \
    [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $left_count] \
    [split_sinks [lrange $sorted $cut end] [expr {$count - $left_count}]]]
}

# The register clock pins behind a gate, each as {iterm x y}
proc gated_registers {gate} {
  set sinks {}
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    return {}
  }
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![regexp {^(SDF|DFF)} [$master getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  return $sinks
}

# Give each group of a gate's registers a gate of its own at the group's
# centre, on the same clock, enable and test-enable nets. The first group
# keeps the original gate. Clones are named with the tag and a number.
proc split_gate {block gate groups tag} {
  set gate_name [$gate getName]
  set gated [[$gate findITerm GCLK] getNet]
  set clock [[$gate findITerm CLK] getNet]
  set enable [[$gate findITerm ENA] getNet]
  set test [[$gate findITerm SE] getNet]
  set number 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set cx [expr {$sum_x / [llength $group]}]
    set cy [expr {$sum_y / [llength $group]}]
    if {$number == 0} {
      $gate setLocation $cx $cy
      $gate setPlacementStatus PLACED
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] ${gate_name}_$tag$number]
      $clone setLocation $cx $cy
      $clone setPlacementStatus PLACED
      set net [odb::dbNet_create $block [$gated getName]_$tag$number]
      $net setSigType CLOCK
      [$clone findITerm CLK] connect $clock
      [$clone findITerm ENA] connect $enable
      [$clone findITerm SE] connect $test
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
    }
    incr number
  }
  return [expr {$number - 1}]
}

# Clone every clock gate with more than limit registers; return the number
# of gates added
proc clone_clock_gates {block limit} {
  set added 0
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  foreach gate $gates {
    # Only register clock pins move; anything else stays on the first gate
    set sinks [gated_registers $gate]
    if {[llength $sinks] <= $limit} {
      continue
    }
    set groups [split_sinks $sinks [expr {int(ceil(double([llength $sinks]) / $limit))}]]
    incr added [split_gate $block $gate $groups clone]
    puts "clone: [$gate getName] [llength $sinks] registers in [llength $groups] groups"
  }
  return $added
}
