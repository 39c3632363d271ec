# Expected delay and polarity of every scan chain, as plusargs of the bench
# Usage: tclsh scripts/scan_flush.tcl NETLIST CHAIN_REPORT PLUSARGS

lassign $argv netlist chain_report plusargs_file

proc fail {message} {
  puts "scan_flush: FAIL $message"
  exit 1
}

foreach path [list $netlist $chain_report] {
  if {![file readable $path]} {
    fail "cannot read '$path'"
  }
}

# Chains as stitched
# Each chain lists its falling-edge flops first, then its rising-edge ones.
set handle [open $chain_report]
set chains [dict create]
set chain ""
foreach line [split [read $handle] "\n"] {
  if {[regexp {^chain ([0-9]+) ([0-9]+) falling ([0-9]+) rising$} $line -> chain falling rising]} {
    dict set chains $chain [dict create falling $falling rising $rising flops {}]
  } elseif {[regexp {^  (\S+)$} $line -> name] && $chain ne ""} {
    dict with chains $chain {
      lappend flops [string map {\\ ""} $name]
    }
  } elseif {[string trim $line] ne ""} {
    fail "unreadable line in $chain_report: $line"
  }
}
close $handle
if {[dict size $chains] == 0} {
  fail "no chain in $chain_report"
}

# Netlist scan flops
set handle [open $netlist]
set text [read $handle]
close $handle
set scan_flops [dict create]
foreach {match master name} [regexp -all -inline -line {^\s*(SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+)\s+\\?(\S+)\s*\(} $text] {
  dict set scan_flops $name [string index $master 3]
}
if {[dict size $scan_flops] == 0} {
  fail "no scan flop in $netlist"
}

# Expected delay and polarity
# Inputs change a quarter period after a rising edge. A rising flop takes a
# bit at the next rising edge and a falling flop at the next falling edge, so
# a falling flop followed by a rising one passes a bit on in half a cycle. The
# output is sampled just ahead of each rising edge. Every scan flop of the kit
# has only QN, so each one inverts the chain.
set plusargs {}
set in_chains 0
set seen [dict create]
dict for {chain entry} $chains {
  set flops [dict get $entry flops]
  set falling [dict get $entry falling]
  set rising [dict get $entry rising]
  if {[llength $flops] != $falling + $rising} {
    fail "chain $chain lists [llength $flops] flops, not $falling + $rising"
  }
  set time 0.25
  set index 0
  foreach flop $flops {
    if {![dict exists $scan_flops $flop]} {
      fail "chain $chain: $flop is not a scan flop of $netlist"
    }
    if {[dict exists $seen $flop]} {
      fail "chain $chain: $flop is listed a second time"
    }
    dict set seen $flop 1
    set edge [dict get $scan_flops $flop]
    if {($index < $falling) != ($edge eq "L")} {
      fail "chain $chain: $flop is SDF$edge, against the report's edge counts"
    }
    if {$edge eq "H"} {
      set time [expr {floor($time) + 1.0}]
    } else {
      set time [expr {floor($time - 0.5) + 1.5}]
    }
    incr index
  }
  set delay [expr {int(floor($time))}]
  set invert [expr {[llength $flops] % 2}]
  incr in_chains [llength $flops]
  lappend plusargs "+delay_$chain=$delay" "+invert_$chain=$invert"
  puts [format "scan_flush: chain %d: %d flops (%d falling, %d rising), expect %d cycles, %s" \
    $chain [llength $flops] $falling $rising $delay [expr {$invert ? "inverted" : "not inverted"}]]
}
if {$in_chains != [dict size $scan_flops]} {
  fail "$in_chains flops in the chains, but [dict size $scan_flops] scan flops in $netlist"
}

set handle [open $plusargs_file w]
puts $handle [join $plusargs "\n"]
close $handle
puts "scan_flush: [dict size $chains] chains, $in_chains scan flops"
