# Constraints of one mode as the timer reads them on a revision's routed
# database, with the port budgets placed on the built clock tree

source [file dirname [info script]]/corners.tcl
load_corners $::env(VIEW_STAGE) {slow typical fast}
write_sdc $::env(VIEW_OUTPUT)
