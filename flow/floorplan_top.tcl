# Top floorplan

source flow/platform.tcl
set out_dir $::env(OUT_DIR)
set macro_halo $::env(MACRO_HALO)

# Read the kit, the placed bank's abstract and the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(EXTRA_LEFS)] {
  read_lef $lef
}
foreach lib [concat $cell_libs(slow) $macro_libs $::env(EXTRA_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design tsn_top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/scan.tcl
swap_scan_flops $block

# Find the banks and the spine macros
set banks {}
set policy {}
set staging {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    tsn_bank { lappend banks $inst }
    fakeram7_256x32 { lappend policy $inst }
    fakeram7_64x256 { lappend staging $inst }
  }
}
if {[llength $banks] != 4 || [llength $policy] != 1 || [llength $staging] != 2} {
  error "floorplan: expected 4 banks, 1 policy and 2 staging macros,\
    found [llength $banks], [llength $policy] and [llength $staging]"
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set banks [lsort -command $by_name $banks]
set staging [lsort -command $by_name $staging]
set policy [lindex $policy 0]

# Size the die from the bank row and the spine above it
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
# Step the banks by a whole number of M7 strap pitches, so that the top's M7
# straps land on every bank at the same points, the points where the bank's
# own drop is computed
set strap_pitch $::env(M7_STRAP_PITCH)
set bank_pitch [expr {ceil(($bank_width + $::env(BANK_CHANNEL)) / $strap_pitch) * $strap_pitch}]
set channel [expr {$bank_pitch - $bank_width}]
set spine $::env(SPINE_HEIGHT)
set margin $::env(CORE_MARGIN)
set row_height 0.27
# place_macro snaps each bank to the pin tracks, up to 0.576 um, so allow for
# that on every bank
set core_width [expr {4 * $bank_width + 0.576 + 3 * $channel}]
set core_height [expr {ceil(($bank_height + $spine) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts "floorplan: banks [format %.3f $bank_width] x [format %.3f $bank_height] um,\
  core [format %.3f $core_width] x [format %.3f $core_height] um"

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Keep M8 and M9 for the power mesh
set_routing_layers -signal M2-M7 -clock M4-M7

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Fix a placed macro and report where it stands
proc fix_macro {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts "floorplan: [$inst getName] ([[$inst getMaster] getName]) [$inst getOrient]\
    at [format %.3f [expr {[$box xMin] / double($dbu)}]] [format %.3f [expr {[$box yMin] / double($dbu)}]]"
  $inst setPlacementStatus FIRM
}

# Place the banks in one row across the south, all in R0, ports facing the spine
set bank_x {}
set x $core_lx
foreach inst $banks {
  place_macro -macro_name [$inst getName] -location [list $x $core_ly] -orientation R0
  fix_macro $inst
  set box [$inst getBBox]
  lappend bank_x [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
  if {[llength $bank_x] > 2} {
    set step [expr {[lindex $bank_x end-1] - [lindex $bank_x end-3]}]
    if {abs($step - $bank_pitch) > 0.001} {
      error "floorplan: [$inst getName] stands [format %.3f $step] um from its neighbour, not [format %.3f $bank_pitch]"
    }
  }
  set x [expr {[lindex $bank_x end-1] + $bank_pitch}]
}
if {[lindex $bank_x end] > $core_ux + 0.001} {
  error "floorplan: the bank row ends at [lindex $bank_x end] um, past the core"
}

# Split the north edge by the banks below it: register port and scan at the
# west end up to the middle of bank 0, the segment bus from there to the east
# edge of bank 1, clocks and resets over the middle channel, the release bus
# from the west edge of bank 2 to the middle of bank 3
lassign $bank_x b0_west b0_east b1_west b1_east b2_west b2_east b3_west b3_east
set west_end [expr {($b0_west + $b0_east) / 2.0}]
set segment_end $b1_east
set release_start $b2_west
set release_end [expr {($b3_west + $b3_east) / 2.0}]

# Place the policy table at the north edge under the segment pins, west of
# their middle, with its pins facing east onto the input stage. Spine macros
# stand 0.5 um low, so that the snap to the pin tracks keeps them in the core.
set segment_middle [expr {($west_end + $segment_end) / 2.0}]
set policy_width [expr {[[$policy getMaster] getWidth] / double($dbu)}]
set policy_height [expr {[[$policy getMaster] getHeight] / double($dbu)}]
place_macro -macro_name [$policy getName] -orientation MY \
  -location [list [expr {$segment_middle - $policy_width - $::env(POLICY_GAP)}] [expr {$core_uy - $policy_height - 0.5}]]
fix_macro $policy

# Place the staging pair under the release pins, pin edges facing each other
# across the channel that holds the release registers
set release_middle [expr {($release_start + $release_end) / 2.0}]
set staging_channel $::env(STAGING_CHANNEL)
set staging_width [expr {[[[lindex $staging 0] getMaster] getWidth] / double($dbu)}]
set staging_height [expr {[[[lindex $staging 0] getMaster] getHeight] / double($dbu)}]
set staging_y [expr {$core_uy - $staging_height - 0.5}]
place_macro -macro_name [[lindex $staging 0] getName] -orientation MY \
  -location [list [expr {$release_middle - $staging_channel / 2.0 - $staging_width}] $staging_y]
place_macro -macro_name [[lindex $staging 1] getName] -orientation R0 \
  -location [list [expr {$release_middle + $staging_channel / 2.0}] $staging_y]
foreach inst $staging {
  fix_macro $inst
}

# Cut rows out of the keep-outs, then add taps and end caps
tapcell \
  -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo


# Order the ports of each group, each bus in ascending bits
source flow/pins.tcl
set pin_layers {M5 0.048 0.012 0.024 M7 0.064 0.016 0.032}

set groups [list \
  register [ordered_ports $block {reg_req reg_ack reg_write reg_addr* reg_wdata* reg_rdata* scan_en scan_mode scan_in* scan_out*}] \
    [expr {$core_lx + 1.0}] $west_end \
  segment [ordered_ports $block {seg_valid seg_ready seg_desc* seg_data* seg_last}] \
    $west_end $segment_end \
  clock [ordered_ports $block {core_clk core_rst_n reg_clk reg_rst_n}] \
    $segment_end $release_start \
  release [ordered_ports $block {rel_valid rel_ready rel_desc* rel_data* rel_last}] \
    $release_start $release_end]
set placed 0
set edge_y [expr {$die_height - 0.108}]
foreach {group names x_start x_end} $groups {
  set step [spread_ports $names $pin_layers $x_start $x_end $edge_y]
  puts "floorplan: [llength $names] $group ports from [format %.2f $x_start] to [format %.2f $x_end] um\
    at [format %.3f $step] um"
  incr placed [llength $names]
}
set all_signal 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr all_signal
  }
}
if {$placed != $all_signal} {
  error "floorplan: [expr {$all_signal - $placed}] ports belong to no group"
}

# Write the pin order for integration
set order [open $out_dir/pin_order.txt w]
foreach {group names x_start x_end} $groups {
  foreach name $names {
    set bpin [lindex [[$block findBTerm $name] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    puts $order "$name [[$box getTechLayer] getName] [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]"
  }
}
close $order

report_design_area
write_db $out_dir/2_1_floorplan.odb
