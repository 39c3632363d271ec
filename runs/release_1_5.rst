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
