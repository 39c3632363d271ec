# Turmeric-IDR sign-off limits, from the requirements

kind = "block"
kit = "asap7"

# About 48,000 instances were planned. Trial synthesis at the largest drift
# window corrected the planned size to about 35,000; this ceiling is twice that.
cells = 70000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power estimates for the drop analysis
[power]
macro_mw.fakeram7_256x256 = 2.0
macro_mw.fakeram7_256x32 = 0.5

# Core clock, 900 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# Register ring clock, 50 MHz, asynchronous to the core
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.033]

# Scan shift, 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Read channel, west edge
[[timing.port]]
name = "rc_*"
modes = ["func"]
input_ns = [0.0, 0.5]

# C1 decoder, east edge
[[timing.port]]
name = "c1_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Buffer manager pass-through, north in and south out
[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.555]

# Register ring, on ring_clk
[[timing.port]]
name = "ring_in"
modes = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "ring_out"
modes = ["func"]
output_ns = [0.0, 8.0]

# One trellis step per cycle, from the workload run's FIGURE steps_per_kcycle
[[goal]]
figure = "bench_steps_per_kcycle"
min = 990

# Outline fixed at RTL freeze: 50% starting utilization of the frozen netlist
# gives a die of 40,577.5 um2, and a 4:3 outline of the same core area rounds
# to within 0.3% of it
[[goal]]
figure = "die_area_um2"
min = 40450
max = 40700
