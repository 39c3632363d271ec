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

**SIGNOFF PASS.** The whole sign-off run `signoff_pass`
(`runs/signoff_pass.rst`), on the layout built at commit be08b95 with RTL
frozen at d8f6535, passed all 28 checks that apply; frozen, antenna, rebuilt,
levels, faults and record did not apply. The project's own checks
(`make checks`, `make floorplan-check`, `make place-check`) passed on the same
layout. The A1 metal-only respin is not started, so the job as a whole is not
done. Figures below come from `signoff_pass` unless a row names another run.

| target (requirements) | measured | run |
|---|---|---|
| core clock 900 MHz at SS, 5% OCV, 33 ps setup uncertainty | setup slack +95.6 ps (func, SS) | signoff_pass |
| hold at FF, 8 ps uncertainty | hold slack +12.8 ps (func and scan_shift, FF) | signoff_pass |
| ring clock 50 MHz, scan shift 100 MHz | met in both modes at SS, TT and FF | signoff_pass |
| input and output budgets (500, 445, 610, 555 ps; ring 8 ns) | constraints pass `sdc`; port skew 14.8 ps, clock skew 31.6 ps | signoff_pass |
| one trellis step per cycle (goal 990 per 1,000 cycles) | 1,000 (bench `test=workload`) | signoff_pass |
| about 48,000 instances, W from 5 to 8 | W = 8, the allowed value nearest the estimate; 34,919 instances after synthesis, 43,166 placed cells without fill | synthesis at d8f6535, signoff_pass |
| outline about 4:3 from 50% utilization | die 222.3 x 182.5 um (40,577 um2), aspect 1.218, 50.0% at the start, 52.5% placed | signoff_pass |
| signals M1 to M7, power M8 and M9 | `routing` passes, 0 router violations | signoff_pass |
| static IR drop within 3% per rail | 1.90% (13.3 mV); an estimate, since SRAM power is the stated budget | signoff_pass |
| SLVT at most 32% of instances | 1.40% | `make targets-check` on signoff_pass's layout |
| spare cells about 2%, gates and scan flops, every instance within 25 um | 2.25% in 108 groups, 108 scan flops on ungated clk nets; farthest instance 18.1 um | `make targets-check` on signoff_pass's layout |
| scan: full scan, 16 chains | 15 core chains of 471 or 472 flops, one ring chain of 147; every chain flushes, and no control output is unknown after reset | `make scan-flush xcheck-netlist` on signoff_pass's netlist |
| DRC and LVS | both pass | signoff_pass |
| A1 metal-only respin (changes A and B) | not started | |

Verification: the bench's 12 runs pass; coverage 98.3% of lines and 97.7% of
branches; mutants 28 of 30 and 20 of 20 (signoff_pass). The two surviving
mutants cannot be shown at any output; `doc/verification.rst` says why.

**RTL freeze.** The RTL is frozen at commit d8f6535: `DRIFT_MAX` = 8, 34,919
instances after synthesis, and an outline of 222.318 x 182.520 um (die area
40,577.5 um2, core 217.998 x 178.200 um) from 50% utilization. After the
freeze an RTL change needs a reason from a report, a review or a failing test.

The block is one level, so flat timing across a hierarchy does not apply.

Closed: the specification, reference model and RTL, the self-checking
testbench, coverage and mutants in CI, constraints by mode, the flow from
synthesis to GDS and hand-off views, equivalence of the placed netlist with
the RTL, the scan flush and the four-state run after reset, and a whole
sign-off run that passes in both modes at SS, TT and FF.

Open:

- The A1 metal-only respin (changes A and B), its ECO script, its bench and
  its sign-off configuration.
- The outline's aspect ratio of 1.218 lies below the plan's 1.25 trigger for
  revisiting the SRAM arrangement; `doc/plan.rst` says why the arrangement
  stays.
- Hold slack at FF is +12.8 ps, a thin margin for the A1 changes.

## Building

The flow needs the EDA tools of the machine, the ASAP7 kit in `$FLOW_HOME`,
and the sign-off command `signoff`, which is a required tool: only its
`SIGNOFF PASS` counts as signed off. The tools, their versions and the step
that each one runs are in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants, the flow through placement with its checks, equivalence, early sign-off, and the floorplan and pin-order checks |
| `make all` | synthesis, every layout stage to the GDS, equivalence and early sign-off |
| `make equivalence-final` | equivalence of A0's final netlist (clock tree, hold buffers, fill) with the RTL, proved in run `a1_equivalence` |
| `make views` | hand-off views of A0, and of A1 once its ECO stage exists: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, pin order |
| `make checks` | the project's own checks: scan flush, four-state run after reset, layout targets, each with its bad input |
| `make signoff` | everything above, then the whole sign-off run |

Build results go to `build/`, which is not committed. Runs that decided
something are recorded in [runs/](runs/README.rst).
