.. Written by scripts/run_record.py from build/signoff/turmeric_idr_1ghz_a1 and build/turmeric_idr/grt; do not edit.

Worst paths
===========

The run turmeric_idr_1ghz_a1 judged
``build/turmeric_idr/a1/final/turmeric_idr.def`` (SHA-256 53975200096f) and
gave PASS. Its timing reports list the five worst paths of each path group, and
the tables hold the five worst of all groups.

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
   * - ``u_bmu.step_insert[64]$_DFF_P_``
     - ``u_acs.g_state[10].u_slice.metric[7]$_DFF_P_/D``
     - 61.5
     - BMU branch metric register to the path metric of ACS state 10
   * - ``u_bmu.step_normal[54]$_DFF_P_``
     - ``u_acs.g_state[18].u_slice.metric[4]$_DFF_P_/D``
     - 63.3
     - BMU branch metric register to the path metric of ACS state 18
   * - ``u_bmu.step_normal[54]$_DFF_P_``
     - ``u_acs.g_state[18].u_slice.metric[3]$_DFF_P_/D``
     - 63.4
     - BMU branch metric register to the path metric of ACS state 18
   * - ``u_bmu.step_insert[64]$_DFF_P_``
     - ``u_acs.g_state[10].u_slice.metric[0]$_DFF_P_/D``
     - 64.8
     - BMU branch metric register to the path metric of ACS state 10
   * - ``u_bmu.step_insert[64]$_DFF_P_``
     - ``u_acs.g_state[10].u_slice.metric[6]$_DFF_P_/D``
     - 64.9
     - BMU branch metric register to the path metric of ACS state 10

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
   * - ``u_acs.g_state[12].u_slice.metric[0]$_DFF_P_``
     - ``u_acs.g_state[32].u_slice.metric[3]$_DFF_P_/SI``
     - 13.2
     - scan chain link from the path metric of ACS state 12 into the path metric of ACS state 32
   * - ``rc_soft[7]``
     - ``u_ibuf.port_soft[7]$_DFF_P_/D``
     - 13.4
     - read-channel input to the read-channel port register
   * - ``u_realign.job_track[0]$_SDFFE_PP0P_``
     - ``u_realign.slips[3][1]$_SDFFE_PP0P_/SI``
     - 13.7
     - scan chain link from the realigner register into the slip counter
   * - ``u_bmu.next_step[0]$_DFFE_PP_``
     - ``u_bmu.u_known.field_hit[5]$_SDFFE_PP0P_/SI``
     - 13.8
     - scan chain link from the BMU sequencing register into the known-bit table
   * - ``spare_53_8``
     - ``u_ibuf.g_track[3].stage_data[13]$_DFF_P_/SI``
     - 14.6
     - scan chain link from the spare scan flop into the write staging of track 3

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
   * - ``u_acs.g_state[12].u_slice.metric[0]$_DFF_P_``
     - ``u_acs.g_state[32].u_slice.metric[3]$_DFF_P_/SI``
     - 13.2
     - scan chain link from the path metric of ACS state 12 into the path metric of ACS state 32
   * - ``rc_soft[7]``
     - ``u_ibuf.port_soft[7]$_DFF_P_/D``
     - 13.4
     - read-channel input to the read-channel port register
   * - ``u_realign.job_track[0]$_SDFFE_PP0P_``
     - ``u_realign.slips[3][1]$_SDFFE_PP0P_/SI``
     - 13.7
     - scan chain link from the realigner register into the slip counter
   * - ``u_bmu.next_step[0]$_DFFE_PP_``
     - ``u_bmu.u_known.field_hit[5]$_SDFFE_PP0P_/SI``
     - 13.8
     - scan chain link from the BMU sequencing register into the known-bit table
   * - ``spare_53_8``
     - ``u_ibuf.g_track[3].stage_data[13]$_DFF_P_/SI``
     - 14.6
     - scan chain link from the spare scan flop into the write staging of track 3

Global-route congestion
=======================

The global router's final report in ``build/turmeric_idr/grt/run.log``, before
timing repair, with 506,448 um of routed wire:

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
     - 674,960
     - 53,671
     - 7.95%
     - 1 / 0 / 1
   * - M3
     - 867,387
     - 203,036
     - 23.41%
     - 0 / 0 / 0
   * - M4
     - 676,352
     - 119,435
     - 17.66%
     - 0 / 0 / 0
   * - M5
     - 874,429
     - 149,117
     - 17.05%
     - 0 / 1 / 7
   * - M6
     - 890,797
     - 105,688
     - 11.86%
     - 0 / 0 / 0
   * - M7
     - 875,551
     - 105,552
     - 12.06%
     - 0 / 0 / 0
   * - Total
     - 4,859,476
     - 736,499
     - 15.16%
     - 1 / 1 / 8

After timing repair the incremental route left 4 gcell edges over their
adjusted capacity (``congestion_repaired.rpt``):

- Vertical congestion at (117.4200, 161.3100) - (117.9900, 161.8800): capacity 29, usage 31, overflow 2, 31 nets
- Vertical congestion at (115.1400, 161.3100) - (115.7100, 161.8800): capacity 28, usage 29, overflow 1, 29 nets
- Vertical congestion at (119.1300, 161.3100) - (119.7000, 161.8800): capacity 21, usage 22, overflow 1, 22 nets
- Vertical congestion at (120.8400, 161.3100) - (121.4100, 161.8800): capacity 29, usage 30, overflow 1, 30 nets

Layout
======

.. image:: excerpts/signoff_1_3b_1ghz_a1.png
   :width: 600px

The routed layout of ``build/turmeric_idr/a1/final/turmeric_idr.def``, signal
wires on M3 to M7.
