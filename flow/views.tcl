# Bank views for the top

source flow/platform.tcl
set out_dir $::env(OUT_DIR)
set corner $::env(CORNER)

# Load one corner only: with several, every view would get the slow
# clock-to-output
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $cell_libs($corner) $macro_libs] {
  read_liberty $lib
}
read_db $out_dir/$::env(STAGE).odb

# Leave out the clock driver, which write_timing_model would count into
# every arc
set ::env(CLOCK_DRIVER) 0
set ::env(MODE) func
set MODE func
read_sdc constraints/tsn_bank.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Write the timing model, and the abstract once from the slow session
write_timing_model -library_name tsn_bank_$corner $out_dir/tsn_bank_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/tsn_bank.lef
}
