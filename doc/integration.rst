Solent-SIC integration
======================

Solent-SIC is taken into the chip as a hardened block, one instance for each antenna pair, so the chip carries two. Each instance is an L whose notch holds the transmit front end of its pair. The chip connects the three streams, the register port, scan and the supplies, and times the block with its views. Ports, registers and their behaviour are given in Solent-SIC interface, and the layout in Solent-SIC floorplan.

The figures on this page come from the final layout, built at commit 4fe68a9 from an empty build folder by ``make signoff SIGNOFF_ARGS=--record``. Stage figures are those of the logs of the layout flow in that build. Sign-off figures are those of the final whole sign-off, the run of ``signoff run signoff/solent_sic.toml --record`` inside the same ``make signoff`` (run record Final whole sign-off), and own-check figures those of the project's own checks that it ran next. View figures come from ``make views`` on the same build. The final whole sign-off ended SIGNOFF PASS and every own check passed, and the release run on the same build passed with nothing open, so this layout is release 1.0 (section Limits of the hand-off).

Outline and notch
-----------------

The die is a bounding box of W by H from which the northeast quarter is cut away. The transmit front end of the same antenna pair sits in that quarter, against the notch's west edge (x = W/2) and south edge (y = H/2), and the two edges meet at the inner corner (W/2, H/2). No cell, row, wire or pin of the block lies in the notch, and only the transmit reference pins stand on its two edges (floorplan check on the floorplan and placed DEFs). The detailed router of the block counts 132 markers at those pins, an end-of-line spacing and a short on each, because it takes the notch for an obstruction. The routing check of the final whole sign-off finds none.

.. list-table:: Outline of the final layout
   :header-rows: 1

   * - Quantity
     - Value
     - Run
   * - Bounding box W by H
     - 168.264 by 168.480 um (28,349 um2)
     - floorplan stage log, final whole sign-off (``die_area_um2``)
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

.. list-table:: Pin edges of the final layout, pin table of ``make views``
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
     - The outer edges, each port nearest the end flop of its chain
     - M4 on the west and east edges, M5 on the north and south edges
     - 28 on the west, 20 on the south, 7 on the north and 7 on the east edge. They follow the chains, so they move with each placement
   * - ``VDD``, ``VSS``
     - Over the whole L
     - M9
     - Section Supplies

The pin order of the notch is written in ``flow/txref_pins.txt`` and handed to the transmit front end. It counts each pin from the inner corner outwards at a pitch of 0.576 um, and the floorplan moves each pin up to the next routing track. The table gives the pin centres of the final layout.

.. list-table:: Notch pins of the final layout, pin table of ``make views``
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

.. list-table:: Clock insertion delay of the final layout, mode func
   :header-rows: 1

   * - Clock
     - Figure
     - SS
     - TT
     - FF
   * - ``clk``
     - Mean arrival at the registers
     - 247.2 ps
     - 181.8 ps
     - 144.9 ps
   * - ``clk``
     - Earliest to latest sink
     - 191.6 to 293.1 ps
     - 142.0 to 216.1 ps
     - 113.9 to 173.3 ps
   * - ``s_axil_aclk``
     - Mean arrival at the registers
     - 261.4 ps
     - 192.3 ps
     - 151.6 ps
   * - ``s_axil_aclk``
     - Earliest to latest sink
     - 236.6 to 291.6 ps
     - 174.0 to 213.1 ps
     - 137.2 to 166.9 ps

The mean arrivals are the ``clock_arrival`` figures of the final whole sign-off, and the timing report of ``make views`` gives the same values on its own extraction. The earliest and latest sinks come from that report (``report_clock_latency``, rising edges) and include the macro clock pins. The earliest ``clk`` sink is a tap bank, because every macro is clocked ahead of the flops that feed it (Solent-SIC specification, section Macro clocks).

The register tree, with 143 sinks, is far shallower than the core tree, so the clock stage adds buffers at its root until the mean arrival of ``clk`` is less than 12 ps later than that of ``s_axil_aclk``. On the final layout the clock stage log ends with ``s_axil_aclk`` 7.3 ps later than ``clk``, and the final whole sign-off puts it 14.2 ps later at SS, with a clock skew of 31.6 ps. The port registers lie within 15.3 ps of the mean arrival of ``clk`` and within 4.3 ps of that of ``s_axil_aclk`` at SS, against a bar of 5% of each period.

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

``scan_en`` is held at 0 by case analysis in mode func. In the final whole sign-off every port meets its budget at every corner in both modes. Its least output slack is 225.7 ps of setup at SS (``scan_out[14]``) and 48.3 ps of hold at FF (``scan_out[0]``). The table gives the slack left beyond the budgets for each interface, from the timing report of ``make views`` on the hand-off SPEF.

.. list-table:: Worst slack of the port paths by interface, mode func, timing report of ``make views``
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
     - 288.0 ps
     - 58.8 ps
     - 423.4 ps
     - 17.1 ps
   * - Transmit reference
     - Out (``s_axis_txref_tready``)
     - 1
     - 282.2 ps
     - 222.4 ps
     - 430.5 ps
     - 101.3 ps
   * - Receive in
     - In
     - 65
     - 151.2 ps
     - 44.4 ps
     - 331.8 ps
     - 13.7 ps
   * - Receive in
     - Out (``s_axis_rxin_tready``)
     - 1
     - 311.9 ps
     - 157.9 ps
     - 422.2 ps
     - 71.0 ps
   * - Cancelled receive out
     - In (``m_axis_rxout_tready``)
     - 1
     - 160.8 ps
     - 63.8 ps
     - 335.9 ps
     - 21.6 ps
   * - Cancelled receive out
     - Out
     - 65
     - 301.3 ps
     - 118.9 ps
     - 415.5 ps
     - 51.0 ps
   * - Register port
     - In
     - 66
     - 494.1 ps
     - 34.8 ps
     - 625.3 ps
     - 8.4 ps
   * - Register port
     - Out
     - 41
     - 537.2 ps
     - 121.8 ps
     - 658.2 ps
     - 54.1 ps
   * - Core reset and scan
     - In
     - 33
     - 249.1 ps
     - 44.9 ps
     - 391.8 ps
     - 13.4 ps
   * - Core reset and scan
     - Out
     - 31
     - 226.1 ps
     - 119.1 ps
     - 373.6 ps
     - 49.5 ps

The least hold slack of all, 8.4 ps at FF, is that of ``s_axil_wdata[15]`` into the register port. In mode shift every port has a budget of 40% of the 10 ns shift period against its own clock, and the port paths of the same report have at least 5,340.3 ps of setup at SS and 8.1 ps of hold at FF. The timing of the block takes a BUFx2_ASAP7_75t_R as the driver of every input and 5 fF as the load of every output.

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

.. list-table:: Chains of the final layout, place stage
   :header-rows: 1

   * - Chains
     - Clock
     - Flops a chain
     - Output
   * - 6, 10, 14, 21, 25, 29
     - ``clk``
     - 268
     - Not inverted
   * - The other 24 of 0 to 29
     - ``clk``
     - 269
     - Inverted
   * - 30
     - ``s_axil_aclk``
     - 143
     - Inverted

``build/place/scan_chains.txt`` lists every chain with its clock, its length and its first and last flop, and the chain list of the views gives every flop in order (section Views). The scan shift simulation (``make check-scan-shift``) shifted a pattern through all 31 chains of the final netlist with no wrong or unknown bit. In mode shift the final whole sign-off gives a setup slack of 5.34 ns at SS and a hold slack of 8.3 ps at FF.

Supplies
--------

The block has one supply, ``VDD``, and ground ``VSS``. Their pins are the vertical M9 straps, 1.6 um wide, each net every 21.6 um, eight shapes a net. The four straps of each net over the west half run the full height of the L, and the four over the south arm stop at the notch. Below them M8 straps run every 5.4 um. The chip's mesh must land on the M9 straps.

.. list-table:: Static IR drop, final whole sign-off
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
     - 1.48% (10.3 mV)
     - 2%
     - Tap bank of lane 4, (80.012, 130.224) um

The drop is static, with ideal supplies on the M9 pin shapes and a 0.7 V supply. The drop of the chip grid up to those pins adds to that of the block. The block is held to 2% per rail and uses up to 1.48%, so the chip grid must fit in the share of the rail budget that the chip keeps for its own level. The analysis takes each macro at its Liberty power on the ``workload`` run of the testbench, to which it adds the power that the specification assumes.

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

The final whole sign-off gives a power of 194.1 mW at TT on the ``workload`` run of the testbench, with activity from a simulation without cell delays. It rests on the macros' typical-only Liberty, so it is an estimate.

Views
-----

The views are made from the routed database of the ECO stage (``build/eco``) and, for the IR report, from the sign-off run that judged it. ``make views`` builds all of them into ``build/views/``, and each part has its own target. The targets read the layout by path and start no layout stage, so a missing database fails them. Each is redone only when the content of its inputs changes. The views are never committed.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Target
     - Held to
   * - Layout
     - ``build/gds/solent_sic.gds``
     - ``make layout``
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
     - The pins and pin_order checks of the floorplan check
   * - Reports
     - ``reports/*.rpt``, ``reports/excerpts.rst``
     - ``make reports``
     - The sign-off run of the same DEF, for the IR drop

The comparisons of the abstract, the timing views, the chain list and the IR report, and the guards of the SPEF, SDC and pin table, are each seen to fail on a bad input kept in ``tests/cases/``. These are an abstract with one pin moved by a pitch and one with a pin on the wrong layer, a lone cell with one setup arc changed by 25 ps, a chain list that the stitch reversed, a sign-off run that judged another layout, extraction rules of two RC corners and a layout without wires, constraints with a clock-group command that the timer writes over several lines, and a port 48 nm off the edge.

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
     - +0.18 / -14.33 ps
     - +0.12 / -1.67 ps
     - +4.88 / -8.31 ps
   * - ``func_tt``
     - +0.07 / -9.76 ps
     - +0.12 / -1.62 ps
     - +1.84 / -6.94 ps
   * - ``func_ff``
     - +0.05 / -7.10 ps
     - +0.11 / -1.46 ps
     - +2.22 / -3.94 ps
   * - ``shift_ss``
     - +0.18 / -14.33 ps
     - +0.12 / -1.67 ps
     - +4.88 / -8.31 ps

The widest gap is the hold of ``s_axil_wdata[8]``, where the view is 14.3 ps more pessimistic than the block at SS. Its path runs from the port buffer into one AO32x1 cell, whose arc the router timed 13 ps faster than OpenSTA when this was traced on an earlier layout. The outputs differ more from the sign-off than from the block because the sign-off extracts the layout with its own tools. On an earlier layout, the block timed on the sign-off's SPEF matched the sign-off's output slacks to 0.01 ps. The per-interface figures are in ``lib/*/compare.txt``.

Netlists and scan chains
^^^^^^^^^^^^^^^^^^^^^^^^

``netlist/solent_sic.v`` is the scan-inserted netlist as routed, with its 60,501 standard cells and 22 macros and without physical-only cells, for timing and simulation. ``netlist/solent_sic.physical.v`` adds the 69,970 physical-only cells (tap, end cap, fill and decap cells of 22 masters) and the supply pins of every cell, for LVS.

``netlist/scan_chains.txt`` gives, for each chain, its scan input and output, clock domain, length and flop order, traced through the routed netlist. Every SDFH stage inverts through QN, and the list gives each flop's polarity and that of ``scan_out``. The trace is held to the stitch list of the place stage, and on the final layout its 31 chains over 8,207 flops (143 to 269 long) agree with it.

Parasitics
^^^^^^^^^^

``spef/solent_sic.spef`` holds the parasitics of all 66,297 nets of the routed layout, extracted in OpenROAD with the kit's ``rcx_patterns.rules`` and the via resistances of its ``setRC.tcl``. The kit has one extraction rule set, so the one file serves the SS, TT and FF corners alike (``spef/solent_sic.corners.txt``). The sign-off run extracts the layout with its own tools, so timing on this SPEF differs from the sign-off by a few picoseconds. The worst setup at SS is +21.2 ps on both, and the hold of ``s_axil_wdata[15]`` at FF, the worst hold path of the sign-off, is +8.4 ps here against +8.3 ps.

Constraints
^^^^^^^^^^^

``sdc/solent_sic.func.sdc`` and ``sdc/solent_sic.shift.sdc`` hold each mode as the timer holds it with the grade set-up, written flat on the routed layout and its SPEF. A header gives both clocks, their relation and the mean clock arrivals of both trees at SS, TT and FF. The clock lines come first, then the port delays grouped by interface, then the drivers and loads of the neighbours, the case analysis of the mode, and the derates and transition limits of the grade. Each file has 8 clock lines, 738 port delays and 384 other lines, and the script that arranges them reads the file back and fails where a whole command that the timer wrote is missing. The port delays carry the reference pins of section Port timing.

Pin table
^^^^^^^^^

``pins/solent_sic.pins.txt`` gives each of the 371 signal ports with its direction, edge, offset along the edge, layer and centre, and the two supply ports with their 8 shapes on M9. The notch edges are measured from the inner corner and the outer edges from the corner nearer the origin. Before the table is written, the pins and pin_order checks of the floorplan check run on the same DEF, and on the final layout they found all 66 transmit reference pins in the written order, each within 0.048 um past its offset. The tables of section Outline and notch come from this file.

Reports
^^^^^^^

``reports/`` holds the timing of each mode at SS, TT and FF (``timing_func.rpt``, ``timing_shift.rpt``), with the worst paths, the port paths by interface and both trees at each corner. It also holds the clock-pin transition at every pin of both trees (``clock_slew.rpt``), the routed length of every trunk net by layer (``clock_trunks.rpt``) and the static IR drop of the sign-off run (``ir.rpt``). ``excerpts.rst`` collects short excerpts of each, and its copy from the final layout is committed as ``runs/handoff_reports.rst``.

On the views' own extraction the clock-pin transition is at most 45.2 ps at SS, 37.2 ps at TT and 34.4 ps at FF in both modes, over 11,857 pins, against 50 ps. The trunk nets lie 98.8% on M6 and M7, of 7,481.3 um. The IR report reads the last sign-off run, and it fails if that run judged another layout. The port timing and the clock insertion delay of the final layout are given in sections Port timing and Clocks. The summary at the end of each timing report gives the worst slack over both clocks, 8.4 ps of hold at FF in mode func.

Limits of the hand-off
----------------------

The three macros are the kit's fake memories. Each has a single Liberty view, made at 0.7 V and 25 C, which the grade set-up derates by 0.90 early and 1.14 late, and no layout. Timing through the macros, the static IR drop and the power therefore rest on typical-only models and are estimates. The GDS holds the macros as empty cells, so the deck checks DRC and LVS at their LEF pins only.

In the final whole sign-off the DRC deck ran on 58 of the 289 windows of the die, and LVS traced the metal and vias to the cells' pins without extracting devices, since the kit has no LVS deck. Antenna rules are not checked, because the kit has none. The same run proved the final netlist equal to the synthesized one. Against the RTL, 1,174 of 27,391 compare points rest on 20,000 random cycles rather than a proof.

The clock slew figure of the sign-off command, 25.5 ps, covers only the 8,207 register clock pins at TT, against a bar of 60 ps. The grade's 50 ps limit on every pin of both trees is held by the project's own clock slew check (``make check-clock-slew``). On the final layout it reads 44.9 ps at SS, 36.8 ps at TT and 33.9 ps at FF over 11,857 pins, in both modes.

No item is open, and there is no ``signoff/pending``. The block is signed off on the final whole sign-off, and the release run of the sign-off command (``signoff run signoff/solent_sic.toml --release``, at commit 0e59499 on the same build) ended SIGNOFF PASS with 30 checks passed and nothing open. Release 1.0 is this layout. A replay of the whole sequence in a fresh clone at commit 0155dfd rebuilt the same layout to the byte and passed the release run again.
