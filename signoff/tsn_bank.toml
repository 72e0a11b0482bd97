include = ["signoff/tsn_bank.limits.toml", "signoff/tsn_bank.power.toml"]
design = "designs/tsn_bank.json"

[files]
synth = "build/tsn_bank/1_synth.v"
odb = "build/tsn_bank/6_final.odb"
gds = "build/tsn_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsn_bank.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/tsn_bank.sdc"]
vars = { MODE = "shift" }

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
stage = "layout"
reason = "scan flops are swapped in and stitched on the placed database, and scan_out is tied low in the RTL"

[[allow]]
what = "unread_input"
names = ["in_desc[52]", "in_desc[53]", "in_desc[54]", "in_desc[55]", "in_desc[56]", "in_desc[57]", "in_desc[58]", "in_desc[59]", "in_desc[60]", "in_desc[61]", "in_desc[62]", "in_desc[63]"]
reason = "the host index rides along on in_desc, but the top has already looked up its policy, which arrives on in_policy"

# The bank is tested where it stands, inside the top's bench, which needs the top's macros too
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]
