# Flow bank constraints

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
  error "tsn_bank.sdc: unknown mode $sdc_mode"
}

# Core clock
if {$sdc_mode eq "func"} {
  create_clock -name core_clk -period 1119.8 [get_ports core_clk]
} else {
  create_clock -name core_clk -period 10000 [get_ports core_clk]
}
set_clock_uncertainty -setup 34 [get_clocks core_clk]
if {$sdc_revision eq "eco"} {
  set_clock_uncertainty -hold 10 [get_clocks core_clk]
} else {
  set_clock_uncertainty -hold 5 [get_clocks core_clk]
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
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports core_clk]
}
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The fakeram macros have a typical view only, so their delays take a wider derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# Port budgets against the mean clock arrival
set outside [at_mean_arrival core_clk]

# Segment input, release output and register sideband
# Both sides of the boundary hold only a register and a wire, so each side gets half the period. The
# minimum of 0 makes the bank meet hold at its ports alone, without credit for the spine register.
set bank_inputs [get_ports {core_rst_n in_valid in_kind* in_desc* in_policy* in_data* in_last out_ready out_dready rb_read rb_addr*}]
set bank_outputs [get_ports {in_ready out_valid out_data* out_last out_dvalid out_desc* rb_rvalid rb_rdata* rb_cmd_done}]
set_input_delay {*}$outside -max 560 $bank_inputs
set_input_delay {*}$outside -min 0 $bank_inputs
set_output_delay {*}$outside -max 560 $bank_outputs
set_output_delay {*}$outside -min 0 $bank_outputs

# Scan chains
# The chains are idle in functional mode, so their pins take a nominal 100 ps outside there
if {$sdc_mode eq "shift"} {
  set scan_outside 5000
} else {
  set scan_outside 100
}
set_input_delay {*}$outside -max $scan_outside [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_outside [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
