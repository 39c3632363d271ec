# Kit, checkpoint and constraint loading shared by the stages

source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

proc read_kit {} {
  global tech_lef cell_lefs macro_lefs slow_libs
  read_lef -tech $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef -library $lef
  }
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

proc load_stage {stage} {
  global build_dir design sdc_file platform_dir
  read_kit
  read_db $build_dir/$stage/$design.odb
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
}

proc save_stage {stage} {
  global build_dir design
  file mkdir $build_dir/$stage
  write_db $build_dir/$stage/$design.odb
  write_def $build_dir/$stage/$design.def
}

# Scan twin of a flop, or "" for a cell that stays
# The first stage of a synchronizer stays a plain flop, off the chains.
proc scan_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![string match DFF* $name] || [string match *sync_first* [$inst getName]]} {
    return ""
  }
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $name -> edge drive vt]} {
    error "[$inst getName]: $name has no scan twin"
  }
  return "SDF${edge}x${drive}_ASAP7_75t_$vt"
}

# Cells that no region owns but that stand inside one, such as spares and
# repair buffers, join that region's group, because detailed placement keeps
# every other cell out of a region.
proc join_regions {} {
  set block [ord::get_db_block]
  set joined 0
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set group [lindex [$region getGroups] 0]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr joined
      }
    }
  }
  puts "join_regions: $joined cells joined a region"
}
