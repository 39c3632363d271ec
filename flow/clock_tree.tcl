# Clock trees for clk and ring_clk, then setup and hold repair

source [file dirname [info script]]/corners.tcl
load_corners place {slow fast} 0

set block [ord::get_db_block]
set_dont_use $dont_use_cells

# SRAM clock pins off clk
# The tree builder would give the twelve SRAMs a macro tree of their own,
# clocked well apart from the registers that feed and read them. They are
# taken off clk here and hung on the register tree once it stands.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    lappend srams $inst
  }
}

set regions [lift_regions]

# Port buffers
# Every switching port gets a buffer of its own, so no port meets logic
# directly. scan_en and the scan outputs, which an AND with scan_en holds
# low, are constant in this mode and would be passed over, so the case
# analysis is lifted while the buffers go in.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
set_case_analysis 0 [get_ports scan_en]

estimate_parasitics -placement

# Trees
# The clk pin sits on the south edge under the ACS array, west of the
# pass-through corridor, so the root stands there and the trunk reaches the
# input buffer to the west and the survivor memory and realigner to the east
# without running up the corridor. Clock cells are LVT, which the Vt limit
# does not count. The root net spans the die from the input buffer to the
# realigner (270 um of wire to seven buffers), and a BUFx16f gave 70 ps of
# slew at its far loads at the typical corner, so the root is a BUFx24.
set clock_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_cell BUFx24_ASAP7_75t_L
set clock_skew_limit 25
set clock_slew_limit 60
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells {*}[tool_options clock_tree_synthesis]
foreach clock_port {clk ring_clk} {
  foreach iterm [[[$block findBTerm $clock_port] getNet] getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    puts [format "clock_tree: %s root %s at (%.1f, %.1f) um" $clock_port [[$iterm getInst] getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}

# SRAMs on the register tree
# Each SRAM gets a buffer of its own, driven from the same net as the leaf
# buffer nearest to its clock pin, so it is clocked at a register leaf's
# latency. Leaves behind a clock gate are passed over. An SRAM clock pin
# loads 25 fF, as much as fifty register clock pins, and a copy of the leaf's
# cell gave it 84 ps of slew at the slow corner, so the buffer is a BUFx12f.
set sram_clock_cell BUFx12f_ASAP7_75t_L
proc ungated_leaf_drivers {clock_port} {
  set block [ord::get_db_block]
  set drivers {}
  set work [list [[$block findBTerm $clock_port] getNet]]
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master]} {
        continue
      }
      set output [$inst findITerm Y]
      set load_net [$output getNet]
      if {$load_net eq "NULL"} {
        continue
      }
      set registers 0
      foreach load [$load_net getITerms] {
        if {[string match SDF* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} {
          incr registers
        }
      }
      if {$registers > 0} {
        lappend drivers [list $inst $net]
      }
      lappend work $load_net
    }
  }
  return $drivers
}
set leaves [ungated_leaf_drivers clk]
puts "clock_tree: [llength $leaves] ungated leaf buffers on clk"
set hung 0
foreach sram $srams {
  set pin_box [[$sram findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign [[lindex $leaf 0] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  lassign $best leaf_buffer parent_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_cell] "sram_clock_$hung"]
  [$buffer findITerm A] connect $parent_net
  set sram_net [odb::dbNet_create $block "sram_clock_net_$hung"]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  [$sram findITerm clk] connect $sram_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "clock_tree: %s beside %s, %.1f um away" [$sram getName] \
    [$leaf_buffer getName] [expr {$best_distance / 1000.0}]]
  incr hung
}
global_connect

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# Repair at the slow and fast corners
set setup_margin 15
set hold_margin 15
repair_slew_and_load
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

restore_regions $regions
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage cts {slow fast}
save_stage cts
