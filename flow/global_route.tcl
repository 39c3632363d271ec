# Global routing, then repair on the routed wire estimates

source [file dirname [info script]]/corners.tcl
load_corners cts {slow fast}

set_dont_use $dont_use_cells

# Routing layers and capacity
# A quarter of M2 to M5 is held back for the detailed router's vias and pin
# access, which the gcell model does not see. M6 and M7 keep more: over the
# SRAM columns, whose obstructions reach M4, M6 is the only horizontal layer,
# and every net between the input-buffer channel and the BMU crosses the
# east input column there.
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
file mkdir $build_dir/grt
global_route -congestion_report_file $build_dir/grt/congestion.rpt -congestion_iterations 100 -verbose

estimate_parasitics -global_routing
report_stage grt {slow fast}

# Repair on the routes
global_route -start_incremental
set regions [lift_regions]

# Taps balanced on the global routes
# The tree stage balances the column taps on placement estimates, which
# after routing spread 19.5 ps in release 1.3. Here each tap's pads are sized
# again on the global routes' parasitics, to the latest tap's mean arrival at
# the slow corner, the early branch pass_clock_offset ahead of it and the ACS
# tap acs_routed_skew after it (settings.tcl), each less its correction.
proc pad_sizes {name} {
  global clock_vt pass_vt
  set vt [expr {$name eq "pass" ? $pass_vt : $clock_vt}]
  return [lmap size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} {string cat BUFx $size _ASAP7_75t_ $vt}]
}
set tap_pins [dict create]
set tap_pads [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^clock_tap_([a-z]+)$} [$inst getName] -> name]} {
    continue
  }
  # Registers alone, as the tree stage balanced them: the scan chains'
  # lockup latches are left out.
  set pins {}
  foreach pin [clock_sinks_below [[$inst findITerm Y] getNet]] {
    if {![string match scan_lockup_* [get_full_name [get_cells -of_objects $pin]]]} {
      lappend pins $pin
    }
  }
  dict set tap_pins $name $pins
  set pads {}
  set driver [[[$inst findITerm A] getNet] getFirstDriverInst]
  while {$driver ne "NULL" && [string match clock_pad_${name}_* [$driver getName]]} {
    lappend pads $driver
    set driver [[[$driver findITerm A] getNet] getFirstDriverInst]
  }
  dict set tap_pads $name $pads
}
if {[dict size $tap_pins] != 7} {
  error "global_route: [dict size $tap_pins] column taps found, not 7"
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc tap_aim_offset {name} {
  global pass_clock_offset acs_routed_skew
  return [dict get [dict create pass [expr {-$pass_clock_offset}] acs $acs_routed_skew] $name]
}

# Each tap aims at the target plus its skew less its correction, the routed
# mean less the global-route estimate that a routed pass of this flow
# measured (flow/tap_corrections.tcl).
source [file dirname [info script]]/tap_corrections.tcl
proc tap_offset {name} {
  global tap_corrections
  if {![dict exists $tap_corrections $name global]} {
    error "global_route: no correction for tap $name"
  }
  set skew [expr {$name in {pass acs} ? [tap_aim_offset $name] : 0.0}]
  return [expr {$skew - [dict get $tap_corrections $name global]}]
}

proc tap_means {} {
  global tap_pins
  return [dict map {name pins} $tap_pins {mean_arrival $pins}]
}

# Sizes of a tap's pads picked in turn; returns the tap's mean less its aim.
proc tune_pads {name aim} {
  global tap_pins tap_pads
  set error [expr {[mean_arrival [dict get $tap_pins $name]] - $aim}]
  foreach pad [dict get $tap_pads $name] {
    if {abs($error) < 0.5} {
      break
    }
    set best_error inf
    $pad setDoNotTouch 0
    foreach size [pad_sizes $name] {
      $pad swapMaster [[ord::get_db] findMaster $size]
      set error [expr {[mean_arrival [dict get $tap_pins $name]] - $aim}]
      if {abs($error) < abs($best_error)} {
        set best_error $error
        set best_size $size
      }
    }
    $pad swapMaster [[ord::get_db] findMaster $best_size]
    $pad setDoNotTouch 1
    set error $best_error
  }
  return $error
}

# A pad put in front of a tap that stays early at its slowest sizes, where
# the tree stage puts its pads
proc add_pad {name} {
  global tap_pads
  set block [ord::get_db_block]
  set tap [$block findInst clock_tap_$name]
  set tap_input [$tap findITerm A]
  set index 1
  while {[$block findInst clock_pad_${name}_$index] ne "NULL"} {
    incr index
  }
  set pad_name clock_pad_${name}_$index
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster [lindex [pad_sizes $name] 8]] $pad_name]
  $pad setLocation {*}[$tap getLocation]
  $pad setOrient [$tap getOrient]
  $pad setPlacementStatus PLACED
  set input_net [$tap_input getNet]
  $input_net setDoNotTouch 0
  $tap setDoNotTouch 0
  [$pad findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${pad_name}_net]
  $net setSigType CLOCK
  [$pad findITerm Y] connect $net
  $tap_input disconnect
  $tap_input connect $net
  foreach object [list $input_net $tap $pad $net] {
    $object setDoNotTouch 1
  }
  dict set tap_pads $name [linsert [dict get $tap_pads $name] 0 $pad]
  estimate_parasitics -global_routing
}

# A tap gets another pad only when it stays over pad_gap (ps) early, and the
# aim rises for all only when a column tap stays over late_tolerance (ps)
# late. The early branch sets no aim: where it stays late, its lead shrinks.
set pad_gap 2.5
set late_tolerance 3.0

estimate_parasitics -placement
set placed_means [tap_means]
set placed_fast [tap_corner_means $tap_pins fast]
estimate_parasitics -global_routing
set routed_means [tap_means]
set routed_fast [tap_corner_means $tap_pins fast]
set target [tcl::mathfunc::max {*}[dict values [dict map {name value} [dict remove $routed_means pass] {
  expr {$value - [tap_offset $name]}}]]]
for {set round 1} {$round <= 3} {incr round} {
  set late 0.0
  dict for {name pins} $tap_pins {
    set aim [expr {$target + [tap_offset $name]}]
    set error [tune_pads $name $aim]
    while {$error < -$pad_gap && [llength [dict get $tap_pads $name]] < 6} {
      add_pad $name
      set error [tune_pads $name $aim]
    }
    if {$name ne "pass"} {
      set late [expr {max($late, $error)}]
    }
  }
  if {$late <= $late_tolerance} {
    break
  }
  set target [expr {$target + $late}]
}
set balanced_means [tap_means]
set balanced_fast [tap_corner_means $tap_pins fast]
dict for {name pins} $tap_pins {
  puts [format "global_route: tap %s at the fast corner, placement estimate %.1f ps, global routes %.1f ps, balanced %.1f ps" \
    $name [dict get $placed_fast $name] [dict get $routed_fast $name] [dict get $balanced_fast $name]]
}
dict for {name pins} $tap_pins {
  puts [format "global_route: tap %s %d registers, %d pads, placement estimate %.1f ps, global routes %.1f ps, balanced %.1f ps, aim %.1f ps" \
    $name [llength $pins] [llength [dict get $tap_pads $name]] [dict get $placed_means $name] \
    [dict get $routed_means $name] [dict get $balanced_means $name] [expr {$target + [tap_offset $name]}]]
}
set predicted [dict map {name value} $balanced_means {expr {$value + [dict get $tap_corrections $name global]}}]
set column_means [dict values [dict remove $predicted pass]]
puts [format "global_route: column taps within %.1f ps with the routed corrections, ACS %.1f ps after BMU, early branch %.1f ps ahead of the latest" \
  [expr {[tcl::mathfunc::max {*}$column_means] - [tcl::mathfunc::min {*}$column_means]}] \
  [expr {[dict get $predicted acs] - [dict get $predicted bmu]}] \
  [expr {[tcl::mathfunc::max {*}$column_means] - [dict get $predicted pass]}]]
foreach corner {slow fast} {
  puts [format "global_route: balanced taps, %s corner, worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 1 -fields {fanout capacitance slew} -digits 1

# The repairs and the estimates written below time the routed clock that the
# taps' corrections predict (flow/corners.tcl).
apply_tap_corrections global
repair_slew_and_load
repair_setup_recorded grt $setup_margin
repair_hold_recorded grt $hold_margin

# Hold buffers can land on nets with several SRAM inputs (a BUFx2 drove
# 40 fF to 326 ps), so slew and load are repaired once more.
repair_slew_and_load
restore_regions $regions
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/grt/congestion_repaired.rpt

# Antennas
# The ASAP7 technology LEF states no antenna rules, so this check has nothing
# to hold the nets to; it runs to show that.
check_antennas -report_file $build_dir/grt/antenna.rpt

estimate_parasitics -global_routing
report_stage grt {slow fast}
write_hold_estimate grt fast
write_setup_estimate grt
save_stage grt
write_guides $build_dir/grt/$design.guide
