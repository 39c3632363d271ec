# Global placement

source [file dirname [info script]]/load.tcl
load_stage pdn

set_dont_use $dont_use_cells
estimate_parasitics -placement

# Timing-driven placement pulls the ACS loop and the port paths together.
global_placement -timing_driven -density $place_density -random_seed 1

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

save_stage global_place
