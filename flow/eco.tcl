# Revision A1: changes A and B wired into A0's spare cells on its final
# database
# This session makes the edits and writes the patched layout, in which the
# nets that the edits touch have lost their wires and every other net keeps
# A0's. flow/eco_route.tcl routes the touched nets with the others held,
# flow/eco_splice.py puts their wires into the patched layout, and
# flow/eco_final.tcl writes a1/final from it.

source [file dirname [info script]]/load.tcl
load_stage final

set block [ord::get_db_block]
set eco_dir $build_dir/a1/eco
file mkdir $eco_dir

# Free spares
# A spare is free while every data input sits on its group's tie-low net.
proc tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc data_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

set free_spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_[0-9]+$} [$inst getName]]} {
    continue
  }
  set free 1
  foreach iterm [data_inputs $inst] {
    if {[$iterm getNet] eq "NULL" || ![tie_net [$iterm getNet]]} {
      set free 0
    }
  }
  if {$free} {
    dict lappend free_spares [[$inst getMaster] getName] $inst
  }
}
puts "eco: [llength [concat {*}[dict values $free_spares]]] free spare cells"

# Spare realizations
# Each function names the masters that can take it and, for each of its
# inputs, the pins that take that input. Pins left out stay on the tie-low
# net, so an AO22 with B low is an AND2 and an AOI21 with B low a NAND2.
set realizations {
  INV   {INVx1_ASAP7_75t_R {A} NAND2x1_ASAP7_75t_R {{A B}} NOR2x1_ASAP7_75t_R {{A B}}}
  AND2  {AND2x2_ASAP7_75t_R {A B} AO22x1_ASAP7_75t_R {A1 A2}}
  NAND2 {NAND2x1_ASAP7_75t_R {A B} AOI21x1_ASAP7_75t_R {A1 A2} AOI22x1_ASAP7_75t_R {A1 A2}}
  NOR2  {NOR2x1_ASAP7_75t_R {A B} AOI21x1_ASAP7_75t_R {{A1 A2} B} AOI22x1_ASAP7_75t_R {{A1 A2} {B1 B2}}}
  AOI21 {AOI21x1_ASAP7_75t_R {A1 A2 B}}
  AOI22 {AOI22x1_ASAP7_75t_R {A1 A2 B1 B2}}
  AO21  {AO22x1_ASAP7_75t_R {A1 A2 {B1 B2}}}
  BUF   {BUFx2_ASAP7_75t_R {A} AND2x2_ASAP7_75t_R {{A B}}}
  SDFF  {SDFHx1_ASAP7_75t_R {D} SDFHx2_ASAP7_75t_R {D}}
}

# Edits
# Every net that gains or loses a pin is kept for routing, and every new net
# of a change starts with the change's prefix, by which the gate count tells
# the changes apart.
set touched {}
set used {}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center [$iterm getInst]]
    }
  }
  error "eco: net [$net getName] has no driver"
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Spares and the dropout tap are dont_touch so that no repair takes them;
# the mark is lifted for the edit and put back.
proc connect {iterm net} {
  global touched
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] $old
  }
  $iterm connect $net
  dict set touched [$net getName] $net
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# Nearest free spare that can take a function, by Manhattan distance
# A spare with an SRAM between it and its anchor comes last: its wires would
# cross the SRAM on M5 to M7, where M6 is the only horizontal layer and full
# (95 router violations, mostly M6 shorts, on the 4:3 outline).
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set macro_penalty [expr {1000 * [$block getDbUnitsPerMicron]}]

proc across_macro {x1 y1 x2 y2} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box left bottom right top
    if {min($x1, $x2) < $right && max($x1, $x2) > $left && min($y1, $y2) < $top && max($y1, $y2) > $bottom} {
      return 1
    }
  }
  return 0
}

proc take_spare {function anchor} {
  global free_spares realizations macro_penalty
  lassign $anchor x y
  set best ""
  foreach {master pins} [dict get $realizations $function] {
    if {![dict exists $free_spares $master]} {
      continue
    }
    foreach inst [dict get $free_spares $master] {
      lassign [center $inst] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y) + [across_macro $x $y $sx $sy] * $macro_penalty}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $inst $pins]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no free spare for $function"
  }
  lassign $best distance inst pins
  set master [[$inst getMaster] getName]
  dict set free_spares $master [lsearch -all -inline -not -exact [dict get $free_spares $master] $inst]
  return [list $inst $pins]
}

# Wires a taken spare as a gate of a change and returns its output net,
# named NAME
proc wire_spare {spare inputs name} {
  global block used
  lassign $spare inst pins
  foreach input $inputs group $pins {
    foreach pin $group {
      connect [$inst findITerm $pin] $input
    }
  }
  set output [odb::dbNet_create $block $name]
  connect [$inst findITerm Y] $output
  dict set used [$inst getName] $name
  return $output
}

# A gate of a change in the spare nearest to ANCHOR, else to its inputs
proc gate {function name inputs {anchor {}}} {
  if {$anchor eq {}} {
    set anchor [centroid [lmap net $inputs {net_place $net}]]
  }
  return [wire_spare [take_spare $function $anchor] $inputs $name]
}

# Registers by their RTL names
# Synthesis keeps each register's name with a cell suffix after '$'.
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^([^$]+)\$} $name -> rtl_name]} {
    dict set registers [string map {\\ {}} $rtl_name] $inst
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "eco: no register $name"
  }
  return [dict get $registers $name]
}

# Inverted output of a register: every flop of the design has QN only
proc inverted {name} {
  return [[[register $name] findITerm QN] getNet]
}

# Change A: dropout beats stored with confidence 0
# Each confidence bit of the port register passes an AND with rc_dropout
# inverted, taken at its flop's D pin, behind the clamp and the hold buffers.
# One inverter for all 24 ANDs gave 458 ps of slew at the slow corner, so
# the ANDs share three inverters, eight each, in the order of their height.
set dropout_buffered [[[$block findInst dropout_buffer] findITerm Y] getNet]
set masks {}
for {set bit 0} {$bit < 32} {incr bit} {
  if {$bit % 4 != 3} {
    set flop [register "u_ibuf.port_soft\[$bit\]"]
    set spare [take_spare AND2 [center $flop]]
    lappend masks [list [lindex [center [lindex $spare 0]] 1] $bit $flop $spare]
  }
}
set dropout_inverters 3
set share [expr {[llength $masks] / $dropout_inverters}]
set masks [lsort -integer -index 0 $masks]
for {set first 0} {$first < [llength $masks]} {incr first $share} {
  set members [lrange $masks $first [expr {$first + $share - 1}]]
  set index [expr {$first / $share}]
  set dropout_n [gate INV a1_dropout_n$index [list $dropout_buffered] \
    [centroid [lmap member $members {center [lindex $member 3 0]}]]]
  foreach member $members {
    lassign $member height bit flop spare
    set d_pin [$flop findITerm D]
    connect $d_pin [wire_spare $spare [list [$d_pin getNet] $dropout_n] a1_dropout_soft_$bit]
  }
}

# Change B: EDGE, bit 8 of STATUS
# The traceback's odd state sits in trace_state. Its even state reaches the
# window edge from drift -W+1 by an insertion (decision 4 or 5) or from
# W-1 by a deletion (decision 2 or 3); the odd decisions of state s are
# word[102 + 3s +: 3].
proc odd_decision {state bit} {
  return [inverted "u_surv.word\[[expr {102 + 3 * $state + $bit}]\]"]
}
proc state_n {state} {
  return [inverted "u_surv.trace_state\[$state\]"]
}

# Even state at drift -W: states 2 and 3 with bit 2 set and bit 1 clear
set low_2 [gate NOR2 a1_edge_low_2 [list [state_n 2] [odd_decision 2 2]]]
set low_3 [gate NOR2 a1_edge_low_3 [list [state_n 3] [odd_decision 3 2]]]
set no_low [gate AOI22 a1_edge_no_low [list $low_2 [odd_decision 2 1] $low_3 [odd_decision 3 1]]]

# Even state at drift +W: states 30 and 31 with bit 2 clear and bit 1 set
set high_30 [gate NOR2 a1_edge_high_30 [list [state_n 30] [odd_decision 30 1]]]
set high_31 [gate NOR2 a1_edge_high_31 [list [state_n 31] [odd_decision 31 1]]]
set no_high [gate AOI22 a1_edge_no_high [list $high_30 [odd_decision 30 2] $high_31 [odd_decision 31 2]]]

# Odd state at either edge: states 0, 1, 32 and 33
set not_low [gate AND2 a1_edge_not_low [list [state_n 0] [state_n 1]]]
set not_high [gate AND2 a1_edge_not_high [list [state_n 32] [state_n 33]]]
set no_odd [gate AND2 a1_edge_no_odd [list $not_low $not_high]]
set no_even [gate AND2 a1_edge_no_even [list $no_low $no_high]]
set event [gate AOI21 a1_edge_event [list $no_odd $no_even [inverted u_surv.word_valid]]]

# The event crosses the survivor SRAMs to the bus registers. The AOI21x1
# drove that wire at 329 ps of slew at the slow corner, over the 320 ps
# limit, so a buffer beside it takes the wire.
set event [gate BUF a1_edge_event_buffered [list $event]]

# Sticky flop
# A spare scan flop holds EDGE, taken among the bus registers that it works
# with, so that only the event crosses the survivor SRAMs. The flop has no
# reset, so the core reset clears it through its D input. Its QN stays on
# the scan chain and also feeds the logic below.
set bus_registers [list u_ring.u_registers.reg_valid u_ring.u_registers.reg_write \
  "u_ring.u_registers.reg_write_data\[8\]" "u_ring.u_registers.own_read_data\[8\]"]
for {set bit 0} {$bit < 8} {incr bit} {
  lappend bus_registers "u_ring.u_registers.reg_address\[$bit\]"
}
set edge_flop [lindex [take_spare SDFF [centroid [lmap name $bus_registers {center [register $name]}]]] 0]
set edge_place [center $edge_flop]
set edge_n [[$edge_flop findITerm QN] getNet]
set reset [inverted u_core_reset_sync.sync_second]

# STATUS at address 0x02 on a valid bus cycle
proc address_n {bit} {
  return [inverted "u_ring.u_registers.reg_address\[$bit\]"]
}
set valid_a1 [gate NOR2 a1_edge_valid_a1 [list [address_n 1] [inverted u_ring.u_registers.reg_valid]]]
set zero_02 [gate NAND2 a1_edge_zero_02 [list [address_n 0] [address_n 2]]]
set zero_34 [gate NAND2 a1_edge_zero_34 [list [address_n 3] [address_n 4]]]
set zero_56 [gate NAND2 a1_edge_zero_56 [list [address_n 5] [address_n 6]]]
set zero_7 [gate NAND2 a1_edge_zero_7 [list [address_n 7] $valid_a1]]
set zero_low [gate NOR2 a1_edge_zero_low [list $zero_02 $zero_34]]
set zero_high [gate NOR2 a1_edge_zero_high [list $zero_56 $zero_7]]
set status_access [gate AND2 a1_edge_status_access [list $zero_low $zero_high]]

# Next EDGE
set write_8 [gate NOR2 a1_edge_write_8 [list [inverted u_ring.u_registers.reg_write] \
  [inverted "u_ring.u_registers.reg_write_data\[8\]"]]]
set kept [gate AOI21 a1_edge_kept [list $status_access $write_8 $edge_n] $edge_place]
set not_next [gate NOR2 a1_edge_not_next [list $event $kept] $edge_place]
set next [gate NOR2 a1_edge_next [list $reset $not_next] $edge_place]
connect [$edge_flop findITerm D] $next
dict set used [$edge_flop getName] a1_edge_next

# Read data bit 8
set read_edge [gate NOR2 a1_edge_read [list $edge_n $reset] $edge_place]
set read_term [gate AND2 a1_edge_read_term [list [inverted u_ring.u_registers.reg_write] $read_edge]]
set read_flop [register "u_ring.u_registers.own_read_data\[8\]"]
set read_pin [$read_flop findITerm D]
set read_data [gate AO21 a1_edge_read_data [list $status_access $read_term [$read_pin getNet]] [center $read_flop]]
connect $read_pin $read_data

puts "eco: [dict size $used] spare cells used, [dict size $touched] nets touched"

# Patched layout
# The touched nets lose their wires here, so that the routing session routes
# them anew: the router would take a kept wire up again all the same (a
# trial that kept the wires of the nets that only gained pins gave back 3 to
# 23 of their A0 segments). Every other net keeps A0's wires.
set touched_file [open $eco_dir/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  puts $touched_file $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $touched_file
write_def $eco_dir/patched.def

# Placement status of every instance
# A DEF holds PLACED and FIXED only, so the status of each instance that
# A0's database marks otherwise (LOCKED taps, for one) is kept for
# flow/eco_final.tcl, which reads the layout back from DEF.
set status_file [open $eco_dir/placement_status.txt w]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    puts $status_file [list [$inst getName] [$inst getPlacementStatus]]
  }
}
close $status_file

# Registers that A1 adds, by RTL name and instance
# The equivalence check pairs each with its register in the patched RTL,
# since a spare keeps its own instance name.
set registers_file [open $eco_dir/registers.txt w]
puts $registers_file "u_ring.u_registers.status_edge [$edge_flop getName]"
close $registers_file
