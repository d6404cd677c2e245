Trial synthesis
===============

The full RTL was synthesized at SS with LVT, RVT and SLVT, every register kept, at each accepted size (``make lanes``, commit 380a459). The size changes only ``LANES`` in a copy of the package. Slack is the synthesis tool's ideal-clock figure at 904.224 ps with the long-life derates.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Without buffers
     - Registers
     - Area incl. macros (um2)
     - SLVT
     - Slack (ps)
   * - 6
     - 26,404
     - 26,370
     - 5,405
     - 6,386
     - 13.7%
     - -43.8
   * - 7
     - 30,271
     - 30,237
     - 6,123
     - 7,256
     - 13.5%
     - -52.5
   * - 8
     - 33,549
     - 33,515
     - 6,841
     - 8,067
     - 14.7%
     - -52.7
   * - 9
     - 37,260
     - 37,226
     - 7,509
     - 8,926
     - 15.2%
     - -48.4
   * - 10
     - 41,351
     - 40,874
     - 8,229
     - 9,824
     - 13.3%
     - -112.9

The plan expected about 50,000 cells at 8 lanes. The RTL gives about 3,900 cells a lane, so 10 lanes, the largest accepted size, comes nearest and was taken. No function was added or removed for the count.

At 10 lanes the worst ideal-clock path runs in a lane's R + 2 stage, from the stream select register (``slot_d3``, fanout through a buffer to the sample multiplexer) through the partial products to ``u_cmul.bc_low``. Timing-driven placement with repair meets it (see the placement record), so the RTL was left as it is. Replicating the select register would take about 60 ps off this path if a later layout needs it.
