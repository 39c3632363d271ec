# Final database, DEF, netlist and constraints, then extracted timing

source [file dirname [info script]]/corners.tcl
set corners {slow typical fast}
load_corners route $corners

# Layout files
# The DEF is written ahead of parasitic extraction, which drops the
# router's patches.
set final_dir $build_dir/final
file mkdir $final_dir
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v
write_sdc $final_dir/$design.sdc

# Extracted timing at every corner
# The kit has one set of extraction rules, so the corners differ in their
# cell libraries alone.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef
read_spef $final_dir/$design.spef
report_stage final $corners

# Clock slew at the register clock pins
# The limit is 60 ps at the typical corner. It is set here, after the
# constraints were written, so that the timer lists the clock pins over it.
set_max_transition -clock_path 60 [all_clocks]
foreach corner $corners {
  puts "final: clock pins over 60 ps of slew at the $corner corner"
  report_check_types -max_slew -scenes $corner -violators
}
report_check_types -max_slew -scenes typical -violators > $final_dir/clock_slew.rpt
