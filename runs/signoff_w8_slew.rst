===================================
Slew repair on the scan_en tree
===================================

The layout of commit 983aa09 repaired slew and load with
``repair_design -case_ports`` once more after hold repair, and drove each
SRAM clock pin with a BUFx12f. It was built in ``build/turmeric_idr_signoff``
and judged by a whole ``signoff run ... -D build=turmeric_idr_signoff
--record``.

``SIGNOFF FAIL`` again, on drc and electrical, and the slew misses grew::

  FAIL  electrical   11 of 13 items passed, 280 s
          fail slew/func/SS: 27 pins over; worst rebuffer70/A 0.3676 ns (at most 0.32), rebuffer68/A 0.3674 ns (at most 0.32)
  FAIL  drc          3 of 4 items passed, 1183 s
          fail rule/M6.W.2: 147 of 'Max. vertical width of M6 : 640nm' at (173.51, 72.16) in turmeric_idr, ...

Tracing ``rebuffer70/A`` back gives a chain of seven inverters and buffers
from the ``scan_en`` port, where an INVx1 drives five loads, one of them an
INVx11. ``-case_ports`` buffers only the port's own net; every net further
down the tree stays constant under the case analysis, so neither repair
times it and the timing repair may size its cells down. Commit b0012d7
lifts the case analysis on ``scan_en`` while slew and load are repaired and
sets it again afterwards.

The SRAM clock buffers cured the SRAM clock pins' slew at the slow corner
(84 to 87 ps before, none over 60 ps at the typical corner after).

.. list-table::
   :header-rows: 1

   * - figure
     - 983aa09
   * - setup slack, func at SS (ns)
     - 0.0773
   * - hold slack at FF (ns)
     - 0.0110
   * - clock skew, port skew (ns)
     - 0.0273, 0.0142
   * - clock slew at TT (ps)
     - 38.4
   * - static IR drop
     - 1.70%
   * - placed cells, cell area
     - 42,678, 6,162.4 um2
   * - global routing overflow (layout's own)
     - 0

Paths, congestion and layout
============================

The five worst paths, the global-route summary and the layout picture that
a whole run's record carries (``make run-record``) are not given here. The
sign-off command empties its output folder at every run, and the layout
build was rebuilt for the next run, so neither is left. The record of
``signoff_pass`` has them.
