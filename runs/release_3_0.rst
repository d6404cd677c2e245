Release 3.0
===========

Release 3.0 adds the derivative ``solent_sic_r``, the L's netlist on a rectangle of 168.264 by 125.82 um, beside ``solent_sic``, which stays as released in 2.0. The flow became a library with setup, floorplan, clock, ECO and threshold files for each block, every Liberty read now goes through one list for each corner, and the cause of the L's flow-to-sign-off gap was found. This record keeps the runs that decided the derivative and the checks that the L did not move.

The L through the split
-----------------------

The flow was split into shared stage scripts and the L's block files in steps, and after each step the L was built to GDS from the same synthesized netlist and compared with the release build of release 2.0. Every build gave the same sums at every stage, so the split, the Liberty lists and the shared pin placement changed no command that the L runs.

.. list-table:: The L's sums through the split (working tree, ``make gds``)
   :header-rows: 1

   * - Step
     - Synthesized netlist
     - Floorplan, place, clock, route, ECO DEF
     - Threshold DEF
     - GDS
   * - Release 2.0 build (commit 0f49541)
     - ``653bb013…``
     - ``f5fbb45f…``, ``852b81b0…``, ``68531806…``, ``c8c3ab53…``, ``c8c3ab53…``
     - ``22c9e58b…``
     - ``eafd9651…``
   * - Stages split by block (commit 3566be1)
     - same
     - same
     - same
     - same
   * - Liberty lists (commit 6b6c0ca)
     - same
     - same
     - same
     - same
   * - Density report and extraction by block, pin placement shared, race-free stamps (commits 0cf3671 and f9361b1)
     - same
     - same
     - same
     - same

Every one of these L builds ended its threshold stage at a floor of +17.70 ps with 2,216, 1,137 and 5,396 swaps, as release 2.0 did. A build of both blocks side by side first failed, since both make runs rewrote the shared grade stamp at once (``rm: cannot remove 'build/grade/inputs.stamp.new'``), and the stamps now take a name of their own in each shell.

Liberty lists
-------------

The flow, synthesis, the views and the own scripts picked each corner's Liberty by the first file that a pattern found. Read against the sign-off's set, the FF SIMPLE RVT library was the only file with two versions, and in the kit its 211120 file is a link to the 250407 file, so both names hold the same cells. The flow's glob found 211120 first on this machine, and three scripts read both names: the clock slew check and the hand-off timing and constraint scripts at FF, and the grade set-up script, which counted 46 libraries where there are 45. None of their figures moved with the lists. On the release 2.0 layout the leakage (58.341 uW at TT, 469.127 uW at SS), cell classes (8,752.93 um2), clock slew (45.1, 31.5 and 35.5 ps) and the grade set-up files came out the same, and only the grade report's count of libraries changed.

Flow-to-sign-off gap
--------------------

The threshold stage of release 2.0 takes its floor as +21.2 ps plus a gap of -3.5 ps, measured as -3.6, -3.7 and -4.2 ps on three layouts with no cause stated. The sign-off's worst setup path of the release 2.0 layout (``g_lane[5].u_lane.first_d5`` to ``g_lane[5].u_lane.sum_q[23]``) was timed in the flow's session and moved one setting at a time towards the sign-off's (``scripts/path_gap.tcl``).

.. list-table:: The sign-off's worst path in the flow's session, release 2.0 layout (ps)
   :header-rows: 1

   * - Step
     - Slack
     - Data arrival
     - Capture clock
     - Setup
     - Worst of the design
   * - Flow: two corners, the router's extraction
     - 18.58
     - 1074.45
     - 223.14
     - 33.76
     - 17.57
   * - The sign-off's parasitics read instead
     - 21.35
     - 1071.29
     - 223.02
     - 34.03
     - 21.35
   * - The sign-off's analysis settings, its order of SPEF and SDC, one corner a session
     - 21.35
     - 1071.29
     - 223.02
     - 34.03
     - 21.35
   * - The sign-off's own run
     - 21.3
     - 1071.3
     - 223.0
     - 34.0
     - 21.347

Derates, uncertainty, Liberty, the number of corners in a session and pessimism removal (26.55 ps of clock reconvergence credit in both) changed nothing. The extraction makes the whole gap. The router's extraction gives 52.50 pF of wire capacitance where OpenRCX with the same rules gives 47.60 pF (10.3% more), and it takes no via resistance, where the sign-off sets the kit's 6.3 to 17.2 ohm per cut. On this path the capacitance costs about 5.7 ps and the missing via resistance gives back about 3.0 ps.

Both parts scale with each path's own wiring, so the gap is no fixed credit. ``scripts/endpoint_gap.tcl`` compares every endpoint's setup slack at SS in the flow with the sign-off's table of the same layout:

.. list-table:: Sign-off minus flow, by endpoint (ps)
   :header-rows: 1

   * - Layout
     - Endpoints
     - Smallest
     - Median
     - Largest
   * - L, release 2.0, within 30 ps of the flow's worst
     - 937
     - 2.276
     - 5.626
     - 20.303
   * - L, release 2.0, flow slack under 60 ps
     - 1,085
     - 2.276
     - 5.617
     - 20.303
   * - Derivative, first routed layout (ECO stage), within 30 ps
     - 167
     - 2.941
     - 5.473
     - 8.504
   * - Derivative, the same, within 60 ps
     - 725
     - 0.260
     - 5.262
     - 9.165

The recorded -3.5 to -4.2 ps were the smallest credits among the paths that the threshold stage stacked at its floor. A path with 2.3 ps of credit at the L's floor of +17.70 ps would sign off near +20.0 ps, and on the derivative an endpoint at +56.9 ps in the flow has a credit of 0.26 ps, so a single floor in the router's terms must either give away slack everywhere or miss the goal where the credit is small. The L keeps its floor and its extraction (review row H1). The derivative times its routed layout on OpenRCX with the kit's via resistances, the extraction of the hand-off SPEF, where the router's timer read the L's worst path 0.04 ps and its worst slack 0.22 ps below the sign-off's, and takes its floor as +21.2 ps plus 0.1 ps for rounding.

Floorplan of the derivative
---------------------------

The floorplan was built from the plan's bands and changed at placement and global route, one reason at a time. The trials and their figures are in Solent-SIC floorplan, section Derivative on a rectangle. The decisive changes: the lanes east of the memories face west, since lane 2 turned MY placed its logic west of its banks under the memories; the banks of a column stand 1.18 um apart, which gave the tap bank's read wires M2 and M4 across the column, where only M6 had crossed and overflowed; the register port moved from the southwest corner to the middle of the south edge, since the tap readback gathers all ten lanes at the centre and its read bus crossed the columns; and the lanes west of it face east, towards it. That floorplan placed at -64.3 ps and -6,489 ps (-94.6 ps and -10,063 ps for the second trial) and routed with no overflow before detailed routing. The first routed layout of it (commit 37a6552, DEF ``63cab270…``) gave the pin assignment.

The release layout keeps that floorplan with its pins on the tracks (section Pins on the track grid, power stacks and the tree). Its place stage log reads::

    global placement density southwest: 50.8 %
    global placement density southeast: 52.2 %
    global placement density northwest: 53.0 %
    global placement density northeast: 53.9 %

with the worst slack at -91.3 ps after placement, and its route stage log, before detailed routing::

    [INFO GRT-9038] Overflow of the first routes: 2275 tracks on 1369 gcell edges, 774 edges short of tracks.
    [INFO GRT-9038] Overflow: 249 tracks on 248 gcell edges, 1 edges short of tracks.
    [INFO GRT-9038] Overflow: 53 tracks on 53 gcell edges, 0 edges short of tracks.
    [INFO GRT-9038] Overflow: 9 tracks on 9 gcell edges, 0 edges short of tracks.
    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

Detailed routing of the route stage then ends with no violation. The ECO stage's incremental route of the 11,524 nets that the recovery and the hold repair changed left an overflow of 50 before it rerouted them with their neighbours, and its detailed routing also ended with no violation. The placed layout (``solent_sic_r_placed.png``, ``make picture BLOCK=solent_sic_r`` scaled to 800 pixels) shows the two memories at the middle of the north edge with their channel under the transmit pins, the lanes of each band facing their logic, and the register port's logic at the middle of the south edge. The tightest spot at global route, at (120.8, 33.1) um, lies in the south band beside lane 7's column.

Timing and repair of the derivative
-----------------------------------

.. list-table:: Derivative runs after the floorplan was settled (flow figures unless marked)
   :header-rows: 1

   * - Run
     - Timing of the routed layout
     - ECO stage
     - Threshold stage
     - Cell area (um2)
     - Leakage at TT (uW)
   * - First layout, floor +17.7 ps (commit 37a6552)
     - Router's extraction
     - +16.90 to +18.46 ps, one cell sized; 37 hold buffers
     - +18.46 to +17.70 ps
     - 8,661.5
     - 55.7
   * - The same ECO layout in the sign-off (``--only slack``)
     - Sign-off
     - setup +22.83 ps, hold +7.7 ps at FF
     - not run
     - not run
     - not run
   * - OpenRCX timing, floor +21.3 ps
     - OpenRCX with via resistances
     - +22.83 ps, no repair needed by the flow's reading
     - +22.83 to +21.30 ps
     - 8,659
     - 54.0
   * - The same in the sign-off (``--only slack,electrical``)
     - Sign-off
     - not run
     - setup +21.32 ps, hold +7.63 ps at FF
     - not run
     - not run
   * - Constraints read again on the extracted wires, drive strength given back above 60 ps, hold only where missed (commit f9361b1)
     - OpenRCX with via resistances
     - +22.83 ps and hold +7.62 ps read, then +24.42 ps and +9.09 ps; 7 hold buffers
     - +24.42 to +21.32 ps
     - 8,458.6 (sign-off)
     - 53.2

The first layout met its floor in the flow, but the sign-off read its setup 4.4 ps better and its hold 2.5 ps worse than the flow: the worst hold, +7.7 ps against the goal of +8.3 ps, was the scan input ``scan_in[0]`` into ``u_align.port_word[1]``, a port path. With OpenRCX the flow read the sign-off's setup exactly (+22.83 ps) but still missed that hold path, which it read at +9.44 ps. The port budgets count from the mean clock arrival that the constraints take when they are read, and the flow had read them before the extracted wires. Read again on those wires the path came out at +7.62 ps, as the sign-off has it.

Repairing that one end with a margin of +9.0 ps took 990 hold buffers (+0.6% of the area), since the router pads every end that meets hold narrowly (RSZ-9495). Repair of the missed ends alone (``tools/eco_repair.tcl``) took 7 buffers and gave +9.09 ps.

The cell area of 8,659 um2 stood 9 um2 over the goal, from repair before routing that sizes cells on estimated wires. Giving drive strength back on the extracted layout was judged by its outcome in the ECO stage alone, on the same routed layout:

.. list-table:: Drive strength given back in the ECO stage, by the slack kept (ECO stage, OpenRCX timing)
   :header-rows: 1

   * - Slack kept
     - Outcome
     - Worst setup after
     - Design area (um2)
   * - +21.3 ps (the floor)
     - taken back by the router, worst slack +21.14 ps
     - +22.83
     - 12,839
   * - +21.5 ps and +22.5 ps
     - taken back, worst slack +21.25 and +21.77 ps
     - +22.83
     - 12,839
   * - +31.3 ps, counting ends under +21.3 ps as missed
     - taken back, worst slack +22.66 ps
     - +22.83
     - 12,839
   * - +45 ps
     - kept
     - +22.55
     - 12,637
   * - +60 ps
     - kept
     - +24.42
     - 12,639

Asked to keep the floor or up to 31.3 ps, the recovery took the worst slack 0.2 to 1.7 ps below the figure that it was asked to keep, and the router took the whole recovery back. Asked to keep 45 or 60 ps, it gave back drive strength on the paths with that much slack, about 200 um2, which also lightened the loads of the near-critical paths, and it left those paths to the threshold stage. The threshold stage then ended both at +21.32 ps, with 53.74 uW at TT for 45 ps and 53.18 uW for 60 ps. The stage keeps 60 ps.

Pins on the track grid, power stacks and the tree
-------------------------------------------------

A first release build at commit eecbd9e signed off both levels, but the router's own check of the derivative's detailed routing ended with 194 markers (``RightWayOnGridOnly``), one at each of the 132 receive pins and 62 scan pins on the west and east edges, which the sign-off's routing check and the kit's deck did not mark. Those pins had been placed by rule at offsets off the M4 tracks (offset 0.012 um, pitch 0.048 um), and 24 scan pins on the south edge stood off the M5 tracks in the same way. A neighbour's router would have to reach them off its grid, so every such pin was moved to the nearest track of its layer, at most 0.024 um, and the pin assignment was written again from the layout that followed. Detailed routing of the route stage then ended with no violation.

The moved pins changed the placement, and the global route of the new layout ended with gcell edges of M6 over the reserved capacity, each beside a clock trunk in the middle band, where the trunk follows an M8 strap whose stacks down to the M5 straps take M6 tracks:

.. list-table:: Global route of the derivative with its pins on the tracks (route stage log)
   :header-rows: 1

   * - Layout
     - Gcell edges over at the end of global routing
     - Routed clock pin transition at SS
   * - Stacks of six cuts, 15% kept on M6 and M7 (as the L)
     - 3, one track each, beside ``clknet_2_0_0_clk`` at (98.0, 59.3) um
     - 51.2 ps at ``clkbuf_5_11__f_clk/A``
   * - The same with 10% kept on M6 and M7
     - 1, at the same place
     - not run past the route stage
   * - Stacks of three cuts in the core, 15% kept
     - none
     - 51.5 ps at ``clkbuf_5_11__f_clk/A``
   * - Stacks of three cuts, tree buffers every 50 um in place of 60 um (kept)
     - 1, one track, beside ``clknet_3_0_0_clk`` at (49.6, 54.2) um, with free tracks
     - 45.2 ps at the tree stage, no pin over 50 ps routed
   * - The same with 10% kept on M6 and M7
     - 1, at the same place
     - 45.2 ps at the tree stage

The three-cut stacks free M6 beside the trunks, and the power grid keeps its IR margin with them (section Release build). The net into ``clkbuf_5_11__f_clk`` is a level-4 net of the tree, already driven by a BUFx16f, which read 47.1 ps at the tree stage and over 50 ps once routed. A repair that made every tree buffer driving a pin above 45 ps a BUFx16f, in rounds, found that driver already at that size, and was not kept. Buffers every 50 um shorten that net and keep every routed clock pin under 50 ps, but the tree that they build leaves one gcell edge of M6 one track over the reserved capacity beside another trunk, with free tracks, and a smaller reserve on M6 and M7 does not remove it. Detailed routing of that layout ends with no violation. The derivative's target of no overflow before detailed routing is therefore missed by that one edge, after three attempts at its cause (the reserve, the stacks and the reserve with the stacks), and stands on the pending list with this figure.

Release build
-------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone at commit ea6543d with an empty build folder. It built both layouts, ended SIGNOFF PASS for ``signoff/solent_sic.toml`` and for ``signoff/solent_sic_r.toml`` (29 checks passed each, ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``record`` not applicable, every goal met), and every own check passed on both layouts, each also seen to fail on its bad input. ``runs/signoff.csv`` holds both levels' figures. The whole ``make signoff`` took 52 min 58 s. ``make gds`` and ``make gds BLOCK=solent_sic_r`` in a second fresh clone at commit 76c44fc gave the same netlist, DEF and GDS sums. On the release build, at commit b07a881, which changes no input of either layout, ``make views handoff-bad`` and ``make views handoff-bad BLOCK=solent_sic_r`` built and read back every view of each block (28 min each, side by side) and saw every guard fail on its bad input, and ``signoff run signoff/solent_sic.toml --release`` and ``signoff run signoff/solent_sic_r.toml --release`` each ended SIGNOFF PASS with 30 checks passed and nothing open. The derivative's one miss of its own, the global route overflow, stands in ``tb/pending`` under a key of the project's own, which the sign-off command does not judge. CI (``.ci/run`` with an empty HOME) in a clean clone at commit f55be41 ended 11 passed, 0 failed in 9 min 42 s.

.. list-table:: Sums of the release build
   :header-rows: 1

   * - Level
     - Synthesized netlist
     - Routed DEF
     - GDS
   * - ``solent_sic``
     - ``653bb0136b90ce5b…b7bc743d9``, as release 2.0
     - ``22c9e58b6034d7d7…8e29e5112``, as release 2.0
     - ``eafd9651dec8e592…15159ca24``, as release 2.0
   * - ``solent_sic_r``
     - the same netlist
     - ``bb68805d5bcccce7…481fbb42b``
     - ``59867a252f376b39…63c5de896``

The L's threshold log reads a floor of +17.70 ps and 2,216, 1,137 and 5,396 swaps, and its whole sign-off gave every figure of release 2.0. Its views are those of release 2.0: the LEF, the netlists and the Liberty views have the same sums, and the SPEF, the constraints, the pin table, the spare map and the timing reports differ only in their date or in the build paths that their first lines name. The scripts that had read both FF names of the SIMPLE RVT library therefore moved no view. The derivative's ECO log reads +24.93 ps and hold +8.57 ps before repair, +24.96 ps and +9.00 ps after it, with 8 hold buffers, and its threshold log +21.34 ps against the floor of +21.30 ps, with 2,610, 1,349 and 5,468 swaps.

.. list-table:: The derivative against release 2.0
   :header-rows: 1

   * - Figure
     - Goal
     - Release 2.0 (``solent_sic``)
     - ``solent_sic_r``
     - Source
   * - Die area
     - at most 28,350 um2 (L), 21,172 um2 (rectangle)
     - 28,349 um2
     - 21,171 um2
     - sign-off goals
   * - Cell area, spares included
     - at most 8,650 um2
     - 8,615.7 um2
     - 8,422.0 um2
     - sign-off goals
   * - Setup at SS with OCV and aging
     - at least +21.2 ps
     - +21.3 ps
     - +21.4 ps
     - sign-off goals
   * - Hold at FF
     - at least +8.3 ps
     - +8.7 ps
     - +8.7 ps
     - sign-off goals
   * - Power at TT, workload run
     - at most 195.1 mW
     - 194.95 mW
     - 194.30 mW
     - sign-off goals
   * - Standard-cell leakage at TT (SS)
     - at most 62.68 uW
     - 58.3 uW (469.1 uW)
     - 58.0 uW (459.6 uW)
     - own check, leakage
   * - Starting utilization
     - 52% (the rectangle within 0.5 points)
     - 51.9%
     - 51.9%
     - floorplan check
   * - Global route overflow before detailed routing
     - none
     - 3 gcell edges on M6
     - 1 gcell edge on M6, with free tracks (missed)
     - route stage log
   * - Register clock setup, hold at SS
     - at least 0
     - +221.6 ps, +24.4 ps
     - +256.3 ps, +23.8 ps
     - sign-off slack, ``make worst-paths``
   * - Port skew at the port registers
     - 5% of the period
     - 17.4 ps (clk), 2.2 ps (register clock)
     - 17.3 ps, 3.8 ps
     - sign-off clocks
   * - Data and clock transition
     - 80 ps, 50 ps
     - 76.5 ps, 45.1 ps
     - 77.0 ps, 46.1 ps
     - sign-off electrical, own check
   * - Trunk share on M6 and M7
     - at least 90%
     - 98.8%
     - 98.8%
     - own check
   * - SLVT share of instances
     - at most 35%
     - 5.7%
     - 6.5%
     - own check
   * - Static IR drop, VDD and VSS
     - at most 2%
     - 1.40%, 1.48%
     - 1.25%, 1.36%
     - sign-off ir
   * - Scan chains
     - at most 300 flops
     - 31, 149 to 273, every flop shifted
     - 31, 149 to 272, every flop shifted
     - own checks
   * - Rate and latencies
     - 36 cycles a sample, two samples, 11 cycles
     - 36, exact, 9 and 8
     - the same RTL and bench
     - bench, own check
   * - Placed cells
     - none
     - 58,262
     - 56,053
     - sign-off placement
   * - Utilization at the end, without the spares
     - none
     - 61.7%, 61.3%
     - 60.8%, 60.4%
     - floorplan check on the routed DEF
   * - Routed wire length
     - none
     - 332,217 um
     - 331,291 um
     - sign-off routing

Port timing by interface is given in Solent-SIC integration, section Derivative solent_sic_r. The derivative's worst setup port path at SS keeps 140.5 ps (``s_axis_rxin_tvalid``), and its worst hold at a port 9.3 ps (``s_axil_wdata[6]``), on the views' extraction.

.. list-table:: Stage wall times of the release build, from each stage's input stamp to its log
   :header-rows: 1

   * - Stage
     - ``solent_sic``
     - ``solent_sic_r``
   * - Synthesis (shared)
     - 9 s
     - the same netlist
   * - Floorplan
     - under 1 s
     - 1 s
   * - Placement
     - 18 s
     - 21 s
   * - Clock tree
     - 18 s
     - 19 s
   * - Route
     - 15 s
     - 35 s
   * - ECO
     - 5 s
     - 60 s
   * - Threshold
     - 84 s
     - 113 s
   * - GDS
     - 33 s
     - 37 s


The derivative's route, ECO and threshold stages take longer, since each extraction of its routed layout runs in OpenROAD on a DEF that the stage writes, and its ECO stage routes the cells that the recovery changed.

Not run or not kept
-------------------

- The router's extraction with the kit's via resistances was compared with OpenRCX by capacitance only, and not timed.
- The endpoint comparison covers setup at SS in mode func. Hold, mode shift and the FF corner were compared on the worst paths of each run only.
- A floor in the router's terms from the smallest endpoint credit (+20.94 ps on the derivative's first layout, or +18.9 ps on the L's) was worked out and not built, since a single floor there either fails the endpoints with the least credit or gives away slack at all others.
- The L was not moved to the new extraction. Its gap stays as released, and its floor holds the goal on this layout only because the endpoints at the floor have more credit than it assumes.
- No metal-only change was routed on the derivative's spares.
