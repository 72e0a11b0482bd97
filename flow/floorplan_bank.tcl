# Bank floorplan

source flow/platform.tcl
set out_dir $::env(OUT_DIR)
set macro_halo $::env(MACRO_HALO)
set pin_channel $::env(PIN_CHANNEL)

# Read the kit and the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $cell_libs(slow) $macro_libs] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design tsn_bank
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Swap in the scan flops first, so that the outline counts their area
source flow/scan.tcl
swap_scan_flops $block

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Take the core's width and rows from the settings. The outline is sized for
# 53% on the routed bank: the tree, the repairs and the hold buffers add about
# five points to the scan netlist's cells, so sizing from the netlist left
# 58%. The width is a multiple of 0.576 um, a common multiple of the M3 to M7
# track pitches.
set row_height 0.27
set width_step 0.576
set core_width $::env(CORE_WIDTH)
set core_height [expr {$::env(CORE_ROWS) * $row_height}]
if {abs($core_width / $width_step - round($core_width / $width_step)) > 1e-6} {
  error "floorplan: core width $core_width um is not a multiple of $width_step um"
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts "floorplan: cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"
puts "floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um,\
  [format %.1f [expr {100 * $utilization}]]% of it taken by the scan netlist"

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Keep the bank's wires below M7, which belongs to the top
set_routing_layers -signal M2-M6 -clock M4-M6

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]

# Sort the macros by role. The context table has its own master. Of the
# 256x128 macros, the two that share the context table's row address are the
# interval table; the other two hold the payload buffer.
set context {}
set wide {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set context $inst
  } else {
    lappend wide $inst
  }
}
if {$context eq "" || [llength $wide] != 4} {
  error "floorplan: expected one fakeram_256x64 and four fakeram_256x128, found [llength $macros] macros"
}
set row_net [[$context findITerm {addr_in[0]}] getNet]
set interval {}
set payload {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $wide] {
  if {[[$inst findITerm {addr_in[0]}] getNet] eq $row_net} {
    lappend interval $inst
  } else {
    lappend payload $inst
  }
}
if {[llength $interval] != 2 || [llength $payload] != 2} {
  error "floorplan: no two 256x128 macros share the context table's row address"
}

# Record each macro's role for the later stages
odb::dbStringProperty_create $context tsn_role context
foreach inst $interval {
  odb::dbStringProperty_create $inst tsn_role interval
}
foreach inst $payload {
  odb::dbStringProperty_create $inst tsn_role payload
}

# Place the macros along the south edge, west to east: the interval pair with
# its pin edges facing one channel, the context table back to back with it and
# its pins facing east, then the payload pair around its own channel. Pins are
# on the left edge in R0, so MY turns them east.
set x $core_lx
set placement [list \
  [lindex $interval 0] MY $pin_channel \
  [lindex $interval 1] R0 0 \
  $context MY $pin_channel \
  [lindex $payload 0] MY $pin_channel \
  [lindex $payload 1] R0 0]
foreach {inst orient gap} $placement {
  place_macro -macro_name [$inst getName] -location [list $x $core_ly] -orientation $orient
  set box [$inst getBBox]
  puts "floorplan: [$inst getName] ([[$inst getMaster] getName]) $orient\
    at [format %.3f [expr {[$box xMin] / double($dbu)}]] [format %.3f [expr {[$box yMin] / double($dbu)}]]"
  set x [expr {[$box xMax] / double($dbu) + $gap}]
  $inst setPlacementStatus FIRM
}
if {$x > $core_ux} {
  error "floorplan: the macro row needs [format %.1f $x] um, the core ends at [format %.1f $core_ux]"
}

# The payload channel divides the port edge: the input side lies to its west,
# the output side to its east
set payload_box [[lindex $payload 0] getBBox]
set split [expr {([$payload_box xMax] / double($dbu)) + $pin_channel / 2.0}]

# Cut rows out of the keep-outs, then add taps and end caps
tapcell \
  -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo


# Order the ports of each side of the split, each bus in ascending bits
source flow/pins.tcl
set pin_layers {M5 0.048 0.012 0.024 M3 0.036 0.009 0.018}

set west [ordered_ports $block {core_rst_n rb_* scan_* in_desc* in_valid in_ready in_kind* in_policy* in_last in_data*}]
set east [ordered_ports $block {out_data* out_last out_valid out_ready out_dvalid out_dready out_desc*}]
set all_signal 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr all_signal
  }
}
if {[llength $west] + [llength $east] + 1 != $all_signal} {
  error "floorplan: [expr {$all_signal - 1 - [llength $west] - [llength $east]}] ports belong to no group"
}
set edge_y [expr {$die_height - 0.108}]
set west_step [spread_ports $west $pin_layers [expr {$core_lx + 1.0}] [expr {$split - 1.0}] $edge_y]
set east_step [spread_ports $east $pin_layers [expr {$split + 1.0}] [expr {$core_ux - 1.0}] $edge_y]

# Put the clock pin between the two sides, over the middle of the register
# band, with a micron clear on each side. A corner pin cost the tree about
# 125 um of wire ahead of its first branch.
set clock_x [expr {round(($split - 0.012) / 0.048) * 0.048 + 0.012}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x $edge_y] \
  -pin_size [list 0.024 0.216] -force_to_die_boundary
puts "floorplan: core_clk at [format %.3f $clock_x] um"
puts "floorplan: [llength $west] ports west of [format %.2f $split] um at [format %.3f $west_step] um,\
  [llength $east] east at [format %.3f $east_step] um"

report_design_area
write_db $out_dir/2_1_floorplan.odb
