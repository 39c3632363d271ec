# SLVT share and spare cells on the placed or routed design

source flow/load.tcl
read_kit
set def_file [expr {[info exists ::env(TARGETS_DEF)] ? $::env(TARGETS_DEF) : "$build_dir/final/$design.def"}]
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc fail {check detail} {
  global failures
  if {[incr failures] <= 40} {
    puts "check_targets: FAIL $check: $detail"
  }
}
proc note {text} {
  puts "check_targets: $text"
}

# Instances
# Fill, decap and tap cells have no function, so the shares count only the
# other instances, SRAMs included. Their share over every instance is given
# too.
set slvt_limit 0.32
set physical_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
set all_count 0
set all_slvt 0
set logic {}
set logic_slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set slvt [string match *_ASAP7_75t_SL [$master getName]]
  incr all_count
  incr all_slvt $slvt
  if {[$master getType] ni $physical_types} {
    lappend logic $inst
    incr logic_slvt $slvt
  }
}
if {[llength $logic] == 0} {
  fail instances "no instance in $def_file"
  exit 1
}
note "$def_file: $all_count instances, [llength $logic] without fill, decap and tap cells"

# SLVT share
set logic_share [expr {double($logic_slvt) / [llength $logic]}]
set all_share [expr {double($all_slvt) / $all_count}]
note [format "SLVT %d of %d instances (%.2f%%), %d of all %d (%.2f%%), limit %.0f%%" \
  $logic_slvt [llength $logic] [expr {100 * $logic_share}] $all_slvt $all_count [expr {100 * $all_share}] \
  [expr {100 * $slvt_limit}]]
if {$logic_share > $slvt_limit || $all_share > $slvt_limit} {
  fail slvt [format "%.2f%% of the instances are SLVT" [expr {100 * max($logic_share, $all_share)}]]
}

# Spare groups
# Spares are named spare_GROUP_INDEX, beside the group's tie cell
# spare_GROUP_tie. Every group must hold gates and at least one scan flop.
set groups [dict create]
set flop_counts [dict create]
set gate_counts [dict create]
set masters [dict create]
foreach inst $logic {
  if {![regexp {^spare_([0-9]+)_([0-9]+)$} [$inst getName] -> group]} {
    continue
  }
  set master [[$inst getMaster] getName]
  dict lappend groups $group $inst
  dict incr masters [regsub {_ASAP7_75t_.*} $master ""]
  dict incr flop_counts $group [string match SDF* $master]
  dict incr gate_counts $group [expr {![string match SDF* $master]}]
}
set spare_count 0
set spare_flops 0
dict for {group members} $groups {
  set flops [dict get $flop_counts $group]
  set gates [dict get $gate_counts $group]
  incr spare_count [llength $members]
  incr spare_flops $flops
  if {$flops == 0 || $gates == 0} {
    fail spares "group $group holds $gates gates and $flops scan flops"
  }
}
set share [expr {100.0 * $spare_count / [llength $logic]}]
note [format "%d spare cells (%d scan flops) in %d groups, %.2f%% of %d instances" \
  $spare_count $spare_flops [dict size $groups] $share [llength $logic]]
note "spare cells by type: [lsort -stride 2 -index 0 $masters]"
if {$share < 2.0 || $share > 3.0} {
  fail spares [format "spare cells are %.2f%% of the instances, outside 2.0 to 3.0%%" $share]
}

# Reach
# Manhattan distance from each instance's outline to the nearest group's
# outline, for the instances that the clock tree and repair added or moved.
set spare_reach 25.0
set outlines {}
dict for {group members} $groups {
  set x1 inf
  set y1 inf
  set x2 -inf
  set y2 -inf
  foreach inst $members {
    set box [$inst getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  lappend outlines [list $x1 $y1 $x2 $y2]
}
set farthest 0
set farthest_name ""
set beyond {}
foreach inst $logic {
  if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set nearest inf
  foreach outline $outlines {
    lassign $outline x1 y1 x2 y2
    set dx [expr {max(0, max($x1 - [$box xMax], [$box xMin] - $x2))}]
    set dy [expr {max(0, max($y1 - [$box yMax], [$box yMin] - $y2))}]
    set nearest [expr {min($nearest, $dx + $dy)}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
  if {$nearest / double($dbu) > $spare_reach} {
    lappend beyond [list [$inst getName] [expr {$nearest / double($dbu)}] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}
note [format "farthest instance from a spare group: %s at %.2f um" $farthest_name [expr {$farthest / double($dbu)}]]
foreach entry [lrange [lsort -real -decreasing -index 1 $beyond] 0 9] {
  fail spares [format "%s at (%.1f, %.1f) um is %.2f um from the nearest spare group" \
    [lindex $entry 0] [lindex $entry 2] [lindex $entry 3] [lindex $entry 1]]
}
if {[llength $beyond] > 0} {
  note "[llength $beyond] instances lie more than $spare_reach um from a spare group"
}

# Spare flops on the clock tree and the chains
# The clock pin is followed back through the tree's buffers and inverters to
# its port, and no clock gate may lie on the way. SE must reach scan_en
# through buffers, SI must be driven, and QN must go on along a chain.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc trace_back {net} {
  set gated 0
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $gated]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [list [$driver getName] $gated]
    }
  }
  return [list "" $gated]
}
# A scan output goes on, through buffers and inverters (hold buffers among
# them), to a flop's SI or a scan-out gate.
proc reaches_chain {net} {
  set work [list $net]
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" || [string match scan_out_gate_* [$inst getName]]} {
        return 1
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend work [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}
set leaves [dict create]
dict for {group members} $groups {
  foreach inst $members {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    lassign [trace_back [[$inst findITerm CLK] getNet]] root gated
    if {$root ne "clk" || $gated} {
      fail spares "spare flop $name is clocked from '$root'[expr {$gated ? " behind a clock gate" : ""}]"
    }
    dict set leaves [[[$inst findITerm CLK] getNet] getName] 1
    set enable [lindex [trace_back [[$inst findITerm SE] getNet]] 0]
    if {$enable ne "scan_en"} {
      fail spares "spare flop $name has SE from '$enable', not scan_en"
    }
    set scan_input [[$inst findITerm SI] getNet]
    if {$scan_input eq "NULL" || ([driver_of $scan_input] eq "" && [llength [$scan_input getBTerms]] == 0)} {
      fail spares "spare flop $name has no driven SI"
    }
    if {![reaches_chain [[$inst findITerm QN] getNet]]} {
      fail spares "spare flop $name: its QN reaches no scan input or scan-out gate"
    }
  }
}
note "$spare_flops spare flops on [dict size $leaves] clock nets of clk, none behind a clock gate"

note "$failures failures"
if {$failures > 0} {
  exit 1
}
