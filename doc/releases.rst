===============
Release history
===============

A release of Turmeric-IDR is one commit, and each release's A1 is a respin
of its own A0. The newest release comes first. The README gives the current
release's targets and what is closed and open.

Release 1.5 (commit 141fba3)
============================

Release 1.5 gates each SRAM's clock with its own access enable (the
specification, section "Release 1.5: SRAM clock gating", and findings R41
to R45 of the design review). The RTL changed in four files (commit
5d84b75): the two SRAM wrappers gain a clock gate behind
``idr_clock_gate`` and a ``test_enable`` port that ``idr_ibuf`` and
``idr_surv`` connect to ``scan_en``; assertions on the read qualifiers
check that read data is taken only in the cycle after a read. The reason
is release 1.4's power by SRAM (run ``power_1_4``): the SRAMs' clock pins
drew 29.029 of 54.923 mW at 900 MHz. In the layout each gate, sized to
ICGx8DC in the clock class, stands beside its SRAM's clock pin in place of
release 1.4's SRAM clock buffer. The taps' corrections were measured again
(trial T2), the common hold margin is 22.2 ps, and scan links within a leaf
join the pass-through inputs at 10 ps. The trials are in
``runs/release_1_5.rst``, the whole sign-off and the release runs in
``runs/signoff_1_5.rst``.

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 1502619
gave SIGNOFF PASS in all four configurations (runs ``signoff_1_5_*``), and
``signoff run --release`` on that build at commit 141fba3, which differs
from 1502619 only in ``README.md``, ``doc/plan.rst`` and ``runs/``, gave
SIGNOFF PASS in all four (runs ``release_1_5_a0``, ``release_1_5_1ghz``,
``release_1_5_a1``, ``release_1_5_1ghz_a1``). Power fell to 27.632 mW at
900 MHz and 30.350 mW at 1 GHz, with 644 hold buffers and a cell area of
6,038.48 um2. Open at the release: A1's guard on the soft values, 24.5 ps
against 30 ps, and A1's setup at 1 GHz, +34.0 ps against +50 ps, on the
same path; register clock gating was not extended.

Release 1.4 (commit 1679342)
============================

Release 1.4 recovers the hold buffers and margin that release 1.3's clock
cost, on release 1.3's layout (the specification, section "Release 1.4: the
clock's own cost", and findings R36 to R40 of the design review). The RTL,
netlist, outline, pins, SRAM placement, power grid, placement, A1 ECO stage
and every port budget stay.

The clock tree is SLVT, a threshold class of its own. The 289 registers of
pass-through stage one hang on an early branch, 38.1 ps ahead of the
balanced tree at SS and 20.3 ps at FF, inside the sign-off window for port
registers with at least 14.3 ps to spare. Scan crosses the branch through
one lockup latch. The column taps aim at routed means through corrections
measured on a routed pass (``flow/tap_corrections.tcl``). The hold margin
is 20.5 ps from this tree's own correlation, and the pass-through inputs,
whose estimates lose far less, are repaired to 10 ps. The trials are in
``runs/release_1_4.rst`` and the whole sign-off in ``runs/signoff_1_4.rst``.
The hold correlations that set the margins are in ``runs/release_1_4.rst``,
and their measurement on the adopted layout in ``runs/signoff_1_4.rst``.

Sign-off and release
--------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 3283026
with an empty build folder gave SIGNOFF PASS for ``turmeric_idr`` (A0 at
900 MHz, run ``signoff_1_4_a0``) and ``turmeric_idr_1ghz``
(``signoff_1_4_1ghz``), and every project check passed. A1 failed
``frozen`` there on the committed exception list, which still named
release 1.3's nets. The list's generator was mended (commit 85b38ec), and
both A1 configurations ran again with ``--record`` on the same build at
commit 167123e. They gave SIGNOFF PASS for ``turmeric_idr_a1`` (30 passed,
run ``signoff_1_4_a1``) and ``turmeric_idr_1ghz_a1`` (30 passed,
``signoff_1_4_1ghz_a1``), with ``frozen`` passing with 127 nets excepted
and ``nets_rerouted`` 131.

The four release runs (``signoff run --release``, each with its own output
folder) end in SIGNOFF PASS. A0 at 900 MHz and 1 GHz ran at commit 3c5716b
(runs ``release_1_4_a0`` and ``release_1_4_1ghz``), and A1 at both grades at
commit 1679342 (``release_1_4_a1`` and ``release_1_4_1ghz_a1``), which
differs from 3c5716b only in ``README.md`` and ``runs/``.

Targets
-------

The figures come from that build (runs ``signoff_1_4_*``, the project's
checks in it, and the A1 runs at 167123e), and release 1.3's from runs
``signoff_1_3b_*`` at c2ca6f7. The targets are the requirements' and
release 1.4's own.

.. list-table::
   :header-rows: 1
   :widths: 16 17 12 17 8 13 17

   * - target
     - A0 at 1 GHz
     - A0 at 900 MHz
     - A1 at 1 GHz
     - A1 at 900 MHz
     - release 1.3, A0 (1 GHz; 900 MHz)
     - run
   * - SIGNOFF PASS
     - PASS (``signoff_1_4_1ghz``; release run ``release_1_4_1ghz``)
     - PASS (``signoff_1_4_a0``; release run ``release_1_4_a0``)
     - PASS (``signoff_1_4_1ghz_a1``; release run ``release_1_4_1ghz_a1``)
     - PASS (``signoff_1_4_a1``; release run ``release_1_4_a1``)
     - PASS
     - ``signoff_1_4_*`` at 3283026; A1 at 167123e; release runs of A0 at
       3c5716b, of A1 at 1679342
   * - skew of the balanced tree at SS at most 30 ps; the branch and SRAM
       branches apart; the command's ``clock_skew_ns`` beside
     - 23.9 ps over the 6,798 column-tap registers; branch 38.1 ps ahead
       (SS), 20.3 ps (FF); SRAM branches 86.4 to 106.7 ps ahead (SS);
       ``clock_skew_ns`` 47.7 ps
     - the same layout
     - ``clock_skew_ns`` 49.2 ps
     - the same
     - 40.6 ps over all registers
     - ``make clock-report`` and ``signoff_1_4_*``
   * - port skew within the window (5% of the period) less 10 ps at every
       corner
     - 35.5 ps at SS (of 50), 24.4 at TT, 18.7 at FF
     - 35.5 of 55.55 ps
     - 35.7 ps at SS (of 50), 24.5 at TT, 18.8 at FF
     - the same
     - 21.8 ps
     - ``signoff_1_4_*``
   * - column taps' routed means within 8 ps; BMU to ACS within 3 ps of
       3.9 ps
     - 4.5 ps; ACS 4.5 ps after BMU
     - the same
     -
     -
     - 19.5 ps; 3.9 ps
     - ``make clock-report`` in ``signoff_1_4``
   * - hold buffers at most 700, pass-through at most 300
     - 691: port 450 (read channel 145, C1 1, pass-through 289, ring 0,
       scan 15), across leaves 88, within a leaf 114, other 39
     - the same
     - the same cells
     - the same
     - 1,481: port 1,282
     - ``make hold-buffers`` in ``signoff_1_4``
   * - setup at SS at least +50 ps at 1 GHz
     - +61.4 ps
     - +170.0 ps
     - +61.2 ps
     - +140.6 ps
     - +61.4 ps; +172.4 ps
     - ``signoff_1_4_*``
   * - hold at FF at or above 0 in ``func`` and ``scan_shift``, margin held
     - +12.4 ps in both; margin 20.5 ps against 19.1 ps asked,
       pass-through 10 ps against 8.6 ps
     - +12.4 ps
     - +11.7 ps
     - +11.7 ps
     - +12.6 ps; 13 ps against 13.2 asked
     - ``signoff_1_4_*``, ``make hold-correlation``
   * - late changes' reserves: the ECO's cost plus 30 ps on A0, the 30 ps
       guard on A1 (1 GHz)
     - ``rc_soft`` 219.9 against 209.0; bit 8 278.4 against 176.5 ps
     -
     - ``rc_soft`` +71.8, ``rc_dropout`` +85.0, bit 8 +110.2, other bits
       +120.2 ps
     -
     - ``rc_soft`` 235.0 against 209.0
     - ``make clock-report``, ``make a1-clock-report`` in ``signoff_1_4``
   * - ``cell_area_um2`` no higher than release 1.3's
     - 6,024.00
     - 6,024.00
     - 6,024.00
     - 6,024.00
     - 6,133.12
     - ``signoff_1_4_*``
   * - ``power_mw`` at 900 MHz no higher than release 1.3's
     - 60.772
     - 54.923: clock network 2.890, registers 5.703, combinational 3.407,
       hold buffers 0.128, SRAMs 42.796
     - 60.780
     - 54.929
     - 61.261; 55.361
     - ``signoff_1_4_*``, ``make power-groups``
   * - SLVT at most 32%, by class
     - 1.12%: clock class 452 of 453, named 0, rest 0
     - the same
     - the same cells
     - the same
     - 0%
     - ``make vt-share`` in ``signoff_1_4``
   * - IR drop within 3% per rail, block share 2.5%
     - 1.94%
     - 1.75%
     - 1.94%
     - 1.75%
     - 1.94%; 1.75%
     - ``signoff_1_4_*``
   * - DRC, LVS, routing (M1 to M7, power M8 and M9)
     - pass
     - pass
     - pass
     - pass
     - pass
     - ``signoff_1_4_*``
   * - spares at least 2.0% of the final instances, within 25 um
     - 912 = 2.27% of 40,200; farthest instance 17.98 um; 101 spare flops
       on 50 ungated clock nets, none on the early branch
     - the same
     -
     -
     - 912 = 2.22%, 18.0 um
     - ``make targets-check`` in ``signoff_1_4``
   * - LEF outline, pins and pin order equal to release 1.2's
     - equal (744 pins in order)
     - the same LEF
     - equal
     - the same LEF
     - equal
     - ``make lef-compare`` in ``signoff_1_4``
   * - A1: each change within 30 spares; metal only; equal to the changed
       RTL; hold on its changed paths
     -
     -
     - change A 27, change B 28; ``frozen`` passes with 127 nets excepted,
       ``nets_rerouted`` 131, 12 of 17 masks above M1 change; the
       equivalence proof passes; ``make a1-hold`` passes (reserve set
       +26.1 ps, worst change -1.4 ps)
     - the same
     - change A 27, B 28; 126 nets excepted
     - ``make a1-count``, ``a1-masks``, ``a1-equivalence``, ``a1-hold`` in
       ``signoff_1_4``; A1 runs at 167123e
   * - one trellis step per cycle (goal 990 per 1,000 cycles)
     - 1,000
     - 1,000
     - 1,000
     - 1,000
     - 1,000
     - ``signoff_1_4_*``

Verification
------------

The bench's 12 runs pass on A0 at both grades and, with the A1 patch
(``eco/tb.patch``), on A1. Coverage is 98.3% of lines and 97.7% of branches
on A0 at both grades (A1 99.1% and 98.2%), and mutants 28 of 30 and 20 of
20 in all four configurations (runs ``signoff_1_4_*``). The sign-off
command's gate simulation (``gatesim``) runs the 12 runs from three random
starts and from all ones on two netlists. For A1 these are the synthesized
patched RTL (``build/turmeric_idr/a1/synth/turmeric_idr.v``) and the
netlist that the command writes from the ECO's final DEF
(``build/turmeric_idr/a1/final/turmeric_idr.def``), and all 48 runs passed
on each in runs ``release_1_4_a1`` and ``release_1_4_1ghz_a1`` (Revision
A1, section "Simulation of the netlists", in ``doc/eco.rst``).

Closed
------

Release 1.4 closed the SLVT clock class, the early branch of pass-through
stage one inside the sign-off window, scan across it with a lockup latch,
the column taps balanced on routed means, the hold margin from the tree's
own correlation with the pass-through inputs' own, hold buffers by class
and interface, SLVT by class, and the whole sign-off and release of all
four configurations.

Release 1.3 (commit 9aba410)
============================

Release 1.3 closed the block at 1 GHz with one layout for both speed
grades. ``signoff run --release`` gave SIGNOFF PASS on its four
configurations (runs ``release_1_3b_*``, ``runs/signoff_1_3b.rst``). These
release runs judged the build of ``make signoff`` at c2ca6f7 (runs
``signoff_1_3b_*``), whose A0 figures stand in the column "release 1.3, A0"
of release 1.4's table above.

The bench's stall test was mended at f6511be. Every test passes seeds 1 to
30 at both periods in both simulators (``make bench-seeds``, 1,320 runs).
The sign-off command's gate simulation passed all 48 runs on each of A1's
two netlists in runs ``signoff_1_3b_a1``, ``signoff_1_3b_1ghz_a1``,
``release_1_3b_a1`` and ``release_1_3b_1ghz_a1``.

Release 1.3 closed constraints by speed grade from one file, four sign-off
configurations, the layout closed at 1 GHz by threshold swaps with no SLVT,
the late changes' reserves from the ECO's measured cost with A1's own
database timed, the LEF and pin order checked against release 1.2, the stall
test's closing marks with the bench run over seeds 1 to 30 at both periods,
and the sign-off and release of all four configurations.

Release 1.2 (commit 7fdfa60)
============================

Release 1.2 stays commit 7fdfa60 (runs ``signoff_1_2`` and
``release_1_2``), with A0 and A1 signed off and released. A clean clone of
7fdfa60 built again the final DEFs of release 1.2, A0 and A1, with the same
MD5 sums (run ``r12check``, ``runs/release_1_3.rst``). Its LEF outline,
pins and pin order are the ones that later releases are compared with
(``make lef-compare``).

Release 1.1 (commit a97403e)
============================

Release 1.1 is commit a97403e, with A0 and A1 signed off and released
(``runs/release_1_1.rst``).

Release 1.0 (commit d578ad7)
============================

Release 1.0 is commit d578ad7 (``runs/release_1_0.rst``).
