===============
Layout pictures
===============

The pictures in this folder are generated. ``make layout-pictures`` draws
them from the layout's DEF files with ``flow/picture.tcl``, in an open-tool
session because the layout tool draws none. After a layout change they are
drawn again and committed with that change.

.. list-table::
   :header-rows: 1

   * - file
     - drawn from
     - shows
   * - ``placed.png``
     - ``build/turmeric_idr/place/turmeric_idr.def``
     - SRAMs, cells, unit regions and pins after detailed placement
   * - ``placed_small.png``
     - the same DEF
     - the same at 1100 pixels, for the README (narrower pictures leave the
       cells out)
   * - ``power_grid.png``
     - ``build/turmeric_idr/pdn/turmeric_idr.def``
     - M5 straps over the SRAMs and the M8/M9 mesh
   * - ``routed.png``
     - ``build/turmeric_idr/final/turmeric_idr.def``
     - signal wires on M3 to M7 after detailed routing, drawn by
       ``make route-pictures``

The present pictures come from the A0 layout of run ``signoff_final_a0`` in
``runs/``, built at commit 1ed205f by ``make signoff`` from a clean checkout:
a die of 232.740 x 174.420 um and a core of 228.420 x 170.100 um at 50.0%
utilization before placement. ``routed.png`` shows the pass-through wires
down the corridor and the densest routing in the survivor channel. A1 changes
only wires, so its pictures would differ from these only in a few nets.
