# Solent-SIC

Solent-SIC is the widely-linear self-interference canceller of one antenna pair in a full-duplex small cell. It subtracts from each of two receive branches an estimate of the leakage of two transmit streams, built from a 50-tap direct and a 30-tap conjugate complex FIR per stream, whose taps adapt by sign-error, sign-data LMS with a two-sample delay. Ten multiply-accumulate lanes retire ten taps a cycle, so all 320 taps take 32 of the 36 core cycles of each sample at 30.72 Msps. The block is implemented flat on ASAP7 at 1105.92 MHz, on an L-shaped outline, and is timed on the long-life grade (SS, 0.63 V, 100 C, 5% OCV and a 4% aging derate).

![Routed layout](runs/solent_sic_routed.png)

The block and its grade set-up are **signed off**: `make signoff SIGNOFF_ARGS=--record`, run in a fresh clone with an empty build folder at commit 4fe68a9, rebuilt the grade set-up, synthesis and the layout to GDS and ended SIGNOFF PASS (29 checks passed, the rest not applicable), with every own check passing and signoff/pending empty. Release 1.0 is that layout. A last replay in a fresh clone at commit 0155dfd ran `make signoff SIGNOFF_ARGS=--record` (the same layout to the byte, the same runs/signoff.csv), `make views` and `make handoff-bad`, and `signoff run signoff/solent_sic.toml --release` on that build ended SIGNOFF PASS with 30 checks passed (the record of runs/signoff.csv among them) and nothing open. The views are built in build/views/ (doc/integration.rst, section Views).

## Targets and results

Figures come from that run, the final whole sign-off (runs/signoff_final.rst), on the layout of commit 4fe68a9; later commits change no input of the layout. Rows marked own check come from `make own-checks` inside the same `make signoff`, and rows marked views from `make views` on the same build.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock setup at SS, OCV and aging | 904.224 ps, slack >= 0 | +21.2 ps (TT +267.9, FF +333.3) | sign-off slack |
| Register clock setup | 1808.448 ps, slack >= 0 | +234.0 ps | sign-off timing, runs/worst_paths.rst |
| Hold at SS and FF, fresh | slack >= 0 | +35.8 ps at SS, +8.3 ps at FF | sign-off slack |
| Scan shift | 10 ns | setup +5,336 ps, hold +8.3 ps | sign-off slack, mode shift |
| Uncertainty | setup 3% of period (27.1 ps), hold 8 ps | as set, in both modes | own check, grade |
| Aging derate and transition limits | 4% late on every cell; 80 ps data, 50 ps clock | as set, in both modes | own check, grade |
| Transmit reference port budget | 35% of the period outside the block | setup +288.0 ps at SS, hold +17.1 ps at FF (inputs) | views, timing report |
| Receive ports budget | 40% | setup +151.2 ps (in) and +301.3 ps (out) at SS, hold +13.7 ps at FF | views, timing report |
| Register port budget | 55% of its own period | setup +494.1 ps (in) and +537.2 ps (out) at SS, hold +8.4 ps at FF | views, timing report |
| Port skew at the port registers | 5% of the period | 15.3 ps on `clk` (limit 45.2), 4.3 ps on `s_axil_aclk` (limit 90.4) | sign-off clocks |
| Sustained rate | 36 cycles per sample at most | 36 | bench, run workload |
| Adaptation delay | exactly two samples | bit-exact against the reference model | bench, every run |
| Latency from a branch's last tap read | 11 cycles at most | 9 and 8 | bench and own check, latency |
| Cells | about 50,000 (6 to 10 lanes) | 41,329 synthesized at 10 lanes, 60,501 placed with scan, tree and repair | sign-off size |
| Macros | 22 (2 + 2 x 10) | 22 | sign-off macros |
| Data transition | 80 ps | 76.9 ps worst at SS | sign-off electrical |
| Clock transition | 50 ps at every pin of both trees | 44.9 ps at SS, 36.8 at TT, 33.9 at FF | own check, clock slew |
| Trunk length on M6 and M7 | at least 90% | 98.8% | own check, clock trunk |
| SLVT share | at most 35% of instances | 8.2% of instances, 9.4% of placed cells | own check, Vt mix |
| Scan | full scan, chains of at most 300 flops | 31 chains, 143 to 269 flops, every flop shifted | own checks, scan shift and floorplan |
| Outline | an L, fixed at RTL freeze | 168.264 by 168.48 um, notch 84.132 by 84.24 um | floorplan check |
| Die area | at most 28,350 um2 | 28,349 um2 | sign-off goals |
| Starting utilization of the L | 52% | 52.0% | floorplan check |
| Edges | transmit reference on the notch, receive west, register port south | as written, in the written pin order | floorplan check, pins and pin order |
| Layers | signals M1 to M7, power M8 and M9 | no net above M7 | sign-off routing, floorplan check |
| Static IR drop per rail | 2% | 1.40% VDD, 1.48% VSS | sign-off ir |
| Global route overflow | none before detailed routing | 0 gcell edges | route stage log |
| DRC and LVS | no error class beyond a stock block's | pass | sign-off drc, lvs |

Utilization is the area of the standard cells (without taps, fill and decaps) and the macros over the core of the L (20,539 um2): 52.0% at the first placement and 61.5% at the end. The sign-off command's figure of 46.3% divides the cells, taps and macros by the core's bounding box with the notch (27,626 um2). The IR figures use the macro power that the specification assumes (1.2 mW per tap bank, 1.5 mW per history bank, 0.8 mW per alignment memory) and the macros' typical-only Liberty, so they are estimates, as is every timing figure through a macro. The fake macros have no layout, so DRC and LVS take them as their LEF pins.

## What is closed and what is open

Closed: every check of the sign-off command (the faults planted for this block included, a grade set-up without aging and a tap write-back one cycle late) and every own check, on a layout rebuilt from an empty build folder; global routing with no overflow; the full-size RTL and its testbench (12 runs, bit-exact against the reference model, coverage 98.7% of lines and 97.8% of branches, 28 of 30 and 18 of 20 mutants caught, the four survivors unobservable at the ports); equivalence of the placed netlist with the RTL in CI; the hand-off views, each read back (doc/integration.rst, section Views).

Open: nothing is listed in signoff/pending. What the sign-off command leaves out is stated in runs/signoff_final.rst: the deck runs on 58 of the die's 289 windows, LVS traces metal and vias without device extraction since the kit has no LVS deck, the kit has no antenna rules, and 1,174 of 27,391 compare points of the RTL check rest on 20,000 random cycles. The detailed router marks the 66 transmit reference pins at the notch edges (132 markers), which the kit's deck and the sign-off routing check do not; a small case in tests/cases shows it to be the router's own fault (tools/README.rst).

RTL freeze is declared at commit db47dcb. The outline is then fixed at W = 168.264 um and H = 168.48 um, a bounding box of 28,349 um2, from which the northeast quarter is cut away (doc/floorplan.rst).

## Building

| Command | What it does |
|---|---|
| `make bench` | Runs every bench run in the simulator, four-state |
| `make synth` | Grade set-up and synthesis |
| `make place` | Floorplan, power grid, scan, placement |
| `make layout` | Clock tree, routing, ECO, GDS (`build/gds/solent_sic.gds`) |
| `make ci` | What CI runs after the bench: placement, equivalence, early sign-off, floorplan check |
| `make signoff` | Rebuilds the block to GDS and runs the sign-off command and the own checks; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make views` | Hand-off views from the routed database into `build/views/`: LEF, Liberty, netlists and scan chain list, SPEF, SDC, pin table, reports |

`build/` may be a link to a folder elsewhere; make creates it when it is missing. CI runs `.ci/run`.

## Tools

The project needs the sign-off command `signoff`, OpenROAD (`openroad` and `sta`), KLayout, Python 3, Tcl and GNU make, and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). Synthesis, placement and routing, simulation and equivalence run in the installed tools named in tools/README.rst, which holds everything that names them. The block is one level, so flat timing needs no separate run.

## Documents

- doc/specification.rst: the design, the reference model, schedule, adaptation, memories, clocks, resets and scan
- doc/interface.rst: ports and registers, and what happens where requests meet
- doc/floorplan.rst, doc/grade.rst, doc/integration.rst, doc/verification.rst, doc/design_review.rst
- runs/: the table of runs and a record of each run that decided something
