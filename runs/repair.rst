===============================================================
Repair of the ring handshake and of the input buffer's release
===============================================================

Three design faults of release 1.5 showed at the ports with legal input, at
the rated clocks, on both revisions and at both grades. The new locked
testbench has a case for each, and the repair needed new RTL, a new layout
of A0 and a new A1 cut on it.

Faults and cause
================

A ring write that met a core reset could leave with status 10 although the
core had written the register, and a read could leave served with data 0.
The frame engine dropped a raised request as soon as its own copy of the core
reset, two ``ring_clk`` flops late, was high, whether or not the core had
taken the request. The core side cleared its acknowledge and response on any
reset, also in the middle of an exchange, so the frame engine could load a
cleared response as a served one. Since ``KNOWN_VAL`` has no reset, firmware
that trusts the status keeps a wrong table.

A missed mark under load cost a third segment. A segment out of window (or
with a saturated length) was held in its track's SRAM until the BMU took its
descriptor. Behind seven decoded segments of other tracks that took about
6,800 cycles, and the track's writer reached the merged segment's start word
after 16 words, so it dropped every beat until then and overran the track's
next, good, segment.

Before the repair (run ``repair_bench_before``: the new ``tb/`` of b3ff59a
on the RTL of 9827d63, seed 1, project's simulator):

::

  window 1.111 BENCH FAIL window: at cycle 122080 C1 sent track 6 tag 3, expected track 7 tag 3
  window 1.0   BENCH FAIL window: at cycle 129553 C1 sent track 2 tag 4, expected track 7 tag 3
  resets 1.111 BENCH FAIL resets: a write of KNOWN_VAL[12] left with status 10, and the register holds 74212fca (old e9824390, new 74212fca)
  resets 1.0   BENCH FAIL resets: a write of KNOWN_VAL[12] left with status 10, and the register holds 884ca18c (old 6cbec0cf, new 884ca18c)

Repair
======

Commit b3ff59a. The frame engine now waits for the answer to every request
that it raises. The core side answers a request that meets the reset before
its bus cycle, or whose bus cycle meets the reset's first cycle, as refused,
and the known-bit values refuse a write in a reset cycle themselves. It
answers a request whose bus cycle is done as usual, and it clears the
handshake on reset only while no request is up. So an access is performed
exactly when its frame leaves with status 01 (``doc/interface.rst``,
"Register ring").

Only a segment that will be decoded is now held. The queue stage holds a
segment when it is in window and its length did not saturate, and the BMU
releases only decoded segments. A release moves the track's protection to
the start word of its next held segment, which the input buffer finds in the
BMU's waiting descriptor or in the queue (``doc/plan.rst``, "Overrun and
lost segments"). Segments lost or not decoded in between are passed over,
so the protection stays exact, and the BMU's end-word adder and two
release-word registers are gone.

The ``STATUS`` unit test still held the old rule for a read that meets a
core reset (every such read reads 0). It failed in the whole sign-off below
and was brought to the new rule in commit f52c559 (see "Project checks").

Bench, coverage, mutants and synthesis
======================================

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``repair_bench`` (b3ff59a)
     - bench 16 of 16 on A0 and on A1 at 900 MHz; coverage 3 of 3, 98.7% of
       lines and 98.5% of branches (98.3% and 97.7% before); mutants 2 of
       2 with the same two survivors as release 1.5
   * - ``bench_seeds_repair`` (b3ff59a)
     - ``make bench-seeds``: every test, seeds 1 to 30 at 1.0 and 1.111 ns,
       in the project's simulator and in Verilator: 1,320 of 1,320 pass
   * - ``repair_synthesis`` (b3ff59a)
     - 35,090 cells (34,913 at 9827d63), 7,119 registers (7,136), area
       +21.8 um2; the estimate of the layout meets 1,111 ps by 1 ps (3 ps),
       its latest path running from ``close_count`` to a track writer

The new tests make the bench longer (its longest run reaches 410,492
cycles), so ``gatesim`` and ``mutants``, which run it many times, set the
length of each configuration's sign-off run, about 25 minutes.

A probe bound into the bench (not committed) counted, on seed 1 of
``window``, ``stall``, ``pressure``, ``workload`` and ``mix``, the releases
whose next held segment came from the queue, from the BMU's waiting
register, or from neither: 0, 9, 55, 8 and 0 from the queue, none from the
waiting register, and none that passed over a segment that is not decoded.
The unit test of commit d9e3eb0 (``make release-unit``) covers both paths.

Layout
======

The flow ran unchanged from an empty build on the new netlist (commit
546c049 commits its views, A1's exception list of 126 nets and the
pictures). The dev build's own checks (``make checks`` 11 of 11, ``make
a1-checks`` 5 of 5) gave:

::

  Balanced tree (registers below the column taps) and the early branch (ps)
  corner   registers      min     mean      max     skew       taps  branch lead   branch off
  slow          6781    247.5    257.4    267.8     20.3        6.0         38.6         38.3

  group                                      A1       A0     cost  guard  worst path in A1
  read channel rc_soft                     66.5    238.0    182.6     30  rc_soft[26] -> u_ibuf.port_soft[24]$_DFF_P_/D
  status into read data bit 8             136.9    266.5    129.6     30  ...own_read_data[8]$_SDFF_PP0_/D
  status into the other read data bits    139.3    195.5     64.2     30  ...own_read_data[0]$_SDFF_PP0_/D

A1's guard on the soft values, open in release 1.5 at 24.5 ps, is met on
this layout at 66.5 ps. Nothing was aimed at it: A0's soft paths have 238.0
ps (217.6 before), and the ECO took 182.6 ps there (203.5), since change A's
farthest spare now stands 39.0 um from its flop (42 um). The early branch's
distance from the mean, 38.3 ps against the 40 ps that the window leaves,
came 1.4 ps closer to its bound.

Whole sign-off
==============

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
546c049 with an empty build folder. It built every stage to the GDS and the
views of A0 and A1, ran the project's own checks on both layouts, the
sign-off command on the four configurations one at a time, and the checks
that read its output. Every figure of the flow's reports equals the dev
build's above.

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - verdict
   * - ``turmeric_idr`` (A0, 900 MHz)
     - ``signoff_repair_a0``
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, levels,
       faults, record
   * - ``turmeric_idr_a1``
     - ``signoff_repair_a1``
     - SIGNOFF PASS, 30 passed; ``frozen`` passes with 126 nets excepted
   * - ``turmeric_idr_1ghz``
     - ``signoff_repair_1ghz``
     - SIGNOFF PASS, 29 passed
   * - ``turmeric_idr_1ghz_a1``
     - ``signoff_repair_1ghz_a1``
     - SIGNOFF PASS, 30 passed

``record`` was not applicable, since ``--record`` wrote the figures
(``runs/signoff.csv``). ``goals`` passed in all four, ``rebuilt`` found the
committed views equal to the build's, ``gatesim`` passed the 12 runs from
three random starts and from all ones on both netlists of each
configuration (``test=window`` and ``test=resets`` among them), coverage
was 98.7% of lines and 98.5% of branches on A0 (A1 99.1% and 98.7% at
900 MHz, 98.7% and 98.5% at 1 GHz), and mutants 28 of 30 and 20 of 20 in
all four, with the two survivors of release 1.5.

Project checks
==============

Before the sign-off, ``make a1-frozen-check`` passed (126 nets) and ``make
a1-frozen-check-bad`` saw it fail on a list without its first net. Every
project check passed but two:

::

  == a1-unit
  status_edge: FAIL reset: STATUS read with the core reset 2 cycles after its request: served with data 0x0000013f
  status_edge: FAIL, 1 of 4303 checks
  == a1-unit-bad
  status_edge_bad: bus_cycle_held: the fault did not apply

The unit test of ``STATUS`` still expected data 0 from every read that
meets a core reset. Under the repaired rule a read whose bus cycle ended
before the reset is served with the bits as they were, which is what the
module did; three fault patches no longer applied to the new module.
Commit f52c559 brought the test and its patches to the new rule, with two
patches that break the handshake across a reset, and commit d9e3eb0 added
the release unit test. On the same build at d9e3eb0 (run
``repair_units``):

::

  status_edge: PASS, 4314 checks
  status_edge_bad: 16 of 16 fault patches fail on the check that they name
  release: PASS, 260 checks over 94 segments; 14 releases passed over a segment that is not decoded, 3 found the next in the BMU's register
  release_bad: 4 of 4 fault patches fail on the check that they name

The sign-off command's own runs read nothing that these commits changed.
``signoff run signoff/turmeric_idr.toml`` on the same build at commit
f090431, which adds ``runs/signoff.csv`` as ``--record`` wrote it, gave
SIGNOFF PASS, 30 passed, with ``record`` 19 of 19 items (run
``signoff_repair_check``).

Before and after
================

.. list-table::
   :header-rows: 1

   * - item
     - release 1.5 (``signoff_1_5_*``)
     - repair (``signoff_repair_*``)
     - target
   * - ``power_mw``, 900 MHz / 1 GHz
     - 27.632 / 30.350 mW (A1 27.637 / 30.356)
     - 27.539 / 30.248 mW (A1 27.545 / 30.254)
     - at most 33.0 / 36.5
   * - setup at SS, 1 GHz / 900 MHz
     - +74.3 / +176.0 ps (A1 +34.0 / +95.0)
     - +69.7 / +180.7 ps (A1 +69.7 / +136.2)
     - at least +50 at 1 GHz: met
   * - SRAM gates' enables, setup at SS at 1 GHz
     - +192.7 ps at least
     - +230.2 ps at least
     - at least +50
   * - hold at FF, both modes
     - +12.75 ps (A1 +12.75)
     - +8.7 ps (A1 +8.1)
     - at least 0
   * - hold margins asked (common; within a leaf; pass-through)
     - 17.1 of 22.2; 10.0 of 10; 7.6 of 10 ps
     - 18.5 of 22.2; **10.2 of 10**; 3.7 of 10 ps
     - asked within set
   * - hold buffers (pass-through, SRAM inputs)
     - 644 (289, 0)
     - 618 (289, 0)
     - at most 700 (300, 0)
   * - balanced-tree skew at SS; early branch from the mean at SS
     - 26.3 ps; 36.9 ps
     - 20.3 ps; 38.3 ps
     - at most 30; at most 40
   * - port skew (command), SS
     - 36.4 ps (A1 36.5)
     - 37.4 ps (A1 37.5)
     - at most 40 at 1 GHz
   * - ``clock_skew_ns`` (command, with the branch)
     - 54.5 ps
     - 50.2 ps
     -
   * - ``cell_area_um2``
     - 6,038.48
     - 6,078.66
     - at most 6,084
   * - SLVT
     - 1.20%, clock class
     - 1.16%, clock class (469 of 40,546)
     - at most 32%, by class
   * - IR drop, 900 MHz / 1 GHz
     - 0.86 / 0.95%
     - 0.79 / 0.88%
     - at most 2.5%
   * - spares
     - 912, 2.29%, 17.93 um
     - 912, 2.25%, 18.09 um
     - at least 2.0%, within 25 um
   * - LEF and pin order
     - equal to release 1.2's
     - equal to release 1.2's (both revisions)
     - equal
   * - A1's guard on the soft values; bit 8; other bits
     - 24.5; 107.5; 45.9 ps
     - 66.5; 136.9; 139.3 ps
     - at least 30
   * - A1 spares, change A / B
     - 27 / 28
     - 27 / 28
     - at most 30 each

Power by group
==============

``make power-groups`` at 900 MHz (``signoff_repair_a0``):

::

  group                    cells        mW   share
  clock network              527     2.916   10.6%
  registers                 7221     5.712   20.7%
  combinational logic      32168     3.408   12.4%
  hold buffers               618     0.114    0.4%
  SRAMs                       12    15.389   55.9%
  total                   143686    27.539  100.0%

The SRAMs' split is release 1.5's (clock pins 1.771 mW, other pins 0.071,
leakage 1.547, added 12.000). At 1 GHz (``make power-groups-1ghz``): clock
network 3.230, registers 6.317, combinational logic 3.703, hold buffers
0.126, SRAMs 16.871 mW, 30.248 mW in all.

Hold
====

``make hold-buffers``: 618 hold buffers, 50.97 um2; port 444 (read channel
139, pass-through 289, scan 16), SRAM input 0, scan links across leaves
111, within a leaf 0, other data paths 63.

``make hold-correlation`` (``signoff_repair_a0``):

::

  worst loss of the endpoints estimated below 40 ps, where the repair's margin acts, 15.5 ps; margin = that loss + guard = 18.5 ps
  pass-through inputs (289 data pins of u_pass_north): mean loss -0.82 ps, worst 0.7 ps (u_pass_north.q[190]$_DFF_P_/D), least slack 15.37 ps; their margin = that loss + guard = 3.7 ps
  scan links within a leaf estimated below 40 ps (5699 of 6858): mean loss 0.61 ps, worst 7.2 ps (spare_54_8/SI), least slack 12.61 ps; their margin = that loss + guard = 10.2 ps

The scan links within a leaf ask 0.2 ps more than the 10 ps that the
repair gives them, so the 3 ps guard is 2.8 ps there. The link keeps
12.6 ps of hold slack at FF. It stays open, since only a new layout can
raise the margin.

``make a1-hold``: passes; A1 keeps at least 17.9 ps of hold at FF on the
paths that it changes.

Excerpts
========

``runs/excerpts/signoff_repair_a0.rst`` and ``signoff_repair_1ghz.rst``
(written by ``make run-record``) hold the worst paths of each run, and
``signoff_repair_a0.png`` the routed layout.

.. image:: excerpts/signoff_repair_a0.png

Not run or not checked
======================

- No release run (``signoff run --release``) was made of this state.
- The whole sign-off ran at 546c049; the two unit tests' fixes and the new
  release unit test ran on its build at d9e3eb0, and the sign-off command
  ran again at f090431 on A0 at 900 MHz only, not within a whole run.
- The bench's runs reach neither the release's pass over an undecoded
  segment nor its waiting-register path; only the unit test does, on the
  RTL alone.
- The C1 stall limit of 1,950 cycles rests on its derivation; no run sets
  up the worst alignment.
