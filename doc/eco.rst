=============
Revision A1
=============

A1 is a metal-only respin of A0. It adds two functions that were asked for
after netlist freeze (``doc/plan.rst``, Late changes): change A writes a beat
with ``rc_dropout`` set at confidence 0, and change B adds the sticky
``EDGE`` bit to ``STATUS``. Every instance, the clock tree, and M1 and below
stay as in A0. The changes are wired into spare cells that A0 placed for
them, and only the nets that they touch are routed again: every other net
keeps A0's wiring.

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
     - the ECO stage's edits: opens A0's final database, rewires spares and
       writes the patched layout without the touched nets' wires
   * - ``flow/eco_route.tcl``
     - routes the touched nets in a scratch session in which every other
       net is held as special wiring
   * - ``flow/eco_splice.py``
     - puts the touched nets' wiring into the patched layout, and lists the
       nets whose V1 cuts changed and the masks that the change may alter
   * - ``flow/eco_final.tcl``
     - writes ``a1/final/`` from the spliced layout, with its timing
   * - ``flow/frozen_except.tcl``
     - copies the list of nets whose V1 cuts changed into the A1
       configuration's ``[frozen]`` table
   * - ``eco/a1.mk``
     - make rules for everything below
   * - ``signoff/turmeric_idr_a1.toml``, ``signoff/turmeric_idr_1ghz_a1.toml``
     - the A1 sign-off configurations of each speed grade, with the same
       limits as A0 at that grade; both include ``signoff/revision_a1.toml``,
       which holds A1's files and the ``[frozen]`` table with its exception
       list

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
   * - ``make a1-frozen-except``
     - copies the ECO stage's list of nets whose V1 cuts changed into the
       ``[frozen]`` table of ``signoff/revision_a1.toml``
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
   * - ``make a1-masks``
     - compares A0's and A1's GDS mask by mask above M1, lists the masks
       that differ, and fails if one differs on which no touched net has
       wiring in A0 or A1
   * - ``make a1-except-probe``
     - plants an M1 wire on a net outside the exception list and on a
       listed net, in copies of A1's DEF, and runs the sign-off command's
       ``frozen`` check and ``make a1-layers`` on them
   * - ``make a1-equivalence``
     - proves the ECO's netlist equal to the patched RTL with the equivalence
       checker, in functional mode as for A0, guided by the patched RTL's
       synthesis stages renamed to the ECO's registers
   * - ``make a1-count-bad``, ``make a1-layers-bad``, ``make a1-masks-bad``
     - run the three checks on copies with one fault each, which must fail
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
Spares and the dropout tap are ``dont_touch`` in A0; the mark is lifted for
each edit and put back. Every net that gains or loses a pin is a touched
net (131 of them), and loses its wiring; the stage writes the patched
layout as DEF, and the routing below takes over.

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

Routing with every other net held
=================================

A metal-only respin is checked again and its masks cut again for what it
touches, so the ECO keeps every net that it does not touch exactly as A0
has it. An incremental detailed route moves neighbours to clear its
violations: in run ``signoff_final_a1`` it rerouted 91 nets besides the 131
touched ones. The stage therefore routes in a scratch session
(``flow/eco_route.tcl``), as ``signoff help closing`` (ECOs) describes: it
reads the patched DEF, turns each of the 49,482 other signal nets into a
special net whose special wiring is its own 957,055 shapes (segments as
rectangles, vias as vias), and routes the 131 touched nets, which both
routers see as the only regular nets. The held shapes are fixed obstacles
to them. ``flow/eco_splice.py`` then takes only the touched nets' entries
from the scratch layout into the patched DEF, and ``flow/eco_final.tcl``
reads the result back, puts back the LOCKED status that A0's database
gives 6,316 instances, taps and SRAMs (a DEF holds only PLACED and FIXED),
and writes ``a1/final/``.
The routing session must end with no violation, or ``make a1`` stops.

A trial that kept the A0 wiring of the nets that only gained pins, for the
router to add branches to, lost it all the same: the router took those
nets up and kept 3 to 23 of their A0 segments. Every touched net is
therefore routed whole.

Routing layers
--------------

Each routing layer that the ECO's wires use is a mask that the respin cuts
again, so the touched nets route on the lowest range on which they route
clean and keep their timing and slew, not on the flow's M2 to M7. The spares
are chosen first so that no gate has an SRAM between it and its anchor
(above); the event of change B still passes the survivor SRAMs. Trials on
A0's layout (``runs/a1_layers.rst``), with the flow's own timing at the slow
corner:

.. list-table::
   :header-rows: 1

   * - layers
     - setup slack
     - worst slew on the ECO's own nets
   * - M2-M3
     - -31.3 ps
     - 416 ps on the event's wire (limit 320 ps)
   * - M2-M4
     - -1.8 ps
     - 366 ps on the event's wire
   * - M2-M5
     - -38.2 ps
     - 354 ps on the event's wire
   * - M2-M6
     - +66.0 ps
     - no pin of the block over the limit

Every range routed with no violation. On M2 to M4 the gate that tests
address bits 0 and 2 stood at the centroid of the two flops, 38 um east of
bit 0, and that flop's output, of the smallest drive, went from 6.7 to
25.6 fF: the register reads behind it went from 206 ps of slack in A0 to
the block's worst path, -1.8 ps. Three attempts to keep M2 to M4 (gates beside their
tightest A0 input with the address decode gathered by place and a repeater
on the event; the same with the write gate at its inputs' centroid; NAND
ends of the decode beside bit 0) each left pins over the slew limit, one of
them in the sign-off command's own ``electrical`` check (510 ps on the
output of ``reg_write_data[8]``). M6 is the first horizontal layer above the
SRAMs' blockage (M1 to M4) with the lower resistance of the upper metals,
and the ECO routes on M2 to M6.

Changed masks
-------------

``make a1-masks`` XORs A0's and A1's GDS mask by mask above M1 (drawn and
pin shapes of each layer). On the layout of run ``signoff_1_1_a1``, 12 of
the 17 masks differ: V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7. V6
and M7 differ although the ECO draws nothing on them: three touched nets
had wiring on M7 in A0, which the ECO takes up with the rest of their
wiring. M8, V8, M9, V7 and V9 are the same. The check fails if a mask
differs on which no touched net has wiring in A0 or in A1, and
``make a1-masks-bad`` shows it failing on a copy with one M8 rectangle.
``make a1-layers`` finds every layer at M1 and below the same.

Spare cells used
================

From ``make a1-count`` in ``make signoff`` of run ``signoff_1_1``
(``runs/signoff_1_1.rst``):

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

The flow's own extracted timing of the ECO stage at the slow corner for
setup and the fast corner for hold (``a1/final/run.log``, run
``signoff_1_1``), and the sign-off command's figures of both revisions:

.. list-table::
   :header-rows: 1

   * - figure
     - A1, flow
     - A0, sign-off
     - A1, sign-off
   * - worst setup slack
     - +66.0 ps
     - +77.5 ps
     - +77.5 ps
   * - worst hold slack
     - +23.1 ps
     - +20.9 ps
     - +20.9 ps
   * - read-channel inputs, setup
     - +81.8 ps
     -
     -
   * - ``rc_dropout``, setup
     - +123.2 ps
     -
     -
   * - ``STATUS`` read of bit 8, setup
     - +165.4 ps
     -
     -
   * - ``EDGE`` flop D, setup
     - +347.3 ps
     -
     -
   * - worst slew on a touched net
     - 268.4 ps
     -
     -

The read-channel paths and the status read path keep the reserve that the
plan sets, the ECO's measured cost plus a 30 ps guard: ``make a1-checks``
runs ``make a1-clock-report``, which times A0 and then A1's own database.
In release 1.2, at 900 MHz, it gave the read-channel inputs +86.4 ps (``rc_soft``, +311.9 ps in
A0), ``rc_dropout`` +127.8 ps and the ``STATUS`` read +165.4 ps (+257.3 ps
in A0). The read-channel margin was +145.9 ps with the router's M2 to M7 in
release 1.0. Its worst path now is bit 28 of ``port_soft``, whose clamp
(an OAI21x1) and whose AND (an AO22x1 spare) each drive about 10 fF of wire
to and from the spare at the slow corner. The worst paths of the block are
A0's own.

Checks of the metal-only rule
=============================

The sign-off configuration's ``[frozen]`` table starts from A0's final DEF
and keeps placement, base layers, clock tree, pins, pin order, outline and
ports, and the wires and vias on M1. Its item ``layer/M1`` counts a via with
the metal below it, as the command documents ``layers`` ("wires, vias and
fill on them"), so every V1 cut (VIA12) whose net or place changed is a
change of M1. A rewired pin on M1 can only be reached through a V1 cut of
its new net, and V1 lies above the frozen M1: these cuts are the
difference that the respin is allowed. The table's ``except`` list names
the nets that carry them, as the command prints them, and nothing else:

- ``flow/eco_splice.py`` compares the V1 cuts of A0's and A1's DEF place by
  place. A cut is named by the net that held its place in A0, or by its A1
  net where the place is new, which is how the command names its changes
  (on A1's former layout it named 121 of the 131 touched nets, the other
  10 only gaining cuts where a tie-low net had one). The script fails if
  such a net is not a touched net. On the held-net layout it lists 122 of
  the 131 touched nets.
- ``make a1-frozen-except`` (``flow/frozen_except.tcl``) copies the list
  into the configuration between marker comments that say it is generated,
  by which script and why a net is on it. No pattern is used.
- The command's own ``listed`` item fails on a name that matches no
  change, and ``layer/M1`` on a change of a net outside the list.

The exception is taken by net name, so it would also pass an M1 wire of a
listed net. ``make a1-layers``, the GDS XOR of every layer at M1 and below
with every placed cell compared, stands for those wires and runs in ``make
signoff``. ``make a1-except-probe`` shows both sides on copies of A1's DEF
(run ``signoff_1_1``):

.. list-table::
   :header-rows: 1

   * - planted
     - sign-off ``frozen``
     - ``make a1-layers``
   * - one M1 wire, 0.27 um, on ``_00001_``, outside the list
     - ``layer/M1`` fails: "1 changes: _00001_ (wire new at 111.213 7.641)"
     -
   * - the same wire on the listed ``_03318_``
     - ``layer/M1`` passes (0 changes)
     - fails: "layer 19/0 differs in 2 places"

With the list, the ``frozen`` check passes every item (run
``signoff_1_1_a1``): cells added, removed, resized and moved 0, and
``nets_rerouted`` 131, the ECO's own 131 nets. None is a clock
net.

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

Simulation of the netlists
==========================

The sign-off command's gate simulation (check ``gatesim``) runs the A1
bench's 12 runs from three random starts and from all ones, with cells
taken from Liberty and no delays, on two netlists. One is the synthesized
patched RTL (``files.synth``, ``build/turmeric_idr/a1/synth/turmeric_idr.v``).
The other is the netlist that the command writes from the ECO's final DEF
(``build/turmeric_idr/a1/final/turmeric_idr.def``) into its output folder
(``layout/final.v``). In run ``signoff_1_3b_a1`` that netlist holds the
same 41,010 instances, by name and cell, as the ECO stage's
``a1/final/turmeric_idr.v`` without its fill, decap and tap cells, and the
nets of both changes are in it; the four A1 runs of release 1.3 below
wrote the same file.

.. list-table::
   :header-rows: 1

   * - run
     - period
     - runs on the synthesized patched RTL
     - runs on the ECO's netlist
   * - ``signoff_1_3b_a1``, ``release_1_3b_a1``
     - 1.111 ns
     - 48, all passed
     - 48, all passed
   * - ``signoff_1_3b_1ghz_a1``, ``release_1_3b_1ghz_a1``
     - 1.0 ns
     - 48, all passed
     - 48, all passed
   * - ``signoff_1_2_a1``, ``release_1_2_a1``
     - 1.111 ns
     - 48, all passed
     - 48, all passed

Each figure comes from the run's ``gatesim/synth/`` and ``gatesim/final/``
folders and its ``report.json``, which has 12 items for each netlist. Each
folder names the netlist that it read, and each of its 48 run logs holds
``BENCH PASS`` and the line ``SIGNOFF netlist``, which the command's copy of
the netlist prints at the end of a run. The RTL files stand on the same
command line, so that line shows that the netlist's top module was the one
simulated.

A1 on the recovered A0 (release 1.2)
====================================

Release 1.2 rebuilt A0 with the hold and area recovery (``doc/plan.rst``,
"Clocking"), and the ECO stage ran on it unchanged: the same scripts and
patches cut A1 from the new final database. The sections above give release
1.1's figures where they name its runs; these are release 1.2's, from
``make signoff`` of run ``signoff_1_2``::

  eco: 912 free spare cells
  eco: 55 spare cells used, 131 nets touched
  eco_route: 42623 nets held with 906881 shapes, 131 nets to route on M2-M6
  eco_splice: 436 V1 cuts changed on 127 of the 131 touched nets (147827 cuts in A0, 147882 in A1)
  eco_splice: the touched nets have wiring on 12 masks above M1 in A0 or A1: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
  spare_count: change A: 27 spare cells, 24 receiving pins
  spare_count: change B: 28 spare cells, 1 receiving pins
  layer_compare: PASS, 137842 placed cells and 21 frozen layers equal
  mask_compare: 12 of 17 masks above M1 differ: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
  except_probe: outside: frozen layer/M1 fail 1 changes: _00001_ (wire new at 104.571 6.939)
  except_probe: listed: frozen layer/M1 pass 0 changes
  except_probe: listed: make a1-layers failed: layer_compare: FAIL layer 19/0 differs in 3 places, first at (55.062, 52.290) (54.900, 52.290) (55.116, 52.290)

The generated exception lists 127 nets (122 in release 1.1), ``make
a1-frozen-except`` wrote them into ``signoff/revision_a1.toml``, and
the equivalence proof of the ECO's netlist and the unit test of the
``STATUS`` register passed. The flow's own timing of the A1 stage:

.. list-table::
   :header-rows: 1

   * - figure (``a1/final/run.log``)
     - release 1.2
     - release 1.1
   * - worst setup slack at SS
     - +71.6 ps
     - +66.0 ps
   * - worst hold slack at FF
     - +9.6 ps
     - +23.1 ps
   * - read-channel inputs, setup at SS
     - +104.2 ps
     - +81.8 ps
   * - ``rc_dropout``, setup at SS
     - +142.7 ps
     - +123.2 ps
   * - ``STATUS`` read of bit 8, setup at SS
     - +143.3 ps
     - +165.4 ps
   * - ``EDGE`` flop D, setup at SS; hold at FF
     - +329.7 ps; +77.4 ps
     - +347.3 ps
   * - worst slew on a touched net
     - 277.8 ps
     - 268.4 ps

A1 cannot add a hold buffer, so A0 keeps a reserve of 5 ps above the
13 ps margin on the paths that A1 changes (``eco_hold_reserve`` in
``flow/corners.tcl``). ``make a1-hold`` reads the sign-off output of both
revisions and gives A1's hold at FF on them, in both modes alike:

.. list-table::
   :header-rows: 1

   * - paths
     - endpoints
     - A0 least (ps)
     - A1 least (ps)
     - worst change (ps)
   * - reserve set of A0 (clock pins within two levels of the tapped and
       rewired registers)
     - 213
     - +18.9
     - +23.2
     - -0.4 (``reg_valid/SI``)
   * - loads of the rerouted nets
     - 56
     - +18.9
     - +30.4
     - +1.7
   * - new paths into spare flops
     - 2
     - +24.2
     - +24.1
     - -0.1 (``spare_24_8/SI``)

No endpoint lost more than 0.4 ps, against a reserve of 5 ps; the check
fails where A1's hold on one of these paths is below zero. Release 1.1's A1
is a respin of release 1.1's A0 (commit a97403e) only.

What is not covered
===================

- The command's coverage and mutants of A1 run on the patched RTL (99.1% of
  lines, 98.2% of branches, mutants 28 of 30 and 20 of 20 in run
  ``signoff_1_1_a1``), and its gate simulation of the ECO's netlist has no
  delays. The ECO's netlist rests on the equivalence checker's proof
  (``make a1-equivalence``), on the command's ``rtl`` and ``equiv`` checks,
  which compare it with the patched RTL, and on that simulation.
- 12 of the 17 masks above M1 change. V6 and M7 change only because three
  touched nets lose their A0 wiring there; a route that kept the wiring of
  the nets that only gain pins was not found (the router takes such wiring
  up).
- The ``[frozen]`` exception is taken by net name and would also pass an M1
  wire of a listed net; ``make a1-layers`` stands for those wires, as
  above.
