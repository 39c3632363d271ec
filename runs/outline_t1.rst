===========================================
4:3 outline, first trial: wider BMU and ACS
===========================================

The signed-off layout (``signoff_pass``, commit be08b95) has a die of
222.318 x 182.520 um, an aspect of 1.218. Its core is 178.2 um high only
because the SRAM origins sat on a 2.16 um grid, which left 1.2 um between
the SRAMs of the input column and made that column 171.6 um tall. This trial
kept the 50% starting utilization of the frozen netlist and the die area, and
made the outline 4:3.

What was tried
==============

The files of commit b78018a, with the floorplan taking its outline from the
settings instead of from the netlist. The SRAMs of each column abutted at
42.0 um and 84.0 um (875 and 1,750 M4 tracks, so their pins stay on
tracks), which makes both stacks 168.0 um tall. The stacks started 1.008 um
above the core's south edge, and the core was 630 rows (170.1 um) high and
228.42 um wide. Every other width stayed as it was, so the 10.4 um of added
width went to the BMU and ACS regions (31.6 and 38.5 um wide, against 26.9
and 32.8 um). ``make grt BUILD=build/fp_t1`` ran on the netlist of
``signoff_pass``.

What came out
=============

Global routing was as clean as before, but the placed setup slack fell from
+52.7 to +9.8 ps::

  worst slack max 9.85
  u_ibuf.g_track[7].u_writer.write_pointer[7]$_SDFFE_PP0P_/D  1044.45 1034.61  9.85 (MET)
  [INFO GRT-9011] Tightest area (31.9, 96.9) (34.2, 99.2) um: 119% of what detailed routing can fill
  spares: 121 groups, 1089 cells (2.92% of 37306 instances), recipe scaled by 0.69

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_pass`` layout
     - ``outline_t1``
   * - die (um), aspect
     - 222.318 x 182.520, 1.218
     - 232.740 x 174.420, 1.334
   * - placed setup slack, SS (ps)
     - +52.7
     - +9.8
   * - setup / hold after the clock tree, SS / FF (ps)
     - +65.2 / +12.6
     - +43.3 / +13.2
   * - hold buffers at the clock tree
     - 2,732
     - 3,268
   * - global route after repair: setup SS, hold FF (ps)
     - +61.3 / +15.0
     - +38.5 / +14.9
   * - tracks over the adjusted capacity after repair
     - 2 on 2 gcell edges
     - 10 on 7 gcell edges, all with free tracks
   * - tightest gcell
     - 119%, east input column's pin edge
     - 119%, same place
   * - spare groups, share of instances
     - 108, 2.60%
     - 121, 2.92%

Cause
=====

Three kinds of path lost slack at placement: the input buffer's write
pointers from the port register, the ACS metric registers fed by the BMU
step registers, and the realigner's slip counters. The BMU-to-ACS paths ran
25 to 29 um from register to register, against 12 to 19 um before, because
the ACS registers spread over the whole width of their wider region (x from
73 to 106 um, 33 um, against 30 um before). Placements with two other seeds
gave +1.8 and +5.2 ps placed and +28.9 and +30.3 ps at global route, so the
loss was not the seed's alone.

The spare share rose because the SRAM columns now reach the core's first and
last rows. The edge-row groups that fell on a column were split into one
group on each side of it, which added 13 groups.

Fix
===

The next trial (``outline_t2``) keeps the BMU and ACS regions at the fill
they had (24% of the region in scan-inserted cells) and gives the rest of
the added width to the input-buffer channel, where the tightest gcells are.
An edge-row spare site that falls on a column is dropped, since no row
stands there.

Not checked: detailed routing and sign-off, since the trial was judged at
global route.
