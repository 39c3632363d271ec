=========================================
Whole sign-off at W = 8, in its own build
=========================================

A whole sign-off run started at commit a8dacb1 on the layout in
``build/turmeric_idr`` was stopped after 12 minutes: another build in that
shared folder had remade the netlist and every layout stage from 18:15 on,
and left no GDS, so drc and lvs found no file and equiv compared the new
synthesized netlist with a layout of other RTL (144 registers unmatched).
Nothing of that run is kept.

Since commit f06404e the sign-off configuration takes its files from the
build folder that make names, and the run below was built with
``make BUILD=build/turmeric_idr_signoff gds views`` at f06404e (RTL
unchanged since 41f0afa; 34,907 cells synthesized) and judged with
``signoff run signoff/turmeric_idr.toml -D build=turmeric_idr_signoff
--record``, which also wrote ``runs/signoff.csv``.

Result
======

``SIGNOFF FAIL``, 26 checks passed, drc and electrical failed::

  FAIL  electrical   11 of 13 items passed, 303 s
          fail slew/func/SS: 10 pins over; worst rebuffer271/A 0.3385 ns (at most 0.32), rebuffer270/A 0.3382 ns (at most 0.32)
  FAIL  drc          3 of 4 items passed, 1396 s
          fail rule/M6.W.2: 140 of 'Max. vertical width of M6 : 640nm' at (173.51, 48.16) in turmeric_idr, ...; stock blocks have none

The slew misses sit on nets that the layout's own timing never repaired.
``rebuffer271/A`` is one of six INVx11 loads of an INVx2 (43 fF) in the
buffer tree of ``scan_en``, which is constant under case analysis in both
modes, so the timing repairs do not time it and only ``repair_design
-case_ports`` looks at its slew. A hold buffer (BUFx2) that came after the
last slew repair drove four SRAM data inputs, 40.5 fF, to 326 ps. Commit
983aa09 repairs slew and load with the constant nets after the hold repair
as well.

The M6.W.2 markers are the same as in ``route_w8``: M6 landings 1.93 um tall
of the via stacks from the SRAM straps to the M8 mesh, made by
``flow/pdn.tcl``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func at SS (ns)
     - 0.0758
   * - hold slack, func and scan_shift at FF (ns)
     - 0.0097
   * - clock skew, port skew (ns)
     - 0.0254, 0.0143
   * - clock slew at TT (ps)
     - 37.2
   * - static IR drop (limit 3%)
     - 1.68%, 11.7 mV
   * - power (estimate)
     - 54.7 mW, 42.8 mW of it in the SRAMs
   * - placed cells, cell area, utilization
     - 43,315, 6,227.9 um2, 52.5%
   * - router violations, wire length
     - 0, 401,866 um
   * - layout's own: global routing overflow
     - 0 after the first route, 2 tracks over the adjusted capacity after
       repair (free tracks left)
   * - layout's own: SLVT share
     - 0.6%

The flow's final report shows none of the slew misses, because its timer
leaves the constant nets untimed and the hold buffer's net read lower on its
own extraction. Its slacks agreed with sign-off within 11 ps (setup
+64.7 ps, hold +12.3 ps).

Paths, congestion and layout
============================

The five worst paths, the global-route summary and the layout picture that
a whole run's record carries (``make run-record``) are not given here. The
sign-off command empties its output folder at every run, and the layout
build was rebuilt for the next run, so neither is left. The record of
``signoff_pass`` has them.
