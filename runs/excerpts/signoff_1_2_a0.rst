.. Written by scripts/run_record.py from build/signoff/turmeric_idr and build/turmeric_idr/grt; do not edit.

Worst paths
===========

The run turmeric_idr judged ``build/turmeric_idr/final/turmeric_idr.def``
(SHA-256 61bc569ca1e2) and gave PASS. Its timing reports list the five worst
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
   * - ``u_bmu.step_insert[32]$_DFF_P_``
     - ``u_acs.g_state[6].u_slice.metric[8]$_DFF_P_/D``
     - 94.9
     - BMU branch metric register to the path metric of ACS state 6
   * - ``u_bmu.step_normal[3]$_DFF_P_``
     - ``u_acs.g_state[1].u_slice.metric[8]$_DFF_P_/D``
     - 96.1
     - BMU branch metric register to the path metric of ACS state 1
   * - ``u_bmu.step_normal[99]$_DFF_P_``
     - ``u_acs.g_state[33].u_slice.metric[4]$_DFF_P_/D``
     - 96.2
     - BMU branch metric register to the path metric of ACS state 33
   * - ``u_bmu.step_delete[0]$_DFF_P_``
     - ``u_acs.g_state[0].u_slice.metric[4]$_DFF_P_/D``
     - 96.2
     - BMU branch metric register to the path metric of ACS state 0
   * - ``u_bmu.step_normal[99]$_DFF_P_``
     - ``u_acs.g_state[33].u_slice.metric[5]$_DFF_P_/D``
     - 96.6
     - BMU branch metric register to the path metric of ACS state 33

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
   * - ``scan_in[2]``
     - ``u_ibuf.u_queue.entries[5][11]$_DFFE_PP_/SI``
     - 7.9
     - scan chain link from the scan port into the descriptor queue
   * - ``u_bmu.next_step[3]$_DFFE_PP_``
     - ``u_bmu.del_penalty[0]$_DFF_P_/SI``
     - 13.0
     - scan chain link from the BMU sequencing register into the BMU sequencing register
   * - ``scan_in[0]``
     - ``u_bmu.u_known.reg_read_data[5]$_SDFF_PP0_/SI``
     - 13.3
     - scan chain link from the scan port into the known-bit table
   * - ``u_realign.u_buffer.g_row[5].row_data[30]$_SDFFE_PP0P_``
     - ``u_realign.u_buffer.g_row[8].row_data[30]$_SDFFE_PP0P_/SI``
     - 13.6
     - scan chain link from the data of byte-buffer row 5 into the data of byte-buffer row 8
   * - ``u_acs.g_state[21].u_slice.metric[0]$_DFF_P_``
     - ``u_acs.g_state[21].u_slice.metric[2]$_DFF_P_/SI``
     - 13.6
     - scan chain link from the path metric of ACS state 21 into the path metric of ACS state 21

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
   * - ``scan_in[2]``
     - ``u_ibuf.u_queue.entries[5][11]$_DFFE_PP_/SI``
     - 7.9
     - scan chain link from the scan port into the descriptor queue
   * - ``u_bmu.next_step[3]$_DFFE_PP_``
     - ``u_bmu.del_penalty[0]$_DFF_P_/SI``
     - 13.0
     - scan chain link from the BMU sequencing register into the BMU sequencing register
   * - ``scan_in[0]``
     - ``u_bmu.u_known.reg_read_data[5]$_SDFF_PP0_/SI``
     - 13.3
     - scan chain link from the scan port into the known-bit table
   * - ``u_realign.u_buffer.g_row[5].row_data[30]$_SDFFE_PP0P_``
     - ``u_realign.u_buffer.g_row[8].row_data[30]$_SDFFE_PP0P_/SI``
     - 13.6
     - scan chain link from the data of byte-buffer row 5 into the data of byte-buffer row 8
   * - ``u_acs.g_state[21].u_slice.metric[0]$_DFF_P_``
     - ``u_acs.g_state[21].u_slice.metric[2]$_DFF_P_/SI``
     - 13.6
     - scan chain link from the path metric of ACS state 21 into the path metric of ACS state 21

Global-route congestion
=======================

The global router's final report in ``build/turmeric_idr/grt/run.log``, before
timing repair, with 511,127 um of routed wire:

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
     - 674,977
     - 54,095
     - 8.01%
     - 1 / 0 / 1
   * - M3
     - 867,387
     - 205,930
     - 23.74%
     - 0 / 1 / 3
   * - M4
     - 676,352
     - 120,392
     - 17.80%
     - 0 / 0 / 0
   * - M5
     - 874,429
     - 150,604
     - 17.22%
     - 0 / 0 / 0
   * - M6
     - 890,797
     - 106,892
     - 12.00%
     - 0 / 0 / 0
   * - M7
     - 875,551
     - 103,716
     - 11.85%
     - 0 / 0 / 0
   * - Total
     - 4,859,493
     - 741,629
     - 15.26%
     - 1 / 1 / 4

After timing repair the incremental route left 3 gcell edges over their
adjusted capacity (``congestion_repaired.rpt``):

- Vertical congestion at (120.8400, 161.3100) - (121.4100, 161.8800): capacity 29, usage 30, overflow 1, 30 nets
- Vertical congestion at (121.9800, 161.3100) - (122.5500, 161.8800): capacity 28, usage 29, overflow 1, 29 nets
- Vertical congestion at (124.2600, 161.3100) - (124.8300, 161.8800): capacity 29, usage 30, overflow 1, 30 nets

Layout
======

.. image:: excerpts/signoff_1_2_a0.png
   :width: 600px

The routed layout of ``build/turmeric_idr/final/turmeric_idr.def``, signal
wires on M3 to M7.
