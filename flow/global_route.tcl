# Global routing, then repair on the routed wire estimates

source [file dirname [info script]]/corners.tcl
load_corners cts {slow fast}

set_dont_use $dont_use_cells

# Routing layers and capacity
# A quarter of M2 to M5 is held back for the detailed router's vias and pin
# access, which the gcell model does not see. M6 and M7 keep more: over the
# SRAM columns, whose obstructions reach M4, M6 is the only horizontal layer,
# and every net between the input-buffer channel and the BMU crosses the
# east input column there.
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
file mkdir $build_dir/grt
global_route -congestion_report_file $build_dir/grt/congestion.rpt -congestion_iterations 100 -verbose

estimate_parasitics -global_routing
report_stage grt {slow fast}

# Repair on the routes
global_route -start_incremental
set regions [lift_regions]
repair_slew_and_load
repair_setup_recorded grt $setup_margin
repair_hold_recorded grt $hold_margin

# Hold buffers can land on nets with several SRAM inputs (a BUFx2 drove
# 40 fF to 326 ps), so slew and load are repaired once more.
repair_slew_and_load
restore_regions $regions
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/grt/congestion_repaired.rpt

# Antennas
# The ASAP7 technology LEF states no antenna rules, so this check has nothing
# to hold the nets to; it runs to show that.
check_antennas -report_file $build_dir/grt/antenna.rpt

estimate_parasitics -global_routing
report_stage grt {slow fast}
write_hold_estimate grt fast
write_setup_estimate grt
save_stage grt
write_guides $build_dir/grt/$design.guide
