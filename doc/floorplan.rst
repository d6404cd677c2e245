Solent-SIC floorplan
====================

Solent-SIC is placed flat on an L-shaped die: a bounding box of W by H from which the northeast quarter, W/2 by H/2, is removed for the transmit front end. The router takes the L as a polygon die (a ``DIEAREA`` of six points), and its rows, power straps, pin placer and global router keep to the polygon, so the notch needs no blockage. OpenROAD reads the same DEF for the picture, the floorplan check and the early sign-off run. The notch holds nothing but the transmit reference pins on its two inner edges.

The layout scripts are in ``flow/`` and run in the router from the project's root. ``make floorplan`` builds the outline, macros, pins, taps, scan flops and power grid. ``make place`` places, stitches the scan chains and repairs. ``make picture`` draws the placed layout, and ``make check-floorplan`` holds the floorplan and both placements to the targets below.

The figures on this page come from the final layout, built at commit 4fe68a9 from an empty build folder by ``make signoff SIGNOFF_ARGS=--record`` and judged by the final whole sign-off (run record Final whole sign-off). Each figure names the stage log or run that gave it.

Outline
-------

Utilization on this page is the area of the standard cells, without tap, end cap, fill and decap cells, together with the area of the macros, over the core area of the L. It is the figure that ``scripts/check_floorplan.tcl`` prints. The core is the die inset by a margin m of 1.08 um (four rows) on every edge, the notch edges included, so its area is

    A = (W - 2m)(H - 2m) - WH/4

The outline comes from a utilization of 52% at the first placement. The first placement holds the synthesized cells, with every DFFHQN flop swapped for SDFHx1 (0.0729 um2 larger), and the 22 macros (4,064 um2). These take 10,682 um2, so A must be about 20,540 um2, and with W = H this gives W = 168.3 um. W is rounded to a multiple of 0.108 um and H to a multiple of 0.54 um, so that the inner corner of the core, at (W/2 - m, H/2 - m), falls on a site and on a row boundary.

.. list-table:: Outline of the final layout
   :header-rows: 1

   * - Quantity
     - Value
     - Run
   * - Die W by H
     - 168.264 by 168.480 um
     - floorplan stage log
   * - Bounding box
     - 28,349 um2
     - final whole sign-off (commit 4fe68a9), ``die_area_um2``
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

The sign-off command's ``utilisation_pct`` counts other areas. It takes the standard cells, the tap cells and the macros over the bounding box of the core, notch included (27,626 um2), so the final whole sign-off gives 46.3% for a layout whose utilization of the L is 61.5%. The density lines of the place stage log also count tap and end cap cells, about 0.7 points more than the figures here, and are not used on this page.

.. list-table:: Utilization through the flow, final layout
   :header-rows: 1

   * - Stage
     - Cells and macros
     - Utilization of the L
     - Run
   * - First placement
     - 10,682 um2
     - 52.0%
     - floorplan check on the floorplan
   * - Placed
     - 11,831 um2
     - 57.6%
     - floorplan check on the placed DEF
   * - Clock tree
     - 12,577 um2
     - 61.2%
     - floorplan check on the clock tree DEF
   * - Routed
     - 12,639 um2
     - 61.5%
     - floorplan check on the routed DEF
   * - Final, after the ECO stage
     - 12,641 um2
     - 61.5%
     - final whole sign-off (commit 4fe68a9), ``cell_area_um2`` and ``macro_area_um2``, and the floorplan check on the ECO DEF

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
     - The outer edge nearest each chain's first and last flop
     - M4 and M5

``flow/txref_pins.txt`` is the pin order handed to the transmit front end. It gives each port's edge and its distance from the inner corner. The valid and ready ports and stream 0 (bits 31:0) go up the notch's west edge, and stream 1 (bits 63:32) along its south edge, each from 2.016 um at a pitch of 0.576 um. The floorplan moves each pin up to the next track. The receive and register ports are placed by the pin placer within their edges. The pin table of ``make views`` gives every pin of the final layout (Solent-SIC integration, section Views).

The scan ports are placed on the north and east edges at first, and moved when the chains are stitched. Each ``scan_in`` goes to the free track of the outer edge nearest its chain's first flop and each ``scan_out`` nearest its last, 2 um or more from a corner.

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

The final whole sign-off (commit 4fe68a9) puts the drop of the final layout at 1.40% on VDD and 1.48% on VSS, both at the tap bank of lane 4, and Solent-SIC integration, section Supplies, gives the details. The drop rests on the macros' typical-only Liberty power with the specification's macro powers added, so it is an estimate.

Scan
----

After the floorplan every DFFHQN flop is replaced by SDFHx1_ASAP7_75t_R under the same name, with D, CLK and QN kept and SE on ``scan_en``. Any other sequential cell but a clock gate or a macro stops the flow. The floorplan stage log of the final layout counts 8,207 scan flops.

After the first global placement the chains are stitched by location. A flop's domain is the clock port that its clock pin reaches through buffers and clock gates. Each domain gets enough chains for at most 300 flops each, and the remaining chains of the ``scan_in`` width (SCAN_CHAINS, 31) go one by one to the domain with the longest chains, so that every scan port is used. A domain's flops are split into groups of equal count by cutting across the longer side of their bounding box, each group is ordered along horizontal bands in alternating direction, and the chain starts at the end nearer an outer edge. Chain i runs from ``scan_in[i]`` through QN to SI to ``scan_out[i]``, and the constant that drove ``scan_out[i]`` is removed. ``build/place/scan_chains.txt`` lists each chain's domain, length and end flops.

.. list-table:: Chains of the final layout, place stage (``build/place/scan_chains.txt``)
   :header-rows: 1

   * - Domain
     - Flops
     - Chains
     - Flops a chain
   * - ``clk``
     - 8,064
     - 30 (chains 0 to 29)
     - 268 to 269
   * - ``s_axil_aclk``
     - 143
     - 1 (chain 30)
     - 143

The core domain needs 27 chains for the limit, and the three spare chains of the 31 go to it as well.

Placement
---------

Global placement is timing driven, with ideal clocks, a target density of 0.5 and the netlist left as it is, so the first placement measures the synthesized cells alone. The chains are stitched next. Every data port then gets a BUFx4 buffer (``scan_en``, under case analysis at that point, gets none), and ``repair_design`` repairs slew (80 ps on data), capacitance and fanout against the SDC. ``scan_en`` is held at 0 by case analysis in the functional mode, and the repair would leave a constant net with all its loads, so the case analysis is lifted while it runs and ``scan_en`` gets its buffer tree. ``repair_timing`` then repairs setup with ideal clocks, so that the clock tree starts from met paths, and the detailed placer legalizes.

The place step fails on an unconstrained endpoint or any other gap that ``check_setup`` finds, on an SDC name that matches nothing, on a macro that is not fixed, is turned other than R0 or MY, overlaps another or leaves the core, on an illegal placement, and on a supply pin without a net or a supply net that ``check_power_grid`` finds broken.

The densities below are those of the quarters of the bounding box, by the definition of utilization above, each over the part of the core in its quarter.

.. list-table:: Placement of the final layout
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Instances from synthesis
     - 41,351, of them 22 macros
     - floorplan stage log
   * - Density southwest, southeast, northwest, first placement
     - 50.5%, 51.6%, 53.9%
     - floorplan check on the first placement
   * - Port buffers
     - 207 on inputs, 136 on outputs
     - place stage log
   * - ``repair_design``
     - 9,330 buffers in 7,151 nets and 2,523 cells resized, for 7,280 slew and 34 capacitance violations
     - place stage log
   * - Setup WNS at SS after ``repair_design``
     - -77.1 ps
     - place stage log
   * - ``repair_timing``
     - 4,845 buffers inserted and 1,973 removed, 46,605 cells resized (33,068 of them to another threshold)
     - place stage log
   * - Setup WNS and TNS at SS, placed
     - +44.1 ps, 0 ps
     - place stage log
   * - Density southwest, southeast, northwest, placed
     - 56.8%, 56.7%, 59.2%
     - floorplan check on the placed DEF (``CHECKS=density``, by hand)
   * - Threshold mix of the logic cells, placed
     - RVT 70.2%, LVT 17.3%, SLVT 12.5%
     - place stage log
   * - Global route estimate
     - 15.5% of the tracks used, no overflow at the end, 0.1% of the die above capacity
     - place stage log

The floorplan and place stages ran on 4 threads. The clock tree and the final routing move these figures, and the stage logs of those steps and the sign-off run give their own. The routing stage leaves 132 markers of the detailed router between the transmit reference pins and the notch, which it takes for an obstruction (an end-of-line spacing and a short on each pin). The routing check of the final whole sign-off finds no violation there, or anywhere else.

Equivalence of the placed netlist with the RTL is part of ``make ci``, which was not run on the build of the final layout. The final whole sign-off proved the final netlist equal to the synthesized one, and compared it with the RTL, where 1,174 of 27,391 compare points rest on 20,000 random cycles rather than a proof.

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

``make signoff`` runs the floorplan check among the own checks. On the final layout it passed every check of the table: 7 on the floorplan, the density on the first placement and 8 on the placed DEF.

The check is seen to fail on two outlines kept in ``tests/cases/``: ``txref_on_west_edge.def``, with one transmit reference pin on the west edge, and ``txref_pins_swapped.def``, with two of them swapped on the notch. ``make check-floorplan-bad`` passes only if the pins check fails on the first and the pin_order check on the second, and ``make check-floorplan`` runs it first.
