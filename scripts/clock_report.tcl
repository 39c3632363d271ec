# Clock arrival, skew and interface setup margins of a layout, per corner

source flow/corners.tcl
set stage [expr {[info exists ::env(CLOCK_REPORT_STAGE)] ? $::env(CLOCK_REPORT_STAGE) : "final"}]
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

line "$database with $sdc_file"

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
  if {[string match clock_tap_* [$inst getName]]} {
    lappend taps [$inst getName]
  }
}
set taps [lsort $taps]
line ""
line "Column taps of the clk trunk, mean arrival below each tap (ps)"
line [format "%-24s %9s %s" tap registers [join [lmap corner $corners {format %8s $corner}] " "]]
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
}
if {[llength $taps] == 0} {
  line "no trunk taps in this layout"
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

# Setup reserve at the slow corner
# The read-channel inputs and the status read path must keep this much setup
# slack, so that the spare gates of the metal-only changes fit on them.
# A group with no path fails, except rc_dropout, which nothing reads in A0.
set setup_reserve 60.0
proc worst_setup {args} {
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $ends] == 0} {
    return ""
  }
  set end [lindex $ends 0]
  return [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]]
}

set groups [list \
  "read channel rc_valid" [list -from [get_ports rc_valid]] \
  "read channel rc_track" [list -from [get_ports rc_track*]] \
  "read channel rc_soft" [list -from [get_ports rc_soft*]] \
  "read channel rc_mark" [list -from [get_ports rc_mark]] \
  "read channel rc_mark_pos" [list -from [get_ports rc_mark_pos*]] \
  "read channel rc_dropout" [list -from [get_ports rc_dropout]] \
  "status into the read data register" [list -to [get_pins -quiet u_ring.u_registers.own_read_data*/D]] \
  "status into the status register" [list -to [get_pins -quiet u_ring.u_registers.status\[*/D]] \
  "status read data into the response" [list -from [get_cells -quiet u_ring.u_registers.own_read_data*] \
    -to [get_pins -quiet u_ring.u_registers.response_data*/D]]]
line ""
line [format "Setup slack at the slow corner against a reserve of %.0f ps" $setup_reserve]
line [format "%-36s %8s  %s" group slack "worst path"]
foreach {group selection} $groups {
  set found ""
  if {[llength [lindex $selection 1]]} {
    set found [worst_setup {*}$selection]
  }
  if {$found eq ""} {
    if {$group eq "read channel rc_dropout"} {
      line [format "%-36s %8s  %s" $group - "no path: the pin is unread in A0"]
    } else {
      fail "$group: no timed path"
    }
    continue
  }
  lassign $found slack from to
  line [format "%-36s %8.1f  %s -> %s" $group $slack $from $to]
  if {$slack < $setup_reserve} {
    fail [format "%s: setup slack %.1f ps is under the reserve of %.0f ps" $group $slack $setup_reserve]
  }
}

line ""
line "$failures failures"
close $report
if {$failures > 0} {
  exit 1
}
