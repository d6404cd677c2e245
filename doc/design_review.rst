Design review
=============

The plan was read by reviewers who had only the requirements and the plan, and each reported faults with a concrete failing case. A second reading of the plan added the cases S1 to S4, a reading of the late changes to the floorplan, power grid and clock stage the cases T1 to T5, and a reading of the plan for release 1.1 (spare cells and a written pin assignment) the cases E1 to E5, a reading of the plan for release 1.2 (the output stall flag as a metal-only change) the cases F1 to F3, a reading of the plan for release 2.0 (area recovery on a new full-layer revision) the cases G1 to G5, a reading of the plan for release 3.0 (the derivative ``solent_sic_r`` on a rectangle, and the flow as a library by block) the cases H1 to H6, a reading of the plan for release 3.1 (the output clip flag as a metal-only change of both blocks) the cases J1 to J5, a reading of the plan for release 4.0 (the faster grade ``solent_sic_fast`` at 1228.8 MHz) the cases K1 to K4, a reading of the plan for release 4.1 (power recovery of the faster grade) the cases L1 to L4, and a reading of the plan for release 4.2 (the adaptation hold as a metal-only change of the faster grade) the cases N1 to N3. The case P1 is a fault of the RTL's stream handshake at a core reset, fixed in release 4.3. Each row names the test or run that covers it. Bench runs are named as in design.json (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A sign store indexed by two frames of eight slots overwrites the data sign of slot 4 with that of slot 0 before its use, so half the updates take a wrong sign.
     - high
     - Sign store indexed by step, 16 entries of 2 bits per lane, written in frame m and read in frame m + 2.
     - ``workload``, bit-exact over many frames with every group updated
   * - R2
     - A frame started as soon as its samples are held reads history entry n before sample n is written, so lane 0 reads sample n - 64 after a gap and at D = 0.
     - high
     - Frame n starts only once aligned sample n is in every history bank.
     - ``gaps`` (D = 0 and D = 255, gaps before the transmit sample)
   * - R3
     - Clock gates that are closed during a synchronous reset keep old register values and stop the zero sweep of the banks.
     - high
     - Every gate enable includes its domain's registered reset, and lane gates stay open for write-backs and readback.
     - ``reset_core``, ``reset_axil``, ``reset_both`` (registers and taps read back after reset)
   * - R4
     - A macro clocked late fails hold on about 1,170 macro inputs at the fast corner.
     - high
     - Macro clock pins at least 25 ps ahead of the flops that drive them, with no separate macro tree (bounds in the specification, section Macro clocks).
     - Hold at FF on every macro input in the final whole sign-off (run record Final whole sign-off), with the leads printed by the clock stage
   * - R5
     - One-entry receive and output registers give 38 or 40 cycles per sample, or lose a word on a long stall.
     - medium
     - Two-entry receive FIFO and output buffer, and a frame start that counts frames in flight.
     - ``workload`` (FIGURE cycles_per_sample), ``stalls``
   * - R6
     - The tail of frame n overlaps the start of frame n + 1, so a receive register or configuration loaded at frame start belongs to the wrong frame.
     - medium
     - Each frame carries its receive sample, index and configuration, and error signs are stored by sample parity.
     - ``workload`` (back-to-back frames), ``regs`` (writes in mid-traffic)
   * - R7
     - A one-cycle pulse between the clocks is missed or seen twice, depending on the phase.
     - medium
     - Levels held two core cycles or four-phase request and acknowledge, answer held in the core until the request falls.
     - ``readback`` (both register clock phases), ``reset_both``
   * - R8
     - A tap read accepted during a core reset, or before a short register reset, returns data to the wrong request.
     - medium
     - The register port accepts nothing in either reset, a core reset ends a readback with SLVERR, a register reset cancels the request.
     - ``reset_core``, ``reset_axil``, ``reset_both`` (access in the first cycle after each reset)
   * - R9
     - A readback of a slot that is being written back returns the old or the new value depending on the offset, and the same-cycle access is undefined in the macro.
     - medium
     - Write-back exactly 3 cycles after the read, readback only in frame cycle 35 or while idle.
     - ``readback`` (every slot read in frames of all four update groups); the planted fault that lands every write-back one cycle late fails it
   * - R10
     - Conjugating by negating the 12-bit Q operand overflows at -2048.
     - medium
     - Conjugate product on truncated operands as (ac + bd) + j(bc - ad).
     - ``conj`` (full-scale negative samples, small Q)
   * - R11
     - All lanes in the arms put 62% of each arm under cells and macros.
     - medium
     - Regions are guides, the lane nearest the pinch may spill into the elbow, no quarter above 60% at the first placement.
     - Floorplan check in CI (per-quarter density)
   * - R12
     - About 700 ps of logic per stage was optimistic at SS with aging and OCV.
     - medium
     - 640 ps for local stages, 500 ps for stages that cross from an arm to the elbow.
     - Placed timing at SS in the placement runs, idle latency in ``workload``
   * - S1
     - Registering the ready inputs of the output handshakes either repeats a word or withdraws an unaccepted one.
     - high
     - Each ready input reaches its valid and buffer flops through a small amount of logic, with no path from an input to an output port.
     - ``stalls`` (random tready on the stream output, BREADY and RREADY held low)
   * - S2
     - The lane clock gate is closed when a single sample after an idle gap reaches the history, so the entry keeps sample n - 64.
     - high
     - The lane gate is also open from one cycle before the history write reaches the lane until the write is made.
     - ``gaps`` (single samples after the block went idle, non-zero taps)
   * - S3
     - A core reset in mid-traffic discards unequal numbers of transmit and receive samples, and every later frame pairs samples one apart.
     - medium
     - The interface states that a core reset discards every accepted sample and that both sources restart at one sample index; the integration notes repeat it.
     - ``reset_core`` (numbered samples restarting from one index)
   * - S4
     - DELAY in the frame snapshot is used before its frame starts, and older history entries keep the old delay.
     - medium
     - DELAY is taken once per transmit sample at its alignment read, and each history entry keeps the delay with which it was read.
     - ``delay`` (DELAY changed in mid-traffic)
   * - T1
     - With the alignment memories 21.6 um below the corner, lane 6's logic settles 29 um west of its east-facing banks, and the floorplan check fails on its orientation.
     - high
     - Every south-arm lane faces west, toward the elbow where its logic goes.
     - Floorplan check on the placed layout, in CI and in ``make signoff``
   * - T2
     - The floorplan page still placed the east memory flush with the corner and gave 0.12 um M5 over every macro.
     - low
     - Page brought to the scripts.
     - Solent-SIC floorplan, sections Macros and Power grid
   * - T3
     - The 0.216 um stripes with their 72 nm spacing leave 55 of 175 M5 tracks over a history bank, against 85 with 0.12 um stripes.
     - low
     - None for the banks, whose vertical traffic is light, and the drop needs the cuts. Narrow stripes over the alignment memories left global routing with 4 edges over capacity, so they stay wide.
     - Zero overflow at the end of global routing, run record Global route overflow
   * - T4
     - The bank lead bound was given from the clock stage's estimate (43.8 ps), while the routed lead read 44.6 ps.
     - low
     - The specification gives the bound as the rule that sets it, and the clock stage prints every lead.
     - Clock stage log, macro leads
   * - T5
     - With no upper bound on the alignment memories' lead, a lead near 170 ps at FF would fail hold at their read-data registers.
     - low
     - The specification names that hold as the upper bound and its margin.
     - Hold at FF in the final whole sign-off
   * - E1
     - A committed synthesized netlist, meant to let the base rebuild after the RTL changes, would stand as the sign-off's synthesized netlist without being built, while for a metal-only change the base's RTL and scripts stay as they are and the change is a patch of its own.
     - high
     - No netlist is committed. The base rebuilds from its RTL and scripts, and the release records the sha256 of its routed DEF and GDS.
     - A rebuild of release 1.1 to GDS in a fresh clone giving the recorded sha256 (run record Release 1.1)
   * - E2
     - A spare flop on an ungated leaf in a lane is clocked about 55 ps at SS after the gated lane flops around it, so delaying the accumulator's first-term flag through it misses setup by about 27 ps, and a metal-only change cannot move its clock pin.
     - high
     - Spare flops in a lane's span join that lane's datapath clock gate, and only the modules of the elbow and the register port take ungated leaves. The clock stage reports each spare flop's arrival against the flops within 10 um.
     - Clock stage report of every spare flop at SS and FF on the release 1.1 layout (run record Release 1.1)
   * - E3
     - A register-domain rule that reads the register port's flops picks modules at the southwest corner when applied at the floorplan, where unplaced flops sit at the origin, and lets a module change domain between rebuilds when applied after placement.
     - medium
     - The domain follows from the outline and the macros alone: modules in the elbow within 30 um of the south edge take ``s_axil_aclk``.
     - Spare map of ``make views`` on the release 1.1 layout, and the rebuild giving the same layout
   * - E4
     - A frozen comparison of pins, pin order and outline against a pins-only view of release 1.0 fails on every correct layout, since that view has no rows and so no core, and the stitcher still moved the scan ports.
     - medium
     - The match with release 1.0 is shown once, port by port, against its pin table. Every layout is held to the committed pin assignment by a check in ``make signoff``, and the stitcher moves no port.
     - Run record Pin assignment (all 371 ports match), ``make check-pin-assignment`` in ``make signoff`` and its failure on a moved pin
   * - E5
     - The spares' judgement by the sign-off command was planned with an early run at the first placement, but an early run checks only constraints and taps, the structure and equivalence checks read the routed DEF, and the command traces no scan chains.
     - medium
     - The structure, equiv and rtl checks judge the placed netlist through ``-D stage=place`` with an output folder of their own. The project's scan shift simulation covers the spare flops, and power and IR are judged on the routed layout.
     - Those runs on the placed release 1.1 netlist and the scan shift over every chain (run record Release 1.1)
   * - F1
     - The mapping worked on paper drives long new nets from the smallest spares, and no cell may be resized: the OAI21xp5 that joins read data drives 28.7 um (about 163 ps rise at SS), the flag's QN at least 5.4 fF and the OR2x2 of the stall 61.7 um, all against the 80 ps slew limit.
     - high
     - Every new net and every existing net that gains a tap stays within the load that its driver carries at 80 ps at SS. Long runs start at a spare BUFx2 or BUFx4, and the read join is taken from the module beside the AO221 that it feeds.
     - Slew at SS in the electrical check of the change's sign-off, and the mapping table with each net's driver, load, wire and slew (floorplan document, section Output stall flag)
   * - F2
     - A STATUS write whose address and data are held when the register reset is first sampled low commits over two core edges and clears the flag, while the reset drops the write without a response, so a register reset alone changes the flag.
     - medium
     - The interface states that such a write clears the flag without a response, at each edge, and that a register reset otherwise leaves the flag.
     - ``test=reset_axil``: a register reset at each edge of a STATUS write's commit
   * - F3
     - With ``rst_n`` sampled low during an output stall, ``regs_core_rst_n`` is low one edge before ``m_axis_rxout_tvalid`` falls, and a flag mapped as stall OR held flag is set at that edge, where a flag coded with its reset first is cleared, so a STATUS read one edge later returns 1 from the layout and 0 from the RTL.
     - medium
     - The stall enters the flag through a NAND2 with ``regs_core_rst_n``, so the core reset wins over a stall, and the patched RTL states the gates' priorities and read term in every state.
     - Equivalence of the changed layout with the patched RTL in the change's sign-off, and ``test=reset_core``: a core reset during an output stall with a STATUS read across it
   * - G1
     - A threshold swap of every cell whose worst path keeps more than a floor, in one pass, charges a path the sum of its cells' increases. LVT to RVT adds 11 to 17 ps a gate at SS (12 to 19 ps with the late derate), so a ten-gate lane path at +100 ps ends between -20 and -90 ps.
     - high
     - Cells are taken one at a time in order of falling slack on incremental timing. Each swap is charged against the slack through the cell, through the cells that drive it and through the cells it drives, and undone below the higher of the worst slack before the stage and +21.2 ps plus the flow-to-sign-off gap (-4.2 ps). A swap that moves a path further than the guard reads is undone afterwards, nearest the worst path first.
     - Setup at SS before and after in the threshold stage's log, and the sign-off's setup at SS (run record Release 2.0)
   * - G2
     - Output transition at SS rises about 22% from LVT to RVT and 40% from SLVT to RVT (AO21x1 at 5.76 fF from 71.1 to 87.0 ps), so an LVT-driven net above about 66 ps fails after a swap.
     - high
     - A swap is undone when the swapped driver's transition at SS passes 72 ps, or when its input capacitance takes a net that feeds it past 80 ps. The stage fails on any slew, capacitance or fanout violation at its end.
     - The stage's limits report, ``make threshold-case`` (a buffer whose swap passes 72 ps is undone), and the sign-off's electrical check on the release 2.0 layout
   * - G3
     - The sign-off's leakage figure is taken at TT only and includes the typical-only leakage of the 22 macros (2.84 mW), against about 0.1 mW of standard-cell leakage, so half of the sign-off figure cannot be reached and SS leakage is no sign-off figure at all.
     - high
     - Standard-cell leakage is measured by the project's own script at TT and at SS, one corner a session, with the macros apart. Only area, power and timing are sign-off goals.
     - ``make leakage`` on the release 1.2 and 2.0 layouts, ``make check-leakage`` and ``make reports-bad`` (a missing corner and a cell without Liberty fail)
   * - G4
     - The recorded build without setup buffering at placement gave 8,661 um2 and +19.2 ps at SS, over an area target of 8,550 um2 and under the +21.2 ps floor, and added lane modules cost 1.78 um2 each.
     - high
     - The area target is 8,650 um2 with the spares. Buffering is kept for the paths that need it, after the clock tree. Lane modules are added only where a lane's logic stands more than 21.6 um from a module on its gate.
     - Cells and area by class for release 1.2 and 2.0 (run record Release 2.0), and the sign-off's cell area and setup goals
   * - G5
     - SS leakage is 13.8 times TT for RVT but 6.0 times for SLVT, so the RVT flops, leaf gates and clock buffers hold a share of SS leakage that no swap moves, and halving SS leakage would need about 92% of the SLVT cells raised, many of them on paths that were short of time.
     - medium
     - The leakage target is set at TT and the SS figure is reported beside it. The baseline gives the SLVT and LVT cells' slack histogram.
     - The baseline histogram and the leakage table at both corners (run record Release 2.0)
   * - H1
     - The derivative's floor is set from the cause of the flow-to-sign-off gap. The L's own layout reads a gap of -3.7 ps, and any gap below -3.64 ps takes the L's floor from +17.70 to +17.56 ps, which changes the threshold of 127 cells and the DEF sum. A fix of the gap inside the flow (extraction, pessimism removal) would move every repair of the L.
     - high
     - The L's block files in ``flow/solent_sic/`` keep its released settings, the floor of +17.70 ps from a gap of -3.5 ps and the router's own extraction included. The cause of the gap and the change of how the flow times (extraction of the routed layout by OpenRCX with the kit's via resistances) go only into ``flow/solent_sic_r/``.
     - ``make gds`` for ``solent_sic`` in a fresh clone at the release 3.0 build gives DEF ``22c9e58b…`` and GDS ``eafd9651…``, with the threshold log's floor +17.70 ps and swaps 2,216, 1,137 and 5,396 (run record Release 3.0)
   * - H2
     - Both levels synthesize ``solent_sic`` from one RTL, so an RTL change for the derivative moves the L. One more transport register between lanes and tree adds 580 scan flops, about 211 um2, taking both blocks over 8,650 um2.
     - medium
     - The RTL is frozen for both blocks. Both levels take the one synthesized netlist, and a later derivative-only change would be a top-level parameter whose default gives the L's netlist unchanged.
     - The synthesized netlist of the release 3.0 build has release 2.0's sha256 ``653bb013…`` (run record Release 3.0)
   * - H3
     - Setup repair stops at +5 ps and the threshold stage never lowers its starting slack, so setup and leakage rest on where routing happens to end. In release 2.0 a start of +17.56 ps met setup by 0.15 ps, +11.8 ps missed it, and starts of +26.3 to +30.2 ps left 69.5 to 83.2 uW against 62.68 uW.
     - medium
     - The derivative's ECO stage sizes cells up to its floor where setup falls short, and its threshold stage holds the floor alone, trading any surplus for leakage.
     - The derivative's ECO log (+24.96 ps against a floor of +21.30 ps) and threshold log (+21.34 ps at the end), ``make check-leakage`` and the sign-off's setup goal of the derivative (run record Release 3.0)
   * - H4
     - The flow and several own scripts took each corner's Liberty by the first file that a pattern found, in the file system's order, and some read both names of the FF SIMPLE RVT library (211120 and 250407). On a machine with another directory order the flow reads the other name and the layout can move.
     - high
     - One list for each corner in ``flow/liberty/`` names every Liberty file by version, the sign-off's set. Synthesis, every stage, the views and every own script read the list and fail on a missing file, a file that the list does not name or a cell defined twice. In the kit the FF SIMPLE RVT file of 211120 is a link to that of 250407, so the two names hold the same cells, and the lists name 211120, as the sign-off does.
     - ``make check-liberty`` and its bad inputs in ``tests/cases`` (both FF names, a missing file, an unparsed line, a file that the list does not name), and the L's unchanged netlist, DEF and GDS sums
   * - H5
     - The gap of the L's floor (-3.6, -3.7 and -4.2 ps) had no stated cause, so a new outline can change it and put the sign-off slack under the goal.
     - medium
     - The worst path was read in the flow and in the sign-off step by step. Extraction alone makes the gap: the router's extraction reads 10.3% more wire capacitance than OpenRCX with the same rules and no via resistance, so the credit differs from endpoint to endpoint (2.3 to 20.3 ps on the L, 0.26 to 9.2 ps on the derivative's first routed layout) and no single floor is both safe and near. The derivative times its routed layout on OpenRCX with the kit's via resistances, where the router's timer reads 0.04 to 0.22 ps below the sign-off, and its floor is +21.2 ps plus 0.1 ps for rounding.
     - The path comparison (``scripts/path_gap.tcl``) and the endpoint tables (``scripts/endpoint_gap.tcl``) in run record Release 3.0, and the derivative's sign-off setup goal
   * - H6
     - The route stage of release 2.0 starts detailed routing with three gcell edges one track over on M6 along a clock trunk.
     - medium
     - The derivative starts detailed routing with no overflow. The L keeps its sums, and the finding stays open for its next full-layer revision.
     - The derivative's route stage log. The release layout ends global routing with one gcell edge of M6 one track over the reserved capacity beside a clock trunk, with free tracks, after three attempts at the cause (a smaller reserve on M6 and M7, power stacks of three cuts, and both), so the target is missed and stands in ``tb/pending`` (run record Release 3.0)
   * - J1
     - The flag at the register port would be a ``s_axil_aclk`` flop, which samples every second core edge, so a frame in which only branch 0 clips, with its clip edge between register edges, leaves the flag at 0. A flop of a lane module stops with its lane's gate, so a write of 0x2 with the stream stopped would not clear it.
     - high
     - The clip register, the second result cycle and the flag are spare flops on ungated ``clk`` leaves of modules outside the lanes, chosen by clock arrival and distance. The clear and the read run between the flag and the register port, with a spare BUFx4 or BUFx2 at the start of each long run.
     - ``test=saturation``: a clip of branch 0 alone with its edge on and between register edges, and clears with the stream stopped; ``test=stalls``: clears of 0x2 and 0x3 with the output held. The mapping tables in Solent-SIC floorplan (section Output clip flag) name each flop's clock.
   * - J2
     - Qualified by the output buffer's write strobe, one cycle after the detect's result cycles, a clip of branch 0's I at 32768 is lost while branch 1 is in range, and a difference of -40000 in the cycle after branch 1's result sets the flag.
     - medium
     - The clip is qualified by the result valid, high in the two cycles in which the residual register's input holds a frame's result. The specification names it: stage 10 of the result pipeline, or its copy one cycle later.
     - ``test=saturation``: each part of each branch on both sides of each limit, and a frame whose difference is out of range only outside the result cycles. The planted fault ``clip_ignores_valid`` (a clip that ignores the valid) is caught by the bench.
   * - J3
     - The residual stage is a full stage with the detect late in it, so a long run, a buffer and two gates after the detect do not fit in one core period.
     - high
     - The qualified clip is registered in a spare flop beside the detects through one AOI22, and the flag is set from that flop one core edge later, which the specification and the patch state.
     - Setup at SS of the path from the detect to the clip register in the change's stage report and sign-off (run record Release 3.1). The load of the gate on the detect nets costs the residual stage 4.5 ps on the L and 2.9 ps on the derivative, so the setup goal of +21.2 ps is missed on both (tb/pending).
   * - J4
     - The L meets its setup goal by 0.15 ps. A stub on a tapped net and a new wire beside an existing one add capacitance, and a path near the floor drops below +21.2 ps, with no cell that can be resized to repay it.
     - high
     - Taps and routes are chosen from what each costs the paths through the tapped nets at SS, read on both bases before the mapping. Stage 11, whose every net lies on the residual stage's worst paths, is not tapped. Every other wire stays as released, so no neighbour moves. New wires keep the router's spacing rather than a free track, since a free track on every changed net took one branch over the slew limit. The paths through each tapped net, and every endpoint within 10 ps of the worst, are reported before and after.
     - The readings of both bases, the tables of tapped nets and of the endpoints near the worst slack before and after (Solent-SIC floorplan, section Output clip flag; run record Release 3.1). The one gate after the detect does not fit within the setup goal on either base.
   * - J5
     - The new check of pins on their tracks runs on the rectangle, whose first build of release 3.0 had 194 pins off the grid, and the change cannot move a pin.
     - low
     - Release 3.0 moved those pins onto their tracks before its release build. The check ran first on both released databases.
     - ``make check-pin-assignment`` on both released layouts (371 pins on the tracks of M4 and M5 on each, none off), on both changed layouts, and ``make check-pin-assignment-bad`` with a pin moved 12 nm off its track
   * - K1
     - A restructured stage selected by a parameter that only the faster grade's synthesis sets is never built by the bench, coverage or mutants, which read the design JSON, and the RTL check compares the layout with the unrestructured RTL. A design JSON copied from the changes of release 3.1 keeps the clock at 0.904224 ns, so the bench runs at the old period and the power check does not find the level's clock.
     - high
     - The level has its own design JSON (``flow/solent_sic_fast/design.json``), which names the patched copy's files and gives ``clk`` at 0.813802 ns and ``s_axil_aclk`` at 1.627604 ns. Synthesis, equivalence, the bench, coverage, mutants and every sign-off check read it. No stage was restructured, so it carries no define, and the released design JSON has none either.
     - The whole sign-off of ``signoff/solent_sic_fast.toml``: bench, coverage, mutants, equivalence and rtl on the level's design JSON, and power on the workload run at 1228.8 MHz (215.98 mW); the released levels rebuilt to their sums (run record Release 4.0)
   * - K2
     - The plan judged the RTL route on placed timing. The L's flow repairs setup only after the tree, and the L placed at -92.8 ps with ideal clocks and closed at +21.3 ps, so at 813.802 ps every stage would trip a test of 5% taken at placement.
     - medium
     - A stage is restructured only on its slack after the tree and the repair on the global routes, corrected by the measured gap, or on its slack in the sign-off's report of the routed trial.
     - The trial's table of stage slacks at SS on the sign-off's extraction, with the gap of -6.6 ps measured on it (run record Release 4.0). Every stage met the new clock, the worst by +23.9 ps, so no stage was restructured.
   * - K3
     - The plan took the L's worst path as about 880 ps against 790 ps. It is 855.8 ps against 789.4 ps, so seven stages miss by 44 to 67 ps at the L's cells, and skew across the lane would have to cascade by about 180 ps at SS and 100 ps at FF against a hold margin of +8.7 ps.
     - medium
     - The budget is restated with the seven stages. Skew is moved only where a neighbour has room, hold is read at SS and FF in both modes, and hold buffers count in the cell area.
     - The trial's and the release layout's stage tables, the port skew of 16.9 ps, hold of +8.5 ps at FF and +20.8 ps at SS in both modes in the whole sign-off, and the cell area of 8,505.9 um2 with 3,803 hold buffers (305.9 um2) in the cell-class table (run record Release 4.0). No skew was moved.
   * - K4
     - The clip flag patch registers the clip from the full differences and both range tests in the residual stage's cycle, so a residual fix that saturates later makes the clip register the worst endpoint, and a rewrite near the patch's hunks makes it fail or apply with fuzz.
     - medium
     - The residual stage may change only so that ``difference_i`` and ``difference_q`` arrive earlier, with ``saturate()``, the result stage and the patch's context lines unchanged, and the patch is applied with ``--fuzz=0``.
     - The level's patched copy is built with ``patch --fuzz=0`` (``make fast-source``, in CI). The residual stage was not changed. The clip register's slack stands beside the residual stage's: +72.9 and +49.4 ps on the trial, +2.0 and +1.5 ps on the release layout (run record Release 4.0)
   * - L1
     - The elbow's spare modules take the ungated ``clk`` and the register port's module the ungated ``s_axil_aclk``, which matched only while their neighbours ran ungated. Once synthesis gates those neighbours, a spare flop among them is clocked 30 to 55 ps after them at SS, and a delayed control term through it misses setup by about 27 ps.
     - high
     - On the faster grade the clock stage moves each spare module whose clock lies over 5 ps from the median of the flops within 10 um to the leaf of its own clock among theirs that measures nearest, a gated leaf through an always-enabled copy of its gate on the gate's own clock net, and fails if any spare flop stays over 10 ps from that median, late at SS or early at FF. The register port's address, data and read snapshot registers load on every idle cycle and stay ungated (Specification, section Clock gates), and its module takes whichever leaf of the register clock measures nearest the flops around it.
     - The clock stage's report of every spare flop (``build/solent_sic_fast/cts/spare_clocks.txt``) on the release layout, and ``make check-spare-clocks-bad``, in which the stage with every module left on its placed clock fails (run record Release 4.1)
   * - L2
     - The ECO margin of +5 ps came from the drop of a whole block's worst slack in release 3.1, 1.8 to 1.9 ps, which was small only because the residual stage stood above the worst. The paths that the change touched lost up to 5.2 ps, and on the faster grade every lane and middle-band stage stands at the threshold floor.
     - high
     - The threshold floor is an ECO margin of +8 ps at SS (5.2 ps with half again) above the locked limit of 0, plus the measured gap and 0.1 ps for rounding (``flow/solent_sic_fast/threshold.tcl``).
     - The goal ``setup_slack_func_SS_ns`` of at least 0.008 ns in ``signoff/solent_sic_fast.toml``, met in the release build (run record Release 4.1)
   * - L3
     - After a core reset the wrappers' write enables load 1 at the edge where the lane reset rises, and the lane gate then closes with them set, so a port gate enabled by the write enable alone clocks all 20 write ports on every idle cycle, about 66 mW while the block waits.
     - medium
     - Each register file port's gate is enabled by its registered enable and the lane gate's enable together.
     - ``make check-idle-clocks``: 500 idle cycles after a core reset with no edge at any of the 42 macro clock pins, and ``make check-idle-clocks-bad``, in which the gates without the lane term clock all 20 write ports on every idle cycle; both in CI and in the level's own checks
   * - L4
     - The tree's and the residual's registers load on every cycle with no enable, so synthesis infers no gate for them, and gating the residual needs an enable in the result stage, which release 4.0's rule (K4) keeps unchanged, clip register included.
     - medium
     - The tree takes ``tree_load`` from the result stages in the sequencer behind ``SIC_LOW_POWER``. The residual and result stages stay as they are, and synthesis leaves ``u_residual`` ungated.
     - The patched copy's build log with no fuzz (``make fast-source``), and the Specification's tables of gated and ungated register groups (section Clock gates)
   * - N1
     - The record of clips was only ever set. With CLIP_HOLD set, a clip of branch 0 in frame 10 holds frame 12 as it should, and then frames 14, 16 and every later even frame until a core reset, although they did not clip. Written at each branch's edge instead, branch 1's clean result overwrites branch 0's clip and frame 12 updates.
     - high
     - Each entry holds exactly one frame's clips: frame m's first result edge (stage 10) loads the entry of its parity afresh, and its later edges OR in the registered clip of either branch (Specification, section Adaptation hold).
     - ``saturation`` of the patched bench: a clip of each part alone (I and Q of each branch) in one frame of each parity, followed by clean frames, holds exactly the frame two later, and so do clips of two parts of one frame; clips in two and four consecutive frames, in two frames of one parity, and with CLIP_HOLD clear. Taps and output bit-exact against the patched model in every run (run record Release 4.2)
   * - N2
     - The budget counted only the clip net, but the record also needs a strobe and the sample parity. The error store takes them from stage 11 and the parity net, which select the receive sample on the residual stage's paths, and release 3.1 lost 10.7 ps on the L from one stub on stage 11, against a margin of +8.1 ps on this level.
     - medium
     - The strobe comes from stage 10 and the parity from the parity register's hold buffer branch, whose only load was a scan input, so no pin is added to a net that selects the receive sample. Every candidate tap was read before mapping.
     - ``make clip-hold-taps`` on release 4.1's sign-off extraction, and the change's stage: 739 endpoints within 10 ps of the worst before and after, the largest loss 1.26 ps, the residual stage +9.5 ps after (+9.6 before), and +8.09 ps of setup at SS in the change's sign-off (run record Release 4.2)
   * - N3
     - The [frozen] table freezes M1, and the frozen check counts each V1 cut on a cell pin as an M1 change, so the change cannot pass that item, and the plan's "signs off all six configurations" cannot hold while both release 3.1 changes stand open.
     - low
     - The M1 item is a tool row in tb/pending with its net count, the mask comparison stands in, and the L, the derivative and release 4.1 end SIGNOFF PASS while the three changes end SIGNOFF OPEN on their listed items alone.
     - ``make check-masks`` on the change's GDS (M2, M3, M4, V1, V2 and V3 differ, no other layer), and the verdicts of the release build (run record Release 4.2)
   * - P1
     - The three stream handshake flops took the core reset only from the central copy, which clears them at edge k + 2, where edge k is the first edge that samples ``rst_n`` low. A word shown on ``m_axis_rxout_tvalid`` before the reset was taken at edge k + 1, while the reset was asserted, and words offered on both inputs after edge k were accepted at edge k + 1 and then dropped, against the requirement that no port accepts a transfer while the logic behind it is in reset.
     - high
     - ``s_axis_txref_tready``, ``s_axis_rxin_tready`` and ``m_axis_rxout_tvalid`` also take ``rst_n`` from the port, so they are low after every edge that samples it low (Solent-SIC specification, section Resets). The registered copies clear the rest of the core from edge k + 2 as before, and the new paths have the 40% input budget of ``rst_n``.
     - ``test=reset_core`` (its stream handshake cases also run alone as ``+test=reset_stream``): a word shown on the output before the reset is not taken after edge k, no input word is accepted after edge k, and the three outputs are low after every edge that samples ``rst_n`` low. The cases fail on the RTL before the fix.
