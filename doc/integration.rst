===========================
Integration notes
===========================

Turmeric-IDR is placed four times in the tape drive controller, each copy
serving eight read tracks. These notes list what the chip integrator needs
beyond the port tables and the register map in ``doc/interface.rst``.

Hand-off views
==============

``make views`` builds, from the routed design, the GDS, a LEF abstract, a
Liberty model for each corner (SS, TT, FF), the netlist, SPEF and the SDC of
both modes. The pin order along each edge is the one that the pin script
writes (``flow/floorplan.tcl``): read channel on the west edge, C1 on the east
edge, the pass-through on the north (``pt_in``) and south (``pt_out``) edges
over the corridor, and ring, clocks, resets and scan on the south edge west of
the pass-through band. Copies abut in x with their read-channel and C1 edges
facing the neighbouring blocks.

Clocks and resets
=================

``clk`` runs at 900 MHz and ``ring_clk`` at 50 MHz, with no phase relation. The
register ring relies on ``clk`` being at least four times faster than
``ring_clk``; otherwise a served frame can leave with status 10. Both clocks
must run while their reset is asserted. ``rst_n`` must stay low for at least 4
``clk`` cycles and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles. Either
reset can be applied alone: a core reset leaves the ring working (frames to the
block come back with status 10), and a ring reset leaves decoding running.

In scan shift both clocks run at 100 MHz with ``scan_en`` at 1. There are 16
chains; chain 15 holds the ``ring_clk`` flops.

Bring-up
========

After power-up the known-bit values are undefined, because they have no reset.
Software writes the known-bit table and ``CONFIG`` over the ring after the core
reset and before the read channel starts. Both may be changed later only
while no segment is in the block.

Read channel
============

The read channel may send up to 16 back-to-back beats of one track, and on
average no more than one beat every 9 cycles over all tracks. ``rc_dropout`` is
a pin without function in A0; in A1 it turns a beat into dropout values. The
input paths are constrained at 500 ps after the clock, driven by a BUFx4 cell
of the kit.

C1 stalls
=========

The longest stall of ``c1_ready`` that loses no input is about 2.2 us (2,000
``clk`` cycles) in the worst alignment of the eight tracks. In that alignment
all tracks close a segment at once, so the last of the eight waits up to
8 x 969 cycles (8.6 us) for its forward pass, and its track's writer reaches
that segment's first word 10.8 us after the segment closed (135 further words
at 100 Mb/s). A stall also stops the forward passes once both survivor pairs
are full, so the stall adds to that wait. Longer stalls overrun tracks. Every
overrun or lost segment reaches C1 as an erased segment with its own tag, and
``ERASED[t]`` counts it; nothing is lost silently.

Outputs
=======

Outputs are constrained at 445 ps (C1) and 555 ps (``pt_out``) before the next
clock edge, with a 6 fF load: about 30 um of wire and one buffer input. The
``pt_out`` bus is ``pt_in`` two cycles later and has no reset.

Power
=====

The block has one supply pair, VDD and VSS, on an M8/M9 mesh. The static drop
limit of 3% per rail applies to the block alone, fed at bumps on M9 on a 50 um
pitch for each rail; a chip-level grid must leave the block its share of the
drop.
