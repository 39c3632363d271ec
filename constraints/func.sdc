# Turmeric-IDR functional mode, in ps and fF
# Read from the project's root, like every file that it sources.

source constraints/grades.sdc

set clk_period $core_period
source constraints/clk.sdc
set ring_clk_period 20000
source constraints/ring_clk.sdc

# Scan enable is held low in this mode, so the shift paths and the test
# enables of the clock gates are not timed here; scan_shift times them.
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc
source constraints/derates.sdc

source /opt/signoff/sdc.tcl
source constraints/read_channel.sdc
source constraints/c1.sdc
source constraints/pass_through.sdc
source constraints/ring.sdc
source constraints/scan.sdc

source constraints/crossings.sdc
