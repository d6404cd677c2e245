Release 4.3
===========

Release 4.3 closes the stream ports at a core reset. ``s_axis_txref_tready``, ``s_axis_rxin_tready`` and ``m_axis_rxout_tvalid`` were reset only by the central copy of ``rst_n``, which is registered twice, so they fell two edges after the first edge that samples ``rst_n`` low (edge k). A word shown before the reset could be taken at edge k + 1, and words offered on both inputs after edge k were accepted at edge k + 1 and then dropped when the sequencer and the receive buffer ran their own reset at edge k + 2. The requirement is that no port accepts a transfer while the logic behind it is in reset.

Fix
---

The three flops now take ``rst_n`` from the port as well (commit 4a0effa), so they are low after every edge that samples it low. Every other flop keeps the central copy, and the minimum core reset of 264 cycles leaves no gap between the two. The RTL change is kept as ``eco/stream_reset/stream_reset.patch``. The layouts of release 4.2 rebuild from a copy of the RTL with the patch taken back out with no fuzz, and the stream reset stage (``flow/stream_reset.tcl``, Solent-SIC floorplan, section Stream reset mend) makes the change on each routed layout with an AND2x2 ahead of each flop's D pin and two or three buffers on the reset net. The changes of releases 3.1 and 4.2 start from the mended layouts.

Testbench
---------

Every run of the testbench now checks both readies and ``m_axis_rxout_tvalid`` low at every edge from k + 1 until the core reset is released, and names the edge of any word accepted or taken there. ``reset_core`` ends with the stream cases, which also run alone as ``+test=reset_stream``: an output word shown 8, 1, 0, -1 and -2 edges after edge k, the sink ready after edge k or always, once with a second word waiting, and words offered on both inputs of an idle block from the cycle after edge k or k + 1. The sign-off takes at most twelve runs, so the cases sit in ``reset_core`` rather than in a run of their own. The cases of the output stall flag that rested on a stall at edge k + 1 now count the stall at edge k and fail on any stall at k + 1.

On the RTL before the fix, ``+test=reset_stream`` in the four-state simulator fails:

.. code-block:: text

   BENCH FAIL cycle 615: stream port open during core reset after edge k + 0: txref_tready 1 rxin_tready 1 rxout_tvalid 1
   BENCH FAIL cycle 615: output word fffe0000fffffff0 taken at edge k + 1 of a core reset
   BENCH FAIL cycle 980: transmit word accepted at edge k + 1 of a core reset
   BENCH FAIL cycle 980: receive word accepted at edge k + 1 of a core reset
   BENCH FAIL cycle 1283: words offered from edge k + 1: 0 transmit and 0 receive accepted after the core reset
   BENCH FAIL with 12 errors in test reset_stream

``reset_core`` fails there with 13 errors, and the bench of release 4.2 fails ``reset_core`` on the fixed RTL with two cases not reached (the stall at edge k + 1). On the fixed RTL every run passes. Taking the port reset out of one flop at a time gives 12, 13 and 12 errors, so each flop is checked on its own. The patched copies of releases 3.1 and 4.2 fail ``reset_stream`` in the same way with the fix reversed in their RTL. Both patches now apply with no fuzz and no offset, their RTL hunks unchanged.

Stream reset stage
------------------

The first trial routed the changed nets on M2 to M7. On the derivative the reset net then took 88 um of M6 and M7, and the load of the clock net that ``clkbuf_5_7__f_clk`` drives rose from 24.03 to 24.91 fF with the coupling to the new wires. The launch clock of lane 6's multiplier stage came 0.64 ps later and the worst setup fell from +21.34 to +21.06 ps, 0.3 ps above the setup goal of +21.2 ps in the router's timing, where the sign-off had read +21.38 ps. The stage keeps the changed nets on M2 to M5, and the worst setup is then +21.33 ps.

.. list-table:: The stage in the router, setup at SS and hold at FF
   :header-rows: 1

   * - Level
     - Nets routed again
     - Setup before, after
     - Hold before, after
     - Through the gates, setup and hold
   * - ``solent_sic``
     - 10
     - +17.60, +17.60 ps
     - +7.78, +7.78 ps
     - +218.6, +24.2 ps
   * - ``solent_sic_r``, changed nets on M2 to M7
     - 10
     - +21.34, +21.06 ps
     - +8.67, +8.67 ps
     - +211.1, +34.9 ps
   * - ``solent_sic_r``
     - 10
     - +21.34, +21.33 ps
     - +8.67, +8.67 ps
     - +208.8, +36.7 ps
   * - ``solent_sic_fast``
     - 9
     - +8.11, +8.11 ps
     - +8.95, +8.95 ps
     - +176.4, +28.3 ps

Only the changed nets differ from the layout before the stage. No slew, capacitance or fanout limit is broken, and no antenna rule. The detailed router's 132 markers at the notch pins of the L stand as in every routed L layout.

Port paths
----------

The gates lie on every path into the three flops, so the inputs that feed their data lose the delay of one AND2x2 and the reset input moves from the port register to the flops. ``make liberty``'s port path step (``lib/func_ss/signoff.tsv``) on the layouts before and after the stage reads, at SS:

.. list-table:: Worst setup at SS of the inputs into the three flops, before and after the stage (port paths)
   :header-rows: 1

   * - Input
     - ``solent_sic``
     - ``solent_sic_r``
     - ``solent_sic_fast``
   * - ``rst_n``
     - +246.9, +220.1 ps
     - +288.2, +208.9 ps
     - +216.6, +175.6 ps
   * - ``s_axis_txref_tvalid``
     - +285.6, +255.9 ps
     - +278.3, +261.3 ps
     - +214.9, +205.1 ps
   * - ``s_axis_rxin_tvalid``
     - +129.1, +99.3 ps
     - +140.6, +111.9 ps
     - +68.1, +36.7 ps
   * - ``m_axis_rxout_tready``
     - +165.6, +165.6 ps
     - +155.4, +155.4 ps
     - +19.3, +18.9 ps

After the stage the hold of ``rst_n`` at FF is +23.2, +20.8 and +28.5 ps. At TT and FF the worst setup path of the L and the derivative is now the one from ``s_axis_rxin_tvalid`` into ``s_axis_rxin_tready``, whose input delay does not scale with the corner: +237.2 ps at TT and +309.1 ps at FF on the L, against +257.2 and +323.9 ps before, and +246.5 and +317.7 ps on the derivative, against +258.1 and +332.3 ps (whole sign-off). On the faster grade the worst path at TT and FF stays the one from ``m_axis_rxout_tready`` into the output buffer's credit count.

Sign-off before and after
-------------------------

Release 4.2's figures are those that its README gave, from the release builds of 3.0 (the L and the derivative) and 4.1 (the faster grade), whose layouts release 4.2 kept. Release 4.3's come from this release build.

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

Release build
-------------

A fresh clone at commit 94dc88e with an empty build folder ran ``make synth`` for the L and the faster grade, ``make layout`` for the three levels side by side, the change GDS of each, then ``signoff run signoff/NAME.toml --record`` for the six configurations, two at a time with staggered starts, and ``make own-checks`` after each level's sign-off and ``make clip-flag-checks`` or ``clip-hold-checks`` after each change's. A trial of two ``--record`` runs started 30 s apart showed both configurations' figures renewed in ``runs/signoff.csv``. It ended:

.. code-block:: text

   SIGNOFF PASS solent_sic: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS solent_sic_r: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS solent_sic_fast: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF OPEN solent_sic_clip_flag (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, record
   SIGNOFF OPEN solent_sic_r_clip_flag (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, record
   SIGNOFF OPEN solent_sic_fast_clip_hold (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, record

The layout netlists came out at release 4.2's sums (``653bb013…`` for the L and the derivative, ``e076eb90…`` for the faster grade), the layouts before the stage at release 4.2's DEF sums (``22c9e58b…``, ``bb68805d…``, ``9aa64938…``), and the stage's DEF and GDS at the sums that a working build had given before (README, section Status). The frozen check of each level passed with 6, 6 and 5 cells added, none removed, moved or resized, and 10, 10 and 9 nets rerouted. Equivalence of each mended layout with the netlist of the RTL as it stands passed, and so did the RTL check. Every own check passed on the three levels and on the three changes, each bad input failing as it should. CI passed in a clean clone at commit bc839a3 (23 passed, 0 failed, 55 min with the release build running beside it).

make signoff from an empty build folder
---------------------------------------

The release build above ran ``make signoff``'s steps one by one, ``make synth`` for the faster grade among them. From commit 4976be9, ``make signoff-block`` builds the block's synthesis, the reference netlist of the RTL as it stands included, ahead of its layout and sign-off. From commit fc85746, ``make check-signoff-inputs`` holds ``signoff-block`` and ``signoff-changes`` of each level, in make's database with nothing built, to every built file that the configurations name: 6 for the L, 6 for the derivative and 24 for the faster grade, whose design sources are copies, and 5 for each change. CI runs it before synthesis, and on a copy of the Makefile whose ``signoff-block`` leaves out synthesis it fails:

.. code-block:: text

   expected failure: signoff_inputs: signoff-block does not build build/solent_sic_fast/stream_reset/synth/solent_sic.v, the files.synth of signoff/solent_sic_fast.toml

``make signoff SIGNOFF_ARGS=--record`` then ran in a fresh clone at commit fc85746 with an empty build folder, in 132 min, and ended with exit status 0:

.. code-block:: text

   SIGNOFF PASS solent_sic: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF OPEN solent_sic_clip_flag (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS solent_sic_r: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF OPEN solent_sic_r_clip_flag (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS solent_sic_fast: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF OPEN solent_sic_fast_clip_hold (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, record

Every routed DEF and GDS of the six configurations came out at the sums of release 4.3 (README, section Status), and the faster grade's layout netlist at ``e076eb90…``. Its reference netlist, ``build/solent_sic_fast/stream_reset/synth/solent_sic.v`` (``6397db4f8c92…``), was built by ``make signoff-block``, and the three items of its sign-off that read it passed: size (41,588 cells synthesized), equivalence (108 of 108 outputs and 8,323 of 8,323 register next states proved equal, with every clock, reset and macro input) and gate-level simulation (24 of 24 runs on the synthesized and the final netlist). The figures that the six runs wrote to ``runs/signoff.csv`` equal those of the release build at commit 94dc88e, so the file is unchanged. Every own check passed on the three levels and on the three changes, each bad input failing as it should. The open items are those of the release build: both changes of release 3.1 miss the setup goal (+19.48 and +19.53 ps against +21.2 ps), and the frozen check's M1 item, a tool row, fails again under signoff 1.6d on the three changes (51, 55 and 64 nets). CI (``.ci/run``, with an empty HOME) passed in a clean clone at commit fc85746, 24 passed and 0 failed.

Views
-----

``make views`` ran on the release build for each level, which builds the level's views and then its change's, each change's held to its base's: the L in 104 min, the derivative in 83 min and the faster grade in 80 min, three side by side. The faster grade's abstract equals the L's. Every view was built and read back, each bad input failing as it should. The abstracts, pin tables, constraints and chain lists of the changes equal those of their mended bases. The timing of the L's change on its views' SPEF reads +19.5 ps of setup at SS and +8.7 ps of hold at FF.

Not run, and left
-----------------

- CI proves the placed netlist equal to the copy of the RTL before the fix, which is what the layouts are built from. The RTL as it stands is compared with the mended layouts only by the sign-off's equivalence and RTL checks.
- The per-interface port tables of the integration notes come from earlier layouts and were not rewritten. The new figures of ``rst_n`` and of the three stream inputs stand beside them.
- The stream reset stage runs no timing repair. Its buffer places come from a trial repair on each block and are written in ``flow/BLOCK/stream_reset.tcl``, so a new layout of a level needs a new trial.
- The changes of releases 3.1 and 4.2 keep their open items: the setup goal of the two changes of release 3.1 (+19.5 ps on both against +21.2 ps) and the frozen check's M1 item on all three, a tool row tried again in this build. ``make check-masks`` stands in for the M1 item and found M2, M3, M4, V1, V2 and V3 alone cut again on every change.
