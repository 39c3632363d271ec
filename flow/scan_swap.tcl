# Scan flops in place of plain flops

source [file dirname [info script]]/load.tcl
load_stage floorplan

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap by copy
# The twin has two more pins, so each flop is rebuilt under its own name with
# the same nets, group and place, and SE on scan_en. SI stays open until the
# chains are stitched after global placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && [string match *sync_first* [$inst getName]]} {
    lappend kept [$inst getName]
  }
  set twin [scan_twin $inst]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] "${name}_swap"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
puts "scan_swap: $swapped flops swapped, [llength $kept] synchronizer first stages kept plain: $kept"

save_stage scan_swap
