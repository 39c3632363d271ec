# Scan flops of one clock, in the timer's order
# Sourced by flow/scan_stitch.tcl after placement and flow/scan_order.tcl
# after the clock tree, which stitch the chains of each clock apart.
proc scan_flops_of {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}
