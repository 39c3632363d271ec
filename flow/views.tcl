# Hand-off views: LEF abstract and a Liberty timing model of one corner
# A session times one corner only, because with several loaded the fast
# model takes the slow corner's clock-to-output times.

source [file dirname [info script]]/corners.tcl
set corner $::env(VIEW_CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

# Constraints without drivers on the ports
# A model timed with the port drivers counts the clock port's driver into
# every arc, which the block's neighbour then counts again.
set final_sdc $build_dir/final/$design.sdc
set source [open $final_sdc]
set target [open $views_dir/$design.sdc w]
puts $target "# $final_sdc without set_driving_cell, written by flow/views.tcl"
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target
set sdc_file $views_dir/$design.sdc

load_corners final [list $corner]
read_spef $build_dir/final/$design.spef

set tag [dict get {slow SS typical TT fast FF} $corner]
write_timing_model -corner $corner -library_name ${design}_$tag $views_dir/${design}_$tag.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
