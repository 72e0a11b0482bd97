# Floorplan and cell targets on the routed database

source flow/platform.tcl
set level $::env(LEVEL)

# Read the layout
puts "targets: $level, [file tail $::env(ODB)]"
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {$::env(BANK_VIEWS) ne ""} {
  read_lef $::env(BANK_VIEWS)/tsn_bank.lef
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Print one figure against its limit, counting failures
proc verdict {ok name figure limit} {
  global failures
  if {$ok} {
    puts "targets: $name $figure, limit $limit, PASS"
  } else {
    puts "targets: $name $figure, limit $limit, FAIL"
    incr failures
  }
}

# Sort the instances. Fill and decap cells (LEF class CORE SPACER) and taps
# are not logic. Hold buffers carry the names that repair_timing gives them.
set logic_count 0
set logic_area 0.0
set tap_area 0.0
set macro_area 0.0
set slvt_count 0
set hold_count 0
set hold_area 0.0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq "tsn_bank"} {
      lappend banks $inst
    }
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {$type ne "CORE_SPACER"} {
    incr logic_count
    set logic_area [expr {$logic_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_count
    }
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
  }
}
puts [format "targets: %d logic cells of %.1f um2, taps %.1f um2, macros %.1f um2" \
  $logic_count $logic_area $tap_area $macro_area]

# Check utilization: logic cells, taps and macros over the core. Taps are
# counted because the floorplan check counts them against the same target
# before routing. Fill and decap take only the sites that routing left free.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($logic_area + $tap_area + $macro_area) / $core_area}]
set figure [format "%.1f%% of %.0f um2" $utilization $core_area]
if {$level eq "tsn_bank"} {
  verdict [expr {abs($utilization - 53.0) <= 3.0}] utilization $figure "53 +/- 3%"
} else {
  puts "targets: utilization $figure, no target at this level"
}

# Check the channel between each bank and its nearest neighbour to the east
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
for {set i 0} {$i < [llength $banks] - 1} {incr i} {
  set west [[lindex $banks $i] getBBox]
  set east [[lindex $banks [expr {$i + 1}]] getBBox]
  if {[$east yMin] >= [$west yMax] || [$east yMax] <= [$west yMin]} {
    continue
  }
  set channel [expr {double([$east xMin] - [$west xMax]) / $dbu}]
  set name "channel [[lindex $banks $i] getName] to [[lindex $banks [expr {$i + 1}]] getName]"
  verdict [expr {$channel <= 12.0}] $name [format "%.2f um" $channel] "12 um"
}
if {[llength $banks] == 0} {
  puts "targets: no bank instances, so no channels at this level"
}

# Check the SLVT share of logic cells
set share [expr {100.0 * $slvt_count / $logic_count}]
verdict [expr {$share <= 25.0}] "SLVT share" [format "%.1f%% (%d cells)" $share $slvt_count] "25%"

# Check the hold-buffer share of logic area
set share [expr {100.0 * $hold_area / $logic_area}]
verdict [expr {$share <= 10.0}] "hold-buffer share" \
  [format "%.1f%% (%d cells, %.1f um2)" $share $hold_count $hold_area] "10%"

# Give the verdict
if {$failures} {
  puts "targets: $level FAIL"
  exit 1
}
puts "targets: $level PASS"
