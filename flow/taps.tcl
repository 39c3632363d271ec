# Tap and end cells

source [file dirname [info script]]/load.tcl
load_stage scan_swap

# Rows are cut back by the macro halo, and row pieces that are too short for
# a tap are dropped, so no cell lands out of a tap's reach beside an SRAM.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage taps
