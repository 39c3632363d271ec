# Power grid: M1 and M2 rails, M7 risers, M8 and M9 mesh, M5 straps over the SRAMs

source [file dirname [info script]]/load.tcl
load_stage taps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M7 risers take the rails up to the mesh, because a stack from M2 straight to
# M9 is cut off wherever an M8 strap of the other net lies above. V6 cuts need
# a wider pitch than the default array.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $riser_width -pitch $riser_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM straps
# The SRAM supply pins run east to west on M4, so M5 straps cross every one of
# them and reach the M8 mesh.
define_pdn_grid -name sram -macro -cells [list $input_sram $survivor_sram] -voltage_domains CORE \
  -halo $sram_grid_halo
add_pdn_stripe -grid sram -layer M5 -width $sram_strap_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {M4 M5}
# Two rows of cuts keep the stack's M6 landings within M6's 0.64 um width
# across its direction; the full 2 um of the M8 strap broke that rule.
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 2

pdngen

# M8 and M9 need a resistance for the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

# Bump sites
# Each rail is fed at bump_pitch in both directions, VSS half a pitch from VDD,
# on the M9 strap nearest to each site.
proc strap_centers {net_name layer_name} {
  set centers {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer_name} {
        lappend centers [expr {([$wire xMin] + [$wire xMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $centers]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
file mkdir $build_dir/pdn
set bump_file [open $build_dir/pdn/power_sources.toml w]
set step [expr {round($bump_pitch * $dbu)}]
foreach net {VDD VSS} shift [list [expr {$step / 4}] [expr {$step * 3 / 4}]] {
  set centers [strap_centers $net M9]
  set points {}
  for {set x [expr {[$core_box xMin] + $shift}]} {$x < [$core_box xMax]} {incr x $step} {
    set nearest [lindex $centers 0]
    foreach center $centers {
      if {abs($center - $x) < abs($nearest - $x)} {
        set nearest $center
      }
    }
    for {set y [expr {[$core_box yMin] + $shift}]} {$y < [$core_box yMax]} {incr y $step} {
      lappend points [format {["M9", %.3f, %.3f]} [expr {double($nearest) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  puts $bump_file "sources.$net = \[[join $points {, }]\]"
}
close $bump_file

save_stage pdn
