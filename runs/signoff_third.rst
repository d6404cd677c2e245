Third whole sign-off
====================

The third layout differs from the second only in the macro clock branches: the lead is trimmed on the macro's own gate or pin buffers rather than on the head buffer, and each branch is kept from repair (``clock_tree.rst``). It was built with ``make layout`` from the placed database in 1 min 18 s and signed off whole with ``--record`` in 11 min 31 s.

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold (ps)
     - Other
   * - Clock tree (estimate)
     - +29.0
     - +10.0
     - 2,695 hold buffers, 290 buffers on ``scan_en`` and the gate enables, macro leads 25.0 to 47.5 ps
   * - Global route
     - +15.0
     - +9.8
     - overflow 82, 493 more hold buffers
   * - Detailed route (router's extraction)
     - +18.7
     - +9.2
     - 132 router markers at the notch, trunks 97.9 % on M6 and M7
   * - ECO
     - +18.7
     - +9.2
     - no hold miss and no limit broken, so nothing was changed
   * - Sign-off
     - +22.3
     - +9.4 (FF)
     - TNS 0, clock skew 36 ps, port skew 16 ps, clock slew 27.1 ps at typical

Sign-off result
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - Third run
   * - Setup slack, func SS
     - +27.5 ps
     - +22.3 ps
   * - Hold slack, func FF
     - +9.0 ps
     - +9.4 ps
   * - Clock skew
     - 33 ps
     - 36 ps
   * - Macro leads, 25 to 40 ps
     - 19 of 22, lowest 12.1 ps
     - 19 of 22, lowest 25.0 ps
   * - Router violations, deck violations
     - 0, 0
     - 0, 0
   * - Cell area, utilization
     - 9,034 um2, 47.8 %
     - 9,013 um2, 47.8 %
   * - Power (typical)
     - 195.1 mW
     - 195.1 mW
   * - IR drop, VDD and VSS
     - 3.06 %, 3.65 %
     - 3.06 %, 3.65 %

The verdict line was::

    SIGNOFF OPEN solent_sic (not signed off): 27 passed; open: ir;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

The one open item is the static IR drop, which lies in the power grid and not in the clock tree or routing::

    fail drop/VDD: 3.0621 % (at most 2), 21.4 mV at g_lane[4].u_lane.u_tap_bank.u_macro (80.012, 130.992)
    fail drop/VSS: 3.6481 % (at most 2), 25.5 mV at g_lane[4].u_lane.u_tap_bank.u_macro (80.012, 130.224)

Setup came out 5 ps lower than in the second run, on a layout that differs only in 22 macro branches, which is within the spread of one route to the next. ``runs/signoff.csv`` now holds this run's figures.

The project's own checks were run on this layout from ``scripts/checks.mk``, and all passed: scan shift through all 31 chains with no wrong bit, the four-state check after reset, clock-path slew at every corner in both modes (worst 48.0 ps at SS, at the pin buffer of the stream 1 alignment memory, 34.8 ps at typical and 32.9 ps at FF, over 11,607 clock-tree pins), 98.9 % of 7,203 um of trunk on M6 and M7, SLVT at 11.0 % of the cells, the grade set-up in both modes, and the latency figures.

``make signoff`` was then run on the same layout, which it found up to date. The sign-off ended SIGNOFF OPEN with 28 checks passed, record among them since the figures equal ``runs/signoff.csv``, and the IR drop open, in 14 min 12 s. The make target exits 0 on that verdict.
