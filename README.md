# Solent-SIC

Solent-SIC is the widely-linear self-interference canceller of one antenna pair in a full-duplex small cell. It subtracts from each of two receive branches an estimate of the leakage of two transmit streams, built from a 50-tap direct and a 30-tap conjugate complex FIR per stream, whose taps adapt by sign-error, sign-data LMS with a two-sample delay. Ten multiply-accumulate lanes retire ten taps a cycle, so all 320 taps take 32 of the 36 core cycles of each sample at 30.72 Msps. The block is implemented flat on ASAP7 at 1105.92 MHz, on an L-shaped outline, and is timed on the long-life grade (SS, 0.63 V, 100 C, 5% OCV and a 4% aging derate).

![Routed layout](runs/solent_sic_routed.png)

The design is **not signed off**: the last whole sign-off run ends SIGNOFF OPEN, with static IR drop over its limit on both rails. Every other check of the sign-off command passes.

## Targets and results

Figures come from the whole sign-off run `make signoff` at commit 40e751f, a clean rebuild (runs/README.rst, third whole sign-off). Rows marked own check come from `make own-checks` on the same layout, rebuilt at commit 1b3db40.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, OCV and aging | 904.224 ps, setup slack >= 0 | +22.3 ps | sign-off slack |
| Hold at SS and FF | >= 0 | +9.4 ps | sign-off slack |
| Register clock | 1808.448 ps | met | sign-off slack |
| Scan shift | 10 ns | met | sign-off slack, mode shift |
| Sustained rate | 36 cycles per sample at most | 36 | bench, run workload |
| Latency from a branch's last tap read | 11 cycles at most | 8 and 9 | bench, idle latencies 50 and 45 |
| Cells | about 50,000 (6 to 10 lanes) | 41,329 synthesized at 10 lanes | sign-off size |
| Macros | 22 (2 + 2 x 10) | 22 | sign-off macros |
| Data transition | 80 ps | met | sign-off electrical |
| Clock-net transition | 50 ps at every tree pin | 48.0 ps (SS), 34.8 (TT), 32.9 (FF) | own check, clock slew |
| Trunk length on M6 and M7 | at least 90% | 98.9% | own check, clock trunk |
| SLVT share of instances | at most 35% | 11.0% | own check, Vt mix |
| Scan chains | at most 300 flops, domains apart | 31 chains, 143 to 269 flops | floorplan check, scan shift simulation |
| Starting utilization of the L | 52% | 52.0% | floorplan check |
| Static IR drop per rail | 2% | 3.06% VDD, 3.65% VSS | sign-off ir (**open**) |
| DRC and LVS | no error class beyond a stock block's | pass | sign-off drc, lvs |

The IR figures use the macro power that the specification assumes (1.2 mW per tap bank, 1.5 mW per history bank, 0.8 mW per alignment memory) and the macros' typical-only Liberty, so they are estimates. The fake macros have no layout, so DRC and LVS take them as their LEF pins.

## What is closed and what is open

Closed: the full-size RTL and its testbench (12 runs, bit-exact against the reference model, coverage 98.7% of lines and 97.8% of branches, 28 of 30 and 18 of 20 mutants caught, the four survivors unobservable at the ports), equivalence of the final netlist with the synthesized one, the final netlist against the RTL (1,174 of 27,391 compare points rest on 20,000 random cycles rather than a proof), timing in both modes at every corner, the clock tree targets, routing, DRC, LVS, power and the own checks.

Open, listed in signoff/pending:

- Static IR drop, 3.06% on VDD and 3.65% on VSS against 2%, worst at the tap banks of the north arm, which are fed from the M8 straps through few via stacks. One attempt at denser M8 over the macros made it worse and was taken back (runs/ir_macro_straps.rst).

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
