# Netlist and estimated parasitics of a level's database

source flow/platform.tcl
foreach lib [concat $cell_libs(slow) $macro_libs] {
  read_liberty $lib
}
read_db $::env(ODB)

# Write the netlist without fill, decap and tap cells, which have no timing
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(NETLIST)
puts "flat: wrote $::env(NETLIST) from $::env(ODB)"

# Estimate the wires of a level that is only placed
if {[info exists ::env(ESTIMATE_SPEF)] && $::env(ESTIMATE_SPEF) ne ""} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
  puts "flat: wrote placement estimate $::env(ESTIMATE_SPEF)"
}
