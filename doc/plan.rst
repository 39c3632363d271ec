=====================================
Turmeric-IDR specification
=====================================

Turmeric-IDR recovers the bit grid of eight tape read tracks after the read
channel has dropped or repeated bits. The read channel hands us detected bits
with soft values and marks where each resync field starts. We cut every track's
stream into segments at those marks, decode each segment with one trellis whose
state is the drift of the received stream against the grid, and send the
realigned bytes with erasure flags to the C1 decoder. The block decodes one
segment at a time, one trellis step per core cycle, and the controller carries
four copies of it.

This document is the specification. The reference model (``model/``) and the
testbench are written from it, and every number that verification needs is
given here once. Port timing and the register ring are in
``doc/interface.rst``.

Sizes
=====

``DRIFT_MAX`` (W) is the only sizing parameter. It is set to 8 in
``rtl/idr_pkg.sv``; the cell counts that decided this are in `Size and the
choice of W`_.

.. list-table::
   :header-rows: 1

   * - quantity
     - formula
     - at W = 8
   * - drift range
     - -W to +W
     - -8 to +8
   * - trellis states S
     - 2(2W + 1)
     - 34
   * - received positions read in one step
     - 2W + 1
     - 17
   * - candidates per state
     - 6
     - 6
   * - decision bits per step
     - 3S
     - 102
   * - drift field
     - signed, 5 bits
     - 5 bits
   * - path metric
     - 9 bits, modulo 512
     - 9 bits

Throughput does not depend on W.

Soft values and segments
========================

Soft values
-----------

Every received bit comes with a 4-bit soft value in sign and magnitude form.
Bit 3 is the hard decision ``h`` and bits 2:0 are the confidence ``c``. The
cost of a received bit under the hypothesis that the transmitted bit was ``x``
is 0 when ``h == x`` and ``c`` otherwise, so a mismatch costs 0 to 7.

A stored confidence of 0 is reserved for dropouts. The input buffer raises an
ordinary confidence of 0 to 1 in front of its port register, so in A0 no stored
value has confidence 0. Change A (see `Late changes`_) writes a dropout beat
with confidence 0 behind that logic. Without this rule a single ordinary
zero-confidence bit would erase its byte whatever the weak-bit threshold is.

A bit is *weak* when its stored confidence is at or below ``WEAK_CONF`` and
*zero* when its stored confidence is 0.

Beats
-----

A beat is one ``rc_valid`` cycle. It carries eight received bits of one track
(``rc_track``), the first in time in ``rc_soft[3:0]`` and the last in
``rc_soft[31:28]``. When ``rc_mark`` is set, a resync field starts at bit
``rc_mark_pos`` of the beat: the bits before it close the current segment of
that track and the bits from it on open the next one. Bits of a track that
arrive before its first mark after a core reset belong to no segment and are
discarded; the track's first write is the beat that holds the mark.

Beats of one track may come back to back, up to 16 in a row (one beat per
cycle). Each track averages at most 100 Mb/s (one beat per 80 ns), and all
tracks together at most one beat every 9 cycles (800 Mb/s against 900 MHz).

Segments
--------

A segment runs from the first bit of its opening resync field to the bit before
the next resync field. Its nominal length L is ``64 x SEG_BLOCKS`` grid bits
(960 by default). The first ``64 x SYNC_BLOCKS`` grid bits (64 by default) are
the resync field and header. They are known bits, given by the known-bit table,
and are not sent to C1. The received length R is the number of bits that the
track delivered between the two marks. The end drift is ``e = R - L``.

A segment is *in window* when ``L - W <= R <= L + W``. Only such segments are
decoded. A segment out of window is sent as erasures, and the number of segments
that it stands for is ``n = round(R / L)`` (halves round up), which may be 0,
1 or more. A missed mark therefore costs two erased segments and keeps the
segment tags of the track right.

Every segment that C1 receives carries a segment tag, a per-track 8-bit count of
the segments sent for that track since the core reset, erased ones included.

Trellis
=======

Step k (0 to L-1) decides transmitted grid bit ``t[k]``. The received bits of
the segment are ``r[0]`` to ``r[R-1]``. State ``(d, x)`` at step k means that
``t[k] = x`` and that after step k the decoder has consumed ``k + 1 + d``
received bits, so d is the drift. Before step 0 the consumed count is 0, so the
opening resync pins the start to drift 0. After the last step the consumed
count must be R, which pins the end drift to ``e = R - L``.

Branches
--------

State ``(d, x)`` at step k has six candidates. Their index is the decision that
is stored for the state.

.. list-table::
   :header-rows: 1

   * - index
     - branch
     - from state at step k-1
     - received bits scored
     - branch metric
   * - 0, 1
     - normal
     - ``(d, b)``, b = index - 0
     - ``r[k+d]`` against x
     - ``cost(r[k+d], x)``
   * - 2, 3
     - deletion
     - ``(d+1, b)``, b = index - 2
     - none
     - ``DEL_PENALTY``
   * - 4, 5
     - insertion
     - ``(d-1, b)``, b = index - 4
     - ``r[k+d-1]`` against b, ``r[k+d]`` against x
     - ``min(15, cost(r[k+d-1], b) + cost(r[k+d], x) + INS_PENALTY)``

A deletion means that ``t[k]`` was dropped by the channel. An insertion means
that the previous bit was received twice, so the first of the two bits repeats
b. A candidate whose source drift lies outside -W to +W does not exist.

So step k reads received positions ``k - W`` to ``k + W``. We register 2(2W + 1)
normal metrics (34 at W = 8), 8W insertion metrics (64, for the 2W drifts that
have an insertion source, by b and x) and one deletion penalty. The first plan
counted 4(2W + 1) insertion metrics and a window of 2W + 3 positions; the four
insertion metrics of drift -W and the positions ``k - W - 1`` and ``k + W + 1``
have no branch that uses them, so they are not built.

Add, compare and select
-----------------------

A candidate is valid when its source state is valid. The new metric of a state
is the smallest of ``metric(source) + branch metric`` over its valid
candidates, computed modulo 512. Candidate a is better than candidate b when
``(a - b) mod 512 >= 256``. On a tie the lower index wins. A state with no
valid candidate becomes invalid, with decision 0.

The modulo compare is exact because the metrics of valid states never spread by
256 or more: any state is reached from any other within 2W = 16 steps and a
branch metric is at most 15, so the spread stays at or below 16 x 15 = 240.
W = 8 is therefore the largest drift window that a 9-bit metric serves.

Before step 0 the states ``(0, 0)`` and ``(0, 1)`` are valid with metric 0 and
every other state is invalid.

Known bits
----------

The known-bit table has 16 fields. Field f has an enable, a start position
``KNOWN_START`` on the grid (0 to 1023), a length ``KNOWN_LEN + 1`` (1 to 32)
and a 32-bit value whose bit i is the known value of grid bit ``start + i``. At
step k the known bit is taken from the lowest-numbered enabled field that
contains k. If there is one and its value is v, every state ``(d, 1 - v)`` is
invalid after step k, whatever its candidates. This is the reduced-search idea
of *Coverage Enhancement of PBCH using Reduced Search Viterbi for MTC in
LTE-Advanced Networks*, section III.

Since both values of x exist for every drift, at least one state stays valid in
every step. A step that leaves no state valid cannot happen; the ACS still
checks for it and, if it ever saw one, would send the segment as erasures
(status bit ``NO_PATH``).

End of segment
--------------

After step L-1 the traceback starts from ``(e, 0)`` when that state is valid and
its metric is not worse than that of ``(e, 1)``, else from ``(e, 1)``. If
neither is valid, the segment is sent as erasures and ``NO_PATH`` is set.

Received positions outside 0 to R-1
-----------------------------------

Step k may read positions below 0 (the previous segment's tail) or at R and
above (the next segment, which may not have arrived). A valid state whose
consumed count exceeds R can never reach the pinned end, and every candidate of
a state that can reach it also can. So these positions only feed states that
the traceback never visits, and the decoded output does not depend on them. The
hardware reads whatever the buffer holds there and the model may take any
value.

Traceback and bytes
-------------------

The traceback follows the decisions from the end state back to step 0 and
yields, for every step k, the bit ``x[k]``, the drift ``d[k]`` and the branch
type. For steps with a normal or insertion branch the step's *own received bit*
is ``r[k + d[k]]``; a deletion step has none. A step *changes drift* when its
branch is a deletion or an insertion. No received bit scores a deleted bit, so
it decodes as 0 by the tie rule unless a known field sets it; its byte is
erased in any case.

Grid bit k belongs to byte ``j = k / 8`` and is its bit ``7 - (k mod 8)``: the
first bit of a byte in grid order is its most significant bit. For every byte
we keep:

- a drift-change flag: some step of the byte changes drift;
- a weak count: how many steps of the byte have a weak own received bit (0 to 8);
- a zero flag: some step of the byte has a zero own received bit.

Byte j is an erasure when the drift-change flag of byte j-1, j or j+1 is set
(bytes outside the segment count as clear), when its weak count is greater than
``WEAK_COUNT``, or when its zero flag is set.

The bytes ``8 x SYNC_BLOCKS`` to ``8 x SEG_BLOCKS - 1`` go to C1 in grid order,
eight to a beat. Byte lane i (``c1_data[8i+7:8i]``, ``c1_erase[i]``) of beat b
holds byte ``8 x SYNC_BLOCKS + 8b + i``. A segment sent as erasures has every
data byte 0 and every erasure flag set.

Limits of the trellis
---------------------

The normal branch lets x follow the received bit, so inside random data every
alignment reproduces the received bits at no cost. A slip is then placed by the
penalties, the repeated bit of an insertion and the known bits, and on a tie it
moves to the earliest step that is allowed. The bytes between the channel's
slip and the decoded slip come out shifted, and they are erased only where they
neighbor the decoded drift change. The reference model and the RTL agree here
bit for bit, so the testbench does not see it as a mismatch. C1 corrects what
remains, and known fields spread over the segment (the header, or fixed fields
of the format) pin slips closer.

Slip counts
-----------

Each track has a 16-bit slip counter that counts the drift-changing steps of its
decoded segments, saturating at 65535. Each track also has a 16-bit count of the
segments sent as erasures, saturating alike. A segment is counted no later than
the ``clk`` edge at which its last beat leaves.

Input buffer (u_ibuf)
=====================

Write side
----------

``rc_*`` is registered at the port. The confidence clamp sits in front of that
register. A beat is written into its track's SRAM (``fakeram7_256x32``) as one
word, one cycle after the port register, at the track's write pointer, which
then advances by one word and wraps at 256. A write has priority over a decoder
read of the same SRAM.

Each track keeps the bit address (word and 3-bit offset) where its open segment
starts, and a received-bit count R of 14 bits that saturates at 16383. At a
mark, R is completed with ``rc_mark_pos`` bits, the segment is closed and the
new one opens at the mark's bit address with ``R = 8 - rc_mark_pos``.

Closing a segment pushes a descriptor into the 16-entry descriptor queue, in
completion order over all tracks.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - track
     - 3
     - track number
   * - word, offset
     - 8 + 3
     - bit address of the first bit
   * - length
     - 14
     - received length R, saturated at 16383
   * - out of window
     - 1
     - R outside L - W to L + W
   * - saturated
     - 1
     - R reached 16383
   * - lost
     - 4
     - erased segments to send ahead of this one

Overrun and lost segments
-------------------------

A segment that will be decoded is held in the SRAM from its push until the
decoder releases it. One that will not (out of window, or with a saturated
length) is never read, so it is not held. Each track counts its held segments
and keeps the start word of the oldest. A write
of a beat into that word, while the track holds a segment, would destroy data
that was not read. The beat is then dropped, the open segment is marked overrun,
and writing stays stopped until the next mark of that track that finds room.

When a closing segment is overrun, or the queue is full, no descriptor is
pushed. The track's lost count goes up by one instead (saturating at 15, which
sets ``LOST_SATURATED``), and the next descriptor of the track carries it, so
that many erased segments reach C1 before it. A lost count waits for the next
mark of its track. A segment that is lost while also out of window counts as one
segment; we accept this because it needs a full queue and a missed mark at
once.

A release moves the track's protection to the start word of its next held
segment. Every held segment that the BMU has not yet taken stands, in push
order, in the BMU's waiting descriptor or in the queue, so the input buffer
takes the word from the first descriptor of that track there that will be
decoded. Segments in between that were lost or will not be decoded are passed
over, so the protection is exact. When the track has no such descriptor it
holds nothing after the release, unless a segment of it is pushed in the same
cycle, which then becomes the oldest.

Read side
---------

The BMU asks for one word at a time (track and word). The request is granted in
the same cycle unless that SRAM is written in the cycle, and the word returns
exactly two cycles after the grant.

Each SRAM is clocked only in a cycle with an access (a write or a granted
read) or in scan test: a clock gate in its wrapper takes the access enable
of the same cycle (release 1.5, "Release 1.5: SRAM clock gating" below).
After a cycle without an access the macro's read data holds the last word.
The design uses an SRAM's read data only in the cycle after a read of that
SRAM; registers that load it in other cycles (the traceback's word and flag
history) do so only where the load is never used. Assertions on the
qualifiers check the rule in every bench run: in ``idr_ibuf``,
``read_pending`` for a track implies a granted read of that track in the
cycle before; in ``idr_surv``, ``fetch_valid`` for a bank implies a read of
that bank in the cycle before.

Branch metric unit (u_bmu)
==========================

The BMU pops a descriptor, then reads the segment's words from the bit address
``start - W`` on through a six-word prefetch FIFO, so it keeps reading ahead
while write conflicts take read cycles. Four words were planned first, but a
16-beat burst on the track being read, landing at a segment switch, then cost
up to 7 cycles and missed steps; six words cover it. A window register holds the 2W + 1 soft
values of positions ``k - W`` to ``k + W`` and shifts by one position per step.
From it the BMU registers, for every step, the normal metrics, the insertion
metrics, the deletion penalty, the known bit (valid and value), the weak and
zero flags of the 2W + 1 positions, and the first-step and last-step marks
with the end drift. The known-bit lookup runs ahead of the window.

A segment out of window (or with a saturated length) creates a job for the
survivor unit without a forward pass. A segment in window is decoded, and its
lost count travels with its job so that the realigner sends the lost segments
first. The BMU releases a decoded segment in the input buffer once it has read
the last word that the segment needs. A segment that is not decoded was never
held, so it takes no release.

The BMU fetches the next descriptor and its first words during the last steps of
the current segment, so consecutive segments are at most 9 cycles apart. In
the workload run they follow each other with no idle cycle, except that at
W = 8 a segment that starts at bit offset 7 needs a fourth word for its first
window and starts one cycle later. Step
throughput with a segment always waiting is therefore at least
``960 / (960 + 9) = 990.7`` steps per 1,000 cycles at L = 960.

ACS array (u_acs)
=================

One slice per state, in drift order, so that every metric goes to its own and
neighboring drifts only. In one cycle: the metric register, six 9-bit modulo
adds, 15 pairwise modulo compares of the six sums, the select, and the metric
register again. The 15 compares run in parallel, so the loop holds one adder, one
comparator and a 6:1 one-hot select. The slice writes its 3-bit decision and
valid bit into the decision register. On a first step the sources are the start
values above instead of the metric register.

The decision register (3S bits), the 2(2W + 1) flag bits and the step marks are
registered again east of the pass-through corridor before packing. After the
last step the ACS picks the end state and hands it to the survivor unit.

The metric, valid and decision registers are clock gated while no step is
valid. The decision of an invalid state (one that was pruned or had no valid
candidate) is whatever the compare gives; the traceback never reads it. A step
that leaves no state valid leaves every later state invalid too, so it shows up
at the end as no valid end state.

Survivor memory and traceback (u_surv)
======================================

Word format
-----------

Two steps fill one ``fakeram7_256x256`` word. Storing the weak and zero flags
of every drift for both steps would take 4(2W + 1) bits, which fits at W = 7
(240 of 256 bits) but not at W = 8 (272). So each step stores the flags of one
received position only, the oldest in its window (``k - W``), and the word of
the segment's last pair also holds the flags of every drift of step L-1. The
traceback reads newest first, so by the time it reaches step k it has read the
flags of every position from ``k - W`` to ``k + W``; it keeps them in a history
register of 2W + 2 positions.

.. list-table::
   :header-rows: 1

   * - bits (W = 8)
     - contents
   * - 0 to 3S - 1 (101:0)
     - decisions of the even step, state ``(d, x)`` at ``3 x (2(d + W) + x)``
   * - 3S to 6S - 1 (203:102)
     - decisions of the odd step
   * - 6S, 6S + 1 (204, 205)
     - weak and zero flags of position ``k - W`` of the even step
   * - 6S + 2, 6S + 3 (206, 207)
     - the same for the odd step
   * - 6S + 4 to 6S + 3 + 2(2W + 1) (241:208)
     - last pair only: weak flags of positions ``L - 1 + d`` for d = -W to +W,
       then their zero flags
   * - the rest
     - 0

Step pair p of a segment (steps 2p and 2p + 1) goes to word ``p mod 256`` of the
pair's first SRAM when ``p < 256`` and of its second otherwise. SRAMs 0 and 1
form pair 0, SRAMs 2 and 3 pair 1. The packing register collects the even step
and writes both steps in the odd step's cycle; it is clock gated.

Jobs and busy flags
-------------------

Every descriptor that the BMU takes becomes a job, queued in order for the
traceback: a decoded segment (with its pair and end state) or a segment to send
as erasures. The job queue has four entries: at most two decoded jobs can wait,
one per pair, and the other two let erase jobs pass while both pairs are busy.
The survivor unit learns L by counting the segment's steps. A forward pass starts only on a free pair, and a pair is free again
when its traceback has read it. The traceback of a job starts when the job is at
the head, its forward pass has ended and the realigner's byte buffer is free.

Traceback
---------

The traceback reads one word per cycle, newest first, from pair word ``L/2 - 1``
down to 0, and registers it. The state is held one-hot. In one cycle two chained
steps each select the 3-bit decision of the current state and compute the
previous state. Each cycle hands the realigner two bits with their step index,
their drift-change marks and their weak and zero flags (taken from the own
received bit's drift, cleared on a deletion).

Realigner (u_realign)
=====================

The realigner takes jobs in order. For a decoded segment it writes each traced
bit straight into a byte buffer at its byte and bit position, which reverses
the order without a LIFO. The buffer has 15 rows of eight bytes, enough for the
longest segment (``SEG_BLOCKS`` = 15, 960 grid bits); the plan's 128 bytes
would have left a row that no segment reaches. The first write of a traceback to a byte sets its
flags, later ones add to them. When the traceback ends, bytes leave as described
in `Traceback and bytes`_, eight per beat, through a two-entry skid buffer, so
``c1_ready`` reaches only the skid buffer's registers and none of the
realigner's logic.

For a job with a lost count m the realigner first sends m erased segments. For
an out-of-window job it sends ``n = round(R / L)`` erased segments, counting R
down by L per segment. Every segment sent advances the track's tag and every
erased one its erased-segment count. ``c1_last`` marks the last beat of each
segment. The byte buffer is free again when the last beat of a decoded segment
has left.

Register ring node (u_ring)
===========================

The node sits on ``ring_clk`` and serves frames addressed to it by hop count
(``doc/interface.rst``). A register access crosses to ``clk`` by a four-phase
request and acknowledge with held address and data. The core side drives a
pipelined register bus: a request cycle with address, write flag and write data,
and read data from every unit one cycle later (zero from units not addressed).
The ID, configuration and status registers live in u_ring's core side, the
known-bit table in u_bmu, the counters in u_realign. The core side takes no
request while ``ring_rst_n``, synchronized into ``clk``, is low: until the ring
side has been reset, its request flop holds a power-up value, and a core that
leaves reset first would otherwise take it for an access.

A core reset never cuts the handshake short, because the frame engine waits
for the answer to every request that it raises. The core side answers a
request that meets the reset before its bus cycle, or whose bus cycle meets
the reset's first cycle, as refused, and a bus cycle that meets the reset
writes no register (the known-bit values, which have no reset, check it
themselves). A request whose bus cycle is done is answered as usual. The
acknowledge and response stay until the request falls, and the reset clears
them only while no request is up. So an access is performed exactly when its
frame leaves with status 01.

Pass-through stages
===================

``u_pass_north`` and ``u_pass_south`` each hold a 289-bit register on ``clk``
with no reset and no enable. ``pt_out`` is ``pt_in`` two cycles later.

Clocks and resets
=================

``clk`` (900 MHz, or 1 GHz in the faster speed grade) runs every unit but
the serial part of the ring node, which runs on ``ring_clk`` (50 MHz,
asynchronous). Each reset is an active-low
asynchronous input that passes through a two-flop synchronizer in its own
domain. Behind it every register with a reset uses a synchronous reset, because
no ASAP7 scan flop has an asynchronous one. Both clocks must run during reset.

.. list-table::
   :header-rows: 1

   * - reset
     - shortest pulse
     - what it does alone
   * - ``rst_n``
     - 4 ``clk`` cycles
     - clears every core register but the pass-through, the SRAM contents and
       the known-bit values; empties the queue, jobs and byte buffer, so segments already closed are
       dropped; sets the
       configuration to its defaults and clears status and counters. ``c1_valid``
       is low and ``rc_valid`` is ignored from the third ``clk`` edge after
       ``rst_n`` falls until two edges after it rises. Ring accesses that meet
       the reset before their register bus cycle are answered with status
       "core in reset".
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - returns the frame engine and the ring side of the handshake to idle and
       holds ``ring_out`` low from the third ``ring_clk`` edge after it falls.
       The core side sees the request fall and returns to idle; decoding goes on.
       Every frame in the node is lost. ``ring_in`` must be 0 from the fall
       until the third ``ring_clk`` edge after the rise, which is the first
       that takes a start bit, and no frame may be cut by the reset. Where the
       rise comes within a flop's setup time of an edge, count from the next
       edge, since the synchronizer may take the rise one edge late.

A ``clk`` cycle in which the synchronized core reset is asserted is "in reset";
the first cycle after it is the first in which a beat on ``rc_*`` is taken. The
known-bit values have no reset, so software loads the table after power-up.

Speed grades
------------

One layout serves two grades of the core clock, 900 MHz and 1 GHz, with the
same outline, pins, SRAM placement and power grid, so either drops into the
same slot of the controller's floorplan. The port budgets are the same
shares of the period in both grades, and every 900 MHz budget is looser
than its 1 GHz twin, while the hold constraints are the same. So the layout
is closed at 1 GHz, and the 900 MHz grade is signed off on the same
databases.

.. list-table::
   :header-rows: 1

   * - budget
     - share
     - 900 MHz
     - 1 GHz
   * - ``clk`` period
     -
     - 1,111 ps
     - 1,000 ps
   * - read channel in
     - 45%
     - 500 ps
     - 450 ps
   * - C1 in and out
     - 40%
     - 445 ps
     - 400 ps
   * - pass-through in
     - 55%
     - 610 ps
     - 550 ps
   * - pass-through out
     - 50%
     - 555 ps
     - 500 ps
   * - scan ports in ``func``
     - 50%
     - 555.5 ps
     - 500 ps

``constraints/grades.sdc`` holds these figures, and the constraints read the
grade that ``GRADE`` names. The synthesized netlist maps for 900 MHz and is
release 1.2's, so the register names that the ECO and the equivalence
proofs use stay as they were. The layout closes 1 GHz by the threshold of
the failing cells: timing-driven placement and repair at 1 GHz take LVT
where a path needs it, placement moves the cells of every path under the
40 ps setup margin from RVT to LVT, and no step may take SLVT, which goes
only to instances named in ``flow/slvt_instances.txt`` (none). The tree's
useful-skew setting (``acs_clock_skew``) stays at zero: the ACS column also
holds BMU metric registers, which a later ACS column launched later into
ACS registers of the next column, and a trial at 20 ps lost 111 ps at the
tree's stage (``runs/release_1_3.rst``).

Scan and clock gating
=====================

Every flop but the first stage of each synchronizer is a scan flop. There are 16
chains (``scan_in[15:0]``, ``scan_out[15:0]``): chains 0 to 14 hold the core
flops, chain 15 the ``ring_clk`` flops. Chains are stitched by location after
global placement, so that the tree builder sees the scan links, and again in
clock leaf order once the tree stands (``flow/scan_order.tcl``). The first
stage of a synchronizer is no scan flop, so no chain ends on one. In RTL the
scan outputs are tied low. In ``scan_shift`` both clocks run at 100 MHz with
``scan_en`` at 1.

A leaf is the net of a last clock buffer or of a clock gate's output: the
taps agree within about 5 ps, while the register arrivals below them spread
over about 19 ps at the fast corner, so it is the leaf that sets a scan
link's skew. Leaves are ordered by their mean early arrival at the fast
corner, and the flops of a leaf by location, each next the nearest left. The
order starts at the latest leaf. After a leaf it goes on to the latest leaf
within 20 um that arrives no more than 10 ps after it
(``scan_leaf_tolerance`` and ``scan_link_reach`` in ``flow/settings.tcl``),
else to the nearest such leaf, so that a link that crosses leaves runs from a
later leaf to an earlier one or one within 10 ps of it. Every scan flop of
the kit drives its link from its functional QN pin, and a link of 20 um adds
about 3.4 fF to a functional net, hence the reach. The corridor's north and
south pass-through stages never follow one another. A leaf that only later
ones are left to reach would go in afterwards where it adds least length
between an earlier and a later leaf, and a link that could be placed nowhere
would take a lockup latch; neither happens on this layout (run
``signoff_1_2``: 329 links cross leaves, 16 of them longer than 20 um). The one order is cut into the 15 core chains, 472 or 473
flops each and ports taken west to east, and the ring flops form chain 15.
Spare flops stay on their ungated leaves and on the chains. The stage stops
on a link between the corridor's two stages or to a leaf more than 10 ps
later.

Clock gates are ICG cells behind the ``idr_clock_gate`` wrapper, with the test
enable on ``scan_en``. They gate the input staging of each track, each known-bit
field, each row of eight bytes of the byte buffer, the survivor packing register
and the ACS metric register.

Late changes
============

A1 is a metal-only respin that uses spare cells only, at most 30 gates per
change. A0 prepares for both.

Change A: the read channel's ``rc_dropout`` is a pin in A0 with no function. In
A1 a beat with ``rc_dropout`` set is written with confidence 0 in all eight
soft values, by 27 spare gates (24 AND gates and three inverters of the
dropout bit) between the confidence clamp and the port register.
Its bits then cost nothing and its bytes are erased by the zero flag. A0 keeps
``rc_dropout`` buffered at the port, and the read-channel input paths keep
the setup reserve described below.

Change B: a sticky status bit ``EDGE`` (bit 8 of ``STATUS``), set when a traced
drift reaches -W or +W and cleared by writing 1 to it. In A0 the bit is reserved
and reads 0. The traceback's one-hot state register holds the drift, so the
change takes 28 spare cells (the ``EDGE`` flop among them, run ``a1_eco``),
and the status read path keeps the setup reserve described below.

The reserve of each group of changed paths is what the unchanged ECO takes
from its worst endpoint, plus a guard of 30 ps, which covers how far that
cost moved from release 1.1's layout to release 1.2's (27.6 ps on the
status read). The costs are measured by cutting A1 on the candidate A0 and
timing both at 1 GHz (``make a1-clock-report``), and A1 must keep the
guard on every group. On release 1.3's layout the ECO takes 179.0 ps of the
soft values, 146.5 ps of bit 8 of the read data and about 62 ps of the
other status read paths.

Spare cells are about 2% of the instances, a mix of gates and scan flops, in
groups on a grid of at most 25 um (Manhattan distance from every instance to the
nearest group), denser at the input port register. Spare flops hang only on
ungated ``clk`` leaves and join the scan chains. The groups are sized from
the expected final instance count (``final_instances`` in
``flow/settings.tcl``, 45,600), not from the count at placement, which the
tree and the hold repair raise: 2% of it is 912 cells, and the layout targets
check fails below 2.0% of the final instances.

Revision A1
===========

A1 is A0 with changes A and B, and behaves as A0 in everything else. The
reference model follows either revision (``revision`` in
``model/idr_model.sv``, A0 by default). How the changes are drawn on A0's
layout is in ``doc/eco.rst``.

Change A stores a beat taken with ``rc_dropout`` high with confidence 0 in all
eight soft values and its hard decisions unchanged. The gate sits behind the
confidence clamp, so this is the only way a stored confidence can be 0. By the
rules above, each such bit costs nothing under either hypothesis, is weak and
zero, and erases every byte in which it is a step's own received bit. The
beat's track, mark and bit count are taken as in A0. For example, a dropout
beat that carries grid bits 395 to 402 of a segment at drift 0 erases bytes 49
and 50 and no other byte, and the bytes around them decode as usual.

Change B adds ``EDGE``, bit 8 of ``STATUS``. It is set when the traceback of a
decoded segment yields a drift of -W or +W at any step, and is cleared by a
ring write with bit 8 at 1 and by the core reset. A ring reset leaves it as it
is. Its timing and its meetings with other requests are given in
``doc/interface.rst``.

Floorplan
=========

The outline is wide east to west along the data flow, and the SRAM columns
set its height. A column holds four ``fakeram7_256x32`` (42 um each) or two
``fakeram7_256x256`` (84 um each). The SRAMs of a column stand 0.096 um
apart, which makes the pitch a whole number of M4 tracks (0.048 um), so every
pin stays on a track. A smaller gap fails detailed routing: the SRAMs' M4
obstructions count as wide metal, which needs 0.072 um of spacing (runs
``outline_t4`` and ``outline_t5``).

.. list-table::
   :header-rows: 1

   * - column
     - pitch (um)
     - stack (um)
   * - input buffer, 4 x 256x32
     - 42.096 (877 tracks)
     - 168.288
   * - survivor memory, 2 x 256x256
     - 84.096 (1,752 tracks)
     - 168.096

The core is 630 rows (170.10 um) high. The stacks start 1.008 um above its
south edge (an origin of 3.168 um, on the M4 tracks). The input column ends
0.804 um and the survivor column 0.996 um below the north edge, all within
the 1.08 um halo. Because the SRAMs lie off the
0.27 um row grid, the layout tool removes the rows over each column's whole
height, so no cell stands above or below a column. The width comes from
50% utilization, counting cells and SRAMs over the core area as the placer
does:

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells after synthesis (W = 8)
     - 4,918.5
   * - growth of the flops into scan flops
     - 519.8
   * - SRAMs, 8 x 351.1 + 4 x 2,793
     - 13,981.0
   * - core at 50%, 38,838.6 over 170.10 um
     - 228.33 um wide, rounded up to an even number of sites, 228.42 um
       (4,230 sites)

The core is 228.42 x 170.10 um (38,854.2 um2, 50.0%), and the die adds
2.16 um on each side: 232.74 x 174.42 um, 40,594.5 um2, an aspect of 1.334.
The first outline of the frozen netlist was 222.3 x 182.5 um (1.218), because
SRAM origins on a 2.16 um grid left 1.2 um gaps in the input column and a
178.2 um core. ``flow/settings.tcl`` holds the core size, and the floorplan
check holds the placed design to it and to an aspect of 1.293 to 1.373
(4:3 within 3%).

.. list-table::
   :header-rows: 1

   * - x range (um)
     - row width (um)
     - contents
   * - 2.16 to 46.48
     - 25.38
     - input buffer: two columns of four 256x32 SRAMs facing a 27.6 um
       channel that holds the port register, staging and read multiplexer
   * - 47.56 to 75.71
     - 28.15
     - BMU placement region
   * - 75.71 to 110.08
     - 34.37
     - ACS placement region
   * - 110.08 to 128.08
     - 16.87
     - pass-through corridor: stage one in a region at the north edge, stage
       two at the south edge
   * - 128.08 to 216.58
     - 19.82
     - survivor memory: two columns of two 256x256 SRAMs facing a 22 um
       channel
   * - 216.58 to 230.58
     - 12.91
     - realigner and the C1 port registers

The BMU and ACS regions split the middle in proportion to their
scan-inserted area, and are sized so that those cells fill 24% of them, as
in the first outline. Wider regions let the ACS array spread across them and
lengthened the paths from the BMU step registers (run ``outline_t1``), so the
rest of the added width went to the input-buffer channel, where global
routing is tightest. Its busiest gcell, at the east input column's pins, is
filled to 121% of the capacity that global routing leaves for detailed
routing (run ``outline_t6``). Global routing ends with no overflow there,
and detailed routing with no violation.

Every instance must have a spare group within 25 um. The groups stand on a
lattice of 20 um over the rows, and the rows that the lattice leaves far from
a group get their own: the realigner strip, 35 um from the nearest other
rows, takes the lattice sites that fall in it, and the input-buffer channel
has a group every 10 um along its length, next to the port register where
Change A lands.

SRAM pins are on the macro's west edge (M4), so the west column of each pair is
placed MY and the east column R0.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - 41 read-channel pins on M6, over the input buffer
   * - east
     - 86 C1 pins on M4 and M6
   * - north
     - 289 pass-through inputs on M5 and M7, over 30 um centered on the
       corridor
   * - south
     - 289 pass-through outputs under the same band, then west of it
       ``clk``, the resets, the ring, ``scan_en`` and the 32 scan pins,
       with ``clk`` next to the ACS region

A DEF has no core of its own, and the sign-off command takes the outline of
the rows: 218.97 x 170.10 um (aspect 1.287), since no row stands beside the
west input column. Its utilization figure is therefore about 2 points above
the floorplan's (52.1% against 50.0% at the start). The aspect target is the
die's, and the project's checks take the core as the die less its margin.

At global route the new outline gave the same setup slack as the first one
within the spread of five placement seeds (+25 to +73 ps at the slow corner,
run ``outline_t2``), and ``outline_t6`` is the adopted layout. The numbers
above are those of its floorplan stage.

Clocking
========

``clk`` enters on the south edge under the ACS region, and a trunk of our own
carries it to the middle of every column of the floorplan. The tree builder
only grows the trees below it. A BUFx24 root stands at the pin, so the port
drives nothing but its pin's wire. The trunk climbs from there to a centre
buffer in the middle of the core and runs along a spine at mid-height to a
west and an east branch buffer, each midway between the taps that it feeds.
Each branch drives a BUFx24 tap in the middle of each of its columns, and
every register and clock gate is moved to the tap of the column that it
stands in. The clock-tree stage finds the columns in the database, from the
SRAM columns and the BMU and ACS regions, so the trunk follows the
floorplan. ``ring_clk`` has a small tree of its own.

.. list-table:: Trunk on the 4:3 outline (run ``clock_trunk_final``)
   :header-rows: 1

   * - buffer
     - place (um)
     - feeds
   * - root
     - 101.2, 2.2
     - the centre
   * - centre
     - 101.5, 86.9
     - the west and east branches
   * - west branch
     - 58.0, 86.9
     - the taps of the input buffer, the BMU and the ACS array
   * - east branch
     - 170.5, 86.9
     - the taps of the corridor, the survivor memory and the east strip
   * - taps
     - 23.5, 60.9, 91.9, 118.5, 171.7 and 222.8 on y = 86.9
     - 1,548, 1,721, 515, 1,302, 1,819 and 180 registers, from west to east

ASAP7's M5 has 19.3 ohm/um and 0.17 fF/um, so 100 um of trunk wire is
1.9 kohm and 17 fF, about 17 ps of wire delay and 40 ps of slew at its far
end at the slow corner, while 200 um on one buffer gave 130 ps. No trunk wire is
longer than 100 um, and clock wires route on M4 to M7.

The columns' trees differ in depth. The survivor memory's registers sit
behind the byte-buffer and packing clock gates, the east strip's behind
nothing, and before balancing the taps' registers came 219 to 287 ps after
the edge at the slow corner. The latest tap sets the target, every other tap
gets pad buffers in front of it (about 22 ps each, eight in all), and the
pads' sizes are picked until each tap's mean arrival lies within 2 ps of the
target on placement estimates. The clock gates' branches are built before
the taps' trees, so that each tap's tree balances them against its ungated
registers. The gates are ICGx3 in the layout: the RTL's ICGx1 drove the
first wire of its branch at 113 ps of slew after routing, and its registers
came up to 30 ps late. The tree builder would give the SRAMs a tree apart
from the registers that feed and read them, so their clock pins are taken
off ``clk``, and each SRAM's own clock gate (release 1.5) stands beside its
clock pin on an SRAM branch, sized to ICGx8DC, whose drive and delay into
the pin's 25 fF match the BUFx12f that stood there until release 1.4. Both
of the gate's clock pins come off before the trees are built, or the tree
builder puts a buffer between the gate and its SRAM (trial T1 of release
1.5, 10 to 14 ps of the SRAMs' lead lost at FF).

Derated, the typical-only SRAM views ask for about 55 ps of hold at their
inputs, and the paths into them keep over 360 ps of setup at the slow
corner, so the SRAM clock pins are scheduled ahead of the registers that
write them. Each SRAM column has two SRAM branches, BUFx16f buffers driven
from the trunk net in front of its tap's pads, one for the SRAMs north of
the trunk and one for those south of it, each at the mean height of its
SRAMs' clock pins. A branch skips the pads, the tap and the tree levels
below the tap. The branches stand before the taps are balanced, so the
balance sees their load, and the clock-tree stage stops if an SRAM clock pin
is less than 20 ps ahead of the registers on its nearest leaf at the fast
corner (``sram_clock_offset`` in ``flow/clock_tree.tcl``).
``make clock-report`` gives each SRAM's offset on the final layout: 43 to
63 ps at FF and 80 to 102 ps at SS (run ``signoff_1_2``). The offset costs
setup on the paths into the SRAMs and hold on the paths out of them, which
keep about 196 ps of hold less the offset; both are timed at sign-off. What
the offset leaves is padded by the hold repair in front of the SRAM pins.

.. list-table:: Clock figures of run ``clock_trunk_final`` (``make clock-report``)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - register arrival, mean (ps)
     - 261.5
     - 196.8
     - 160.7
   * - register arrival, spread (ps)
     - 26.0
     - 18.5
     - 18.7
   * - taps' mean arrivals, spread (ps)
     - 4.3
     - 3.4
     - 5.1
   * - port registers, farthest from the mean (ps)
     - 4.6
     - 2.8
     - 5.1
   * - largest clock slew at a register (ps)
     - 48.8
     - 36.2
     - 31.3

At sign-off the same layout read a clock skew of 25.2 ps, a port skew of
8.4 ps and 35.5 ps of clock slew at TT, with setup at +77.5 ps at SS and hold
at +20.9 ps at FF. Release 1.2's layout, with the SRAM branches, reads a
clock skew of 29.6 ps, a port skew of 14.2 ps and 41.2 ps of clock slew at
TT, with setup at +94.9 ps and hold at +7.9 ps (run ``signoff_1_2_a0``):
the branches load the trunk nets in front of the taps, and after routing
the input column's registers come about 7 ps after the other taps' at SS.

Hold repair aims 13 ps past zero at the fast corner, after the tree and on
the global routes (``hold_margin`` in ``flow/corners.tcl``). The margin
covers what extraction takes off the repair's estimate: ``make
hold-correlation`` compares, over every hold endpoint, the estimate after
global routing with sign-off's extracted slack at FF, bare and buffered
links apart. The loss grows with a path's delay and wire, so the margin must
cover it where the repaired endpoints end, estimated below 40 ps: there it
was at most 9.7 ps on the first full pass of release 1.2 (margin 15 ps), and
the margin is that loss and a guard of 3 ps. Above 40 ps every band's worst
loss stays below the band's lower edge, and the check fails where it does
not. The run ``signoff_1_2`` measured it again on the adopted layout
(``runs/signoff_1_2.rst``): at most 6.3 ps below 20 ps, where the repaired
endpoints lie, but 12.5 ps at one endpoint estimated at 34.6 ps, which kept
+22.1 ps. The guard is therefore thin on this layout, and the README lists
it as open.
Release 1.1 aimed 30 ps past zero on every path and carried 8,413 hold
buffers, most of them on scan links and at the SRAM inputs.

A1 can add no hold buffer of its own, so a reserve of 5 ps above the margin
is kept only on the paths that A1 can change (``eco_hold_reserve``): the
clock pins of every register that the output nets of the ECO's tapped
registers reach within two levels of logic, and of the registers whose data
inputs it rewires, get 5 ps more hold uncertainty while the repair runs.
The paths that the ECO creates into its spare flops do not exist in A0,
whose spare flops take a tied input, so no repair can reserve on them; they
start at spare gates and registers a few um away and are measured in A1.
Release 1.1's A1 moved no endpoint's hold at FF by more than 1.5 ps against
its A0. ``make a1-hold`` reports A1's hold at FF on the reserve set, the
loads of the rerouted nets and the new paths into the spare flops, and fails
below zero. Setup repair aims 40 ps past zero in both stages.

The read-channel inputs and the status read path keep the setup reserve of
the late changes at the slow corner (section "Late changes"). ``make
clock-report`` measures them on the final layout and fails under the
reserve.

.. list-table:: Setup slack at SS of run ``clock_trunk_final``
   :header-rows: 1

   * - paths
     - worst slack (ps)
   * - read-channel inputs (``rc_soft``, the worst group)
     - 311.9
   * - status register and read-data register, into ``own_read_data``
     - 257.3
   * - into the status register
     - 338.0
   * - read data into the ring response
     - 730.8

``rc_dropout`` has no path in A0, since nothing reads it. On release 1.2's
layout the read-channel inputs keep +314.6 ps and the status read into
``own_read_data`` +207.6 ps; on A1, +107.1 ps, ``rc_dropout`` +145.6 ps and
the status read +143.3 ps (``make clock-report`` and ``make a1-checks`` in
run ``signoff_1_2``).

Release 1.4: the clock's own cost
---------------------------------

Release 1.3 paid for its clock in hold buffers and margin: 1,282 of its
1,481 hold buffers padded input ports, most of them on the 289
pass-through bits, and its clock skew rose from 29.6 to 40.6 ps
(``runs/signoff_1_3b.rst``). Release 1.4 keeps the RTL, the netlist, the
outline, the pins, the SRAM placement, the power grid, the placement and
the A1 ECO stage, and every port budget, and changes the clock stage and
the repairs that follow it. The run record ``runs/release_1_4.rst`` gives
each trial with its figures.

Clock cells
~~~~~~~~~~~

The tree's buffers, the trunk, the taps, their pads and the SRAM branches
are SLVT (``clock_vt`` in ``flow/settings.tcl``), a threshold class of
their own: the data path keeps SLVT to the named instances of
``flow/slvt_instances.txt``. The tree builder alone is freed from the bar
on SLVT. ``make vt-share`` reports the clock class apart from the named
instances and the rest, and holds the total to 32% of the instances.
The SLVT tree took the mean register arrival at SS from 284.9 ps
(``signoff_1_3b_1ghz``) to about 255 ps.

Early branch of pass-through stage one
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each pass-through input is timed from the mean register arrival with a
minimum delay of 0, and its register must not capture before the 8 ps
hold uncertainty, the on-chip variation of its insertion and the margin
have passed: about 28 ps at FF less its bare path. The 289 registers of
``u_pass_north`` therefore hang on a tap of their own, run from the east
branch to the middle of their region at the north edge, which the balance
schedules ``pass_clock_offset`` ahead of the latest column tap at SS. Their
one successor is stage two at the south edge, across the block, whose
paths keep ample hold. The read channel's port register, ``c1_ready`` and
the output-port registers stay at the mean (design review R37, R38), and
no spare flop hangs on the branch: the tree stage stops if any register
other than pass-through stage one's is found below its tap.

The sign-off command holds the registers on port paths to 5% of the period
or 30 ps of the mean arrival over every register. A trial run of its clock
check on a layout with the branch (run ``trial_1_4a``) read the bound as
50 ps at 1 GHz and 55.55 ps at 900 MHz, the larger of the two, and the mean
as the mean over all registers (0.2627 ns, equal to ``clock_latency_ns``).
With the 10 ps that the branch keeps to spare, its registers may lie at most
40 ps from the mean at 1 GHz. The lead that the hold need asks, about
21 ps at FF and 34 ps at SS, is held against that bound at SS: an offset of
36 ps puts the branch's registers 37.4 ps from the mean at SS and its lead
at 20.3 ps at FF (clock report of the adopted layout, trial T17 of
``runs/release_1_4.rst``). An offset of 40 ps led by 25.8 ps at FF but
came 43.8 ps from the mean at SS, under the 10 ps to spare (trial T7).

Cells lose more speed from FF to SS the higher their threshold, so the
branch's pads are RVT (``pass_vt``): its lead at FF grew from 11.6 ps with
SLVT pads to 18.0 ps with RVT pads for about the same lead at SS (trials T2
and T3). The branch's own trunk buffers and the tree below its tap stay
SLVT: in RVT the branch came late at the tree stage and raised every other
tap (T4), or its inputs took more buffers (T10).

Scan across the branch
~~~~~~~~~~~~~~~~~~~~~~

The leaf-order stitching (``flow/scan_order.tcl``) puts the branch's flops
into the sequence as one run, where no chain ends on it, since a chain's
last flop drives ``scan_out`` with a minimum delay of 0 in ``scan_shift``,
and where it lengthens the sequence least. Links into the run capture
early and keep more hold than any other link. The one link out of it gets
a lockup latch (``scan_lockup_0``, a DLLx1 transparent while the branch's
leaf clock is low), whatever its bare hold: the estimates lost up to
18.9 ps on scan links against sign-off (``trial_1_4a``), and one latch
costs less than that judgement (design review R40). ``signoff/block.toml``
allows the latch by name.

Taps on routed means
~~~~~~~~~~~~~~~~~~~~

Placement estimates put the taps' routed means up to 15 ps apart, and the
global routes' estimates up to 14 ps, each tap in its own way: the survivor
column, over the SRAMs, comes out about 12 ps earlier than the others
against its global-route estimate. ``flow/tap_corrections.tcl`` holds, for
each tap, the routed mean at SS less the placement estimate and less the
global-route estimate, measured on a routed pass of this flow and written
by ``scripts/tap_corrections.py`` (``make tap-corrections``). The tree stage
aims each tap at the target plus its skew less its placement correction;
the global-route stage sizes the pads again on the global routes, to the
target less the global-route correction, and puts in another pad where a
tap stays more than 2.5 ps early. The early branch sets no aim there. The
table holds the same corrections at FF, midway between the early and the
late arrival, and the repairs of both stages time each tap's arc shifted,
at each corner, by its correction less the register-weighted mean, so they
see the routed skew between columns while the mean, against which the port
budgets count, stays put. The ACS
tap aims 3.9 ps after the BMU tap (``acs_routed_skew``), the routed
difference of release 1.3, across which the 1 GHz setup wall runs both
ways (design review R39). ``make tap-corrections-check`` shows how far a
build's own routed means moved from the table that it used.

Hold margin of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make hold-correlation`` on trial sign-offs of the new tree gave a worst
loss below 40 ps of 11.6 ps with a margin of 13 ps (``trial_1_4b``),
17.1 ps with a margin of 14.6 ps (``trial_1_4c``, on a buffered scan link
into ``u_realign.reg_read_data[24]``) and 17.2 ps with a margin of 20.1 ps
(``trial_1_4d``, on a bare scan link into ``u_ibuf.window_low[5]``, whose
estimate of 24.3 ps lay above the margin). The loss sits on scan links
between leaves, whose leaf arrivals the estimates place less well than
release 1.3's did. The margin is 17.2 ps and a guard of 3.3 ps, 20.5 ps
(``hold_margin`` in ``flow/corners.tcl``). The whole sign-off measured it
again on the adopted layout (``signoff_1_4``): 16.1 ps below 40 ps, on the
second stage of ``u_ring.u_ring_state_sync``, which asks 19.1 ps against
the 20.5 ps set. A1's reserve of 5 ps stays.

The pass-through inputs lose far less: their 289 data pins take the
``pt_*`` ports alone, through their port buffers, and lost at most 6.9 ps
(``trial_1_4c``) and 5.6 ps (``trial_1_4d``) against sign-off, where the
repair had padded them to 21.5 and 23.5 ps of slack. ``make
hold-correlation`` reports them as a class of their own, and the hold
repair leaves them out at ``hold_margin`` and repairs them afterwards to
``pass_hold_margin``, 10 ps, that loss and a guard of 3.1 ps; the whole
sign-off measured 5.6 ps on them, asking 8.6 ps. At the
common margin of 20.5 ps every pass-through bit took two hold buffers (578);
at its own margin, one (289, trial T17).

Release 1.5: SRAM clock gating
------------------------------

Release 1.4 drew 54.923 mW at 900 MHz on the workload, and 29.029 mW of it
was the SRAMs' clock pins (run ``power_1_4``, ``runs/release_1_5.rst``):
the macro views state 1.345 pJ for each transition of the clock pin, with
``ce_in`` high or not, while an input SRAM acts on about 3% of the cycles
at sustained load and a survivor SRAM on about 23.7% (SRAMs 0 and 2) or
20.7% (1 and 3), since pair word p lies in the pair's first SRAM for
p < 256 (design review R42). Each SRAM wrapper (``idr_sram_256x32``,
``idr_sram_256x256``) therefore gates its macro's clock with
``idr_clock_gate``, enabled by the signal that drives ``ce_in``, in the same
cycle, with its test enable on ``scan_en`` (a port of the wrapper, which
``idr_ibuf`` and ``idr_surv`` connect). The gate's latch passes the enable
while the clock is low, so the macro sees a rising edge at exactly the
edges at which it acts; ``ce_in`` stays connected. After a cycle without
an access the macro's read data holds its last word, which the read rule of
"Read side" allows for (design review R41).

In the layout each gate takes the place of release 1.4's SRAM clock
buffer, beside its SRAM's clock pin on its column's SRAM branch (see
"Clocking"), in the clock tree's threshold class. The SRAM pins keep release
1.4's lead over the registers (86.4 to 106.7 ps at SS then, 85.6 to
111.0 ps in trial T4), so the SRAM inputs still need no hold buffer. The
gate's clock pin leads by that and its own delay, so its enable has less of
the cycle than a register's D pin; ``make clock-report`` gives the enables'
setup at SS, which must be at least 50 ps at 1 GHz (192.7 ps at least in
trial T4; the enables are a registered write flag or bank decode and a
read grant).

Register clock gating was not extended. A candidate is taken only where
the power report's per-instance figures show at least 0.3 mW saved at
900 MHz at no target's cost. By the instance power of trial T4 (run
``trial_1_5c``), with each class's share of the clock network (3.020 mW)
counted by its registers: the traceback's word, flag history and state
registers (274, 0.32 mW, 0.43 mW with that share) work about half of each
segment time, so gating them saves at most about 0.21 mW; the BMU and ACS
registers (2,219, 1.62 mW, 2.55 mW with that share) idle about 11% of the
time, at most about 0.28 mW; neither pays. The realigner's ungated
registers (552: the C1 skid, the ``SLIPS`` and ``ERASED`` counters, the
track tags and the read data, 0.59 mW, 0.82 mW with that share) might pay;
no trial measured them, and this stays open. SRAM input pins are not
isolated: they draw 0.220 mW in all (``power_1_4``), and 0.071 mW in trial
T4.

Hold margin of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~

With the SRAMs' gates and the taps' corrections measured again on this
layout (trial T2), ``make hold-correlation`` on trial T3's sign-off
(``trial_1_5b``, margin 20.5 ps) gave a worst loss below 40 ps of 19.2 ps,
on a scan link into ``u_realign.track_tag[5][3]`` whose predecessor is no
flop of its leaf; the common margin is that and a guard of 3 ps, 22.2 ps.
Scan links whose two flops hang on one leaf net lost at most 6.7 ps over
5,786 links estimated below 40 ps, against 16.3 ps on links across leaves,
since both flops see the same clock wire; the repair takes them with the
pass-through inputs at ``pass_hold_margin`` (10 ps, which covers 6.7 ps and
a guard of 3.3 ps). T3 carried 741 hold buffers, 152 of them on links
within a leaf; T4, with these margins, 644 and none there. On T4's own
sign-off (``trial_1_5c``) the common class lost 14.1 ps below 40 ps
(asking 17.1 ps against 22.2 ps), the links within a leaf 7.0 ps (asking
10.0 ps) and the pass-through inputs 4.6 ps (asking 7.6 ps).

Power
=====

M1 and M2 carry the rails. M7 risers (0.288 um wide, every 6.25 um) take
them up to a mesh of 2.0 um straps on M8 and M9 at an 8 um pitch, and each
SRAM gets M5 straps over its M4 supply pins tied into the mesh. Signals use
M1 to M7.

The static drop limit of 3% per rail is shared with the controller, whose
grid and bumps lie between the supply and this block, since the drops of the
two levels add. The block takes 2.5% and leaves 0.5% to the controller, and
its sign-off configuration tightens the drop limit to 2.5%. Each
``fakeram7_256x256`` counts 2.0 mW and each ``fakeram7_256x32`` 0.5 mW. The
grid is fed at bump positions on M9, each rail on its own lattice of about
50 um, with the two lattices offset by about half a pitch.

Size and the choice of W
========================

The requirements plan about 48,000 instances and allow W from 5 to 8 after trial
synthesis. The first synthesis of the complete RTL and trials at the other
values gave these counts (``runs/runs.csv``, rows ``first_synthesis*`` and
``synthesis_w8*``):

.. list-table::
   :header-rows: 1

   * - W
     - states
     - instances after synthesis
   * - 5
     - 22
     - 29,136
   * - 6
     - 26
     - 31,336
   * - 7
     - 30
     - 33,569 (33,329 with the survivor word of this specification)
   * - 8
     - 34
     - 35,381

Each step of W adds about 2,200 instances, most of them in the ACS. W = 8 comes
nearest the estimate, so it is the value set. The byte buffer then lost a row
that no segment reaches, and the frozen RTL (commit d8f6535) synthesizes to
34,919 instances with 7,136 registers and 4,918.5 um2 of cells. The planned
size is corrected to that count; the layout adds scan, the clock tree, repair
buffers, spare cells and taps on top of it. Nothing was padded to reach
48,000.
