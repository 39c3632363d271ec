# Threshold swaps on the paths that miss the setup margin

# Each round takes the worst paths into every endpoint under the margin at
# the slow corner and moves their RVT cells to the LVT twin, which has the
# same footprint, so no cell moves. A faster path can uncover the next one
# behind it, hence the rounds. Clock gates and macros keep their cells, and
# no repair may pick SLVT (flow/settings.tcl): it goes only to the instances
# that flow/slvt_instances.txt names.
set vt_swap_rounds 4
set vt_swap_paths_per_end 3

proc vt_twin {cell vt} {
  if {![regexp {^(.*_ASAP7_75t_)R$} $cell -> stem]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${stem}$vt]
  return [expr {$twin eq "NULL" ? "" : [$twin getName]}]
}

proc swap_instance {inst vt} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    return 0
  }
  set twin [vt_twin [$master getName] $vt]
  if {$twin eq ""} {
    return 0
  }
  replace_cell [get_cells -quiet [$inst getName]] [get_lib_cells */$twin]
  return 1
}

proc swap_failing_paths {stage margin} {
  global build_dir vt_swap_rounds vt_swap_paths_per_end
  set record [open $build_dir/$stage/vt_swap.txt w]
  puts $record "# Cells moved from RVT to LVT at stage $stage, written by flow/vt_swap.tcl"
  set total 0
  for {set round 1} {$round <= $vt_swap_rounds} {incr round} {
    estimate_parasitics -placement
    set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000000 \
      -endpoint_path_count $vt_swap_paths_per_end]
    set swapped 0
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $::vt_swapped [$inst getName]]} {
          continue
        }
        if {[swap_instance $inst L]} {
          dict set ::vt_swapped [$inst getName] 1
          puts $record [$inst getName]
          incr swapped
        }
      }
    }
    incr total $swapped
    puts [format "vt_swap: round %d, %d paths under %.0f ps, %d cells to LVT, worst setup slack %.1f ps" \
      $round [llength $ends] $margin $swapped [worst_slack -max]]
    if {$swapped == 0} {
      break
    }
  }
  close $record
  puts "vt_swap: $total cells to LVT at stage $stage"
}

# SLVT on named instances only
proc swap_named_slvt {list_file} {
  set block [ord::get_db_block]
  set count 0
  set handle [open $list_file]
  foreach line [split [read $handle] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "#*" $name]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "vt_swap: $list_file names $name, which the design lacks"
    }
    set master [$inst getMaster]
    regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_R} base
    set twin [vt_twin $base SL]
    if {$twin eq ""} {
      error "vt_swap: $name ([$master getName]) has no SLVT twin"
    }
    replace_cell [get_cells $name] [get_lib_cells */$twin]
    incr count
  }
  close $handle
  puts "vt_swap: $count named instances to SLVT from $list_file"
}

set ::vt_swapped [dict create]
