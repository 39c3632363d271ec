.. Written by scripts/run_record.py from build/signoff/turmeric_idr and build/turmeric_idr_final/grt; do not edit.

Worst paths
===========

The run turmeric_idr judged ``build/turmeric_idr_final/final/turmeric_idr.def``
(SHA-256 5a47982172a7) and gave PASS. Its timing reports list the five worst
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
   * - ``u_bmu.step_normal[15]$_DFF_P_``
     - ``u_acs.g_state[5].u_slice.metric[2]$_DFF_P_/D``
     - 95.6
     - BMU branch metric register to the path metric of ACS state 5
   * - ``u_bmu.step_delete[0]$_DFF_P_``
     - ``u_acs.g_state[2].u_slice.metric[3]$_DFF_P_/D``
     - 96.0
     - BMU branch metric register to the path metric of ACS state 2
   * - ``u_bmu.step_insert[224]$_DFF_P_``
     - ``u_acs.g_state[30].u_slice.metric[2]$_DFF_P_/D``
     - 96.1
     - BMU branch metric register to the path metric of ACS state 30
   * - ``u_acs.g_state[15].u_slice.metric[2]$_DFF_P_``
     - ``u_acs.g_state[13].u_slice.metric[2]$_DFF_P_/D``
     - 96.2
     - path metric of ACS state 15 to the path metric of ACS state 13
   * - ``u_acs.g_state[22].u_slice.metric[0]$_DFF_P_``
     - ``u_acs.g_state[21].u_slice.metric[0]$_DFF_P_/D``
     - 96.4
     - path metric of ACS state 22 to the path metric of ACS state 21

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
   * - ``u_bmu.step_normal[86]$_DFF_P_``
     - ``u_acs.g_state[17].u_slice.metric[1]$_DFF_P_/SI``
     - 12.8
     - scan chain link from the BMU branch metric register into the path metric of ACS state 17
   * - ``spare_21_8``
     - ``spare_22_8/SI``
     - 12.9
     - scan chain link from the spare scan flop into the spare scan flop
   * - ``u_realign.input_pair[3]$_SDFF_PP0_``
     - ``u_realign.u_buffer.g_row[10].row_change[0]$_SDFFE_PP0P_/SI``
     - 12.9
     - scan chain link from the realigner's traced bit pair into the drift-change flags of byte-buffer row 10
   * - ``spare_0_8``
     - ``u_ibuf.g_track[0].stage_data[0]$_DFF_P_/SI``
     - 13.1
     - scan chain link from the spare scan flop into the write staging of track 0
   * - ``u_realign.input_pair[2]$_SDFF_PP0_``
     - ``u_realign.u_buffer.g_row[7].row_change[0]$_SDFFE_PP0P_/SI``
     - 13.3
     - scan chain link from the realigner's traced bit pair into the drift-change flags of byte-buffer row 7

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
   * - ``u_bmu.step_normal[86]$_DFF_P_``
     - ``u_acs.g_state[17].u_slice.metric[1]$_DFF_P_/SI``
     - 12.8
     - scan chain link from the BMU branch metric register into the path metric of ACS state 17
   * - ``u_realign.input_pair[3]$_SDFF_PP0_``
     - ``u_realign.u_buffer.g_row[10].row_change[0]$_SDFFE_PP0P_/SI``
     - 12.9
     - scan chain link from the realigner's traced bit pair into the drift-change flags of byte-buffer row 10
   * - ``spare_21_8``
     - ``spare_22_8/SI``
     - 13.0
     - scan chain link from the spare scan flop into the spare scan flop
   * - ``spare_0_8``
     - ``u_ibuf.g_track[0].stage_data[0]$_DFF_P_/SI``
     - 13.1
     - scan chain link from the spare scan flop into the write staging of track 0
   * - ``u_realign.input_pair[2]$_SDFF_PP0_``
     - ``u_realign.u_buffer.g_row[7].row_change[0]$_SDFFE_PP0P_/SI``
     - 13.3
     - scan chain link from the realigner's traced bit pair into the drift-change flags of byte-buffer row 7

Global-route congestion
=======================

The global router's final report in ``build/turmeric_idr_final/grt/run.log``,
before timing repair, with 488,904 um of routed wire:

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
     - 672,549
     - 54,297
     - 8.07%
     - 1 / 0 / 2
   * - M3
     - 863,117
     - 193,409
     - 22.41%
     - 0 / 0 / 0
   * - M4
     - 672,479
     - 118,284
     - 17.59%
     - 0 / 0 / 0
   * - M5
     - 873,165
     - 138,280
     - 15.84%
     - 0 / 0 / 0
   * - M6
     - 889,189
     - 102,002
     - 11.47%
     - 0 / 0 / 0
   * - M7
     - 872,878
     - 93,678
     - 10.73%
     - 0 / 0 / 0
   * - Total
     - 4,843,377
     - 699,950
     - 14.45%
     - 1 / 0 / 2

After timing repair the incremental route left 2 gcell edges over their
adjusted capacity (``congestion_repaired.rpt``):

- Horizontal congestion at (159.6000, 50.1600) - (160.1700, 50.7300): capacity 20, usage 15, overflow 1, 15 nets
- Horizontal congestion at (38.1900, 133.3800) - (38.7600, 133.9500): capacity 25, usage 26, overflow 1, 26 nets

Layout
======

.. image:: excerpts/signoff_pass.png
   :width: 600px

The routed layout of ``build/turmeric_idr_final/final/turmeric_idr.def``,
signal wires on M3 to M7.
