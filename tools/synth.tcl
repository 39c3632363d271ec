# Turmeric-IDR synthesis with gatesyn, run from the project's root:
#   gatesyn tools/synth.tcl OUT_DIR

set design turmeric_idr
set out_dir [lindex $argv 0]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Slow corner libraries
# RVT comes first and sets the units (ps, fF). SLVT is left out while the
# clock is met without it. The SRAM views come last, because their units
# differ (ns, pF).
foreach vt {RVT LVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeram7_256x256.lib

# Cells barred
# Every flop must have a scan twin, because the layout swaps DFFHQNx1 to x3
# for SDFHx1 to x3 after the floorplan: DFFHQx4, the falling-edge flops and
# the flop with set and clear are barred, and so are the scan flops
# themselves and all latches. The fractional-drive cells are barred as the
# kit's platform does, to ease congestion at the SRAM channels. Clock gates
# come only from the RTL, which instantiates ICGx1 in RVT.
set_dont_use {
  DFFHQx4_* DFFLQN* DFFLQx4_* DFFASRHQN* SDFH* SDFL* DHL* DLL*
  *x1p*_ASAP7* *xp*_ASAP7*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L
}

set_thread_count 8

# Sources
set sources [list rtl/idr_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
  if {$file ne "rtl/idr_pkg.sv"} {
    lappend sources $file
  }
}
read_rtl -top $design {*}$sources

# Registers as written
# Every register keeps its name and polarity, also where it is constant or
# equal to another, so that the sign-off RTL check and the equivalence
# checker pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints of the 900 MHz grade
# The netlist maps for 900 MHz, as in release 1.2, and the layout closes the
# 1 GHz grade by threshold, clock skew and placement.
set ::env(GRADE) 900mhz
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Clock gates stay as instantiated, also one that would always be open.
set_dont_touch [get_cells -hierarchical *u_icg]

file mkdir $out_dir
synthesize -stages $out_dir/stages

write_netlist $out_dir/$design.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 -format end > $out_dir/slack.txt
report_checks > $out_dir/worst_path.txt
