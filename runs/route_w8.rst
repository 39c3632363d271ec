================================
Route and sign-off run at W = 8
================================

``make gds views`` at commit ed252fe (RTL of b552126, W = 8) took the
35,283-instance netlist of ``synthesis_drift8`` to the GDS, and then
``signoff run signoff/turmeric_idr.toml`` ran on it, whole, as the first
sign-off of the block.

Layout
======

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement (estimate)
     - setup slack +35.1 ps at the slow corner
   * - port buffers
     - 349 inputs and 391 outputs
   * - clock tree (estimate)
     - clk: latency 235 to 253 ps, skew 18.3 ps, worst register slew
       61.1 ps at the slow corner; root BUFx24 at (92.6, 83.2) um, in the
       ACS region west of the corridor; ring_clk: skew 2.9 ps
   * - repair after the tree
     - 2,797 hold buffers; setup +42.9 ps (slow), hold +32.4 / +13.6 ps
       (slow / fast)
   * - global routing
     - 5 gcell edges over the adjusted capacity by 5 tracks, 6 after repair,
       all with free tracks; tightest gcell (30.8, 136.8) um over the east
       input SRAM column at 111%
   * - fill
     - 89,751 decap and filler cells
   * - detailed routing
     - 0 violations
   * - final, extracted
     - setup +52.9 / +289.8 / +351.2 ps and hold +35.0 / +23.9 / +12.1 ps
       (slow / typical / fast); 43,556 cells and 12 SRAMs, SLVT 1.3%

Sign-off
========

The run ended in ``SIGNOFF FAIL``, 26 checks passed, with drc, exceptions
and record failing::

  FAIL  drc          3 of 4 items passed, 1557 s
          fail rule/M6.W.2: 130 of 'Max. vertical width of M6 : 640nm' at (174.05, 87.55) in turmeric_idr, ...; stock blocks have none
  FAIL  exceptions   1 of 3 items passed, 1604 s
          fail paths: 10 of 26 exceptions match no path in any mode: set_max_delay at constraints/crossings.sdc:31, ...
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for turmeric_idr: run once with --record, and commit it

Every M6.W.2 marker is an M6 shape 0.21 um wide and 1.93 um tall on one of
the M5 straps over the SRAMs. These are the M6 landings of the via stacks
that join the SRAM straps to the 2 um M8 mesh (``add_pdn_connect -grid sram
-layers {M5 M8}`` in ``flow/pdn.tcl``), and M6 allows 0.64 um across its
direction. The deck ran on 88 of the 437 windows, so more markers of the same
kind are to be expected.

The exceptions failed because the RTL and the constraints moved during the
run: commit 6756e04 added a ring-reset synchronizer into clk and its
crossing constraints at 17:55, after this layout was built, so the new
exceptions matched no path of the older netlist and the line numbers
shifted. The record check fails until a run is recorded.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
   * - setup slack, func at SS (ns)
     - 0.0657
   * - hold slack, func and scan_shift at FF (ns)
     - 0.0132
   * - clock skew, port skew (ns)
     - 0.0224, 0.0116
   * - clock slew at TT (ps)
     - 46.1
   * - static IR drop (limit 3%)
     - 1.69%, 11.8 mV
   * - power
     - 54.7 mW, 42.8 mW of it in the SRAMs at their stated budgets
   * - router violations, wire length
     - 0, 414,389 um
   * - utilization, cell area
     - 52.4%, 6,255.3 um2
   * - steps per 1,000 cycles (workload run)
     - 1,000

Power and IR drop rest on the SRAMs' stated budgets, and every path that
touches an SRAM rests on its typical-only view, so those figures are
estimates.
