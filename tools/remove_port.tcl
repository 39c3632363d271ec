# Copy of a flat netlist with one output port turned into an inner wire, for
# the equivalence checker, which compares the scan-stitched netlist with the
# RTL only in functional mode:
#   tclsh tools/remove_port.tcl NETLIST TOP PORT OUT

lassign $argv netlist top port out

set input [open $netlist r]
set text [read $input]
close $input

# Port list of the top module
set header_pattern "module\\s+(?:\\\\)?${top}\\s*\\((\[^)\]*)\\)\\s*;"
if {![regexp -indices $header_pattern $text header ports]} {
  error "no module $top in $netlist"
}
set names [regexp -all -inline {[^\s,]+} [string range $text {*}$ports]]
if {$port ni $names} {
  error "$top in $netlist has no port $port"
}
set kept [lsearch -all -inline -exact -not $names $port]
set text [string replace $text {*}$ports "\n    [join $kept ",\n    "]\n  "]

# Its declaration becomes a wire
set declaration "(\\n\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\\\]\]*\\\]\\s*)?${port}\\s*;)"
if {[regsub $declaration $text {\1wire\2} text] != 1} {
  error "no single output declaration of $port in $netlist"
}

set output [open $out w]
puts -nonewline $output $text
close $output
