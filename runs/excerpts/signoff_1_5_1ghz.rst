.. Written by scripts/run_record.py from build/signoff/turmeric_idr_1ghz and build/turmeric_idr/grt; do not edit.

Worst paths
===========

The run turmeric_idr_1ghz judged ``build/turmeric_idr/final/turmeric_idr.def``
(SHA-256 28856aac0515) and gave PASS. Its timing reports list the five worst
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
   * - ``u_bmu.step_normal[60]$_DFF_P_``
     - ``u_acs.g_state[20].u_slice.metric[5]$_DFF_P_/D``
     - 74.3
     - BMU branch metric register to the path metric of ACS state 20
   * - ``u_bmu.step_normal[57]$_DFF_P_``
     - ``u_acs.g_state[19].u_slice.metric[5]$_DFF_P_/D``
     - 76.3
     - BMU branch metric register to the path metric of ACS state 19
   * - ``u_bmu.step_normal[57]$_DFF_P_``
     - ``u_acs.g_state[19].u_slice.metric[7]$_DFF_P_/D``
     - 76.4
     - BMU branch metric register to the path metric of ACS state 19
   * - ``u_bmu.step_normal[60]$_DFF_P_``
     - ``u_acs.g_state[20].u_slice.metric[8]$_DFF_P_/D``
     - 76.5
     - BMU branch metric register to the path metric of ACS state 20
   * - ``u_bmu.step_normal[60]$_DFF_P_``
     - ``u_acs.g_state[20].u_slice.metric[6]$_DFF_P_/D``
     - 77.3
     - BMU branch metric register to the path metric of ACS state 20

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
   * - ``u_realign.job_track[0]$_SDFFE_PP0P_``
     - ``u_realign.slips[4][0]$_SDFFE_PP0P_/SI``
     - 12.8
     - scan chain link from the realigner register into the slip counter
   * - ``pt_in[121]``
     - ``u_pass_north.q[121]$_DFF_P_/D``
     - 13.1
     - pass-through port to the pass-through stage one
   * - ``pt_in[32]``
     - ``u_pass_north.q[32]$_DFF_P_/D``
     - 13.1
     - pass-through port to the pass-through stage one
   * - ``pt_in[0]``
     - ``u_pass_north.q[0]$_DFF_P_/D``
     - 13.5
     - pass-through port to the pass-through stage one
   * - ``pt_in[44]``
     - ``u_pass_north.q[44]$_DFF_P_/D``
     - 13.5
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
   * - ``u_realign.job_track[0]$_SDFFE_PP0P_``
     - ``u_realign.slips[4][0]$_SDFFE_PP0P_/SI``
     - 12.8
     - scan chain link from the realigner register into the slip counter
   * - ``pt_in[121]``
     - ``u_pass_north.q[121]$_DFF_P_/D``
     - 13.1
     - pass-through port to the pass-through stage one
   * - ``pt_in[32]``
     - ``u_pass_north.q[32]$_DFF_P_/D``
     - 13.1
     - pass-through port to the pass-through stage one
   * - ``pt_in[0]``
     - ``u_pass_north.q[0]$_DFF_P_/D``
     - 13.5
     - pass-through port to the pass-through stage one
   * - ``pt_in[44]``
     - ``u_pass_north.q[44]$_DFF_P_/D``
     - 13.5
     - pass-through port to the pass-through stage one

Global-route congestion
=======================

The global router's final report in ``build/turmeric_idr/grt/run.log``, before
timing repair, with 500,424 um of routed wire:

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
     - 674,944
     - 54,162
     - 8.02%
     - 1 / 0 / 1
   * - M3
     - 867,387
     - 200,875
     - 23.16%
     - 0 / 0 / 0
   * - M4
     - 676,352
     - 119,453
     - 17.66%
     - 0 / 0 / 0
   * - M5
     - 874,429
     - 147,084
     - 16.82%
     - 0 / 0 / 0
   * - M6
     - 890,797
     - 103,882
     - 11.66%
     - 1 / 0 / 1
   * - M7
     - 875,551
     - 101,555
     - 11.60%
     - 0 / 0 / 0
   * - Total
     - 4,859,460
     - 727,011
     - 14.96%
     - 2 / 0 / 2

After timing repair the incremental route left 2 gcell edges over their
adjusted capacity (``congestion_repaired.rpt``):

- Horizontal congestion at (38.1900, 79.8000) - (38.7600, 80.3700): capacity 3, usage 4, overflow 1, 4 nets
- Horizontal congestion at (46.1700, 87.2100) - (46.7400, 87.7800): capacity 9, usage 9, overflow 1, 9 nets

Layout
======

.. image:: excerpts/signoff_1_5_1ghz.png
   :width: 600px

The routed layout of ``build/turmeric_idr/final/turmeric_idr.def``, signal
wires on M3 to M7.
