Static IR drop into the bank rails
==================================

The fourth whole sign-off (commit 83b95a2) read 1.95% on VDD and 1.88% on VSS against the specification's 2%, a margin of 0.05 points. The worst place was the lane 4 tap bank (13.7 mV), and every tap bank came next (11.6 to 12.7 mV), about five times the mean. The floorplan change of ``route_overflow.rst`` left these figures where they were (1.953%, 13.7 mV at the same bank), so the drop is set inside the banks' own corner of the grid, not by the mesh or the placement.

Cause
-----

A bank's supply pins are M4 rails 96 nm tall, every 1.536 um. The macro grid crossed them with M5 stripes 0.12 um wide every 1.08 um, and each crossing took one fixed via of two single cuts. The sign-off's current file shows the current converging on the rail under the bank's centre through the V4 cuts and the M5 stripe segments next to it, while the stacks from M5 to M8 and the M8 straps carry it with little loss. The cut count at each crossing, not the number of stacks, sets the drop.

Runs
----

Each variant was a full rebuild of the layout, judged with ``signoff run signoff/solent_sic.toml --only ir``.

.. list-table::
   :header-rows: 1

   * - Macro grid
     - VDD drop
     - VSS drop
     - Worst place
   * - M5 0.12 um every 1.08 um (fourth layout)
     - 1.95% (13.7 mV)
     - 1.88% (13.2 mV)
     - lane 4 tap bank
   * - M5 0.12 um every 0.54 um
     - 1.58% (11.0 mV)
     - 1.57% (11.0 mV)
     - lane 4 tap bank
   * - M5 0.216 um every 1.08 um
     - 1.40% (9.8 mV)
     - 1.47% (10.3 mV)
     - lane 4 tap bank
   * - The same, with the alignment memories' stacks kept to six rows
     - 1.40% (9.8 mV)
     - 1.47% (10.3 mV)
     - lane 4 tap bank

Doubling the crossings gained 2.7 mV. A stripe of 0.216 um, a width that the M5 width table allows, lets each crossing take two bar cuts of 0.216 by 0.024 um, and gained 3.9 mV with no more M5 stripes than before. With the 72 nm spacing that wide M5 needs, it leaves 55 of the 175 M5 tracks over a history bank free, against 85 with 0.12 um stripes, where vertical signal traffic is light. The alignment memories (0.8 mW) read 1.2 to 1.4 mV, so their stacks keep to the core's six rows, which leaves M6 tracks over them for the flow across the elbow. Narrow stripes over them were tried as well, but left 4 gcell edges over capacity on M6 over the east memory, so they keep the wide ones. The kit's deck passed on the last layout (``signoff run --only drc``, 58 of 289 windows, as in every run). M6 and M7 still carry no straps, so the trunk tracks stay free.

The drop rests on the specification's macro powers and on typical-only macro models, so it is an estimate. The final layout's figures are in the table of runs.
