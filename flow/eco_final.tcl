# Revision A1: the layout files of a1/final from the spliced layout
# flow/eco_splice.py wrote a1/eco/spliced.def: A0's layout with the ECO's
# edits, its nets routed and every other net as in A0. This session writes
# the database, DEF, netlist, constraints and SPEF of a1/final, with the
# timing at every corner and the margins of the changed paths.

source [file dirname [info script]]/corners.tcl
set corners {slow typical fast}
read_corner_kit $corners
read_def $build_dir/a1/eco/spliced.def

# Placement status as A0's database has it (flow/eco.tcl)
set block [ord::get_db_block]
set handle [open $build_dir/a1/eco/placement_status.txt]
set restored 0
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line name status
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_final: no instance $name"
  }
  $inst setPlacementStatus $status
  incr restored
}
close $handle
puts "a1/final: placement status of $restored instances as in A0"
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set a1_dir $build_dir/a1/final
file mkdir $a1_dir
write_db $a1_dir/$design.odb
write_def $a1_dir/$design.def
write_verilog $a1_dir/$design.v
write_sdc $a1_dir/$design.sdc

# Extracted timing at every corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $a1_dir/$design.spef
read_spef $a1_dir/$design.spef
report_stage a1/final $corners

# Margins of the changed paths
# The read channel's inputs and the status read path must keep 60 ps of
# setup slack at the slow corner.
proc path_slack {min_max corner selection} {
  set path [lindex [find_timing_paths -path_delay $min_max -corner $corner {*}$selection] 0]
  return [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
}
foreach {label selection} [list \
  "read-channel inputs" [list -from [get_ports rc_*]] \
  "dropout inputs" [list -from [get_ports rc_dropout]] \
  "EDGE event" [list -through [get_nets a1_edge_event_buffered]] \
  "EDGE flop" [list -through [get_nets a1_edge_next]] \
  "STATUS read of EDGE" [list -through [get_nets a1_edge_read_data]]] {
  puts "a1/final: $label, setup slack [path_slack max slow $selection] ps at the slow corner,\
    hold slack [path_slack min fast $selection] ps at the fast corner"
}

# Slew at the slow corner
# The worst slew on a pin of a net that the ECO touched, and every pin of the
# block over the limit
set touched {}
set handle [open $build_dir/a1/eco/touched_nets.txt]
foreach name [split [string trim [read $handle]] "\n"] {
  lappend touched $name
}
close $handle
set worst_slew 0
set worst_pin ""
foreach name $touched {
  foreach pin [get_pins -of_objects [get_nets $name]] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts [format "a1/final: worst slew on the touched nets %.1f ps at %s, slow corner" $worst_slew $worst_pin]
set over [sta::max_slew_violation_count]
puts "a1/final: $over pins over the slew limit at the slow corner"
