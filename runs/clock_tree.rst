Clock tree
==========

The clock tree was built on the placed database (``build/place``, setup WNS +24.6 ps at SS with ideal clocks) in a series of trials of ``flow/clock.tcl``. Each trial ran the tree, the macro clocks, the repairs and the placement estimates at SS and FF, in about 20 s on 8 threads. The figures are the router's estimates on placement, not sign-off.

Leaf clock gates
----------------

The tree builder's own copying of clock gates made 29 copies of the 11 gates, each still driving several hundred flops through buffers, so the gate outputs stayed trunk nets. With the whole tree left to the builder it also put a BUFx12f behind every gate. The gates are therefore copied by the script before the tree: the flops of each gate are split by place into groups, each group gets a copy of the gate at its centre, and the tree is built on the ungated nets alone (``-clk_nets``), which leaves the copies driving their flops directly.

.. list-table::
   :header-rows: 1

   * - Most flops a group, gate
     - Leaf gates
     - Flops a gate
     - Worst slew at a register (SS, estimate)
   * - 20, ICGx4
     - 322
     - 19 to 20
     - 107 ps
   * - 10, ICGx4
     - 644
     - 9 to 10
     - 58 ps
   * - 8, ICGx4
     - 1,284
     - 4 to 5
     - 48 ps

The split halves a group until it holds at most the limit, so a limit of 8 on 608 flops gives groups of 4 or 5. With that limit every leaf gate meets the 50 ps clock limit after routing. A split into whole groups of 8 would need about 770 gates. It was tried, but its layout was not carried to sign-off.

Macro clocks
------------

The macro clock pins are taken off before the tree and hung on it afterwards, above the leaf drivers of the flops that feed each macro. The first trial gave each gated macro an ICGx2 of its own. The macros were then clocked 118 to 136 ps after their flops, not before them, and hold missed by up to 119 ps (TNS -101,988 ps) at the macro inputs, worst at ``g_lane[5].u_lane.u_history_bank.u_macro/wdata_in[9]``::

    macro g_lane\[0\].u_lane.u_history_bank.u_macro: clock -130.6 ps earlier than its 78 driving flops

Each macro clock pin loads 25 fF (rclk and wclk together 50 fF), which the small gate drove slowly. Hold repair then needed 10,531 buffers (+6.5% area). A stronger gate and a search up the tree until the macro leads by 25 ps brought the leads to 25 to 75 ps and the hold buffers to 1,399. Making the gate weaker where the lead passed 40 ps kept the leads within 19 to 52 ps, but after routing those gates drove the two pins with 130 to 212 ps of slew.

The final structure gives each macro clock pin its own BUFx12f, a gated macro an ICGx4 of its own ahead of them, and a head buffer beside the tree buffer at the tap. The tree net then carries one buffer input for each macro rather than a long branch, and its driver is made a BUFx16f.

That layout went through the second whole sign-off with one macro 12 ps ahead and two 41 to 42 ps ahead. All 22 had been within 26 to 40 ps before the repairs, and a probe after each repair step showed that ``repair_design`` moved the lane 9 history bank from 33.0 to 12.2 ps, by buffering the long branch behind its head buffer, which had been made weaker to trim its lead. The trim now acts on the macro's gate (or on the pin buffers of an ungated macro), which drive short wires, and never below ICGx2, since an ICGx1 left 77 ps on its two buffer inputs after routing. The cells and nets of every macro branch are then marked dont_touch, so that repair keeps them as built.

.. list-table::
   :header-rows: 1

   * - Macro clock
     - Lead over the feeding flops
     - Hold buffers
     - Clock pins over 50 ps after routing
   * - ICGx2 at the gate level
     - -136 to -118 ps
     - 10,531
     - not routed
   * - ICGx5, search up the tree
     - 25 to 75 ps
     - 1,399
     - not routed
   * - ICGx4 and one buffer for both pins
     - 28 to 47 ps
     - 1,877
     - 49
   * - Buffer for each pin, head buffer at the tap, head trimmed
     - 12 to 42 ps (19 of 22 within 25 to 40)
     - 2,691
     - 0
   * - As above, gate trimmed, branch kept from repair
     - 25 to 48 ps (19 of 22 within 25 to 40, none under 25)
     - 2,695
     - 0

Balance of the two clocks
-------------------------

The register clock tree came out about 120 ps shorter than the core clock tree. BUFx4 cells at the root of ``s_axil_aclk`` are added until the mean register arrivals at SS differ by less than 12 ps. In the final layout the means after balancing are 253.4 ps for ``clk`` and 243.1 ps for ``s_axil_aclk`` at SS, and 150.4 and 141.7 ps at FF.

Open points
-----------

Three tap banks (lanes 5, 7 and 9) lead by 40.6 to 47.5 ps, since the weakest gate allowed leaves them there. The extra lead costs only input setup at those macros, which has over 600 ps to spare. The leaf gates hold 4 or 5 flops each, where 8 would do.
