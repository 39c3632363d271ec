# Detailed placement and placed timing

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/vt_swap.tcl
load_stage scan_stitch

set_dont_use $dont_use_cells
estimate_parasitics -placement

# Slew, load and fanout repair
# scan_en is held at 0 by case analysis in this mode, so -case_ports is needed
# for its buffer tree.
repair_design -case_ports
join_regions

# Threshold voltage
swap_named_slvt flow/slvt_instances.txt
swap_failing_paths place $setup_margin
report_vt_share

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage place
write_verilog $build_dir/place/$design.v

# Placed timing at the slow corner
estimate_parasitics -placement
set reports $build_dir/place
report_worst_slack -max
report_tns
report_design_area
report_worst_slack -max > $reports/timing.rpt
report_tns >> $reports/timing.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 30 -endpoint_path_count 1 -format end >> $reports/timing.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 >> $reports/timing.rpt
report_design_area > $reports/area.rpt
write_setup_estimate place

# Late-change margins
# Change A lands on the read-channel input paths and change B on the status
# read. Each group needs what the ECO took from it on release 1.2's layout
# plus a guard, which the clock report checks on the final layout.
report_checks -path_delay max -from [get_ports {rc_*}] -format end >> $reports/timing.rpt
report_checks -path_delay max -from [get_cells u_ring.u_registers.status*] -format end >> $reports/timing.rpt
