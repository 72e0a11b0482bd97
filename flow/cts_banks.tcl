# Bank clock pins at the top

# The bank's port registers clock later than its clock pin by the bank's own
# insertion delay, published with its views. Each bank pin is hung early by
# that delay, so that the spine registers and the bank port registers that
# they feed clock together at the fast corner.
proc read_bank_insertion {corner} {
  set file [open $::env(BANK_VIEWS)/tsn_bank_insertion_$corner.txt]
  set value [string trim [read $file]]
  close $file
  return $value
}
set bank_insertion_fast [read_bank_insertion fast]
set bank_insertion_slow [read_bank_insertion slow]
puts "cts: bank insertion delay $bank_insertion_slow ps slow, $bank_insertion_fast ps fast"

proc corner_arrival {pin corner} {
  sta::worst_slack -max
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrival core_clk $corner]} {
    return 1e9
  }
  return [sta::time_sta_ui [dict get $arrival core_clk $corner]]
}

proc add_bank_buffer {block net x y master} {
  set name clkbuf_bank_[incr ::bank_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block clknet_bank_$::bank_buffers]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  return $branch
}
set bank_buffers 0

# Run a buffered branch from the clock port to each bank pin, one repeater
# about every 70 um, first down the channel under the port to just above the
# banks and then along their edge, which keeps it clear of the spine macros
set port_net [$block findNet core_clk]
set port [$block findBTerm core_clk]
lassign [$port getFirstPinLocation] found port_x port_y
set step [expr {70 * $dbu}]
set bank_branches {}
foreach {iterm root} $bank_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set edge_y [expr {$y + 5 * $dbu}]
  set vertical [expr {$port_y - $edge_y}]
  set horizontal [expr {abs($x - $port_x)}]
  set distance [expr {$vertical + $horizontal}]
  set count [expr {max(1, int(ceil(double($distance) / $step)))}]
  set net $port_net
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {double($index) * $distance / $count}]
    if {$along <= $vertical} {
      set bx $port_x
      set by [expr {$port_y - $along}]
    } else {
      set bx [expr {$port_x + ($x > $port_x ? 1 : -1) * ($along - $vertical)}]
      set by $edge_y
    }
    set net [add_bank_buffer $block $net $bx [expr {min($by, $port_y - 2 * $dbu)}] BUFx12_ASAP7_75t_L]
  }
  $iterm connect $net
  lappend bank_branches $iterm $net
}
estimate_parasitics -placement

# Find how late the register tree must start for the banks to reach their
# targets, and delay its root by a chain of buffers at the port
proc bank_lateness {} {
  set target [expr {[mean_clock_arrival core_clk fast] - $::bank_insertion_fast}]
  set worst -1e9
  foreach {iterm net} $::bank_branches {
    set pin [get_pins [[$iterm getInst] getName]/core_clk]
    set worst [expr {max($worst, [corner_arrival $pin fast] - $target)}]
  }
  return $worst
}
set lateness [bank_lateness]
puts "cts: bank pins [format %.1f $lateness] ps late at the fast corner before the root delay"
set root_loads {}
foreach iterm [$port_net getITerms] {
  if {[string match clkbuf_bank_* [[$iterm getInst] getName]]} {
    continue
  }
  lappend root_loads $iterm
}
set root_net $port_net
set delay_buffers 0
while {$lateness > -5.0 && $delay_buffers < 24} {
  set chain_net [add_bank_buffer $block $root_net $port_x [expr {$port_y - (4 + 2 * $delay_buffers) * $dbu}] BUFx4_ASAP7_75t_L]
  foreach iterm $root_loads {
    $iterm disconnect
    $iterm connect $chain_net
  }
  set root_net $chain_net
  incr delay_buffers
  estimate_parasitics -placement
  set lateness [bank_lateness]
}
puts "cts: $delay_buffers buffers ahead of the register tree, bank pins [format %.1f $lateness] ps late"

# Add buffers next to each bank pin until it is close to its target
set target_fast [expr {[mean_clock_arrival core_clk fast] - $bank_insertion_fast}]
foreach {iterm net} $bank_branches {
  set bank [[$iterm getInst] getName]
  set pin [get_pins $bank/core_clk]
  lassign [$iterm getAvgXY] found x y
  set added 0
  set arrival [corner_arrival $pin fast]
  while {$arrival < $target_fast - 6.0 && $added < 12} {
    $iterm disconnect
    set net [add_bank_buffer $block $net $x [expr {$y + 2 * $dbu}] BUFx4_ASAP7_75t_L]
    $iterm connect $net
    incr added
    estimate_parasitics -placement
    set arrival [corner_arrival $pin fast]
  }
  puts "cts: $bank/core_clk [format %.1f $arrival] ps fast against [format %.1f $target_fast],\
    $added buffers added"
}
