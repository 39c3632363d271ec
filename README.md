# Turmeric-IDR

Turmeric-IDR is the insertion/deletion trellis resynchronizer of a 32-channel
linear tape drive controller, built in ASAP7 for 900 MHz. Each copy serves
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

**Release 1.2 is commit 7fdfa60**, the commit that recorded the figures of
`signoff_1_2` in `runs/signoff.csv`. It recovers the hold over-fix of
release 1.1 at its causes (`doc/plan.rst`, "Scan and clock gating" and
"Clocking"; review findings R26 to R30 in `doc/design_review.rst`): the scan
chains are stitched again in clock leaf order after the tree, the SRAM clock
pins run ahead of the registers on branches of the trunk, the hold repair's
margin is 13 ps, set from the measured loss of its estimate, with a 5 ps
reserve only on the paths that A1 can change, and the spare groups are sized
from the final instance count. The RTL, the bench, the outline, the SRAM
placement and the power grid are release 1.1's. A0 carries 1,413 hold
buffers against release 1.1's 8,413, and A1 was cut again on this A0 by the
unchanged ECO stage.

`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
c80e84b, with an empty build folder, ended in **SIGNOFF PASS** for A0 (run
`signoff_1_2_a0`) and for A1, the metal-only respin (run `signoff_1_2_a1`),
and every project check passed on both layouts (`runs/signoff_1_2.rst`).
On commit 7fdfa60 and the same layouts, `signoff run --release` gave
SIGNOFF PASS for A0 (run `release_1_2_a0`, 30 checks passed, the record
among them) and for A1 (run `release_1_2_a1`, 31 passed), each with its own
output folder (`runs/release_1_2.rst`). `signoff/pending` is empty. The
commits after 7fdfa60 change only documents, records and the scripts that
read the command's output.

Release 1.1 is commit a97403e (runs `signoff_1_1` and `release_1_1`). It
stays buildable from that commit, whose make builds its own A0 and cuts its
A1 from that A0: a clean clone of a97403e, with only the recording change
of `runs/excerpts/release_1_1_records.patch`, built again the same final
DEF as `signoff_1_1` (`runs/release_1_1_baseline.rst`). Release 1.1's A1 is
a respin of release 1.1's A0 only, and release 1.2's A1 of release 1.2's
A0; the two releases' layouts are not mixed. Release 1.0 is commit d578ad7
(`runs/release_1_0.rst`).

A1's `frozen` check keeps placement, base layers, clock tree, pins, pin
order, outline, ports and M1. Its `except` list names the 127 nets whose V1
cuts the ECO changes where it rewires a pin, written by the ECO stage from
its own edits (`make a1-frozen-except`); `make a1-layers`, the GDS XOR of
every layer at M1 and below, stands for the M1 wires of the listed nets,
which an exception by name would pass, and `make a1-except-probe` shows both
sides (`doc/eco.rst`, "Checks of the metal-only rule"). The ECO routes only
its own nets, so `nets_rerouted` is 131, the nets that it touches. The
respin changes 12 of the 17 masks above M1: V1, M2, V2, M3, V3, M4, V4, M5,
V5, M6, V6 and M7 (`make a1-masks`).

Figures of release 1.2 come from commit c80e84b (runs `signoff_1_2_a0`,
`signoff_1_2_a1` and the project's checks in the same `make signoff`), those
of release 1.1 from commit c9a5cb1 (runs `signoff_1_1_a0`, `signoff_1_1_a1`)
unless the row says otherwise.

| target (requirements and the targets of release 1.2) | A0, release 1.2 | A1, release 1.2 | release 1.1 (A0; A1) | run |
|---|---|---|---|---|
| core clock 900 MHz at SS, 5% OCV, 33 ps setup uncertainty | setup slack +94.9 ps (func, SS) | +94.4 ps | +77.5 ps; +77.5 ps | signoff_1_2_a0, signoff_1_2_a1 |
| hold at FF, 8 ps uncertainty, at or above 0 in func and scan_shift | +7.9 ps in both modes | +7.8 ps in both modes | +20.9 ps; +20.9 ps | signoff_1_2_a0, signoff_1_2_a1 |
| hold buffers at most half of release 1.1's (4,206) | 1,413: port 1,260, SRAM input 0, scan link across leaves 31, within a leaf 6, other 116 (128.6 um2) | the same cells | 8,413: port 1,628, SRAM input 2,227, across leaves 2,740, within a leaf 1,724, other 94 (653.9 um2) | `make hold-buffers` in signoff_1_2; release_1_1_baseline |
| `cell_area_um2` below 6,589.31 | 6,070.97 | 6,070.97 | 6,589.31 | signoff_1_2_a0, signoff_1_2_a1 |
| `power_mw` below 55.46 | 55.296: clock network 2.856, registers 5.768, combinational 3.339, hold buffers 0.538, SRAMs 42.796 | 55.302 | 55.459: 2.859, 5.761, 3.283, 0.759, 42.796 | `make power-groups` in signoff_1_2; release_1_1_baseline |
| ring clock 50 MHz, scan shift 100 MHz | met in both modes at SS, TT and FF | met | met; met | signoff_1_2_a0, signoff_1_2_a1 |
| input and output budgets (500, 445, 610, 555 ps; ring 8 ns) | `sdc` passes; port skew 14.2 ps, clock skew 29.6 ps; read-channel inputs keep 314.6 ps of setup slack, the `STATUS` read 207.6 ps | `sdc` passes; port skew 14.0 ps, clock skew 29.5 ps; read-channel inputs 107.1 ps, `rc_dropout` 145.6 ps, the `STATUS` read 143.3 ps (60 ps reserved) | port skew 8.4, clock skew 25.2; 311.9 and 257.3 ps; A1 86.4, 127.8 and 165.4 ps | signoff_1_2_a0, signoff_1_2_a1, `make clock-report` |
| clock slew at TT at most 60 ps | 41.2 ps | 41.6 ps | 35.5 ps; 35.5 ps | signoff_1_2_a0, signoff_1_2_a1 |
| SRAM clock offset (stated ahead of the registers) | 43 to 63 ps at FF, 80 to 102 ps at SS; the tree stage stops under 20 ps | the same tree | none: SRAMs on register leaves | `make clock-report` in signoff_1_2 |
| one trellis step per cycle (goal 990 per 1,000 cycles) | 1,000 (bench `test=workload`) | 1,000, with the A1 bench | 1,000; 1,000 | signoff_1_2_a0, signoff_1_2_a1 |
| about 48,000 instances, W from 5 to 8 | W = 8; 34,907 cells after synthesis (limit 70,000), 41,113 placed cells without fill | the same cells | 47,946 placed cells | signoff_1_2_a0, signoff_1_2_a1 |
| outline about 4:3 from 50% utilization | die 232.74 x 174.42 um (40,594.5 um2), aspect 1.334, 50.0% at the start | the same outline | the same | signoff_1_2_a0, `make floorplan-check` |
| signals M1 to M7, power M8 and M9 | `routing` passes, 0 router violations | `routing` passes; the ECO's own wires on M2 to M6 | the same | signoff_1_2_a0, signoff_1_2_a1 |
| static IR drop within 3% per rail (block share 2.5%) | 1.75% (12.3 mV, VSS); an estimate, since SRAM power is the stated budget | 1.75% (12.3 mV, VSS) | 1.75% (12.3 mV) | signoff_1_2_a0, signoff_1_2_a1 |
| SLVT at most 32% of instances | 1.58% | 1.58% | 1.02% | `make targets-check`, `make a1-checks` in signoff_1_2 |
| spare cells at least 2.0% of the final instances, gates and scan flops, every instance within 25 um, spare flops on ungated leaves and chains | 912 = 2.22% of 41,125 instances in 99 groups; farthest instance 18.1 um; 101 spare flops on 53 ungated leaves, each on a chain | 55 of the 912 used | 891 = 1.86% of 47,958 | `make targets-check`, `make a1-count` in signoff_1_2 |
| scan: full scan, 16 chains | 15 core chains of 472 or 473 flops in clock leaf order and a ring chain of 147; 329 links cross leaves, none to a leaf over 10 ps later, 16 of them longer than 20 um where no leaf lay nearer; no lockup latch; every chain flushes; no control output unknown after reset | the same on the A1 netlist | chains by location | `make checks`, `make a1-checks` in signoff_1_2 |
| DRC and LVS | both pass | both pass | both pass | signoff_1_2_a0, signoff_1_2_a1 |
| A1: each change at most 30 spare gates | | change A 27 (24 AND, 3 inverters), change B 28 (the EDGE flop among them) | 27; 28 | `make a1-count` in signoff_1_2 |
| A1: no instance moved, nothing changed at M1 and below | | `frozen` passes: cells added, removed, resized and moved 0; placement, base layers, clock tree, pins, pin order, outline, ports and `layer/M1` unchanged, with the V1 cuts of 127 listed nets excepted; GDS XOR of every layer at M1 and below equal | 122 nets excepted | signoff_1_2_a1, `make a1-layers` |
| A1: only the ECO's nets rerouted; changed masks | | `nets_rerouted` 131, the nets that the ECO touches; 12 of the 17 masks above M1 differ (V1, M2 to M7 and the vias between them) | 131; the same 12 masks | signoff_1_2_a1, `make a1-masks` |
| A1: equal to the changed RTL; unit test of the status register | | the command's `rtl` and `equiv` pass; the equivalence checker proves the final netlist (exit 0); `make a1-unit` passes | the same | signoff_1_2_a1, `make a1-equivalence`, `make a1-unit` |
| A1: hold at FF on the ECO's rerouted and new paths against the 5 ps reserve | | at least +23.2 ps on the reserve set (213 endpoints), +30.4 ps on the loads of the rerouted nets (56), +24.1 ps on the paths into the spare flops (2); none lost more than 0.4 ps against A0 | not reported | `make a1-hold` in signoff_1_2 |

Release 1.1's documents gave about 4,800 hold buffers for it. Counted from
the repairs' records on a rebuild of its layout (the same final DEF), it
carries 8,413 (`runs/release_1_1_baseline.rst`), so the bound of half is
4,206; release 1.2 is below either half.

The equivalence checker also proves A0's placed and final netlists equal to
the RTL. The hold correlation that set the margin, and its measurement on
this layout, are in `runs/recovery.rst` and `runs/signoff_1_2.rst`.

Hand-off views: the LEF, Liberty at SS, TT and FF, the SDC of each mode and
the pin order of each revision are committed in [views/](views/README.rst)
from the layout of commit 8600048, and each configuration's `rebuilt` check
compares them with the views of a new build (8 of 8 items passed in both
runs of `signoff_1_2`). The GDS, SPEF and netlists are products of `make
views`, 60 to 70 MB each.

Verification: the bench's 12 runs pass on A0 and, with the A1 patch
(`eco/tb.patch`), on A1; coverage is 98.3% of lines and 97.7% of branches on
A0; mutants 28 of 30 and 20 of 20. The bench and the reference model are
locked. The two surviving mutants cannot be shown at any output, and
`doc/verification.rst` says why. The A1 bench changes the outcome of A0's
runs only where a change is meant to: `weak` (dropout beats) and bit 8 of
some `STATUS` reads (`EDGE`); `doc/verification.rst` lists them. An
exact-cycle unit test of the `STATUS` register (`make a1-unit`) covers the
clear that meets an event, which the pins cannot time.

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
in releases 1.1 and 1.2.

Open:

- The margin's guard is thin on this layout. The first pass of release 1.2
  lost at most 9.7 ps from the repair's estimate to the extracted slack
  where the estimate was below 40 ps, which set the margin to 13 ps; on the
  adopted layout an endpoint estimated at 34.6 ps lost 12.5 ps
  (`u_surv.stage_bits[65]/D`, kept +22.1 ps). The endpoints estimated below
  20 ps, where every endpoint that the repair brought to the margin lies,
  lost at most 6.3 ps, and the least hold at FF is +7.9 ps; an endpoint
  repaired to the margin that lost 12.5 ps would keep +0.5 ps
  (`runs/recovery.rst`).
- 1,260 of the 1,413 hold buffers pad the input ports, mostly the 289-bit
  pass-through, as the input hold budgets of `doc/interface.rst` ask; no
  scan order or SRAM clock changes them. Clock skew (29.6 ps), port skew
  (14.2 ps) and clock slew at TT (41.2 ps) are within their bars but above
  release 1.1's (25.2, 8.4 and 35.5 ps): the SRAM branches load the trunk
  nets in front of the taps, and the tap balance on placement estimates
  left the input column's registers about 7 ps late at SS after routing.
- `power_mw` is 0.16 mW below release 1.1's: the hold buffers drew 0.76 mW
  of 55.46 and draw 0.54 mW now, the combinational logic draws 0.06 mW
  more, and the SRAMs' stated budgets and Liberty power are 77% of the
  total.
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
- The command's gate simulation of A1 runs on the synthesized patched RTL,
  not on the ECO's netlist, which rests on the equivalence proof.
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
| `make ci` | the test command: lock, design, bench, coverage and mutants, the flow through placement with its checks, equivalence, early sign-off, and the floorplan and pin-order checks |
| `make all` | synthesis, every layout stage to the GDS, the A1 ECO, the hand-off views of both revisions, equivalence and early sign-off |
| `make equivalence-final` | equivalence of A0's final netlist (clock tree, hold buffers, fill) with the RTL, proved in run `a1_equivalence` |
| `make views` | hand-off views of A0 and A1: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, pin order (A1's compared with A0's); `make views-commit` copies the abstract ones to `views/` |
| `make checks` | the project's own checks: scan flush, four-state run after reset, layout targets, each with its bad input |
| `make a1` | the A1 ECO on A0's final database, routing only its own nets: A1 final database, DEF, netlist, SPEF and GDS; `make a1-count`, `a1-layers`, `a1-masks`, `a1-except-probe`, `a1-equivalence`, `a1-unit` and `a1-checks` check it, and `make a1-frozen-except` writes its exception list into the A1 configuration |
| `make hold-buffers`, `make power-groups`, `make hold-correlation`, `make a1-hold` | hold buffers of the final netlist by class, power by group, the repair's hold estimate against extracted slack at FF, and A1's hold at FF on the paths that it changes, from the output of a whole sign-off run; each has a `-bad` twin that feeds it faulty inputs |
| `make signoff` | everything above for A0 and A1, the own checks on both layouts, then the whole sign-off run of each revision (`SIGNOFF_FLAGS=--record` or `--release` passes on), then the four checks above |

Build results go to `build/`, which is not committed. Runs that decided
something are recorded in [runs/](runs/README.rst).
