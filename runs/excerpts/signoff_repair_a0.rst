.. Written by scripts/run_record.py from build/signoff/turmeric_idr and build/turmeric_idr/grt; do not edit.

Worst paths
===========

The run turmeric_idr judged ``build/turmeric_idr/final/turmeric_idr.def``
(SHA-256 7610182e50c9) and gave PASS. Its timing reports list the five worst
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
   * - ``u_bmu.step_delete[0]$_DFF_P_``
     - ``u_acs.g_state[21].u_slice.metric[1]$_DFF_P_/D``
     - 180.7
     - BMU branch metric register to the path metric of ACS state 21
   * - ``u_bmu.step_delete[0]$_DFF_P_``
     - ``u_acs.g_state[28].u_slice.metric[3]$_DFF_P_/D``
     - 182.5
     - BMU branch metric register to the path metric of ACS state 28
   * - ``u_bmu.step_delete[0]$_DFF_P_``
     - ``u_acs.g_state[20].u_slice.metric[2]$_DFF_P_/D``
     - 185.1
     - BMU branch metric register to the path metric of ACS state 20
   * - ``u_bmu.step_delete[0]$_DFF_P_``
     - ``u_acs.g_state[21].u_slice.metric[7]$_DFF_P_/D``
     - 185.9
     - BMU branch metric register to the path metric of ACS state 21
   * - ``u_bmu.step_delete[0]$_DFF_P_``
     - ``u_acs.g_state[12].u_slice.metric[5]$_DFF_P_/D``
     - 186.3
     - BMU branch metric register to the path metric of ACS state 12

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
   * - ``scan_in[8]``
     - ``u_ibuf.u_queue.entries[9][22]$_DFFE_PP_/SI``
     - 8.7
     - scan chain link from the scan port into the descriptor queue
   * - ``spare_79_8``
     - ``spare_80_8/SI``
     - 10.9
     - scan chain link from the spare scan flop into the spare scan flop
   * - ``u_realign.job_track[0]$_SDFFE_PP0P_``
     - ``u_realign.slips[7][0]$_SDFFE_PP0P_/SI``
     - 12.6
     - scan chain link from the realigner register into the slip counter
   * - ``u_acs.end_found$_SDFFE_PP0P_``
     - ``u_surv.stage_end_found$_DFF_P_/D``
     - 15.0
     - ACS decision and end-state register to the decision register east of the pass-through
   * - ``spare_54_8``
     - ``u_ibuf.g_track[7].stage_data[12]$_DFF_P_/SI``
     - 15.1
     - scan chain link from the spare scan flop into the write staging of track 7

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
   * - ``scan_in[8]``
     - ``u_ibuf.u_queue.entries[9][22]$_DFFE_PP_/SI``
     - 8.7
     - scan chain link from the scan port into the descriptor queue
   * - ``spare_79_8``
     - ``spare_80_8/SI``
     - 10.9
     - scan chain link from the spare scan flop into the spare scan flop
   * - ``u_realign.job_track[0]$_SDFFE_PP0P_``
     - ``u_realign.slips[7][0]$_SDFFE_PP0P_/SI``
     - 12.6
     - scan chain link from the realigner register into the slip counter
   * - ``u_acs.end_found$_SDFFE_PP0P_``
     - ``u_surv.stage_end_found$_DFF_P_/D``
     - 15.0
     - ACS decision and end-state register to the decision register east of the pass-through
   * - ``spare_54_8``
     - ``u_ibuf.g_track[7].stage_data[12]$_DFF_P_/SI``
     - 15.1
     - scan chain link from the spare scan flop into the write staging of track 7

Global-route congestion
=======================

The global router's final report in ``build/turmeric_idr/grt/run.log``, before
timing repair, with 496,403 um of routed wire:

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
     - 674,866
     - 54,386
     - 8.06%
     - 0 / 0 / 0
   * - M3
     - 867,387
     - 199,991
     - 23.06%
     - 0 / 0 / 0
   * - M4
     - 676,352
     - 117,617
     - 17.39%
     - 0 / 0 / 0
   * - M5
     - 874,429
     - 146,461
     - 16.75%
     - 0 / 1 / 9
   * - M6
     - 890,797
     - 101,653
     - 11.41%
     - 0 / 0 / 0
   * - M7
     - 875,551
     - 99,378
     - 11.35%
     - 0 / 0 / 0
   * - Total
     - 4,859,382
     - 719,486
     - 14.81%
     - 0 / 1 / 9

After timing repair the incremental route left 10 gcell edges over their
adjusted capacity (``congestion_repaired.rpt``):

- Horizontal congestion at (46.1700, 87.2100) - (46.7400, 87.7800): capacity 9, usage 10, overflow 1, 10 nets
- Horizontal congestion at (172.7100, 91.2000) - (173.2800, 91.7700): capacity 17, usage 15, overflow 1, 11 nets
- Vertical congestion at (172.7100, 87.7800) - (173.2800, 88.3500): capacity 8, usage 9, overflow 1, 7 nets
- Vertical congestion at (172.7100, 88.3500) - (173.2800, 88.9200): capacity 8, usage 9, overflow 1, 7 nets
- Vertical congestion at (172.7100, 88.9200) - (173.2800, 89.4900): capacity 8, usage 9, overflow 1, 7 nets
- Vertical congestion at (172.7100, 89.4900) - (173.2800, 90.0600): capacity 8, usage 9, overflow 1, 7 nets
- Vertical congestion at (172.7100, 90.0600) - (173.2800, 90.6300): capacity 8, usage 9, overflow 1, 7 nets
- Vertical congestion at (172.7100, 90.6300) - (173.2800, 91.2000): capacity 8, usage 9, overflow 1, 7 nets
- Vertical congestion at (172.7100, 99.7500) - (173.2800, 100.3200): capacity 8, usage 8, overflow 1, 6 nets
- Vertical congestion at (172.7100, 100.3200) - (173.2800, 100.8900): capacity 8, usage 8, overflow 1, 6 nets

Layout
======

.. image:: excerpts/signoff_repair_a0.png
   :width: 600px

The routed layout of ``build/turmeric_idr/final/turmeric_idr.def``, signal
wires on M3 to M7.
