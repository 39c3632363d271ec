# Checks on the placed design: constraints, macros and supply pins

source flow/load.tcl
read_kit
read_def $::env(PLACE_DEF)
set block [ord::get_db_block]

set failures 0
proc report_failure {check detail} {
  global failures
  if {[incr failures] <= 50} {
    puts "place_checks: FAIL $check: $detail"
  }
}

# Constraints
# A name that matches nothing and a missing port delay only warn while the
# file is read or checked, so every warning counts as a failure here.
with_output_to_variable sdc_messages {
  read_sdc $::env(SDC_FILE)
}
with_output_to_variable setup_messages {
  check_setup -verbose
}
foreach line [split "$sdc_messages\n$setup_messages" "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    report_failure constraints [string trim $line]
  }
}
puts "place_checks: read $::env(SDC_FILE) and ran check_setup"

# Macros
# The core is the die less its margin, since a DEF gives only the rows'
# outline and no row stands beside the west input column.
set die [$block getDieArea]
set margin [expr {round($die_margin * [$block getDbUnitsPerMicron])}]
set core [odb::new_Rect $margin $margin [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 12} {
  report_failure macros "found [llength $macros] SRAMs, not 12"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    report_failure macros "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    report_failure macros "$name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    report_failure macros "$name lies outside the core"
  }
  foreach other $macros {
    if {[$other getName] <= $name} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      report_failure macros "$name overlaps [$other getName]"
    }
  }
}
puts "place_checks: checked [llength $macros] macros"

# Supply pins
# Every supply pin of every instance, taps and SRAMs included, must sit on a
# supply net of its own kind that reaches a pin of the block.
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      report_failure supply "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    } elseif {[$net getSigType] ne $kind} {
      report_failure supply "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [llength [$net getBTerms]] == 0} {
    report_failure supply "[$net getName] reaches no pin of the block"
  }
}
puts "place_checks: checked $supply_pins supply pins"

puts "place_checks: $failures failures"
if {$failures > 0} {
  exit 1
}
