Release 4.2
===========

Release 4.2 adds CONTROL bit 1, CLIP_HOLD, to release 4.1's ``solent_sic_fast`` as a change in M2, M3, M4 and the cuts V1 to V3, from the spare modules of release 4.1. With CLIP_HOLD set, a frame whose error signs come from a frame with a clipped output makes no tap update. The change is the first on spares that stand among clock-gated flops, and it spends the ECO margin that release 4.1 kept for it. Release 4.1 rebuilds to its netlist, DEF and GDS, and the L, the derivative and both changes of release 3.1 keep their files and sums.

Readings before mapping
-----------------------

``make clip-hold-taps`` read release 4.1's layout on its sign-off's SS extraction (table in Solent-SIC floorplan, section Adaptation hold). The worst setup slack was +8.1 ps with 691 endpoints within 10 ps of it, 27 of them at the residual register, and the residual stage stood at +9.6 ps. The parity register's own net and its inverter lie on the residual stage's paths at +9.5 ps, so the parity was taken from the hold buffer that branches off that net to a scan input (+661.2 ps), and no pin was added to the critical net. Stage 10 (+406.1 ps), the registered clip (+542.4 ps) and the freeze term (+416.6 ps) had room. The frame start branch that feeds the frame snapshot's gates had +57.6 ps, the least of the core taps, and the adaptation unit's reset branch into the update register +67.2 ps. Every register-side tap had more than 400 ps. No tap lands on stage 11 or on a net that selects the receive sample.

Mapping
-------

The mapping (Solent-SIC floorplan, section Adaptation hold) takes five modules. Both entries of the record of clips stand in ``spare_0_1`` beside the residual unit, on the ungated leaf ``clknet_leaf_159_clk`` (263.9 ps at SS, the clip register 263.9 ps). The frame's hold stands in ``spare_1_1`` on ``clknet_leaf_164_clk`` (263.2 ps, ``frame_freeze`` 264.4 ps), within 16 um of the update register's AND5 and on the frame start branch. CLIP_HOLD and its read snapshot stand in ``spare_3_1``, the free register clock module nearest the read state, on ``clknet_leaf_17_s_axil_aclk`` (280.2 ps, ``cfg_freeze`` 279.9 ps). ``spare_2_0`` buffers the two write inputs and ``spare_2_1`` forms the read term beside the read decode. The hold enters the freeze term through an AND2 ahead of the update register's AND5, so the lanes, their gates and the write-back control see a held frame as a frozen one.

Three mappings were routed before this one:

1. The first put the register side's logic in ``spare_3_1`` with every input tapped where it stood. Its routes ran east along the band between the register port and the lanes on M4, on the track beside lane 5's tap read data, and cost lane 5's multiplier stages 11.2 ps: worst setup -1.7 ps at SS in the stage's timing, against +8.1 ps before. Two spare flop QNs that drove 25 um to the frame's hold read 107 ps of slew, and the read address bit 0 flop 83 ps.
2. The second kept the change off M4 in that band (x 31.0 to 69.8 um, y 15.0 to 21.5 um), buffered the write inputs in ``spare_2_0`` south of it, took the read idle terms and the register reset from nets beside ``spare_3_1``, and buffered the long runs of the record. The largest loss fell to 1.3 ps. The read term cut the register value's net ``_11426_``, which is wired on M5 and M6, so its reroute on M2 to M4 changed V4, M5, V5 and M6, and the frozen check failed on those layers. Equivalence failed on ``u_adapt.update``, with the two record entries and the frame's hold unpaired: spare flops with no reset that hold their value in every cycle without a frame start from values unrelated to the RTL's registers.
3. The third gave the record and the frame's hold the core reset in the RTL and in the gates, and moved the read term to the delay input of the register value's own AO221, whose net is wired on M1 to M3. Equivalence passed and the frozen check failed on M1 alone. The read term's OAI21 then read 77.3 ps of slew over 11 um, so the released mapping drives that net from the module's BUFx4.

The branch of the frame start net starts from its driver, since from the nearest pin it shorted the net's own old wire on M2, and the next pin had no access point left.

Timing and load of the changed nets
-----------------------------------

The change's stage times the spliced layout on the level's extraction (``build/solent_sic_fast/clip_hold/eco/nets.txt``, ``paths.txt``). The largest slew of a changed net is 69.2 ps at SS, on the parity's hold buffer branch (BUFx2, 8.4 fF over 30.8 um), and every new net stays below 57 ps.

.. list-table:: Tapped nets, slack at SS through the net before and after the change (the stage's timing)
   :header-rows: 1

   * - Net
     - Load after, wire
     - Slew after
     - Before
     - After
   * - ``net102152`` (parity, hold buffer branch)
     - 8.40 fF, 30.8 um
     - 69.2 ps
     - +661.2 ps
     - +464.2 ps
   * - ``_06173_`` (registered clip, inverted)
     - 7.23 fF, 41.2 um
     - 44.7 ps
     - +528.5 ps
     - +518.2 ps
   * - ``_01350_`` (stage 10, inverted)
     - 4.99 fF, 15.5 um
     - 62.4 ps
     - +406.1 ps
     - +383.8 ps
   * - ``net95252`` (frame start branch)
     - 7.40 fF, 29.4 um
     - 37.8 ps
     - +57.6 ps
     - +51.1 ps
   * - ``net90621`` (core reset of the adaptation unit)
     - 6.41 fF, 15.8 um
     - 53.2 ps
     - +67.2 ps
     - +55.6 ps
   * - ``net96880`` (core reset, inverted)
     - 8.60 fF, 26.5 um
     - 49.5 ps
     - +332.2 ps
     - +329.1 ps
   * - ``_06195_`` (frame freeze, inverted, rerouted)
     - 3.57 fF, 17.3 um
     - 53.0 ps
     - +416.7 ps
     - +352.6 ps
   * - ``net95786`` (CONTROL commit, inverted)
     - 4.94 fF, 26.0 um
     - 40.3 ps
     - +1058.8 ps
     - +978.5 ps
   * - ``_00600_`` (write data bit 1, inverted)
     - 4.40 fF, 14.4 um
     - 58.6 ps
     - +526.8 ps
     - +507.6 ps
   * - ``net90409`` (register reset)
     - 10.80 fF, 54.4 um
     - 65.0 ps
     - +918.6 ps
     - +902.8 ps
   * - ``_11718_``, ``_11716_`` (read idle, not idle)
     - 2.87 and 6.48 fF
     - 51.1 and 54.2 ps
     - +1294.2, +1051.9 ps
     - +1258.3, +1038.8 ps
   * - ``_11395_``, ``_11377_``, ``_11381_`` (read decode)
     - 2.2 to 4.9 fF
     - 39.3 to 46.7 ps
     - +841.2 to +1122.6 ps
     - +829.4 to +1089.7 ps

.. list-table:: The change's own paths, setup at SS and hold at FF (the stage's timing)
   :header-rows: 1

   * - Path
     - Setup
     - Hold
   * - Residual stage
     - +9.5 ps
     - +40.1 ps
   * - Write of CLIP_HOLD
     - +978.5 ps
     - +65.5 ps
   * - Read snapshot
     - +1259.3 ps
     - +44.7 ps
   * - Snapshot to read data bit 1
     - +1089.6 ps
     - +152.5 ps
   * - CLIP_HOLD to the frame's hold (``s_axil_aclk`` to ``clk``)
     - +393.7 ps
     - +85.9 ps
   * - Into the record of clips
     - +370.0 ps
     - +25.0 ps
   * - Into the frame's hold
     - +153.1 ps
     - +65.8 ps
   * - Frame's hold to the update register
     - +356.4 ps
     - +92.8 ps
   * - Update register, every path
     - +55.6 ps (+67.2 ps before)
     - +79.6 ps

The update register lost 11.6 ps on its path from the core reset, whose branch ``net90621`` the record's reset taps, and keeps +55.6 ps. The register to core crossing has +393.7 ps, where the plan's budget from release 3.1's clear path gave about +210 ps.

Endpoints near the worst
------------------------

Of the 739 endpoints within 10 ps of the worst slack before the change in the stage's timing, 13 moved by more than 0.5 ps, all lane 5 and lane 6 multiplier stages whose wires the change's routes cross. The largest loss is 1.26 ps (``g_lane[6].u_lane.u_cmul.ad_low[17]``, +10.96 to +9.70 ps), and the least slack among them after the change is +7.75 ps (``g_lane[5].u_lane.u_cmul.ac_low[13]``, +8.53 ps before). The whole list is ``near_paths.txt`` of the stage. The sign-off of the changed layout reads a worst setup slack of +8.09 ps at SS, against +8.09 ps on release 4.1, so the margin left is 8.1 ps above the locked limit of 0.

Masks and nets
--------------

``make check-masks`` on the change's GDS: M2, M3, M4, V1, V2 and V3 differ from release 4.1's GDS and no other layer does. M1 holds 53 more shapes, the enclosures of the new V1 cuts inside the cells' pins, with no area of difference. The stage changes the pins of 65 nets: 35 new, 19 tapped and 11 routed again (the module ties that lose pins, the freeze term ``_06195_`` and the delay term ``_11424_`` that a cut leaves), with 464 um of new wire. The frozen check counts the 64 nets with a new or removed V1 cut on a cell pin as M1 changes (tb/pending, a tool row, as in release 3.1).

Verification
------------

The patched testbench and reference model were written from the interface and the specification by an engineer other than the RTL change's author, as cases in the existing runs. The model holds frame n (n >= 2) when CLIP_HOLD is set in its snapshot and frame n - 2 clipped in either branch, I or Q, and a held frame skips only the tap update. Where a word leaves with the output free, the bench now knows each frame's exact start edge, 43 core edges before the edge that raises the word's valid, and it checks every frame against the interface's bounds.

.. list-table:: Cases of the adaptation hold
   :header-rows: 1

   * - Run
     - Cases
   * - ``saturation``
     - A clip of each part alone (I and Q of each branch) in a frame of each parity, followed by clean frames that include 32767 and -32768, holds exactly the frame two later; both branches in one frame; clips in two and in four consecutive frames and in two frames of one parity; clears of RXOUT_CLIP at the clip's own edges, which leave the hold; FREEZE with CLIP_HOLD, FREEZE alone and CLIP_HOLD clear. Each case reads back I and Q of a slot of each branch in all four update groups
   * - ``regs``
     - CONTROL writes with ``s_axil_wstrb[0]`` low, reads of both bits, a write and a read accepted at the same edge, random CONTROL values in mid-traffic, and 20 timed cases in which the write's ``s_axil_bvalid`` edge falls one core edge before, at and after a frame's start, over eight transitions of both bits, with and without a clip in frame n - 2 (old value at -1 and 0, new at +1)
   * - ``freeze``
     - Intervals with CONTROL at 1, 3 and 2, with clipped frames, in which the taps stay put while FREEZE is set and frames are held with and without FREEZE
   * - ``reset_core``, ``reset_axil``, ``reset_both``
     - CLIP_HOLD set and frames clipping up to each reset in mid-traffic, a CONTROL read and write in the first cycle after it; the core reset keeps CLIP_HOLD and the register reset clears it

All 12 runs pass, bit-exact against the patched model, in 28.8 s of the four-state simulator against 31.7 s for the old bench on the new RTL, whose ``regs`` run fails because it expects CONTROL bit 1 to read zero. The planted fault ``hold_from_previous_frame`` fails six runs (``reset_core``, ``reset_axil``, ``reset_both``, ``regs``, ``freeze``, ``saturation``), and so do a record that is only ever set and one written at each branch's edge, the two faulty records of finding N1. A hold that ignores CLIP_HOLD, a CONTROL write that ignores its strobe, a hold loaded in every cycle, a CONTROL read of the live register and a CLIP_HOLD that the register reset leaves each fail at least ``regs``. The change's sign-off in the release build reads a coverage of 98.85% of lines and 98.06% of branches on the patched RTL, and mutants 29 of 30 and 19 of 20 in control logic. The two survivors are release 4.1's, in ``sic_lane``, and the sign-off drew no mutant in the new logic, so the hand mutations above stand in for it. A second draw with another seed fell below the sign-off's bars (25 of 30), with every survivor in release 4.1's logic: gate enables, idle macro pins and a truncated read data bit. It was left as outside this change.

The bench's model found one fault of the simulator used by the sign-off while the cases were written: it passes ``control[0]`` to a ``bit`` argument unmasked, so a CONTROL of 2 reached the model as a FREEZE of 2. The bench sets both bits on the model after it is constructed. No CONTROL value above 1 was written before release 4.2.

Equivalence first failed on ``u_adapt.update``, with the record's two entries and the frame's hold unpaired (mapping 2 above), and passed once both took the core reset. The planted spare connection (``spare_3_1_and0/A`` moved from the register reset to the read state) fails equivalence.

Release build
-------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone with an empty build folder, started at commit d6b9309 (3 h 15 min). Commits up to 75b65c7, which add the change, its documents and the options of the shared stage scripts, were pulled in during the build: the first after the L's change of release 3.1 had been routed, the last before the faster grade's change began. None changes an input of the three levels, so it is the build of 75b65c7 but for the L's change, whose stage ran with the scripts of d6b9309. It ended:

.. code-block:: text

   SIGNOFF PASS solent_sic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN solent_sic_clip_flag (not signed off): 28 passed; open: frozen, goals; ...
   SIGNOFF PASS solent_sic_r: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN solent_sic_r_clip_flag (not signed off): 28 passed; open: frozen, goals; ...
   SIGNOFF PASS solent_sic_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN solent_sic_fast_clip_hold (not signed off): 29 passed; open: frozen; ...

Every own check passed on all six layouts, each failing case failing as it should, the idle clock check on the patched RTL among them. The other five configurations came out at their released sums: L DEF ``22c9e58b…`` and GDS ``eafd9651…``, derivative ``bb68805d…`` and ``59867a25…``, the changes of release 3.1 ``8832ba90…`` and ``014d9f3f…``, ``c4ac30a1…`` and ``4a3b14f9…``, faster grade netlist ``e076eb90…``, DEF ``9aa64938…`` and GDS ``ebcea739…``. The stage scripts that both kinds of change share (``flow/clip_flag.tcl``, ``flow/route_held.tcl``, ``flow/clip_flag_timing.tcl``) take the mapping, base sums and keep-outs of release 4.2 as options. The L's change of release 3.1 had already been built with the earlier scripts in this build, and the scripts of commit ac0f4cf rebuilt it to the same DEF in a copy of that build, while the derivative's was built with them here.

Commit 4e85d02 then declared the frame's hold ahead of the freeze term that reads it, which the four-state simulator had warned of, and took reworded comments of the testbench. Its patched copy synthesizes to the same netlist (``cfb752f6…``) and every run passes. ``make BLOCK=solent_sic_fast signoff-changes SIGNOFF_ARGS=--record`` ran again in the same build at that commit, and its verdict, figures and checks are those below.

A second fresh clone at commit 233c5dd ran ``make BLOCK=solent_sic_fast clip-hold-gds`` (15 min 47 s) and gave the same release 4.1 DEF (``9aa64938…``) and the same DEF and GDS of the change, ``f1af2aecfbabcae12430f61398fd613e327bba1682baa454c1211baffa8de0da`` and ``2f08a40b92a421d4ebd5d51db56dc3069aa04db51a15f951f226e35c9e9ab869``. The change stage's inputs have not changed since.

``make views BLOCK=solent_sic_fast`` ran on the same build at commit 4e85d02, in two parts: the views of release 4.1 with ``abstract-against-l`` (32 min 33 s), whose abstract equals the L's, and ``make clip-hold-views`` (32 min 52 s). Every view of the change was built and read back and none failed. Its abstract, pin table, constraints of both modes and chain list equal release 4.1's, its spare map differs by the 40 cells that the mapping connects, and each copy of a view with one item moved failed the comparison. The port arcs of its timing views move by at most 2.17 ps against release 4.1's at SS, 1.36 ps at TT and 0.91 ps at FF, within the limits.

Release 4.0 was rebuilt once as release 4.1 asked: ``make gds BLOCK=solent_sic_fast`` in a fresh clone checked out at commit 6090f8f, with an empty build folder, took 9 min 40 s and gave release 4.0's netlist ``284e6a4a…``, DEF ``aac2e159…`` and GDS ``e7a84b7d…``.

Before and after
----------------

.. list-table:: The change against release 4.1, whole sign-off of each in the release build
   :header-rows: 1

   * - Figure
     - Release 4.1
     - Release 4.2
     - Goal
   * - Setup slack at SS, func
     - +8.093 ps
     - +8.094 ps
     - at least 0 (locked)
   * - Setup at TT and FF
     - +165.5, +245.1 ps
     - +165.4, +245.1 ps
     -
   * - Hold at FF and SS
     - +8.92, +20.35 ps
     - +8.91, +20.35 ps
     - at least 0
   * - Power at TT, workload
     - 137.320 mW
     - 137.322 mW
     - at most 155.0 mW
   * - Sequential power
     - 14.180 mW
     - 14.180 mW
     - at most 16.04 mW
   * - Cell area
     - 8,337.2 um2
     - 8,337.2 um2
     - at most 9,480 um2
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
     - 0
   * - Nets rerouted
     -
     - 65
     - 65, the nets whose pins change
   * - Wire length
     - 336,086 um
     - 336,532 um
     -
   * - Port skew
     - 18.08 ps
     - 18.07 ps
     - 40.7 ps
   * - IR drop, worst rail
     - 1.04%
     - 1.04%
     - 2%

The sign-off's worst setup path lies in lane 8's multiplier, which the change does not touch, so the margin left above the locked limit is 8.09 ps at SS. The stage's own timing, on the level's extraction, reads +7.7 ps for the changed layout against +8.1 ps before.

Not run, and left
-----------------

- No gate-level simulation of the change beyond the sign-off's gatesim, which passed on the synthesized and final netlists.
- The register-to-core path of CLIP_HOLD was timed as a single-cycle path of one core period, as FREEZE's; no multicycle path was set.
- The plan's budget put the record's last write by cycle 39, 41 or 42 in different documents; the specification now states it by edge (R1 + 1 of frame n - 2, cycle 39).
- ``frame_group`` and stage 11 were not tapped. The spare flops on always-enabled gate copies were not used, since the router's own timing does not see a rising edge through a gate whose enable is tied high and could not have judged the change.
