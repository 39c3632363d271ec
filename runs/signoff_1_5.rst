=======================================
Release 1.5: whole sign-off and release
=======================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
1502619 with an empty build folder (runs ``signoff_1_5_a0``,
``signoff_1_5_a1``, ``signoff_1_5_1ghz``, ``signoff_1_5_1ghz_a1``). It
built every stage to the GDS and the views of A0 and A1, ran the
project's own checks on both layouts, the sign-off command on the four
configurations one at a time, and the checks that read its output. The
layout is trial T4 of ``runs/release_1_5.rst``: every figure of the flow's
reports below equals T4's.

Verdicts
========

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - verdict
   * - ``turmeric_idr`` (A0, 900 MHz)
     - ``signoff_1_5_a0``
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, levels,
       faults, record
   * - ``turmeric_idr_a1``
     - ``signoff_1_5_a1``
     - SIGNOFF PASS, 30 passed; ``frozen`` passes with 128 nets excepted
       (placement, base layers, clock tree, pins, pin order, outline,
       ports and M1: 0 changes)
   * - ``turmeric_idr_1ghz``
     - ``signoff_1_5_1ghz``
     - SIGNOFF PASS, 29 passed
   * - ``turmeric_idr_1ghz_a1``
     - ``signoff_1_5_1ghz_a1``
     - SIGNOFF PASS, 30 passed

``record`` was not applicable in these runs, since ``--record`` wrote the
figures (``runs/signoff.csv``, commit 141fba3). The goals passed in all
four: ``cell_area_um2`` 6,038.5 um2 (at most 6,084) and ``power_mw``
27.632 mW (A1 27.637 mW, at most 33.0) at 900 MHz, 30.350 mW (A1
30.356 mW, at most 36.5) at 1 GHz. ``rebuilt`` found the committed views
of both revisions equal to the build's. ``gatesim`` passed every run from
three random starts and from all ones on both netlists of each
configuration; coverage was 98.3% of lines and 97.7% of branches on A0
(A1 99.1% and 98.2%), mutants 28 of 30 and 20 of 20 in all four.

Before the sign-off, ``make a1-frozen-check`` compared the committed
exception list with this build's ECO record and passed (128 nets), and
``make a1-frozen-check-bad`` saw it fail on a list without its first net.
Every project check passed but one: ``make a1-checks`` failed on
``a1-clock-report``, A1's guard on the soft values, as in trial T4:

::

  read channel rc_soft                     24.5    217.6    203.5     30  rc_soft[29] -> u_ibuf.port_soft[28]$_DFF_P_/D
  FAIL read channel rc_soft: setup slack 24.5 ps in A1 is under the guard of 30 ps
    note: the ECO took 203.5 ps here, more than the 179.0 ps that A0's reserve counts

The same path is the worst of ``turmeric_idr_1ghz_a1``: setup at SS
+34.0 ps at sign-off, under the setup target of +50 ps at 1 GHz
(``runs/release_1_5.rst``, "A1's guard on the soft values"). The other
groups of A1's report keep their guard: bit 8 of the read data 107.5 ps,
the other read-data bits 45.9 ps, the status register 206.4 ps.

Before and after
================

.. list-table::
   :header-rows: 1

   * - item
     - release 1.4 (``signoff_1_4_*``)
     - release 1.5 (``signoff_1_5_*``)
     - target
   * - ``power_mw``, 900 MHz / 1 GHz
     - 54.923 / 60.772 mW
     - 27.632 / 30.350 mW (A1 27.637 / 30.356)
     - at most 33.0 / 36.5
   * - SRAM clock pins, 900 MHz
     - 29.029 mW (run ``power_1_4``)
     - 1.771 mW
     - 
   * - setup at SS, 1 GHz / 900 MHz
     - +61.4 / +170.0 ps (A1 +61.2 / +140.6)
     - +74.3 / +176.0 ps (A1 +34.0 / +95.0)
     - at least +50 at 1 GHz: A1 misses
   * - SRAM gates' enables, setup at SS at 1 GHz
     - 
     - +192.7 ps at least
     - at least +50
   * - hold at FF, both modes
     - +12.4 ps (A1 +11.7)
     - +12.75 ps (A1 +12.75)
     - at least 0
   * - hold buffers (pass-through, SRAM inputs)
     - 691 (289, 0)
     - 644 (289, 0)
     - at most 700 (300, 0)
   * - balanced-tree skew at SS; early branch from the mean at SS
     - 23.9 ps; 37.4 ps
     - 26.3 ps; 36.9 ps
     - at most 30; at most 40
   * - port skew (command), SS
     - 35.5 ps
     - 36.4 ps (A1 36.5)
     - at most 40 at 1 GHz
   * - ``clock_skew_ns`` (command, with the branch)
     - 47.7 ps
     - 54.5 ps
     - 
   * - ``cell_area_um2``
     - 6,024.00
     - 6,038.48
     - at most 6,084
   * - SLVT
     - 1.12%, clock class
     - 1.20%, clock class (477, the twelve SRAM gates among them)
     - at most 32%, by class
   * - IR drop, 900 MHz / 1 GHz
     - 1.75 / 1.94%
     - 0.86 / 0.95%
     - at most 2.5%
   * - spares
     - 912, 2.27%, 17.98 um
     - 912, 2.29%, 17.93 um
     - at least 2.0%, within 25 um
   * - LEF and pin order
     - equal to release 1.2's
     - equal to release 1.2's (``make lef-compare``, both revisions)
     - equal
   * - A1's guard on the soft values
     - +71.8 ps
     - +24.5 ps
     - at least 30: misses

Power by group and by SRAM
==========================

``make power-groups`` at 900 MHz (``signoff_1_5_a0``):

::

  group                    cells        mW   share
  clock network              535     3.020   10.9%
  registers                 7238     5.727   20.7%
  combinational logic      31475     3.393   12.3%
  hold buffers               644     0.102    0.4%
  SRAMs                       12    15.389   55.7%
  total                   142059    27.632  100.0%

  instance                             cell               edges/cycle  access clock pin other pins  leakage   added   total
  u_ibuf.g_track[0].u_sram.u_macro     fakeram7_256x32         0.0197  0.0197     0.048      0.001    0.129   0.500   0.678
  u_ibuf.g_track[1].u_sram.u_macro     fakeram7_256x32         0.0197  0.0197     0.048      0.001    0.129   0.500   0.678
  u_ibuf.g_track[2].u_sram.u_macro     fakeram7_256x32         0.0192  0.0192     0.046      0.001    0.129   0.500   0.676
  u_ibuf.g_track[3].u_sram.u_macro     fakeram7_256x32         0.0187  0.0187     0.045      0.001    0.129   0.500   0.675
  u_ibuf.g_track[4].u_sram.u_macro     fakeram7_256x32         0.0196  0.0196     0.047      0.001    0.129   0.500   0.677
  u_ibuf.g_track[5].u_sram.u_macro     fakeram7_256x32         0.0194  0.0194     0.047      0.001    0.129   0.500   0.677
  u_ibuf.g_track[6].u_sram.u_macro     fakeram7_256x32         0.0189  0.0189     0.046      0.001    0.129   0.500   0.675
  u_ibuf.g_track[7].u_sram.u_macro     fakeram7_256x32         0.0183  0.0183     0.044      0.001    0.129   0.500   0.674
  u_surv.g_bank[0].u_sram.u_macro      fakeram7_256x256        0.1543  0.1543     0.373      0.013    0.129   2.000   2.515
  u_surv.g_bank[1].u_sram.u_macro      fakeram7_256x256        0.1350  0.1350     0.327      0.019    0.129   2.000   2.475
  u_surv.g_bank[2].u_sram.u_macro      fakeram7_256x256        0.1543  0.1543     0.373      0.013    0.129   2.000   2.515
  u_surv.g_bank[3].u_sram.u_macro      fakeram7_256x256        0.1350  0.1350     0.327      0.019    0.129   2.000   2.475
  SRAMs                                12                                         1.771      0.071    1.547  12.000  15.389

At 1 GHz (``make power-groups-1ghz``, ``signoff_1_5_1ghz``): clock network
3.346, registers 6.333, combinational logic 3.688, hold buffers 0.113,
SRAMs 16.871 mW (clock pins 1.887, other pins 0.077, leakage 1.547, added
13.360), 30.350 mW in all; the survivor SRAMs' edges per cycle are 0.1479
and 0.1294 there: the workload's data rate is set in time, so a faster
clock spreads the same accesses over more cycles.

The SRAM figures are estimates: they rest on the macro views' stated
energies (1.345 pJ on each transition of the clock pin) and on the power
that the configuration adds to each macro. Each SRAM's clock pin switches
on exactly its access rate (the share of time with ``ce_in`` high). The
access rates are averages over the whole workload run of 59.0 us; the
plan's rates at sustained load are about 3% for an input SRAM and 23.7% and
20.7% for survivor SRAMs 0 and 2 and 1 and 3, whose ratio, 1.145, the run
gives as 1.143 (design review R42).

Clock report
============

``make clock-report`` on the final A0 database at 1 GHz:

::

  Column taps of the clk trunk, mean arrival below each tap (ps)
  tap                      registers     slow  typical     fast
  clock_tap_acs                  510    264.3    203.2    172.1
  clock_tap_bmu                 1723    262.7    202.1    170.6
  clock_tap_corridor            1043    262.0    203.8    173.1
  clock_tap_east                 158    260.1    203.0    173.5
  clock_tap_input               1532    262.8    206.6    177.5
  clock_tap_pass                 289    227.1    178.0    152.1
  clock_tap_survivor            1832    267.6    205.7    173.6

  Balanced tree (registers below the column taps) and the early branch (ps)
  corner   registers      min     mean      max     skew       taps  branch lead   branch off
  slow          6798    255.5    264.0    281.8     26.3        7.5         36.9         36.9
  typical       6798    194.7    204.4    217.1     22.3        4.5         26.4         26.7
  fast          6798    163.0    173.5    184.0     20.9        6.9         21.4         21.9

  SRAM clock pins ahead of the mean register arrival at SS: input SRAMs 85.6 to 90.9 ps,
  survivor SRAMs 99.3 to 111.0 ps; at FF 49.3 to 54.9 and 62.3 to 74.8 ps

  Setup slack at the slow corner on the enables of the SRAMs' clock gates (ps), at least 50:
  input SRAMs 308.0 to 378.3, survivor SRAMs 192.7 to 260.1

The ACS tap's mean lies 1.6 ps after the BMU tap's at SS (aim 3.9 ps).
``make tap-corrections-check`` shows this build's corrections within
2.4 ps of the table of trial T2 that it used.

Hold
====

``make hold-buffers``: 644 hold buffers, 50.8 um2; port 454 (read channel
147, C1 decoder 0, pass-through 289, register ring 0, scan 18), SRAM input
0, scan links across leaves 107, within a leaf 0, other data paths 83.

``make hold-correlation`` (``signoff_1_5_a0``): below 40 ps the common
class lost at most 14.1 ps, asking 17.1 ps against the 22.2 ps set; the
scan links within a leaf 7.0 ps over 5,824 links, asking 10.0 ps against
10 ps; the pass-through inputs 4.6 ps, asking 7.6 ps against 10 ps.

``make a1-hold``: passes; A1 keeps at least 21.6 ps of hold at FF on the
paths that it changes, and ``u_ring.u_registers.own_read_data[8]`` lost
10.6 ps there, more than the reserve of 5 ps, with 21.5 ps left.

Excerpts
========

``runs/excerpts/signoff_1_5_a0.rst`` and ``signoff_1_5_1ghz.rst`` (written
by ``make run-record``) hold the worst paths of each run, and
``signoff_1_5_a0.png`` the routed layout.

.. image:: excerpts/signoff_1_5_a0.png

Release runs
============

``signoff run --release`` on the same build, each with its own ``--out``,
at commit 141fba3, which differs from 1502619 only in ``README.md``,
``doc/plan.rst`` and ``runs/`` (the figures that ``--record`` wrote):

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - verdict
   * - ``turmeric_idr``
     - ``release_1_5_a0``
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, levels,
       faults
   * - ``turmeric_idr_1ghz``
     - ``release_1_5_1ghz``
     - SIGNOFF PASS, 30 passed
   * - ``turmeric_idr_a1``
     - ``release_1_5_a1``
     - SIGNOFF PASS, 31 passed; not applicable: antenna, levels, faults;
       ``frozen`` 9 of 9 items with 128 nets excepted, ``gatesim`` 24 of 24
       items (the 12 runs on the synthesized patched RTL and on the netlist
       from the ECO's final DEF, each from three random starts and from all
       ones)
   * - ``turmeric_idr_1ghz_a1``
     - ``release_1_5_1ghz_a1``
     - SIGNOFF PASS, 31 passed

In all four, ``record`` found every figure within its bound of
``runs/signoff.csv``, ``rebuilt`` the committed views equal to the build's,
``goals`` passed, and ``signoff/pending`` was empty.
