# Clock trees for clk and ring_clk, then setup and hold repair

source [file dirname [info script]]/corners.tcl
load_corners place {slow fast} 0

set block [ord::get_db_block]
set_dont_use $dont_use_cells

# SRAM clock gates off clk
# Each SRAM is clocked through a clock gate of its own, enabled by its
# access (idr_sram_256x32, idr_sram_256x256). The tree builder would give
# the twelve gates a tree of their own, clocked well apart from the registers
# that feed and read the SRAMs. The gates are taken off clk here and hung on
# SRAM branches of the trunk once the trees stand; each keeps its SRAM.
set srams {}
set sram_gates [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set gate [[[$inst findITerm clk] getNet] getFirstDriverInst]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "clock_tree: the clock pin of [$inst getName] is driven by no clock gate"
    }
    # Both of the gate's clock pins come off, or the tree builder puts a
    # buffer of its own between the gate and the SRAM.
    [$gate findITerm CLK] disconnect
    [$inst findITerm clk] disconnect
    lappend srams $inst
    dict set sram_gates [$inst getName] $gate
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

# Clock trunk
# The root stands at the clk pin on the south edge under the ACS array. Its
# net climbs to the middle of the core, where the centre buffer feeds a west
# and an east branch buffer on a spine at mid-height, and each branch feeds
# the tap buffers in the middle of its columns. The columns come from the
# SRAM stacks and the unit regions, and every clk sink moves to the tap of
# the column that it stands in. The corridor has a tap of its own, because
# its two pass-through stages hold 578 registers at the north and south edges.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

proc region_span {regions name} {
  foreach entry $regions {
    if {[lindex $entry 0] eq $name} {
      lassign [lindex $entry 2] x1 y1 x2 y2
      return [list $x1 $x2]
    }
  }
  error "clock_tree: no region $name"
}

proc sram_column_span {master orientation} {
  set x1 inf
  set x2 -inf
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [$inst getOrient] eq $orientation} {
      set box [$inst getBBox]
      set x1 [expr {min($x1, [$box xMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
    }
  }
  if {$x1 == inf} {
    error "clock_tree: no $master column in $orientation"
  }
  return [list $x1 $x2]
}

proc middle {a b} {
  return [expr {($a + $b) / 2}]
}

lassign [sram_column_span $input_sram MY] - input_west_edge
lassign [sram_column_span $input_sram R0] input_east_edge -
lassign [sram_column_span $survivor_sram MY] survivor_left survivor_west_edge
lassign [sram_column_span $survivor_sram R0] survivor_east_edge survivor_right
lassign [region_span $regions bmu] bmu_left bmu_right
lassign [region_span $regions acs] acs_left acs_right
set columns [list \
  input [$core xMin] $bmu_left [middle $input_west_edge $input_east_edge] \
  bmu $bmu_left $bmu_right [middle $bmu_left $bmu_right] \
  acs $acs_left $acs_right [middle $acs_left $acs_right] \
  corridor $acs_right $survivor_left [middle $acs_right $survivor_left] \
  survivor $survivor_left $survivor_right [middle $survivor_west_edge $survivor_east_edge] \
  east $survivor_right [$core xMax] [middle $survivor_right [$core xMax]]]
set branches {west {input bmu acs} east {corridor survivor east}}
set trunk_y [middle [$core yMin] [$core yMax]]

# Trunk cells
# The tree's buffers form a threshold class of their own, clock_vt
# (settings.tcl): SLVT shortens the insertion, and with it the on-chip
# variation that every path pays, and hurries the branches below the clock
# gates. ASAP7 wires are resistive (19 ohm/um on M5), so no trunk wire runs
# longer than trunk_segment: 200 um of root net on one BUFx24 gave 130 ps of
# slew at the branches, 100 um gives about 40 ps at the slow corner.
set clock_cells [lmap size {4 6f 8 12f} {string cat BUFx $size _ASAP7_75t_ $clock_vt}]
set clock_root_cell BUFx24_ASAP7_75t_$clock_vt
set trunk_cell BUFx16f_ASAP7_75t_$clock_vt
set tap_cell BUFx24_ASAP7_75t_$clock_vt
set trunk_segment 100.0

proc trunk_buffer {name master x y input_net} {
  global dbu row_height site_width
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  set core [$block getCoreArea]
  set pitch_y [expr {round($row_height * $dbu)}]
  set pitch_x [expr {round($site_width * $dbu)}]
  set row [expr {round(double($y - [$core yMin]) / $pitch_y)}]
  set site [expr {round(double($x - $width / 2 - [$core xMin]) / $pitch_x)}]
  $inst setLocation [expr {[$core xMin] + $pitch_x * $site}] [expr {[$core yMin] + $pitch_y * $row}]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block "${name}_net"]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  lappend ::trunk_cells $inst
  return $output_net
}

# A run from one point to another, first up or down and then across, with
# repeaters spread evenly, ending in a buffer at the far point.
proc trunk_run {name from to input_net {last_cell ""}} {
  global trunk_cell trunk_segment dbu
  lassign $from x1 y1
  lassign $to x2 y2
  set climb [expr {abs($y2 - $y1)}]
  set length [expr {$climb + abs($x2 - $x1)}]
  set pieces [expr {max(1, int(ceil($length / ($trunk_segment * $dbu))))}]
  set net $input_net
  for {set piece 1} {$piece < $pieces} {incr piece} {
    set along [expr {$piece * $length / $pieces}]
    if {$along <= $climb} {
      set point [list $x1 [expr {$y1 + ($y2 > $y1 ? 1 : -1) * $along}]]
    } else {
      set point [list [expr {$x1 + ($x2 > $x1 ? 1 : -1) * ($along - $climb)}] $y2]
    }
    set net [trunk_buffer ${name}_repeater_$piece $trunk_cell {*}$point $net]
  }
  if {$last_cell eq ""} {
    set last_cell $trunk_cell
  }
  return [trunk_buffer $name $last_cell $x2 $y2 $net]
}

set clock_net [[$block findBTerm clk] getNet]
set sinks [$clock_net getITerms]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_point [list [middle [$pin_box xMin] [$pin_box xMax]] [$core yMin]]
set centre_point [list [lindex $root_point 0] $trunk_y]
set trunk_cells {}
set root_net [trunk_buffer clock_root $clock_root_cell {*}$root_point $clock_net]
set centre_net [trunk_run clock_centre $root_point $centre_point $root_net]
set taps [dict create]
set branch_nets [dict create]
foreach {branch names} $branches {
  set tap_xs {}
  foreach {name left right tap_x} $columns {
    if {$name in $names} {
      lappend tap_xs $tap_x
    }
  }
  set branch_point [list [middle [tcl::mathfunc::min {*}$tap_xs] [tcl::mathfunc::max {*}$tap_xs]] $trunk_y]
  set branch_net [trunk_run clock_branch_$branch $centre_point $branch_point $centre_net]
  dict set branch_nets $branch [list $branch_point $branch_net]
  foreach {name left right tap_x} $columns {
    if {$name in $names} {
      dict set taps $name [trunk_run clock_tap_$name $branch_point [list $tap_x $trunk_y] $branch_net $tap_cell]
    }
  }
}

# Early branch of pass-through stage one
# The registers of u_pass_north capture the pt_* inputs, and their one
# successor is stage two at the south edge, across the block. They hang on a
# tap of their own, run from the east branch to the middle of their region at
# the north edge, which the balance below schedules pass_clock_offset ahead
# of the other taps (settings.tcl), so their input paths need less hold
# padding. No other register joins it: the read channel's port register,
# c1_ready and the output-port registers stay at the mean, and no spare flop
# hangs on it, since a later ECO could not pad a spare's paths.
set pass_x [lindex $columns [expr {[lsearch -exact $columns corridor] + 3}]]
set pass_y [expr {[$core yMax] - round($pass_region_height * $dbu / 2)}]
lassign [dict get $branch_nets east] east_point east_net
dict set taps pass [trunk_run clock_tap_pass $east_point [list $pass_x $pass_y] $east_net $tap_cell]

# Sinks to their column's tap
set moved [dict create pass 0]
foreach iterm $sinks {
  lassign [[$iterm getInst] getLocation] x y
  set target ""
  foreach {name left right tap_x} $columns {
    if {$x >= $left && $x < $right} {
      set target $name
    }
  }
  if {[string match u_pass_north.* [[$iterm getInst] getName]]} {
    set target pass
  }
  if {$target eq ""} {
    error "clock_tree: [[$iterm getInst] getName] stands in no column"
  }
  $iterm disconnect
  $iterm connect [dict get $taps $target]
  dict incr moved $target
}
foreach {name left right tap_x} $columns {
  puts [format "clock_tree: column %s %.1f to %.1f um, tap at (%.1f, %.1f) um, %d sinks" $name \
    [expr {$left / double($dbu)}] [expr {$right / double($dbu)}] [expr {$tap_x / double($dbu)}] \
    [expr {$trunk_y / double($dbu)}] [dict get $moved $name]]
}
puts [format "clock_tree: early branch of pass-through stage one, tap at (%.1f, %.1f) um, %d sinks" \
  [expr {$pass_x / double($dbu)}] [expr {$pass_y / double($dbu)}] [dict get $moved pass]]
if {[dict get $moved pass] != $pass_bits} {
  error "clock_tree: [dict get $moved pass] registers of pass-through stage one found, not $pass_bits"
}
detailed_placement
foreach inst $trunk_cells {
  lassign [$inst getLocation] x y
  puts [format "clock_tree: trunk %s %s at (%.1f, %.1f) um" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
estimate_parasitics -placement

# Clock gates
# The RTL's ICGx1 gates become ICGx3, with the same pins and function. An
# ICGx1 drove the first wire of its branch at 113 ps of slew after routing,
# and its registers came up to 30 ps after the rest of their column; with
# ICGx3 the register arrivals at the slow corner spread over 26 ps, not 47.
# The SRAMs' gates, taken off clk above, get their own cell further on.
set gate_cell ICGx3_ASAP7_75t_R
set gate_nets {}
set sram_gate_names [lmap gate [dict values $sram_gates] {$gate getName}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $sram_gate_names} {
    $inst swapMaster [[ord::get_db] findMaster $gate_cell]
    lappend gate_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

# Trees below the taps
# The tree builder balances a clock gate's branch against the rest of its
# net only if that branch stands when the net is built, so the gates' nets
# are built first. ring_clk is listed too, or it gets no tree.
# The data path's bar on SLVT is lifted for the tree builder alone.
set clock_skew_limit 25
set clock_slew_limit 60
unset_dont_use [get_lib_cells [lmap cell [concat $clock_cells $clock_root_cell] {string cat */ $cell}]]
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells -clk_nets $gate_nets \
  {*}[tool_options clock_tree_synthesis]
set tree_nets [concat [lmap net [dict values $taps] {$net getName}] ring_clk]
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells -clk_nets $tree_nets \
  {*}[tool_options clock_tree_synthesis]
set_dont_use $dont_use_cells

# The tree builder starts every listed net with a root buffer of its own,
# which stood within 16 um of the tap. It is taken out, so the tap drives
# the tree's first level itself.
dict for {name net} $taps {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    error "clock_tree: tap $name drives [llength $loads] cells after the tree, not one root buffer"
  }
  set tree_root [lindex $loads 0]
  set tree_net [[$tree_root findITerm Y] getNet]
  foreach iterm [$tree_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  odb::dbInst_destroy $tree_root
  odb::dbNet_destroy $tree_net
}

# SRAM branches
# Derated, the typical-only SRAM views ask for about 55 ps of hold at their
# inputs, whose paths keep over 360 ps of setup at the slow corner, so the
# SRAM clock pins are scheduled ahead of the registers. Each column with
# SRAMs gets SRAM branches, BUFx16f buffers driven from the trunk net that
# feeds its tap: one for the SRAMs north of the trunk and one for those south
# of it, each in the tap's column at the mean height of its SRAMs' clock
# pins. Beside the tap, the north branch of the input column gave its far
# pin 60.8 ps of slew at the typical corner (pass 6). A branch skips the tap's pads, the tap and the
# tree's levels below it, so its SRAMs are clocked ahead of the column's
# registers by what those take less the branch's own delay. The branches
# stand before the taps are balanced, so that the balance sees their load:
# hung on after it, they made the input tap 16 ps late at the slow corner
# (pass 3 of release 1.2). Hung behind the pads, the input column's SRAMs
# came only 20 to 37 ps ahead (pass 5). Hung on the tap itself, the SRAM
# buffers' wires gave the tap nets up to 73 ps of clock slew at the typical
# corner, and one branch for a column's seven SRAMs gave its far pins 65 ps.
set sram_branch_cell BUFx16f_ASAP7_75t_$clock_vt
set sram_branches [dict create]
proc sram_branch_name {sram} {
  global columns trunk_y
  set box [[$sram findITerm clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach {name left right tap_x} $columns {
    if {$x >= $left && $x < $right} {
      return [list $name [expr {$y > $trunk_y ? "north" : "south"}]]
    }
  }
  error "clock_tree: the clock pin of [$sram getName] stands in no column"
}
set branch_pins [dict create]
foreach sram $srams {
  lassign [sram_branch_name $sram] column half
  set box [[$sram findITerm clk] getBBox]
  dict lappend branch_pins [list $column $half] [expr {([$box yMin] + [$box yMax]) / 2}]
}
dict for {key pin_ys} $branch_pins {
  lassign $key column half
  set name clock_sram_${column}_$half
  set tap [[dict get $taps $column] getFirstDriverInst]
  lassign [$tap getLocation] x y
  set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$pin_ys]] / [llength $pin_ys])}]
  set branch [odb::dbInst_create $block [[ord::get_db] findMaster $sram_branch_cell] $name]
  $branch setLocation $x $y
  $branch setPlacementStatus PLACED
  [$branch findITerm A] connect [[$tap findITerm A] getNet]
  set branch_net [odb::dbNet_create $block ${name}_net]
  $branch_net setSigType CLOCK
  [$branch findITerm Y] connect $branch_net
  dict set sram_branches $name $branch_net
  puts [format "clock_tree: SRAM branch %s at (%.1f, %.1f) um, on the trunk net of tap %s, for %d SRAMs" $name \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $column [llength $pin_ys]]
}
estimate_parasitics -placement

# Taps balanced by delay
# Each column's tree has a depth of its own (the registers below the taps
# came 219 to 287 ps after the edge at the slow corner), so the latest tap
# sets the target and every other tap gets as many pad buffers in front of
# it as the gap holds. Then the sizes of its pads are picked in turn, whose
# delays differ by about 2 ps, to come nearest to the target. Taps stay
# BUFx24, since each drives its column's first level and up to 16 clock
# gates: a BUFx12f tap gave 61 ps of slew there after routing.
# A tap's latency is the mean late arrival at the slow corner over the
# registers below it, on placement estimates.
proc pad_vt {name} {
  global clock_vt pass_vt
  return [expr {$name eq "pass" ? $pass_vt : $clock_vt}]
}
proc pad_sizes {name} {
  return [lmap size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} {string cat BUFx $size _ASAP7_75t_ [pad_vt $name]}]
}
# Delay of a BUFx12f pad at the slow corner by threshold class (ps)
set pad_delay [dict create SL 22.0 R 32.0]

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc tap_latencies {} {
  global tap_registers
  estimate_parasitics -placement
  return [dict map {name pins} $tap_registers {mean_arrival $pins}]
}

proc chain_of {name} {
  global taps trunk_cells
  set chain [list [[dict get $taps $name] getFirstDriverInst]]
  foreach inst $trunk_cells {
    if {[string match clock_pad_${name}_* [$inst getName]]} {
      lappend chain $inst
    }
  }
  return $chain
}

proc pad_tap {name} {
  global taps
  set tap [[dict get $taps $name] getFirstDriverInst]
  set tap_input [$tap findITerm A]
  lassign [$tap getLocation] x y
  set pad_net [trunk_buffer clock_pad_${name}_[llength [chain_of $name]] BUFx12f_ASAP7_75t_[pad_vt $name] $x $y \
    [$tap_input getNet]]
  $tap_input disconnect
  $tap_input connect $pad_net
}

# Skew by tap
# A tap's registers may be clocked apart from the others by column_skew
# (ps): the ACS column acs_routed_skew after them, which keeps release 1.3's
# routed difference across the BMU-to-ACS setup wall, and the early branch
# pass_clock_offset ahead of them (settings.tcl).
set column_skew [dict create acs $acs_routed_skew pass [expr {-$pass_clock_offset}]]

# Corrections from a routed pass
# Placement estimates put the taps' routed means up to 15 ps apart. Each tap
# aims at the target plus its skew less its correction, the routed mean less
# the placement estimate that a routed pass of this flow measured
# (flow/tap_corrections.tcl, written by scripts/tap_corrections.py), so that
# the routed means, not the estimates, come out balanced.
source [file dirname [info script]]/tap_corrections.tcl
proc tap_correction {name stage} {
  global tap_corrections
  if {![dict exists $tap_corrections $name $stage]} {
    error "clock_tree: no $stage correction for tap $name"
  }
  return [dict get $tap_corrections $name $stage]
}
proc tap_skew {name} {
  global column_skew
  return [expr {[dict exists $column_skew $name] ? [dict get $column_skew $name] : 0.0}]
}
proc tap_target {name} {
  global target
  return [expr {$target + [tap_skew $name] - [tap_correction $name placement]}]
}

set tap_registers [dict create]
dict for {name net} $taps {
  dict set tap_registers $name [clock_sinks_below $net]
}
foreach pin [dict get $tap_registers pass] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {![string match u_pass_north.* $name]} {
    error "clock_tree: $name hangs on the early branch"
  }
}
if {[llength [dict get $tap_registers pass]] != $pass_bits} {
  error "clock_tree: [llength [dict get $tap_registers pass]] registers on the early branch, not $pass_bits"
}
set latency [tap_latencies]
set target [tcl::mathfunc::max {*}[dict values [dict map {name value} [dict remove $latency pass] {
  expr {$value - [tap_skew $name] + [tap_correction $name placement]}}]]]
dict for {name value} $latency {
  set pads [expr {round(([tap_target $name] - $value) / [dict get $pad_delay [pad_vt $name]])}]
  for {set pad 0} {$pad < $pads} {incr pad} {
    pad_tap $name
  }
}
estimate_parasitics -placement

# Sizes of a tap's pads picked in turn; returns the tap's latency less the
# target.
proc tune_chain {name} {
  global tap_registers
  set best_error [expr {[mean_arrival [dict get $tap_registers $name]] - [tap_target $name]}]
  foreach inst [lrange [chain_of $name] 1 end] {
    set best_error inf
    foreach size [pad_sizes $name] {
      $inst swapMaster [[ord::get_db] findMaster $size]
      set error [expr {[mean_arrival [dict get $tap_registers $name]] - [tap_target $name]}]
      if {abs($error) < abs($best_error)} {
        set best_error $error
        set best_size $size
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best_size]
    if {abs($best_error) < 1.0} {
      break
    }
  }
  return $best_error
}

# A chain that stays more than 2 ps early even at its slowest sizes gets one
# more pad and is picked again.
dict for {name net} $taps {
  if {[tune_chain $name] < -2.0} {
    pad_tap $name
    estimate_parasitics -placement
    tune_chain $name
  }
}
set balanced [tap_latencies]
dict for {name value} $latency {
  puts [format "clock_tree: tap %s %d registers, %.1f ps, %d pads, %.1f ps at the slow corner, aim %.1f ps" \
    $name [llength [dict get $tap_registers $name]] $value [expr {[llength [chain_of $name]] - 1}] \
    [dict get $balanced $name] [tap_target $name]]
}
set predicted [dict map {name value} [dict remove $balanced pass] {expr {$value + [tap_correction $name placement]}}]
puts [format "clock_tree: column taps within %.1f ps on placement estimates, %.1f ps with the routed corrections; early branch %.1f ps ahead of the latest with them" \
  [expr {[tcl::mathfunc::max {*}[dict values [dict remove $balanced pass]]] - [tcl::mathfunc::min {*}[dict values [dict remove $balanced pass]]]}] \
  [expr {[tcl::mathfunc::max {*}[dict values $predicted]] - [tcl::mathfunc::min {*}[dict values $predicted]]}] \
  [expr {[tcl::mathfunc::max {*}[dict values $predicted]] - [dict get $balanced pass] - [tap_correction pass placement]}]]
detailed_placement
estimate_parasitics -placement

# The repairs below leave the trunk and its pads as they are.
set_dont_touch [concat [lmap inst $trunk_cells {$inst getName}] \
  [lmap inst $trunk_cells {[[$inst findITerm Y] getNet] getName}]]

# SRAM clock gates
# Each SRAM's clock gate stands beside its clock pin, driven from its SRAM
# branch, where release 1.4 had a clock buffer. The leaf buffer nearest to
# the pin, behind no clock gate, is kept as the SRAM's reference for the
# offset below. An SRAM clock pin loads 25 fF, as much as fifty register
# clock pins; a BUFx12f drove it in release 1.4, so the gate takes a size
# of like drive, in the clock tree's threshold class.
set sram_gate_cell ICGx8DC_ASAP7_75t_$clock_vt
proc ungated_leaf_drivers {clock_port} {
  set drivers {}
  foreach net [clock_nets_below [[[ord::get_db_block] findBTerm $clock_port] getNet] 0] {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    foreach load [$net getITerms] {
      if {[string match SDF* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} {
        lappend drivers [list $driver [[$driver findITerm A] getNet]]
        break
      }
    }
  }
  return $drivers
}
set leaves [ungated_leaf_drivers clk]
puts "clock_tree: [llength $leaves] ungated leaf buffers on clk"
set sram_hangs {}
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
  lassign [sram_branch_name $sram] column half
  set gate [dict get $sram_gates [$sram getName]]
  $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
  [$gate findITerm CLK] connect [dict get $sram_branches clock_sram_${column}_$half]
  [$sram findITerm clk] connect [[$gate findITerm GCLK] getNet]
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  $gate setLocation $pin_x $pin_y
  $gate setPlacementStatus PLACED
  puts [format "clock_tree: %s gated by %s on branch clock_sram_%s_%s, beside leaf %s, %.1f um away" \
    [$sram getName] [$gate getName] $column $half [$leaf_buffer getName] [expr {$best_distance / 1000.0}]]
  lappend sram_hangs [list $gate $sram $leaf_buffer]
}
global_connect

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# SRAM clocks ahead of the registers
# Each SRAM clock pin against the mean early arrival of the registers on the
# leaf nearest to it, at the fast corner on placement estimates. The stage
# stops where an SRAM is less than sram_clock_offset (ps) ahead, which the
# branches exceed on this floorplan; make clock-report gives the offsets on
# the final layout.
set sram_clock_offset 20.0
proc early_arrival {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_min_rise]
}
foreach hang $sram_hangs {
  lassign $hang buffer sram leaf_buffer
  set sum 0.0
  set count 0
  foreach iterm [[[$leaf_buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set sum [expr {$sum + [early_arrival $iterm]}]
      incr count
    }
  }
  set offset [expr {$sum / $count - [early_arrival [$sram findITerm clk]]}]
  puts [format "clock_tree: %s %.1f ps ahead of its leaf at the fast corner" [$sram getName] $offset]
  if {$offset < $sram_clock_offset} {
    error "clock_tree: [$sram getName] is $offset ps ahead of its leaf, under $sram_clock_offset ps"
  }
}
detailed_placement
estimate_parasitics -placement

# Scan chains in leaf order
source [file dirname [info script]]/scan_order.tcl
estimate_parasitics -placement

# Repair at the slow and fast corners, on the routed clock that the taps'
# corrections predict
apply_tap_corrections placement
repair_slew_and_load
repair_setup_recorded cts $setup_margin
repair_hold_recorded cts $hold_margin

restore_regions $regions
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage cts {slow fast}
write_setup_estimate cts
save_stage cts
