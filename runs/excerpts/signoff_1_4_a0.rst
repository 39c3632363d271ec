.. Written by scripts/run_record.py from build/signoff/turmeric_idr and build/turmeric_idr/grt; do not edit.

Worst paths
===========

The run turmeric_idr judged ``build/turmeric_idr/final/turmeric_idr.def``
(SHA-256 2215e5dad4b7) and gave PASS. Its timing reports list the five worst
paths of each path group, and the tables hold the five worst of all groups.

Sign-off notes on these paths: paths that touch fakeram7_256x256,
fakeram7_256x32 are estimates: the timing views are typical only.

Setup, func at SS
-----------------

From ``timing/func/SS/setup.rpt``, whose item setup/func/SS reads pass in the
report.

.. list-table::
   :header-rows: 1
   :widths: 30 30 8 32

   * - start
     - end
     - slack (ps)
     - what the path does
   * - ``c1_ready``
     - ``u_realign.beats_held[1]$_SDFF_PP0_/D``
     - 170.0
     - C1 port to the realigner register
   * - ``u_bmu.step_normal[27]$_DFF_P_``
     - ``u_acs.g_state[9].u_slice.metric[3]$_DFF_P_/D``
     - 172.4
     - BMU branch metric register to the path metric of ACS state 9
   * - ``u_bmu.step_normal[27]$_DFF_P_``
     - ``u_acs.g_state[9].u_slice.metric[8]$_DFF_P_/D``
     - 172.4
     - BMU branch metric register to the path metric of ACS state 9
   * - ``u_bmu.step_normal[27]$_DFF_P_``
     - ``u_acs.g_state[9].u_slice.metric[5]$_DFF_P_/D``
     - 173.0
     - BMU branch metric register to the path metric of ACS state 9
   * - ``u_bmu.step_insert[84]$_DFF_P_``
     - ``u_acs.g_state[13].u_slice.metric[8]$_DFF_P_/D``
     - 174.0
     - BMU branch metric register to the path metric of ACS state 13

Hold, func at FF
----------------

From ``timing/func/FF/hold.rpt``, whose item hold/func/FF reads pass in the
report.

.. list-table::
   :header-rows: 1
   :widths: 30 30 8 32

   * - start
     - end
     - slack (ps)
     - what the path does
   * - ``pt_in[155]``
     - ``u_pass_north.q[155]$_DFF_P_/D``
     - 12.4
     - pass-through port to the pass-through stage one
   * - ``pt_in[153]``
     - ``u_pass_north.q[153]$_DFF_P_/D``
     - 12.9
     - pass-through port to the pass-through stage one
   * - ``pt_in[45]``
     - ``u_pass_north.q[45]$_DFF_P_/D``
     - 13.2
     - pass-through port to the pass-through stage one
   * - ``pt_in[142]``
     - ``u_pass_north.q[142]$_DFF_P_/D``
     - 13.3
     - pass-through port to the pass-through stage one
   * - ``pt_in[106]``
     - ``u_pass_north.q[106]$_DFF_P_/D``
     - 13.3
     - pass-through port to the pass-through stage one

Hold, scan_shift at FF
----------------------

From ``timing/scan_shift/FF/hold.rpt``, whose item hold/scan_shift/FF reads
pass in the report.

.. list-table::
   :header-rows: 1
   :widths: 30 30 8 32

   * - start
     - end
     - slack (ps)
     - what the path does
   * - ``pt_in[155]``
     - ``u_pass_north.q[155]$_DFF_P_/D``
     - 12.4
     - pass-through port to the pass-through stage one
   * - ``pt_in[153]``
     - ``u_pass_north.q[153]$_DFF_P_/D``
     - 12.9
     - pass-through port to the pass-through stage one
   * - ``pt_in[45]``
     - ``u_pass_north.q[45]$_DFF_P_/D``
     - 13.2
     - pass-through port to the pass-through stage one
   * - ``pt_in[142]``
     - ``u_pass_north.q[142]$_DFF_P_/D``
     - 13.3
     - pass-through port to the pass-through stage one
   * - ``pt_in[106]``
     - ``u_pass_north.q[106]$_DFF_P_/D``
     - 13.3
     - pass-through port to the pass-through stage one

Global-route congestion
=======================

The global router's final report in ``build/turmeric_idr/grt/run.log``, before
timing repair, with 503,876 um of routed wire:

.. list-table::
   :header-rows: 1

   * - layer
     - resource
     - demand
     - usage
     - overflow (H / V / total)
   * - M1
     - 0
     - 0
     - 0.00%
     - 0 / 0 / 0
   * - M2
     - 674,789
     - 53,301
     - 7.90%
     - 1 / 0 / 1
   * - M3
     - 867,387
     - 201,782
     - 23.26%
     - 0 / 0 / 0
   * - M4
     - 676,352
     - 118,579
     - 17.53%
     - 0 / 0 / 0
   * - M5
     - 874,429
     - 148,954
     - 17.03%
     - 0 / 1 / 1
   * - M6
     - 890,797
     - 105,946
     - 11.89%
     - 1 / 0 / 2
   * - M7
     - 875,551
     - 104,213
     - 11.90%
     - 0 / 0 / 0
   * - Total
     - 4,859,305
     - 732,775
     - 15.08%
     - 2 / 1 / 4

After timing repair the incremental route left 3 gcell edges over their
adjusted capacity (``congestion_repaired.rpt``):

- Horizontal congestion at (45.6000, 69.5400) - (46.1700, 70.1100): capacity 8, usage 9, overflow 1, 9 nets
- Horizontal congestion at (43.8900, 110.5800) - (44.4600, 111.1500): capacity 8, usage 9, overflow 1, 9 nets
- Horizontal congestion at (44.4600, 110.5800) - (45.0300, 111.1500): capacity 8, usage 9, overflow 1, 9 nets

Layout
======

.. image:: excerpts/signoff_1_4_a0.png
   :width: 600px

The routed layout of ``build/turmeric_idr/final/turmeric_idr.def``, signal
wires on M3 to M7.
