========================================
Whole sign-off of A0 and A1 at 1ed205f
========================================

This run brings together the 4:3 outline (``outline_t6``), the clock trunk
with its hold and setup margins (``clock_trunk_final``) and the A1 ECO
(``a1_eco``, ``a1_equivalence``). ``make signoff SIGNOFF_FLAGS=--record``
ran from a clean checkout of commit 1ed205f with an empty build folder. It
built A0 from synthesis to GDS and the hand-off views, ran the A1 ECO on
A0's final database, ran the project's own checks on both layouts, and then
the sign-off command on each configuration, one at a time. It took 70
minutes.

Results
=======

Every own check passed: the floorplan and placement checks, equivalence of
A0's placed and final netlists, scan flush, the four-state run after reset
(RTL and netlist), the layout targets and the clock report, each with its
bad input, and for A1 the spare count, the layer comparison, the
equivalence of the final netlist with the patched RTL, the unit test of the
``STATUS`` register and the same checks on the A1 layout. The pin order
files of A0 and A1 are equal.

::

  SIGNOFF PASS turmeric_idr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  OPEN  frozen       7 of 8 items passed, 401 s
          fail layer/M1: 121 changes: _01947_ (VIA12 new at 48.789 50.607), _03318_ (VIA12 new at 72.225 72.477), ...
  SIGNOFF OPEN turmeric_idr_a1 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_pass (be08b95, 1.218)
     - signoff_final_a0
     - signoff_final_a1
   * - die (um), aspect
     - 222.318 x 182.520, 1.218
     - 232.740 x 174.420, 1.334
     - the same
   * - setup slack, func at SS (ps)
     - +95.6
     - +77.5
     - +77.5
   * - hold slack at FF (ps)
     - +12.8
     - +20.9
     - +20.9
   * - clock skew, port skew (ps)
     - 31.6, 14.8
     - 25.2, 8.4
     - 25.3, 8.3
   * - clock slew at TT (ps)
     - 39.9
     - 35.5
     - 35.5
   * - static IR drop (goal 2.5%)
     - 1.90%
     - 1.75%
     - 1.75%
   * - power (mW)
     - 55.0
     - 55.5
     - 55.5
   * - placed cells without fill
     - 43,166
     - 47,946
     - 47,946
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - cells added, removed, resized, moved; nets rerouted
     -
     -
     - 0, 0, 0, 0; 222

The hold buffers of the 30 ps hold margin account for most of the 4,780
more placed cells. A1's frozen table passes for placement, base layers,
clock tree, pins, pin order, outline and ports. Its ``layer/M1`` item stays
open in ``signoff/pending`` as a fault of the command: it counts the VIA12
cuts of rewired spare pins as M1 changes, and no spare-based change can
pass it. ``make a1-layers`` stands in and found every layer at M1 and below
equal in both GDS files. Of the 222 rerouted nets, 131 are the ones that
the ECO touched and the rest are neighbours that the router moved; no clock
net is among them.

The sections below come from the A0 run's output folder and its layout,
written by ``scripts/run_record.py``, and then the same for A1. A1's global
route is A0's with an incremental route of the changed nets, so its
congestion summary is A0's.

.. include:: excerpts/signoff_final_a0.rst

.. include:: excerpts/signoff_final_a1.rst

Not run
=======

Neither run judged the SRAMs' insides (black boxes with only typical
timing, so their paths are estimates), and the DRC deck ran on 87 of the
die's 432 windows, as the command chooses.
