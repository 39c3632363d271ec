# Copies the power grid's bump sites into the sign-off configuration:
#   tclsh flow/power_sources.tcl POWER_SOURCES_TOML SIGNOFF_TOML
# The block from its marker line to the next blank line is rewritten, and
# what follows it stays; without a marker the block is appended.

lassign $argv sources_file config_file
set marker "# Bump sites of the power grid"

set handle [open $sources_file]
set sources [string trim [read $handle]]
close $handle
if {![regexp {sources\.VDD = \[.+\]} $sources] || ![regexp {sources\.VSS = \[.+\]} $sources]} {
  error "$sources_file has no sources for VDD and VSS"
}

set handle [open $config_file]
set config [read $handle]
close $handle
set at [string first $marker $config]
set rest ""
if {$at < 0} {
  set config "[string trimright $config]\n\n"
} else {
  set after [string first "\n\n" $config $at]
  if {$after >= 0} {
    set rest [string range $config $after+1 end]
  }
  set config [string range $config 0 $at-1]
}

append config "$marker, written by 'make power-sources' from\n"
append config "# build/turmeric_idr/pdn/power_sources.toml (flow/pdn.tcl)\n"
append config "\[power\]\n$sources\n$rest"
set handle [open $config_file w]
puts -nonewline $handle $config
close $handle
puts "power_sources: [regexp -all {\"M9\"} $sources] feed points written to $config_file"
