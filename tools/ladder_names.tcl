# ladder.txt of a resynthesis, renamed to the registers of an ECO netlist:
#   tclsh tools/ladder_names.tcl BASE_LADDER ADDED_REGISTERS LADDER

# An ECO netlist keeps the instance names of the netlist that it was made
# from. Each kept register of LADDER takes the instance of its source in
# BASE_LADDER or in ADDED_REGISTERS (a source and an instance on each line).

lassign $argv base_ladder added_file ladder

proc read_lines {file} {
  set channel [open $file r]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  return $lines
}

# Instances by source
set instances {}
foreach line [read_lines $base_ladder] {
  lassign [split $line "\t"] source fate instance
  if {$fate eq "kept"} {
    dict set instances $source $instance
  }
}
foreach line [read_lines $added_file] {
  if {[llength $line] != 2} {
    error "ladder_names: $added_file: no source and instance in '$line'"
  }
  dict set instances {*}$line
}

# Rewrite
set renamed 0
set unknown {}
set rows {}
foreach line [read_lines $ladder] {
  set fields [split $line "\t"]
  lassign $fields source fate instance
  if {$fate eq "kept"} {
    if {![dict exists $instances $source]} {
      lappend unknown $source
    } elseif {[dict get $instances $source] ne $instance} {
      lset fields 2 [dict get $instances $source]
      incr renamed
    }
  }
  lappend rows [join $fields "\t"]
}

set channel [open $ladder w]
puts $channel [join $rows "\n"]
close $channel

puts "ladder_names: $renamed registers renamed, [llength $unknown] without an instance"
foreach source $unknown {
  puts "ladder_names: no instance for $source"
}
