Solent-SIC integration
======================

Solent-SIC is taken into the chip as a hardened block, one instance for each antenna pair, so the chip carries two. Each instance is an L whose notch holds the transmit front end of its pair. The chip connects the three streams, the register port, scan and the supplies, and times the block with its views. Ports, registers and their behaviour are given in Solent-SIC interface, and the layout in Solent-SIC floorplan. Release 3.0 adds a derivative, ``solent_sic_r``, the same netlist on a rectangle for a second SoC that takes one Solent-SIC into a slot directly south of its transmit front end (section Derivative solent_sic_r).

This page describes both blocks of release 3.0. The L, ``solent_sic``, is the layout of release 2.0 unchanged, and the sections before section Derivative solent_sic_r describe it. Release 2.0 is a new revision of every mask. The block was synthesized, placed, clocked and routed again with the function, pins and outline of release 1.2, and takes less cell area and less standard-cell leakage. Release 1.1 added spare cells to the layout of release 1.0, and release 1.2 used some of them to add STATUS at offset 0x010 in the metal layers alone. In release 2.0 that register is part of the RTL (section Output stall flag), so the register map is that of release 1.2. Each port stands at the written place that it has had since release 1.0, so the four releases are pin-compatible (section Pins) and release 2.0 drops into the chip in place of release 1.2. The layout carries 52 spare modules for later changes in the metal layers (section Spare cells).

The figures of the L come from the release build of release 2.0, ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder at commit 0f49541 (run record Release 2.0). Stage figures are those of the logs of the layout flow, sign-off figures those of the whole sign-off of ``signoff/solent_sic.toml`` inside the same ``make signoff``, and own-check figures those of the project's own checks on the same layout. View figures come from ``make views`` on the same build at commit 82780e6, which changes no input of the layout. The whole sign-off ended SIGNOFF PASS and every own check passed, so this layout is release 2.0 (section Limits of the hand-off).

Outline and notch
-----------------

The die is a bounding box of W by H from which the northeast quarter is cut away. The transmit front end of the same antenna pair sits in that quarter, against the notch's west edge (x = W/2) and south edge (y = H/2), and the two edges meet at the inner corner (W/2, H/2). No cell, row, wire or pin of the block lies in the notch, and only the transmit reference pins stand on its two edges (floorplan check on the floorplan and placed DEFs). The detailed router of the block counts 132 markers at those pins, an end-of-line spacing and a short on each, because it takes the notch for an obstruction. The routing check of the whole sign-off finds none.

.. list-table:: Outline of the release 2.0 layout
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

.. list-table:: Pin edges of the release 2.0 layout, pin table of ``make views``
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

Every port stands at a written place in the pin assignment ``flow/pin_assignment.txt``. A line gives the port's edge, the corner that its offset counts from, the offset of the pin centre along the edge, the layer and the shape. The notch edges count from the inner corner, the west and south edges from the southwest corner, the east edge from the southeast corner and the north edge from the northwest corner. The floorplan places and fixes every port from this file, and no later stage moves a port. ``make check-pin-assignment``, one of the own checks of ``make signoff``, holds the routed layout to the assignment, and on the release 2.0 layout it found all 371 ports at their assigned places.

The assignment was generated once from the routed pins of release 1.0 and is an input from then on. Port by port, all 371 signal ports match the pin table of release 1.0 in edge, offset and layer (run record Pin assignment), so every release since then is pin-compatible with release 1.0. The scan ports keep their release 1.0 places, and each chain is stitched between its fixed ``scan_in`` and ``scan_out`` (section Scan). The pin table of ``make views`` on the release 2.0 layout matches the assignment in every port.

The pin order of the notch is written in ``flow/txref_pins.txt`` and handed to the transmit front end. It counts each pin from the inner corner outwards at a pitch of 0.576 um. The pin assignment puts each of these pins on the next routing track past its written offset, and the pin order check holds them to the written order. The table gives the pin centres of the release 2.0 layout.

.. list-table:: Notch pins of the release 2.0 layout, pin table of ``make views``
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

.. list-table:: Clock insertion delay of the release 2.0 layout, mode func, whole sign-off
   :header-rows: 1

   * - Clock
     - Figure
     - SS
     - TT
     - FF
   * - ``clk``
     - Mean arrival at the registers
     - 256.3 ps
     - 189.7 ps
     - 152.5 ps
   * - ``clk``
     - Earliest to latest register
     - 238.4 to 273.6 ps
     - 176.0 to 204.2 ps
     - 139.7 to 165.7 ps
   * - ``s_axil_aclk``
     - Mean arrival at the registers
     - 277.7 ps
     - 205.0 ps
     - 162.2 ps
   * - ``s_axil_aclk``
     - Earliest to latest register
     - 275.5 to 283.5 ps
     - 203.1 to 208.8 ps
     - 160.0 to 164.9 ps

The mean arrivals are the ``clock_arrival`` figures of the whole sign-off, and the constraints of ``make views`` carry the same values. The earliest and latest registers come from the arrival that the sign-off's timing gives at each of the 8,312 register clock pins (rising edges, spare flops included). The macro clock pins are not in these ranges. Every macro is clocked ahead of the flops that feed it (Solent-SIC specification, section Macro clocks), by 26.3 to 57.8 ps at SS in the clock stage log.

The register tree, with 149 sinks (6 of them spare flops), is far shallower than the core tree, so the clock stage adds buffers at its root until the mean arrival of ``clk`` is less than 12 ps later than that of ``s_axil_aclk``. Each buffer delays the register tree by about 26 ps. On the release 2.0 layout the stage added seven, and its log ends with ``s_axil_aclk`` 13.9 ps later than ``clk``. The whole sign-off puts ``s_axil_aclk`` 21.4 ps later at SS, with a clock skew of 35.2 ps. The 263 port registers of ``clk`` lie within 17.4 ps of its mean arrival and the 81 of ``s_axil_aclk`` within 2.2 ps of its own at SS, against a bar of 5% of each period (45.2 and 90.4 ps).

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

``rst_n`` reaches the port register of the core reset and, directly, the three stream handshake flops (``s_axis_txref_tready``, ``s_axis_rxin_tready`` and ``m_axis_rxout_tvalid``), and its budget of 40% of the core period applies to the paths into all four. On the layouts of release 4.3 the worst path from ``rst_n`` has +220.1 ps of setup at SS and +23.2 ps of hold at FF on the L, +208.9 and +20.8 ps on the derivative and +175.6 and +28.5 ps on the faster grade, from the port paths of the routed layouts under the sign-off constraints (run record Release 4.3). The gates also lie on the paths from ``s_axis_txref_tvalid``, ``s_axis_rxin_tvalid`` and ``m_axis_rxout_tready`` into the three flops. The worst setup at SS of these three inputs is then +255.9, +99.3 and +165.6 ps on the L, +261.3, +111.9 and +155.4 ps on the derivative and +205.1, +36.7 and +18.9 ps on the faster grade. The slack tables below come from the layouts of earlier releases and do not include these paths. ``scan_en`` is held at 0 by case analysis in mode func. In the whole sign-off every port meets its budget at every corner in both modes. Its least output slack is 235.8 ps of setup at SS (``scan_out[28]``) and 48.9 ps of hold at FF (``m_axis_rxout_tdata[54]``). The table gives the slack left beyond the budgets for each interface. It comes from the port paths that ``make liberty`` times on the routed block under the sign-off constraints (``lib/*/signoff.tsv`` of the views), where a port that no timed path reaches has no figure.

.. list-table:: Worst slack of the port paths by interface, mode func, release 2.0 layout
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
     - 285.6 ps
     - 55.8 ps
     - 424.1 ps
     - 15.4 ps
   * - Transmit reference
     - Out (``s_axis_txref_tready``)
     - 1
     - 320.1 ps
     - 187.7 ps
     - 443.0 ps
     - 88.7 ps
   * - Receive in
     - In
     - 65
     - 129.1 ps
     - 35.4 ps
     - 323.3 ps
     - 10.6 ps
   * - Receive in
     - Out (``s_axis_rxin_tready``)
     - 1
     - 326.0 ps
     - 144.6 ps
     - 429.4 ps
     - 63.5 ps
   * - Cancelled receive out
     - In (``m_axis_rxout_tready``)
     - 1
     - 165.6 ps
     - 45.9 ps
     - 339.6 ps
     - 20.3 ps
   * - Cancelled receive out
     - Out
     - 65
     - 299.4 ps
     - 115.9 ps
     - 418.1 ps
     - 49.3 ps
   * - Register port
     - In
     - 66
     - 466.7 ps
     - 34.0 ps
     - 615.6 ps
     - 9.4 ps
   * - Register port
     - Out
     - 41
     - 513.4 ps
     - 124.4 ps
     - 647.4 ps
     - 56.7 ps
   * - Core reset and scan
     - In
     - 33
     - 242.2 ps
     - 42.2 ps
     - 369.8 ps
     - 12.6 ps
   * - Core reset and scan
     - Out
     - 31
     - 235.1 ps
     - 106.0 ps
     - 382.6 ps
     - 51.7 ps

The least setup slack of the ports, 129.1 ps at SS, is that of ``s_axis_rxin_tvalid``, and the least hold slack, 9.4 ps at FF, that of ``s_axil_wdata[15]``. In mode shift every port has a budget of 40% of the 10 ns shift period against its own clock. The port paths then have at least 5,313.6 ps of setup at SS, and at SS their hold slacks are those of mode func. The timing of the block takes a BUFx2_ASAP7_75t_R as the driver of every input and 5 fF as the load of every output. Although every pin stands where it stood in release 1.0, the placement behind the pins is new, so the port slacks are not those of release 1.2 and the timing views of release 1.2 do not serve release 2.0.

Every data port with logic behind it has a BUFx4_ASAP7_75t_R beside its pin (207 inputs and 136 outputs, place stage log), except ``scan_en``, which drives a buffer tree. The inputs that nothing reads are ``s_axil_awaddr[1:0]``, ``s_axil_araddr[1:0]``, ``s_axil_wdata[31:16]`` and ``s_axil_wstrb[3:2]``. ``s_axil_bresp[1:0]`` and ``s_axil_rresp[0]`` are constant 0.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Budget outside the block
   * - ``rst_n``
     - ``clk``
     - 264 cycles of ``clk``
     - 40% of the ``clk`` period
   * - ``s_axil_aresetn``
     - ``s_axil_aclk``
     - 4 cycles of ``s_axil_aclk``
     - 55% of the ``s_axil_aclk`` period

Both resets are active low and synchronous to their own clocks, so the chip's reset controller must assert and release each on an edge of its own clock, within the port budget. The lengths are those of Solent-SIC interface, section Clocks and resets. A shorter core reset leaves stale samples and taps, because the memories are cleared by a sweep while ``rst_n`` is held. The two resets may be asserted alone or together, in any order and with any overlap. The stream ports close and reopen at the edges that Solent-SIC interface, section Core reset gives. The register port's readies rise within 5 register cycles after the later of the two resets is released.

A core reset alone discards every sample that the block has accepted and not yet sent out as a result, on both stream inputs and in whatever numbers these stand. The block pairs transmit sample n with receive sample n by counting words on each port, so after a core reset both sources must restart at one common sample index and drop every word that was in flight, including those that the block had accepted. The next word accepted on each input is sample 0 of that port. A source that is reset apart from the other, or keeps a word that the block accepted before the reset, shifts the pairing for every later frame until the next core reset. A core reset alone keeps the registers, closes the register port while it is asserted, and ends with SLVERR a tap readback that it meets (Solent-SIC interface, section Tap readback).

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

Every flop is an SDFH scan flop with an inverting output (SDFHx1 to SDFHx4, QN only), so a chain of an odd number of flops inverts its data and a chain of an even number does not. Each chain holds the flops of one clock domain. In scan shift ``scan_en`` is 1, which opens every clock gate, and both clock pins carry the shift clock in phase. ``scan_en`` must be 0 in functional operation.

.. list-table:: Chains of the release 2.0 layout, place stage and chain list of ``make views``
   :header-rows: 1

   * - Chains
     - Clock
     - Flops a chain
     - Output
   * - 1, 2, 4, 5, 6, 8 to 21, 23 to 30
     - ``clk``
     - 272
     - Not inverted
   * - 0, 3, 22
     - ``clk``
     - 273
     - Inverted
   * - 7
     - ``s_axil_aclk``
     - 149
     - Inverted

The chains hold 8,312 flops, the 104 spare flops among them (section Spare cells). Each spare flop stands on the chain of its own domain nearest to it, with its functional D tied low. Scan shift passes through it like any other flop. Chain 7 carries the 6 spare flops of the register domain, and 98 more stand on 24 of the core chains. Each chain runs between the same scan ports as in release 1.1, and the register domain keeps chain 7. The flops of each chain and their order follow the new placement, so a scan pattern written for release 1.2 does not apply to release 2.0.

``build/solent_sic/place/scan_chains.txt`` lists every chain with its clock, its length and its first and last flop, and the chain list of the views gives every flop in order (section Views). The scan shift simulation (``make check-scan-shift``) shifted a pattern through all 31 chains of the routed netlist of release 2.0, over 8,312 of 8,312 scan flops with all 104 spare flops among them, with no wrong or unknown bit. In mode shift the whole sign-off gives a setup slack of 5.32 ns at SS and a hold slack of 8.7 ps at FF.

Output stall flag
-----------------

STATUS at offset 0x010 came in release 1.2 and is unchanged in release 2.0. It is read-only with write 1 to clear. Bit 0, RXOUT_STALL, is set at every core edge at which ``m_axis_rxout_tvalid`` is high and ``m_axis_rxout_tready`` low, and cleared by a write with ``s_axil_wstrb[0]`` and ``s_axil_wdata[0]`` set and by a core reset. The edges at which each event acts, and the edge at which a read samples the flag, are given in Solent-SIC interface, section Output stall flag. In release 1.1 and 1.0 the offset is unmapped and reads zero with OKAY, so software can tell those releases from 1.2 and 2.0 only by the flag's behaviour, and a driver that writes 1 to clear is harmless on all of them.

Release 1.2 built the flag from spare cells. In release 2.0 it is an ordinary ``clk`` register of the RTL (``u_regs.rxout_stall_seen``) that registers the input ``m_axis_rxout_tready`` through logic, so it is a port register of that input. The port skew check of the whole sign-off covers it with the other port registers (17.4 ps over the 263 port registers of ``clk`` at SS, against 45.2 ps), and its clock arrives 11.4 ps before the mean arrival of ``clk`` at SS. The input keeps the budget of 40% of the core period, and the worst path into the flag, from ``m_axis_rxout_tready``, has +245.1 ps of setup at SS and +21.5 ps of hold at FF in the whole sign-off. No port, budget or timing view entry changes otherwise.

Output clip flag (release 3.1)
------------------------------

Release 3.1 adds STATUS bit 1, RXOUT_CLIP, to both blocks as a change in M2, M3, M4 and the cuts V1 to V3 of their released layouts, built from spare cells. RXOUT_CLIP is set when the residual unit saturates a cancelled sample of either branch, I or Q, and cleared by a write to 0x010 with ``s_axil_wstrb[0]`` and ``s_axil_wdata[1]`` set and by a core reset. Each bit of STATUS is cleared by its own data bit alone. The edges at which each event acts are given in Solent-SIC interface, section Output clip flag. In releases 1.0 to 3.0 the bit reads zero, so a driver that writes 0x2 to clear is harmless on every release.

No port, pin, cell, place, clock net or layer other than M2 to M4 and V1 to V3 changes, so each change drops into its chip in place of its base, with the same abstract and the same pin order. No changed net lies on a path from or to a port, although new wires beside a few port paths and clock nets move their timing by a few picoseconds at most (section Views of release 3.1). The masks of M1 and of M5 and up are those of the release. The change takes four modules of the L and six of the derivative (Solent-SIC floorplan, section Output clip flag), and the spare map of the base gives the rest.

.. list-table:: Spare cells taken by release 3.1
   :header-rows: 1

   * - Block
     - Modules
     - Cells taken
     - Flops taken
   * - ``solent_sic``
     - ``spare_0_1``, ``spare_0_2``, ``spare_2_1``, ``spare_register_port``
     - 21 gates, inverters and buffers
     - ``spare_0_1_flop0``, ``spare_0_2_flop0``, ``spare_2_1_flop0``
   * - ``solent_sic_r``
     - ``spare_0_2``, ``spare_1_2``, ``spare_3_0``, ``spare_3_1``, ``spare_3_2``, ``spare_register_port``
     - 24 gates, inverters and buffers
     - ``spare_1_2_flop0``, ``spare_1_2_flop1``, ``spare_3_2_flop0``

.. list-table:: Layouts of release 3.1
   :header-rows: 1

   * - Level
     - Routed DEF sha256
     - GDS sha256
   * - ``solent_sic`` with the clip flag
     - ``8832ba9075df4aa9bf61ca82ddefb8e14f4e4b004658dec2bdcd400a508dd4be``
     - ``014d9f3fd8b8f2b9fed5bec9b490f137e605d56109e49dde081c748d9f864625``
   * - ``solent_sic_r`` with the clip flag
     - ``c4ac30a18331ae25f2391b1a796dccfcd8b4aa5db168dfaa84eb17c6b74f2d6d``
     - ``4a3b14f9700ad6d3aac0f03427ee2eecc72080beec510e65cb90d6ff04bcae01``

Both were built by the release build of release 3.1, which also rebuilt each base to its released sums (run record Release 3.1). Each change misses the setup goal of its base: the gate that qualifies the clip loads the two detect nets, which lie on the residual stage's worst paths, and the worst setup slack at SS falls to +19.5 ps on both against +21.2 ps (run record Release 3.1). The core clock still meets timing with that slack, and every port keeps its budget.

Views of release 3.1
^^^^^^^^^^^^^^^^^^^^

A chip that takes a change keeps the abstract, pin order and constraints of the base. In its flat timing and gate simulation it replaces the netlist and parasitics of the base with those of the change, and timing with views takes the change's Liberty. ``make views`` builds the views of each block's change after those of its base, with the targets and guards of section Views, into ``build/solent_sic/clip_flag/views/`` and ``build/solent_sic_r/clip_flag/views/``. They are made from the changed layout (``build/BLOCK/clip_flag/eco/solent_sic``) and the change's sign-off run (``build/signoff/BLOCK_clip_flag``), and each is held to the base's view.

.. list-table:: What each block of release 3.1 hands over, against its base
   :header-rows: 1

   * - View
     - Against the base
     - Held to
   * - Abstract
     - The same
     - The base's abstract, pin by pin
   * - Pin table and the written pin order
     - The same
     - The base's pin table, line by line
   * - Constraints
     - The base's constraints, handed over as they are
     - The constraints written on the changed layout, command by command apart from the reference register of each clock, and the base's reference registers measured on the changed layout
   * - Netlists
     - Changed, with the same cells
     - The place stage's stitch list, through the chain list
   * - Parasitics
     - Changed
     - The timing reports
   * - Spare-cell map
     - Changed by the cells of table Spare cells taken by release 3.1
     - The change's mapping (``flow/BLOCK/clip_flag.tcl``), and the base's map for every other cell
   * - Timing views
     - Changed by less than 4 ps, with every moved arc listed in ``compare/liberty_VIEW.txt``
     - The base's views, within 8 ps optimistic and 27.1 ps pessimistic
   * - Scan chain list
     - The same, since each spare flop that a change takes keeps its place in its chain
     - The base's list, line by line
   * - Masks
     - M2, M3, M4, V1, V2 and V3 to be cut again
     - The released GDS (``make check-masks``)

The abstract, pin table, chain list and constraints must equal the base's, and a difference fails ``make views``. The constraints take as the reference of each clock's port delays the register nearest the layout's mean clock arrival, and the new wires move that mean by up to 0.1 ps, so the constraints written on a changed layout may name a neighbouring register of the same arrival. A change is therefore handed the base's constraints, and ``make views`` holds their reference registers to the changed layout (``scripts/reference_arrival.tcl``): each must stand, at every corner, within 0.5 ps of the distance from the changed layout's mean at which that layout's own choice stands. A margin below zero must fail. Each of these comparisons, and those of the spare map and the timing views, fails as expected on a copy of the base's view with one item moved (``tests/cases/view_moved.py``) or on one arc of a lone cell moved by 30 ps (``tests/cases/liberty_arc_moved.tsv``). The figures below come from ``make views`` and ``make views BLOCK=solent_sic_r`` at commit 18a4223 (run record Release 3.1).

.. list-table:: Views of the changes, ``make views`` at commit 18a4223
   :header-rows: 1

   * - Figure
     - ``solent_sic_clip_flag``
     - ``solent_sic_r_clip_flag``
   * - Spare cells taken
     - 24 of 780 in 4 modules
     - 27 of 750 in 6 modules
   * - Timing view arcs moved at SS, of 686
     - 635, the most on ``s_axil_rresp[1]`` (3.97 ps later) and ``scan_out[7]`` (0.92 ps)
     - 239, the most on ``s_axil_rready`` (0.76 ps more setup slack, 0.56 ps less hold slack)
   * - Mean clock arrivals in the constraints' header
     - Up to 0.1 ps later than the base's
     - Up to 0.1 ps later than the base's
   * - Reference registers that differ
     - ``s_axil_aclk`` in mode shift: ``u_regs.read_address[1]``, where the base names ``u_regs.read_error``
     - Mode func: ``g_lane[0].u_lane.u_cmul.bc_low[8]`` for ``clk`` and ``u_regs.read_address[4]`` for ``s_axil_aclk``, where the base names ``g_lane[0].u_lane.u_cmul.conjugate_q`` and ``u_regs.read_address[5]``
   * - Worst port slack of each interface, timing report
     - Within 0.3 ps of the base's at every corner
     - Within 0.3 ps of the base's at every corner
   * - Setup at SS and hold at FF, mode func, timing report
     - +19.5 ps and +8.7 ps
     - +19.5 ps and +8.7 ps

Most arcs move by about 0.1 ps, as the clock arrivals do. The clock-to-output arcs of ``s_axil_rresp[1]`` on the L move most, because the net into its output buffer gains capacitance beside the new wires at the register port.

The constraints take as the reference of each clock's port delays the register nearest its mean arrival at every corner (section Port timing). The new wires move the mean arrivals by up to 0.1 ps, and the nearest register changed on both blocks, so the constraints comparison fails there and the miss stands in tb/pending. Every other command of both modes, each port budget among them, is the base's. The registers that the base's constraints name are cells of each change as well, since no cell was added, removed or renamed.

Spare cells
-----------

The block carries 52 spare modules, so that a later functional change can be made in the metal layers alone. Release 2.0 takes none of them, and every module is whole. Of these modules, 48 stand on a grid over the L, and the rules of the lanes and the register port added four more (Solent-SIC floorplan, section Lane and register port modules). A grid module is named ``spare_<column>_<row>`` after its grid point, an added lane module ``spare_lane<N>_<index>`` after its lane, and the register port module ``spare_register_port``. Each cell is named after its module (``spare_<column>_<row>_<cell>``, for example), and every module was placed with the same 17 RVT cells:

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
     - None. They drive the module's high net (``spare_<column>_<row>_high``) and low net (``spare_<column>_<row>_low``)

Every gate input is tied to the TIEHI or TIELO net of its own module, and every gate output is open. The gates, inverters, buffers, ties and both tie nets are dont_touch, and no repair of the flow has changed them. The flops are not dont_touch, because the clock tree builder stops on a dont_touch flop, and the repairs of the flow sized 16 of the 104 spare flops up. Each keeps its threshold, pins, clock and place in its chain:

.. list-table:: Spare flops sized up by the repairs
   :header-rows: 1

   * - Cell
     - Flops
   * - SDFHx2_ASAP7_75t_R
     - ``spare_0_4_flop1``, ``spare_0_7_flop0``, ``spare_1_1_flop0``, ``spare_2_0_flop1``, ``spare_2_6_flop0``, ``spare_3_1_flop0``, ``spare_3_2_flop0``, ``spare_4_3_flop0``, ``spare_7_0_flop0``, ``spare_7_2_flop0``, ``spare_7_2_flop1``, ``spare_lane9_0_flop0``
   * - SDFHx4_ASAP7_75t_R
     - ``spare_3_0_flop1``, ``spare_3_4_flop0``, ``spare_4_0_flop0``, ``spare_4_1_flop1``

The sign-off command needs no entry for the tied spares, and its structure, equiv and rtl checks passed in the whole sign-off. A spare flop's QN carries its chain on to the scan input of the next flop, directly or, for 13 of the 104 spare flops, through a buffer, and a change may add loads to it. A change that uses a spare flop moves its D from the low net to the new logic and leaves CLK, SE and SI as they are.

Module ``spare_<column>_<row>`` stands near the grid point ((column + 1/2) x 21.6 um, (row + 1/2) x 21.6 um), at the pitch of the M9 straps, which was chosen to bring a module within about 21.6 um of wire of any cell. Of the 64 points of the bounding box, the 16 in the notch are dropped. A point whose module would overlap a macro with its halo, a pin strip, the core margin, the notch or another module moves to the nearest free place. On the routed layout every spare cell lies within 4.5 um of the place that its module took.

A module in a lane's span first takes that lane's datapath clock gate, one in the elbow the ungated ``clk``, and one within 30 um of the south edge ``s_axil_aclk``. Two rules then follow on the first placement. Every lane has at least two modules on its own gate within 21.6 um of its logic, and one ``s_axil_aclk`` module stands within 8 um of every write address flop of the register port and of its nearest write data flop. The rules moved eight grid modules to another clock and added ``spare_lane2_0``, ``spare_lane3_0``, ``spare_lane9_0`` and ``spare_register_port``. On the placed layout the floorplan check counts 3, 2, 2, 2, 3, 2, 2, 2, 3 and 2 modules within reach of lanes 0 to 9, and the register port module stands 5.0 um from its farthest write address flop and 1.1 um from a write data flop.

.. list-table:: Clock domains of the spare flops
   :header-rows: 1

   * - Clock of the flops
     - Modules
     - Where
   * - ``s_axil_aclk``, ungated
     - 3
     - ``spare_register_port`` at the register port's pin strip, ``spare_3_0`` and ``spare_4_0`` in the elbow near the south edge
   * - ``clk``, ungated
     - 9
     - The rest of the elbow
   * - ``clk``, a leaf of one lane's datapath clock gate
     - 40
     - Near the logic of each lane, in the lane's span or wherever that logic stands, two to seven modules a lane

A spare flop is a sink of its domain's clock tree in the base layout, and a change that uses it therefore changes no clock net. A flop on a lane gate is clocked with the gated lane flops around it, and like them it is clocked only while that lane's gate is open. The clock stage reports each spare flop's arrival against the median of the flops within 10 um (``build/solent_sic/cts/spare_clocks.txt``). The 80 flops on lane gates lie within -4.9 to +7.2 ps of their neighbours at SS and -2.5 to +2.5 ps at FF. The 18 ungated ``clk`` flops lie within -20.1 to +8.2 ps at SS and -9.0 to +5.0 ps at FF, and the 6 ``s_axil_aclk`` flops +13.3 to +19.1 ps at SS and +11.5 to +13.4 ps at FF.

The map gives the place that each module took in the place stage (``build/solent_sic/place/spares.txt``) and the clock leaves of its two flops (``build/solent_sic/cts/spare_clocks.txt``). A module whose two flops stand on different leaves lists both.

.. list-table:: Spare modules of the release 2.0 layout
   :header-rows: 1

   * - Module
     - x (um)
     - y (um)
     - Flop domain
     - Clock leaf
   * - spare_0_0
     - 10.8
     - 10.8
     - ``clk``, gate of lane 5
     - ``g_lane[5].u_lane.u_gate.u_icg_leaf1_gclk``
   * - spare_0_1
     - 10.8
     - 32.4
     - ``clk``
     - ``clknet_leaf_146_clk``
   * - spare_0_2
     - 10.8
     - 54.0
     - ``clk``
     - ``clknet_leaf_170_clk``, ``clknet_leaf_176_clk``
   * - spare_0_3
     - 10.8
     - 75.6
     - ``clk``, gate of lane 1
     - ``g_lane[1].u_lane.u_gate.u_icg_leaf35_gclk``
   * - spare_0_4
     - 10.8
     - 97.2
     - ``clk``, gate of lane 0
     - ``g_lane[0].u_lane.u_gate.u_icg_leaf41_gclk``, ``g_lane[0].u_lane.u_gate.u_icg_leaf42_gclk``
   * - spare_0_5
     - 10.8
     - 118.8
     - ``clk``, gate of lane 0
     - ``g_lane[0].u_lane.u_gate.u_icg_leaf78_gclk``
   * - spare_0_6
     - 15.7
     - 138.2
     - ``clk``, gate of lane 0
     - ``g_lane[0].u_lane.u_gate.u_icg_leaf109_gclk``, ``g_lane[0].u_lane.u_gate.u_icg_leaf111_gclk``
   * - spare_0_7
     - 15.7
     - 130.7
     - ``clk``, gate of lane 0
     - ``g_lane[0].u_lane.u_gate.u_icg_leaf101_gclk``, ``g_lane[0].u_lane.u_gate.u_icg_leaf103_gclk``
   * - spare_1_0
     - 32.4
     - 10.8
     - ``clk``, gate of lane 5
     - ``g_lane[5].u_lane.u_gate.u_icg_leaf28_gclk``, ``g_lane[5].u_lane.u_gate.u_icg_leaf29_gclk``
   * - spare_1_1
     - 32.4
     - 32.4
     - ``clk``
     - ``clknet_leaf_144_clk``
   * - spare_1_2
     - 32.4
     - 54.0
     - ``clk``
     - ``clknet_leaf_172_clk``, ``clknet_leaf_173_clk``
   * - spare_1_3
     - 32.4
     - 75.6
     - ``clk``, gate of lane 1
     - ``g_lane[1].u_lane.u_gate.u_icg_leaf57_gclk``, ``g_lane[1].u_lane.u_gate.u_icg_leaf59_gclk``
   * - spare_1_4
     - 32.4
     - 97.2
     - ``clk``, gate of lane 2
     - ``g_lane[2].u_lane.u_gate.u_icg_leaf44_gclk``
   * - spare_1_5
     - 32.4
     - 118.8
     - ``clk``, gate of lane 1
     - ``g_lane[1].u_lane.u_gate.u_icg_leaf93_gclk``, ``g_lane[1].u_lane.u_gate.u_icg_leaf94_gclk``
   * - spare_1_6
     - 48.6
     - 138.2
     - ``clk``, gate of lane 2
     - ``g_lane[2].u_lane.u_gate.u_icg_leaf110_gclk``
   * - spare_1_7
     - 48.6
     - 130.7
     - ``clk``, gate of lane 2
     - ``g_lane[2].u_lane.u_gate.u_icg_leaf103_gclk``
   * - spare_2_0
     - 54.0
     - 10.8
     - ``clk``, gate of lane 6
     - ``g_lane[6].u_lane.u_gate.u_icg_leaf5_gclk``, ``g_lane[6].u_lane.u_gate.u_icg_leaf7_gclk``
   * - spare_2_1
     - 52.4
     - 32.4
     - ``clk``
     - ``clknet_leaf_120_clk``
   * - spare_2_2
     - 52.4
     - 54.0
     - ``clk``
     - ``clknet_leaf_186_clk``
   * - spare_2_3
     - 54.0
     - 75.6
     - ``clk``
     - ``clknet_leaf_209_clk``
   * - spare_2_4
     - 54.0
     - 97.2
     - ``clk``, gate of lane 3
     - ``g_lane[3].u_lane.u_gate.u_icg_leaf50_gclk``, ``g_lane[3].u_lane.u_gate.u_icg_leaf51_gclk``
   * - spare_2_5
     - 54.0
     - 118.8
     - ``clk``, gate of lane 3
     - ``g_lane[3].u_lane.u_gate.u_icg_leaf73_gclk``, ``g_lane[3].u_lane.u_gate.u_icg_leaf74_gclk``
   * - spare_2_6
     - 43.7
     - 121.5
     - ``clk``, gate of lane 2
     - ``g_lane[2].u_lane.u_gate.u_icg_leaf90_gclk``, ``g_lane[2].u_lane.u_gate.u_icg_leaf93_gclk``
   * - spare_2_7
     - 64.3
     - 121.0
     - ``clk``, gate of lane 3
     - ``g_lane[3].u_lane.u_gate.u_icg_leaf94_gclk``
   * - spare_3_0
     - 75.6
     - 10.8
     - ``s_axil_aclk``
     - ``clknet_leaf_11_s_axil_aclk``, ``clknet_leaf_12_s_axil_aclk``
   * - spare_3_1
     - 71.8
     - 18.4
     - ``clk``, gate of lane 6
     - ``g_lane[6].u_lane.u_gate.u_icg_leaf31_gclk``, ``g_lane[6].u_lane.u_gate.u_icg_leaf83_gclk``
   * - spare_3_2
     - 75.6
     - 63.2
     - ``clk``
     - ``clknet_leaf_198_clk``
   * - spare_3_3
     - 75.6
     - 75.6
     - ``clk``
     - ``clknet_leaf_210_clk``
   * - spare_3_4
     - 75.6
     - 97.2
     - ``clk``, gate of lane 4
     - ``g_lane[4].u_lane.u_gate.u_icg_leaf55_gclk``, ``g_lane[4].u_lane.u_gate.u_icg_leaf61_gclk``
   * - spare_3_5
     - 75.6
     - 118.8
     - ``clk``, gate of lane 4
     - ``g_lane[4].u_lane.u_gate.u_icg_leaf93_gclk``
   * - spare_3_6
     - 65.3
     - 113.4
     - ``clk``, gate of lane 3
     - ``g_lane[3].u_lane.u_gate.u_icg_leaf86_gclk``, ``g_lane[3].u_lane.u_gate.u_icg_leaf87_gclk``
   * - spare_3_7
     - 75.6
     - 111.2
     - ``clk``, gate of lane 4
     - ``g_lane[4].u_lane.u_gate.u_icg_leaf89_gclk``
   * - spare_4_0
     - 83.7
     - 3.2
     - ``s_axil_aclk``
     - ``clknet_leaf_11_s_axil_aclk``
   * - spare_4_1
     - 97.2
     - 47.5
     - ``clk``, gate of lane 5
     - ``g_lane[5].u_lane.u_gate.u_icg_leaf129_gclk``
   * - spare_4_2
     - 97.2
     - 55.1
     - ``clk``, gate of lane 5
     - ``g_lane[5].u_lane.u_gate.u_icg_leaf133_gclk``, ``g_lane[5].u_lane.u_gate.u_icg_leaf134_gclk``
   * - spare_4_3
     - 97.2
     - 75.6
     - ``clk``, gate of lane 5
     - ``g_lane[5].u_lane.u_gate.u_icg_leaf135_gclk``
   * - spare_5_0
     - 120.4
     - 47.0
     - ``clk``, gate of lane 7
     - ``g_lane[7].u_lane.u_gate.u_icg_leaf86_gclk``
   * - spare_5_1
     - 110.2
     - 47.5
     - ``clk``, gate of lane 6
     - ``g_lane[6].u_lane.u_gate.u_icg_leaf131_gclk``, ``g_lane[6].u_lane.u_gate.u_icg_leaf133_gclk``
   * - spare_5_2
     - 118.8
     - 55.1
     - ``clk``, gate of lane 7
     - ``g_lane[7].u_lane.u_gate.u_icg_leaf103_gclk``, ``g_lane[7].u_lane.u_gate.u_icg_leaf106_gclk``
   * - spare_5_3
     - 118.8
     - 75.6
     - ``clk``, gate of lane 9
     - ``g_lane[9].u_lane.u_gate.u_icg_leaf31_gclk``, ``g_lane[9].u_lane.u_gate.u_icg_leaf52_gclk``
   * - spare_6_0
     - 140.4
     - 47.0
     - ``clk``, gate of lane 8
     - ``g_lane[8].u_lane.u_gate.u_icg_leaf26_gclk``, ``g_lane[8].u_lane.u_gate.u_icg_leaf27_gclk``
   * - spare_6_1
     - 151.2
     - 47.5
     - ``clk``, gate of lane 9
     - ``g_lane[9].u_lane.u_gate.u_icg_leaf80_gclk``
   * - spare_6_2
     - 140.4
     - 54.5
     - ``clk``, gate of lane 8
     - ``g_lane[8].u_lane.u_gate.u_icg_leaf28_gclk``
   * - spare_6_3
     - 140.4
     - 75.6
     - ``clk``, gate of lane 8
     - ``g_lane[8].u_lane.u_gate.u_icg_leaf60_gclk``, ``g_lane[8].u_lane.u_gate.u_icg_leaf64_gclk``
   * - spare_7_0
     - 162.0
     - 47.5
     - ``clk``, gate of lane 9
     - ``g_lane[9].u_lane.u_gate.u_icg_leaf94_gclk``
   * - spare_7_1
     - 162.0
     - 55.1
     - ``clk``, gate of lane 9
     - ``g_lane[9].u_lane.u_gate.u_icg_leaf121_gclk``, ``g_lane[9].u_lane.u_gate.u_icg_leaf122_gclk``
   * - spare_7_2
     - 162.0
     - 62.6
     - ``clk``, gate of lane 9
     - ``g_lane[9].u_lane.u_gate.u_icg_leaf127_gclk``
   * - spare_7_3
     - 162.0
     - 75.6
     - ``clk``, gate of lane 9
     - ``g_lane[9].u_lane.u_gate.u_icg_leaf127_gclk``
   * - spare_lane2_0
     - 38.3
     - 105.0
     - ``clk``, gate of lane 2
     - ``g_lane[2].u_lane.u_gate.u_icg_leaf47_gclk``, ``g_lane[2].u_lane.u_gate.u_icg_leaf60_gclk``
   * - spare_lane3_0
     - 54.1
     - 89.4
     - ``clk``, gate of lane 3
     - ``g_lane[3].u_lane.u_gate.u_icg_leaf36_gclk``, ``g_lane[3].u_lane.u_gate.u_icg_leaf37_gclk``
   * - spare_lane9_0
     - 131.6
     - 64.7
     - ``clk``, gate of lane 9
     - ``g_lane[9].u_lane.u_gate.u_icg_leaf44_gclk``, ``g_lane[9].u_lane.u_gate.u_icg_leaf45_gclk``
   * - spare_register_port
     - 49.2
     - 1.8
     - ``s_axil_aclk``
     - ``clknet_leaf_7_s_axil_aclk``

The layout holds 58,262 standard cells of 8,615.7 um2, and 57,378 of 8,522.7 um2 without the spares, where taps, end caps, fill and decaps are not counted. With the macros they take 61.7% of the core of the L, and 61.3% without the spares.

A metal-only change starts from the routed database of the release, changes no cell, place, fill or pin, and only adds or changes wires and vias. The routed DEF and GDS of release 2.0 have the sha256 sums below, by which a rebuilt layout is recognized as the released one. A second fresh clone with an empty build folder rebuilt both files to the same sums. The sums of releases 1.1 and 1.2 are given in run record Release 1.2.

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``build/solent_sic/threshold/solent_sic.def``
     - ``22c9e58b6034d7d7b25393a745fffa6f8a655a7308d2946c83df8cc8e29e5112``
   * - ``build/solent_sic/gds/solent_sic.gds``
     - ``eafd9651dec8e592f71879cc6c345b36f6793a661e325f44f6a079b15159ca24``

Solent-SIC floorplan, section Metal-only changes, gives the mapping of release 1.2 and works a second change on paper, the first-term flag of a lane's accumulator delayed by one cycle, which takes a spare flop and in some lanes an inverter. On the release 1.1 layout the flag chains of lanes 5 and 7 stood far from every module on their own gates and took 164.5 and 89.5 um of new wire, which led to the lane rule. On the release 2.0 layout these two lanes take 33.0 and 19.7 um.

Supplies
--------

The block has one supply, ``VDD``, and ground ``VSS``. Their pins are the vertical M9 straps, 1.6 um wide, each net every 21.6 um, eight shapes a net. The four straps of each net over the west half run the full height of the L, and the four over the south arm stop at the notch. Below them M8 straps run every 5.4 um. The chip's mesh must land on the M9 straps.

.. list-table:: Static IR drop, whole sign-off of release 2.0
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

.. list-table:: Macro power in the IR analysis, Liberty power of the whole sign-off's power run with the power assumed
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

The whole sign-off gives a power of 194.95 mW at TT on the ``workload`` run of the testbench, with activity from a simulation without cell delays. It rests on the macros' typical-only Liberty, so it is an estimate. The leakage of the standard cells is 58.3 uW at TT and 469.1 uW at SS (``make leakage``, with the macros apart).

Views
-----

The views of release 2.0 are made from the routed database of the threshold stage (``build/solent_sic/threshold``) and, for the IR report and the timing view comparison, from the sign-off run that judged it (``build/signoff/solent_sic``). ``make views`` builds all of them into ``build/views/``. Each part has its own target. The targets read the layout by path and start no layout stage, so a missing database fails them. Each is redone only when the content of its inputs changes. The views are never committed.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Target
     - Held to
   * - Layout
     - ``build/solent_sic/gds/solent_sic.gds``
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

Releases 1.2 and 1.1 are built from commit 23800db. After ``git checkout 23800db``, ``make gds stall-flag`` builds the layouts of both, ``make views`` builds the views of release 1.2 into ``build/stall_flag/views/``, and ``make views VIEWS_RELEASE=1.1`` those of release 1.1 into ``build/views/``. Release 1.0 is built by ``make layout`` and ``make views`` at commit 0037861.

Abstract
^^^^^^^^

The abstract is a BLOCK of the bounding box (168.264 by 168.48 um), with the L as a polygon on the OVERLAP layer. Each of the 371 signal ports keeps its routed shape and layer (M4 or M5), and ``VDD`` and ``VSS`` are the eight M9 straps of each net. M1 to M8 are blocked over the L, M8 because it carries the block's power straps. M9 holds only the supply pins, and the notch is free on every layer.

The kit's technology LEF has its OVERLAP layer commented out, so a tool that reads it unchanged warns once (ODB-0176), drops the outline and keeps the rest. The abstract is read back into OpenROAD with the kit's technology LEF, and again with a run-time copy in which OVERLAP is defined, and compared with the routed DEF. The second pass gave::

    PASS size: 168.264 by 168.480 um
    PASS pins: 373 pins and 387 shapes at the positions and on the layers of the layout
    PASS obstructions: the L on M1, M2, M3, M4, M5, M6, M7, M8
    PASS outline: OVERLAP is the die of 6 corners, 21261.8 um2
    compare_lef: build/views/lef/solent_sic.lef agrees with build/threshold/solent_sic.def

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

The cell is ``solent_sic`` in every view. The router writes each view from the routed database and the SPEF of the threshold stage, with its corner loaded alone. It reads the constraints of the mode without their ``set_driving_cell`` lines (run-time copies in ``lib/func.sdc`` and ``lib/shift.sdc``), so that no arc holds the delay of a driver on a clock port. The hand-off constraints are those of ``sdc/``.

The setup and hold arcs of the inputs include the block's derates. The clock-to-output arcs include none, so the chip must derate the cell as the long-life grade does, with a ``set_timing_derate`` that names no objects. A port that no timed path reaches has no arc: ``scan_en``, which both modes hold constant, ``s_axil_araddr[1:0]``, ``s_axil_awaddr[1:0]``, ``s_axil_wdata[31:16]``, ``s_axil_wstrb[3:2]``, ``s_axil_bresp[1:0]`` and ``s_axil_rresp[0]``.

Each view is read back in OpenSTA as a lone cell, with the block's clocks, uncertainty, loads, BUFx2 port drivers and derates. Its input and output arcs are compared with the same paths timed on the routed block in OpenROAD, and its outputs also with the per-port slacks of the sign-off run. A view may promise at most 8 ps more slack than its reference, the hold uncertainty, and may be at most 27.1 ps more pessimistic, the setup uncertainty of the core clock. All four views pass on their 958 arcs.

.. list-table:: Agreement of the timing views, ``make liberty`` (most optimistic and most pessimistic arc, positive where the view promises more slack)
   :header-rows: 1

   * - View
     - Inputs against the block
     - Outputs against the block
     - Outputs against the sign-off
   * - ``func_ss``
     - +0.16 / -14.50 ps
     - +0.11 / -1.86 ps
     - +4.13 / -6.82 ps
   * - ``func_tt``
     - +0.04 / -9.86 ps
     - +0.10 / -1.85 ps
     - +2.48 / -4.58 ps
   * - ``func_ff``
     - +0.07 / -7.23 ps
     - +0.12 / -1.59 ps
     - +1.80 / -3.47 ps
   * - ``shift_ss``
     - +0.16 / -14.50 ps
     - +0.11 / -1.86 ps
     - +4.13 / -6.82 ps

The widest gap is the hold of ``s_axil_araddr[10]``, where the view is 14.5 ps more pessimistic than the block at SS. The outputs differ more from the sign-off than from the block because the sign-off extracts the layout with its own tools. On an earlier layout, the block timed on the sign-off's SPEF matched the sign-off's output slacks to 0.01 ps. The per-interface figures are in ``lib/*/compare.txt``.

Netlists and scan chains
^^^^^^^^^^^^^^^^^^^^^^^^

``netlist/solent_sic.v`` is the scan-inserted netlist as routed, with its 58,262 standard cells (884 of them spare) and 22 macros and without physical-only cells, for timing and simulation. ``netlist/solent_sic.physical.v`` adds the 69,115 physical-only cells (tap, end cap, fill and decap cells of 22 masters) and the supply pins of every cell, for LVS.

``netlist/scan_chains.txt`` gives, for each chain, its scan input and output, clock domain, length and flop order, traced through the routed netlist. Every SDFH stage inverts through QN, and the list gives each flop's polarity and that of ``scan_out``. The trace is held to the stitch list of the place stage, and on the release 2.0 layout its 31 chains over 8,312 flops (149 to 273 long) agree with it.

Parasitics
^^^^^^^^^^

``spef/solent_sic.spef`` holds the parasitics of the 63,296 nets of the routed layout that have a load, extracted in OpenROAD with the kit's ``rcx_patterns.rules`` and the via resistances of its ``setRC.tcl``. The kit has one extraction rule set, so the one file serves the SS, TT and FF corners alike (``spef/solent_sic.corners.txt``). The sign-off run extracts the layout with its own tools, so timing on this SPEF differs from the sign-off by a few picoseconds. The threshold stage, which extracts with the same rules, ends at +17.6 ps of setup at SS and +7.8 ps of hold at FF, where the sign-off gives +21.3 and +8.7 ps.

Constraints
^^^^^^^^^^^

``sdc/solent_sic.func.sdc`` and ``sdc/solent_sic.shift.sdc`` hold each mode as the timer holds it with the grade set-up, written flat on the routed layout and its SPEF. A header gives both clocks, their relation and the mean clock arrivals of both trees at SS, TT and FF. The clock lines come first, then the port delays grouped by interface, then the drivers and loads of the neighbours, the case analysis of the mode, and the derates and transition limits of the grade. Each file has 8 clock lines, 738 port delays and 384 other lines, and the script that arranges them reads the file back and fails where a whole command that the timer wrote is missing. The port delays carry the reference pins of section Port timing.

Pin table
^^^^^^^^^

``pins/solent_sic.pins.txt`` gives each of the 371 signal ports with its direction, edge, offset along the edge, layer and centre, and the two supply ports with their 8 shapes on M9. The notch edges are measured from the inner corner and the outer edges from the corner nearer the origin. Before the table is written, the pins and pin_order checks of the floorplan check run on the same DEF, and on the release 2.0 layout they found all 66 transmit reference pins in the written order, each within 0.048 um past its offset. The table is then compared with the pin assignment, port by port in edge, offset and layer, and deleted where a port differs. On the release 2.0 layout all 371 ports matched. The tables of section Outline and notch come from this file.

Reports
^^^^^^^

``reports/`` holds the timing of each mode at SS, TT and FF (``timing_func.rpt``, ``timing_shift.rpt``), with the worst paths, the port paths by interface and both trees at each corner. It also holds the clock-pin transition at every pin of both trees (``clock_slew.rpt``), the routed length of every trunk net by layer (``clock_trunks.rpt``) and the static IR drop of the sign-off run (``ir.rpt``). ``excerpts.rst`` collects short excerpts of each, and its copy from the release 2.0 layout is committed as ``runs/handoff_reports.rst``.

On the views' own extraction the clock-pin transition is at most 45.2 ps at SS, 35.7 ps at TT and 31.8 ps at FF in both modes, over 11,794 pins, against 50 ps. The trunk nets lie 98.8% on M6 and M7, of 7,306.2 um. The IR report reads the last sign-off run, and it fails if that run judged another layout. The summary at the end of each timing report gives the worst slack over both clocks, 8.7 ps of hold at FF in mode func and 7.1 ps in mode shift, where the sign-off reads 8.7 ps in both.

Derivative solent_sic_r
-----------------------

``solent_sic_r`` is the netlist of the L placed on a rectangle, for a second SoC that takes one Solent-SIC into a slot directly south of its transmit front end. Its function, ports, registers, clocks, resets, port budgets, scan, grade and targets are those of release 2.0, and the sections above apply to it unless this section says otherwise. The outline, the edge of the transmit reference and the layout behind the pins differ, and this section gives the derivative's figures for them. The layout is described in Solent-SIC floorplan, section Derivative on a rectangle. The views of the derivative name the cell ``solent_sic``, as those of the L do, so a chip takes the views of one of the two blocks alone.

The figures of this section come from the derivative's layout of release 3.0, built at commit 26ca9ec with its pins on the tracks of their layers, its core power stacks of three cuts and its tree buffers every 50 um (run record Release 3.0). Its routed DEF and GDS have the sums below. Sign-off figures are those of the whole sign-off of ``signoff/solent_sic_r.toml`` on that layout, own-check figures those of the project's own checks with ``BLOCK=solent_sic_r`` on the same layout, and stage figures those of the flow's logs in ``build/solent_sic_r/``. View figures come from ``make views BLOCK=solent_sic_r`` on the same layout. The whole sign-off ended SIGNOFF PASS with 30 checks passed (frozen, antenna, rebuilt and levels do not apply) and every goal met, and its record check held the figures within 2% of ``runs/signoff.csv``. The release build of release 3.0 at commit ea6543d gave the same DEF and GDS and ended SIGNOFF PASS for the derivative as well. Each own check quoted in this section passed. The limits of section Limits of the hand-off hold for the derivative as well. Its DRC deck ran on 45 of the 221 windows of the die, and against the RTL 1,174 of 27,459 compare points rest on 20,000 random cycles rather than a proof.

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``build/solent_sic_r/threshold/solent_sic.def``
     - ``bb68805d5bcccce7c333d9fba679dcc1a6ff31d54d26679b4fc48a0481fbb42b``
   * - ``build/solent_sic_r/gds/solent_sic.gds``
     - ``59867a252f376b39bf038078afcae744229a354befecd3be0f74c7e63c5de896``

The derivative misses one target of the flow, a global route with no overflow. Global routing ends with one gcell edge of M6 one track over the reserved capacity, with free tracks, beside the clock trunk ``clknet_3_0_0_clk`` at (49.6, 54.2) um, and detailed routing then ends with no violation (route stage log). The miss stands on the pending list with that figure.

Outline and edges
^^^^^^^^^^^^^^^^^

The die is a rectangle as wide as the L's bounding box, with the L's core margin of 1.08 um on every edge. The transmit front end of the second SoC lies directly north of it, so the transmit reference stands on the north edge, and the north edge holds no other port. Receive in and cancelled receive out stand on the west edge, and the register port, both clocks, both resets and ``scan_en`` on the south edge, as on the L. The 31 pairs of scan ports stand on the west, south and east edges. No cell lies outside the die and no signal net has a wire or pin wholly outside it (placement and routing checks of the whole sign-off).

.. list-table:: Outline of the derivative
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - Die W by H
     - 168.264 by 125.820 um (21,171 um2, against the goal of 21,172 um2)
     - Whole sign-off
   * - Core
     - 166.104 by 123.660 um (20,540 um2)
     - Whole sign-off, floorplan check on the floorplan
   * - Utilization at the floorplan
     - 51.9% (10,661 of 20,540 um2)
     - Floorplan check on the floorplan
   * - Density of the quarters at the first placement
     - 50.3% southwest, 51.5% southeast, 52.5% northwest and 53.2% northeast
     - Floorplan check on the global placement
   * - Cell area
     - 8,422.0 um2 (against the goal of 8,650 um2)
     - Whole sign-off
   * - Standard cells and macros over the core
     - 61.4%
     - Whole sign-off

Pins and pin order
^^^^^^^^^^^^^^^^^^

The 66 transmit reference ports stand on the north edge on M5, west to east in the written order of ``flow/solent_sic_r/txref_pins.txt``, which is the pin order handed to the transmit front end. The file gives the offset of each pin centre from the northwest corner, from 74.796 to 93.516 um at a pitch of 0.288 um, above the channel between the two alignment memories. Each pin shape is 0.024 by 0.084 um and reaches the edge from inside the block. The pin table of ``make views`` gives every transmit reference pin at its written offset, and the pin order check of the same run found all 66 in the written order.

.. list-table:: Pin order of the north edge, ``flow/solent_sic_r/txref_pins.txt``
   :header-rows: 1

   * - Pins from the west
     - Ports
     - Pin centre from the northwest corner
   * - 1
     - ``s_axis_txref_tdata[0]``
     - 74.796 um
   * - 2
     - ``s_axis_txref_tdata[1]``
     - 75.084 um
   * - 3 to 31
     - ``s_axis_txref_tdata[2]`` to ``[30]``
     - 75.372 to 83.436 um
   * - 32
     - ``s_axis_txref_tdata[31]``
     - 83.724 um
   * - 33
     - ``s_axis_txref_tvalid``
     - 84.012 um
   * - 34
     - ``s_axis_txref_tready``
     - 84.300 um
   * - 35
     - ``s_axis_txref_tdata[32]``
     - 84.588 um
   * - 36 to 64
     - ``s_axis_txref_tdata[33]`` to ``[61]``
     - 84.876 to 92.940 um
   * - 65
     - ``s_axis_txref_tdata[62]``
     - 93.228 um
   * - 66
     - ``s_axis_txref_tdata[63]``
     - 93.516 um

Every port of the derivative stands at a written place in ``flow/solent_sic_r/pin_assignment.txt``, in the format of the L's assignment, and the floorplan places every port from it. The pins stand on the tracks of their layers (M4 across the west and east edges, M5 along the north and south edges, at an offset of 0.012 um and a pitch of 0.048 um), and the assignment was written again from the layout of commit 26ca9ec after the first routed layout had left 194 of them off the grid. The pin assignment check (``make check-pin-assignment BLOCK=solent_sic_r``) found all 371 ports of the release layout at their assigned places, and the pin table of ``make views`` matched the assignment in every port.

.. list-table:: Pin edges of the derivative, pin table of ``make views``
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Place
   * - North
     - 66, the transmit reference
     - M5
     - x from 74.796 to 93.516 um
   * - West
     - 148, the 132 ports of receive in and cancelled receive out and 8 scan pairs
     - M4
     - Receive ports at y from 44.172 to 81.900 um, ``m_axis_rxout_*`` to the south
   * - South
     - 135, the 106 register port signals, ``s_axil_aresetn``, ``s_axil_aclk``, ``clk``, ``rst_n`` and ``scan_en``, and 12 scan pairs
     - M5
     - Register port, clocks and resets at x from 67.932 to 99.612 um
   * - East
     - 22, 11 scan pairs
     - M4
     - y from 9.132 to 119.388 um
   * - ``VDD``, ``VSS``
     - 8 shapes a net
     - M9
     - Section Supplies and IR of the derivative

Port timing by interface
^^^^^^^^^^^^^^^^^^^^^^^^

The port budgets, their reference pins and the minimum delays are those of section Port timing, and the constraints of ``make views`` carry 738 port delays in each mode, as the L's do. The table gives the slack left beyond the budgets, from the port paths by interface in ``reports/timing_func.rpt`` of ``make views``, which times the routed layout on the views' SPEF. A port that no timed path reaches has no figure.

.. list-table:: Worst slack of the port paths by interface, mode func, derivative
   :header-rows: 1

   * - Interface
     - Direction
     - Ports
     - Setup at SS
     - Hold at FF
   * - Transmit reference
     - In
     - 65
     - 278.2 ps
     - 11.1 ps
   * - Transmit reference
     - Out (``s_axis_txref_tready``)
     - 1
     - 285.2 ps
     - 98.8 ps
   * - Receive in
     - In
     - 65
     - 140.5 ps
     - 15.2 ps
   * - Receive in
     - Out (``s_axis_rxin_tready``)
     - 1
     - 261.8 ps
     - 92.7 ps
   * - Cancelled receive out
     - In (``m_axis_rxout_tready``)
     - 1
     - 155.3 ps
     - 23.6 ps
   * - Cancelled receive out
     - Out
     - 65
     - 303.6 ps
     - 54.5 ps
   * - Register port
     - In
     - 66
     - 491.7 ps
     - 9.3 ps
   * - Register port
     - Out
     - 41
     - 547.3 ps
     - 56.1 ps
   * - Core reset and scan
     - In
     - 33
     - 210.9 ps
     - 10.4 ps
   * - Core reset and scan
     - Out
     - 31
     - 143.3 ps
     - 40.5 ps

The least setup slack of the ports, 140.5 ps at SS, is that of ``s_axis_rxin_tvalid`` into the ready flop of the receive buffer (``u_sequencer.u_receive.s_axis_rxin_tready``), and the whole sign-off reads the same path at 140.6 ps. Of the outputs, ``scan_out[19]`` has the least setup slack, 143.3 ps. Its chain ends at a multiplier flop of lane 2 (``g_lane[2].u_lane.u_cmul.product_q[19]``) in the north half of the die, and its port stands near the southeast corner. The least hold slack, 9.3 ps at FF, is that of ``s_axil_wdata[6]``, with ``scan_in[26]`` next at 10.4 ps. In mode shift (``reports/timing_shift.rpt``) the port paths have at least 5,330.1 ps of setup at SS and 9.2 ps of hold at FF. The placement behind the pins is not that of the L, so the L's timing views do not serve the derivative.

Clocks
^^^^^^

.. list-table:: Clock insertion delay of the derivative, mode func, whole sign-off
   :header-rows: 1

   * - Clock
     - Figure
     - SS
     - FF
   * - ``clk``
     - Mean arrival at the registers
     - 253.1 ps
     - 151.4 ps
   * - ``clk``
     - Earliest to latest register
     - 235.0 to 264.5 ps
     - 140.9 to 158.7 ps
   * - ``s_axil_aclk``
     - Mean arrival at the registers
     - 253.1 ps
     - 148.6 ps
   * - ``s_axil_aclk``
     - Earliest to latest register
     - 250.8 to 257.8 ps
     - 147.1 to 150.9 ps

The mean arrivals are the ``clock_arrival`` figures of the whole sign-off, and the earliest and latest registers come from the arrival that its timing gives at each of the 8,308 register clock pins. The constraints of ``make views`` carry the same mean arrivals. The clock stage balances the register tree at its root as on the L, and its log ends with the mean arrival of ``clk`` 7.0 ps later than that of ``s_axil_aclk``. The tree buffers of the derivative stand every 50 um, where the L's stand every 60 um. Every macro is clocked 27.1 to 62.5 ps ahead of its flops at SS (clock stage log).

.. list-table:: Skew, clock pin transition and trunks of the derivative
   :header-rows: 1

   * - Figure
     - Value
     - Limit
     - Run
   * - Clock skew at SS
     - 29.5 ps
     - None
     - Whole sign-off
   * - Port registers of ``clk`` from its mean arrival at SS
     - 17.3 ps over 261 registers
     - 45.2 ps
     - Whole sign-off
   * - Port registers of ``s_axil_aclk`` from its mean arrival at SS
     - 3.8 ps over 81 registers
     - 90.4 ps
     - Whole sign-off
   * - Clock pin transition, every pin of both trees
     - 46.1 ps at SS, 36.6 ps at TT and 33.3 ps at FF over 11,744 pins, in both modes
     - 50 ps
     - Own clock slew check
   * - Clock pin transition, register clock pins at TT
     - 24.6 ps over 8,308 pins
     - 60 ps
     - Whole sign-off
   * - Trunk on M6 and M7
     - 98.8% of 7,182.6 um over 203 trunk nets
     - At least 90%
     - Own trunk check

The worst clock pin transition at SS is at ``g_lane[9].u_lane.u_gate.u_icg_leaf69/CLK``, and at TT and FF at ``g_lane[7].u_lane.u_gate.u_icg_leaf130/CLK``. On the views' own extraction (``reports/clock_slew.rpt`` and ``reports/clock_trunks.rpt`` of ``make views``) the clock pin transition and the trunk share come out the same, 46.1, 36.6 and 33.3 ps over 11,744 pins in both modes and 98.8% of 7,182.6 um on M6 and M7.

Scan
^^^^

The derivative has the 31 chains and the scan ports of the L, stitched on its own placement. Each chain holds the flops of one clock domain, and the register domain's chain is chain 12, where it is chain 7 on the L. The flops of each chain and their order are not those of the L, so a scan pattern written for the L does not apply to the derivative.

.. list-table:: Chains of the derivative, place stage and chain list of ``make views``
   :header-rows: 1

   * - Chains
     - Clock
     - Flops a chain
     - Output
   * - 0 to 11, 13 to 26, 28 to 30
     - ``clk``
     - 272
     - Not inverted
   * - 27
     - ``clk``
     - 271
     - Inverted
   * - 12
     - ``s_axil_aclk``
     - 149
     - Inverted

Chain N runs from ``scan_in[N]`` to ``scan_out[N]``, and each ``scan_in`` stands 0.288 um from its ``scan_out``. The pairs are spread along the free lengths of the west, south and east edges, and the stitcher gave each chain the pair nearest to its flops.

.. list-table:: Scan port pairs of the derivative, pin table of ``make views``
   :header-rows: 1

   * - Edge
     - Chains
     - Place of the pairs
   * - West
     - 0 to 7
     - y from 4.140 to 37.404 um (chains 4 to 7) and from 86.124 to 119.388 um (chains 0 to 3), either side of the receive ports
   * - South
     - 8 to 19
     - x from 8.748 to 63.996 um (chains 8 to 13) and from 109.260 to 164.556 um (chains 14 to 19), either side of the register port
   * - East
     - 20 to 30
     - y from 9.132 to 119.388 um

The chains hold 8,308 flops with the 100 spare flops among them, and the place stage puts 18,516.4 um of wire from port to port. The chain list of ``make views``, traced through the routed netlist, agrees with the stitch list of the place stage. The scan shift simulation (``make check-scan-shift BLOCK=solent_sic_r``) shifted a pattern through all 31 chains of the routed netlist, over 8,308 of 8,308 scan flops with all 100 spare flops among them, with no wrong or unknown bit. In mode shift the whole sign-off gives a setup slack of 5.33 ns at SS and a hold slack of 8.7 ps at FF.

Spare cells
^^^^^^^^^^^

The derivative carries 50 spare modules of the L's 17 cells, with the L's naming and tie rules, and no change has taken any of them. Of these, 48 stand at the points of the 21.6 um grid over the rectangle, and the lane and register port rules added ``spare_lane3_0`` and ``spare_register_port``. A module in a lane's span joins that lane's datapath clock gate, one in the register port's region takes ``s_axil_aclk``, and one in the middle band or the memories' channel takes the ungated ``clk``. The lane rule then moved five grid modules to another lane's gate: ``spare_3_4`` to lane 2, ``spare_4_0`` and ``spare_4_1`` to lane 7, ``spare_5_2`` to lane 8 and ``spare_5_3`` to lane 3 (place stage, ``build/solent_sic_r/place/spares.txt``).

.. list-table:: Clock domains of the spare flops of the derivative
   :header-rows: 1

   * - Clock of the flops
     - Modules
     - Where
   * - ``s_axil_aclk``, ungated
     - 3
     - ``spare_register_port`` under the register port's pins, ``spare_3_0`` and ``spare_3_1`` in the register port's region
   * - ``clk``, ungated
     - 10
     - The middle band and the memories' channel (``spare_0_2``, ``spare_1_2``, ``spare_2_2``, ``spare_3_2``, ``spare_3_3``, ``spare_3_5``, ``spare_4_2``, ``spare_4_3``, ``spare_6_2``, ``spare_7_2``)
   * - ``clk``, a leaf of one lane's datapath clock gate
     - 37
     - In the lanes' spans, two to six modules a lane

On the placed layout the floorplan check counts 4, 2, 2, 4, 3, 4, 2, 2, 2 and 2 modules on their own gates within 21.6 um of the logic of lanes 0 to 9, and the register port module stands 4.5 um from its farthest write address flop and 2.0 um from a write data flop. The clock stage reports each spare flop's arrival against the median of the flops within 10 um (``build/solent_sic_r/cts/spare_clocks.txt``). The 74 flops on lane gates lie within -11.8 to +8.7 ps of their neighbours at SS and -6.6 to +2.5 ps at FF, the 20 ungated ``clk`` flops within -6.9 to +9.6 ps at SS and -2.3 to +4.5 ps at FF, and the 6 ``s_axil_aclk`` flops within +0.1 to +3.1 ps at SS and +0.1 to +5.2 ps at FF.

The repairs of the flow sized 13 of the 100 spare flops up to SDFHx2_ASAP7_75t_R, and none to SDFHx4 (routed DEF): ``spare_0_4_flop0``, ``spare_0_5_flop1``, ``spare_1_5_flop1``, ``spare_2_1_flop0``, ``spare_3_0_flop0``, ``spare_3_1_flop0``, ``spare_3_3_flop0``, ``spare_4_3_flop0``, ``spare_6_1_flop1``, ``spare_6_2_flop1``, ``spare_7_2_flop1``, ``spare_7_3_flop1`` and ``spare_7_4_flop1``. The spare-cell map of ``make views`` (``spares/solent_sic.spares.txt``) gives each module's box, flop domain, lane and clock leaves, and takes the place of the L's module table for the derivative.

The layout holds 56,053 standard cells of 8,422.0 um2 (whole sign-off), where taps, end caps, fill and decaps are not counted.

Supplies and IR
^^^^^^^^^^^^^^^

The power grid is that of the L, except that a via stack from M5 to M8 in the core takes three cuts where the L's takes six. The fewer cuts leave M6 tracks free beside the clock trunks of the middle band, which follow M8 straps. The pins of ``VDD`` and ``VSS`` are eight vertical M9 straps a net, 1.6 um wide and 21.6 um apart for each net, and on the rectangle the ``VDD`` straps run from y = 1.071 to 125.38 um and the ``VSS`` straps from y = 1.071 to 124.749 um (abstract of ``make views``). The chip's mesh must land on these straps.

.. list-table:: Static IR drop, whole sign-off of the derivative
   :header-rows: 1

   * - Rail
     - Drop
     - Limit
     - Worst place
   * - ``VDD``
     - 1.25% (8.75 mV)
     - 2%
     - Clock head buffer of the tap bank of lane 3, (126.954, 83.97) um
   * - ``VSS``
     - 1.36% (9.52 mV)
     - 2%
     - Clock head buffer of the history bank of lane 3, (126.954, 83.16) um

The analysis is that of the L, static with ideal supplies on the M9 pin shapes and a 0.7 V supply, so the chip grid must fit in the share of the rail budget that the chip keeps for its own level. Each macro takes its Liberty power on the ``workload`` run of the testbench, to which the analysis adds the power that the specification assumes.

.. list-table:: Macro power in the IR analysis of the derivative, whole sign-off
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
     - 7.59 mW
   * - Alignment memory (fakeram7_256x32)
     - 2
     - 0.8 mW each
     - 3.91 mW

The whole sign-off gives a power of 194.30 mW at TT on the ``workload`` run, against the goal of 195.1 mW, and like the L's it rests on the macros' typical-only Liberty, so it is an estimate. The leakage of the standard cells is 57.98 uW at TT, against the target of 62.68 uW, and 459.63 uW at SS (``make check-leakage BLOCK=solent_sic_r``, with the macros apart).

Views
^^^^^

``make views BLOCK=solent_sic_r`` builds the derivative's views into ``build/solent_sic_r/views/`` from its threshold database and, for the IR report and the timing view comparison, from the sign-off run that judged it (``build/signoff/solent_sic_r``). The targets, file names and guards are those of section Views, and the layout is ``build/solent_sic_r/gds/solent_sic.gds``.

The same run (``make BLOCK=solent_sic_r views handoff-bad``) fed the abstract and timing view comparisons their bad inputs in ``tests/cases/``, and each failed as expected. The other guards of section Views belong to ``handoff-bad``, which make found up to date from an earlier run, so they were not run again on this layout.

.. list-table:: Views of the derivative, ``make views BLOCK=solent_sic_r``
   :header-rows: 1

   * - View
     - Files in ``build/solent_sic_r/views/``
     - What the read-back printed
   * - Layout
     - ``build/solent_sic_r/gds/solent_sic.gds``
     - The GDS holds every wire, via, pin and cell of the database, and DRC and LVS passed (whole sign-off)
   * - Abstract
     - ``lef/solent_sic.lef``
     - Agrees with the routed DEF in both passes (below)
   * - Timing views
     - ``lib/solent_sic_func_ss.lib``, ``_func_tt.lib``, ``_func_ff.lib``, ``_shift_ss.lib``
     - All four within the limits on their 958 arcs (table below)
   * - Netlists and scan chains
     - ``netlist/solent_sic.v``, ``solent_sic.physical.v``, ``scan_chains.txt``
     - 56,053 standard cells and 22 macros, and 69,142 physical-only cells of 22 masters. 31 chains over 8,308 flops (149 to 272 long, 18,761.3 um from port to port) agree with the stitch list of the place stage
   * - Parasitics
     - ``spef/solent_sic.spef``
     - Written from the one RC corner of the kit's ``rcx_patterns.rules``
   * - Constraints
     - ``sdc/solent_sic.func.sdc``, ``solent_sic.shift.sdc``
     - 8 clock lines, 738 port delays and 384 other lines in each mode
   * - Pin table
     - ``pins/solent_sic.pins.txt``
     - The pins and pin_order checks passed, and 371 of 371 ports stand on their assigned edge, offset and layer
   * - Spare-cell map
     - ``spares/solent_sic.spares.txt``
     - 50 modules of 17 cells
   * - Reports
     - ``reports/*.rpt``, ``reports/excerpts.rst``
     - The IR report read the sign-off run of the same DEF, ``VDD`` 1.25% and ``VSS`` 1.36% against 2.0%

The abstract is a BLOCK of 168.264 by 125.82 um, with the rectangle on the OVERLAP layer and M1 to M8 blocked over the whole die. Each of the 371 signal ports keeps its routed shape and layer, and ``VDD`` and ``VSS`` are the eight M9 straps of each net. The second read-back pass, with OVERLAP defined, gave::

    PASS size: 168.264 by 125.820 um
    PASS pins: 373 pins and 387 shapes at the positions and on the layers of the layout
    PASS outline: OVERLAP is the die of 4 corners, 21171.0 um2
    compare_lef: build/solent_sic_r/views/lef/solent_sic.lef agrees with build/solent_sic_r/threshold/solent_sic.def

Its obstruction check passed on M1 to M8. The first pass, with the kit's technology LEF, gave the same lines except the outline, which it cannot read.

.. list-table:: Agreement of the derivative's timing views, ``make views`` (most optimistic and most pessimistic arc, positive where the view promises more slack)
   :header-rows: 1

   * - View
     - Inputs against the block
     - Outputs against the block
     - Outputs against the sign-off
   * - ``func_ss``
     - +0.26 / -14.50 ps
     - +0.07 / -2.12 ps
     - +0.07 / -2.12 ps
   * - ``func_tt``
     - +0.22 / -9.84 ps
     - +0.08 / -2.06 ps
     - +0.08 / -2.06 ps
   * - ``func_ff``
     - +0.08 / -7.28 ps
     - +0.07 / -2.06 ps
     - +0.07 / -2.06 ps
   * - ``shift_ss``
     - +0.26 / -14.50 ps
     - +0.07 / -2.12 ps
     - +0.07 / -2.12 ps

The widest gap is again the hold of ``s_axil_araddr[10]``, where the view is 14.50 ps more pessimistic than the block at SS, and the widest at the outputs is ``scan_out[18]``. The limits are those of the L, at most 8 ps optimistic and 27.1 ps pessimistic. The summary of ``reports/timing_func.rpt`` gives 21.4 ps of setup at SS and 8.7 ps of hold at FF, and that of ``reports/timing_shift.rpt`` 5,330.1 ps and 9.2 ps, where the whole sign-off reads +21.4 ps and 8.7 ps in mode func and 5,325.2 ps and 8.7 ps in mode shift.

Faster grade solent_sic_fast
----------------------------

``solent_sic_fast`` is the L closed at 1228.8 MHz for the first SoC's next spin, whose DSP subsystem runs on one clock of ten times the 122.88 MHz reference. It has the function of release 3.1, STATUS bit 1 included, and the L's outline, edges, pins and notch pin order, so it takes the L's place in that chip with the same abstract and new timing views. A sample at 30.72 Msps spans 40 core cycles, of which the block uses 36, and the sustained rate stays at one sample every 36 core cycles, so the block accepts up to 34.13 Msps at this clock. From release 4.1 every macro port has a clock gate of its own and synthesis gates the registers that hold on most cycles, which cuts the power at TT on the workload to 137.32 mW (section Power of the faster grade). The figures of this section come from the level's release layout of release 4.1 (run record Release 4.1): its whole sign-off, its own checks with ``BLOCK=solent_sic_fast`` and ``make views BLOCK=solent_sic_fast`` on the same layout.

What the chip team gets
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - View
     - Against the L
   * - Abstract (``lef/solent_sic.lef``)
     - The same: ``make views`` holds it equal to the L's line by line, but for the line that names the tool, with the outline, the 373 pins and the obstructions
   * - Pin order of the notch edges and pin table
     - The same: 371 of 371 ports on their assigned edge, offset and layer, the 66 transmit reference pins in the written order of ``flow/solent_sic/txref_pins.txt``
   * - Timing views (``lib/solent_sic_func_ss.lib``, ``_func_tt.lib``, ``_func_ff.lib``, ``_shift_ss.lib``)
     - New, at the new clocks, each within the limits on its 958 arcs
   * - Constraints (``sdc/solent_sic.func.sdc``, ``solent_sic.shift.sdc``)
     - New in mode func (the periods below), the L's in mode shift
   * - Netlists and scan chains
     - New: 58,161 standard cells and 22 macros, 31 chains over 8,313 flops, 151 to 273 long
   * - Parasitics (``spef/solent_sic.spef``)
     - New
   * - Spare-cell map
     - New: 51 modules of 17 cells on the L's grid and rules, 8 of them clocked through always-enabled gate copies
   * - Reports
     - New: timing of both modes at every corner, static IR drop (``VDD`` 0.99%, ``VSS`` 1.04% against 2.0%, from the sign-off), trunk share (99.0% of 6,564.4 um on M6 and M7) and clock-pin transition (45.1 ps worst at SS)

A chip that takes the faster grade replaces the L's netlist, parasitics, timing views and constraints with these, and keeps its placement of the block, its abstract and its connections to the notch.


Power of the faster grade
^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table:: Power at TT on the workload at 1228.8 MHz, sign-off of the release layout
   :header-rows: 1

   * - Part
     - Release 4.0
     - Release 4.1
   * - Macro clock pins, from the kit memories' Liberty
     - 138.66 mW
     - 67.32 mW
   * - Macro power that the limits assume
     - 31.79 mW
     - 31.79 mW
   * - Macro leakage and the macros' other pins
     - 3.31 mW
     - 3.27 mW
   * - Clock, sequential and combinational cells
     - 42.22 mW
     - 34.94 mW
   * - Total
     - 215.98 mW
     - 137.32 mW

The macro figure rests on the kit memories' Liberty, which puts 1.345 pJ on every edge of every clock pin and almost nothing on the enables, so the kit's memory spends the same on an idle edge as on an access. A real memory spends less on an idle clock edge, so the chip team should estimate the macros again with its own memories' views: the gates then save less than the 71.3 mW shown here, and the block's share of the budget moves with them. Each port is clocked only at an edge where release 4.0 would have clocked it with that port's enable set: a register file's read or write clock where the lane gate and its registered enable are both set, an alignment memory's clock where its registered chip enable is set. While the block waits for input after a core reset no macro clock pin sees an edge (``make check-idle-clocks``). In scan shift every gate is held open by ``scan_en``.

Clocks
^^^^^^

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode func
     - Mode shift
   * - ``clk``
     - 813.802 ps (1228.8 MHz), setup uncertainty 24.415 ps, hold 8 ps
     - 10 ns
   * - ``s_axil_aclk``
     - 1627.604 ps (614.4 MHz), the core clock divided by two outside the block, rising edges aligned with ``clk`` at the pins, setup uncertainty 48.829 ps, hold 8 ps
     - 10 ns, in phase with ``clk``

The mean insertion delay of ``clk`` at its registers is 251.6 ps at SS, 185.4 ps at TT and 148.3 ps at FF, and that of ``s_axil_aclk`` 258.1, 190.7 and 151.1 ps, so the register tree lies within 7 ps of the core tree at every corner (whole sign-off). Flops behind a clock gate, the lanes' among them, are clocked about 50 ps after the ungated flops of the same tree level, the delay of the gate. Port skew at the port registers is 16.9 ps against 40.7 ps.

Port timing
^^^^^^^^^^^

The port budgets keep their shares of the new periods: 35% of 813.802 ps for the transmit reference, 40% for the receive ports, the core reset and scan, and 55% of 1627.604 ps for the register port.

.. list-table:: Worst slack of the port paths by interface beyond the budgets, mode func, ``reports/timing_func.rpt`` of ``make views``
   :header-rows: 1

   * - Interface
     - Direction
     - Ports
     - Setup at SS
     - Hold at FF
   * - Transmit reference
     - In
     - 65
     - 214.7 ps
     - 14.6 ps
   * - Transmit reference
     - Out
     - 1
     - 237.6 ps
     - 97.3 ps
   * - Receive in
     - In
     - 65
     - 67.9 ps
     - 21.9 ps
   * - Receive in
     - Out
     - 1
     - 255.1 ps
     - 71.6 ps
   * - Cancelled receive out
     - In
     - 1
     - 19.1 ps
     - 23.9 ps
   * - Cancelled receive out
     - Out
     - 65
     - 236.1 ps
     - 54.2 ps
   * - Register port
     - In
     - 66
     - 365.6 ps
     - 9.7 ps
   * - Register port
     - Out
     - 41
     - 435.4 ps
     - 55.8 ps
   * - Core reset and scan
     - In
     - 33
     - 172.3 ps
     - 19.4 ps
   * - Core reset and scan
     - Out
     - 31
     - 138.3 ps
     - 44.0 ps

The least setup slack of the ports, 19.1 ps at SS, is that of ``m_axis_rxout_tready`` into the output buffer's credit count, an ungated flop whose clock arrives about 68 ps before the mean arrival that the budgets count from. It was 112.9 ps in release 4.0, before the newly gated flops raised the mean arrival. The least hold slack, 9.7 ps at FF, is on the register port's inputs. In mode shift the port paths keep at least 5,258.3 ps of setup at SS and 9.8 ps of hold at FF (``reports/timing_shift.rpt``).

Adaptation hold of release 4.2
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 4.2 adds CONTROL bit 1, CLIP_HOLD, to the faster grade as a change in M2, M3, M4 and the cuts V1 to V3 of release 4.1's layout, built from its spare cells. With CLIP_HOLD set, a frame whose error signs come from a frame with a clipped output makes no tap update, since the error signs of a clipped frame come from the receive signal rather than from the leakage. The error signs of frames that do not clip are applied as usual. The register and its edges are given in Solent-SIC interface, section Adaptation hold. In release 4.1 and earlier the bit reads zero and ignores writes, so a driver may set it on every release.

No port, pin, cell, place, clock net or layer other than M2 to M4 and V1 to V3 changes, so the change drops into the chip in place of release 4.1, with the same abstract, pin order and constraints. The chip team gets the change's netlist, parasitics and timing views, and re-cuts the six masks M2, M3, M4, V1, V2 and V3. M1 and M5 up are those of release 4.1. The change takes 40 cells in five modules, five flops among them (Solent-SIC floorplan, section Adaptation hold), and the spare map of release 4.1 gives the rest.

``make views BLOCK=solent_sic_fast`` builds the change's views after those of release 4.1 into ``build/solent_sic_fast/clip_hold/views/``, from the changed layout and the change's sign-off run, and holds each to release 4.1's with the rules of release 3.1 (section Views of release 3.1). The abstract, pin table, constraints of both modes and chain list equal release 4.1's, and the spare map differs by exactly the 40 cells that the mapping connects. In the timing views the port arcs move by at most 2.17 ps against release 4.1's (SS), 1.36 ps (TT) and 0.91 ps (FF), and every arc keeps within the limits.

Limits of the hand-off
----------------------

The three macros are the kit's fake memories. Each has a single Liberty view, made at 0.7 V and 25 C, which the grade set-up derates by 0.90 early and 1.14 late, and no layout. Timing through the macros, the static IR drop and the power therefore rest on typical-only models and are estimates. The GDS holds the macros as empty cells, so the deck checks DRC and LVS at their LEF pins only.

In the whole sign-off the DRC deck ran on 58 of the 289 windows of the die, and LVS traced the metal and vias to the cells' pins without extracting devices, since the kit has no LVS deck. Antenna rules are not checked, because the kit has none. The same run proved the final netlist equal to the synthesized one. Against the RTL, 1,174 of 27,474 compare points rest on 20,000 random cycles rather than a proof.

The clock slew figure of the sign-off command, 26.3 ps, covers only the 8,312 register clock pins at TT, against a bar of 60 ps. The grade's 50 ps limit on every pin of both trees is held by the project's own clock slew check (``make check-clock-slew``). On the release 2.0 layout it reads 45.1 ps at SS, 35.5 ps at TT and 31.5 ps at FF over 11,794 pins, in both modes. The own trunk check finds 98.8% of the 7,306.2 um of trunk on M6 and M7.

The delayed first-term flag of Solent-SIC floorplan, section Metal-only changes, was worked on paper only, on the layouts of releases 1.1 and 2.0.

For the L no item is open, and there is no ``signoff/pending``. The derivative's one open item, its global route overflow, stands in ``tb/pending`` (section Derivative solent_sic_r). Release 2.0 is signed off on the whole sign-off of its release build, which ended SIGNOFF PASS with 29 checks passed (frozen, antenna, rebuilt, levels and record do not apply), and every own check passed (run record Release 2.0). The release run of the sign-off command on the same build, ``signoff run signoff/solent_sic.toml --release`` at commit 0c7a44f, ended SIGNOFF PASS with 30 checks passed and nothing open, its record check holding the figures within 2% of ``runs/signoff.csv``. Releases 1.2 and 1.1 were signed off at commits 304561f and 007c261 by their release runs (run records Release 1.2 and Release 1.1). Release 1.0 is the layout of commit 4fe68a9, and its release run, at commit 0e59499, passed in the same way (run record Final whole sign-off).
