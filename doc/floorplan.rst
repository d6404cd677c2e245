Solent-SIC floorplan
====================

Solent-SIC is placed flat on an L-shaped die: a bounding box of W by H from which the northeast quarter, W/2 by H/2, is removed for the transmit front end. The router takes the L as a polygon die (a ``DIEAREA`` of six points), and its rows, power straps, pin placer and global router keep to the polygon, so the notch needs no blockage. OpenROAD reads the same DEF for the picture, the floorplan check and the early sign-off run. The notch holds nothing but the transmit reference pins on its two inner edges.

The layout scripts are in ``flow/`` and run in the router from the project's root. ``make floorplan`` builds the outline, macros, pins, taps, scan flops and power grid. ``make place`` places, stitches the scan chains and repairs. ``make picture`` draws the placed layout, and ``make check-floorplan`` holds both databases to the targets below.

Outline
-------

The outline comes from a utilization of 52% over the core of the L at the first placement, counting standard cells and macros. The core is the die inset by a margin m of 1.08 um (four rows), so its area is

    A = (W - 2m)(H - 2m) - WH/4

The first placement holds the synthesized cells, with every DFFHQN flop swapped for SDFHx1 (0.0729 um2 larger), and the 22 macros (4,064 um2). The netlist at 10 lanes gives 10,682 um2, so A must be 20,540 um2. With W = H this is W = 168.3 um. W is rounded to a multiple of 0.108 um and H to a multiple of 0.54 um, so that the inner corner of the core, at (W/2 - m, H/2 - m), falls on a site and on a row boundary.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Die W by H
     - 168.264 by 168.480 um
   * - Die area of the L
     - 21,262 um2
   * - Core area of the L
     - 20,539 um2
   * - Cells and macros at the first placement
     - 10,682 um2
   * - Utilization at the first placement
     - 52.0%

The outline is fixed when the RTL is frozen. Until then a netlist that moves the utilization more than 2 points from 52% fails the floorplan check, and W and H are derived again as above.

Regions and macros
------------------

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
     - The two alignment memories at the inner corner
     - Accumulation tree and residual at the centre, sequencer, adaptation control, register port along the south edge

A lane's column holds its history bank (fakeregfile_64x64, 8.36 by 28 um) at the outer edge and its tap bank (fakeregfile_32x46, 6.08 by 16.8 um) beside it towards the elbow, with their backs in line. Every macro has its pins on one vertical edge on M4, so it faces its logic with R0 (pins west) or MY (pins east).

The lanes of an arm stand in pairs. Each pair gets an equal span of the arm's width. The first lane's column stands at the west end of the span in MY and the second's at the east end in R0, so both face the channel between them, which the two lanes' logic shares with the band towards the elbow. At 10 lanes each arm holds five lanes, a lane's share of the arm is 16.4 um, and a pair's channel is 16.1 um. Columns of neighbouring pairs stand back to back. With an odd count in an arm the lone lane stands next to the elbow facing west: at the east end of the north arm, and at the west end of the south arm, whose lone lane spills its logic into the elbow. With LANES odd the north arm takes the extra lane.

Both alignment memories (fakeram7_256x32, 8.36 by 42 um) stand in MY at the top of the elbow, the east one flush with the inner corner and the west one 10.8 um further west. The east one faces the corner, where the transmit pins, the port registers and the broadcast registers of both arms meet, and the west one faces a channel of its own.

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

``flow/txref_pins.txt`` is the pin order handed to the transmit front end. It gives each port's edge and its distance from the inner corner: the valid and ready ports and stream 0 (bits 31:0) up the notch's west edge, stream 1 (bits 63:32) along its south edge, from 2.016 um at a pitch of 0.576 um. The floorplan moves each pin up to the next track. The receive and register ports are placed by the pin placer within their edges.

The scan ports are placed on the north and east edges at first, and moved when the chains are stitched: each ``scan_in`` to the free track of the outer edge nearest its chain's first flop and each ``scan_out`` nearest its last, 2 um or more from a corner.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
   * - M1, M2
     - Rails on every row, 18 nm
   * - M5
     - VDD and VSS pairs, 0.12 um wide and 0.072 um apart, every 5.4 um. Over the macros a pair every 1.08 um, joined to the macros' M4 rails
   * - M8
     - Horizontal straps 1.6 um wide, 1.1 um apart, each net every 5.4 um
   * - M9
     - Vertical straps 1.6 um wide, each net every 21.6 um. They are the block's supply pins

M6 and M7 carry no straps and keep their tracks for the clock trunks. In the core the stacks from M5 to M8 are limited to six cuts (0.44 um tall) so that a trunk passes them with a short jog. Over the macros, where no trunk runs, a stack has up to eight cuts, as many as the deck's 640 nm limit on the width of an M6 shape allows. The cut pitch is 0.078 um from M5 to M8, which keeps the V6 spacing of the kit's deck, and 0.114 um from M8 to M9. The platform gives M8 and M9 no resistance, so the set-up gives them the extraction rules' 8.4 and 8.9 ohm per um.

A tap bank draws its 1.2 mW through the stacks where its M5 pairs meet M8. With M8 every 10.8 um and six-cut stacks over the macros, the routed block dropped 3.06% on VDD and 3.65% on VSS at the tap banks of the north arm, against 2%. M8 every 5.4 um brought VDD to 2.05% and VSS under the limit, and eight-cut stacks over the macros brought both under it, to 1.95% and 1.88% (runs/ir_macro_pitch.rst). The figures rest on the specification's macro powers and on typical-only macro models, so they are estimates.

Scan
----

After the floorplan every DFFHQN flop is replaced by SDFHx1_ASAP7_75t_R under the same name, with D, CLK and QN kept and SE on ``scan_en``. Any other sequential cell but a clock gate or a macro stops the flow.

After the first global placement the chains are stitched by location. A flop's domain is the clock port that its clock pin reaches through buffers and clock gates. Each domain gets enough chains for at most 300 flops each, and the remaining chains of the ``scan_in`` width (SCAN_CHAINS) go one by one to the domain with the longest chains, so that every scan port is used. A domain's flops are split into groups of equal count by cutting across the longer side of their bounding box, each group is ordered along horizontal bands in alternating direction, and the chain starts at the end nearer an outer edge. Chain i runs from ``scan_in[i]`` through QN to SI to ``scan_out[i]``, and the constant that drove ``scan_out[i]`` is removed. ``build/place/scan_chains.txt`` lists each chain's domain, length and end flops.

.. list-table:: Chains of the current netlist
   :header-rows: 1

   * - Domain
     - Flops
     - Chains
     - Longest
   * - ``clk``
     - 6296
     - 27
     - 234
   * - ``s_axil_aclk``
     - 143
     - 1
     - 143

Placement
---------

Global placement is timing driven, with ideal clocks, a target density of 0.5 and the netlist left as it is, so the first placement measures the synthesized cells alone. The chains are stitched next. Every port then gets a BUFx4 buffer, and ``repair_design`` repairs slew (80 ps on data), capacitance and fanout against the SDC. ``scan_en`` is held at 0 by case analysis in the functional mode, and the repair would leave a constant net with all its loads, so the case analysis is lifted while it runs and ``scan_en`` gets its buffer tree. ``repair_timing`` then repairs setup with ideal clocks, so that the clock tree starts from met paths, and the detailed placer legalizes.

The place step fails on an unconstrained endpoint or any other gap that ``check_setup`` finds, on an SDC name that matches nothing, on a macro that is not fixed, is turned other than R0 or MY, overlaps another or leaves the core, on an illegal placement, and on a supply pin without a net or a supply net that ``check_power_grid`` finds broken.

.. list-table:: Results of the current netlist (30,536 cells from synthesis)
   :header-rows: 1

   * - Figure
     - Value
   * - Utilization of the L, first placement
     - 52.5%
   * - Density southwest, southeast, northwest, first placement
     - 50.7%, 52.3%, 54.4%
   * - Buffers from the port buffering and ``repair_design``
     - 337 and 6973 (5606 nets over the slew limit)
   * - Setup WNS at SS after ``repair_design``
     - -168.2 ps
   * - Setup WNS and TNS at SS, placed
     - +37.4 ps, 0 ps
   * - Utilization of the L, placed
     - 60.6%
   * - Density southwest, southeast, northwest, placed
     - 59.4%, 59.7%, 62.8%
   * - Threshold mix of the logic cells, placed
     - RVT 63.7%, LVT 24.4%, SLVT 12.0%
   * - Global route estimate
     - 14.8% of the tracks used, no overflow, 0.5% of the die above capacity
   * - Run time on 4 threads
     - Floorplan 2 s, placement 22 s, floorplan check 29 s

The placed netlist was proved equal to the RTL with the scan outputs taken off and ``scan_en`` held at 0. A trial detailed route of the placed design (ideal clock, outside the flow) left no violation but the 132 that the router counts between the transmit reference pins and the notch, which it treats as an obstruction (a short and an end-of-line spacing on each pin). The open router's checker, run on the same DEF, marks none at the notch, and 354 on signal wires elsewhere, which are left to the routing stage. The clock tree and final routing may move the placed figures.

``build/place/`` holds the placed database, ``solent_sic.def``, the placed netlist ``solent_sic.v`` (tap cells left out, for equivalence), ``global.def`` of the first placement, ``timing.rpt``, ``scan_chains.txt`` and the picture ``solent_sic.png``.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` reads a DEF in OpenROAD and runs the checks named in ``CHECKS``. ``make check-floorplan`` runs it on the floorplan, on the first placement and on the placed design.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - outline
     - The die is an L whose notch is the northeast quarter of its bounding box
   * - utilization
     - Cells and macros take 52% of the core of the L, within 2 points
   * - density
     - No quarter of the bounding box is above 60%, cells and macros over its core
   * - notch
     - No cell, row, wire or pin in the notch, and no pin on its edges but the transmit reference
   * - halos
     - No cell within 1.08 um beside or 0.54 um above or below a macro
   * - strips
     - A part-density strip on the pin side of every macro
   * - pins
     - Each port on its edge, and the transmit reference in the written order
   * - macros
     - Every macro in R0 or MY. Each lane is a column at its arm's outer edge with the history bank outermost, and the alignment memories lie in the elbow. A lane's macros face the median of its lane's cells, and an alignment memory the median of the cells on its pins
   * - chains
     - Every scan flop in a chain from ``scan_in[i]`` to ``scan_out[i]``, at most 300 flops and one clock domain a chain
   * - layers
     - No flow script routes signals above M7, no signal wire or pin above M7, and a supply mesh on M8 and M9

The check is seen to fail on ``tests/cases/txref_on_west_edge.def``, an outline with the transmit reference pins on the notch but one on the west edge: ``make check-floorplan-bad`` passes only if the pin check fails there, and ``make check-floorplan`` runs it first.
