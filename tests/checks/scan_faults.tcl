# Netlists with one scan fault each, for the scan flush
# Usage: tclsh tests/checks/scan_faults.tcl NETLIST CHAIN_REPORT OUT_DIR

lassign $argv netlist chain_report out_dir

set handle [open $chain_report]
set chains [dict create]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^chain ([0-9]+) } $line -> chain]} {
    dict set chains $chain {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    dict lappend chains $chain [string map {\\ ""} $name]
  }
}
close $handle

set handle [open $netlist]
set text [read $handle]
close $handle

# Start and end of a pin's net in an instance of the netlist
proc pin_range {text flop pin} {
  set name [regsub -all {[][\\$.^*+?(){}|]} $flop {\\&}]
  if {![regexp -indices "\\n\\s*SDF\\S+\\s+\\\\?$name\\s+\\(" $text where]} {
    error "no scan flop $flop"
  }
  set start [lindex $where 1]
  set end [string first ";" $text $start]
  set open [string first ".$pin\(" $text $start]
  set close [string first ")" $text $open]
  if {$open < 0 || $open > $end} {
    error "$flop has no $pin pin"
  }
  return [list [expr {$open + [string length $pin] + 2}] [expr {$close - 1}]]
}

proc write_case {name text} {
  global out_dir
  set handle [open $out_dir/$name.v w]
  puts -nonewline $handle $text
  close $handle
}

# Chain 3 broken: its hundredth flop takes SI from a constant
set flop [lindex [dict get $chains 3] 99]
lassign [pin_range $text $flop SI] first last
write_case broken [string replace $text $first $last "1'b0"]
puts "scan_faults: broken: SI of $flop tied low in chain 3"

# Chains 5 and 9 crossed: two flops trade their SI nets
set flop_a [lindex [dict get $chains 5] 99]
set flop_b [lindex [dict get $chains 9] 299]
lassign [pin_range $text $flop_a SI] first_a last_a
lassign [pin_range $text $flop_b SI] first_b last_b
set net_a [string range $text $first_a $last_a]
set net_b [string range $text $first_b $last_b]
if {$first_a < $first_b} {
  set swapped [string replace $text $first_b $last_b $net_a]
  set swapped [string replace $swapped $first_a $last_a $net_b]
} else {
  set swapped [string replace $text $first_a $last_a $net_b]
  set swapped [string replace $swapped $first_b $last_b $net_a]
}
write_case swapped $swapped
puts "scan_faults: swapped: $flop_a of chain 5 and $flop_b of chain 9 trade SI"

# Chain 12 stops shifting at one flop whose SE is tied low
set flop [lindex [dict get $chains 12] 199]
lassign [pin_range $text $flop SE] first last
write_case no_shift [string replace $text $first $last "1'b0"]
puts "scan_faults: no_shift: SE of $flop tied low in chain 12"
