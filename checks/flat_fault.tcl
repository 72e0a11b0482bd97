# Top netlist with one late spine register or clock gate

source flow/platform.tcl
foreach lib [concat $cell_libs(fast) $macro_libs] {
  read_liberty $lib
}
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design tsn_top

# Find the first top register, or clock gate, that captures the valid of
# bank 0's beat channel
set kind $::env(FAULT_KIND)
set pattern [expr {$kind eq "gate" ? "*/ENA" : "*/D"}]
set target ""
foreach point [get_fanout -from [get_pins u_bank0/out_valid] -flat -endpoints_only] {
  if {[string match $pattern [get_full_name $point]]} {
    set target [get_cells -of_objects $point]
    break
  }
}
if {$target eq ""} {
  puts "flat-fault: no $kind behind u_bank0/out_valid"
  exit 1
}
set clock_pin [get_pins -of_objects $target -filter "is_clock==1"]
set clock_net [get_nets -of_objects $clock_pin]

# Move its clock pin behind a chain of buffers
set count 10
set net [get_full_name $clock_net]
for {set i 1} {$i <= $count} {incr i} {
  make_instance flat_fault_buffer$i [get_lib_cells */BUFx2_ASAP7_75t_L]
  make_net flat_fault_clock$i
  connect_pin $net flat_fault_buffer$i/A
  connect_pin flat_fault_clock$i flat_fault_buffer$i/Y
  set net flat_fault_clock$i
}
disconnect_pin [get_full_name $clock_net] $clock_pin
connect_pin $net $clock_pin

write_verilog $::env(FAULT_NETLIST)
set name [open $::env(FAULT_NETLIST).target w]
puts $name [get_full_name $target]
close $name
puts "flat-fault: [get_full_name $clock_pin] moved behind $count buffers in $::env(FAULT_NETLIST)"
