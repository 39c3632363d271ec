# Spare cells that each change of a metal-only ECO uses, from the cell lists
# of the start and the changed database (scripts/cell_dump.tcl):
#   tclsh scripts/spare_count.tcl START.cells CHANGED.cells LIMIT NAME:NET_PREFIX...
# Every new net of a change starts with its prefix. Exit 1 on any fault.

lassign $argv start_file changed_file limit
set changes {}
foreach spec [lrange $argv 3 end] {
  if {![regexp {^([^:]+):(.+)$} $spec -> change prefix]} {
    puts "spare_count: FAIL argument $spec is not NAME:NET_PREFIX"
    exit 1
  }
  dict set changes $change $prefix
}
if {![string is integer -strict $limit] || [dict size $changes] == 0} {
  puts "spare_count: FAIL usage: START.cells CHANGED.cells LIMIT NAME:NET_PREFIX..."
  exit 1
}

proc read_cells {file} {
  set cells {}
  set pins {}
  set input [open $file r]
  set count 0
  while {[gets $input line] >= 0} {
    incr count
    switch [lindex $line 0] {
      cell {
        lassign $line kind name master x y orient status
        dict set cells $name [list $master $x $y $orient $status]
      }
      pin {
        lassign $line kind name pin direction net
        dict set pins $name $pin [list $direction $net]
      }
      default {
        puts "spare_count: FAIL $file line $count is not a cell or pin line"
        exit 1
      }
    }
  }
  close $input
  if {[dict size $cells] == 0} {
    puts "spare_count: FAIL $file lists no cell"
    exit 1
  }
  return [list $cells $pins]
}

lassign [read_cells $start_file] start_cells start_pins
lassign [read_cells $changed_file] changed_cells changed_pins

set faults {}
proc fault {text} {
  global faults
  lappend faults $text
}

proc change_of {net} {
  global changes
  dict for {change prefix} $changes {
    if {[string match $prefix* $net]} {
      return $change
    }
  }
  return ""
}

proc spare {name} {
  return [regexp {^spare_[0-9]+_[0-9]+$} $name]
}

# Cells added or removed
dict for {name cell} $changed_cells {
  if {![dict exists $start_cells $name]} {
    fault "cell $name ([lindex $cell 0]) was added"
  }
}

# Cells kept: master, place and connections
set used {}
set receivers {}
dict for {name cell} $start_cells {
  if {![dict exists $changed_cells $name]} {
    fault "cell $name ([lindex $cell 0]) was removed"
    continue
  }
  set now [dict get $changed_cells $name]
  if {[lindex $now 0] ne [lindex $cell 0]} {
    fault "cell $name was resized from [lindex $cell 0] to [lindex $now 0]"
  }
  if {[lrange $now 1 end] ne [lrange $cell 1 end]} {
    fault "cell $name was moved from [lrange $cell 1 end] to [lrange $now 1 end]"
  }
  set before [expr {[dict exists $start_pins $name] ? [dict get $start_pins $name] : {}}]
  set after [expr {[dict exists $changed_pins $name] ? [dict get $changed_pins $name] : {}}]
  set moved {}
  foreach pin [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old [expr {[dict exists $before $pin] ? [dict get $before $pin] : {- -}}]
    set new [expr {[dict exists $after $pin] ? [dict get $after $pin] : {- -}}]
    if {$old ne $new} {
      lappend moved $pin [lindex $old 1] [lindex $new 0] [lindex $new 1]
    }
  }
  if {$moved eq {}} {
    continue
  }

  # A spare belongs to the change whose nets it carries
  if {[spare $name]} {
    set owners {}
    dict for {pin entry} $after {
      set owner [change_of [lindex $entry 1]]
      if {$owner ne ""} {
        dict set owners $owner 1
      }
    }
    if {[dict size $owners] != 1} {
      fault "spare $name was rewired with the nets of [expr {[dict size $owners] ? [join [dict keys $owners] { and }] : {no change}}]"
      continue
    }
    dict lappend used [lindex [dict keys $owners] 0] $name
    continue
  }

  # Any other cell may only have inputs moved onto a change's nets
  foreach {pin old direction new} $moved {
    set owner [change_of $new]
    if {$direction ne "INPUT" || $owner eq ""} {
      fault "cell $name, not a spare, has pin $pin moved from $old to $new"
    } else {
      dict lappend receivers $owner "$name/$pin"
    }
  }
}

# A change's nets are driven by spares only
dict for {name entries} $changed_pins {
  dict for {pin entry} $entries {
    lassign $entry direction net
    if {$direction eq "OUTPUT" && [change_of $net] ne "" && ![spare $name]} {
      fault "net $net of change [change_of $net] is driven by $name, not a spare"
    }
  }
}

# Count by change
dict for {change prefix} $changes {
  set cells [expr {[dict exists $used $change] ? [dict get $used $change] : {}}]
  set pins [expr {[dict exists $receivers $change] ? [dict get $receivers $change] : {}}]
  set masters {}
  foreach name $cells {
    dict incr masters [lindex [dict get $changed_cells $name] 0]
  }
  puts [format "spare_count: change %s: %d spare cells, %d receiving pins" $change [llength $cells] [llength $pins]]
  foreach master [lsort [dict keys $masters]] {
    puts [format "spare_count:   %-22s %3d" $master [dict get $masters $master]]
  }
  foreach name [lsort -dictionary $cells] {
    lassign [dict get $changed_cells $name] master x y
    set nets [lsort -unique [lmap {pin entry} [dict get $changed_pins $name] {lindex $entry 1}]]
    puts [format "spare_count:   %-14s %-22s %8.2f %8.2f  %s" $name $master [expr {$x / 1000.0}] [expr {$y / 1000.0}] [join $nets " "]]
  }
  foreach pin [lsort -dictionary $pins] {
    puts "spare_count:   receives $pin"
  }
  if {[llength $cells] == 0} {
    fault "change $change uses no spare cell"
  } elseif {[llength $cells] > $limit} {
    fault "change $change uses [llength $cells] spare cells, more than $limit"
  }
}

foreach text $faults {
  puts "spare_count: FAIL $text"
}
if {[llength $faults]} {
  exit 1
}
puts "spare_count: PASS, [dict size $start_cells] cells, none added, moved, resized or removed"
