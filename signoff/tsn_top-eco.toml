include = ["signoff/tsn_top.limits.toml", "signoff/tsn_top.power.toml"]
design = "designs/tsn_top.json"

# The top times four banks, so every tool gets three times its usual time
patience = 3

# The production revision: the ECO on the base's routed top, on the bank's
# views in the revision. Its netlist is proved against the base's final
# netlist, which carries the scan chains.
[files]
synth = "build/tsn_top/6_final.v"
odb = "build/tsn_top_eco/6_final.odb"
gds = "build/tsn_top_eco/6_final.gds"

[frozen]
start = "build/tsn_top/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

# The revision's hold margin; the constraints' eco revision sets its 110 ps
# of maximum transition
[[timing.clock]]
name = ["core_clk", "reg_clk"]
uncertainty_ns = [0.010, 0.034]

[[mode]]
name = "func"
sdc = ["constraints/tsn_top.sdc"]
vars = { MODE = "func", REVISION = "eco" }

[[mode]]
name = "shift"
sdc = ["constraints/tsn_top.sdc"]
vars = { MODE = "shift", REVISION = "eco" }

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# Segment, release and register ports in shift, at their functional budgets
[[timing.port]]
name = ["seg_*", "rel_*"]
modes = ["shift"]
input_ns = [0.0, 0.504]
output_ns = [0.0, 0.448]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan pins in functional mode, where the chains are idle
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops are swapped in and stitched on the base's placed database, so the base's final netlist that the revision is proved against carries them"

# Register handshake between reg_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.xfer_req", "u_reg_core.xfer_ack"]
reason = "request and acknowledge of the four-phase handshake, each through a two-flop tsn_sync_bit"

[[crossing]]
scheme = "qualified"
from = ["policy_index", "policy_wdata", "policy_write", "u_reg_core.is_context", "u_reg_core.xfer_addr"]
reason = "address, direction and write data stay frozen in the register half from the request until the acknowledge, and the core reads them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.xfer_rdata"]
to = ["reg_rdata"]
reason = "read data stays frozen in the core from the acknowledge until the request falls, and reg_rdata takes it only after the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
reason = "both resets assert asynchronously and release through tsn_reset_sync in each domain"

# At most 3% of the base's standard cells move: the base's count is the
# revision's, less the cells that it added
[[goal]]
figure = "moved_cells_pct"
value = "100.0 * cells_moved / (placed_cells - cells_added + cells_removed)"
max = 3.0

# The flow bank in the revision, judged by its own revision's run
[[macro]]
name = "tsn_bank"
lef = "build/tsn_bank_eco/views/tsn_bank.lef"
gds = "build/tsn_bank_eco/6_final.gds"
lib = { slow = "build/tsn_bank_eco/views/tsn_bank_slow.lib", typical = "build/tsn_bank_eco/views/tsn_bank_typical.lib", fast = "build/tsn_bank_eco/views/tsn_bank_fast.lib" }
report = "build/signoff/tsn_bank-eco/report.json"
