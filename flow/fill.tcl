# Filler cells in every gap of the rows, ahead of detailed routing

source [file dirname [info script]]/corners.tcl
load_corners grt {slow fast}

# Decap cells fill the wide gaps and plain fillers the rest, in RVT and LVT so
# that a gap takes the implant of its neighbours. SLVT, the clock tree's class
# and the named instances', gets plain fillers alone, for the gaps that the
# placer leaves beside them, since an SLVT decap leaks more than an LVT one.
# They go in before detailed routing, which then keeps clear of the decaps'
# M1. Half the core is free, so one-site fillers alone came to 579,000
# instances.
set fillers {}
foreach vt {R L} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
lappend fillers FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
filler_placement $fillers
global_connect
check_placement -verbose

save_stage fill
