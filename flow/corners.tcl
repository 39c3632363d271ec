# Corner loading and reports shared by the stages after placement

source [file dirname [info script]]/load.tcl

# Clock trunks keep to M4 and above, whose resistance is half of M2's,
# because the root net crosses the die.
set clock_trunk_layers M4-M7

# Slew and load repair
# scan_en is constant under case analysis in the functional constraints, so
# the timer gives its buffer tree no slew and the repairs size that tree
# blind: sign-off read up to 368 ps there against the 320 ps limit. The case
# analysis is lifted while slew and load are repaired, and a fifth of each
# limit is kept in hand for the routed wires.
set slew_margin 20
set cap_margin 20

proc repair_slew_and_load {} {
  global slew_margin cap_margin
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  set_case_analysis 0 [get_ports scan_en]
}

# Repair margins
# The repairs after the tree and on the global routes both aim this far past
# zero. With a hold margin of 15 ps every scan link between two leaves ended
# at 13 to 15 ps, extraction then took up to 7 ps off the estimate, and the
# metal-only changes of A1 can add no hold buffer of their own. With setup
# margins of 15 and 10 ps the repairs stopped short on the paths from the
# BMU into the ACS metric loop, which came out 41 ps at the slow corner on
# the 4:3 outline, and 40 ps gave 76 ps.
set setup_margin 40
set hold_margin 30

# Liberty by corner
# The SRAMs have a typical view only, which every corner reads; the
# constraints widen its delays and checks.
proc corner_libs {corner} {
  global slow_libs
  set tag [dict get {slow SS typical TT fast FF} $corner]
  return [lmap lib $slow_libs {string map [list _SS_ _${tag}_] $lib}]
}

proc read_corner_kit {corners} {
  global tech_lef cell_lefs macro_lefs
  define_corners {*}$corners
  read_lef -tech $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef -library $lef
  }
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_corners {stage corners {tree_built 1}} {
  global build_dir design sdc_file platform_dir
  read_corner_kit $corners
  read_db $build_dir/$stage/$design.odb
  set ::clock_tree_built $tree_built
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Tool hooks
# A hook file of the layout tool (LAYOUT_HOOKS) may add its own options to a
# command. Without one the stages run on plain commands.
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
proc tool_options {command} {
  if {[llength [info commands ::hook::options]]} {
    return [::hook::options $command]
  }
  return {}
}

# Threshold voltage shares
proc report_vt_share {} {
  set counts {R 0 L 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
      dict incr counts $vt
      incr total
    }
  }
  puts [format "vt_share: %d cells, RVT %.1f%%, LVT %.1f%%, SLVT %.1f%% (limit 32%%)" $total \
    [expr {100.0 * [dict get $counts R] / $total}] [expr {100.0 * [dict get $counts L] / $total}] \
    [expr {100.0 * [dict get $counts SL] / $total}]]
}

# Timing summary of a stage
proc report_stage {stage corners} {
  global build_dir
  set reports $build_dir/$stage
  foreach corner $corners {
    puts [format "%s: %s corner, worst setup slack %.1f ps, worst hold slack %.1f ps" $stage $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_design_area
  report_vt_share
  report_clock_skew
  report_clock_latency
  report_worst_slack -max > $reports/timing.rpt
  report_worst_slack -min >> $reports/timing.rpt
  report_tns >> $reports/timing.rpt
  report_checks -path_delay max -sort_by_slack -group_path_count 30 -endpoint_path_count 1 -format end >> $reports/timing.rpt
  report_checks -path_delay min -sort_by_slack -group_path_count 30 -endpoint_path_count 1 -format end >> $reports/timing.rpt
  report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> $reports/timing.rpt
  report_checks -path_delay min -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> $reports/timing.rpt
  report_clock_skew >> $reports/timing.rpt
  report_clock_latency >> $reports/timing.rpt
  report_design_area > $reports/area.rpt
}

# Regions lifted for the tree builder and the repairs
# Both keep every new cell out of the unit regions, because no new cell
# belongs to one: leaf buffers of the BMU and ACS then stood 35 um from their
# registers. The regions are taken off while these steps run and put back
# before detailed placement. A new cell that stands inside a region joins it
# while the region's rows stay under region_fill, and is pushed out of it
# otherwise: the pass-through regions hold only registers, and their input
# hold buffers would overfill them.
set region_fill 0.85

proc lift_regions {} {
  set block [ord::get_db_block]
  set saved {}
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set members {}
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        lappend members [$inst getName]
      }
    }
    lappend saved [list [$region getName] [$region getRegionType] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $members]
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
  return $saved
}

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

proc restore_regions {saved} {
  global region_fill
  set block [ord::get_db_block]
  set joined 0
  set pushed 0
  foreach entry $saved {
    lassign $entry name type box members
    lassign $box x1 y1 x2 y2
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    $region setRegionType $type
    set group [odb::dbGroup_create $region $name]
    set used 0.0
    foreach member $members {
      set inst [$block findInst $member]
      if {$inst ne "NULL"} {
        $group addInst $inst
        set used [expr {$used + [cell_area $inst]}]
      }
    }
    set candidates {}
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        if {[$inst isFixed]} {
          set used [expr {$used + [cell_area $inst]}]
        } else {
          lappend candidates $inst
        }
      }
    }
    set limit [expr {$region_fill * double($x2 - $x1) * ($y2 - $y1)}]
    foreach inst $candidates {
      set area [cell_area $inst]
      if {$used + $area <= $limit} {
        $group addInst $inst
        set used [expr {$used + $area}]
        incr joined
      } else {
        incr pushed
      }
    }
  }
  puts "restore_regions: $joined cells joined a region, $pushed pushed out of a full one"
}

# Clock nets below a clock net, through buffers and inverters, and through
# clock gates unless through_gates is 0
proc clock_nets_below {net {through_gates 1}} {
  set nets {}
  set work [list $net]
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output NULL
      if {[regexp {^(BUF|INV)} $master]} {
        set output [$inst findITerm Y]
      } elseif {$through_gates && [string match ICG* $master]} {
        set output [$inst findITerm GCLK]
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend work [$output getNet]
      }
    }
  }
  return $nets
}

# Register clock pins below a clock net, through buffers and clock gates
proc clock_sinks_below {net} {
  set pins {}
  foreach clock_net [clock_nets_below $net] {
    foreach iterm [$clock_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}
