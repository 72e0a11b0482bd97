# Flat timing across the bank boundary

source checks/flat_load.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set failed 0

# Report setup and hold over the whole design
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set worst [sta::time_sta_ui $worst]
  set total [sta::time_sta_ui $total]
  puts [format "flat: %s %s %s WNS %.1f ps TNS %.1f ps" $mode $corner $check $worst $total]
  report_checks -path_delay $side -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
    -digits 1 > $report_dir/$check.rpt
  if {$worst < 0} {
    set failed 1
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    puts "flat: worst $check path [get_full_name [get_property $path startpoint]] ->\
      [get_full_name [get_property $path endpoint]]"
  }
}

# Time every path across a bank port at the fast corner with 10 ps of hold
# uncertainty, because neither level alone sees the clock balance there
if {$mode eq "func" && $corner eq "fast"} {
  set_clock_uncertainty -hold 10 [get_clocks core_clk]
  set all_ports {}
  foreach bank $banks {
    set ports [get_pins [list $bank/in_* $bank/out_* $bank/rb_*]]
    set path [lindex [find_timing_paths -through $ports -path_delay min -group_path_count 1 \
      -sort_by_slack] 0]
    if {$path eq ""} {
      puts "flat: no timed path through the ports of $bank"
      set failed 1
      continue
    }
    set slack [get_property $path slack]
    puts [format "flat: %s ports, worst hold %.1f ps with 10 ps uncertainty, %s -> %s" $bank $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
      set failed 1
    }
    set all_ports [concat $all_ports $ports]
  }
  report_checks -through $all_ports -path_delay min -group_path_count 40 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $report_dir/bank_ports_hold.rpt
}

puts "flat: $mode $corner took [expr {[clock seconds] - $start}] s"
if {$failed} {
  puts "FAIL"
  exit 1
}
puts "PASS"
