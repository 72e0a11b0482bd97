# Extraction of a routed database
#
# The rounds on routed wires run it in a session of its own, because
# extraction reorders the wires that it reads and drops the router's
# patches from them.

source flow/platform.tcl

# Read the kit and the routed database
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[info exists ::env(BANK_VIEWS)] && $::env(BANK_VIEWS) ne ""} {
  read_lef $::env(BANK_VIEWS)/tsn_bank.lef
}
read_db $::env(ODB)

# Extract, and blank the write time, so that equal runs give equal files
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
exec sed -i {1,5s/^\*DATE .*/*DATE ""/} $::env(SPEF)
