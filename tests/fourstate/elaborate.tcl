# Elaborate the RTL for Icarus

yosys -import

# Read the cell and macro models as black boxes
foreach model $::env(CELL_MODELS) {
  read_verilog -lib $model
}

# Elaborate with Yosys, because Icarus rejects two constructs of the release scheduler: an
# assignment pattern with member names for a packed struct, and a variable index into a
# packed-array member of a struct. No pass here may replace an X, which the simulation looks for.
read_slang --ignore-assertions --top $::env(TOP) {*}$::env(RTL_FILES)
hierarchy -check -top $::env(TOP)
yosys proc
bwmuxmap
opt_clean
write_verilog -noattr $::env(OUT_FILE)
