# Floorplan: outline, SRAM columns, unit regions, keep-outs and pins

source [file dirname [info script]]/load.tcl

read_kit
read_verilog $netlist
link_design $design
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan-inserted cell area
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin $inst]
  if {$twin ne ""} {
    set twin_master [[ord::get_db] findMaster $twin]
    set growth [expr {double([$twin_master getWidth] - [$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $growth}]
  }
}

# Unit membership
# Synthesis keeps unit names on registers and clock gates only, so a
# combinational cell of the BMU or ACS joins the unit whose registers its
# output feeds, and is left to the placer when it feeds more than one unit.
# The pass-through stages keep only their registers, so the buffers between
# them can spread along the corridor.
set units {u_bmu u_acs u_pass_north u_pass_south}
set owner [dict create]
set work {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_[a-z_]+)[./]} [$inst getName] -> unit] && $unit in $units
      && [regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]} {
    dict set owner [$inst getName] $unit
    if {$unit in {u_bmu u_acs}} {
      lappend work [list $inst $unit]
    }
  }
}
while {[llength $work]} {
  lassign [lindex $work end] inst unit
  set work [lrange $work 0 end-1]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach source [$net getITerms] {
      set driver [$source getInst]
      if {![$source isOutputSignal] || [[$driver getMaster] isBlock]
          || [regexp {^(DFF|SDF|ICG)} [[$driver getMaster] getName]]} {
        continue
      }
      set name [$driver getName]
      if {![dict exists $owner $name]} {
        dict set owner $name $unit
        lappend work [list $driver $unit]
      } elseif {[dict get $owner $name] ni [list $unit shared]} {
        dict set owner $name shared
        lappend work [list $driver shared]
      }
    }
  }
}
set members [dict create]
set unit_area [dict create]
foreach unit $units {
  dict set members $unit {}
  dict set unit_area $unit 0.0
}
dict for {name unit} $owner {
  if {$unit eq "shared"} {
    continue
  }
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set twin [scan_twin $inst]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  dict lappend members $unit $inst
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
foreach unit $units {
  puts [format "floorplan: %s %d cells, %.1f um2 with scan" $unit [llength [dict get $members $unit]] [dict get $unit_area $unit]]
}

# SRAM columns
proc sram_masters {name} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
set input_macros [sram_masters $input_sram]
set survivor_macros [sram_masters $survivor_sram]
if {[llength $input_macros] != 8 || [llength $survivor_macros] != 4} {
  error "expected 8 $input_sram and 4 $survivor_sram, found [llength $input_macros] and [llength $survivor_macros]"
}
set input_master [[lindex $input_macros 0] getMaster]
set survivor_master [[lindex $survivor_macros 0] getMaster]
set input_width [expr {double([$input_master getWidth]) / $dbu}]
set input_height [expr {double([$input_master getHeight]) / $dbu}]
set survivor_width [expr {double([$survivor_master getWidth]) / $dbu}]
set survivor_height [expr {double([$survivor_master getHeight]) / $dbu}]
set input_stack [expr {3 * $input_pitch + $input_height}]
set survivor_stack [expr {$survivor_pitch + $survivor_height}]
set stack_top [expr {$stack_offset + max($input_stack, $survivor_stack)}]
if {$input_pitch < $input_height || $survivor_pitch < $survivor_height} {
  error "SRAM pitch under the SRAM height"
}
if {$stack_top > $core_height} {
  error [format "SRAM stacks reach %.3f um, over the core height of %.3f um" $stack_top $core_height]
}

# Outline from the settings
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
set used_area [expr {$cell_area + $scan_growth + $macro_area}]
puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, macros %.1f um2" $cell_area $scan_growth $macro_area]
puts [format "floorplan: core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um (%.1f um2), aspect %.3f" \
  $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height \
  [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
puts [format "floorplan: utilization %.3f, target %.2f" [expr {$used_area / ($core_width * $core_height)}] $target_utilization]
puts [format "floorplan: stacks %.3f um (input) and %.3f um (survivor), %.3f um from the south and %.3f um from the north edge of the core" \
  $input_stack $survivor_stack $stack_offset [expr {$core_height - $stack_top}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Columns from west to east
set core_x $die_margin
set core_y $die_margin
set stack_y [expr {$core_y + $stack_offset}]
set input_west_x $core_x
set input_east_x [expr {$input_west_x + $input_width + $input_channel}]
set east_strip_width [expr {max($east_strip, 0.06 * $core_width)}]
set survivor_east_x [expr {$core_x + $core_width - $east_strip_width - $survivor_width}]
set survivor_west_x [expr {$survivor_east_x - $survivor_channel - $survivor_width}]
set corridor_right $survivor_west_x
set corridor_left [expr {$corridor_right - $corridor_width}]
set middle_left [expr {$input_east_x + $input_width + $macro_halo}]
set middle_right $corridor_left
puts [format "floorplan: input buffer %.2f-%.2f, BMU and ACS %.2f-%.2f, corridor %.2f-%.2f, survivor %.2f-%.2f, east strip %.2f um" \
  $input_west_x [expr {$input_east_x + $input_width}] $middle_left $middle_right $corridor_left $corridor_right \
  $survivor_west_x [expr {$survivor_east_x + $survivor_width}] $east_strip_width]

# SRAM placement
# Every SRAM pin is on the macro's west edge, so the west column of each pair
# is mirrored to face its channel.
proc place_column {macros x y pitch orientation} {
  foreach inst $macros {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set y [expr {$y + $pitch}]
  }
}
place_column [lrange $input_macros 0 3] $input_west_x $stack_y $input_pitch MY
place_column [lrange $input_macros 4 7] [snap_up $input_east_x $site_width] $stack_y $input_pitch R0
place_column [lrange $survivor_macros 0 1] [snap_up $survivor_west_x $site_width] $stack_y $survivor_pitch MY
place_column [lrange $survivor_macros 2 3] [snap_up $survivor_east_x $site_width] $stack_y $survivor_pitch R0

# SRAM pins on M4 tracks
set m4_tracks [dict create]
foreach y [[$block findTrackGrid [[$block getTech] findLayer M4]] getGridY] {
  dict set m4_tracks $y 1
}
foreach inst [concat $input_macros $survivor_macros] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {![dict exists $m4_tracks [expr {([$pin yMin] + [$pin yMax]) / 2}]]} {
      error "[$inst getName] pin [[$iterm getMTerm] getName] is off the M4 tracks"
    }
  }
}

# Halos and column keep-outs
# A hard blockage covers each column with its halo, so the row pieces between
# a stack's end and the core edge stay empty.
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat $input_macros $survivor_macros] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}
foreach column [list [lrange $input_macros 0 3] [lrange $input_macros 4 7] \
                     [lrange $survivor_macros 0 1] [lrange $survivor_macros 2 3]] {
  set bottom [[lindex $column 0] getBBox]
  set top [[lindex $column end] getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$bottom xMin] - $halo, [[$block getCoreArea] xMin])}] [expr {[$bottom yMin] - $halo}] \
    [expr {[$top xMax] + $halo}] [expr {[$top yMax] + $halo}]
}

# Unit regions
# BMU and ACS split the middle in proportion to their scan-inserted area.
proc unit_region {name cells x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "floorplan: region %s %.2f %.2f %.2f %.2f, %d instances" $name $x1 $y1 $x2 $y2 [llength $cells]]
}
set core_top [expr {$core_y + $core_height}]
set bmu_share [expr {[dict get $unit_area u_bmu] / ([dict get $unit_area u_bmu] + [dict get $unit_area u_acs])}]
set middle_split [snap_up [expr {$middle_left + $bmu_share * ($middle_right - $middle_left)}] $site_width]
unit_region bmu [dict get $members u_bmu] $middle_left $core_y $middle_split $core_top
unit_region acs [dict get $members u_acs] $middle_split $core_y $middle_right $core_top
unit_region pass_north [dict get $members u_pass_north] $corridor_left [expr {$core_top - $pass_region_height}] $corridor_right $core_top
unit_region pass_south [dict get $members u_pass_south] $corridor_left $core_y $corridor_right [expr {$core_y + $pass_region_height}]

# Pins
# Each pass-through bit enters and leaves at the same x, alternating M5 and M7,
# so its wire runs straight down the corridor.
proc track_position {layer_name value} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set origins [$grid getGridX]
  } else {
    set origins [$grid getGridY]
  }
  set dbu [$block getDbUnitsPerMicron]
  set target [expr {round($value * $dbu)}]
  set best [lindex $origins 0]
  foreach origin $origins {
    if {abs($origin - $target) < abs($best - $target)} {
      set best $origin
    }
  }
  return [expr {double($best) / $dbu}]
}
proc bus_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}
set corridor_middle [expr {($corridor_left + $corridor_right) / 2}]
set band_left [expr {$corridor_middle - $pass_band / 2}]
set band_right [expr {$corridor_middle + $pass_band / 2}]
set pass_bits [llength [bus_bits pt_in*]]
for {set bit 0} {$bit < $pass_bits} {incr bit} {
  set layer [expr {$bit % 2 ? "M7" : "M5"}]
  set x [track_position $layer [expr {$band_left + ($bit + 0.5) * $pass_band / $pass_bits}]]
  place_pin -pin_name "pt_in\[$bit\]" -layer $layer -location [list $x $die_height] -force_to_die_boundary
  place_pin -pin_name "pt_out\[$bit\]" -layer $layer -location [list $x 0] -force_to_die_boundary
}

# South edge, west of the pass-through band
# clk comes first, next to the ACS, so the clock root stays out of the corridor.
set south_pins [list clk rst_n ring_clk ring_rst_n ring_in ring_out scan_en]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set x [expr {$band_left - 2.0}]
foreach name $south_pins {
  place_pin -pin_name $name -layer M5 -location [list [track_position M5 $x] 0] -force_to_die_boundary
  set x [expr {$x - 1.0}]
}

# Read channel on the west edge, over the input-buffer column on M6
set read_pins [concat rc_valid [bus_bits rc_track*] rc_mark [bus_bits rc_mark_pos*] rc_dropout [bus_bits rc_soft*]]
set y [expr {$core_y + $core_height / 2 - 0.48 * [llength $read_pins] / 2}]
foreach name $read_pins {
  place_pin -pin_name $name -layer M6 -location [list 0 [track_position M6 $y]] -force_to_die_boundary
  set y [expr {$y + 0.48}]
}

# C1 decoder on the east edge
set c1_pins [concat c1_valid c1_ready c1_last [bus_bits c1_track*] [bus_bits c1_segment*] \
  [bus_bits c1_erase*] [bus_bits c1_data*]]
set y [expr {$core_y + $core_height / 2 - 0.48 * [llength $c1_pins] / 2}]
set index 0
foreach name $c1_pins {
  set layer [expr {$index % 2 ? "M6" : "M4"}]
  place_pin -pin_name $name -layer $layer -location [list $die_width [track_position $layer $y]] -force_to_die_boundary
  set y [expr {$y + 0.48}]
  incr index
}

# Every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins without a place: $unplaced"
}

set_routing_layers -signal $signal_layers -clock $signal_layers

save_stage floorplan
