=========================================
A1 routing layers and held nets
=========================================

The ECO stage of A1 was rebuilt so that only the nets that the ECO touches
are routed again (``flow/eco.tcl``, ``flow/eco_route.tcl``,
``flow/eco_splice.py``, ``flow/eco_final.tcl``), and its routing layers were
chosen by trial. Every trial ran on A0's final layout of run
``signoff_final_a0`` (commit 1ed205f), whose stages are unchanged since;
the timing is the flow's own extracted timing at the slow corner
(``a1/final/run.log``), which read 4 to 8% more slew than the sign-off
command where both were read.

Held nets
=========

In run ``signoff_final_a1`` the incremental detailed router rerouted 222
nets: the 131 that the ECO touched and 91 neighbours. The new stage writes
the patched layout as DEF, and a scratch session reads it, turns each of the
49,482 other signal nets into a special net whose wiring is its own 957,055
shapes, and routes only the 131 touched nets. Their wiring is spliced into
the patched layout. The sign-off command's ``frozen`` check then gave
``nets_rerouted`` = 131, the ECO's own nets, with every other item passing
(``signoff run signoff/turmeric_idr_a1.toml --only frozen``, out folder
``probe/frozen_new``).

A first trial kept the A0 wiring of the nets that only gained pins, for
the router to add the branches: it took them up all the same and kept 3 to
23 of their A0 segments, so every touched net loses its wiring.

Layers
======

Every routing layer that the ECO's wires use is a mask cut again. The
touched nets were routed on ranges from M2 up, with the gate placement of
the ECO stage unchanged (each gate in the spare nearest to the centroid of
its inputs):

.. list-table::
   :header-rows: 1

   * - layers (row)
     - routing
     - setup slack, slow corner
     - worst slew on the ECO's own nets
   * - M2-M3 (``a1_layers_m2m3``)
     - 0 violations
     - -31.3 ps
     - 416 ps, the event's wire (limit 320)
   * - M2-M4 (``a1_layers_m2m4``)
     - 0 violations
     - -1.8 ps
     - 366 ps, the event's wire
   * - M2-M5 (``a1_layers_m2m5``)
     - 0 violations
     - -38.2 ps
     - 354 ps, the event's wire
   * - M2-M6 (``a1_layers_m2m6``)
     - 0 violations
     - +66.0 ps
     - no pin of the block over 320 ps; worst on a touched net 268.4 ps

On M2 to M4 the register reads from ``reg_address[0]`` lost their slack:
the zero-test gate of address bits 0 and 2 stood at the centroid of the two
flops, 38 um east of bit 0, and the flop's output (an SDFHx1) went from 6.7
to 25.6 fF. Three changes to the stage were tried to keep M2 to M4:

1. (``a1_layers_m2m4_slack``) Each gate beside the driver of its A0 input
   with the least setup slack,
   the address decode gathered by place (bits 3, 4 and 6, then 0; bits 2
   and 5, then 7 with the valid bit), and a second buffer halfway along the
   event's wire. Flow timing +61.6 ps, worst slew on the ECO's own nets
   313 ps. The sign-off command's ``slack`` passed (setup +77.2 ps, hold
   +20.9 ps), but ``electrical`` failed on four pins of the output of
   ``reg_write_data[8]``, up to 510 ps: that flop, of the smallest drive,
   now reached a NOR2 98 um away, beside ``reg_write`` (out folder
   ``probe/a1_m24``).
2. (``a1_layers_m2m4_centroid``) The same with the write-enable gate at
   the centroid of its two flops:
   five pins over the limit, 431 ps at the gate's input.
3. (``a1_layers_m2m4_nand``) The two halves of the address decode ended in
   NAND2 gates beside bit 0
   (the AND2 spares there serve change A): the AOI22x1 that took the
   40 um wire reached 453 ps, and setup fell to -242.7 ps.

The stage of the second attempt on M2 to M5 left nine pins over the limit
(``a1_layers_m2m5_slack``). None of the three changes is kept in
``flow/eco.tcl``. M6 is the first
horizontal layer above the SRAMs' blockage (M1 to M4) with the lower
resistance of the upper metals, and on M2 to M6 the stage as it was met
every limit, so the stage keeps its gate placement and routes on M2 to M6.

Masks
=====

``make a1-masks`` on the M2 to M6 layout: 12 of the 17 masks above M1
differ, V1 and M2 to M7 with the vias between them. V6 and M7 differ
although no new wire is on them, because three touched nets had wiring on
M7 in A0, which the ECO takes up with the rest of their wiring. The
comparison passes: no mask differs on which the touched nets had no wiring
in A0 or A1.
