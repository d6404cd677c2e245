Final whole sign-off
====================

Two whole runs followed the changes of ``clock_slew_margin.rst``, ``route_overflow.rst`` and ``ir_bank_rails.rst``, each as ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder. Each rebuilt the grade set-up, synthesis, floorplan, placement, clock tree, routing, the ECO stage and the GDS, ran the sign-off command and then the project's own checks.

Fifth run (commit 6997e55)
--------------------------

The fifth run ended SIGNOFF PASS (29 checks) with setup +33.6 ps, hold +9.7 ps, static IR drop 1.40% on VDD and 1.47% on VSS, no overflow at the end of global routing, and every own check of the time passing, the clock slew at 44.9 ps at SS among them. The floorplan check was not yet part of ``make signoff``, and run by hand on that layout it failed::

    FAIL macros: g_lane\[6\].u_lane.u_history_bank.u_macro faces away from its lane's cells (median at x 75.7 um) (and 1 more)

With the alignment memories below the corner, lane 6's logic had settled in the elbow, 29 um west of its east-facing banks (design review, case T1). Every south lane now faces west, and a macro head net over 60 um long gets a repeater halfway, since facing west put the lane 4 history bank 128 um from its head and its gate's clock pin at 58.6 ps. The floorplan check joined the own checks of ``make signoff``.

Final run (commit 4fe68a9)
--------------------------

The final run ended as below. Its figures are in ``signoff.csv``, and ``worst_paths.rst`` lists its worst paths.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 34 s
    PASS  design       14 of 14 items passed, 43 s
    PASS  size         2 of 2 items passed, 45 s
    PASS  structure    7 of 7 items passed, 55 s
    PASS  grid         7 of 7 items passed, 58 s
    PASS  bench        16 of 16 items passed, 68 s
    PASS  macros       15 of 15 items passed, 94 s
    PASS  coverage     3 of 3 items passed, 113 s
    PASS  crossings    2 of 2 items passed, 123 s
    PASS  parasitics   3 of 3 items passed, 155 s
    PASS  electrical   13 of 13 items passed, 155 s
    PASS  slack        36 of 36 items passed, 160 s
    PASS  corners      11 of 11 items passed, 161 s
    PASS  equiv        6 of 6 items passed, 180 s
    PASS  mutants      2 of 2 items passed, 223 s
    PASS  lvs          7 of 7 items passed, 258 s
    PASS  routing      6 of 6 items passed, 276 s
    PASS  exceptions   3 of 3 items passed, 448 s
    PASS  clocks       16 of 16 items passed, 449 s
    PASS  constrained  19 of 19 items passed, 449 s
    PASS  sdc          23 of 23 items passed, 450 s
    PASS  rtl          7 of 7 items passed, 526 s
    PASS  gatesim      24 of 24 items passed, 539 s
    PASS  drc          3 of 3 items passed, 567 s
    PASS  power        4 of 4 items passed, 581 s
    PASS  ir           2 of 2 items passed, 665 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       2 of 2 items passed, 53 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS solent_sic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The own checks on the same layout, from ``make own-checks`` inside ``make signoff``::

    PASS clock_slew: func ss, 11857 clock-tree pins, worst 44.9 ps at clkbuf_leaf_135_clk/A (BUFx6f_ASAP7_75t_L)
    PASS clock_slew: func ff, 11857 clock-tree pins, worst 33.9 ps at clkbuf_leaf_107_clk/A (BUFx6f_ASAP7_75t_L)
    PASS clock_slew: func tt, 11857 clock-tree pins, worst 36.8 ps at clkbuf_leaf_107_clk/A (BUFx6f_ASAP7_75t_L)
    PASS clock_slew: shift ss, 11857 clock-tree pins, worst 44.9 ps at clkbuf_leaf_135_clk/A (BUFx6f_ASAP7_75t_L)
    PASS clock_slew: shift ff, 11857 clock-tree pins, worst 33.9 ps at clkbuf_leaf_107_clk/A (BUFx6f_ASAP7_75t_L)
    PASS clock_slew: shift tt, 11857 clock-tree pins, worst 36.8 ps at clkbuf_leaf_107_clk/A (BUFx6f_ASAP7_75t_L)
    PASS clock_trunk: 98.8 % of 7481.3 um of trunk on M6 and M7
    PASS vt_mix: SLVT 9.4 % of 60501 cells (R 44326, L 10493, SL 5682), 8.2 % of all 130493 instances
    PASS grade: func holds every derate, transition limit and uncertainty of the long-life grade
    PASS grade: shift holds every derate, transition limit and uncertainty of the long-life grade
    PASS latency: 4 transmit and 4 receive figures at 50 and 45 cycles as in the table, branches 0 and 1 out 9 and 8 cycles after their last tap read
    SCAN SHIFT PASS (31 chains over 8207 of 8207 scan flops, 143 to 269 long)
    XCHECK PASS: no control output unknown over 1500 core cycles after reset, 6 words out
    check_floorplan: 7 passed, 0 failed (floorplan), 1 passed (density at global placement), 8 passed (placement)

Each own check also ran on its bad input and failed as it should.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Fourth whole sign-off (83b95a2)
     - Fifth (6997e55)
     - Final (4fe68a9)
   * - Setup slack, func, SS
     - +21.7 ps
     - +33.6 ps
     - +21.2 ps
   * - Hold slack, FF
     - +9.3 ps
     - +9.7 ps
     - +8.3 ps
   * - Static IR drop, VDD and VSS
     - 1.95%, 1.88%
     - 1.40%, 1.47%
     - 1.40%, 1.48%
   * - Gcell edges over capacity, end of global routing
     - 170
     - 0
     - 0
   * - Worst clock-pin transition, SS
     - 51.4 ps (fails)
     - 44.9 ps
     - 44.9 ps
   * - Cell area
     - 9,015 um2
     - 8,556 um2
     - 8,577 um2
   * - Wire length
     - 340,339 um
     - 332,900 um
     - 333,902 um
   * - Power (workload, TT)
     - 195.1 mW
     - 194.2 mW
     - 194.1 mW

The final setup slack is set by the tap write-back of lane 8, a stage that the fourth layout left outside its ten worst paths (over +24.9 ps). The lanes' partial products, the worst stage before, are at +24.4 ps. What the command notes and leaves out stays as before: the deck ran on 58 of the die's 289 windows, LVS traced metal and vias without device extraction because the kit has no LVS deck, antenna rules were not checked because the kit has none, the fake macros are black boxes with typical-only timing, and 1,174 of 27,391 compare points of the RTL check rest on 20,000 random cycles rather than a proof. The detailed router's 132 markers at the notch pins stand as in every layout (``tools/README.rst``).

Release run (commit 0e59499)
----------------------------

The release run, ``signoff run signoff/solent_sic.toml --release``, judged the same build after the run records and ``signoff.csv`` had landed, so that its record check compares the figures with the file. A first try read the older ``signoff.csv`` of the working copy and failed that check alone (``cell_area_um2: 8576.9, recorded as 9014.8``). Run again at commit 0e59499 it ended as below, with nothing open. ``make views`` built every hand-off view from the same build, and its report excerpts were then committed as ``handoff_reports.rst``, which now holds those of release 1.2.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 36 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  structure    7 of 7 items passed, 45 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  grid         7 of 7 items passed, 61 s
    PASS  crossings    2 of 2 items passed, 152 s
    PASS  parasitics   3 of 3 items passed, 184 s
    PASS  electrical   13 of 13 items passed, 185 s
    PASS  slack        36 of 36 items passed, 193 s
    PASS  corners      11 of 11 items passed, 194 s
    PASS  lvs          7 of 7 items passed, 234 s
    PASS  equiv        6 of 6 items passed, 250 s
    PASS  coverage     3 of 3 items passed, 294 s
    PASS  bench        16 of 16 items passed, 492 s
    PASS  exceptions   3 of 3 items passed, 504 s
    PASS  clocks       16 of 16 items passed, 504 s
    PASS  constrained  19 of 19 items passed, 504 s
    PASS  sdc          23 of 23 items passed, 504 s
    PASS  rtl          7 of 7 items passed, 654 s
    PASS  routing      6 of 6 items passed, 671 s
    PASS  power        4 of 4 items passed, 725 s
    PASS  macros       15 of 15 items passed, 850 s
    PASS  ir           2 of 2 items passed, 897 s
    PASS  gatesim      24 of 24 items passed, 912 s
    PASS  drc          3 of 3 items passed, 949 s
    PASS  mutants      2 of 2 items passed, 1029 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       2 of 2 items passed, 56 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS solent_sic: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Replay of the release (commit 0155dfd)
--------------------------------------

Once the view guards had landed, the whole sequence ran once more in a fresh clone with an empty build folder at commit 0155dfd: ``make signoff SIGNOFF_ARGS=--record`` (SIGNOFF PASS, 29 checks, every own check passing, ``signoff.csv`` unchanged), ``make views`` and ``make handoff-bad`` (every view built and read back, every bad input failing), and ``signoff run signoff/solent_sic.toml --release`` on that build (SIGNOFF PASS, 30 checks, nothing open). The routed DEF had the same sha256 as that of the final whole sign-off (``aa0634ea...``), so the layout rebuilds exactly from the committed files.
