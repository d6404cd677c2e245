First whole sign-off
====================

The first layout taken through every stage (``make signoff``) had the leaf clock gates, the named trunk layers, one ICGx4 and one BUFx12f for the two clock pins of each gated macro, and the ECO stage. The sign-off command ran whole, in both modes and at every corner, in 12 min 53 s.

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold (ps)
     - Other
   * - Clock tree (estimate)
     - +26.7
     - +10.0
     - 1,877 hold buffers, macro leads 28 to 47 ps
   * - Global route
     - +12.7
     - +9.0
     - overflow 93, trunks 97.6 % on M6 and M7
   * - Detailed route and ECO (router's extraction)
     - +18.1
     - +9.9
     - 132 router markers at the notch, 82 hold buffers in the ECO
   * - Sign-off
     - +20.5
     - +8.7 (FF)
     - TNS 0, routing and deck clean, 26,553 stock deck markers

Failing items
-------------

Most checks failed only because their pending rows, written before there was a layout, no longer matched a failure. The real failures were these::

    fail slew/func/SS: 447 pins over; worst load_slew128411/A 0.2793 ns (at most 0.08),
         g_lane[6].u_lane.u_gate.u_icg_leaf79/SE 0.2793 ns (at most 0.08)
    fail slew/func/FF: 238 pins over; worst load_slew128411/A 0.1382 ns (at most 0.08)
    fail drop/VDD: 3.0623 % (at most 2), 21.4 mV at g_lane[4].u_lane.u_tap_bank.u_macro (80.012, 130.992)
    fail drop/VSS: 3.6473 % (at most 2), 25.5 mV at g_lane[4].u_lane.u_tap_bank.u_macro (80.012, 130.224)
    fail constant_output: 3 constant outputs not listed under [[allow]] what = "constant_output"
    fail unread_input: 22 unread inputs not listed under [[allow]] what = "unread_input"
    error run: with no mutant on, run test=workload of solent_sic_tb does not pass on the RTL as Yosys reads it

Diagnosis and fixes
-------------------

The slew misses were on ``scan_en``, which the leaf clock gates had spread to about 1,300 SE pins. In the functional mode ``scan_en`` is held at 0 by case analysis, and repair leaves a constant net whole, so neither the tree step nor the ECO step buffered it, and the ECO step's own limit report did not show it. The repairs now lift the case analysis while they run, as placement already did, and the ECO step reads the limits with ``scan_en`` free.

The routed clock pins of the macro gates and of the tree nets that fed them were up to 82 ps at SS (49 clock-path pins over 50 ps in the router's report), since each macro branch hung a long wire on a tree net. That led to the head buffers and per-pin buffers described in ``clock_tree.rst``.

The constant outputs (``s_axil_bresp``, ``s_axil_rresp[0]``) and unread inputs (address bits 1:0, ``s_axil_wdata[31:16]``, ``s_axil_wstrb[3:2]``) follow from the register port's specification and are listed under ``[[allow]]`` with their reason. The mutant run's failure lay in the testbench and was mended outside the layout before the second run.

The IR drop is left to the power grid, and stands in ``signoff/pending``.
