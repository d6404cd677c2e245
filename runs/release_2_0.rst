Release 2.0
===========

Release 2.0 is a new revision of every mask. The block is synthesized, placed, clocked and routed again with the function, pins and outline of release 1.2, so that it drops into the chip in its place, and with less cell area and less standard-cell leakage. The stall flag of release 1.2 is now part of the RTL, and the testbench is the one that release 1.2 left, locked. The RTL is otherwise unchanged, so no further RTL change needed a reason.

The release build is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder at commit 0f49541::

    PASS  slack        36 of 36 items passed, 202 s
    PASS  power        4 of 4 items passed, 685 s
    PASS  ir           2 of 2 items passed, 754 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       3 of 3 items passed, 46 s
    SIGNOFF PASS solent_sic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The goals read ``cell_area_um2`` 8615.7 (at most 8650), ``setup_slack_func_SS_ns`` 0.021347 (at least 0.0212), ``hold_slack_func_FF_ns`` 0.008692 (at least 0.0083) and ``power_mw`` 194.95 (at most 195.1). The faults of the block are a grade set-up without aging, caught by the grade check, a tap write-back one cycle late, caught by ``readback``, and a status clear that ignores the write data, caught by ``stalls``.

Every own check passed on the 2.0 layout, and each was seen to fail on its bad input. The scan shift covered 31 chains over 8,312 scan flops with the 104 spare flops among them, the four-state reset run passed, the clock slew check read 45.1 ps at SS over 11,794 clock-tree pins, the trunk 98.8% on M6 and M7, the Vt mix 3.5% SLVT of the placed cells, the pin assignment 371 of 371 ports, the floorplan check every rule including the spare rules, and the leakage check 58.3 uW at TT against 62.68 uW. The routed DEF has sha256 ``22c9e58b6034d7d7b25393a745fffa6f8a655a7308d2946c83df8cc8e29e5112`` and the GDS ``eafd9651dec8e592f71879cc6c345b36f6793a661e325f44f6a079b15159ca24``. ``make gds`` in a second fresh clone at the same commit gave the same two sums, as did a first release build at commit a55fc37, whose later changes touched no input of the layout but the threshold stage's end check.

``make views`` and ``make handoff-bad`` on that build, at commit 82780e6, which changes no input of the layout, built and read back every view: the abstract at the routed pins, the four timing views within their limits (958 arcs each), the chain list against the stitch list, the SPEF, both SDC files, the pin table (371 of 371 ports at their assigned places) and the spare map (52 modules of 17 cells, 58,262 standard cells of 8,615.7 um2, 61.7% of the L, 61.3% without the spares). The spare map first failed on the first release build (commit a55fc37), because repair had sized 16 of the 104 spare flops up to SDFHx2 or SDFHx4, and its guard compared cell sizes. It now compares scan flops by function (commit 82780e6). The release run on the same build at commit 0c7a44f ended::

    PASS  faults       3 of 3 items passed, 49 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS solent_sic: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Baseline, release 1.2
---------------------

Release 1.2 was rebuilt from commit 23800db in a clone and build folder of its own, with ``make gds stall-flag`` and the whole sign-off of ``signoff/solent_sic_stall_flag.toml``. The DEF and GDS of both layouts had the sums of the run record of release 1.2 (release 1.2 DEF ``a1801619…dd808328``, GDS ``1d902825…6d30fa6b``). The sign-off passed 30 checks and failed only the lock, since the lock now holds the testbench of release 1.2 as the patch left it, while commit 23800db keeps the unpatched testbench in ``tb/`` and the patched one in its patch. Its figures equal those recorded for release 1.2 (cell area 9,126.8 um2, 195.11 mW, setup +33.0 ps at SS, hold +8.9 ps at FF).

The cells by class come from ``make cell-classes`` on that layout (``REPORT_DEF`` and ``REPORT_SPEF`` of ``build/stall_flag/eco``). A class follows from the name that the flow gives a cell and from the stage that first holds it. Slew repair buffers are those of ``repair_design`` (``load_slew``), setup repair cells those that setup repair inserts or rebuilds (``rebuffer``, ``remap``, ``split``, ``clone``), and tie cells those that repair splits off the synthesized ties. The table counts taps and end caps, so its total is 137.2 um2 over the sign-off's cell area.

.. list-table:: Cells by class, release 1.2
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - RVT / LVT / SLVT
   * - Synthesized logic
     - 31,530
     - 3,522.8
     - 19,316 / 8,605 / 3,609
   * - Scan flops
     - 8,207
     - 2,991.5
     - 8,207 / 0 / 0
   * - Port buffers
     - 343
     - 31.0
     - 343 / 0 / 0
   * - Slew repair buffers
     - 7,662
     - 707.1
     - 5,715 / 1,025 / 922
   * - Setup repair cells
     - 17,739
     - 1,040.2
     - 12,627 / 3,363 / 1,749
   * - Hold buffers
     - 2,629
     - 212.5
     - 2,629 / 0 / 0
   * - Clock tree buffers and gates
     - 1,811
     - 488.0
     - 1,307 / 504 / 0
   * - Tie cells
     - 1,107
     - 48.4
     - 0 / 1,107 / 0
   * - Spares
     - 816
     - 85.4
     - 816 / 0 / 0
   * - Taps and end caps
     - 4,705
     - 137.2
     - 4,705 / 0 / 0
   * - All standard cells
     - 76,549
     - 9,264.0
     - 55,665 / 14,604 / 6,280

.. list-table:: Worst setup slack at SS of the SLVT and LVT cells of release 1.2, on the flow's extraction
   :header-rows: 1

   * - Slack (ps)
     - SLVT cells
     - LVT cells
   * - 20 to 40
     - 374
     - 358
   * - 40 to 80
     - 3,772
     - 6,144
   * - 80 to 160
     - 1,673
     - 5,569
   * - 160 to 320
     - 313
     - 672
   * - Above 320
     - 128
     - 247
   * - Unconstrained
     - 20
     - 1,110

No SLVT or LVT cell of release 1.2 had less than 20 ps, and 4,231 of its 6,280 SLVT cells had more than 40 ps.

.. list-table:: Power at TT on the workload run, release 1.2 (sign-off power)
   :header-rows: 1

   * - Part
     - mW
   * - Internal, switching, leakage
     - 148.32, 15.28, 2.91
   * - Clock, sequential, combinational, macro
     - 10.03, 13.75, 14.65, 156.68
   * - Total
     - 195.11

The first split leaves out the 28.6 mW that the specification assumes for the macros (1.2, 1.5 and 0.8 mW a bank or memory), which the second counts under macro. The leakage of 2.91 mW is almost all the 22 macros' typical-only Liberty. Standard-cell leakage comes from ``make leakage``, which reads one corner a session and sums every cell's Liberty leakage with the macros apart:

.. list-table:: Standard-cell leakage of release 1.2 (``make leakage``)
   :header-rows: 1

   * - Flavour
     - Cells
     - TT (uW)
     - SS (uW)
   * - RVT
     - 50,960
     - 8.18
     - 112.96
   * - LVT
     - 14,604
     - 19.93
     - 192.72
   * - SLVT
     - 6,280
     - 97.26
     - 589.78
   * - All logic cells
     - 71,844
     - 125.37
     - 895.47
   * - Macros, typical-only, apart
     - 22
     - 2,835.8
     - 2,835.8

The target of release 2.0 is therefore at most 62.68 uW at TT. ``make check-leakage`` holds the layout to it, and ``make reports-bad`` sees both report scripts fail on a missing corner, a cell without Liberty and a cell of no class.

Slew repair at placement
------------------------

The place stage log of release 1.2::

    [INFO RSZ-0034] Found 7363 slew violations.
    [INFO RSZ-0038] Inserted 9353 buffers in 7130 nets.

A copy of the place stage that stopped before ``repair_design``, and one that traced each inserted buffer back to the cell that drives its net, gave the causes. At placement 7,346 nets were over 80 ps at SS. The buffers sat on nets driven by scan flops (2,606), inverters, mostly INVx1 (2,524), full adders, FAx1 (2,272), the ``scan_en`` port (700) and buffers (480), and the rest on other gates.

- Every scan flop is SDFHx1, whose QN drove two to eight loads over 10 to 40 um, and the flow's cell list barred every scan flop from repair, so ``repair_design`` could only buffer. Even with the larger scan flops allowed, it buffered rather than sized.
- Synthesis left many inverters at INVx1 and left fan-out trees to layout.
- FAx1 is the kit's only full adder. Its output passes 80 ps at about 2 fF at SS, so a second full adder a few um away already needs a buffer.

The place stage now sizes drivers for their loads before ``repair_design``: each driver whose net breaks 80 ps at SS takes the smallest size of its cell and threshold that meets it, and SDFHx2 to SDFHx4 are no longer barred. On the 2.0 placement 4,030 drivers were sized and 2,653 left to repair, and ``repair_design`` found 2,973 slew violations and inserted 6,899 buffers in 4,816 nets, on nets of full adders (2,318), inverters (1,514), scan flops (1,335), buffers (716) and ``scan_en`` (689). A synthesis with a tighter transition limit (60 ps) gave the same netlist, and one without FAx1 gave 47,950 cells and 855.8 um2 more, so the adders keep their buffers. The scan flop nets with the longest wires at placement (110 to 143 um, four to six loads) are read data registers of one lane's tap bank (``g_lane[0].u_lane.u_tap_bank.rdata[29]``, for example), not registers shared by the lanes, so no fan-out tree was added to the RTL. The search for such a register went no further than the nets of the largest slews and fan-outs.

Setup repair at placement
-------------------------

In release 1.2 setup repair at placement first sized cells, which met every path with ideal clocks (+39.2 ps against the slack that the repair aims to keep). It then tried a round of buffering and kept it because the worst slack gained 0.4 ps (+39.5 ps), for 15,072 buffers and inverters inserted and 1,658 removed. The repair keeps a move whenever the worst slack improves, whether or not a path needs it::

    [INFO RSZ-0040] Inserted 15072 buffers.
    [INFO RSZ-0051] Resized 39635 instances: 8547 up, 0 up match, 2887 down, 28201 VT

Several rules were tried, each through the whole flow (cell area at the end of the flow from the route stage's area report, less macros and taps, the threshold stage not yet in). The kept rule gave 8,616 um2 once the lane modules were chosen inside the rule (section Spare modules).

.. list-table::
   :header-rows: 1

   * - Setup repair at placement
     - Cell area (um2)
     - Setup at SS, flow
     - Kept
   * - Sizing only (``-skip_buffering``), scan flops free to size
     - 8,725
     - +15.6 ps
     - no
   * - Sizing before and after ``repair_design``
     - 8,976
     - +21.2 ps
     - no, the first sizing was taken back and the second buffered
   * - Drivers sized for their loads, then sizing only
     - 8,751
     - +16.9 ps
     - no
   * - The same with every scan flop held to RVT
     - 9,335
     - +25.0 ps
     - no, the repair after the tree then inserted 6,898 cells
   * - The same, then area recovery at placement
     - 8,799
     - +17.4 ps
     - no
   * - Drivers sized for their loads, no setup repair at placement
     - 8,671
     - +17.6 ps
     - yes

With ideal clocks, sizing at placement took the worst slack to +45 ps, about 28 ps more than the tree leaves, and each of those rounds sized cells on paths that the tree then changed. The rule of doc/floorplan.rst, section Placement, is therefore that setup is not repaired at placement. It is repaired once the tree is built and again on the global routes, each time only at endpoints short of a 5 ps margin, and the repair sizes first and buffers only what sizing leaves short. After the tree, 805 endpoints were short, and the repair inserted 3,515 buffers and removed 983. Setup repair cells of the 2.0 layout take 285.7 um2, against 1,040.2 um2 in release 1.2.

Threshold by slack
------------------

The threshold stage (doc/floorplan.rst, section Threshold by slack) runs last, on the routed and repaired layout. On the 2.0 layout it started from +17.56 ps at SS in the flow's timing and 119.9 uW of standard-cell leakage at TT, with 5,401 SLVT and 9,803 LVT logic cells.

Taken in plain order of falling slack, the stage left 2,444 SLVT cells and 64.3 uW, over the target. LVT cells with more slack came first and used up the slack of paths that they share with SLVT cells, and a step from SLVT saves about eight times the leakage of a step from LVT. With SLVT cells first, each flavour still in order of falling slack and under the same guard, 2,044 SLVT cells are left and 58.3 uW, with the worst setup slack unchanged. That order was kept.

The first sign-off of that layout read +21.185 ps at SS, 0.015 ps under the goal, where the flow read +17.57 ps. The gap between the flow's timing and the sign-off's had been measured as -4.2 ps on the worst path before the stage, and was -3.6 ps on the path that the swaps moved. The floor now takes -3.5 ps, so it stands at +17.7 ps, above the layout's own +17.56 ps, and a path below the floor is never slowed. The stage log of the release build::

    setup floor 17.7 ps, worst setup slack at ss 17.6 ps
    2774 registers at ports and macro pins keep their threshold
    14454 cells may take a higher threshold
    swaps: SL->R 2216, SL->L 1137, L->R 5396, undone by floor 6290, undone by transition 2584, restored 0
    worst setup at ss: 17.56 ps before, 17.60 ps after, floor 17.70 ps
    worst hold: 7.8 ps at ff, 24.1 ps at ss
    cells by threshold before: R 43058, L 9803, SL 5401
    cells by threshold after: R 50670, L 5544, SL 2048

Spare modules
-------------

The 48-module grid stays, and two rules follow it on the first placement (doc/floorplan.rst, section Lane and register port modules). The rules moved eight grid modules to another clock and added four, ``spare_lane2_0``, ``spare_lane3_0``, ``spare_lane9_0`` and ``spare_register_port``, 7.1 um2 in all. Lane modules are chosen one module width inside the 21.6 um rule, since a first try that chose them at 21.6 um failed the floorplan check on lane 3 after legalization. The place stage log::

    spares: 52 modules, 48 on the grid, 4 added, 8 moved to another clock; 884 cells, 92.5 um2

Each lane has two or three modules on its own gate within 21.6 um of its densest flop on the placed layout, and the register port module stands 5.0 um from its farthest write address flop and 1.1 um from a write data flop. The delayed first-term flag now takes 33.0 um of new wire in lane 5 and 19.7 um in lane 7, against 164.5 and 89.5 um on the release 1.1 layout (doc/floorplan.rst, section First-term flag delayed by one cycle).

Release 1.2 against release 2.0
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
     - Goal or limit
   * - Cell area (sign-off, spares included)
     - 9,126.8 um2
     - 8,615.7 um2
     - at most 8,650 um2
   * - Synthesized logic, scan flops
     - 3,522.8 and 2,991.5 um2
     - 3,618.8 and 3,152.1 um2
     -
   * - Slew repair buffers, setup repair cells, hold buffers
     - 707.1, 1,040.2 and 212.5 um2 (7,662, 17,739 and 2,629 cells)
     - 627.0, 285.7 and 266.1 um2 (6,543, 3,704 and 3,343 cells)
     -
   * - Clock tree, tie cells, spares, port buffers
     - 488.0, 48.4, 85.4 and 31.0 um2
     - 489.7, 48.4, 93.0 and 34.9 um2
     -
   * - Placed cells
     - 71,844
     - 58,262
     -
   * - Utilization of the L, placed, with and without spares
     - 61.1% and 60.7%
     - 56.8% and 56.4%
     -
   * - Setup at SS, OCV and aging
     - +33.0 ps
     - +21.3 ps
     - at least +21.2 ps
   * - Setup at TT and FF
     - +270.5 and +330.8 ps
     - +257.2 and +323.9 ps
     -
   * - Register clock setup at SS
     - +273.7 ps
     - +221.6 ps
     - at least 0
   * - Hold at SS and FF
     - +32.2 and +8.9 ps
     - +24.4 and +8.7 ps
     - at least +8.3 ps at FF
   * - Scan shift setup and hold
     - +5,345 and +8.9 ps
     - +5,315 and +8.7 ps
     - at least 0
   * - Power at TT, workload run
     - 195.11 mW
     - 194.95 mW
     - at most 195.1 mW
   * - Internal, switching, leakage
     - 148.32, 15.28, 2.91 mW
     - 148.93, 14.55, 2.87 mW
     -
   * - Clock, sequential, combinational, macro
     - 10.03, 13.75, 14.65, 156.68 mW
     - 10.20, 15.85, 12.17, 156.72 mW
     -
   * - Standard-cell leakage at TT and SS
     - 125.37 and 895.47 uW
     - 58.34 and 469.13 uW
     - at most 62.68 uW at TT
   * - SLVT, LVT logic cells
     - 6,280 and 14,604
     - 2,048 and 5,544
     -
   * - SLVT share
     - 8.7% of placed cells
     - 3.5% of placed cells, 5.7% of all instances
     - at most 35%
   * - Worst data transition at SS
     - 71.2 ps
     - 76.5 ps
     - 80 ps
   * - Worst clock-pin transition, SS, TT, FF
     - 45.0, 34.5, 31.1 ps
     - 45.1, 35.5, 31.5 ps
     - 50 ps
   * - Trunk length on M6 and M7
     - 98.7%
     - 98.8%
     - at least 90%
   * - Port skew, ``clk`` and ``s_axil_aclk``
     - 14.9 and 1.5 ps
     - 17.4 ps over 263 port registers and 2.2 ps over 81
     - 45.2 and 90.4 ps
   * - Static IR drop, VDD and VSS
     - 1.40% and 1.47%
     - 1.40% and 1.48%
     - 2%
   * - Wire length
     - 338,074 um
     - 332,217 um
     -
   * - Global route, gcell edges over capacity at the end
     - 0
     - 3, one track each on M6
     - none before detailed routing
   * - Scan chains
     - 31, 155 to 272 flops
     - 31, 149 to 273 flops, 8,312 scan flops with 104 spare flops
     - at most 300
   * - Pin assignment, outline, layers
     - 371 of 371, 28,349 um2, M1 to M7
     - the same
     - as written

The setup margin of release 1.2 (11.7 ps more than release 2.0) bought 511 um2 of cell area, most of it the buffering round at placement, and its leakage. Release 2.0 spends it down to the goal: the worst paths are now the lanes' accumulator adds and partial products, each near +21.3 ps. Sequential power rose by 2.1 mW, since the scan flops are now sized for their loads (SDFHx2 to SDFHx4 where SDFHx1 broke the transition limit), and combinational power fell by 2.5 mW with the buffering round gone.

Tried and not kept
------------------

Each row was built through the whole flow to GDS, and its leakage measured with ``make leakage`` where given. Cell area is that of the route stage's report, less macros and taps.

.. list-table::
   :header-rows: 1

   * - Change
     - Cell area (um2)
     - Leakage at TT (uW)
     - Why it was not kept
   * - One tie cell for the write masks of each bank, in place of the 1,099 that repair makes, and hold repaired to 10 ps on the global routes
     - 8,596
     - 83.2, 74.6 with SLVT first
     - The repairs after the tree left 7,336 SLVT cells and +30.2 ps, which the threshold stage cannot use
   * - The same, with area and power recovery on the global routes down to 15 ps
     - 8,566
     - 77.8, 69.5 with SLVT first
     - Whole sign-off passed at 194.89 mW and +28.3 ps, but the leakage target was missed. With a 10 ps margin the recovery was taken back in full
   * - The same, with synthesis without SLVT cells
     - 8,694
     - 38.7
     - Over the 8,650 um2 goal. The synthesized netlist alone was 157.5 um2 larger
   * - The same, with hold repaired to 5 ps after the tree
     - 8,706
     - not measured
     - Over the area goal, and the routed layout ended at +11.8 ps in the flow, under the threshold stage's floor
   * - The second row with SLVT priced 50% and 200% larger in synthesis
     - 8,758 and 8,814
     - not measured
     - Over the area goal
   * - The kept flow with a setup margin of 8 or 10 ps on the global routes
     - 8,620
     - 71.2
     - The layout ended at +26.3 ps, which left the threshold stage no room

Noted and not run
-----------------

- The global route of the route stage ends with three gcell edges one track over capacity on M6, along the clock trunk ``clknet_3_2_0_clk`` at y = 57 um, where release 1.2 had none. Detailed routing resolved them, and its only markers are the 132 at the notch pins.
- The flow reads the SS and FF Liberty by the first file that a pattern finds, and the kit holds two versions of the FF SIMPLE RVT library. The sign-off command reads its own.
- 16 spare flops were sized up to SDFHx2 or SDFHx4 by the repairs, since spare flops are not dont_touch. Their function is unchanged.
- Power and setup meet their goals by small margins (0.15 mW under 195.1 mW and 0.15 ps over +21.2 ps). The flow is exact at a fixed thread count, so a rebuild gives the same figures, but any change of the flow's inputs can move them.
- Stage run times of a release build on 4 threads (8 for the clock, route and ECO stages), from the dates of the stage databases: synthesis 8 s, floorplan 2 s, place 23 s, clock 24 s, route 17 s, ECO 6 s, threshold 92 s, GDS about 60 s.
