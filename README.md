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

**The head repairs three design faults of release 1.5.** A ring access
that meets a core reset now leaves with status 01 exactly when its register
access was performed, with the value read, and with status 10 exactly when
no register changed (`doc/interface.rst`, "Register ring"). A segment that
is not decoded is no longer held in the input buffer, so a missed mark
under load costs its track two erased segments and no more (`doc/plan.rst`,
"Overrun and lost segments"). The RTL changed at commit b3ff59a, the layout
was built again from it unchanged (commit 546c049), and A1 was cut again on
it. `make signoff SIGNOFF_FLAGS=--record` on a clean clone of 546c049 with
an empty build folder gave **SIGNOFF PASS** in all four configurations, A0
and A1 at 900 MHz and 1 GHz (runs `signoff_repair_a0`,
`signoff_repair_a1`, `signoff_repair_1ghz`, `signoff_repair_1ghz_a1`;
`runs/repair.rst`). Every project check in that run passed but the
`STATUS` unit test and its bad twin (`make a1-unit`, `a1-unit-bad`), which
still held the old rule for a read that meets a core reset. Commit f52c559
brought the test to the new rule, commit d9e3eb0 added a unit test of the
input buffer's release, and on the same build at d9e3eb0 `make a1-unit`,
`a1-unit-bad`, `release-unit` and `release-unit-bad` passed. `signoff run`
of `turmeric_idr` on that build at commit f090431, which adds the figures
that `--record` wrote, gave SIGNOFF PASS with 30 passed, `record` among
them (run `signoff_repair_check`). Every target
of the table below is met but one hold margin: the scan links within a
leaf asked 10.2 ps against the 10.0 ps set (see Open). No release run was
made of this state.

**Release 1.5 is commit 141fba3.** It gates each SRAM's clock with its own
access enable (`doc/plan.rst`, "Release 1.5: SRAM clock gating"). Its whole
sign-off and its release runs gave SIGNOFF PASS in all four configurations
(`runs/signoff_1_5.rst`), with A1's guard on the soft values open. Release
1.4 stays commit 1679342; the statements of every release are in the
[release history](doc/releases.rst).

The figures below come from the build of the repair (runs
`signoff_repair_*` and the project's checks in it), with release 1.5's in
brackets where they moved.

| target | A0 1 GHz | A0 900 MHz | A1 1 GHz | A1 900 MHz | run |
|---|---|---|---|---|---|
| SIGNOFF PASS | PASS, 29 passed | PASS, 29 passed | PASS, 30 passed | PASS, 30 passed | `signoff_repair_*` |
| `power_mw` at most 33.0 mW at 900 MHz, 36.5 mW at 1 GHz | 30.248 (30.350) | 27.539 (27.632) | 30.254 (30.356) | 27.545 (27.637) | `signoff_repair_*`, `make power-groups` |
| SRAM clock pins, estimates | 1.887 mW | 1.771 mW | | | `make power-groups` |
| setup at SS at least +50 ps at 1 GHz, SRAM gates' enables included | +69.7 ps (+74.3); enables +230.2 | +180.7 ps (+176.0) | +69.7 ps (+34.0, missed) | +136.2 ps (+95.0) | `signoff_repair_*`, `make clock-report` |
| late changes' reserves: A0 the ECO's cost plus 30 ps, A1 a 30 ps guard | `rc_soft` 238.0 against 209.0 | | `rc_soft` 66.5 ps (24.5, missed); bit 8 136.9, other bits 139.3 | | `make clock-report`, `a1-clock-report` |
| hold at FF at or above 0, both modes; margin held | +8.7 ps (+12.75); asks 18.5 of 22.2 ps, scan links within a leaf **10.2 of 10.0 ps** | +8.7 ps | +8.1 ps | +8.1 ps | `signoff_repair_*`, `make hold-correlation` |
| hold buffers at most 700, pass-through 300, SRAM inputs 0 | 618 (644), 289, 0 | the same | the same cells | the same | `make hold-buffers` |
| balanced tree's skew at SS at most 30 ps; early branch within 40 ps of the mean | 20.3 ps (26.3); 38.3 ps (36.9) (`clock_skew_ns` 50.2) | the same | | | `make clock-report` |
| port skew within 5% of the period less 10 ps | 37.4 of 50 ps | 37.4 of 55.55 ps | 37.5 of 50 ps | the same | `signoff_repair_*` |
| `cell_area_um2` at most 6,084 (1% above release 1.4's 6,024.00) | 6,078.66 (6,038.48) | 6,078.66 | 6,078.66 | 6,078.66 | `signoff_repair_*` |
| SLVT at most 32%, by class | 1.16%, clock class only (the SRAM gates in it) | the same | the same cells | the same | `make vt-share`, `make targets-check` |
| IR drop within 3% per rail (block 2.5%) | 0.88% | 0.79% | 0.88% | 0.79% | `signoff_repair_*` |
| DRC, LVS, routing M1 to M7, power M8 and M9 | pass | pass | pass | pass | `signoff_repair_*` |
| spares at least 2.0%, within 25 um | 912 = 2.25%, farthest 18.09 um | the same | | | `make targets-check` |
| LEF and pin order equal to release 1.2's | equal | the same LEF | equal | the same LEF | `make lef-compare` |
| A1 changes within 30 spares, metal only, equivalent | | | change A 27, B 28; `frozen` with 126 nets excepted; proof passes | the same | `make a1-count`, `a1-equivalence` |
| steps per 1,000 cycles, at least 990 | 1,000 | 1,000 | 1,000 | 1,000 | `signoff_repair_*` |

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
- Release 1.5's SRAM clock gating: the RTL change with its read-rule
  assertions and their bad inputs, the gates on the SRAM branches, power by
  SRAM with clock-pin edges beside access rates, the taps' corrections and
  hold margins measured again on its layout, the check that stops `make
  signoff` on a stale A1 exception list, and its whole sign-off and
  release.
- The repair of three design faults of release 1.5: ring accesses that meet
  a core reset leave with a status that says whether the register access was
  performed, and a segment that is not decoded is no longer held in the input
  buffer, so a missed mark under load costs its track two erased segments and
  no more. RTL, the bench's new cases, a new layout of A0 with a new A1 cut,
  and the whole sign-off of all four configurations (`runs/repair.rst`).
  The A1 ECO's scripts ran on the new layout unchanged, `eco/rtl.patch`
  changed only in its context lines, and no ECO or metal-change script
  became unneeded.

The block is one level, so flat timing across a hierarchy does not apply.

**RTL freeze.** The RTL was frozen at commit d8f6535, with `DRIFT_MAX` = 8
and 34,919 instances after synthesis. Release 1.5 changed it once, in four
files, to gate each SRAM's clock by its access (commit 5d84b75; 34,913
instances after synthesis). The repair of the ring handshake and of the
input buffer's release changed it again, in eight files (commit b3ff59a;
35,090 instances after synthesis). The outline was then reshaped to 4:3
at the same core area (runs `outline_t1` to `outline_t6`) and is fixed in
`flow/settings.tcl`. A1 changes the RTL only through `eco/rtl.patch`, which
make applies to a copy.

**Hand-off views.** The LEF, Liberty at SS, TT and FF, the SDC of each mode
at each grade and the pin order of each revision are committed in
[views/](views/README.rst) from the layout of the repair (commit 546c049),
and each configuration's `rebuilt` check compares them with a new build's.
The LEF and pin order are release 1.5's. The GDS,
SPEF and netlists (60 to 70 MB each) come from `make views`.

**Verification.** The bench's 12 runs pass on A0 at both grades and, with
the A1 patch (`eco/tb.patch`), on A1. Coverage is 98.7% of lines and 98.5%
of branches on A0 at both grades (A1 99.1% and 98.7% at 900 MHz, 98.7% and
98.5% at 1 GHz), and mutants 28 of 30 and 20 of 20 in all four
configurations (runs `signoff_repair_*`). The two
surviving mutants cannot be shown at any output, and
[doc/verification.rst](doc/verification.rst) says why. The sign-off
command's gate simulation (`gatesim`) runs the 12 runs from three random
starts and from all ones on two netlists. On A1's two (the synthesized
patched RTL and the netlist written from the ECO's final DEF) all 48 runs
passed on each in runs `signoff_repair_a1` and `signoff_repair_1ghz_a1`
(`doc/eco.rst`, "Simulation of the netlists"). Since release 1.5 the
bench's runs also check the SRAM read rule, and `make read-rule-bad` sees
each of its two assertions fail on a faulty qualifier
(`doc/verification.rst`, "SRAM read rule"). The reference model, the
bench package, the ring host and the testbench are locked. The testbench
changed twice since release 1.2: in the stall test's closing marks (commit
f6511be), and with the repair (commit b3ff59a), which added a core reset
swept across ring accesses at the end of `test=resets` and a missed mark
under load at the end of `test=window`. Both runs failed on the RTL before
the repair, at both grades (run `repair_bench_before`).
Every test passes seeds 1 to 30 at 1.0 and 1.111 ns in the project's
simulator and in Verilator (`make bench-seeds`, run `bench_seeds_repair`),
and CI runs the bench's
own seeds. The A1 bench changes the outcome of A0's runs only where a
change is meant to, in `weak` (dropout beats) and bit 8 (`EDGE`) of some
`STATUS` reads, which `doc/verification.rst` lists. An exact-cycle unit
test of `STATUS` (`make a1-unit`) covers the clear that meets an event,
which the pins cannot time, and a core reset started in each cycle of a
read. A unit test of the input buffer (`make release-unit`) covers the
release's search for a track's next held segment, which the bench's runs
do not reach (see Open).

## Open

- The bench's runs do not reach the two less common paths of the input
  buffer's release: a probe on seed 1 of `window`, `stall`, `pressure`,
  `workload` and `mix` counted no release that passed over a segment that
  is not decoded and none that found the next held segment in the BMU's
  waiting register. Only `make release-unit` covers them, on the RTL, and a
  saturated segment passes through the hold only in the bench's `window`
  run.
- The scan links within a leaf asked 10.2 ps of hold margin against the
  10.0 ps that the repair gives them (worst loss 7.2 ps on
  `spare_54_8/SI`, plus the 3 ps guard; `make hold-correlation` on
  `signoff_repair_a0`). That link keeps 12.6 ps of hold slack at FF, so
  only the guard is short, by 0.2 ps. Raising the margin needs a new
  layout.
- The C1 stall limit of 1,950 cycles (`doc/integration.rst`, "C1 stalls")
  rests on its derivation alone. `test=pressure` stalls for 2,000 cycles
  in a milder alignment, no run sets up the worst one, and the documents
  do not say over what span a track's average rate of 100 Mb/s holds, so a
  late 16-beat burst could bring the limit down.
- `cell_area_um2` is 6,078.66 against the 6,084 allowed: the repair took
  40.2 um2 (the synthesis estimate was 21.8), and 5.3 um2 are left.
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
- The common hold margin is 22.2 ps, from trial T3's worst loss below
  40 ps in release 1.5 (19.2 ps); the sign-off of the repair's layout asked
  18.5 ps. Scan links within a leaf (above) and the pass-through inputs
  (loss 0.7 ps, asking 3.7 ps) are repaired to 10 ps by name and by
  structure (`runs/release_1_5.rst`). The pass-through count rests on the
  early branch's lead at FF: in trials T6 to T8 of release 1.5, which moved
  change A's spare groups, 52 to 284 of them took a second hold buffer.
- The early branch lies 38.3 ps from the mean at SS against the 40 ps that
  the window leaves (36.9 ps in release 1.5), and a trial of release 1.5
  came to 39.4 ps (T6).
- The taps' corrections (`flow/tap_corrections.tcl`) were measured on trial
  T2 of release 1.5; `make tap-corrections-check`, a report, shows this
  build's own within 4.7 ps of them. A layout that moves the taps needs
  them written again.
- The command's `clock_skew_ns` (50.2 ps) counts the early branch. The
  balanced tree's skew is 20.3 ps (`make clock-report`).
- The SRAM gates' lead: the survivor SRAMs' clock pins lead the registers by
  94.0 to 104.4 ps at SS, the input SRAMs' by 82.0 to 87.1 ps.
- Useful skew and BMU registers beside the ACS slices were tried in release
  1.3 and not adopted (`runs/signoff_1_3.rst`).
- Verilator and the project's simulator part at 1.111 ns, since neither
  applies that period (1.112 and 1.12 ns). The bench's seed runs give both.
- A0's reserves use the ECO's costs measured on release 1.3's layout (run
  `a1_1_3`): 179.0 ps on the soft values, 146.5 ps on bit 8 of the read
  data and 62.5 ps on the other bits. On the repair's layout the ECO took
  182.6, 129.6 and 64.2 ps there (release 1.5: 203.5, 220.1 and 146.9), so
  the costs move with the layout. A1's own report is the check that
  decides; it passes the soft values (66.5 ps), bit 8 (136.9 ps) and the
  other bits (139.3 ps). A1's guard on the soft values, open in release 1.5
  at 24.5 ps, is met on this layout without a change aimed at it: change
  A's farthest spare stands 39.0 um from its flop (42 um before).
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
| `make ci` | records check, lock, design, bench, read rule, release unit test, coverage, mutants, the flow through placement with its checks, equivalence, early sign-off, floorplan and pin-order checks |
| `make bench`, `coverage`, `mutants` | the sign-off command's lock, design and bench checks, its coverage, and its mutants, each alone |
| `make synth` | synthesis |
| `make all` | synthesis, every layout stage to the GDS, the A1 ECO, the hand-off views of both revisions, equivalence and early sign-off |
| `make views` | GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode and pin order of A0 and A1 (A1's compared with A0's); `views-commit` copies the abstract ones to `views/` |
| `make signoff` | everything above for A0 and A1, the own checks on both layouts, the whole sign-off of each revision at each grade (`SIGNOFF_FLAGS=--record` or `--release` passes on), then the checks that read its output |
| `make records-check` | fails on a tool's name outside `tools/`, an absolute path of the build machine, or a kit path in `runs/`, `doc/` or this README; `records-check-bad` shows it failing on copies of a small tree with one fault each |
| `make equivalence-final` | A0's final netlist (clock tree, hold buffers, fill) against the RTL, proved in run `a1_equivalence` |
| `make checks` | scan flush, four-state run after reset and layout targets, each with its bad input |
| `make release-unit`, `release-unit-bad` | the input buffer alone: after every release a track holds its later decoded segments and protects the first one's start word, past segments that are not decoded and from the BMU's waiting register; the bad twin must fail on four faulty copies (in CI and `make signoff`) |
| `make read-rule-bad` | the bench's workload run on the RTL and on two copies with a faulty SRAM read qualifier, which must fail at the read-rule assertions (in CI and `make signoff`) |
| `make a1-frozen-check`, `a1-frozen-check-bad` | A1's committed `frozen` exception list against the build's ECO record; `make signoff` runs both first and stops on a stale list |
| `make a1` | the A1 ECO on A0's final database, routing only its own nets, to A1's database, DEF, netlist, SPEF and GDS; `a1-count`, `a1-layers`, `a1-masks`, `a1-except-probe`, `a1-equivalence`, `a1-unit` and `a1-checks` check it; `a1-frozen-except` writes its exception list into the A1 configuration |
| `make a1-clock-report`, `lef-compare` | the late changes' setup reserves on A0 and A1's own database; the LEF and pin order of both revisions against release 1.2's |
| `make hold-buffers`, `power-groups`, `power-groups-1ghz`, `hold-correlation`, `a1-hold`, `vt-share` | from a whole sign-off run's output: hold buffers of the final netlist by class, power by group at each grade, the repair's hold estimate against extracted slack at FF, A1's hold at FF on its changed paths, threshold shares by unit with leakage by class |

Every report target but `power-groups-1ghz` has a `-bad` twin that feeds it
faulty inputs. Build results go to `build/`, which is not committed. Runs
that decided something are recorded in [runs/](runs/README.rst).
