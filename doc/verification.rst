Verification
============

The top-level testbench (``tb/solent_sic_tb.sv``) drives every port of ``solent_sic`` and compares every output word, bit for bit, with the reference model (``tb/sic_model.sv``). The model is untimed and follows the specification's section Reference model. It was written from the specification, apart from the RTL. The bench reads LANES from the INFO register, so it runs at every accepted size. Both levels, the L and the derivative ``solent_sic_r``, take the one RTL and this bench, so each level's sign-off runs the same bench, coverage and mutants, and CI runs them once. The gate-level runs, equivalence and the scan shift simulation are run on each level's own netlists.

The locked files are the limits files of the three levels (``signoff/solent_sic.limits.toml``, ``signoff/solent_sic_r.limits.toml`` and ``signoff/solent_sic_fast.limits.toml``) and the bench package ``tb/sic_bench_pkg.sv``. The testbench top, the model and the clip flag patch are not locked.

Runs
----

Each run is one entry of design.json (``+test=NAME``). ``make bench`` runs all twelve in the four-state simulator, with every register starting at X, and writes one log a run to ``build/bench``. The sign-off command runs them in Verilator, where ``reset_both`` starts from random values, so the bench must pass in both. The sign-off command takes at most twelve runs, so the stream handshake cases at a core reset run at the end of ``reset_core``, and ``+test=reset_stream`` runs them alone. In every run both readies and ``m_axis_rxout_tvalid`` are checked low at every edge from k + 1 until the core reset is released, and a word accepted or taken there fails the run with its edge.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - Review findings
   * - ``workload``
     - 6,000 frames at the full rate through a leakage channel with direct and conjugate taps on both streams, STEP lowered in four steps. Prints ``FIGURE cycles_per_sample`` and the cancellation.
     - R1, R5, R6
   * - ``stalls``
     - Random ``m_axis_rxout_tready`` with stalls of 100 to 300 cycles, BREADY and RREADY held low. Each word and response exactly once, never withdrawn, data stable while waiting.
     - R5, S1
   * - ``gaps``
     - Random input gaps, single samples after the block has gone idle with non-zero taps, D = 0 and D = 255, idle latencies.
     - R2, R12, S2
   * - ``reset_core``
     - Core reset alone in mid-traffic at 264 cycles with a readback in flight (SLVERR), numbered samples restarting from one index, an access on every port in the first cycle after the reset, taps read back as zero. Then the stream handshakes at a core reset: an output word shown from 8 edges before to 2 edges after edge k, with the sink ready from edge k + 1 or always, once with a second word waiting, and words offered on both inputs of an idle block from the cycle after edge k or k + 1, which must wait through the reset and be accepted within 5 cycles after it as sample 0.
     - R3, R8, S3, P1
   * - ``reset_axil``
     - Register reset alone in mid-traffic at 4 register cycles, swept over a readback.
     - R3, R8
   * - ``reset_both``
     - Both resets together at their minimum lengths from a random start state, swept over each cycle of a readback between the clocks.
     - R3, R7, R8
   * - ``regs``
     - Writes in mid-traffic, strobes, a read and a write of one register at one edge, unmapped and read-only addresses, INFO.
     - R6, S4
   * - ``readback``
     - Every slot of every lane read back during adaptation in frames of all four update groups, in four passes that alternate I and Q. A second pass over every third slot with traffic started at the other phase of the register clock, and reads while idle.
     - R7, R9
   * - ``delay``
     - DELAY changed in mid-traffic.
     - S4
   * - ``freeze``
     - FREEZE set and released during adaptation.
     -
   * - ``saturation``
     - Large STEP driving taps to saturation, residual at both rails.
     -
   * - ``conj``
     - Full-scale negative samples and small Q values on conjugate taps.
     - R10

Where the interface allows a window (a register write taking effect, a readback that may or may not include a frame), the bench tries each frame in the window on copies of the model and requires one of them to match every later word.

In back-to-back frames a readback is made in cycle 35 of the newest frame that had started when its address was accepted, and the answer must hold that frame's updates. A slot is written back in the frames of its own group only, so the ``readback`` run reads every slot in frames of all four groups and fails if the frame schedule left one out. Slot 31 is written back in cycle 34, so a write-back that lands one cycle late meets the read and is caught.

Output stall flag
^^^^^^^^^^^^^^^^^

STATUS came into the bench and the model with release 1.2, in the twelve runs that the bench already had. Release 2.0 was judged by the bench as release 1.2 left it, so a bench failure on 2.0 would have been a fault of the design. The model gains a port-level model of the flag (``sic_status_model`` in ``tb/sic_model.sv``), driven only by what the bench sees at the ports: the stall at each core edge, the register handshakes, and the edges at which each reset is sampled. It applies at each core edge the clear, then the stall, then the core reset, and drops a write half that was not joined by its partner at the first register edge that samples the register reset low. Every STATUS read in every run is checked at the edge that raises ``s_axil_rvalid`` against the flag as the core edge before it left it, with bits 31:1 zero and OKAY. Each directed case also checks that the edge alignment it aims at was reached, so none can pass without testing its edge.

.. list-table::
   :header-rows: 1

   * - Case of the interface
     - Run
   * - A stall sets the flag, and no stall leaves it clear
     - ``regs``, ``workload`` (0 after 6,000 words with the sink always ready), and a STATUS read after the first resets and at the end of every run
   * - A clear with ``s_axil_wdata[0]`` high, and writes with it or ``s_axil_wstrb[0]`` low, the ten addresses one bit from 0x010 and the ignored address bits
     - ``regs``, and random STATUS reads and writes in ``stalls``
   * - A stall at each core edge of a clear: at neither, the first only (discarded), the second only (kept) and both, with a read before, at and after the clear
     - ``regs``
   * - A read across a stall: the flag first set at the edge before the sampling edge, first set at the sampling edge (not included), and cleared at the edge before it
     - ``regs``
   * - A core reset during an output stall, ``rst_n`` first sampled low from two edges before to one edge after a STATUS read's edge, and the last stall sampled at the first edge that samples ``rst_n`` low
     - ``reset_core``
   * - A register reset at each edge of a STATUS write: both halves before edge E, the later half at E in either order, one half only, a write answered before E and one offered at E and taken after the reset, none of the cut writes answered
     - ``reset_axil``
   * - A STATUS read in the first cycle after each reset, and both resets during an output stall
     - ``reset_core``, ``reset_axil``, ``reset_both``

The rule that the flag can be set again from the second core edge after a core reset is released is not seen at the ports, since ``m_axis_rxout_tvalid`` stays low for at least 45 cycles after the release. Nor is the priority of the core reset over a stall, since ``m_axis_rxout_tvalid`` is low after the first edge that samples ``rst_n`` low, so no stall meets the edges at which the reset clears the flag. For release 1.2, six mutations of the new logic were made by hand in a copy of the patched RTL, and each failed at least one run: a clear without the data bit (``regs``, ``stalls``), without the strobe (``regs``, ``stalls``), a write decode that ignores byte address bit 2 (``regs``), a stall not qualified by the core reset (``reset_core``), a clear winning over a stall (``regs``, ``reset_axil``) and a read sampling one core cycle early (``regs``, ``reset_core``, ``reset_axil``). In release 1.1 the bench read zero at 0x010 with OKAY in ``regs``.

Output clip flag
----------------

RXOUT_CLIP comes with release 3.1 as a patch of the bench (``eco/clip_flag/clip_flag.patch``), which the build applies with the RTL change to a copy. The bench was extended from the interface and the specification by an engineer who did not write the RTL change, and it keeps every run of the bench. The model records for each frame whether any of the four parts' differences left -32768 to 32767 before saturation, and sets the flag at R0 + 1 for branch 0 and R1 + 1 for branch 1. Every STATUS read in every run checks bit 1 at its exact sampling edge, with bits 31:2 zero. Where a word waits behind a stalled one the ports do not show R0, and the bench takes the flag as unknown over the bounded window that the interface's frame start rules give. No read of a known case falls in such a window.

The cases sit in the existing runs:

- ``saturation``: with the block idle and the taps frozen, 16 probe frames drive each part of each branch to 32767, 32768, -32768 and -32769, each followed by a read and a clear of 0x2. Branch 0 clips alone with its edge on a register edge and between two, with reads just before and at the edge. A clip and a clear meet at each clear edge in turn (branch 0 at the first, branch 1 at the second, both, one edge before and after). One frame has each branch in range while either receive sample lies out of range against the other branch's estimate, so a detect that samples outside the result cycles sets the flag. Every clear here is made with the stream stopped.
- ``regs``: with both flags set in traffic, writes that must leave them (0x2 with ``s_axil_wstrb[0]`` low, 0x3 with no strobe, 0xFFFFFFFC), then 0xFFFFFFFD and 0x1 clearing RXOUT_STALL alone, 0x2 RXOUT_CLIP alone and 0x3 both.
- ``stalls``: clears of 0x2 and 0x3 with the output held and no frame running.
- ``reset_core``, ``reset_axil``, ``reset_both``: the flag set before each reset case, the reads around the reset edges and the read in the first cycle after each reset, a register reset alone leaving both flags, and the clears of 0x3 and 0x2 whose commit a register reset cuts.

Not covered: a clip at the edges of a clear that a register reset cuts, a frame result landing exactly at the first two edges of a core reset, and the limit cases in streaming traffic rather than in probe frames. A difference formed against the next frame's partial sums is not constructed, since the interface leaves the residual unit's value outside the result cycles open.

The change's sign-off runs the patched bench in Verilator, coverage and mutants on the patched RTL, and two planted faults: a clip that ignores the result valid, which the bench catches, and a spare input moved to another signal in the changed layout, which equivalence catches. Six mutations of the new logic were made by hand in a copy of the patched RTL, and each failed at least one run (run record Release 3.1).

The faster grade ``solent_sic_fast`` of release 4.0 runs the patched bench of release 3.1 unchanged, from its own design JSON, so every run applies the new periods of 0.813802 and 1.627604 ns. It is judged by the same rules: bit-exact against the model, exactly 36 cycles between output words in the sustained workload, and latencies of 50 and 45 cycles from an accepted input word to ``tvalid``. Its sign-off runs the bench on its RTL and netlists, coverage and mutants on the patched copy, and the L's planted faults on that copy: a grade set-up without aging, a tap write-back one cycle late, a status clear that ignores the write data and a clip that ignores the result valid.

From release 4.1 the level's design JSON names the define ``SIC_LOW_POWER``, which gives each macro port its own clock gate, the tree an enable and the banks' write registers a load on the lane's free clock (Specification, section Clock gates). The bench, the model and the patch are unchanged, and the bench, coverage, mutants, equivalence and the rtl check all read the RTL with the define. Two more faults are planted on the patched copy: the tap bank's write gate enabled one cycle late, and the alignment memories' gate enabled on writes alone. The bench fails on each in every run. Equivalence of the placed netlist with the RTL takes synthesis's hints for the inferred gates, and is seen to fail on a copy of the netlist with one inferred gate held open.

Two simulations of the level's own stand beside the bench (``scripts/power.mk``). ``make check-idle-clocks`` resets the core, lets the block wait 500 cycles with no traffic and counts the edges at every macro clock pin, passing only with none. With the lane term taken out of the register file port gates (``tests/cases/idle_clocks_no_lane_term.patch``) all 20 write ports clock on every idle cycle and the check fails. ``make power-duty`` runs the bench's workload inside a monitor that counts the edges at every macro clock pin and the cycles in which each register group loads, on release 4.0's RTL and on release 4.1's, for the power report (run record Power baseline of release 4.0).

Adaptation hold
---------------

CLIP_HOLD comes with release 4.2 as a patch of the faster grade's bench and model, in ``eco/clip_hold/clip_hold.patch`` with the RTL change, applied to a copy of the level's patched sources. The bench was extended from the interface and the specification by an engineer who did not write the RTL change, and it keeps every run of the bench. The model keeps the clips of the last four frames and holds frame n (n >= 2) when CLIP_HOLD is set in its snapshot and frame n - 2 clipped in either branch, I or Q. A held frame skips only the tap update, and CLIP_HOLD switches at the same frame as FREEZE, since one CONTROL write carries both. Where a word leaves with the output free the bench knows each frame's start edge exactly, 43 core edges before the edge that raises the word's valid, and it checks every compared frame against the interface's bounds. A hold shows in the taps, so every case reads back I and Q of a slot of each branch in all four update groups.

The cases sit in the existing runs: single clips of each part in frames of each parity, clips of both branches, of consecutive frames and of two frames of one parity, clears of RXOUT_CLIP at the clip's edges, and FREEZE with and without CLIP_HOLD in ``saturation``; CONTROL writes with strobe 0, readback of both bits and a write whose ``s_axil_bvalid`` edge falls one core edge before, at and after a frame's start in ``regs``; frozen and held intervals in ``freeze``; and each reset in mid-traffic with CLIP_HOLD set and an access in the first cycle after it in ``reset_core``, ``reset_axil`` and ``reset_both``. The change's sign-off runs the patched bench in Verilator, coverage and mutants on the patched RTL, and two planted faults: a hold read from the clips of frame n - 1 in place of n - 2, which six runs catch, and a spare input moved to another signal in the changed layout, which equivalence catches. Seven mutations of the new logic were made by hand in a copy of the patched RTL, and each failed at least ``regs`` (run record Release 4.2). The idle clock check runs on the patched RTL among the change's own checks.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - Bench, 12 runs
     - pass, ``cycles_per_sample`` 36, cancellation 20.8 dB at 10 lanes
     - whole sign-off of release 1.1 (commit 3382e63), as of release 1.0 (commit 4fe68a9), and ``make bench`` in the four-state simulator
   * - Coverage
     - 98.7% of lines, 97.8% of branches (bars 90%)
     - whole sign-off of release 1.1 (commit 3382e63), as of release 1.0 (commit 4fe68a9)
   * - Mutants, all modules
     - 28 of 30 caught (bar 26)
     - whole sign-off of release 1.1 (commit 3382e63), as of release 1.0 (commit 4fe68a9)
   * - Mutants, control
     - 18 of 20 caught (bar 14)
     - same run
   * - Planted faults
     - grade set-up without aging caught by the grade check, tap write-back one cycle late caught by ``readback``
     - same run
   * - Idle latencies
     - 50 and 45 cycles, as the interface states
     - ``gaps``
   * - Bench, coverage and mutants of the patched copy of release 1.2
     - bench pass, 12 runs; 98.8% of lines, 97.8% of branches; mutants 28 of 30 and 18 of 20, the four survivors below, none in the new logic
     - whole sign-off of the change, ``signoff/solent_sic_stall_flag.toml`` (run record Release 1.2)
   * - Planted faults of release 1.2, its metal-only change
     - a spare pin of the change moved to another signal caught by equiv, a clear that ignores the write data caught by ``stalls``
     - same run
   * - Bench, coverage and mutants of release 2.0, the stall flag in the base RTL
     - bench pass, 12 runs; 98.8% of lines, 97.8% of branches; mutants 28 of 30 and 18 of 20, the same four survivors
     - whole sign-off of release 2.0 (run record Release 2.0)
   * - Planted faults of release 2.0
     - grade set-up without aging caught by the grade check, tap write-back one cycle late caught by ``readback``, a clear that ignores the write data caught by ``stalls``
     - same run
   * - Bench, coverage and mutants of the faster grade at 1228.8 MHz
     - bench pass, 12 runs, ``cycles_per_sample`` 36, latencies 50 and 45 cycles, cancellation 20.7 dB; 98.8% of lines, 97.9% of branches; mutants 28 of 30 and 18 of 20
     - whole sign-off of ``signoff/solent_sic_fast.toml`` (run record Release 4.0)
   * - Planted faults of the faster grade
     - all four caught: the grade check, and the bench for the late write-back, the clear without its data bit and the clip without the result valid
     - same run
   * - Random start states
     - all 144 runs pass: every run from random starts (``+verilator+rand+reset+2``) and from all ones (``+verilator+rand+reset+1``), seeds 1 to 6
     - Verilator, on the bench of commit 7c56b61

Surviving mutants
^^^^^^^^^^^^^^^^^

Four mutants survived the draw. None was proved equivalent by the sign-off command, and the readings below come from the RTL, not from a proof or a test.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Reading
   * - 1
     - ``sic_lane.sv`` line 97, ``frame_busy[2]`` of lane 2 stuck at 1
     - Keeps the lane's clock gate open; only power changes, which no port shows.
   * - 30
     - ``sic_lane.sv`` line 97, ``history_pending`` of lane 2 stuck at 1
     - As mutant 1.
   * - 102
     - ``sic_lane.sv`` line 131, ``!rst_n`` stuck at 1 in ``history_wen`` of lane 7
     - The lane rewrites the word that the arm register still holds, with the same data. Only lane 0 reads the newest history entry, and lane 7 reads entries at least 7 samples older, so no read meets the rewrite. The runs ``gaps`` and ``workload`` of the four-state simulator, with this mutant put into a copy of the RTL, pass.
   * - 111
     - ``sic_regs.sv`` line 285, ``request_load`` stuck at 1 for ``rb_slot``
     - The slot follows the read address, which does not change while a request is raised.

None of the four changes anything at the ports as far as the RTL shows, so no test can catch them. The sign-off command's proof did not decide them within its time.

The faster grade of release 4.1 draws from its own low-power RTL. Its sign-off on the release layout caught 29 of 30 mutants and 19 of 20 in control logic, and its two survivors are mutants 1 and 102 above, on the same lines (numbered 1 and 105 in its draw). The readings stand with the port gates in. Mutant 1 keeps lane 2's gate open, while each port gate still waits for its registered enable, which the lane control clears, so only the lane's flops clock in idle cycles. The idle clock check counts macro clock edges alone and passes on a copy of the RTL with lane 2's gate held open, so it does not catch mutant 1 either.

A first draw found that the RTL as synthesis reads it failed ``workload`` on branch 1. The error sign store was written with a variable-offset part-select, which became a select with a negative offset in the netlist that synthesis writes back, and the mutant check's simulator reads such a select differently from the standard. The store is now written at fixed halves (``sic_adapt.sv``).

Own checks
----------

The sign-off command runs the bench on the RTL and on the netlists, coverage, mutants, equivalence, crossings, timing, layout and decks. The project's own scripts cover what it does not: a four-state scan shift simulation through every chain of the routed netlist, a four-state simulation in which no control output is unknown after reset, clock-path transition at every pin of the tree, the trunk share on M6 and M7, the SLVT share, the grade set-up as applied, the latency table, and the floorplan and scan targets (``scripts/``). The scan shift simulation fails on any bit that a chain shifts out wrong or unknown, and on any scan flop that no chain reaches. It counts the spare flops among the flops it shifted, and on the routed netlist of release 1.1 it shifted all 31 chains over 8,303 flops, the 96 spare flops among them, with no wrong or unknown bit. From release 1.1 the own checks also hold every port to the pin assignment. Each check is seen to fail on a bad input kept in ``tests/cases/``.

``make gating-report`` reports the setup and hold check at the enable of every clock gate and the worst paths of both modes at SS and FF, on the routed layout and sign-off extraction of any build folder, and holds them to that sign-off's own reports (run record Release 4.1, section Worst paths and gating checks).
