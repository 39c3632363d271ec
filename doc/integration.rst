===========================
Integration notes
===========================

Turmeric-IDR is placed four times in the tape drive controller, each copy
serving eight read tracks. These notes list what the chip integrator needs
beyond the port tables and the register map in ``doc/interface.rst``.

Hand-off views
==============

Both revisions are handed over as the same set of files, which ``make views``
builds from each revision's routed database: A0's from ``final/`` into
``views/a0/``, and A1's from the ECO stage's ``a1/final/`` into ``views/a1/``,
both under the build folder. ``make views-a0`` or ``make views-a1`` builds one
revision alone. Every file carries the design's name, ``turmeric_idr``.

The abstract views, which an integrator reads first, are also in the
repository: the LEF, the three Liberty models, the SDC of each mode and the
pin order of each revision stand in ``views/a0/`` and ``views/a1/``
(``views/README.rst`` names the commit that they come from). Each sign-off
configuration compares its revision's committed files with the ones that a
new build has just written (the command's ``rebuilt`` check), so they cannot
drift from the layout. The GDS, the SPEF files and the netlist, 60 to 70 MB
each, are only built by ``make views``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``.gds``
     - the signed-off layout. The SRAMs are empty cells under their kit
       names (``fakeram7_256x32``, ``fakeram7_256x256``), to be filled from
       the SRAM layouts at the chip level.
   * - ``.lef``
     - abstract of 232.740 x 174.420 um with every signal pin, and VDD and VSS
       as the M9 straps. M1 to M9 are obstructed over the whole outline, so
       the chip routes nothing across the block.
   * - ``_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models, each written in a session of its own corner from the
       1 GHz functional constraints without port drivers, so the
       neighbour's driver is counted once. The arcs do not depend on the
       port budgets, so the models serve both grades. Exceptions with
       ``-through`` or ``-to`` are left out of the models, which makes them
       pessimistic there.
   * - ``.v``
     - routed netlist with scan, spare cells, taps and fill
   * - ``_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - extracted parasitics of the routed design. The kit has one set of
       extraction rules, so the three files hold the same extraction.
   * - ``_func.sdc``, ``_scan_shift.sdc``
     - the constraints of each mode at 900 MHz as the timer reads them on
       the routed design. Port budgets count from a register clock pin near
       the mean clock arrival (``-reference_pin``), as sign-off judges them.
   * - ``_1ghz_func.sdc``, ``_1ghz_scan_shift.sdc``
     - the same at 1 GHz, with ``clk`` at 1.0 ns and the port budgets at the
       same shares of the period
   * - ``_pins.csv``, ``_pins.tcl``
     - the pin order (below)

Paths that touch an SRAM rest on its typical-only timing view in every
model, so their figures are estimates.

The 900 MHz and 1 GHz grades are one layout, closed at 1 GHz, with the
outline, pins and pin order of release 1.2. Either grade therefore drops
into the same slot of the controller's floorplan. ``make lef-compare`` checks
the LEF and the pin order of A0 and A1 against release 1.2's
(``views/release_1_2/``) and fails on any difference.

Pin order
=========

``scripts/pin_order.py`` reads the pins from the final DEF and writes them
in order along each edge: west and east from south to north, north and south
from west to east. The CSV file gives each signal pin its direction, edge,
order, layer, centre and size in um. The Tcl file holds the same as
OpenROAD ``place_pin`` commands with ``-force_to_die_boundary``, which a
top-level pin placement can source. For example, ``c1_valid`` is the first
pin of the east edge, on M4 at (222.276, 70.620).

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - contents
   * - west
     - 41
     - read channel, over the input-buffer column on M6
   * - north
     - 289
     - ``pt_in``, over the corridor, alternating M5 and M7
   * - east
     - 86
     - C1 decoder, alternating M4 and M6
   * - south
     - 328
     - ``pt_out`` under the corridor, and west of it the clocks, resets,
       ring and scan pins on M5

Copies abut in x with their read-channel and C1 edges facing the
neighbouring blocks. A1 changes metal only, so its pins must stand exactly
where A0's stand: ``make views`` compares the two CSV files once the ECO
stage exists, and fails if they differ.

Changes in A1
=============

A1 adds, removes and moves no pin, and its pin order file equals A0's. Its
GDS differs from A0's on 12 of the 17 masks above M1 (V1, M2 to M7 and the
vias between them) and on none at M1 or below (``make a1-masks``, ``make
a1-layers``, ``doc/eco.rst``). Two things change in function:

.. list-table::
   :header-rows: 1

   * - where
     - A0
     - A1
   * - ``rc_dropout``
     - buffered at the west edge and read by nothing
     - read with ``rc_valid``: a beat with ``rc_dropout`` high is stored with
       confidence 0 in all eight soft values, hard decisions kept, so its bits
       score nothing and every byte holding one reaches C1 with its erasure
       flag set. Marks, track and bit counts are handled as for any beat.
   * - ``STATUS`` (0x02) bit 8
     - reserved, reads 0
     - ``EDGE``, read and write 1 to clear. It is set when a decoded segment's
       traced drift reaches -8 or +8.

``rc_dropout`` is sampled at the same rising ``clk`` edge as ``rc_valid``
and ``rc_soft``, with the same input budget, and is ignored while
``rc_valid`` is low. With a read channel that has no dropout detector yet,
the pin must be tied low at the chip level, since A1 reads it.

A ``STATUS`` read whose ring frame starts after a segment's first C1 beat
returns that segment's ``EDGE``. A write with bit 8 at 0 keeps it, and a clear
that meets a new event leaves it set. The core reset clears it, and the ring
reset leaves it alone. Bits 7:6 and 31:9 stay reserved. Firmware clears
``EDGE`` alone by writing 0x100. No other register changes, and
``doc/interface.rst`` gives the register map of both revisions.

Clocks and resets
=================

``clk`` runs at 900 MHz, or at 1 GHz in the faster grade, and ``ring_clk``
at 50 MHz, with no phase relation. The
register ring relies on ``clk`` being at least four times faster than
``ring_clk``; otherwise a served frame can leave with status 10. Both clocks
must run while their reset is asserted. ``rst_n`` must stay low for at least 4
``clk`` cycles and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles. Either
reset can be applied alone. A core reset leaves the ring working (frames to the
block come back with status 10). A ring reset leaves decoding running, and it
needs an idle ``ring_in`` around it, as ``doc/plan.rst`` states under Clocks
and resets.

In scan shift both clocks run at 100 MHz with ``scan_en`` at 1. There are 16
chains; chain 15 holds the ``ring_clk`` flops.

Bring-up
========

After power-up the known-bit values are undefined, because they have no reset.
Software writes the known-bit table and ``CONFIG`` over the ring after the core
reset and before the read channel starts. Later writes must keep to the rule
in the register map of ``doc/interface.rst``.

Read channel
============

The read channel may send up to 16 back-to-back beats of one track, and on
average no more than one beat every 9 cycles over all tracks. ``rc_dropout`` is
a pin without function in A0; in A1 it turns a beat into dropout values. The
input paths are constrained at 500 ps after the clock (450 ps at 1 GHz),
driven by a BUFx4 cell of the kit.

C1 stalls
=========

The longest stall of ``c1_ready`` that loses no input is 1,950 ``clk``
cycles (2.2 us at 900 MHz) in the worst alignment of the eight tracks. In that
alignment all tracks close a segment at once, so the last of the eight waits
up to 8 x 969 = 7,752 cycles (8.6 us) for its forward pass, and its track's
writer reaches that segment's first word 10.8 us (9,720 cycles) after the
segment closed (135 further words at 100 Mb/s). A stall also stops the forward
passes once both survivor pairs are full, so it adds to that wait. The room
for a stall is therefore 9,720 - 7,752 = 1,968 cycles, which the figure above
rounds down to 1,950. A longer stall can overrun a track. At 1 GHz the 10.8 us
are 10,800 cycles, so the same 1,950 cycles leave more room there. Every
overrun or lost segment reaches C1 as an erased segment with its own tag, and
``ERASED[t]`` counts it; nothing is lost silently. A lost count rides on the
track's next descriptor, so the erased segments of a loss reach C1 only
after the track's next mark that finds room.

Outputs
=======

Outputs are constrained at 445 ps (C1) and 555 ps (``pt_out``) before the next
clock edge at 900 MHz, and at 400 and 500 ps at 1 GHz, with a 6 fF load: about 30 um of wire and one buffer input. The
``pt_out`` bus is ``pt_in`` two cycles later and has no reset.

Power
=====

The block has one supply pair, VDD and VSS, on an M8/M9 mesh, fed at bumps on
M9 on a 50 um pitch for each rail. Of the static drop limit of 3% per rail, the
block takes 2.5%, and the chip-level grid must keep its own drop within the
other 0.5%.
