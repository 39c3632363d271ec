# Turmeric-IDR: the constraints of the 1 GHz grade

# Modes
# GRADE selects the grade's period and port budgets in the constraints
# (constraints/grades.sdc).
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "1ghz" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]
vars = { GRADE = "1ghz" }

# Scan ports
# The specification gives them no budget, so each gets half the period of its
# chain's clock, in both modes.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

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
input_ns = [0.0, 0.45]

[[timing.port]]
name = "c1_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "pt_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ring_in"
modes = ["scan_shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "ring_out"
modes = ["scan_shift"]
output_ns = [0.0, 8.0]

# Release 1.5: power at 1 GHz at most 36.5 mW, with each SRAM's clock gated
# by its access (release 1.4: 60.772 mW)
[[goal]]
figure = "power_mw"
max = 36.5
