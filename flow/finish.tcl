# Fill, final database and GDS

source flow/platform.tcl
set out_dir $::env(OUT_DIR)
set level $::env(LEVEL)
set report_dir $out_dir/reports
file mkdir $report_dir

# Read the routed level
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set block_gds {}
if {[info exists ::env(BANK_VIEWS)] && $::env(BANK_VIEWS) ne ""} {
  read_lef $::env(BANK_VIEWS)/tsn_bank.lef
  set block_gds $::env(BANK_GDS)
}
# The routed database, from the stage that ROUTED_STAGE names
read_db $out_dir/$::env(ROUTED_STAGE).odb
set block [ord::get_db_block]

# Fill every free site in the implant of its neighbours, then tie the new
# cells to the supplies
set fillers {}
foreach vt {L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Count the empty sites left
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
puts "finish: rows [format %.1f [expr {100.0 * $cell_area / $row_area}]]% covered by cells"

write_db $out_dir/6_final.odb

# Write a DEF for the stream, and the netlist without physical cells
write_def $out_dir/6_final.def
set physical {}
foreach master [concat $fillers TAPCELL_ASAP7_75t_L] {
  if {[[ord::get_db] findMaster $master] ne "NULL"} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $out_dir/6_final.v

# Extract the final wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
# Blank the write time, so that equal runs give equal files
exec sed -i {1,5s/^\*DATE .*/*DATE ""/} $out_dir/6_final.spef

# Stream the DEF with the platform's layer map, and put the kit's cell layouts in.
# The fakeram macros have no layout in the kit, so they stay empty cells. A
# hardened block comes from its own GDS, less the cells that the top already
# has, whose shapes would otherwise be drawn twice.
set gds_files [glob $platform_dir/gds/asap7sc7p5t_28_{L,SL}_220121a.gds]
set stream {
import sys
import klayout.db as db

tech_file, def_file, top_name, out_file = sys.argv[1:5]
lef_files = sys.argv[5].split()
gds_files = sys.argv[6].split()
block_files = sys.argv[7].split() if len(sys.argv) > 7 else []

tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files:
    layout.read(gds)
for gds in block_files:
    block = db.Layout()
    block.read(gds)
    for cell in block.each_cell():
        if layout.has_cell(cell.name) and not layout.cell(cell.name).is_empty():
            cell.clear()
    merged = out_file + ".block.gds"
    block.write(merged)
    layout.read(merged)

final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top_name)
final_top.copy_tree(top)

errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        print("stream: cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print("stream: orphan cell %s" % cell.name)
        errors += 1
# Write no time stamps, so that equal runs give equal files
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
final.write(out_file, save_options)
print("stream: %d cells written to %s, %d errors" % (final.cells(), out_file, errors))
sys.exit(1 if errors else 0)
}
set lefs [concat $tech_lef $cell_lefs $macro_lefs]
puts [exec $::env(PYTHON_EXE) - $platform_dir/KLayout/asap7.lyt $out_dir/6_final.def $level \
  $out_dir/6_final.gds $lefs $gds_files $block_gds << $stream 2>@1]
