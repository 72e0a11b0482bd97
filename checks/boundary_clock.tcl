# Clock balance across the bank boundary

source checks/flat_load.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set limit 10.0
set judged [expr {$corner eq "fast"}]
set failed 0

# Return the clock arrival at a pin, midway between its early and late values
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Return the clock pins of the registers and clock gates among a list of
# timing end or start points
proc register_clocks {points} {
  set clocks {}
  foreach point $points {
    if {[string first / [get_full_name $point]] < 0} {
      continue
    }
    set cell [get_cells -of_objects $point]
    if {[get_property $point is_clock]} {
      lappend clocks $point
    } else {
      foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
        lappend clocks $pin
      }
    }
  }
  return [lsort -unique $clocks]
}

# Return the lead of a clock gate: the mean clock arrival of the registers
# that it clocks, through the buffers below it, less the arrival at its own
# clock pin. A gate that clocks no register has no lead.
set leads [dict create]
proc gate_lead {clock_pin} {
  global leads
  set name [get_full_name $clock_pin]
  if {[dict exists $leads $name]} {
    return [dict get $leads $name]
  }
  set times {}
  set queue [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction==output"]
  while {[llength $queue]} {
    set queue [lassign $queue driver]
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver]] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend queue {*}[get_pins -of_objects $cell -filter "direction==output"]
      } elseif {[get_property $pin is_clock] && ![string match fakeram* $master]} {
        set time [arrival $pin]
        if {$time ne ""} {
          lappend times $time
        }
      }
    }
  }
  set lead ""
  if {[llength $times]} {
    set lead [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [arrival $clock_pin]}]
  }
  dict set leads $name $lead
  return $lead
}

# Judge each pair by the specification, section Budgets. A register pair may
# lie 10 ps either way. A gate's enable keeps a register's hold against its
# own clock pin, so a gate pair may be 10 ps late, and early by the gate's
# lead and 10 ps more.
proc pair_limits {kind lead} {
  if {$kind eq "gate"} {
    return [list [expr {-$lead - $::limit}] $::limit]
  }
  return [list -$::limit $::limit]
}

set pair_file [open $report_dir/pairs.txt w]
puts $pair_file "# bank direction kind port difference_ps lead_ps launch_clock_pin capture_clock_pin"
set total_pairs 0
foreach bank $banks {

  # Measure the bank insertion delay from its clock pin to its flops. The
  # timer keeps no arrival at a hierarchical pin, so the nearest load inside
  # the bank stands for it.
  set root_times {}
  foreach pin [get_fanout -from [get_pins $bank/core_clk] -flat -pin_levels 1] {
    if {[get_property $pin direction] eq "input"} {
      lappend root_times [arrival $pin]
    }
  }
  set root [tcl::mathfunc::min {*}$root_times]
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {![string match $bank/* [get_full_name $pin]]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]} {
      continue
    }
    set sum [expr {$sum + [arrival $pin]}]
    incr count
  }
  set insertion [expr {$sum / $count - $root}]
  puts [format "boundary: %s %s insertion delay %.1f ps over %d flops, clock pin at %.1f ps" \
    $corner $bank $insertion $count $root]

  # Pair each register on one side of a port with the registers and clock
  # gates that it feeds on the other, and keep the pair nearest its limits
  # for each kind
  foreach direction {input output} {
    set pairs [dict create register 0 gate 0]
    set worst [dict create]
    foreach port [get_pins [list $bank/in_* $bank/out_* $bank/rb_*]] {
      if {[get_property $port direction] ne $direction} {
        continue
      }
      set launches [register_clocks [get_fanin -to $port -flat -startpoints_only]]
      set captures [register_clocks [get_fanout -from $port -flat -endpoints_only]]
      foreach launch $launches {
        set launch_time [arrival $launch]
        if {$launch_time eq ""} {
          continue
        }
        foreach capture $captures {
          set capture_time [arrival $capture]
          if {$capture_time eq ""} {
            continue
          }
          set kind register
          set lead 0.0
          if {[string match ICG* [get_property [get_cells -of_objects $capture] ref_name]]} {
            set kind gate
            set lead [gate_lead $capture]
            if {$lead eq ""} {
              puts "boundary: $corner [get_full_name $capture] clocks no register, so it has no lead"
              set failed 1
              continue
            }
          }
          set difference [expr {$capture_time - $launch_time}]
          lassign [pair_limits $kind $lead] low high
          set margin [expr {min($difference - $low, $high - $difference)}]
          puts $pair_file [format "%s %s %s %s %.1f %s %s %s" $bank $direction $kind [get_full_name $port] \
            $difference [expr {$kind eq "gate" ? [format %.1f $lead] : "-"}] \
            [get_full_name $launch] [get_full_name $capture]]
          dict incr pairs $kind
          if {![dict exists $worst $kind] || $margin < [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $margin $difference $lead $low $high \
              "[get_full_name $launch] -> [get_full_name $capture]"]
          }
        }
      }
    }
    incr total_pairs [expr {[dict get $pairs register] + [dict get $pairs gate]}]
    if {[dict get $pairs register] + [dict get $pairs gate] == 0} {
      puts "boundary: $corner $bank has no pair across its $direction ports"
      set failed 1
      continue
    }

    # Report the worst pair of each kind, and judge it at the fast corner
    foreach kind {register gate} {
      if {![dict exists $worst $kind]} {
        puts "boundary: $corner $bank $direction ports, no $kind pair"
        continue
      }
      lassign [dict get $worst $kind] margin difference lead low high text
      set line [format "boundary: %s %s %s ports, %d %s pairs, worst capture minus launch %+.1f ps" \
        $corner $bank $direction [dict get $pairs $kind] $kind $difference]
      if {$kind eq "gate"} {
        append line [format ", at a gate %.1f ps ahead of its registers" $lead]
      }
      if {$judged} {
        append line [format ", %s its limits %+.1f and %+.1f ps" [expr {$margin < 0 ? "over" : "within"}] $low $high]
        if {$margin < 0} {
          set failed 1
        }
      }
      puts "$line, $text"
    }
  }
}
close $pair_file

puts "boundary: $corner $total_pairs pairs listed in $report_dir/pairs.txt"
puts "boundary: $corner took [expr {[clock seconds] - $start}] s"
if {$failed} {
  puts "FAIL"
  exit 1
}
puts "PASS"
