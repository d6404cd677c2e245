Solent-SIC floorplan
====================

Solent-SIC is placed flat on an L-shaped die: a bounding box of W by H from which the northeast quarter, W/2 by H/2, is removed for the transmit front end. The router takes the L as a polygon die (a ``DIEAREA`` of six points), and its rows, power straps, pin placer and global router keep to the polygon, so the notch needs no blockage. OpenROAD reads the same DEF for the picture, the floorplan check and the early sign-off run. The notch holds nothing but the transmit reference pins on its two inner edges.

Release 3.0 adds a second level, the derivative ``solent_sic_r``, which places the same netlist on a rectangle (section Derivative on a rectangle). The flow is a library: the stage scripts in ``flow/`` are shared, and each block has its own setup, floorplan, clock, ECO and threshold files in ``flow/BLOCK/``, with its make settings in ``flow/BLOCK/block.mk``. The make variable ``BLOCK`` (``solent_sic`` by default, or ``solent_sic_r``) chooses the block, and each block builds in ``build/BLOCK/``, so both can be built side by side from the one synthesized netlist in ``build/synth/``. The L's block files hold its settings as released, so its layout keeps the sums of release 2.0.

The layout scripts are in ``flow/`` and run in the router from the project's root. ``make floorplan`` builds the outline, macros, pins, taps, scan flops and power grid. ``make place`` places, stitches the scan chains and repairs. ``make picture`` draws the placed layout, and ``make check-floorplan`` holds the floorplan and both placements to the targets below.

The outline, macros, pins, power grid and scan figures on this page come from the layout of release 1.1, built at commit 3382e63 in a fresh clone with an empty build folder by ``make signoff SIGNOFF_ARGS=--record`` (run record Release 1.1), and release 2.0 keeps them. The placement, threshold and spare figures come from the layout of release 2.0 (run record Release 2.0). Each figure names the stage log or run that gave it.

Outline
-------

Utilization on this page is the area of the standard cells, without tap, end cap, fill and decap cells, together with the area of the macros, over the core area of the L. It is the figure that ``scripts/check_floorplan.tcl`` prints. The core is the die inset by a margin m of 1.08 um (four rows) on every edge, the notch edges included, so its area is

    A = (W - 2m)(H - 2m) - WH/4

The outline comes from a utilization of 52% at the first placement. The first placement holds the synthesized cells, with every DFFHQN flop swapped for SDFHx1 (0.0729 um2 larger), and the 22 macros (4,064 um2). These take 10,682 um2, so A must be about 20,540 um2, and with W = H this gives W = 168.3 um. W is rounded to a multiple of 0.108 um and H to a multiple of 0.54 um, so that the inner corner of the core, at (W/2 - m, H/2 - m), falls on a site and on a row boundary.

.. list-table:: Outline of the release 1.1 layout
   :header-rows: 1

   * - Quantity
     - Value
     - Run
   * - Die W by H
     - 168.264 by 168.480 um
     - floorplan stage log
   * - Bounding box
     - 28,349 um2
     - whole sign-off of release 1.1 (commit 3382e63), ``die_area_um2``
   * - Die area of the L
     - 21,262 um2, three quarters of the bounding box
     - ``make views``, abstract read back with the outline
   * - Core area of the L
     - 20,539 um2
     - floorplan check on the floorplan
   * - Cells and macros at the first placement
     - 10,682 um2 (6,617 um2 of cells, 4,064 um2 of macros)
     - floorplan check on the floorplan, place stage log for the cells
   * - Utilization at the first placement
     - 52.0%
     - floorplan check on the floorplan

The outline was fixed at RTL freeze (commit db47dcb). The sign-off goal ``die_area_um2`` holds it, and counts the bounding box. The floorplan check still fails a netlist that moves the utilization more than 2 points from 52%.

The sign-off command's ``utilisation_pct`` counts other areas. It takes the standard cells, the tap cells and the macros over the bounding box of the core, notch included (27,626 um2), so the whole sign-off of release 1.1 gives 48.2% for a layout whose utilization of the L is 64.2%. The density lines of the place stage log also count tap and end cap cells, about 0.7 points more than the figures here, and are not used on this page.

.. list-table:: Utilization through the flow, release 1.1 layout
   :header-rows: 1

   * - Stage
     - Cells and macros
     - Utilization of the L
     - Run
   * - First placement
     - 10,682 um2
     - 52.0%
     - floorplan check on the floorplan
   * - Placed, spares included
     - 12,412 um2
     - 60.4%
     - floorplan check on the placed DEF
   * - Clock tree
     - 13,138 um2
     - 64.0%
     - floorplan check on the clock tree DEF
   * - Routed
     - 13,191 um2
     - 64.2%
     - floorplan check on the routed DEF
   * - Final, after the ECO stage
     - 13,191 um2
     - 64.2%
     - whole sign-off of release 1.1, ``cell_area_um2`` and ``macro_area_um2``, and the floorplan check on the ECO DEF

The spare cells take 85 um2, 0.4 points of the L, so the final layout without them has a utilization of 63.8% (spare map of ``make views``). Release 1.0 ended at 61.5%. Most of the difference comes from setup repair at the place stage, which kept 15,072 new buffers and inverters on this placement against 4,845 on that of release 1.0 (section Placement).

``make check-floorplan`` measures utilization on the floorplan alone, where the 52% rule applies. The later stages were measured by hand with the same script (``CHECKS=utilization`` on each stage's DEF), which then reports a failure of the 52% rule together with the figure.

Macros
------

.. list-table::
   :header-rows: 1

   * - Region
     - Macros
     - Logic
   * - Northwest arm
     - History and tap banks of lanes 0 to (LANES + 1)/2 - 1 in columns along the north edge
     - Those lanes
   * - Southeast arm
     - History and tap banks of the other lanes in columns along the south edge
     - Those lanes
   * - Southwest elbow
     - The two alignment memories, 21.6 um below the inner corner
     - Accumulation tree and residual at the centre, sequencer, adaptation control, register port along the south edge

A lane's column holds its history bank (fakeregfile_64x64, 8.36 by 28 um) at the outer edge and its tap bank (fakeregfile_32x46, 6.08 by 16.8 um) next to it, further from the edge, with their backs in line. Every macro has its pins on one vertical edge on M4, so it faces its logic with R0 (pins west) or MY (pins east).

The lanes of the north arm stand in pairs. Each lane gets an equal span of the arm's width. The first lane of a pair stands at the west end of its span in MY and the second at the east end of its own span in R0, so both face the channel between them, which the two lanes' logic shares with the band towards the elbow. Columns of neighbouring pairs stand back to back. With an odd count the lone lane stands at the east end, next to the elbow, facing west. With LANES odd the north arm takes the extra lane.

Every lane of the south arm faces west, in R0 with its back to the east end of its span. The arm's sums, broadcast and error signs all run west into the elbow, and the lanes next to it spill their logic there. With the south arm in pairs, lane 6 faced east while its logic settled 29 um west of its banks, and the floorplan check failed on its orientation (run record Final whole sign-off).

At 10 lanes each arm holds five lanes, lanes 0 to 4 in the north arm and 5 to 9 in the south arm. A lane's span is 16.4 um in the north arm and 16.6 um in the south arm. The two channels of the north arm are 16.1 and 16.0 um wide. In the south arm each history bank has 8.3 um in front of its pins up to the back of its western neighbour, and lane 5 faces the elbow (macro positions in the floorplan stage log).

Both alignment memories (fakeram7_256x32, 8.36 by 42 um) stand in MY in the elbow, from y = 19.5 to 61.5 um, so their tops are 21.6 um below the inner corner of the core. The east one ends at x = 83.05 um, in line with the notch's west core edge, and a channel of 10.8 um separates it from the west one (floorplan stage log). The east one faces the corner, where the transmit pins, the port registers and the broadcast registers of both arms meet, and the west one faces a channel of its own. A memory blocks M1 to M4, so the corner above them is kept free for the flow between the arms. Flush with the corner, the memories left M6 as the only horizontal layer across the pinch, and global routing overflowed there (run record Global route overflow). Over a memory M6 is still the only horizontal layer, so the global router keeps a reserve of 0.15 of the tracks on M6 and M7, against 0.25 on M2 to M5. No pin lies on M6 or M7, so they need less room for pin access.

The scripts find the macros by master name. A lane's index is the number after ``lane`` in the instance name, and the alignment memories are taken in name order, stream 0 to the west. Macro origins are snapped to the 54 nm site step in x and to the 48 nm step in y, which puts every macro pin on an M4 track.

The regions are not fences. A lane's logic follows its macros, the history broadcast and the path to the tree, and the lanes next to the pinch spill into the elbow.

Halos and channels
------------------

Rows stop 1.08 um beside and 0.54 um above and below each macro, and no cell is placed there. The pin side of each macro also gets a strip 5.4 um wide, from 1.296 um off the macro edge (past the halo and the row's end cap), at half density. Global placement leaves half of the strip free, for the input and read data registers beside the macro and for the hold buffers that the macro inputs need later (about five an input). Five buffers on each of a history bank's 78 driven inputs take about 23 um2, against 76 um2 left free in its strip.

The legalizer treats a part-density blockage as full, so the strips are removed after the first global placement. The free room stays where the placer left it.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
   * - ``s_axis_txref_*``
     - The notch's west edge (x = W/2) and south edge (y = H/2), near the inner corner, in the order of ``flow/txref_pins.txt``
     - M4 and M5
   * - ``s_axis_rxin_*``, ``m_axis_rxout_*``
     - West edge of the elbow
     - M4
   * - ``s_axil_*``, ``clk``, ``s_axil_aclk``, ``rst_n``, ``s_axil_aresetn``, ``scan_en``
     - South edge of the elbow
     - M5
   * - ``scan_in``, ``scan_out``
     - The outer edges, at the places that the chain ends of release 1.0 gave them
     - M4 and M5

Every port stands where the pin assignment ``flow/pin_assignment.txt`` puts it. The assignment gives each port its edge, the corner that its offset counts from (the inner corner for the notch edges, the southwest corner for the west and south edges, the southeast corner for the east edge and the northwest corner for the north edge), the offset of the pin centre, the layer and the shape. It was generated once by ``scripts/pin_assignment.tcl`` from the routed layout of release 1.0 (commit 0155dfd) and is an input from then on, so release 1.1 is pin-compatible with release 1.0 (run record Pin assignment). The floorplan places every port at its assigned centre with ``place_pin`` and fixes it, and no later stage moves a port. ``make check-pin-assignment``, one of the own checks of ``make signoff``, holds the routed layout to the assignment.

``flow/txref_pins.txt`` is the pin order handed to the transmit front end. It gives each port's edge and its distance from the inner corner. The valid and ready ports and stream 0 (bits 31:0) go up the notch's west edge, and stream 1 (bits 63:32) along its south edge, each from 2.016 um at a pitch of 0.576 um, moved up to the next track. The assignment holds these pins at their routed places, and the pin order check holds them to the written order. The pin table of ``make views`` gives every pin of the layout (Solent-SIC integration, section Views).

In release 1.0 the pin placer spread the receive and register ports within their edges, and the stitcher moved each scan port to the outer edge nearest the end flop of its chain. Those places are now written down.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
   * - M1, M2
     - Rails on every row, 18 nm
   * - M5
     - VDD and VSS pairs, 0.12 um wide and 0.072 um apart, every 5.4 um. Over every macro a pair every 1.08 um, 0.216 um wide and 0.324 um apart, joined to the macro's M4 rails by two bar cuts at each crossing
   * - M8
     - Horizontal straps 1.6 um wide, 1.1 um apart, each net every 5.4 um
   * - M9
     - Vertical straps 1.6 um wide, each net every 21.6 um. They are the block's supply pins

M6 and M7 carry no straps and keep their tracks for the clock trunks. In the core the stacks from M5 to M8 are limited to six cuts so that a trunk passes them with a short jog. Over the banks, where no trunk runs, a stack has up to eight cuts, as many as the deck's 640 nm limit on the width of an M6 shape allows. Over the alignment memories, where M6 is the only horizontal layer for the flow across the elbow, a stack keeps to six. The cut pitch is 0.078 um from M5 to M8, which keeps the V6 spacing of the kit's deck, and 0.114 um from M8 to M9. The platform gives M8 and M9 no resistance, so the set-up gives them the extraction rules' 8.4 and 8.9 ohm per um.

A tap bank draws its current through its M4 rails, and the cuts where the M5 stripes cross them set the worst drop. With M8 every 10.8 um and six-cut stacks everywhere, the third whole sign-off dropped 3.06% on VDD and 3.65% on VSS at the tap bank of lane 4, against 2%. M8 every 5.4 um with eight-cut stacks over the macros, and then M5 stripes of 0.216 um with two bar cuts at each rail crossing, brought the drop down (run records M8 pitch and full stacks over the macros, and Static IR drop into the bank rails).

The whole sign-off of release 1.1 (commit 3382e63) puts the drop at 1.40% on VDD and 1.47% on VSS, both at the tap bank of lane 4 (1.40% and 1.48% in release 1.0), and Solent-SIC integration, section Supplies, gives the details. The drop rests on the macros' typical-only Liberty power with the specification's macro powers added, so it is an estimate.

Scan
----

After the floorplan every DFFHQN flop is replaced by SDFHx1_ASAP7_75t_R under the same name, with D, CLK and QN kept and SE on ``scan_en``. Any other sequential cell but a clock gate or a macro stops the flow. The floorplan stage log counts 8,207 scan flops, and the 96 spare flops (section Spare cells) join them after the first global placement, 8,303 in all.

After the first global placement the chains are stitched by location. A flop's domain is the clock port that its clock pin reaches through buffers and clock gates. Each domain gets enough chains for at most 300 flops each, and the remaining chains of the ``scan_in`` width (SCAN_CHAINS, 31) go one by one to the domain with the longest chains, so that every scan port is used. A domain's flops are split into groups of equal count by cutting across the longer side of their bounding box. The scan ports have fixed places, so each group then takes a pair of ``scan_in[i]`` and ``scan_out[i]``: the pairs are given out by the distance from each port to the nearest flop of the group, the cheapest first. A group is ordered along bands in alternating direction, across its width or its height, starting from either end, and of these four orders the stitcher keeps the one with the shortest wire from ``scan_in[i]`` through the flops to ``scan_out[i]``. Chain i runs from ``scan_in[i]`` through QN to SI to ``scan_out[i]``, and the constant that drove ``scan_out[i]`` is removed. ``build/place/scan_chains.txt`` lists each chain's domain, length, wire length from port to port and end flops.

.. list-table:: Chains of the release 1.1 layout, place stage (``build/solent_sic/place/scan_chains.txt``)
   :header-rows: 1

   * - Domain
     - Flops, spares included
     - Chains
     - Flops a chain
   * - ``clk``
     - 8,148 (84 spares)
     - 30 (all but chain 7)
     - 271 to 272
   * - ``s_axil_aclk``
     - 155 (12 spares)
     - 1 (chain 7)
     - 155

The core domain needs 28 chains for the limit, and the three other chains of the 31 go to it as well. The register domain's group took the port pair of chain 7, whose ports release 1.0 had placed at the ends of a core chain. The chains run 17,007.6 um from port to port on the routed layout, against 17,369.2 um for those of release 1.0 with their moving ports (chain list of ``make views``, which measures each link in x plus y between pin and cell centres).

Placement
---------

Global placement is timing driven, with ideal clocks, a target density of 0.5 and the netlist left as it is, so the first placement measures the synthesized cells alone. The spare modules are created next (section Spare cells), and then the chains are stitched. Every data port then gets a BUFx4 buffer (``scan_en``, under case analysis at that point, gets none).

Before electrical repair, each driver whose net breaks the 80 ps data transition at SS takes the smallest size of its own cell and threshold that meets the limit, and a driver that no size helps is left as it was. Synthesis leaves every scan flop at SDFHx1 and many inverters at INVx1, and ``repair_design`` buffers such a net rather than sizing its driver, so in release 1.2 the scan flops alone took 2,606 of the 9,353 slew repair buffers. The flow's cell list therefore no longer bars the larger scan flops (SDFHx2 to SDFHx4). ``repair_design`` then repairs slew, capacitance and fanout against the SDC. ``scan_en`` is held at 0 by case analysis in the functional mode, and the repair would leave a constant net with all its loads, so the case analysis is lifted while it runs and ``scan_en`` gets its buffer tree.

Setup is not repaired at placement. With ideal clocks, sizing alone met every path there by about 40 ps more than the tree leaves, and the repair then tried buffering and kept it for any gain in the worst slack, which in release 1.2 added 15,072 buffers and inverters for 0.4 ps. Setup is repaired once the tree is built, and again on the global routes, each time only at endpoints short of a 5 ps margin. The repair sizes first and buffers only the paths that sizing leaves short. The detailed placer then legalizes.

The place step fails on an unconstrained endpoint or any other gap that ``check_setup`` finds, on an SDC name that matches nothing, on a macro that is not fixed, is turned other than R0 or MY, overlaps another or leaves the core, on an illegal placement, on a spare rule that does not hold, and on a supply pin without a net or a supply net that ``check_power_grid`` finds broken.

The densities below are those of the quarters of the bounding box, by the definition of utilization above, each over the part of the core in its quarter.

.. list-table:: Placement of the release 2.0 layout
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Density southwest, southeast, northwest, first placement
     - 50.9%, 52.3%, 54.5%
     - place stage log
   * - Spare cells
     - 52 modules, 884 cells, 92.5 um2
     - place stage log
   * - Port buffers
     - 207 on inputs, 136 on outputs
     - place stage log
   * - Drivers sized for their loads
     - 4,030, and 2,653 that no size helps (full adders, which have one size, and long nets)
     - place stage log
   * - ``repair_design``
     - 6,899 buffers in 4,816 nets and 1,405 cells resized, for 2,973 slew and 33 capacitance violations
     - place stage log
   * - Setup WNS at SS, placed, ideal clocks
     - -92.8 ps, repaired after the tree
     - place stage log
   * - Density southwest, southeast, northwest, placed
     - 55.9%, 56.3%, 58.3%, tap and end cap cells included
     - place stage log
   * - Utilization of the L, placed
     - 56.8%, 56.4% without the spares
     - place stage log
   * - Threshold mix of the logic cells, placed
     - RVT 73.2%, LVT 15.4%, SLVT 11.4%
     - place stage log
   * - Setup repair after the tree
     - 805 endpoints short of the margin, 3,515 buffers inserted and 983 removed, 35,119 cells resized (20,466 of them to another threshold)
     - clock stage log
   * - Global route estimate
     - 15.7% of the tracks used, no gcell edge over capacity
     - place stage log

The slew repair buffers of the placement come from full adders (2,318), inverters (1,514), scan flops (1,335), port and synthesis buffers (716) and the ``scan_en`` tree (689), counted by the cell that drives each buffered net. FAx1 is the kit's only full adder, and a synthesis that left it out cost 855 um2 more (run record Release 2.0).

The floorplan and place stages ran on 4 threads. The routing stage leaves 132 markers of the detailed router between the transmit reference pins and the notch, which it takes for an obstruction (an end-of-line spacing and a short on each pin). The routing check of the whole sign-off finds no violation there, or anywhere else.

Equivalence of the placed netlist with the RTL is part of ``make ci``. The whole sign-off proved the final netlist equal to the synthesized one, and compared it with the RTL, where 1,174 compare points rest on 20,000 random cycles rather than a proof.

``build/solent_sic/place/`` (``build/BLOCK/place/`` for either block) holds the placed database, ``solent_sic.def``, the placed netlist ``solent_sic.v`` (tap cells left out, for equivalence), ``global.def`` of the first placement, ``timing.rpt``, ``spares.txt`` and ``scan_chains.txt``, and after ``make picture`` the picture ``solent_sic.png``.

Threshold by slack
------------------

The threshold stage, ``flow/threshold.tcl``, raises logic cells to a higher threshold of the same footprint on the routed and repaired layout, which needs no new routing. It extracts the routed wires and times both corners, and then swaps one cell at a time with ``replace_cell`` on incremental timing. SLVT cells are taken first and LVT cells after them, each flavour in order of falling slack (the worst setup slack at SS through the cell's outputs). An SLVT cell tries RVT and then LVT, and an LVT cell tries RVT. A step from SLVT saves about eight times the leakage of a step from LVT, and in plain order of falling slack the LVT cells with more slack used up the slack of paths that they share with SLVT cells (64.3 against 58.3 uW at TT on the same layout, run record Release 2.0).

Each swap is charged at its derated delay against every path through the cell and through its loads. It is undone when the worst setup slack at SS over the pins of the swapped cell, of the cells that drive its inputs or of the cells that its outputs drive falls below the floor. The floor is the higher of the block's worst setup slack before the stage and +21.2 ps (the setup slack of release 1.0) plus the gap between the flow's timing and the sign-off's, which was measured as -4.2 and -3.6 ps on two layouts of this flow and is taken as -3.5 ps. The stage never lowers the worst slack, and where the layout starts below the floor it slows no path that lies below it. A swap is also undone when the swapped driver's output transition at SS passes 72 ps, since a swap can raise it by 22 to 40%, or when its input capacitance takes a net that feeds it past the grade's 80 ps. A swap can move transitions beyond the cells that the guard reads, so after the pass, while the worst slack lies below the floor, the latest swap within two nets of the worst path is undone.

Clock tree cells and clock gates keep their threshold, and so do the registers that a data port or a macro pin reaches through logic alone (2,774 of them), so that insertion delay, port skew and the hold at the macros stay as the tree was built for them. Spare cells are dont_touch and stay RVT. The stage fails on any slew, capacitance or fanout violation at its end (with ``scan_en`` free), on setup below the floor and on negative hold, and writes every swap and undo with its reason to ``build/threshold/swaps.txt``. ``make threshold-case`` runs it on a small routed case in ``tests/cases``, where a buffer's swap passes 72 ps and an inverter's swap to RVT goes below a fixed floor, and holds both undos, the inverter's LVT swap and the clock buffer left untried.

.. list-table:: Threshold stage on the release 2.0 layout
   :header-rows: 1

   * - Figure
     - Value
   * - Candidates
     - 14,454 logic cells and registers
   * - Swaps kept
     - SLVT to RVT 2,216, SLVT to LVT 1,137, LVT to RVT 5,396
   * - Tries undone
     - 6,290 by the floor, 2,584 by transition, none restored after the pass
   * - Worst setup at SS (flow's timing)
     - +17.56 ps before, +17.60 ps after, floor +17.70 ps
   * - Logic cells RVT, LVT, SLVT
     - 43,058, 9,803, 5,401 before, 50,670, 5,544, 2,048 after
   * - Standard-cell leakage at TT (``make leakage``)
     - 119.9 uW before, 58.3 uW after (469.1 uW at SS)
   * - Run time
     - 92 s on 4 threads, 87 s of it in the swaps

Stream reset mend
-----------------

The three stream handshake flops take ``rst_n`` from the port as well as from the central reset copy (Solent-SIC specification, section Resets). The routed layouts of release 4.2 were built from the RTL before that change, so the last layout stage, ``flow/stream_reset.tcl``, makes it on each level's routed layout after the threshold stage. make rebuilds those layouts from a copy of the RTL with the change's patch (``eco/stream_reset/stream_reset.patch``) taken back out with no fuzz, and the sign-off compares the changed layout with the RTL as it stands, with a frozen table that holds ports, clock tree, placement, pins and outline to the layout before the stage.

The stage puts an AND2x2 between the data net of each flop and its D pin, and drives the gate's other input from the net behind the input buffer of ``rst_n``. The flops are ``s_axis_txref_tready`` in the sequencer, ``s_axis_rxin_tready`` in the receive buffer and ``m_axis_rxout_tvalid`` in the output buffer. The input buffer stands at the south edge, up to 135 um from the gates, so the reset net is buffered at the places that a repair of the data transition limit chose for each block in a trial run, listed in ``flow/BLOCK/stream_reset.tcl``. The stage runs no repair itself, because repair also buffers and sizes nets that the change does not touch.

Only the new cells are placed. Every other cell is locked, fill within 1.5 um of each new cell is removed first and placed again at the end. The changed nets are routed again on M2 to M5, below the clock trunks. Routed on M6 and M7 in a trial, the reset net of the derivative ran beside the clock net that ``clkbuf_5_7__f_clk`` drives, added 0.9 fF to it and cost 0.28 ps of setup on lane 6. Antennas are checked after routing, and the stage stops on a violation that one repair does not clear.

.. list-table:: Stream reset stage, the router's timing at SS (setup) and FF (hold)
   :header-rows: 1

   * - Level
     - Cells added
     - Nets routed again
     - Setup before, after
     - Hold before, after
     - Worst setup, hold through the three gates
   * - ``solent_sic``
     - 3 AND2x2, BUFx6f, 2 BUFx2
     - 10
     - +17.60 ps, +17.60 ps
     - +7.78 ps, +7.78 ps
     - +218.6 ps, +24.2 ps
   * - ``solent_sic_r``
     - 3 AND2x2, BUFx5, 2 BUFx6f
     - 10
     - +21.34 ps, +21.33 ps
     - +8.67 ps, +8.67 ps
     - +208.8 ps, +36.7 ps
   * - ``solent_sic_fast``
     - 3 AND2x2, BUFx12f, BUFx5
     - 9
     - +8.11 ps, +8.11 ps
     - +8.95 ps, +8.95 ps
     - +176.4 ps, +28.3 ps

The setup figures through the gates include the 40% input budget of ``rst_n``.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` reads a DEF in OpenROAD and runs the checks named in ``CHECKS``. ``make check-floorplan`` runs each check on the DEF named in the table.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
     - DEF
   * - outline
     - The die is an L whose notch is the northeast quarter of its bounding box
     - floorplan, placed
   * - utilization
     - Cells and macros take 52% of the core of the L, within 2 points
     - floorplan
   * - density
     - No quarter of the bounding box is above 60%, cells and macros over the quarter's core
     - first placement
   * - notch
     - No cell, row, wire or pin in the notch, and no pin on its edges but the transmit reference
     - floorplan, placed
   * - halos
     - No cell within 1.08 um beside or 0.54 um above or below a macro
     - placed
   * - strips
     - A part-density strip on the pin side of every macro
     - floorplan
   * - pins
     - Each port on its edge
     - floorplan, placed
   * - pin_order
     - The transmit reference pins on each notch edge in the written order, each at its written offset or at most one track (0.048 um) past it
     - placed
   * - macros
     - Every macro in R0 or MY. Each lane is a column at its arm's outer edge with the history bank outermost, and the alignment memories lie in the elbow. A lane's macros face the median of its lane's cells, and an alignment memory the median of the cells on its pins
     - floorplan, placed
   * - chains
     - Every scan flop in a chain from ``scan_in[i]`` to ``scan_out[i]``, at most 300 flops and one clock domain a chain
     - placed
   * - spares
     - The spare module rules of section Spare cells, on the places after legalization
     - placed
   * - layers
     - No flow script routes signals above M7, no signal wire or pin above M7, and a supply mesh on M8 and M9
     - floorplan, placed

``make signoff`` runs the floorplan check among the own checks. On the release 1.1 layout it passed every check of the table: 7 on the floorplan, the density on the first placement and 8 on the placed DEF. The pin assignment check runs beside it on the routed DEF, and is seen to fail on ``tests/cases/pin_assignment_moved.def``, which moves one port by a track.

The check is seen to fail on three layouts kept in ``tests/cases/``: ``txref_on_west_edge.def``, with one transmit reference pin on the west edge, ``txref_pins_swapped.def``, with two of them swapped on the notch, and ``spares_one_near_lane.def``, with one spare module near the logic of its lane and none on ``s_axil_aclk`` near the register port. ``make check-floorplan-bad`` passes only if the pins check fails on the first, the pin_order check on the second and the spares check on the third, and ``make check-floorplan`` runs it first.

Spare cells
-----------

The spare modules (Solent-SIC specification, section Spare cells) are placed by ``flow/spares.tcl`` in the place stage, right after the first global placement. Their grid points lie at (i + 1/2) times 21.6 um in x and y, eight columns and eight rows over the bounding box, and the 16 points in the notch are dropped, which leaves 48. A module's footprint is taken as 3.24 by 1.35 um. A point whose footprint would overlap a macro with its halo, a pin strip, the core margin, the notch or another module (with 5.4 um between modules) moves to the nearest free point on a 0.54 um raster. The script prints each module's grid point, the point it took and its clock in ``build/place/spares.txt``. The cells of a module are set down around its point, and the detailed placer legalizes them with the rest. On the routed layout every spare cell lies within 4.5 um of its module's point, in x plus y.

.. list-table:: Spare modules by clock (``build/solent_sic/place/spares.txt``)
   :header-rows: 1

   * - Clock of the flops
     - Release 1.1
     - Release 2.0
     - Where
   * - ``s_axil_aclk``, ungated
     - 6
     - 3
     - The elbow within 30 um of the south edge, beside the register port
   * - ``clk``, ungated
     - 11
     - 9
     - The rest of the elbow
   * - ``clk``, a lane's datapath gate
     - 31
     - 40
     - The spans of the ten lanes, and from release 2.0 each lane's logic wherever it stands

Of the 48 points, 24 fell in macros, halos or strips, or too near a module already placed, and moved. Most of those are the points over the lane columns at the north and south edges, which moved to the logic in front of the banks. One point of the south arm's bottom row moved into the elbow near the south edge, and one point inside the east alignment memory moved below it, so both took ``s_axil_aclk``. The grid alone leaves lanes 2 and 6 without a point in their spans, since a span (16.4 um in the north arm, 16.6 um in the south arm) is narrower than the pitch, but moved points give lane 2 three modules and lane 6 one.

The clock stage splits each lane gate's sinks into leaf groups by place, and a spare flop joins the leaf gate of the group it stands in. Its report ``build/solent_sic/cts/spare_clocks.txt`` gives each spare flop's arrival against the median of the other flops within 10 um. On the release 1.1 layout the 62 flops on lane gates lie within -4.9 to +4.2 ps of their neighbours at SS (late) and -2.1 to +2.4 ps at FF (early), and the 34 ungated flops within -13.6 to +9.8 ps at SS and -4.2 to +6.9 ps at FF.

Lane and register port modules
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The logic of a lane does not keep to its span (the first-term flags of lanes 5 and 7 stand in the elbow), and the write address and data flops of the register port stand in the pin strip at the south edge, 9.2 to 17.7 um from the nearest grid module. From release 2.0 two rules therefore follow the grid, applied to the places of the first global placement.

.. list-table::
   :header-rows: 1

   * - Logic
     - Modules
     - Clock of their flops
   * - Each lane
     - At least 2 within 21.6 um of the lane's logic
     - The lane's datapath clock gate, the ICG ``g_lane[N].u_lane.u_gate.*``
   * - Register port
     - 1 within 8 um of every write address flop and of the nearest write data flop of ``u_regs``
     - ``s_axil_aclk``

The logic of a lane stands at its densest flop, the flop behind the lane's gate that has the most of the lane's flops within 21.6 um, and a module is within 21.6 um of that logic when the centre of the box around its cells lies at most 21.6 um from that flop in a straight line. The nearest lane flop would let a few stray flops count, and the centroid of a lane split between its banks and the elbow falls between the two groups or in a macro, far from the flops that a change would connect.

A lane short of modules first takes grid modules within reach whose clock serves neither rule, the nearest first, and its gate then clocks their flops. Only when none is left is a module added, at the nearest free place to the densest flop (``spare_lane<N>_<index>``). The register port would take a grid module in the same way, and otherwise gets ``spare_register_port`` at the centre of the box around its write address flops. An added module holds the same 17 cells, 1.78 um2 of cell area. Grid modules that no rule touches keep the clock that their place gives them (Solent-SIC specification, section Spare cells). Global placement gives the same places at every rebuild on 4 threads, so the modules and their clocks do not change between rebuilds.

``flow/spare_rules.tcl`` measures both rules again on the database after the insertion, and the place stage stops when one is not met. ``build/solent_sic/place/spares.txt`` then also gives each lane's densest flop, the modules on each lane's gate with their distances to it and each ``s_axil_aclk`` module's distance to the farthest write address flop and the nearest write data flop. The floorplan check holds the placed DEF to the same rules, on the places after legalization.

.. list-table:: Modules within reach on the release 2.0 layout, first placement (``build/solent_sic/place/spares.txt``)
   :header-rows: 1

   * - Logic
     - Densest flop (um)
     - Modules on its gate within 21.6 um (distance)
     - Moved or added by the rules
   * - Lane 0
     - (13.5, 114.6)
     - spare_0_5 (5.1), spare_0_7 (16.2), spare_0_4 (17.7)
     - None
   * - Lane 1
     - (18.6, 70.5)
     - spare_0_3 (9.5), spare_1_3 (14.5)
     - Both from ``clk``
   * - Lane 2
     - (38.3, 100.1)
     - spare_lane2_0 (4.9), spare_1_4 (6.8)
     - spare_lane2_0 added, spare_1_4 from the gate of lane 1
   * - Lane 3
     - (54.1, 95.3)
     - spare_2_4 (1.9), spare_lane3_0 (5.9), spare_3_6 (21.1)
     - spare_lane3_0 added
   * - Lane 4
     - (74.1, 101.5)
     - spare_3_4 (4.5), spare_3_7 (9.8), spare_3_5 (17.3)
     - None
   * - Lane 5
     - (28.3, 12.1)
     - spare_1_0 (4.1), spare_0_0 (17.8)
     - Both from ``s_axil_aclk``
   * - Lane 6
     - (62.4, 14.7)
     - spare_2_0 (9.4), spare_3_1 (9.9)
     - Both from ``s_axil_aclk``
   * - Lane 7
     - (110.8, 57.9)
     - spare_5_2 (8.2), spare_5_0 (14.3)
     - None
   * - Lane 8
     - (147.4, 66.3)
     - spare_6_3 (11.8), spare_6_2 (13.8), spare_6_0 (20.6)
     - None
   * - Lane 9
     - (131.6, 64.7)
     - spare_lane9_0 (0.2), spare_5_3 (16.9)
     - spare_lane9_0 added, spare_5_3 from ``clk``
   * - Register port
     - write address flops at the south pin strip, x 44.3 to 52.8 um
     - spare_register_port, 4.5 um from the farthest write address flop and 1.2 um from the nearest write data flop
     - spare_register_port added at (49.0, 1.8)

Lanes are chosen one module width (3.24 um) inside the rule, since legalization and repair move the flops that mark a lane's logic. On the placed layout the floorplan check counts 3, 2, 2, 2, 3, 2, 2, 2, 3 and 2 modules within 21.6 um of lanes 0 to 9 (spare_3_6 of lane 3 then stands just beyond), and the register port module 5.0 um from its farthest address flop. The write data flops of bits 1 to 7 and 11 stand 19 to 26 um north of the pin strip, near their loads, so the rule takes the whole write address and the nearest data flop, which is what a new register bit needs.

The rules add four modules and move eight to another clock, so the place stage holds 52 modules of 884 cells and 92.5 um2. Three modules remain on ``s_axil_aclk`` (against six in release 1.1), because the logic of lanes 5 and 6 now stands in the south-west of the elbow and takes four modules that the grid had given to the register clock.

Metal-only changes
------------------

Release 1.2 makes the first metal-only change on the spare cells of release 1.1, the output stall flag at register offset 0x010. A second change, a lane control term delayed by one cycle, was tried on paper only, first on the release 1.1 layout and again on that of release 2.0, and is kept below as a worked case. Places of the stall flag were read from the routed DEF of the release 1.1 layout (sha256 ``51e994b5…93ac34d``). The change's stage script, patch and sign-off configuration stand at commit 23800db, and release 2.0 builds the flag from its RTL.

Output stall flag (release 1.2)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The flag and its rules are given in the specification (section Output stall flag) and the interface. The stage script of release 1.2, ``flow/stall_flag.tcl`` at commit 23800db, opens the routed database of release 1.1, stops unless its DEF has the recorded sha256, connects 20 spare gates, an inverter and four buffers in five modules and one spare ``clk`` flop, and routes the touched nets incrementally. No cell is added, removed, moved or resized, the filler stays, and M8, M9 and V8 are not touched. The script writes ``build/stall_flag/eco/nets.txt`` (every touched net with its driver, load, wire and slew at SS) and ``paths.rpt`` (the three new paths).

The mapping started from a status bit worked on paper for release 1.1 (20 cells in four modules) and changed in three places:

- The clear also takes ``s_axil_wdata[0]``, from the strong copy of the held write data bit that the register bank already routes north (``net97556``, a BUFx3), through the OAI21 of the write decode.
- No new net is driven over more than its driver carries at 80 ps at SS. On paper an OAI21xp5 drove 28.7 um into the read data term, the flag's QN about 24 um and an OR2x2 61.7 um for the stall. Here each long run has a spare BUFx2 or BUFx4 at its start, the read join is an OAI21 of spare_3_1, 5.8 um from the AO221 that it feeds, and the read decode is taken from spare_1_0, whose inputs are the buffered copies of the held read address.
- The core reset wins over a stall. On paper the stall went straight into the flag's OAI21, so a stall in the cycle before ``m_axis_rxout_tvalid`` falls, with ``regs_core_rst_n`` already low, set the flag, while a flag coded with its reset first is cleared there. Here the stall enters through a NAND2 with ``regs_core_rst_n``, and the patched RTL gives the reset first.

.. list-table:: Spare modules used
   :header-rows: 1

   * - Module
     - Domain of its flops
     - Cells used
     - Function
   * - spare_0_2, at (10.8, 54.0) um
     - ``clk``
     - NOR2, BUFx4
     - Stall, from the inverted ``m_axis_rxout_tvalid`` flop output and the port buffer of ``m_axis_rxout_tready``, 5.3 and 16.3 um of wire
   * - spare_2_0, at (54.0, 10.8) um
     - ``s_axil_aclk``
     - 2 NOR2, AOI22, 2 NAND2, OR2, AND2, OAI21, BUFx2
     - Clear, a full decode of word 4 of the held write address with the commit, ``write_strobe[0]`` and ``write_data[0]``
   * - spare_2_1, at (52.4, 32.4) um
     - ``clk``, leaf ``clknet_leaf_232_clk``
     - SDFHx1 (the flag), AOI22, NAND2, OAI21, BUFx2
     - The flag and its next state
   * - spare_1_0, at (32.4, 10.8) um
     - ``s_axil_aclk``
     - 2 NOR2, AOI22, 2 NAND2, AND2, OR2, BUFx4
     - Read decode, word 4 of the held read address in the decode state
   * - spare_3_1, at (71.8, 18.4) um
     - ``s_axil_aclk``
     - INVx1, OAI21
     - Join of the flag into the register term of read data bit 0

The flag is ``spare_2_1_flop0``. Its D comes from an OAI21 of its own QN, the clear-or-reset term and the inverted qualified stall, so ``flag' = core_reset_n & (stall | flag & !clear)``. The clear-or-reset term is an AOI22 of ``regs_core_rst_n`` with the inverted address decode and the inverted enable from spare_2_0, and the qualified stall a NAND2 of the buffered stall and ``regs_core_rst_n``. An AOI22 whose A2 and B2 stay on the module's high tie is a NOR2 of A1 and B1, and an OAI21 whose A2 stays on the low tie a NAND2 of A1 and B. Every unused input stays on its module's ties and every unused output stays open. The flag's SE, SI and clock are unchanged, and its QN still feeds the scan input of ``spare_2_1_flop1``, so the flag stays on its scan chain.

The read join replaces the register term of read data bit 0 at input C of the AO221 ``_48543_`` by an OAI21 of the buffered inverted read decode, the buffered inverted flag and the inverted old term. The decode includes the decode state of the read sequence (``_10953_``), so every response other than a read of word 4 in that state passes the old term unchanged. The patched RTL states exactly this: STATUS is one more entry of the register read multiplexer, which the sequence loads only in the decode state.

.. list-table:: Spare cells of the output stall flag and the nets their pins join
   :header-rows: 1

   * - Cell
     - Kind
     - Pins and nets
   * - ``spare_0_2_nor0``
     - NOR2xp33
     - A ``_08098_``, B ``net93348``, Y ``rxout_stall_local``
   * - ``spare_0_2_buffer1``
     - BUFx4
     - A ``rxout_stall_local``, Y ``rxout_stall``
   * - ``spare_2_0_nor0``
     - NOR2xp33
     - A ``_12304_``, B ``_12307_``, Y ``status_write_bits_0_1``
   * - ``spare_2_0_nor1``
     - NOR2xp33
     - A ``_46494_``, B ``_08042_``, Y ``status_write_bits_2_9``
   * - ``spare_2_0_aoi0``
     - AOI22xp5
     - A1 ``_46482_``, B1 ``_46492_``, Y ``status_write_bits_3_8``
   * - ``spare_2_0_nand0``
     - NAND2xp5
     - A ``status_write_bits_2_9``, B ``_12305_``, Y ``status_write_address_high_n``
   * - ``spare_2_0_nand1``
     - NAND2xp5
     - A ``status_write_bits_0_1``, B ``status_write_bits_3_8``, Y ``status_write_address_low_n``
   * - ``spare_2_0_or0``
     - OR2x2
     - A ``status_write_address_low_n``, B ``status_write_address_high_n``, Y ``status_write_address_n``
   * - ``spare_2_0_and0``
     - AND2x2
     - A ``_10829_``, B ``_12303_``, Y ``status_write_enable``
   * - ``spare_2_0_oai0``
     - OAI21xp5
     - A1 ``status_write_enable``, B ``net97556``, Y ``status_write_data_n``
   * - ``spare_2_0_buffer0``
     - BUFx2
     - A ``status_write_data_n``, Y ``status_write_data_n_buffered``
   * - ``spare_2_1_aoi0``
     - AOI22xp5
     - A1 ``_10940_``, A2 ``status_write_address_n``, B1 ``_10940_``, B2 ``status_write_data_n_buffered``, Y ``status_clear_or_reset``
   * - ``spare_2_1_nand0``
     - NAND2xp5
     - A ``rxout_stall``, B ``_10940_``, Y ``rxout_stall_qualified_n``
   * - ``spare_2_1_oai0``
     - OAI21xp5
     - A1 ``spare_2_1_flop0_scan``, A2 ``status_clear_or_reset``, B ``rxout_stall_qualified_n``, Y ``status_flag_next``
   * - ``spare_2_1_flop0``
     - SDFHx1
     - D ``status_flag_next``
   * - ``spare_2_1_buffer0``
     - BUFx2
     - A ``spare_2_1_flop0_scan``, Y ``status_flag_n``
   * - ``spare_1_0_nor0``
     - NOR2xp33
     - A ``net97486``, B ``net97485``, Y ``status_read_bits_0_1``
   * - ``spare_1_0_nor1``
     - NOR2xp33
     - A ``net97480``, B ``net97479``, Y ``status_read_bits_3_8``
   * - ``spare_1_0_aoi0``
     - AOI22xp5
     - A1 ``net105142``, B1 ``_10962_``, Y ``status_read_bits_4_7_9``
   * - ``spare_1_0_nand0``
     - NAND2xp5
     - A ``status_read_bits_0_1``, B ``status_read_bits_3_8``, Y ``status_read_address_low_n``
   * - ``spare_1_0_and0``
     - AND2x2
     - A ``net97481``, B ``_10953_``, Y ``status_read_decode``
   * - ``spare_1_0_nand1``
     - NAND2xp5
     - A ``status_read_bits_4_7_9``, B ``status_read_decode``, Y ``status_read_address_high_n``
   * - ``spare_1_0_or0``
     - OR2x2
     - A ``status_read_address_low_n``, B ``status_read_address_high_n``, Y ``status_read_select_n``
   * - ``spare_1_0_buffer1``
     - BUFx4
     - A ``status_read_select_n``, Y ``status_read_select_n_buffered``
   * - ``spare_3_1_inverter0``
     - INVx1
     - A ``_10974_``, Y ``register_term_n``
   * - ``spare_3_1_oai0``
     - OAI21xp5
     - A1 ``status_read_select_n_buffered``, A2 ``status_flag_n``, B ``register_term_n``, Y ``register_term``

.. list-table:: New and tapped nets at SS
   :header-rows: 1

   * - Net
     - Signal
     - Driver
     - Load (fF)
     - Wire (um)
     - Slew (ps)
   * - ``_08098_``
     - ``m_axis_rxout_tvalid``, inverted
     - ``u_sequencer.u_output.m_axis_rxout_tvalid$_SDFF_PP0_/QN``
     - 1.85
     - 5.3
     - 50.6
   * - ``net93348``
     - ``m_axis_rxout_tready``
     - ``input93348/Y``
     - 3.20
     - 16.3
     - 35.0
   * - ``rxout_stall_local``
     - stall
     - ``spare_0_2_nor0/Y``
     - 0.70
     - 1.8
     - 48.8
   * - ``rxout_stall``
     - stall
     - ``spare_0_2_buffer1/Y``
     - 8.02
     - 63.6
     - 43.6
   * - ``_12304_``
     - write address bit 0
     - ``_49849_/Y``
     - 3.81
     - 17.2
     - 68.9
   * - ``_12307_``
     - write address bit 1
     - ``_49852_/Y``
     - 4.01
     - 16.7
     - 74.4
   * - ``status_write_bits_0_1``
     - write address bits 0 and 1 zero
     - ``spare_2_0_nor0/Y``
     - 0.99
     - 3.5
     - 61.7
   * - ``_46494_``
     - write address bit 9
     - ``_79582_/Y``
     - 2.95
     - 12.6
     - 55.8
   * - ``_08042_``
     - write address bit 2, inverted
     - ``u_regs.write_address[2]$_DFFE_PP_/QN``
     - 2.87
     - 12.6
     - 65.3
   * - ``status_write_bits_2_9``
     - write address bit 2 one, bit 9 zero
     - ``spare_2_0_nor1/Y``
     - 0.76
     - 2.0
     - 54.2
   * - ``_46482_``
     - write address bit 3
     - ``_79570_/Y``
     - 2.98
     - 15.1
     - 56.1
   * - ``_46492_``
     - write address bit 8
     - ``_79580_/Y``
     - 3.38
     - 14.3
     - 61.5
   * - ``status_write_bits_3_8``
     - write address bits 3 and 8 zero
     - ``spare_2_0_aoi0/Y``
     - 0.77
     - 2.4
     - 46.9
   * - ``_12305_``
     - write address bits 7:4 all zero
     - ``_49850_/Y``
     - 3.69
     - 19.1
     - 72.4
   * - ``status_write_address_high_n``
     - inverted decode of bits 2, 9 and 7:4
     - ``spare_2_0_nand0/Y``
     - 0.57
     - 1.3
     - 33.3
   * - ``status_write_address_low_n``
     - inverted decode of bits 0, 1, 3 and 8
     - ``spare_2_0_nand1/Y``
     - 0.43
     - 0.5
     - 29.4
   * - ``status_write_address_n``
     - write address not word 4
     - ``spare_2_0_or0/Y``
     - 3.28
     - 24.1
     - 31.9
   * - ``_10829_``
     - write commit
     - ``_48397_/Y``
     - 4.16
     - 17.2
     - 42.5
   * - ``_12303_``
     - ``write_strobe[0]``
     - ``_49848_/Y``
     - 4.97
     - 21.9
     - 51.9
   * - ``status_write_enable``
     - commit and strobe
     - ``spare_2_0_and0/Y``
     - 0.70
     - 1.5
     - 15.2
   * - ``net97556``
     - ``write_data[0]``
     - ``load_slew97587/Y``
     - 6.85
     - 40.8
     - 43.8
   * - ``status_write_data_n``
     - no clear by enable and data
     - ``spare_2_0_oai0/Y``
     - 0.97
     - 3.1
     - 41.4
   * - ``status_write_data_n_buffered``
     - no clear by enable and data
     - ``spare_2_0_buffer0/Y``
     - 3.37
     - 22.3
     - 33.1
   * - ``_10940_``
     - ``regs_core_rst_n``
     - ``_48508_/Y``
     - 4.74
     - 13.6
     - 49.1
   * - ``status_clear_or_reset``
     - clear or core reset
     - ``spare_2_1_aoi0/Y``
     - 0.43
     - 0.4
     - 39.4
   * - ``rxout_stall_qualified_n``
     - no stall, or core reset
     - ``spare_2_1_nand0/Y``
     - 0.58
     - 0.8
     - 28.6
   * - ``spare_2_1_flop0_scan``
     - flag, inverted
     - ``spare_2_1_flop0/QN``
     - 1.78
     - 3.7
     - 49.6
   * - ``status_flag_next``
     - flag, next state
     - ``spare_2_1_oai0/Y``
     - 0.76
     - 2.0
     - 39.0
   * - ``status_flag_n``
     - flag, inverted
     - ``spare_2_1_buffer0/Y``
     - 5.28
     - 34.0
     - 48.4
   * - ``net97486``
     - read address bit 0
     - ``load_slew97517/Y``
     - 6.90
     - 33.0
     - 46.1
   * - ``net97485``
     - read address bit 1
     - ``load_slew97516/Y``
     - 7.98
     - 37.5
     - 51.2
   * - ``status_read_bits_0_1``
     - read address bits 0 and 1 zero
     - ``spare_1_0_nor0/Y``
     - 0.99
     - 3.7
     - 58.4
   * - ``net97480``
     - read address bit 3
     - ``load_slew97511/Y``
     - 6.75
     - 38.6
     - 43.5
   * - ``net97479``
     - read address bit 8
     - ``load_slew97510/Y``
     - 7.61
     - 40.2
     - 47.8
   * - ``status_read_bits_3_8``
     - read address bits 3 and 8 zero
     - ``spare_1_0_nor1/Y``
     - 0.75
     - 2.3
     - 52.2
   * - ``net105142``
     - read address bit 9
     - ``rebuffer105173/Y``
     - 6.14
     - 32.2
     - 54.3
   * - ``_10962_``
     - read address bits 7:4 not all zero
     - ``_48530_/Y``
     - 4.00
     - 24.7
     - 68.3
   * - ``status_read_bits_4_7_9``
     - read address bits 9 and 7:4 zero
     - ``spare_1_0_aoi0/Y``
     - 0.90
     - 2.9
     - 51.7
   * - ``status_read_address_low_n``
     - inverted decode of bits 0, 1, 3 and 8
     - ``spare_1_0_nand0/Y``
     - 0.41
     - 0.2
     - 27.5
   * - ``net97481``
     - read address bit 2
     - ``load_slew97512/Y``
     - 6.30
     - 35.6
     - 40.4
   * - ``_10953_``
     - read sequence in its decode state
     - ``_48521_/Y``
     - 7.65
     - 35.0
     - 40.5
   * - ``status_read_decode``
     - read address bit 2 in the decode state
     - ``spare_1_0_and0/Y``
     - 0.68
     - 1.9
     - 15.1
   * - ``status_read_address_high_n``
     - inverted decode of bits 2, 9 and 7:4 and the state
     - ``spare_1_0_nand1/Y``
     - 0.56
     - 1.3
     - 29.3
   * - ``status_read_select_n``
     - STATUS not read
     - ``spare_1_0_or0/Y``
     - 0.93
     - 3.2
     - 15.5
   * - ``status_read_select_n_buffered``
     - STATUS not read
     - ``spare_1_0_buffer1/Y``
     - 7.66
     - 49.5
     - 42.4
   * - ``_10974_``
     - register term of read data bit 0
     - ``_48542_/Y``
     - 5.79
     - 31.7
     - 49.4
   * - ``register_term_n``
     - register term, inverted
     - ``spare_3_1_inverter0/Y``
     - 0.67
     - 1.5
     - 24.3
   * - ``register_term``
     - register term with the flag
     - ``spare_3_1_oai0/Y``
     - 1.18
     - 5.8
     - 49.5

The three write address nets ``_12304_``, ``_12307_`` and ``_12305_`` (bits 0 and 1 and the zero test of bits 7:4) are the heaviest loads that the change puts on an existing driver: an INVx1 or AND4x1 at the south edge drives 16.7 to 19.1 um of wire to spare_2_0, and their slews of 68.9 to 74.4 ps at SS are the highest of the change, against 80 ps. No module stands nearer to the write address flops, which sit in the pin strip at the south edge, so a shorter wire would need a new cell.

Timing of the new paths
^^^^^^^^^^^^^^^^^^^^^^^

Both crossings are single-cycle paths of one core period, since ``s_axil_aclk`` is ``clk`` divided by two with rising edges aligned and the SDC times the two clocks together. The stage's timing on its extracted wires gives the figures below, with the plan's budgets for comparison. The sign-off figures of the same layout are in the run record of release 1.2.

.. list-table:: New paths on the release 1.2 layout (ECO stage timing)
   :header-rows: 1

   * - Path
     - Budget
     - Setup slack at SS (ps)
     - Hold slack at FF (ps)
   * - Clear, ``u_regs.write_*`` to the flag
     - About 700 of 904 ps
     - 265.1
     - 65.4
   * - Stall, ``m_axis_rxout_tready`` to the flag
     - About 640 of 904 ps
     - 231.9
     - 37.9
   * - Read, the flag to ``u_regs.s_axil_rdata[0]``
     - About 560 of 904 ps
     - 475.2
     - 73.9

First-term flag delayed by one cycle
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The accumulator of a lane starts a sum on the first-term flag ``first_d5``, which is ``first_d4`` one cycle later (``rtl/sic_lane.sv``). Both are flops on the lane's datapath clock gate. The change makes the flag reach the accumulator one cycle later. The spare flop is put between ``first_d4`` and ``first_d5`` rather than after ``first_d5``, so ``first_d5`` still launches the accumulator path. On the release 2.0 layout that path is the tightest of the flag, with +17.6 to +27.4 ps at SS over the ten lanes, while the path from ``first_d4`` to ``first_d5`` has +570.2 to +705.0 ps.

The spare flop takes the flag at a net of the chain between the two flops (the tap), and its QN drives the rest of the chain from an input pin that is moved off the chain (the cut). A spare flop has only QN, so a spare inverter follows it where the polarity at the cut is that of the tap. The chains also carry scan connections, and a scan input fed from the spare flop would join two scan chains in shift, so a chain is cut only below its last scan input. On the release 1.1 layout this took 21.3 to 43.8 um of new wire in eight lanes, but 164.5 um in lane 5 and 89.5 um in lane 7, whose flag chains stood far from every module on their own gate. These two lanes led to the lane rule (section Lane and register port modules).

On the release 2.0 layout (a build whose threshold stage DEF, sha256 ``2000783fe4d5af8cedb0112bbbd3eb72317435f380f3ff190e8dce292e025472``, has the cells, places and wires of the release and differs from it only in the threshold of 127 cells, since the release's stage took a floor 0.14 ps higher) the last scan input of every chain is on the QN net of ``first_d4`` itself, so the cut can be made at any input from the first cell after ``first_d4`` down to the D pin of ``first_d5``. Each lane takes the tap, the cut and the spare flop with the least new wire, from every module whose flops are clocked by a leaf of the lane's gate (``build/place/spares.txt``). Positions are cell centres.

.. list-table:: The delayed flag in each lane on the release 2.0 layout
   :header-rows: 1

   * - Lane
     - Modules on the lane's gate, nearest to its logic first
     - ``first_d4`` (um)
     - ``first_d5`` (um)
     - Flag chain between them
     - Spare cells of the change
     - New wire (um)
   * - 0
     - spare_0_5, spare_0_7, spare_0_4, spare_0_6
     - (25.3, 97.3)
     - (28.7, 81.1)
     - ``_79390_`` (INVx1)
     - ``spare_0_4_flop1``, ``spare_0_4_inverter1``
     - 35.8
   * - 1
     - spare_0_3, spare_1_3, spare_1_5
     - (26.8, 96.3)
     - (31.1, 75.7)
     - ``load_slew94773`` (BUFx2), ``_79389_`` (INVx1)
     - ``spare_1_3_flop0``
     - 8.5
   * - 2
     - spare_lane2_0, spare_1_4, spare_2_6, spare_1_7, spare_1_6
     - (37.9, 113.3)
     - (36.7, 78.7)
     - ``_79391_`` (INVx2)
     - ``spare_lane2_0_flop0``, ``spare_lane2_0_inverter1``
     - 17.7
   * - 3
     - spare_2_4, spare_lane3_0, spare_3_6, spare_2_5, spare_2_7
     - (51.7, 117.9)
     - (51.5, 78.4)
     - ``load_slew94774`` (BUFx2), ``_79393_`` (INVx1)
     - ``spare_2_4_flop0``, ``spare_2_4_buffer0``
     - 22.4
   * - 4
     - spare_3_4, spare_3_7, spare_3_5
     - (64.2, 109.2)
     - (62.9, 76.0)
     - ``_79392_`` (INVx2)
     - ``spare_3_7_flop1``, ``spare_3_7_inverter0``
     - 27.3
   * - 5
     - spare_1_0, spare_0_0, spare_4_1, spare_4_2, spare_4_3
     - (38.4, 11.5)
     - (40.0, 23.6)
     - ``_79394_`` (INVx1)
     - ``spare_1_0_flop1``, ``spare_1_0_buffer0``
     - 33.0
   * - 6
     - spare_2_0, spare_3_1, spare_5_1
     - (74.7, 5.8)
     - (48.4, 46.3)
     - ``_79396_`` (INVx1), ``load_slew96960`` (BUFx2), ``rebuffer102403`` (BUFx4f)
     - ``spare_2_0_flop1``, ``spare_2_0_inverter1``
     - 13.8
   * - 7
     - spare_5_2, spare_5_0
     - (113.7, 60.6)
     - (79.8, 62.5)
     - ``load_slew94775`` (BUFx3), ``_79395_`` (INVx1)
     - ``spare_5_2_flop0``, ``spare_5_2_inverter0``
     - 19.7
   * - 8
     - spare_6_3, spare_6_2, spare_6_0
     - (141.0, 60.9)
     - (85.3, 71.4)
     - ``_79397_`` (INVx1), ``load_slew108265`` (BUFx2), ``load_slew96961`` (BUFx10)
     - ``spare_6_2_flop0``
     - 17.7
   * - 9
     - spare_lane9_0, spare_5_3, spare_6_1, spare_7_2, spare_7_1, spare_7_3, spare_7_0
     - (155.5, 58.2)
     - (91.8, 67.4)
     - ``_79398_`` (INVx3), ``rebuffer101854`` (INVx4), ``rebuffer101855`` (INVx4)
     - ``spare_7_1_flop0``, ``spare_7_1_inverter0``
     - 19.8

In lanes 3 and 5 the QN of the spare flop (SDFHx1) would drive about 20 um to the D pin of ``first_d5`` and end at 83.6 and 85.1 ps at SS, against 80 ps. There the module's BUFx2 (``buffer0``) drives the run, and the QN drives only the buffer and its own scan successor. The buffer keeps the polarity, so neither lane needs an inverter.

In lane 5 the whole chain stands in the elbow near its south edge, 10.1 um from the lane's logic. The spare flop ``spare_1_0_flop1`` takes the inverted flag from the QN net of ``first_d4`` (``_08198_``), and its QN, the true flag one cycle later, drives ``spare_1_0_buffer0``, whose output takes the D pin of ``first_d5`` from the inverter ``_79394_``. That inverter is left without a load.

In lane 7 ``first_d4`` stands in the span of lane 6 above its banks, 4.0 um from the logic of lane 7, and ``first_d5`` stands in the elbow. The flag leaves ``first_d4`` through ``load_slew94775`` beside it, which drives 28.8 um of routed wire to ``_79395_`` at (87.8, 62.2) um next to ``first_d5``. The spare flop ``spare_5_2_flop0`` takes the inverted flag from the QN net of ``first_d4`` (``_08199_``). Its QN drives ``spare_5_2_inverter0``, and the inverter takes the input of ``load_slew94775`` off ``_08199_``, so the long run keeps its buffer and its route.

.. list-table:: New and changed nets of lanes 5 and 7, with the transition of each driver at SS
   :header-rows: 1

   * - Net
     - Driver
     - Loads, new ones marked (new)
     - Wire (um)
     - Load (fF)
     - Input transition (ps)
     - Transition (ps)
   * - ``_08198_``
     - ``g_lane[5].u_lane.first_d4/QN`` (SDFHx2)
     - ``_79394_/A``, ``u_tap_bank.rdata[43]/SI``, ``spare_1_0_flop1/D`` (new)
     - 12.6 + 8.0
     - 5.20
     - 19.3 (CLK)
     - 61.3
   * - ``spare_1_0_flop1_scan``
     - ``spare_1_0_flop1/QN`` (SDFHx1)
     - ``u_cmul.bc_low[5]/SI``, ``spare_1_0_buffer0/A`` (new)
     - 1.6 + 2.6
     - 1.78
     - 19.1 (CLK)
     - 43.9
   * - ``lane5_first_delayed``
     - ``spare_1_0_buffer0/Y`` (BUFx2)
     - ``g_lane[5].u_lane.first_d5/D`` (new)
     - 22.4
     - 4.43
     - 43.9
     - 37.6
   * - ``_08199_``
     - ``g_lane[7].u_lane.first_d4/QN`` (SDFHx1)
     - ``u_tap_bank.rdata[43]/SI``, ``spare_5_2_flop0/D`` (new)
     - 0.7 + 8.9
     - 2.74
     - 20.0 (CLK)
     - 57.1
   * - ``spare_5_2_flop0_scan``
     - ``spare_5_2_flop0/QN`` (SDFHx1)
     - ``u_update.sign_store[12][1]/SI``, ``spare_5_2_inverter0/A`` (new)
     - 0.6 + 0.5
     - 1.30
     - 20.2 (CLK)
     - 38.5
   * - ``lane7_first_delayed``
     - ``spare_5_2_inverter0/Y`` (INVx1)
     - ``load_slew94775/A`` (new)
     - 10.2
     - 2.36
     - 38.5
     - 42.3

Names in the table drop the suffixes ``$_DFF_P_`` and ``$_DFFE_PP_``, and the prefix ``g_lane[N].u_lane.`` of a load. Each spare flop also leaves its module's low tie at D, and the spare inverter and buffer leave it at A. A changed net keeps its routed length from the DEF, and the first figure of its wire is that length, while every new connection is estimated as the Manhattan distance between pin centres. None of the change was routed or extracted. The load is the pin capacitance of the SS Liberty plus 0.173 fF per um of wire, the platform's signal wire value (``setRC.tcl``), without wire resistance. The extraction gives ``_08198_`` 1.50 fF for its 12.6 um as routed, 0.12 fF per um, so the estimate is on the high side. Without the buffer the QN net of ``spare_1_0_flop1`` would carry 21.6 um and 4.85 fF and end at 85.1 ps. Before the change the two QN nets of ``first_d4`` end at 46.5 and 37.7 ps on the extraction.

The transitions and the timing below come from a timing session on the DEF and extraction of release 2.0 with the SS and FF Liberty of all three thresholds and the macros, ``constraints/func.sdc`` with the grade and propagated clocks. The change was made in its netlist, and the touched nets were taken off the extraction and given the loads above. Clock arrivals are the latest arrival of the rising edge at SS.

.. list-table:: Clock arrival at SS and slack of the new paths in lanes 5 and 7 (ps)
   :header-rows: 1

   * - Lane
     - Spare flop clock
     - ``first_d4`` clock
     - ``first_d5`` clock
     - Setup at SS, spare flop to ``first_d5``
     - Setup at SS, ``first_d4`` to spare flop
     - Hold at FF, into and out of the spare flop
     - Before, ``first_d4`` to ``first_d5``, setup at SS and hold at FF
   * - 5
     - 273.2
     - 277.6
     - 281.7
     - +694.6
     - +695.4
     - +32.2, +33.3
     - +705.0, +25.1
   * - 7
     - 286.6
     - 293.2
     - 288.3
     - +603.5
     - +696.4
     - +22.8, +43.4
     - +623.5, +34.4

The spare flop is clocked 4.4 ps before ``first_d4`` and 8.5 ps before ``first_d5`` in lane 5, and 6.6 and 1.7 ps before them in lane 7. The worst slacks of the layout in this session stay at +17.6 ps for setup at SS and +9.3 ps for hold at FF, and no net exceeds 80 ps.

On the release 1.1 layout the modules on a lane's gate stood in the lane's span near its banks, while the flag chains of lanes 5 and 7 stood in the elbow or in the span of another lane. That layout left three ways for such a lane: two runs of about 82 um each from a module on the lane's own gate, a flop of an elbow module on the ungated clock, which also samples while the lane's gate is closed and can then hold a newer value than the flop of the RTL change, or new base layers. The lane rule of release 2.0 puts spare_1_0 4.1 um and spare_5_2 8.2 um from the logic of lanes 5 and 7, and ``first_d4`` of both lanes stands within 10.1 um of that logic. Lanes 5 and 7 therefore take 33.0 and 19.7 um of new wire, within the 8.5 to 35.8 um of the ten lanes, and none of the three ways is needed. The rule places modules by the densest flop of a lane and not by the flag chain, so on another netlist a chain can again stand far from the modules, and the table above then shows it as a long new wire.

Mix and pitch against these changes
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Change
     - Spare cells
     - Modules
   * - Two gates
     - 2 gates
     - 1
   * - A new flop and four gates
     - 1 flop, 4 gates
     - 1
   * - Output stall flag of release 1.2 (above)
     - 1 flop, 20 gates, 1 inverter, 4 buffers
     - 5
   * - First-term flag delayed in one lane, release 2.0 (above)
     - 1 flop, with an inverter or a buffer in eight lanes
     - 1

A module holds two flops, nine gates and two inverters, so it serves a two-gate change and a change with a new flop and four gates. The output stall flag is far larger than either, because a new word needs a full decode of both held addresses and shares only the zero tests of bits 7:4 with the existing decodes. Each of its two decodes took the two NOR2, the AOI22, the two NAND2, the AND2 and the OR2 of one module (spare_2_0 and spare_1_0), and left the XOR2, the inverters and one buffer. Of the five modules at the register port, spare_3_0 and spare_4_0 are still whole after release 1.2, so they hold the decodes of one more bit of this kind, or of two or three bits that share their decode with STATUS.

The pitch served the change except at the south edge, where the write address flops stand in the pin strip about 16 um from the nearest module, so three of their nets end at 68.9 to 74.4 ps at SS. Every other tapped net stays under 69 ps, and the long runs between modules are driven by the modules' buffers. On the release 1.1 layout the limit in the lanes was the clock of a module, which followed the span, while the logic that a change reaches had moved out of the spans towards the elbow. The lane rule of release 2.0 puts modules on each lane's gate near that logic, and the delayed flag then takes at most 35.8 um of new wire in a lane.

Derivative on a rectangle
-------------------------

``solent_sic_r`` is the same netlist as the L, at LANES = 10, on a rectangle of 168.264 by 125.82 um that sits directly south of the transmit front end of a second SoC. The rectangle is as wide as the L and holds the L's core area: with the core margin of 1.08 um the core is 166.104 by 123.66 um, 20,540 um2, so the netlist starts at the same utilization. The die is 466 rows of 0.27 um high and 3,116 sites of 0.054 um wide, and its 21,171 um2 stand under the locked limit of 21,172 um2. Its files are ``flow/solent_sic_r/``: ``setup.tcl`` (outline, bands, lane spans, density quarters, spare rules and the extraction it times on), ``floorplan.tcl``, ``clock.tcl`` (the L's settings), ``eco.tcl``, ``threshold.tcl``, ``txref_pins.txt`` and ``pin_assignment.txt``.

Bands and macros
~~~~~~~~~~~~~~~~

.. list-table:: Regions of the derivative
   :header-rows: 1

   * - Region
     - Contents
   * - North band, middle
     - Both alignment memories, flush with the core's top, facing each other across a channel of 21.6 um under the transmit pins (stream 0 turned MY at x = 64.96 um, stream 1 turned R0 at x = 94.93 um). The port, write and broadcast registers stand in the channel.
   * - North band, either side
     - Lanes 0 and 1 west of the memories as a pair facing each other, lanes 2 to 4 east of them, each facing west
   * - South band
     - Register port logic at the middle, under its pins (x = 66.85 to 101.41 um). Lanes 5 and 6 west of it facing east, lanes 7 to 9 east of it facing west, so that every south lane faces the port and the tap readback
   * - Middle band
     - 31.6 um high between the tap banks of the two bands. Accumulation tree and residual towards the west edge and its receive pins, sequencer and adaptation control at the centre, tap readback beside the register port

A lane is a column of its history bank at the band's edge and its tap bank inward, pins facing the lane's logic (R0 or MY). The two banks stand 1.18 um apart, two halos and 0.1 um, which leaves no row between them but lets the tap bank's read wires cross the column on M2 and M4. With the banks 0.1 um apart only M6 crossed the south columns, and global routing overflowed over lane 6. Each lane's span is the width that its column takes in its band, from the band's edge to 6.5 um past the tap bank, where the pin-side strip ends. The halos, pin-side strips and taps are those of the L.

The floorplan was settled at placement and global route, one change at a time, on the prototype runs below. The figures are the flow's own: the worst slack and total negative slack at placement with ideal clocks, the density of each quarter at global placement as the place stage log gives it (tap cells counted), the global router's gcell edges over capacity after its first routes and before detailed routing, and setup at SS and hold at FF after the threshold stage. Cell area there counts the tap cells. These runs timed on the router's own extraction with the L's floor of +17.7 ps, before the timing and repair of the next section, so their setup and area figures are not those of the release.

.. list-table:: Floorplan trials of the derivative
   :header-rows: 1

   * - Trial
     - Change and reason
     - Density SW/SE/NW/NE (%)
     - Placement WNS / TNS (ps)
     - Overflow
     - Setup / hold (ps)
   * - 1
     - The plan as written, the L's pair rule on both sides of the memories
     - 48.8/53.8/53.3/53.9
     - -118.9 / -10,567
     - not routed
     - not routed
   * - 2
     - Lane 2, turned MY, had its logic west of its banks under the memories, so the east lanes face west
     - 49.1/53.6/52.9/54.3
     - -94.6 / -10,063
     - 29 edges, 12 before detailed routing
     - +8.4 / +10.5
   * - 3
     - A channel of 10.8 um between the memories: lane 2 drifted further, taken back
     - 49.3/53.3/53.1/54.3
     - -100.7 / -11,042
     - not routed
     - not routed
   * - 5
     - A south channel of 10.8 um under the memories' channel, where the broadcast comes down
     - 50.4/52.2/53.4/54.0
     - -98.0 / -11,489
     - 12, then 4 over lane 5's tap bank
     - +16.4 / +9.9
   * - 6
     - Banks 1.18 um apart, so that crossings get M2 and M4 at the tap read pins
     - 50.6/52.2/53.4/53.8
     - -81.9 / -8,287
     - 2, then 3
     - +10.8 / +6.4
   * - 7
     - Register port at the middle of the south edge: the readback gathers all ten lanes at the centre, and its read bus crossed the columns to the southwest corner
     - 50.3/52.3/53.3/54.2
     - -115.9 / -9,810
     - 3, then 2 (lane 6's own write data across its column)
     - +17.9 / +7.7
   * - 8
     - The lanes west of the port face east, towards the port and the readback (kept)
     - 50.9/52.2/53.0/53.8
     - -64.3 / -6,489
     - none before detailed routing
     - +16.9 / +10.2
   * - 9
     - Trial 8 with a channel of 10.8 um between the memories: worse at placement, taken back
     - 50.9/51.8/52.9/54.3
     - -88.0 / -9,179
     - none
     - +16.2 / +9.8

Trial 4 took trial 2 through the threshold stage. The release layout keeps trial 8's floorplan with its pins moved onto the tracks (section Pins below), its power stacks of three cuts and its tree buffers every 50 um. The worst paths of every trial are the lane-local multiplier stages, as in the L; the tree and residual paths stay between -8 and -35 ps before repair. Lane 2 still places part of its logic in the memories' channel, and its wires cross the east memory on M6.

Pins
~~~~

The 66 transmit reference ports stand alone on the north edge, on M5 at a pitch of 0.288 um from x = 74.796 to 93.516 um, above the memories' channel, in the written order of ``flow/solent_sic_r/txref_pins.txt`` (``tdata[0]`` to ``tdata[31]``, ``tvalid``, ``tready``, ``tdata[32]`` to ``tdata[63]`` from west to east). That file is the order handed to the transmit front end. Receive in and cancelled receive out (132 ports) stand on the west edge on M4 at 0.288 um, from y = 44.172 to 81.900 um at the middle band, receive in to the north. The register port, then ``s_axil_aresetn``, ``s_axil_aclk``, ``clk``, ``rst_n`` and ``scan_en``, stand on the south edge on M5 at 0.288 um from x = 67.93 um, under the register port. The 31 pairs of scan ports are spread evenly along the free lengths of the west, south and east edges, each ``scan_in`` beside its ``scan_out``, and the stitcher gives each chain the pair nearest to its flops.

These places were set by rule in the floorplan of the first routed layout and written from it by ``scripts/pin_assignment.tcl`` into ``flow/solent_sic_r/pin_assignment.txt`` (commit 37a6552). The rule had left the west and east pins and the south scan pins off the tracks of their layers, which the router's own check marked at 194 pins, so each was moved to its nearest track (at most 0.024 um) and the file written again from the routed layout of commit 26ca9ec. Every pin now stands on a track of its layer (M4: offset 0.012 um, pitch 0.048 um across the west and east edges; M5 the same along the north and south edges). The floorplan places every port from that file, through ``flow/place_pins.tcl`` as the L does, and the pin assignment check holds every later layout to it.

Power grid, clock and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~

The power grid is the L's (``flow/pdn.tcl``), whose straps follow from the die's origin, except that a stack from M5 to M8 in the core takes three cuts where the L's takes six (``core_stack_cuts``). The middle band's clock trunks follow M8 straps there, and with six cuts the stacks under them took enough of M6 that gcell edges beside the trunks ended over capacity at global routing (run record Release 3.0). The clock stage takes the L's settings (``flow/solent_sic_r/clock.tcl``) but for the distance between tree buffers, 50 um in place of 60 um: leaf gates of at most 8 flops within 20 um, the tree on M6 and M7 in LVT buffers, each macro's clock hung above the leaf drivers of its input flops. With 60 um a level-4 net of the tree, already driven by a BUFx16f, reached 51 ps at a clock pin once routed. Every lane bank's clock leads its flops by 27.2 to 55.7 ps at SS, and the alignment memories', which the stage leaves as built, by 27.1 and 62.5 ps (clock stage log). The 31 chains hold 149 to 272 flops, 18,516 um from port to port, against 16,843 um on the L, since the scan ports stand farther from the lanes.

Timing and repair after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative times its routed layout on the extraction of the hand-off SPEF, OpenRCX with the kit's rules and via resistances (``extract_timing`` in ``flow/solent_sic_r/setup.tcl``), and reads its constraints again on the extracted wires, since the port budgets count from a mean clock arrival that is taken when they are read. The router's own extraction, which the L keeps, reads 10.3% more wire capacitance and no via resistance, so its setup slack lies below the sign-off's by a credit that differs from endpoint to endpoint: 0.26 to 9.2 ps on the derivative's first routed layout (run record Release 3.0). A floor in those terms is either unsafe for the endpoints with the least credit or gives away slack on all others. On the new extraction the router's timer read the worst path 0.04 to 0.22 ps below the sign-off's, and the constraints read again gave the worst hold, a scan input port path, as the sign-off gives it.

.. list-table:: Floors of the derivative's repair after routing
   :header-rows: 1

   * - Floor
     - Value
     - Reason
   * - Setup at SS
     - +21.3 ps
     - The goal of +21.2 ps and 0.1 ps for the rounding of the reports. The router's timer on this extraction reads at most 0.22 ps below the sign-off, which is kept as margin.
   * - Drive strength given back
     - on paths with over 60 ps
     - Repair before routing sized cells on estimated wires. The ECO stage gives that drive strength back where a path keeps 60 ps, which the threshold stage could not use up, and leaves the paths nearer the floor to that stage, which turns their slack into lower leakage.
   * - Hold at FF
     - +9.0 ps
     - The goal of +8.3 ps and 0.7 ps in hand. Hold is repaired only at the ends that miss it, since the router otherwise pads every end that meets hold narrowly (990 buffers on the first layout for one end that missed).

The ECO stage sizes cells up to the setup floor where routing leaves setup short, gives drive strength back, repairs the hold ends that miss, and routes the changed nets. The threshold stage then holds the setup floor alone, so a layout that routing leaves above it trades the surplus for leakage. On the release layout the ECO stage began at +24.93 ps with hold at +8.57 ps, gave back 221 um2 of design area, repaired hold with 8 buffers to +9.00 ps and ended at +24.96 ps, and the threshold stage ended at +21.34 ps against its floor of +21.30 ps.

Spares and density
~~~~~~~~~~~~~~~~~~

Spare modules stand at the points of the 21.6 um grid laid over the rectangle, 48 of them, with the module, pitch and tie rules of the L. The rule for a module's clock follows from the outline alone: a module in a lane's span joins that lane's datapath gate, one in the register port's region takes ``s_axil_aclk``, and the middle band and the memories' channel take the ungated core clock. The lane and register port rules of release 2.0 then hold as on the L: two modules on each lane's own gate within 21.6 um of its logic, and one ``s_axil_aclk`` module within 8 um of the register port's write address and data flops. The placed layout has 50 modules, two added for lanes and five moved to another clock, 850 cells and 88.9 um2 (place stage log).

At the first placement every quarter of the die stands under the limit of 60% by the floorplan check, and utilization is 51.9%, within 0.5 points of 52% (figures in Solent-SIC integration, section Derivative solent_sic_r).

Floorplan check of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_floorplan.tcl`` reads the outline from the DEF and applies the rectangle's rules to a die of four corners: the outline of 168.264 by 125.82 um and its core, utilization at 52% within 0.5 points, four density quarters, the transmit reference alone on the north edge in one run in its written order, receive on the west, the register port, clocks and resets on the south, scan ports off the north edge, macros turned R0 or MY and facing their logic, halos, strips, chains, spares and layers. ``make check-floorplan BLOCK=solent_sic_r`` runs it at the floorplan, at global placement and on the placed layout, and sees it fail on three small rectangular cases in ``tests/cases``: a transmit reference pin on the west edge, two transmit pins swapped against a written order, and a lane with one spare module near its logic.

Output clip flag (release 3.1)
------------------------------

Release 3.1 adds STATUS bit 1, RXOUT_CLIP, to both released layouts in their metal layers alone, from their own spare modules. The flag and its edges are given in the specification (section Output clip flag) and the interface. The change starts from each routed release database, whose DEF must have the sum recorded in ``eco/clip_flag/BLOCK.sha256``, and it may change M2, M3, M4 and the cuts V1, V2 and V3 alone, so every other mask of the release is reused. No cell is added, removed, moved or resized.

Routing with every other wire held
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The stage of release 1.2 destroyed the wires of every touched net and let the router route them again, so tapped nets were rerouted whole, neighbours moved and long runs climbed to M6 and M7, which re-cut twelve masks. The stage of release 3.1 (``make clip-flag-eco``, in ``build/BLOCK/clip_flag/eco/``) works in four steps:

1. ``flow/clip_flag.tcl`` opens the routed database, connects the spare pins of the block's mapping (``flow/BLOCK/clip_flag.tcl``) and writes ``changes.txt``, every net whose pins change: a new net, a tapped net that gains pins, or a net that loses a pin (a tie, or the net that a cut leaves). For a tapped net it names the old pin that the branch starts from, the nearest one to the new pins, scan pins aside, or the one that the mapping names.
2. ``flow/route_held.tcl`` reads the patched DEF into a scratch copy. Every net not in the list becomes special, with its routed shapes as special wires, which the router keeps as they are and routes around. The old wires and pins of a tapped net go to a special net of their own, and the net keeps only its tap pin and its new pins. The router then routes the listed nets on M2 to M4.
3. ``flow/splice_routes.py`` splices the new wires into the patched DEF. A tapped net keeps every old wire and gains its branch, which ends on its tap pin beside the old via. A new net and a net that lost a pin take the new wires.
4. ``flow/clip_flag_timing.tcl`` times the spliced layout on the block's own extraction and writes ``nets.txt`` (every changed net: driver, load, wire, slew at SS and the slack through a tapped net before and after) and ``paths.txt``.

The scratch router reports every tap as a short and a small M1 area between the net and its held copy, since they are different nets there. The step stops on any other marker that involves a changed net or a held copy, since a spacing rule between the branch and the net's own old wire holds in the spliced layout too. The spliced layout is judged by the sign-off's routing, DRC and LVS checks, and ``make check-masks`` compares each layer of its GDS with the released GDS.

Reading the bases before mapping
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``scripts/clip_taps.tcl`` reads a released layout on the sign-off's own SS extraction: its worst setup slack, the residual stage, and the driver, load, arrival and slack of each candidate tap. The detect of each part is a net that is true when the difference is in range, the AO32 that feeds the saturation multiplexers of its 15 lower bits. On the L each of the two also has a buffered copy, which drives those multiplexers. Signal names are those of the synthesized netlist, the same on both blocks.

.. list-table:: The released bases at SS on the sign-off's extraction (``scripts/clip_taps.tcl``)
   :header-rows: 1

   * - Figure
     - ``solent_sic``
     - ``solent_sic_r``
   * - Worst setup slack, and endpoints within 10 ps of it
     - +21.3 ps, 506 (22 at the residual register)
     - +21.4 ps, 562 (23 at the residual register)
   * - Residual stage, worst slack
     - +24.0 ps
     - +22.4 ps
   * - I detect (in range): driver, load, arrival, slack
     - ``net103143``, BUFx3 copy of ``_16711_``: 7.5 fF, 1022.2 ps, +24.8 ps
     - ``_16711_``, AO32x2: 7.6 fF, 1036.5 ps, +24.4 ps
   * - Q detect (in range): driver, load, arrival, slack
     - ``net103026``, BUFx4f copy of ``_16933_``: 9.3 fF, 1020.9 ps, +24.5 ps
     - ``_16933_``, AO32x2: 9.2 fF, 1038.7 ps, +22.4 ps
   * - Result stage 10, inverted (``_02173_``): slack
     - +570.6 ps
     - +543.9 ps
   * - Result stage 11, inverted (``_02174_``), and every copy of it
     - +27.0 ps, the copies +27.0 to +40.6 ps
     - +26.8 ps, the copies +26.8 to +38.7 ps

Arrivals count from the clock source, with about 265 ps of insertion. The goal of the setup slack is +21.2 ps, so the residual stage has 2.8 ps to give on the L and 1.2 ps on the derivative. The detect nets drive the saturation multiplexers right ahead of the residual register, so any load on them delays those paths. Stage 11 selects the receive sample of each branch, so every net of it also lies on the residual stage's paths. Stage 10 has more than half a period to spare.

The one gate after the detect does not fit on either base within the setup goal. The first mapping took both stages of the valid through an AND2 beside the stage flops and tapped the detects' buffered copies, and the L's stage timing fell from +18.1 to +7.4 ps, since the stub on stage 11 alone cost about 7 ps. The second takes the second result cycle from a spare flop that holds stage 10 one cycle later, so nothing touches stage 11, and taps each detect from the old pin nearest to a module. The sign-off then reads +19.5 ps on both, with the worst path on the Q detect of the L (``rebuffer103057``, 9.3 to 11.4 fF) and on the I detect of the derivative. The third tapped the derivative's I detect at its driver instead, and its stage timing fell a further 0.7 ps. No spare module stands within a few um of the detects, and the pin of the gate alone adds about 0.6 fF to a net whose loads are all on the stage's worst paths. The change is mapped as the second attempt, with the setup goal missed by 1.7 ps on both (run record Release 3.1).

Mapping
^^^^^^^

The clip register is a spare flop beside the detects, fed by one AOI22 whose inputs are the two in-range nets and the two inverted result cycles, so that its output is the qualified clip. The second result cycle comes from a spare flop that holds stage 10 one cycle later. The flag is a spare flop near the register port's reset copy, set from the clip register through an OR2 and an AOI22 whose fourth input stays high. The clear is decoded beside the register port's write flops in seven gates and driven to the flag by a BUFx4. The read joins read data bit 1 ahead of its flop through an OAI21 that takes the decoded read of 0x010, the inverted flag and the inverted old data bit. All three flops are on ungated ``clk`` leaves of modules outside the lanes, and every run longer than its driver carries at 80 ps has a spare buffer at its start.

.. list-table:: Mapping on the L
   :header-rows: 1

   * - Function
     - Spare cells
     - Clock and arrival at SS
     - Taps
     - Layers, new wire
   * - Second result cycle
     - ``spare_0_1``: flop0, AND2 of stage 10 and the flop
     - flop0 on ``clknet_leaf_146_clk``, 266.5 ps
     - ``_17936_`` (stage 10, from its driver), ``_02173_`` (stage 10 inverted)
     - M2 to M4, 49 um
   * - Clip register
     - ``spare_0_2``: AOI22, flop0, BUFx4
     - flop0 on ``clknet_leaf_176_clk``, 267.9 ps (residual register 263.2 to 270.4 ps)
     - ``net103143``, ``net103026``
     - M2 to M4, 81 um
   * - Clear
     - ``spare_register_port``: 2 NAND2, 2 NOR2, AND2, OR2, OAI21, BUFx4; ``spare_2_1``: BUFx4 of write data bit 1 inverted
     - none
     - ``_10830_``, ``_11957_``, ``_46422_``, ``_08041_``, ``_08048_``, ``_08049_``, ``_07973_``, ``_00600_``
     - M2 to M4, 104 um
   * - Flag
     - ``spare_2_1``: flop0, OR2, AOI22
     - flop0 on ``clknet_leaf_120_clk``, 268.4 ps
     - ``_08051_`` (core reset copy, inverted)
     - M2 to M4, 16 um
   * - Read
     - ``spare_2_1``: 2 NOR2, AND2, NAND2, INVx1, OAI21, BUFx2
     - none
     - ``_10930_``, ``_10949_``, ``_10922_``, ``_10931_``, ``_10943_``; the flop's D moves from ``net108188`` to the OAI21's buffer
     - M2 to M4, 77 um, and 44 um for the old data bit to its inverter

.. list-table:: Mapping on the derivative
   :header-rows: 1

   * - Function
     - Spare cells
     - Clock and arrival at SS
     - Taps
     - Layers, new wire
   * - Second result cycle
     - ``spare_0_2``: BUFx2 of stage 10 inverted; ``spare_1_2``: INVx1, flop1
     - flop1 on ``clknet_leaf_160_clk``, 287.7 ps
     - ``_02173_``
     - M2 to M4, 38 um
   * - Clip register
     - ``spare_1_2``: AOI22, flop0, BUFx4
     - flop0 on ``clknet_leaf_160_clk``, 287.7 ps (residual register 274.5 to 287.6 ps)
     - ``_16711_``, ``_16933_``
     - M2 to M4, 56 um
   * - Clear
     - ``spare_register_port``: 2 NAND2, 2 NOR2, AND2, OR2, OAI21, BUFx4
     - none
     - ``_10830_``, ``_11957_``, ``_46422_``, ``_08041_``, ``_08048_``, ``_08049_``, ``_07973_``, ``_00600_``
     - M2 to M4, 99 um
   * - Flag
     - ``spare_3_2``: flop0, OR2, AOI22, BUFx4; ``spare_3_1``: BUFx4 of the core reset copy
     - flop0 on ``clknet_leaf_206_clk``, 269.9 ps
     - ``_08051_``
     - M2 to M4, 85 um
   * - Read
     - ``spare_3_1``: 2 NOR2, AND2, NAND2, BUFx2; ``spare_3_0``: INVx1, OAI21, BUFx2
     - none
     - ``_10930_``, ``_10949_``, ``_10922_``, ``_10931_``, ``_10943_``; the flop's D moves from ``_10974_`` to the OAI21's buffer
     - M2 to M4, 110 um, and 21 um for the old data bit to its inverter

New wire is the length of the new nets and of the branches of tapped nets, read from the changed and released DEFs of the release build: 327 um on the L and 388 um on the derivative. The nets of the module ties that lose pins are routed again on M2 to M4 as well, within their modules. The change stage lists every changed net with its load, wire, slew at SS and the slack through it before and after (``nets.txt``), and the run record keeps the tapped nets of both blocks. Each mapping names one tap pin of its own. On the derivative the branch of ``_08048_`` starts from its flop's QN, since the nearest pin left no room for a second via beside a neighbour's wire end, and on the L the branch of ``_17936_`` starts from its driver, since from the nearest pin it ended one end-of-line space from the net's own old wire.

Faster grade
------------

``solent_sic_fast`` is the L at 1228.8 MHz, built from the patched copy of release 3.1 by a netlist of its own, and it takes the L's place in the first SoC's next spin. Its outline, core, pins, written pin assignment, transmit pin order, macro columns, halos, strips, power grid, spare grid, clock tree and scan are the L's, so its abstract equals the L's. Its files are ``flow/solent_sic_fast/``: ``design.json`` and ``design.mk`` (the sources, constraints and synthesis of the level), ``floorplan.tcl`` and ``clock.tcl`` (copies of the L's), ``setup.tcl`` (the L's outline, spare and density rules, with the derivative's extraction), ``eco.tcl`` (the derivative's repair after routing), ``threshold.tcl`` (its floor), ``block.mk``, and links to the L's ``txref_pins.txt`` and ``pin_assignment.txt``. Its constraints are ``constraints/solent_sic_fast/``, whose mode func sets the periods of 813.802 and 1627.604 ps with setup uncertainties of 24.415 and 48.829 ps and the same shares of each period for the port budgets as the L's, and whose mode shift is the L's.

What differs from the L
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - The L
     - The faster grade
     - Reason
   * - Synthesis
     - at the default effort, for 904.224 ps
     - for delay, for 813.802 ps
     - The multiplier, its carry-propagate add and the lane accumulator set the slack, and their depth comes from synthesis. For delay the netlist also came out smaller: 41,693 cells and 9,873.3 um2 against 43,048 cells and 9,974.9 um2 at the default effort, both for the new clock.
   * - Extraction of the routed layout
     - the router's own
     - the hand-off SPEF's, as the derivative's
     - With the router's extraction the trial read 6.6 ps below the sign-off. On the hand-off extraction the threshold stage read +0.11 ps where the sign-off read +0.09 ps.
   * - Repair after routing
     - limits and hold where they fail
     - the derivative's: limits, sizing up to the floor, drive strength given back on paths with over 60 ps, hold repaired at the ends under +9.0 ps
     - The trial with the L's stage left 291 slew limits of up to 80.5 ps on the hand-off extraction for the threshold stage.
   * - Threshold floor
     - +17.70 ps
     - +0.1 ps
     - The limit of 0 ps, the gap of -0.02 ps measured on the release layout, and 0.1 ps for the rounding of the reports. The floor is held alone, so the stage returns every cell that the clock does not need to a higher threshold.

The tree is the L's: leaf gates of at most 8 flops within 20 um, the tree on M6 and M7 in LVT buffers every 60 um, each macro's clock taken above the leaf drivers of its input flops, and the register tree balanced against the core tree within 12 ps. No clock arrival is moved for timing, since every stage met the new clock without borrowing (run record Release 4.0). The route stage keeps the L's reserve on the layers (0.25 on M2 to M5, 0.15 on M6 and M7), and global routing of the release layout ends with no gcell edge over capacity, so the three edges that the L leaves on M6 do not recur here.

The L's floorplan check applies unchanged (``make check-floorplan BLOCK=solent_sic_fast``): utilization 52.2% at the floorplan, quarters at 51.0%, 51.8% and 54.0% at the first placement, 31 chains of at most 272 flops, and two to five modules on each lane's gate within 21.6 um of its logic, with the register port module 4.7 um from its farthest address flop (the level's floorplan and placement logs). ``make views BLOCK=solent_sic_fast`` holds the level's abstract equal to the L's, line by line but for the line that names the tool, and sees a copy of the L's abstract with ``clk`` moved by one M5 track fail.

Release 4.1 clocks
~~~~~~~~~~~~~~~~~~

Release 4.1 keeps the floorplan, pins, grid and tree of release 4.0 and changes what hangs on the tree. Each register file port and each alignment memory has a clock gate of its own in the RTL, and the clock stage takes such a gate, found as a gate whose output reaches one macro pin alone, off the root with its pin. It then stands on the macro's branch beside the pin buffer that it drives, hung from the branch's head buffer, in the place that the copy of the lane gate held before. The head is raised until the macro leads its input flops by 25 ps, as for every macro, and the leads on the release layout lie between 31.5 and 62.3 ps. The 259 gates that synthesis infers on register enables are cloned to leaves of at most 8 flops within 20 um, as the lane gates are, each on the ungated clock.

A spare flop must be clocked with the flops that a change would connect it to. The level sets a reach of 10 um and a limit of 10 ps in ``flow/solent_sic_fast/clock.tcl``: after the tree, a spare module over 5 ps from the median clock arrival of the flops within reach, late at SS or early at FF, tries the four of their leaves that promise most and keeps the one measured nearest. A gated leaf is reached through an always-enabled copy of its gate on the gate's own clock net, with the module's tie-high net on its enable and ``scan_en`` on its test enable, and the copy takes the size that brings the module nearest, again after the repair. A module keeps its clock, since scan stitches it with that clock's flops, and one that serves a lane chooses among its lane gate's leaves. The stage fails if any spare flop ends over 10 ps from its median. On the release layout 10 of the 51 modules moved and the worst spare flop stands at -9.2 ps at SS and +8.7 ps at FF (``build/solent_sic_fast/cts/spare_clocks.txt``).

The threshold stage holds a floor of +8.1 ps at SS: the locked limit of 0, an ECO margin of +8 ps for later metal-only changes, the measured gap of 0 ps and 0.1 ps of rounding. The margin is the largest loss that a change's own paths took so far, 5.2 ps in release 3.1, with half again.

Adaptation hold (release 4.2)
-----------------------------

Release 4.2 adds CONTROL bit 1, CLIP_HOLD, to the release layout of release 4.1's ``solent_sic_fast`` in its metal layers alone, from its own spare modules. The function is given in the interface (section Adaptation hold) and the specification (section Adaptation hold). The change takes release 3.1's stage (section Output clip flag) with the level's mapping ``flow/solent_sic_fast/clip_hold.tcl``, starts from the routed database whose DEF must have the sum in ``eco/clip_hold/solent_sic_fast.sha256``, and changes M2, M3, M4, V1, V2 and V3 alone (``make clip-hold-eco``, in ``build/solent_sic_fast/clip_hold/eco/``). A mapping may name keep-out boxes of one layer (``route_keepouts``), which the router's scratch copy takes as obstructions, so that no new wire runs beside a critical wire of that layer. The keep-outs stand in the scratch copy alone.

Reading release 4.1 before mapping
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make clip-hold-taps`` reads release 4.1's layout on its sign-off's SS extraction with ``scripts/clip_taps.tcl``. Every lane and middle-band stage stands at the threshold floor, so 691 endpoints lie within 10 ps of the worst slack of +8.1 ps, 27 of them at the residual register, whose stage has +9.6 ps. The candidate taps read as follows.

.. list-table:: Candidate taps on release 4.1 at SS (``make clip-hold-taps``)
   :header-rows: 1

   * - Signal
     - Net, driver
     - Load (pins, wire), arrival
     - Slack
   * - Registered clip, inverted
     - ``_06173_``, the clip register's QN (SDFHx4)
     - 1.65 and 2.81 fF, 354.7 ps
     - +542.4 ps
   * - Stage 10, inverted
     - ``_01350_``, its flop's QN (SDFHx2)
     - 1.95 and 0.29 fF, 374.1 ps
     - +406.1 ps
   * - Parity (``error_parity``), inverted, at its flop
     - ``_01339_`` (SDFHx2), and its inverter ``_14218_``
     - 3.74 and 0.75 fF, 330.6 ps
     - +9.5 ps, both select the receive sample on the residual stage's paths
   * - Parity, the hold buffer's branch
     - ``net102152``, BUFx2 whose only load is a scan input
     - 0.54 and 0.05 fF, 371.0 ps
     - +661.2 ps
   * - Frame start, the branch to the frame snapshot's gates
     - ``net95252``, BUFx4
     - 2.64 and 2.90 fF, 740.5 ps
     - +57.6 ps
   * - Freeze of the frame, inverted
     - ``_06195_``, ``frame_freeze``'s QN, into the update register's AND5
     - 0.98 and 0.27 fF, 363.3 ps
     - +416.6 ps (the update register's input +67.2 ps, from the core reset)
   * - Core reset of the adaptation unit
     - ``net90621`` (true), ``net90630`` and ``net96880`` (inverted)
     - 3.1 to 5.7 fF of pins, 498 to 525 ps
     - +67.2, +435.3 and +316.8 ps
   * - Commit of a CONTROL write with strobe 0, inverted
     - ``net95786``, INVx2
     - 0.97 and 2.23 fF, 688.6 ps
     - +1059.6 ps
   * - Write data bit 1, inverted
     - ``_00600_``, its flop's QN
     - 1.56 and 0.32 fF, 384.7 ps
     - +526.9 ps
   * - Register reset, true
     - ``net90409``, BUFx3 beside the reset flop
     - 2.52 and 4.59 fF, 479.9 ps
     - +918.7 ps
   * - Read idle, and not idle
     - ``_11718_`` (INVx1) and ``_11716_`` (OR2x2) beside the read state
     - 0.5 and 2.8 fF of pins, 472 to 491 ps
     - +1250.0 and +1052.2 ps
   * - Read address decode (words below 4, address bit 0, not bit 1)
     - ``_11395_``, ``_11377_``, ``_11381_``
     - 0.5 to 2.5 fF of pins, 409 to 562 ps
     - +841.4 to +1123.2 ps
   * - Register value bit 1, its delay term
     - ``_11424_``, AO21 into the value's AO221, wired on M1 to M3
     - 0.45 and 0.04 fF, 663.6 ps
     - +1017.6 ps

Stage 11 and every net that selects the receive sample were left alone: the parity flop's own net and its inverter stand at +9.5 ps on the residual stage's paths, so the parity is taken from the hold buffer's branch, whose driver's input pin is the only load on the critical net. ``frame_group`` was not needed, since the hold is taken at the frame's start from ``error_parity``, which still holds the parity of frame n - 1 then. The read term enters the register value's AO221 through its delay input, since the value's own net ``_11426_`` and the read data ahead of it are wired on M5 and M6, which a net that loses a pin would lose with its old wires.

Mapping
^^^^^^^

The record of clips and its two flops stand in ``spare_0_1``, beside the residual and the result pipeline, the frame's hold in ``spare_1_1``, beside the frame start branch, and CLIP_HOLD and its read snapshot in ``spare_3_1``, the free register clock module nearest the read state. The two write inputs are buffered in ``spare_2_0`` on their way to ``spare_3_1`` and the read term is formed in ``spare_2_1`` beside the read decode. Every spare flop used is on an ungated leaf of its own clock, so it is clocked at every edge at which its register can load.

.. list-table:: Mapping on the faster grade
   :header-rows: 1

   * - Function
     - Spare cells
     - Clock, leaf and arrival at SS
     - Taps
     - Layers, new wire
   * - Record of clips, odd entry
     - ``spare_0_1``: flop0, NOR2, OR2, AND2, OAI21, BUFx4 to ``spare_1_1``
     - ``clk``, ``clknet_leaf_159_clk``, 263.9 ps (clip register 263.9 ps)
     - ``net102152``, ``_06173_``, ``_01350_``, ``net90621``
     - M2 to M4, 98 um with the shared taps' branches
   * - Record of clips, even entry
     - ``spare_0_1``: flop1, 2 INVx1, NOR2, 2 NAND2, XOR2 as an inverter, AOI22, BUFx2 to ``spare_1_1``
     - ``clk``, ``clknet_leaf_159_clk``, 264.0 ps
     - the same
     - M2 to M4, 41 um
   * - Hold of the frame
     - ``spare_1_1``: flop0, INVx1, AOI22 (record of the other parity), NAND2, OR2, OAI21, INVx1, NOR2 (core reset), AND2 into the freeze term
     - ``clk``, ``clknet_leaf_164_clk``, 263.2 ps (``frame_freeze`` 264.4 ps)
     - ``net95252``, ``net96880``, ``_06195_``; the AND5's E moves from ``_06195_`` to the AND2
     - M2 to M4, 52 um
   * - CLIP_HOLD
     - ``spare_2_0``: BUFx4 and BUFx2 of the write inputs; ``spare_3_1``: flop0, INVx1, NAND2, OAI21, AND2, BUFx4 to ``spare_1_1``
     - ``s_axil_aclk``, ``clknet_leaf_17_s_axil_aclk``, 280.2 ps (``cfg_freeze`` 279.9 ps)
     - ``net95786``, ``_00600_``, ``net90409``
     - M2 to M4, 162 um, 55 um of it the run to ``spare_1_1``
   * - Read snapshot
     - ``spare_3_1``: flop1, AOI22, BUFx2 to ``spare_2_1``
     - ``s_axil_aclk``, ``clknet_leaf_17_s_axil_aclk``, 280.2 ps
     - ``_11718_``, ``_11716_``
     - M2 to M4, 57 um
   * - Read term
     - ``spare_2_1``: 2 NAND2, INVx1, OAI21, BUFx4
     - none
     - ``_11395_``, ``_11377_``, ``_11381_``; the AO221's C moves from ``_11424_`` to the buffer
     - M2 to M4, 54 um

New wire is the length of the new nets and of the branches of tapped nets, 464 um in all, read from the changed and released DEFs of the same build. The branch of ``net95252`` starts from its driver, since the branch from the nearest pin shorted the net's own old wire on M2 and the next pin had no access point left. The change keeps off M4 in the band from x = 31.0 to 69.8 um and y = 15.0 to 21.5 um, where lane 5's tap read data runs in long M4 wires from the tap banks to the multipliers: the first route of the register side ran beside them on the next M4 track and cost lane 5's multiplier stages 11.2 ps. With the keep-out and the write inputs buffered south of the band, no endpoint within 10 ps of the worst lost more than 2.0 ps.
