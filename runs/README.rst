Runs
====

Solent-SIC is built at LANES = 10 on the L-shaped die of 168.264 by 168.48 um and closed at 904.224 ps at SS with the long-life derates. The table holds every run that decided something, with a record of each. Slack is setup at SS and hold at the worst of SS and FF. Figures of the flow's own stages are the router's, those of a sign-off run are the sign-off command's on the extracted layout. Overflow is the global router's count of gcell edges over capacity at the end of its iterations, and DRC the markers left by the detailed router and by the kit's deck.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - Trial synthesis, LANES = 10
     - Synthesis
     - -112.9
     - not given
     - not timed
     - none
     - none
     - 9,824 with macros
     - ``trial_synthesis.rst``
   * - Clock tree trials
     - Clock tree, some routed
     - +19.0 to +31.5
     - 0
     - +10.0
     - none
     - none
     - 13,050 to 13,168 with macros
     - ``clock_tree.rst``
   * - Trunk layers
     - Detailed route
     - +12.1
     - 0
     - +9.8
     - 95
     - 132 router markers
     - 13,206 with macros
     - ``trunk_layers.rst``
   * - First whole sign-off
     - GDS and sign-off
     - +20.5
     - 0
     - +8.7
     - 93
     - 0 (router 0, deck 0)
     - 8,962 cells, 47.6 % utilization
     - ``signoff_first.rst``
   * - Second whole sign-off
     - GDS and sign-off
     - +27.5
     - 0
     - +9.0
     - 88
     - 0 (router 0, deck 0)
     - 9,034 cells, 47.8 % utilization
     - ``signoff_second.rst``
   * - Third whole sign-off
     - GDS and sign-off
     - +22.3
     - 0
     - +9.4
     - 82
     - 0 (router 0, deck 0)
     - 9,013 cells, 47.8 % utilization
     - ``signoff_third.rst``
   * - Dense M8 over the macros (taken back)
     - GDS, grid, routing, power and IR
     - +18.0 (router)
     - 0
     - +9.0 (router)
     - not read
     - 0 (sign-off routing)
     - not read
     - ``ir_macro_straps.rst``
   * - Fourth whole sign-off (M8 every 5.4 um, eight-cut stacks over the macros)
     - GDS and sign-off
     - +21.7
     - 0
     - +9.3
     - not read
     - 0 (router 0, deck 0)
     - 9,015 cells
     - ``ir_macro_pitch.rst``

The fourth whole sign-off, on the layout of commit 83b95a2, ends SIGNOFF PASS: 28 checks pass and the rest are not applicable (frozen, antenna, rebuilt, levels, faults, and record, whose figures it wrote). Static IR drop is 1.95% on VDD and 1.88% on VSS. On the same layout the project's clock-slew check finds one pin over 50 ps at SS (51.4 ps at the clock buffer of one alignment memory), which stays open in signoff/pending. ``signoff.csv`` holds the figures of the fourth run.

The sign-off command compares later runs with ``signoff.csv``. ``solent_sic_routed.png`` is the routed layout of the third run (``make routed-picture``, scaled down), whose power grid had M8 every 10.8 um. The third run ended SIGNOFF OPEN, with the static IR drop as its only open item.

The layout stages run in the router with 8 threads. From the placed database, the clock tree takes about 28 s, routing 15 s (detailed routing 5 s), the ECO stage 10 s and the GDS merge 40 s, so ``make layout`` takes under 2 minutes. A whole sign-off run takes 12 to 14 minutes.
