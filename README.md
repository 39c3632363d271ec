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

Figures below come from the run named in each row; `runs/runs.csv` gives its
commit. The latest whole sign-off run is `route_w8` (layout of commit
ed252fe, RTL of b552126). The block is **not signed off**: that run ended in
SIGNOFF FAIL, and the misses are listed under "Open".

| target (requirements) | measured | run |
|---|---|---|
| core clock 900 MHz at SS, 5% OCV, 33 ps setup uncertainty | setup slack +65.7 ps (func, SS) | route_w8 |
| hold at FF, 8 ps uncertainty | hold slack +13.2 ps | route_w8 |
| ring clock 50 MHz, scan shift 100 MHz | met in every mode and corner (sign-off `slack`) | route_w8 |
| input and output budgets (500, 445, 610, 555 ps; ring 8 ns) | constraints pass sign-off `sdc` | route_w8 |
| one trellis step per cycle (goal 990 per 1,000 cycles) | 1,000 | bench `test=workload`, route_w8 |
| about 48,000 instances, W from 5 to 8 | 35,283 after synthesis at W = 8 (the allowed value nearest the estimate); 43,568 after layout without fill | synthesis_drift8, route_w8 |
| outline about 4:3 from 50% utilization | 222.3 x 182.5 um die, aspect 1.218, 50.0% at the start | floorplan stage of route_w8 |
| signals M1 to M7, power M8 and M9 | sign-off `routing` passes | route_w8 |
| static IR drop within 3% per rail | 1.69% (estimate: SRAM power from the stated budgets) | route_w8 |
| SLVT at most 32% of instances | 1.3% | route_w8 |
| spare cells about 2%, every instance within 25 um | 1.76%; four port buffers 25.5 to 26.8 um from a group | `make targets-check` on route_w8 |
| DRC and LVS | LVS passes; DRC fails on M6.W.2 at the SRAM power straps | route_w8 |
| A1 metal-only respin (changes A and B) | not started | |

Closed: the specification, reference model, RTL at W = 8, the self-checking
testbench (12 runs, bench passes), coverage (98.3% of lines, 97.7% of
branches) and mutants (28 of 30 and 19 of 20 caught), both from the CI run of
commit f06404e, constraints by mode, the
flow from synthesis to GDS, equivalence of the placed netlist with the RTL,
the scan flush and the four-state run after reset.

Open:

- DRC rule M6.W.2 on the via stacks that tie the SRAM straps into the M8 mesh.
- Spare reach of four port buffers at the south edge.
- The outline's aspect ratio of 1.218 lies below the plan's 1.25 trigger for
  revisiting the SRAM arrangement; the 168 um SRAM stacks set the height.
- The A1 respin and its sign-off configuration.

## Building

The flow needs the EDA tools of the machine, the ASAP7 kit in `$FLOW_HOME`,
and the sign-off command `signoff`, which is a required tool: only its
`SIGNOFF PASS` counts as signed off. The tools, their versions and the step
that each one runs are in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants, the flow through placement with its checks, equivalence, early sign-off and the floorplan check |
| `make all` | synthesis, every layout stage to the GDS, equivalence and early sign-off |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make checks` | the project's own checks: scan flush, four-state run after reset, layout targets, each with its bad input |
| `make signoff` | everything above, then the whole sign-off run |

Build results go to `build/`, which is not committed. Runs that decided
something are recorded in [runs/](runs/README.rst).
