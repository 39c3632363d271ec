# Turmeric-IDR scan shift mode, in ps and fF
# Read from the project's root, like every file that it sources. The
# functional ports keep the budgets of the grade that GRADE names.

source constraints/grades.sdc

set clk_period 10000
source constraints/clk.sdc
set ring_clk_period 10000
source constraints/ring_clk.sdc

# Scan enable is held high, so every scan flop shifts from its SI pin and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source constraints/environment.sdc
source constraints/derates.sdc

source /opt/signoff/sdc.tcl
source constraints/read_channel.sdc
source constraints/c1.sdc
source constraints/pass_through.sdc
source constraints/ring.sdc
source constraints/scan.sdc

source constraints/crossings.sdc
