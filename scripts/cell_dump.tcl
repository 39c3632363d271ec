# Cells of a database with their places and pin nets, one line each, for
# the spare count of an ECO:
#   cell NAME MASTER X Y ORIENT STATUS
#   pin NAME PIN DIRECTION NET

read_db $::env(CELL_DUMP_ODB)
set out [open $::env(CELL_DUMP_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  puts $out [list cell $name [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    puts $out [list pin $name [$mterm getName] [$mterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]]
  }
}
close $out
puts "cell_dump: $::env(CELL_DUMP_OUT)"
