# Flow bank partition: the specification's limits
kind = "block"
kit = "asap7"

# Planned cells: twice the first estimate of 22,000, since synthesis settings alone move the count by half
cells = 44000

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

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[limits]
# The bank's share of the 3% static drop a rail
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram_256x64 = 4.0

# Outline at 53% utilization: a die of about 174.96 x 152.55 um for the routed bank's cells, taps and macros
[[goal]]
figure = "die_area_um2"
min = 25900
max = 27500
