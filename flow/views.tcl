# Hand-off views of one revision at one corner: its Liberty timing model, and
# at the slow corner the LEF abstract
# A session times one corner only, because with several loaded the fast
# model takes the slow corner's clock-to-output times.

source [file dirname [info script]]/corners.tcl
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set stage $::env(VIEW_STAGE)
set views_dir $::env(VIEW_DIR)
set work_dir $::env(VIEW_WORK)
file mkdir $work_dir

# Functional constraints without drivers on the ports
# A model timed with the port drivers counts the clock port's driver into
# every arc, which the block's neighbour then counts again.
set mode_sdc $::env(VIEW_SDC)
set source [open $mode_sdc]
set sdc_file $work_dir/model_$tag.sdc
set target [open $sdc_file w]
puts $target "# $mode_sdc without set_driving_cell, written by flow/views.tcl"
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target

load_corners $stage [list $corner]
read_spef $build_dir/$stage/$design.spef

write_timing_model -corner $corner -library_name ${design}_$tag $views_dir/${design}_$tag.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
