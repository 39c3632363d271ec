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

**Release 1.3 is commit 9aba410.** It closes the block at 1 GHz with one
layout that serves both speed grades (`doc/plan.rst`, "Speed grades";
review findings R31 to R35 in `doc/design_review.rst`). The layout is that
of commit 6d816c1: the netlist is release 1.2's, the layout reads the 1 GHz
constraints, placement moves the cells of the failing paths from RVT to LVT
and no step takes SLVT. At 1 GHz the setup wall of release 1.2 (the BMU
metric registers into the ACS path metrics, -16.1 ps on 33 endpoints, run
`baseline_1ghz`) is now +61.4 ps (`runs/signoff_1_3.rst`).

`signoff run --release` gave **SIGNOFF PASS** on all four configurations at
commit 9aba410, each with its own output folder, with `signoff/pending` empty:
`turmeric_idr` (A0, 900 MHz, run `release_1_3b_a0`), `turmeric_idr_a1`
(`release_1_3b_a1`), `turmeric_idr_1ghz` (`release_1_3b_1ghz`) and
`turmeric_idr_1ghz_a1` (`release_1_3b_1ghz_a1`); `rebuilt` passed on the
committed views in each (`runs/signoff_1_3b.rst`). They judged the build of
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of c2ca6f7 with
an empty build folder, whose four runs (`signoff_1_3b_a0`, `_a1`, `_1ghz`,
`_1ghz_a1`) also passed and recorded the same figures as release 1.3's first
whole sign-off (`signoff_1_3`, commit 6d816c1); its final DEFs have the MD5
sums of that build.

The 1 GHz sign-off had failed on the bench's `test=stall`: after its second
C1 stall the test gave each track three marks and stopped, and a track whose
last segments were lost holds its lost count for its next mark that finds
room (`doc/plan.rst`, "Overrun and lost segments"), so the bench waited for
them until its output limit. The stimulus was mended (commit f6511be): after
the last stall, each track that still holds losses sends one more mark, in
rounds, with a bound that fails the test; no check or limit was eased.
Release 1.2's bench failed `test=stall` on 9 of seeds 1 to 30 at 1.0 ns and
on 2 (Verilator) or 4 (the project's simulator) at 1.111 ns; the mended
bench passes all of them, and every test of it passes seeds 1 to 30 at both
periods in both simulators (`make bench-seeds`, 1,320 runs).

**Release 1.2 stays commit 7fdfa60** (runs `signoff_1_2` and
`release_1_2`). A clean clone of 7fdfa60 built again the final DEFs of
release 1.2, A0 and A1, with the same MD5 sums (run `r12check`,
`runs/release_1_3.rst`). Release 1.1 is commit a97403e and release 1.0
commit d578ad7 (`runs/release_1_1.rst`, `runs/release_1_0.rst`). Each
release's A1 is a respin of its own A0.

Figures of release 1.3 come from the build of `make signoff` at commit
c2ca6f7, whose layout is that of 6d816c1 (runs `signoff_1_3b_*` and the
project's checks in it), and from the release runs at commit 9aba410 (runs
`release_1_3b_*`); those of release 1.2 from commit c80e84b (runs
`signoff_1_2_a0`, `signoff_1_2_a1`) and, at 1 GHz, from run
`baseline_1ghz` on release 1.2's layout.

| target (requirements and the targets of release 1.3) | A0 at 1 GHz | A0 at 900 MHz | A1 at 1 GHz | A1 at 900 MHz | release 1.2, A0 (at 900 MHz; at 1 GHz) | run |
|---|---|---|---|---|---|---|
| SIGNOFF PASS on the same two layouts | PASS (`release_1_3b_1ghz`; `signoff_1_3b_1ghz`) | PASS (`release_1_3b_a0`; `signoff_1_3b_a0`) | PASS (`release_1_3b_1ghz_a1`; `signoff_1_3b_1ghz_a1`) | PASS (`release_1_3b_a1`; `signoff_1_3b_a1`) | PASS | release_1_3b_* at 9aba410, signoff_1_3b_* at c2ca6f7; release 1.2: release_1_2 at 7fdfa60 |
| setup at SS, 5% OCV, 33 ps uncertainty (1,000 or 1,111 ps) | +61.4 ps | +172.4 ps | +61.5 ps | +146.8 ps | +94.9 ps; -16.1 ps on 33 endpoints | signoff_1_3b_* at c2ca6f7; release 1.2: signoff_1_2 at c80e84b, and baseline_1ghz on its layout |
| hold at FF at or above 0 in func and scan_shift | +12.6 ps | +12.6 ps | +13.2 ps | +13.2 ps | +7.9 ps | signoff_1_3b_* at c2ca6f7; release 1.2: signoff_1_2 at c80e84b |
| clock skew, port skew (at most 5% of the period), clock slew at TT (at most 60 ps) | 40.6, 21.8, 42.8 ps | the same | 41.8, 21.9, 42.8 ps | the same | 29.6, 14.2, 41.2 ps | signoff_1_3b_* at c2ca6f7; release 1.2: signoff_1_2 at c80e84b; the rise in `runs/signoff_1_3b.rst` |
| port budgets by grade (read channel 450 or 500, C1 400 or 445, pass-through 550 and 500 or 610 and 555 ps, ring 8 ns) | `sdc` passes | `sdc` passes | `sdc` passes | `sdc` passes | `sdc` passes at 900 MHz | signoff_1_3b_* at c2ca6f7; release 1.2: signoff_1_2 at c80e84b |
| late changes' setup reserve: the ECO's cost plus 30 ps on A0, the 30 ps guard on A1 (1 GHz) | `rc_soft` 235.0 against 209.0; bit 8 of the read data 275.4 against 176.5 | | `rc_soft` +81.7, `rc_dropout` +73.9, bit 8 +128.9 ps (cost 179.0 and 146.5 ps) | | a fixed 60 ps | `make a1-clock-report` in signoff_1_3b at c2ca6f7; release 1.2: signoff_1_2 at c80e84b |
| IR drop within 3% per rail, block share 2.5% | 1.94% | 1.75% | 1.94% | 1.75% | 1.75% | signoff_1_3b_* at c2ca6f7; release 1.2: signoff_1_2 at c80e84b |
| DRC, LVS, routing (M1 to M7, power M8 and M9) | pass | pass | pass | pass | pass | signoff_1_3b_* at c2ca6f7; release 1.2: signoff_1_2 at c80e84b |
| LEF outline, pins and pin order equal to release 1.2's | equal (744 pins in order) | the same LEF | equal | the same LEF | | `make lef-compare` in signoff_1_3b at c2ca6f7; release 1.2: signoff_1_2 at c80e84b |
| SLVT at most 32%, only on named instances; leakage by threshold | 0%, none named; leakage at TT: RVT 0.0049, LVT 0.0076, SLVT 0, SRAMs 1.547 mW | the same | the same cells | the same | 1.58% (649, none named); RVT 0.0050, LVT 0.0037, SLVT 0.0192 mW | `make vt-share` in signoff_1_3b at c2ca6f7; release 1.2: signoff_1_2 at c80e84b |
| `cell_area_um2` at most 6,374.5 | 6,133.12 | 6,133.12 | 6,133.12 | 6,133.12 | 6,070.97 | signoff_1_3b_* at c2ca6f7; release 1.2: signoff_1_2 at c80e84b |
| `power_mw` at 900 MHz at most 56.40, at 1 GHz by group | 61.261: clock network 3.122, registers 6.361, combinational 3.737, hold buffers 0.618, SRAMs 47.423 | 55.361: 2.817, 5.754, 3.438, 0.556, 42.796 | 61.268 | 55.368 | 55.296 | `make power-groups`, `power-groups-1ghz` in signoff_1_3b at c2ca6f7; release 1.2: signoff_1_2 at c80e84b |
| hold buffers by class | 1,481: port 1,282, SRAM input 0, across leaves 55, within a leaf 0, other 144 | the same | the same cells | the same | 1,413: 1,260, 0, 31, 6, 116 | `make hold-buffers` in signoff_1_3b at c2ca6f7; release 1.2: signoff_1_2 at c80e84b |
| spares at least 2.0% of the final instances, within 25 um, flops on ungated leaves and chains | 912 = 2.22% of 41,010; farthest instance 18.0 um; 101 flops on 58 ungated clock nets | the same | 55 used | 55 used | 912 = 2.22% of 41,125 | `make targets-check` in signoff_1_3b at c2ca6f7; release 1.2: signoff_1_2 at c80e84b |
| A1: each change within 30 spares | | | change A 27, change B 28 | the same | 27; 28 | `make a1-count` in signoff_1_3b at c2ca6f7; release 1.2: signoff_1_2 at c80e84b |
| A1: metal only | | | `frozen` passes, 126 nets excepted by the regenerated list; `nets_rerouted` 131, the ECO's own nets; 12 of 17 masks above M1 change | the same | 127 nets; 131; 12 masks | signoff_1_3b_* at c2ca6f7, `make a1-masks`; release 1.2: signoff_1_2 at c80e84b |
| A1: equal to the changed RTL, unit test of `STATUS` | | | the equivalence proof passes; `make a1-unit` passes | the same | the same | `make a1-equivalence`, `make a1-unit` in signoff_1_3b at c2ca6f7; release 1.2: signoff_1_2 at c80e84b |
| A1: hold at FF on its changed paths against the 5 ps reserve | | | reserve set +17.8 ps (177 endpoints), rerouted loads +31.6 ps (54), new spare-flop paths +40.4 ps (2); worst change -0.4 ps | the same | +23.2, +30.4, +24.1 ps | `make a1-hold` in signoff_1_3b at c2ca6f7; release 1.2: signoff_1_2 at c80e84b |
| one trellis step per cycle (goal 990 per 1,000 cycles) | 1,000 | 1,000 | 1,000 | 1,000 | 1,000 | signoff_1_3b_* at c2ca6f7; release 1.2: signoff_1_2 at c80e84b |
| outline about 4:3 | die 232.74 x 174.42 um, as release 1.2 | the same | the same | the same | the same | signoff_1_3b_* at c2ca6f7, `make lef-compare`; release 1.2: signoff_1_2 at c80e84b |

The equivalence checker also proves A0's placed and final netlists equal to
the RTL. The hold correlation that set the margin is in `runs/recovery.rst`,
and its measurement on this layout in `runs/signoff_1_3.rst`.

Hand-off views: the LEF, Liberty at SS, TT and FF, the SDC of each mode at
each grade and the pin order of each revision are committed in
[views/](views/README.rst) from the layout of commit 6d816c1, and each
configuration's `rebuilt` check compares them with the views of a new
build. The GDS, SPEF and netlists are products of `make
views`, 60 to 70 MB each.

Verification: the bench's 12 runs pass on A0 at both grades and, with the A1
patch (`eco/tb.patch`), on A1; coverage is 98.3% of lines and 97.7% of
branches on A0 at both grades (A1 99.1% and 98.2%); mutants 28 of 30 and 20
of 20 in all four configurations (runs `signoff_1_3b_*`). The sign-off
command's gate simulation (`gatesim`) runs the 12 runs from three random
starts and from all ones on two netlists. For A1 these are the synthesized
patched RTL (`build/turmeric_idr/a1/synth/turmeric_idr.v`) and the netlist
that the command writes from the ECO's final DEF
(`build/turmeric_idr/a1/final/turmeric_idr.def`), and all 48 runs passed on
each in runs `signoff_1_3b_a1`, `signoff_1_3b_1ghz_a1`, `release_1_3b_a1`
and `release_1_3b_1ghz_a1` (`doc/eco.rst`, "Simulation of the netlists").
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
four configurations.

Open:

- Useful skew and the BMU registers beside the ACS slices were tried and not
  adopted: a column-wide skew delays BMU registers that stand in the ACS
  column too (-47.1 ps at the tree's stage), and the placement trial left
  A1's soft values only 7.9 ps above the 30 ps guard (`runs/signoff_1_3.rst`).
- The hold margin's guard is thin: on this layout the endpoints estimated
  below 40 ps lost at most 10.2 ps, which with the 3 ps guard asks for
  13.2 ps against the 13 ps set; those estimated below 20 ps lost at most
  3.8 ps, and the least hold at FF is +12.6 ps.
- 1,282 of the 1,481 hold buffers pad the input ports, mostly the 289-bit
  pass-through, as the input hold budgets of `doc/interface.rst` ask.
- Clock skew (40.6 ps) and port skew (21.8 ps) are within their bars but
  above release 1.2's (29.6 and 14.2 ps). The registers below clock gates
  come later: the tree builder may no longer take SLVT buffers for their
  branches, since release 1.3 confines SLVT to named critical instances
  (193 of release 1.2's 223 buffers there were SLVT), and after routing the
  survivor column's registers come 18.7 ps later than release 1.2's while the
  taps were balanced on placement estimates. The tree stays as it is
  (`runs/signoff_1_3b.rst`).
- Verilator and the project's simulator part at 1.111 ns, since neither
  applies that period (1.112 and 1.12 ns); the bench's seed runs give both.
- A0's reserve on the soft values uses the largest loss of one endpoint,
  179.0 ps on this layout against 207.5 ps on release 1.2's, so it moves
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
