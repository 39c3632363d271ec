==============================================
4:3 outline, second trial: wider input channel
==============================================

The outline of ``outline_t1`` (232.74 x 174.42 um, SRAMs abutted), with the
two fixes that its record gives: the BMU and ACS regions at the fill they
had in the 1.218 outline, and the rest of the width in the input-buffer
channel. The channel grew from 20 to 27.6 um, and the regions came out
28.1 um (BMU) and 34.4 um (ACS) wide, for 24.2% of each in scan-inserted
cells, as before. An edge-row spare site that falls on an SRAM column is
dropped. ``make grt BUILD=build/fp_t2``, files of b78018a with these
settings.

Placement and global route
==========================

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_pass`` layout
     - ``outline_t2``
   * - placed setup slack, SS (ps)
     - +52.7
     - +62.4
   * - setup / hold after the clock tree, SS / FF (ps)
     - +65.2 / +12.6
     - +36.5 / +12.8
   * - global route after repair: setup SS, hold FF (ps)
     - +61.3 / +15.0
     - +30.0 / +14.9
   * - tracks over the adjusted capacity, first route / after repair
     - 2 / 2
     - 1 / 0
   * - tightest gcell
     - 119%
     - 120%, east input column's pin edge (38.8, 61.6)
   * - spare groups, share of instances
     - 108, 2.60%
     - 99, 2.39%

The ACS loop set the slack at global route in both layouts. Its registers
now spread over 30 to 32 um of x and 70 to 74 um of y, the same as in the
1.218 outline (30 by 71 um), and the BMU over 26 by 74 um (25 by 75 um
before).

Placement seeds
===============

One placement tells little here: the ACS loop's slack moves by tens of
picoseconds from one placement to the next. Both outlines were therefore
placed and globally routed with five seeds of the global placer (its
``-random_seed`` changed by hand for these runs only; the flow keeps
seed 1). Rows ``outline_ref_s2`` to ``outline_ref_s5`` and ``outline_t2_s2``
to ``outline_t2_s5`` in ``runs.csv``.

.. list-table::
   :header-rows: 1

   * - setup slack, SS (ps)
     - seed 1
     - seed 2
     - seed 3
     - seed 4
     - seed 5
     - mean
   * - 1.218 outline, placed
     - +52.7
     - +61.2
     - +54.6
     - +29.6
     - +35.2
     - +46.7
   * - ``outline_t2``, placed
     - +62.4
     - -19.0
     - +30.5
     - +61.5
     - +69.1
     - +40.9
   * - 1.218 outline, global route
     - +61.3
     - +40.3
     - +65.4
     - +25.3
     - +37.9
     - +46.0
   * - ``outline_t2``, global route
     - +30.0
     - +36.1
     - +32.7
     - +73.2
     - +52.2
     - +44.8

The two outlines are equal within the seeds' spread at global route, and
every run held hold at the fast corner at +14.6 to +15.1 ps after repair.
The one negative placed figure (seed 2, -19.0 ps) is ``u_acs.end_x``, whose
end-drift select fans out over the whole ACS array (158 um of wire); repair
at the clock tree took it to +50.7 ps.

What failed
===========

``make floorplan-check`` failed on this layout::

  check_floorplan: utilization at the start 0.521 (34919 instances, 19419.2 um2 over 37246.8 um2), band 0.48 to 0.52
  check_floorplan: FAIL outline: core width 218.970 um, not the 228.420 um of the settings

A DEF carries no core, and a reader takes the outline of its rows. The SRAM
columns run the whole height of the core now, so no row stands beside the
west input column, and the rows start at x = 11.61 um. ``outline_t3`` tried
to keep a row under the stacks.
