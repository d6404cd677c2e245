Runs
====

Solent-SIC is built at LANES = 10 on the L-shaped die of 168.264 by 168.48 um (``solent_sic``) and, from release 3.0, on the rectangle of 168.264 by 125.82 um (``solent_sic_r``), closed at 904.224 ps at SS with the long-life derates, and from release 4.0 on the L at 813.802 ps (``solent_sic_fast``). The table holds every run that decided something, with a record of each. Slack is setup at SS and hold at the worst of SS and FF. Figures of the flow's own stages are the router's, those of a sign-off run are the sign-off command's on the extracted layout. Overflow is the global router's count of gcell edges over capacity at the end of its iterations, and DRC the markers of the sign-off routing check and the kit's deck. The detailed router's own 132 markers at the notch pins stand in every routed layout and are the router's fault (``tools/README.rst``). Cell area is that of the standard cells without fill, decap and macros: the sign-off command's ``cell_area_um2`` for a whole sign-off, and the stage's area report less the 4,064 um2 of macros for the earlier runs, which also counts the tap cells (about 117 um2). Utilization, defined once in Solent-SIC floorplan, is given for the released levels in Solent-SIC release notes, section Release 3.0.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - Trial synthesis, LANES = 10
     - Synthesis
     - -112.9
     - not given
     - not timed
     - none
     - none
     - 5,760
     - ``trial_synthesis.rst``
   * - Clock tree trials
     - Clock tree, some routed
     - +19.0 to +31.5
     - 0
     - +10.0
     - none
     - none
     - 8,986 to 9,104
     - ``clock_tree.rst``
   * - Trunk layers
     - Detailed route
     - +12.1
     - 0
     - +9.8
     - 95
     - 132 router markers at the notch pins
     - 9,142
     - ``trunk_layers.rst``
   * - First whole sign-off
     - GDS and sign-off
     - +20.5
     - 0
     - +8.7
     - 93
     - 0 (sign-off routing 0, deck 0)
     - 8,962
     - ``signoff_first.rst``
   * - Second whole sign-off
     - GDS and sign-off
     - +27.5
     - 0
     - +9.0
     - 88
     - 0
     - 9,034
     - ``signoff_second.rst``
   * - Third whole sign-off
     - GDS and sign-off
     - +22.3
     - 0
     - +9.4
     - 82
     - 0
     - 9,013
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
     - 170
     - 0
     - 9,015
     - ``ir_macro_pitch.rst``
   * - Clock stage fixes, alignment memories 21.6 um below the corner, smaller M6 and M7 reserve
     - GDS, own clock slew check
     - +30.6 (router)
     - 0
     - +10.0 (router)
     - 0
     - 132 router markers at the notch pins
     - not read
     - ``clock_slew_margin.rst``, ``route_overflow.rst``
   * - Bank grid of 0.216 um M5 stripes
     - GDS, IR and deck
     - +28.4 (router)
     - 0
     - +9.4 (router)
     - 0
     - 0 (deck)
     - not read
     - ``ir_bank_rails.rst``
   * - Fifth whole sign-off, first from an empty build (commit 6997e55)
     - GDS and sign-off
     - +33.6
     - 0
     - +9.7
     - 0
     - 0
     - 8,556
     - ``signoff_final.rst``
   * - Final whole sign-off from an empty build, south lanes facing west, repeaters on long macro head nets (commit 4fe68a9)
     - GDS and sign-off
     - +21.2
     - 0
     - +8.3
     - 0
     - 0
     - 8,577
     - ``signoff_final.rst``, ``worst_paths.rst``
   * - Release run on the final build (commit 0e59499)
     - Sign-off with the release bars
     - +21.2
     - 0
     - +8.3
     - 0
     - 0
     - 8,577
     - ``signoff_final.rst``
   * - Release 1.1 trial, spares and fixed pins, placement repair without buffering
     - Partial sign-off (slack, power, IR, electrical, clocks, placement)
     - +19.2
     - 0
     - +9.4
     - 0
     - not run
     - 8,661
     - ``release_1_1.rst``
   * - Release 1.1, spares and fixed pins, from an empty build (commit 3382e63)
     - GDS and sign-off
     - +33.0
     - 0
     - +8.9
     - 0
     - 0
     - 9,127
     - ``release_1_1.rst``, ``pin_assignment.rst``
   * - Release 1.2, the output stall flag as a metal-only change of release 1.1, from an empty build (commit 6ab0e07)
     - ECO, GDS and sign-off of both releases
     - +33.0
     - 0
     - +8.9
     - 0
     - 0
     - 9,127
     - ``release_1_2.rst``
   * - Release 1.2 rebuilt from commit 23800db, the baseline of release 2.0
     - GDS and sign-off of the change (lock fails on the locked testbench)
     - +33.0
     - 0
     - +8.9
     - 0
     - 0
     - 9,127
     - ``release_2_0.rst``
   * - Release 2.0 trials: setup repair at placement, mask ties, recovery at global route, synthesis without SLVT, threshold order
     - GDS, some with sign-off
     - +15.6 to +30.2 (flow)
     - 0
     - +7.7 to +10.1 (flow)
     - not read
     - not run
     - 8,566 to 9,335
     - ``release_2_0.rst``
   * - Release 2.0, from an empty build (commit 0f49541)
     - GDS and sign-off
     - +21.3
     - 0
     - +8.7
     - 3
     - 0
     - 8,616
     - ``release_2_0.rst``
   * - Release 3.0, the L through the flow's split by block and the Liberty lists (commits 3566be1 to f9361b1)
     - GDS
     - +17.6 (flow)
     - 0
     - +7.8 (flow)
     - 3
     - not run
     - 8,616 (same DEF as release 2.0)
     - ``release_3_0.rst``
   * - Derivative floorplan trials 1 to 9, on the router's extraction
     - Placement, some GDS
     - +8.4 to +17.9 (flow)
     - 0
     - +6.4 to +10.5 (flow)
     - 0 to 12 before detailed routing
     - not run
     - 8,659 to 8,717
     - ``release_3_0.rst``, Solent-SIC floorplan
   * - Derivative, first layout, floor +17.7 ps on the router's extraction (commit 37a6552)
     - GDS, sign-off of slack on the ECO layout
     - +22.8
     - 0
     - +7.7
     - 0
     - not run
     - 8,662
     - ``release_3_0.rst``
   * - Derivative, timed on OpenRCX, floor +21.3 ps
     - GDS, sign-off of slack and electrical
     - +21.3
     - 0
     - +7.6
     - 0
     - not run
     - 8,659
     - ``release_3_0.rst``
   * - Derivative, drive strength given back above 60 ps, hold repaired where missed (commit f9361b1)
     - GDS and sign-off
     - +21.4
     - 0
     - +9.1
     - 0
     - 0
     - 8,459
     - ``release_3_0.rst``
   * - Release 3.0, first release build of both levels (commit eecbd9e), the derivative's pins off the track grid
     - GDS and sign-off of both
     - +21.3 and +21.4
     - 0
     - +8.7 and +9.1
     - 3 and 0
     - 0 (194 router markers at the derivative's pins)
     - 8,616 and 8,459
     - ``release_3_0.rst``
   * - Derivative with its pins on the tracks: six-cut stacks, a 10% reserve on M6 and M7, three-cut stacks, tree buffers every 50 um
     - Route, some GDS
     - +21.3 to +21.4 (flow)
     - 0
     - +8.7 to +9.0 (flow)
     - 3, 1, 0 (routed clock pin 51.5 ps), 1, 1
     - 0
     - about 8,420 to 8,450 (design area less macros and taps)
     - ``release_3_0.rst``
   * - Release 3.0, both levels from an empty build (commit ea6543d)
     - GDS and sign-off of both
     - +21.3 and +21.4
     - 0
     - +8.7 and +8.7
     - 3 and 1
     - 0
     - 8,616 and 8,422
     - ``release_3_0.rst``
   * - Release 3.1, change of both levels, stage 11 tapped through an AND2 (the L) and a copy of it 26 um away (the derivative)
     - Change stage
     - +7.4 and +6.0 (flow)
     - 0
     - +7.8 and +8.7 (flow)
     - none (M2 to M4 only)
     - none
     - 8,616 and 8,422
     - ``release_3_1.rst``
   * - Release 3.1, second result cycle from a spare flop, the L's stage-10 branch from its nearest pin (commit ee7eeb7)
     - Change stage and sign-off of both
     - +19.7 and +19.5
     - 0
     - +8.7 and +8.7
     - none (M2 to M4 only)
     - 4 routing markers on the L (an end-of-line space on M2), 0
     - 8,616 and 8,422
     - ``release_3_1.rst``
   * - Release 3.1, the derivative's I detect tapped at its driver
     - Change stage
     - +18.5 (flow)
     - 0
     - +8.7 (flow)
     - none (M2 to M4 only)
     - none
     - 8,422
     - ``release_3_1.rst``
   * - Release 3.1, both levels and both changes from an empty build (commit 704d296)
     - GDS and sign-off of all four
     - +21.3 and +21.4 (bases), +19.5 and +19.5 (changes)
     - 0
     - +8.7 on all four
     - 3 and 1 (bases), none (changes, M2 to M4 only)
     - 0
     - 8,616 and 8,422
     - ``release_3_1.rst``
   * - Release 4.0, trial of the faster grade with the L's settings at 813.802 ps
     - ECO stage, sign-off slack; threshold stage stopped on 291 slew limits
     - +23.9 (sign-off), +17.3 (flow)
     - 0
     - +8.6 (sign-off)
     - none
     - not run
     - not measured
     - ``release_4_0.rst``
   * - Release 4.0, faster grade with synthesis for delay, the hand-off extraction and the derivative's repair (commit 1e603a9)
     - GDS and sign-off
     - +0.09
     - 0
     - +8.5
     - none
     - 0
     - 8,506
     - ``release_4_0.rst``
   * - Release 4.0, all three levels and both changes from an empty build (commit 6090f8f)
     - GDS and sign-off of all five
     - +0.09 (faster grade); +21.3, +21.4, +19.5 and +19.5 (as released)
     - 0
     - +8.5; +8.7 on the other four
     - none (faster grade); 3 and 1 (bases)
     - 0
     - 8,506; 8,616 and 8,422
     - ``release_4_0.rst``
   * - Release 4.1, faster grade with port gates and the tree enable, no inferred gates (commit a4b9415)
     - GDS, sign-off power, slack and clocks
     - +8.14
     - 0
     - +8.8
     - none
     - not run
     - not read
     - ``release_4_1.rst``
   * - Release 4.1, with the gates that synthesis infers (commit 89fe24d)
     - GDS, sign-off power, slack and clocks
     - +8.28
     - 0
     - +8.3
     - none
     - not run
     - 8,487
     - ``release_4_1.rst``
   * - Release 4.1, with the banks' write registers gated (commit 117f68a)
     - GDS and sign-off
     - +8.09
     - 0
     - +8.0
     - none
     - 0
     - 8,350
     - ``release_4_1.rst``
   * - Release 4.1, all three levels and both changes from an empty build (commit 722474e)
     - GDS and sign-off of all five
     - +8.09 (faster grade); +21.3, +21.4, +19.5 and +19.5 (as released)
     - 0
     - +8.9; +8.7 on the other four
     - none (faster grade); 3 and 1 (bases)
     - 0
     - 8,337; 8,616 and 8,422
     - ``release_4_1.rst``
   * - Release 4.2, first mapping of the adaptation hold, routed beside lane 5's read data (working build)
     - Change stage
     - -1.7 (stage)
     - -2.4 (stage)
     - +8.9
     - none
     - not run
     - 8,337
     - ``release_4_2.rst``
   * - Release 4.2, the change with its keep-out, without resets in the record (working build)
     - Change stage and equivalence
     - +7.7 (stage)
     - 0
     - +8.9
     - none
     - not run
     - 8,337
     - ``release_4_2.rst``
   * - Release 4.2, all six configurations from an empty build (commit 75b65c7, the change again at 4e85d02)
     - GDS and sign-off of all six
     - +8.09 (change and faster grade); +21.3, +21.4, +19.5 and +19.5 (as released)
     - 0
     - +8.9; +8.7 on the L, the derivative and their changes
     - none (faster grade); 3 and 1 (bases)
     - 0
     - 8,337; 8,616 and 8,422
     - ``release_4_2.rst``
   * - Release 4.3, stream reset stage on the derivative with the changed nets on M2 to M7 (working build)
     - Stream reset stage
     - +21.06 (stage, +21.34 before)
     - 0
     - +8.67
     - none
     - 0
     - 8,423
     - ``release_4_3.rst``
   * - Release 4.3, all six configurations from an empty build (commit 94dc88e)
     - GDS and sign-off of all six
     - +21.3, +21.4 and +8.09 (levels); +19.5, +19.5 and +8.09 (changes)
     - 0
     - +8.7, +8.7 and +8.9
     - none (faster grade); 3 and 1 (bases)
     - 0
     - 8,616, 8,423 and 8,338
     - ``release_4_3.rst``

The final whole sign-off of release 1.0 ended SIGNOFF PASS with 29 checks passed and the rest not applicable, and every own check passed. The release run on the same build passed 30 checks with nothing open (``signoff_final.rst``). The whole sign-off of release 1.1 ended SIGNOFF PASS in the same way (``release_1_1.rst``), and ``signoff.csv`` now holds its figures, which later runs are compared with. The whole sign-offs of release 1.1 and of the change of release 1.2 ended SIGNOFF PASS in the release build of release 1.2 (``release_1_2.rst``), and ``signoff.csv`` holds the figures of both configurations. The whole sign-off of release 2.0 ended SIGNOFF PASS with every goal met in its release build (``release_2_0.rst``), and ``signoff.csv`` now holds its figures under ``solent_sic``. The rows of ``solent_sic_stall_flag`` are those that release 1.2 recorded for its change, whose configuration stands at commit 23800db. The whole sign-offs of both levels of release 3.0 ended SIGNOFF PASS with every goal met in its release build (``release_3_0.rst``), and ``signoff.csv`` now holds the figures of ``solent_sic_r`` beside those of ``solent_sic``. The changes of release 3.1 end SIGNOFF OPEN on the setup goal and the frozen check's M1 item (``release_3_1.rst``), and ``signoff.csv`` holds their figures under ``solent_sic_clip_flag`` and ``solent_sic_r_clip_flag``. The whole sign-off of the faster grade of release 4.0 ended SIGNOFF PASS with every goal met in its release build (``release_4_0.rst``), and ``signoff.csv`` now holds its figures under ``solent_sic_fast``. The baseline of release 4.1, release 4.0's power taken apart by group, unit, macro kind and macro clock pin with the duty of every port and register group, stands in ``power_baseline_4_0.rst``. The whole sign-off of release 4.1 of the faster grade (``release_4_1.rst``) renews the figures under ``solent_sic_fast``. The change of release 4.2 ends SIGNOFF OPEN on the frozen check's M1 item alone (``release_4_2.rst``), and ``signoff.csv`` holds its figures under ``solent_sic_fast_clip_hold``. ``solent_sic_fast_clip_hold.png`` marks its new, tapped and rerouted nets over the routed layout (``make clip-hold-picture BLOCK=solent_sic_fast``, scaled down to 800 pixels). The whole sign-offs of release 4.3 (``release_4_3.rst``) renew the figures of all six configurations, the three levels with the stream reset stage and the changes made again on them. ``solent_sic_fast_routed.png`` is the routed layout of the faster grade (``make routed-picture BLOCK=solent_sic_fast``, scaled down to 800 pixels), drawn in the release build of 4.3. ``solent_sic_clip_flag.png`` and ``solent_sic_r_clip_flag.png`` mark the new, tapped and rerouted nets of each change of release 3.1 over its routed layout (``make clip-flag-picture``, commit 9c10418). ``solent_sic_routed.png`` is the routed layout of the L and ``solent_sic_r_routed.png`` that of the derivative, each with the stream reset stage, drawn in the same build (``make routed-picture``, scaled down to 800 pixels), and ``solent_sic_stall_flag.png`` the nets of the change of release 1.2, drawn at commit 23800db.

The layout stages run in the router with 8 threads, the floorplan, placement and threshold stages with 4. From an empty build folder, synthesis takes under a minute and the layout to GDS about 4 minutes, and a whole sign-off run about 16 minutes.
