# Turmeric-IDR: the constraints of the 900 MHz grade

# Modes
# GRADE selects the grade's period and port budgets in the constraints
# (constraints/grades.sdc).
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "900mhz" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]
vars = { GRADE = "900mhz" }

# Scan ports
# The specification gives them no budget, so each gets half the period of its
# chain's clock, in both modes.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5555]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5555]

[[timing.port]]
name = "scan_in*"
modes = ["scan_shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["scan_shift"]
output_ns = [0.0, 5.0]

# Functional ports in scan shift keep their functional budgets
[[timing.port]]
name = "rc_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "c1_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "pt_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "ring_in"
modes = ["scan_shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "ring_out"
modes = ["scan_shift"]
output_ns = [0.0, 8.0]

# Release 1.5: power at 900 MHz at most 33.0 mW, with each SRAM's clock
# gated by its access (release 1.4: 54.923 mW)
[[goal]]
figure = "power_mw"
max = 33.0
