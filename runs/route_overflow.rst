Global route overflow
=====================

The first three whole sign-offs went into detailed routing with 93, 88 and 82 gcell edges over the adjusted capacity, and the fourth with 170 (184 tracks), a figure that was not read at the time. The router's report (``build/route/congestion.rpt`` and the final congestion table of the route log) placed them as below.

.. list-table:: Gcell edges over capacity at the end of global routing, fourth layout (commit 83b95a2)
   :header-rows: 1

   * - Layer
     - Edges (tracks)
   * - M2
     - 9
   * - M3
     - 9
   * - M4
     - 6
   * - M5
     - 9
   * - M6
     - 147
   * - M7
     - 4

Binned by 10 um, the congested edges were horizontal and lay in one column, x = 70 to 90 um and y = 40 to 90 um, with the tightest gcells at (82.1, 83.2) to (84.4, 85.5) um, at the inner corner of the L. The capacities of those edges were 1 to 7 tracks.

Cause
-----

The east alignment memory (8.36 by 42 um) stood flush with the inner corner, from y = 41.1 to 83.1 um, and the west one beside it. A memory blocks M1 to M4, so over the two memories M6 was the only horizontal layer, and the via stacks of the power grid take part of its tracks. Every net between the north arm's east end, the elbow and the south arm's west end had to cross the pinch of the L there, above the memory or through the 1 um left between the memory's corner and the notch. The lanes' sums, the broadcast and the error signs all take that way.

Fixes
-----

Each step was judged at the end of global routing, on a full rebuild of the layout from the floorplan (``make route``).

.. list-table::
   :header-rows: 1

   * - Layout
     - Edges over capacity, first global route
     - After the repairs' incremental route
     - Setup slack at global route, before repair
   * - Memories flush with the corner (with the clock fixes of ``clock_slew_margin.rst``)
     - 201 (218 tracks), 181 on M6
     - 186 (195 tracks)
     - +27.7 ps
   * - Memories 10.8 um below the corner
     - 28
     - not run
     - +31.3 ps
   * - Memories 21.6 um below the corner
     - 7, all on M6 over the east memory
     - 1
     - +33.2 ps
   * - 21.6 um, M6 and M7 with a 0.15 capacity reserve in place of 0.25
     - 0
     - 0
     - +32.8 ps
   * - The same, with the bank grid of ``ir_bank_rails.rst``
     - 0
     - 0
     - +28.4 ps
   * - The same, with narrow stripes over the alignment memories
     - 4, on M6 over the east memory
     - not read
     - +30.9 ps (after the ECO)
   * - Final: wide stripes, every south lane facing west, repeaters on long macro head nets
     - 0
     - 0
     - see the table of runs

Moving the memories 21.6 um down opens the inner corner to placement and to every routing layer, and took the overflow from 201 edges to 7. The last 7 lay on M6 over the east memory, where M6 is the only horizontal layer. The 0.25 reserve that the global router keeps on every layer stands for pin access, and no pin lies on M6 or M7, so those two layers keep 0.15. With both changes global routing ends with no edge over capacity, and so does the incremental route after the repairs.

With the memories lower, the south arm's lanes next to the elbow moved their logic west, and lane 6, which faced east, failed the floorplan check on its orientation. Every south lane now faces west (Solent-SIC floorplan, section Macros), which kept global routing free of overflow.

The detailed router's markers did not change: 132 on the transmit reference pins at the notch edges, which are the router's own (``tools/README.rst``, section Markers at the notch pins), and none elsewhere. The final layout's figures are in the table of runs.
