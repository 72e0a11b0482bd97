# Top power grid

source flow/platform.tcl
set out_dir $::env(OUT_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_db $out_dir/2_1_floorplan.odb
set block [ord::get_db_block]

# Connect supplies by pin name, the banks' included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and M5/M6 straps serve the spine and the channels; the banks' own
# obstructions keep these straps off them. M7 straps cross everything and
# land on the banks' M6 pins, and the M8/M9 mesh feeds the M7 straps from
# the supply pins on M9.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch $::env(M7_STRAP_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's V6 cuts stand 34 nm apart, and the rules want 45, so space them
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8}
# The same holds for V8 between the wide M8 and M9 straps
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Land the M7 straps on each bank's M6 supply pins
set bank_masters {}
set sram_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[string match fakeram* [$master getName]]} {
    lappend sram_masters [$master getName]
  } else {
    lappend bank_masters [$master getName]
  }
}
define_pdn_grid -name bank -macro -cells [lsort -unique $bank_masters] -orient {R0}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.08

# Reach the SRAM supply pins on M4 from the M5 straps that cross them
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -halo {1.0 1.0 1.0 1.0} \
  -orient {R0 MX MY R180}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# The platform gives M8 and M9 no resistance, which the grid check needs
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
check_power_grid -net VDD
check_power_grid -net VSS
write_db $out_dir/2_2_pdn.odb
