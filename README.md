# Solent-SIC

Solent-SIC is the widely-linear self-interference canceller of one antenna pair in a full-duplex small cell. It subtracts from each of two receive branches an estimate of the leakage of two transmit streams, built from a 50-tap direct and a 30-tap conjugate complex FIR per stream, whose taps adapt by sign-error, sign-data LMS with a two-sample delay. Ten multiply-accumulate lanes retire ten taps a cycle, so all 320 taps take 32 of 36 core cycles of each sample. The block is implemented flat on ASAP7 and timed on the long-life grade (SS, 0.63 V, 100 C, 5% OCV and a 4% aging derate), in three levels:

- `solent_sic`, at 1105.92 MHz on an L-shaped outline whose northeast quarter holds the transmit front end of the first SoC, as released in 2.0;
- `solent_sic_r`, the derivative at 1105.92 MHz on a rectangle of 168.264 by 125.82 um that sits directly south of the transmit front end of a second SoC, new in release 3.0;
- `solent_sic_fast`, the L at 1228.8 MHz with the function of release 3.1, on the L's outline, pins and pin order, for the first SoC's next spin, new in release 4.0, with its power cut to 137.32 mW in release 4.1.

![Routed layout of solent_sic_fast](runs/solent_sic_fast_routed.png)

Status of release 4.1: `solent_sic_fast` is **signed off** with its power cut from 215.98 mW to 137.32 mW at TT on the workload (budget 155.0 mW), its sequential power to 14.18 mW (goal 16.04 mW, 90% of release 4.0's) and an ECO margin of +8.09 ps of setup at SS (goal +8 ps). `make signoff SIGNOFF_ARGS=--record`, run in a fresh clone with an empty build folder at commit 722474e (runs/release_4_1.rst), ended SIGNOFF PASS for `signoff/solent_sic_fast.toml` with every goal met and every own check passing on its layout, and gave the released verdicts and sums for the other four configurations: SIGNOFF PASS for `solent_sic` and `solent_sic_r`, SIGNOFF OPEN for both changes of release 3.1 on their two listed items. A second fresh clone at the same commit, `make signoff-block BLOCK=solent_sic_fast SIGNOFF_ARGS=--record`, gave the same netlist, DEF and GDS for the faster grade, and on that build `signoff run signoff/solent_sic_fast.toml --release` ended SIGNOFF PASS with nothing open and `make views BLOCK=solent_sic_fast` built and read back every view; the comparison of its abstract with the L's, which needs the L's layout in the same build, passed in the release build (`make abstract-against-l BLOCK=solent_sic_fast`). Each macro port has a clock gate of its own, the tree loads only when its sum is used, and synthesis gates the registers that hold on most cycles, every change from the baseline report of release 4.0 (runs/power_baseline_4_0.rst) and behind the define `SIC_LOW_POWER`, which only the level's design JSON names. The macro figures rest on the kit memories' Liberty, which puts a macro's internal energy on its clock pins, so the chip team re-estimates them with its own memories' views (doc/integration.rst, section Power of the faster grade).

| Level | Routed DEF sha256 | GDS sha256 |
|---|---|---|
| `solent_sic_fast` (release 4.1) | `9aa64938f1e64e68f54a9c2d436c461570694bffe5b2bad11c654cc42f059c62` | `ebcea739032d0bf6fbe36049be27baa7b8bc42eb2fa8fd487dc2614bbc9b0041` |
| `solent_sic` (release 2.0) | `22c9e58b6034d7d7b25393a745fffa6f8a655a7308d2946c83df8cc8e29e5112` | `eafd9651dec8e592f71879cc6c345b36f6793a661e325f44f6a079b15159ca24` |
| `solent_sic_r` (release 3.0) | `bb68805d5bcccce7c333d9fba679dcc1a6ff31d54d26679b4fc48a0481fbb42b` | `59867a252f376b39bf038078afcae744229a354befecd3be0f74c7e63c5de896` |
| `solent_sic` with the clip flag (3.1) | `8832ba9075df4aa9bf61ca82ddefb8e14f4e4b004658dec2bdcd400a508dd4be` | `014d9f3fd8b8f2b9fed5bec9b490f137e605d56109e49dde081c748d9f864625` |
| `solent_sic_r` with the clip flag (3.1) | `c4ac30a18331ae25f2391b1a796dccfcd8b4aa5db168dfaa84eb17c6b74f2d6d` | `4a3b14f9700ad6d3aac0f03427ee2eecc72080beec510e65cb90d6ff04bcae01` |
| `solent_sic_fast` (release 4.0, from commit 6090f8f) | `aac2e159589d6218568c6132d0f627c1765f80c4bb32fb26a5b646eea14dfd41` | `e7a84b7d96dada2c9b509d9773b4faa78958112d2a73960ea3354bf5ec07eba5` |

The faster grade's synthesized netlist of release 4.1 has sha256 `e076eb90…cdf2c105`. The L's (`653bb013…b7bc743d9`), DEF and GDS are those of release 2.0. Release 4.0 of the faster grade is built from its own commit: `git checkout 6090f8f`, then `make signoff-block BLOCK=solent_sic_fast` in a clone with an empty build folder rebuilds it to the sums above and signs it off (runs/release_4_0.rst). No locked file has changed since, so its lock check passes there.

### Targets of release 4.1

Figures of `solent_sic_fast` come from its whole sign-off in the release build of commit 722474e, from its own checks in the same `make signoff` (own check), and from `make views BLOCK=solent_sic_fast` on the same layout (views). Release 4.0's are those of its release build (runs/release_4_0.rst).

| Target | Limit | Release 4.1 | Release 4.0 | Source |
|---|---|---|---|---|
| Power at TT, workload run at 1228.8 MHz | at most 155.0 mW | 137.32 mW | 215.98 mW | sign-off power and goals |
| Sequential power | at most 16.04 mW, 90% of release 4.0's 17.83 mW | 14.18 mW | 17.83 mW | sign-off power and goals |
| Macro clock pins, from the kit memories' Liberty | reported | 67.32 mW | 138.66 mW | `make power-groups` on the sign-off's power by instance |
| Core clock setup at SS, OCV and aging | 813.802 ps, uncertainty 24.4 ps, slack at least +8 ps (locked limit 0) | +8.09 ps (TT +165.5, FF +245.1) | +0.09 ps | sign-off slack and goals |
| Hold at SS and FF, fresh, both modes | slack at least 0 | +20.4 ps at SS, +8.9 ps at FF | +20.8 and +8.5 ps | sign-off slack |
| Cell area, spares and gates included | at most 9,480 um2 | 8,337.2 um2 | 8,505.9 um2 | sign-off goals |
| Idle after a core reset | no edge at any macro clock pin while the block waits for input | none at the 42 pins in 500 cycles; all 20 write ports run with the lane term left out | both alignment memory pins run | own check, idle clocks |
| Spare flop arrival | within 10 ps of the median of the flops within 10 um, SS and FF | -9.4 ps at SS, +7.6 ps at FF; -14.7 ps with the spares left on their placed clocks | | clock stage, own check |
| Port budgets | 35%, 40% and 55% of the periods | setup +19.1 ps worst (`m_axis_rxout_tready`), hold +9.7 ps worst at FF | +52.8 ps and +10.0 ps | views, timing report |
| Port skew at the port registers | 40.7 ps | 18.1 ps | 16.9 ps | sign-off clocks |
| Clock transition | 50 ps at every pin, gates and macro pins included | 45.1 ps at SS, 35.2 at TT, 31.0 at FF | 46.4, 36.4 and 33.7 ps | own check, clock slew |
| Trunk length on M6 and M7 | at least 90% | 99.0% | 98.8% | own check, clock trunk |
| Standard-cell leakage at TT and SS | reported beside release 4.0's | 65.2 and 508.0 uW | 59.9 and 477.4 uW | own check, leakage |
| SLVT share | at most 35% of instances | 8.1% of instances, 4.2% of placed cells | 6.6% and 3.5% | own check, Vt mix |
| Function | the locked bench unchanged: bit-exact, 36 cycles a sample, latencies 45 and 50 | as required | as required | sign-off bench, own check latency |
| Scan | chains of at most 300 flops, every flop shifted | 31 chains, 151 to 273 flops | 31 chains, 151 to 272 | own checks, scan shift and floorplan |
| Static IR drop per rail | 2% | 0.99% VDD, 1.04% VSS | 1.55% and 1.64% | sign-off ir |
| Global route overflow | none | none | none | route stage log |
| Outline, pins, pin order, abstract | release 4.0's, the L's | the same; abstract equal to the L's | | floorplan check, pin assignment, views |
| DRC and LVS | no error class beyond a stock block's | pass | pass | sign-off drc, lvs |

### What changed from release 4.0

- RTL behind `SIC_LOW_POWER` (doc/specification.rst, section Clock gates): a clock gate for each register file port, enabled by its registered enable and the lane gate's enable, and for each alignment memory, enabled by its registered chip enable; the tree's two stages load on `tree_load` from the result stages; the banks' write registers load from the lane's free clock. The released RTL elaborates as before without the define, and the clip flag patch applies with no fuzz.
- Synthesis of the faster grade infers clock gates on register enables of 8 bits or more (259 gates over 2,045 bits), leaves the residual, the result stage and the registers that load on every idle cycle ungated, and writes hints that equivalence takes; the scan swap puts every gate's test enable on `scan_en`.
- The clock stage keeps a port gate beside its macro pin on the macro's branch, and on the faster grade moves each spare module to the leaf among those of the flops around it that measures nearest their median clock, through an always-enabled gate copy on a gated leaf, failing past 10 ps. The threshold floor is +8.1 ps.
- `signoff/solent_sic_fast.toml`: goals of power (155.0 mW), sequential power (16.04 mW), setup (+8 ps) and cell area (9,480 um2), and two more planted faults: the tap bank's write gate enabled one cycle late, and the alignment memories' gate enabled on writes alone.
- Own checks of the level: the idle clock count (`make check-idle-clocks`), the spare clock report of the clock stage (`make check-spare-clocks`), each with its failing case, and the power report (`make power-duty power-groups`). The leakage check reports this level's figure beside release 4.0's, without the L's limit.

### Release 4.0

Release 4.0 added the faster grade `solent_sic_fast`, signed off at the time. `make signoff SIGNOFF_ARGS=--record`, run in a fresh clone with an empty build folder at commit 6090f8f (runs/release_4_0.rst), ended SIGNOFF PASS for `signoff/solent_sic_fast.toml` with every goal met and every own check passing on its layout, and gave the released verdicts and sums for the other four configurations: SIGNOFF PASS for `solent_sic` and `solent_sic_r`, SIGNOFF OPEN for both changes of release 3.1 on their two listed items. A second fresh clone at the same commit gave the same netlist, DEF and GDS for the faster grade, and `signoff run signoff/solent_sic_fast.toml --release` on the release build (at commit 82ff5cf, which changes no layout input) ended SIGNOFF PASS with nothing open. The faster grade's function is that of release 3.1, from the released RTL, model and testbench with `eco/clip_flag/clip_flag.patch` applied to a copy with no fuzz. No RTL stage was restructured, since every stage of the trial met the new clock.

Its synthesized netlist had sha256 `284e6a4a…f1334d64`.

#### Targets of release 4.0

Figures of `solent_sic_fast` come from its whole sign-off in the release build of commit 6090f8f, from its own checks in the same `make signoff` (own check), and from `make views BLOCK=solent_sic_fast` on the same layout (views). The L's are those of release 2.0, from the table further down.

| Target | Limit of `solent_sic_fast` | `solent_sic_fast` | `solent_sic` | Source |
|---|---|---|---|---|
| Core clock setup at SS, OCV and aging | 813.802 ps, uncertainty 24.4 ps, slack at least 0 | +0.09 ps (TT +189.1, FF +261.8) | +21.3 ps at 904.224 ps | sign-off slack |
| Register clock setup | 1627.604 ps, slack at least 0 | +192.3 ps | +221.6 ps at 1808.448 ps | sign-off timing, `make worst-paths` |
| Hold at SS and FF, fresh, both modes | slack at least 0 | +20.8 ps at SS, +8.5 ps at FF | +24.4 and +8.7 ps | sign-off slack |
| Port budgets | 35%, 40% and 55% of the new periods | setup +52.8 ps worst (`s_axis_rxin_tvalid`), hold +10.0 ps worst at FF | +130.7 ps and +10.4 ps | views, timing report |
| Port skew at the port registers | 5% of the period (40.7 ps) | 16.9 ps | 17.4 ps | sign-off clocks |
| Sustained rate | at most 36 cycles per sample | 36 | 36 | bench, run workload |
| Latency from an accepted input word | 50 and 45 cycles exactly | 50 and 45 | 50 and 45 | bench and own check, latency |
| Die area and outline | the L's, at most 28,350 um2 | 28,349 um2, 168.264 by 168.48 um, notch 84.132 by 84.24 um | the same | sign-off goals, floorplan check |
| Abstract and pins | the L's LEF outline and pins, the L's pin assignment and notch pin order | abstract equal to the L's; 371 of 371 ports at their places, on their tracks | | views, own check, pin assignment |
| Cell area, spares included | at most 9,480 um2 | 8,505.9 um2 | 8,615.7 um2 | sign-off goals |
| Power at TT, workload run at 1228.8 MHz | at most 223.0 mW | 215.98 mW | 194.95 mW at 1105.92 MHz | sign-off power and goals |
| Standard-cell leakage at TT and SS | reported beside the L's | 59.9 and 477.4 uW | 58.3 and 469.1 uW | own check, leakage |
| SLVT share | at most 35% of instances | 6.6% of instances, 3.5% of placed cells | 5.7% and 3.5% | own check, Vt mix |
| Data transition | 80 ps | 79.2 ps worst at SS | 76.5 ps worst at SS | sign-off electrical |
| Clock transition | 50 ps at every pin of both trees | 46.4 ps at SS, 36.4 at TT, 33.7 at FF | 45.1, 35.5 and 31.5 ps | own check, clock slew |
| Trunk length on M6 and M7 | at least 90% | 98.8% | 98.8% | own check, clock trunk |
| Scan | chains of at most 300 flops, every flop shifted | 31 chains, 151 to 272 flops | 31 chains, 149 to 273 | own checks, scan shift and floorplan |
| Static IR drop per rail | 2% | 1.55% VDD, 1.64% VSS | 1.40% and 1.48% | sign-off ir, views IR report |
| Global route overflow | none before detailed routing | none | 3 gcell edges on M6 | route stage log |
| DRC and LVS | no error class beyond a stock block's | pass | pass | sign-off drc, lvs |

#### What changed in release 4.0 from release 3.1

- The level `solent_sic_fast` (doc/floorplan.rst, section Faster grade; doc/integration.rst, section Faster grade solent_sic_fast): its own design JSON (`flow/solent_sic_fast/design.json`) naming the patched copy that `make fast-source` builds with `patch --fuzz=0`, constraints at 813.802 and 1627.604 ps (`constraints/solent_sic_fast/`), synthesis for delay into `build/solent_sic_fast/synth/`, and block files in `flow/solent_sic_fast/` that keep the L's floorplan, pins, power grid, spares and tree, time the routed layout on the hand-off extraction and repair after routing as the derivative does.
- Its sign-off configuration `signoff/solent_sic_fast.toml` with the locked limits, the goals of cell area (9,480 um2) and power (223.0 mW), and the L's planted faults on the patched copy: a grade set-up without aging, a tap write-back one cycle late, a status clear that ignores the write data, and a clip that ignores the result valid.
- `make views BLOCK=solent_sic_fast` holds the level's abstract equal to the L's. `make signoff` builds and signs off all five configurations, and CI also runs the level's lock, design and bench, its placement, equivalence, early sign-off and floorplan check.
- The L, the derivative and both changes keep every file of their layouts and rebuild to their sums. The shared make files and view scripts now read a level's constraints folder, which for the two released levels is `constraints/`.

### Release 3.1

Release 3.1 adds STATUS bit 1, RXOUT_CLIP, a sticky flag of a clipped output sample, to both released layouts as a change in M2, M3, M4 and the cuts V1 to V3 alone, built from their spare cells (doc/floorplan.rst, section Output clip flag; runs/release_3_1.rst). The change is a patch in `eco/clip_flag/` applied to a copy of the sources, and a script on each routed release database; the bases rebuild to the sums of releases 2.0 and 3.0.

Status of release 3.1: the two bases, `solent_sic` and `solent_sic_r`, are **signed off** as released in 2.0 and 3.0. The two changes, `solent_sic_clip_flag` and `solent_sic_r_clip_flag`, are **not signed off**: each misses the setup goal of its base, +19.5 ps on both against +21.2 ps, because the one gate that qualifies the clip loads the detect nets on the residual stage's worst paths (tried three ways, tb/pending), and each fails the sign-off's frozen check on M1, which counts every new V1 cut on a cell pin as an M1 change while the GDS keeps M1 unchanged (a fault of the command, tb/pending; `make check-masks` stands in and finds six masks cut again: M2, M3, M4, V1, V2, V3). Every other check of the sign-off command passes on both changes, equivalence of each changed layout with the patched RTL and both planted faults included. `make signoff SIGNOFF_ARGS=--record`, run in a fresh clone with an empty build folder (the build of commit 704d296, runs/release_3_1.rst), rebuilt both bases to their released sums and ended SIGNOFF PASS for `signoff/solent_sic.toml` and `signoff/solent_sic_r.toml`, SIGNOFF OPEN for both changes with the two open items above, and every own check passing on all four layouts. `make views` and `make views BLOCK=solent_sic_r` at commit 18a4223 built the views of both bases and both changes, read each back and held each change's views to its base's: the abstract, pin table and scan chain list are the base's, the timing views lie within the limits of the base's with every moved arc listed, and the spare maps show the cells of the mapping taken. Each change is handed the base's constraints, whose reference registers stand on the changed layout within 0.5 ps of the distance of the layout's own choice from its mean arrival (runs/release_3_1.rst). The same views of both bases and both changes were built, read back and compared again without error in the release build of release 4.0, a fresh clone with an empty build folder, at commit 82ff5cf.

The sums of all five layouts stand in the table above.

#### What changed in release 3.1 from release 3.0

- STATUS bit 1, RXOUT_CLIP (doc/interface.rst, section Output clip flag; doc/specification.rst, section Output clip flag), in a patch of the RTL, reference model and testbench (`eco/clip_flag/clip_flag.patch`), with new cases in the twelve bench runs.
- `make clip-flag` builds each block's change in `build/BLOCK/clip_flag/`: the patched copy and its synthesis, the change's stage (`flow/clip_flag.tcl` with the block's mapping in `flow/BLOCK/clip_flag.tcl`, `flow/route_held.tcl`, `flow/splice_routes.py`, `flow/clip_flag_timing.tcl`), GDS, bench and picture. The changed nets are routed on M2 to M4 with every other wire held, and a tapped net keeps its old wires.
- Each change has its own sign-off configuration (`signoff/BLOCK_clip_flag.toml`) with the base's goals, a frozen table from the release layout and two planted faults, and `make signoff` builds and signs off both bases and both changes, with every own check on all four layouts.
- Two own checks: the pin assignment check holds every port on its layer's track grid (both released layouts pass it), and `make check-masks` counts the masks that a change cuts again against the released GDS.

### Release 3.0

Release 3.0 added the derivative `solent_sic_r`, with its own floorplan, pin assignment, written transmit pin order, spare grid and sign-off configuration (doc/floorplan.rst, section Derivative on a rectangle; doc/integration.rst, section Derivative solent_sic_r). The flow became a library, with shared stage scripts in `flow/` and setup, floorplan, clock, ECO and threshold files for each block in `flow/solent_sic/` and `flow/solent_sic_r/`; the make variable `BLOCK` chooses the block, which builds in `build/BLOCK/`. One Liberty list for each corner (`flow/liberty/`) names every file by version (`make check-liberty`). The cause of the L's flow-to-sign-off gap was found in extraction, and the derivative times its routed layout on the extraction of the hand-off SPEF (runs/release_3_0.rst). Its release build, `make signoff SIGNOFF_ARGS=--record` in a fresh clone at commit ea6543d, ended SIGNOFF PASS for both levels with every own check passing, and `signoff run ... --release` passed for both at commit b07a881, with the views of both blocks built and read back.

### Earlier releases

Release 2.0 is the L of this release, and its own commit, 0f49541, still builds it, but its lock check fails there, since the locked files now include the derivative's limits. Releases 1.2 and 1.1 are built from commit 23800db: `git checkout 23800db`, then `make gds stall-flag` builds both layouts to their recorded sums, `make signoff` runs both sign-offs, and `make views` and `make views VIEWS_RELEASE=1.1` build their views (runs/release_1_2.rst, runs/release_1_1.rst). The locked files hold the testbench of release 1.2, so at commit 23800db the lock check reads the unpatched testbench as changed and fails, while every other check passes as recorded (baseline of runs/release_2_0.rst). Release 1.0 is built from its own commit: `git checkout 0037861 && make signoff SIGNOFF_ARGS=--record` in a clone with an empty build folder, then `make views` (runs/signoff_final.rst).

## Targets and results

Figures of the two bases come from the whole sign-off of each level in the release build of release 3.0 at commit ea6543d (runs/release_3_0.rst), and the release build of release 3.1 rebuilt both layouts to the same sums; the figures of the changes follow the table. Rows marked own check come from the own checks inside the same `make signoff`, and rows marked views from `make views` on the same layouts. The L's figures are those of release 2.0, whose layout it is.

| Target | Limit | `solent_sic` | `solent_sic_r` | Source |
|---|---|---|---|---|
| Cell area, spares included | at most 8,650 um2 | 8,615.7 um2 | 8,422.0 um2 | sign-off goals |
| Core clock setup at SS, OCV and aging | 904.224 ps, slack at least +21.2 ps | +21.3 ps (TT +257.2, FF +323.9) | +21.4 ps (TT +258.1, FF +332.3) | sign-off slack and goals |
| Register clock setup | 1808.448 ps, slack >= 0 | +221.6 ps | +256.3 ps | sign-off timing, `make worst-paths` |
| Hold at SS and FF, fresh | slack >= 0, at least +8.3 ps at FF | +24.4 ps at SS, +8.7 ps at FF | +23.8 ps at SS, +8.7 ps at FF | sign-off slack and goals |
| Power at TT, workload run | at most 195.1 mW | 194.95 mW | 194.30 mW | sign-off power and goals |
| Standard-cell leakage at TT | at most 62.68 uW | 58.3 uW (469.1 uW at SS) | 58.0 uW (459.6 uW at SS) | own check, leakage |
| Scan shift | 10 ns | setup +5,315 ps, hold +8.7 ps | setup +5,325 ps, hold +8.7 ps | sign-off slack, mode shift |
| Uncertainty | setup 3% of period (27.1 ps), hold 8 ps | as set, in both modes | as set, in both modes | own check, grade |
| Aging derate and transition limits | 4% late on every cell; 80 ps data, 50 ps clock | as set, in both modes | as set, in both modes | own check, grade |
| Transmit reference port budget | 35% of the period outside the block | setup +286.3 ps at SS, hold +15.1 ps at FF (inputs) | setup +278.2 ps at SS, hold +11.1 ps at FF (inputs) | views, timing report |
| Receive ports budget | 40% | setup +130.7 ps (in) and +302.8 ps (out) at SS, hold +11.0 ps at FF | setup +140.5 ps (in) and +261.8 ps (out) at SS, hold +15.2 ps at FF | views, timing report |
| Register port budget | 55% of its own period | setup +468.7 ps (in) and +516.3 ps (out) at SS, hold +10.4 ps at FF | setup +491.7 ps (in) and +547.3 ps (out) at SS, hold +9.3 ps at FF | views, timing report |
| Port skew at the port registers | 5% of the period | 17.4 ps on `clk` over 263 port registers, 2.2 ps on `s_axil_aclk` over 81 | 17.3 ps on `clk` over 261, 3.8 ps on `s_axil_aclk` over 81 | sign-off clocks |
| Sustained rate | 36 cycles per sample at most | 36 | 36 | bench, run workload |
| Adaptation delay | exactly two samples | bit-exact against the reference model | the same RTL and bench | bench, every run |
| Latency from a branch's last tap read | 11 cycles at most | 9 and 8 | 9 and 8 | bench and own check, latency |
| Cells | about 50,000 (6 to 10 lanes) | 41,179 synthesized at 10 lanes, 58,262 placed | the same netlist, 56,053 placed | sign-off size and placement |
| Macros | 22 (2 + 2 x 10) | 22 | 22 | sign-off macros |
| Data transition | 80 ps | 76.5 ps worst at SS | 77.0 ps worst at SS | sign-off electrical |
| Clock transition | 50 ps at every pin of both trees | 45.1 ps at SS, 35.5 at TT, 31.5 at FF | 46.1 ps at SS, 36.6 at TT, 33.3 at FF | own check, clock slew |
| Trunk length on M6 and M7 | at least 90% | 98.8% | 98.8% | own check, clock trunk |
| SLVT share | at most 35% of instances | 5.7% of instances, 3.5% of placed cells | 6.5% of instances, 3.6% of placed cells | own check, Vt mix |
| Scan | full scan, chains of at most 300 flops | 31 chains, 149 to 273 flops, every flop shifted | 31 chains, 149 to 272 flops, every flop shifted | own checks, scan shift and floorplan |
| Outline | an L (solent_sic), a rectangle of 168.264 by 125.82 um (solent_sic_r) | 168.264 by 168.48 um, notch 84.132 by 84.24 um | 168.264 by 125.82 um | floorplan check |
| Die area | at most 28,350 um2 and 21,172 um2 | 28,349 um2 | 21,171 um2 | sign-off goals |
| Starting utilization | 52% (the rectangle within 0.5 points) | 51.9% | 51.9% | floorplan check |
| Edges | L: transmit reference on the notch; rectangle: on the north edge alone; receive west, register port south | as written, in the written pin order | as written, in the written pin order | floorplan check, pins and pin order |
| Pin assignment | every port at its written place | 371 of 371 | 371 of 371 | own check, pin assignment |
| Spare cells | two modules on each lane's gate within 21.6 um of its logic, one within 8 um of the register port's flops | 2 or 3 a lane; 52 modules | 2 to 4 a lane, the register port module 4.5 um from its farthest address flop; 50 modules | place stage, floorplan check |
| Layers | signals M1 to M7, power M8 and M9 | no net above M7 | no net above M7 | sign-off routing, floorplan check |
| Static IR drop per rail | 2% | 1.40% VDD, 1.48% VSS | 1.25% VDD, 1.36% VSS | sign-off ir |
| Global route overflow | none before detailed routing | 3 gcell edges one track over on M6 along a clock trunk, resolved by detailed routing | 1 gcell edge one track over on M6 beside a clock trunk, with free tracks, resolved by detailed routing (missed, tb/pending) | route stage log |
| DRC and LVS | no error class beyond a stock block's | pass | pass | sign-off drc, lvs |

The changes of release 3.1 hold every figure of their bases but setup, as their sign-off gave it (runs/release_3_1.rst):

| Target | Limit | `solent_sic_clip_flag` | `solent_sic_r_clip_flag` | Source |
|---|---|---|---|---|
| Setup at SS | at least +21.2 ps | +19.5 ps (missed) | +19.5 ps (missed) | sign-off goals |
| Hold at FF | at least +8.3 ps | +8.7 ps | +8.7 ps | sign-off goals |
| Cells added, removed, moved, resized | none | none | none | sign-off frozen and goals |
| Nets rerouted | the nets whose pins change | 51 of 51 | 55 of 55 | sign-off goals, change stage |
| Masks cut again | M2, M3, M4, V1, V2, V3 at most | those six | those six | own check, masks |
| Layers M1 and V4 to M9 | unchanged | M1 counted changed by the command (tool), unchanged in the GDS | the same | sign-off frozen, own check, masks |
| Equivalence with the patched RTL | every register | 8,325 registers | 8,310 registers | sign-off equiv |
| Data transition of changed nets | 80 ps | 75.8 ps worst | 78.0 ps worst | change stage, sign-off electrical |

Utilization is the area of the standard cells (without taps, fill and decaps) and the macros over the core (20,539 um2 for the L, 20,540 um2 for the rectangle): at the first placement 51.9% on both, and at the end 61.7% on the L (61.3% without the spares) and 60.8% on the rectangle (60.4% without them). The routed wire length is 332,217 um on the L and 331,291 um on the rectangle (sign-off). The IR figures use the macro power that the specification assumes (1.2 mW per tap bank, 1.5 mW per history bank, 0.8 mW per alignment memory) and the macros' typical-only Liberty, so they are estimates, as is every timing figure through a macro. The fake macros have no layout, so DRC and LVS take them as their LEF pins.

## Layouts of the released levels

| Block | Released layout | Release 3.1, changed nets marked |
|---|---|---|
| `solent_sic` | ![Routed layout of solent_sic](runs/solent_sic_routed.png) | ![Changed nets of solent_sic_clip_flag](runs/solent_sic_clip_flag.png) |
| `solent_sic_r` | ![Routed layout of solent_sic_r](runs/solent_sic_r_routed.png) | ![Changed nets of solent_sic_r_clip_flag](runs/solent_sic_r_clip_flag.png) |

In the pictures of release 3.1 (`make clip-flag-picture`, `flow/change_picture.tcl`, at commit 9c10418) the new nets are red, the tapped nets yellow and the nets that a moved pin left cyan, most of them spare module ties, over the routed layout in grey.

## What is closed and what is open

Closed, on the faster grade `solent_sic_fast` of release 4.1: every check of the sign-off command and every goal (power 137.32 mW, sequential power 14.18 mW, setup +8.09 ps at SS, cell area 8,337.2 um2), the six planted faults caught (the four of release 4.0, the tap bank's write gate one cycle late and the alignment memories' gate on writes alone), every own check with its failing case, among them the idle clock count after a core reset and the spare flop arrivals of the clock stage, and its views built and read back with its abstract equal to the L's; the patched bench at 1228.8 MHz on the low-power RTL (12 runs, bit-exact, 36 cycles a sample, latencies of 50 and 45 cycles, coverage 98.8% of lines and 98.0% of branches, 29 of 30 and 19 of 20 mutants caught, the two survivors those of release 4.0); equivalence of the placed netlist with the RTL, with synthesis's hints for the inferred gates, in CI; no gcell edge over capacity at the end of global routing (runs/release_4_1.rst). Release 4.0 of the level stays buildable from commit 6090f8f.

Closed, on both bases: every check of the sign-off command and every goal (the faults planted for the block included: a grade set-up without aging, a tap write-back one cycle late and a status clear that ignores the write data), and every own check, rebuilt from an empty build folder; the leakage target; the locked testbench (12 runs, bit-exact against the reference model, coverage 98.8% of lines and 97.8% of branches, 28 of 30 and 18 of 20 mutants caught, the four survivors unobservable at the ports); equivalence of each block's placed netlist with the RTL in CI; the Liberty lists and their check; every pin on its track; the hand-off views of both blocks, each read back (doc/integration.rst, section Views).

Closed, on both changes: the patched bench on the patched RTL (12 runs, with cases at each limit of each part of each branch, a clip of branch 0 alone at both register phases, clears of each bit, a clip and a clear at one edge, and each reset), coverage and mutants on the patched RTL, six hand mutations of the new logic each caught, equivalence of the changed layout with the patched synthesis, both planted faults caught, no cell added, removed, moved or resized, no net rerouted beyond those whose pins change, six masks cut again, every other check of the sign-off command and every own check, and the hand-off views, each read back, with the abstract, pin table, chain list, spare map and timing views held to the base's.

Open, listed in tb/pending:
- Both changes miss the setup goal, by 1.7 ps. The AOI22 that qualifies the clip loads both detect nets, which drive the saturation multiplexers on the residual stage's worst paths, and no spare module stands beside them. Three mappings were tried (runs/release_3_1.rst).
- The sign-off's frozen check counts every V1 cut that a change adds on a cell pin as an M1 change, since it files a via under its bottom routing layer; the mask comparison stands in (tool).
- The derivative's global route overflow: one gcell edge of M6 one track over beside a clock trunk before detailed routing, which ends with no violation (runs/release_3_0.rst).

Noticed and left on the faster grade: the macro power rests on the kit memories' Liberty, which puts their internal energy on the clock pins, so the 71.3 mW that the port gates save there is the kit's figure and the chip team re-estimates it with its own memories' views. The worst spare flop arrives 9.2 ps before the median of the flops around it, 0.8 ps inside the limit of 10 ps. The register port's address, data and read snapshot registers and the output port register stay ungated, since they load on every idle cycle. The standard-cell leakage rose to 65.2 uW at TT (59.9 uW in release 4.0) for the ECO margin, and the L's limit of 62.68 uW does not bind this level. The worst hold at FF is +8.9 ps; the skew route and the RTL route of release 4.0's plan were not needed and not tried.

Noticed and left: the L's setup and power meet their goals by 0.15 ps and 0.15 mW, and its route stage starts detailed routing with three gcell edges one track over on M6 along one clock trunk; both stay for the L's next full-layer revision. The L times its routed layout on the router's own extraction, whose gap to the sign-off differs by endpoint, so its floor of +17.70 ps holds the goal only because its endpoints at the floor have more than 3.5 ps of credit on this layout (runs/release_3_0.rst). The derivative's floorplan leaves lane 2 with part of its logic in the alignment memories' channel. What the sign-off command leaves out is the same for every release (runs/signoff_final.rst): the deck runs on a share of the windows, LVS traces metal and vias without device extraction since the kit has no LVS deck, the kit has no antenna rules, and about 1,170 compare points of the RTL check rest on random cycles. The detailed router marks the 66 transmit reference pins at the L's notch edges (132 markers), which the kit's deck and the sign-off routing check do not; a small case in tests/cases shows it to be the router's own fault (tools/README.rst).

RTL freeze is declared at commit db47dcb. The L's outline is then fixed at W = 168.264 um and H = 168.48 um, a bounding box of 28,349 um2, from which the northeast quarter is cut away, and the derivative's at 168.264 by 125.82 um from its first floorplan (doc/floorplan.rst).

## Building

`BLOCK=solent_sic` (the default), `BLOCK=solent_sic_r` or `BLOCK=solent_sic_fast` chooses the level for every synthesis, layout, check and view target, and each builds in `build/BLOCK/`. The L and the derivative take the one synthesized netlist in `build/synth/`; the faster grade builds its patched copy in `build/solent_sic_fast/src/` and its own netlist in `build/solent_sic_fast/synth/`.

| Command | What it does |
|---|---|
| `make bench` | Runs every bench run in the simulator, four-state |
| `make synth` | Grade set-up and synthesis |
| `make place` | Floorplan, power grid, scan, spares, placement |
| `make layout` | Clock tree, routing, ECO, threshold stage, GDS (`build/BLOCK/gds/solent_sic.gds`) |
| `make ci` | What CI runs for a block after the bench: placement, equivalence, early sign-off, floorplan check |
| `make signoff` | Rebuilds the three levels and both changes to GDS, signs each of the five off and runs every own check on each; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make fast-source BLOCK=solent_sic_fast` | The faster grade's patched copy, applied with no fuzz |
| `make signoff-block` | The same for the block that `BLOCK` names |
| `make clip-flag` | The change of release 3.1 for the block that `BLOCK` names: patched copy and its synthesis, the change's stage, GDS, bench and picture, in `build/BLOCK/clip_flag/` |
| `make signoff-clip-flag` | The change's sign-off and every own check on its layout |
| `make check-masks` | The masks of the block's change that differ from its released GDS |
| `make own-checks` | The project's own checks, each also on its bad input |
| `make check-liberty` | The Liberty list of each corner, and a session that reads it |
| `make cell-classes`, `make leakage` | Cells, area and threshold mix by class; standard-cell leakage at TT and SS, macros apart |
| `make views` | Hand-off views into `build/BLOCK/views/`: LEF, Liberty, netlists and scan chain list, SPEF, SDC, pin table, spare map, reports; then those of the block's change into `build/BLOCK/clip_flag/views/`, each held to the base's |
| `make clip-flag-picture` | Pictures of the block's changed layout, alone and with its changed nets marked |
| `make check-idle-clocks BLOCK=solent_sic_fast` | Counts the edges at every macro clock pin while the block waits after a core reset, none allowed; `check-idle-clocks-bad` shows it failing without the lane term |
| `make power-duty power-groups BLOCK=solent_sic_fast` | Duty of every macro clock pin and register group over the workload on release 4.0's and 4.1's RTL, and the sign-off's power by group, unit, macro kind and macro clock pin |
| `make check-spare-clocks-bad BLOCK=solent_sic_fast` | Runs the clock stage with every spare module left on its placed clock, which must fail the stage's spare arrival rule |

`build/` may be a link to a folder elsewhere; make creates it when it is missing. CI runs `.ci/run`.

## Tools

The project needs the sign-off command `signoff`, OpenROAD (`openroad` and `sta`), KLayout, Python 3, Tcl and GNU make, and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). Synthesis, placement and routing, simulation and equivalence run in the installed tools named in tools/README.rst, which holds everything that names them, and OpenROAD's extraction times the routed layouts of the derivative and the faster grade. Each block is one level, so flat timing needs no separate run.

## Documents

- doc/specification.rst: the design, the reference model, schedule, adaptation, memories, clocks, resets and scan
- doc/interface.rst: ports and registers, and what happens where requests meet
- doc/floorplan.rst, doc/grade.rst, doc/integration.rst, doc/verification.rst, doc/design_review.rst
- runs/: the table of runs and a record of each run that decided something
