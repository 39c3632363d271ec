# Spare cell groups for metal-only changes

source [file dirname [info script]]/load.tcl
load_stage global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

# Group contents
# ASAP7 has no mux cell, so AO22 with an inverter on the select stands in.
# AND2 serves change A, which masks each confidence bit with rc_dropout.
set recipe {
  NAND2x1_ASAP7_75t_R 1
  AND2x2_ASAP7_75t_R 1
  NOR2x1_ASAP7_75t_R 1
  INVx1_ASAP7_75t_R 1
  AOI21x1_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
  BUFx2_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_R 1
}
set recipe_size 0
foreach {master count} $recipe {
  incr recipe_size $count
}

# Group sites
# Sites lie on a diamond lattice: rows spare_pitch apart, sites twice that
# apart in a row and shifted by half in every other row, so no point of the
# core is more than spare_pitch from a site by Manhattan distance. A site that
# falls on an SRAM column gives way to one on each side of the column, so the
# edge rows above and below the column stay covered.
proc free_x {x y} {
  global block
  set core [$block getCoreArea]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set sides {}
      foreach side [list [expr {[$box xMin] - 2000}] [expr {[$box xMax] + 2000}]] {
        if {$side > [$core xMin] && $side < [$core xMax]} {
          lappend sides $side
        }
      }
      return $sides
    }
  }
  return [list $x]
}
set pitch [expr {round($spare_pitch * $dbu)}]
set sites {}
set row 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  set shift [expr {$row % 2 ? $pitch : 0}]
  for {set x [expr {[$core xMin] + $pitch / 2 + $shift}]} {$x < [$core xMax]} {incr x [expr {2 * $pitch}]} {
    foreach free [free_x $x $y] {
      lappend sites [list $free $y]
    }
  }
  incr row
}

# Edge rows
# Port buffers sit on the core's bottom and top rows, half a lattice row
# outside the first and last rows of sites, where the lattice alone leaves
# them up to 1.5 pitches from a site. A site below or above an SRAM column
# is dropped, because no row stands there.
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach y [list [$core yMin] [expr {[$core yMax] - 3 * 270}]] {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    if {[free_x $x $middle_y] eq [list $x]} {
      lappend sites [list $x $y]
    }
  }
}

# Extra groups at the read-channel port register
# Change A lands between the confidence clamp and the port register, so the
# input-buffer channel gets a group every half pitch along its length.
set port_register_x [expr {[$core xMin] + round(($input_channel / 2 + [[[ord::get_db] findMaster $input_sram] getWidth] / double($dbu)) * $dbu)}]
for {set y [expr {[$core yMin] + $pitch / 4}]} {$y < [$core yMax]} {incr y [expr {$pitch / 2}]} {
  lappend sites [list $port_register_x $y]
}

# Spare count from the expected final instance count
# The tree, the port buffers and the repairs come after this stage, so the
# share is taken of the final count. The copies beyond whole recipes go one
# a group, spread evenly over the lattice, each a recipe cell in turn.
set spare_target [expr {int(ceil($spare_share * $final_instances))}]
set copies [expr {max(1, $spare_target / ([llength $sites] * $recipe_size))}]
set extra [expr {max(0, $spare_target - $copies * [llength $sites] * $recipe_size)}]
set masters [dict keys $recipe]

# Spare cells
# Gate inputs and flop data go to the group's tie cell. Flops hang on clk
# itself, ahead of every clock gate, and get their SI when the chains are
# stitched.
set spare_count 0
set group 0
foreach site $sites {
  lassign $site x y
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_low_cell] "spare_${group}_tie"]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set tie_net [odb::dbNet_create $block "spare_${group}_low"]
  [$tie findITerm L] connect $tie_net
  set cells {}
  foreach {master count} $recipe {
    lappend cells {*}[lrepeat [expr {$count * $copies}] $master]
  }
  set groups [llength $sites]
  if {$extra * ($group + 1) / $groups > $extra * $group / $groups} {
    lappend cells [lindex $masters [expr {($extra * $group / $groups) % [llength $masters]}]]
  }
  set index 0
  foreach master $cells {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "spare_${group}_$index"]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      switch [$mterm getName] {
        CLK {$iterm connect $clock_net}
        SE {$iterm connect $scan_enable}
        SI {}
        default {$iterm connect $tie_net}
      }
    }
    $inst setLocation [expr {$x + ($index % 4) * 1500}] [expr {$y + ($index / 4) * 270}]
    $inst setPlacementStatus PLACED
    incr index
    incr spare_count
  }
  incr group
}

# Change A tap
# rc_dropout has no load in A0. A buffer beside the port register takes it in,
# so the metal-only change finds the signal there.
set dropout_port [$block findBTerm rc_dropout]
set dropout_net [$dropout_port getNet]
if {$dropout_net eq "NULL"} {
  set dropout_net [odb::dbNet_create $block rc_dropout]
  $dropout_port connect $dropout_net
}
set dropout_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] dropout_buffer]
[$dropout_buffer findITerm A] connect $dropout_net
set buffered_net [odb::dbNet_create $block rc_dropout_buffered]
[$dropout_buffer findITerm Y] connect $buffered_net
set pin_box [[lindex [$dropout_port getBPins] 0] getBBox]
$dropout_buffer setLocation $port_register_x [$pin_box yMin]
$dropout_buffer setPlacementStatus PLACED
$dropout_buffer setDoNotTouch 1
$buffered_net setDoNotTouch 1

global_connect
join_regions
puts [format "spares: %d groups, %d cells, %.2f%% of %d expected final instances" \
  $group $spare_count [expr {100.0 * $spare_count / $final_instances}] $final_instances]

# Spare gates keep their cells through every repair; spare flops stay free,
# since a fixed flop stops the clock tree builder.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

save_stage spares
