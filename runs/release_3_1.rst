Release 3.1
===========

Release 3.1 adds STATUS bit 1, RXOUT_CLIP, to the L of release 2.0 and to the rectangle of release 3.0 as a change in their metal layers, built from their own spare modules. The change may re-cut M2, M3, M4, V1, V2 and V3 alone. This record keeps the readings that chose the mapping, the three mappings that were tried against the setup goal, the sign-off of both changes, their hand-off views and what stays open.

Method
------

Release 1.2 destroyed the wires of every touched net and routed them again, so tapped nets were rerouted whole, a neighbour moved, and two long runs reached M6 and M7: twelve masks were cut again. The stage of release 3.1 routes the changed nets in a scratch copy of the patched layout in which every other net is special, with its shapes held as special wires, and splices the new wires into the patched DEF (Solent-SIC floorplan, section Output clip flag). A tapped net keeps every old wire and gains a branch from one of its old pins.

Four faults of the first runs shaped the stage:

- A branch taken from the nearest old pin of ``_08048_`` on the derivative (``_49449_/B``) ended one end-of-line space short of ``_11956_``, a neighbour's wire end, and the router could not clear it (``Lef58SpacingEndOfLine`` in the scratch report). The mapping names the flop's QN as that branch's start.
- A branch from a flop's scan input found no access point beside the old via (``DRT-0073`` on ``u_regs.write_data[4]/SI``), so scan pins are never taken as the start of a branch.
- With the old pins of a tapped net left unconnected in the scratch copy, the router reported 227 violations between the held wires and those pins. They move with the held wires to the held net now, and the scratch report holds only one short and one small M1 area at each branch start, 21 a block, which are the new via beside the old one on the same pin. The router's own check of the spliced layout, and the sign-off's routing, DRC and LVS checks, find nothing there.
- The branch of ``_17936_`` on the L, from the AND3 input nearest to its flop, ended one end-of-line space from the same net's old wire on M2. The scratch router reported it against the held copy, where it looked like the tap vias' markers, and the whole sign-off's routing check found it on the spliced layout (``Lef58SpacingEndOfLine`` and three ``Lef58EolKeepOut`` at 16.578, 30.087 um). The branch now starts from the net's driver, and the route step reads its marker report and stops on any marker of a changed net or held copy other than the M1 short and area of a tap via. On the old mapping it stops with those three markers.

Readings before the mapping
---------------------------

``scripts/clip_taps.tcl`` read both released layouts on the sign-off's SS extraction (table in Solent-SIC floorplan, section Output clip flag). The residual stage had +24.0 ps on the L and +22.4 ps on the derivative against a goal of +21.2 ps. Each detect is the AO32 that selects the saturation of its part's 15 lower bits, or on the L its buffered copy, so its loads are the multiplexers ahead of the residual register and every path through it is a residual stage path. Stage 11 of the result pipeline selects the receive sample of each branch and lies on the same paths (+27.0 and +26.8 ps). Stage 10 has over 540 ps.

Three mappings
--------------

.. list-table:: Setup at SS of each mapping (ps)
   :header-rows: 1

   * - Mapping
     - Block
     - Stage timing, worst
     - Sign-off, worst
     - Slack through the detects, before and after
   * - Base
     - L / derivative
     - +17.6 / +21.3
     - +21.3 / +21.4
     - 
   * - 1. Both result stages through an AND2 beside their flops, detects' copies tapped
     - L
     - +7.4
     - not run
     - stage 11 18.1 to 7.4, I copy 18.6 to 7.4 (stage timing)
   * - 1. The same with a buffered copy of stage 11, 26 um from the AOI22
     - derivative
     - +6.0
     - not run
     - ``_16532_`` 24.7 to 6.0 (stage timing)
   * - 2. Second result cycle from a spare flop that holds stage 10, detects tapped at the old pin nearest to the module
     - L
     - +13.9
     - +19.5
     - I 24.8 to 20.8, Q 24.5 to 19.5 (sign-off extraction)
   * - 2. The same
     - derivative
     - +19.2
     - +19.5
     - I 24.4 to 19.5, Q 22.4 to 20.3 (sign-off extraction)
   * - 3. As 2, with the I detect's branch from its driver
     - derivative
     - +18.5
     - not run
     - I 24.1 to 18.5 (stage timing)

Any new load on a net of stage 11 costs the residual stage directly, so mapping 2 takes the second result cycle from a spare flop of its own, which holds stage 10 one cycle later and equals stage 11 outside a core reset (Solent-SIC specification, section Output clip flag). The detects cannot be avoided: the qualified clip needs both, the nearest module is 2.5 to 9.1 um from them, and the pin of the AOI22 alone adds about 0.6 fF to a net whose every load is on the stage's worst paths. The worst path of the L's change runs from ``u_sequencer.result_index[1]`` through the Q detect's copy (``rebuffer103057``, 9.3 to 11.4 fF) to ``u_residual.residual[23]``, and that of the derivative through its I detect to ``u_residual.residual[13]``. Mapping 2 is the release. It misses the setup goal by 1.7 ps on both, and both misses stand in tb/pending with this cause. A first sign-off of mapping 2 on the L, with the stage-10 branch from its nearest pin, read +19.7 ps and failed the routing check on that branch (see Method).

Electrical
^^^^^^^^^^

Every changed net was held to its driver's load at 80 ps at SS by the stage's table, and three runs needed a spare buffer or another module:

- The derivative's read decode in ``spare_3_0`` took 33 um from ``_48418_`` and ``_48419_``, and the sign-off's electrical check failed on 7 pins at up to 104.4 ps (``spare_3_0_nor0/A``). The decode moved to ``spare_3_1``, 10 um from its inputs, with a BUFx2 for the decoded read.
- On the L, write data bit 1's flop drove 38 um to the register port module at 88.8 ps. A BUFx4 of ``spare_2_1`` beside the flop drives the run.
- On the derivative, stage 10 inverted took two taps 14 to 17 um away at 82.2 ps. A BUFx2 of ``spare_0_2`` beside the stage flops drives both.

The worst new or tapped net is then 78.0 ps on the derivative (``_08051_``, the core reset copy to its buffer) and 75.8 ps on the L (``_17936_``, stage 10 from its driver), and the sign-off's electrical check passes on both.

Paths of the flag
-----------------

.. list-table:: The flag's paths, stage timing on the changed layouts (ps)
   :header-rows: 1

   * - Path
     - L setup at SS
     - L hold at FF
     - Derivative setup at SS
     - Derivative hold at FF
   * - Residual stage (``u_residual.residual*/D``)
     - +13.9
     - +44.8
     - +19.2
     - +40.4
   * - Detect to the clip register
     - +24.0
     - +48.9
     - +22.2
     - +38.7
   * - Clip register to the flag
     - +601.2
     - +59.5
     - +581.4
     - +56.2
   * - Clear, the write flops to the flag
     - +303.8
     - +111.5
     - +322.5
     - +94.5
   * - Read, the flag to ``u_regs.s_axil_rdata[1]``
     - +583.8
     - +19.9
     - +519.5
     - +56.9

The stage times the L on the router's own extraction, whose gap to the sign-off is given in run record Release 3.0, and the derivative on OpenRCX. On the sign-off's extraction the clip register has +30.2 ps on the L and +22.5 ps on the derivative, the flag's worst path +313.6 and +322.6 ps and read data bit 1's worst path +112.0 and +208.7 ps (``scripts/clip_taps.tcl`` with ``ENDS``).

Sign-off of the changes
-----------------------

Each change has its own configuration, ``signoff/solent_sic_clip_flag.toml`` and ``signoff/solent_sic_r_clip_flag.toml``, with its block's locked limits, the patched copy, the base's four goals, a [frozen] table from the routed release layout and two planted faults. The figures below are those of the release build (section Release build).

.. list-table:: Sign-off of the changes
   :header-rows: 1

   * - Figure
     - ``solent_sic_clip_flag``
     - ``solent_sic_r_clip_flag``
   * - Verdict
     - SIGNOFF OPEN, 28 passed, open: frozen, goals
     - SIGNOFF OPEN, 28 passed, open: frozen, goals
   * - Frozen: ports, clock tree, placement, base layers, pins, pin order, outline, V4 to M9
     - 0 changes
     - 0 changes
   * - Frozen: M1
     - 51 nets with a VIA12 added or removed (tool, tb/pending)
     - 55 nets (tool, tb/pending)
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted, against the stage's count of changed nets
     - 51 of 51
     - 55 of 55
   * - Setup at SS (goal +21.2 ps)
     - +19.5 ps (missed)
     - +19.5 ps (missed)
   * - Hold at FF (goal +8.3 ps)
     - +8.7 ps
     - +8.7 ps
   * - Power at TT (goal 195.1 mW), cell area (goal 8,650 um2)
     - 194.95 mW, 8,615.7 um2, as the base
     - 194.3 mW, 8,422.0 um2, as the base
   * - Equivalence with the patched synthesis
     - 8,325 of 8,325 registers, 108 outputs, 2,586 macro inputs
     - 8,310 of 8,310 registers, 108 outputs, 2,586 macro inputs
   * - Coverage, mutants
     - the same RTL and bench: 98.8% of lines, 97.9% of branches; 28 of 30 and 18 of 20
     - 98.8% of lines, 97.9% of branches; 28 of 30 and 18 of 20, the survivors those of the base
   * - Planted faults
     - both caught, as on the derivative
     - ``spare_connection_moved`` by equivalence (``u_regs.s_axil_rdata[1]``), ``clip_ignores_valid`` by the bench (``reset_both``)

The frozen check files a via under the routing layer that its DEF wire names, which for VIA12 is M1, so every V1 cut that the change adds on a cell pin, or removes from a spare input that leaves its tie, counts as an M1 change. ``make check-masks`` compares the GDS layer by layer with the released GDS and stands in for that item. M1 has 42 more shapes on the L and 44 more on the derivative, and no area of difference on either, since every new VIA12 enclosure lies within its pin.

.. list-table:: Masks that the changes cut again (``make check-masks``)
   :header-rows: 1

   * - Block
     - Layers that differ
     - Count
   * - ``solent_sic``
     - M2, M3, M4, V1, V2, V3
     - 6
   * - ``solent_sic_r``
     - M2, M3, M4, V1, V2, V3
     - 6

Release 1.2 cut twelve.

Hand mutations
^^^^^^^^^^^^^^

Six mutations of the new logic were made by hand in copies of the patched RTL, and each failed ``saturation``, the first run tried: a clip register that takes only the first result cycle, only the second, or only the I part; a clear of bit 1 on data bit 0; a clear that wins over a clip; and read data bit 0 taking the clip flag as well.

Own checks
----------

``make clip-flag-checks`` runs the own checks that read a layout on each changed layout. On the derivative's change in the release build: the scan shift simulation shifted all 31 chains over 8,308 flops, the 100 spare flops among them, with no wrong or unknown bit; no control output unknown after reset; clock-pin transition 46.1 ps at SS; 98.8% of the trunk on M6 and M7; SLVT 6.5% of instances; the grade as set; the latency table; 371 ports at their places and on their tracks; leakage 58.0 uW at TT; 6 masks. The pin track check found no released pin off its track on either base.

Release build
-------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone with an empty build folder, started at commit ef29488. The commits up to 704d296, which change the change stage and the L's mapping and no input of the bases, were pulled into the clone while the L's base was being signed off, before either change stage ran, so the build is that of commit 704d296.

.. list-table:: Release build of release 3.1
   :header-rows: 1

   * - Level
     - Verdict
     - Routed DEF sha256
     - GDS sha256
   * - ``solent_sic``
     - SIGNOFF PASS, 29 passed
     - ``22c9e58b6034d7d7b25393a745fffa6f8a655a7308d2946c83df8cc8e29e5112``, release 2.0
     - ``eafd9651dec8e592f71879cc6c345b36f6793a661e325f44f6a079b15159ca24``, release 2.0
   * - ``solent_sic_clip_flag``
     - SIGNOFF OPEN, 28 passed, open: frozen (M1, tool), goals (setup)
     - ``8832ba9075df4aa9bf61ca82ddefb8e14f4e4b004658dec2bdcd400a508dd4be``
     - ``014d9f3fd8b8f2b9fed5bec9b490f137e605d56109e49dde081c748d9f864625``
   * - ``solent_sic_r``
     - SIGNOFF PASS, 29 passed
     - ``bb68805d5bcccce7c333d9fba679dcc1a6ff31d54d26679b4fc48a0481fbb42b``, release 3.0
     - ``59867a252f376b39bf038078afcae744229a354befecd3be0f74c7e63c5de896``, release 3.0
   * - ``solent_sic_r_clip_flag``
     - SIGNOFF OPEN, 28 passed, open: frozen (M1, tool), goals (setup)
     - ``c4ac30a18331ae25f2391b1a796dccfcd8b4aa5db168dfaa84eb17c6b74f2d6d``
     - ``4a3b14f9700ad6d3aac0f03427ee2eecc72080beec510e65cb90d6ff04bcae01``

``make clip-flag-gds`` for both blocks in another build folder, at commits ee7eeb7 (the derivative) and 8a18341 (the L), gave the same sums for the changes. The synthesized netlist has release 2.0's sum (``653bb013…b7bc743d9``), and the L's threshold stage ended at its floor of +17.70 ps, as in release 2.0. Every own check passed on all four layouts, each base's bad inputs included. The whole build took 109 minutes. CI (``.ci/run``, with an empty HOME) in a clean clone at commit 04677f2 passed 13 steps and failed none in 10 minutes, the patch of release 3.1 with the derivative's change's lock, design and bench among them.

Paths near the worst slack
^^^^^^^^^^^^^^^^^^^^^^^^^^

The change stage lists every endpoint within 10 ps of the base's worst setup slack, on the block's own extraction, with its slack before and after the change (``near_paths.txt``). On the L, 636 endpoints stood there and 24 moved by more than 0.5 ps, every one of them at the residual register, by up to 5.2 ps. On the derivative, 595 stood there and 27 moved by more than 0.5 ps, by up to 4.9 ps, all at the residual register but three: ``u_tree_q.tree_sum[19]`` (-0.84 ps) and ``g_lane[7].u_lane.sum_i[15]`` and ``sum_q[15]`` (-0.71 and -0.52 ps). The report gives their loss but not its cause, a new wire beside one of their nets or the extraction of the wires around the new ones. No path outside the residual stage lost more than 1 ps. The change stage keeps new wires at the router's spacing and does not hold them a free track away from nets on those paths: a rule of one free track on every changed net, tried on the derivative, took the new wire from 452 to 616 um and the core reset copy's branch to 84.7 ps, over the limit, for 0.4 ps of stage timing, and was not kept.

The slack through a tapped net is that of the worst path through its driver, on the block's own extraction, and a dash marks a spare flop's output, which had no timed path before.

.. list-table:: Tapped nets of the L's change (change stage, release build)
   :header-rows: 1

   * - Net
     - Driver
     - Load (fF)
     - Wire (um)
     - Slew at SS (ps)
     - Slack before (ps)
     - Slack after (ps)
   * - ``_17936_``
     - ``_54852_/Y``
     - 4.34
     - 17.2
     - 75.8
     - 555.3
     - 504.6
   * - ``_02173_``
     - ``u_sequencer.result_stage[10]$_SDFF_PP0_/QN``
     - 3.43
     - 14.3
     - 67.7
     - 555.3
     - 504.6
   * - ``spare_0_1_flop0_scan``
     - ``spare_0_1_flop0/QN``
     - 1.55
     - 2.9
     - 41.3
     - -
     - -
   * - ``net103143``
     - ``rebuffer103174/Y``
     - 9.17
     - 15.7
     - 38.2
     - 18.6
     - 14.7
   * - ``net103026``
     - ``rebuffer103057/Y``
     - 11.67
     - 22.5
     - 41.4
     - 19.1
     - 13.9
   * - ``spare_0_2_flop0_scan``
     - ``spare_0_2_flop0/QN``
     - 1.31
     - 1.1
     - 38.3
     - -
     - -
   * - ``_10830_``
     - ``_48318_/Y``
     - 3.95
     - 7.3
     - 37.1
     - 381.2
     - 303.8
   * - ``_11957_``
     - ``_49445_/Y``
     - 4.00
     - 10.5
     - 45.5
     - 429.4
     - 368.1
   * - ``_46422_``
     - ``_79356_/Y``
     - 1.41
     - 2.3
     - 29.9
     - 432.4
     - 368.4
   * - ``_08041_``
     - ``u_regs.write_address[1]$_DFFE_PP_/QN``
     - 3.75
     - 5.5
     - 54.0
     - 472.9
     - 403.4
   * - ``_08049_``
     - ``u_regs.write_address[9]$_DFFE_PP_/QN``
     - 3.79
     - 6.3
     - 54.2
     - 451.5
     - 391.0
   * - ``_08048_``
     - ``u_regs.write_address[8]$_DFFE_PP_/QN``
     - 3.75
     - 5.5
     - 53.6
     - 448.6
     - 393.2
   * - ``_07973_``
     - ``u_regs.write_strobe[0]$_DFFE_PP_/QN``
     - 3.08
     - 9.8
     - 62.4
     - 417.7
     - 396.6
   * - ``_00600_``
     - ``u_regs.write_data[1]$_DFFE_PP_/QN``
     - 4.09
     - 7.9
     - 56.4
     - 1463.0
     - 345.4
   * - ``spare_2_1_flop0_scan``
     - ``spare_2_1_flop0/QN``
     - 2.95
     - 7.7
     - 60.4
     - -
     - -
   * - ``_08051_``
     - ``regs_core_rst_n$_DFF_P_/QN``
     - 3.49
     - 7.3
     - 68.3
     - 256.6
     - 169.2
   * - ``_10930_``
     - ``_48418_/Y``
     - 2.61
     - 5.3
     - 43.5
     - 1109.0
     - 947.2
   * - ``_10949_``
     - ``_48437_/Y``
     - 5.45
     - 17.8
     - 51.3
     - 1028.4
     - 956.1
   * - ``_10922_``
     - ``_48410_/Y``
     - 2.91
     - 7.5
     - 52.3
     - 998.3
     - 921.1
   * - ``_10931_``
     - ``_48419_/Y``
     - 1.75
     - 4.9
     - 33.7
     - 1216.2
     - 1204.0
   * - ``_10943_``
     - ``_48431_/Y``
     - 4.70
     - 8.9
     - 42.3
     - 1098.2
     - 1048.1

.. list-table:: Tapped nets of the derivative's change (change stage, release build)
   :header-rows: 1

   * - Net
     - Driver
     - Load (fF)
     - Wire (um)
     - Slew at SS (ps)
     - Slack before (ps)
     - Slack after (ps)
   * - ``_02173_``
     - ``u_sequencer.result_stage[10]$_SDFF_PP0_/QN``
     - 3.77
     - 14.6
     - 72.5
     - 543.8
     - 514.0
   * - ``_16711_``
     - ``_53818_/Y``
     - 8.86
     - 11.8
     - 63.8
     - 24.1
     - 19.2
   * - ``_16933_``
     - ``_54028_/Y``
     - 9.90
     - 11.1
     - 61.7
     - 22.1
     - 20.2
   * - ``spare_1_2_flop1_scan``
     - ``spare_1_2_flop1/QN``
     - 1.90
     - 6.4
     - 46.0
     - -
     - -
   * - ``spare_1_2_flop0_scan``
     - ``spare_1_2_flop0/QN``
     - 1.40
     - 2.8
     - 39.6
     - -
     - -
   * - ``_10830_``
     - ``_48318_/Y``
     - 3.94
     - 10.9
     - 36.9
     - 371.3
     - 322.5
   * - ``_11957_``
     - ``_49445_/Y``
     - 2.75
     - 5.1
     - 36.1
     - 451.1
     - 406.9
   * - ``_46422_``
     - ``_79356_/Y``
     - 1.13
     - 1.2
     - 26.0
     - 449.3
     - 403.6
   * - ``_08041_``
     - ``u_regs.write_address[1]$_DFFE_PP_/QN``
     - 3.19
     - 3.5
     - 50.0
     - 493.1
     - 440.6
   * - ``_08049_``
     - ``u_regs.write_address[9]$_DFFE_PP_/QN``
     - 3.14
     - 4.3
     - 49.6
     - 468.5
     - 431.4
   * - ``_08048_``
     - ``u_regs.write_address[8]$_DFFE_PP_/QN``
     - 3.27
     - 4.5
     - 50.5
     - 469.4
     - 432.1
   * - ``_07973_``
     - ``u_regs.write_strobe[0]$_DFFE_PP_/QN``
     - 3.69
     - 11.9
     - 71.3
     - 437.1
     - 417.0
   * - ``_00600_``
     - ``u_regs.write_data[1]$_DFFE_PP_/QN``
     - 5.92
     - 25.6
     - 67.0
     - 1488.2
     - 423.4
   * - ``spare_3_2_flop0_scan``
     - ``spare_3_2_flop0/QN``
     - 1.97
     - 2.5
     - 46.8
     - -
     - -
   * - ``_08051_``
     - ``regs_core_rst_n$_DFF_P_/QN``
     - 7.41
     - 17.9
     - 78.0
     - 316.8
     - 212.7
   * - ``_10930_``
     - ``_48418_/Y``
     - 4.05
     - 12.9
     - 65.4
     - 1201.3
     - 1052.5
   * - ``_10949_``
     - ``_48437_/Y``
     - 5.75
     - 16.9
     - 51.7
     - 1163.0
     - 1053.4
   * - ``_10922_``
     - ``_48410_/Y``
     - 8.39
     - 34.5
     - 71.1
     - 1168.2
     - 1064.6
   * - ``_10931_``
     - ``_48419_/Y``
     - 3.44
     - 11.5
     - 57.8
     - 1271.3
     - 1244.7
   * - ``_10943_``
     - ``_48431_/Y``
     - 5.49
     - 13.2
     - 47.7
     - 1189.4
     - 1121.4

Views of the changes
--------------------

.. image:: solent_sic_clip_flag.png

.. image:: solent_sic_r_clip_flag.png

The pictures mark the changed nets of the L (51: 21 new, 21 tapped and 9 that a moved pin left) and of the derivative (55: 24, 20 and 11) over each routed layout in grey, new nets in red, tapped nets in yellow and the nets that a pin left in cyan, most of them module ties (``make clip-flag-picture``, commit 9c10418).

``make views`` and ``make views BLOCK=solent_sic_r`` at commit 18a4223 built the views of both bases and both changes from the layouts of the release build, whose sums are unchanged, and read each back as for the bases. Each change's views are made from its changed layout and its sign-off run, into ``build/BLOCK/clip_flag/views/``, and held to its base's views (``compare/`` in that folder). Every new comparison first failed as expected on a copy of the base's view with one item moved: a pin of the abstract one pitch along x, the first port of the pin table one track along its edge, the first input delay 1 ps later, the first two flops of chain 0 swapped, a spare map with one more inverter taken, and one setup arc of a lone cell 30 ps lower.

.. list-table:: Views of the changes against their bases (``make views``, commit 18a4223)
   :header-rows: 1

   * - View
     - ``solent_sic_clip_flag``
     - ``solent_sic_r_clip_flag``
   * - Abstract
     - Equal to the base's, 373 pins; read back against the changed DEF in both passes
     - Equal, 373 pins; read back in both passes
   * - Pin table
     - Equal, 371 of 371 ports at their assigned places
     - Equal, 371 of 371
   * - Constraints, mode func
     - Commands equal, the same reference registers
     - Commands equal apart from the reference registers of both clocks; the base's stand 0.18 ps (``clk``) and 0.12 ps (``s_axil_aclk``) from the changed layout's mean at the worst corner, against 0.18 and 0.12 ps for its own choice
   * - Constraints, mode shift
     - Commands equal apart from the reference register of ``s_axil_aclk``; the base's stands 0.48 ps from the changed layout's mean at FF, against 0.41 ps for its own choice
     - Commands equal, the same reference registers
   * - Scan chain list
     - Equal, 31 chains over 8,312 flops
     - Equal, 31 chains over 8,308 flops
   * - Spare map
     - 24 cells taken in ``spare_0_1``, ``spare_0_2``, ``spare_2_1`` and ``spare_register_port``, the cells that the mapping connects, and every other module as in the base
     - 27 cells in the six modules of the mapping, as it connects them
   * - Timing views against the base's
     - All four within the limits, 635 of 686 arcs moved at SS, the most by 3.97 ps
     - All four within the limits, 239 of 686 arcs moved at SS, the most by 0.76 ps
   * - Timing views against the changed block and its sign-off
     - All four pass on 958 arcs
     - All four pass on 958 arcs
   * - Netlists
     - 58,262 standard cells and 22 macros, as the base
     - 56,053 standard cells and 22 macros, as the base
   * - Timing reports, mode func
     - +19.5 ps of setup at SS, +8.7 ps of hold at FF
     - +19.5 ps, +8.7 ps
   * - Clock-pin transition and trunk
     - 45.2 ps at SS, 98.8% on M6 and M7
     - 46.1 ps at SS, 98.8%
   * - IR report of the sign-off run
     - VDD 1.40%, VSS 1.48%
     - VDD 1.25%, VSS 1.36%

The abstract of a change lists ``VDD`` and ``VSS`` first, because the changed layout is read back from DEF, so the abstracts are compared pin by pin in any order. Every other line is the base's.

Most timing arcs move by about 0.1 ps, as the mean clock arrivals do. On the L the clock-to-output arcs of ``s_axil_rresp[1]`` move most, 3.97 ps later at SS (2.49 ps at TT and 1.68 ps at FF), because the net into its output buffer, ``net92295``, gains 0.6 fF beside the new wires at the register port (4.00 to 4.60 fF in the views' SPEF). ``scan_out[7]`` follows with 0.92 ps. On the derivative the widest are ``s_axil_rready`` (0.76 ps more setup slack and 0.56 ps less hold slack), ``m_axis_rxout_tdata[46]`` and ``s_axil_awready`` (0.52 and 0.51 ps later) and ``scan_in[17]`` (0.50 ps less hold slack). Each moved arc is listed in ``compare/liberty_VIEW.txt``.

The constraints take as the reference of each clock's port delays the register nearest the clock's mean arrival at every corner. The new wires move the mean arrivals by up to 0.1 ps (``s_axil_aclk`` from 277.7 to 277.8 ps at SS on the L in mode func), and among several thousand registers the nearest changes on such a step. On the L in mode shift the register port's reference moved from ``u_regs.read_error`` to ``u_regs.read_address[1]``. On the derivative in mode func the core clock's moved from ``g_lane[0].u_lane.u_cmul.conjugate_q`` to ``g_lane[0].u_lane.u_cmul.bc_low[8]``, and the register port's from ``u_regs.read_address[5]`` to ``u_regs.read_address[4]``. Every other command of both modes, each port budget among them, is the base's. The registers that the base's constraints name are cells of each change as well, since no cell was added, removed or renamed, so each change is handed the base's constraints, and ``make views`` measures the base's reference registers on the changed layout (``scripts/reference_arrival.tcl``). Each stands within 0.5 ps of the distance at which the changed layout's own choice stands, at every corner (table above), and the run with a margin of -0.01 ps fails as expected. ``make views`` and ``make views BLOCK=solent_sic_r`` then ended without error in the release build of release 4.0 (a fresh clone with an empty build folder, built by ``make signoff`` at commit 6090f8f with both changes at their released sums, and pulled forward to commit 82ff5cf, which changes no layout input), with every comparison of the table above passing and every guard failing on its bad input.

Not checked or left open
------------------------

- The setup goal of both changes (above, tb/pending).
- The frozen check's M1 item (tool, tb/pending), with the mask comparison standing in.
- The mutant draw of the sign-off took no mutant in the new logic, so the hand mutations above stand for it.
