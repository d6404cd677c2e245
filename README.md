# Solent-SIC

Solent-SIC is the widely-linear self-interference canceller of one antenna pair in a full-duplex small cell. It subtracts from each of two receive branches an estimate of the leakage of two transmit streams, built from a 50-tap direct and a 30-tap conjugate complex FIR per stream, whose taps adapt by sign-error, sign-data LMS with a two-sample delay. Ten multiply-accumulate lanes retire ten taps a cycle, so all 320 taps take 32 of the 36 core cycles of each sample at 30.72 Msps. The block is implemented flat on ASAP7 at 1105.92 MHz, on an L-shaped outline, and is timed on the long-life grade (SS, 0.63 V, 100 C, 5% OCV and a 4% aging derate).

![Routed layout](runs/solent_sic_routed.png)

The design is **not signed off**. The whole sign-off run on the final layout ends SIGNOFF PASS, but one of the project's own checks misses: the clock-path transition at one of 11,607 clock-tree pins is 51.4 ps at SS against 50 ps (signoff/pending).

## Targets and results

Figures come from the whole sign-off run (`signoff run signoff/solent_sic.toml --record`) on the layout of commit 83b95a2, recorded as the fourth whole sign-off in runs/README.rst. Rows marked own check come from `make own-checks` on the same layout.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, OCV and aging | 904.224 ps, setup slack >= 0 | +21.7 ps | sign-off slack |
| Hold at SS and FF | >= 0 | +9.3 ps | sign-off slack |
| Register clock | 1808.448 ps | met | sign-off slack |
| Scan shift | 10 ns | met | sign-off slack, mode shift |
| Sustained rate | 36 cycles per sample at most | 36 | bench, run workload |
| Latency from a branch's last tap read | 11 cycles at most | 8 and 9 | bench, idle latencies 50 and 45 |
| Cells | about 50,000 (6 to 10 lanes) | 41,329 synthesized at 10 lanes | sign-off size |
| Macros | 22 (2 + 2 x 10) | 22 | sign-off macros |
| Data transition | 80 ps | met | sign-off electrical |
| Clock-net transition | 50 ps at every tree pin | 51.4 ps at one pin at SS (**open**), 35.9 (TT), 34.3 (FF) | own check, clock slew |
| Trunk length on M6 and M7 | at least 90% | 98.8% | own check, clock trunk |
| SLVT share of instances | at most 35% | 9.2% of instances, 10.2% of logic cells | own check, Vt mix |
| Scan chains | at most 300 flops, domains apart | 31 chains, 143 to 269 flops | floorplan check, scan shift simulation |
| Starting utilization of the L | 52% | 52.0% | floorplan check |
| Static IR drop per rail | 2% | 1.95% VDD, 1.88% VSS | sign-off ir |
| DRC and LVS | no error class beyond a stock block's | pass | sign-off drc, lvs |

The IR figures use the macro power that the specification assumes (1.2 mW per tap bank, 1.5 mW per history bank, 0.8 mW per alignment memory) and the macros' typical-only Liberty, so they are estimates. The fake macros have no layout, so DRC and LVS take them as their LEF pins.

## What is closed and what is open

Closed: every check of the sign-off command, including static IR drop after two changes to the power grid (runs/ir_macro_pitch.rst); the full-size RTL and its testbench (12 runs, bit-exact against the reference model, coverage 98.7% of lines and 97.8% of branches, 28 of 30 and 18 of 20 mutants caught, the four survivors unobservable at the ports), equivalence of the final netlist with the synthesized one, the final netlist against the RTL (1,174 of 27,391 compare points rest on 20,000 random cycles rather than a proof), timing in both modes at every corner, the clock tree targets, routing, DRC, LVS, power and the own checks.

Open, listed in signoff/pending:

- Clock-path transition of 51.4 ps at SS, in both modes, at the output of the clock buffer of one alignment memory (`u_align.g_stream[1].u_memory.u_macro_clk_buffer`), against 50 ps. It is the only pin of the tree over the limit. It appeared when the denser M8 straps that brought IR drop under 2% moved the placement; the macro clock branches are kept from repair, so it needs an ECO of its own. The VDD drop has only 0.05 points of margin.

RTL freeze is declared at commit db47dcb. The outline is then fixed at W = 168.264 um and H = 168.48 um, a bounding box of 28,349 um2, from which the northeast quarter is cut away (doc/floorplan.rst).

## Building

| Command | What it does |
|---|---|
| `make bench` | Builds the testbench in Verilator and runs every run |
| `make synth` | Grade set-up and synthesis |
| `make place` | Floorplan, power grid, scan, placement |
| `make layout` | Clock tree, routing, ECO, GDS |
| `make ci` | What CI runs after the bench: placement, equivalence, early sign-off, floorplan check |
| `make signoff` | Rebuilds the block to GDS and runs the sign-off command and the own checks |

`build/` may be a link to a folder elsewhere; make creates it when it is missing. CI runs `.ci/run`.

## Tools

The project needs the sign-off command `signoff`, OpenROAD, Yosys, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). Synthesis, placement and routing, simulation and equivalence run in the installed tools named in tools/README.rst, which holds everything that names them. The block is one level, so flat timing needs no separate run.

## Documents

- doc/specification.rst: the design, the reference model, schedule, adaptation, memories, clocks, resets and scan
- doc/interface.rst: ports and registers, and what happens where requests meet
- doc/floorplan.rst, doc/grade.rst, doc/integration.rst, doc/verification.rst, doc/design_review.rst
- runs/: the table of runs and a record of each run that decided something
