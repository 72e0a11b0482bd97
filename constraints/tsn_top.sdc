# Normalizer top constraints

source /opt/signoff/sdc.tcl

# Pick mode and revision
# The eco revision takes the production stepping's hold margin and slew limit
set sdc_mode func
if {[info exists ::env(MODE)]} {
  set sdc_mode $::env(MODE)
}
if {[info exists ::MODE]} {
  set sdc_mode $::MODE
}
set sdc_revision base
if {[info exists ::env(REVISION)]} {
  set sdc_revision $::env(REVISION)
}
if {[info exists ::REVISION]} {
  set sdc_revision $::REVISION
}
if {$sdc_mode ni {func shift}} {
  error "tsn_top.sdc: unknown mode $sdc_mode"
}

# Core clock
if {$sdc_mode eq "func"} {
  create_clock -name core_clk -period 1119.8 [get_ports core_clk]
} else {
  create_clock -name core_clk -period 10000 [get_ports core_clk]
}

# Register clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# Uncertainty
set_clock_uncertainty -setup 34 [get_clocks {core_clk reg_clk}]
if {$sdc_revision eq "eco"} {
  set_clock_uncertainty -hold 10 [get_clocks {core_clk reg_clk}]
} else {
  set_clock_uncertainty -hold 5 [get_clocks {core_clk reg_clk}]
}

# Scan control
if {$sdc_mode eq "shift"} {
  # Shift holds scan_en and scan_mode high, so the chains shift and every clock gate is open
  set_case_analysis 1 [get_ports {scan_en scan_mode}]
} else {
  # Functional mode holds scan_en and scan_mode low, so every flop takes its D input
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# Slew, drivers and loads
if {$sdc_revision eq "eco"} {
  set_max_transition 110 [current_design]
} else {
  set_max_transition 150 [current_design]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
# Timing views are written with CLOCK_DRIVER=0, because write_timing_model would count the clock driver into every arc
if {![info exists ::env(CLOCK_DRIVER)] || $::env(CLOCK_DRIVER)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk reg_clk}]
}
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The fakeram macros have a typical view only, so their delays take a wider derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x256}]
# A bank's timing view holds one delay an arc, its late one with the bank's own 5% derate, so its early delay is that
# times 0.95 over 1.05. With the common 0.95, hold at the top read 13.9 ps on a path where flat timing reads 0.0 (run T18).
set bank_views [get_lib_cells -quiet */tsn_bank]
if {[llength $bank_views]} {
  set_timing_derate -cell_delay -early 0.905 $bank_views
}

# Port budgets against the mean clock arrival
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# Segment and release buses
set stream_inputs [get_ports {seg_valid seg_desc* seg_data* seg_last rel_ready}]
set stream_outputs [get_ports {seg_ready rel_valid rel_desc* rel_data* rel_last}]
set_input_delay {*}$core_outside -max 504 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 448 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_outside -max 5000 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 5000 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# Scan chains
# The chains are idle in functional mode, so their pins take a nominal 100 ps outside there
if {$sdc_mode eq "shift"} {
  set scan_outside 5000
} else {
  set scan_outside 100
}
set core_scan_inputs {}
set core_scan_outputs {}
for {set bit 0} {$bit < 19} {incr bit} {
  lappend core_scan_inputs [get_ports "scan_in\[$bit\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core_outside -max $scan_outside $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_outside $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$reg_outside -max $scan_outside [get_ports {scan_in[19]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$reg_outside -max $scan_outside [get_ports {scan_out[19]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[19]}]

# Resets
# Both resets reach only the asynchronous pins of their synchronizers' first two flops, which are asserted at
# once and released on the clock, so each gets a one-period bound.
set_max_delay 1119.8 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# The reset bound has no hold side
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# Crossings between core_clk and reg_clk
# The handshake synchronizes req and ack in two flops and holds address and data stable meanwhile,
# so every path between the clocks only needs a one-core-period bound on its skew
set_max_delay 1119.8 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The bound has no hold side, because the synchronizers absorb any arrival
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Read data and the acknowledge return the same way
set_max_delay 1119.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# The return bound has no hold side either
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
