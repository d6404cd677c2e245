M8 pitch and full stacks over the macros
========================================

After the dense macro straps were taken back (``ir_macro_straps.rst``), the drop was read again as a matter of how many via stacks feed a tap bank. A 16.8 um tall bank under M8 straps every 10.8 um meets one or two straps of each net, and each meeting is a stack of six cuts from M5 to M8. The drop at the banks (21.4 mV) was about eight times the mean (2.7 mV), so the path into the banks, not the mesh, set it.

Two changes followed, each judged with ``signoff run --only grid,power,ir`` on a full rebuild of the layout:

1. M8 straps every 5.4 um in place of 10.8 um, 1.1 um apart, in the core grid. Each bank then meets three straps of each net.
2. Over the macros, the stacks from M5 to M8 take more cuts than the six of the core. No clock trunk runs over a macro, so the six-cut limit that keeps trunk tracks free in the core is not needed there. Stacks the full width of the M8 strap brought the drop to 1.62% and 1.66%, but the whole sign-off run on that layout failed the deck on 191 M6 shapes over 640 nm tall (M6.W.2) and 40 V7 cuts short of their M7 enclosure (V7.M7.EN.1), all at those stacks. Eight cuts keep the M6 shape under 640 nm.

.. list-table::
   :header-rows: 1

   * - Run
     - VDD drop
     - VSS drop
     - Worst place
   * - Third whole sign-off (M8 every 10.8 um, six-cut stacks)
     - 3.06% (21.4 mV)
     - 3.65% (25.5 mV)
     - lane 4 tap bank
   * - M8 every 5.4 um
     - 2.05% (14.4 mV)
     - 1.93% (13.5 mV)
     - lane 4 tap bank
   * - M8 every 5.4 um, full-width stacks over the macros (deck fails)
     - 1.62% (11.3 mV)
     - 1.66% (11.6 mV)
     - lane 4 tap bank
   * - M8 every 5.4 um, eight-cut stacks over the macros
     - 1.95% (13.7 mV)
     - 1.88% (13.2 mV)
     - lane 4 tap bank

::

    PASS  drc          3 of 3 items passed, 313 s
    PASS  power        4 of 4 items passed, 439 s
    PASS  ir           2 of 2 items passed, 547 s
    drop/VDD: 1.9539 % (at most 2), 13.7 mV at g_lane[4].u_lane.u_tap_bank.u_macro (80.012, 130.992)
    drop/VSS: 1.8827 % (at most 2), 13.2 mV at g_lane[4].u_lane.u_tap_bank.u_macro (80.012, 130.224)

Timing at the router's estimate moved from +18.7 to +16.0 ps of setup slack and from +9.2 to +9.4 ps of hold. The margin on VDD is 0.05 points, so a change of the macro powers or of the lanes' placement can take it over again. The drop rests on the specification's macro powers and on typical-only macro models, so it is an estimate. The whole sign-off run on this layout is recorded in the table of runs.

Whole sign-off on this layout
-----------------------------

The fourth whole run (``signoff run signoff/solent_sic.toml --record``, commit 83b95a2) ends as below. Its figures are in ``signoff.csv``.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 27 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    7 of 7 items passed, 43 s
    PASS  grid         7 of 7 items passed, 47 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  crossings    2 of 2 items passed, 104 s
    PASS  bench        16 of 16 items passed, 158 s
    PASS  parasitics   3 of 3 items passed, 159 s
    PASS  electrical   13 of 13 items passed, 161 s
    PASS  slack        36 of 36 items passed, 166 s
    PASS  corners      11 of 11 items passed, 169 s
    PASS  coverage     3 of 3 items passed, 175 s
    PASS  macros       15 of 15 items passed, 184 s
    PASS  equiv        6 of 6 items passed, 185 s
    PASS  lvs          7 of 7 items passed, 209 s
    PASS  routing      6 of 6 items passed, 336 s
    PASS  exceptions   3 of 3 items passed, 451 s
    PASS  clocks       16 of 16 items passed, 451 s
    PASS  constrained  19 of 19 items passed, 451 s
    PASS  sdc          23 of 23 items passed, 452 s
    PASS  rtl          7 of 7 items passed, 597 s
    PASS  gatesim      24 of 24 items passed, 685 s
    PASS  power        4 of 4 items passed, 698 s
    PASS  drc          3 of 3 items passed, 716 s
    PASS  mutants      2 of 2 items passed, 749 s
    PASS  ir           2 of 2 items passed, 770 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_sample=36 bench_cancellation_db=20.8 bench_latency_transmit_cycles=50 bench_latency_receive_cycles=45 synth_cells=41329 die_area_um2=28349 core_area_um2=27626 cell_area_um2=9014.8 wire_length_um=3.4034e+05 power_mw=195.14 period_ns=0.90422 setup_slack_ns=0.021721 hold_slack_ns=0.009272 timed_endpoints=38584 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS solent_sic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
