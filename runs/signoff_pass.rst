==========================
Whole sign-off that passes
==========================

After ``signoff_w8_final`` two faults were left: DRC rule M6.W.2 at the SRAM
straps and the spare reach of the port buffers at the south edge.

Cause and fix
=============

The SRAM grid joined its M5 straps to the 2 um M8 mesh with a full via stack,
whose M6 landings came out 0.21 x 1.93 um. M6 allows 0.64 um across its
direction. Commit a3f94a4 limits that connection to two rows of cuts: the
pdn stage then left no M6 shape over 0.64 um (1,498 before). The same commit
adds a row of spare groups along the core's bottom and top edges, because the
diamond lattice leaves the edge rows, where the port buffers sit, up to 1.5
pitches from a group. Commit be08b95 connects the supplies of the scan output
gates at stitching, which CI's placement check had found open.

The layout was built with ``make gds views BUILD=build/turmeric_idr_final``
at be08b95, and ``make signoff BUILD=build/turmeric_idr_final`` ran the
project's checks (all passed) and a whole sign-off run. That run passed drc
and failed only on the stale pending row and on the recorded setup slack::

  FAIL  drc          3 of 4 items passed, 1105 s
          fail pending/rule/M6.W.2: nothing fails under the pending row turmeric_idr:drc:rule/M6.W.2: remove the row
  FAIL  record       18 of 19 items passed, 0 s
          fail setup_slack_ns: 0.095605, recorded as 0.05359 (within 0.0222)

With the row removed, ``signoff run signoff/turmeric_idr.toml -D
build=turmeric_idr_final --record`` on the same layout gave::

  PASS  drc          3 of 3 items passed, 978 s
  SIGNOFF PASS turmeric_idr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_w8_final (7a76b17)
     - signoff_pass (be08b95)
   * - setup slack, func at SS (ns)
     - 0.0536
     - 0.0956
   * - hold slack at FF (ns)
     - 0.0069
     - 0.0128
   * - clock skew, port skew (ns)
     - 0.0261, 0.0129
     - 0.0316, 0.0148
   * - clock slew at TT (ps)
     - 42.7
     - 39.9
   * - static IR drop
     - 1.69%
     - 1.90%
   * - DRC markers
     - 132 (M6.W.2)
     - 0
   * - farthest instance from a spare group (um)
     - 27.05
     - 18.09
   * - placed cells, cell area
     - 43,204, 6,209.9 um2
     - 43,166, 6,232.7 um2

Power and IR drop rest on the SRAMs' stated budgets, and every path that
touches an SRAM rests on its typical-only view, so those figures are
estimates. The flow's own final report read setup +75.1 ps at SS and hold
+13.4 ps at FF. The DRC deck ran on a sample of the die's windows, as it
always does on ASAP7.

The sections below come from that run's output folder
(``build/signoff/turmeric_idr``) and its layout build, written by ``make
run-record RUN=signoff_pass SIGNOFF_OUT=build/signoff/turmeric_idr
BUILD=build/turmeric_idr_final``. The worst hold paths of both modes are scan
chain links into SI pins, the same few links in func and scan_shift. Note
that the global-route figures come from the route before timing repair, and
the two gcell edges left over capacity after it routed clean in detail.

.. include:: excerpts/signoff_pass.rst
