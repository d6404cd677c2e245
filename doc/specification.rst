Solent-SIC specification
========================

Solent-SIC is the widely-linear self-interference canceller for one antenna pair of a full-duplex small cell. It takes the pair's two transmit reference streams and its two receive branches at 30.72 Msps, and returns both receive branches with an estimate of the transmit leakage subtracted. The estimate of each branch is the sum, over both transmit streams, of a direct complex FIR on the stream and a complex FIR on its conjugate. The taps adapt by sign-error, sign-data LMS with an adaptation delay of two samples.

The core clock is 1105.92 MHz (904.224 ps), exactly 36 cycles per sample. The block is one level, ``solent_sic``, implemented flat on ASAP7 and closed on the long-life grade.

The ports and registers are given in Solent-SIC interface.

The RTL is frozen at commit db47dcb. The outline is then fixed at W = 168.264 um by H = 168.48 um, a bounding box of 28,349 um2 with the northeast quarter cut away, which gives 52.0% utilization of the L at the first placement (Solent-SIC floorplan, section Outline).

Sizes
-----

The parameter LANES (``sic_pkg``) sets the number of multiply-accumulate lanes. Every lane holds 32 tap slots and retires one complex tap per cycle, so the rate does not depend on LANES.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Formula
     - LANES = 10
   * - Direct taps per branch and stream
     - 5 LANES
     - 50
   * - Conjugate taps per branch and stream
     - 3 LANES
     - 30
   * - Taps in the block
     - 32 LANES
     - 320
   * - Tap banks (fakeregfile_32x46)
     - LANES
     - 10
   * - History banks (fakeregfile_64x64)
     - LANES
     - 10
   * - Alignment memories (fakeram7_256x32)
     - 2
     - 2

LANES may be set from 6 to 10. The history holds 64 samples, and the oldest sample that a frame reads is 5 LANES - 1 behind the newest, so 5 LANES + 1 must not exceed 64.

LANES is 10, the size nearest the planned 50,000 cells. Synthesis at SS of each size gave the counts below (run recorded in Solent-SIC runs, section Trial synthesis). Cell counts are estimates and include no scan, taps or repair buffers.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
   * - 6
     - 26,404
     - 5,405
   * - 8
     - 33,549
     - 6,841
   * - 10
     - 41,351
     - 8,229

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``solent_sic``
     - Top level, port registers, reset distribution
   * - ``sic_sequencer``
     - Stream handshakes, receive FIFO, output buffer, frame start, frame cycle counter, history read addresses, configuration snapshot
   * - ``sic_align``
     - Alignment delay of both transmit streams, history broadcast
   * - ``sic_lane``
     - One lane: history bank, tap bank, operand registers, complex multiplier, branch accumulators, tap update slice
   * - ``sic_cmul``
     - Pipelined 12 by 12 complex multiplier, direct and conjugate
   * - ``sic_tap_update``
     - Sign store and saturating tap update of one lane
   * - ``sic_adapt``
     - Group round robin, freeze, step size, error sign store
   * - ``sic_acc_tree``
     - Sum of the lane accumulators, one branch per cycle
   * - ``sic_residual``
     - Scaling, rounding, subtraction, saturation, error signs
   * - ``sic_regs``
     - AXI4-Lite slave, registers, tap readback request
   * - ``sic_clock_gate``
     - Integrated clock gate with test enable
   * - ``sic_sram_sp_256x32``, ``sic_rf_64x64``, ``sic_rf_32x46``
     - Memory wrappers

Formats
-------

Samples are complex, with 16-bit two's complement I and Q in Q1.15. Taps have 23-bit two's complement I and Q in Q1.22, and a tap bank word holds I in bits 22:0 and Q in bits 45:23. A history word holds the aligned sample of stream 0 in bits 31:0 and that of stream 1 in bits 63:32, each with I in its low half.

.. list-table:: Datapath widths
   :header-rows: 1

   * - Quantity
     - Width
     - Format
     - Rule
   * - Sample operand
     - 12
     - Q1.11
     - Bits 15:4 of the sample (truncation)
   * - Tap operand
     - 12
     - Q1.11
     - Bits 22:11 of the tap (truncation)
   * - Complex product, each part
     - 25
     - Q3.22
     - Exact
   * - Lane accumulator
     - 29
     - Q7.22
     - Exact sum of 16 products
   * - Tree sum
     - 29 + ceil(log2(LANES)), 33 at 10 lanes
     - Q11.22
     - Exact sum over the lanes
   * - Estimate
     - 26
     - Q11.15
     - (tree sum + 64) shifted right by 7, arithmetic
   * - Residual
     - 16
     - Q1.15
     - Receive sample minus estimate, saturated to -32768 and 32767

No sum overflows at any input, since every width holds the largest sum exactly.

The direct product of a tap a + jb and a sample operand c + jd is (ac - bd) + j(ad + bc). The conjugate product is (ac + bd) + j(bc - ad), formed on the truncated operands. The sample operand is never negated, because -2048 has no positive twin in 12 bits.

Reference model
---------------

The model is exact and untimed. It defines every output word and every tap value, and the RTL matches it bit for bit.

Let x_t[i] be transmit sample i of stream t, counted from 0 after the last core reset, and x_t[i] = 0 for i < 0. The aligned sample is xa_t[n] = x_t[n - D_n], where D_n is the DELAY that applies to transmit sample n (interface, section Configuration timing). Let y_b[n] be receive sample n of branch b.

Each branch b has, for each stream t, direct taps h_btk for k = 0 to 5 LANES - 1 and conjugate taps g_btk for k = 0 to 3 LANES - 1. Let q(v) be the truncated operand of a sample or tap. In frame n,

* S_b[n] = sum over t and k of dir(q(h_btk), q(xa_t[n - k])) + sum over t and k of conj(q(g_btk), q(xa_t[n - k])), with xa_t[i] = 0 for i < 0,
* E_b[n] = (S_b[n] + 64) >> 7, separately for I and Q,
* r_b[n] = sat16(y_b[n] - E_b[n]), separately for I and Q.

Output word n holds r_0[n] and r_1[n].

Let s(v) be +1 for v >= 0 and -1 for v < 0, and csgn(z) = s(Re z) + j s(Im z). Frame n updates the taps of group n mod 4 (section Adaptation) when n >= 2, its FREEZE is 0 and, on the faster grade from release 4.2, it is not held (section Adaptation hold):

* h_btk = sat23(h_btk + STEP x csgn(r_b[n - 2]) x conj(csgn(xa_t[n - 2 - k]))),
* g_btk = sat23(g_btk + STEP x csgn(r_b[n - 2]) x csgn(xa_t[n - 2 - k])),

each part saturated to -4194304 and 4194303, with STEP that of frame n. Each part of the sign product is -2, 0 or 2. Frame n uses the taps as they stand after the updates of frame n - 1, which is an adaptation delay of exactly two samples, since the error of sample n - 2 is the newest one that frame n can use. Frames 0 and 1 make no update. All taps are zero after a core reset.

Frame schedule
--------------

A frame is the filter work for one sample index n. Frame n starts when

* aligned sample n has been written into every history bank,
* receive sample n is held,
* the output buffer has room for word n, counting the frames in flight, and
* frame n - 1 started at least 36 cycles earlier.

A frame has 36 cycles, c = 0 to 35. In cycles 0 to 31 every lane reads tap slot c of its tap bank and one history word. All lanes work on branch b = c mod 2 and step j = c div 2. The 16 steps of a branch are, in order:

.. list-table::
   :header-rows: 1

   * - Steps
     - Filter
     - Stream
     - Index within the filter
   * - 0 to 4
     - direct
     - 0
     - i = j
   * - 5 to 7
     - conjugate
     - 0
     - i = j - 5
   * - 8 to 12
     - direct
     - 1
     - i = j - 8
   * - 13 to 15
     - conjugate
     - 1
     - i = j - 13

In step j, lane l handles tap k = LANES i + l and reads history entry (n - k) mod 64 for its stream. Slot c of lane l therefore holds tap k = LANES i + l of branch c mod 2 of the filter and stream of step c div 2. Both cycles of a step read the same history entry. Cycles 32 to 35 carry no filter read. Frame cycle 35 serves tap readback.

The products of branch 0 leave the lanes one cycle ahead of those of branch 1, so the two branches share the accumulation tree and the residual unit on alternate cycles.

Adaptation
----------

The tap slots of a lane are split into four groups by step: slot c is in group (c div 2) mod 4, so each group has 8 slots of both branches. Frame n updates group n mod 4, which is 8 write-backs in every lane.

A slot's update uses the value that the filter read of that slot in frame n returned, so no extra read is made. The data sign comes from the lane's own history read of the same step in frame n - 2, which read xa_t[n - 2 - k]. Each lane keeps it in a sign store indexed by step, 16 entries of 2 bits. Entry j is written in frame m when j mod 4 = (m + 2) mod 4, and read in frame m + 2. It is next written in frame m + 4. The store is written in every frame, frozen or not, and in the first two frames after a reset, so the signs are current when adaptation starts or resumes.

The error signs of r_b[n] are kept in a store of two entries indexed by n mod 2, and written in cycle 37 or 38 of frame n. Frame n reads the entry of n - 2 at its start, before frame n writes that entry with r_b[n].

A write-back is made exactly 3 cycles after the read edge of its slot. The read data is registered at R + 1, the new tap is registered beside the tap bank at R + 2, and the bank is written at edge R + 3. Write-backs therefore fall in cycles 3 to 34, always to a slot other than the one being read, and the next read of the slot in frame n + 1 returns the new value. FREEZE, CLIP_HOLD and STEP come from the frame's snapshot.

Pipeline and latency
--------------------

Frame cycle c is counted at the read edge of slot c. The frame control runs 3 cycles ahead of it, through the central control register, the per-lane copy and the bank input registers. The history-ready flag comes from the arm register stage, and a frame starts at the edge that writes its sample into the history banks, 4 edges before the first read of that entry.

The receive words are held in a ring of four entries, two for words waiting for a frame and two for frames in flight, so word n stays in entry n mod 4 until frame n has used it. The output buffer's head entry is the port register.

.. list-table:: Stages after the read edge R of a tap slot
   :header-rows: 1

   * - Edge
     - Work
   * - R + 1
     - Tap and history read data registered, with no logic in front
   * - R + 2
     - Partial products and compression
   * - R + 3
     - Carry-propagate add and complex combination
   * - R + 4
     - Branch accumulator
   * - R + 5, R + 6
     - Accumulation tree. R + 5 carries the lane sums from the arms into the elbow.
   * - R + 7
     - Scale, round, subtract, saturate, error signs
   * - R + 8
     - Output buffer

Branch 1 reads its last tap in cycle 31 and its result is registered at R + 8. Branch 0 reads its last tap in cycle 30 and waits one cycle for branch 1, so it leaves 9 cycles after its last read. The limit is 11. The end-to-end latencies at the ports are given in the interface.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Wrapper
     - Accesses per sample
     - Read and write rule
   * - fakeram7_256x32, one per stream
     - ``sic_sram_sp_256x32``
     - One write of the new sample, then one read at address (write address - D)
     - The write is made in the cycle before the read, so D = 0 returns the sample just written
   * - fakeregfile_64x64, one per lane
     - ``sic_rf_64x64``
     - One write, 32 reads
     - Frame n never reads entry n + 1, and frame n + 1 starts only after it is written
   * - fakeregfile_32x46, one per lane
     - ``sic_rf_32x46``
     - 32 reads, 8 write-backs, readback reads
     - A write-back never meets a read of its own slot, and a readback read is made only in cycle 35 or while idle

Every macro input comes straight from a flop beside the macro. The write mask is tied to all ones. The read data is held until the next read, and a write of the single-port memory counts as no read. A read and a write of one entry at the same edge, or an unknown address or enable, is undefined, and the project's memory models return X for it. The block never makes such an access.

The memories have no reset. While ``rst_n`` is asserted a sweep counter runs through all addresses and writes zeros into every memory, 256 cycles for the alignment memories and less for the banks. The counter counts only in reset and is held at zero outside it, so 256 consecutive reset cycles reach every address from any start state. In a four-state simulation its start value is unknown, and ``rst_n`` must be high for 3 cycles before the first reset for the sweep to be known.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode func
     - Mode shift
   * - ``clk``
     - 904.224 ps
     - 10 ns
   * - ``s_axil_aclk``
     - 1808.448 ps, ``clk`` divided by 2 outside the block, rising edges aligned at the pins
     - 10 ns, in phase with ``clk``

The two clocks are synchronous, and paths between them are timed with no synchronizer and no exception. A signal that crosses between them is a level held for at least two core cycles, or a request and acknowledge pair. Configuration registers are levels of the register domain that the core samples directly. The readback request carries its address as a level, and the core holds its answer in a core register until the request falls. Both trees are built to one insertion delay and balanced against each other, and crossing paths are checked for hold at the fast corner.

Clock gates
^^^^^^^^^^^

Every gate is a ``sic_clock_gate``, an ICG whose test enable is ``scan_en``. Each gate is open while its domain's registered reset is asserted.

.. list-table::
   :header-rows: 1

   * - Gate
     - Open while
   * - One per lane
     - A frame, a write-back, a readback or a history write is in flight for the lane, or the core reset is asserted. The history write counts from one cycle before the broadcast reaches the lane until its write is made.
   * - Register bank
     - A register write is being made, or the register reset is asserted

In the faster grade ``solent_sic_fast`` the define ``SIC_LOW_POWER`` gives each macro port a gate of its own and the accumulation tree an enable, and synthesis turns every register enable shared by 8 bits or more into gates of at most 8 flops each. Every inferred gate is an ICG with ``scan_en`` on its test enable. A port gate opens in every cycle in which its macro port is used, and an inferred gate in every cycle in which its registers load, so the reset sweep and the reset of every register that has one still pass.

.. list-table:: Gated register groups of the faster grade
   :header-rows: 1

   * - Register group
     - Gate
     - Enable
   * - Each lane's datapath, and the register bank
     - ``u_gate`` of ``sic_lane``, ``u_bank_gate`` of ``sic_regs``
     - As in the table above
   * - Read port of each tap bank and history bank
     - ``u_read_gate`` of the bank wrapper, on the lane's ungated clock
     - The bank's registered read enable and the lane gate's enable, both set
   * - Write port of each tap bank and history bank
     - ``u_write_gate`` of the bank wrapper, on the lane's ungated clock
     - The bank's registered write enable and the lane gate's enable, both set
   * - Each alignment memory
     - ``u_gate`` of ``sic_sram_sp_256x32``
     - The registered chip enable
   * - Write address and write data of each tap bank and history bank (``write_address``, ``write_data``, 51 and 70 bits)
     - Inferred, on the lane's ungated clock
     - The bank's write request and the lane gate's enable, both set
   * - Tree carry-save level (``vector``, 231 bits in each of ``u_tree_i`` and ``u_tree_q``)
     - Inferred
     - ``tree_load[0]``, set in result stages ``BRANCH_0_STAGE`` - 2 and ``BRANCH_0_STAGE`` - 1
   * - Tree sum (``tree_sum``, 27 bits in each tree)
     - Inferred
     - ``tree_load[1]``, set one cycle after ``tree_load[0]``
   * - Receive buffer entries (``entry``, four words of 64 bits)
     - Inferred, one enable for each entry
     - ``accepted``, with ``write_index`` naming the entry
   * - Output buffer spare word (``spare_word``, 64 bits)
     - Inferred
     - ``load`` while the port register or the spare word holds a word
   * - Alignment memory inputs (``address``, 8 bits, and ``write_data``, 32 bits, for each stream)
     - Inferred
     - ``ce`` for the address, ``ce`` and ``we`` for the write data
   * - Alignment write pointer (``newest``, 8 bits)
     - Inferred
     - ``transmit_accept``, or the core reset
   * - Frame snapshot (``frame_step``, ``frame_freeze``, ``frame_error_sign``)
     - Inferred
     - ``frame_start``

.. list-table:: Registers of the faster grade that stay ungated
   :header-rows: 1

   * - Register group
     - Reason
   * - Residual and result stage (``residual``, ``residual_held``) and the clip register (``clip``, ``result_second``)
     - The residual stage and the result stage stay as released, clip register included, so that the clip flag patch applies unchanged (Design review, row K4). They load in every cycle.
   * - Output port register (``m_axis_rxout_tdata``)
     - It loads in every cycle in which the port holds no word, so its gate would stay open
   * - Register port address, data and strobes (``write_address``, ``write_data``, ``write_strobe``), read address and read snapshot (``read_address``, ``snapshot_*``)
     - They load in every cycle in which no write or no read is in progress
   * - Other registers with enables behind a lane gate or the register bank gate
     - No gate stands in series with another. Only the banks' write registers, which hold on most cycles, were moved to the lane's ungated clock for a gate of their own
   * - Every other register with an enable
     - Sets under 8 bits, and the readback and read data words (``rb_data``, ``s_axil_rdata``), which synthesis leaves ungated, keep their hold multiplexers

The minimum of 8 bits follows from the clock pins. The clock pin of an ICG (2.19 fF for ICGx1 and ICGx4) loads the ungated clock as much as 4.6 clock pins of SDFHx1 (0.48 fF), and it switches in every cycle, so a gate pays only where it holds more than about five flops on most cycles. A set of 8 fills one leaf of the clock tree, which takes at most 8 flops. The sets under 8 bits are mostly counters and control fields, such as the frame cycle counter, whose enables are set in most cycles.

Macro clocks
^^^^^^^^^^^^

Every macro is clocked ahead of the flops that feed it, so that its inputs meet hold at FF without long buffer chains. The lead is the mean clock arrival at those flops less the arrival at the macro's clock pin, at SS. Each macro's branch is a head buffer beside a tree buffer, with a repeater halfway where the macro is over 60 um away, the macro's own clock gate for a bank, and a BUFx12f at each clock pin. The head is raised up the tree until the lead is 25 ps or more, and the clock stage prints every lead.

.. list-table::
   :header-rows: 1

   * - Macros
     - Lead
     - Reason for the bound
   * - Tap and history banks
     - 25 ps or more, brought under 40 ps where the smallest size of the macro's own clock gate allows
     - The banks' read data feeds the partial products one stage later, the tightest stage of the block, and every picosecond of lead above what hold needs is taken from it
   * - Alignment memories
     - 25 ps or more, with no trimming above it
     - Their inputs have over 400 ps of setup slack at SS, so the lead costs nothing there, and the buffer at each clock pin keeps its full size for the 50 ps clock transition limit. The lead launches the read data earlier, so hold at the read-data registers bounds it from above, and that hold has over 100 ps of margin at FF

Resets
------

Both resets are synchronous and active low. Each is registered at its port and spread by replicated reset flops, one copy for each lane and one each for the central logic, the alignment unit and the register unit, so a flop sees it 2 or 3 edges after the port. The response valid flops of the register port also take ``s_axil_aresetn`` from the port directly, so that no response is shown after an edge that samples that reset low. In the same way the three stream handshake flops, ``s_axis_txref_tready`` in the sequencer, ``s_axis_rxin_tready`` in the receive buffer and ``m_axis_rxout_tvalid`` in the output buffer, take ``rst_n`` from the port as well as the central copy, so that no stream word is accepted or taken after an edge that samples ``rst_n`` low (Solent-SIC interface, section Core reset). Minimum lengths are given in the interface.

.. list-table:: What a reset of one domain does
   :header-rows: 1

   * - Reset
     - Its own domain
     - The other domain
   * - ``rst_n``
     - Frames, FIFOs, buffers, sample counters and error signs cleared, memories swept to zero, stream ports closed
     - Register port closed while asserted, a tap readback that it meets ends with SLVERR (interface, section Tap readback), registers kept
   * - ``s_axil_aresetn``
     - Registers to reset values, any write or read in progress dropped
     - Pending readback cancelled, frames that start later use the reset values

Scan
----

Every flop is a scan flop (SDFH, QN only, so each chain inverts). Chains hold at most 300 flops, each of one clock domain, and are stitched by location after global placement. The number of chains SCAN_CHAINS is set from the first synthesis with 10% headroom. The scan ports have fixed places in the pin assignment, so each chain runs from the ``scan_in`` to the ``scan_out`` nearest its flops. The spare flops stand on the chains like every other flop. In scan shift ``scan_en`` is 1, every clock gate is open, and both clock pins carry the 100 MHz shift clock.

Spare cells
-----------

From release 1.1 the block carries spare cells, so that a later functional change can be made in the metal layers alone. A spare module stands near each point of a 21.6 um grid over the L, the pitch of the M9 straps, so every cell lies within about 21.6 um of wire of a module. The grid points follow from the outline. A point that falls in a macro, its halo, a pin strip, the core margin or the notch moves to the nearest place where the module's footprint is free, which depends only on the outline and the macros. The modules are created after global placement and legalized with the other cells. The L holds 48 points.

.. list-table:: Cells of one spare module, all RVT
   :header-rows: 1

   * - Kind
     - Cells
   * - Scan flops
     - 2 x SDFHx1
   * - Inverters and buffers
     - 2 x INVx1, BUFx2, BUFx4
   * - Gates
     - 2 x NAND2xp5, 2 x NOR2xp33, AND2x2, OR2x2, XOR2xp5, AOI22xp5, OAI21xp5
   * - Ties
     - TIEHIx1, TIELOx1

The inputs of the NAND, AND and AOI gates are tied high and all other gate inputs low, from the module's own ties, and the outputs are open. The gates and ties are dont_touch, so no repair changes them. The flops are left free, because the tree builder stops on a dont_touch flop. A spare flop's functional D is tied low, its SE is ``scan_en``, and it stands on the nearest chain of its domain.

A spare flop must be clocked with the flops that a change would connect it to, because a metal-only change cannot move its clock pin. A grid module in the span of a lane takes that lane's datapath clock gate, and is clocked with the gated lane flops around it rather than 30 to 55 ps after them on an ungated leaf. A grid module in the elbow takes the ungated ``clk``, and one within 30 um of the south edge, where the register port stands, takes ``s_axil_aclk``. The lane spans are those of the floorplan, the width of each arm divided by its lane count, so this first choice follows from the outline. The clock stage prints each spare flop's arrival against the median of the flops within 10 um, late at SS and early at FF.

Placement does not keep a lane's logic in its span, so from release 2.0 two rules are applied on the first placement. Every lane has at least two modules on its own datapath gate within 21.6 um of its logic, and one ``s_axil_aclk`` module stands within 8 um of every write address flop of the register port and of its nearest write data flop. A lane's logic is taken to stand at its densest flop, the flop behind its gate that has the most of the lane's flops within 21.6 um. A lane short of modules first takes grid modules within reach whose clock serves no rule, and a module is added only where none is left. The floorplan document gives the modules of the release 2.0 layout.

A later metal-only change starts from the routed database of the release, changes no cell, place, fill or pin, and only adds or changes wires and vias. The RTL and scripts of the release stay as they are, so that make rebuilds that database, and the change is a script on it with its own sign-off configuration.

Output stall flag
-----------------

STATUS at offset 0x010 has bit 0 (RXOUT_STALL), which records that the sink of the cancelled stream has held an output word back. The register and its edge rules are given in the interface. The flag came in release 1.2 as a change in the metal layers of release 1.1, built from its spare cells (run record Release 1.2). From release 2.0 it is part of the RTL and is synthesized and laid out with the rest of the block.

The flag is a ``clk`` register of the register unit (``rxout_stall_seen`` in ``sic_regs``). Its next state is

.. code-block:: none

   flag' = core_reset_n & (stall | flag & !clear)
   stall = m_axis_rxout_tvalid & !m_axis_rxout_tready
   clear = write_commit & (write_address == 4) & write_strobe[0] & write_data[0]

where ``core_reset_n`` is the copy of the core reset that the register unit takes (``regs_core_rst_n``), so the core reset wins over a stall, and a stall over a clear. The clear is decoded from the register unit's held write address, strobe and data and its commit flag, all ``s_axil_aclk`` flops, and lasts one register cycle, so it acts at two core edges. The flag joins read data bit 0 through the register term of the read decode, so a read samples it at the edge that loads ``s_axil_rdata``, one register cycle after the accepting edge. The RTL states these priorities in every state, not only in the reachable ones, because the gates of release 1.2 were proved equal to it register by register.

Both crossings are single-cycle paths of one core period, since ``s_axil_aclk`` is ``clk`` divided by two with rising edges aligned and the SDC times the two clocks together. The stall path starts at the input ``m_axis_rxout_tready``, which has 40% of the core period outside the block, so the flag is a port register and its clock arrival lies within the port skew limit of the mean of the other ``clk`` port registers.

Output clip flag
----------------

STATUS bit 1 (RXOUT_CLIP) records that the residual unit has saturated a cancelled sample. The register and its edge rules are given in the interface. The flag comes in release 3.1 as a change in the metal layers of the L of release 2.0 and of the rectangle of release 3.0, built from their spare cells, so its RTL is a patch in ``eco/clip_flag/`` that the build applies to a copy.

The result valid marks the two cycles in which the input of the residual register holds a result of a frame: branch 0 in the cycle that ends at edge R0 and branch 1 in the cycle that ends at edge R1 (interface, section Output clip flag). It is the OR of ``result_first`` of ``sic_sequencer``, which is stage 10 of the result pipeline, and ``result_second``, a register of the residual unit that holds ``result_first`` one cycle later. Outside a core reset ``result_second`` equals stage 11, so the result valid equals ``error_write``, which writes the error signs. The copy is used because every net of stage 11 selects the receive sample on the residual stage's worst paths, and a new load on it costs those paths setup time. The output buffer's load strobe, stage 12, is high one cycle after R1, when the residual register already holds branch 1 and the detect shows the next cycle's difference.

The clip detect of each part is the saturation test of the residual unit, true when the upper 12 bits of the 27-bit difference are not all equal. The residual stage is a full stage, so the qualified clip is registered first, in the clip register of the residual unit, and the flag, a ``clk`` register of the register unit, is set from it one core edge later. Their next states are

.. code-block:: none

   result_second' = result_first
   clip' = (result_first | result_second) & (clip_i | clip_q)
   flag' = core_reset_n & (clip | flag & !clear)
   clear = write_commit & (write_address == 4) & write_strobe[0] & write_data[1]

where ``core_reset_n`` is the register unit's copy of the core reset (``regs_core_rst_n``), as for RXOUT_STALL. The core reset wins over a clip, and a clip over a clear. Neither ``clip`` nor ``result_second`` has a reset. Stage 10 is cleared from the second edge after ``rst_n`` is first sampled low, so the clip register can still take a clip at that edge and the next, and the flag, held at 0 from that same edge to the end of the reset, never takes it. The clear of bit 1 is decoded from the same held write address, strobe and commit flag as that of bit 0 and from write data bit 1, so it also lasts one register cycle and acts at two core edges. The flag joins read data bit 1 in the response of a read of 0x010. All three registers are clocked by ``clk`` without a clock gate. A register of ``s_axil_aclk`` would sample only every second core edge, and a clip of branch 0 alone whose edge falls between register edges would be lost. A register behind a lane's clock gate would stop with its lane, so a clear with the stream stopped would not act.

The RTL states the priorities and the read term in every state, not only in the reachable ones, because the gates of release 3.1 are proved equal to it register by register.

Adaptation hold
---------------

CONTROL bit 1 (CLIP_HOLD) holds the tap update of a frame whose error signs come from a frame with a clipped output. The register and its edge rules are given in the interface (section Adaptation hold). The bit comes in release 4.2 as a change in the metal layers of release 4.1's ``solent_sic_fast``, built from its spare cells, so its RTL is a patch in ``eco/clip_hold/`` that the build applies to a copy of the faster grade's sources.

A held frame is made a frozen one through the frame's freeze term in the adaptation unit, which feeds only the update register. The lanes, their clock gates and the write-back control therefore see a held frame exactly as a frozen one, the sign stores and the error store are written as in every frame, and no lane gate or write port is clocked for a write-back that is not made.

The record of clips keeps one entry for each sample parity, as the error store does. Each entry holds exactly the clips of one frame. The entry of frame m's parity is loaded afresh at edge R0 of frame m, which stage 10 of the result pipeline (``result_first``) marks, and the registered clip of the residual unit is ORed into it at the next two edges, R0 + 1 with branch 0 and R1 + 1 with branch 1. The parity is ``error_parity``, the bit of the frame index that the sequencer registers as it issues the read of slot 30 of each frame, so it holds frame m's parity from before edge R0 of frame m until the same point of frame m + 1. The clip register holds a clip only for one cycle after R0 or R1, so no other edge changes an entry. Frame n takes its hold at its start edge, when ``error_parity`` still holds the parity of frame n - 1, so it reads the other entry, which frame n - 2 last wrote at its edge R1 + 1, in cycle 39 of frame n - 2, and which frame n rewrites only from its own edge R0. The next states are

.. code-block:: none

   clip_record[p]' = 0                                          if the core reset (rst_n of the unit) is low
   clip_record[p]' = (clip_record[p] | clip) & !result_first   if error_parity == p
   clip_record[p]' = clip_record[p]                             otherwise
   frame_hold'     = 0                                          if the core reset is low
   frame_hold'     = cfg_clip_hold & clip_record[!error_parity] if frame_start
   frame_hold'     = frame_hold                                 otherwise
   cfg_clip_hold'  = 0                                          if the register reset (axil_rst_n) is low
   cfg_clip_hold'  = write_data[1]                              if write_commit & (write_address == 1) & write_strobe[0]
   cfg_clip_hold'  = cfg_clip_hold                              otherwise
   adapting        = (frames_started == 3) & !frame_freeze & !frame_hold

where ``clip`` is the clip register of the residual unit, the register that sets RXOUT_CLIP, and ``write_address`` counts 32-bit words. A branch-0 clip and a branch-1 clip of one frame both reach the entry, because the entry is loaded afresh only at R0 and the clips are ORed in after it. An entry that was only ever set would hold every later frame of its parity once one frame clipped, and one written at each branch's edge would lose the clip of branch 0. No frame needs a reset of the record, since frames 0 and 1 after a core reset load both entries afresh before frame 2, the first that updates, reads one, and the hold of frames 0 and 1 has no effect. The core reset clears both entries and ``frame_hold`` all the same. The change is proved equal to its RTL register by register, and a spare flop with no reset that holds its value in every cycle without a frame cannot be paired with its register of the RTL, because the two start from unrelated values. The snapshot of the read port takes CLIP_HOLD beside FREEZE (``snapshot_clip_hold``), and the read data of a CONTROL read carries it in bit 1.

``cfg_clip_hold`` is a register of the free-running ``s_axil_aclk``, where ``cfg_freeze`` stands behind the register bank's clock gate. Both load at the same commit edge, since the bank gate is open at every commit and in the register reset, and the enable of ``cfg_clip_hold`` is that commit decoded for CONTROL. Its path to ``frame_hold`` crosses to ``clk`` as FREEZE's does, in one core period. The register port's snapshot and read data stay as released in every other bit. The RTL states every next state in every state, not only in the reachable ones, because the spare gates of release 4.2 are proved equal to it register by register.

Pin assignment
--------------

Every port has a written place in ``flow/pin_assignment.txt``: its edge, the corner that its offset counts from, the offset of the pin centre along the edge, its layer and its shape. The file was generated once from the routed pins of release 1.0 by ``scripts/pin_assignment.tcl`` and is an input from then on. The floorplan places and fixes every port from it, no later stage moves a port, and ``make check-pin-assignment`` holds the routed layout to it inside ``make signoff``. The transmit reference order of ``flow/txref_pins.txt`` stays as written, and the pin order check holds the notch pins to it.
