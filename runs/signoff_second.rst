Second whole sign-off
=====================

The second layout has the head buffer at the tap and one buffer for each macro clock pin, repair with ``scan_en`` free, and the register port's constant outputs and unread inputs listed. It was built with ``make layout`` from the placed database and signed off whole with ``--record`` in 12 min 1 s. Rebuilding it from the same scripts gave the same DEF, byte for byte, so the layout stages are repeatable.

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold (ps)
     - Other
   * - Clock tree (estimate)
     - +31.5
     - +10.0
     - 2,691 hold buffers, 290 buffers on ``scan_en`` and enables, macro leads 12 to 42 ps
   * - Global route
     - +18.5
     - +9.2
     - overflow 88, 558 more hold buffers
   * - Detailed route (router's extraction)
     - +23.4
     - +9.1
     - 132 router markers at the notch, trunks 97.8 % on M6 and M7
   * - ECO
     - +23.4
     - +9.1
     - no hold miss and no limit broken, so nothing was changed
   * - Sign-off
     - +27.5
     - +9.0 (FF)
     - TNS 0, every port budget met, clock skew 33 ps, port skew 15 ps

Sign-off result
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup slack, func SS
     - +20.5 ps
     - +27.5 ps
   * - Hold slack, func FF
     - +8.7 ps
     - +9.0 ps
   * - Data slew misses at SS
     - 447 pins
     - 0
   * - Clock slew at typical (sign-off figure)
     - 27.2 ps
     - 28.5 ps
   * - Clock skew
     - 45 ps
     - 33 ps
   * - Router violations, deck violations
     - 0, 0
     - 0, 0
   * - Cell area, utilization
     - 8,962 um2, 47.6 %
     - 9,034 um2, 47.8 %
   * - Power (typical)
     - 194.6 mW
     - 195.1 mW
   * - IR drop, VDD and VSS
     - 3.06 %, 3.65 %
     - 3.06 %, 3.65 %

The verdict line was::

    SIGNOFF FAIL solent_sic (not signed off): 26 passed; failed: mutants, record; open: ir;
      not applicable: frozen, antenna, rebuilt, levels, faults

Mutants and record failed only on their pending rows, since the mutant run now passes (93 % of all mutants caught) and ``--record`` wrote ``runs/signoff.csv``. Those rows were removed. The one open item is the static IR drop::

    fail drop/VDD: 3.0624 % (at most 2), 21.4 mV at g_lane[4].u_lane.u_tap_bank.u_macro (80.012, 130.992)
    fail drop/VSS: 3.6486 % (at most 2), 25.5 mV at g_lane[4].u_lane.u_tap_bank.u_macro (80.012, 130.224)

The worst points are the tap banks of lanes 4, 6, 2 and 9, each 1.2 mW on its M4 rails, while the mean drop over all supply pins is 2.7 mV on VDD and 2.9 mV on VSS. The drop therefore gathers where the banks meet the grid, whose stacks from M5 to M8 are six cuts tall.

The project's own checks on this layout: the clock-path slew is 45.2 ps at SS, 34.6 ps at typical and 30.8 ps at FF over 11,617 clock-tree pins in both modes (``make check-clock-slew``), and 98.9 % of the trunk length lies on M6 and M7 (``make check-clock-trunk``). The GDS was streamed again without time stamps after the run, and drc, lvs and routing passed on that file too (``--only drc,lvs,routing``).
