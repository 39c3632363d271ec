# Clock arrival, skew and interface setup margins of a layout, per corner

source flow/corners.tcl
set stage [expr {[info exists ::env(CLOCK_REPORT_STAGE)] ? $::env(CLOCK_REPORT_STAGE) : "final"}]
# A stage under a1/ is the ECO's database
set revision [expr {[string match a1/* $stage] ? "A1" : "A0"}]
set database [expr {[info exists ::env(CLOCK_REPORT_DB)] ? $::env(CLOCK_REPORT_DB) : "$build_dir/$stage/$design.odb"}]
set report_file [expr {[info exists ::env(CLOCK_REPORT_FILE)] ? $::env(CLOCK_REPORT_FILE) : "$build_dir/$stage/clock_report.txt"}]
if {[info exists ::env(CLOCK_REPORT_SDC)]} {
  set sdc_file $::env(CLOCK_REPORT_SDC)
}

# Corners and parasitics
# The routed design reads the final stage's extraction at every corner,
# since the kit has one set of rules. Earlier stages are estimated from
# placement. The constraints come last, so their port budgets see the tree.
set corners {slow typical fast}
read_corner_kit $corners
read_db $database
source $platform_dir/setRC.tcl
if {[file tail $stage] eq "final"} {
  foreach corner $corners {
    read_spef -corner $corner [file rootname $database].spef
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $sdc_file

set report [open $report_file w]
set failures 0
proc line {text} {
  global report
  puts $report $text
  puts "clock_report: $text"
}
proc fail {text} {
  global failures
  incr failures
  line "FAIL $text"
}

line "Timed $database ($revision) with $sdc_file at grade $::env(GRADE)"

# Register arrivals
# A register's arrival is the rising clock edge at its clock pin, midway
# between the early and the late arrival, as the port budgets count it.
# Clock gates and SRAMs are left out.
proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![[[ord::get_db] findMaster $master] isBlock] && ![string match ICG* $master]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc arrival {pin corner clock} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "clock_report: no rising $clock arrival at [get_full_name $pin] in the $corner corner"
  }
  return [expr {($early + $late) / 2}]
}

proc spread {values} {
  set sum [tcl::mathop::+ {*}$values]
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

set arrivals [dict create]
foreach clock {clk ring_clk} {
  set pins [register_pins $clock]
  if {[llength $pins] == 0} {
    fail "$clock reaches no register"
    continue
  }
  foreach corner $corners {
    foreach pin $pins {
      dict set arrivals $clock $corner [get_full_name $pin] [arrival $pin $corner $clock]
    }
  }
}

line ""
line "Insertion delay over every register, and its spread (ps)"
line [format "%-9s %-8s %9s %8s %8s %8s %8s" clock corner registers min mean max spread]
foreach clock [dict keys $arrivals] {
  foreach corner $corners {
    set values [dict values [dict get $arrivals $clock $corner]]
    lassign [spread $values] low mean high
    dict set means $clock $corner $mean
    line [format "%-9s %-8s %9d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $values] $low $mean $high \
      [expr {$high - $low}]]
  }
}

# Trunk taps
# Each tap of the clk trunk feeds the tree of one floorplan column.
set taps {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clock_tap_* [$inst getName]] && ![string match *_repeater_* [$inst getName]]} {
    lappend taps [$inst getName]
  }
}
set taps [lsort $taps]
line ""
line "Column taps of the clk trunk, mean arrival below each tap (ps)"
line [format "%-24s %9s %s" tap registers [join [lmap corner $corners {format %8s $corner}] " "]]
set tap_names [dict create]
foreach tap $taps {
  set net [[[[ord::get_db_block] findInst $tap] findITerm Y] getNet]
  set names {}
  foreach pin [clock_sinks_below $net] {
    if {[dict exists $arrivals clk slow [get_full_name $pin]]} {
      lappend names [get_full_name $pin]
    }
  }
  set columns {}
  foreach corner $corners {
    lassign [spread [lmap name $names {dict get $arrivals clk $corner $name}]] low mean high
    lappend columns [format %8.1f $mean]
  }
  line [format "%-24s %9d %s" $tap [llength $names] [join $columns " "]]
  dict set tap_names $tap $names
}
if {[llength $taps] == 0} {
  line "no trunk taps in this layout"
}

# Balanced tree and early branch
# The column taps are balanced against each other; the early branch of
# pass-through stage one (clock_tap_pass) is scheduled ahead of them on
# purpose. Skew is the spread of the registers below the column taps; the
# branch is given by its offset, the balanced tree's mean less the branch's
# mean, and by how far its registers lie from the mean over every register,
# which is the sign-off command's window for registers on port paths.
if {[dict exists $tap_names clock_tap_pass]} {
  line ""
  line "Balanced tree (registers below the column taps) and the early branch (ps)"
  line [format "%-8s %9s %8s %8s %8s %8s %10s %12s %12s" corner registers min mean max skew "taps" "branch lead" "branch off"]
  foreach corner $corners {
    set tree {}
    set tap_means {}
    dict for {tap names} $tap_names {
      if {$tap eq "clock_tap_pass"} {
        continue
      }
      set values [lmap name $names {dict get $arrivals clk $corner $name}]
      lappend tree {*}$values
      lappend tap_means [lindex [spread $values] 1]
    }
    lassign [spread $tree] low mean high
    lassign [spread [lmap name [dict get $tap_names clock_tap_pass] {dict get $arrivals clk $corner $name}]] \
      branch_low branch_mean branch_high
    set mean_all [dict get $means clk $corner]
    line [format "%-8s %9d %8.1f %8.1f %8.1f %8.1f %10.1f %12.1f %12.1f" $corner [llength $tree] $low $mean $high \
      [expr {$high - $low}] [expr {[tcl::mathfunc::max {*}$tap_means] - [tcl::mathfunc::min {*}$tap_means]}] \
      [expr {$mean - $branch_mean}] [expr {max(abs($branch_low - $mean_all), abs($branch_high - $mean_all))}]]
  }
}

# SRAM clocks
# The tree clocks each SRAM ahead of the registers on purpose, so that the
# SRAM inputs need less hold padding. The offset is the clock's mean register
# arrival less the SRAM clock pin's arrival.
line ""
line "Clock arrival at the SRAM clock pins and their offset ahead of the mean register arrival (ps)"
line [format "%-36s %s" SRAM [join [lmap corner $corners {format "%8s %8s" $corner offset}] " "]]
set sram_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [sta::db_to_sta_pin [$inst findITerm clk]]
  set columns {}
  foreach corner $corners {
    set value [arrival $pin $corner clk]
    lappend columns [format "%8.1f %8.1f" $value [expr {[dict get $means clk $corner] - $value}]]
  }
  line [format "%-36s %s" [$inst getName] [join $columns " "]]
  incr sram_count
}
if {$sram_count == 0} {
  fail "no SRAM clock pin found"
}

# SRAM clock gates' enables
# Each SRAM is clocked through a gate of its own, enabled by its access in
# the same cycle. The gate's clock pin leads the registers by the SRAM's
# offset and the gate's delay, so its enable has less of the cycle than a
# register; its setup at the slow corner must meet the 50 ps of the setup
# target.
set enable_target 50.0
line ""
line [format "Setup slack at the slow corner on the enables of the SRAMs' clock gates (ps), at least %.0f" \
  $enable_target]
set gate_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate [[[$inst findITerm clk] getNet] getFirstDriverInst]
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    fail "[$inst getName]: its clock pin is driven by no clock gate"
    continue
  }
  set paths [find_timing_paths -path_delay max -scenes slow -to [get_pins [$gate getName]/ENA]]
  if {![llength $paths]} {
    fail "[$gate getName]/ENA: no timed path"
    continue
  }
  set path [lindex $paths 0]
  set slack [expr {[get_property $path slack]}]
  line [format "%-44s %-22s %8.1f  from %s" [$gate getName] [[$gate getMaster] getName] $slack \
    [get_full_name [get_property $path startpoint]]]
  if {$slack < $enable_target} {
    fail [format "%s/ENA: setup slack %.1f ps is under %.0f ps" [$gate getName] $slack $enable_target]
  }
  incr gate_count
}
if {$gate_count == 0} {
  fail "no SRAM clock gate found"
}

# Port registers
# The registers that an interface's inputs reach and its outputs come from,
# and how far their arrival lies from their clock's mean arrival.
proc port_registers {inputs outputs} {
  set names {}
  if {[llength $inputs]} {
    foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only] {
      if {![get_property $pin is_port]} {
        lappend names [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only] {
      if {![get_property $pin is_port]} {
        lappend names [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  return [lsort -unique $names]
}

set interfaces {
  "read channel" clk {rc_valid rc_track* rc_soft* rc_mark rc_mark_pos* rc_dropout} {}
  "C1 decoder" clk {c1_ready} {c1_valid c1_data* c1_erase* c1_track* c1_segment* c1_last}
  "pass-through" clk {pt_in*} {pt_out*}
  "register ring" ring_clk {ring_in} {ring_out}
}
line ""
line "Clock arrival at the port registers of each interface (ps)"
line [format "%-14s %-9s %-8s %9s %8s %8s %8s %12s" interface clock corner registers min mean max "off mean"]
foreach {interface clock inputs outputs} $interfaces {
  set names {}
  foreach cell [port_registers $inputs $outputs] {
    foreach name [dict keys [dict get $arrivals $clock slow]] {
      if {[string first "$cell/" $name] == 0} {
        lappend names $name
      }
    }
  }
  if {[llength $names] == 0} {
    fail "$interface: no port register found"
    continue
  }
  foreach corner $corners {
    lassign [spread [lmap name $names {dict get $arrivals $clock $corner $name}]] low mean high
    set mean_all [dict get $means $clock $corner]
    line [format "%-14s %-9s %-8s %9d %8.1f %8.1f %8.1f %12.1f" $interface $clock $corner [llength $names] \
      $low $mean $high [expr {max(abs($low - $mean_all), abs($high - $mean_all))}]]
  }
}

# Clock slew at the register clock pins
line ""
line "Largest clock slew at a register clock pin (ps)"
foreach corner $corners {
  set worst 0.0
  set worst_pin ""
  foreach name [dict keys [dict get $arrivals clk $corner]] {
    with_output_to_variable text {report_slews -scenes $corner -digits 3 [get_pins $name]}
    foreach slew [regexp -all -inline {[0-9]+\.[0-9]+} [string range $text [string length $name] end]] {
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
    }
  }
  line [format "%-8s %6.1f at %s" $corner $worst $worst_pin]
}

# Setup reserve of the late changes at the slow corner
# The metal-only ECO adds delay to the paths that it changes, so A0 must keep
# on each group the most that the unchanged ECO took from one endpoint of it,
# plus a guard. The guard is 30 ps, because the
# status read's worst path lost 91.9 ps to the ECO on release 1.1's layout and
# 64.3 ps on release 1.2's, so the cost moves by up to 27.6 ps from one A0 to
# the next. A1's report times the ECO's own database and needs the guard left
# on every group.
set eco_guard 30.0

# ECO cost of each group (ps) and the run that measured it
# Run a1_1_3 cut A1 on release 1.3's A0 and timed both with this report at
# 1ghz (make a1-clock-report). On release 1.2's layout (run reserve_1_2) the
# costs were 207.5 ps on rc_soft, 124.6 on bit 8, 46.2 on the other bits and
# 37.6 on the status register. Bit 8 of the read data is a group of its own,
# because change B rewires it and it loses about three times what the other
# bits lose to the rerouted address nets. rc_dropout has no path in A0, so
# only A1's report judges it.
set eco_costs {
  "read channel rc_valid"                {0.0 a1_1_3}
  "read channel rc_track"                {0.6 a1_1_3}
  "read channel rc_soft"                 {179.0 a1_1_3}
  "read channel rc_mark"                 {0.1 a1_1_3}
  "read channel rc_mark_pos"             {0.0 a1_1_3}
  "read channel rc_dropout"              {- a1_1_3}
  "status into read data bit 8"          {146.5 a1_1_3}
  "status into the other read data bits" {62.5 a1_1_3}
  "status into the status register"      {62.3 a1_1_3}
  "status read data into the response"   {0.2 a1_1_3}
}

# Data pins of the read-data register, bit 8 alone or the other bits
proc read_data_pins {bit_8} {
  set pins {}
  foreach pin [get_pins -quiet u_ring.u_registers.own_read_data*/D] {
    if {[string match {*own_read_data\[8\]*} [get_full_name $pin]] == $bit_8} {
      lappend pins $pin
    }
  }
  return $pins
}

set groups [list \
  "read channel rc_valid" [list -from [get_ports rc_valid]] \
  "read channel rc_track" [list -from [get_ports rc_track*]] \
  "read channel rc_soft" [list -from [get_ports rc_soft*]] \
  "read channel rc_mark" [list -from [get_ports rc_mark]] \
  "read channel rc_mark_pos" [list -from [get_ports rc_mark_pos*]] \
  "read channel rc_dropout" [list -from [get_ports rc_dropout]] \
  "status into read data bit 8" [list -to [read_data_pins 1]] \
  "status into the other read data bits" [list -to [read_data_pins 0]] \
  "status into the status register" [list -to [get_pins -quiet u_ring.u_registers.status\[*/D]] \
  "status read data into the response" [list -from [get_cells -quiet u_ring.u_registers.own_read_data*] \
    -to [get_pins -quiet u_ring.u_registers.response_data*/D]]]

# Worst path of a group, and the slack of each of its endpoints to 0.1 ps
proc group_setup {args} {
  set worst ""
  set slacks [dict create]
  foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
      -sort_by_slack {*}$args] {
    set slack [get_property $end slack]
    dict set slacks [get_full_name [get_property $end endpoint]] [format %.1f $slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    }
  }
  return [list $worst $slacks]
}

set timed [dict create]
foreach {group selection} $groups {
  if {![dict exists $eco_costs $group]} {
    error "clock_report: no ECO cost for $group"
  }
  set found {"" {}}
  if {[llength [lindex $selection 1]]} {
    set found [group_setup {*}$selection]
  }
  dict set timed $group $found
}

proc slack_text {value} {
  return [expr {[string is double -strict $value] ? [format %.1f $value] : "-"}]
}

# A0: each group against its reserve
if {$revision eq "A0"} {
  line ""
  line [format "Setup slack at the slow corner against each group's reserve, the ECO's cost plus a guard of %.0f ps" \
    $eco_guard]
  line [format "%-36s %8s %8s %8s  %-12s %s" group slack cost reserve "cost run" "worst path"]
  foreach {group selection} $groups {
    lassign [dict get $eco_costs $group] cost run
    set reserve [expr {[string is double -strict $cost] ? max($cost, 0.0) + $eco_guard : $eco_guard}]
    set found [lindex [dict get $timed $group] 0]
    if {$found eq ""} {
      if {$group eq "read channel rc_dropout"} {
        line [format "%-36s %8s %8s %8s  %-12s %s" $group - - - $run "no path: the pin is unread in A0"]
      } else {
        fail "$group: no timed path"
      }
      continue
    }
    lassign $found slack from to
    line [format "%-36s %8.1f %8s %8.1f  %-12s %s -> %s" $group $slack [slack_text $cost] $reserve $run $from $to]
    if {$slack < $reserve} {
      fail [format "%s: setup slack %.1f ps is under the reserve of %.1f ps" $group $slack $reserve]
    }
  }
}

# A0's slack at each endpoint of each group, from A0's report at the same
# grade. Returns the database that A0's report timed and a dictionary of
# endpoint slacks by group, without rc_dropout.
proc a0_slacks {path} {
  global groups
  if {![file readable $path]} {
    fail "A0's report $path is missing"
    return {}
  }
  set handle [open $path]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  if {![regexp {^Timed (\S+) \(A0\) with \S+ at grade (\S+)$} [lindex $lines 0] -> database grade]} {
    fail "$path is not a report on A0"
    return {}
  }
  if {$grade ne $::env(GRADE)} {
    fail "$path was timed at grade $grade, not $::env(GRADE)"
    return {}
  }
  if {![regexp {^[0-9]+ failures$} [lindex $lines end]]} {
    fail "$path did not run to its end"
    return {}
  }
  set start [lsearch -glob $lines "Setup slack of every endpoint*"]
  if {$start < 0} {
    fail "$path has no endpoint slacks"
    return {}
  }
  set slacks [dict create]
  foreach text [lrange $lines [expr {$start + 1}] end] {
    if {$text eq ""} {
      break
    }
    set known 0
    foreach {group selection} $groups {
      if {[string first "$group " $text] == 0} {
        if {[regexp {^\s*(\S+)\s+(\S+)$} [string range $text [string length $group] end] -> slack endpoint] &&
            [string is double -strict $slack]} {
          dict set slacks $group $endpoint $slack
          set known 1
        }
      }
    }
    if {!$known} {
      fail "$path: unparsed line: $text"
    }
  }
  return [list $database $slacks]
}

# A1: every group timed, the ECO's cost against A0, and the guard left over
# The cost is the largest loss of one endpoint of the group, A0 less A1.
if {$revision eq "A1"} {
  set a0_report [expr {[info exists ::env(CLOCK_REPORT_A0)] ? $::env(CLOCK_REPORT_A0) : "$build_dir/final/clock_report.txt"}]
  lassign [a0_slacks $a0_report] a0_database a0
  line ""
  line "A0's slack from $a0_report, which timed $a0_database"
  line [format "Setup slack at the slow corner of A1 against a guard of %.0f ps, and the ECO's largest loss on one endpoint" \
    $eco_guard]
  line [format "%-36s %8s %8s %8s %6s  %s" group A1 A0 cost guard "worst path in A1"]
  foreach {group selection} $groups {
    lassign [dict get $timed $group] found a1_ends
    set slack -
    set path "no path"
    if {$found ne ""} {
      lassign $found slack from to
      set path "$from -> $to"
    }
    set a0_slack -
    set cost -
    if {[dict exists $a0 $group]} {
      set a0_ends [dict get $a0 $group]
      set a0_slack [tcl::mathfunc::min {*}[dict values $a0_ends]]
      dict for {endpoint value} $a1_ends {
        if {[dict exists $a0_ends $endpoint]} {
          set loss [expr {round(10 * ([dict get $a0_ends $endpoint] - $value)) / 10.0}]
          if {$cost eq "-" || $loss > $cost} {
            set cost $loss
          }
        }
      }
    } elseif {$group ne "read channel rc_dropout" && $a0_database ne ""} {
      fail "$group: no slack in A0's report"
    }
    line [format "%-36s %8s %8s %8s %6.0f  %s" $group [slack_text $slack] [slack_text $a0_slack] \
      [slack_text $cost] $eco_guard $path]
    if {$found eq ""} {
      fail "$group: no timed path"
    } elseif {$slack < $eco_guard} {
      fail [format "%s: setup slack %.1f ps in A1 is under the guard of %.0f ps" $group $slack $eco_guard]
    }
    set counted [lindex [dict get $eco_costs $group] 0]
    if {[string is double -strict $cost] && [string is double -strict $counted] && $cost > $counted} {
      line [format "  note: the ECO took %.1f ps here, more than the %.1f ps that A0's reserve counts" $cost $counted]
    }
  }
}

# Endpoints of every group, which A1's report reads from A0's
line ""
line "Setup slack of every endpoint of each group at the slow corner (ps)"
foreach {group selection} $groups {
  dict for {endpoint slack} [lindex [dict get $timed $group] 1] {
    line [format "%-36s %8s  %s" $group $slack $endpoint]
  }
}

line ""
line "$failures failures"
close $report
if {$failures > 0} {
  exit 1
}
