================================================
4:3 outline, third trial: a row under the stacks
================================================

``outline_t2`` left no row beside the west input column, so a DEF reader
saw a core 218.97 um wide. This trial raised the stacks to 1.392 um above
the core's south edge, where one row (2.16 to 2.43 um) should clear the
1.08 um halo, and made the core 633 rows (170.91 um) high and 227.34 um
wide at the same area; the input channel went to 26.5 um to keep the
regions' fill. ``make grt BUILD=build/fp_t3``, files of b78018a with these
settings.

What came out
=============

The layout tool still cut every row over the columns' whole height::

  [INFO ODB-0303] The initial 633 rows (2664930 sites) were cut with 12 shapes for a total of 2532 rows (1600224 sites).

Floorplans taken only through the tap stage (``build/fp_x1`` with the
bottom SRAMs 1.632 um, then 2.112 um above the core edge, and
``build/fp_x2`` with 2.16 um) showed why. Every row was still cut at 1.632
and 2.112 um; at 2.16 um, where the SRAM origin lies on the 0.27 um row
grid, the four rows below the halo stayed whole. The results fit cut shapes
rounded outward to 1.08 um steps from the core's corner. A row below a stack
then needs the SRAM origin 2.16 um up, and a stack 2.16 um from each edge
gives back most of the height that the reshape gained.

.. list-table::
   :header-rows: 1

   * - SRAM origin above the core edge (um)
     - on the row grid
     - rows below the stack
   * - 1.008, 1.392, 1.632, 2.112
     - no
     - none
   * - 2.160
     - yes
     - 4

Timing and routing were as in ``outline_t2``: placed setup +48.5 ps,
global route +38.5 ps at SS and +15.0 ps hold at FF after repair, 5 tracks
over the adjusted capacity on the first route and none after repair,
tightest gcell 119%. A second seed gave +47.7 and +41.1 ps.

Decision
========

The stacks stay 1.008 um from the south edge (``outline_t2``'s outline), and
no row stands above, below or beside an SRAM column. The floorplan check and
the placement check in CI take the core as the die less its margin
(2.16 um), and the floorplan check also fails a row outside that core. The
odb database keeps the core of the floorplan, so the stages see the full
core. The sign-off command reads the DEF, and gives the core as the rows'
outline (218.97 x 170.10 um) and its utilization over that area.
