# Solent-SIC

Solent-SIC is the widely-linear self-interference canceller of one antenna pair in a full-duplex small cell. It subtracts from each of two receive branches an estimate of the leakage of two transmit streams, built from a 50-tap direct and a 30-tap conjugate complex FIR per stream, whose taps adapt by sign-error, sign-data LMS with a two-sample delay. Ten multiply-accumulate lanes retire ten taps a cycle, so all 320 taps take 32 of 36 core cycles of each sample. The block is implemented flat on ASAP7 and timed on the long-life grade (SS, 0.63 V, 100 C, 5% OCV and a 4% aging derate) in three levels. The L `solent_sic` runs at 1105.92 MHz on an outline whose northeast quarter holds the transmit front end of the first SoC. The derivative `solent_sic_r` runs at the same clock on a rectangle of 168.264 by 125.82 um directly south of the transmit front end of a second SoC. The faster grade `solent_sic_fast` is the L at 1228.8 MHz, on the L's outline, pins and pin order, for the first SoC's next spin.

![Routed layout of solent_sic_fast, release 4.1 at commit 722474e](runs/solent_sic_fast_routed.png)

## Status

| Configuration | Release | Sign-off | Figures from | Routed DEF sha256 | GDS sha256 |
|---|---|---|---|---|---|
| `solent_sic` | 2.0 | SIGNOFF PASS | release build of 3.0, commit ea6543d | `22c9e58b6034d7d7b25393a745fffa6f8a655a7308d2946c83df8cc8e29e5112` | `eafd9651dec8e592f71879cc6c345b36f6793a661e325f44f6a079b15159ca24` |
| `solent_sic_r` | 3.0 | SIGNOFF PASS | release build of 3.0, commit ea6543d | `bb68805d5bcccce7c333d9fba679dcc1a6ff31d54d26679b4fc48a0481fbb42b` | `59867a252f376b39bf038078afcae744229a354befecd3be0f74c7e63c5de896` |
| `solent_sic_clip_flag` | 3.1 | SIGNOFF OPEN on the setup goal and the frozen check's M1 item, not signed off | release build of 3.1, commit 704d296 | `8832ba9075df4aa9bf61ca82ddefb8e14f4e4b004658dec2bdcd400a508dd4be` | `014d9f3fd8b8f2b9fed5bec9b490f137e605d56109e49dde081c748d9f864625` |
| `solent_sic_r_clip_flag` | 3.1 | SIGNOFF OPEN on the setup goal and the frozen check's M1 item, not signed off | release build of 3.1, commit 704d296 | `c4ac30a18331ae25f2391b1a796dccfcd8b4aa5db168dfaa84eb17c6b74f2d6d` | `4a3b14f9700ad6d3aac0f03427ee2eecc72080beec510e65cb90d6ff04bcae01` |
| `solent_sic_fast` | 4.1 | SIGNOFF PASS | release build of 4.1, commit 722474e | `9aa64938f1e64e68f54a9c2d436c461570694bffe5b2bad11c654cc42f059c62` | `ebcea739032d0bf6fbe36049be27baa7b8bc42eb2fa8fd487dc2614bbc9b0041` |
| `solent_sic_fast_clip_hold` | 4.2 | SIGNOFF OPEN on the frozen check's M1 item alone, not signed off | release build of 4.2, commits 75b65c7 and 4e85d02 | `f1af2aecfbabcae12430f61398fd613e327bba1682baa454c1211baffa8de0da` | `2f08a40b92a421d4ebd5d51db56dc3069aa04db51a15f951f226e35c9e9ab869` |

The release build of release 4.2, `make signoff SIGNOFF_ARGS=--record` in a fresh clone with an empty build folder at commit 75b65c7, rebuilt the first five configurations to these verdicts and sums and gave the sixth its verdict and sums. The change's sign-off and checks ran again in that build at commit 4e85d02, whose patch only moves a declaration and rewords comments of the testbench (run record Release 4.2). The figures of the first five rows come from the builds named in the table. The netlist sums of each level, release 4.0 of the faster grade and the earlier releases, each with the commands that build it from its own commit, are given in Solent-SIC release notes.

Release 4.2 adds CONTROL bit 1, CLIP_HOLD, which holds the tap update of a frame whose error signs come from a clipped frame, to the faster grade in M2, M3, M4 and V1 to V3 alone, from 40 spare cells in five modules. In the change's sign-off setup at SS reads +8.09 ps (the margin left above the locked limit), hold +8.9 ps at FF, power 137.32 mW, sequential power 14.18 mW and cell area 8,337.2 um2, with 0 cells added, removed, moved or resized and 65 nets rerouted, the nets whose pins change. The nets that the change adds, taps and routes again, each kind in a colour of its own, over the routed layout (`make clip-hold-picture`, scaled down to 800 pixels):

![Changed nets of release 4.2 over release 4.1's routed layout](runs/solent_sic_fast_clip_hold.png)

## Targets and results

The columns of `solent_sic` and `solent_sic_r` come from the whole sign-off of each level in the release build of release 3.0 at commit ea6543d, whose L is the layout of release 2.0. The column of `solent_sic_fast` comes from the whole sign-off in the release build of release 4.1 at commit 722474e, with `make views BLOCK=solent_sic_fast` (views) and the own checks on the same layout. A figure from another build names it.

| Target | Limit | `solent_sic` | `solent_sic_r` | `solent_sic_fast` | Source |
|---|---|---|---|---|---|
| Core clock setup at SS, OCV and aging | 904.224 ps (1105.92 MHz), on the faster grade 813.802 ps (1228.8 MHz), slack at least 0 | +21.3 ps (TT +257.2, FF +323.9) | +21.4 ps (TT +258.1, FF +332.3) | +8.09 ps (TT +165.5, FF +245.1) | sign-off slack |
| Hold at SS and FF, fresh, both modes | slack at least 0 | +24.4 ps at SS, +8.7 ps at FF | +23.8 ps at SS, +8.7 ps at FF | +20.4 ps at SS, +8.9 ps at FF | sign-off slack |
| Register clock setup | 1808.448 ps, on the faster grade 1627.604 ps, slack at least 0 | +221.6 ps | +256.3 ps | passed, +192.3 ps on the layout of release 4.0 (commit 6090f8f) | sign-off timing, `make worst-paths` |
| Scan shift at 100 MHz | 10 ns | setup +5,315 ps, hold +8.7 ps | setup +5,325 ps, hold +8.7 ps | port paths setup +5,258.3 ps, hold +9.8 ps | sign-off slack, mode shift; views |
| Scan chains | full scan, at most 300 flops a chain | 31 chains, 149 to 273 flops, every flop shifted | 31 chains, 149 to 272 flops, every flop shifted | 31 chains over 8,313 flops, 151 to 273, every flop shifted | own checks, scan shift and floorplan |
| Grade set-up | uncertainty 3% of the period for setup (27.1 ps, 24.4 ps on the faster grade) and 8 ps for hold, 4% late aging derate, 80 ps data and 50 ps clock transition | as set, in both modes | as set, in both modes | as set, in both modes | own check, grade |
| Trunk length on M6 and M7 | at least 90% | 98.8% | 98.8% | 99.0% | own check, clock trunk |
| Transmit reference port budget | 35% of the period | setup +286.3 ps at SS, hold +15.1 ps at FF (inputs) | setup +278.2 ps at SS, hold +11.1 ps at FF (inputs) | setup +214.7 ps (in) and +237.6 ps (out), hold +14.6 ps at FF | views, timing report |
| Receive ports budget | 40% | setup +130.7 ps (in) and +302.8 ps (out) at SS, hold +11.0 ps at FF | setup +140.5 ps (in) and +261.8 ps (out) at SS, hold +15.2 ps at FF | setup +67.9 ps (in), +19.1 ps (`m_axis_rxout_tready`) and +236.1 ps (out), hold +21.9 ps at FF | views, timing report |
| Register port budget | 55% of its own period | setup +468.7 ps (in) and +516.3 ps (out) at SS, hold +10.4 ps at FF | setup +491.7 ps (in) and +547.3 ps (out) at SS, hold +9.3 ps at FF | setup +365.6 ps (in) and +435.4 ps (out), hold +9.7 ps at FF | views, timing report |
| SLVT share | at most 35% of instances | 5.7% of instances, 3.5% of placed cells | 6.5% of instances, 3.6% of placed cells | 8.1% of instances, 4.2% of placed cells | own check, Vt mix |
| Outline and die area | an L of at most 28,350 um2, the derivative a rectangle of 168.264 by 125.82 um and at most 21,172 um2 | 168.264 by 168.48 um, notch 84.132 by 84.24 um, 28,349 um2 | 168.264 by 125.82 um, 21,171 um2 | the L's, 28,349 um2 | floorplan check, sign-off goals |
| Starting utilization | 52% (the rectangle within 0.5 points) | 51.9% | 51.9% | the L's floorplan, check passed | floorplan check |
| Edges and pins | transmit reference on the notch (on the rectangle its north edge), receive west, register port south, every port at its written place | as written, in the written pin order, 371 of 371 | as written, in the written pin order, 371 of 371 | the L's, 371 of 371, abstract equal to the L's | floorplan check, own check pin assignment, views |
| Layers | signals M1 to M7, power M8 and M9 | no net above M7 | no net above M7 | passed | sign-off routing, floorplan check |
| Static IR drop per rail | 2% | 1.40% VDD, 1.48% VSS | 1.25% VDD, 1.36% VSS | 0.99% VDD, 1.04% VSS | sign-off ir |
| Adaptation delay | exactly two samples | bit-exact against the reference model | the same RTL and bench | bit-exact on the low-power RTL | bench, every run |
| Latency | at most 11 cycles from a branch's last tap read, 50 and 45 cycles from an accepted input word | 9 and 8, 50 and 45 | 9 and 8, 50 and 45 | 50 and 45 | bench and own check, latency |
| Sustained rate | at most 36 cycles per sample | 36 | 36 | 36 | bench, run workload |
| Port skew at the port registers | 5% of the period | 17.4 ps on `clk` over 263 port registers, 2.2 ps on `s_axil_aclk` over 81 | 17.3 ps on `clk` over 261, 3.8 ps on `s_axil_aclk` over 81 | 18.1 ps against 40.7 ps | sign-off clocks |
| Cells and macros | about 50,000 cells (6 to 10 lanes), 22 macros (2 + 2 x 10) | 41,179 synthesized at 10 lanes, 58,262 placed, 22 macros | the same netlist, 56,053 placed, 22 macros | 42,011 synthesized, 58,161 placed, 22 macros | sign-off size, placement and macros |
| Data transition | 80 ps | 76.5 ps worst at SS | 77.0 ps worst at SS | passed | sign-off electrical |
| Clock transition | 50 ps at every pin of both trees | 45.1 ps at SS, 35.5 at TT, 31.5 at FF | 46.1 ps at SS, 36.6 at TT, 33.3 at FF | 45.1 ps at SS, 35.2 at TT, 31.0 at FF | own check, clock slew |
| Spare cells | two modules on each lane's gate within 21.6 um of its logic, one within 8 um of the register port's flops | 2 or 3 a lane, 52 modules | 2 to 4 a lane, the register port module 4.5 um from its farthest address flop, 50 modules | 51 modules, 8 of them on always-enabled gate copies | place stage, floorplan check |
| Global route overflow | none before detailed routing | 3 gcell edges one track over on M6 along a clock trunk, resolved by detailed routing | 1 gcell edge one track over on M6 beside a clock trunk, resolved by detailed routing (missed, tb/pending) | none | route stage log |
| DRC and LVS | no error class beyond a stock block's | pass | pass | pass | sign-off drc, lvs |
| Setup at SS and hold at FF, release goals | setup at least +21.2 ps and hold +8.3 ps, on the faster grade setup +8 ps (ECO margin) | met, setup by 0.15 ps | met | met | sign-off goals |
| Power at TT, workload run | at most 195.1 mW, on the faster grade 155.0 mW at 1228.8 MHz | 194.95 mW | 194.30 mW | 137.32 mW | sign-off power and goals |
| Sequential power | at most 16.04 mW on the faster grade, 90% of release 4.0's 17.83 mW | | | 14.18 mW | sign-off power and goals |
| Macro clock pins, from the kit memories' Liberty | reported | | | 67.32 mW | `make power-groups` |
| Cell area, spares and gates included | at most 8,650 um2, on the faster grade 9,480 um2 | 8,615.7 um2 | 8,422.0 um2 | 8,337.2 um2 | sign-off goals |
| Standard-cell leakage at TT | at most 62.68 uW, on the faster grade reported beside release 4.0's | 58.3 uW (469.1 uW at SS) | 58.0 uW (459.6 uW at SS) | 65.2 uW (508.0 uW at SS) | own check, leakage |
| Idle after a core reset | no edge at any macro clock pin while the block waits for input | | | none at the 42 pins in 500 cycles | own check, idle clocks |
| Spare flop arrival | within 10 ps of the median of the flops within 10 um, at SS and FF | | | -9.2 ps at SS, +8.7 ps at FF | clock stage, own check |

The IR and power figures use the macro power that the specification assumes and the macros' typical-only Liberty, so they are estimates, as is every timing figure through a macro. The fake macros have no layout, so DRC and LVS take them as their LEF pins.

## What is closed and what is open

`solent_sic`, `solent_sic_r` and `solent_sic_fast` are signed off: every check of the sign-off command, every goal and planted fault, and every own check with its failing case pass on the layouts above. The change of release 4.2 passes every other check, goal and planted fault, and is open on the frozen check's M1 item alone. The two changes of release 3.1 pass every other check, and their open items stand in tb/pending with their figures:

- Both changes miss the setup goal of their base, +19.5 ps against +21.2 ps, because the gate that qualifies the clip loads the detect nets on the residual stage's worst paths. Three mappings were tried.
- Tool rows: the sign-off's frozen check counts every V1 cut that a change adds on a cell pin as an M1 change (51 nets on the L, 55 on the derivative, 64 on the faster grade's change of release 4.2). The own mask comparison, `make check-masks`, stands in for the three rows and finds M2, M3, M4, V1, V2 and V3 alone cut again, with M1 unchanged in the GDS.
- The derivative's global route overflow stands under a key of the project's own. Detailed routing ends with no violation.

In every release the DRC deck runs on a share of the windows, LVS traces metal and vias without device extraction, antenna rules are not checked because the kit has none, and about 1,170 compare points of the RTL check rest on random cycles (run record Final whole sign-off). What each release noticed and left stands in Solent-SIC release notes.

## Building

`BLOCK=solent_sic` (the default), `BLOCK=solent_sic_r` or `BLOCK=solent_sic_fast` chooses the level for every synthesis, layout, check and view target, and each builds in `build/BLOCK/`. `build/` may be a link to a folder elsewhere, and make creates it when it is missing. CI runs `.ci/run`.

| Command | What it does |
|---|---|
| `make bench` | Runs every bench run in the simulator, four-state |
| `make synth` | Grade set-up and synthesis |
| `make place` | Floorplan, power grid, scan, spares, placement |
| `make layout` | Clock tree, routing, ECO, threshold stage, GDS (`build/BLOCK/gds/solent_sic.gds`) |
| `make ci` | What CI runs for a block after the bench: placement, equivalence, early sign-off, floorplan check |
| `make signoff` | Rebuilds every level and its metal-only changes to GDS, signs each off and runs every own check on each layout; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make signoff-block`, `make signoff-changes` | The same for the block that `BLOCK` names, and for its metal-only changes |
| `make own-checks` | The project's own checks, each also on its bad input |
| `make check-liberty`, `make cell-classes`, `make leakage` | The Liberty list of each corner and a session that reads it; cells, area and threshold mix by class; standard-cell leakage at TT and SS, macros apart |
| `make views` | Hand-off views into `build/BLOCK/views/` (LEF, Liberty, netlists and scan chain list, SPEF, SDC, pin table, spare map, reports), then those of the block's change into `build/BLOCK/clip_flag/views/` (`build/solent_sic_fast/clip_hold/views/` for the faster grade), each held to the base's |

The sign-off needs the installed sign-off command `signoff` (`signoff help`). A configuration is signed off only when it ends SIGNOFF PASS. The targets of each release and the commands that build a release from its commit are given in Solent-SIC release notes.

## Tools

The project needs the sign-off command `signoff`, OpenROAD (`openroad` and `sta`), KLayout, Python 3, Tcl and GNU make, and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). Synthesis, placement and routing, simulation and equivalence run in the installed tools named in tools/README.rst, which holds everything that names them, their versions and which tool runs each step. OpenROAD's extraction times the routed layouts of the derivative and the faster grade. Each block is one level, so flat timing needs no separate run.

## Documents

- doc/specification.rst: the design, the reference model, schedule, adaptation, memories, clocks, clock gates, resets and scan
- doc/interface.rst: ports and registers, and what happens where requests meet
- doc/floorplan.rst: outline, macros, pins, power grid, spare cells and the metal-only changes of every level
- doc/grade.rst: the long-life grade set-up and how it only tightens the kit
- doc/integration.rst: what the chip team gets for each level, its views, port timing, clocks and power
- doc/verification.rst: bench runs, coverage, mutants and the own checks
- doc/design_review.rst: each review finding with its fix and the test or run that covers it
- doc/releases.rst: status, changes, figures and build of every release from its commit
- runs/README.rst: the table of runs and a record of each run that decided something
