# Turmeric-IDR layout settings, by stage

set design turmeric_idr
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth/$design.v"}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]

# Speed grade of the constraints
# The layout closes the 1 GHz grade, whose port budgets are all tighter than
# the 900 MHz grade's and whose hold constraints are the same, so one
# database serves both grades.
if {![info exists ::env(GRADE)]} {
  set ::env(GRADE) 1ghz
}
set thread_count 8

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [list $platform_dir/lef/fakeram7_256x32.lef $platform_dir/lef/fakeram7_256x256.lef]
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs $platform_dir/lib/NLDM/fakeram7_256x32.lib $platform_dir/lib/NLDM/fakeram7_256x256.lib
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R
set tie_low_cell TIELOx1_ASAP7_75t_R

# Floorplan
# The outline is fixed at RTL freeze. Core sides are whole sites and rows.
# The die margin, the stacks' offset from the core's south edge and the SRAM
# pitches are whole M4 tracks (0.048 um), so every SRAM pin lands on a track.
# The SRAMs of a column stand two tracks apart, because their M4 obstructions
# count as wide metal, which needs 0.072 um. The east strip keeps rows east
# of the survivor memory wide enough for taps.
set core_width 228.420
set core_height 170.100
set die_margin 2.16
set aspect_range {1.293 1.373}
set target_utilization 0.50
set stack_offset 1.008
set input_sram fakeram7_256x32
set survivor_sram fakeram7_256x256
set input_pitch 42.096
set survivor_pitch 84.096
set input_channel 27.6
set survivor_channel 22.0
set macro_halo 1.08
set corridor_width 18.0
set east_strip 14.0
set pass_band 30.0
set pass_region_height 10.8

# Signal layers
# M1 is left to the cell pins, and M8 and M9 to the power mesh.
set signal_layers M2-M7

# Power grid
# Most of the static drop builds up along the M2 rails and in the via stacks
# that lift them, so the M7 risers stand every 6.25 um. M8 and M9 carry no
# signals and take straps of the widest size that M8 allows.
set rail_width 0.018
set riser_width 0.288
set riser_pitch 6.25
set mesh_width 2.0
set mesh_pitch 8.0
set mesh_offset 2.0
set bump_pitch 50.0
set sram_strap_width 0.216
set sram_strap_pitch 2.4
set sram_grid_halo 0.54

# Taps
set tap_distance 25

# Placement
# Repair keeps to the cells that synthesis may use and their scan twins, and
# SLVT goes only to named instances (flow/vt_swap.tcl) and, as a class of its
# own, to the clock tree (flow/clock_tree.tcl). A density of 0.62
# keeps the ACS slices and the BMU window compact while leaving over a third
# of their area to the repair buffers and the clock tree that follow.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* ICG* *_ASAP7_75t_SL}
set place_density 0.62

# Clock tree
# The clock tree's buffers are SLVT, a threshold class of their own beside the
# named data-path instances (flow/vt_swap.tcl).
set clock_vt SL

# Between the BMU and ACS taps runs the 1 GHz setup wall both ways, so the
# ACS tap keeps the 3.9 ps after the BMU tap that release 1.3's routed layout
# had (acs_routed_skew, ps), at the tree and the global-route stages. Useful
# skew of 20 ps there lost 111 ps on a BMU normal metric into the ACS at the
# tree stage, because the column also holds BMU registers, which then
# launched later into ACS registers of the next column (runs/release_1_3.rst).
set acs_routed_skew 3.9

# Early branch of pass-through stage one
# The 289 registers of pass-through stage one (u_pass_north) hang on a tap
# that the balance schedules pass_clock_offset (ps, slow corner, routed means
# as the taps' corrections predict them) ahead of the latest column tap
# (flow/clock_tree.tcl, flow/global_route.tcl). The offset comes
# from their input paths' hold need at the fast corner and stays inside the
# sign-off command's window for registers on port paths (doc/plan.rst,
# "Early branch of pass-through stage one"). The branch's pads are RVT,
# pass_vt: an RVT buffer loses more speed from the fast to the slow corner
# than an SLVT one, so the branch leads by more at the fast corner, where its
# inputs' hold is judged, for the same lead at the slow corner, where the
# window binds.
set pass_bits 289
set pass_clock_offset 36.0
set pass_vt R

# Scan
set scan_chains 16
set ring_chain 15

# Scan order after the tree
# A link into a leaf that arrives up to scan_leaf_tolerance (ps) later than
# its own still holds about 25 ps bare at the fast corner. Links between
# leaves stay within scan_link_reach (um) where they can, because each one
# loads its flop's functional output.
set scan_leaf_tolerance 10.0
set scan_link_reach 20.0

# Spares
# A lattice pitch of 20 um leaves 5 um of the 25 um reach to legalization.
# The spares are sized for the final instance count, which the tree and the
# repairs raise well above the placed count.
set spare_pitch 20.0
set spare_share 0.02
set final_instances 45600
