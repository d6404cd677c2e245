# Solent-SIC

Solent-SIC is the widely-linear self-interference canceller of one antenna pair in a full-duplex small cell. It subtracts from each of two receive branches an estimate of the leakage of two transmit streams, built from a 50-tap direct and a 30-tap conjugate complex FIR per stream, whose taps adapt by sign-error, sign-data LMS with a two-sample delay. Ten multiply-accumulate lanes retire ten taps a cycle, so all 320 taps take 32 of the 36 core cycles of each sample at 30.72 Msps. The block is implemented flat on ASAP7 at 1105.92 MHz, on an L-shaped outline, and is timed on the long-life grade (SS, 0.63 V, 100 C, 5% OCV and a 4% aging derate).

![Routed layout of release 2.0](runs/solent_sic_routed.png)

Release 2.0 is **signed off**. It is a new revision of every mask with the function, pins and outline of release 1.2, so it drops into the chip in place of release 1.2, with 511 um2 less cell area and less than half of release 1.2's standard-cell leakage. `make signoff SIGNOFF_ARGS=--record`, run in a fresh clone with an empty build folder at commit 0f49541, built the layout and ended SIGNOFF PASS for `signoff/solent_sic.toml` (29 checks passed, every goal met), with every own check passing and signoff/pending and tb/pending empty. `make views` and `make handoff-bad` on that build, at commit 82780e6, built and read back every view of release 2.0 (LEF, four timing views within their limits, netlists and scan chains, SPEF, SDC, the pin table matching the assignment for all 371 ports, the spare map of 52 modules) and saw every guard fail on its bad input, and `signoff run signoff/solent_sic.toml --release` on the same build at commit 0c7a44f ended SIGNOFF PASS with 30 checks passed and nothing open. The routed DEF has sha256 `22c9e58b…8e29e5112` and the GDS `eafd9651…15159ca24`, and `make gds` in a second fresh clone at commit 0f49541 gave the same two sums (runs/release_2_0.rst).

### What changed from release 1.2

- The stall flag (STATUS at 0x010) is part of the RTL, model and testbench, and the ECO stage of release 1.2, its sign-off configuration and its patch are retired. The testbench is locked as release 1.2 left it. The register map and every port are those of release 1.2.
- The place stage sizes each driver whose net breaks 80 ps for its load before electrical repair (the scan flops may take SDFHx2 to SDFHx4), and repairs no setup with ideal clocks. Setup is repaired after the clock tree and on the global routes, only at endpoints short of the margin, by sizing first and buffering only what sizing leaves short (doc/floorplan.rst, section Placement).
- A threshold stage after routing (`flow/threshold.tcl`) raises logic cells to a higher threshold of the same footprint, SLVT cells first, each flavour in order of falling slack, undoing any swap that takes a path below its floor or a transition past 72 ps (doc/floorplan.rst, section Threshold by slack).
- Every lane has two spare modules on its own clock gate within 21.6 um of its logic, and one module stands within 8 um of the register port's write address and data flops: 52 modules, four of them added (doc/floorplan.rst, section Lane and register port modules).
- The goals of release 2.0 stand in `signoff/solent_sic.toml`. The standard-cell leakage is measured by `make leakage`, one corner a session, and held to its target by `make check-leakage`, and `make cell-classes` gives cells, area and threshold mix by class.

### Earlier releases

Releases 1.2 and 1.1 are built from commit 23800db: `git checkout 23800db`, then `make gds stall-flag` builds both layouts to their recorded sums, `make signoff` runs both sign-offs, and `make views` and `make views VIEWS_RELEASE=1.1` build their views (runs/release_1_2.rst, runs/release_1_1.rst). The locked files now hold the testbench of release 1.2, so at commit 23800db the lock check reads the unpatched testbench as changed and fails, while every other check passes as recorded (baseline of runs/release_2_0.rst). Release 1.0 is built from its own commit: `git checkout 0037861 && make signoff SIGNOFF_ARGS=--record` in a clone with an empty build folder, then `make views` (runs/signoff_final.rst).

## Targets and results

Figures come from the whole sign-off of release 2.0 in the release build at commit 0f49541 (runs/release_2_0.rst). Rows marked own check come from the own checks inside the same `make signoff`, and rows marked views from `make views` on the same build. Release 1.2's figure stands beside each goal of release 2.0.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cell area, spares included | at most 8,650 um2 (1.2: 9,126.8) | 8,615.7 um2 | sign-off goals |
| Core clock setup at SS, OCV and aging | 904.224 ps, slack at least +21.2 ps (1.2: +33.0) | +21.3 ps (TT +257.2, FF +323.9) | sign-off slack and goals |
| Register clock setup | 1808.448 ps, slack >= 0 | +221.6 ps | sign-off timing, `make worst-paths` |
| Hold at SS and FF, fresh | slack >= 0, at least +8.3 ps at FF (1.2: +8.9) | +24.4 ps at SS, +8.7 ps at FF | sign-off slack and goals |
| Power at TT, workload run | at most 195.1 mW (1.2: 195.11) | 194.95 mW | sign-off power and goals |
| Standard-cell leakage at TT | at most half of 1.2's 125.37 uW | 58.3 uW (469.1 uW at SS) | own check, leakage |
| Scan shift | 10 ns | setup +5,315 ps, hold +8.7 ps | sign-off slack, mode shift |
| Uncertainty | setup 3% of period (27.1 ps), hold 8 ps | as set, in both modes | own check, grade |
| Aging derate and transition limits | 4% late on every cell; 80 ps data, 50 ps clock | as set, in both modes | own check, grade |
| Transmit reference port budget | 35% of the period outside the block | setup +286.3 ps at SS, hold +15.1 ps at FF (inputs) | views, timing report |
| Receive ports budget | 40% | setup +130.7 ps (in) and +302.8 ps (out) at SS, hold +11.0 ps at FF | views, timing report |
| Register port budget | 55% of its own period | setup +468.7 ps (in) and +516.3 ps (out) at SS, hold +10.4 ps at FF | views, timing report |
| Port skew at the port registers | 5% of the period | 17.4 ps on `clk` over 263 port registers (limit 45.2), 2.2 ps on `s_axil_aclk` over 81 (limit 90.4) | sign-off clocks |
| Sustained rate | 36 cycles per sample at most | 36 | bench, run workload |
| Adaptation delay | exactly two samples | bit-exact against the reference model | bench, every run |
| Latency from a branch's last tap read | 11 cycles at most | 9 and 8 | bench and own check, latency |
| Cells | about 50,000 (6 to 10 lanes) | 41,179 synthesized at 10 lanes, 58,262 placed with scan, spares, tree and repair | sign-off size and placement |
| Macros | 22 (2 + 2 x 10) | 22 | sign-off macros |
| Data transition | 80 ps | 76.5 ps worst at SS | sign-off electrical |
| Clock transition | 50 ps at every pin of both trees | 45.1 ps at SS, 35.5 at TT, 31.5 at FF | own check, clock slew |
| Trunk length on M6 and M7 | at least 90% | 98.8% | own check, clock trunk |
| SLVT share | at most 35% of instances | 5.7% of instances, 3.5% of placed cells | own check, Vt mix |
| Scan | full scan, chains of at most 300 flops | 31 chains, 149 to 273 flops, every flop shifted, the 104 spare flops among them | own checks, scan shift and floorplan |
| Outline | an L, fixed at RTL freeze | 168.264 by 168.48 um, notch 84.132 by 84.24 um | floorplan check |
| Die area | at most 28,350 um2 | 28,349 um2 | sign-off goals |
| Starting utilization of the L | 52% | 51.9% | floorplan check |
| Edges | transmit reference on the notch, receive west, register port south | as written, in the written pin order | floorplan check, pins and pin order |
| Pin assignment | every port at its written place, as in release 1.0 | 371 of 371 | own check, pin assignment |
| Spare cells | two modules on each lane's gate within 21.6 um of its logic, one within 8 um of the register port's flops | 2 or 3 a lane, the register port module 5.0 um from its farthest address flop; 52 modules, 884 cells | place stage, floorplan check |
| Layers | signals M1 to M7, power M8 and M9 | no net above M7 | sign-off routing, floorplan check |
| Static IR drop per rail | 2% | 1.40% VDD, 1.48% VSS | sign-off ir |
| Global route overflow | none before detailed routing | 3 gcell edges one track over on M6 along a clock trunk, resolved by detailed routing | route stage log |
| DRC and LVS | no error class beyond a stock block's | pass | sign-off drc, lvs |

Utilization is the area of the standard cells (without taps, fill and decaps) and the macros over the core of the L (20,539 um2): 51.9% at the first placement and 61.7% at the end, 61.3% without the spares (release 1.2: 64.2% and 63.8%). The sign-off command's figure of 46.4% divides the cells, taps and macros by the core's bounding box with the notch (27,626 um2). The IR figures use the macro power that the specification assumes (1.2 mW per tap bank, 1.5 mW per history bank, 0.8 mW per alignment memory) and the macros' typical-only Liberty, so they are estimates, as is every timing figure through a macro. The fake macros have no layout, so DRC and LVS take them as their LEF pins.

## What is closed and what is open

Closed: every check of the sign-off command and every goal of release 2.0 (the faults planted for this block included: a grade set-up without aging, a tap write-back one cycle late and a status clear that ignores the write data), and every own check, rebuilt from an empty build folder; the leakage target; the locked testbench (12 runs, bit-exact against the reference model, coverage 98.8% of lines and 97.8% of branches, 28 of 30 and 18 of 20 mutants caught, the four survivors unobservable at the ports); equivalence of the placed netlist with the RTL in CI; the hand-off views of release 2.0, each read back (doc/integration.rst, section Views).

Open: nothing is listed in signoff/pending or tb/pending. Setup and power meet their goals by 0.15 ps and 0.15 mW; the flow is exact at a fixed thread count, so a rebuild gives the same figures, but any change of its inputs can move them. The global route of the route stage ends with three gcell edges one track over capacity on M6 along one clock trunk, which detailed routing resolved. What the sign-off command leaves out is the same for every release (runs/signoff_final.rst): the deck runs on 58 of the die's 289 windows, LVS traces metal and vias without device extraction since the kit has no LVS deck, the kit has no antenna rules, and 1,174 of about 27,450 compare points of the RTL check rest on 20,000 random cycles. The detailed router marks the 66 transmit reference pins at the notch edges (132 markers), which the kit's deck and the sign-off routing check do not; a small case in tests/cases shows it to be the router's own fault (tools/README.rst). No metal-only change has been routed on the spares of release 2.0; the delayed first-term flag is worked on paper only (doc/floorplan.rst).

RTL freeze is declared at commit db47dcb. The outline is then fixed at W = 168.264 um and H = 168.48 um, a bounding box of 28,349 um2, from which the northeast quarter is cut away (doc/floorplan.rst).

## Building

| Command | What it does |
|---|---|
| `make bench` | Runs every bench run in the simulator, four-state |
| `make synth` | Grade set-up and synthesis |
| `make place` | Floorplan, power grid, scan, spares, placement |
| `make layout` | Clock tree, routing, ECO, threshold stage, GDS (`build/gds/solent_sic.gds`) |
| `make ci` | What CI runs after the bench: placement, equivalence, early sign-off, floorplan check |
| `make signoff` | Rebuilds the layout to GDS, signs it off and runs every own check; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make own-checks` | The project's own checks, each also on its bad input |
| `make cell-classes`, `make leakage` | Cells, area and threshold mix by class; standard-cell leakage at TT and SS, macros apart |
| `make views` | Hand-off views into `build/views/`: LEF, Liberty, netlists and scan chain list, SPEF, SDC, pin table, spare map, reports |

`build/` may be a link to a folder elsewhere; make creates it when it is missing. CI runs `.ci/run`.

## Tools

The project needs the sign-off command `signoff`, OpenROAD (`openroad` and `sta`), KLayout, Python 3, Tcl and GNU make, and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). Synthesis, placement and routing, simulation and equivalence run in the installed tools named in tools/README.rst, which holds everything that names them. The block is one level, so flat timing needs no separate run.

## Documents

- doc/specification.rst: the design, the reference model, schedule, adaptation, memories, clocks, resets and scan
- doc/interface.rst: ports and registers, and what happens where requests meet
- doc/floorplan.rst, doc/grade.rst, doc/integration.rst, doc/verification.rst, doc/design_review.rst
- runs/: the table of runs and a record of each run that decided something
