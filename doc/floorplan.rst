Solent-SIC floorplan
====================

Solent-SIC is placed flat on an L-shaped die: a bounding box of W by H from which the northeast quarter, W/2 by H/2, is removed for the transmit front end. The router takes the L as a polygon die (a ``DIEAREA`` of six points), and its rows, power straps, pin placer and global router keep to the polygon, so the notch needs no blockage. OpenROAD reads the same DEF for the picture, the floorplan check and the early sign-off run. The notch holds nothing but the transmit reference pins on its two inner edges.

The layout scripts are in ``flow/`` and run in the router from the project's root. ``make floorplan`` builds the outline, macros, pins, taps, scan flops and power grid. ``make place`` places, stitches the scan chains and repairs. ``make picture`` draws the placed layout, and ``make check-floorplan`` holds the floorplan and both placements to the targets below.

The figures on this page come from the layout of release 1.1, built at commit 3382e63 in a fresh clone with an empty build folder by ``make signoff SIGNOFF_ARGS=--record`` and judged by the whole sign-off of that run (run record Release 1.1). Each figure names the stage log or run that gave it.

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

.. list-table:: Chains of the release 1.1 layout, place stage (``build/place/scan_chains.txt``)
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

Global placement is timing driven, with ideal clocks, a target density of 0.5 and the netlist left as it is, so the first placement measures the synthesized cells alone. The spare modules are created next (section Spare cells), and then the chains are stitched. Every data port then gets a BUFx4 buffer (``scan_en``, under case analysis at that point, gets none), and ``repair_design`` repairs slew (80 ps on data), capacitance and fanout against the SDC. ``scan_en`` is held at 0 by case analysis in the functional mode, and the repair would leave a constant net with all its loads, so the case analysis is lifted while it runs and ``scan_en`` gets its buffer tree. ``repair_timing`` then repairs setup with ideal clocks, so that the clock tree starts from met paths, and the detailed placer legalizes.

The place step fails on an unconstrained endpoint or any other gap that ``check_setup`` finds, on an SDC name that matches nothing, on a macro that is not fixed, is turned other than R0 or MY, overlaps another or leaves the core, on an illegal placement, and on a supply pin without a net or a supply net that ``check_power_grid`` finds broken.

The densities below are those of the quarters of the bounding box, by the definition of utilization above, each over the part of the core in its quarter.

.. list-table:: Placement of the release 1.1 layout
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Instances from synthesis
     - 41,351, of them 22 macros
     - floorplan stage log
   * - Density southwest, southeast, northwest, first placement
     - 50.5%, 51.7%, 53.9%
     - floorplan check on the first placement
   * - Spare cells
     - 48 modules, 816 cells, 85.4 um2
     - place stage log
   * - Port buffers
     - 207 on inputs, 136 on outputs
     - place stage log
   * - ``repair_design``
     - 9,353 buffers in 7,130 nets and 2,593 cells resized, for 7,363 slew and 34 capacitance violations
     - place stage log
   * - Setup WNS at SS after ``repair_design``
     - -138.7 ps
     - place stage log
   * - ``repair_timing``
     - 15,072 buffers inserted and 1,658 removed, 39,635 cells resized (28,201 of them to another threshold)
     - place stage log
   * - Setup WNS and TNS at SS, placed
     - +31.9 ps, 0 ps
     - place stage log
   * - Density southwest, southeast, northwest, placed
     - 61.1%, 60.1%, 62.2%, tap and end cap cells included
     - place stage log
   * - Threshold mix of the logic cells, placed
     - RVT 64.6%, LVT 22.5%, SLVT 12.9%
     - place stage log
   * - Global route estimate
     - 15.8% of the tracks used, 16 gcell edges over capacity at the end (1 on the placement of release 1.0), 0.0% of the die above capacity. The route stage's own global routing, with its layer reserves, ends with none
     - place stage log, route stage log

Setup repair sizes cells first, which met every path on this placement (+39.2 ps with its own margin), and then tries a round of buffering, which it keeps when the worst slack improves at all. On this placement the round added 15,072 buffers and inverters for 0.4 ps, and on that of release 1.0 it added 4,281 for 8.9 ps. The same script thus gave 11,343 more placed cells than release 1.0, 816 of them spares, and 2.7 points of utilization. A run that left buffering out of setup repair at placement kept the cell area at that of release 1.0 plus the spares, but ended with 2.0 ps less setup slack at SS than release 1.0, so the setting of release 1.0 was kept (run record Release 1.1).

The floorplan and place stages ran on 4 threads. The clock tree and the final routing move these figures, and the stage logs of those steps and the sign-off run give their own. The routing stage leaves 132 markers of the detailed router between the transmit reference pins and the notch, which it takes for an obstruction (an end-of-line spacing and a short on each pin). The routing check of the whole sign-off of release 1.1 finds no violation there, or anywhere else.

Equivalence of the placed netlist with the RTL is part of ``make ci``, and passed on the placed netlist of the release 1.1 layout in a working build with the same DEF. The whole sign-off of release 1.1 proved the final netlist equal to the synthesized one, and compared it with the RTL, where 1,174 of 27,454 compare points rest on 20,000 random cycles rather than a proof. The same three checks of the sign-off command also passed on the placed netlist, before routing (run record Release 1.1).

``build/place/`` holds the placed database, ``solent_sic.def``, the placed netlist ``solent_sic.v`` (tap cells left out, for equivalence), ``global.def`` of the first placement, ``timing.rpt`` and ``scan_chains.txt``, and after ``make picture`` the picture ``solent_sic.png``.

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
   * - layers
     - No flow script routes signals above M7, no signal wire or pin above M7, and a supply mesh on M8 and M9
     - floorplan, placed

``make signoff`` runs the floorplan check among the own checks. On the release 1.1 layout it passed every check of the table: 7 on the floorplan, the density on the first placement and 8 on the placed DEF. The pin assignment check runs beside it on the routed DEF, and is seen to fail on ``tests/cases/pin_assignment_moved.def``, which moves one port by a track.

The check is seen to fail on two outlines kept in ``tests/cases/``: ``txref_on_west_edge.def``, with one transmit reference pin on the west edge, and ``txref_pins_swapped.def``, with two of them swapped on the notch. ``make check-floorplan-bad`` passes only if the pins check fails on the first and the pin_order check on the second, and ``make check-floorplan`` runs it first.

Spare cells
-----------

The spare modules (Solent-SIC specification, section Spare cells) are placed by ``flow/spares.tcl`` in the place stage, right after the first global placement. Their grid points lie at (i + 1/2) times 21.6 um in x and y, eight columns and eight rows over the bounding box, and the 16 points in the notch are dropped, which leaves 48. A module's footprint is taken as 3.24 by 1.35 um. A point whose footprint would overlap a macro with its halo, a pin strip, the core margin, the notch or another module (with 5.4 um between modules) moves to the nearest free point on a 0.54 um raster. The script prints each module's grid point, the point it took and its clock in ``build/place/spares.txt``. The cells of a module are set down around its point, and the detailed placer legalizes them with the rest. On the routed layout every spare cell lies within 4.5 um of its module's point, in x plus y.

.. list-table:: Spare modules of the release 1.1 layout by clock (``build/place/spares.txt``)
   :header-rows: 1

   * - Clock of the flops
     - Modules
     - Where
   * - ``s_axil_aclk``, ungated
     - 6
     - The elbow within 30 um of the south edge, beside the register port
   * - ``clk``, ungated
     - 11
     - The rest of the elbow
   * - ``clk``, a lane's datapath gate
     - 31
     - The spans of the ten lanes, 1 to 5 modules a lane

Of the 48 points, 24 fell in macros, halos or strips, or too near a module already placed, and moved. Most of those are the points over the lane columns at the north and south edges, which moved to the logic in front of the banks. One point of the south arm's bottom row moved into the elbow near the south edge, and one point inside the east alignment memory moved below it, so both took ``s_axil_aclk``. The grid alone leaves lanes 2 and 6 without a point in their spans, since a span (16.4 um in the north arm, 16.6 um in the south arm) is narrower than the pitch, but moved points give lane 2 three modules and lane 6 one.

The clock stage splits each lane gate's sinks into leaf groups by place, and a spare flop joins the leaf gate of the group it stands in. Its report ``build/cts/spare_clocks.txt`` gives each spare flop's arrival against the median of the other flops within 10 um. On the release 1.1 layout the 62 flops on lane gates lie within -4.9 to +4.2 ps of their neighbours at SS (late) and -2.1 to +2.4 ps at FF (early), and the 34 ungated flops within -13.6 to +9.8 ps at SS and -4.2 to +6.9 ps at FF.

Two metal-only changes
----------------------

The spare cells of release 1.1 were tried on paper against two changes of the kinds that they are meant for: a status bit on the register port, with its decode and a sticky flop, and a lane control term delayed by one cycle. Neither change was made, simulated or timed. Places were read from the routed DEF of the release 1.1 layout at commit 3382e63, the DEF that ``make views`` maps into ``build/views/spares/solent_sic.spares.txt``. A wire length is the Manhattan distance between the centres of two cells, each taken as the cell origin plus half its size, and a connection to an existing net is measured to the nearest pin that stays on that net. Slacks and clock arrivals are those of the sign-off timing of the same layout in the functional mode, and the skews of the spare flops those of the clock stage report.

Status bit on the register port
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The bit reports that the sink of the cancelled receive stream has held a result word back, which is the case at every core edge where ``m_axis_rxout_tvalid`` is high and ``m_axis_rxout_tready`` low. It takes the unused offset 0x010 (word 4) of the register map.

.. list-table:: Register added by the change
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - 0x010
     - STATUS
     - RO, a write clears
     - 0 STALL
     - 0 after a core reset
     - 1 once the output has stalled since the flag was last cleared

A write to STATUS with ``s_axil_wstrb[0]`` set clears the flag at the edge that raises ``s_axil_bvalid``, whatever the data. The clear is held for one register cycle, so it acts at two core edges. A stall seen at the second of them sets the flag again, and a stall seen only at the first is lost. A read returns the flag as it stands at the edge that loads ``s_axil_rdata``, one register cycle after the edge that accepts the address, whereas the other registers return their value at the accepting edge. A register reset leaves the flag as it is.

The flag is ``spare_2_1_flop0`` in the ``clk`` domain, on ``clknet_leaf_232_clk``. Its D comes from an OAI21 whose OR inputs are its own QN and the clear, and whose third input is the inverted stall, so a stall sets the flag and the flag otherwise holds until it is cleared. The inverted stall is an OR2 of the inverted tvalid and of tready, taken next to the output buffer at the west edge (the tvalid flop stands at (6.1, 56.3) um and the port buffer of tready at (1.5, 63.0) um). The clear is a NAND2 of the inverted write decode and ``regs_core_rst_n`` (at (53.0, 24.4) um), so that the core reset clears the flag as well.

The write decode takes the held write address ``u_regs.write_address`` (flops at x = 42 to 50 um and y = 1 to 5 um), the write commit (``_48397_``, the AND2 of both held flags) and ``write_strobe[0]``. Of the existing decode of the register bank only the zero test of bits 7:4 (``_49850_``) fits word 4, because its other shared term (``_49854_``) also requires bit 2 low. The decode therefore takes eight gates: two NOR2 for bits 3, 8, 9 and 1, an AND2 of commit and strobe, two NAND2 (one of them for bit 2 and the zero test), the AOI22 and the OAI21 wired as a NOR2 and a NAND2, and an OR2 that adds bit 0 and gives the inverted clear.

The read decode takes the held read address ``u_regs.read_address`` (x = 43 to 47 um and y = 5 to 8 um) and the existing OR4 of its bits 7:4 (``_48530_``), in six gates of the same kinds (two NOR2, the AOI22 wired as a NOR2, two NAND2 and an OR2). It needs no term of the read state, because the read data register takes its input only with a response, and the held address is word 4 then only on a read of STATUS. The result joins the register term of bit 0 (``_10974_``, from the AO33 ``_48542_``) at the C input of the AO221 ``_48543_`` at (70.7, 23.9) um, which with the AO32 ``_48559_`` loads ``s_axil_rdata[0]``. The join is an OAI21 of the inverted decode, the QN of the flag and the existing term inverted by a spare inverter, so every address other than word 4 passes the existing term unchanged.

.. list-table:: Spare cells of the status bit, in modules spare_1_0, spare_0_2, spare_2_1 and spare_2_0 (centres at (32.0, 10.7), (10.4, 53.9), (52.0, 32.5) and (53.6, 10.7) um)
   :header-rows: 1

   * - Cell
     - Pins, with the pin each connects to and its wire in um
     - Wire (um)
   * - ``spare_1_0_nor0``
     - A ``_79570_/Y`` (write_address[3]) 26.0, B ``_79580_/Y`` (write_address[8]) 25.8
     - 51.8
   * - ``spare_1_0_nor1``
     - A ``_79582_/Y`` (write_address[9]) 26.8, B ``rebuffer107221/A`` (write_address[1]) 21.1
     - 47.9
   * - ``spare_1_0_and0``
     - A ``_48398_/A`` (commit) 21.0, B ``_49876_/C`` (write_strobe[0]) 15.0
     - 36.0
   * - ``spare_1_0_nand0``
     - A nor0 3.6, B nor1 2.5
     - 6.1
   * - ``spare_1_0_nand1``
     - A ``rebuffer107222/A`` (write_address[2]) 22.2, B ``_49851_/C`` (bits 7:4 zero) 18.1
     - 40.3
   * - ``spare_1_0_aoi0``
     - A1 and A2 nand0 2.3, B1 and B2 nand1 3.1
     - 5.4
   * - ``spare_1_0_oai0``
     - A1 and A2 aoi0 1.5, B and0 0.5
     - 2.0
   * - ``spare_1_0_or0``
     - A oai0 0.4, B ``_49851_/B`` (write_address[0]) 19.3
     - 19.7
   * - ``spare_0_2_or0``
     - A ``_53499_/B`` (tvalid inverted) 7.7, B ``_79560_/B`` (tready) 7.5
     - 15.2
   * - ``spare_2_1_nand0``
     - A ``spare_1_0_or0`` 40.4, B ``rebuffer107231/Y`` (regs_core_rst_n) 7.7
     - 48.1
   * - ``spare_2_1_oai0``
     - A1 flop0 QN 1.5, A2 nand0 0.7, B ``spare_0_2_or0`` 61.7
     - 63.9
   * - ``spare_2_1_flop0``
     - D oai0 1.5 (CLK, SE and SI unchanged)
     - 1.5
   * - ``spare_2_0_nor0``
     - A ``load_slew97511/Y`` (read_address[3]) 11.8, B ``load_slew97510/Y`` (read_address[8]) 10.1
     - 21.9
   * - ``spare_2_0_nor1``
     - A ``_48545_/Y`` (read_address[9]) 10.3, B ``_48530_/Y`` (bits 7:4 not zero) 16.6
     - 26.9
   * - ``spare_2_0_aoi0``
     - A1 and A2 ``load_slew97516/Y`` (read_address[1]) 12.6, B1 and B2 ``_48533_/Y`` (read_address[0]) 11.3
     - 23.9
   * - ``spare_2_0_nand0``
     - A nor0 2.3, B nor1 2.1
     - 4.4
   * - ``spare_2_0_nand1``
     - A aoi0 2.4, B ``load_slew97512/Y`` (read_address[2]) 13.5
     - 15.9
   * - ``spare_2_0_or0``
     - A nand0 1.3, B nand1 0.6
     - 1.9
   * - ``spare_2_0_inverter0``
     - A ``_48542_/Y`` (register term of bit 0) 22.0
     - 22.0
   * - ``spare_2_0_oai0``
     - A1 or0 0.8, A2 ``spare_2_1_flop0`` QN 23.0, B inverter0 1.1, Y ``_48543_/C`` 28.7
     - 53.6
   * - Total
     - 20 cells: a flop, 18 gates and an inverter
     - 508.4

Both crossings are single-cycle paths of one core period (904.2 ps), since ``s_axil_aclk`` is ``clk`` divided by two with rising edges aligned and every path between them is timed. The flag reaches the D pin of ``s_axil_rdata[0]`` from a ``clk`` edge at the next ``s_axil_aclk`` edge, less the setup uncertainty of 54.3 ps of the register clock, through one spare gate, the AO221, the AO32 and 51.7 um of new wire. The existing path from ``regs_core_rst_n`` into the same D pin passes eight cells, the same AO221 and AO32 among them, and has +345.3 ps at SS. The clear leaves the write address flops at an ``s_axil_aclk`` edge and must reach the D pin of the flag by the next ``clk`` edge, less 27.1 ps, through seven spare gates and the 40.4 um between the two modules. The worst existing path in that direction, from ``u_regs.cfg_delay[1]`` to an address flop of the alignment memory, has +232.9 ps at SS. The inverted stall starts at the input ``m_axis_rxout_tready``, whose input delay takes 361.7 ps of the period, and crosses 61.7 um to the flag. These paths, and hold on them at FF, must be timed on the changed layout before the change is taken.

First-term flag delayed by one cycle
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The accumulator of a lane starts a sum on the first-term flag ``first_d5``, which is ``first_d4`` one cycle later (``rtl/sic_lane.sv``). Both are flops on the lane's datapath clock gate. The change makes the flag reach the accumulator one cycle later. The spare flop is put between ``first_d4`` and ``first_d5`` rather than after ``first_d5``, so ``first_d5`` still launches the accumulator path, which is the tightest path of the flag (+46.9 ps at SS in lane 0), and the spare flop stands on the path from ``first_d4`` to ``first_d5``, which has +623.3 ps.

In lane 0, ``g_lane[0].u_lane.first_d4`` stands at (16.1, 109.8) um in the span of the lane and ``g_lane[0].u_lane.first_d5`` at (15.3, 67.1) um in the elbow, next to the accumulator. The flag runs between them through three inverters, ``_79623_``, ``rebuffer111916`` at (15.0, 96.8) um and ``rebuffer111917`` at (15.0, 83.6) um. Module spare_0_4, at (10.4, 97.1) um on leaf ``u_icg_leaf40`` of lane 0's gate, stands 4.3 um from the second inverter. Its flop ``spare_0_4_flop1`` takes the true flag from the output net of the first inverter (``_46535_``), and its QN, the inverted flag one cycle later, drives the third inverter in place of the second. No gate is needed, and ``rebuffer111916`` is left without a load.

.. list-table:: Spare cell of the delayed flag in lane 0
   :header-rows: 1

   * - Cell
     - Pins, with the pin each connects to and its wire in um
     - Wire (um)
   * - ``spare_0_4_flop1``
     - D to net ``_46535_`` at ``rebuffer111916/A`` 4.3, QN to ``rebuffer111917/A`` (cut from ``net111885``) 17.0. CLK, SE and SI unchanged
     - 21.3

The clock stage reports ``spare_0_4_flop1`` 2.7 ps (SS) and 1.0 ps (FF) ahead of the median of the flops within 10 um. In the sign-off timing it is clocked 2.2 ps (SS) and 2.9 ps (FF) before ``first_d4``, and 0.8 ps before (SS) and 3.4 ps after (FF) ``first_d5``. Hold at FF on the two new paths gains 2.9 and 3.4 ps, and setup at SS moves by less than 3 ps on paths that had +623.3 ps as one.

The flag chains also carry scan connections. The QN of ``first_d4`` in lane 0 feeds the scan input of ``u_cmul.ac_low[0]``, and a scan input fed from the spare flop would join two scan chains in shift, so a chain is cut only below its last scan input. With that rule the change takes the new wire below in each lane, from the nearest module on the lane's own gate.

.. list-table:: The delayed flag in each lane
   :header-rows: 1

   * - Lane
     - Modules on the lane's gate
     - ``first_d4`` (um)
     - ``first_d5`` (um)
     - Cells
     - New wire (um)
   * - 0
     - spare_0_4, spare_0_5, spare_0_6, spare_0_7
     - (16.1, 109.8)
     - (15.3, 67.1)
     - flop
     - 21.3
   * - 1
     - spare_1_4, spare_1_5
     - (27.7, 88.2)
     - (36.0, 72.8)
     - flop and inverter
     - 39.1
   * - 2
     - spare_1_6, spare_1_7, spare_2_6
     - (42.6, 109.2)
     - (42.2, 78.2)
     - flop and inverter
     - 43.8
   * - 3
     - spare_2_4, spare_2_5, spare_2_7, spare_3_6
     - (52.1, 114.6)
     - (49.8, 67.9)
     - flop and inverter
     - 27.2
   * - 4
     - spare_3_4, spare_3_5, spare_3_7
     - (63.9, 106.0)
     - (55.3, 72.8)
     - flop and inverter
     - 38.2
   * - 5
     - spare_4_1, spare_4_2, spare_4_3
     - (33.2, 5.8)
     - (32.9, 28.8)
     - flop
     - 164.5
   * - 6
     - spare_5_1
     - (110.0, 60.9)
     - (75.0, 63.9)
     - flop and inverter
     - 29.6
   * - 7
     - spare_5_0, spare_5_2, spare_5_3
     - (90.6, 49.0)
     - (49.9, 30.9)
     - flop and inverter
     - 89.5
   * - 8
     - spare_6_0, spare_6_2, spare_6_3
     - (140.4, 63.3)
     - (70.1, 65.7)
     - flop and inverter
     - 35.6
   * - 9
     - spare_6_1, spare_7_0, spare_7_1, spare_7_2, spare_7_3
     - (161.8, 56.0)
     - (91.3, 79.5)
     - flop and inverter
     - 37.0

Every lane has a module on its own gate in its span. The grid alone leaves lanes 2 and 6 without one, since the pitch of 21.6 um is wider than a span of 16.4 um in the north arm and 16.6 um in the south arm, and the eight grid columns miss these two spans. They get modules only from points that were pushed out of the macros (spare_1_6, spare_1_7 and spare_2_6 in lane 2, spare_5_1 in lane 6).

A module in a lane's span stands near the lane's banks, but the accumulator of the lane does not. ``first_d5`` and the sums of lanes 0 to 8 stand in the elbow, and ``first_d5`` and most sums of lane 9 in the span of lane 5, 28 to 86 um from the nearest module on their own gate and 1.2 to 13.2 um from a module on another clock. In lane 5 the whole flag chain stands in the elbow near its south edge, and ``first_d4`` of lane 7 stands in the span of lane 5, so in these two lanes the change takes 164.5 and 89.5 um of new wire. A change in such a lane takes one of these:

- two runs of about 82 um each from a module on the lane's own gate, as in the table for lane 5
- a flop of an elbow module on the ungated clock (``spare_1_1_flop0``, 4.9 um from ``first_d5`` of lane 5), which also samples while the lane's gate is closed and can then hold a newer value than the flop of the RTL change
- new base layers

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
   * - Status bit on the register port (above)
     - 1 flop, 18 gates, 1 inverter
     - 4
   * - First-term flag delayed in lane 0 (above)
     - 1 flop
     - 1

A module holds two flops, nine gates and two inverters, so it serves a two-gate change and a change with a new flop and four gates. The status bit is far larger than either, because a new word needs a full decode of both held addresses and shares only the test of bits 7:4 with the existing decode. Each of the two decodes fills the two NAND2, the two NOR2, the AOI22 and the OAI21 of one module, while its XOR2 stays unused. The five modules at the register port (spare_1_0, spare_2_0, spare_3_0, spare_3_1 and spare_4_0) hold the decodes of about two such bits, or somewhat more where a later bit shares a decode with an earlier one.

The pitch serves both changes. Every existing pin of the status bit lies within 28.7 um of the spare cell that it connects to, and the long wires of the change join modules that were chosen for their domain. In the lanes the limit is the clock of a module, which follows the span, while the logic that a change reaches has moved out of the spans towards the elbow.
