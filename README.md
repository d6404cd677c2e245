# Solent-SIC

Solent-SIC is the widely-linear self-interference canceller of one antenna pair in a full-duplex small cell. It subtracts from each of two receive branches an estimate of the leakage of two transmit streams, built from a 50-tap direct and a 30-tap conjugate complex FIR per stream, whose taps adapt by sign-error, sign-data LMS with a two-sample delay. Ten multiply-accumulate lanes retire ten taps a cycle, so all 320 taps take 32 of the 36 core cycles of each sample at 30.72 Msps. The block is implemented flat on ASAP7 at 1105.92 MHz, on an L-shaped outline, and is timed on the long-life grade (SS, 0.63 V, 100 C, 5% OCV and a 4% aging derate).

![Routed layout](runs/solent_sic_routed.png)

Release 1.1 is **signed off**. It is the layout of release 1.0 with 48 spare modules for metal-only changes and every port at a written place. `make signoff SIGNOFF_ARGS=--record`, run in a fresh clone with an empty build folder at commit 3382e63, rebuilt the grade set-up, synthesis and the layout to GDS and ended SIGNOFF PASS (29 checks passed, the rest not applicable), with every own check passing, the pin assignment check among them, and signoff/pending empty. `make views` on that build read back every view, the pin table matching the assignment, and `signoff run signoff/solent_sic.toml --release` on it, at commit 007c261, ended SIGNOFF PASS with 30 checks passed and nothing open (runs/release_1_1.rst). `make gds` in a second fresh clone at commit 5a67123 gave the same DEF and GDS. The routed DEF has sha256 `51e994b5…93ac34d` and the GDS `e5693716…2000e3` (full sums in runs/release_1_1.rst).

### What changed from release 1.0

- Spare cells: after the first global placement the place stage adds 48 modules near the points of a 21.6 um grid over the L, each of 2 SDFHx1, 2 INVx1, BUFx2, BUFx4, 2 NAND2xp5, 2 NOR2xp33, AND2x2, OR2x2, XOR2xp5, AOI22xp5 and OAI21xp5 with a TIEHIx1 and a TIELOx1 that tie every gate input. A module's flops take its lane's datapath clock gate in a lane's span, the ungated `clk` in the elbow and `s_axil_aclk` near the register port, and stand on the scan chains (doc/specification.rst, section Spare cells, and doc/floorplan.rst). `make spare-map` lists each module's place, domain and clock leaf.
- Pin assignment: `flow/pin_assignment.txt`, generated once from the routed pins of release 1.0, places and fixes every port, and `make check-pin-assignment` holds the layout to it inside `make signoff`. All 371 ports match the pin table of release 1.0 (runs/pin_assignment.rst), so the block is pin-compatible.
- The stitcher orders each chain between its fixed scan ports and no longer moves them.
- The RTL, constraints, outline, macros and targets are those of release 1.0. The placement repair kept about 10,500 more buffers and inverters than in release 1.0, so the final utilization of the L is 64.2% (63.8% without the spares) against 61.5% (runs/release_1_1.rst).

Release 1.0 is still built from its own commit: `git checkout 0037861 && make signoff SIGNOFF_ARGS=--record` in a clone with an empty build folder (its layout inputs are those of commit 4fe68a9, routed DEF sha256 `aa0634ea…`), then `make views`. Its figures are in runs/signoff_final.rst.

## Targets and results

Figures come from the whole sign-off of release 1.1 (runs/release_1_1.rst), on the layout of commit 3382e63; later commits change no input of the layout. Rows marked own check come from `make own-checks` inside the same `make signoff`, and rows marked views from `make views` on the same build.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock setup at SS, OCV and aging | 904.224 ps, slack >= 0 | +33.0 ps (TT +270.6, FF +330.8) | sign-off slack |
| Register clock setup | 1808.448 ps, slack >= 0 | +273.7 ps | sign-off timing, `make worst-paths` |
| Hold at SS and FF, fresh | slack >= 0 | +32.2 ps at SS, +8.9 ps at FF | sign-off slack |
| Scan shift | 10 ns | setup +5,345 ps, hold +8.9 ps | sign-off slack, mode shift |
| Uncertainty | setup 3% of period (27.1 ps), hold 8 ps | as set, in both modes | own check, grade |
| Aging derate and transition limits | 4% late on every cell; 80 ps data, 50 ps clock | as set, in both modes | own check, grade |
| Transmit reference port budget | 35% of the period outside the block | setup +275.7 ps at SS, hold +11.1 ps at FF (inputs) | views, timing report |
| Receive ports budget | 40% | setup +161.5 ps (in) and +311.2 ps (out) at SS, hold +13.0 ps at FF | views, timing report |
| Register port budget | 55% of its own period | setup +456.1 ps (in) and +540.5 ps (out) at SS, hold +12.0 ps at FF | views, timing report |
| Port skew at the port registers | 5% of the period | 14.9 ps on `clk` (limit 45.2), 1.5 ps on `s_axil_aclk` (limit 90.4) | sign-off clocks |
| Sustained rate | 36 cycles per sample at most | 36 | bench, run workload |
| Adaptation delay | exactly two samples | bit-exact against the reference model | bench, every run |
| Latency from a branch's last tap read | 11 cycles at most | 9 and 8 | bench and own check, latency |
| Cells | about 50,000 (6 to 10 lanes) | 41,329 synthesized at 10 lanes, 71,844 placed with scan, spares, tree and repair (71,028 without the 816 spare cells) | sign-off size and placement, spare map |
| Macros | 22 (2 + 2 x 10) | 22 | sign-off macros |
| Data transition | 80 ps | 67.3 ps worst at SS | sign-off electrical |
| Clock transition | 50 ps at every pin of both trees | 45.0 ps at SS, 34.4 at TT, 31.1 at FF | own check, clock slew |
| Trunk length on M6 and M7 | at least 90% | 98.7% | own check, clock trunk |
| SLVT share | at most 35% of instances | 7.7% of instances, 8.7% of placed cells | own check, Vt mix |
| Scan | full scan, chains of at most 300 flops | 31 chains, 155 to 272 flops, every flop shifted, the 96 spare flops among them | own checks, scan shift and floorplan |
| Outline | an L, fixed at RTL freeze | 168.264 by 168.48 um, notch 84.132 by 84.24 um | floorplan check |
| Die area | at most 28,350 um2 | 28,349 um2 | sign-off goals |
| Starting utilization of the L | 52% | 52.0% | floorplan check |
| Edges | transmit reference on the notch, receive west, register port south | as written, in the written pin order | floorplan check, pins and pin order |
| Pin assignment | every port at its written place, as in release 1.0 | 371 of 371 | own check, pin assignment |
| Spare cells | a module within about 21.6 um of every cell | 48 modules on a 21.6 um grid, each cell within 4.5 um of its module's point | place stage, spare map |
| Layers | signals M1 to M7, power M8 and M9 | no net above M7 | sign-off routing, floorplan check |
| Static IR drop per rail | 2% | 1.40% VDD, 1.47% VSS | sign-off ir |
| Global route overflow | none before detailed routing | 0 gcell edges | route stage log |
| DRC and LVS | no error class beyond a stock block's | pass | sign-off drc, lvs |

Utilization is the area of the standard cells (without taps, fill and decaps) and the macros over the core of the L (20,539 um2): 52.0% at the first placement and 64.2% at the end, 63.8% without the spares. The sign-off command's figure of 48.2% divides the cells, taps and macros by the core's bounding box with the notch (27,626 um2). The IR figures use the macro power that the specification assumes (1.2 mW per tap bank, 1.5 mW per history bank, 0.8 mW per alignment memory) and the macros' typical-only Liberty, so they are estimates, as is every timing figure through a macro. The fake macros have no layout, so DRC and LVS take them as their LEF pins.

## What is closed and what is open

Closed: every check of the sign-off command (the faults planted for this block included, a grade set-up without aging and a tap write-back one cycle late) and every own check, on a layout rebuilt from an empty build folder; global routing with no overflow; the full-size RTL and its testbench (12 runs, bit-exact against the reference model, coverage 98.7% of lines and 97.8% of branches, 28 of 30 and 18 of 20 mutants caught, the four survivors unobservable at the ports); equivalence of the placed netlist with the RTL in CI; the hand-off views, each read back (doc/integration.rst, section Views).

Open: nothing is listed in signoff/pending. What the sign-off command leaves out is the same for both releases (runs/signoff_final.rst): the deck runs on 58 of the die's 289 windows, LVS traces metal and vias without device extraction since the kit has no LVS deck, the kit has no antenna rules, and 1,174 of 27,454 compare points of the RTL check rest on 20,000 random cycles (27,391 in release 1.0). The spares have not yet served a change: no metal-only change has been routed or signed off, and of the two changes worked on paper against the spare map, a status bit at a new register address takes four modules, and a delayed first-term flag takes 164.5 and 89.5 um of new wire in lanes 5 and 7, whose accumulators stand in the elbow outside the lane spans that set a module's clock gate (doc/floorplan.rst, section Two metal-only changes). The detailed router marks the 66 transmit reference pins at the notch edges (132 markers), which the kit's deck and the sign-off routing check do not; a small case in tests/cases shows it to be the router's own fault (tools/README.rst).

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
| `make own-checks` | The project's own checks on the last layout, the pin assignment check among them, and each on its bad input |
| `make views` | Hand-off views from the routed database into `build/views/`: LEF, Liberty, netlists and scan chain list, SPEF, SDC, pin table, spare map, reports |

`build/` may be a link to a folder elsewhere; make creates it when it is missing. CI runs `.ci/run`.

## Tools

The project needs the sign-off command `signoff`, OpenROAD (`openroad` and `sta`), KLayout, Python 3, Tcl and GNU make, and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). Synthesis, placement and routing, simulation and equivalence run in the installed tools named in tools/README.rst, which holds everything that names them. The block is one level, so flat timing needs no separate run.

## Documents

- doc/specification.rst: the design, the reference model, schedule, adaptation, memories, clocks, resets and scan
- doc/interface.rst: ports and registers, and what happens where requests meet
- doc/floorplan.rst, doc/grade.rst, doc/integration.rst, doc/verification.rst, doc/design_review.rst
- runs/: the table of runs and a record of each run that decided something
