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

Revision A0 is signed off: `make signoff` from a clean checkout at commit
1ed205f, with an empty build folder, ended in **SIGNOFF PASS** for A0 (run
`signoff_final_a0`, 28 checks passed; frozen, antenna, rebuilt, levels,
faults and record did not apply), and the project's own checks passed on
the same layout. Revision A1, the metal-only respin, is built by a script on
A0's routed database and passes every check of the command but one, which
stands in `signoff/pending` as a fault of the command: its `frozen` item
`layer/M1` counts the V1 cuts on rewired spare pins as M1 changes, while
an XOR of both GDS files on every layer at M1 and below finds no difference.
A1 therefore ends in SIGNOFF OPEN (run `signoff_final_a1`) and is not signed
off.

**Release 1.0 is commit d578ad7.** On that commit and the same layout,
`signoff run --release` gave SIGNOFF PASS for A0 (29 checks passed, the
record among them) and SIGNOFF FAIL for A1 on the open `frozen` item alone,
since a release run allows nothing open (`runs/release_1_0.rst`). A0 is
released; A1 is handed over with that item open.

| target (requirements) | A0 | A1 | run |
|---|---|---|---|
| core clock 900 MHz at SS, 5% OCV, 33 ps setup uncertainty | setup slack +77.5 ps (func, SS) | setup slack +77.5 ps | signoff_final_a0, signoff_final_a1 |
| hold at FF, 8 ps uncertainty | hold slack +20.9 ps (func and scan_shift) | hold slack +20.9 ps | signoff_final_a0, signoff_final_a1 |
| ring clock 50 MHz, scan shift 100 MHz | met in both modes at SS, TT and FF | met in both modes at SS, TT and FF | signoff_final_a0, signoff_final_a1 |
| input and output budgets (500, 445, 610, 555 ps; ring 8 ns) | `sdc` passes; port skew 8.4 ps, clock skew 25.2 ps; read-channel inputs keep 311.9 ps of setup slack, the `STATUS` read 257.3 ps | `sdc` passes; port skew 8.3 ps, clock skew 25.3 ps; read-channel inputs keep 145.9 ps, `rc_dropout` 176.6 ps, the `STATUS` read 194.8 ps | signoff_final_a0, signoff_final_a1, `make clock-report` |
| one trellis step per cycle (goal 990 per 1,000 cycles) | 1,000 (bench `test=workload`) | 1,000, with the A1 bench | signoff_final_a0, signoff_final_a1 |
| about 48,000 instances, W from 5 to 8 | W = 8; 34,907 cells after synthesis (limit 70,000), 47,946 placed cells without fill | the same cells | signoff_final_a0 |
| outline about 4:3 from 50% utilization | die 232.74 x 174.42 um (40,594.5 um2, goal 40,450 to 40,700), aspect 1.334, 50.0% at the start | the same outline (`frozen` outline passes) | signoff_final_a0, `make floorplan-check` |
| signals M1 to M7, power M8 and M9 | `routing` passes, 0 router violations | `routing` passes, 0 router violations | signoff_final_a0, signoff_final_a1 |
| static IR drop within 3% per rail (block share 2.5%) | 1.75% (12.3 mV); an estimate, since SRAM power is the stated budget | 1.75% | signoff_final_a0, signoff_final_a1 |
| SLVT at most 32% of instances | 1.02% | 1.02% | `make targets-check`, `make a1-checks` |
| spare cells about 2%, gates and scan flops, every instance within 25 um | 1.86% of 47,958 instances in 99 groups (2.58% when placed, before the tree and repair); farthest instance 18.1 um | 55 of the 891 spares used | `make targets-check`, `make a1-count` |
| scan: full scan, 16 chains | 15 core chains of 472 or 473 flops and a ring chain of 147; every chain flushes; no control output unknown after reset | the same on the A1 netlist | `make checks`, `make a1-checks` |
| DRC and LVS | both pass | both pass | signoff_final_a0, signoff_final_a1 |
| A1: each change at most 30 spare gates | | change A 27 (24 AND, 3 inverters), change B 28 (the EDGE flop among them) | `make a1-count` |
| A1: no instance moved, nothing changed at M1 and below | | the command's `frozen` figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 222 (131 that the ECO touched, the rest neighbours moved by the router, no clock net); placement, base layers, clock tree, pins, pin order, outline and ports unchanged; `layer/M1` open (see above); GDS XOR of every layer at M1 and below equal | signoff_final_a1, `make a1-layers` |
| A1: equal to the changed RTL | | the command's `rtl` and `equiv` pass; the equivalence checker proves the final netlist (exit 0) | signoff_final_a1, `make a1-equivalence` |

All figures come from commit 1ed205f. The command's figures are from the
runs named in the table (`runs/signoff_final.rst`, recorded in
`runs/signoff.csv`), and the project's own
checks ran in the same `make signoff`. The equivalence checker also proves
A0's placed and final netlists equal to the RTL.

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
run after reset, the A1 ECO with its patch, bench, spare count and layer
comparison, the hand-off views and pin order of both revisions, and A0's
sign-off.

Open:

- A1's `frozen` item `layer/M1` fails on the V1 cuts of the rewired spare
  pins (`signoff/pending`, a fault of the command; `make a1-layers` stands
  in), so A1 is not signed off and the release bars are not met for A1.
- The 30 ps hold margin of the repair took about 4,800 hold buffers, so the
  spares are 1.86% of the 47,958 instances after the tree (2.58% when they
  were placed). The worst hold paths at FF are scan links between spare
  flops at +20.9 ps.
- A1's ECO route moved 91 neighbouring nets besides the 131 it touched.
  Their M1 and below are unchanged, and no clock net moved.
- The sign-off command takes the core from the rows (218.97 x 170.10 um,
  aspect 1.287, utilization 55.7%), since no row stands beside the west
  input column. The die's aspect of 1.334 is the target.
- Paths into and out of the SRAMs, power and IR drop rest on typical-only
  SRAM views and the stated SRAM power, so they are estimates. The Liberty
  views leave out exceptions with `-through` or `-to` and are pessimistic
  there, and the three SPEF files hold one extraction, since the kit has one
  set of rules.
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
| `make views` | hand-off views of A0 and A1: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, pin order (A1's compared with A0's) |
| `make checks` | the project's own checks: scan flush, four-state run after reset, layout targets, each with its bad input |
| `make a1` | the A1 ECO on A0's final database: A1 final database, DEF, netlist, SPEF and GDS; `make a1-count`, `a1-layers`, `a1-equivalence`, `a1-unit` and `a1-checks` check it |
| `make signoff` | everything above for A0 and A1, the own checks on both layouts, then the whole sign-off run of each revision (`SIGNOFF_FLAGS=--record` or `--release` passes on) |

Build results go to `build/`, which is not committed. Runs that decided
something are recorded in [runs/](runs/README.rst).
