# Flat session of the top with its banks

source flow/platform.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set start [clock seconds]

# Report the inputs, and stop where one is missing
foreach name {BANK_NETLIST TOP_NETLIST BANK_SPEF} {
  if {![file exists $::env($name)]} {
    puts "flat: $name $::env($name) is missing"
    puts "FAIL"
    exit 1
  }
}
set top_spef ""
if {[info exists ::env(TOP_SPEF)]} {
  set top_spef $::env(TOP_SPEF)
}
if {$top_spef ne "" && ![file exists $top_spef]} {
  puts "flat: TOP_SPEF $top_spef is missing"
  puts "FAIL"
  exit 1
}
puts "flat: $mode $corner, bank $::env(BANK_NETLIST), top $::env(TOP_NETLIST)"

# Read the corner's cells and the macros' typical view
foreach lib [concat $cell_libs($corner) $macro_libs] {
  read_liberty $lib
}

# Link the top with the bank as a module, not as its timing model
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design tsn_top
puts "flat: linked after [expr {[clock seconds] - $start}] s"

# Read the constraints with the tree built
set ::env(MODE) $mode
set MODE $mode
set ::clock_tree_built 1
read_sdc constraints/tsn_top.sdc
set_propagated_clock [all_clocks]
puts "flat: constraints read after [expr {[clock seconds] - $start}] s"

# Read the parasitics after the constraints, because a port load set after
# read_spef is timed without it
if {$top_spef ne ""} {
  read_spef $top_spef
  puts "flat: top parasitics from $top_spef"
} else {
  puts "flat: top without parasitics, its wires count as zero"
}
foreach bank $banks {
  read_spef -path $bank $::env(BANK_SPEF)
}
puts "flat: bank parasitics from $::env(BANK_SPEF) on [llength $banks] banks,\
  [expr {[clock seconds] - $start}] s"
report_parasitic_annotation
