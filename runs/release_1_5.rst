==================================================
Release 1.5: SRAM clock gating and power recovery
==================================================

The plan is the section "Release 1.5: SRAM clock gating" of
``doc/plan.rst``; the review findings are R41 and R42 of
``doc/design_review.rst``. Release 1.4's layout (commit 1679342) was the
start: its outline, pins and their order, SRAM placement, power grid,
constraints, port budgets, clock structure and A1 ECO stage stay.

The reason: release 1.4's power by SRAM
=======================================

Run ``power_1_4``: the sign-off command's power check alone
(``--only power``) on release 1.4's layout, built again from a clean clone
of commit 1679342; it gave ``power_mw`` 54.923 mW at 900 MHz, equal to
``signoff_1_4_a0``. ``make power-groups`` (``scripts/power_groups.py``)
split it by group and each SRAM into its clock pin, its other pins, its
leakage and the power that the configuration adds to each macro
(``power.macro_mw``, the specification's 2.0 and 0.5 mW). The clock pin's
share is its transitions in the workload's activity times the 1.345 pJ
that the macro's view states for each; "edges/cycle" is the clock pin's
transitions against those of ``clk``, "access" the share of the run's time
with ``ce_in`` high. Both are averages over the whole workload run of
59.0 us, which holds the configuration and the drain as well as the
sustained part, so they lie under the plan's rates at sustained load
(about 3% for an input SRAM, 23.7% and 20.7% for survivor SRAMs 0 and 2
and 1 and 3). The ratio of the two survivor rates, 1.143, is the plan's
(23.7 / 20.7 = 1.145): pair word p lies in the pair's first SRAM for
p < 256 (design review R42).

::

  group                    cells        mW   share
  clock network              510     2.890    5.3%
  registers                 7238     5.703   10.4%
  combinational logic      31749     3.407    6.2%
  hold buffers               691     0.128    0.2%
  SRAMs                       12    42.796   77.9%
  total                   142535    54.923  100.0%

  SRAMs by instance, estimates that rest on the macro views' stated energies and the configuration's power.macro_mw (mW)
  instance                             cell               edges/cycle  access clock pin other pins  leakage   added   total
  u_ibuf.g_track[0].u_sram.u_macro     fakeram7_256x32         1.0000  0.0197     2.419      0.002    0.129   0.500   3.050
  u_ibuf.g_track[1].u_sram.u_macro     fakeram7_256x32         1.0000  0.0197     2.419      0.001    0.129   0.500   3.049
  u_ibuf.g_track[2].u_sram.u_macro     fakeram7_256x32         1.0000  0.0192     2.419      0.001    0.129   0.500   3.049
  u_ibuf.g_track[3].u_sram.u_macro     fakeram7_256x32         1.0000  0.0187     2.419      0.002    0.129   0.500   3.050
  u_ibuf.g_track[4].u_sram.u_macro     fakeram7_256x32         1.0000  0.0196     2.419      0.002    0.129   0.500   3.050
  u_ibuf.g_track[5].u_sram.u_macro     fakeram7_256x32         1.0000  0.0194     2.419      0.001    0.129   0.500   3.049
  u_ibuf.g_track[6].u_sram.u_macro     fakeram7_256x32         1.0000  0.0189     2.419      0.002    0.129   0.500   3.050
  u_ibuf.g_track[7].u_sram.u_macro     fakeram7_256x32         1.0000  0.0183     2.419      0.002    0.129   0.500   3.050
  u_surv.g_bank[0].u_sram.u_macro      fakeram7_256x256        1.0000  0.1543     2.419      0.038    0.129   2.000   4.585
  u_surv.g_bank[1].u_sram.u_macro      fakeram7_256x256        1.0000  0.1350     2.419      0.067    0.129   2.000   4.615
  u_surv.g_bank[2].u_sram.u_macro      fakeram7_256x256        1.0000  0.1543     2.419      0.035    0.129   2.000   4.583
  u_surv.g_bank[3].u_sram.u_macro      fakeram7_256x256        1.0000  0.1350     2.419      0.068    0.129   2.000   4.616
  SRAMs                                12                                        29.029      0.220    1.547  12.000  42.796

The SRAMs' clock pins drew 29.029 mW of the 54.923 mW, on every cycle,
while an SRAM acted on 1.8% to 15.4% of them. This is the reason for the
RTL change of release 1.5: each SRAM's clock gated by its own access
enable, in its wrapper.

Trials
======

Each trial is one run of the layout flow on the RTL of commit 5d84b75,
about three minutes on 8 threads, read with ``make clock-report`` (the
flow's extraction, at 1 GHz) and counted with ``make hold-buffers``. Three
were also timed by the sign-off command with ``--only
power,slack,clocks,electrical`` at 900 MHz and ``--only power,slack,clocks``
at 1 GHz (``trial_1_5a`` to ``trial_1_5c``). Release 1.4's layout, built
again (``power_1_4``), gave a mean register arrival of 253.2 ps at SS and
SRAM leads of 86.4 to 106.7 ps there. "Skew / taps" is the balanced tree's
skew and the spread of the column taps' routed means at SS; "branch" the
early branch's farthest register from the mean over every register at SS;
"hold (pt)" the hold buffers, with those on pass-through inputs; "setup"
the worst setup slack at SS at 1 GHz at sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 8 12 8 22

   * - trial
     - change
     - skew / taps (ps)
     - branch (ps)
     - hold (pt)
     - setup (ps)
     - outcome
   * - T1a
     - each SRAM's gate, ICGx5, beside its clock pin in place of the
       BUFx12f, the SRAM left on the gate while the trees are built
     - 
     - 
     - 752 at the tree stage
     - 
     - the tree builder put a BUFx24 between each gate and its SRAM: the
       SRAMs led their leaves by 33.2 to 39.6 ps at FF on placement
       estimates, against 48.2 to 53.4 ps in release 1.4's build
   * - T1b
     - the gate sized to ICGx8DC, whose drive into 25 fF matches the
       BUFx12f's by the Liberty views
     - 
     - 
     - 804 at the tree stage
     - 
     - the same buffer: 34.9 to 42.1 ps
   * - T1c
     - both of the gate's clock pins off while the trees are built; the
       SRAM joins its gate after them
     - 22.8 / 5.2
     - 36.5
     - not counted
     - +78.7
     - leads 47.3 to 61.5 ps at FF on estimates, 99.1 to 120.6 ps at SS
       routed; every register 17.9 ps later than in release 1.4 (mean
       271.1 ps at SS): the input column's tree came out six levels deep
       (155.0 to 161.2 ps); ``rc_soft`` keeps 170.4 ps against its reserve
       of 209.0 ps (fail); 27.677 mW at 900 MHz (``trial_1_5a``)
   * - T2
     - the SRAMs' gates, whose nets had no sink then, left out of the list
       of gate nets that the tree builder builds first
     - 21.6 / 5.7
     - 33.0
     - 842 (294)
     - 
     - mean 266.2 ps at SS; ``rc_soft`` 169.8 ps (fail); read channel 174
       and other data paths 101 hold buffers, 72 of them into the survivor
       column's input stage (``u_surv.stage_bits``, ``stage_flags``) from
       the ACS column: the taps' corrections of release 1.4's trial T16 no
       longer fit. The corrections were measured again on this layout
       (``make tap-corrections``): within 1 to 4 ps of T16's
   * - T3
     - T2's tap corrections
     - 22.8 / 4.8
     - 37.2
     - 741 (289)
     - +75.9
     - mean 262.2 ps at SS; ``rc_soft`` 231.4 ps (pass); 152 hold buffers
       on scan links within a leaf; the correlation asks a margin of
       22.2 ps (``trial_1_5b``)
   * - T4
     - common hold margin 22.2 ps; scan links within a leaf repaired with
       the pass-through inputs at 10 ps
     - 26.3 / 7.5
     - 36.9
     - 644 (289)
     - +74.3
     - adopted: every target of the trial sign-offs met
       (``trial_1_5c``); see below

A1's guard on the soft values
=============================

T4 met every A0 target, but A1's own report (``make a1-clock-report``)
found 24.5 ps of setup at SS at 1 GHz on ``u_ibuf.port_soft[28]`` against
its guard of 30 ps: change A's AND for bit 28 went into ``spare_93_6``, an
AO22x1 42 um from the flop, whose wires out and back cost 189 ps; the ECO's
cost there was 203.5 ps against the 179.0 ps that A0's reserve counts (run
``a1_1_3`` on release 1.3's layout), and A0 kept 217.6 ps against its
reserve of 209.0 ps. The port registers stand at x = 11.7 to 12.7 um,
beside the west input SRAM column, and the extra spare groups for change A
stand in the middle of the channel at x = 24 to 29 um, so the 24 ANDs found
about 16 AND-capable spares within 30 um. Trials T5 to T10 sought the
missing 5.5 ps:

.. list-table::
   :header-rows: 1
   :widths: 6 40 12 12 10 22

   * - trial
     - change
     - ``rc_soft`` on A0, reserve 209.0 (ps)
     - ``rc_soft`` on A1, guard 30 (ps)
     - hold (pt)
     - outcome
   * - T5
     - T4, with the 40 read-channel port registers' data pins repaired with
       the pass-through inputs at 10 ps (they lost at most 4.4 ps on T4)
     - 156.3
     - 20.8
     - 612 (289)
     - worse: the repair put half of the padding of
       ``port_soft[24]`` behind the clamp's OAI21, and the soft value
       crossed six hold buffers
   * - T6
     - T5, with the extra spare groups at the port registers' own mean x
       after global placement (12.54 um)
     - 204.6
     - 108.3
     - 687 (341)
     - the ECO's cost fell to 114.4 ps, but A0 fell under its reserve and
       52 pass-through inputs took a second hold buffer (the branch led by
       20.8 ps at FF, 39.4 ps from the mean at SS)
   * - T7
     - T6 without T5's change, the taps' corrections measured again on T6
     - 174.8
     - 80.6
     - 929 (573)
     - the branch led by 17.3 ps at FF: every pass-through input took two
       hold buffers
   * - T8
     - T7 with the pass-through inputs at 8 ps (4.6 ps lost on T4 and a
       3.4 ps guard), the links within a leaf at 10 ps of their own
     - 175.7
     - 80.7
     - 699 (342)
     - the branch led by 21.5 ps at FF and still 53 pass-through inputs
       took two buffers
   * - T9
     - T4's layout; the ECO gives each bit its spare farthest first
       (the bit whose nearest free spare is farthest takes it)
     - 217.6
     - 24.8
     - 644 (289)
     - eight bits still went 38 to 46 um: the channel holds too few spares
       near the port registers for any order to help
   * - T10
     - T4 with only T6's spare groups
     - 154.8
     - 32.0
     - 646 (296)
     - A1 meets its guard, by 2 ps; A0's soft values lost 63 ps to the
       spare groups among their port registers and hold buffers, under the
       reserve both at release 1.3's cost and at the cost measured here
       (125.6 ps, asking 155.6 ps)

T4 stays the adopted layout. Moving change A's spare groups to the port
registers is what lowers the ECO's cost (T6, T8, T10), but the groups then
stand among the read channel's port registers, clamp and hold buffers, and
A0's soft-value paths lose about as much as A1's change gains; the ECO's
order of assignment changes nothing (T9). A1's guard on the soft values
therefore stays open, at 24.5 ps against 30 ps on T4, limited by the few
spare cells within 30 um of the 24 port registers that change A rewires;
A1's setup there stays positive, and every other reserve holds
(``make a1-clock-report``). The taps of T2, the margins of T4 and the
spare groups of release 1.4 are what the whole sign-off builds.

Trial T4
========

The adopted layout. Clock report (``make clock-report`` at 1 GHz):

::

  Balanced tree (registers below the column taps) and the early branch (ps)
  corner   registers      min     mean      max     skew       taps  branch lead   branch off
  slow          6798    255.5    264.0    281.8     26.3        7.5         36.9         36.9
  typical       6798    194.7    204.4    217.1     22.3        4.5         26.4         26.7
  fast          6798    163.0    173.5    184.0     20.9        6.9         21.4         21.9

  SRAM clock pins, offset ahead of the mean register arrival (ps): input SRAMs 85.6 to 90.9 at SS,
  49.3 to 54.9 at FF; survivor SRAMs 99.3 to 111.0 at SS, 62.3 to 74.8 at FF

  Setup slack at the slow corner on the enables of the SRAMs' clock gates (ps), at least 50
  u_ibuf.g_track\[0\].u_sram.u_gate.u_icg      ICGx8DC_ASAP7_75t_SL      326.8  from u_ibuf.stage_write[0]$_SDFF_PP0_/QN
  u_ibuf.g_track\[1\].u_sram.u_gate.u_icg      ICGx8DC_ASAP7_75t_SL      308.0  from u_ibuf.stage_write[1]$_SDFF_PP0_/QN
  u_ibuf.g_track\[2\].u_sram.u_gate.u_icg      ICGx8DC_ASAP7_75t_SL      325.0  from u_ibuf.stage_write[2]$_SDFF_PP0_/QN
  u_ibuf.g_track\[3\].u_sram.u_gate.u_icg      ICGx8DC_ASAP7_75t_SL      324.4  from u_ibuf.stage_write[3]$_SDFF_PP0_/QN
  u_ibuf.g_track\[4\].u_sram.u_gate.u_icg      ICGx8DC_ASAP7_75t_SL      369.0  from u_ibuf.stage_write[4]$_SDFF_PP0_/QN
  u_ibuf.g_track\[5\].u_sram.u_gate.u_icg      ICGx8DC_ASAP7_75t_SL      378.3  from u_bmu.rd_track[0]$_SDFFE_PP0P_/QN
  u_ibuf.g_track\[6\].u_sram.u_gate.u_icg      ICGx8DC_ASAP7_75t_SL      367.1  from u_bmu.rd_track[1]$_SDFFE_PP0P_/QN
  u_ibuf.g_track\[7\].u_sram.u_gate.u_icg      ICGx8DC_ASAP7_75t_SL      359.2  from u_ibuf.stage_write[7]$_SDFF_PP0_/QN
  u_surv.g_bank\[0\].u_sram.u_gate.u_icg       ICGx8DC_ASAP7_75t_SL      240.1  from u_surv.stage_valid$_SDFF_PP0_/QN
  u_surv.g_bank\[1\].u_sram.u_gate.u_icg       ICGx8DC_ASAP7_75t_SL      237.6  from u_surv.stage_valid$_SDFF_PP0_/QN
  u_surv.g_bank\[2\].u_sram.u_gate.u_icg       ICGx8DC_ASAP7_75t_SL      192.7  from u_surv.stage_valid$_SDFF_PP0_/QN
  u_surv.g_bank\[3\].u_sram.u_gate.u_icg       ICGx8DC_ASAP7_75t_SL      260.1  from u_surv.stage_valid$_SDFF_PP0_/QN

  read channel rc_soft                    217.6    179.0    209.0  a1_1_3       rc_soft[21] -> u_ibuf.port_soft[20]$_DFF_P_/D

Hold buffers (``make hold-buffers``): 644 in all; port 454 (read channel
147, C1 decoder 0, pass-through 289, register ring 0, scan 18), SRAM input
0, scan links across leaves 107, within a leaf 0, other data paths 83;
50.8 um2.

Trial sign-offs of T4 (``trial_1_5c``): ``power_mw`` 27.632 mW at
900 MHz and 30.350 mW at 1 GHz; setup at SS +176.0 ps and +74.3 ps; hold
at FF +12.75 ps; ``port_skew_ns`` 36.4 ps; ``clock_skew_ns`` 54.5 ps (with
the early branch); power, slack, clocks and electrical pass. Power by group
and by SRAM at 900 MHz (``make power-groups``):

::

  group                    cells        mW   share
  clock network              535     3.020   10.9%
  registers                 7238     5.727   20.7%
  combinational logic      31475     3.393   12.3%
  hold buffers               644     0.102    0.4%
  SRAMs                       12    15.389   55.7%
  total                   142059    27.632  100.0%

  instance                             cell               edges/cycle  access clock pin other pins  leakage   added   total
  u_ibuf.g_track[0].u_sram.u_macro     fakeram7_256x32         0.0197  0.0197     0.048      0.001    0.129   0.500   0.678
  u_ibuf.g_track[7].u_sram.u_macro     fakeram7_256x32         0.0183  0.0183     0.044      0.001    0.129   0.500   0.674
  u_surv.g_bank[0].u_sram.u_macro      fakeram7_256x256        0.1543  0.1543     0.373      0.013    0.129   2.000   2.515
  u_surv.g_bank[1].u_sram.u_macro      fakeram7_256x256        0.1350  0.1350     0.327      0.019    0.129   2.000   2.475
  SRAMs                                12                                         1.771      0.071    1.547  12.000  15.389

Each SRAM's clock pin now switches on exactly its access rate: the gate
passes one edge for each cycle with ``ce_in`` high. The SRAMs' clock pins
fell from 29.029 to 1.771 mW, and the clock network, which now holds the
twelve gates, rose from 2.890 to 3.020 mW. The figures
are estimates: they rest on the macro views' stated energies and the
configuration's added power.

Hold correlation of T4's sign-off (``make hold-correlation``): below 40 ps
the common class lost 14.1 ps (asking 17.1 ps against 22.2 ps set), the
scan links within a leaf 7.0 ps over 5,824 links (asking 10.0 ps against
10 ps) and the pass-through inputs 4.6 ps (asking 7.6 ps).

Not adopted and not tried: a smaller gate to bring the survivor SRAMs'
lead (99.3 to 111.0 ps at SS) down to release 1.4's (95.7 to 106.7 ps);
the larger lead costs setup on the paths into those SRAMs alone, and the
trial sign-offs pass them.
