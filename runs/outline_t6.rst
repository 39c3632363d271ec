==================================================
4:3 outline, sixth trial: two free tracks, adopted
==================================================

``outline_t5`` with the SRAM pitch two M4 tracks longer than the SRAM:
42.096 um (877 tracks) in the input column and 84.096 um (1,752 tracks) in
the survivor column. The stacks are 168.288 and 168.096 um tall, 1.008 um
above the core's south edge and 0.804 um below its north edge. The die is
232.74 x 174.42 um (aspect 1.334, 40,594.5 um2) with a 228.42 x 170.10 um
core, 50.0% at the start. ``make grt``, the floorplan and placement checks,
``make gds BUILD=build/fp_t6``, then ``signoff run signoff/turmeric_idr.toml
-D build=fp_t6 --only timing``, and the layout checks and drc in runs of
their own. The layout files are those of commit b2a09c3, which adopted this
outline, on the netlist of ``signoff_pass``.

Layout
======

Detailed routing closed::

  [INFO DRT-0199]   Number of violations = 0.
  check_floorplan: die 232.740 x 174.420 um (40594.5 um2), aspect 1.334, core 228.420 x 170.100 um
  check_floorplan: 990 spare cells in 99 groups, 2.58% of 38366 instances
  check_floorplan: farthest instance from a spare group: _59741_ at 18.09 um
  place_checks: 0 failures

The three bad inputs of ``make floorplan-check-bad`` each failed on their
own fault, the new one with ``FAIL outline: aspect 1.218 outside 1.293 to
1.373``. The placement check in CI was also seen to fail once, on a copy of
the placed DEF with an input SRAM moved to x = 0 (``FAIL macros: ... lies
outside the core``).

Sign-off of timing
==================

All eight timing checks passed (``SIGNOFF PARTIAL``, the rest not run)::

  PASS  slack        36 of 36 items passed, 332 s
  PASS  clocks       16 of 16 items passed, 926 s
  figures: period_ns=1.111 setup_slack_ns=0.056937 hold_slack_ns=0.010342 timed_endpoints=32210

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_pass``
     - ``outline_t6``
   * - die (um), aspect, area (um2)
     - 222.318 x 182.520, 1.218, 40,577.5
     - 232.740 x 174.420, 1.334, 40,594.5
   * - placed setup slack, SS (ps)
     - +52.7
     - +7.6 (``u_acs.end_x``)
   * - setup / hold after the clock tree, SS / FF (ps)
     - +65.2 / +12.6
     - +37.5 / +14.3
   * - hold buffers at the clock tree
     - 2,732
     - 2,573
   * - global route after repair: setup SS, hold FF (ps)
     - +61.3 / +15.0
     - +34.2 / +15.0
   * - tracks over the adjusted capacity after repair
     - 2
     - 1
   * - tightest gcell
     - 119%
     - 121%, over the east input column (43.3, 77.5)
   * - router violations
     - 0
     - 0
   * - sign-off setup, func at SS (ps)
     - +95.6
     - +56.9
   * - sign-off hold, func at FF (ps)
     - +12.8
     - +10.3
   * - clock skew, port skew (ps)
     - 31.6, 14.8
     - 25.1, 14.7
   * - read-channel inputs, worst setup at SS (ps, flow's extraction)
     - +301.0
     - +298.9
   * - placed cells, cell area (um2)
     - 43,166, 6,232.7
     - 42,801, 6,202.6

The setup figure is one draw of the placer. Over five seeds at global route
the two outlines spread from +25 to +73 ps and have the same mean
(``outline_t2``), and the 39 ps between the two sign-off figures lies within
that spread. The ACS loop and the end-drift select (``u_acs.end_x``) set it
in both. The read-channel inputs keep the 60 ps that change A needs by a
wide margin.

Layout sign-off and what was not run
====================================

Two more partial runs judged the layout. Placement, macros, grid and routing
passed, and so did drc::

  PASS  routing      6 of 6 items passed, 983 s
  PASS  drc          3 of 3 items passed, 1195 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram7_256x32
          note: the deck ran on 87 of the die's 432 windows; --seed draws others
  figures: die_area_um2=40595 core_area_um2=37247 cell_area_um2=6202.6 wire_length_um=4.1777e+05

The die-area goal passed (40,594.5 um2 against 40,450 to 40,700). The goals
check as a whole ended in ERROR only because the throughput goal needs the
bench, which that run left out. The sign-off command reads the core from
the DEF's rows (218.97 x 170.10 um), so its utilization figure is 54.7%,
against 52.5% in ``signoff_pass``, with no change in the cells. The deck sees
the SRAMs as their LEF pins only, so the 0.096 um between stacked SRAMs was
judged by the router's rule check, not in their layout.

Not run on this layout: the function, logic, power, IR drop, LVS and record
checks, which the next whole sign-off run covers. The power grid's bump
sites of this outline are the same as those in ``signoff/turmeric_idr.toml``.
