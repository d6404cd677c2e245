Solent-SIC release notes
========================

Solent-SIC is released as the layouts of three levels, the L ``solent_sic``, the derivative ``solent_sic_r`` and the faster grade ``solent_sic_fast``, and as metal-only changes made on a released layout. A release is built from one commit, in a fresh clone with an empty build folder, and is known by the sha256 sums of its netlist, routed DEF and GDS. A configuration is signed off only when the installed sign-off command ``signoff`` ends SIGNOFF PASS for it. A release whose locked files have changed since its commit still builds from that commit, but its lock check fails there.

Release 4.3
-----------

Release 4.3 closes the stream ports at a core reset on every level and in both kinds of change. ``s_axis_txref_tready``, ``s_axis_rxin_tready`` and ``m_axis_rxout_tvalid`` are low after every edge that samples ``rst_n`` low, so no stream word is accepted or taken after that edge (Solent-SIC interface, section Core reset). In earlier releases they fell two edges later, so a word could be accepted or taken at the first edge after ``rst_n`` was sampled low and the accepted words were then dropped. The RTL takes ``rst_n`` from the port into the three flops. The routed layouts of release 4.2 are rebuilt from a copy of the RTL with that change taken back out, to their released sums, and the stream reset stage makes the change on each of them with three AND2x2 gates and two or three buffers (Solent-SIC floorplan, section Stream reset mend). The changes of releases 3.1 and 4.2 are made again on the mended layouts, from patched copies that carry the fix.

Status
^^^^^^

``make signoff``'s steps ran in a fresh clone with an empty build folder at commit 94dc88e (run record Release 4.3): every layout through GDS, ``signoff run ... --record`` for the six configurations, two at a time, and every own check of each level and change. ``solent_sic``, ``solent_sic_r`` and ``solent_sic_fast`` ended SIGNOFF PASS with every goal met, the frozen table against the layout before the stream reset stage passing, and every own check passing on their layouts. The changes ended SIGNOFF OPEN on their listed items alone: ``solent_sic_clip_flag`` and ``solent_sic_r_clip_flag`` on the setup goal (+19.48 and +19.53 ps against +21.2 ps) and the frozen check's M1 item (51 and 55 nets), and ``solent_sic_fast_clip_hold`` on the M1 item alone (64 nets), with setup at +8.09 ps. Each change's DEF has the sum that a working build gave, and ``make check-masks`` found M2, M3, M4, V1, V2 and V3 alone cut again against the mended base's GDS. The layouts before the stage came out at the sums of release 4.2 (``22c9e58b…``, ``bb68805d…`` and ``9aa64938…``), and a working build gave the same sums for every DEF and GDS of the release. CI (``.ci/run``, with an empty HOME) passed in a clean clone at commit bc839a3, 23 passed and 0 failed. ``make signoff SIGNOFF_ARGS=--record`` itself, run in a fresh clone with an empty build folder at commit fc85746, rebuilt the six configurations to the same sums and verdicts with every own check passing, and CI passed there, 24 passed and 0 failed (run record Release 4.3).

.. list-table:: Sums of release 4.3
   :header-rows: 1

   * - Configuration
     - Routed DEF
     - GDS
   * - ``solent_sic``
     - ``d5ed494f188d74cf1b4b7e07f70650aef397adbf434efe02384fc8b6ff88fbc1``
     - ``bfdfe6af0d9710a1ed7ce9be2c2ce7a29b1cf989cdb76923c674bfc0a0660595``
   * - ``solent_sic_r``
     - ``18e26e24611465172aa1f7f91c0473d5035e4c5ab0e596d393e8f12a77187e82``
     - ``5f4a4dd82fb43fa0667b2ddd9c215a893ab8685e4f2c19baa750193cb1425e9c``
   * - ``solent_sic_fast``
     - ``f2384d2268fe4c3961f05f1feaf96948ddd85cf9b572cc3eda2d873b1fd4fd36``
     - ``b31f8e31a0091a645b7a85701d5ec6b19d20a847fa798f6b31ed90841e7a60e1``
   * - ``solent_sic_clip_flag``
     - ``a77be4739fdebc9d0687a1c188e4730eff711885aacf98f6616268d75f5b7abc``
     - ``63b2c7db6336e3b0bbaf8e251cb834fd708c05fc4aa7a738d5cd36fba389405d``
   * - ``solent_sic_r_clip_flag``
     - ``8bf5f89ea457dbcdf8422d87c708a19cbc9d6d91ac514b8222f3d36b9b11c79e``
     - ``725627880d18d3cb5eebfcea872137af91b2e35791846b66be5c9f96fc515e03``
   * - ``solent_sic_fast_clip_hold``
     - ``80ac527aaec3ea5baf64bc2b9ce3f2e630d53cf2732b33e2d1bb74bac1faed5d``
     - ``37f09c5a6e58cb1c36bc4534b7149eba89ef90730dfff3461b5bb113c7a354b7``

The layouts start from the netlists of release 4.2, ``653bb013…b7bc743d9`` for the L and the derivative and ``e076eb90…cdf2c105`` for the faster grade, which the release build gave again. The sign-off compares the mended layouts with the netlists of the RTL as it stands, ``c7e2e7b1…29045186`` and ``6397db4f…40f1bd08``.

Targets
^^^^^^^

Figures come from the whole sign-off of each level in the release build, and the port paths from ``make liberty``'s port path step on the routed layouts before and after the stage. Release 4.2's figures are those that its README gave.

.. list-table:: The three levels against release 4.2, whole sign-off of each
   :header-rows: 1

   * - Figure
     - Limit or goal
     - ``solent_sic``, 4.2 and 4.3
     - ``solent_sic_r``, 4.2 and 4.3
     - ``solent_sic_fast``, 4.2 and 4.3
   * - Setup at SS, func
     - at least +21.2 ps, on the faster grade +8 ps
     - +21.35, +21.35 ps
     - +21.38, +21.38 ps
     - +8.09, +8.09 ps
   * - Setup at TT and FF
     - at least 0
     - +257.2 and +323.9, +237.2 and +309.1 ps
     - +258.1 and +332.3, +246.5 and +317.7 ps
     - +165.5 and +245.1, +165.5 and +245.2 ps
   * - Hold at FF and SS
     - at least 0, on the L and the derivative +8.3 ps at FF
     - +8.7 and +24.4, the same
     - +8.7 and +23.8, the same
     - +8.9 and +20.3, the same
   * - Power at TT, workload
     - at most 195.1 mW, on the faster grade 155.0 mW
     - 194.95, 194.95 mW
     - 194.30, 194.30 mW
     - 137.32, 137.32 mW
   * - Cell area
     - at most 8,650 um2, on the faster grade 9,480 um2
     - 8,615.7, 8,616.3 um2
     - 8,422.0, 8,422.6 um2
     - 8,337.2, 8,337.9 um2
   * - Cells added, removed, moved, resized against the layout before the stage
     - at most 6 added (5 on the faster grade), none moved or removed
     - 6, 0, 0, 0
     - 6, 0, 0, 0
     - 5, 0, 0, 0
   * - Nets rerouted
     - the nets whose pins change
     - 10
     - 10
     - 9
   * - Worst path from ``rst_n``, setup at SS (port paths)
     - at least 0 beyond the budget of 40%
     - +246.9, +220.1 ps
     - +288.2, +208.9 ps
     - +216.6, +175.6 ps
   * - Worst path from ``s_axis_txref_tvalid``, setup at SS (port paths)
     - at least 0 beyond the budget of 35%
     - +285.6, +255.9 ps
     - +278.3, +261.3 ps
     - +214.9, +205.1 ps
   * - Worst path from ``s_axis_rxin_tvalid``, setup at SS (port paths)
     - at least 0 beyond the budget of 40%
     - +129.1, +99.3 ps
     - +140.6, +111.9 ps
     - +68.1, +36.7 ps
   * - Worst path from ``m_axis_rxout_tready``, setup at SS (port paths)
     - at least 0 beyond the budget of 40%
     - +165.6, +165.6 ps
     - +155.4, +155.4 ps
     - +19.3, +18.9 ps
   * - Hold from ``rst_n`` at FF, release 4.3 (port paths)
     - at least 0
     - +23.2 ps
     - +20.8 ps
     - +28.5 ps
   * - Power at TT, sequential
     - at most 16.04 mW on the faster grade
     -
     -
     - 14.18, 14.18 mW
   * - Port skew
     - 5% of the period
     - 17.4, 17.4 ps
     - 17.3, 17.3 ps
     - 18.1, 18.0 ps
   * - IR drop, worst rail
     - 2%
     - 1.48%, 1.48%
     - 1.36%, 1.36%
     - 1.04%, 1.04%

Every other target stands as in release 4.2: scan chains, the grade set-up, clock slew, trunk layers, Vt mix, outline, utilization, pins and pin order, layers, DRC and LVS, and the own checks of each level.

Changes
^^^^^^^

- The RTL: ``port_rst_n`` into the sequencer, which passes it to the receive and output buffers, and the three handshake flops reset by ``rst_n`` or ``port_rst_n``. The change is kept as ``eco/stream_reset/stream_reset.patch``.
- The testbench: every run checks both readies and ``m_axis_rxout_tvalid`` low at every edge from k + 1 until the core reset is released. ``reset_core`` ends with the stream cases, which ``+test=reset_stream`` also runs alone, and the stall flag's core reset cases count the stall at edge k. The patches of releases 3.1 and 4.2 apply to the new RTL and bench with no fuzz and no offset.
- The flow: the released copy and its synthesis for the layouts, the reference synthesis of the RTL as it stands, and the stream reset stage after the threshold stage. The changes, views, checks and reports read the stage's layout.
- Sign-off: each level's configuration reads the stage's layout and the reference netlist, with a frozen table against the layout before the stage and a goal on the cells added. The changes' frozen tables start from the mended layouts, and ``eco/*/*.sha256`` hold their sums.
- Documents: the interface's rules at a core reset, a tap readback that a core reset meets, a write that a register reset cuts, the readies of an idle block, the second buffered output word, the read latency, DELAY at the edge that raises ``s_axil_bvalid``, and what CLIP_HOLD guards against.

Noticed and left
^^^^^^^^^^^^^^^^

The inputs that feed the three flops lose up to 41 ps of port slack through the new gates, and ``s_axis_rxin_tvalid`` on the faster grade keeps +36.7 ps. At TT and FF the worst setup path of the L and the derivative is now the one from ``s_axis_rxin_tvalid`` into ``s_axis_rxin_tready``, since its input delay does not scale with the corner. The stage runs no timing repair, and its buffer places come from a trial repair on each block, so a new layout of a level needs a new trial. CI proves each placed netlist equal to the copy of the RTL before the fix, from which the layouts are built, and the RTL as it stands is compared with the mended layouts by the sign-off alone. The per-interface port tables of Solent-SIC integration come from earlier layouts, with the figures of ``rst_n`` and the three stream inputs beside them. A frame that does not clip can still be held when the frame two before it clipped, so Solent-SIC interface, section Adaptation hold, says that an update that applies the error signs of a frame that did not clip is not held.

Building release 4.3
^^^^^^^^^^^^^^^^^^^^

From commit 4976be9 on, ``make signoff`` builds all six configurations from an empty build folder: ``make signoff-block`` builds the block's synthesis and layout before its sign-off, and ``make check-signoff-inputs`` holds ``signoff-block`` and ``signoff-changes`` to every built file that the configurations name. At commit 94dc88e, ``make signoff-block`` builds the layout alone and ``make signoff`` synthesizes the L alone, so neither builds the faster grade's reference netlist, which its sign-off reads as its synthesized netlist; there ``make BLOCK=solent_sic_fast synth`` must run ahead of ``make signoff``. ``make layout`` writes the released copy of the RTL into ``build/released/`` (``build/solent_sic_fast/released/`` for the faster grade), synthesizes it and runs every layout stage through the stream reset stage (``make stream-reset``). ``make synth`` also writes the reference netlist into ``build/stream_reset/synth/`` (``build/solent_sic_fast/stream_reset/synth/``). No script of an earlier ECO or change has been retired, since every one of them still builds a released layout.

Release 4.2
-----------

Release 4.2 adds the adaptation hold, CONTROL bit 1 (CLIP_HOLD), to release 4.1's ``solent_sic_fast`` as a change in M2, M3, M4 and the cuts V1 to V3, from the level's spare modules. With CLIP_HOLD set, a frame whose error signs come from a frame with a clipped output makes no tap update (Solent-SIC interface, section Adaptation hold). Its RTL, model and testbench change is ``eco/clip_hold/clip_hold.patch``, applied with no fuzz to a copy of the faster grade's sources, and its configuration is ``signoff/solent_sic_fast_clip_hold.toml``. Release 4.1 rebuilds to its sums, and the L, the derivative, release 4.0 and both changes of release 3.1 stay as released.

Status
^^^^^^

The change ends SIGNOFF OPEN on the frozen check's M1 item alone, a tool row in tb/pending: the check counts each V1 cut that the change adds on a cell pin as an M1 change (64 nets), and ``make check-masks`` stands in for it, finding M2, M3, M4, V1, V2 and V3 alone cut again. Every other item of its sign-off passes, every goal is met and both planted faults are caught. ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder, the build of commit 75b65c7, gave SIGNOFF PASS for ``solent_sic``, ``solent_sic_r`` and ``solent_sic_fast`` at their released sums, SIGNOFF OPEN for both changes of release 3.1 on their listed items at their sums, and SIGNOFF OPEN for the change on the M1 item alone, with every own check passing on all six layouts. The change's sign-off and checks ran again in that build at commit 4e85d02, whose patch differs only in a declaration's place and in comments of the testbench and synthesizes to the same netlist. A second fresh clone gave the same DEF and GDS for the change, and ``make views BLOCK=solent_sic_fast`` on the release build built and read back every view of the change, each held to release 4.1's (run record Release 4.2).

.. list-table:: Sums of ``solent_sic_fast_clip_hold``, release 4.2
   :header-rows: 1

   * - View
     - sha256
   * - Synthesized netlist of the patched copy, the reference of equivalence
     - ``cfb752f658486300f82bb5121722153495d38631dcc799a2e60243db49bb98fd``
   * - Routed DEF
     - ``f1af2aecfbabcae12430f61398fd613e327bba1682baa454c1211baffa8de0da``
   * - GDS
     - ``2f08a40b92a421d4ebd5d51db56dc3069aa04db51a15f951f226e35c9e9ab869``

Targets
^^^^^^^

Figures come from the change's whole sign-off in the release build and from the change's stage (stage), against release 4.1's sign-off in the same build.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 4.2
     - Release 4.1
   * - Masks that differ from release 4.1's GDS
     - M2, M3, M4, V1, V2, V3 at most
     - M2, M3, M4, V1, V2, V3 (``make check-masks``)
     -
   * - Cells added, removed, moved, resized
     - 0
     - 0, 0, 0, 0
     -
   * - Nets rerouted
     - the nets whose pins change
     - 65 of 65 (35 new, 19 tapped, 11 routed again)
     -
   * - Setup at SS, OCV and aging
     - at least 0, margin left reported
     - +8.09 ps (stage +7.7 ps), margin left 8.09 ps
     - +8.09 ps
   * - Hold at FF and SS, both modes
     - at least 0
     - +8.9 ps, +20.3 ps
     - +8.9 ps, +20.3 ps
   * - Power at TT, workload at 1228.8 MHz
     - at most 155.0 mW
     - 137.32 mW
     - 137.32 mW
   * - Sequential power
     - at most 16.04 mW
     - 14.18 mW
     - 14.18 mW
   * - Cell area
     - at most 9,480 um2
     - 8,337.2 um2
     - 8,337.2 um2
   * - Idle after a core reset
     - no edge at any macro clock pin
     - none of 42 pins in 500 cycles, on the patched RTL
     - the same
   * - Function
     - bit-exact against the model, 36 cycles a sample, latencies 45 and 50
     - the patched bench's 12 runs, 36, 45 and 50
     - the same
   * - Largest loss of an endpoint within 10 ps of the worst
     - the margin
     - 1.26 ps of 739 (stage)
     -

Every other target stands as in release 4.1: transitions, port budgets and skew (18.07 ps), chains and the shift run with the change's flops in their chains, the four-state reset run on the routed netlist, clock slew (45.1 ps at SS), trunks (99.0%), Vt mix (8.1% SLVT), IR (1.04%), pins, DRC and LVS.

Changes
^^^^^^^

- The RTL: ``cfg_clip_hold`` and its read snapshot in the register unit, loaded by the CONTROL commit that loads FREEZE, and in the adaptation unit the record of clips by sample parity and the frame's hold, which enters the freeze term ahead of the update register. The record and the hold take the core reset so that equivalence pairs their spare flops with the RTL's registers.
- The change's stage: release 3.1's method with the level's mapping ``flow/solent_sic_fast/clip_hold.tcl`` and a keep-out on M4 beside lane 5's read data (Solent-SIC floorplan, section Adaptation hold).
- Sign-off: ``signoff/solent_sic_fast_clip_hold.toml`` with the level's locked limits, release 4.1's power, sequential power and cell area goals, the frozen table from release 4.1's routed database, and the planted faults ``spare_connection_moved`` (equivalence) and ``hold_from_previous_frame`` (bench).
- Also: release 4.1's run record gained its worst paths and the enable checks of its clock gates (``make gating-report``), the README became the short page of the hand-off, and these release notes took every release's status, changes and figures.

Building release 4.2
^^^^^^^^^^^^^^^^^^^^

``make signoff`` builds all six configurations. ``make BLOCK=solent_sic_fast signoff-changes`` builds and signs off the change alone on the level's layout: ``clip-hold-source`` writes the patched copy into ``build/solent_sic_fast/clip_hold/src/``, ``clip-hold-synth`` its reference netlist, ``clip-hold-taps`` the readings of release 4.1 before mapping, ``clip-hold-eco`` the changed layout and ``clip-hold-gds`` its GDS. ``make views BLOCK=solent_sic_fast`` builds the views of release 4.1 and of the change, each held to the base's.

Release 4.1
-----------

Release 4.1 is a new revision of every mask of ``solent_sic_fast``. It cuts the power at TT on the workload from 215.98 mW to 137.32 mW (budget 155.0 mW) and the sequential power to 14.18 mW (goal 16.04 mW, 90% of release 4.0's), and it keeps an ECO margin of +8.09 ps of setup at SS (goal +8 ps). Each macro port has a clock gate of its own, the tree loads only when its sum is used, and synthesis gates the registers that hold on most cycles. Every change follows from the baseline report of release 4.0 (run record Power baseline of release 4.0) and stands behind the define ``SIC_LOW_POWER``, which only the level's design JSON names.

The macro figures rest on the kit memories' Liberty, which puts a macro's internal energy on its clock pins, so the chip team re-estimates them with its own memories' views (Solent-SIC integration, section Power of the faster grade).

Status
^^^^^^

``solent_sic_fast`` is signed off. ``make signoff SIGNOFF_ARGS=--record``, run in a fresh clone with an empty build folder at commit 722474e (run record Release 4.1), ended SIGNOFF PASS for ``signoff/solent_sic_fast.toml`` with every goal met and every own check passing on its layout. The same run gave the released verdicts and sums for the other four configurations: SIGNOFF PASS for ``solent_sic`` and ``solent_sic_r``, and SIGNOFF OPEN for both changes of release 3.1 on their two listed items.

A second fresh clone at the same commit ran ``make signoff-block BLOCK=solent_sic_fast SIGNOFF_ARGS=--record`` and gave the same netlist, DEF and GDS for the faster grade. On that build ``signoff run signoff/solent_sic_fast.toml --release`` ended SIGNOFF PASS with nothing open, and ``make views BLOCK=solent_sic_fast`` built and read back every view. The comparison of its abstract with the L's needs the L's layout in the same build, so it was run in the release build (``make abstract-against-l BLOCK=solent_sic_fast``), where it passed. CI passed in a clean clone at commit f492cf6, 21 passed and 0 failed.

.. list-table:: Sums of ``solent_sic_fast``, release 4.1
   :header-rows: 1

   * - View
     - sha256
   * - Synthesized netlist
     - ``e076eb90…cdf2c105``
   * - Routed DEF
     - ``9aa64938f1e64e68f54a9c2d436c461570694bffe5b2bad11c654cc42f059c62``
   * - GDS
     - ``ebcea739032d0bf6fbe36049be27baa7b8bc42eb2fa8fd487dc2614bbc9b0041``

Targets
^^^^^^^

Figures of release 4.1 come from the whole sign-off of ``solent_sic_fast`` in the release build of commit 722474e, from its own checks in the same ``make signoff`` (own check) and from ``make views BLOCK=solent_sic_fast`` on the same layout (views). Release 4.0's come from its release build at commit 6090f8f (run record Release 4.0).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 4.1
     - Release 4.0
     - Source
   * - Power at TT, workload run at 1228.8 MHz
     - at most 155.0 mW
     - 137.32 mW
     - 215.98 mW
     - sign-off power and goals
   * - Sequential power
     - at most 16.04 mW, 90% of release 4.0's 17.83 mW
     - 14.18 mW
     - 17.83 mW
     - sign-off power and goals
   * - Macro clock pins, from the kit memories' Liberty
     - reported
     - 67.32 mW
     - 138.66 mW
     - ``make power-groups`` on the sign-off's power by instance
   * - Core clock setup at SS, OCV and aging
     - 813.802 ps, uncertainty 24.4 ps, slack at least +8 ps (locked limit 0)
     - +8.09 ps (TT +165.5, FF +245.1)
     - +0.09 ps
     - sign-off slack and goals
   * - Hold at SS and FF, fresh, both modes
     - slack at least 0
     - +20.4 ps at SS, +8.9 ps at FF
     - +20.8 and +8.5 ps
     - sign-off slack
   * - Cell area, spares and gates included
     - at most 9,480 um2
     - 8,337.2 um2
     - 8,505.9 um2
     - sign-off goals
   * - Idle after a core reset
     - no edge at any macro clock pin while the block waits for input
     - none at the 42 pins in 500 cycles, and all 20 write ports run with the lane term left out
     - both alignment memory pins run
     - own check, idle clocks
   * - Spare flop arrival
     - within 10 ps of the median of the flops within 10 um, at SS and FF
     - -9.2 ps at SS, +8.7 ps at FF, and -14.7 ps with the spares left on their placed clocks
     -
     - clock stage, own check
   * - Port budgets
     - 35%, 40% and 55% of the periods
     - setup +19.1 ps worst (``m_axis_rxout_tready``), hold +9.7 ps worst at FF
     - +52.8 ps and +10.0 ps
     - views, timing report
   * - Port skew at the port registers
     - 40.7 ps
     - 18.1 ps
     - 16.9 ps
     - sign-off clocks
   * - Clock transition
     - 50 ps at every pin, gates and macro pins included
     - 45.1 ps at SS, 35.2 at TT, 31.0 at FF
     - 46.4, 36.4 and 33.7 ps
     - own check, clock slew
   * - Trunk length on M6 and M7
     - at least 90%
     - 99.0%
     - 98.8%
     - own check, clock trunk
   * - Standard-cell leakage at TT and SS
     - reported beside release 4.0's
     - 65.2 and 508.0 uW
     - 59.9 and 477.4 uW
     - own check, leakage
   * - SLVT share
     - at most 35% of instances
     - 8.1% of instances, 4.2% of placed cells
     - 6.6% and 3.5%
     - own check, Vt mix
   * - Function
     - the locked bench unchanged: bit-exact, 36 cycles a sample, latencies 45 and 50
     - as required
     - as required
     - sign-off bench, own check latency
   * - Scan
     - chains of at most 300 flops, every flop shifted
     - 31 chains, 151 to 273 flops
     - 31 chains, 151 to 272
     - own checks, scan shift and floorplan
   * - Static IR drop per rail
     - 2%
     - 0.99% VDD, 1.04% VSS
     - 1.55% and 1.64%
     - sign-off ir
   * - Global route overflow
     - none
     - none
     - none
     - route stage log
   * - Outline, pins, pin order, abstract
     - release 4.0's, which are the L's
     - the same, abstract equal to the L's
     -
     - floorplan check, pin assignment, views
   * - DRC and LVS
     - no error class beyond a stock block's
     - pass
     - pass
     - sign-off drc, lvs

Changes from release 4.0
^^^^^^^^^^^^^^^^^^^^^^^^

- The RTL behind ``SIC_LOW_POWER`` (Solent-SIC specification, section Clock gates) has a clock gate for each register file port, enabled by its registered enable and the lane gate's enable, and one for each alignment memory, enabled by its registered chip enable. The tree's two stages load on ``tree_load`` from the result stages, and the banks' write registers load from the lane's free clock. The released RTL elaborates as before without the define, and the clip flag patch applies with no fuzz.
- Synthesis of the faster grade infers clock gates on register enables of 8 bits or more (259 gates over 2,045 bits) and writes hints that equivalence takes. It leaves the residual, the result stage and the registers that load on every idle cycle ungated. The scan swap puts every gate's test enable on ``scan_en``.
- The clock stage keeps a port gate beside its macro pin on the macro's branch. On the faster grade it moves each spare module to the leaf, among those of the flops around it, that measures nearest their median clock, through an always-enabled gate copy on a gated leaf, and it fails past 10 ps. The threshold floor is +8.1 ps.
- ``signoff/solent_sic_fast.toml`` has goals of power (155.0 mW), sequential power (16.04 mW), setup (+8 ps) and cell area (9,480 um2), and two more planted faults: the tap bank's write gate enabled one cycle late, and the alignment memories' gate enabled on writes alone.
- The level's own checks add the idle clock count and the spare clock report of the clock stage, each with its failing case, and the power report. The leakage check reports this level's figure beside release 4.0's, without the L's limit.

Closed
^^^^^^

Every check of the sign-off command and every goal (power 137.32 mW, sequential power 14.18 mW, setup +8.09 ps at SS, cell area 8,337.2 um2) passed on the layout of the release build. The six planted faults were caught: the four of release 4.0, the tap bank's write gate one cycle late and the alignment memories' gate on writes alone. Every own check passed with its failing case, among them the idle clock count after a core reset and the spare flop arrivals of the clock stage. The views were built and read back, with the abstract equal to the L's. The patched bench passed at 1228.8 MHz on the low-power RTL in 12 runs, bit-exact, at 36 cycles a sample and with latencies of 50 and 45 cycles, with coverage of 98.8% of lines and 98.0% of branches, and 29 of 30 and 19 of 20 mutants caught, the two survivors being those of release 4.0. Equivalence of the placed netlist with the RTL, with synthesis's hints for the inferred gates, passes in CI. No gcell edge was over capacity at the end of global routing (run record Release 4.1).

Noticed and left
^^^^^^^^^^^^^^^^

The macro power rests on the kit memories' Liberty, which puts their internal energy on the clock pins, so the 71.3 mW that the port gates save there is the kit's figure. The worst spare flop arrives 9.2 ps before the median of the flops around it, 0.8 ps inside the limit of 10 ps. The register port's address, data and read snapshot registers and the output port register stay ungated, since they load on every idle cycle. The standard-cell leakage rose to 65.2 uW at TT (59.9 uW in release 4.0) for the ECO margin, and the L's limit of 62.68 uW does not bind this level. The worst hold at FF is +8.9 ps. The skew route and the RTL route of release 4.0's plan were not needed and were not tried.

Building release 4.1
^^^^^^^^^^^^^^^^^^^^

At commit 722474e, in a fresh clone with an empty build folder, ``make signoff SIGNOFF_ARGS=--record`` rebuilds all five configurations to the sums of the status table and signs them off. ``make signoff-block BLOCK=solent_sic_fast SIGNOFF_ARGS=--record`` builds the faster grade alone, and ``signoff run signoff/solent_sic_fast.toml --release`` then judges it for release. The level's own targets are the following.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make check-idle-clocks BLOCK=solent_sic_fast``
     - Counts the edges at every macro clock pin while the block waits after a core reset, none allowed. ``check-idle-clocks-bad`` shows it failing without the lane term
   * - ``make power-duty power-groups BLOCK=solent_sic_fast``
     - Duty of every macro clock pin and register group over the workload on release 4.0's and 4.1's RTL, and the sign-off's power by group, unit, macro kind and macro clock pin
   * - ``make check-spare-clocks BLOCK=solent_sic_fast``
     - The spare clock report of the clock stage
   * - ``make check-spare-clocks-bad BLOCK=solent_sic_fast``
     - Runs the clock stage with every spare module left on its placed clock, which must fail the stage's spare arrival rule
   * - ``make abstract-against-l BLOCK=solent_sic_fast``
     - Holds the faster grade's abstract equal to the L's, in a build that holds the L's layout

Release 4.0
-----------

Release 4.0 added the faster grade ``solent_sic_fast``, the L at 1228.8 MHz with the function of release 3.1, on the L's outline, pins and pin order, for the first SoC's next spin. Its function comes from the released RTL, model and testbench with ``eco/clip_flag/clip_flag.patch`` applied to a copy with no fuzz. No RTL stage was restructured, since every stage of the trial met the new clock.

Status
^^^^^^

The faster grade was signed off at the time. ``make signoff SIGNOFF_ARGS=--record``, run in a fresh clone with an empty build folder at commit 6090f8f (run record Release 4.0), ended SIGNOFF PASS for ``signoff/solent_sic_fast.toml`` with every goal met and every own check passing on its layout. It gave the released verdicts and sums for the other four configurations: SIGNOFF PASS for ``solent_sic`` and ``solent_sic_r``, and SIGNOFF OPEN for both changes of release 3.1 on their two listed items. A second fresh clone at the same commit gave the same netlist, DEF and GDS for the faster grade. ``signoff run signoff/solent_sic_fast.toml --release`` on the release build, at commit 82ff5cf, which changes no layout input, ended SIGNOFF PASS with nothing open.

.. list-table:: Sums of ``solent_sic_fast``, release 4.0
   :header-rows: 1

   * - View
     - sha256
   * - Synthesized netlist
     - ``284e6a4a…f1334d64``
   * - Routed DEF
     - ``aac2e159589d6218568c6132d0f627c1765f80c4bb32fb26a5b646eea14dfd41``
   * - GDS
     - ``e7a84b7d96dada2c9b509d9773b4faa78958112d2a73960ea3354bf5ec07eba5``

Targets
^^^^^^^

Figures of ``solent_sic_fast`` come from its whole sign-off in the release build of commit 6090f8f, from its own checks in the same ``make signoff`` (own check) and from ``make views BLOCK=solent_sic_fast`` on the same layout (views). The L's are those of release 2.0, as section Release 3.0 gives them.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit of ``solent_sic_fast``
     - ``solent_sic_fast``
     - ``solent_sic``
     - Source
   * - Core clock setup at SS, OCV and aging
     - 813.802 ps, uncertainty 24.4 ps, slack at least 0
     - +0.09 ps (TT +189.1, FF +261.8)
     - +21.3 ps at 904.224 ps
     - sign-off slack
   * - Register clock setup
     - 1627.604 ps, slack at least 0
     - +192.3 ps
     - +221.6 ps at 1808.448 ps
     - sign-off timing, ``make worst-paths``
   * - Hold at SS and FF, fresh, both modes
     - slack at least 0
     - +20.8 ps at SS, +8.5 ps at FF
     - +24.4 and +8.7 ps
     - sign-off slack
   * - Port budgets
     - 35%, 40% and 55% of the new periods
     - setup +52.8 ps worst (``s_axis_rxin_tvalid``), hold +10.0 ps worst at FF
     - +130.7 ps and +10.4 ps
     - views, timing report
   * - Port skew at the port registers
     - 5% of the period (40.7 ps)
     - 16.9 ps
     - 17.4 ps
     - sign-off clocks
   * - Sustained rate
     - at most 36 cycles per sample
     - 36
     - 36
     - bench, run workload
   * - Latency from an accepted input word
     - 50 and 45 cycles exactly
     - 50 and 45
     - 50 and 45
     - bench and own check, latency
   * - Die area and outline
     - the L's, at most 28,350 um2
     - 28,349 um2, 168.264 by 168.48 um, notch 84.132 by 84.24 um
     - the same
     - sign-off goals, floorplan check
   * - Abstract and pins
     - the L's LEF outline and pins, the L's pin assignment and notch pin order
     - abstract equal to the L's, 371 of 371 ports at their places, on their tracks
     -
     - views, own check, pin assignment
   * - Cell area, spares included
     - at most 9,480 um2
     - 8,505.9 um2
     - 8,615.7 um2
     - sign-off goals
   * - Power at TT, workload run at 1228.8 MHz
     - at most 223.0 mW
     - 215.98 mW
     - 194.95 mW at 1105.92 MHz
     - sign-off power and goals
   * - Standard-cell leakage at TT and SS
     - reported beside the L's
     - 59.9 and 477.4 uW
     - 58.3 and 469.1 uW
     - own check, leakage
   * - SLVT share
     - at most 35% of instances
     - 6.6% of instances, 3.5% of placed cells
     - 5.7% and 3.5%
     - own check, Vt mix
   * - Data transition
     - 80 ps
     - 79.2 ps worst at SS
     - 76.5 ps worst at SS
     - sign-off electrical
   * - Clock transition
     - 50 ps at every pin of both trees
     - 46.4 ps at SS, 36.4 at TT, 33.7 at FF
     - 45.1, 35.5 and 31.5 ps
     - own check, clock slew
   * - Trunk length on M6 and M7
     - at least 90%
     - 98.8%
     - 98.8%
     - own check, clock trunk
   * - Scan
     - chains of at most 300 flops, every flop shifted
     - 31 chains, 151 to 272 flops
     - 31 chains, 149 to 273
     - own checks, scan shift and floorplan
   * - Static IR drop per rail
     - 2%
     - 1.55% VDD, 1.64% VSS
     - 1.40% and 1.48%
     - sign-off ir, views IR report
   * - Global route overflow
     - none before detailed routing
     - none
     - 3 gcell edges on M6
     - route stage log
   * - DRC and LVS
     - no error class beyond a stock block's
     - pass
     - pass
     - sign-off drc, lvs

Changes from release 3.1
^^^^^^^^^^^^^^^^^^^^^^^^

- The level ``solent_sic_fast`` (Solent-SIC floorplan, section Faster grade, and Solent-SIC integration, section Faster grade solent_sic_fast) has its own design JSON (``flow/solent_sic_fast/design.json``), which names the patched copy that ``make fast-source`` builds with ``patch --fuzz=0``. Its constraints are set at 813.802 and 1627.604 ps (``constraints/solent_sic_fast/``), and it is synthesized for delay into ``build/solent_sic_fast/synth/``. Its block files in ``flow/solent_sic_fast/`` keep the L's floorplan, pins, power grid, spares and tree, time the routed layout on the hand-off extraction and repair after routing as the derivative does.
- Its sign-off configuration ``signoff/solent_sic_fast.toml`` holds the locked limits, the goals of cell area (9,480 um2) and power (223.0 mW), and the L's planted faults on the patched copy: a grade set-up without aging, a tap write-back one cycle late, a status clear that ignores the write data, and a clip that ignores the result valid.
- ``make views BLOCK=solent_sic_fast`` holds the level's abstract equal to the L's. ``make signoff`` builds and signs off all five configurations, and CI also runs the level's lock, design and bench, its placement, equivalence, early sign-off and floorplan check.
- The L, the derivative and both changes keep every file of their layouts and rebuild to their sums. The shared make files and view scripts now read a level's constraints folder, which for the two released levels is ``constraints/``.

Building release 4.0
^^^^^^^^^^^^^^^^^^^^

Release 4.0 of the faster grade is built from its own commit: ``git checkout 6090f8f``, then ``make signoff-block BLOCK=solent_sic_fast`` in a clone with an empty build folder rebuilds it to the sums above and signs it off (run record Release 4.0). During release 4.2, ``make gds BLOCK=solent_sic_fast`` in a fresh clone checked out at commit 6090f8f with an empty build folder took 9 min 40 s and gave release 4.0's netlist (``284e6a4a…``), DEF (``aac2e159589d6218568c6132d0f627c1765f80c4bb32fb26a5b646eea14dfd41``) and GDS (``e7a84b7d96dada2c9b509d9773b4faa78958112d2a73960ea3354bf5ec07eba5``) again (run record Release 4.2). No locked file has changed since, so its lock check passes there. ``make fast-source BLOCK=solent_sic_fast`` writes the faster grade's patched copy into ``build/solent_sic_fast/src/``, applied with no fuzz, and the level builds its own netlist in ``build/solent_sic_fast/synth/``.

Release 3.1
-----------

Release 3.1 adds STATUS bit 1, RXOUT_CLIP, a sticky flag of a clipped output sample, to both released layouts as a change in M2, M3, M4 and the cuts V1 to V3 alone, built from their spare cells (Solent-SIC floorplan, section Output clip flag, and run record Release 3.1). The change is a patch in ``eco/clip_flag/`` applied to a copy of the sources, and a script on each routed release database. The bases rebuild to the sums of releases 2.0 and 3.0.

Status
^^^^^^

The two bases, ``solent_sic`` and ``solent_sic_r``, are signed off as released in 2.0 and 3.0. The two changes, ``solent_sic_clip_flag`` and ``solent_sic_r_clip_flag``, are not signed off. Each misses the setup goal of its base, +19.5 ps on both against +21.2 ps, because the one gate that qualifies the clip loads the detect nets on the residual stage's worst paths (tried three ways, tb/pending). Each also fails the sign-off's frozen check on M1, which counts every new V1 cut on a cell pin as an M1 change while the GDS keeps M1 unchanged. That is a fault of the command, listed in tb/pending, and ``make check-masks`` stands in for it and finds six masks cut again: M2, M3, M4, V1, V2 and V3. Every other check of the sign-off command passes on both changes, equivalence of each changed layout with the patched RTL and both planted faults included.

``make signoff SIGNOFF_ARGS=--record``, run in a fresh clone with an empty build folder (the build of commit 704d296, run record Release 3.1), rebuilt both bases to their released sums and ended SIGNOFF PASS for ``signoff/solent_sic.toml`` and ``signoff/solent_sic_r.toml``, SIGNOFF OPEN for both changes with the two open items above, and every own check passing on all four layouts. ``make views`` and ``make views BLOCK=solent_sic_r`` at commit 18a4223 built the views of both bases and both changes, read each back and held each change's views to its base's. The abstract, pin table and scan chain list are the base's, the timing views lie within the limits of the base's with every moved arc listed, and the spare maps show the cells of the mapping taken. Each change is handed the base's constraints, whose reference registers stand on the changed layout within 0.5 ps of the distance of the layout's own choice from its mean arrival (run record Release 3.1). The same views of both bases and both changes were built, read back and compared again without error in the release build of release 4.0, a fresh clone with an empty build folder, at commit 82ff5cf.

.. list-table:: Sums of the changes of release 3.1
   :header-rows: 1

   * - Configuration
     - Routed DEF sha256
     - GDS sha256
   * - ``solent_sic_clip_flag``
     - ``8832ba9075df4aa9bf61ca82ddefb8e14f4e4b004658dec2bdcd400a508dd4be``
     - ``014d9f3fd8b8f2b9fed5bec9b490f137e605d56109e49dde081c748d9f864625``
   * - ``solent_sic_r_clip_flag``
     - ``c4ac30a18331ae25f2391b1a796dccfcd8b4aa5db168dfaa84eb17c6b74f2d6d``
     - ``4a3b14f9700ad6d3aac0f03427ee2eecc72080beec510e65cb90d6ff04bcae01``

Targets
^^^^^^^

The changes hold every figure of their bases but setup, as their sign-off gave it (run record Release 3.1).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - ``solent_sic_clip_flag``
     - ``solent_sic_r_clip_flag``
     - Source
   * - Setup at SS
     - at least +21.2 ps
     - +19.5 ps (missed)
     - +19.5 ps (missed)
     - sign-off goals
   * - Hold at FF
     - at least +8.3 ps
     - +8.7 ps
     - +8.7 ps
     - sign-off goals
   * - Cells added, removed, moved, resized
     - none
     - none
     - none
     - sign-off frozen and goals
   * - Nets rerouted
     - the nets whose pins change
     - 51 of 51
     - 55 of 55
     - sign-off goals, change stage
   * - Masks cut again
     - M2, M3, M4, V1, V2, V3 at most
     - those six
     - those six
     - own check, masks
   * - Layers M1 and V4 to M9
     - unchanged
     - M1 counted changed by the command (tool), unchanged in the GDS
     - the same
     - sign-off frozen, own check, masks
   * - Equivalence with the patched RTL
     - every register
     - 8,325 registers
     - 8,310 registers
     - sign-off equiv
   * - Data transition of changed nets
     - 80 ps
     - 75.8 ps worst
     - 78.0 ps worst
     - change stage, sign-off electrical

Changes from release 3.0
^^^^^^^^^^^^^^^^^^^^^^^^

- STATUS bit 1, RXOUT_CLIP (Solent-SIC interface, section Output clip flag, and Solent-SIC specification, section Output clip flag), is a patch of the RTL, reference model and testbench (``eco/clip_flag/clip_flag.patch``), with new cases in the twelve bench runs.
- ``make clip-flag`` builds each block's change in ``build/BLOCK/clip_flag/``: the patched copy and its synthesis, the change's stage (``flow/clip_flag.tcl`` with the block's mapping in ``flow/BLOCK/clip_flag.tcl``, ``flow/route_held.tcl``, ``flow/splice_routes.py``, ``flow/clip_flag_timing.tcl``), GDS, bench and picture. The changed nets are routed on M2 to M4 with every other wire held, and a tapped net keeps its old wires.
- Each change has its own sign-off configuration (``signoff/BLOCK_clip_flag.toml``) with the base's goals, a frozen table from the release layout and two planted faults. ``make signoff`` builds and signs off both bases and both changes, with every own check on all four layouts.
- Two own checks are new. The pin assignment check holds every port on its layer's track grid, and both released layouts pass it. ``make check-masks`` counts the masks that a change cuts again against the released GDS.

Closed and open
^^^^^^^^^^^^^^^

Closed on both changes: the patched bench on the patched RTL in 12 runs, with cases at each limit of each part of each branch, a clip of branch 0 alone at both register phases, clears of each bit, a clip and a clear at one edge, and each reset. Coverage and mutants on the patched RTL, six hand mutations of the new logic, each caught, equivalence of the changed layout with the patched synthesis and both planted faults caught. No cell was added, removed, moved or resized, no net was rerouted beyond those whose pins change, and six masks were cut again. Every other check of the sign-off command and every own check passed, and the hand-off views were each read back, with the abstract, pin table, chain list, spare map and timing views held to the base's.

Open, listed in tb/pending:

- Both changes miss the setup goal, by 1.7 ps. The AOI22 that qualifies the clip loads both detect nets, which drive the saturation multiplexers on the residual stage's worst paths, and no spare module stands beside them. Three mappings were tried (run record Release 3.1).
- The sign-off's frozen check counts every V1 cut that a change adds on a cell pin as an M1 change, since it files a via under its bottom routing layer. This is a tool row, and the mask comparison stands in.

Pictures
^^^^^^^^

In the pictures of release 3.1 (``make clip-flag-picture``, ``flow/change_picture.tcl``, at commit 9c10418) the new nets are red, the tapped nets yellow and the nets that a moved pin left cyan, most of them spare module ties, over the routed layout in grey.

.. image:: ../runs/solent_sic_clip_flag.png
   :alt: Changed nets of solent_sic_clip_flag
   :width: 400

.. image:: ../runs/solent_sic_r_clip_flag.png
   :alt: Changed nets of solent_sic_r_clip_flag
   :width: 400

Building release 3.1
^^^^^^^^^^^^^^^^^^^^

Every later release build rebuilds both changes to the sums above, most recently that of release 4.1 at commit 722474e. ``BLOCK`` names the base of each target.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make clip-flag``
     - The change of release 3.1 for the block that ``BLOCK`` names: patched copy and its synthesis, the change's stage, GDS, bench and picture, in ``build/BLOCK/clip_flag/``
   * - ``make signoff-clip-flag``
     - The change's sign-off and every own check on its layout
   * - ``make check-masks``
     - The masks of the block's change that differ from its released GDS
   * - ``make clip-flag-picture``
     - Pictures of the block's changed layout, alone and with its changed nets marked

Release 3.0
-----------

Release 3.0 added the derivative ``solent_sic_r``, on a rectangle of 168.264 by 125.82 um that sits directly south of the transmit front end of a second SoC, at 1105.92 MHz. It has its own floorplan, pin assignment, written transmit pin order, spare grid and sign-off configuration (Solent-SIC floorplan, section Derivative on a rectangle, and Solent-SIC integration, section Derivative solent_sic_r). The flow became a library, with shared stage scripts in ``flow/`` and setup, floorplan, clock, ECO and threshold files for each block in ``flow/solent_sic/`` and ``flow/solent_sic_r/``. The make variable ``BLOCK`` chooses the block, which builds in ``build/BLOCK/``. One Liberty list for each corner (``flow/liberty/``) names every file by version (``make check-liberty``). The cause of the L's flow-to-sign-off gap was found in extraction, and the derivative times its routed layout on the extraction of the hand-off SPEF (run record Release 3.0).

Status
^^^^^^

Both levels are signed off. The release build, ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone at commit ea6543d, ended SIGNOFF PASS for both levels with every own check passing. ``signoff run ... --release`` passed for both at commit b07a881, with the views of both blocks built and read back. The release build of release 3.1 rebuilt both layouts to the same sums.

.. list-table:: Sums of the bases
   :header-rows: 1

   * - Level
     - Routed DEF sha256
     - GDS sha256
   * - ``solent_sic`` (release 2.0)
     - ``22c9e58b6034d7d7b25393a745fffa6f8a655a7308d2946c83df8cc8e29e5112``
     - ``eafd9651dec8e592f71879cc6c345b36f6793a661e325f44f6a079b15159ca24``
   * - ``solent_sic_r`` (release 3.0)
     - ``bb68805d5bcccce7c333d9fba679dcc1a6ff31d54d26679b4fc48a0481fbb42b``
     - ``59867a252f376b39bf038078afcae744229a354befecd3be0f74c7e63c5de896``

Targets
^^^^^^^

Figures of the two bases come from the whole sign-off of each level in the release build of commit ea6543d (run record Release 3.0). Rows marked own check come from the own checks inside the same ``make signoff``, and rows marked views from ``make views`` on the same layouts. The L's figures are those of release 2.0, whose layout it is.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - ``solent_sic``
     - ``solent_sic_r``
     - Source
   * - Cell area, spares included
     - at most 8,650 um2
     - 8,615.7 um2
     - 8,422.0 um2
     - sign-off goals
   * - Core clock setup at SS, OCV and aging
     - 904.224 ps, slack at least +21.2 ps
     - +21.3 ps (TT +257.2, FF +323.9)
     - +21.4 ps (TT +258.1, FF +332.3)
     - sign-off slack and goals
   * - Register clock setup
     - 1808.448 ps, slack at least 0
     - +221.6 ps
     - +256.3 ps
     - sign-off timing, ``make worst-paths``
   * - Hold at SS and FF, fresh
     - slack at least 0, at least +8.3 ps at FF
     - +24.4 ps at SS, +8.7 ps at FF
     - +23.8 ps at SS, +8.7 ps at FF
     - sign-off slack and goals
   * - Power at TT, workload run
     - at most 195.1 mW
     - 194.95 mW
     - 194.30 mW
     - sign-off power and goals
   * - Standard-cell leakage at TT
     - at most 62.68 uW
     - 58.3 uW (469.1 uW at SS)
     - 58.0 uW (459.6 uW at SS)
     - own check, leakage
   * - Scan shift
     - 10 ns
     - setup +5,315 ps, hold +8.7 ps
     - setup +5,325 ps, hold +8.7 ps
     - sign-off slack, mode shift
   * - Uncertainty
     - setup 3% of period (27.1 ps), hold 8 ps
     - as set, in both modes
     - as set, in both modes
     - own check, grade
   * - Aging derate and transition limits
     - 4% late on every cell, 80 ps data, 50 ps clock
     - as set, in both modes
     - as set, in both modes
     - own check, grade
   * - Transmit reference port budget
     - 35% of the period outside the block
     - setup +286.3 ps at SS, hold +15.1 ps at FF (inputs)
     - setup +278.2 ps at SS, hold +11.1 ps at FF (inputs)
     - views, timing report
   * - Receive ports budget
     - 40%
     - setup +130.7 ps (in) and +302.8 ps (out) at SS, hold +11.0 ps at FF
     - setup +140.5 ps (in) and +261.8 ps (out) at SS, hold +15.2 ps at FF
     - views, timing report
   * - Register port budget
     - 55% of its own period
     - setup +468.7 ps (in) and +516.3 ps (out) at SS, hold +10.4 ps at FF
     - setup +491.7 ps (in) and +547.3 ps (out) at SS, hold +9.3 ps at FF
     - views, timing report
   * - Port skew at the port registers
     - 5% of the period
     - 17.4 ps on ``clk`` over 263 port registers, 2.2 ps on ``s_axil_aclk`` over 81
     - 17.3 ps on ``clk`` over 261, 3.8 ps on ``s_axil_aclk`` over 81
     - sign-off clocks
   * - Sustained rate
     - 36 cycles per sample at most
     - 36
     - 36
     - bench, run workload
   * - Adaptation delay
     - exactly two samples
     - bit-exact against the reference model
     - the same RTL and bench
     - bench, every run
   * - Latency from a branch's last tap read
     - 11 cycles at most
     - 9 and 8
     - 9 and 8
     - bench and own check, latency
   * - Cells
     - about 50,000 (6 to 10 lanes)
     - 41,179 synthesized at 10 lanes, 58,262 placed
     - the same netlist, 56,053 placed
     - sign-off size and placement
   * - Macros
     - 22 (2 + 2 x 10)
     - 22
     - 22
     - sign-off macros
   * - Data transition
     - 80 ps
     - 76.5 ps worst at SS
     - 77.0 ps worst at SS
     - sign-off electrical
   * - Clock transition
     - 50 ps at every pin of both trees
     - 45.1 ps at SS, 35.5 at TT, 31.5 at FF
     - 46.1 ps at SS, 36.6 at TT, 33.3 at FF
     - own check, clock slew
   * - Trunk length on M6 and M7
     - at least 90%
     - 98.8%
     - 98.8%
     - own check, clock trunk
   * - SLVT share
     - at most 35% of instances
     - 5.7% of instances, 3.5% of placed cells
     - 6.5% of instances, 3.6% of placed cells
     - own check, Vt mix
   * - Scan
     - full scan, chains of at most 300 flops
     - 31 chains, 149 to 273 flops, every flop shifted
     - 31 chains, 149 to 272 flops, every flop shifted
     - own checks, scan shift and floorplan
   * - Outline
     - an L (``solent_sic``), a rectangle of 168.264 by 125.82 um (``solent_sic_r``)
     - 168.264 by 168.48 um, notch 84.132 by 84.24 um
     - 168.264 by 125.82 um
     - floorplan check
   * - Die area
     - at most 28,350 um2 and 21,172 um2
     - 28,349 um2
     - 21,171 um2
     - sign-off goals
   * - Starting utilization
     - 52% (the rectangle within 0.5 points)
     - 51.9%
     - 51.9%
     - floorplan check
   * - Edges
     - the L's transmit reference on the notch, the rectangle's on the north edge alone, receive west, register port south
     - as written, in the written pin order
     - as written, in the written pin order
     - floorplan check, pins and pin order
   * - Pin assignment
     - every port at its written place
     - 371 of 371
     - 371 of 371
     - own check, pin assignment
   * - Spare cells
     - two modules on each lane's gate within 21.6 um of its logic, one within 8 um of the register port's flops
     - 2 or 3 a lane, 52 modules
     - 2 to 4 a lane, the register port module 4.5 um from its farthest address flop, 50 modules
     - place stage, floorplan check
   * - Layers
     - signals M1 to M7, power M8 and M9
     - no net above M7
     - no net above M7
     - sign-off routing, floorplan check
   * - Static IR drop per rail
     - 2%
     - 1.40% VDD, 1.48% VSS
     - 1.25% VDD, 1.36% VSS
     - sign-off ir
   * - Global route overflow
     - none before detailed routing
     - 3 gcell edges one track over on M6 along a clock trunk, resolved by detailed routing
     - 1 gcell edge one track over on M6 beside a clock trunk, with free tracks, resolved by detailed routing (missed, tb/pending)
     - route stage log
   * - DRC and LVS
     - no error class beyond a stock block's
     - pass
     - pass
     - sign-off drc, lvs

Utilization is the area of the standard cells (without taps, fill and decaps) and the macros over the core, which is 20,539 um2 for the L and 20,540 um2 for the rectangle. At the first placement it is 51.9% on both, and at the end 61.7% on the L (61.3% without the spares) and 60.8% on the rectangle (60.4% without them). The routed wire length is 332,217 um on the L and 331,291 um on the rectangle (sign-off). The IR figures use the macro power that the specification assumes (1.2 mW per tap bank, 1.5 mW per history bank, 0.8 mW per alignment memory) and the macros' typical-only Liberty, so they are estimates, as is every timing figure through a macro. The fake macros have no layout, so DRC and LVS take them as their LEF pins.

Closed, open, noticed and left
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Closed on both bases: every check of the sign-off command and every goal, rebuilt from an empty build folder. The faults planted for the block are caught: a grade set-up without aging, a tap write-back one cycle late and a status clear that ignores the write data. Every own check passes, and so does the leakage target. The locked testbench passes in 12 runs, bit-exact against the reference model, with coverage of 98.8% of lines and 97.8% of branches, and 28 of 30 and 18 of 20 mutants caught, the four survivors being unobservable at the ports. Equivalence of each block's placed netlist with the RTL passes in CI. The Liberty lists and their check, every pin on its track and the hand-off views of both blocks, each read back, are closed too (Solent-SIC integration, section Views).

Open, listed in tb/pending: the derivative's global route overflow, one gcell edge of M6 one track over beside a clock trunk before detailed routing, which ends with no violation (run record Release 3.0).

Noticed and left: the L's setup and power meet their goals by 0.15 ps and 0.15 mW, and its route stage starts detailed routing with three gcell edges one track over on M6 along one clock trunk. Both stay for the L's next full-layer revision. The L times its routed layout on the router's own extraction, whose gap to the sign-off differs by endpoint, so its floor of +17.70 ps holds the goal only because its endpoints at the floor have more than 3.5 ps of credit on this layout (run record Release 3.0). The derivative's floorplan leaves lane 2 with part of its logic in the alignment memories' channel.

What the sign-off command leaves out is the same for every release (run record Final whole sign-off). The deck runs on a share of the windows, LVS traces metal and vias without device extraction since the kit has no LVS deck, the kit has no antenna rules, and about 1,170 compare points of the RTL check rest on random cycles. The detailed router marks the 66 transmit reference pins at the L's notch edges (132 markers), which the kit's deck and the sign-off routing check do not. A small case in tests/cases shows it to be the router's own fault (Tools, section Markers at the notch pins).

.. image:: ../runs/solent_sic_r_routed.png
   :alt: Routed layout of solent_sic_r
   :width: 400

Building release 3.0
^^^^^^^^^^^^^^^^^^^^

Every later release build rebuilds both levels to the sums above, most recently that of release 4.1 at commit 722474e. The L and the derivative take the one synthesized netlist in ``build/synth/``. ``make check-liberty`` checks the Liberty list of each corner and a session that reads it.

Release 2.0
-----------

Release 2.0 is the L ``solent_sic`` as it stands today, on an L-shaped outline whose northeast quarter holds the transmit front end of the first SoC. Its figures are those of section Release 3.0, and its DEF and GDS are those of the table there. Its synthesized netlist has sha256 ``653bb013…b7bc743d9``.

Its own commit, 0f49541, still builds it, but its lock check fails there, since the locked files now include the derivative's limits.

.. image:: ../runs/solent_sic_routed.png
   :alt: Routed layout of solent_sic
   :width: 400

Releases 1.2 and 1.1
--------------------

Releases 1.2 and 1.1 are built from commit 23800db: ``git checkout 23800db``, then ``make gds stall-flag`` builds both layouts to their recorded sums, ``make signoff`` runs both sign-offs, and ``make views`` and ``make views VIEWS_RELEASE=1.1`` build their views (run records Release 1.2 and Release 1.1). The locked files hold the testbench of release 1.2, so at commit 23800db the lock check reads the unpatched testbench as changed and fails, while every other check passes as recorded (baseline of run record Release 2.0).

Release 1.0
-----------

Release 1.0 is built from its own commit: ``git checkout 0037861 && make signoff SIGNOFF_ARGS=--record`` in a clone with an empty build folder, then ``make views`` (run record Final whole sign-off).

RTL freeze is declared at commit db47dcb. The L's outline is then fixed at W = 168.264 um and H = 168.48 um, a bounding box of 28,349 um2, from which the northeast quarter is cut away. The derivative's outline is fixed at 168.264 by 125.82 um from its first floorplan (Solent-SIC floorplan, section Outline).
