Release 4.1
===========

Release 4.1 is a new revision of every mask of ``solent_sic_fast``. It keeps release 4.0's function, clocks, outline, pins, pin order and abstract, and cuts the power at TT on the workload from 215.98 mW to 137.32 mW against a budget of 155.0 mW. It also keeps an ECO margin of +8 ps of setup slack at SS for later metal-only changes. The L, the derivative and both changes of release 3.1 keep their files and sums.

Every change answers a figure of the baseline report (run record Power baseline of release 4.0). That report measured 138.66 mW on the 42 macro clock pins, on a lane gate that is open on 99.9% of the workload's cycles, with both pins of every register file and the alignment memories' pin clocked on nearly every edge. It also found the tree loading on every cycle, while its values are used on 5.5% of them, and the banks' write registers, receive entries and alignment memory inputs holding on most cycles.

The macro figures rest on the kit memories' Liberty, which puts 1.345 pJ on each edge of each clock pin and almost nothing on the enables. A real memory spends less on a clock edge with its enable low, so the saving on the macros is the kit's figure, and the chip team re-estimates it with its own memories' views (Integration notes, section Power of the faster grade).

Changes
-------

Every RTL change stands behind the define ``SIC_LOW_POWER``, which only the level's design JSON names, so the released netlists keep their sums. The clip flag patch still applies with ``--fuzz=0``, at offsets of 4 to 15 lines.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason in the baseline
     - Where
   * - A clock gate for each register file port, enabled by the registered port enable and the lane gate's enable together, on the lane's free clock
     - Register file pins clocked on 99.9% of cycles, read on 88.7% and written on 22.3% (taps) and 2.9% (history)
     - ``sic_rf_64x64.sv``, ``sic_rf_32x46.sv``, ``sic_lane.sv``
   * - A clock gate for each alignment memory, enabled by its registered chip enable
     - Alignment memory pins clocked on every cycle and used on 5.7%
     - ``sic_sram_sp_256x32.sv``, ``sic_align.sv``
   * - An enable for the tree's two stages from the result stages (``tree_load``)
     - Tree loaded on every cycle, its values used on 5.5%
     - ``sic_sequencer.sv``, ``sic_acc_tree.sv``, ``solent_sic.sv``
   * - The banks' write address and data load from the lane's free clock on the write and lane enables together
     - Banks' write registers loading on 2.9% and 22.3% of cycles behind the lane gate, where no inferred gate may stand in series
     - ``sic_rf_64x64.sv``, ``sic_rf_32x46.sv``
   * - Synthesis gates every register enable shared by 8 bits or more, none on the residual, the result stage and the registers that load on every idle cycle
     - Receive entries (2.8%), alignment memory inputs (2.9% and 5.7%), output spare word, frame snapshot, tree
     - ``flow/solent_sic_fast/design.mk``, ``tools/synth.tcl``

Synthesis inferred 259 gates over 2,045 register bits, none with a hold multiplexer left beside it. The Specification lists every gated and ungated register group with its enable (section Clock gates). Beside them stand the 10 lane gates and the register bank's gate of release 4.0, and the 42 port gates, 53 gates of the RTL in all.

Each change was judged on a routed layout with the sign-off's power, slack and clocks checks (``--only`` with an own ``--out``), in this order:

.. list-table:: Layouts of the faster grade on the way to release 4.1, TT power on the workload and setup at SS from the sign-off
   :header-rows: 1

   * - Layout
     - Power (mW)
     - Macro (mW)
     - Sequential (mW)
     - Clock (mW)
     - Setup at SS (ps)
   * - Release 4.0, release build
     - 215.98
     - 173.76
     - 17.83
     - 11.25
     - +0.09
   * - Port gates and tree enable, no inferred gates
     - 142.89
     - 102.39
     - 17.28
     - 10.77
     - +8.14
   * - With the gates that synthesis infers
     - 141.30
     - 102.43
     - 15.84
     - 10.57
     - +8.28
   * - With the banks' write registers gated (commit 117f68a)
     - 137.37
     - 102.38
     - 14.21
     - 8.23
     - +8.09
   * - The same with spare modules held to their clock (commit 722474e, release 4.1)
     - 137.32
     - 102.38
     - 14.18
     - 8.23
     - +8.09

The port gates took 71.4 mW off the macros, as the baseline reckoned (29.4 mW on the tap banks, 35.8 on the history banks and 6.2 on the alignment memories). The 42 macro clock pins now take 67.32 mW, read from the sign-off's power by instance and the edges counted in simulation (``make power-groups``). The inferred gates then took 1.4 mW off the flops, which left 0.2 mW on the sequential goal, and the banks' write registers a further 1.6 mW of sequential and 2.3 mW of clock power.

Clock tree
----------

A port gate takes the place on its macro's branch that the copy of the lane gate held in release 4.0: it stands beside the pin buffer that it drives and hangs from the branch's head buffer, and the head is raised up the tree until the macro leads the flops that feed it by 25 ps. The clock stage finds the port gates as the clock gates whose output reaches one macro pin alone. The macros' leads on the release layout lie between 31.5 and 62.3 ps (26.4 to 57.9 ps in release 4.0), the alignment memories' 37.7 and 40.1 ps.

Every inferred gate is cloned to leaves of at most 8 flops, as the lane gates are. The worst clock pin transition is 45.1 ps at SS, at the clock pin of an inferred gate (``make check-clock-slew``), 99.0% of the trunk lies on M6 and M7, and the port registers lie within 18.1 ps of the mean arrival against 40.7 ps.

Spare modules among gated flops were the failing case of the review (row L1). The clock stage now measures each spare flop against the median clock of the flops within 10 um, late at SS and early at FF. A module over 5 ps from that median tries the four leaves of those flops that promise most and keeps the one measured nearest. A gated leaf is reached through an always-enabled copy of its gate, on the gate's own clock net, with its enable on the module's tie-high net and ``scan_en`` on its test enable, and the copy takes the size that brings the module nearest. A module keeps its clock root, since scan stitches it with that clock's flops, and a module that serves a lane chooses among its lane gate's leaves. Of the 51 modules, 10 moved: eight onto gate copies, the register port's among them, and two onto other leaves of their lane gate.

.. code-block:: text

   spare module spare_4_3: 14.7 ps from the median of 206 flops within reach, now on spare_4_3_clock_gate (7.1 ps)
   spare module spare_6_0: 11.2 ps from the median of 164 flops within reach, now on spare_6_0_clock_gate (4.3 ps)
   spare flop clock against the flops within 10 um: worst -9.2 ps at ss (spare_6_0_flop0), +8.7 ps at ff (spare_3_0_flop0)

The stage fails past 10 ps. With every module left on the clock that placement gave it (``make check-spare-clocks-bad``) it fails on ``spare_4_3_flop1`` at -14.7 ps at SS. The worst spare flop of the release layout, -9.2 ps, is within 0.8 ps of the limit: its gate copy, chosen and sized on the layout before repair, measured 4.3 ps from the median there, and was sized again on the repaired layout.

The first version of this rule let a module change its clock root. The views of that layout found scan chain 30 with flops of both clocks (``FAIL scan_chains: scan_in[30] mixes clocks: clk s_axil_aclk``), since a module of the register clock near the south edge had moved to a core clock leaf, and the release build started at commit 117f68a was stopped. From commit 722474e a module chooses only among the leaves of its own clock.

Threshold
---------

The threshold floor is the ECO margin of +8 ps (the 5.2 ps that a change's own paths lost in release 3.1, with half again), a gap of 0 ps to the sign-off and 0.1 ps of rounding: +8.1 ps. On the release layout the sign-off read 0.02 ps below the flow, inside the rounding. The route stage left +20.5 ps and the ECO stage +23.39 ps, and the threshold stage traded all but +8.11 ps for leakage, where the sign-off read +8.09 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0
     - Release 4.1
   * - Setup at SS, OCV and aging (sign-off)
     - +0.09 ps
     - +8.09 ps
   * - Standard-cell leakage at TT and SS (own check)
     - 59.9 and 477.4 uW
     - 65.2 and 508.0 uW
   * - SLVT share (own check)
     - 6.6% of instances
     - 8.1% of instances, 4.2% of placed cells

The L's leakage limit of 62.68 uW does not bind this level, and its own leakage check reports the figure beside release 4.0's.

Before and after
----------------

.. list-table:: ``solent_sic_fast``, whole sign-off and own checks
   :header-rows: 1

   * - Figure
     - Release 4.0
     - Release 4.1
   * - Power at TT on the workload
     - 215.98 mW
     - 137.32 mW
   * - Internal, switching, leakage
     - 165.27, 16.05, 2.87 mW
     - 88.73, 13.93, 2.87 mW
   * - Macro, clock, sequential, combinational
     - 173.76, 11.25, 17.83, 13.14 mW
     - 102.38, 8.23, 14.18, 12.53 mW
   * - Setup at SS, TT, FF
     - +0.09, +189.1, +261.8 ps
     - +8.09, +165.5, +245.1 ps
   * - Hold at FF and SS, both modes
     - +8.5 and +20.8 ps
     - +8.9 and +20.4 ps
   * - Cell area
     - 8,505.9 um2
     - 8,337.2 um2
   * - Placed cells
     - 56,488
     - 58,161
   * - Port skew
     - 16.9 ps
     - 18.1 ps
   * - Static IR drop, VDD and VSS
     - 1.55% and 1.64%
     - 0.99% and 1.04%
   * - Wire
     - 348,102 um
     - 336,086 um
   * - Scan
     - 31 chains, 151 to 272 flops
     - 31 chains over 8,313 flops, 151 to 273
   * - Global route overflow
     - none
     - none

The abstract, pins, pin order, outline and every floorplan check are release 4.0's, and the bench, coverage, mutants, equivalence, the rtl check, crossings and every planted fault pass on the low-power RTL.

Release build
-------------

A fresh clone at commit 722474e, with an empty build folder, ran ``make signoff-block BLOCK=solent_sic_fast SIGNOFF_ARGS=--record`` (42 min 29 s beside other work). The sign-off ended as below, and every own check passed on the layout, each failing case failing as it should.

.. code-block:: text

   PASS  power        4 of 4 items passed
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       6 of 6 items passed
   figures: die_area_um2=28349 core_area_um2=27626 cell_area_um2=8337.2 power_mw=137.32 period_ns=0.8138 setup_slack_ns=0.00809 hold_slack_ns=0.00892
   SIGNOFF PASS solent_sic_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS spare clocks: spare flop clock against the flops within 10 um: worst -9.2 ps at ss (spare_6_0_flop0), +8.7 ps at ff (spare_3_0_flop0)
   IDLE PASS: no edge at any of the 42 macro clock pins in 500 idle cycles
   REPORT leakage: 65.2 uW at TT (508.0 uW at SS), no limit at this level (release 4.0: 59.9 uW at TT, 477.4 uW at SS)

Its synthesized netlist has sha256 ``e076eb9050107d6251b26ac67434460a149d7d64439b62281c083cb9cdf2c105``, its routed DEF ``9aa64938f1e64e68f54a9c2d436c461570694bffe5b2bad11c654cc42f059c62`` and its GDS ``ebcea739032d0bf6fbe36049be27baa7b8bc42eb2fa8fd487dc2614bbc9b0041``. The working build at the same commit gave the same DEF and GDS. On the same build, ``signoff run signoff/solent_sic_fast.toml --release`` with an own ``--out`` ended ``SIGNOFF PASS solent_sic_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels``, with nothing open (27 min 46 s). ``make -k BLOCK=solent_sic_fast views`` on that build then built and read back every view, each guard failing on its bad input, but for the comparison of the abstract with the L's, which stopped with ``no routed layout: build/solent_sic/threshold/solent_sic.odb is missing`` since that clone built the faster grade alone. In the release build below, which holds the L's layout, ``make abstract-against-l BLOCK=solent_sic_fast`` passed it: ``PASS abstract: build/solent_sic_fast/views/lef/solent_sic.lef equals build/solent_sic/views/lef/solent_sic.lef in outline, pins and obstructions, 373 pins``. The power report on that sign-off (``make power-groups``) gives the macro clock pins as follows:

.. code-block:: text

   macro clock pin                  pins     duty         mW  duty other   mW other
   fakeram7_256x32 clk                 2   0.0567      0.374      1.0000      6.609
   fakeregfile_32x46 rclk             10   0.8869     29.310      0.9990     33.014
   fakeregfile_32x46 wclk             10   0.2229      7.366      0.9990     33.014
   fakeregfile_64x64 rclk             10   0.8869     29.310      0.9990     33.014
   fakeregfile_64x64 wclk             10   0.0290      0.957      0.9990     33.014
   all clock pins                     42              67.317                138.664

The release build is a second fresh clone at the same commit, with an empty build folder, running ``make signoff SIGNOFF_ARGS=--record`` over all five configurations (159 min 10 s beside other work). It gave the faster grade the same netlist, DEF and GDS as above, and the released sums for the other four (the L's netlist ``653bb013…``, DEF ``22c9e58b…`` and GDS ``eafd9651…``; the derivative's DEF ``bb68805d…`` and GDS ``59867a25…``; the changes' ``8832ba90…`` and ``014d9f3f…``, ``c4ac30a1…`` and ``4a3b14f9…``).

.. code-block:: text

   SIGNOFF PASS solent_sic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN solent_sic_clip_flag (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS solent_sic_r: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN solent_sic_r_clip_flag (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS solent_sic_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The changes stay open on their listed items, the setup goal and the frozen check's M1 count, whose tool row was tried again here and failed as before. The run renewed the rows of ``solent_sic_fast`` in ``runs/signoff.csv`` alone. A first release build, started at commit 117f68a, was stopped during the L's change once the views had found the mixed scan chain above.

CI (``.ci/run`` with an empty HOME) passed in a clean clone at commit f492cf6: 21 passed, 0 failed, in 16 min 2 s. The commits after it change documents only.

Worst paths and gating checks
-----------------------------

The figures of this section come from the sign-off of release 4.1's layout in the release build of release 4.2 at commit 75b65c7, which rebuilt it to the sums of release 4.1 (DEF sha256 ``9aa64938…``, run record Release 4.2). The same report on the release build of release 4.1 at commit 722474e gave every figure below unchanged. The worst paths are those of the sign-off's own path reports of each mode and corner (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` of its run folder).

.. list-table:: Worst paths of the sign-off
   :header-rows: 1

   * - Mode, corner
     - Check
     - Start point
     - End point
     - Slack (ps)
   * - func, SS
     - setup
     - ``g_lane[8].u_lane.u_tap_bank.rdata[13]``
     - ``g_lane[8].u_lane.u_cmul.ac_low[11]``
     - +8.1
   * - func, SS
     - hold
     - ``g_lane[4].u_lane.u_history_bank.rdata[7]``
     - ``g_lane[4].u_lane.u_update.sign_store[1][1]``
     - +20.3
   * - func, FF
     - setup
     - ``m_axis_rxout_tready``
     - ``u_sequencer.u_output.credits[1]``
     - +245.1
   * - func, FF
     - hold
     - ``g_lane[5].u_lane.u_cmul.ad_low[11]``
     - ``g_lane[6].u_lane.other_i[19]``
     - +8.9
   * - shift, SS
     - setup
     - ``m_axis_rxout_tready``
     - ``u_sequencer.u_output.credits[1]``
     - +5255.5
   * - shift, SS
     - hold
     - ``g_lane[4].u_lane.u_history_bank.rdata[7]``
     - ``g_lane[4].u_lane.u_update.sign_store[1][1]``
     - +20.3
   * - shift, FF
     - setup
     - ``m_axis_rxout_tready``
     - ``u_sequencer.u_output.credits[1]``
     - +5481.2
   * - shift, FF
     - hold
     - ``g_lane[5].u_lane.u_cmul.ad_low[11]``
     - ``g_lane[6].u_lane.other_i[19]``
     - +8.9

The gating checks come from ``make gating-report`` (``scripts/gating_report.tcl``). It reads the routed DEF with the sign-off's extraction of one corner, the mode's constraints and the grade set-up, one mode and corner a session, and takes the setup and hold check at the enable pin (ENA) of every clock gate. The layout holds 1,043 gates: the 10 lane gates with 670 leaf copies, the register bank gate with 11, the 42 port gates, the 259 gates that synthesis inferred with 42 leaf copies, and the 8 always-enabled copies that the clock stage made for spare modules. A copy for a spare module has its enable on its module's tie-high net, so it has no enable check, and the report only holds that net to a tie-high cell. Every other gate has a timed setup and hold check at its enable in both modes and at both corners.

.. list-table:: Enable checks of the clock gates, worst slack (ps)
   :header-rows: 1

   * - Gate kind
     - Mode
     - Gates
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - Lane gates and their copies
     - func
     - 680
     - +10.5
     - +161.9
     - +375.2
     - +74.8
   * - Register bank gate and its copies
     - func
     - 12
     - +1001.4
     - +171.3
     - +1305.6
     - +81.1
   * - Port gates
     - func
     - 42
     - +17.8
     - +180.4
     - +405.3
     - +90.2
   * - Inferred gates and their copies
     - func
     - 301
     - +47.1
     - +144.9
     - +432.9
     - +61.5
   * - Always-enabled copies for spare modules
     - func
     - 8
     - tied high
     - tied high
     - tied high
     - tied high
   * - Lane gates and their copies
     - shift
     - 680
     - +8921.1
     - +161.9
     - +9285.8
     - +74.8
   * - Register bank gate and its copies
     - shift
     - 12
     - +9122.6
     - +171.3
     - +9426.8
     - +81.1
   * - Port gates
     - shift
     - 42
     - +8928.4
     - +180.4
     - +9315.9
     - +90.2
   * - Inferred gates and their copies
     - shift
     - 301
     - +8957.7
     - +144.9
     - +9343.5
     - +61.5
   * - Always-enabled copies for spare modules
     - shift
     - 8
     - tied high
     - tied high
     - tied high
     - tied high

The tightest enable is that of lane 5's first leaf copy of its gate, +10.5 ps at SS, launched from the lane's reset copy (``lane_rst_n[5]``). It lies 2.4 ps above the block's worst setup slack, so it stands among the endpoints within 10 ps of the worst. The tightest port gate is lane 0's history bank read gate at +17.8 ps. Every enable holds by at least +61.5 ps at FF. The timer also times the enable checks in mode shift, although the kit's Liberty states them for SE low alone, and they hold there by about 8.9 ns at the 10 ns shift clock. Hold in shift equals hold in func, since a hold check does not depend on the period and both modes set the same hold uncertainty.

The report's own sessions agree with the sign-off. Their worst setup and hold slack of each clock, in each mode and at each corner, lies within the sign-off's rounding of 0.1 ps on the same paths, and each of the 8,280 enable slacks lies within 0.005 ps of the sign-off's own endpoint slack. ``scripts/gating_excerpt.py`` holds the sessions to the sign-off's path reports and endpoint slacks, and fails past 0.06 ps. It writes ``runs/release_4_1_gating.txt``, from which the two tables above are copied, and the same tables as reStructuredText into the report folder. The four sessions took 140 s with ``make -j2``:

.. code-block:: text

   make BLOCK=solent_sic_fast GATING_BUILD=BUILD GATING_SOURCE="the release build of release 4.2 at commit 75b65c7, which rebuilt release 4.1 to its sums" \
     GATING_EXCERPT=runs/release_4_1_gating.txt -j2 gating-report
   PASS gating: func SS, 1043 clock gates, 1035 enables timed for setup and hold, 8 always-enabled copies tied high
   PASS gating: every enable timed in 4 sessions, worst paths and 8280 enable checks within 0.06 ps of the sign-off; wrote runs/release_4_1_gating.txt

A first session read the kit's sequential Liberty as shipped, and mode shift then disagreed with the sign-off: +5259.0 ps of setup and +34.1 ps of hold at SS against +5255.5 and +20.3 ps. With SE held at 1 the timer passes no clock edge through a gate whose CLK to GCLK arc carries the kit's condition, so only 2,977 of the 19,133 endpoints were timed, the flops behind the gates had no clock arrival, and the mean clock arrival that the port budgets count from fell from 251.6 to 248.7 ps. The report now reads run-time copies without that condition, as the timing views do, and mode func was the same either way.

The report fails on a clock gate of no known kind, a gate of synthesis's list that is missing from the layout, a gate other than a spare module's copy without a timed enable check, a missing extraction, constraints that match nothing, a line that it cannot read and a report section that is missing. ``make gating-report-bad`` shows four of these, and it runs among the own checks' bad inputs:

.. code-block:: text

   expected failure: gating: build/solent_sic_fast/reports/gating/bad/missing.spef is missing
   expected failure: gating: line 3 of tests/cases/gating_gates_unparsed.txt is not understood: clockgate$_2 clk _11249_ eight g_lane[9].u_lane.u_tap_bank.write_data (8)
   expected failure: gating: tests/cases/gating_no_kinds/func_SS.txt has no section '== kinds'
   expected failure: gating: g_lane[3].u_lane.u_gate.u_icg (lane) has no timed setup check at its enable in mode func at SS
   expected failure: gating: g_lane[3].u_lane.u_gate.u_icg (lane) has no timed hold check at its enable in mode func at SS

The last case adds ``tests/cases/gating_enable_disabled.sdc`` to the constraints, which disables the enable check of lane 3's gate. The target reads the layout and extraction of any build folder (``GATING_BUILD``, or ``GATING_DEF``, ``GATING_SPEF_DIR`` and ``GATING_SIGNOFF`` one by one), so the excerpt and tables are written again from another build of the same layout by the same command.

Not done
--------

The register port's address, data and read snapshot registers and the output port register stay ungated, since they load on every idle cycle. Making their enables follow the handshake would change RTL that no figure of this release needs. The lanes' other registers behind the lane gates (read address, sign store, the datapath) stay on the lane gates. Glitch power is left out of the sign-off's figure, whose activity comes from a run without cell delays.
