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
# With setup margins of 15 and 10 ps the repairs stopped short on the paths
# from the BMU into the ACS metric loop, which came out 41 ps at the slow
# corner on the 4:3 outline, and 40 ps gave 76 ps.
# The hold margin covers what extraction takes off the repair's estimate at
# the fast corner: the loss, estimate less sign-off slack, measured over every
# hold endpoint by make hold-correlation, bare and buffered links apart. The
# loss grows with a path's delay and wire, so it matters where the repaired
# endpoints end, estimated below 40 ps: there it was at most 9.7 ps on release
# 1.2's first full pass (margin 15 ps, sign-off of its A0 with slack,
# clocks, electrical and placement) and 9.0 ps on its third; above 40 ps
# every band's worst loss stays below its lower edge (29.4 ps at most, on
# SRAM data inputs estimated over 100 ps). Release 1.2's margin was 9.7 ps
# and a guard of 3 ps, 13 ps; release 1.3's layout asked 13.2 ps. Release
# 1.4's tree was measured by sign-offs of its slack and clocks
# (runs/release_1_4.rst): below 40 ps the loss was at most 11.6 ps with a
# 13 ps margin (trial_1_4b), 17.1 ps with a 14.6 ps margin (trial_1_4c, on a
# buffered scan link into u_realign.reg_read_data[24]) and 17.2 ps with a
# 20.1 ps margin (trial_1_4d, on a bare scan link into
# u_ibuf.window_low[5]), so the margin is 17.2 ps and a guard of 3.3 ps.
# Release 1.5's layout, with the SRAMs' clock gates and the taps' corrections
# measured again, lost at most 19.2 ps below 40 ps (trial T3 of release 1.5,
# runs/release_1_5.rst, on a scan link into u_realign.track_tag[5][3] from a
# cell that is not a flop of its leaf), so the margin is that loss and a
# guard of 3 ps.
# Release 1.1 repaired to 30 ps and carried 8,413 hold buffers.
set setup_margin 40
set hold_margin 22.2

# Hold reserve on the paths that A1 changes
# A1 reroutes the output nets of these registers whole and rewires the data
# inputs of the last two groups (flow/eco.tcl), and it can add no hold
# buffer. Every register that they feed, directly or through logic, is
# repaired to eco_hold_reserve (ps) above the margin, by a larger hold
# uncertainty on its clock pin while the repair runs (both clocks have 8 ps).
# Release 1.1's A1 moved no endpoint's hold at the fast corner by more than
# 1.5 ps against its A0 (sign-off runs signoff_1_1_a0 and signoff_1_1_a1), so
# 5 ps covers a rerouted net three times over; make a1-hold reports A1's hold
# on these paths against it.
set eco_hold_reserve 5.0
set clock_hold_uncertainty 8.0
set eco_tapped_registers {
  u_surv.word[109] u_surv.word[110] u_surv.word[112] u_surv.word[113]
  u_surv.word[193] u_surv.word[194] u_surv.word[196] u_surv.word[197]
  u_surv.trace_state[0] u_surv.trace_state[1] u_surv.trace_state[2] u_surv.trace_state[3]
  u_surv.trace_state[30] u_surv.trace_state[31] u_surv.trace_state[32] u_surv.trace_state[33]
  u_surv.word_valid u_core_reset_sync.sync_second
  u_ring.u_registers.reg_valid u_ring.u_registers.reg_write u_ring.u_registers.reg_write_data[8]
  u_ring.u_registers.reg_address[0] u_ring.u_registers.reg_address[1] u_ring.u_registers.reg_address[2]
  u_ring.u_registers.reg_address[3] u_ring.u_registers.reg_address[4] u_ring.u_registers.reg_address[5]
  u_ring.u_registers.reg_address[6] u_ring.u_registers.reg_address[7]
}
set eco_rewired_registers {u_ring.u_registers.own_read_data[8]}
for {set bit 0} {$bit < 32} {incr bit} {
  if {$bit % 4 != 3} {
    lappend eco_rewired_registers "u_ibuf.port_soft\[$bit\]"
  }
}

# Clock pins of the registers and SRAMs that A1's changes reach through at
# most eco_reserve_levels cells. Longer paths keep far more hold than the
# reserve.
set eco_reserve_levels 2
proc eco_reserve_pins {} {
  global eco_tapped_registers eco_rewired_registers eco_reserve_levels
  set wanted [dict create]
  foreach name [concat $eco_tapped_registers $eco_rewired_registers] {
    dict set wanted $name 1
  }
  set outputs {}
  set clock_pins [dict create]
  set found 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^([^$]+)\$} [$inst getName] -> rtl_name]} {
      continue
    }
    set rtl_name [string map {\\ {}} $rtl_name]
    if {![dict exists $wanted $rtl_name]} {
      continue
    }
    incr found
    if {$rtl_name in $eco_tapped_registers} {
      lappend outputs [[$inst findITerm QN] getNet]
    } else {
      dict set clock_pins [$inst getName] [sta::db_to_sta_pin [$inst findITerm CLK]]
    }
  }
  if {$found != [dict size $wanted]} {
    error "eco_reserve_pins: $found of the [dict size $wanted] registers that A1 changes found"
  }
  set seen [dict create]
  for {set level 0} {$level <= $eco_reserve_levels} {incr level} {
    set nets $outputs
    set outputs {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        set clock_iterm NULL
        foreach clock_pin {CLK clk} {
          if {[$inst findITerm $clock_pin] ne "NULL"} {
            set clock_iterm [$inst findITerm $clock_pin]
          }
        }
        if {$clock_iterm ne "NULL"} {
          dict set clock_pins [$inst getName] [sta::db_to_sta_pin $clock_iterm]
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend outputs [$output getNet]
          }
        }
      }
    }
  }
  return [dict values $clock_pins]
}

# Pass-through inputs' own margin
# The data pins of pass-through stage one take the pt_* ports alone, through
# their port buffers, and their estimates lose far less against sign-off than
# the scan links that set hold_margin: at most 6.9 ps (trial_1_4c) and 5.6 ps
# (trial_1_4d) over all 289 (runs/release_1_4.rst). The hold repair leaves
# them out at hold_margin and repairs them to pass_hold_margin afterwards,
# that loss and a guard of 3.1 ps.
set pass_hold_margin 10.0
proc pass_input_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_pass_north.* [$inst getName]]} {
      lappend pins [sta::db_to_sta_pin [$inst findITerm D]]
    }
  }
  if {[llength $pins] != $::pass_bits} {
    error "pass_input_pins: [llength $pins] data pins of pass-through stage one, not $::pass_bits"
  }
  return $pins
}

# Scan links within a leaf
# A scan link whose two flops hang on the same leaf net loses little of its
# estimate against sign-off, since both see the same clock wire: at most
# 6.7 ps over the 5,786 such links estimated below 40 ps, against 16.3 ps on
# links across leaves (trial T3 of release 1.5, runs/release_1_5.rst). The
# hold repair treats them as the pass-through inputs, at pass_hold_margin,
# that loss and a guard of 3.3 ps. A link is the SI pin of a flop whose
# chain predecessor, through buffers and inverters, is a flop on the same
# clock net.
proc leaf_link_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set si [$inst findITerm SI]
    set clock [$inst findITerm CLK]
    if {$si eq "NULL" || $clock eq "NULL" || [$si getNet] eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set driver [[$si getNet] getFirstDriverInst]
    while {$driver ne "NULL" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      set driver [[[$driver findITerm A] getNet] getFirstDriverInst]
    }
    if {$driver eq "NULL"} {
      continue
    }
    set driver_clock [$driver findITerm CLK]
    if {$driver_clock ne "NULL" && [$driver_clock getNet] eq [$clock getNet]} {
      lappend pins [sta::db_to_sta_pin $si]
    }
  }
  if {![llength $pins]} {
    error "leaf_link_pins: no scan link within a leaf"
  }
  return $pins
}

# Repairs with a record of their hold cells
# Each repair appends the hold cells that it adds to hold_buffers.txt in its
# stage's folder, one name a line, and the count by class
# (scripts/hold_buffers.py) knows a hold buffer by this record alone. The
# hold repair's record is every cell that it adds. The setup repair also
# mends the hold misses that its own moves leave, and of the cells that it
# adds, those carry the repair's hold prefix in their names.
proc cell_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc record_hold_cells {stage before pattern} {
  global build_dir
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]] && [regexp $pattern [$inst getName]]} {
      lappend added [$inst getName]
    }
  }
  set path $build_dir/$stage/hold_buffers.txt
  set fresh [expr {![file exists $path]}]
  set record [open $path a]
  if {$fresh} {
    puts $record "# Cells added by the hold repairs of stage $stage, written by flow/corners.tcl"
  }
  foreach name $added {
    puts $record $name
  }
  close $record
  return [llength $added]
}

proc repair_setup_recorded {stage margin} {
  set before [cell_names]
  repair_timing -setup -setup_margin $margin
  puts "repair_setup: [record_hold_cells $stage $before {^hold[0-9]+$}] hold cells added at $stage"
}

proc repair_hold_recorded {stage margin} {
  global build_dir eco_hold_reserve clock_hold_uncertainty
  set before [cell_names]
  set reserved [eco_reserve_pins]
  set listing [open $build_dir/$stage/reserve_pins.txt w]
  puts $listing "# Clock pins that keep the hold reserve of A1's paths at stage $stage, written by flow/corners.tcl"
  foreach pin $reserved {
    puts $listing [get_full_name $pin]
  }
  close $listing
  set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $eco_hold_reserve}] $reserved
  puts "repair_hold: [llength $reserved] clock pins keep a reserve of $eco_hold_reserve ps"
  set near_pins [concat [pass_input_pins] [leaf_link_pins]]
  puts "repair_hold: [llength $near_pins] pass-through inputs and scan links within a leaf at $::pass_hold_margin ps"
  set_false_path -hold -to $near_pins
  repair_timing -hold -hold_margin $margin
  unset_path_exceptions -hold -to $near_pins
  repair_timing -hold -hold_margin $::pass_hold_margin
  unset_clock_uncertainty -hold $reserved
  puts "repair_hold: [record_hold_cells $stage $before {}] cells added at $stage with a margin of $margin ps"
}

# Estimated hold slack of every endpoint at one corner, in ps, for the
# correlation with sign-off's extracted slack (scripts/hold_correlation.py)
proc write_hold_estimate {stage corner} {
  global build_dir
  set out [open $build_dir/$stage/hold_estimate_$corner.tsv w]
  puts $out "# Estimated hold slack (ps) of each endpoint at the $corner corner after stage $stage, written by flow/corners.tcl"
  set count 0
  foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 10000000 -endpoint_path_count 1] {
    puts $out [format "%s\t%.3f" [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]]
    incr count
  }
  close $out
  puts "write_hold_estimate: $count endpoints at the $corner corner after $stage"
}

# Estimated setup slack of every endpoint at the slow corner, with the start
# of its worst path, in the layout of a sign-off timing table
# (scripts/setup_classes.py reads both)
proc write_setup_estimate {stage} {
  global build_dir
  set out [open $build_dir/$stage/setup_estimate.tsv w]
  puts $out "# Estimated setup slack (ns) of each endpoint after stage $stage, written by flow/corners.tcl"
  set count 0
  foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $end startpoint]]
    puts $out [format "slack\tmax\tsetup\t0\t%.6f\t%s\t%s" [expr {[$end slack] * 1e9}] \
      [get_full_name [$end pin]] $start]
    incr count
  }
  close $out
  puts "write_setup_estimate: $count endpoints after $stage"
}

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

# Routed clock for the repairs
# The stages time the clock on estimates, which put the column taps' routed
# means up to 15 ps apart (placement) or 14 ps apart (global routes) against
# each other, so a repair would pad paths between columns, and the inputs of
# the early branch, against a clock that routing does not give. Each tap's
# own arc is set to its calculated delay plus its correction
# (flow/tap_corrections.tcl) less the register-weighted mean correction, so
# the repairs see the routed means while the mean arrival, against which the
# port budgets count, stays where the estimate puts it. Each corner takes its
# own corrections: on placement estimates the early branch's lead at the fast
# corner came out a fraction of its routed lead.
proc tap_arc_delays {inst corner min_max} {
  with_output_to_variable text {
    report_dcalc -from [get_pins $inst/A] -to [get_pins $inst/Y] -corner $corner -$min_max
  }
  set delays [dict create]
  foreach {edge symbol} {rise ^ fall v} {
    set at [string first "A $symbol -> Y $symbol" $text]
    if {$at < 0 || ![regexp {Delay = ([-0-9.]+)} [string range $text $at end] -> delay]} {
      error "tap_arc_delays: no $edge delay of $inst at the $corner corner"
    }
    dict set delays $edge $delay
  }
  return $delays
}

# Mean clock arrival at one corner over each tap's registers, midway
# between the early and the late arrival, as the clock report counts it
proc tap_corner_means {tap_pins corner} {
  set means [dict create]
  dict for {name pins} $tap_pins {
    set sum 0.0
    foreach pin $pins {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "tap_corner_means: no rising clk arrival at [get_full_name $pin] at the $corner corner"
      }
      set sum [expr {$sum + ($early + $late) / 2}]
    }
    dict set means $name [expr {$sum / [llength $pins]}]
  }
  return $means
}

proc apply_tap_corrections {stage} {
  global tap_corrections
  foreach corner {slow fast} {
    set key [expr {$corner eq "slow" ? $stage : "${stage}_fast"}]
    set weight 0
    set sum 0.0
    dict for {name entry} $tap_corrections {
      set weight [expr {$weight + [dict get $entry registers]}]
      set sum [expr {$sum + [dict get $entry registers] * [dict get $entry $key]}]
    }
    set mean [expr {$sum / $weight}]
    dict for {name entry} $tap_corrections {
      set inst clock_tap_$name
      if {[[ord::get_db_block] findInst $inst] eq "NULL"} {
        error "apply_tap_corrections: no tap $inst"
      }
      set shift [expr {[dict get $entry $key] - $mean}]
      foreach min_max {min max} {
        dict for {edge delay} [tap_arc_delays $inst $corner $min_max] {
          set_assigned_delay -cell -$edge -$min_max -corner $corner -from [get_pins $inst/A] -to [get_pins $inst/Y] \
            [expr {$delay + $shift}]
        }
      }
      puts [format "apply_tap_corrections: %s at the %s corner, %+.1f ps on its %s estimate" $inst $corner \
        $shift $stage]
    }
  }
}
