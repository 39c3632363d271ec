.. Written by scripts/run_record.py from build/signoff/turmeric_idr_a1 and build/turmeric_idr/grt; do not edit.

Worst paths
===========

The run turmeric_idr_a1 judged ``build/turmeric_idr/a1/final/turmeric_idr.def``
(SHA-256 c191ceca41b1) and gave PASS. Its timing reports list the five worst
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
     - ``u_acs.g_state[6].u_slice.metric[6]$_DFF_P_/D``
     - 77.5
     - BMU branch metric register to the path metric of ACS state 6
   * - ``u_bmu.step_insert[32]$_DFF_P_``
     - ``u_acs.g_state[6].u_slice.metric[5]$_DFF_P_/D``
     - 78.4
     - BMU branch metric register to the path metric of ACS state 6
   * - ``u_bmu.step_insert[32]$_DFF_P_``
     - ``u_acs.g_state[6].u_slice.metric[1]$_DFF_P_/D``
     - 81.6
     - BMU branch metric register to the path metric of ACS state 6
   * - ``u_bmu.step_insert[32]$_DFF_P_``
     - ``u_acs.g_state[6].u_slice.metric[4]$_DFF_P_/D``
     - 84.4
     - BMU branch metric register to the path metric of ACS state 6
   * - ``u_bmu.step_normal[12]$_DFF_P_``
     - ``u_acs.g_state[4].u_slice.metric[5]$_DFF_P_/D``
     - 84.7
     - BMU branch metric register to the path metric of ACS state 4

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
   * - ``spare_66_8``
     - ``spare_67_8/SI``
     - 20.9
     - scan chain link from the spare scan flop into the spare scan flop
   * - ``u_surv.pack_bits[58]$_DFF_P_``
     - ``u_surv.g_bank[1].u_sram.u_macro/wd_in[58]``
     - 23.4
     - survivor write packing to the survivor SRAM 1
   * - ``spare_6_8``
     - ``spare_13_8/SI``
     - 24.3
     - scan chain link from the spare scan flop into the spare scan flop
   * - ``u_surv.word_index[4]$_DFF_P_``
     - ``u_realign.track_tag[1][7]$_SDFFE_PP0P_/SI``
     - 24.5
     - scan chain link from the survivor write packing into the realigner register
   * - ``ring_in``
     - ``u_ring.u_frame.line[0]$_SDFF_PP0_/D``
     - 24.6
     - ring port to the ring frame engine (ring_clk)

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
   * - ``spare_66_8``
     - ``spare_67_8/SI``
     - 20.9
     - scan chain link from the spare scan flop into the spare scan flop
   * - ``u_surv.pack_bits[58]$_DFF_P_``
     - ``u_surv.g_bank[1].u_sram.u_macro/wd_in[58]``
     - 23.4
     - survivor write packing to the survivor SRAM 1
   * - ``spare_6_8``
     - ``spare_13_8/SI``
     - 24.3
     - scan chain link from the spare scan flop into the spare scan flop
   * - ``u_surv.word_index[4]$_DFF_P_``
     - ``u_realign.track_tag[1][7]$_SDFFE_PP0P_/SI``
     - 24.5
     - scan chain link from the survivor write packing into the realigner register
   * - ``ring_in``
     - ``u_ring.u_frame.line[0]$_SDFF_PP0_/D``
     - 24.6
     - ring port to the ring frame engine (ring_clk)

Global-route congestion
=======================

The global router's final report in ``build/turmeric_idr/grt/run.log``, before
timing repair, with 518,048 um of routed wire:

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
     - 675,211
     - 56,506
     - 8.37%
     - 1 / 0 / 1
   * - M3
     - 867,387
     - 204,968
     - 23.63%
     - 0 / 1 / 1
   * - M4
     - 676,352
     - 121,993
     - 18.04%
     - 0 / 0 / 0
   * - M5
     - 874,429
     - 150,486
     - 17.21%
     - 0 / 0 / 0
   * - M6
     - 890,797
     - 111,538
     - 12.52%
     - 0 / 0 / 0
   * - M7
     - 875,551
     - 103,485
     - 11.82%
     - 0 / 0 / 0
   * - Total
     - 4,859,727
     - 748,976
     - 15.41%
     - 1 / 1 / 2

After timing repair the incremental route left 1 gcell edges over their
adjusted capacity (``congestion_repaired.rpt``):

- Vertical congestion at (177.2700, 87.7800) - (177.8400, 88.3500): capacity 29, usage 30, overflow 1, 30 nets

Layout
======

.. image:: excerpts/signoff_1_1_a1.png
   :width: 600px

The routed layout of ``build/turmeric_idr/a1/final/turmeric_idr.def``, signal
wires on M3 to M7.
