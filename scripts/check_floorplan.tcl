# Floorplan, pin, macro, scan and spare checks on the placed design

source flow/load.tcl
read_kit
set placed_def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/place/$design.def"}]
set start_def [expr {[info exists ::env(CHECK_START_DEF)] ? $::env(CHECK_START_DEF) : "$build_dir/scan_swap/$design.def"}]
read_def $placed_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc fail {check detail} {
  global failures
  if {[incr failures] <= 60} {
    puts "check_floorplan: FAIL $check: $detail"
  }
}
proc note {text} {
  puts "check_floorplan: $text"
}
proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
proc area_of {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# Core from the die and its margin
# A DEF gives the core as the outline of its rows, and no row stands beside
# the west input column.
set margin [expr {round($die_margin * $dbu)}]
set core [odb::new_Rect $margin $margin [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Utilization at the start
# Cells and SRAMs of the floorplan with its scan flops, over the core. Its
# components are read from that stage's DEF.
set start_band [list [expr {$target_utilization - 0.02}] [expr {$target_utilization + 0.02}]]
set handle [open $start_def]
set text [read $handle]
close $handle
if {![regexp {\nCOMPONENTS [0-9]+ ;(.*?)\nEND COMPONENTS} $text -> components]} {
  fail utilization "no COMPONENTS in $start_def"
  set components ""
}
set start_area 0.0
set start_count 0
foreach {match master_name} [regexp -all -inline {\n\s*- \S+ (\S+)} $components] {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail utilization "$start_def names an unknown cell $master_name"
    continue
  }
  set start_area [expr {$start_area + [area_of $master]}]
  incr start_count
}
set start_utilization [expr {$start_area / $core_area}]
note [format "utilization at the start %.3f (%d instances, %.1f um2 over %.1f um2), band %.2f to %.2f" \
  $start_utilization $start_count $start_area $core_area {*}$start_band]
if {$start_utilization < [lindex $start_band 0] || $start_utilization > [lindex $start_band 1]} {
  fail utilization [format "%.3f at the start, outside %.2f to %.2f" $start_utilization {*}$start_band]
}

# Outline
# The die is the core of the settings with its margin, every row lies in
# the core, and the die's aspect is about 4:3.
set aspect [expr {$die_width / $die_height}]
note [format "die %.3f x %.3f um (%.1f um2), aspect %.3f, core %.3f x %.3f um" $die_width $die_height \
  [expr {$die_width * $die_height}] $aspect [microns [$core dx]] [microns [$core dy]]]
foreach value [list $die_width $die_height] wanted [list [expr {$core_width + 2 * $die_margin}] [expr {$core_height + 2 * $die_margin}]] \
        name {width height} {
  if {abs($value - $wanted) > 0.001} {
    fail outline [format "die %s %.3f um, not the %.3f um of the settings" $name $value $wanted]
  }
}
set outside_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside_rows
  }
}
if {$outside_rows > 0} {
  fail outline "$outside_rows rows lie outside the core"
}
lassign $aspect_range aspect_low aspect_high
if {$aspect < $aspect_low || $aspect > $aspect_high} {
  fail outline [format "aspect %.3f outside %.3f to %.3f" $aspect $aspect_low $aspect_high]
}

# SRAM columns
# The two columns of each memory are told apart by x. The west column must be
# mirrored and the east one not, and every signal pin must face the channel.
proc sram_column_check {master_name} {
  global block
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend macros [list [[$inst getBBox] xMin] $inst]
    }
  }
  set macros [lsort -integer -index 0 $macros]
  set west_edge [lindex $macros 0 0]
  set east_edge [lindex $macros end 0]
  if {$west_edge == $east_edge} {
    fail macros "$master_name stands in one column"
    return
  }
  set channel_middle [expr {([[[lindex $macros 0 1] getBBox] xMax] + $east_edge) / 2}]
  foreach entry $macros {
    set inst [lindex $entry 1]
    set name [$inst getName]
    set west [expr {[lindex $entry 0] == $west_edge}]
    set wanted [expr {$west ? "MY" : "R0"}]
    if {[$inst getOrient] ne $wanted} {
      fail macros "$name is [$inst getOrient], not $wanted in the [expr {$west ? "west" : "east"}] column"
    }
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [$iterm getBBox]
      set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      if {($pin_x - $middle) * ($channel_middle - $middle) <= 0} {
        fail macros "$name pin [[$iterm getMTerm] getName] faces away from its channel"
        break
      }
    }
    if {[$inst getHalo] eq "NULL"} {
      fail keepouts "$name has no halo"
    }
    set covered 0
    foreach blockage [$block getBlockages] {
      set keepout [$blockage getBBox]
      if {![$blockage isSoft] && [$keepout xMin] <= [$box xMin] && [$keepout xMax] >= [$box xMax] \
          && [$keepout yMin] <= [$box yMin] && [$keepout yMax] >= [$box yMax]} {
        set covered 1
      }
    }
    if {!$covered} {
      fail keepouts "$name lies under no placement blockage"
    }
  }
  note "[llength $macros] $master_name in two columns checked"
}
sram_column_check $input_sram
sram_column_check $survivor_sram

# Corridor and pass-through band
# The corridor lies west of the survivor memory's west column.
set survivor_west [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $survivor_sram} {
    set survivor_west [expr {min($survivor_west, [[$inst getBBox] xMin])}]
  }
}
set corridor_middle [expr {[microns $survivor_west] - $corridor_width / 2}]
set band_left [expr {$corridor_middle - $pass_band / 2}]
set band_right [expr {$corridor_middle + $pass_band / 2}]
note [format "pass-through band %.2f to %.2f um" $band_left $band_right]

# Pin sides
proc pin_side {bterm} {
  global block die_width die_height
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set edge 0.5
  if {$x < $edge} {
    return [list west $x $y]
  } elseif {$x > $die_width - $edge} {
    return [list east $x $y]
  } elseif {$y < $edge} {
    return [list south $x $y]
  } elseif {$y > $die_height - $edge} {
    return [list north $x $y]
  }
  return [list inside $x $y]
}
set sides {
  rc_* west
  c1_* east
  pt_in* north
  pt_out* south
  ring_* south
  clk south
  rst_n south
  scan_* south
}
set pass_x {}
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  if {[llength [$bterm getBPins]] == 0} {
    fail pins "$name has no pin shape"
    continue
  }
  lassign [pin_side $bterm] side x y
  set wanted ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  if {$wanted eq ""} {
    fail pins "$name belongs to no interface"
  } elseif {$side ne $wanted} {
    fail pins "$name is on the $side edge, not $wanted"
  }
  if {[string match pt_* $name]} {
    lappend pass_x $x
    if {$x < $band_left || $x > $band_right} {
      fail pins [format "%s at x %.2f lies outside the pass-through band" $name $x]
    }
  } elseif {$side in {north south} && $x >= $band_left - 1.0 && $x <= $band_right + 1.0} {
    fail pins [format "%s at x %.2f lies in the pass-through band" $name $x]
  } elseif {$side eq "south" && $x > $band_right} {
    fail pins [format "%s at x %.2f lies east of the pass-through band" $name $x]
  }
}
note "$pins signal pins checked against their edges"

# clk sits next to the ACS region, west of the band
set acs_box ""
foreach region [$block getRegions] {
  if {[$region getName] eq "acs"} {
    set acs_box [lindex [$region getBoundaries] 0]
  }
}
if {$acs_box eq ""} {
  fail regions "no acs region"
} else {
  lassign [pin_side [$block findBTerm clk]] side x y
  if {$x < [microns [$acs_box xMin]] - 5.0 || $x > $band_left} {
    fail pins [format "clk at x %.2f is not beside the ACS region (%.2f to %.2f)" $x [microns [$acs_box xMin]] [microns [$acs_box xMax]]]
  }
}

# Unit regions
# Every member of a region lies inside it, and the BMU lies west of the ACS.
set region_boxes [dict create]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  dict set region_boxes [$region getName] $box
  set outside 0
  foreach inst [$region getRegionInsts] {
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
      incr outside
    }
  }
  if {$outside > 0} {
    fail regions "$outside members of [$region getName] lie outside it"
  }
}
foreach name {bmu acs pass_north pass_south} {
  if {![dict exists $region_boxes $name]} {
    fail regions "no $name region"
  }
}
if {[dict exists $region_boxes bmu] && [dict exists $region_boxes acs]} {
  if {[[dict get $region_boxes bmu] xMax] > [[dict get $region_boxes acs] xMin]} {
    fail regions "the BMU region does not lie west of the ACS region"
  }
}
if {[dict exists $region_boxes pass_north] && [[dict get $region_boxes pass_north] yMax] != [$core yMax]} {
  fail regions "the pass_north region does not reach the north edge of the core"
}
if {[dict exists $region_boxes pass_south] && [[dict get $region_boxes pass_south] yMin] != [$core yMin]} {
  fail regions "the pass_south region does not reach the south edge of the core"
}

# Routing layers
# Signals stay on M1 to M7 and M8 and M9 carry only the power mesh.
if {![regexp {^M([0-9])-M([0-9])$} $signal_layers -> lowest highest] || $lowest < 1 || $highest != 7} {
  fail layers "signal layers $signal_layers are not within M1 to M7 up to M7"
}
set mesh_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        set layer [[$wire getTechLayer] getName]
        if {[$net getSigType] ni {POWER GROUND}} {
          fail layers "signal net [$net getName] has a special wire on $layer"
        } elseif {$layer in {M8 M9}} {
          dict set mesh_layers $layer 1
        }
      }
    }
  }
}
if {[lsort [dict keys $mesh_layers]] ne {M8 M9}} {
  fail layers "the power mesh has shapes on [lsort [dict keys $mesh_layers]], not M8 and M9"
}

# Clock roots
# A clock pin's net is followed back through clock gates and buffers to its
# port; gated records whether a clock gate lies on the way.
proc clock_root {iterm} {
  set gated 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $gated]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net "NULL"
      foreach term [$driver getITerms] {
        if {[$term isInputSignal]} {
          set net [$term getNet]
        }
      }
    } else {
      break
    }
  }
  return [list "" $gated]
}

# Scan chains
# Each chain is traced from its scan input through buffers and inverters to
# the next SI pin, and must end on its own scan output.
# An AND gate with scan_en on its other input passes the chain in shift
proc shift_gate {inst} {
  if {![string match AND2* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    # back through the scan_en buffer tree
    for {set level 0} {$level < 8 && $net ne "NULL"} {incr level} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_en"} {
          return 1
        }
      }
      set driver ""
      foreach driven [$net getITerms] {
        if {[$driven isOutputSignal] && [string match BUF* [[[$driven getInst] getMaster] getName]]} {
          set driver [$driven getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return 0
}

proc next_links {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master] || [shift_gate $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
set chained [dict create]
set core_lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail chains "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$port getNet]
  set flops {}
  set ended ""
  while {1} {
    set links [next_links $net]
    if {[llength $links] != 1} {
      fail chains "chain $chain forks or stops after [llength $flops] flops ([llength $links] next links)"
      break
    }
    lassign [lindex $links 0] kind target
    if {$kind eq "port"} {
      set ended $target
      break
    }
    if {[dict exists $chained [$target getName]]} {
      fail chains "chain $chain meets [$target getName] a second time"
      break
    }
    dict set chained [$target getName] $chain
    lappend flops $target
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail chains "chain $chain stops at [$target getName], whose QN is open"
      break
    }
  }
  if {$ended ne "scan_out\[$chain\]"} {
    fail chains "chain $chain ends on '$ended', not scan_out\[$chain\]"
  }
  if {[llength $flops] && [string match *sync_first* [[lindex $flops end] getName]]} {
    fail chains "chain $chain ends on a synchronizer's first stage"
  }
  set wanted_clock [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
  foreach flop $flops {
    set root [lindex [clock_root [$flop findITerm CLK]] 0]
    if {$root ne $wanted_clock} {
      fail chains "chain $chain holds [$flop getName] clocked from '$root'"
    }
  }
  if {$chain != $ring_chain} {
    lappend core_lengths [llength $flops]
  }
  note "chain $chain: [llength $flops] flops, scan_in\[$chain\] to $ended"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained $name]} {
    fail chains "$name is on no chain"
  }
  if {[string match *sync_first* $name] && [dict exists $chained $name]} {
    fail chains "$name, a synchronizer's first stage, is on a chain"
  }
}
if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  fail chains "core chains are not balanced: $core_lengths"
}

# Spare groups
# Spares are named spare_GROUP_INDEX. Every instance must lie within
# spare_reach of a group's outline by Manhattan distance, measured from the
# instance's outline, and every spare flop must hang on clk ahead of every
# clock gate.
set spare_reach 25.0
set spare_boxes [dict create]
set spare_cells 0
set instances 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
    continue
  }
  incr instances
  if {![regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
    continue
  }
  incr spare_cells
  set box [$inst getBBox]
  if {[dict exists $spare_boxes $group]} {
    lassign [dict get $spare_boxes $group] x1 y1 x2 y2
    dict set spare_boxes $group [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  } else {
    dict set spare_boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [clock_root [$inst findITerm CLK]] root gated
    if {$root ne "clk" || $gated} {
      fail spares "spare flop [$inst getName] is clocked from '$root'[expr {$gated ? " behind a clock gate" : ""}]"
    }
  }
}
set share [expr {100.0 * $spare_cells / max($instances, 1)}]
note [format "%d spare cells in %d groups, %.2f%% of %d instances" $spare_cells [dict size $spare_boxes] $share $instances]
if {$share < 1.5 || $share > 3.0} {
  fail spares [format "spare cells are %.2f%% of the instances, not about 2%%" $share]
}
set farthest 0
set farthest_name ""
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
    continue
  }
  set box [$inst getBBox]
  set nearest inf
  dict for {group outline} $spare_boxes {
    lassign $outline x1 y1 x2 y2
    set dx [expr {max(0, max($x1 - [$box xMax], [$box xMin] - $x2))}]
    set dy [expr {max(0, max($y1 - [$box yMax], [$box yMin] - $y2))}]
    set nearest [expr {min($nearest, $dx + $dy)}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
}
note [format "farthest instance from a spare group: %s at %.2f um" $farthest_name [microns $farthest]]
if {[microns $farthest] > $spare_reach} {
  fail spares [format "%s is %.2f um from the nearest spare group" $farthest_name [microns $farthest]]
}

note "$failures failures"
if {$failures > 0} {
  exit 1
}
