=======================================
Clock trunk and hold margin, A0 layouts
=======================================

The clock tree of ``signoff_pass`` was the tree builder's own, grown from a
root buffer that it put in the middle of the die, 100 um from the ``clk``
pin. The port drove that wire alone (66 ps of slew at the pin and 73 ps at
the root's input at SS), and the root net ran to three buffers across the
die. Hold at FF was +12.8 ps, thin for A1, whose metal-only changes can add
no hold buffer. These runs replace the tree with a trunk of our own and find
what held hold there. Each was built with ``make final BUILD=build/clk_NAME``
(trials with the stage scripts run by hand on a copy of a placed design) and
timed by ``make clock-report``. The chosen ones were judged by ``signoff run
signoff/turmeric_idr.toml -D build=clk_NAME --only timing`` after ``make
gds``.

What held hold at +12.8 ps
==========================

The five worst hold paths at FF of ``signoff_pass`` are the same in func and
scan_shift, and all are scan links, QN straight into the next register's SI
(listed in ``signoff_pass.rst``). Each capture register sits on a leaf that
the clock reaches later than the launching one:

.. list-table::
   :header-rows: 1

   * - link
     - launch, capture (ps)
     - skew (ps)
     - slack (ps)
   * - ``u_bmu.step_normal[86]`` to ``u_acs.g_state[17].u_slice.metric[1]``
     - 137.9, 158.1
     - 20.2
     - 12.8
   * - ``spare_21_8`` to ``spare_22_8``
     - 132.6, 155.1
     - 22.5
     - 12.9
   * - ``u_realign.input_pair[3]`` to ``g_row[10].row_change[0]``
     - 135.1, 155.5
     - 20.4
     - 12.9
   * - ``spare_0_8`` to ``u_ibuf.g_track[0].stage_data[0]``
     - 132.0, 154.6
     - 22.6
     - 13.1
   * - ``u_realign.input_pair[2]`` to ``g_row[7].row_change[0]``
     - 135.5, 157.9
     - 22.4
     - 13.3

Launch is the early and capture the late arrival, derates included. About
37 ps of clock-to-output less 20 to 23 ps of skew, 4 to 9 ps of hold time
and 8 ps of uncertainty, plus 8 to 16 ps of reconvergence credit, leaves
these links near 13 ps with no cell on them. The hold repair aimed 15 ps on
estimated wires, so it padded every link below that and left the others,
and extraction took about 2 ps off. The margin set the figure: in the
flow's final timing 740 endpoints lay under 20 ps at FF, 717 of them SI
pins.

The trunk
=========

``flow/clock_tree.tcl`` now puts a BUFx24 at the pin, a centre buffer in
the middle of the core, a west and an east branch buffer on a spine at
mid-height, and a BUFx24 tap in the middle of each column (input buffer,
BMU, ACS, corridor, survivor memory, east strip), found from the SRAM
columns and the unit regions. Every sink moves to its column's tap and the
tree builder builds below the taps only. Four things had to be found on the
way, on the 1.218 outline:

- Built in one call with the taps, the clock gates' nets got trees of their
  own that no tap balanced: 149 to 421 ps at SS on estimates. Built first,
  they are balanced against the ungated registers of their tap.
- One BUFx24 on 200 um of root net gave 130 ps of slew at the branches,
  since M5 has 19 ohm/um. No trunk wire is now longer than 100 um (about
  40 ps).
- The taps' trees differ by up to 72 ps. A loop that padded the earliest tap
  one 26 ps buffer at a time drove every tap 150 ps later and never met its
  stop rule. The latest tap now sets the target, the others get as many pads
  as the gap holds, and the pads' sizes are picked to within 1 to 2 ps.
- The tree builder starts each tap's net with a BUFx24 of its own, within
  16 um of the tap. It is taken out, which saved about 15 ps of insertion.

Margins
=======

Trials on the 1.218 outline with the trunk, flow's final timing:

.. list-table::
   :header-rows: 1

   * - run
     - margins, setup / hold (ps)
     - hold buffers
     - setup SS, hold FF (ps)
     - cell area (um2)
   * - ``clock_trunk_hold15``
     - 15 and 10 / 15
     - 3,811
     - +47.6, +6.9
     - 6,270.9
   * - ``clock_trunk_hold25``
     - 15 and 10 / 25
     - 6,341
     - +48.0, +18.3
     - 6,446.0
   * - ``clock_trunk``
     - 15 and 10 / 30
     - 8,352
     - +51.4, +23.5
     - 6,595.4
   * - ``clock_trunk_setup``
     - 40 and 10 / 30
     - 8,356
     - +85.5, +22.8
     - 6,636.8

At 15 ps an SRAM data input ended at 6.9 ps. The margin of 30 ps costs
about 4,500 hold buffers (325 um2), most of them on scan links, and sign-off
read +23.6 ps at FF on ``clock_trunk``. Its setup at SS fell to +62.9 ps,
because the repair after the tree stops once it holds its margin. At 40 ps
it read +101.2 ps (``clock_trunk_setup``). On the 4:3 outline the
global-route repair, which aimed 10 ps, left +40.7 ps, and 40 ps there gave
+75.5 ps (``clock_trunk_grt_setup``), so both stages now take 40 and 30 ps
from ``flow/corners.tcl``.

On the 4:3 outline
==================

The adopted outline (``outline_t6``) with the trunk (``clock_trunk_4to3``)
read at sign-off a clock skew of 44.6 ps and a port skew of 20.2 ps. The
spread came from within the survivor tap: the byte-buffer rows behind their
clock gates arrived 48 ps after the survivor read register. Each gate was an
ICGx1 driving up to 24 um of wire to its branch's first buffer, at 113 ps of
slew after routing. Moving those buffers next to their gates
(``clock_trunk_gate_roots``) left the spread at 49 ps, and was dropped. A
BUFx12f tap, which the balancing had picked, drove its 20 loads at 61 ps,
so taps stay BUFx24 (``clock_trunk_tap24``, still 46.7 ps of clock skew at
sign-off). The gates are now ICGx3, the
same function on the same pins, and the spread fell to 26 ps
(``clock_trunk_final``).

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_pass``, 1.218
     - ``outline_t6``, 4:3
     - ``clock_trunk_final``, 4:3
   * - setup, func at SS (ps)
     - +95.6
     - +56.9
     - +77.5
   * - hold, FF, func and scan_shift (ps)
     - +12.8
     - +10.3
     - +20.9
   * - clock latency, mean at SS (ps)
     - 252.8
     - 246.9
     - 262.5
   * - clock skew, port skew (ps)
     - 31.6, 14.8
     - 25.1, 14.7
     - 25.2, 8.4
   * - clock slew at a register, TT (ps)
     - 39.9
     - 39.0
     - 35.5
   * - register arrivals at SS, spread (ps)
     - 235.9 to 267.1, 31.2
     - 230.9 to 257.6, 26.6
     - 249.3 to 275.3, 26.0
   * - slew at the root's input, SS (ps)
     - 72.7
     - 
     - 19.5
   * - hold buffers, cell area (um2)
     - 3,646, 6,232.7
     - 3,289, 6,202.6
     - 8,413, 6,589.3

The first three rows and the skews come from the sign-off command, the rest
from ``make clock-report`` and the flow's logs. ``signoff_pass`` was a
whole run, the other two ran ``--only timing``. The insertion delay grew by
about 15 ps, for the root's climb to the centre and the pads that line the
taps up. The register arrivals at the port registers now lie within 5 ps of
the mean at every corner (C1 was 14 ps off at SS on ``outline_t6``).

The five worst hold paths at FF of ``clock_trunk_final``, the same in both
modes:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - skew (ps)
     - slack (ps)
     - what the path does
   * - ``spare_66_8``
     - ``spare_67_8/SI``
     - 22.2
     - 20.9
     - scan link between two spare flops in the survivor channel
   * - ``u_surv.pack_bits[58]``
     - ``u_surv.g_bank[1].u_sram.u_macro/wd_in[58]``
     - 25.4
     - 23.4
     - packing register into an SRAM data input, through two hold buffers
   * - ``spare_6_8``
     - ``spare_13_8/SI``
     - 21.5
     - 24.3
     - scan link between two spare flops
   * - ``u_surv.word_index[4]``
     - ``u_realign.track_tag[1][7]/SI``
     - 25.2
     - 24.5
     - scan link from the traceback's word index into the realigner
   * - ``scan_in[12]``
     - ``u_ibuf.g_track[4].stage_data[19]/SI``
     - 
     - 24.7
     - chain 12's input port into its first register, through two hold
       buffers

The spare links are bare QN-to-SI wires. They are new at the top of the
list, below 30 ps although the repair aimed there on estimates, and they
lost up to 9 ps to extraction.

Interface setup at SS on ``clock_trunk_final`` (``make clock-report``): the
read-channel inputs keep +311.9 ps (``rc_soft``) and more, the status read
path +257.3 ps into the read-data register, +338.0 ps into the status
register and +730.8 ps into the response. ``rc_dropout`` has no path in
A0.

Not run
=======

No whole sign-off ran on these layouts: routing, DRC, LVS, IR drop and the
rest wait for the next whole run, and only the timing group was judged.
``make targets-check`` on ``clock_trunk_final`` passed, and the spare cells are
1.86% of the instances, against 2.08% on ``outline_t6``, because of the
added hold buffers. The ICGx3 swap leaves the placed netlist, which CI proves
equivalent to the RTL, as it was, and the final netlist was not put through the
equivalence checker. Paths at the SRAMs rest on their typical-only views.
