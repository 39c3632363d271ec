# Detailed routing

source [file dirname [info script]]/corners.tcl
load_corners fill {slow fast}

read_guides $build_dir/grt/$design.guide
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

file mkdir $build_dir/route
detailed_route -output_drc $build_dir/route/drc.rpt -verbose 1

save_stage route
