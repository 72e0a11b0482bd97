# The top's own steps in the post-route repair: its clock nets, then setup
#
# Sourced by the post-route repair with the routed level and its extraction loaded, ahead of
# the common repairs. At the top, a few nets of the tree run 100 um and more
# from their driver on the routed wires, and their far pins are up to 260 ps
# slow, where the tree's repair on estimated wires had allowed 110 (run R7).
# A larger driver does not help there, because the wire's own resistance
# sets the slew. So each clock net whose slowest pin is over the limit keeps
# its near pins, and its far pins are cut by location, at their widest gaps,
# into groups of at most 50 um across, each behind a new buffer at the
# group's centre, driven from the net; while a new buffer's input is still
# slow, a repeater goes halfway between it and the driver. A net is repaired
# when any pin is over 100 ps at SS, or a register's clock pin over 60 ps,
# since sign-off holds those to 60 ps at TT. New nets are estimated with the
# kit's clock wires (51 ohm/um), about as slow as the routed clock nets of R7
# were against the tree's estimate on M5. The far pins gain a buffer and lose
# most of their wire delay, so their arrival moves little; the hold and
# setup that follow are judged and repaired by the post-route repair on the new tree.

set repair_clock_limit [expr {110.0 - 10.0}]
set repair_clock_near 40.0
# Register clock pins are held to 60 ps at TT by sign-off; the repair reads SS,
# where a pin is slower, with the kit's pessimistic clock wires
set repair_clock_register_limit 60.0
set repair_clock_register_near 15.0
set repair_clock_group 50.0
set dbu [$block getDbUnitsPerMicron]

source flow/clock_nets.tcl

# Cut a list of {pin x y} by location until each group is at most size um
# across in both directions, at the widest gap along the longer side
proc repair_clock_groups {pins size} {
  set xs [lsort -real [lmap pin $pins {lindex $pin 1}]]
  set ys [lsort -real [lmap pin $pins {lindex $pin 2}]]
  set dx [expr {[lindex $xs end] - [lindex $xs 0]}]
  set dy [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $pins] <= 1 || ($dx <= $size && $dy <= $size)} {
    return [list $pins]
  }
  set index [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -real -index $index $pins]
  set cut 1
  set widest -1.0
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i $index] - [lindex $sorted [expr {$i - 1}] $index]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  return [concat [repair_clock_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [repair_clock_groups [lrange $sorted $cut end] $size]]
}

# A pin of the tree itself, or of a macro or bank, not a register's
proc repair_clock_tree_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isBlock] || [regexp {^(BUF|INV|ICG|CKINV)} [$master getName]]}]
}

# The slowest pin of a net, and its slowest register clock pin
proc repair_clock_worst {name} {
  set worst 0.0
  set worst_register 0.0
  set net [[ord::get_db_block] findNet $name]
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {![llength $pin]} {
      continue
    }
    set slew [expr {[get_property $pin slew_max] * 1.0}]
    set worst [expr {max($worst, $slew)}]
    if {![$iterm isOutputSignal] && ![repair_clock_tree_pin $iterm]} {
      set worst_register [expr {max($worst_register, $slew)}]
    }
  }
  return [list $worst $worst_register]
}

# Put a buffer on a net in front of the given pins, at a place in um, and
# return the buffer's name, which the resizer may have given a suffix
proc repair_clock_buffer {net_name pins cell x y} {
  incr ::repair_clock_buffers
  insert_buffer -buffer_cell $cell -net $net_name -load_pins $pins -location [list $x $y] \
    -buffer_name repair_clkbuf_$::repair_clock_buffers -net_name repair_clknet_$::repair_clock_buffers
  set pin [lindex $pins 0]
  set split [string last / $pin]
  set load [[ord::get_db_block] findInst [string range $pin 0 [expr {$split - 1}]]]
  set driver [net_driver [[$load findITerm [string range $pin [expr {$split + 1}] end]] getNet]]
  if {$driver eq "NULL"} {
    error "repair: no buffer in front of $pin after insertion"
  }
  return [[$driver getInst] getName]
}

set repair_clock_buffers 0
set repair_clock_nets_split 0
foreach net [clock_tree_nets $block [clock_source_ports]] {
  set name [$net getName]
  lassign [repair_clock_worst $name] worst worst_register
  if {$worst <= $repair_clock_limit && $worst_register <= $repair_clock_register_limit} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    puts "repair: clock net $name is [format %.1f $worst] ps slow but has no cell driving it; left as it is"
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set driver_x [expr {$driver_x / double($dbu)}]
  set driver_y [expr {$driver_y / double($dbu)}]
  set far {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set near [expr {[repair_clock_tree_pin $iterm] ? $repair_clock_near : $repair_clock_register_near}]
    if {abs($x - $driver_x) + abs($y - $driver_y) > $near} {
      lappend far [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y]
    }
  }
  if {![llength $far]} {
    puts "repair: clock net $name is [format %.1f $worst] ps slow with every pin within\
      $repair_clock_near um of its driver; left as it is"
    continue
  }
  set groups [repair_clock_groups $far $repair_clock_group]
  set repeaters 0
  foreach group $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $group {
      set sum_x [expr {$sum_x + [lindex $pin 1]}]
      set sum_y [expr {$sum_y + [lindex $pin 2]}]
    }
    set count [llength $group]
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set cell [expr {$count > 4 ? "BUFx12_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]
    set buffer [repair_clock_buffer $name [lmap pin $group {lindex $pin 0}] $cell $x $y]
    # While the new buffer's own input is slow, put a repeater halfway
    # between it and the net's driver
    for {set added 0} {$added < 3} {incr added} {
      set slew [expr {[get_property [get_pins $buffer/A] slew_max] * 1.0}]
      if {$slew <= $repair_clock_limit} {
        break
      }
      set x [expr {($x + $driver_x) / 2.0}]
      set y [expr {($y + $driver_y) / 2.0}]
      set buffer [repair_clock_buffer $name [list $buffer/A] BUFx12_ASAP7_75t_L $x $y]
      incr repeaters
    }
  }
  incr repair_clock_nets_split
  lassign [repair_clock_worst $name] now now_register
  puts "repair: clock net $name, [format %.1f $worst] ps at its slowest pin and\
    [format %.1f $worst_register] ps at its slowest register: [llength $far] far pins in\
    [llength $groups] groups behind new buffers, $repeaters repeaters, now\
    [format %.1f $now] and [format %.1f $now_register] ps"
}
puts "repair: $repair_clock_nets_split clock nets split, $repair_clock_buffers clock buffers added"

# Setup on the new tree, with the cells that the repair allows, SLVT among them.
# The common repairs of slew and hold follow.
repair_report "clock nets split,"
repair_timing -setup -repair_tns 100 -max_utilization 90
repair_report "setup repaired,"
