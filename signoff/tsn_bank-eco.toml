include = ["signoff/tsn_bank.limits.toml", "signoff/tsn_bank.power.toml"]
design = "designs/tsn_bank.json"

# The production revision: the ECO on the base's routed bank. Its netlist is
# proved against the base's final netlist, which carries the scan chains.
[files]
synth = "build/tsn_bank/6_final.v"
odb = "build/tsn_bank_eco/6_final.odb"
gds = "build/tsn_bank_eco/6_final.gds"

[frozen]
start = "build/tsn_bank/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

# The revision's hold margin; the constraints' eco revision sets its 110 ps
# of maximum transition
[[timing.clock]]
name = "core_clk"
uncertainty_ns = [0.010, 0.034]

[[mode]]
name = "func"
sdc = ["constraints/tsn_bank.sdc"]
vars = { MODE = "func", REVISION = "eco" }

[[mode]]
name = "shift"
sdc = ["constraints/tsn_bank.sdc"]
vars = { MODE = "shift", REVISION = "eco" }

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# Port budgets: a register and a wire on each side of the boundary, so each side gets half the period
[[timing.port]]
name = ["core_rst_n", "in_*", "out_*", "rb_*"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# Scan pins in shift
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan pins in functional mode, where the chains are idle
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops are swapped in and stitched on the base's placed database, so the base's final netlist that the revision is proved against carries them"

[[allow]]
what = "unread_input"
names = ["in_desc[52]", "in_desc[53]", "in_desc[54]", "in_desc[55]", "in_desc[56]", "in_desc[57]", "in_desc[58]", "in_desc[59]", "in_desc[60]", "in_desc[61]", "in_desc[62]", "in_desc[63]"]
reason = "the host index rides along on in_desc, but the top has already looked up its policy, which arrives on in_policy"

# At most 3% of the base's standard cells move: the base's count is the
# revision's, less the cells that it added
[[goal]]
figure = "moved_cells_pct"
value = "100.0 * cells_moved / (placed_cells - cells_added + cells_removed)"
max = 3.0

# The bank is tested where it stands, inside the top's bench, which needs the top's macros too
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]
