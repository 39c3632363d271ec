# Turmeric-IDR

Turmeric-IDR is the insertion/deletion trellis resynchronizer of a 32-channel
linear tape drive controller, built in ASAP7 for 900 MHz, with a 1 GHz speed
grade on the same layout. Each copy serves
eight read tracks: it cuts every track's detected bits into segments at the
resync marks, decodes each segment with a drift trellis (34 states at
`DRIFT_MAX` = 8, one step per cycle), and sends realigned bytes with erasure
flags to the C1 decoder. Twelve SRAMs hold the input segments and the
survivor decisions, and the buffer manager's 289-bit pass-through crosses the
block north to south.

![Placed layout](doc/layout/placed_small.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, ring frame and
register map are in [doc/interface.rst](doc/interface.rst), integration notes
in [doc/integration.rst](doc/integration.rst), and the design review table in
[doc/design_review.rst](doc/design_review.rst).

## Status

**Release 1.4 is commit 1679342.** Its whole sign-off and its four release
runs (`signoff run --release`, each with its own output folder) end in
SIGNOFF PASS: A0 at 900 MHz and 1 GHz at commit 3c5716b (runs
`release_1_4_a0`, `release_1_4_1ghz`), A1 at both grades at commit 1679342
(`release_1_4_a1`, `release_1_4_1ghz_a1`), which differs from 3c5716b only
in `README.md` and `runs/`. It recovers the hold buffers and margin that
release 1.3's clock cost, on release 1.3's layout (`doc/plan.rst`, "Release 1.4: the clock's
own cost"; review findings R36 to R40 in `doc/design_review.rst`). The RTL,
netlist, outline, pins, SRAM placement, power grid, placement, A1 ECO stage
and every port budget stay. The clock tree is SLVT, a threshold class of
its own; the 289 registers of pass-through stage one hang on an early
branch, 38.1 ps ahead of the balanced tree at SS and 20.3 ps at FF, inside
the sign-off window for port registers with at least 14.3 ps to spare; scan crosses
the branch through one lockup latch; the column taps aim at routed means
through corrections measured on a routed pass (`flow/tap_corrections.tcl`);
the hold margin is 20.5 ps from this tree's own correlation, and the
pass-through inputs, whose estimates lose far less, are repaired to 10 ps.
The trials are in `runs/release_1_4.rst`, the whole sign-off in
`runs/signoff_1_4.rst`.

`make signoff SIGNOFF_FLAGS=--record` on a clean clone of commit 3283026
with an empty build folder gave **SIGNOFF PASS** for `turmeric_idr` (A0 at
900 MHz, run `signoff_1_4_a0`) and `turmeric_idr_1ghz` (`signoff_1_4_1ghz`),
and every project check passed. A1 failed `frozen` there on the committed
exception list, which still named release 1.3's nets; the list's generator
was mended (commit 85b38ec) and both A1 configurations ran again with
`--record` on the same build at commit 167123e: **SIGNOFF PASS** for `turmeric_idr_a1` (30 passed, run `signoff_1_4_a1`) and `turmeric_idr_1ghz_a1` (30 passed, `signoff_1_4_1ghz_a1`), `frozen` passing with 127 nets excepted and `nets_rerouted` 131.

Figures below come from that build (runs `signoff_1_4_*`, the project's
checks in it, and the A1 runs at 167123e); release 1.3's from runs
`signoff_1_3b_*` at c2ca6f7.

| target (requirements and release 1.4's targets) | A0 at 1 GHz | A0 at 900 MHz | A1 at 1 GHz | A1 at 900 MHz | release 1.3, A0 (1 GHz; 900 MHz) | run |
|---|---|---|---|---|---|---|
| SIGNOFF PASS | PASS (`signoff_1_4_1ghz`; release run `release_1_4_1ghz`) | PASS (`signoff_1_4_a0`; release run `release_1_4_a0`) | PASS (`signoff_1_4_1ghz_a1`; release run `release_1_4_1ghz_a1`) | PASS (`signoff_1_4_a1`; release run `release_1_4_a1`) | PASS | signoff_1_4_* at 3283026; A1 at 167123e; release runs of A0 at 3c5716b, of A1 at 1679342 |
| skew of the balanced tree at SS at most 30 ps; the branch and SRAM branches apart; the command's `clock_skew_ns` beside | 23.9 ps over the 6,798 column-tap registers; branch 38.1 ps ahead (SS), 20.3 ps (FF); SRAM branches 86.4 to 106.7 ps ahead (SS); `clock_skew_ns` 47.7 ps | the same layout | `clock_skew_ns` 49.2 ps | the same | 40.6 ps over all registers | `make clock-report` and signoff_1_4_* |
| port skew within the window (5% of the period) less 10 ps at every corner | 35.5 ps at SS (of 50), 24.4 at TT, 18.7 at FF | 35.5 of 55.55 ps | 35.7 ps at SS (of 50), 24.5 at TT, 18.8 at FF | the same | 21.8 ps | signoff_1_4_* |
| column taps' routed means within 8 ps; BMU to ACS within 3 ps of 3.9 ps | 4.5 ps; ACS 4.5 ps after BMU | the same | | | 19.5 ps; 3.9 ps | `make clock-report` in signoff_1_4 |
| hold buffers at most 700, pass-through at most 300 | 691: port 450 (read channel 145, C1 1, pass-through 289, ring 0, scan 15), across leaves 88, within a leaf 114, other 39 | the same | the same cells | the same | 1,481: port 1,282 | `make hold-buffers` in signoff_1_4 |
| setup at SS at least +50 ps at 1 GHz | +61.4 ps | +170.0 ps | +61.2 ps | +140.6 ps | +61.4 ps; +172.4 ps | signoff_1_4_* |
| hold at FF at or above 0 in func and scan_shift, margin held | +12.4 ps in both; margin 20.5 ps against 19.1 ps asked, pass-through 10 ps against 8.6 ps | +12.4 ps | +11.7 ps | +11.7 ps | +12.6 ps; 13 ps against 13.2 asked | signoff_1_4_*, `make hold-correlation` |
| late changes' reserves: the ECO's cost plus 30 ps on A0, the 30 ps guard on A1 (1 GHz) | `rc_soft` 219.9 against 209.0; bit 8 278.4 against 176.5 ps | | `rc_soft` +71.8, `rc_dropout` +85.0, bit 8 +110.2, other bits +120.2 ps | | `rc_soft` 235.0 against 209.0 | `make clock-report`, `make a1-clock-report` in signoff_1_4 |
| `cell_area_um2` no higher than release 1.3's | 6,024.00 | 6,024.00 | 6,024.00 | 6,024.00 | 6,133.12 | signoff_1_4_* |
| `power_mw` at 900 MHz no higher than release 1.3's | 60.772 | 54.923: clock network 2.890, registers 5.703, combinational 3.407, hold buffers 0.128, SRAMs 42.796 | 60.780 | 54.929 | 61.261; 55.361 | signoff_1_4_*, `make power-groups` |
| SLVT at most 32%, by class | 1.12%: clock class 452 of 453, named 0, rest 0 | the same | the same cells | the same | 0% | `make vt-share` in signoff_1_4 |
| IR drop within 3% per rail, block share 2.5% | 1.94% | 1.75% | 1.94% | 1.75% | 1.94%; 1.75% | signoff_1_4_* |
| DRC, LVS, routing (M1 to M7, power M8 and M9) | pass | pass | pass | pass | pass | signoff_1_4_* |
| spares at least 2.0% of the final instances, within 25 um | 912 = 2.27% of 40,200; farthest instance 17.98 um; 101 spare flops on 50 ungated clock nets, none on the early branch | the same | | | 912 = 2.22%, 18.0 um | `make targets-check` in signoff_1_4 |
| LEF outline, pins and pin order equal to release 1.2's | equal (744 pins in order) | the same LEF | equal | the same LEF | equal | `make lef-compare` in signoff_1_4 |
| A1: each change within 30 spares; metal only; equal to the changed RTL; hold on its changed paths | | | change A 27, change B 28; `frozen` passes with 127 nets excepted, `nets_rerouted` 131, 12 of 17 masks above M1 change; the equivalence proof passes; `make a1-hold` passes (reserve set +26.1 ps, worst change -1.4 ps) | the same | change A 27, B 28; 126 nets excepted | `make a1-count`, `a1-masks`, `a1-equivalence`, `a1-hold` in signoff_1_4; A1 runs at 167123e |
| one trellis step per cycle (goal 990 per 1,000 cycles) | 1,000 | 1,000 | 1,000 | 1,000 | 1,000 | signoff_1_4_* |

**Release 1.3 is commit 9aba410.** It closed the block at 1 GHz with one
layout for both speed grades, and `signoff run --release` gave SIGNOFF PASS
on its four configurations (runs `release_1_3b_*`, `runs/signoff_1_3b.rst`),
which judged the build of `make signoff` at c2ca6f7 (runs
`signoff_1_3b_*`). Its bench's stall test was mended at f6511be; every test
passes seeds 1 to 30 at both periods in both simulators (`make
bench-seeds`, 1,320 runs).

**Release 1.2 stays commit 7fdfa60** (runs `signoff_1_2` and
`release_1_2`). A clean clone of 7fdfa60 built again the final DEFs of
release 1.2, A0 and A1, with the same MD5 sums (run `r12check`,
`runs/release_1_3.rst`). Release 1.1 is commit a97403e and release 1.0
commit d578ad7 (`runs/release_1_1.rst`, `runs/release_1_0.rst`). Each
release's A1 is a respin of its own A0.

The equivalence checker also proves A0's placed and final netlists equal to
the RTL. The hold correlations that set release 1.4's margins are in
`runs/release_1_4.rst` and their measurement on the adopted layout in
`runs/signoff_1_4.rst`.

Hand-off views: the LEF, Liberty at SS, TT and FF, the SDC of each mode at
each grade and the pin order of each revision are committed in
[views/](views/README.rst) from the layout of commit 3283026, and each
configuration's `rebuilt` check compares them with the views of a new
build. The GDS, SPEF and netlists are products of `make
views`, 60 to 70 MB each.

Verification: the bench's 12 runs pass on A0 at both grades and, with the A1
patch (`eco/tb.patch`), on A1; coverage is 98.3% of lines and 97.7% of
branches on A0 at both grades (A1 99.1% and 98.2%); mutants 28 of 30 and 20
of 20 in all four configurations (runs `signoff_1_4_*`). The sign-off
command's gate simulation (`gatesim`) runs the 12 runs from three random
starts and from all ones on two netlists. For A1 these are the synthesized
patched RTL (`build/turmeric_idr/a1/synth/turmeric_idr.v`) and the netlist
that the command writes from the ECO's final DEF
(`build/turmeric_idr/a1/final/turmeric_idr.def`), and all 48 runs passed on
each in runs `signoff_1_3b_a1`, `signoff_1_3b_1ghz_a1`, `release_1_3b_a1`,
`release_1_3b_1ghz_a1`, `release_1_4_a1` and `release_1_4_1ghz_a1` (`doc/eco.rst`, "Simulation of the netlists").
The reference model, the bench package and the ring host are locked; the
testbench itself changed once since release 1.2, in the stall test's closing
marks (commit f6511be). Every test of it passes seeds 1 to 30 at 1.0 and
1.111 ns in the project's simulator and in Verilator (`make bench-seeds`);
CI runs the bench's own seeds. The two surviving mutants cannot be shown at
any output, and `doc/verification.rst` says why. The A1 bench changes the
outcome of A0's runs only where a change is meant to: `weak` (dropout beats)
and bit 8 of some `STATUS` reads (`EDGE`); `doc/verification.rst` lists
them. An exact-cycle unit test of the `STATUS` register (`make a1-unit`)
covers the clear that meets an event, which the pins cannot time.

**RTL freeze.** The RTL is frozen at commit d8f6535: `DRIFT_MAX` = 8 and
34,919 instances after synthesis. The outline was then reshaped to 4:3 at
the same core area (runs `outline_t1` to `outline_t6`) and is fixed in
`flow/settings.tcl`. A1 changes the RTL only through `eco/rtl.patch`, which
make applies to a copy.

The block is one level, so flat timing across a hierarchy does not apply.

Closed: the specification, reference model and RTL, the self-checking
testbench, coverage and mutants in CI, constraints by mode, the flow from
synthesis to GDS with a clock trunk and SRAM branches, scan chains in clock
leaf order, equivalence of the placed and final netlists with the RTL, the
4:3 outline, the scan flush and the four-state run after reset, the hold
and area recovery with its counts by class and group, the A1 ECO with its
patch, bench, spare count, layer and mask comparisons, routing of its own
nets only, the `frozen` exception and its hold report, the hand-off views of
both revisions in the repository, and the sign-off and release of A0 and A1
in releases 1.1 and 1.2. For release 1.3: constraints by speed grade from
one file, four sign-off configurations, the layout closed at 1 GHz by
threshold swaps with no SLVT, the late changes' reserves from the ECO's
measured cost with A1's own database timed, the LEF and pin order checked
against release 1.2, the stall test's closing marks with the bench run
over seeds 1 to 30 at both periods, and the sign-off and release of all
four configurations. For release 1.4: the SLVT clock class, the early
branch of pass-through stage one inside the sign-off window, scan across it
with a lockup latch, the column taps balanced on routed means, the hold
margin from the tree's own correlation with the pass-through inputs' own,
hold buffers by class and interface, SLVT by class, and the whole sign-off
and release of all four configurations.

Open:

- The hold margin rose from 13 to 20.5 ps: this tree's estimates lose up
  to 16.1 to 17.2 ps against sign-off below 40 ps, on scan links between
  leaves and a synchronizer stage (`runs/release_1_4.rst`, trials T14 to
  T16, and `signoff_1_4`), where release 1.3's lost 10.2 ps. The loss sits
  at few endpoints (the 99th percentile below 40 ps is 7.4 ps), but the
  margin is common, so the read channel's inputs (145) and the scan links
  (202, against 55 in release 1.3) take more hold buffers than before.
- The pass-through inputs' own margin (10 ps) is set from their loss in two
  trial sign-offs and the whole sign-off (at most 6.9 ps); it is applied to
  the data pins of `u_pass_north` by name.
- The early branch leads by 20.3 ps at FF, short of the 21 ps that the plan
  estimated for one buffer a bit; the window at SS bounds it (37.4 ps from
  the mean against 40 ps), and the pass-through inputs take one buffer each
  at their own margin.
- The taps' corrections (`flow/tap_corrections.tcl`) were measured on
  trial T16; a layout that moves the taps' routed means needs them written
  again (`make tap-corrections`), and `make tap-corrections-check` shows
  the drift of each build (within 1.5 ps on this one).
- The command's `clock_skew_ns` (47.7 ps) counts the early branch; the
  balanced tree's skew is 23.9 ps (`make clock-report`).
- Useful skew and the BMU registers beside the ACS slices were tried in
  release 1.3 and not adopted (`runs/signoff_1_3.rst`).
- Verilator and the project's simulator part at 1.111 ns, since neither
  applies that period (1.112 and 1.12 ns); the bench's seed runs give both.
- A0's reserve on the soft values uses the largest loss of one endpoint,
  179.0 ps as measured on release 1.3's layout (run `a1_1_3`), so it moves
  with the layout; A1's own report is the check that decides.
- 12 of the 17 masks above M1 change in A1. V6 and M7 change only because
  touched nets lose their A0 wiring on M7; the router takes up a kept wire
  when it adds a branch, so the ECO reroutes every touched net whole. The
  ECO's own wires use M2 to M6 (`runs/a1_layers.rst`).
- The `frozen` exception is by net name, so it would let an M1 wire of a
  listed net through; `make a1-layers` stands for those wires.
- The sign-off command takes the core from the rows (218.97 x 170.10 um,
  aspect 1.287), since no row stands beside the west input column. The
  die's aspect of 1.334 is the target.
- Paths into and out of the SRAMs, power and IR drop rest on typical-only
  SRAM views and the stated SRAM power, so they are estimates; the SRAM
  clock offset is timed on those views. The Liberty views leave out
  exceptions with `-through` or `-to` and are pessimistic there, and the
  three SPEF files hold one extraction, since the kit has one set of rules.
- `doc/plan.rst` "Limits of the trellis" lists a known weakness: inside
  random data a slip is placed where penalties, known bits and ties put it,
  so bytes between the channel's slip and the decoded one can be wrong
  without being erased. The model and the RTL agree on this bit for bit.

## Building

The flow needs the EDA tools of the machine, the ASAP7 kit in `$FLOW_HOME`,
and the sign-off command `signoff`, which is a required tool: only its
`SIGNOFF PASS` counts as signed off. The tools, their versions and the step
that each one runs are in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: the records check, lock, design, bench, coverage and mutants, the flow through placement with its checks, equivalence, early sign-off, and the floorplan and pin-order checks |
| `make records-check` | fails on a file outside `tools/` that names one of the four tools or holds an absolute path of the build machine, and on a kit path in `runs/`, `doc/` or this README; `make records-check-bad` shows it failing on copies of a small tree with one fault each |
| `make all` | synthesis, every layout stage to the GDS, the A1 ECO, the hand-off views of both revisions, equivalence and early sign-off |
| `make equivalence-final` | equivalence of A0's final netlist (clock tree, hold buffers, fill) with the RTL, proved in run `a1_equivalence` |
| `make views` | hand-off views of A0 and A1: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, pin order (A1's compared with A0's); `make views-commit` copies the abstract ones to `views/` |
| `make checks` | the project's own checks: scan flush, four-state run after reset, layout targets, each with its bad input |
| `make a1` | the A1 ECO on A0's final database, routing only its own nets: A1 final database, DEF, netlist, SPEF and GDS; `make a1-count`, `a1-layers`, `a1-masks`, `a1-except-probe`, `a1-equivalence`, `a1-unit` and `a1-checks` check it, and `make a1-frozen-except` writes its exception list into the A1 configuration |
| `make a1-clock-report`, `make lef-compare` | the late changes' setup reserves on A0 and A1's own database; the LEF and pin order of both revisions against release 1.2's; each has a `-bad` twin |
| `make hold-buffers`, `make power-groups`, `make power-groups-1ghz`, `make hold-correlation`, `make a1-hold`, `make vt-share` | hold buffers of the final netlist by class, power by group at each grade, the repair's hold estimate against extracted slack at FF, A1's hold at FF on the paths that it changes, and threshold shares by unit with leakage by class, from the output of a whole sign-off run; each but the 1 GHz power has a `-bad` twin that feeds it faulty inputs |
| `make signoff` | everything above for A0 and A1, the own checks on both layouts, then the whole sign-off run of each revision at each grade (`SIGNOFF_FLAGS=--record` or `--release` passes on), then the checks that read its output |

Build results go to `build/`, which is not committed. Runs that decided
something are recorded in [runs/](runs/README.rst).
