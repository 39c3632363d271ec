# On-chip variation

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM views
# The fakeram Liberty has a typical corner only, so its delays are widened by
# 10% at every corner and its setup and hold checks grow by 10% as well
# (SRAM hold then counts as about 55 ps instead of 50).
set srams [get_lib_cells {*/fakeram7_256x32 */fakeram7_256x256}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams
set_timing_derate -early -cell_check 1.10 $srams
set_timing_derate -late -cell_check 1.10 $srams
