# Turmeric-IDR: revision A1, the ECO stage's layout in the build folder that
# make names, with the patched RTL and bench that make copies there
# (eco/a1.mk)

[files]
synth = "build/$build/a1/synth/turmeric_idr.v"
def = "build/$build/a1/final/turmeric_idr.def"
gds = "build/$build/a1/final/turmeric_idr.gds"

# Metal-only change
# A1 starts from A0's final layout, read as the DEF that the final stage
# writes beside its database. Cells, their places, the clock tree, the pins
# and M1 stay as they are; only wires and vias from V1 up may change. The
# layer item counts a via with the metal below it, so a V1 cut (VIA12) whose
# net or place changed counts as a change of M1: the list below excepts the
# nets on which the ECO changes V1 cuts, and no other.
[frozen]
start = "build/$build/final/turmeric_idr.def"
keep = ["placement", "base_layers", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["M1"]
reason = "requirements, metal-only respin: every instance, the clock tree, and M1 and below stay as in A0. Excepted are the V1 cuts of the listed nets, each a net that the ECO connects to a rewired pin or takes off one: a rewired pin on M1 is reached only through a V1 cut of its new net, and V1 lies above the frozen M1. The exception is taken by net name, so it would also pass M1 wires of a listed net; make a1-layers, the GDS XOR of every layer at M1 and below with every placed cell compared, stands for those and runs in make signoff"
# Generated list of nets whose V1 cuts the ECO changes
# Written by 'make a1-frozen-except' (flow/frozen_except.tcl) from
# build/turmeric_idr/a1/final/frozen_except.txt, which flow/eco_splice.py
# writes in the ECO stage: each net that the ECO touched (a pin added or
# taken off) and whose V1 cuts differ from A0's, place by place; a cut is
# named by the net that held its place in A0, or by its A1 net where the
# place is new. 126 nets; edit flow/eco.tcl, not this list.
except = ["_01947_", "_03223_", "_03224_", "_03225_", "_03226_", "_03227_", "_03228_", "_03229_", "_04151_", "_04152_", "_04153_", "_04154_", "_04181_", "_04182_", "_04183_", "_04184_", "_06567_", "_06568_", "_06570_", "_06571_", "_06651_", "_06652_", "_06655_", "_06662_", "_06918_", "_06919_", "_06929_", "_28279_", "_31662_", "_31664_", "_31666_", "_31668_", "_31672_", "_31674_", "_31675_", "a1_dropout_n0", "a1_dropout_n1", "a1_dropout_n2", "a1_dropout_soft_0", "a1_dropout_soft_1", "a1_dropout_soft_10", "a1_dropout_soft_12", "a1_dropout_soft_13", "a1_dropout_soft_14", "a1_dropout_soft_16", "a1_dropout_soft_17", "a1_dropout_soft_18", "a1_dropout_soft_2", "a1_dropout_soft_20", "a1_dropout_soft_21", "a1_dropout_soft_22", "a1_dropout_soft_24", "a1_dropout_soft_25", "a1_dropout_soft_26", "a1_dropout_soft_28", "a1_dropout_soft_29", "a1_dropout_soft_30", "a1_dropout_soft_4", "a1_dropout_soft_5", "a1_dropout_soft_6", "a1_dropout_soft_8", "a1_dropout_soft_9", "a1_edge_event", "a1_edge_event_buffered", "a1_edge_high_30", "a1_edge_high_31", "a1_edge_kept", "a1_edge_low_2", "a1_edge_low_3", "a1_edge_next", "a1_edge_no_even", "a1_edge_no_high", "a1_edge_no_low", "a1_edge_no_odd", "a1_edge_not_high", "a1_edge_not_low", "a1_edge_not_next", "a1_edge_read", "a1_edge_read_data", "a1_edge_read_term", "a1_edge_status_access", "a1_edge_valid_a1", "a1_edge_write_8", "a1_edge_zero_02", "a1_edge_zero_34", "a1_edge_zero_56", "a1_edge_zero_7", "a1_edge_zero_high", "a1_edge_zero_low", "net3332", "net3335", "net3343", "net3348", "net3349", "net3352", "net4196", "net4200", "net4861", "net4864", "net4868", "net4869", "net4872", "net4873", "rc_dropout_buffered", "scan_7_9", "spare_15_low", "spare_17_low", "spare_18_low", "spare_19_low", "spare_20_low", "spare_21_low", "spare_23_low", "spare_24_low", "spare_25_low", "spare_30_low", "spare_38_low", "spare_45_low", "spare_87_low", "spare_88_low", "spare_89_low", "spare_90_low", "spare_91_low", "spare_92_low", "spare_93_low", "spare_94_low", "spare_9_low"]
# End of the generated list

# Views in the repository
# The abstract views of A1 that views/a1 holds must equal those that make
# views has just built from this layout (flow/views.mk); Liberty figures may
# differ by 1%.
[[rebuilt]]
committed = "views/a1/*.lef"
built = "build/$build/views/a1/*.lef"

[[rebuilt]]
committed = "views/a1/*.lib"
built = "build/$build/views/a1/*.lib"

[[rebuilt]]
committed = "views/a1/*.sdc"
built = "build/$build/views/a1/*.sdc"

[[rebuilt]]
committed = "views/a1/*_pins.csv"
built = "build/$build/views/a1/*_pins.csv"

[[rebuilt]]
committed = "views/a1/*_pins.tcl"
built = "build/$build/views/a1/*_pins.tcl"
