# Revision A1: routing of the ECO's nets, with every other net held
# A scratch session on the patched layout that flow/eco.tcl wrote. Each net
# that the ECO does not touch becomes a special net whose wires are its own
# shapes as special wires, so that both routers take it as a fixed obstacle
# and leave it where A0 has it; then only the touched nets are routed. The
# scratch layout is written to a1/eco/route/routed.def, and
# flow/eco_splice.py takes only the touched nets' wires from it.

source [file dirname [info script]]/load.tcl

set eco_dir $build_dir/a1/eco
set route_dir $eco_dir/route
file mkdir $route_dir

# Routing layers of the ECO's nets
# Each routing layer that the ECO's wires use is a mask cut again, so the
# range is the lowest on which the ECO's nets route clean and keep their
# timing and slew. Routing trials on the layout of run signoff_final, with
# the flow's own timing at the slow corner (runs/a1_layers.rst):
# - M2-M3: clean, setup slack -31.3 ps, 416 ps of slew on the event's wire;
# - M2-M4: clean, -1.8 ps, 366 ps; with gates beside their tightest A0
#   input, the address decode gathered by place and a repeater on the event,
#   +61.6 ps, but the sign-off command read 510 ps of slew on the output of
#   reg_write_data[8], a flop of the smallest drive with 98 um to a spare;
# - M2-M5: clean, -38.2 ps, 354 ps;
# - M2-M6: clean, +66.0 ps, no pin over the 320 ps limit.
# M6, the first horizontal layer above the SRAMs' blockage with the lower
# resistance of the upper metals, carries the long east-west wires. The
# masks up to M7 change all the same, since three touched nets had wires on
# M7 in A0, which the ECO takes up with the rest of their wiring.
# ECO_LAYERS in the environment names another range, for such trials.
set eco_layers [expr {[info exists ::env(ECO_LAYERS)] ? $::env(ECO_LAYERS) : "M2-M6"}]
if {![regexp {^M[2-9]-M[2-9]$} $eco_layers]} {
  error "eco_route: '$eco_layers' is no range of routing layers such as M2-M6"
}
lassign [split $eco_layers -] eco_bottom eco_top

read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef -library $lef
}
read_def $eco_dir/patched.def
set block [ord::get_db_block]

set touched {}
set handle [open $eco_dir/touched_nets.txt]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set touched $name 1
}
close $handle

# Held nets
# A signal net that the ECO did not touch keeps every shape of its wire:
# segments as rectangles on their layers, vias as vias at their places.
set held 0
set held_shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  incr held
}
puts "eco_route: $held nets held with $held_shapes shapes, [dict size $touched] nets to route on $eco_layers"

# Routing of the touched nets
set_routing_layers -signal $eco_layers
global_route -congestion_report_file $route_dir/congestion.rpt -verbose
detailed_route -output_drc $route_dir/drc.rpt -bottom_routing_layer $eco_bottom -top_routing_layer $eco_top -verbose 1

write_def $route_dir/routed.def
