# Scan chains stitched again in clock leaf order, once the tree stands
# Sourced by flow/clock_tree.tcl before the repairs.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc corridor_stage {inst} {
  if {[string match u_pass_north.* [$inst getName]]} {
    return north
  } elseif {[string match u_pass_south.* [$inst getName]]} {
    return south
  }
  return ""
}

# Net that feeds a chain's first SI, behind the port buffer
proc chain_head {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $net
        }
        lappend loads $iterm
      }
    }
    set inst [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : ""}]
    if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} {
      error "scan_order: scan_in\[$chain\] reaches no SI through single buffers"
    }
    set net [[$inst findITerm Y] getNet]
  }
}

# Flops of each clock leaf, with the leaf's mean early arrival at the fast
# corner
proc leaves_of {flops} {
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set arrivals [dict create]
  dict for {leaf members} $leaves {
    set sum 0.0
    foreach inst $members {
      set sum [expr {$sum + [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] arrival_min_rise]}]
    }
    dict set arrivals $leaf [expr {$sum / [llength $members]}]
  }
  return [list $leaves $arrivals]
}

# Flops of one leaf from the one nearest to POSITION, each next the nearest
# left
proc leaf_tour {members position} {
  set tour {}
  while {[llength $members]} {
    set best 0
    set best_distance inf
    set index 0
    foreach inst $members {
      set d [distance [flop_center $inst] $position]
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set inst [lindex $members $best]
    lappend tour $inst
    set position [flop_center $inst]
    set members [lreplace $members $best $best]
  }
  return $tour
}

# One sequence over every leaf of a clock
# The sequence starts at the latest leaf. After each leaf it goes on to a leaf
# that arrives no later than scan_leaf_tolerance after it: the latest such
# leaf within scan_link_reach, else the nearest. The corridor's north and
# south stages never follow one another while another leaf is left. Leaves
# that only later ones are left to reach go in afterwards, each where it
# lengthens the sequence least between a leaf that arrives no earlier than
# the tolerance before it and one that arrives no later than the tolerance
# after it. Such a place always exists, so no link needs a lockup latch.
proc leaf_sequence {flops start} {
  global scan_leaf_tolerance scan_link_reach dbu
  lassign [leaves_of $flops] leaves arrivals
  set reach [expr {$scan_link_reach * $dbu}]
  set remaining [dict keys $leaves]
  set leaf [lindex [lsort -real -decreasing -stride 2 -index 1 $arrivals] 0]
  set position $start
  set sequence {}
  while 1 {
    set tour [leaf_tour [dict get $leaves $leaf] $position]
    lappend sequence {*}$tour
    set position [flop_center [lindex $tour end]]
    set remaining [lsearch -all -inline -not -exact $remaining $leaf]
    if {![llength $remaining]} {
      break
    }
    set stage [corridor_stage [lindex $tour end]]
    set limit [expr {[dict get $arrivals $leaf] + $scan_leaf_tolerance}]
    set near {}
    set far {}
    foreach candidate $remaining {
      if {[dict get $arrivals $candidate] > $limit} {
        continue
      }
      set members [dict get $leaves $candidate]
      set gap inf
      foreach inst $members {
        set gap [expr {min($gap, [distance [flop_center $inst] $position])}]
      }
      set crossing [expr {$stage ne "" && [corridor_stage [lindex $members 0]] ni [list "" $stage]}]
      set entry [list $candidate $gap [dict get $arrivals $candidate] $crossing]
      if {$gap <= $reach && !$crossing} {
        lappend near $entry
      } else {
        lappend far $entry
      }
    }
    if {[llength $near]} {
      set leaf [lindex [lsort -real -decreasing -index 2 $near] 0 0]
    } elseif {[llength $far]} {
      set leaf [lindex [lsort -real -index 1 [lsort -integer -index 3 $far]] 0 0]
    } else {
      break
    }
  }
  foreach leaf [lsort -command [list by_arrival $arrivals] $remaining] {
    set sequence [insert_leaf $sequence [dict get $leaves $leaf] [dict get $arrivals $leaf] $arrivals]
  }
  return [list $sequence [llength $remaining]]
}

proc by_arrival {arrivals a b} {
  return [expr {[dict get $arrivals $b] > [dict get $arrivals $a] ? 1 : -1}]
}

proc leaf_arrival {inst arrivals} {
  return [dict get $arrivals [[[$inst findITerm CLK] getNet] getName]]
}

# A late leaf put into the sequence where it adds the least length
proc insert_leaf {sequence members arrival arrivals} {
  global scan_leaf_tolerance
  set stage [corridor_stage [lindex $members 0]]
  set tour [leaf_tour $members [flop_center [lindex $members 0]]]
  set head [flop_center [lindex $tour 0]]
  set tail [flop_center [lindex $tour end]]
  set best_cost inf
  set best {}
  for {set index 1} {$index < [llength $sequence]} {incr index} {
    set before [lindex $sequence [expr {$index - 1}]]
    set after [lindex $sequence $index]
    if {[leaf_arrival $before $arrivals] < $arrival - $scan_leaf_tolerance
        || [leaf_arrival $after $arrivals] > $arrival + $scan_leaf_tolerance} {
      continue
    }
    if {$stage ne "" && ([corridor_stage $before] ni [list "" $stage] || [corridor_stage $after] ni [list "" $stage])} {
      continue
    }
    set from [flop_center $before]
    set to [flop_center $after]
    foreach {first last order} [list $head $tail $tour $tail $head [lreverse $tour]] {
      set cost [expr {[distance $from $first] + [distance $last $to] - [distance $from $to]}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $index $order]
      }
    }
  }
  return [insert_best $sequence $best_cost $best "a leaf of [llength $members] flops at $arrival ps"]
}

# The sequence with ORDER put in at INDEX, where BEST is {INDEX ORDER} and
# COST is inf if no place was found for WHAT
proc insert_best {sequence cost best what} {
  if {$cost == inf} {
    error "scan_order: no place in the sequence for $what"
  }
  lassign $best index order
  return [linsert $sequence $index {*}$order]
}

# The early branch's flops put into the sequence as one run
# The branch's leaves arrive ahead of every other leaf, so a link into the
# run keeps more hold than a link within a leaf, and the one link out of it
# is the only one that launches early. The run goes where no chain ends on
# it, since a chain's last flop drives scan_out, whose minimum delay is 0 in
# scan_shift, and where it lengthens the sequence least, among the places
# whose next flop arrives no later than scan_leaf_tolerance after the run's
# last. Where no such place exists, the cheapest place is taken and the link
# out is measured for a lockup latch below. COUNT is the length of the whole
# sequence and PIECES the number of chains that it is cut into.
proc insert_branch {sequence run arrivals count pieces} {
  global scan_leaf_tolerance
  set tails {}
  for {set piece 0} {$piece < $pieces} {incr piece} {
    lappend tails [expr {($piece + 1) * $count / $pieces - 1}]
  }
  set length [llength $run]
  set best_cost inf
  set best_held 0
  set best {}
  for {set index 0} {$index < [llength $sequence]} {incr index} {
    set ends 0
    foreach tail $tails {
      if {$tail >= $index && $tail < $index + $length} {
        set ends 1
      }
    }
    set after [lindex $sequence $index]
    set before [expr {$index ? [lindex $sequence [expr {$index - 1}]] : ""}]
    if {$ends || [corridor_stage $after] eq "south" || ($before ne "" && [corridor_stage $before] eq "south")} {
      continue
    }
    set to [flop_center $after]
    foreach order [list $run [lreverse $run]] {
      set last [lindex $order end]
      set held [expr {[leaf_arrival $after $arrivals] <= [leaf_arrival $last $arrivals] + $scan_leaf_tolerance}]
      set cost [distance [flop_center $last] $to]
      if {$before ne ""} {
        set from [flop_center $before]
        set cost [expr {$cost + [distance $from [flop_center [lindex $order 0]]] - [distance $from $to]}]
      }
      if {$held > $best_held || ($held == $best_held && $cost < $best_cost)} {
        set best_cost $cost
        set best_held $held
        set best [list $index $order]
      }
    }
  }
  return [insert_best $sequence $best_cost $best "the early branch's [llength $run] flops"]
}

proc on_branch {inst} {
  return [string match u_pass_north.* [$inst getName]]
}

# Scan flops by clock
source [file dirname [info script]]/scan_flops.tcl
set core_flops [scan_flops_of clk]
set ring_flops [scan_flops_of ring_clk]
foreach inst [concat $core_flops $ring_flops] {
  if {[string match SDFL* [[$inst getMaster] getName]]} {
    error "scan_order: [$inst getName] is a falling-edge flop, which the leaf order does not place"
  }
}

# Chains by port, west to east
set core_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain != $ring_chain} {
    lappend core_chains [list $chain [[[$block findBTerm "scan_in\[$chain\]"] getBBox] xMin]]
  }
}
set core_chains [lmap entry [lsort -integer -index 1 $core_chains] {lindex $entry 0}]

set heads [dict create]
set old_nets {}
foreach chain [concat $core_chains $ring_chain] {
  dict set heads $chain [chain_head $chain]
}
foreach inst [concat $core_flops $ring_flops] {
  set iterm [$inst findITerm SI]
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
}

# Sequences cut into chains of equal length
file mkdir $build_dir/cts
set report [open $build_dir/cts/chains.txt w]
set inserted_leaves 0
set late_links 0
set crossing_links 0
set long_links 0
set stage_links 0
set branch_exits {}
foreach {chains flops} [list $core_chains $core_flops [list $ring_chain] $ring_flops] {
  set start [flop_center [lindex [[$block findBTerm "scan_in\[[lindex $chains 0]\]"] getBPins] 0]]
  set branch [lmap inst $flops {expr {[on_branch $inst] ? $inst : [continue]}}]
  set others [lmap inst $flops {expr {[on_branch $inst] ? [continue] : $inst}}]
  lassign [leaf_sequence $others $start] sequence inserted
  incr inserted_leaves $inserted
  lassign [leaves_of $flops] - arrivals
  set count [llength $flops]
  set pieces [llength $chains]
  if {[llength $branch]} {
    lassign [leaf_sequence $branch [flop_center [lindex $branch 0]]] run inserted
    incr inserted_leaves $inserted
    set sequence [insert_branch $sequence $run $arrivals $count $pieces]
  }
  if {[llength $sequence] != $count} {
    error "scan_order: the sequence holds [llength $sequence] of $count flops"
  }
  set piece 0
  foreach chain $chains {
    set first [expr {$piece * $count / $pieces}]
    set last [expr {($piece + 1) * $count / $pieces - 1}]
    set members [lrange $sequence $first $last]
    set previous [dict get $heads $chain]
    set launch ""
    set index $first
    foreach inst $members {
      if {$launch ne ""} {
        if {[on_branch $launch] && ![on_branch $inst]} {
          lappend branch_exits [list $launch $inst]
        } elseif {[leaf_arrival $inst $arrivals] > [leaf_arrival $launch $arrivals] + $scan_leaf_tolerance} {
          incr late_links
        }
        set launch_leaf [[[$launch findITerm CLK] getNet] getName]
        if {$launch_leaf ne [[[$inst findITerm CLK] getNet] getName]} {
          incr crossing_links
          if {[distance [flop_center $launch] [flop_center $inst]] > $scan_link_reach * $dbu} {
            incr long_links
          }
        }
        if {[corridor_stage $launch] ne "" && [corridor_stage $inst] ne "" && [corridor_stage $launch] ne [corridor_stage $inst]} {
          incr stage_links
        }
      }
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_${chain}_[expr {$index - $first}]"]
      }
      set previous [$output getNet]
      set launch $inst
      incr index
    }
    if {[on_branch $launch]} {
      error "scan_order: chain $chain ends on the early branch, at [$launch getName]"
    }
    set gate [$block findInst scan_out_gate_$chain]
    [$gate findITerm A] connect $previous
    lassign [$launch getLocation] x y
    $gate setLocation $x $y
    puts $report "chain $chain 0 falling [llength $members] rising"
    foreach inst $members {
      puts $report "  [$inst getName]"
    }
    puts "scan_order: chain $chain, [llength $members] flops"
    incr piece
  }
}
close $report
if {$stage_links || $late_links} {
  error "scan_order: $stage_links links join the corridor's north and south stages, $late_links go to a leaf over $scan_leaf_tolerance ps later"
}
puts "scan_order: $crossing_links links cross leaves, $long_links of them longer than $scan_link_reach um, $inserted_leaves leaves put in afterwards"

# Links out of the early branch
# Each gets a lockup latch, transparent while its launching leaf's clock is
# low, so that the capturing flop sees the bit only after the next falling
# edge, whatever lead the branch takes from one build to the next. A bare
# link would need its estimate to clear the margin by the estimates' loss on
# scan links, up to 18.9 ps in a trial sign-off (trial_1_4a,
# runs/release_1_4.rst), where the link out of the branch kept 27.3 ps on
# placement estimates and 25.3 ps at sign-off; one latch costs less than
# that judgement. The link's bare hold is still timed and printed, in shift
# (scan_en free) at the fast corner on placement estimates.
set lockup_cell DLLx1_ASAP7_75t_R
set lockups 0
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
foreach link $branch_exits {
  lassign $link launch capture
  set ends [find_timing_paths -to [get_pins [$capture getName]/SI] -path_delay min -corner fast]
  if {![llength $ends]} {
    error "scan_order: no hold path from [$launch getName] to [$capture getName]/SI"
  }
  set slack [expr {[[lindex $ends 0] slack] * 1e12}]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_cell] scan_lockup_$lockups]
  set si [$capture findITerm SI]
  set link_net [$si getNet]
  $si disconnect
  [$latch findITerm D] connect $link_net
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  set latch_net [odb::dbNet_create $block scan_lockup_${lockups}_net]
  [$latch findITerm Q] connect $latch_net
  $si connect $latch_net
  lassign [$launch getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  incr lockups
  puts [format "scan_order: link out of the early branch, %s to %s, %.1f um, bare hold %.1f ps at the fast corner, lockup latch %s" \
    [$launch getName] [$capture getName] [expr {[distance [flop_center $launch] [flop_center $capture]] / double($dbu)}] \
    $slack [$latch getName]]
}
set_case_analysis 0 [get_ports scan_en]
puts "scan_order: [llength $branch_exits] links out of the early branch, $lockups lockup latches"

# Buffers left without a load on the old links
set removed 0
set work $old_nets
while {[llength $work]} {
  set net [$block findNet [lindex $work end]]
  set work [lrange $work 0 end-1]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$loads || $driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend work [$input getName]
  }
}
puts "scan_order: $removed buffers of the old links removed"
global_connect
