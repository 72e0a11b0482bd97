# Normalizer top level: the specification's limits
kind = "block"
kit = "asap7"

# Planned size of the top's own logic is 15,000 cells; this is the ceiling
cells = 30000

[timing]
max_slew_ns = 0.150

# Uncertainty in every mode: hold, setup
[[timing.clock]]
name = "*"
uncertainty_ns = [0.005, 0.034]

# Core clock at 893 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.1198

# Register port clock at 100 MHz
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

# Segment and release buses; each bus's return signal takes the other direction's budget
[[timing.port]]
name = ["seg_*", "rel_*"]
modes = ["func"]
input_ns = [0.0, 0.504]
output_ns = [0.0, 0.448]

# Register port
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan pins in shift
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[limits]
# The top's share of the 3% static drop a rail
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_256x32 = 4.0
macro_mw.fakeram7_64x256 = 4.0

# Throughput and latency from the workload run of the bench
[[goal]]
figure = "bench_inorder_beat_rate_pct"
min = 99.5

[[goal]]
figure = "bench_min_segment_rate_pct"
min = 99.5

[[goal]]
figure = "bench_inorder_latency_cycles"
max = 12
