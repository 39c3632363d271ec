# Scan chains stitched by location

source [file dirname [info script]]/load.tcl
load_stage spares

set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Logic left without a load once a scan output is freed from its tie
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return
      }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unloaded $input
    }
  }
}

# Flops by clock domain
source [file dirname [info script]]/scan_flops.tcl
set core_flops [scan_flops_of clk]
set ring_flops [scan_flops_of ring_clk]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops != [llength $core_flops] + [llength $ring_flops]} {
  error "$scan_flops scan flops, but [llength $core_flops] on clk and [llength $ring_flops] on ring_clk"
}

# Core chains
# Flops are cut into vertical stripes of equal count, one a chain, given to the
# scan ports in the same west-to-east order. Each chain runs up the west half of
# its stripe and down the east half, so it starts and ends near the south edge.
set core_ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain != $ring_chain} {
    lappend core_ports [list $chain [[[$block findBTerm "scan_in\[$chain\]"] getBBox] xMin]]
  }
}
set core_ports [lsort -integer -index 1 $core_ports]
set by_x [lsort -integer -index 0 [lmap inst $core_flops {concat [center $inst] [list $inst]}]]
set stripes [llength $core_ports]
set chains {}
for {set stripe 0} {$stripe < $stripes} {incr stripe} {
  set members [lrange $by_x [expr {$stripe * [llength $by_x] / $stripes}] [expr {($stripe + 1) * [llength $by_x] / $stripes - 1}]]
  set half [expr {[llength $members] / 2}]
  set up [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $members $half end]]
  dict set chains [lindex $core_ports $stripe 0] [lmap entry [concat $up $down] {lindex $entry 2}]
}

# Ring chain, nearest flop first from its scan input
set position [center [lindex [[$block findBTerm "scan_in\[$ring_chain\]"] getBPins] 0]]
set remaining $ring_flops
set order {}
while {[llength $remaining]} {
  set best 0
  set best_distance inf
  foreach inst $remaining index [lsearch -all $remaining *] {
    lassign [center $inst] x y
    set distance [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  set inst [lindex $remaining $best]
  lappend order $inst
  set position [center $inst]
  set remaining [lreplace $remaining $best $best]
}
dict set chains $ring_chain $order

# Stitching
# SDFH has only QN, so every flop inverts the chain's data. Falling-edge flops
# go first in a chain, so no bit is passed on twice in one cycle.
file mkdir $build_dir/scan_stitch
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set scan_enable [port_net scan_en]
set report [open $build_dir/scan_stitch/chains.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
  set falling {}
  set rising {}
  foreach inst [dict get $chains $chain] {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set previous [port_net "scan_in\[$chain\]"]
  set link 0
  foreach inst [concat $falling $rising] {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_${chain}_$link"]
    }
    set previous [$output getNet]
    incr link
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect

  # Scan output gate
  # The output is held low outside shift, because some chain tails have no
  # reset and would otherwise show an unknown value at the block's edge.
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $gated
  $scan_out connect $gated
  lassign [[lindex [concat $falling $rising] end] getLocation] tail_x tail_y
  $gate setLocation $tail_x $tail_y
  $gate setPlacementStatus PLACED
  if {$tie_net ne "NULL"} {
    remove_unloaded $tie_net
  }
  puts $report "chain $chain [llength $falling] falling [llength $rising] rising"
  foreach inst [concat $falling $rising] {
    puts $report "  [$inst getName]"
  }
  puts "scan_stitch: chain $chain, $link flops"
}
close $report

# The scan output gates need their supplies
global_connect

save_stage scan_stitch
