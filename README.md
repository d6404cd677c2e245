# Solent-SIC

Solent-SIC is the widely-linear self-interference canceller of one antenna pair in a full-duplex small cell. It subtracts from each of two receive branches an estimate of the leakage of two transmit streams, built from a 50-tap direct and a 30-tap conjugate complex FIR per stream, whose taps adapt by sign-error, sign-data LMS with a two-sample delay. Ten multiply-accumulate lanes retire ten taps a cycle, so all 320 taps take 32 of the 36 core cycles of each sample at 30.72 Msps. The block is implemented flat on ASAP7 at 1105.92 MHz, on an L-shaped outline, and is timed on the long-life grade (SS, 0.63 V, 100 C, 5% OCV and a 4% aging derate).

![Routed layout of release 1.2](runs/solent_sic_routed.png)

Release 1.2 is **signed off**. It is release 1.1 with one register added as a metal-only change: STATUS at offset 0x010, whose bit 0 records that the sink of the cancelled stream held an output word back (doc/interface.rst, section Output stall flag). `make signoff SIGNOFF_ARGS=--record`, run in a fresh clone with an empty build folder at commit 6ab0e07, rebuilt release 1.1 to its recorded DEF and GDS and ended SIGNOFF PASS for it (29 checks passed), then built the change and ended SIGNOFF PASS for `signoff/solent_sic_stall_flag.toml` (30 checks passed), with every own check passing on both layouts and signoff/pending empty. `make views` on that build, at commit 304561f, built and read back every view of release 1.2, the pin table matching the assignment for all 371 ports and the spare map listing the 26 cells that the change took, `make handoff-bad` saw every guard of the views fail on its bad input, and `signoff run signoff/solent_sic_stall_flag.toml --release` on the same build and commit ended SIGNOFF PASS with 31 checks passed and nothing open. The routed DEF of release 1.2 has sha256 `a1801619…dd808328` and its GDS `1d902825…6d30fa6b`, and `make gds stall-flag-gds` in a second fresh clone at commit 7d78767 gave the same DEF and GDS for both releases (full sums in runs/release_1_2.rst). Later commits change no input of either layout.

### What changed from release 1.1

- STATUS (RO, write 1 to clear) at 0x010: bit 0 RXOUT_STALL is set at every core edge with `m_axis_rxout_tvalid` high and `m_axis_rxout_tready` low, cleared by a write with `s_axil_wstrb[0]` and `s_axil_wdata[0]` set, and cleared by a core reset, which wins over a stall. In release 1.1 the offset reads zero.
- The change is metal-only: 20 spare gates, an inverter, four buffers and one spare `clk` flop in five spare modules, connected by `flow/stall_flag.tcl` on the routed database of release 1.1, whose DEF must have the recorded sha256. No cell is added, removed, moved or resized, 57 nets are rerouted, and the masks of M2 to M7 and V1 to V6 are re-cut (runs/release_1_2.rst, doc/floorplan.rst, section Metal-only changes).
- The RTL, reference model and testbench changes are one patch, `eco/stall_flag/stall_flag.patch`, which make applies to a copy in `build/stall_flag/src`. The base's RTL and scripts are those of release 1.1.
- The change has its own sign-off configuration, `signoff/solent_sic_stall_flag.toml`, with the same locked limits, a [frozen] table that keeps ports, clock tree, placement, base layers, pins, pin order, outline and M8, V8 and M9 of the release 1.1 layout, goals of no cell added, removed, moved or resized and at most 60 nets rerouted, and two planted faults (a spare pin moved to another signal, caught by equivalence, and a clear that ignores the write data, caught by the testbench).
- `make views` builds the views of release 1.2 into `build/stall_flag/views`, and the spare map shows the 26 spare cells that the change took and the 694 that remain.

### Earlier releases

Release 1.1 is the base of this commit. `make gds` builds its layout into `build/eco` and `build/gds`, with the DEF sum that `eco/stall_flag/base.sha256` records and both sums of runs/release_1_1.rst, `signoff run signoff/solent_sic.toml` signs it off, and `make views VIEWS_RELEASE=1.1` builds its views into `build/views`. Its last commit as a release is 7bf358c.

Release 1.0 is still built from its own commit: `git checkout 0037861 && make signoff SIGNOFF_ARGS=--record` in a clone with an empty build folder (its layout inputs are those of commit 4fe68a9, routed DEF sha256 `aa0634ea…`), then `make views`. Its figures are in runs/signoff_final.rst.

## Targets and results

Figures come from the whole sign-off of release 1.2 (`signoff/solent_sic_stall_flag.toml`, runs/release_1_2.rst) in the release build at commit 6ab0e07. Rows marked own check come from the own checks on the changed layout inside the same `make signoff`, and rows marked views from `make views` on the same build.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock setup at SS, OCV and aging | 904.224 ps, slack >= 0 | +33.0 ps (TT +270.6, FF +330.8) | sign-off slack |
| Register clock setup | 1808.448 ps, slack >= 0 | +273.7 ps | sign-off timing, `make worst-paths` |
| Hold at SS and FF, fresh | slack >= 0 | +32.2 ps at SS, +8.9 ps at FF | sign-off slack |
| Scan shift | 10 ns | setup +5,345 ps, hold +8.9 ps | sign-off slack, mode shift |
| Uncertainty | setup 3% of period (27.1 ps), hold 8 ps | as set, in both modes | own check, grade |
| Aging derate and transition limits | 4% late on every cell; 80 ps data, 50 ps clock | as set, in both modes | own check, grade |
| Transmit reference port budget | 35% of the period outside the block | setup +275.6 ps at SS, hold +11.1 ps at FF (inputs) | views, timing report |
| Receive ports budget | 40% | setup +161.5 ps (in) and +311.2 ps (out) at SS, hold +13.0 ps at FF | views, timing report |
| Register port budget | 55% of its own period | setup +456.0 ps (in) and +540.4 ps (out) at SS, hold +11.9 ps at FF | views, timing report |
| Port skew at the port registers | 5% of the period | 14.9 ps on `clk` over 260 port registers, the flag among them (limit 45.2), 1.5 ps on `s_axil_aclk` (limit 90.4) | sign-off clocks |
| Sustained rate | 36 cycles per sample at most | 36 | bench, run workload |
| Adaptation delay | exactly two samples | bit-exact against the reference model | bench, every run |
| Latency from a branch's last tap read | 11 cycles at most | 9 and 8 | bench and own check, latency |
| Cells | about 50,000 (6 to 10 lanes) | 41,329 synthesized at 10 lanes (release 1.1, the layout's netlist), 71,844 placed with scan, spares, tree and repair (71,028 without the 816 spare cells) | sign-off size and placement, spare map |
| Macros | 22 (2 + 2 x 10) | 22 | sign-off macros |
| Data transition | 80 ps | 71.2 ps worst at SS, at a write address tap of the change (67.3 ps in release 1.1) | sign-off electrical |
| Clock transition | 50 ps at every pin of both trees | 45.0 ps at SS, 34.4 at TT, 31.1 at FF | own check, clock slew |
| Trunk length on M6 and M7 | at least 90% | 98.7% | own check, clock trunk |
| SLVT share | at most 35% of instances | 7.7% of instances, 8.7% of placed cells | own check, Vt mix |
| Scan | full scan, chains of at most 300 flops | 31 chains, 155 to 272 flops, every flop shifted, the 96 spare flops among them | own checks, scan shift and floorplan |
| Outline | an L, fixed at RTL freeze | 168.264 by 168.48 um, notch 84.132 by 84.24 um | floorplan check |
| Die area | at most 28,350 um2 | 28,349 um2 | sign-off goals |
| Starting utilization of the L | 52% | 52.0% | floorplan check |
| Edges | transmit reference on the notch, receive west, register port south | as written, in the written pin order | floorplan check, pins and pin order |
| Pin assignment | every port at its written place, as in release 1.0 | 371 of 371 | own check, pin assignment |
| Spare cells | a module within about 21.6 um of every cell | 48 modules on a 21.6 um grid, each cell within 4.5 um of its module's point; release 1.2 took 26 of the 720 gates, buffers and flops | place stage, spare map |
| Metal-only change | no cell added, removed, moved or resized; nets rerouted within the stated bound | 0, 0, 0 and 0; 57 nets (at most 60) | sign-off goals and frozen |
| Stall flag paths | setup at SS and hold at FF | clear +278.6 and +62.0 ps, stall +237.2 and +36.4 ps, read +481.3 and +72.2 ps | `make new-paths` |
| Layers | signals M1 to M7, power M8 and M9 | no net above M7 | sign-off routing, floorplan check |
| Static IR drop per rail | 2% | 1.40% VDD, 1.47% VSS | sign-off ir |
| Global route overflow | none before detailed routing | 0 gcell edges | route stage log |
| DRC and LVS | no error class beyond a stock block's | pass | sign-off drc, lvs |

Utilization is the area of the standard cells (without taps, fill and decaps) and the macros over the core of the L (20,539 um2): 52.0% at the first placement and 64.2% at the end, 63.8% without the spares. The sign-off command's figure of 48.2% divides the cells, taps and macros by the core's bounding box with the notch (27,626 um2). The IR figures use the macro power that the specification assumes (1.2 mW per tap bank, 1.5 mW per history bank, 0.8 mW per alignment memory) and the macros' typical-only Liberty, so they are estimates, as is every timing figure through a macro. The fake macros have no layout, so DRC and LVS take them as their LEF pins.

## What is closed and what is open

Closed: every check of the sign-off command, for release 1.1 and for the change of release 1.2 (the faults planted for this block included: a grade set-up without aging, a tap write-back one cycle late, a spare pin of the change moved to another signal and a clear that ignores the write data), and every own check on both layouts, rebuilt from an empty build folder; global routing with no overflow; the full-size RTL and its testbench (12 runs, bit-exact against the reference model, every STATUS read checked at its edge in the patched copy, coverage 98.8% of lines and 97.8% of branches on the patched RTL, 28 of 30 and 18 of 20 mutants caught, the four survivors unobservable at the ports and none in the new logic); equivalence of the changed layout with the patched RTL; equivalence of the placed netlist with the RTL in CI, which also runs the change's lock, design and bench; the hand-off views of release 1.2, each read back (doc/integration.rst, section Views).

Open: nothing is listed in signoff/pending. What the sign-off command leaves out is the same for every release (runs/signoff_final.rst): the deck runs on 58 of the die's 289 windows, LVS traces metal and vias without device extraction since the kit has no LVS deck, the kit has no antenna rules, and 1,174 of about 27,450 compare points of the RTL check rest on 20,000 random cycles. The change took the worst data transition from 67.3 to 71.2 ps at SS, on the write address taps at the south edge, where no spare module stands nearer than about 16 um; the limit of 80 ps holds (runs/release_1_2.rst). The delayed first-term flag, the second change worked on paper, takes 164.5 and 89.5 um of new wire in lanes 5 and 7, whose accumulators stand in the elbow outside the lane spans that set a module's clock gate (doc/floorplan.rst, section Metal-only changes). The detailed router marks the 66 transmit reference pins at the notch edges (132 markers), which the kit's deck and the sign-off routing check do not; a small case in tests/cases shows it to be the router's own fault (tools/README.rst).

RTL freeze is declared at commit db47dcb. The outline is then fixed at W = 168.264 um and H = 168.48 um, a bounding box of 28,349 um2, from which the northeast quarter is cut away (doc/floorplan.rst).

## Building

| Command | What it does |
|---|---|
| `make bench` | Runs every bench run in the simulator, four-state |
| `make synth` | Grade set-up and synthesis |
| `make place` | Floorplan, power grid, scan, placement |
| `make layout` | Clock tree, routing, ECO, GDS (`build/gds/solent_sic.gds`) |
| `make ci` | What CI runs after the bench: placement, equivalence, early sign-off, floorplan check |
| `make stall-flag` | Release 1.2: the patched copy, its synthesis (the reference for equivalence), the ECO stage on the routed base, its GDS and its bench runs |
| `make signoff` | Rebuilds release 1.1 to GDS and signs it off with its own checks, then builds the change and signs off release 1.2 with every own check on the changed layout; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make own-checks`, `make stall-flag-checks` | The project's own checks on the base layout, each also on its bad input, and on the changed layout |
| `make new-paths` | The clear, stall and read paths of the flag, timed on the change's last sign-off run |
| `make views` | Hand-off views of release 1.2 into `build/stall_flag/views/` (of release 1.1 into `build/views/` with `VIEWS_RELEASE=1.1`): LEF, Liberty, netlists and scan chain list, SPEF, SDC, pin table, spare map, reports |

`build/` may be a link to a folder elsewhere; make creates it when it is missing. CI runs `.ci/run`.

## Tools

The project needs the sign-off command `signoff`, OpenROAD (`openroad` and `sta`), KLayout, Python 3, Tcl and GNU make, and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). Synthesis, placement and routing, simulation and equivalence run in the installed tools named in tools/README.rst, which holds everything that names them. The block is one level, so flat timing needs no separate run.

## Documents

- doc/specification.rst: the design, the reference model, schedule, adaptation, memories, clocks, resets and scan
- doc/interface.rst: ports and registers, and what happens where requests meet
- doc/floorplan.rst, doc/grade.rst, doc/integration.rst, doc/verification.rst, doc/design_review.rst
- runs/: the table of runs and a record of each run that decided something
