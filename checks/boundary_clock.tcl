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

# Return the clock pins of the registers among a list of timing end or start points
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

set pair_file [open $report_dir/pairs.txt w]
puts $pair_file "# bank direction port difference_ps launch_clock_pin capture_clock_pin"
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

  # Pair each register on one side of a port with the registers it feeds on the other
  foreach direction {input output} {
    set worst ""
    set worst_text ""
    set pairs 0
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
          set difference [expr {$capture_time - $launch_time}]
          puts $pair_file [format "%s %s %s %.1f %s %s" $bank $direction [get_full_name $port] $difference \
            [get_full_name $launch] [get_full_name $capture]]
          incr pairs
          if {$worst eq "" || abs($difference) > abs($worst)} {
            set worst $difference
            set worst_text "[get_full_name $launch] -> [get_full_name $capture]"
          }
        }
      }
    }
    incr total_pairs $pairs
    if {$pairs == 0} {
      puts "boundary: $corner $bank has no register pair across its $direction ports"
      set failed 1
      continue
    }
    set verdict ""
    if {$judged} {
      set verdict [expr {abs($worst) > $limit ? " over the limit of $limit ps" : " within $limit ps"}]
      if {abs($worst) > $limit} {
        set failed 1
      }
    }
    puts [format "boundary: %s %s %s ports, %d pairs, worst capture minus launch %+.1f ps%s, %s" \
      $corner $bank $direction $pairs $worst $verdict $worst_text]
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
