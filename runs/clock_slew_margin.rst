Clock-pin transition margin
===========================

The own clock slew check (``make check-clock-slew``) failed on the layout of the fourth whole sign-off (commit 83b95a2) at one pin of 11,607: 51.4 ps at SS at ``u_align.g_stream[1].u_memory.u_macro_clk_buffer/Y`` (BUFx8) against the grade's 50 ps. The same pin had read 48.0 ps in the third layout, so it was marginal in every layout and not a side effect of the denser M8.

Cause
-----

The clock stage brings the lead of each macro over its flops under 40 ps by making the last cells of the macro's branch weaker. For a gated bank that cell is the macro's own clock gate, but the alignment memories are ungated, and the script weakened their pin buffers from BUFx12f to BUFx8, which then drove the 25 fF clock pin slowly. The inputs and outputs of the alignment memories have over 500 ps of setup slack at SS (fourth layout, the router's timing on the extracted routed wires), so their lead needs no upper bound.

A second cause showed once the clock stage printed its own worst transition. A leaf clock gate copy drives a group of at most eight flops, but the split that forms the groups only counted flops, so a group could span 53 um (``g_lane[9].u_lane.u_gate.u_icg_leaf2``, five flops from x = 90 to 143 um), and its flops reached 48.2 ps after routing.

Fixes
-----

1. The alignment memories keep BUFx12f at their clock pins and their lead as built (56 and 61 ps in that layout, 26 ps in the final one). The bound and its reason stand in the specification, section Macro clocks.
2. A leaf group is split again until it spans at most 20 um in x plus y. This added 17 leaf gate copies (1,284 to 1,301).
3. The nets of the macro branches are marked as clock nets, so that the placement estimate prices them as clock wires. Before that the stage's estimate read 90 ps at a macro gate whose routed transition was under 45 ps.
4. Facing the south lanes west (``route_overflow.rst``) put the lane 4 history bank 128 um from the tree buffer where its head stood, and its gate's clock pin reached 58.6 ps at SS after routing (54.4 ps at the clock stage). A head whose loads are over 60 um away now gets a BUFx12f repeater halfway, placed anew each time the head is raised, so the leads are read with it in place (25.4 to 39.9 ps). Seven heads get one.
5. The clock stage prints every clock-tree pin within 5 ps of the limit and the worst pin at SS after its repairs (``report_clock_slew`` in ``flow/corners.tcl``).

.. list-table:: Worst clock-pin transition, mode func
   :header-rows: 1

   * - Layout
     - Clock stage estimate, SS
     - Routed, SS
     - Routed, TT
     - Routed, FF
   * - Fourth whole sign-off (commit 83b95a2)
     - not printed
     - 51.4 ps
     - 35.9 ps
     - 34.3 ps
   * - Pin buffers kept, groups by count alone
     - 51.6 ps
     - 48.3 ps
     - 37.8 ps
     - 35.0 ps
   * - Pin buffers kept, groups of at most 20 um
     - 44.7 ps
     - 44.8 ps
     - 39.6 ps
     - 38.0 ps
   * - South lanes facing west, no repeaters
     - 54.4 ps
     - 58.6 ps
     - 54.1 ps
     - 52.5 ps
   * - South lanes facing west, repeaters on long head nets
     - 45.1 ps
     - 44.9 ps
     - 36.8 ps
     - 33.9 ps

The routed figures are those of the own check on the extracted layout. The last two rows also carry the alignment memories moved away from the inner corner (``route_overflow.rst``). With the first fix alone on the fourth layout's floorplan the routed worst was 45.7 ps at SS. The final layout's figures are in the table of runs.
