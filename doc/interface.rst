Solent-SIC interface
====================

Solent-SIC has three AXI4-Stream ports in the core clock domain, one AXI4-Lite register port in its own clock domain, and the scan ports. This page states what is seen at the ports and registers. The formats and the arithmetic behind the words are given in the specification (Solent-SIC specification, sections Formats and Adaptation).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1105.92 MHz (904.224 ps)
   * - ``rst_n``
     - in
     - Core reset, synchronous to ``clk``, active low
   * - ``s_axil_aclk``
     - in
     - Register clock, ``clk`` divided by two outside the block, rising edges aligned with ``clk``
   * - ``s_axil_aresetn``
     - in
     - Register reset, synchronous to ``s_axil_aclk``, active low

Both resets are sampled on the rising edge of their own clock. A reset is asserted from the first edge at which it is sampled low until the first edge at which it is sampled high again. In this page edge k is the first core edge that samples ``rst_n`` low and edge m the first that samples it high again, and edge E is the first register edge that samples ``s_axil_aresetn`` low.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it must clear
   * - ``rst_n``
     - 264 cycles of ``clk``
     - Reset pipeline (3 cycles), the zero sweep through all 256 addresses of every memory, and the memory input registers
   * - ``s_axil_aresetn``
     - 4 cycles of ``s_axil_aclk``
     - Reset pipeline (2 cycles) and the readback request to the core

A shorter reset leaves memory contents and state undefined. Both resets may be asserted together, in any order and with any overlap.

Transmit reference in
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``s_axis_txref_tdata``
     - 64
     - in
     - Transmit stream 0 in bits 31:0, stream 1 in bits 63:32
   * - ``s_axis_txref_tvalid``
     - 1
     - in
     - Word valid
   * - ``s_axis_txref_tready``
     - 1
     - out
     - Word accepted at an edge where both are high

Each 32-bit half holds one complex sample, I in the low 16 bits and Q in the high 16 bits, both two's complement. The word accepted after a core reset is transmit sample 0, and each accepted word raises the sample index by one.

Transmit sample n+1 is accepted only once frame n has started, so the alignment delay and the history run at most one sample ahead of the filter. Except after edges k to m + 1 of a core reset (see Core reset), ``s_axis_txref_tready`` is high while no accepted transmit word waits for its frame.

Receive in
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``s_axis_rxin_tdata``
     - 64
     - in
     - Receive branch 0 in bits 31:0, branch 1 in bits 63:32
   * - ``s_axis_rxin_tvalid``
     - 1
     - in
     - Word valid
   * - ``s_axis_rxin_tready``
     - 1
     - out
     - Word accepted at an edge where both are high

The sample format is that of the transmit reference. The receive word accepted after a core reset is receive sample 0. The block holds up to two receive words that have not started a frame, and, except after edges k to m + 1 of a core reset, ``s_axis_rxin_tready`` is high while fewer than two accepted receive words wait for their frames.

Cancelled receive out
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``m_axis_rxout_tdata``
     - 64
     - out
     - Cancelled branch 0 in bits 31:0, branch 1 in bits 63:32
   * - ``m_axis_rxout_tvalid``
     - 1
     - out
     - Word valid
   * - ``m_axis_rxout_tready``
     - 1
     - in
     - Word taken at an edge where both are high

Output word n is the cancelled receive sample n of both branches, saturated to 16 bits, in the sample format. Words leave in sample order, each exactly once. Once ``m_axis_rxout_tvalid`` is high it stays high, with ``m_axis_rxout_tdata`` unchanged, until the word is taken or a core reset withdraws it (see Core reset). The output buffer holds two words. When the word at the port is taken and a second word waits, ``m_axis_rxout_tvalid`` is low for one cycle before the second word is shown. A frame starts only when the words already buffered and the frames in flight leave room for its word, so a stall of any length loses and repeats nothing. Input words are then held back by ``tready``.

The stream ports follow AXI4-Stream. A source may raise ``tvalid`` in any cycle and must hold the word until it is accepted. ``tready`` may rise before ``tvalid``.

Stream pairing
^^^^^^^^^^^^^^

Frame n pairs transmit sample n with receive sample n. The block has no other way to know which samples belong together, so the two sources must count alike. A core reset discards every sample that has been accepted and not yet sent out as a result, on both stream inputs, in whatever numbers these stand. After a core reset both sources must restart at one common sample index, and the next word accepted on each input is sample 0 of that port. A source that keeps a word which the block accepted before the reset, or sends a word that the other source has no partner for, shifts the pairing for every later frame.

Rate and latency
^^^^^^^^^^^^^^^^

Frames start at most once every 36 cycles, so the sustained rate is one word per 36 cycles on each port when the sources and the sink keep up. Frame n starts after both of its words have been accepted, no later than the edge that accepts transmit word n + 1, and at least 40 cycles before output word n is first valid. These bounds fix which frames a register write or a tap readback can meet.

.. list-table:: Latency with the block idle and the output free
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - Edge that accepts transmit word n, the receive word being already held
     - Edge that raises ``m_axis_rxout_tvalid`` with word n
     - 50
   * - Edge that accepts receive word n, the transmit word having been accepted at least 5 cycles earlier
     - Edge that raises ``m_axis_rxout_tvalid`` with word n
     - 45
   * - Last tap read of branch 1 (frame cycle 31)
     - Output word n
     - 8
   * - Last tap read of branch 0 (frame cycle 30)
     - Output word n
     - 9

The last two rows are the limit of 11 cycles from a branch's last tap read to its output.

Core reset
^^^^^^^^^^

``s_axis_txref_tready``, ``s_axis_rxin_tready`` and ``m_axis_rxout_tvalid`` are low after every edge that samples ``rst_n`` low, so no stream word is accepted or taken after that edge. The rest of the core is cleared from edge k + 2 to edge m + 1, and the three outputs stay low after every edge up to m + 1. Both readies rise at edge m + 2.

A word accepted at edge k or earlier is discarded unless its result has been taken, and an output word not taken by edge k never leaves the block. No result of a frame started before the reset therefore leaves the block after edge k. A word that a source offers after edge k, or in the first cycle after the reset ends, is accepted once ``tready`` rises, and is sample 0 of its port. The alignment memory, the history and every tap are zero after the reset.

An AXI4-Lite reset alone does not stop the stream ports. Frames that start after the register reset use the reset values of the registers (see Registers).

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
   * - ``s_axil_awaddr``
     - 12
     - in
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - 1
     - in, out
   * - ``s_axil_wdata``
     - 32
     - in
   * - ``s_axil_wstrb``
     - 4
     - in
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - 1
     - in, out
   * - ``s_axil_bresp``
     - 2
     - out
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - 1
     - out, in
   * - ``s_axil_araddr``
     - 12
     - in
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - 1
     - in, out
   * - ``s_axil_rdata``
     - 32
     - out
   * - ``s_axil_rresp``
     - 2
     - out
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - 1
     - out, in

All are in the ``s_axil_aclk`` domain. The port follows AXI4-Lite without the protection signals. Address bits 1:0 are ignored.

Writes
^^^^^^

One write is handled at a time. The address and the data may arrive in either order or together. The register is updated at the edge that raises ``s_axil_bvalid``, and the response is OKAY. ``s_axil_wstrb`` selects the bytes written. A write to a read-only or unmapped address changes nothing and is answered OKAY. A new address or data word is accepted only after the response has been taken.

Reads
^^^^^

One read is handled at a time. For every address outside the tap window, ``s_axil_rvalid`` rises one register cycle after the edge that accepts the address. A register read returns the register's value at the edge that accepts the address, so a write that updates the register at that same edge is not seen. An unmapped address reads zero with OKAY. The read and write channels are independent, and their order between each other is free except for that rule.

Reset of the register port
^^^^^^^^^^^^^^^^^^^^^^^^^^

``s_axil_bvalid`` and ``s_axil_rvalid`` are low after every edge that samples ``s_axil_aresetn`` low. ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low after every such edge, and from at most 2 register cycles after ``rst_n`` is first sampled low until the core reset has been released. They rise within 5 register cycles after the later reset is released. An access offered in the first cycle after a reset ends is accepted once its ready rises and completes normally. The ready output of a channel reopens one register cycle after its response is taken, so each transfer takes at least 4 register cycles.

A register reset returns CONTROL, STEP and DELAY to their reset values 2 register cycles after edge E. It drops every read in progress and every write of which only one half has been accepted. A write whose later half was accepted at the register edge before E, or at E, is still made, without a response, and the reset values replace it 2 register cycles after E. A clear of STATUS made in this way stands (see Output stall flag). A core reset alone leaves the registers unchanged. A register write or read accepted before edge k, or after it while its ready is still high, completes with OKAY, except a tap readback that is not answered by edge k + 1, which ends with SLVERR (see Tap readback). A write whose address was accepted before the core reset and whose data was not waits, since ``s_axil_wready`` stays low, and completes after the reset.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - 0x000
     - INFO
     - RO
     - 7:0 lanes, 15:8 direct taps, 23:16 conjugate taps
     - 0x1E320A (10 lanes)
     - Size of the filters
   * - 0x004
     - CONTROL (bit 1 from release 4.2)
     - RW
     - 0 FREEZE, 1 CLIP_HOLD
     - 0
     - Bit 0 set stops tap updates from the next frame that starts. Bit 1 set holds the update of every frame whose error signs come from a frame with a clipped output (see Adaptation hold)
   * - 0x008
     - STEP
     - RW
     - 15:0 STEP
     - 0x0100
     - Step size, in tap LSBs (see Adaptation in the specification)
   * - 0x00C
     - DELAY
     - RW
     - 7:0 DELAY
     - 0
     - Alignment delay D in samples
   * - 0x010
     - STATUS (release 1.2, bit 1 from release 3.1)
     - RO, write 1 to clear
     - 0 RXOUT_STALL, 1 RXOUT_CLIP
     - 0 after a core reset
     - Bit 0 is 1 once ``m_axis_rxout_tvalid`` has been high with ``m_axis_rxout_tready`` low at a core edge since the flag was last cleared. Bit 1 is 1 once a cancelled sample of either branch, I or Q, has been clipped since the flag was last cleared.
   * - 0x400 + 8 (32 l + s)
     - TAP_I(l, s)
     - RO
     - 31:0
     - 0
     - I component of slot s of lane l, sign-extended from 23 bits
   * - 0x404 + 8 (32 l + s)
     - TAP_Q(l, s)
     - RO
     - 31:0
     - 0
     - Q component of slot s of lane l, sign-extended from 23 bits

Unused bits read zero and ignore writes. The tap window covers lanes 0 to LANES - 1 and slots 0 to 31. Which filter tap a slot holds is given in the specification, section Frame schedule.

Configuration timing
^^^^^^^^^^^^^^^^^^^^

A frame takes STEP, FREEZE and CLIP_HOLD at its start and keeps them to its end. DELAY is taken once for each transmit sample, when the alignment memory is read for it, at the second edge after the edge that accepts the sample. STEP is unsigned. A history entry keeps the delay with which it was read, so a change of DELAY moves the newest sample first and the older ones as they arrive. A register takes effect in the core at the edge that raises ``s_axil_bvalid``. A frame whose transmit and receive words were both accepted after that edge uses the new value, and one whose output word was taken before the write's address was accepted uses the old one. A transmit sample whose DELAY is taken at the edge that raises ``s_axil_bvalid`` takes the old value. A register reset acts in the same way 2 register cycles after edge E.

Tap readback
^^^^^^^^^^^^

A read in the tap window asks the core for one word of a tap bank. The core reads the bank in frame cycle 35, or in any cycle in which no frame, write-back or history write is in flight, so a readback never meets a tap update. The answer holds every update of every frame that started before the read's address was accepted, and none of a frame that starts after ``s_axil_rvalid`` rises. Frames between the two may or may not be included. Each read of TAP_I or TAP_Q makes a read of its own, so a coherent I and Q pair is read with FREEZE set. The response comes within 64 core cycles while the core runs.

A tap readback whose ``s_axil_rvalid`` has not risen by edge k + 1 ends with SLVERR and zero data, at most 2 register cycles after the later of edge k and the edge that accepts its address. One answered by edge k + 1 completes with OKAY and its data. A register reset cancels the request, and the core drops its answer.

Output stall flag
^^^^^^^^^^^^^^^^^

STATUS came in release 1.2 and stands unchanged in releases 2.0 and 3.0. Release 3.1 adds bit 1 (see Output clip flag). In release 1.1 offset 0x010 is unmapped, so it reads zero with OKAY, and a write to it changes nothing and is answered OKAY.

RXOUT_STALL is a register of the core clock domain. It tells software that the sink of the cancelled stream has held a word back, so that the receive chain ahead of the block had to buffer. In the rules below a core edge is a rising edge of ``clk``, and every second core edge is also a register edge. Each rule is exact.

.. list-table:: Events of the output stall flag
   :header-rows: 1

   * - Event
     - Core edges at which it acts
     - Flag after the edge
   * - Stall: ``m_axis_rxout_tvalid`` high and ``m_axis_rxout_tready`` low
     - The edge that samples them
     - 1
   * - Clear: a write to 0x010 with ``s_axil_wstrb[0]`` and ``s_axil_wdata[0]`` both high
     - The core edge one core cycle after the register edge that accepts the later of address and data, and the next register edge, which raises ``s_axil_bvalid``
     - The stall sampled at that edge
   * - Core reset
     - Edges k + 2 to m + 1
     - 0
   * - Read of 0x010
     - Samples the flag at the register edge that raises ``s_axil_rvalid``, one register cycle after the edge that accepts the address
     - Unchanged

A stall and a clear at the same edge leave the flag set. A clear therefore discards every stall sampled up to and including the core edge one core cycle after the accepting edge, and a stall sampled at the edge that raises ``s_axil_bvalid`` sets the flag again. A write to 0x010 with ``s_axil_wdata[0]`` low, or with ``s_axil_wstrb[0]`` low, leaves the flag. Bits 31:2 read zero and ignore writes (bits 31:1 before release 3.1), and every write to 0x010 is answered OKAY.

A read returns the flag as the core edge one core cycle before the edge that raises ``s_axil_rvalid`` left it. It includes every stall sampled at that edge or earlier and not yet cleared, and it does not include a stall sampled at the edge that raises ``s_axil_rvalid``. The other registers are sampled one register cycle earlier, at the accepting edge.

Since ``m_axis_rxout_tvalid`` is low after edge k, a stall can be sampled at edge k at the latest, and none is sampled at edges k + 1 to m + 2. A stall sampled at edge k sets the flag, and the core reset clears it from edge k + 2. After the release the flag can be set again from edge m + 2. A read accepted before the core reset, or after ``rst_n`` is first sampled low while ``s_axil_arready`` is still high, completes with OKAY and returns the flag as the read rule gives it, so it can return 0 from the reset or 1 from a stall before it.

A register reset alone leaves the flag, with one exception. A clear whose later half was accepted at the register edge before E acts at the core edge before E and at E, and a clear whose later half was accepted at E acts at the core edge after E and at the register edge after E. Neither gets a write response. A write with only one half accepted by edge E is dropped and leaves the flag, and nothing is accepted after E until the reset ends.

Output clip flag
^^^^^^^^^^^^^^^^

RXOUT_CLIP is bit 1 of STATUS from release 3.1. It reads zero in releases 1.0 to 3.0, where a write of 1 to it changes nothing. It tells software that the residual unit has saturated a cancelled sample, which means that the estimate has diverged or that the receive chain is overdriven. Software that sees only the output stream cannot tell a clipped word from a word at full scale.

A sample is clipped when the difference of the receive sample and the estimate, before saturation, lies outside -32768 to 32767 (Solent-SIC specification, section Reference model). A difference of 32767 or -32768 leaves the flag, and one of 32768 or -32769 sets it. Each of the four parts of an output word counts, I and Q of branch 0 and of branch 1. Only the samples of a frame's output word count. The residual unit works in every cycle, and a difference that it forms outside the two result cycles of a frame never sets the flag.

RXOUT_CLIP is a register of the core clock domain, and a clip reaches it through one more core register. In the rules below, edge R0 of frame n is the core edge that registers the residual of branch 0 (R + 7 of the read of slot 30), and edge R1 = R0 + 1 registers that of branch 1 (R + 7 of the read of slot 31). Edge R1 + 1 writes output word n into the output buffer, and with the output free it is the edge that raises ``m_axis_rxout_tvalid`` with word n. Each rule is exact.

.. list-table:: Events of the output clip flag
   :header-rows: 1

   * - Event
     - Core edges at which it acts
     - Flag after the edge
   * - Clip of branch 0, I or Q, in frame n
     - R0 + 1, one core edge before the edge that writes word n into the output buffer
     - 1
   * - Clip of branch 1, I or Q, in frame n
     - R1 + 1, the edge that writes word n into the output buffer
     - 1
   * - Clear: a write to 0x010 with ``s_axil_wstrb[0]`` and ``s_axil_wdata[1]`` both high
     - The core edge one core cycle after the register edge that accepts the later of address and data, and the next register edge, which raises ``s_axil_bvalid``
     - 1 if a clip acts at that edge, else 0
   * - Core reset
     - Edges k + 2 to m + 1
     - 0, whatever the clip
   * - Read of 0x010
     - Samples the flag at the register edge that raises ``s_axil_rvalid``, one register cycle after the edge that accepts the address
     - Unchanged

A clip sets the flag at the core edge that the table gives, whether or not that edge is a register edge, so a frame in which only branch 0 clips sets the flag at either phase of the register clock. The flag keeps its value at every other core edge. The clip register of the residual unit samples the difference at R0 and R1 alone, and a difference out of range at any other edge, the edge after R1 included, does not set the flag.

A clip and a clear at the same edge leave the flag set. A clear therefore discards every clip that acts up to and including the core edge one core cycle after the accepting edge, and a clip that acts at the edge that raises ``s_axil_bvalid`` sets the flag again. A clip of branch 0 that acts at the first clear edge is discarded only if no clip of branch 1 acts at the second. The clear of each bit of STATUS depends on its own data bit alone. A write of 0x1 clears RXOUT_STALL and leaves RXOUT_CLIP, a write of 0x2 clears RXOUT_CLIP and leaves RXOUT_STALL, and a write of 0x3 clears both at the same two edges. A clear acts whether or not the stream is moving, since the flag is clocked by ``clk`` without a clock gate.

A read returns the flag as the core edge one core cycle before the edge that raises ``s_axil_rvalid`` left it, as for RXOUT_STALL. It includes every clip that acts at that edge or earlier and is not yet cleared, and it does not include a clip that acts at the edge that raises ``s_axil_rvalid``.

The core reset wins over a clip. The flag is cleared from edge k + 2 to edge m + 1, and the clip register samples no result from edge k + 4 until the first frame after the reset, so no frame started before the reset sets the flag after it. A frame whose edge R1 + 1 is edge k or later writes a word that never leaves the block, since ``m_axis_rxout_tvalid`` is low after edge k. Its clips that act at edge k + 1 or earlier still set the flag until edge k + 2, so a read can show the clip of a word that the sink never sees. After the release the flag is set only by the clips of frames that start after the reset. A read accepted before the core reset, or after ``rst_n`` is first sampled low while ``s_axil_arready`` is still high, completes with OKAY and returns the flag as the read rule gives it.

A register reset alone leaves the flag, with the exception that RXOUT_STALL has. A clear whose later half was accepted at the register edge before E acts at the core edge before E and at E, and a clear whose later half was accepted at E acts at the core edge after E and at the register edge after E. Neither gets a write response. A write with only one half accepted by edge E is dropped and leaves the flag.

Adaptation hold
^^^^^^^^^^^^^^^

CLIP_HOLD is bit 1 of CONTROL from release 4.2, on ``solent_sic_fast`` only. It reads zero in release 4.1 and every earlier release, which ignore writes to it. With CLIP_HOLD set, a frame makes no tap update when the frame whose error signs it would apply had a clipped output. The error signs of a clipped frame come from the receive signal rather than from the leakage, and an update from them would walk the taps away from the leakage estimate. An update that applies the error signs of a frame that did not clip is not held.

Frame n applies the error signs of frame n - 2 to group n mod 4 (Solent-SIC specification, section Reference model). Frame n is held when CLIP_HOLD is set in its snapshot and a cancelled sample of frame n - 2, of either branch, I or Q, was clipped. A sample is clipped exactly as for RXOUT_CLIP (see Output clip flag), so a difference of 32768 or -32769 clips, and 32767 or -32768 does not. A held frame is a frozen frame, exactly as if FREEZE were set in its snapshot. Its group keeps its taps, the sign stores and the error store are written as in every frame, and the group is next updated in frame n + 4 unless that frame is held or frozen. Frames 0 and 1 after a core reset make no update in any case. The clips of frame n - 1 have no effect on frame n.

A write of CONTROL with ``s_axil_wstrb[0]`` set loads FREEZE and CLIP_HOLD from ``s_axil_wdata[1:0]`` at the same register edge, and one with ``s_axil_wstrb[0]`` low changes neither. Bits 15:2 read zero and ignore writes. A read of CONTROL returns both bits from the snapshot taken at the edge that accepts the read's address. CLIP_HOLD follows the rules of section Configuration timing exactly as FREEZE does. It takes effect in the core at the edge that raises ``s_axil_bvalid``. A frame whose transmit and receive words were both accepted after that edge uses the new value, and one whose output word was taken before the write's address was accepted uses the old one. A frame that starts at that edge takes the old value of both bits, and one that starts at the next core edge or later the new value. With the output free, frame n starts 43 core edges before the edge that raises ``m_axis_rxout_tvalid`` with word n, since its read of slot 0 comes 4 edges after its start and edge R1 + 1 comes 8 edges after its read of slot 31 (Solent-SIC specification, section Pipeline and latency). A register reset sets CLIP_HOLD to 0 2 register cycles after edge E, as for FREEZE. A core reset leaves CLIP_HOLD unchanged.

RXOUT_CLIP is not changed by CLIP_HOLD. A clip sets the flag whether or not CLIP_HOLD is set, and a clear of RXOUT_CLIP does not change which frames are held.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``scan_en``
     - 1
     - in
     - 0 in the functional mode, 1 in scan shift
   * - ``scan_in``
     - SCAN_CHAINS
     - in
     - Chain inputs
   * - ``scan_out``
     - SCAN_CHAINS
     - out
     - Chain outputs, inverted data (the scan flops have QN only)

In scan shift both clock pins are driven in phase by the 100 MHz shift clock. The chains are inserted after synthesis, and ``scan_out`` is tied low in the RTL. Each chain holds flops of one clock domain only.
