Dense M8 over the macros
========================

The third whole sign-off run left static IR drop as the only open item: 3.06% on VDD and 3.65% on VSS against 2%, worst at the tap banks of lanes 4, 6 and 2, while the mean drop over all pins is 2.7 to 2.9 mV. Each tap bank draws its 1.2 mW through the via stacks where the macro grid's M5 pairs meet the core's M8 straps, and at the core's M8 pitch of 10.8 um a 16.8 um tall bank meets only one or two straps of each net.

This run added M8 pairs at a 1.92 um pitch to the macro grid, joined to M5 below and M9 above, to multiply those stacks. Grid, routing and power passed (``signoff run --only grid,routing,power,ir``), but the drop rose to 54% on VDD and 85% on VSS, at the tap banks of lanes 2 and 8:

::

    fail drop/VDD: 54.294 % (at most 2), 380 mV at g_lane[2].u_lane.u_tap_bank.u_macro (36.952, 130.992)
    fail drop/VSS: 85.205 % (at most 2), 596 mV at g_lane[8].u_lane.u_tap_bank.u_macro (137.014, 37.008)

The macro grid's M8 takes the place of the core's straps over the macros, and a bank only 6 to 8 um wide is crossed by no M9 strap of the 21.6 um pitch, so the new M8 pairs reached M9 nowhere and the banks were left hanging on their M5 pairs. The change was taken back, and the layout rebuilt from the committed scripts matches the third run.

.. list-table::
   :header-rows: 1

   * - Run
     - VDD drop
     - VSS drop
   * - Third whole sign-off
     - 3.06%
     - 3.65%
   * - Dense M8 over the macros
     - 54.3%
     - 85.2%

A next attempt should keep the core's M8 straps over the macro columns and tighten their pitch over the columns alone, or run the macro grid's M8 out to the nearest M9 straps, and judge it with the same partial run before a whole one.
