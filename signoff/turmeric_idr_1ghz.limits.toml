# Turmeric-IDR sign-off limits for the 1 GHz speed grade. The layout and the
# requirements are the 900 MHz grade's; the core clock is 1.0 ns, the port
# budgets keep the requirements' shares of the period, and the SRAM power
# estimates scale with the clock.

kind = "block"
kit = "asap7"

# Twice the corrected planned size, as for the 900 MHz grade
cells = 70000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power estimates for the drop analysis, 2.0 and 0.5 mW at 900 MHz
# scaled to 1 GHz
[power]
macro_mw.fakeram7_256x256 = 2.22
macro_mw.fakeram7_256x32 = 0.56

# Core clock, 1 GHz; the uncertainty is the same absolute allowance
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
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

# Read channel, west edge: 45% of the period
[[timing.port]]
name = "rc_*"
modes = ["func"]
input_ns = [0.0, 0.45]

# C1 decoder, east edge: 40% of the period
[[timing.port]]
name = "c1_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Buffer manager pass-through, north in and south out: 55% and 50%
[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.5]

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

# The 900 MHz grade's outline
[[goal]]
figure = "die_area_um2"
min = 40450
max = 40700
