==============================================
Whole sign-off of release 1.4 (``signoff_1_4``)
==============================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
3283026 with an empty build folder: synthesis, the layout flow, the A1 ECO,
the views, every project check and the four sign-off configurations, in
112 minutes. Its final DEFs have the MD5 sums of the working build that the
trials of ``runs/release_1_4.rst`` ended on (A0 96a488bc..., A1
d722b935...). The trials, and how each figure moved, are in
``runs/release_1_4.rst``.

Verdicts
========

::

  == signoff run turmeric_idr
  SIGNOFF PASS turmeric_idr: 29 passed; not applicable: frozen, antenna, levels, faults, record
  == signoff run turmeric_idr_a1
  SIGNOFF FAIL turmeric_idr_a1 (not signed off): 29 passed; failed: frozen; not applicable: antenna, levels, faults, record
  == signoff run turmeric_idr_1ghz
  SIGNOFF PASS turmeric_idr_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record

A1's ``frozen`` failed on the committed exception list, which still named
release 1.3's nets: 5 V1 cuts of the new A0's ECO were outside it and 4
names matched no change. The list is written by ``make a1-frozen-except``
from the ECO stage's record of changed V1 cuts, which named a cut that
stays in place with the same via, but joins another net, as a change; the
frozen check, which compares the mask, does not. ``flow/eco_splice.py`` now
leaves such cuts out (commit 85b38ec), the list holds 127 nets, and the
frozen check alone passed with it on the same A1 layout (run
``frozen_probe``, 9 of 9 items). The run of ``turmeric_idr_1ghz_a1`` was
stopped, since it would have failed the same way. Both A1 configurations
then ran again with ``--record`` on the same build, in the same clone moved
to commit 167123e, which changed only that list, the ECO script's naming
and two goals (cell area at most 6,133.12 um2, power at 900 MHz at most
55.361 mW); the A0 figures meet both::

  == turmeric_idr_a1
  PASS  frozen       9 of 9 items passed, 347 s
          note: layer/M1: frozen.except allows 127 changes
  SIGNOFF PASS turmeric_idr_a1: 30 passed; not applicable: antenna, levels, faults, record
  == turmeric_idr_1ghz_a1
  PASS  frozen       9 of 9 items passed, 324 s
          note: layer/M1: frozen.except allows 127 changes
  SIGNOFF PASS turmeric_idr_1ghz_a1: 30 passed; not applicable: antenna, levels, faults, record

A1's figures: setup +140.6 ps at 900 MHz and +61.2 ps at 1 GHz, hold
+11.7 ps in both modes, port skew 35.7 ps, ``clock_skew_ns`` 49.2 ps,
power 54.929 mW at 900 MHz and 60.780 mW at 1 GHz, IR drop 1.75% and
1.94%, ``nets_rerouted`` 131. ``make a1-hold`` (on the A1 run of ``make
signoff``, whose timing that run's ``frozen`` failure did not touch)
passed: the reserve set keeps +26.1 ps, the loads of the rerouted nets
+30.1 ps and the new paths into spare flops +44.8 ps, the worst change
-1.4 ps against the 5 ps reserve. ``make a1-clock-report``: ``rc_soft``
+71.8 ps, ``rc_dropout`` +85.0 ps, bit 8 of the read data +110.2 ps and the
other bits +120.2 ps at 1 GHz, each above the 30 ps guard.

Every project check of ``make signoff`` passed (``checks``: 11 of 11 and
the A1 checks 5 of 5, with ``clock-report``, ``tap-corrections-check``,
``tap-corrections-bad``, ``scan-flush`` through the lockup latch,
``targets-check``, ``a1-clock-report``, ``lef-compare``, ``hold-buffers``,
``power-groups``, ``hold-correlation``, ``a1-hold`` and ``vt-share`` among
them), and each bad-input check failed on its faults as it should.

Before and after
================

.. list-table::
   :header-rows: 1
   :widths: 30 25 30 15

   * - item
     - release 1.3 (``signoff_1_3b``)
     - release 1.4 (``signoff_1_4``)
     - target
   * - skew of the balanced tree at SS
     - 40.6 ps over all registers
     - 23.9 ps over the 6,798 registers below the column taps (clock
       report); the command's ``clock_skew_ns``, which counts the early
       branch, 47.7 ps
     - at most 30 ps
   * - early branch, offset from the balanced tree's mean
     - 
     - 38.1 ps at SS, 26.4 ps at TT, 20.3 ps at FF; its farthest register
       37.4 ps from the mean over every register at SS
     - within the window less 10 ps (40 ps at 1 GHz)
   * - SRAM branches, offset ahead of the mean
     - 80 to 102 ps at SS (release 1.2)
     - 86.4 to 106.7 ps at SS, 48.9 to 69.6 ps at FF
     - 
   * - port skew (the command)
     - 21.8 ps
     - 35.5 ps at SS, 24.4 ps at TT, 18.7 ps at FF, at most 50 ps at 1 GHz
       and 55.55 ps at 900 MHz
     - 10 ps to spare at every corner
   * - column taps' routed means at SS
     - spread 19.5 ps; ACS 3.9 ps after BMU
     - spread 4.5 ps (253.4 to 257.9 ps); ACS 4.5 ps after BMU
     - within 8 ps; ACS within 3 ps of 3.9 ps
   * - hold buffers
     - 1,481: port 1,282, across leaves 55, other 144
     - 691: port 450 (read channel 145, C1 1, pass-through 289, ring 0,
       scan 15), across leaves 88, within a leaf 114, other 39; 56.8 um2
     - at most 700, pass-through at most 300
   * - setup at SS
     - +61.4 ps at 1 GHz, +172.4 ps at 900 MHz
     - +61.4 ps at 1 GHz, +170.0 ps at 900 MHz
     - at least +50 ps at 1 GHz
   * - hold at FF, func and scan_shift
     - +12.6 ps
     - +12.4 ps in both, on ``pt_in[155]``; output hold +64.3 ps
       (``c1_data[25]``); SRAM inputs +28.1 ps; scan links +13.4 ps
     - at or above 0
   * - hold margin
     - 13 ps set, 13.2 ps asked
     - 20.5 ps set, 19.1 ps asked (worst loss below 40 ps 16.1 ps);
       pass-through inputs 10 ps set, 8.6 ps asked (5.6 ps)
     - a guard of at least 3 ps
   * - late changes' reserves on A0 (1 GHz, SS)
     - ``rc_soft`` 235.0 against 209.0 ps
     - ``rc_soft`` 219.9 against 209.0; bit 8 278.4 against 176.5; other
       bits 193.8 against 92.5; status register 384.3 against 92.3 ps
     - the ECO's cost plus 30 ps
   * - ``cell_area_um2``
     - 6,133.12 um2
     - 6,024.00 um2
     - no higher
   * - ``power_mw`` at 900 MHz
     - 55.361 mW
     - 54.923 mW (1 GHz: 60.772 mW)
     - no higher
   * - SLVT
     - 0%
     - 1.12%: 452 clock-tree buffers (of 453 in the clock class), none
       named, none elsewhere
     - at most 32%, by class
   * - IR drop
     - 1.75% at 900 MHz, 1.94% at 1 GHz
     - 1.75%, 1.94%
     - at most 2.5%
   * - spares
     - 912, 2.22%, within 18.0 um
     - 912, 2.27% of 40,200, within 17.98 um; 101 spare flops on 50 clock
       nets, none behind a gate, none on the early branch
     - within 25 um
   * - LEF and pin order
     - equal to release 1.2's
     - equal to release 1.2's (744 pins in order)
     - equal

Clock report by column and branch
=================================

From ``make clock-report`` on the final layout (mean register arrival
below each tap, midway between early and late, in ps)::

  tap                      registers     slow  typical     fast
  clock_tap_acs                  516    257.9    199.5    169.5
  clock_tap_bmu                 1723    253.4    194.9    164.5
  clock_tap_corridor            1018    256.6    200.2    170.7
  clock_tap_east                 180    254.8    197.7    167.7
  clock_tap_input               1538    255.5    199.8    170.1
  clock_tap_pass                 289    216.7    170.5    146.3
  clock_tap_survivor            1823    253.5    193.5    162.0

  corner   registers      min     mean      max     skew       taps  branch lead   branch off
  slow          6798    242.0    254.8    265.9     23.9        4.5         38.1         37.4
  typical       6798    184.6    196.9    204.4     19.8        6.7         26.4         26.2
  fast          6798    153.5    166.5    174.8     21.3        8.7         20.3         20.5

  interface      clock     corner   registers      min     mean      max     off mean
  read channel   clk       slow            40    252.7    254.8    257.2          4.0
  read channel   clk       fast            40    168.7    170.2    172.8          7.1
  C1 decoder     clk       slow           172    252.8    254.9    255.8          2.6
  C1 decoder     clk       fast           172    166.8    167.8    168.7          3.0
  pass-through   clk       slow           578    215.8    238.0    260.4         37.4
  pass-through   clk       fast           578    145.2    159.8    174.6         20.5

The read channel's port registers and C1's stay at the mean (R37, R38);
the pass-through rows hold stage one on the branch and stage two at the
mean. The estimate beside the routed figure, from the stage logs of this
build (mean at SS, ps):

.. list-table::
   :header-rows: 1

   * - tap
     - tree stage, placement estimate
     - global-route stage, global routes, once balanced
     - routed (clock report)
   * - input
     - 271.6
     - 290.3
     - 255.5
   * - bmu
     - 279.0
     - 290.3
     - 253.4
   * - acs
     - 284.6
     - 294.9
     - 257.9
   * - corridor
     - 274.7
     - 292.0
     - 256.6
   * - survivor
     - 271.0
     - 298.8
     - 253.5
   * - east
     - 278.1
     - 288.2
     - 254.8
   * - pass (early branch)
     - 242.7
     - 249.9
     - 216.7

The estimates are the late arrival at SS and the routed figure the middle
of early and late, so each column runs some 35 ps apart; what the
corrections take out is the difference between columns. With them the
tree stage predicted the column taps within 6.3 ps and the global-route
stage within 4.5 ps, ACS 4.5 ps after BMU; routed, 4.5 ps and 4.5 ps.

The 1 GHz wall at each stage, worst setup at SS on the stage's own
estimate: tree stage +58.7 ps after its repair; global-route stage +0.6 ps
on the global routes before its repair, +0.1 ps once the taps were sized
again, +53.3 ps after its repair; final stage +51.9 ps on the flow's
extraction; sign-off +61.4 ps.

Scan across the branch
======================

The tree stage put the branch's 289 flops into chain 2 as one
run and stitched its one link out, ``u_pass_north.q[0]`` to
``spare_49_8`` (86.7 um, 57.3 ps of bare hold on placement estimates),
through the lockup latch ``scan_lockup_0``. No chain ends on the branch
(the stage stops otherwise), no spare flop hangs on it (the tree stage
stops if any register but pass-through stage one's is found below its
tap, and ``make targets-check`` finds the 101 spare flops on 50 clock nets
of the balanced tree), and ``make scan-flush`` shifted all 16 chains
through, the latch included. Scan-shift hold at FF is +12.4 ps, on the
same pass-through input as in func; the scan links' least is +13.4 ps.

Hold buffers by class and interface
===================================

From ``make hold-buffers``::

  class                       buffers   area um2   share
  port                            450     39.133   65.1%
    port: read channel            145     12.233   21.0%
    port: C1 decoder                1      0.073    0.1%
    port: pass-through            289     25.588   41.8%
    port: register ring             0      0.000    0.0%
    port: scan                     15      1.239    2.2%
  SRAM input                        0      0.000    0.0%
  scan link across leaves          88      6.532   12.7%
  scan link within a leaf         114      8.311   16.5%
  other data path                  39      2.843    5.6%
  total                           691     56.818  100.0%

The read channel took more than in release 1.3 (its bits are repaired to
the common margin of 20.5 ps, against 13 ps), and so did the scan links;
the pass-through took one a bit against release 1.3's four.

Threshold classes
=================

From ``make vt-share``::

  SLVT by class            instances    SLVT  of class  of all
  clock network                  453     452     99.8%   1.12%
  named instances                  0       0      0.0%   0.00%
  rest                         39735       0      0.0%   0.00%
  total                        40188     452      1.1%   1.12%

  threshold class    cells  leakage mW   share
  RVT                33825     0.00477    0.3%
  LVT                 5911     0.00564    0.4%
  SLVT                 452     0.02170    1.4%
  SRAMs                 12     1.54680   98.0%

The clock class's one RVT cell is the early branch's pad. Power by group at
900 MHz (``make power-groups``): clock network 2.890 mW (release 1.3
2.817), registers 5.703, combinational logic 3.407, hold buffers 0.128
(0.556), SRAMs 42.796; total 54.923 mW.

Excerpts
========

The worst paths of each run, with the layout picture, are in
``runs/excerpts/signoff_1_4_a0.rst`` and ``runs/excerpts/signoff_1_4_1ghz.rst``
(written by ``make run-record``). At 1 GHz the worst setup paths are still
the BMU's branch metrics into the ACS path metrics (+61.4 ps), and the
worst hold paths are the pass-through inputs (+12.4 ps).

.. image:: excerpts/signoff_1_4_1ghz.png

Release runs
============

``signoff run --release`` ran in the same clone, moved to commit 3c5716b
(records, README and the figures that ``--record`` wrote; no input of the
layout changed), on the same build, each with its own output folder::

  signoff run signoff/turmeric_idr.toml -D build=turmeric_idr --release --out build/signoff/release_1_4_a0
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS turmeric_idr: 30 passed; not applicable: frozen, antenna, levels, faults

  signoff run signoff/turmeric_idr_1ghz.toml -D build=turmeric_idr --release --out build/signoff/release_1_4_1ghz
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS turmeric_idr_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults

The 1 GHz run gave the figures of ``signoff_1_4_1ghz`` (setup +61.4 ps,
hold +12.4 ps, power 60.772 mW). The first gave the figures of
``signoff_1_4_a0`` (setup +170.0 ps, hold +12.4 ps,
power 54.923 mW, cell area 6,024.00 um2), and the goals of release 1.4
(cell area at most 6,133.12 um2, power at most 55.361 mW) passed.

The clone then moved to commit 1679342, which changes only ``README.md``
and ``runs/`` from 3c5716b, and the two A1 configurations ran the same way
on the same build::

  signoff run signoff/turmeric_idr_a1.toml -D build=turmeric_idr --release --out build/signoff/release_1_4_a1
  PASS  rebuilt      10 of 10 items passed, 7 s
  PASS  frozen       9 of 9 items passed, 526 s
          note: layer/M1: frozen.except allows 127 changes
  PASS  gatesim      24 of 24 items passed, 1165 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS turmeric_idr_a1: 31 passed; not applicable: antenna, levels, faults

  signoff run signoff/turmeric_idr_1ghz_a1.toml -D build=turmeric_idr --release --out build/signoff/release_1_4_1ghz_a1
  PASS  rebuilt      10 of 10 items passed, 7 s
  PASS  frozen       9 of 9 items passed, 434 s
          note: layer/M1: frozen.except allows 127 changes
  PASS  gatesim      24 of 24 items passed, 1237 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS turmeric_idr_1ghz_a1: 31 passed; not applicable: antenna, levels, faults

They gave the figures of ``signoff_1_4_a1`` (setup +140.6 ps, hold
+11.7 ps, power 54.929 mW, cell area 6,024.00 um2) and
``signoff_1_4_1ghz_a1`` (setup +61.2 ps, hold +11.7 ps, power 60.78 mW).
Each gate simulation ran the 12 runs from three random starts and from all
ones on the synthesized patched RTL and on the netlist written from the
ECO's final DEF, 48 runs on each, all passing. The four release runs pass,
so release 1.4 is commit 1679342.
