=============
Revision A1
=============

A1 is a metal-only respin of A0. It adds two functions that were asked for
after netlist freeze (``doc/plan.rst``, Late changes): change A writes a beat
with ``rc_dropout`` set at confidence 0, and change B adds the sticky
``EDGE`` bit to ``STATUS``. Every instance, the clock tree, and M1 and below
stay as in A0. The changes are wired into spare cells that A0 placed for
them, and only the nets that they touch are routed again.

The RTL of A0 stays frozen in ``rtl/``, so make can always rebuild A0's
database. A1 is a script on that database plus patches:

.. list-table::
   :header-rows: 1

   * - file
     - role
   * - ``eco/rtl.patch``
     - the RTL of changes A and B, against ``rtl/``
   * - ``eco/tb.patch``
     - the A1 testbench and reference model selection, against ``tb/``
   * - ``flow/eco.tcl``
     - the ECO stage: opens A0's final database, rewires spares, routes the
       touched nets and writes ``a1/final/``
   * - ``eco/a1.mk``
     - make rules for everything below
   * - ``signoff/turmeric_idr_a1.toml``
     - the A1 sign-off configuration, with the same limits as A0 and a
       ``[frozen]`` table

Building A1
===========

All results land in ``a1/`` under the build folder.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make a1-sources``
     - copies ``rtl/``, ``tb/``, ``model/`` and ``constraints/``, applies both
       patches and writes a ``design.json`` that names the copies
   * - ``make a1``
     - runs the ECO stage on A0's ``final/`` database and writes the GDS
   * - ``make a1-synth``
     - synthesizes the patched RTL; sign-off compares the ECO's netlist with it
   * - ``make a1-count``
     - counts the spare cells of each change from both databases, and fails
       on an added, moved, resized or removed cell, on a cell other than a
       spare that changed more than an input moved onto a change's net, or
       on a change with more than 30 spares
   * - ``make a1-layers``
     - compares A0's and A1's GDS layer by layer and fails on any difference
       at M1 or below, or on a placed cell that differs
   * - ``make a1-equivalence``
     - proves the ECO's netlist equal to the patched RTL with the equivalence
       checker, in functional mode as for A0, guided by the patched RTL's
       synthesis stages renamed to the ECO's registers
   * - ``make a1-count-bad``, ``make a1-layers-bad``
     - run the two checks on copies with one fault each, which must fail
   * - ``make a1-power-sources``
     - copies the power grid's bump sites into the A1 configuration, as
       ``make power-sources`` does for A0's
   * - ``make a1-signoff``
     - all of the above, then ``signoff run signoff/turmeric_idr_a1.toml``

The ECO stage finds everything by query: registers by their RTL names (the
synthesis keeps them, with a cell suffix after ``$``), the dropout tap by
its instance name ``dropout_buffer``, and spare cells as ``spare_*``
instances whose data inputs all sit on their group's tie-low net. It holds
no coordinate, so it runs unchanged on a new A0 layout.

How the ECO works
=================

Each new gate is taken from the nearest free spare that can do its
function, measured from the registers that feed it or from the pin that it
drives. A spare with an SRAM between it and that place is taken only when
no other is free, because its wires would have to cross the SRAM on M5 to
M7, where M6 is the only horizontal layer and already full. A spare of one kind can stand in for another where its spare inputs
stay low: an AO22 with B tied low is an AND2, an AOI21 with B low a NAND2,
and an AOI21 or AOI22 with its inputs paired is a NOR2. A NAND2 or NOR2 with
both inputs on one net serves as an inverter. Every flop of the design is a
scan flop with QN only, so the logic reads registers inverted.

The edit disconnects spare inputs from the tie-low net and connects them to
the logic, and moves the D pin of each receiving register to the new gate.
The global router runs incrementally from before the first edit, the wires
of every touched net are destroyed, and the detailed router routes them from
M2 up. Spares and the dropout tap are ``dont_touch`` in A0; the mark is
lifted for each edit and put back.

Change A
--------

Each of the 24 confidence bits of the port register ``port_soft`` gets an
AND with ``rc_dropout`` inverted, in front of its D pin. The AND sits behind
the confidence clamp and behind the hold buffers that A0's repair put on the
input, so a dropout beat is stored at confidence 0 whatever the clamp made of
it, and the hold margin of those paths does not shrink. The hard-decision
bits 3, 7 and so on keep their A0 paths.

``rc_dropout`` enters through ``dropout_buffer``, which A0 placed beside the
port register. One inverter for all 24 ANDs reached 458 ps of slew at the
slow corner, over the 320 ps limit, so the ANDs are sorted by height and
share three inverters, eight each.

Change B
--------

The traceback holds the odd step's state one-hot in ``u_surv.trace_state``,
where states 0 and 1 have drift -W and states 32 and 33 drift +W. The even
step's state is not registered. It reaches -W only from drift -W+1 by an
insertion (decision 4 or 5 of state 2 or 3) and +W only from W-1 by a
deletion (decision 2 or 3 of state 30 or 31), or from the edge itself, so
four decision fields of the odd step are enough. The gates compute:

.. list-table::
   :header-rows: 1

   * - net
     - function
   * - ``a1_edge_low_2``, ``a1_edge_low_3``
     - ``trace_state[s]`` and bit 2 of the odd decision of state s
   * - ``a1_edge_no_low``
     - neither, with bit 1 clear: no even state at -W
   * - ``a1_edge_high_30``, ``a1_edge_high_31``, ``a1_edge_no_high``
     - the same for a deletion into +W (bit 1 set, bit 2 clear)
   * - ``a1_edge_not_low``, ``a1_edge_not_high``, ``a1_edge_no_odd``
     - no odd state at -W or +W
   * - ``a1_edge_event``, ``a1_edge_event_buffered``
     - ``word_valid`` and a state at either edge, and its buffer, which
       drives the wire across the survivor SRAMs
   * - ``a1_edge_status_access``
     - ``reg_valid`` and ``reg_address`` = 0x02
   * - ``a1_edge_write_8``
     - ``reg_write`` and ``reg_write_data[8]``
   * - ``a1_edge_kept``, ``a1_edge_not_next``, ``a1_edge_next``
     - next ``EDGE``: not in reset, and an event or ``EDGE`` not cleared
   * - ``a1_edge_read``, ``a1_edge_read_term``, ``a1_edge_read_data``
     - bit 8 of the register read data: A0's term ORed with a read of
       ``STATUS`` while ``EDGE`` is set, outside reset

``EDGE`` is a spare scan flop taken among the bus registers that it works
with (``reg_valid``, ``reg_write``, ``reg_address``, ``reg_write_data[8]``
and ``own_read_data[8]``), so that only the event crosses the survivor
SRAMs. It keeps its clock, its scan enable and its place in its scan chain,
so the chain order does not change. Its QN is both the chain's next scan input and the inverted
``EDGE`` that the logic reads. The flop has no reset, so the core reset
clears it through D, as synthesis does for the other status bits.

Spare cells used
================

From ``make a1-count`` in run ``a1_eco`` (``runs/a1_eco.rst``), on the 4:3
A0 layout:

.. list-table::
   :header-rows: 1

   * - change
     - spare cells
     - of them
     - receiving pins
   * - A
     - 27 of 30
     - 12 AND2x2, 12 AO22x1 (as AND2), 3 NAND2x1 (as inverters)
     - 24 D pins of ``port_soft``
   * - B
     - 28 of 30
     - 1 SDFHx1, 5 NOR2x1, 6 AOI21x1, 7 AOI22x1, 1 NAND2x1, 3 AND2x2,
       5 AO22x1
     - the D pin of ``own_read_data[8]``

Which spare does which job follows the layout: on A0's former outline the
same script took 27 spares for each change, with another mix of kinds.
No cell was added, moved, resized or removed, and no cell other than a spare
changed an output.

Timing
======

The flow's own extracted timing of the ECO stage, beside A0's final stage
of the same build (run ``a1_eco``):

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - A1
   * - worst setup slack, slow corner
     - +59.4 ps
     - +59.4 ps
   * - worst hold slack, fast corner
     - +23.8 ps
     - +23.7 ps
   * - read-channel inputs, setup at the slow corner
     - +310.9 ps
     - +130.8 ps
   * - read-channel inputs, hold at the fast corner
     - +25.5 ps
     - +27.5 ps
   * - ``STATUS`` read of bit 8, setup at the slow corner
     - +365.1 ps
     - +252.8 ps
   * - ``EDGE`` flop D, setup at the slow corner
     -
     - +383.0 ps

The read-channel paths and the status read path keep well over the 60 ps
that the plan reserves. The worst paths of the block are A0's own, and the
ECO changes them by less than 0.2 ps.

Checks of the metal-only rule
=============================

The sign-off configuration's ``[frozen]`` table starts from A0's final DEF
and keeps placement, base layers, clock tree, pins, pin order, outline and
ports, and the wires and vias on M1. In run ``a1_eco`` its figures are 0
cells added, removed, resized or moved, and 142 nets rerouted: the 131 that
the ECO touched, and 11 that the detailed router moved to clear the 20
violations of its first pass. None of them is a clock net.

Its item ``layer/M1`` fails with 124 changes, all of them V1 vias: the
command compares the vias on M1 net by net, and every spare pin that leaves
the tie-low net takes its via to the new net, in most places at the very
same spot. The M1 mask itself does not change. ``make a1-layers`` XORs every
GDS layer at M1 and below (M1, V0 and the cells' own layers, 21 in all) and
finds no difference, and every placed cell is the same. This item is listed
in ``signoff/pending`` as a fault of the command.

Equivalence
===========

``make a1-equivalence`` proves the ECO's netlist equal to the patched RTL
with the equivalence checker, under the same claim as A0's ``make
equivalence``: every power-up of the netlist acts as some power-up of the
RTL, with ``scan_en`` held at 0, registers paired by their behaviour rather
than one to one, and no search for glitches on clocks and resets. The job
file in ``tools/`` says why each of these is allowed. The sign-off command
also proves the ECO's netlist equal to the patched RTL register by register
(check ``rtl``: 375 outputs, 7,196 register next states and 1,412 SRAM
inputs) and to the synthesized patched RTL (check ``equiv``).

The checker is guided by the stages of a synthesis, which pair each RTL
register with a netlist instance. Neither A0's stages nor those of the
patched RTL fit the ECO's netlist as they stand. A0's know no ``EDGE``. The
patched RTL's synthesis names 25 of A0's registers otherwise (it writes
``u_ibuf.port_soft[0]$_SDFF_PP0_`` for the ECO netlist's
``u_ibuf.port_soft[0]$_DFF_P_``, because the dropout now clears it) and puts
``EDGE`` into a flop of its own, where the ECO uses a spare. With either set
the search ended undecided (exit 2, no relation between the registers
found). So the ECO stage lists the registers that it adds in
``a1/final/registers.txt`` (``u_ring.u_registers.status_edge`` and its
spare), and make renames every register of the patched RTL's stages to its
instance in the ECO's netlist. The checker believes nothing in its hints, so
a wrong name can cost the proof but cannot make it pass.

Results of run ``a1_equivalence`` (``runs/a1_equivalence.rst``), each with
the same job:

.. list-table::
   :header-rows: 1

   * - netlist
     - target
     - result
     - search time
   * - A1 after the ECO
     - ``make a1-equivalence``
     - equivalent (exit 0)
     - 16 s
   * - A0 placed
     - ``make equivalence``
     - equivalent (exit 0)
     - 16 s
   * - A0 final, with clock tree, hold buffers, ICGx3 clock gates and fill
     - ``make equivalence-final``
     - equivalent (exit 0)
     - 14 s
   * - A1 with one change-A AND fed by the uninverted ``rc_dropout``
     - by hand
     - not equivalent (exit 1), SRAM write data bit 16 of track 0 in frame 8
     - 109 s
   * - A1 with the ``EDGE`` flop's D on its inverted next state
     - by hand
     - not equivalent (exit 1), ``ring_out`` in frame 642
     - 172 s

What is not covered
===================

- The detailed router still moves neighbours: 11 untouched nets changed.
  Holding every other net as special wiring while the changed nets are
  routed was not tried.
- The A1 bench (``eco/tb.patch``) passes its 12 runs on the patched RTL in
  the sign-off command. Its runs on the ECO's netlist (gate simulation),
  coverage and mutants of A1 have not been run.
