# Simulation copy of a netlist for the kit's RVT cell models
# Usage: tclsh scripts/sim_netlist.tcl NETLIST COPY
# Cells of every threshold voltage have the same function, and the kit models
# only the RVT ones, so LVT and SLVT cells are renamed to their RVT twins.

lassign $argv netlist copy
if {[llength $argv] != 2 || ![file readable $netlist]} {
  puts "sim_netlist: FAIL cannot read '$netlist'"
  exit 1
}
set handle [open $netlist]
set text [read $handle]
close $handle
set renamed [regsub -all -line {^(\s*[A-Za-z0-9]+_ASAP7_75t_)(L|SL)(\s)} $text {\1R\3} text]
file mkdir [file dirname $copy]
set handle [open $copy w]
puts -nonewline $handle $text
close $handle
puts "sim_netlist: $copy, $renamed LVT and SLVT cells renamed"
