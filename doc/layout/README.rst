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

The present pictures come from the layout of run ``signoff_pass`` in
``runs/``, built at commit be08b95 from the W = 8 netlist of the frozen RTL
(34,919 instances): a die of 222.318 x 182.520 um and a core of 217.998 x
178.200 um at 50.0% utilization before placement. ``routed.png`` shows the
pass-through wires down the corridor, the nets that cross the west survivor
column, and the densest routing in the survivor channel.
