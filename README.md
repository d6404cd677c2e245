# Solent-SIC

Solent-SIC is the widely-linear self-interference canceller of one antenna pair in a full-duplex small cell. It subtracts from each of two receive branches an estimate of the leakage of two transmit streams, built from a 50-tap direct and a 30-tap conjugate complex FIR per stream, whose taps adapt by sign-error, sign-data LMS with a two-sample delay. Ten multiply-accumulate lanes retire ten taps a cycle, so all 320 taps take 32 of 36 core cycles of each sample. The block is implemented flat on ASAP7 and timed on the long-life grade (SS, 0.63 V, 100 C, 5% OCV and a 4% aging derate) in three levels. The L `solent_sic` runs at 1105.92 MHz on an outline whose northeast quarter holds the transmit front end of the first SoC. The derivative `solent_sic_r` runs at the same clock on a rectangle of 168.264 by 125.82 um directly south of the transmit front end of a second SoC. The faster grade `solent_sic_fast` is the L at 1228.8 MHz, on the L's outline, pins and pin order, for the first SoC's next spin.

![Routed layout of solent_sic_fast, release 4.3 at commit 94dc88e](runs/solent_sic_fast_routed.png)

## Status

| Configuration | Release | Sign-off | Figures from | Routed DEF sha256 | GDS sha256 |
|---|---|---|---|---|---|
| `solent_sic` | 4.3 | SIGNOFF PASS | release build of 4.3, commit 94dc88e | `d5ed494f188d74cf1b4b7e07f70650aef397adbf434efe02384fc8b6ff88fbc1` | `bfdfe6af0d9710a1ed7ce9be2c2ce7a29b1cf989cdb76923c674bfc0a0660595` |
| `solent_sic_r` | 4.3 | SIGNOFF PASS | release build of 4.3, commit 94dc88e | `18e26e24611465172aa1f7f91c0473d5035e4c5ab0e596d393e8f12a77187e82` | `5f4a4dd82fb43fa0667b2ddd9c215a893ab8685e4f2c19baa750193cb1425e9c` |
| `solent_sic_clip_flag` | 4.3 | SIGNOFF OPEN on the setup goal and the frozen check's M1 item, not signed off | release build of 4.3, commit 94dc88e | `a77be4739fdebc9d0687a1c188e4730eff711885aacf98f6616268d75f5b7abc` | `63b2c7db6336e3b0bbaf8e251cb834fd708c05fc4aa7a738d5cd36fba389405d` |
| `solent_sic_r_clip_flag` | 4.3 | SIGNOFF OPEN on the setup goal and the frozen check's M1 item, not signed off | release build of 4.3, commit 94dc88e | `8bf5f89ea457dbcdf8422d87c708a19cbc9d6d91ac514b8222f3d36b9b11c79e` | `725627880d18d3cb5eebfcea872137af91b2e35791846b66be5c9f96fc515e03` |
| `solent_sic_fast` | 4.3 | SIGNOFF PASS | release build of 4.3, commit 94dc88e | `f2384d2268fe4c3961f05f1feaf96948ddd85cf9b572cc3eda2d873b1fd4fd36` | `b31f8e31a0091a645b7a85701d5ec6b19d20a847fa798f6b31ed90841e7a60e1` |
| `solent_sic_fast_clip_hold` | 4.3 | SIGNOFF OPEN on the frozen check's M1 item alone, not signed off | release build of 4.3, commit 94dc88e | `80ac527aaec3ea5baf64bc2b9ce3f2e630d53cf2732b33e2d1bb74bac1faed5d` | `37f09c5a6e58cb1c36bc4534b7149eba89ef90730dfff3461b5bb113c7a354b7` |

The release build of release 4.3 ran in a fresh clone with an empty build folder at commit 94dc88e: every layout through GDS, the whole sign-off of the six configurations with `--record`, and every own check of each level and change. `make signoff SIGNOFF_ARGS=--record` in a fresh clone with an empty build folder at commit fc85746 rebuilt the six configurations to the same sums and verdicts, passed every own check and left `runs/signoff.csv` unchanged (run record Release 4.3, section make signoff from an empty build folder). The commits between the two change documents, run records, pictures, CI, tools/README.rst and the Makefile's sign-off targets alone: `make signoff-block` now builds the block's synthesis, which holds the faster grade's reference netlist, and `make check-signoff-inputs` holds the sign-off targets to the files that the configurations name. Later commits change documents and run records alone. The sums of the earlier releases, each with the commands that build it from its own commit, are given in Solent-SIC release notes.

Release 4.3 closes the stream ports at a core reset: `s_axis_txref_tready`, `s_axis_rxin_tready` and `m_axis_rxout_tvalid` are low after every edge that samples `rst_n` low, so no stream word is accepted or taken after that edge (Solent-SIC interface, section Core reset). Each level keeps its routed layout of release 4.2, rebuilt to its released sums from a copy of the RTL before the fix, and the stream reset stage adds the fix to it: an AND2x2 ahead of each of the three flops, fed from the reset port through two or three buffers, with only the new cells placed and the changed nets routed again on M2 to M5 (Solent-SIC floorplan, section Stream reset mend). Setup at SS, hold, power and area stay as in release 4.2. The inputs that feed the three flops lose up to 41 ps of port slack through the new gates, and `rst_n` keeps at least +175.6 ps of its budget (Solent-SIC integration, section Port timing). The changes of releases 3.1 and 4.2 are made again on the mended layouts from patched copies that carry the fix. Every script of the earlier ECOs and changes still builds a released layout, so none has been retired.

## Targets and results

Every column comes from the release build of release 4.3 at commit 94dc88e: the whole sign-off of each level (sign-off), its own checks in the same build (own check), and the port paths that `make liberty` times on the routed layout under the sign-off constraints (port paths). A figure from another build names it.

| Target | Limit | `solent_sic` | `solent_sic_r` | `solent_sic_fast` | Source |
|---|---|---|---|---|---|
| Core clock setup at SS, OCV and aging | 904.224 ps (1105.92 MHz), on the faster grade 813.802 ps (1228.8 MHz), slack at least 0 | +21.3 ps (TT +237.2, FF +309.1) | +21.4 ps (TT +246.5, FF +317.7) | +8.09 ps (TT +165.5, FF +245.2) | sign-off slack |
| Hold at SS and FF, fresh, both modes | slack at least 0 | +24.4 ps at SS, +8.7 ps at FF | +23.8 ps at SS, +8.7 ps at FF | +20.3 ps at SS, +8.9 ps at FF | sign-off slack |
| Register clock setup | 1808.448 ps, on the faster grade 1627.604 ps, slack at least 0 | +221.6 ps | +256.3 ps | +182.9 ps | sign-off timing, `make worst-paths` |
| Scan shift at 100 MHz | 10 ns | setup +5,285 ps, hold +8.7 ps | setup +5,296 ps, hold +8.7 ps | setup +5,255 ps, hold +8.9 ps | sign-off slack, mode shift |
| Scan chains | full scan, at most 300 flops a chain | 31 chains, 149 to 273 flops, every flop shifted | 31 chains, 149 to 272 flops, every flop shifted | 31 chains over 8,313 flops, 151 to 273, every flop shifted | own checks, scan shift and floorplan |
| Grade set-up | uncertainty 3% of the period for setup (27.1 ps, 24.4 ps on the faster grade) and 8 ps for hold, 4% late aging derate, 80 ps data and 50 ps clock transition | as set, in both modes | as set, in both modes | as set, in both modes | own check, grade |
| Trunk length on M6 and M7 | at least 90% | 98.8% | 98.8% | 99.0% | own check, clock trunk |
| Transmit reference port budget | 35% of the period | setup +255.9 ps (in) and +320.1 ps (out) at SS, hold +15.4 ps at FF | setup +261.3 ps (in) and +285.0 ps (out) at SS, hold +11.3 ps at FF | setup +205.1 ps (in) and +237.7 ps (out) at SS, hold +14.9 ps at FF | port paths |
| Receive ports budget | 40% | setup +99.3 ps (in) and +299.4 ps (out) at SS, hold +10.6 ps at FF | setup +111.9 ps (in) and +261.6 ps (out) at SS, hold +15.4 ps at FF | setup +36.7 ps (`s_axis_rxin_tvalid`), +18.9 ps (`m_axis_rxout_tready`) and +236.3 ps (out) at SS, hold +22.3 ps at FF | port paths |
| Register port budget | 55% of its own period | setup +466.7 ps (in) and +513.4 ps (out) at SS, hold +9.4 ps at FF | setup +491.7 ps (in) and +547.3 ps (out) at SS, hold +9.2 ps at FF | setup +365.7 ps (in) and +435.3 ps (out) at SS, hold +9.7 ps at FF | port paths |
| SLVT share | at most 35% of instances | 5.7% of instances, 3.5% of placed cells | 6.5% of instances, 3.6% of placed cells | 8.1% of instances, 4.2% of placed cells | own check, Vt mix |
| Outline and die area | an L of at most 28,350 um2, the derivative a rectangle of 168.264 by 125.82 um and at most 21,172 um2 | 168.264 by 168.48 um, notch 84.132 by 84.24 um, 28,349 um2 | 168.264 by 125.82 um, 21,171 um2 | the L's, 28,349 um2 | floorplan check, sign-off goals |
| Starting utilization | 52% (the rectangle within 0.5 points) | 51.9% | 51.9% | the L's floorplan, check passed | floorplan check |
| Edges and pins | transmit reference on the notch (on the rectangle its north edge), receive west, register port south, every port at its written place | as written, in the written pin order, 371 of 371 | as written, in the written pin order, 371 of 371 | the L's, 371 of 371, abstract equal to the L's | floorplan check, own check pin assignment, views |
| Layers | signals M1 to M7, power M8 and M9 | no net above M7 | no net above M7 | passed | sign-off routing, floorplan check |
| Static IR drop per rail | 2% | 1.48% worst rail | 1.36% worst rail | 1.04% worst rail | sign-off ir |
| Adaptation delay | exactly two samples | bit-exact against the reference model | the same RTL and bench | bit-exact on the low-power RTL | bench, every run |
| Latency | at most 11 cycles from a branch's last tap read, 50 and 45 cycles from an accepted input word | 9 and 8, 50 and 45 | 9 and 8, 50 and 45 | 50 and 45 | bench and own check, latency |
| Sustained rate | at most 36 cycles per sample | 36 | 36 | 36 | bench, run workload |
| Port skew at the port registers | 5% of the period | 17.4 ps on `clk` | 17.3 ps on `clk` | 18.0 ps against 40.7 ps | sign-off clocks |
| Cells and macros | about 50,000 cells (6 to 10 lanes), 22 macros (2 + 2 x 10) | 41,233 synthesized from the RTL at 10 lanes, 41,179 in the layout's netlist and 6 added by the stream reset stage, 58,268 placed, 22 macros | the same netlists, 56,059 placed, 22 macros | 41,588 synthesized, 42,011 in the layout's netlist and 5 added, 58,166 placed, 22 macros | sign-off size, placement and macros |
| Data transition | 80 ps | 76.5 ps worst at SS | 77.0 ps worst at SS | 75.0 ps worst at SS | sign-off electrical |
| Clock transition | 50 ps at every pin of both trees | 45.1 ps at SS, 35.5 at TT, 31.5 at FF | 46.1 ps at SS, 36.6 at TT, 33.3 at FF | 45.1 ps at SS, 35.2 at TT, 31.0 at FF | own check, clock slew |
| Spare cells | two modules on each lane's gate within 21.6 um of its logic, one within 8 um of the register port's flops | 2 or 3 a lane, 52 modules | 2 to 4 a lane, the register port module 4.5 um from its farthest address flop, 50 modules | 51 modules, 8 of them on always-enabled gate copies | place stage, floorplan check |
| Global route overflow | none before detailed routing | 3 gcell edges one track over on M6 along a clock trunk, resolved by detailed routing | 1 gcell edge one track over on M6 beside a clock trunk, resolved by detailed routing (missed, tb/pending) | none | route stage log |
| Stream reset stage | only new cells placed, ports, tree, pins and outline held | 6 cells, 10 nets routed again | 6 cells, 10 nets | 5 cells, 9 nets | sign-off frozen and goals |
| Core reset at the stream ports | readies and `m_axis_rxout_tvalid` low after every edge that samples `rst_n` low | passed in every bench run | the same RTL and bench | passed on the patched RTL | bench, every run |
| `rst_n` port budget | 40% | setup +220.1 ps at SS, hold +23.2 ps at FF | setup +208.9 ps, hold +20.8 ps | setup +175.6 ps, hold +28.5 ps | port paths |
| DRC and LVS | no error class beyond a stock block's | pass | pass | pass | sign-off drc, lvs |
| Setup at SS and hold at FF, release goals | setup at least +21.2 ps and hold +8.3 ps, on the faster grade setup +8 ps (ECO margin) | met, setup by 0.15 ps | met | met, by 0.09 ps | sign-off goals |
| Power at TT, workload run | at most 195.1 mW, on the faster grade 155.0 mW at 1228.8 MHz | 194.95 mW | 194.30 mW | 137.32 mW | sign-off power and goals |
| Sequential power | at most 16.04 mW on the faster grade, 90% of release 4.0's 17.83 mW | | | 14.18 mW | sign-off power and goals |
| Macro clock pins, from the kit memories' Liberty | reported | | | 67.32 mW on release 4.1's layout | `make power-groups`, release build of 4.1 |
| Cell area, spares and gates included | at most 8,650 um2, on the faster grade 9,480 um2 | 8,616.3 um2 | 8,422.6 um2 | 8,337.9 um2 | sign-off goals |
| Standard-cell leakage at TT | at most 62.68 uW, on the faster grade reported beside release 4.0's | 58.3 uW (469.1 uW at SS) | 58.0 uW (459.6 uW at SS) | 65.2 uW (508.0 uW at SS) | own check, leakage |
| Idle after a core reset | no edge at any macro clock pin while the block waits for input | | | none at the 42 pins in 500 cycles | own check, idle clocks |
| Spare flop arrival | within 10 ps of the median of the flops within 10 um, at SS and FF | | | -9.2 ps at SS, +8.7 ps at FF | clock stage, own check |

The IR and power figures use the macro power that the specification assumes and the macros' typical-only Liberty, so they are estimates, as is every timing figure through a macro. The fake macros have no layout, so DRC and LVS take them as their LEF pins.

## What is closed and what is open

`solent_sic`, `solent_sic_r` and `solent_sic_fast` are signed off in release 4.3: every check of the sign-off command, every goal and planted fault, the frozen table against the layout before the stream reset stage, and every own check with its failing case pass on the layouts above. The stream handshake fix is closed on every level and in both kinds of change: the bench checks the three outputs low after every edge that samples `rst_n` low in all twelve runs, and its stream cases fail on the RTL before the fix (run record Release 4.3). The change of release 4.2 passes every other check, goal and planted fault on the mended faster grade and is open on the frozen check's M1 item alone. The two changes of release 3.1 pass every other check on the mended L and derivative, and their open items stand in tb/pending with their figures:

- Both changes of release 3.1 miss the setup goal of their base, +19.5 ps on both against +21.2 ps, because the gate that qualifies the clip loads the detect nets on the residual stage's worst paths. Three mappings were tried.
- Tool rows: the sign-off's frozen check counts every V1 cut that a change adds on a cell pin as an M1 change (51 nets on the L, 55 on the derivative, 64 on the faster grade's change of release 4.2). These rows were tried again in the release build of 4.3 and still fail. The own mask comparison, `make check-masks`, stands in for the three rows and finds M2, M3, M4, V1, V2 and V3 alone cut again, with M1 unchanged in the GDS.
- The derivative's global route overflow stands under a key of the project's own. Detailed routing ends with no violation.

`make signoff` builds and signs off the six configurations from an empty build folder, which its run at commit fc85746 showed. CI proves the placed netlist of each level equal to the copy of the RTL before the fix that the layouts are built from. The mended layouts are compared with the RTL as it stands only by the sign-off's equivalence and RTL checks. `make views` rebuilt the hand-off views of every level and change on the release build, each change's held to its base's (run record Release 4.3).

In every release the DRC deck runs on a share of the windows, LVS traces metal and vias without device extraction, antenna rules are not checked because the kit has none, and about 1,170 compare points of the RTL check rest on random cycles (run record Final whole sign-off). What each release noticed and left stands in Solent-SIC release notes.

## Building

`BLOCK=solent_sic` (the default), `BLOCK=solent_sic_r` or `BLOCK=solent_sic_fast` chooses the level for every synthesis, layout, check and view target, and each builds in `build/BLOCK/`. `build/` may be a link to a folder elsewhere, and make creates it when it is missing. CI runs `.ci/run`.

| Command | What it does |
|---|---|
| `make bench` | Runs every bench run in the simulator, four-state |
| `make synth` | Grade set-up and synthesis |
| `make place` | Floorplan, power grid, scan, spares, placement |
| `make layout` | Clock tree, routing, ECO, threshold and stream reset stages, GDS (`build/BLOCK/gds/solent_sic.gds`) |
| `make ci` | What CI runs for a block after the bench: placement, equivalence, early sign-off, floorplan check |
| `make signoff` | Rebuilds every level and its metal-only changes to GDS, signs each off and runs every own check on each layout; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make signoff-block`, `make signoff-changes` | The same for the block that `BLOCK` names (its synthesis, layout, sign-off and own checks), and for its metal-only changes |
| `make check-signoff-inputs` | Holds `signoff-block` and `signoff-changes` of every level to the built files that their sign-off configurations name, read from make's database with no build; `check-signoff-inputs-bad` sees it fail on a copy of the Makefile whose `signoff-block` leaves out synthesis |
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
