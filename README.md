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

Both revisions are signed off. `make signoff SIGNOFF_FLAGS=--record` from a
clean checkout of commit c9a5cb1, with an empty build folder, ended in
**SIGNOFF PASS** for A0 (run `signoff_1_1_a0`, 29 checks passed, `rebuilt`
among them; frozen, antenna, levels, faults and record did not apply) and
for A1, the metal-only respin (run `signoff_1_1_a1`, 30 checks passed,
`frozen` and `rebuilt` among them), and the project's own checks passed on
both layouts. `signoff/pending` is empty.

**Release 1.1 is commit a97403e.** On that commit and the same layouts,
`signoff run --release` gave SIGNOFF PASS for A0 (run `release_1_1_a0`, 30
checks passed, the record among them) and for A1 (run `release_1_1_a1`, 31
passed), each with its own output folder (`runs/release_1_1.rst`). Release 1.0 (commit d578ad7) released A0 and
handed A1 over with the `frozen` item `layer/M1` open; `runs/release_1_0.rst`
keeps its record.

A1's `frozen` check keeps placement, base layers, clock tree, pins, pin
order, outline, ports and M1. Its `except` list names the 122 nets
whose V1 cuts the ECO changes where it rewires a pin: V1 lies above the
frozen M1, and the command counts a via with the metal below it. The ECO
stage writes the list from its own edits (`make a1-frozen-except`), and
`make a1-layers`, the GDS XOR of every layer at M1 and below, stands for
the M1 wires of the listed nets, which an exception by name would pass
(`make a1-except-probe` shows both: `doc/eco.rst`, "Checks of the
metal-only rule"). The ECO routes only its own nets: every other net is
held as special wiring while they are routed, so `nets_rerouted` is
131, the 131 nets that the ECO touches (222 in release 1.0). The
respin changes 12 of the 17 masks above M1: V1, M2, V2, M3, V3, M4, V4, M5,
V5, M6, V6 and M7 (`make a1-masks`).

| target (requirements) | A0 | A1 | run |
|---|---|---|---|
| core clock 900 MHz at SS, 5% OCV, 33 ps setup uncertainty | setup slack +77.5 ps (func, SS) | setup slack +77.5 ps | signoff_1_1_a0, signoff_1_1_a1 |
| hold at FF, 8 ps uncertainty | hold slack +20.9 ps (func and scan_shift) | hold slack +20.9 ps | signoff_1_1_a0, signoff_1_1_a1 |
| ring clock 50 MHz, scan shift 100 MHz | met in both modes at SS, TT and FF | met in both modes at SS, TT and FF | signoff_1_1_a0, signoff_1_1_a1 |
| input and output budgets (500, 445, 610, 555 ps; ring 8 ns) | `sdc` passes; port skew 8.4 ps, clock skew 25.2 ps; read-channel inputs keep 311.9 ps of setup slack, the `STATUS` read 257.3 ps | `sdc` passes; port skew 8.1 ps, clock skew 25.9 ps; read-channel inputs keep 86.4 ps, `rc_dropout` 127.8 ps, the `STATUS` read 165.4 ps (60 ps reserved) | signoff_1_1_a0, signoff_1_1_a1, `make clock-report` |
| one trellis step per cycle (goal 990 per 1,000 cycles) | 1,000 (bench `test=workload`) | 1,000, with the A1 bench | signoff_1_1_a0, signoff_1_1_a1 |
| about 48,000 instances, W from 5 to 8 | W = 8; 34,907 cells after synthesis (limit 70,000), 47,946 placed cells without fill | the same cells | signoff_1_1_a0, signoff_1_1_a1 |
| outline about 4:3 from 50% utilization | die 232.74 x 174.42 um (40,594.5 um2, goal 40,450 to 40,700), aspect 1.334, 50.0% at the start | the same outline (`frozen` outline passes) | signoff_1_1_a0, `make floorplan-check` |
| signals M1 to M7, power M8 and M9 | `routing` passes, 0 router violations | `routing` passes, 0 router violations; the ECO's own wires on M2 to M6 | signoff_1_1_a0, signoff_1_1_a1 |
| static IR drop within 3% per rail (block share 2.5%) | 1.75% (12.3 mV); an estimate, since SRAM power is the stated budget | 1.75% (12.3 mV) | signoff_1_1_a0, signoff_1_1_a1 |
| SLVT at most 32% of instances | 1.02% | 1.02% | `make targets-check`, `make a1-checks` in signoff_1_1 |
| spare cells about 2%, gates and scan flops, every instance within 25 um | 1.86% of 47,958 instances in 99 groups (2.58% when placed, before the tree and repair); farthest instance 18.1 um | 55 of the 891 spares used | `make targets-check`, `make a1-count` in signoff_1_1 |
| scan: full scan, 16 chains | 15 core chains of 472 or 473 flops and a ring chain of 147; every chain flushes; no control output unknown after reset | the same on the A1 netlist | `make checks`, `make a1-checks` in signoff_1_1 |
| DRC and LVS | both pass | both pass | signoff_1_1_a0, signoff_1_1_a1 |
| A1: each change at most 30 spare gates | | change A 27 (24 AND, 3 inverters), change B 28 (the EDGE flop among them) | `make a1-count` in signoff_1_1 |
| A1: no instance moved, nothing changed at M1 and below | | `frozen` passes: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0; placement, base layers, clock tree, pins, pin order, outline, ports and `layer/M1` unchanged, with the V1 cuts of 122 listed nets excepted; GDS XOR of every layer at M1 and below equal | signoff_1_1_a1, `make a1-layers` |
| A1: only the ECO's nets rerouted; changed masks | | `nets_rerouted` 131, the 131 nets that the ECO touches; 12 of the 17 masks above M1 differ (V1, M2 to M7 and the vias between them) | signoff_1_1_a1, `make a1-masks` |
| A1: equal to the changed RTL | | the command's `rtl` and `equiv` pass; the equivalence checker proves the final netlist (exit 0) | signoff_1_1_a1, `make a1-equivalence` |

All figures come from commit c9a5cb1, built from a clean checkout in run
`signoff_1_1` (`runs/signoff_1_1.rst`; the command's figures recorded in
`runs/signoff.csv` at commit a97403e), and the project's own checks ran in
the same `make signoff`. The equivalence checker also proves A0's placed and
final netlists equal to the RTL.

Hand-off views: the LEF, Liberty at SS, TT and FF, the SDC of each mode and
the pin order of each revision are committed in [views/](views/README.rst),
and each configuration's `rebuilt` check compares them with the views of a
new build (8 of 8 items passed in both runs). The GDS, SPEF and netlists are products of
`make views`, 60 to 70 MB each.

Verification: the bench's 12 runs pass on A0 and, with the A1 patch
(`eco/tb.patch`), on A1; coverage is 98.3% of lines and 97.7% of branches on
A0; mutants 28 of 30 and 20 of 20. The two surviving mutants cannot be shown
at any output, and `doc/verification.rst` says why. The A1 bench changes the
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
synthesis to GDS with a clock trunk, equivalence of the placed and final
netlists with the RTL, the 4:3 outline, the scan flush and the four-state
run after reset, the A1 ECO with its patch, bench, spare count, layer and
mask comparisons, routing of its own nets only and the `frozen` exception,
the hand-off views of both revisions in the repository, and the sign-off
and release of A0 and A1.

Open:

- 12 of the 17 masks above M1 change in A1. V6 and M7 change only because
  three touched nets lose their A0 wiring on M7; the router takes up a kept
  wire when it adds a branch, so the ECO reroutes every touched net whole.
  The ECO's own wires use M2 to M6, the lowest range that kept timing and
  slew (`runs/a1_layers.rst`).
- The `frozen` exception is by net name, so it would let an M1 wire of a
  listed net through; `make a1-layers` stands for those wires.
- The 30 ps hold margin of the repair took about 4,800 hold buffers, so the
  spares are 1.86% of the 47,958 instances after the tree (2.58% when they
  were placed). The worst hold paths at FF are scan links between spare
  flops at +20.9 ps.
- The sign-off command takes the core from the rows (218.97 x 170.10 um,
  aspect 1.287, utilization 55.7%), since no row stands beside the west
  input column. The die's aspect of 1.334 is the target.
- Paths into and out of the SRAMs, power and IR drop rest on typical-only
  SRAM views and the stated SRAM power, so they are estimates. The Liberty
  views leave out exceptions with `-through` or `-to` and are pessimistic
  there, and the three SPEF files hold one extraction, since the kit has one
  set of rules.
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
| `make signoff` | everything above for A0 and A1, the own checks on both layouts, then the whole sign-off run of each revision (`SIGNOFF_FLAGS=--record` or `--release` passes on) |

Build results go to `build/`, which is not committed. Runs that decided
something are recorded in [runs/](runs/README.rst).
