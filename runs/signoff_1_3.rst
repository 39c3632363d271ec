=====================================================
The 1 GHz speed grade: closure and whole sign-off
=====================================================

Release 1.3 closes the block at 1.0 ns with one layout that serves both
grades (``doc/plan.rst``, "Speed grades"). The RTL, the bench, the outline,
the pins, the SRAM placement and the power grid are release 1.2's, and the
synthesized netlist too: synthesis reads the 900 MHz constraints, and its
netlist equals release 1.2's byte for byte.

Before: release 1.2 at 1 GHz
============================

Release 1.2's A0 (the layout of ``signoff_1_2``, rebuilt at 7fdfa60 with
the same final DEF) was timed with the 1 GHz configuration and the
constraints of commit 7f7e943, ``--only timing`` (run ``baseline_1ghz``).
The same layout under the restructured 900 MHz constraints gave release
1.2's figures exactly (run ``check_900``: +94.869 ps, hold +7.921 ps).

::

  FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.016131 ns (at least 0), u_bmu.step_insert[32]$_DFF_P_/QN to
        u_acs.g_state[6].u_slice.metric[8]$_DFF_P_/D; 33 of 15724 endpoints miss, by 0.3196 ns in all

Every one of the 33 endpoints is a path metric of the ACS, fed by a BMU
metric register. ``scripts/setup_classes.py`` sorts the endpoints by the
start and end of their worst path. The SRAM outputs start no endpoint's
worst path, so they were timed apart in an STA session of our own on the
final database and SPEF at SS (``-through`` the SRAM read pins).

.. list-table:: Setup at SS, 1 GHz, worst path by class (ps)
   :header-rows: 1

   * - class
     - release 1.2 (``baseline_1ghz``)
     - endpoints below 0, total
     - release 1.3 (``signoff_1_3_1ghz``)
   * - BMU normal metrics into the ACS
     - -14.9
     - 18, -205.7
     - +63.2
   * - BMU insertion metrics into the ACS
     - -16.1
     - 4, -37.7
     - +61.4
   * - deletion penalty into the ACS
     - -14.8
     - 11, -76.1
     - +67.2
   * - other BMU registers into the ACS
     - +25.4
     - 0
     - +65.9
   * - ACS recursion
     - +13.8
     - 0
     - +72.4
   * - ACS into the survivor memory
     - +627.7
     - 0
     - +619.6
   * - SRAM inputs
     - +154.8
     - 0
     - +207.9
   * - SRAM outputs (own STA session)
     - +476.2
     - 0
     - +496.1
   * - read channel inputs
     - +253.0
     - 0
     - +233.2
   * - C1 inputs, outputs
     - +115.4, +339.8
     - 0
     - +134.7, +337.3
   * - pass-through inputs, outputs
     - +143.1, +208.0
     - 0
     - +134.7, +220.7
   * - scan ports
     - +180.1
     - 0
     - +202.6
   * - all other register paths
     - +23.9
     - 0
     - +79.5
   * - all
     - -16.1
     - 33, -319.6
     - +61.4

Fixes and trials
================

Each idea was judged at placement and global route from the stage's own
setup estimate (``STAGE/setup_estimate.tsv``, sorted by
``scripts/setup_classes.py``), in build folders of their own.

Threshold (adopted, runs ``r13a`` and ``r13c``). The layout reads the 1 GHz
constraints, so timing-driven global placement and the repairs work at
1.0 ns, and no step may take SLVT. After the slew repair of placement,
``flow/vt_swap.tcl`` moves the cells of the three worst paths into every
endpoint under the 40 ps setup margin from RVT to LVT; one round took 51
cells and a second found none under the margin. The placement estimate
went from +24.9 ps after global placement to +40.8 ps, the tree's stage
gave +63.5 ps, global routing +50.7 ps, the final stage +51.2 ps, and
sign-off at 1 GHz +61.4 ps, 77.5 ps above release 1.2's layout at the same
grade. The ACS cells are 47.6% LVT at placement, 49.0% after the tree and
36.7% at sign-off (the repairs after global routing take some back to
RVT), against 22.8%, 25.2% and 25.2% in release 1.2.

Useful skew (tried, not adopted, run ``r13b``). ``acs_clock_skew`` = 20 ps
clocked the ACS column's tap 20 ps after the others. The tree's stage then
gave -47.1 ps, against +63.5 ps without it: the column is a band of x, and
it holds BMU normal metric registers as well, which launched 20 ps later
into ACS registers that stand in the BMU's column (``u_bmu.step_normal[63]``
at 300.5 ps of latency into ``u_acs.g_state[21]`` at 282.1 ps), and in
that run the launching flop drove 29.4 fF at 372.9 ps of slew. The setting
stays at zero.

BMU registers beside the slices (tried, not adopted, run ``trial3``). The
normal and insertion metric registers joined the ACS region, with their
input cones left to the placer. The normal metrics gained 39.0 ps at
placement (+40.8 to +79.8 ps) and 13.4 ps at global routing (+53.8 to
+67.2 ps); the worst path at global routing went from +50.7 to +57.6 ps
and at the final stage from +51.2 to +64.3 ps, with 1,379 hold buffers
against 1,481. The deletion penalty, which feeds every slice and stayed in
the BMU (R34), was +54.3 ps at global routing in the adopted layout and
+58.7 ps in the trial. But the A1 cut on that A0 kept only +37.9 ps on the soft values
against the 30 ps guard (the ECO took 221.5 ps of ``port_soft[28]``),
where the adopted layout's A1 keeps +81.7 ps, so the trial was not
adopted. The wall was closed without it.

SLVT went to no instance (``flow/slvt_instances.txt`` is empty), since no
path failed after the threshold swaps.

Whole sign-off at 6d816c1
=========================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
6d816c1 with an empty build folder (105 minutes). It built A0 from
synthesis to GDS and the views, cut A1 with the unchanged ECO stage, ran
every own check on both layouts, the four configurations one at a time,
and the checks that read the command's output.

::

  SIGNOFF FAIL turmeric_idr (not signed off): 28 passed; failed: rebuilt
  SIGNOFF FAIL turmeric_idr_a1 (not signed off): 29 passed; failed: rebuilt
  SIGNOFF FAIL turmeric_idr_1ghz (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, rebuilt
  SIGNOFF FAIL turmeric_idr_1ghz_a1 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, rebuilt

``rebuilt`` failed because the committed views were release 1.2's; they
were committed again from this build (c7c1fae). Every other check of the
900 MHz configurations passed, goals and ``frozen`` among them (126 nets
excepted).

The bench's ``test=stall`` fails at a period of 1.0 ns in every
simulation of the 1 GHz configurations (RTL, coverage, mutants and both
gate-level netlists), with the same message::

  [155408000] track 1 still expects tag 9 and 3 more
  [155408000] track 2 still expects tag 9 and 3 more
  BENCH FAIL stall: C1 output did not finish in 40000 cycles

The test stalls ``c1_ready`` for 20 and 30 us, counted in cycles from the
period, while the tracks send beats at periods counted in cycles. The same
compiled RTL bench passes the test at 1.111, 1.08, 1.05, 1.02, 1.01, 0.99,
0.98, 0.95 and 0.9 ns with seed 1, fails at 1.0 ns with seeds 1, 3, 9, 15,
19, 20, 22, 28 and 30 of 1 to 30, and at 1.111 ns with seeds 6 and 9.

A copy of the bench with a probe of the input buffer (scratch, not in the
repository) showed the cause on seed 1 at 1.0 ns. In the 30 us stall
(30,001 cycles) a slow track writes one beat every 108 cycles, about 278
beats, more than its 256-word buffer. Track 1 then lost tags 9 to 12: tag 9
to overrun with the queue full (cycle 85,847), tag 10 to overrun (92,580),
tag 11 because its mark found the track's two held segments not yet
released (101,226), and tag 12 because that blocked mark left the new
segment without data (109,957). Tag 12's closing mark was the track's third
and last after the stall, so the lost count of 4 rides on no descriptor:
"A lost count waits for the next mark of its track" (``doc/plan.rst``,
"Overrun and lost segments"). The bench sends three marks per track after
each stall and no more, so ``wait_output`` waits for tags 9 to 12 for ever,
with the queue empty, ``c1_valid`` low and the DUT idle (still so after
2,000,000 cycles). Every failing seed ends the same way, with the stuck
track's lost count equal to its missing segments. With one more mark per
track before traffic stops, the copy passes seeds 1 to 30 at both 1.0 and
1.111 ns. The RTL follows the specification here, the reference model
leaves losses to the bench, and the defect is the locked bench's
expectation. It stays in as a listed miss (``signoff/pending``), and
``doc/integration.rst`` now says that a loss reaches C1 only after the
track's next mark that finds room.

Own checks, every one passed:

- floorplan and placement checks, equivalence of A0's placed and final
  netlists with the RTL, scan flush, the four-state run after reset, the
  layout targets and the clock report, each with its bad input;
- for A1, the spare count (change A 27, change B 28), the layer and mask
  comparisons (12 of the 17 masks above M1 change: V1, M2 to M7 and the
  vias between them), the exception probe, the equivalence proof, the
  unit test of ``STATUS``, the same checks on A1, the reserve report's bad
  input, and the LEF comparison with release 1.2 and its bad input;
- after the command: hold buffers by class, power by group at 900 MHz and
  1 GHz, the hold correlation, A1's hold at FF on its changed paths and the
  threshold shares, each with its bad input where it has one.

Before and after
================

Release 1.2's figures are ``signoff_1_2_a0`` and, at 1 GHz,
``baseline_1ghz``; release 1.3's are this run's (``signoff_1_3_*``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2, A0 at 1 GHz
     - release 1.3, A0 at 1 GHz
     - release 1.3, A0 at 900 MHz
     - release 1.3, A1 at 1 GHz
   * - setup at SS, ``func``
     - -16.1 ps (33 endpoints, -319.6 ps)
     - +61.4 ps
     - +172.4 ps
     - +61.5 ps (900 MHz: +146.8 ps)
   * - hold at FF, ``func`` and ``scan_shift``
     - +7.9 ps
     - +12.6 ps
     - +12.6 ps
     - +13.2 ps
   * - hold at TT, SS
     - +13.0, +18.3 ps
     - +23.4, +36.2 ps
     - +23.4, +36.2 ps
     - +23.4, +36.2 ps
   * - clock skew, port skew, clock slew at TT
     - 29.6, 14.2, 41.2 ps
     - 40.6, 21.8, 42.8 ps
     - the same
     - 41.8, 21.9, 42.8 ps
   * - stated useful skew
     - none
     - ``acs_clock_skew`` 0 ps
     - the same
     - the same tree
   * - SRAM clock offset ahead of the registers
     - 43 to 63 ps at FF
     - 48.8 to 68.5 ps at FF, 89.7 to 111.1 ps at SS
     - the same
     - the same tree
   * - LVT and SLVT of all instances (``make vt-share``)
     - 9.1%, 1.6% (649 SLVT, 356 in the ACS)
     - 14.1%, 0%
     - the same
     - the same cells
   * - LVT of the ACS at placement, after the tree, at sign-off
     - 22.8%, 25.2%, 25.2% (SLVT 3.0%, 2.9%, 2.9%)
     - 47.6%, 49.0%, 36.7% (SLVT 0%)
     - the same
     - the same cells
   * - leakage at TT by class: RVT, LVT, SLVT, SRAMs
     - 0.0050, 0.0037, 0.0192, 1.5468 mW
     - 0.0049, 0.0076, 0, 1.5468 mW
     - the same
     - the same cells
   * - cell area
     - 6,070.97 um2
     - 6,133.12 um2
     - 6,133.12 um2
     - 6,133.12 um2
   * - power (command's workload, TT)
     - 55.296 mW at 900 MHz
     - 61.261 mW: clock network 3.122, registers 6.361, combinational 3.737, hold buffers 0.618, SRAMs 47.423
     - 55.361 mW: 2.817, 5.754, 3.438, 0.556, 42.796
     - 61.268 mW (900 MHz: 55.368 mW)
   * - hold buffers: port, SRAM input, across leaves, within a leaf, other
     - 1,413: 1,260, 0, 31, 6, 116
     - 1,481: 1,282, 0, 55, 0, 144 (133.9 um2)
     - the same
     - the same cells
   * - hold margin from this layout's correlation
     - 13 ps (9.7 ps loss + 3 ps guard)
     - worst loss 10.2 ps below 40 ps (margin and guard would be 13.2 ps
       against the 13 ps set), 3.8 ps below 20 ps
     - the same
     -
   * - spares
     - 912 = 2.22% of 41,125
     - 912 = 2.22% of 41,010, farthest instance 18.0 um, 101 spare flops on 58 ungated clock nets
     - the same
     - 55 used
   * - IR drop (goal 2.5%)
     - 1.75% at 900 MHz
     - 1.94%
     - 1.75%
     - 1.94%
   * - ``nets_rerouted``, masks changed
     -
     -
     -
     - 131, the ECO's own nets; 12 of 17

A1's cost at 1 GHz
==================

``make a1-clock-report`` timed A0 and then A1's own database at SS under
the 1 GHz constraints. The cost is the largest loss of one endpoint of the
group; A0's reserve is that cost plus the 30 ps guard, and A1 must keep the
guard.

.. list-table:: Setup at SS, 1 GHz (ps)
   :header-rows: 1

   * - group
     - A0
     - A1
     - ECO cost
     - A0 reserve
   * - read channel ``rc_soft``
     - 235.0
     - 81.7
     - 179.0
     - 209.0
   * - read channel ``rc_dropout``
     - no path
     - 73.9
     -
     -
   * - other read-channel inputs
     - 287.4 or more
     - 286.8 or more
     - 0.6 at most
     - about 30
   * - bit 8 of the read data (``EDGE``)
     - 275.4
     - 128.9
     - 146.5
     - 176.5
   * - other read data bits
     - 195.2
     - 150.6
     - 62.5
     - 92.5
   * - status register
     - 348.3
     - 286.0
     - 62.3
     - 92.3
   * - read data into the response
     - 649.0
     - 649.2
     - 0.2
     - 30.2

The ``EDGE`` flop's own input path, new in A1, is within A1's worst slack
(+61.5 ps at 1 GHz). A1's hold at FF (``make a1-hold``, reserve 5 ps): the
reserve set keeps +17.8 ps (177 endpoints, worst change -0.4 ps), the loads
of the rerouted nets +31.6 ps (54), the new paths into spare flops +40.4 ps
(2).

What was not run
================

The release runs of this layout are in ``release_1_3.rst``. No SRAM output
figure comes from the command, which reports only each endpoint's worst
path. The trials' A1 hold and the trials' sign-off were not run, only
their stage estimates and, for ``trial3``, its A1 clock report.

Excerpts of the 1 GHz run of A0
===============================

.. include:: excerpts/signoff_1_3_1ghz.rst
