# Copies the ECO stage's list of nets whose V1 cuts it changes into the
# [frozen] table of the A1 sign-off configuration:
#   tclsh flow/frozen_except.tcl LIST_FILE SIGNOFF_TOML
# The lines from the begin marker to the end marker are rewritten; the
# markers must stand inside the [frozen] table, after its keys. With a third
# argument, check, nothing is written: the script fails where the
# configuration's list differs from what it would write.
#   tclsh flow/frozen_except.tcl LIST_FILE SIGNOFF_TOML check

lassign $argv list_file config_file mode
if {$mode ni {"" check}} {
  error "frozen_except: the third argument may only be 'check', not '$mode'"
}
set begin "# Generated list of nets whose V1 cuts the ECO changes"
set end "# End of the generated list"

set handle [open $list_file]
set names [lsearch -all -inline -not -exact [split [string trim [read $handle]] "\n"] ""]
close $handle
if {![llength $names]} {
  error "$list_file lists no net"
}
foreach name $names {
  if {![regexp {^[A-Za-z_][A-Za-z0-9_.$\\\[\]]*$} $name]} {
    error "$list_file: '$name' is not a net name"
  }
}

set handle [open $config_file]
set config [read $handle]
close $handle
set first [string first $begin $config]
set last [string first $end $config]
if {$first < 0 || $last < $first} {
  error "$config_file has no generated list between '$begin' and '$end'"
}
set frozen [string first "\n\[frozen\]\n" $config]
set next_table [string first "\n\[" $config [expr {$frozen + 1}]]
if {$frozen < 0 || $first < $frozen || ($next_table >= 0 && $last > $next_table)} {
  error "$config_file: the generated list must stand inside the \[frozen\] table"
}

set block "$begin\n"
append block "# Written by 'make a1-frozen-except' (flow/frozen_except.tcl) from\n"
append block "# build/turmeric_idr/a1/final/frozen_except.txt, which flow/eco_splice.py\n"
append block "# writes in the ECO stage: each net that the ECO touched (a pin added or\n"
append block "# taken off) and whose V1 cuts differ from A0's, place by place; a cut is\n"
append block "# named by the net that held its place in A0, or by its A1 net where the\n"
append block "# place is new. [llength $names] nets; edit flow/eco.tcl, not this list.\n"
set quoted [lmap name $names {format {"%s"} [string map {\\ \\\\} $name]}]
append block "except = \[[join $quoted {, }]\]\n"
set written "[string range $config 0 $first-1]$block[string range $config $last end]"
if {$mode eq "check"} {
  if {$written ne $config} {
    puts "frozen_except: FAIL the exception list of $config_file differs from the build's ECO record\
      $list_file ([llength $names] nets): run 'make a1-frozen-except' and commit $config_file before the sign-off"
    exit 1
  }
  puts "frozen_except: PASS $config_file lists the [llength $names] nets of $list_file"
  exit 0
}
set config $written

set handle [open $config_file w]
puts -nonewline $handle $config
close $handle
puts "frozen_except: [llength $names] nets written to $config_file"
