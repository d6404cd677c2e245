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
