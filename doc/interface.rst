=============================
Turmeric-IDR interfaces
=============================

The block has four interfaces: the read channel on the west edge, the C1
decoder on the east edge, the buffer manager's pass-through from north to south,
and the register ring on the south edge. Everything but the ring runs on
``clk``. Budgets are the specification's input and output delays, counted from
the mean clock arrival at the block's registers.

Ports
=====

.. list-table::
   :header-rows: 1

   * - name
     - width
     - dir
     - edge
     - clock
     - budget
     - function
   * - ``clk``
     - 1
     - in
     - south
     - 
     - 
     - core clock, 900 MHz
   * - ``rst_n``
     - 1
     - in
     - south
     - async
     - 
     - core reset, active low
   * - ``ring_clk``
     - 1
     - in
     - south
     - 
     - 
     - ring clock, 50 MHz
   * - ``ring_rst_n``
     - 1
     - in
     - south
     - async
     - 
     - ring reset, active low
   * - ``rc_valid``
     - 1
     - in
     - west
     - ``clk``
     - 500 ps
     - a beat is present
   * - ``rc_track``
     - 3
     - in
     - west
     - ``clk``
     - 500 ps
     - track of the beat
   * - ``rc_soft``
     - 32
     - in
     - west
     - ``clk``
     - 500 ps
     - eight soft values, first in time in bits 3:0
   * - ``rc_mark``
     - 1
     - in
     - west
     - ``clk``
     - 500 ps
     - a resync field starts in this beat
   * - ``rc_mark_pos``
     - 3
     - in
     - west
     - ``clk``
     - 500 ps
     - index of its first bit
   * - ``rc_dropout``
     - 1
     - in
     - west
     - ``clk``
     - 500 ps
     - dropout beat (A1); no function in A0
   * - ``c1_valid``
     - 1
     - out
     - east
     - ``clk``
     - 445 ps
     - a beat is offered
   * - ``c1_ready``
     - 1
     - in
     - east
     - ``clk``
     - 445 ps
     - C1 takes the beat
   * - ``c1_data``
     - 64
     - out
     - east
     - ``clk``
     - 445 ps
     - eight bytes, lane i in bits 8i+7:8i
   * - ``c1_erase``
     - 8
     - out
     - east
     - ``clk``
     - 445 ps
     - erasure flag of each lane
   * - ``c1_track``
     - 3
     - out
     - east
     - ``clk``
     - 445 ps
     - track tag
   * - ``c1_segment``
     - 8
     - out
     - east
     - ``clk``
     - 445 ps
     - segment tag
   * - ``c1_last``
     - 1
     - out
     - east
     - ``clk``
     - 445 ps
     - last beat of the segment
   * - ``pt_in``
     - 289
     - in
     - north
     - ``clk``
     - 610 ps
     - pass-through input
   * - ``pt_out``
     - 289
     - out
     - south
     - ``clk``
     - 555 ps
     - ``pt_in`` two cycles later
   * - ``ring_in``
     - 1
     - in
     - south
     - ``ring_clk``
     - 8 ns
     - ring serial input
   * - ``ring_out``
     - 1
     - out
     - south
     - ``ring_clk``
     - 8 ns
     - ring serial output
   * - ``scan_en``
     - 1
     - in
     - south
     - 
     - 
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - 16
     - in
     - south
     - 
     - 
     - scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - south
     - 
     - 
     - scan chain outputs, low in RTL

Read channel
============

The interface is valid-only. On every rising edge of ``clk`` with ``rc_valid``
high the block takes one beat. There is no back-pressure; a beat that finds its
track's buffer full is dropped and its segment is marked overrun
(``doc/plan.rst``, Input buffer). Beats of one track may come back to back, up to
16 in a row. ``rc_mark_pos`` is read only when ``rc_mark`` is high.

Example: a beat of track 3 with ``rc_mark`` high and ``rc_mark_pos`` = 5
closes track 3's segment after its bits 0 to 4, and bits 5 to 7 are the first
three bits of the next segment's resync field.

``rc_dropout`` is read with the beat, at the same edge and with the same budget
as ``rc_soft``, and only while ``rc_valid`` is high. In A1 a beat with
``rc_dropout`` high is a dropout beat: it is stored with confidence 0 in all
eight soft values, and its hard decisions are kept. The gate acts behind the
confidence clamp, so the stored confidence is 0 even where the clamp would
raise it. Its bits then cost nothing under either hypothesis, and a byte is
erased wherever one of them is a step's own received bit (``doc/plan.rst``,
Revision A1). The track, the mark and the bit count of a dropout beat are
taken as for any beat, so a dropout beat that holds a mark closes one segment
and opens the next, and both receive zero-confidence bits. In A0
``rc_dropout`` is ignored.

C1 output
=========

``c1_valid`` and ``c1_ready`` form a ready/valid pair: a beat moves on a rising
edge of ``clk`` where both are high. While ``c1_valid`` is high and
``c1_ready`` low, every output holds its value. ``c1_valid`` never falls
without a transfer, except by core reset. A segment is ``SEG_BLOCKS -
SYNC_BLOCKS`` beats (14 at the defaults), the last with ``c1_last``. Segments of
all tracks are sent in the order in which their closing marks arrived.

The longest stall of ``c1_ready`` that loses no input is the time that the two
segments per track and the byte buffer cover; it is stated in
``doc/integration.rst``.

Pass-through
============

``pt_out`` equals ``pt_in`` two ``clk`` cycles earlier. The stages have no
reset, so ``pt_out`` is undefined for two cycles after power-up.

Register ring
=============

Frames travel on ``ring_in`` and ``ring_out``, one bit per rising edge of
``ring_clk``. The line is 0 when idle. Every bit leaves ``ring_out`` exactly 48
``ring_clk`` cycles after it entered ``ring_in``, whether or not the block
serves the frame. A frame is 46 bits, sent in this order, each field most
significant bit first:

.. list-table::
   :header-rows: 1

   * - bits (in order)
     - field
     - meaning
   * - 0
     - start
     - 1
   * - 1 to 2
     - hop
     - the block serves the frame when hop is 0 and status is 00, else
       forwards it with hop decremented (hop 0 stays 0)
   * - 3
     - write
     - 1 for a write
   * - 4 to 11
     - address
     - register word address
   * - 12 to 43
     - data
     - write data; read data on the way out of a served read
   * - 44 to 45
     - status
     - 00 on the way in; 01 served; 10 not served because the core was in reset

A new frame may start no earlier than 48 ``ring_clk`` cycles after the start of
the previous one. The host addresses the N-th block on its ring (counting from
0) with hop N. A served frame keeps its status, so blocks further on forward it
unchanged.

A served access crosses to ``clk`` by a four-phase request and acknowledge with
the address, data and write flag held. It completes within 14 ``ring_clk``
cycles after the last frame bit, with ``clk`` at least four times faster than
``ring_clk``. The core side performs the access in one register bus cycle, and
the access is performed when that cycle ends at a ``clk`` edge outside core
reset. The frame then leaves with status 01 and, for a read, the value read in
that cycle. Otherwise no register changes, and the frame leaves with status 10
and, for a read, data 0. This holds whenever a core reset comes. An access that
reaches the core in reset, or whose bus cycle meets the reset's first cycle, is
refused, and one whose bus cycle came before the reset is served even when its
frame leaves after the reset.

Register map
============

Registers are 32 bits wide. Reserved bits read 0 and ignore writes. Addresses
not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - R
     - 0x5449_0000 + W
     - block code and ``DRIFT_MAX`` in bits 3:0
   * - 0x01
     - ``CONFIG``
     - RW
     - 0x0066_321F
     - ``SEG_BLOCKS`` 3:0, ``SYNC_BLOCKS`` 5:4, ``WEAK_CONF`` 10:8,
       ``WEAK_COUNT`` 15:12, ``INS_PENALTY`` 19:16, ``DEL_PENALTY`` 23:20
   * - 0x02
     - ``STATUS``
     - R, W1C
     - 0
     - sticky bits 5:0 and, in A1, 8 (table below)
   * - 0x03
     - ``QUEUE``
     - R
     - 0
     - descriptors in the queue, bits 4:0
   * - 0x08 + t
     - ``SLIPS[t]``
     - R, W clears
     - 0
     - slip count of track t, bits 15:0
   * - 0x10 + t
     - ``ERASED[t]``
     - R, W clears
     - 0
     - segments of track t sent as erasures, bits 15:0
   * - 0x40 + 2f
     - ``KNOWN_POS[f]``
     - RW
     - 0
     - ``KNOWN_START`` 9:0, ``KNOWN_LEN`` 14:10, enable 15
   * - 0x41 + 2f
     - ``KNOWN_VAL[f]``
     - RW
     - none
     - value, bit i for grid bit start + i

Each ``STATUS`` bit is set by every event in its row and cleared by a ring
write with that bit at 1. A0 and A1 differ in bit 8 only.

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - set by
     - A0
     - A1
   * - 0
     - ``OUT_OF_WINDOW``
     - a closing segment out of window, pushed or lost
     - yes
     - yes
   * - 1
     - ``OVERRUN``
     - a dropped beat
     - yes
     - yes
   * - 2
     - ``QUEUE_FULL``
     - a segment not pushed because the queue was full
     - yes
     - yes
   * - 3
     - ``NO_PATH``
     - a segment sent as erasures because no end state was valid
     - yes
     - yes
   * - 4
     - ``LOST_SATURATED``
     - a loss that leaves a track's lost count at 15
     - yes
     - yes
   * - 5
     - ``LENGTH_SATURATED``
     - a closing segment that reached 16383 bits, pushed or lost
     - yes
     - yes
   * - 8
     - ``EDGE``
     - a traced drift of -W or +W
     - reserved, reads 0
     - yes
   * - 7:6, 31:9
     - reserved
     -
     - read 0
     - read 0

``EDGE`` looks at the path that the traceback of a decoded segment follows: it
is set when the drift of any step from 0 to L-1 is -W or +W, the end state
included, whatever the step's bit. A segment closed with an end drift of +8 or
-8 therefore always sets it, and so does one whose path goes out to +8 at grid
bit 250 and back to 0 by grid bit 700. Segments sent as erasures (out of
window, overrun, lost or ``NO_PATH``) are not traced and never set it, and
neither do states of the forward pass that the traceback leaves. The bit is
set at the ``clk`` edge that ends the traceback cycle of such a step, before
the segment's first beat reaches C1, so a ``STATUS`` read whose frame starts
after that beat returns it.

``CONFIG`` defaults: ``SEG_BLOCKS`` 15 (L = 960), ``SYNC_BLOCKS`` 1 (64 bits),
``WEAK_CONF`` 2, ``WEAK_COUNT`` 3, ``INS_PENALTY`` 6, ``DEL_PENALTY`` 6.
``SEG_BLOCKS`` must lie between 4 and 15 and be greater than ``SYNC_BLOCKS``.
``CONFIG`` and the known-bit table may be written only while no segment is in
the block, for example after a core reset or once ``QUEUE`` is 0 and the last
segment has left. A segment is in the block from its closing mark until its
last beat has left, so a segment that is still open at a write is handled
wholly under the values at its close. A write at another time is not allowed,
and the segments then in the block may come out under any mix of the old and
new values and with any number of beats.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a beat write and a decoder read of one input SRAM in one cycle
     - the write goes first; the read is retried in a later cycle
   * - a ring write clearing ``SLIPS[t]`` or ``ERASED[t]`` and an increment in the
       same cycle
     - the counter is 0 afterwards; the increment is lost
   * - a ring write of 1 to a ``STATUS`` bit and a new event setting it in the
       same cycle
     - the bit stays set, so the event is not lost
   * - a ring write of 1 to ``EDGE`` in a cycle in which the traceback visits
       drift -W or +W (A1)
     - ``EDGE`` stays set
   * - a ring write to ``STATUS`` with bit 8 at 0 while ``EDGE`` is set (A1)
     - ``EDGE`` stays set
   * - a core reset while ``EDGE`` is set (A1)
     - ``EDGE`` is 0 from the reset on, and every access whose register bus
       cycle comes after the reset reads 0. A read whose bus cycle came before
       the reset returns 1, even when its frame leaves after the reset
   * - a ring reset while ``EDGE`` is set (A1)
     - ``EDGE`` keeps its value, and the first frame after the ring reset reads 1
   * - ``rc_dropout`` with ``rc_mark`` in one beat (A1)
     - the mark closes and opens segments as usual, and the bits on both sides
       of it are stored with confidence 0
   * - ``rc_dropout`` high while ``rc_valid`` is low
     - nothing happens
   * - two marks of different tracks closing in one cycle
     - cannot happen: one beat per cycle
   * - a mark that closes a segment while the queue is full
     - no push; the track's lost count goes up
   * - a ring access and a core reset
     - the frame says status 01 when the access's bus cycle came before the
       reset, and the access was performed; otherwise it says status 10 and no
       register changed (see `Register ring`_)
   * - a ring reset during a served access
     - the frame is lost with the reset; the core side finishes the register
       access if it had started and returns to idle
