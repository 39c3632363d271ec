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

**Release 1.4 is commit 1679342.** It is signed off and released in all four
configurations (A0 and A1 at 900 MHz and 1 GHz), each with SIGNOFF PASS in
its whole sign-off run and its release run. Release 1.5, SRAM clock gating
and power recovery, is in progress on main (`doc/plan.rst`, "Release 1.5:
SRAM clock gating"; review rows R41 and R42): each SRAM's clock is gated by
its own access enable (RTL at commit 5d84b75, layout at a36fd5a, records in
`runs/release_1_5.rst`). Its adopted trial layout T4, timed by the sign-off
command's power, slack and clock checks (run `trial_1_5c`), draws 27.632 mW
at 900 MHz and 30.350 mW at 1 GHz, keeps +74.3 ps of setup at SS at 1 GHz
and +12.75 ps of hold at FF, and carries 644 hold buffers; its whole
sign-off and release runs are still to come, and until they pass the table
below stays release 1.4's. The statements of every release are in the
[release history](doc/releases.rst).

The figures come from `make signoff SIGNOFF_FLAGS=--record` on a clean clone
of commit 3283026 (runs `signoff_1_4_*` and the project's checks in it),
with the A1 runs at commit 167123e.

| target | A0 1 GHz | A0 900 MHz | A1 1 GHz | A1 900 MHz | run |
|---|---|---|---|---|---|
| SIGNOFF PASS | PASS | PASS | PASS | PASS | `signoff_1_4_*`; release runs `release_1_4_*` |
| balanced tree's skew at SS at most 30 ps | 23.9 ps (`clock_skew_ns` 47.7) | the same | `clock_skew_ns` 49.2 ps | the same | `make clock-report` |
| port skew within 5% of the period less 10 ps | 35.5 of 50 ps | 35.5 of 55.55 ps | 35.7 of 50 ps | the same | `signoff_1_4_*` |
| tap means within 8 ps, BMU to ACS within 3 ps of 3.9 | 4.5 ps; ACS 4.5 ps after BMU | the same | | | `make clock-report` |
| hold buffers at most 700, pass-through 300 | 691 (pass-through 289) | the same | the same cells | the same | `make hold-buffers` |
| setup at SS, at least +50 ps at 1 GHz | +61.4 ps | +170.0 ps | +61.2 ps | +140.6 ps | `signoff_1_4_*` |
| hold at FF at or above 0, both modes | +12.4 ps | +12.4 ps | +11.7 ps | +11.7 ps | `signoff_1_4_*` |
| `cell_area_um2` at most release 1.3's 6,133.12 | 6,024.00 | 6,024.00 | 6,024.00 | 6,024.00 | `signoff_1_4_*` |
| `power_mw` at 900 MHz at most release 1.3's 55.361 | 60.772 | 54.923 | 60.780 | 54.929 | `signoff_1_4_*` |
| SLVT at most 32% | 1.12%, clock class only | the same | the same cells | the same | `make vt-share` |
| IR drop within 3% per rail (block 2.5%) | 1.94% | 1.75% | 1.94% | 1.75% | `signoff_1_4_*` |
| DRC, LVS, routing M1 to M7, power M8 and M9 | pass | pass | pass | pass | `signoff_1_4_*` |
| spares at least 2.0%, within 25 um | 912 = 2.27%, farthest 17.98 um | the same | | | `make targets-check` |
| LEF and pin order equal to release 1.2's | equal | the same LEF | equal | the same LEF | `make lef-compare` |
| A1 changes within 30 spares, metal only, equivalent | | | change A 27, B 28; proof passes | the same | `make a1-count`, `a1-equivalence` |
| steps per 1,000 cycles, at least 990 | 1,000 | 1,000 | 1,000 | 1,000 | `signoff_1_4_*` |

## Closed

- The specification, reference model, RTL and self-checking testbench, with
  coverage and mutants in CI.
- Constraints by mode and by speed grade from one file, and four sign-off
  configurations.
- The flow from synthesis to GDS on the 4:3 outline: clock trunk, SRAM
  branches, SLVT clock class, early branch of pass-through stage one,
  column taps balanced on routed means, and scan chains in clock leaf order
  with a lockup latch across the branch.
- Equivalence of A0's placed and final netlists with the RTL, the scan
  flush and the four-state run after reset.
- Hold and area recovery, with hold buffers by class, group and interface
  and SLVT by class.
- The A1 ECO: patch, bench, spare count, layer and mask comparisons,
  routing of its own nets only, the `frozen` exception and its hold report,
  and the late changes' reserves with A1's own database timed.
- The hand-off views of both revisions, and the sign-off and release of
  release 1.4.

The block is one level, so flat timing across a hierarchy does not apply.

**RTL freeze.** The RTL was frozen at commit d8f6535, with `DRIFT_MAX` = 8
and 34,919 instances after synthesis. Release 1.5 changed it once, in four
files, to gate each SRAM's clock by its access (commit 5d84b75; 34,913
instances after synthesis). The outline was then reshaped to 4:3
at the same core area (runs `outline_t1` to `outline_t6`) and is fixed in
`flow/settings.tcl`. A1 changes the RTL only through `eco/rtl.patch`, which
make applies to a copy.

**Hand-off views.** The LEF, Liberty at SS, TT and FF, the SDC of each mode
at each grade and the pin order of each revision are committed in
[views/](views/README.rst) from the layout of commit 3283026, and each
configuration's `rebuilt` check compares them with a new build's. The GDS,
SPEF and netlists (60 to 70 MB each) come from `make views`.

**Verification.** The bench's 12 runs pass on A0 at both grades and, with
the A1 patch (`eco/tb.patch`), on A1. Coverage is 98.3% of lines and 97.7%
of branches on A0 at both grades (A1 99.1% and 98.2%), and mutants 28 of 30
and 20 of 20 in all four configurations (runs `signoff_1_4_*`). The two
surviving mutants cannot be shown at any output, and
[doc/verification.rst](doc/verification.rst) says why. The sign-off
command's gate simulation (`gatesim`) runs the 12 runs from three random
starts and from all ones on two netlists. On A1's two (the synthesized
patched RTL and the netlist written from the ECO's final DEF) all 48 runs
passed on each in runs `release_1_4_a1` and `release_1_4_1ghz_a1`
(`doc/eco.rst`, "Simulation of the netlists"). The reference model, the
bench package and the ring host are locked, and the testbench changed once
since release 1.2, in the stall test's closing marks (commit f6511be).
Every test passes seeds 1 to 30 at 1.0 and 1.111 ns in the project's
simulator and in Verilator (`make bench-seeds`), and CI runs the bench's
own seeds. The A1 bench changes the outcome of A0's runs only where a
change is meant to, in `weak` (dropout beats) and bit 8 (`EDGE`) of some
`STATUS` reads, which `doc/verification.rst` lists. An exact-cycle unit
test of `STATUS` (`make a1-unit`) covers the clear that meets an event,
which the pins cannot time.

## Open

- Release 1.5's whole sign-off and its four release runs are still to come
  (`runs/release_1_5.rst` holds its trials).
- A1's guard on the soft values (release 1.5): on the adopted layout T4,
  A1's own report (`make a1-clock-report`) finds 24.5 ps of setup at SS at
  1 GHz on `u_ibuf.port_soft[28]` against its guard of 30 ps, since change
  A's AND for that bit lands in a spare 42 um from the flop (the ECO's cost
  there is 203.5 ps against the 179.0 ps that A0's reserve counts; A0 keeps
  217.6 ps against its reserve of 209.0 ps). Three kinds of attempt missed
  it (trials T5 to T10): the read channel's inputs at their own hold margin,
  change A's spare groups at the port registers (A1 then meets its guard at
  32.0 ps, but A0's soft paths lose as much and fall under their reserve),
  and the ECO's spares taken farthest first. A1's setup there stays
  positive.
- Register clock gating was not extended in release 1.5. By the instance
  power of trial T4 (run `trial_1_5c`), the traceback's word, flag history
  and state registers (274, 0.32 mW, 0.43 mW with their share of the clock
  network by count) work about half of each segment time, so gating them
  could save at most about 0.21 mW, under the 0.3 mW that a class must save;
  the BMU and ACS registers (2,219, 1.62 mW, 2.55 mW with their share)
  idle about 11% of the time, at most about 0.28 mW.
  The realigner's ungated registers (552: the C1 skid, the SLIPS and ERASED
  counters, the track tags and the read data, 0.59 mW, 0.82 mW with their
  share of the clock network) might pay; no trial measured them.
- The hold margin rose from 13 to 20.5 ps. This tree's estimates lose up to
  16.1 to 17.2 ps against sign-off below 40 ps on scan links between leaves and
  a synchronizer stage, where release 1.3's lost 10.2 ps
  (`runs/release_1_4.rst`, trials T14 to T16, and `signoff_1_4`). The loss
  sits at few endpoints (the 99th percentile below 40 ps is 7.4 ps), but
  the margin is common, so the read channel's inputs (145) and the scan
  links (202, against 55 in release 1.3) take more hold buffers than before.
- The pass-through inputs' own margin (10 ps, on the data pins of
  `u_pass_north` by name) rests on their loss in two trial sign-offs and
  the whole sign-off (at most 6.9 ps).
- The early branch leads by 20.3 ps at FF, short of the 21 ps that the plan
  estimated for one buffer a bit. The window at SS bounds it (37.4 ps from
  the mean against 40 ps), and each pass-through input takes one buffer at
  its own margin.
- The taps' corrections (`flow/tap_corrections.tcl`) were measured on trial
  T16. A layout that moves the taps' routed means needs them written again
  (`make tap-corrections`), and `make tap-corrections-check` shows each
  build's drift (within 1.5 ps on this one).
- The command's `clock_skew_ns` (47.7 ps) counts the early branch. The
  balanced tree's skew is 23.9 ps (`make clock-report`).
- Useful skew and BMU registers beside the ACS slices were tried in release
  1.3 and not adopted (`runs/signoff_1_3.rst`).
- Verilator and the project's simulator part at 1.111 ns, since neither
  applies that period (1.112 and 1.12 ns). The bench's seed runs give both.
- A0's reserve on the soft values uses one endpoint's largest loss, 179.0 ps
  on release 1.3's layout (run `a1_1_3`), so it moves with the layout. A1's
  own report is the check that decides.
- 12 of the 17 masks above M1 change in A1. V6 and M7 change only because
  touched nets lose their A0 wiring on M7, since the router takes up a kept
  wire when it adds a branch and the ECO reroutes every touched net whole.
  The ECO's own wires use M2 to M6 (`runs/a1_layers.rst`).
- The `frozen` exception is by net name and would pass an M1 wire of a
  listed net. `make a1-layers` stands for those wires.
- The sign-off command takes the core from the rows (218.97 x 170.10 um,
  aspect 1.287), since no row stands beside the west input column. The
  die's aspect, 1.334, is the target.
- Paths into and out of the SRAMs, power and IR drop rest on typical-only
  SRAM views and the stated SRAM power, so they are estimates, and the SRAM
  clock offset is timed on those views. The Liberty views leave out
  `-through` and `-to` exceptions and are pessimistic there. The kit has
  one set of extraction rules, so the three SPEF files hold one extraction.
- Inside random data a slip is placed where penalties, known bits and ties
  put it, so bytes between the channel's slip and the decoded one can be
  wrong without being erased (`doc/plan.rst`, "Limits of the trellis"). The
  model and the RTL agree on this bit for bit.

## How to build

The flow needs the machine's EDA tools, the ASAP7 kit in `$FLOW_HOME` and
the sign-off command `signoff`, a required tool: only its SIGNOFF PASS
counts as signed off, and `make signoff` is the project's sign-off. CI runs
`bash .ci/run`, which installs make and Tcl and then runs the test command,
`make ci`. The tools, their versions and the step that each one runs are in
[tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | records check, lock, design, bench, coverage, mutants, the flow through placement with its checks, equivalence, early sign-off, floorplan and pin-order checks |
| `make bench`, `coverage`, `mutants` | the sign-off command's lock, design and bench checks, its coverage, and its mutants, each alone |
| `make synth` | synthesis |
| `make all` | synthesis, every layout stage to the GDS, the A1 ECO, the hand-off views of both revisions, equivalence and early sign-off |
| `make views` | GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode and pin order of A0 and A1 (A1's compared with A0's); `views-commit` copies the abstract ones to `views/` |
| `make signoff` | everything above for A0 and A1, the own checks on both layouts, the whole sign-off of each revision at each grade (`SIGNOFF_FLAGS=--record` or `--release` passes on), then the checks that read its output |
| `make records-check` | fails on a tool's name outside `tools/`, an absolute path of the build machine, or a kit path in `runs/`, `doc/` or this README; `records-check-bad` shows it failing on copies of a small tree with one fault each |
| `make equivalence-final` | A0's final netlist (clock tree, hold buffers, fill) against the RTL, proved in run `a1_equivalence` |
| `make checks` | scan flush, four-state run after reset and layout targets, each with its bad input |
| `make a1` | the A1 ECO on A0's final database, routing only its own nets, to A1's database, DEF, netlist, SPEF and GDS; `a1-count`, `a1-layers`, `a1-masks`, `a1-except-probe`, `a1-equivalence`, `a1-unit` and `a1-checks` check it; `a1-frozen-except` writes its exception list into the A1 configuration |
| `make a1-clock-report`, `lef-compare` | the late changes' setup reserves on A0 and A1's own database; the LEF and pin order of both revisions against release 1.2's |
| `make hold-buffers`, `power-groups`, `power-groups-1ghz`, `hold-correlation`, `a1-hold`, `vt-share` | from a whole sign-off run's output: hold buffers of the final netlist by class, power by group at each grade, the repair's hold estimate against extracted slack at FF, A1's hold at FF on its changed paths, threshold shares by unit with leakage by class |

Every report target but `power-groups-1ghz` has a `-bad` twin that feeds it
faulty inputs. Build results go to `build/`, which is not committed. Runs
that decided something are recorded in [runs/](runs/README.rst).
