# Turmeric-IDR: revision A0, the layout of the final stage

[files]
synth = "build/$build/synth/turmeric_idr.v"
def = "build/$build/final/turmeric_idr.def"
gds = "build/$build/final/turmeric_idr.gds"

# A0 pins without function
[[allow]]
what = "unread_input"
names = ["rc_dropout"]
reason = "the read channel's dropout pin has no function in A0; change A of A1 gates the confidence bits with it"

# Views in the repository
# The abstract views of A0 that views/a0 holds must equal those that make
# views has just built from this layout (flow/views.mk); Liberty figures may
# differ by 1%.
[[rebuilt]]
committed = "views/a0/*.lef"
built = "build/$build/views/a0/*.lef"

[[rebuilt]]
committed = "views/a0/*.lib"
built = "build/$build/views/a0/*.lib"

[[rebuilt]]
committed = "views/a0/*.sdc"
built = "build/$build/views/a0/*.sdc"

[[rebuilt]]
committed = "views/a0/*_pins.csv"
built = "build/$build/views/a0/*_pins.csv"

[[rebuilt]]
committed = "views/a0/*_pins.tcl"
built = "build/$build/views/a0/*_pins.tcl"
