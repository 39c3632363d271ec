==========================================
Whole sign-off of A0 and A1 at c80e84b
==========================================

This run brings the hold and area recovery of release 1.2 together
(``runs/recovery.rst``): scan chains stitched again in clock leaf
order, SRAM branches of the trunk, the 13 ps hold margin with its reserve
on the paths that A1 changes, spare groups sized from the final count, A1
cut again on the recovered A0 by the unchanged ECO stage, and the views of
both revisions committed again. ``make signoff SIGNOFF_FLAGS=--record`` ran
from a clean checkout of commit c80e84b with an empty build folder. It built
A0 from synthesis to GDS and the views, ran the A1 ECO on A0's final
database, ran the project's own checks on both layouts, then the sign-off
command on each configuration, one at a time, and last the checks that read
the command's output. It took 95 minutes. Its final DEFs of A0 and
A1 have the same MD5 sums as those of the seventh trial pass
(``a6c5d6a9814876dbfbbf10b5c1b48349`` and
``196feadec4a0c4996ecb55b806b3981f``), so the figures of that pass's
partial sign-off runs are this layout's.

Results
=======

Every own check passed: the floorplan and placement checks, equivalence of
A0's placed and final netlists with the RTL, scan flush on the new chain
order, the four-state run after reset (RTL and netlist), the layout targets
and the clock report, each with its bad input, and for A1 the spare count,
the layer and mask comparisons with their bad inputs, the exception probe,
the equivalence of the final netlist with the patched RTL (exit 0), the
unit test of the ``STATUS`` register and the same checks on the A1 layout.
After the command: hold buffers by class, power by group, the hold
correlation and A1's hold on its changed paths, each with its bad input.

::

  SIGNOFF PASS turmeric_idr: 29 passed; not applicable: frozen, antenna, levels, faults, record
  PASS  rebuilt      8 of 8 items passed
  SIGNOFF PASS turmeric_idr_a1: 30 passed; not applicable: antenna, levels, faults, record
  PASS  frozen       9 of 9 items passed
  PASS  rebuilt      8 of 8 items passed

Before and after
================

Release 1.1's A0 is the layout of ``signoff_1_1_a0``, counted on a rebuild
with the same final DEF (``runs/release_1_1_baseline.rst``), whose slack at
each corner, clock skew and slew came from the command's ``slack`` and
``clocks`` checks run alone on that rebuild; release 1.2's figures are this
run's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, A0
     - release 1.2, A0
     - release 1.2, A1
   * - hold buffers (``make hold-buffers``)
     - 8,413
     - 1,413
     - the same cells
   * - of them: port
     - 1,628
     - 1,260
     -
   * - SRAM input
     - 2,227
     - 0
     -
   * - scan link across leaves
     - 2,740
     - 31
     -
   * - scan link within a leaf
     - 1,724
     - 6
     -
   * - other data path
     - 94
     - 116
     -
   * - hold buffer area (um2)
     - 653.9
     - 128.6
     -
   * - instances without fill, decap and tap cells (targets check)
     - 47,958
     - 41,125
     - 41,125
   * - placed cells (``placed_cells``)
     - 47,946
     - 41,113
     - 41,113
   * - spares, share of the instances
     - 891, 1.86%
     - 912, 2.22%
     - 55 used
   * - ``cell_area_um2``
     - 6,589.31
     - 6,070.97
     - 6,070.97
   * - ``power_mw``
     - 55.459
     - 55.296
     - 55.302
   * - clock network (mW)
     - 2.859
     - 2.856
     -
   * - registers (mW)
     - 5.761
     - 5.768
     -
   * - combinational logic (mW)
     - 3.283
     - 3.339
     -
   * - hold buffers (mW)
     - 0.759
     - 0.538
     -
   * - SRAMs at their stated budgets (mW)
     - 42.796
     - 42.796
     -
   * - setup slack at SS, func (ps)
     - +77.5
     - +94.9
     - +94.4
   * - setup slack at TT and FF, func (ps)
     - +280.3, +330.9
     - +291.5, +336.3
     - +281.0, +336.1
   * - hold slack at SS, TT and FF, func and scan_shift (ps)
     - +53.0, +39.3, +20.9
     - +18.3, +13.0, +7.9
     - +18.3, +12.6, +7.8
   * - clock skew, port skew (ps)
     - 25.2, 8.4
     - 29.6, 14.2
     - 29.5, 14.0
   * - clock slew at TT (ps)
     - 35.5
     - 41.2
     - 41.6
   * - static IR drop, worst rail
     - 1.75%
     - 1.75% (VSS, 12.3 mV)
     - 1.75% (VSS, 12.3 mV)
   * - wire length (um)
     - 422,301
     - 419,851
     - 422,682
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
     - 0, 0

The power split comes from ``make power-groups`` at the command's own
workload (``test=workload``, mode ``func``, corner TT); the hold buffers'
0.22 mW is most of the 0.16 mW that ``power_mw`` fell by, and the
combinational logic drew 0.06 mW more. The worst paths of both revisions
are in the excerpts below: setup at SS is limited by the BMU-to-ACS metric
paths as in release 1.1, and the least hold at FF (+7.9 ps) is the link from
the ``scan_in[2]`` port buffer to the first flop of its chain.

Hold buffers by class
---------------------

``make hold-buffers`` after the command::

  hold_buffers: record build/turmeric_idr/cts/hold_buffers.txt: 990 names
  hold_buffers: record build/turmeric_idr/grt/hold_buffers.txt: 423 names
  hold_buffers: 0 recorded names are not in the netlist (removed by a later repair), 0 are recorded twice

  class                       buffers   area um2   share
  port                           1260    116.407   89.2%
  SRAM input                        0      0.000    0.0%
  scan link across leaves          31      2.406    2.2%
  scan link within a leaf           6      0.437    0.4%
  other data path                 116      9.302    8.2%
  total                          1413    128.552  100.0%

  hold_buffers: 0 buffers serve endpoints of several classes and take the first of: port, SRAM input, scan link across leaves, scan link within a leaf, other data path
  hold_buffers: hold buffer area 128.552 um2 of 6070.966 um2 standard cell area (2.1%), by Liberty area, without macros, fill, decap and tap cells

The margin and the correlation
------------------------------

``make hold-correlation`` compares the repair's estimate after global
routing with this run's extracted hold slack at FF over every endpoint
(``func``; ``scan_shift`` gives the same table with its 16 ``scan_out``
endpoints left out, which the estimate does not time)::

  func at FF: loss = estimate - sign-off slack (ps)
  group                  endpoints    mean     p99   worst least slack  worst endpoint
  scan link, bare             7185    0.81    6.26   22.59        7.92  u_ibuf.u_queue.entries[14][4]$_DFFE_PP_/SI
  scan link, buffered           46    1.63   12.05   12.05       13.32  u_ibuf.window_high[8]$_DFF_P_/SI
  other, bare                 8443   -0.04   16.84   28.80       16.45  u_surv.g_bank[0].u_sram.u_macro/wd_in[225]
  other, buffered              419   -1.32    4.88    6.18       14.18  u_surv.stage_bits[25]$_DFF_P_/D
  worst loss over every endpoint 28.8 ps

  func at FF by the estimate's band (ps)
  estimate               endpoints    mean     p99   worst least slack  worst endpoint
  below 0                        0
  0 to 20                       78    0.51    6.30    6.30        7.92  u_ibuf.u_queue.entries[5][11]$_DFFE_PP_/SI
  20 to 40                    7599    0.47    4.33   12.54       13.32  u_surv.stage_bits[65]$_DFF_P_/D
  40 to 100                   6989   -0.22   11.78   23.75       30.10  u_surv.g_bank[1].u_sram.u_macro/wd_in[4]
  100 and above               1427    2.02   21.79   28.80       78.97  u_surv.g_bank[0].u_sram.u_macro/wd_in[225]
  every band from 40 ps up keeps its worst loss below its lower edge, so the estimate itself covers the loss there
  worst loss of the endpoints estimated below 40 ps, where the repair's margin acts, 12.5 ps; margin = that loss + guard = 15.5 ps

The margin of 13 ps was set on the first full pass of release 1.2, whose
worst loss where the estimate was below 40 ps was 9.7 ps
(``u_surv.stage_bits[71]/D``), with a guard of 3 ps. On this layout the
same measure reads 12.5 ps, at an endpoint estimated at 34.6 ps that kept
+22.1 ps; below 20 ps, where the repair brought endpoints to the margin,
the worst loss is 6.3 ps, and the least hold at FF is +7.9 ps. The README
lists the thin guard as open.

A1's hold on its changed paths
------------------------------

``make a1-hold`` after the command, against the 5 ps reserve::

  Hold at FF on the paths that A1 changes, reserve 5.0 ps (ps)
  group                          mode        ends  A0 least  A1 least  worst change  end of worst change
  reserve set of A0              func         213      18.9      23.2          -0.4  u_ring.u_registers.reg_valid$_SDFFE_PP0P_/SI
  loads of the rerouted nets     func          56      18.9      30.4           1.7  u_surv.trace_state[31]$_DFFE_PP_/SI
  new paths into spare flops     func           2      24.2      24.1          -0.1  spare_24_8/SI
  reserve set of A0              scan_shift   213      18.9      23.2          -0.4  u_ring.u_registers.reg_valid$_SDFFE_PP0P_/SI
  loads of the rerouted nets     scan_shift    56      18.9      30.4           1.7  u_surv.trace_state[31]$_DFFE_PP_/SI
  new paths into spare flops     scan_shift     2      24.2      24.1          -0.1  spare_24_8/SI
  eco_hold: PASS

SRAM clocks and setup reserves
------------------------------

The lines from here to the excerpts are what the project's scripts and
checks printed, taken from make's log of this run. The command lines that
make echoed are left out, and each block names its make target instead.

From ``make clock-report`` on A0 in this run: each SRAM clock pin's
arrival and its offset ahead of the mean register arrival, the clock
arrival at the port registers, the largest clock slew, and the setup
reserves of the late changes::

  clock_report: Clock arrival at the SRAM clock pins and their offset ahead of the mean register arrival (ps)
  clock_report: SRAM                                     slow   offset  typical   offset     fast   offset
  clock_report: u_ibuf.g_track\[0\].u_sram.u_macro      193.3     80.8    148.9     56.8    124.4     43.4
  clock_report: u_ibuf.g_track\[1\].u_sram.u_macro      193.8     80.3    149.4     56.4    124.7     43.1
  clock_report: u_ibuf.g_track\[2\].u_sram.u_macro      192.7     81.5    148.8     56.9    124.5     43.3
  clock_report: u_ibuf.g_track\[3\].u_sram.u_macro      192.5     81.7    148.7     57.1    124.4     43.4
  clock_report: u_ibuf.g_track\[4\].u_sram.u_macro      192.2     81.9    147.9     57.9    123.2     44.5
  clock_report: u_ibuf.g_track\[5\].u_sram.u_macro      192.8     81.3    148.4     57.3    123.7     44.0
  clock_report: u_ibuf.g_track\[6\].u_sram.u_macro      191.7     82.4    147.9     57.8    123.5     44.3
  clock_report: u_ibuf.g_track\[7\].u_sram.u_macro      191.7     82.5    147.9     57.8    123.6     44.2
  clock_report: u_surv.g_bank\[0\].u_sram.u_macro       173.4    100.8    129.7     76.1    105.5     62.2
  clock_report: u_surv.g_bank\[1\].u_sram.u_macro       180.9     93.2    138.0     67.7    113.9     53.9
  clock_report: u_surv.g_bank\[2\].u_sram.u_macro       172.4    101.7    128.8     76.9    104.8     63.0
  clock_report: u_surv.g_bank\[3\].u_sram.u_macro       180.5     93.6    137.6     68.1    113.5     54.3
  clock_report: 
  clock_report: Clock arrival at the port registers of each interface (ps)
  clock_report: interface      clock     corner   registers      min     mean      max     off mean
  clock_report: read channel   clk       slow            40    274.0    276.1    281.7          7.6
  clock_report: read channel   clk       typical         40    208.0    209.7    213.5          7.8
  clock_report: read channel   clk       fast            40    171.0    172.4    175.2          7.5
  clock_report: C1 decoder     clk       slow           172    271.9    274.4    276.0          2.3
  clock_report: C1 decoder     clk       typical        172    203.6    206.3    207.8          2.1
  clock_report: C1 decoder     clk       fast           172    165.3    167.7    169.2          2.4
  clock_report: pass-through   clk       slow           578    270.4    273.2    275.1          3.8
  clock_report: pass-through   clk       typical        578    203.3    205.9    207.6          2.4
  clock_report: pass-through   clk       fast           578    165.9    168.5    170.0          2.2
  clock_report: register ring  ring_clk  slow             2    113.2    113.2    113.2          0.3
  clock_report: register ring  ring_clk  typical          2     84.6     84.6     84.6          0.2
  clock_report: register ring  ring_clk  fast             2     68.7     68.7     68.7          0.1
  clock_report: 
  clock_report: Largest clock slew at a register clock pin (ps)
  clock_report: slow       62.4 at u_ibuf.g_track[5].u_writer.segment_word[7]$_SDFFE_PP0P_/CLK
  clock_report: typical    43.2 at u_ibuf.g_track[5].u_writer.segment_word[7]$_SDFFE_PP0P_/CLK
  clock_report: fast       33.7 at u_pass_north.q[9]$_DFF_P_/CLK
  clock_report: 
  clock_report: Setup slack at the slow corner against a reserve of 60 ps
  clock_report: group                                   slack  worst path
  clock_report: read channel rc_valid                   374.2  rc_valid -> u_ibuf.port_valid$_SDFF_PP0_/D
  clock_report: read channel rc_track                   361.0  rc_track[2] -> u_ibuf.port_track[2]$_DFF_P_/D
  clock_report: read channel rc_soft                    314.6  rc_soft[25] -> u_ibuf.port_soft[24]$_DFF_P_/D
  clock_report: read channel rc_mark                    366.1  rc_mark -> u_ibuf.port_mark$_DFF_P_/D
  clock_report: read channel rc_mark_pos                368.1  rc_mark_pos[1] -> u_ibuf.port_mark_pos[1]$_DFF_P_/D
  clock_report: read channel rc_dropout                     -  no path: the pin is unread in A0
  clock_report: status into the read data register      207.6  u_ring.u_registers.reg_address[0]$_SDFFE_PP0P_/QN -> u_ring.u_registers.own_read_data[1]$_SDFF_PP0_/D
  clock_report: status into the status register         369.0  u_ring.u_registers.reg_address[0]$_SDFFE_PP0P_/QN -> u_ring.u_registers.status[1]$_SDFF_PP0_/D
  clock_report: status read data into the response      727.8  u_ring.u_registers.own_read_data[18]$_SDFF_PP0_/QN -> u_ring.u_registers.response_data[18]$_SDFFE_PP0P_/D
  clock_report: 
  clock_report: 0 failures
  PASS clock-report

``make clock-report-bad`` put one fault into each of two copies, and the
report failed on both. The project's own checks (``make checks``) ended
there with 9 passed and 0 failed::

  clock_report_bad: budget: the report failed on the fault put in
  clock_report: FAIL read channel rc_soft: setup slack 14.6 ps is under the reserve of 60 ps
  clock_report_bad: renamed: the report failed on the fault put in
  clock_report: FAIL status into the read data register: no timed path
  clock_report: FAIL status into the status register: no timed path
  PASS clock-report-bad
  9 passed, 0 failed

A1's spare count
----------------

``make a1-count`` counts the spare cells of each change from the cell lists
of A0's and A1's final databases (positions in um, then the cell's nets)::

  spare_count: change A: 27 spare cells, 24 receiving pins
  spare_count:   AND2x2_ASAP7_75t_R      13
  spare_count:   AO22x1_ASAP7_75t_R      11
  spare_count:   NAND2x1_ASAP7_75t_R      3
  spare_count:   spare_15_1     AND2x2_ASAP7_75t_R        13.66    52.11  _32963_ a1_dropout_n0 a1_dropout_soft_16
  spare_count:   spare_15_6     AO22x1_ASAP7_75t_R        15.17    52.38  _32965_ a1_dropout_n0 a1_dropout_soft_20 spare_15_low
  spare_count:   spare_23_1     AND2x2_ASAP7_75t_R        33.32    72.09  a1_dropout_n0 a1_dropout_soft_14 net3083
  spare_count:   spare_23_6     AO22x1_ASAP7_75t_R        35.15    72.36  _32967_ a1_dropout_n0 a1_dropout_soft_24 spare_23_low
  spare_count:   spare_30_1     AND2x2_ASAP7_75t_R        13.93    92.07  _32956_ a1_dropout_n1 a1_dropout_soft_0
  spare_count:   spare_30_6     AO22x1_ASAP7_75t_R        14.90    92.61  a1_dropout_n1 a1_dropout_soft_1 net3089 spare_30_low
  spare_count:   spare_38_1     AND2x2_ASAP7_75t_R        33.48   112.32  a1_dropout_n2 a1_dropout_soft_25 net4119
  spare_count:   spare_38_6     AO22x1_ASAP7_75t_R        35.15   112.59  a1_dropout_n2 a1_dropout_soft_28 net5037 spare_38_low
  spare_count:   spare_45_1     AND2x2_ASAP7_75t_R        13.66   132.03  a1_dropout_n2 a1_dropout_soft_22 net3092
  spare_count:   spare_45_6     AO22x1_ASAP7_75t_R        15.17   132.30  a1_dropout_n2 a1_dropout_soft_26 net4194 spare_45_low
  spare_count:   spare_88_0     NAND2x1_ASAP7_75t_R       24.30    67.23  a1_dropout_n0 rc_dropout_buffered
  spare_count:   spare_88_1     AND2x2_ASAP7_75t_R        25.43    67.23  a1_dropout_n0 a1_dropout_soft_10 net3079
  spare_count:   spare_88_6     AO22x1_ASAP7_75t_R        27.32    67.50  _32962_ a1_dropout_n0 a1_dropout_soft_12 spare_88_low
  spare_count:   spare_89_1     AND2x2_ASAP7_75t_R        25.92    77.22  a1_dropout_n0 a1_dropout_soft_2 net3100
  spare_count:   spare_89_6     AO22x1_ASAP7_75t_R        27.54    77.49  a1_dropout_n0 a1_dropout_soft_5 net3105 spare_89_low
  spare_count:   spare_90_1     AND2x2_ASAP7_75t_R        25.87    87.21  _32958_ a1_dropout_n1 a1_dropout_soft_4
  spare_count:   spare_90_6     AO22x1_ASAP7_75t_R        27.43    87.48  a1_dropout_n1 a1_dropout_soft_6 net3106 spare_90_low
  spare_count:   spare_91_0     NAND2x1_ASAP7_75t_R       24.03    97.20  a1_dropout_n1 rc_dropout_buffered
  spare_count:   spare_91_1     AND2x2_ASAP7_75t_R        26.03    97.20  _32960_ a1_dropout_n1 a1_dropout_soft_8
  spare_count:   spare_91_6     AO22x1_ASAP7_75t_R        27.43    97.47  a1_dropout_n1 a1_dropout_soft_9 net3109 spare_91_low
  spare_count:   spare_92_1     AND2x2_ASAP7_75t_R        25.70   106.92  a1_dropout_n1 a1_dropout_soft_13 net3082
  spare_count:   spare_92_6     AO22x1_ASAP7_75t_R        27.59   107.46  a1_dropout_n1 a1_dropout_soft_17 net3086 spare_92_low
  spare_count:   spare_93_1     AND2x2_ASAP7_75t_R        25.60   117.45  a1_dropout_n2 a1_dropout_soft_18 net4113
  spare_count:   spare_93_6     AO22x1_ASAP7_75t_R        27.11   117.45  a1_dropout_n2 a1_dropout_soft_21 net3091 spare_93_low
  spare_count:   spare_94_0     NAND2x1_ASAP7_75t_R       24.35   127.17  a1_dropout_n2 rc_dropout_buffered
  spare_count:   spare_94_1     AND2x2_ASAP7_75t_R        25.81   127.17  a1_dropout_n2 a1_dropout_soft_29 net3705
  spare_count:   spare_94_9     AND2x2_ASAP7_75t_R        25.81   127.71  a1_dropout_n2 a1_dropout_soft_30 net3708
  spare_count:   receives u_ibuf.port_soft\[0\]$_DFF_P_/D
  spare_count:   receives u_ibuf.port_soft\[1\]$_DFF_P_/D
  spare_count:   receives u_ibuf.port_soft\[2\]$_DFF_P_/D
  spare_count:   receives u_ibuf.port_soft\[4\]$_DFF_P_/D
  spare_count:   receives u_ibuf.port_soft\[5\]$_DFF_P_/D
  spare_count:   receives u_ibuf.port_soft\[6\]$_DFF_P_/D
  spare_count:   receives u_ibuf.port_soft\[8\]$_DFF_P_/D
  spare_count:   receives u_ibuf.port_soft\[9\]$_DFF_P_/D
  spare_count:   receives u_ibuf.port_soft\[10\]$_DFF_P_/D
  spare_count:   receives u_ibuf.port_soft\[12\]$_DFF_P_/D
  spare_count:   receives u_ibuf.port_soft\[13\]$_DFF_P_/D
  spare_count:   receives u_ibuf.port_soft\[14\]$_DFF_P_/D
  spare_count:   receives u_ibuf.port_soft\[16\]$_DFF_P_/D
  spare_count:   receives u_ibuf.port_soft\[17\]$_DFF_P_/D
  spare_count:   receives u_ibuf.port_soft\[18\]$_DFF_P_/D
  spare_count:   receives u_ibuf.port_soft\[20\]$_DFF_P_/D
  spare_count:   receives u_ibuf.port_soft\[21\]$_DFF_P_/D
  spare_count:   receives u_ibuf.port_soft\[22\]$_DFF_P_/D
  spare_count:   receives u_ibuf.port_soft\[24\]$_DFF_P_/D
  spare_count:   receives u_ibuf.port_soft\[25\]$_DFF_P_/D
  spare_count:   receives u_ibuf.port_soft\[26\]$_DFF_P_/D
  spare_count:   receives u_ibuf.port_soft\[28\]$_DFF_P_/D
  spare_count:   receives u_ibuf.port_soft\[29\]$_DFF_P_/D
  spare_count:   receives u_ibuf.port_soft\[30\]$_DFF_P_/D
  spare_count: change B: 28 spare cells, 1 receiving pins
  spare_count:   AND2x2_ASAP7_75t_R       3
  spare_count:   AO22x1_ASAP7_75t_R       5
  spare_count:   AOI21x1_ASAP7_75t_R      6
  spare_count:   AOI22x1_ASAP7_75t_R      7
  spare_count:   NAND2x1_ASAP7_75t_R      1
  spare_count:   NOR2x1_ASAP7_75t_R       5
  spare_count:   SDFHx1_ASAP7_75t_R       1
  spare_count:   spare_16_2     NOR2x1_ASAP7_75t_R        54.76    52.11  _01947_ _06935_ a1_edge_write_8
  spare_count:   spare_16_5     AOI22x1_ASAP7_75t_R       53.51    52.65  _06679_ a1_edge_read scan_8_108
  spare_count:   spare_17_1     AND2x2_ASAP7_75t_R        93.26    51.84  a1_edge_status_access a1_edge_zero_high a1_edge_zero_low
  spare_count:   spare_17_2     NOR2x1_ASAP7_75t_R        95.15    51.84  a1_edge_zero_56 a1_edge_zero_7 a1_edge_zero_high
  spare_count:   spare_17_4     AOI21x1_ASAP7_75t_R       91.85    52.38  _03325_ a1_edge_valid_a1 a1_edge_zero_7 spare_17_low
  spare_count:   spare_17_5     AOI22x1_ASAP7_75t_R       93.37    52.38  _03323_ _03324_ a1_edge_zero_56 spare_17_low
  spare_count:   spare_19_1     AND2x2_ASAP7_75t_R       165.94    51.84  a1_edge_event a1_edge_event_buffered
  spare_count:   spare_19_4     AOI21x1_ASAP7_75t_R      164.38    52.38  _06946_ a1_edge_event a1_edge_no_even a1_edge_no_odd
  spare_count:   spare_19_5     AOI22x1_ASAP7_75t_R      165.51    52.38  _06669_ _06672_ a1_edge_high_30 a1_edge_high_31 a1_edge_no_high
  spare_count:   spare_19_6     AO22x1_ASAP7_75t_R       167.56    52.38  a1_edge_no_odd a1_edge_not_high a1_edge_not_low spare_19_low
  spare_count:   spare_20_1     AND2x2_ASAP7_75t_R       173.72    52.11  _04478_ _04479_ a1_edge_not_low
  spare_count:   spare_20_2     NOR2x1_ASAP7_75t_R       175.18    52.11  _04480_ _06585_ a1_edge_low_2
  spare_count:   spare_20_4     AOI21x1_ASAP7_75t_R      172.31    52.38  _04509_ _06671_ a1_edge_high_31
  spare_count:   spare_20_5     AOI22x1_ASAP7_75t_R      173.77    52.38  _04508_ _06668_ a1_edge_high_30
  spare_count:   spare_20_6     AO22x1_ASAP7_75t_R       175.23    52.38  _04510_ _04511_ a1_edge_not_high spare_20_low
  spare_count:   spare_21_4     AOI21x1_ASAP7_75t_R      180.41    52.38  _04481_ _06588_ a1_edge_low_3
  spare_count:   spare_21_5     AOI22x1_ASAP7_75t_R      181.60    52.92  _06584_ _06587_ a1_edge_low_2 a1_edge_low_3 a1_edge_no_low
  spare_count:   spare_21_6     AO22x1_ASAP7_75t_R       181.66    52.38  a1_edge_no_even a1_edge_no_high a1_edge_no_low spare_21_low
  spare_count:   spare_24_0     NAND2x1_ASAP7_75t_R       71.77    72.36  _03321_ _03322_ a1_edge_zero_34
  spare_count:   spare_24_2     NOR2x1_ASAP7_75t_R        75.17    72.09  a1_edge_zero_02 a1_edge_zero_34 a1_edge_zero_low
  spare_count:   spare_24_4     AOI21x1_ASAP7_75t_R       72.09    72.36  _03318_ _03320_ a1_edge_zero_02 spare_24_low
  spare_count:   spare_24_5     AOI22x1_ASAP7_75t_R       73.66    72.36  _03319_ _06936_ a1_edge_valid_a1
  spare_count:   spare_24_6     AO22x1_ASAP7_75t_R        75.17    72.90  _06935_ a1_edge_read a1_edge_read_term spare_24_low
  spare_count:   spare_24_8     SDFHx1_ASAP7_75t_R        72.52    72.63  _05145_ a1_edge_next clknet_leaf_43_clock_tap_bmu_net net2759 scan_8_108
  spare_count:   spare_25_6     AO22x1_ASAP7_75t_R       115.18    72.36  _27321_ a1_edge_read_data a1_edge_read_term a1_edge_status_access
  spare_count:   spare_31_2     NOR2x1_ASAP7_75t_R        55.08    92.07  a1_edge_event_buffered a1_edge_kept a1_edge_not_next
  spare_count:   spare_31_5     AOI22x1_ASAP7_75t_R       54.05    92.61  _06679_ a1_edge_next a1_edge_not_next
  spare_count:   spare_32_4     AOI21x1_ASAP7_75t_R       92.12    92.34  a1_edge_kept a1_edge_status_access a1_edge_write_8 scan_8_108
  spare_count:   receives u_ring.u_registers.own_read_data\[8\]$_SDFF_PP0_/D
  spare_count: PASS, 137842 cells, none added, moved, resized or removed

``make a1-count-bad`` put one fault into each copy of the cell lists, and
the count failed on each::

  spare_count_bad: moved: the count failed on the fault put in
  spare_count: FAIL cell _36569_ was moved from 104436 6750 R180 PLACED to 104490 6750 R180 PLACED
  spare_count_bad: resized: the count failed on the fault put in
  spare_count: FAIL cell _36569_ was resized from INVx1_ASAP7_75t_R to INVx2_ASAP7_75t_R
  spare_count_bad: removed: the count failed on the fault put in
  spare_count: FAIL cell _36569_ (INVx1_ASAP7_75t_R) was removed
  spare_count_bad: rewired: the count failed on the fault put in
  spare_count: FAIL cell _36569_, not a spare, has pin Y moved from net3219 to a1_edge_next
  spare_count_bad: stray_spare: the count failed on the fault put in
  spare_count: FAIL spare spare_0_0 was rewired with the nets of no change
  spare_count_bad: over_limit: the count failed on the fault put in
  spare_count: FAIL change A uses 55 spare cells, more than 30

Layers, masks and the exception list
------------------------------------

``make a1-layers`` compares every layer at M1 and below and every placed
cell of A0's and A1's GDS. ``make a1-layers-bad`` planted an M1 rectangle
in one copy and moved a cell by one site in another::

  layer_compare: PASS, 137842 placed cells and 21 frozen layers equal
  plant_gds: rectangle on 19/0
  plant_gds: moved DECAPx10_ASAP7_75t_R by one site
  layer_compare_bad: m1_shape: the comparison failed on the fault put in
  layer_compare: FAIL layer 19/0 differs in 1 places, first at (0.000, 0.000)
  layer_compare_bad: moved_cell: the comparison failed on the fault put in
  layer_compare: FAIL placed cells differ: only in the start [('DECAPx10_ASAP7_75t_R', 'r0 480600,116640')], only in the change [('DECAPx10_ASAP7_75t_R', 'r0 480816,116640')]

``make a1-masks`` compares the masks above M1, and ``make a1-masks-bad``
planted an M8 rectangle::

  mask_compare: 12 of 17 masks above M1 differ: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
  mask_compare: PASS, every differing mask is among the 12 that the change may alter: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
  plant_gds: rectangle on 80/0
  mask_compare_bad: m8_shape: the comparison failed on the fault put in
  mask_compare: FAIL mask M8 differs, which the change may not touch (1 places within (0.000, 0.000) to (0.100, 0.100))

``make a1-except-probe`` made its prerequisites first (the patched sources
and their synthesis), then planted an M1 wire on a net outside the
exception list and one on a listed net, in copies of A1's DEF::

  except_probe: A1 layout build/turmeric_idr/a1/final/turmeric_idr.def, exception list build/turmeric_idr/a1/final/frozen_except.txt (127 nets)
  except_probe: outside the list: M1 wire on _00001_ from (104.571, 6.939) um, 0.27 um long
  except_probe: listed: M1 wire on _01947_ from (54.891, 52.299) um, 0.27 um long
  except_probe: outside: frozen layer/M1 fail 1 changes: _00001_ (wire new at 104.571 6.939)
  except_probe: listed: frozen layer/M1 pass 0 changes
  except_probe: listed: make a1-layers failed: layer_compare: FAIL layer 19/0 differs in 3 places, first at (55.062, 52.290) (54.900, 52.290) (55.116, 52.290)

Equivalence and the ``STATUS`` unit test
----------------------------------------

``make a1-equivalence`` renamed the stage hints of the patched RTL's
synthesis to the ECO's registers (``ladder_names: 26 registers renamed, 0
without an instance``) and proved ``build/turmeric_idr/a1/final/turmeric_idr.v``
equal to the patched RTL. The equivalence checker's verdict was equivalent
(exit 0), with its certificate accepted, in mode replace, with registers
free (not paired one to one), ``scan_en`` held at 0, the golden powering up
in whatever state serves, clocks and resets not searched for glitches, 12
boxes compared at their pins alone, and 96,717 instances of the candidate
dropped, which is the number of fill, decap and tap cells (137,842 less
41,125). The checker's own line is kept in
``tools/logs/signoff_1_2_a1_equivalence.log``.

``make a1-unit`` ran the exact-cycle unit test of ``STATUS`` in the
simulator (``status_edge: PASS, 4303 checks``), and ``make a1-unit-bad``
ran it on 14 copies of the A1 register module with one fault each, all of
which failed::

  status_edge_bad: access_refused: failed on served, 898 times
  status_edge: FAIL served: STATUS read refused: after power-up reset
  status_edge_bad: acknowledge_held: failed on handshake, 901 times
  status_edge: FAIL handshake: address 0x02: the handshake did not end within 20 cycles
  status_edge_bad: bus_cycle_held: failed on bus, 286 times
  status_edge: FAIL bus: 11 bus cycles in one access
  status_edge_bad: edge_clear_on_bit_7: failed on cleared, 3 times
  status_edge: FAIL cleared: after a write of 1 to bit 0: STATUS reads 0x0000003e, expected 0x0000013e
  status_edge_bad: edge_clear_wins: failed on edge_clear_meets_event, 4 times
  status_edge: FAIL edge_clear_meets_event: bit 8 is 0 afterwards, expected 1: write 0x02 data 0x00000100, bits clear before, event in cycle 0 from the bus cycle
  status_edge_bad: edge_cleared_by_any_write: failed on kept, 2 times
  status_edge: FAIL kept: after a write of 0: STATUS reads 0x0000003f, expected 0x0000013f
  status_edge_bad: edge_kept_through_reset: failed on reset, 4 times
  status_edge: FAIL reset: after power-up reset: STATUS reads 0x00000X00, expected 0x00000000
  status_edge_bad: edge_lost_in_access: failed on edge_event_in_access, 11 times
  status_edge: FAIL edge_event_in_access: bit 8 is 0 afterwards, expected 1: write 0x02 data 0x0000003f, bits clear before, event in cycle 0 from the bus cycle
  status_edge_bad: edge_read_at_bit_7: failed on read_value, 17 times
  status_edge: FAIL read_value: STATUS reads 0x00000080 after an event on bit 8 alone
  status_edge_bad: edge_set_late: failed on edge_clear_after_event, 4 times
  status_edge: FAIL edge_clear_after_event: bit 8 is 1 afterwards, expected 0: write 0x02 data 0x00000100, bits clear before, event in cycle -1 from the bus cycle
  status_edge_bad: status_clear_wins: failed on status_clear_meets_event, 26 times
  status_edge: FAIL status_clear_meets_event: bit 0 is 0 afterwards, expected 1: write 0x02 data 0x0000003f, bits clear before, event in cycle -1 from the bus cycle
  status_edge_bad: status_lost_in_access: failed on status_event_in_access, 65 times
  status_edge: FAIL status_event_in_access: bit 0 is 0 afterwards, expected 1: write 0x02 data 0x00000100, bits clear before, event in cycle -1 from the bus cycle
  status_edge_bad: status_set_late: failed on status_clear_after_event, 26 times
  status_edge: FAIL status_clear_after_event: bit 0 is 1 afterwards, expected 0: write 0x02 data 0x0000003f, bits clear before, event in cycle -2 from the bus cycle
  status_edge_bad: status_without_boundary: failed on status_read_timing, 6 times
  status_edge: FAIL status_read_timing: bit 0 read as 1, expected 0: read 0x02 data 0x00000000, bits clear before, event in cycle -1 from the bus cycle

The project's checks on the A1 layout
-------------------------------------

``make a1-checks`` ran the scan flush on A1's final netlist, the four-state
runs after reset on the patched RTL and on A1's netlist, the layout targets
and the clock report on A1's database::

  sim_netlist: build/turmeric_idr/a1/checks/scan/netlist.v, 9825 LVT and SLVT cells renamed
  scan_flush: chain 14: 472 flops (0 falling, 472 rising), expect 472 cycles, not inverted
  scan_flush: chain 13: 472 flops (0 falling, 472 rising), expect 472 cycles, not inverted
  scan_flush: chain 12: 472 flops (0 falling, 472 rising), expect 472 cycles, not inverted
  scan_flush: chain 11: 473 flops (0 falling, 473 rising), expect 473 cycles, inverted
  scan_flush: chain 10: 472 flops (0 falling, 472 rising), expect 472 cycles, not inverted
  scan_flush: chain 9: 472 flops (0 falling, 472 rising), expect 472 cycles, not inverted
  scan_flush: chain 8: 472 flops (0 falling, 472 rising), expect 472 cycles, not inverted
  scan_flush: chain 7: 473 flops (0 falling, 473 rising), expect 473 cycles, inverted
  scan_flush: chain 6: 472 flops (0 falling, 472 rising), expect 472 cycles, not inverted
  scan_flush: chain 5: 472 flops (0 falling, 472 rising), expect 472 cycles, not inverted
  scan_flush: chain 4: 472 flops (0 falling, 472 rising), expect 472 cycles, not inverted
  scan_flush: chain 3: 473 flops (0 falling, 473 rising), expect 473 cycles, inverted
  scan_flush: chain 2: 472 flops (0 falling, 472 rising), expect 472 cycles, not inverted
  scan_flush: chain 1: 472 flops (0 falling, 472 rising), expect 472 cycles, not inverted
  scan_flush: chain 0: 473 flops (0 falling, 473 rising), expect 473 cycles, inverted
  scan_flush: chain 15: 147 flops (0 falling, 147 rising), expect 147 cycles, inverted
  scan_flush: 16 chains, 7231 scan flops
  scan_flush: chain 0: 473 cycles, inverted, 1010 bits matched
  scan_flush: chain 1: 472 cycles, 1010 bits matched
  scan_flush: chain 2: 472 cycles, 1010 bits matched
  scan_flush: chain 3: 473 cycles, inverted, 1010 bits matched
  scan_flush: chain 4: 472 cycles, 1010 bits matched
  scan_flush: chain 5: 472 cycles, 1010 bits matched
  scan_flush: chain 6: 472 cycles, 1010 bits matched
  scan_flush: chain 7: 473 cycles, inverted, 1010 bits matched
  scan_flush: chain 8: 472 cycles, 1010 bits matched
  scan_flush: chain 9: 472 cycles, 1010 bits matched
  scan_flush: chain 10: 472 cycles, 1010 bits matched
  scan_flush: chain 11: 473 cycles, inverted, 1010 bits matched
  scan_flush: chain 12: 472 cycles, 1010 bits matched
  scan_flush: chain 13: 472 cycles, 1010 bits matched
  scan_flush: chain 14: 472 cycles, 1010 bits matched
  scan_flush: chain 15: 147 cycles, inverted, 1010 bits matched
  scan_flush: PASS 16 chains, 1483 shift cycles
  PASS scan-flush
  xcheck: together
  xcheck: 6029 clk and 335 ring_clk edges, 56 beats and 4 segments taken at C1, 14 ring_out ones
  xcheck: PASS
  xcheck: ring_first
  xcheck: 6014 clk and 334 ring_clk edges, 56 beats and 4 segments taken at C1, 14 ring_out ones
  xcheck: PASS
  PASS xcheck
  sim_netlist: build/turmeric_idr/a1/checks/xcheck/netlist.v, 9825 LVT and SLVT cells renamed
  xcheck: together
  xcheck: 6029 clk and 335 ring_clk edges, 56 beats and 4 segments taken at C1, 14 ring_out ones
  xcheck: PASS
  xcheck: ring_first
  xcheck: 6014 clk and 334 ring_clk edges, 56 beats and 4 segments taken at C1, 14 ring_out ones
  xcheck: PASS
  PASS xcheck-netlist
  check_targets: build/turmeric_idr/a1/final/turmeric_idr.def: 137842 instances, 41125 without fill, decap and tap cells
  check_targets: SLVT 649 of 41125 instances (1.58%), 1554 of all 137842 (1.13%), limit 32%
  check_targets: 912 spare cells (101 scan flops) in 99 groups, 2.22% of 41125 instances
  check_targets: spare cells by type: AND2x2 102 AO22x1 101 AOI21x1 101 AOI22x1 101 BUFx2 101 INVx1 101 NAND2x1 102 NOR2x1 102 SDFHx1 101
  check_targets: farthest instance from a spare group: _59741_ at 18.09 um
  check_targets: 101 spare flops on 53 clock nets of clk, none behind a clock gate
  check_targets: 0 failures
  PASS targets-check
  clock_report: build/turmeric_idr/a1/final/turmeric_idr.odb with constraints/func.sdc
  clock_report: 
  clock_report: Insertion delay over every register, and its spread (ps)
  clock_report: clock     corner   registers      min     mean      max   spread
  clock_report: clk       slow          7087    261.4    274.3    292.2     30.9
  clock_report: clk       typical       7087    195.6    205.8    218.8     23.1
  clock_report: clk       fast          7087    155.9    167.9    180.2     24.3
  clock_report: ring_clk  slow           150    109.6    114.3    116.4      6.8
  clock_report: ring_clk  typical        150     80.5     85.2     86.7      6.2
  clock_report: ring_clk  fast           150     64.4     69.1     70.5      6.1
  clock_report:
  clock_report: Setup slack at the slow corner against a reserve of 60 ps
  clock_report: group                                   slack  worst path
  clock_report: read channel rc_valid                   374.2  rc_valid -> u_ibuf.port_valid$_SDFF_PP0_/D
  clock_report: read channel rc_track                   361.0  rc_track[2] -> u_ibuf.port_track[2]$_DFF_P_/D
  clock_report: read channel rc_soft                    314.6  rc_soft[25] -> u_ibuf.port_soft[24]$_DFF_P_/D
  clock_report: read channel rc_mark                    366.1  rc_mark -> u_ibuf.port_mark$_DFF_P_/D
  clock_report: read channel rc_mark_pos                368.1  rc_mark_pos[1] -> u_ibuf.port_mark_pos[1]$_DFF_P_/D
  clock_report: read channel rc_dropout                     -  no path: the pin is unread in A0
  clock_report: status into the read data register      207.6  u_ring.u_registers.reg_address[0]$_SDFFE_PP0P_/QN -> u_ring.u_registers.own_read_data[1]$_SDFF_PP0_/D
  clock_report: status into the status register         369.0  u_ring.u_registers.reg_address[0]$_SDFFE_PP0P_/QN -> u_ring.u_registers.status[1]$_SDFF_PP0_/D
  clock_report: status read data into the response      727.8  u_ring.u_registers.own_read_data[18]$_SDFF_PP0_/QN -> u_ring.u_registers.response_data[18]$_SDFFE_PP0P_/D
  clock_report:

The sections below come from each run's output folder and its layout,
written by ``scripts/run_record.py``.

.. include:: excerpts/signoff_1_2_a0.rst

.. include:: excerpts/signoff_1_2_a1.rst

Not run
=======

Neither run judged the SRAMs' insides (black boxes with only typical
timing, so their paths and the SRAM clock offset are estimates), and the
DRC deck ran on the windows that the command chooses.

This section said before that the command's gate simulation of A1 ran on
the synthesized patched RTL alone. It was corrected on 2026-12-22 from the
run's ``gatesim`` logs (``build/signoff/turmeric_idr_a1/gatesim/synth/`` and
``final/``): the bench's 12 runs, from four starts each, ran on the
synthesized patched RTL (``build/turmeric_idr/a1/synth/turmeric_idr.v``) and
on the netlist that the command wrote from the ECO's final DEF, and all 48
passed on each.
