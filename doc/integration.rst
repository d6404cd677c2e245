Solent-SIC integration
======================

Solent-SIC is taken into the chip as a hardened block, one instance for each antenna pair, so the chip carries two. Each instance is an L whose notch holds the transmit front end of its pair. The chip connects the three streams, the register port, scan and the supplies, and times the block with its views. Ports, registers and their behaviour are given in Solent-SIC interface, and the layout in Solent-SIC floorplan.

This page describes release 1.2. It is the layout of release 1.1 with one register added in the metal layers alone, STATUS at offset 0x010, which records that the sink of the cancelled stream held a word back (section Output stall flag). Release 1.1 had the RTL, constraints, outline and macros of release 1.0 and added 48 spare modules for such changes (section Spare cells). Each port stands at a written place, the one that it had in release 1.0, so the three releases are pin-compatible (section Pins). The change moved no cell and rerouted 57 nets near the register port and the west edge, so every figure of the layout that this page gives for release 1.1 holds for release 1.2 unless this page says otherwise.

The figures on this page come from the layouts of release 1.1 and 1.2, both built at commit 6ab0e07 in a fresh clone with an empty build folder by ``make signoff SIGNOFF_ARGS=--record`` (run record Release 1.2). The base in that build has the DEF and GDS of release 1.1 to the byte, so the figures of release 1.1 stand as they were first measured at commit 3382e63 (run record Release 1.1). Stage figures are those of the logs of the layout flow. Sign-off figures are those of the whole sign-offs inside the same ``make signoff``, of ``signoff/solent_sic.toml`` for the base and ``signoff/solent_sic_stall_flag.toml`` for the change, and own-check figures those of the project's own checks on each layout. View figures come from ``make views`` on the same build at commit 304561f, which builds the views of release 1.2, and on the release 1.1 build at commit 84f2cdd where this page names release 1.1. Both whole sign-offs ended SIGNOFF PASS and every own check passed, so these layouts are releases 1.1 and 1.2 (section Limits of the hand-off).

Outline and notch
-----------------

The die is a bounding box of W by H from which the northeast quarter is cut away. The transmit front end of the same antenna pair sits in that quarter, against the notch's west edge (x = W/2) and south edge (y = H/2), and the two edges meet at the inner corner (W/2, H/2). No cell, row, wire or pin of the block lies in the notch, and only the transmit reference pins stand on its two edges (floorplan check on the floorplan and placed DEFs). The detailed router of the block counts 132 markers at those pins, an end-of-line spacing and a short on each, because it takes the notch for an obstruction. The routing check of the whole sign-off finds none.

.. list-table:: Outline of the release 1.1 layout
   :header-rows: 1

   * - Quantity
     - Value
     - Run
   * - Bounding box W by H
     - 168.264 by 168.480 um (28,349 um2)
     - floorplan stage log, whole sign-off (``die_area_um2``)
   * - Notch, W/2 by H/2
     - 84.132 by 84.240 um
     - pin table of ``make views`` (inner corner)
   * - Area of the L
     - 21,262 um2
     - ``make views``, abstract read back with the outline
   * - Core margin on every edge, notch edges included
     - 1.08 um
     - floorplan stage log
   * - Core area of the L
     - 20,539 um2
     - floorplan check on the floorplan

The outline has been fixed since RTL freeze (commit db47dcb). The sign-off goal ``die_area_um2`` holds the bounding box to 28,350 um2.

Pins
^^^^

.. list-table:: Pin edges of the release 1.1 layout, pin table of ``make views``
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Place
   * - ``s_axis_txref_*``
     - Notch, west and south edges
     - M4 on the west edge, M5 on the south edge
     - In the written order below
   * - ``s_axis_rxin_*``, ``m_axis_rxout_*``
     - West edge of the elbow
     - M4
     - y from 40.5 to 69.7 um
   * - ``s_axil_*``, ``clk``, ``s_axil_aclk``, ``rst_n``, ``s_axil_aresetn``, ``scan_en``
     - South edge of the elbow
     - M5
     - x from 2.0 to 83.9 um
   * - ``scan_in``, ``scan_out``
     - The outer edges
     - M4 on the west and east edges, M5 on the north and south edges
     - 28 on the west, 20 on the south, 7 on the north and 7 on the east edge, at their places of release 1.0
   * - ``VDD``, ``VSS``
     - Over the whole L
     - M9
     - Section Supplies

Every port stands at a written place in the pin assignment ``flow/pin_assignment.txt``. A line gives the port's edge, the corner that its offset counts from, the offset of the pin centre along the edge, the layer and the shape. The notch edges count from the inner corner, the west and south edges from the southwest corner, the east edge from the southeast corner and the north edge from the northwest corner. The floorplan places and fixes every port from this file, and no later stage moves a port. ``make check-pin-assignment``, one of the own checks of ``make signoff``, holds the routed layout to the assignment, and on the release 1.1 layout it found all 371 ports at their assigned places.

The assignment was generated once from the routed pins of release 1.0 and is an input from then on. Port by port, all 371 signal ports match the pin table of release 1.0 in edge, offset and layer (run record Pin assignment), and release 1.1 is therefore pin-compatible with release 1.0. The scan ports keep their release 1.0 places, and each chain is stitched between its fixed ``scan_in`` and ``scan_out`` (section Scan). The pin table of ``make views`` on the release 1.1 layout does not differ from that of release 1.0.

The pin order of the notch is written in ``flow/txref_pins.txt`` and handed to the transmit front end. It counts each pin from the inner corner outwards at a pitch of 0.576 um. The pin assignment puts each of these pins on the next routing track past its written offset, and the pin order check holds them to the written order. The table gives the pin centres of the release 1.1 layout.

.. list-table:: Notch pins of the release 1.1 layout, pin table of ``make views``
   :header-rows: 1

   * - Edge
     - Layer
     - Ports from the inner corner outwards
     - First pin centre from the corner
     - Last pin centre from the corner
   * - West (x = 84.132 um, upwards from y = 84.24 um)
     - M4
     - ``s_axis_txref_tvalid``, ``s_axis_txref_tready``, ``s_axis_txref_tdata[0]`` to ``[31]``
     - 2.028 um
     - 21.036 um
   * - South (y = 84.24 um, eastwards from x = 84.132 um)
     - M5
     - ``s_axis_txref_tdata[32]`` to ``[63]``
     - 2.040 um
     - 19.896 um

Each pin shape is 0.084 by 0.024 um on M4, or 0.024 by 0.084 um on M5, and reaches the edge from inside the block. Signals inside the block are routed on M2 to M7, with the clock trunks on M6 and M7, and M8 and M9 carry the power mesh alone.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode func
     - Mode shift
   * - ``clk``
     - 1105.92 MHz (904.224 ps)
     - 100 MHz (10 ns)
   * - ``s_axil_aclk``
     - 552.96 MHz (1808.448 ps), ``clk`` divided by two outside the block
     - 100 MHz (10 ns), in phase with ``clk``

The two clocks are synchronous. Every path between them is timed with no synchronizer and no exception, and the sign-off takes the rising edges of both clocks as simultaneous at the pins. The chip must therefore provide:

* ``s_axil_aclk`` divided from ``clk`` by two, with its rising edges aligned with those of ``clk`` at the block's pins. A register clock from another source, or with another phase, is not allowed.
* A neighbour clock balanced to the insertion delay of the two trees as built (table below), because the port budgets count from the clock at the block's registers.
* In scan shift, the 100 MHz shift clock on both clock pins, in phase, which means that the divider in front of ``s_axil_aclk`` is bypassed.

The paths between the two clocks lie inside the block, so a Liberty view of the block does not show them. Any skew that the chip adds between the two clock pins is not covered by the sign-off of the block, and must be checked by flat timing of the chip with the netlist and SPEF of the block.

.. list-table:: Clock insertion delay of the release 1.1 layout, mode func
   :header-rows: 1

   * - Clock
     - Figure
     - SS
     - TT
     - FF
   * - ``clk``
     - Mean arrival at the registers
     - 250.0 ps
     - 183.6 ps
     - 146.2 ps
   * - ``clk``
     - Earliest to latest sink
     - 197.8 to 293.4 ps
     - 148.2 to 216.7 ps
     - 119.8 to 175.2 ps
   * - ``s_axil_aclk``
     - Mean arrival at the registers
     - 246.9 ps
     - 181.3 ps
     - 142.9 ps
   * - ``s_axil_aclk``
     - Earliest to latest sink
     - 224.0 to 271.7 ps
     - 163.9 to 198.6 ps
     - 128.7 to 155.8 ps

The mean arrivals are the ``clock_arrival`` figures of the whole sign-off, and the timing report of ``make views`` gives the same values on its own extraction. The earliest and latest sinks come from that report (``report_clock_latency``, rising edges) and include the macro clock pins. The earliest ``clk`` sink is a tap bank, because every macro is clocked ahead of the flops that feed it (Solent-SIC specification, section Macro clocks).

The register tree, with 155 sinks (12 of them spare flops), is far shallower than the core tree, so the clock stage adds buffers at its root until the mean arrival of ``clk`` is less than 12 ps later than that of ``s_axil_aclk``. On the release 1.1 layout the clock stage log ends with ``s_axil_aclk`` 7.2 ps earlier than ``clk``, and the whole sign-off puts it 3.1 ps earlier at SS, with a clock skew of 30.3 ps. The port registers lie within 14.9 ps of the mean arrival of ``clk`` and within 1.5 ps of that of ``s_axil_aclk`` at SS, against a bar of 5% of each period.

Port timing
-----------

Each port has a budget outside the block, given as a share of the period of the clock that it refers to. The budget is the maximum input or output delay of the SDC, and counts from the clock edge at the block's registers (the register nearest the mean clock arrival serves as the reference pin). An input must therefore arrive within its budget after the clock edge at the block's registers, and the block makes every output valid within the period less its budget and the setup uncertainty. The minimum delays are 0. The chip must hold every input until that clock edge, and the block holds every output until the same edge.

.. list-table:: Port budgets in mode func
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget outside the block
   * - Transmit reference
     - ``s_axis_txref_*``
     - ``clk``
     - 35% of the period, 316.5 ps
   * - Receive in
     - ``s_axis_rxin_*``
     - ``clk``
     - 40%, 361.7 ps
   * - Cancelled receive out
     - ``m_axis_rxout_*``
     - ``clk``
     - 40%, 361.7 ps
   * - Register port
     - ``s_axil_*`` and ``s_axil_aresetn``
     - ``s_axil_aclk``
     - 55%, 994.6 ps
   * - Core reset and scan
     - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 40%, 361.7 ps

``scan_en`` is held at 0 by case analysis in mode func. In the whole sign-off every port meets its budget at every corner in both modes. Its least output slack is 160.6 ps of setup at SS (``scan_out[13]``) and 49.0 ps of hold at FF (``m_axis_rxout_tdata[4]``). The table gives the slack left beyond the budgets for each interface, from the timing report of ``make views`` on the hand-off SPEF.

.. list-table:: Worst slack of the port paths by interface, mode func, timing report of ``make views`` on the release 1.2 layout
   :header-rows: 1

   * - Interface
     - Direction
     - Ports
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - Transmit reference
     - In
     - 65
     - 275.6 ps
     - 42.7 ps
     - 413.0 ps
     - 11.1 ps
   * - Transmit reference
     - Out (``s_axis_txref_tready``)
     - 1
     - 299.9 ps
     - 198.5 ps
     - 442.0 ps
     - 90.1 ps
   * - Receive in
     - In
     - 65
     - 161.5 ps
     - 46.0 ps
     - 336.5 ps
     - 13.0 ps
   * - Receive in
     - Out (``s_axis_rxin_tready``)
     - 1
     - 302.8 ps
     - 162.3 ps
     - 417.9 ps
     - 73.4 ps
   * - Cancelled receive out
     - In (``m_axis_rxout_tready``)
     - 1
     - 164.8 ps
     - 45.6 ps
     - 337.1 ps
     - 17.0 ps
   * - Cancelled receive out
     - Out
     - 65
     - 311.2 ps
     - 114.1 ps
     - 422.5 ps
     - 49.0 ps
   * - Register port
     - In
     - 66
     - 456.0 ps
     - 37.7 ps
     - 612.4 ps
     - 11.9 ps
   * - Register port
     - Out
     - 41
     - 540.4 ps
     - 122.2 ps
     - 657.7 ps
     - 53.6 ps
   * - Core reset and scan
     - In
     - 33
     - 243.2 ps
     - 30.7 ps
     - 377.4 ps
     - 10.6 ps
   * - Core reset and scan
     - Out
     - 31
     - 161.7 ps
     - 118.9 ps
     - 331.2 ps
     - 50.5 ps

The least hold slack of the ports, 10.6 ps at FF, is that of ``scan_in[5]`` into the first flop of chain 5. In mode shift every port has a budget of 40% of the 10 ns shift period against its own clock, and the port paths of the same report have at least 5,350.3 ps of setup at SS and 9.6 ps of hold at FF. The timing of the block takes a BUFx2_ASAP7_75t_R as the driver of every input and 5 fF as the load of every output. Although every pin stands where it stood in release 1.0, the placement behind the pins has changed, and the port slacks differ from those of release 1.0 by up to 64.4 ps (the scan outputs at SS). The timing views of release 1.0 therefore do not serve release 1.1.

Every data port with logic behind it has a BUFx4_ASAP7_75t_R beside its pin (207 inputs and 136 outputs, place stage log), except ``scan_en``, which drives a buffer tree. The inputs that nothing reads are ``s_axil_awaddr[1:0]``, ``s_axil_araddr[1:0]``, ``s_axil_wdata[31:16]`` and ``s_axil_wstrb[3:2]``. ``s_axil_bresp[1:0]`` and ``s_axil_rresp[0]`` are constant 0.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Budget of its release
   * - ``rst_n``
     - ``clk``
     - 264 cycles of ``clk``
     - 40% of the ``clk`` period
   * - ``s_axil_aresetn``
     - ``s_axil_aclk``
     - 4 cycles of ``s_axil_aclk``
     - 55% of the ``s_axil_aclk`` period

Both resets are active low and synchronous to their own clocks, so the chip's reset controller must assert and release each on an edge of its own clock, within the port budget. The lengths are those of Solent-SIC interface, section Clocks and resets. A shorter core reset leaves stale samples and taps, because the memories are cleared by a sweep while ``rst_n`` is held. The two resets may be asserted alone or together, in any order and with any overlap. The stream readies rise within 5 core cycles after ``rst_n`` is released, and the register port's readies within 5 register cycles after the later of the two resets is released.

A core reset alone discards every sample that the block has accepted and not yet sent out as a result, on both stream inputs and in whatever numbers these stand. The block pairs transmit sample n with receive sample n by counting words on each port, so after a core reset both sources must restart at one common sample index and drop every word that was in flight, including those that the block had accepted. The next word accepted on each input is sample 0 of that port. A source that is reset apart from the other, or keeps a word that the block accepted before the reset, shifts the pairing for every later frame until the next core reset. A core reset alone keeps the registers, closes the register port while it is asserted, and ends a tap readback in flight with SLVERR.

A register reset alone returns the registers to their reset values, cancels a pending tap readback and leaves the streams running.

In a four-state simulation of the chip, ``rst_n`` must be high for 3 cycles of ``clk`` before the first reset, or the sweep counter of the memories stays unknown.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Mode func
     - Mode shift
   * - ``scan_en``
     - 1
     - 0
     - 1
   * - ``scan_in``
     - 31
     - Not used, timed against ``clk``
     - Chain inputs
   * - ``scan_out``
     - 31
     - Not used, timed against ``clk``
     - Chain outputs

Every flop is a scan flop with an inverting output (SDFHx1_ASAP7_75t_R, QN only), so a chain of an odd number of flops inverts its data and a chain of an even number does not. Each chain holds the flops of one clock domain. In scan shift ``scan_en`` is 1, which opens every clock gate, and both clock pins carry the shift clock in phase. ``scan_en`` must be 0 in functional operation.

.. list-table:: Chains of the release 1.1 layout, place stage and chain list of ``make views``
   :header-rows: 1

   * - Chains
     - Clock
     - Flops a chain
     - Output
   * - 0, 1, 2, 3, 5, 9, 10, 11, 12, 16, 17, 19, 20, 21, 22, 26, 28, 29
     - ``clk``
     - 272
     - Not inverted
   * - 4, 6, 8, 13, 14, 15, 18, 23, 24, 25, 27, 30
     - ``clk``
     - 271
     - Inverted
   * - 7
     - ``s_axil_aclk``
     - 155
     - Inverted

The chains hold 8,303 flops, the 96 spare flops among them (section Spare cells). Each spare flop stands on the chain of its own domain nearest to it, with its functional D tied low. Scan shift passes through it like any other flop. Chain 7 carries the 12 spare flops of the register domain, and 84 more stand on 22 of the core chains. The register domain's chain is chain 7 in release 1.1 and was chain 30 in release 1.0, because each chain now runs between fixed scan ports and the register domain took the port pair nearest its flops. A scan pattern written for release 1.0 therefore does not apply to release 1.1.

``build/place/scan_chains.txt`` lists every chain with its clock, its length and its first and last flop, and the chain list of the views gives every flop in order (section Views). The scan shift simulation (``make check-scan-shift``) shifted a pattern through all 31 chains of the routed netlist of release 1.1, over 8,303 of 8,303 scan flops with all 96 spare flops among them, with no wrong or unknown bit. In mode shift the whole sign-off gives a setup slack of 5.35 ns at SS and a hold slack of 8.9 ps at FF.

Output stall flag
-----------------

Release 1.2 adds STATUS at offset 0x010, read-only with write 1 to clear. Bit 0, RXOUT_STALL, is set at every core edge at which ``m_axis_rxout_tvalid`` is high and ``m_axis_rxout_tready`` low, and cleared by a write with ``s_axil_wstrb[0]`` and ``s_axil_wdata[0]`` set and by a core reset. The edges at which each event acts, and the edge at which a read samples the flag, are given in Solent-SIC interface, section Output stall flag. In release 1.1 and 1.0 the offset is unmapped and reads zero with OKAY, so software can tell the releases apart only by the flag's behaviour, and a driver that writes 1 to clear is harmless on both.

The flag is a ``clk`` register that registers the input ``m_axis_rxout_tready`` through two gates, so it is a port register of that input. Its clock arrives within the port skew limit of the other ``clk`` port registers (14.9 ps over 260 port registers, the flag among them, against 45.2 ps). The input keeps the budget of 40% of the core period, and the path from it to the flag has +237.2 ps of setup at SS and +36.4 ps of hold at FF. The read of the flag into ``s_axil_rdata[0]`` has +481.3 ps and +72.2 ps, and the clear from the register flops to the flag +278.6 ps and +62.0 ps (``make new-paths`` on the change's sign-off, run record Release 1.2). No port, budget or timing view entry changes otherwise.

The change took 26 spare cells in five modules (section Spare cells) and left the other 694. Its sign-off configuration, ``signoff/solent_sic_stall_flag.toml``, holds it to the routed database of release 1.1 with a [frozen] table, and both configurations include the same locked limits.

Spare cells
-----------

The block carries 48 spare modules, so that a later functional change can be made in the metal layers alone. Each module holds the same 17 RVT cells, named ``spare_<column>_<row>_<cell>`` after the grid point of the module:

.. list-table:: Cells of one spare module
   :header-rows: 1

   * - Cells
     - Instances
     - Inputs in the base layout
   * - 2 x SDFHx1
     - ``flop0``, ``flop1``
     - D on the module's low net, SE on ``scan_en``, SI on its scan chain, CLK on the leaf given in the map
   * - 2 x INVx1, BUFx2, BUFx4
     - ``inverter0``, ``inverter1``, ``buffer0``, ``buffer1``
     - The module's low net
   * - 2 x NAND2xp5, AND2x2, AOI22xp5
     - ``nand0``, ``nand1``, ``and0``, ``aoi0``
     - The module's high net
   * - 2 x NOR2xp33, OR2x2, XOR2xp5, OAI21xp5
     - ``nor0``, ``nor1``, ``or0``, ``xor0``, ``oai0``
     - The module's low net
   * - TIEHIx1, TIELOx1
     - ``tie_high``, ``tie_low``
     - None. They drive the high net ``spare_<column>_<row>_high`` and the low net ``spare_<column>_<row>_low``

Every gate input is tied to the TIEHI or TIELO net of its own module, and every gate output is open. The gates, inverters, buffers, ties and both tie nets are dont_touch, and no repair of the flow has changed them. The flops are not dont_touch, because the clock tree builder stops on a dont_touch flop. The sign-off command needs no entry for the tied spares, and its structure, equiv and rtl checks passed both on the placed netlist of the release build and in the whole sign-off (run record Release 1.1). A spare flop's QN carries its chain on to the scan input of the next flop, directly or, for 24 of the 96 spare flops, through a buffer, and a change may add loads to it. A change that uses a spare flop moves its D from the low net to the new logic and leaves CLK, SE and SI as they are.

Module ``spare_<column>_<row>`` stands near the grid point ((column + 1/2) x 21.6 um, (row + 1/2) x 21.6 um), at the pitch of the M9 straps, which was chosen to bring a module within about 21.6 um of wire of any cell. Of the 64 points of the bounding box, the 16 in the notch are dropped. A point whose module would overlap a macro with its halo, a pin strip, the core margin, the notch or another module moves to the nearest free place. The places therefore follow from the outline and the macros alone (Solent-SIC floorplan, section Spare cells). On the routed layout every spare cell lies within 4.5 um of the place that its module took.

.. list-table:: Clock domains of the spare flops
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
   * - ``clk``, a leaf of one lane's datapath clock gate
     - 31
     - The spans of the ten lanes, one to five modules a lane

A spare flop is a sink of its domain's clock tree in the base layout, and a change that uses it therefore changes no clock net. A flop in a lane's span is clocked with the gated lane flops around it, and like them it is clocked only while that lane's gate is open. The clock stage reports each spare flop's arrival against the median of the flops within 10 um (``build/cts/spare_clocks.txt``). The 62 flops on lane gates lie within -4.9 to +4.2 ps of their neighbours at SS and -2.1 to +2.4 ps at FF, and the 34 ungated flops within -13.6 to +9.8 ps at SS and -4.2 to +6.9 ps at FF.

The map below was made by ``make spare-map`` on the release 1.1 layout. The place of a module is the centre of the box around its 17 cells, and a module whose two flops stand on different leaves lists both. On the release 1.2 layout the map also counts, for each module, the cells that a change took and those left, ties aside. Release 1.2 took 26 of the 720 cells, in five modules, and 694 are left:

.. list-table:: Spare cells taken by release 1.2, spare map of ``make views``
   :header-rows: 1

   * - Module
     - Taken
     - Left
   * - spare_0_2
     - NOR2xp33, BUFx4
     - 13
   * - spare_1_0
     - 2 NOR2xp33, AOI22xp5, 2 NAND2xp5, AND2x2, OR2x2, BUFx4
     - 7: 2 SDFHx1, 2 INVx1, BUFx2, XOR2xp5, OAI21xp5
   * - spare_2_0
     - 2 NOR2xp33, AOI22xp5, 2 NAND2xp5, AND2x2, OR2x2, OAI21xp5, BUFx2
     - 6: 2 SDFHx1, 2 INVx1, BUFx4, XOR2xp5
   * - spare_2_1
     - SDFHx1 (the flag, ``spare_2_1_flop0``), AOI22xp5, NAND2xp5, OAI21xp5, BUFx2
     - 10
   * - spare_3_1
     - INVx1, OAI21xp5
     - 13

Every other module keeps its 15 cells. Of the five modules at the register port, spare_3_0 and spare_4_0 are whole, so a later register bit of the size of STATUS takes its decodes from them.

.. list-table:: Spare-cell map of the release 1.1 layout, ``make spare-map``, places and domains unchanged in release 1.2
   :header-rows: 1

   * - Module
     - x (um)
     - y (um)
     - Flop domain
     - Clock leaf
   * - spare_0_0
     - 10.4
     - 10.7
     - ``s_axil_aclk``
     - ``clknet_leaf_4_s_axil_aclk``
   * - spare_0_1
     - 10.1
     - 32.3
     - ``clk``
     - ``clknet_leaf_255_clk``
   * - spare_0_2
     - 10.4
     - 53.9
     - ``clk``
     - ``clknet_leaf_308_clk``
   * - spare_0_3
     - 10.6
     - 75.6
     - ``clk``
     - ``clknet_leaf_314_clk``, ``clknet_leaf_315_clk``
   * - spare_0_4
     - 10.4
     - 97.1
     - ``clk``
     - ``g_lane[0].u_lane.u_gate.u_icg_leaf40_gclk``
   * - spare_0_5
     - 10.8
     - 118.8
     - ``clk``
     - ``g_lane[0].u_lane.u_gate.u_icg_leaf71_gclk``
   * - spare_0_6
     - 15.3
     - 138.2
     - ``clk``
     - ``g_lane[0].u_lane.u_gate.u_icg_leaf108_gclk``, ``g_lane[0].u_lane.u_gate.u_icg_leaf109_gclk``
   * - spare_0_7
     - 15.2
     - 130.4
     - ``clk``
     - ``g_lane[0].u_lane.u_gate.u_icg_leaf92_gclk``
   * - spare_1_0
     - 32.0
     - 10.7
     - ``s_axil_aclk``
     - ``clknet_leaf_4_s_axil_aclk``
   * - spare_1_1
     - 31.7
     - 32.4
     - ``clk``
     - ``clknet_leaf_245_clk``
   * - spare_1_2
     - 32.0
     - 53.9
     - ``clk``
     - ``clknet_leaf_274_clk``, ``clknet_leaf_286_clk``
   * - spare_1_3
     - 32.3
     - 75.6
     - ``clk``
     - ``clknet_leaf_217_clk``
   * - spare_1_4
     - 31.9
     - 97.1
     - ``clk``
     - ``g_lane[1].u_lane.u_gate.u_icg_leaf85_gclk``, ``g_lane[1].u_lane.u_gate.u_icg_leaf86_gclk``
   * - spare_1_5
     - 32.0
     - 118.5
     - ``clk``
     - ``g_lane[1].u_lane.u_gate.u_icg_leaf92_gclk``, ``g_lane[1].u_lane.u_gate.u_icg_leaf93_gclk``
   * - spare_1_6
     - 48.1
     - 138.2
     - ``clk``
     - ``g_lane[2].u_lane.u_gate.u_icg_leaf110_gclk``
   * - spare_1_7
     - 48.3
     - 130.9
     - ``clk``
     - ``g_lane[2].u_lane.u_gate.u_icg_leaf100_gclk``, ``g_lane[2].u_lane.u_gate.u_icg_leaf102_gclk``
   * - spare_2_0
     - 53.6
     - 10.7
     - ``s_axil_aclk``
     - ``clknet_leaf_11_s_axil_aclk``
   * - spare_2_1
     - 52.0
     - 32.5
     - ``clk``
     - ``clknet_leaf_232_clk``
   * - spare_2_2
     - 52.0
     - 53.6
     - ``clk``
     - ``clknet_leaf_282_clk``
   * - spare_2_3
     - 53.0
     - 75.5
     - ``clk``
     - ``clknet_leaf_220_clk``
   * - spare_2_4
     - 53.9
     - 97.2
     - ``clk``
     - ``g_lane[3].u_lane.u_gate.u_icg_leaf52_gclk``, ``g_lane[3].u_lane.u_gate.u_icg_leaf53_gclk``
   * - spare_2_5
     - 54.0
     - 118.4
     - ``clk``
     - ``g_lane[3].u_lane.u_gate.u_icg_leaf74_gclk``
   * - spare_2_6
     - 43.4
     - 121.2
     - ``clk``
     - ``g_lane[2].u_lane.u_gate.u_icg_leaf88_gclk``, ``g_lane[2].u_lane.u_gate.u_icg_leaf89_gclk``
   * - spare_2_7
     - 64.2
     - 120.8
     - ``clk``
     - ``g_lane[3].u_lane.u_gate.u_icg_leaf89_gclk``, ``g_lane[3].u_lane.u_gate.u_icg_leaf91_gclk``
   * - spare_3_0
     - 75.7
     - 10.5
     - ``s_axil_aclk``
     - ``clknet_leaf_15_s_axil_aclk``
   * - spare_3_1
     - 71.4
     - 18.4
     - ``s_axil_aclk``
     - ``clknet_leaf_14_s_axil_aclk``
   * - spare_3_2
     - 75.3
     - 62.9
     - ``clk``
     - ``clknet_leaf_325_clk``
   * - spare_3_3
     - 75.1
     - 75.5
     - ``clk``
     - ``clknet_leaf_328_clk``
   * - spare_3_4
     - 75.4
     - 97.2
     - ``clk``
     - ``g_lane[4].u_lane.u_gate.u_icg_leaf58_gclk``, ``g_lane[4].u_lane.u_gate.u_icg_leaf61_gclk``
   * - spare_3_5
     - 75.2
     - 118.7
     - ``clk``
     - ``g_lane[4].u_lane.u_gate.u_icg_leaf79_gclk``
   * - spare_3_6
     - 65.0
     - 113.4
     - ``clk``
     - ``g_lane[3].u_lane.u_gate.u_icg_leaf86_gclk``, ``g_lane[3].u_lane.u_gate.u_icg_leaf87_gclk``
   * - spare_3_7
     - 75.4
     - 111.2
     - ``clk``
     - ``g_lane[4].u_lane.u_gate.u_icg_leaf71_gclk``
   * - spare_4_0
     - 83.2
     - 3.0
     - ``s_axil_aclk``
     - ``clknet_leaf_15_s_axil_aclk``
   * - spare_4_1
     - 97.1
     - 47.7
     - ``clk``
     - ``g_lane[5].u_lane.u_gate.u_icg_leaf126_gclk``
   * - spare_4_2
     - 97.0
     - 54.8
     - ``clk``
     - ``g_lane[5].u_lane.u_gate.u_icg_leaf130_gclk``, ``g_lane[5].u_lane.u_gate.u_icg_leaf131_gclk``
   * - spare_4_3
     - 96.7
     - 75.5
     - ``clk``
     - ``g_lane[5].u_lane.u_gate.u_icg_leaf132_gclk``
   * - spare_5_0
     - 120.0
     - 47.1
     - ``clk``
     - ``g_lane[7].u_lane.u_gate.u_icg_leaf110_gclk``
   * - spare_5_1
     - 109.2
     - 47.4
     - ``clk``
     - ``g_lane[6].u_lane.u_gate.u_icg_leaf49_gclk``, ``g_lane[6].u_lane.u_gate.u_icg_leaf50_gclk``
   * - spare_5_2
     - 118.7
     - 55.1
     - ``clk``
     - ``g_lane[7].u_lane.u_gate.u_icg_leaf115_gclk``, ``g_lane[7].u_lane.u_gate.u_icg_leaf116_gclk``
   * - spare_5_3
     - 118.2
     - 75.6
     - ``clk``
     - ``g_lane[7].u_lane.u_gate.u_icg_leaf119_gclk``
   * - spare_6_0
     - 140.2
     - 46.8
     - ``clk``
     - ``g_lane[8].u_lane.u_gate.u_icg_leaf93_gclk``
   * - spare_6_1
     - 151.0
     - 47.5
     - ``clk``
     - ``g_lane[9].u_lane.u_gate.u_icg_leaf13_gclk``
   * - spare_6_2
     - 139.8
     - 54.3
     - ``clk``
     - ``g_lane[8].u_lane.u_gate.u_icg_leaf101_gclk``
   * - spare_6_3
     - 140.0
     - 75.6
     - ``clk``
     - ``g_lane[8].u_lane.u_gate.u_icg_leaf127_gclk``
   * - spare_7_0
     - 162.2
     - 47.4
     - ``clk``
     - ``g_lane[9].u_lane.u_gate.u_icg_leaf91_gclk``
   * - spare_7_1
     - 161.7
     - 55.1
     - ``clk``
     - ``g_lane[9].u_lane.u_gate.u_icg_leaf107_gclk``, ``g_lane[9].u_lane.u_gate.u_icg_leaf108_gclk``
   * - spare_7_2
     - 161.9
     - 62.5
     - ``clk``
     - ``g_lane[9].u_lane.u_gate.u_icg_leaf111_gclk``
   * - spare_7_3
     - 161.8
     - 75.6
     - ``clk``
     - ``g_lane[9].u_lane.u_gate.u_icg_leaf119_gclk``, ``g_lane[9].u_lane.u_gate.u_icg_leaf128_gclk``

The map ends with the cells and the utilization of the layout, where taps, end caps, fill and decaps are not counted::

    71844 standard cells of 9126.8 um2, 71028 of 9041.4 um2 without the spares; utilization of the L 64.2 %, 63.8 % without the spares

A metal-only change starts from the routed database of release 1.1, changes no cell, place, fill or pin, and only adds or changes wires and vias. The routed DEF and GDS of release 1.1 have the sha256 sums below, by which a rebuilt base is recognized as the released one, and the ECO stage of release 1.2 stops unless the DEF has its sum. A second fresh clone with an empty build folder at commit 7d78767 rebuilt the files of both releases to the same sums (run record Release 1.2).

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``build/eco/solent_sic.def``
     - ``51e994b5595c3eeb9ee16c1ca986ea2ece759d70d0820e77d1d3f4fb193ac34d``
   * - ``build/gds/solent_sic.gds``
     - ``e5693716264834d47b4deb09e77da0d25e8471679e8279e979bc45c33c2000e3``
   * - ``build/stall_flag/eco/solent_sic.def`` (release 1.2)
     - ``a18016196637b04948b7726db5edb86051962d843688973615d7ba94dd808328``
   * - ``build/stall_flag/gds/solent_sic.gds`` (release 1.2)
     - ``1d9028257391893c2d897519536aadb3cb943f49700645a5514f71bb6d30fa6b``

Solent-SIC floorplan, section Metal-only changes, gives the mapping of release 1.2, with each spare pin and the driver, load, wire and slew of every net that it made or tapped, and works a second change against this map on paper: the first-term flag of a lane's accumulator delayed by one cycle, which takes a spare flop and in most lanes an inverter. It also finds a limit of the rule that clocks a module by the lane span it stands in. A module in a lane's span stands near the lane's banks, but the accumulators of lanes 0 to 8 stand in the elbow, whose modules take the ungated ``clk``. In lane 5 the whole flag chain stands in the elbow, and in lane 7 the flag starts in the span of lane 5, so in these two lanes the delayed flag takes 164.5 and 89.5 um of new wire from a module on the lane's own gate. A flop of a nearer elbow module would also sample while the lane's gate is closed, and could then hold a newer value than the flop of the RTL change.

Supplies
--------

The block has one supply, ``VDD``, and ground ``VSS``. Their pins are the vertical M9 straps, 1.6 um wide, each net every 21.6 um, eight shapes a net. The four straps of each net over the west half run the full height of the L, and the four over the south arm stop at the notch. Below them M8 straps run every 5.4 um. The chip's mesh must land on the M9 straps.

.. list-table:: Static IR drop, whole sign-off of release 1.2, the same as release 1.1
   :header-rows: 1

   * - Rail
     - Drop
     - Limit
     - Worst place
   * - ``VDD``
     - 1.40% (9.8 mV)
     - 2%
     - Tap bank of lane 4, (80.012, 130.992) um
   * - ``VSS``
     - 1.47% (10.3 mV)
     - 2%
     - Tap bank of lane 4, (80.012, 130.224) um

The drop is static, with ideal supplies on the M9 pin shapes and a 0.7 V supply. The drop of the chip grid up to those pins adds to that of the block. The block is held to 2% per rail and uses up to 1.47%, so the chip grid must fit in the share of the rail budget that the chip keeps for its own level. The analysis takes each macro at its Liberty power on the ``workload`` run of the testbench, to which it adds the power that the specification assumes.

.. list-table:: Macro power in the IR analysis, IR report of ``make views``
   :header-rows: 1

   * - Macro
     - Instances
     - Power assumed
     - Mean power in the analysis
   * - Tap bank (fakeregfile_32x46)
     - 10
     - 1.2 mW each
     - 7.29 mW
   * - History bank (fakeregfile_64x64)
     - 10
     - 1.5 mW each
     - 7.60 mW
   * - Alignment memory (fakeram7_256x32)
     - 2
     - 0.8 mW each
     - 3.91 mW

The whole sign-off gives a power of 195.2 mW at TT on the ``workload`` run of the testbench, with activity from a simulation without cell delays. It rests on the macros' typical-only Liberty, so it is an estimate.

Views
-----

The views of release 1.2 are made from the routed database of its ECO stage (``build/stall_flag/eco``) and, for the IR report and the timing view comparison, from the sign-off run that judged it (``build/signoff/solent_sic_stall_flag``). ``make views`` builds all of them into ``build/stall_flag/views/``, and ``make views VIEWS_RELEASE=1.1`` builds those of release 1.1 from ``build/eco`` into ``build/views/``. Each part has its own target. The targets read the layout by path and start no layout stage, so a missing database fails them. Each is redone only when the content of its inputs changes. The views are never committed.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Target
     - Held to
   * - Layout
     - ``build/stall_flag/gds/solent_sic.gds`` (release 1.1: ``build/gds/solent_sic.gds``)
     - ``make stall-flag-gds`` (release 1.1: ``make layout``)
     - DRC and LVS of the sign-off run
   * - Abstract
     - ``lef/solent_sic.lef``
     - ``make lef``
     - The routed DEF, read back twice
   * - Timing views
     - ``lib/solent_sic_func_ss.lib``, ``_func_tt.lib``, ``_func_ff.lib``, ``_shift_ss.lib``
     - ``make liberty``
     - The routed block and the sign-off run
   * - Netlists and scan chains
     - ``netlist/solent_sic.v``, ``solent_sic.physical.v``, ``scan_chains.txt``
     - ``make netlists``
     - The stitch list of the place stage
   * - Parasitics
     - ``spef/solent_sic.spef``
     - ``make spef``
     - The timing reports, which find no loaded net without parasitics
   * - Constraints
     - ``sdc/solent_sic.func.sdc``, ``solent_sic.shift.sdc``
     - ``make sdc``
     - Every line that the timer writes
   * - Pin table
     - ``pins/solent_sic.pins.txt``
     - ``make pin-table``
     - The pins and pin_order checks of the floorplan check, and the pin assignment
   * - Spare-cell map
     - ``spares/solent_sic.spares.txt``
     - ``make spare-map``
     - The same 17 cells and one flop domain in every module
   * - Reports
     - ``reports/*.rpt``, ``reports/excerpts.rst``
     - ``make reports``
     - The sign-off run of the same DEF, for the IR drop

The comparisons of the abstract, the timing views, the chain list and the IR report, and the guards of the SPEF, SDC, pin table and spare-cell map, are each seen to fail on a bad input kept in ``tests/cases/``. These are an abstract with one pin moved by a pitch and one with a pin on the wrong layer, a lone cell with one setup arc changed by 25 ps, a chain list that the stitch reversed, a sign-off run that judged another layout, extraction rules of two RC corners and a layout without wires, constraints with a clock-group command that the timer writes over several lines, a port 48 nm off the edge, a pin table with one port moved by one track, and a layout without spare cells.

Abstract
^^^^^^^^

The abstract is a BLOCK of the bounding box (168.264 by 168.48 um), with the L as a polygon on the OVERLAP layer. Each of the 371 signal ports keeps its routed shape and layer (M4 or M5), and ``VDD`` and ``VSS`` are the eight M9 straps of each net. M1 to M8 are blocked over the L, M8 because it carries the block's power straps. M9 holds only the supply pins, and the notch is free on every layer.

The kit's technology LEF has its OVERLAP layer commented out, so a tool that reads it unchanged warns once (ODB-0176), drops the outline and keeps the rest. The abstract is read back into OpenROAD with the kit's technology LEF, and again with a run-time copy in which OVERLAP is defined, and compared with the routed DEF. The second pass gave::

    PASS size: 168.264 by 168.480 um
    PASS pins: 373 pins and 387 shapes at the positions and on the layers of the layout
    PASS obstructions: the L on M1, M2, M3, M4, M5, M6, M7, M8
    PASS outline: OVERLAP is the die of 6 corners, 21261.8 um2
    compare_lef: build/views/lef/solent_sic.lef agrees with build/eco/solent_sic.def

The first pass gives the same lines, except that it cannot read the outline.

Timing views
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - View
     - Mode
     - Corner
     - Use
   * - ``solent_sic_func_ss.lib``
     - func
     - SS, 0.63 V, 100 C, with OCV and aging
     - Setup
   * - ``solent_sic_func_tt.lib``
     - func
     - TT, 0.70 V, 25 C
     - Typical
   * - ``solent_sic_func_ff.lib``
     - func
     - FF, 0.77 V, 0 C
     - Hold
   * - ``solent_sic_shift_ss.lib``
     - shift
     - SS, as ``func_ss``
     - Scan shift

The cell is ``solent_sic`` in every view. The router writes each view from the routed database and the SPEF of the ECO stage, with its corner loaded alone. It reads the constraints of the mode without their ``set_driving_cell`` lines (run-time copies in ``lib/func.sdc`` and ``lib/shift.sdc``), so that no arc holds the delay of a driver on a clock port. The hand-off constraints are those of ``sdc/``.

The setup and hold arcs of the inputs include the block's derates. The clock-to-output arcs include none, so the chip must derate the cell as the long-life grade does, with a ``set_timing_derate`` that names no objects. A port that no timed path reaches has no arc: ``scan_en``, which both modes hold constant, ``s_axil_araddr[1:0]``, ``s_axil_awaddr[1:0]``, ``s_axil_wdata[31:16]``, ``s_axil_wstrb[3:2]``, ``s_axil_bresp[1:0]`` and ``s_axil_rresp[0]``.

Each view is read back in OpenSTA as a lone cell, with the block's clocks, uncertainty, loads, BUFx2 port drivers and derates. Its input and output arcs are compared with the same paths timed on the routed block in OpenROAD, and its outputs also with the per-port slacks of the sign-off run. A view may promise at most 8 ps more slack than its reference, the hold uncertainty, and may be at most 27.1 ps more pessimistic, the setup uncertainty of the core clock. All four views pass on their 958 arcs.

.. list-table:: Agreement of the timing views, ``make liberty`` (most optimistic and most pessimistic arc, positive where the view promises more slack)
   :header-rows: 1

   * - View
     - Inputs against the block
     - Outputs against the block
     - Outputs against the sign-off
   * - ``func_ss``
     - +0.17 / -14.38 ps
     - +0.11 / -1.70 ps
     - +5.73 / -6.32 ps
   * - ``func_tt``
     - +0.11 / -9.81 ps
     - +0.05 / -2.04 ps
     - +3.00 / -4.86 ps
   * - ``func_ff``
     - +0.05 / -7.16 ps
     - +0.10 / -1.90 ps
     - +2.45 / -3.55 ps
   * - ``shift_ss``
     - +0.17 / -14.38 ps
     - +0.11 / -1.70 ps
     - +5.73 / -6.32 ps

The widest gap is the hold of ``s_axil_wdata[8]``, where the view is 14.4 ps more pessimistic than the block at SS. Its path runs from the port buffer into one AO32x1 cell, whose arc the router timed 13 ps faster than OpenSTA when this was traced on an earlier layout. The outputs differ more from the sign-off than from the block because the sign-off extracts the layout with its own tools. On an earlier layout, the block timed on the sign-off's SPEF matched the sign-off's output slacks to 0.01 ps. The per-interface figures are in ``lib/*/compare.txt``.

Netlists and scan chains
^^^^^^^^^^^^^^^^^^^^^^^^

``netlist/solent_sic.v`` is the scan-inserted netlist as routed, with its 71,844 standard cells (816 of them spare) and 22 macros and without physical-only cells, for timing and simulation. ``netlist/solent_sic.physical.v`` adds the 70,351 physical-only cells (tap, end cap, fill and decap cells of 22 masters) and the supply pins of every cell, for LVS.

``netlist/scan_chains.txt`` gives, for each chain, its scan input and output, clock domain, length and flop order, traced through the routed netlist. Every SDFH stage inverts through QN, and the list gives each flop's polarity and that of ``scan_out``. The trace is held to the stitch list of the place stage, and on the release 1.1 layout its 31 chains over 8,303 flops (155 to 272 long) agree with it.

Parasitics
^^^^^^^^^^

``spef/solent_sic.spef`` holds the parasitics of all 77,009 nets of the routed layout, extracted in OpenROAD with the kit's ``rcx_patterns.rules`` and the via resistances of its ``setRC.tcl``. The kit has one extraction rule set, so the one file serves the SS, TT and FF corners alike (``spef/solent_sic.corners.txt``). The sign-off run extracts the layout with its own tools, so timing on this SPEF differs from the sign-off by a few picoseconds. The worst setup at SS is +33.0 ps on both, and the worst hold path of the sign-off, from ``g_lane[4].u_lane.frame_read_q`` to the scan input of ``g_lane[4].u_lane.frame_busy[2]`` at FF, has +8.9 ps on both.

Constraints
^^^^^^^^^^^

``sdc/solent_sic.func.sdc`` and ``sdc/solent_sic.shift.sdc`` hold each mode as the timer holds it with the grade set-up, written flat on the routed layout and its SPEF. A header gives both clocks, their relation and the mean clock arrivals of both trees at SS, TT and FF. The clock lines come first, then the port delays grouped by interface, then the drivers and loads of the neighbours, the case analysis of the mode, and the derates and transition limits of the grade. Each file has 8 clock lines, 738 port delays and 384 other lines, and the script that arranges them reads the file back and fails where a whole command that the timer wrote is missing. The port delays carry the reference pins of section Port timing.

Pin table
^^^^^^^^^

``pins/solent_sic.pins.txt`` gives each of the 371 signal ports with its direction, edge, offset along the edge, layer and centre, and the two supply ports with their 8 shapes on M9. The notch edges are measured from the inner corner and the outer edges from the corner nearer the origin. Before the table is written, the pins and pin_order checks of the floorplan check run on the same DEF, and on the release 1.1 layout they found all 66 transmit reference pins in the written order, each within 0.048 um past its offset. The table is then compared with the pin assignment, port by port in edge, offset and layer, and deleted where a port differs. On the release 1.1 layout all 371 ports matched. The tables of section Outline and notch come from this file.

Reports
^^^^^^^

``reports/`` holds the timing of each mode at SS, TT and FF (``timing_func.rpt``, ``timing_shift.rpt``), with the worst paths, the port paths by interface and both trees at each corner. It also holds the clock-pin transition at every pin of both trees (``clock_slew.rpt``), the routed length of every trunk net by layer (``clock_trunks.rpt``) and the static IR drop of the sign-off run (``ir.rpt``). ``excerpts.rst`` collects short excerpts of each, and its copy from the release 1.2 layout is committed as ``runs/handoff_reports.rst``.

On the views' own extraction the clock-pin transition is at most 44.8 ps at SS, 34.9 ps at TT and 31.7 ps at FF in both modes, over 11,969 pins, against 50 ps. The trunk nets lie 98.7% on M6 and M7, of 7,154.9 um. The IR report reads the last sign-off run, and it fails if that run judged another layout. The port timing and the clock insertion delay of the release 1.1 layout are given in sections Port timing and Clocks. The summary at the end of each timing report gives the worst slack over both clocks, 8.9 ps of hold at FF in mode func.

Limits of the hand-off
----------------------

The three macros are the kit's fake memories. Each has a single Liberty view, made at 0.7 V and 25 C, which the grade set-up derates by 0.90 early and 1.14 late, and no layout. Timing through the macros, the static IR drop and the power therefore rest on typical-only models and are estimates. The GDS holds the macros as empty cells, so the deck checks DRC and LVS at their LEF pins only.

In the whole sign-off the DRC deck ran on 58 of the 289 windows of the die, and LVS traced the metal and vias to the cells' pins without extracting devices, since the kit has no LVS deck. Antenna rules are not checked, because the kit has none. The same run proved the final netlist equal to the synthesized one. Against the RTL, 1,174 of 27,454 compare points rest on 20,000 random cycles rather than a proof.

The clock slew figure of the sign-off command, 25.2 ps, covers only the 8,303 register clock pins at TT, against a bar of 60 ps. The grade's 50 ps limit on every pin of both trees is held by the project's own clock slew check (``make check-clock-slew``). On the release 1.1 layout it reads 45.0 ps at SS, 34.4 ps at TT and 31.1 ps at FF over 11,969 pins, in both modes.

Release 1.2 is the first metal-only change on the spare cells. It was simulated in the patched testbench, proved equal to the patched RTL, timed and signed off on its own configuration (run record Release 1.2). The delayed first-term flag of Solent-SIC floorplan, section Metal-only changes, was worked on paper only.

No item is open, and there is no ``signoff/pending``. Release 1.2 is signed off on the whole sign-offs of both configurations in its release build, and the release run of the change (``signoff run signoff/solent_sic_stall_flag.toml --release``, at commit 304561f on the same build) ended SIGNOFF PASS with 31 checks passed and nothing open (run record Release 1.2). Release 1.1 is signed off on its whole sign-off, and the release run of the sign-off command (``signoff run signoff/solent_sic.toml --release``, at commit 007c261 on the same build) ended SIGNOFF PASS with 30 checks passed and nothing open. Release 1.0 is the layout of commit 4fe68a9. Its release run, at commit 0e59499, passed in the same way, and a replay in a fresh clone at commit 0155dfd rebuilt it to the byte (run record Final whole sign-off).
