===========================
Last whole sign-off, W = 8
===========================

Two more whole runs followed ``signoff_w8_slew``, each on a layout built in
``build/turmeric_idr_signoff`` with ``make BUILD=build/turmeric_idr_signoff
gds views`` and judged with ``signoff run signoff/turmeric_idr.toml -D
build=turmeric_idr_signoff --record``.

Scan outputs behind an AND (200d766)
====================================

Commit 200d766 put an AND gate with ``scan_en`` in front of every scan
output, in the scan stitching stage. The layout at that commit, with the
slew repair of b0012d7, passed electrical on slew but failed it on port
buffers::

  FAIL  electrical   12 of 13 items passed, 271 s
          fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 11 more

The scan outputs are constant in functional mode now, and the port
buffering passes over constant ports. Commit 7a76b17 lifts the case
analysis on ``scan_en`` while the port buffers go in. That run's other
figures were setup +57.1 ps and hold +3.6 ps (sign-off), drc failing as
before.

Last run (7a76b17)
==================

``SIGNOFF FAIL`` with 27 checks passed and drc alone failing::

  FAIL  drc          3 of 4 items passed, 1008 s
          fail rule/M6.W.2: 132 of 'Max. vertical width of M6 : 640nm' at (173.51, 87.55) in turmeric_idr, ...; stock blocks have none
          note: the deck ran on 88 of the die's 437 windows; --seed draws others
  SIGNOFF FAIL turmeric_idr (not signed off): 27 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

The M6.W.2 markers are the power grid's, as in ``route_w8``, and stand in
``signoff/pending``. The record check wrote ``runs/signoff.csv`` and
compared nothing.

.. list-table::
   :header-rows: 1

   * - figure
     - layout's own
     - sign-off
   * - setup slack, func at SS (ns)
     - 0.0429
     - 0.0536
   * - hold slack, func and scan_shift at FF (ns)
     - 0.0069
     - 0.0069
   * - hold slack at SS and TT (ns)
     - 0.0254, 0.0152
     - 0.0257, 0.0154
   * - clock latency, skew, port skew (ns)
     - tree 0.250 to 0.271 (estimate)
     - 0.237 mean, 0.0261, 0.0129
   * - clock slew at the register pins, TT (ps)
     -
     - 42.7
   * - static IR drop (limit 3%), power
     -
     - 1.69% (11.9 mV), 54.6 mW (estimates)
   * - global routing overflow
     - 2 tracks over the adjusted capacity, free tracks left
     -
   * - router violations, wire length
     - 0
     - 0, 407,285 um
   * - instances, cell area, utilization
     - 43,204 (12 SRAMs, no fill or taps), 6,209.9 um2
     - 43,192 placed cells, 52.4%
   * - SLVT share
     - 0.7%
     -

Not settled by this run
=======================

The worst hold path, ``u_bmu.step_normal[4]`` into the scan input of an ACS
metric register, keeps 6.9 ps at the fast corner, under the 15 ps that the
repair aims for on the global routes.

The flow's slew report lists the inputs of the four second-level clock
buffers at 76 to 78 ps at the typical corner. No limit holds these pins
(the sign-off limit is on the register clock pins, 42.7 ps), but the root
net still spans the die on one buffer.

Global routing keeps two tracks over its adjusted capacity at its tightest
gcell, in the survivor channel. Earlier layouts showed the same at the east
input SRAM column, where the descriptor queue's read multiplexer, which the
floorplan gives to the BMU region, pulls 544 queue bits across the column.

The pass over the DRC deck is drawn: 88 of 437 windows.

Paths, congestion and layout
============================

The five worst paths, the global-route summary and the layout picture that
a whole run's record carries (``make run-record``) are not given here. The
sign-off command empties its output folder at every run, and the layout
build was rebuilt for the next run, so neither is left. The record of
``signoff_pass`` has them.
