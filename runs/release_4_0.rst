Release 4.0
===========

Release 4.0 adds the level ``solent_sic_fast``, the L closed at 1228.8 MHz (813.802 ps) with the function of release 3.1, on the L's outline, pins and pin order. Its sources are the released RTL, reference model and testbench with the clip flag patch applied to a copy with no fuzz, named by the level's own design JSON, and its layout is built by the L's floorplan, power grid, tree and routing scripts from a netlist of its own. ``solent_sic``, ``solent_sic_r`` and both changes of release 3.1 keep their files and sums. No RTL stage was restructured, since no stage of the trial missed the new clock.

Trial with the L's settings
---------------------------

The patched copy was synthesized for 813.802 ps with the L's synthesis settings and taken through the L's block files unchanged but for the clock (a scratch copy of the level's files with the L's ``setup.tcl``, ``eco.tcl`` and ``threshold.tcl``, the router's own extraction and synthesis at the default effort). Scan flops, clock gates, OCV, aging and uncertainty were in. Its worst paths were then read by stage on the sign-off's extraction at SS (``signoff run signoff/solent_sic_fast.toml --only slack -D stage=eco`` on that scratch build, and ``scripts/worst_paths.py`` on its output).

The plan had reckoned that seven stages miss by 44 to 67 ps if nothing changes. That reckoning kept the L's cells. The flow repairs setup after the tree and on the global routes, and those repairs lower the threshold and size the cells of the short paths, so every stage of the trial met the clock before any threshold stage.

.. list-table:: Trial with the L's settings: worst setup slack of each stage at SS on the sign-off's extraction, ECO stage, mode func
   :header-rows: 1

   * - Limited by
     - Slack (ps)
     - End point
   * - multiplier, carry-propagate add
     - +23.9
     - ``g_lane[7].u_lane.u_cmul.product_q[23]``
   * - multiplier, behind the stream select
     - +25.7
     - ``g_lane[9].u_lane.u_cmul.ad_high[16]``
   * - accumulator add
     - +26.0
     - ``g_lane[6].u_lane.sum_q[28]``
   * - multiplier, from the bank read data
     - +26.4
     - ``g_lane[2].u_lane.u_cmul.ac_low[17]``
   * - tree adder
     - +43.4
     - ``u_tree_q.tree_sum[23]``
   * - residual subtract and saturate
     - +49.4
     - ``u_residual.residual[12]``
   * - clip register (``u_residual.clip``)
     - +72.9
     - ``u_residual.clip``
   * - tap update and bank inputs
     - +71.7
     - ``g_lane[0].u_lane.u_tap_bank.write_data[43]``
   * - control logic
     - +92.3
     - ``g_lane[9].u_lane.u_tap_bank.write_data[7]``
   * - macro clock gate enable
     - +122.0
     - ``g_lane[3].u_lane.u_tap_bank.u_macro_clock_gate/ENA``
   * - register port logic
     - +132.6
     - ``u_align.g_stream[1].u_memory.address[7]``
   * - port budget
     - +142.1
     - ``u_sequencer.u_output.credits[1]``
   * - arm-to-elbow transport across the L
     - +403.7
     - ``u_tree_q.vector[4][28]``
   * - macro inputs
     - +418.9
     - ``g_lane[6].u_lane.u_tap_bank.u_macro/wdata_in[37]``
   * - macro read
     - +474.6
     - ``g_lane[2].u_lane.u_history_bank.rdata[55]``

Hold at FF was +8.6 ps. The flow's own figures on that layout, on the router's extraction, were +24.8 ps after the tree, +17.3 ps after routing and +17.3 ps after the ECO stage, so the flow read the trial 6.6 ps below the sign-off (+17.3 against +23.9 ps). That is the L's kind of gap, larger here than the L's -3.5 ps, and it comes from the router's extraction, as found in release 3.0. The trial's threshold stage then stopped on 291 slew limits of up to 80.5 ps, because the L's ECO stage repairs limits only where its own extraction sees them, and the hand-off extraction sees more. No stage missed by more than 5% of the period, or at all, so the reason that step 3 of the plan asks for to restructure a stage did not arise.

Changes from the trial
----------------------

Each change below answers a cause seen on the trial.

.. list-table::
   :header-rows: 1

   * - Change
     - Cause on the trial
     - Gain and cost on the release layout
   * - Synthesis for delay (the level's ``design.mk``, ``SYNTH_FOR_DELAY``)
     - The multiplier, the carry-propagate add and the accumulator set the slack, and their logic depth comes from synthesis.
     - 41,693 cells and 9,873.3 um2 at synthesis against 43,048 and 9,974.9 um2, SLVT 12.0% of the synthesized cells against 16.2%, and an estimated worst slack of -138.4 ps against -152.7 ps
   * - Routed layout timed on the hand-off extraction, as the derivative's (``extract_timing`` in the level's ``setup.tcl``)
     - The router's extraction read 6.6 ps below the sign-off, and not by the same amount at every endpoint.
     - The flow reads the worst path within 0.02 ps of the sign-off (+0.11 against +0.09 ps), so the threshold floor stands 0.1 ps above the limit
   * - The derivative's ECO stage (limits repaired, sizing up to the floor, drive strength given back on paths with more than 60 ps, hold repaired only at the ends under +9.0 ps)
     - 291 slew limits left for the threshold stage, which refuses to start on them
     - 1 slew repair, 5,476 cells resized (584 up, 4,892 down) and 9 hold buffers in the ECO stage; +19.5 ps and hold +8.8 ps in the flow before the threshold stage
   * - Threshold stage with a floor of +0.1 ps (the limit of 0 ps, the measured gap of -0.02 ps and 0.1 ps for rounding)
     - The clock needs the lower thresholds only on its worst paths.
     - 2,907 cells from SLVT to RVT, 1,370 from SLVT to LVT and 7,255 from LVT to RVT; SLVT from 6,269 to 1,992 cells; setup from +19.50 to +0.11 ps in the flow

Clock arrival was not moved. Every stage met the clock with the tree that the L builds, so no stage had to borrow from a neighbour, and the skew that the plan weighed against a hold margin of a few picoseconds was not spent. The floorplan, spare grid, power grid and tree are the L's (Solent-SIC floorplan, section Faster grade).

Global routing
--------------

The route stage ends global routing with no gcell edge over capacity, as the plan asks of this level, where the L ends with three edges of M6 one track over along a clock trunk:

.. code-block:: text

   [INFO GRT-9038] Overflow: 8 tracks on 8 gcell edges, 0 edges short of tracks.
   [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
   [INFO GRT-0102] Start extra iteration 4/50
   [INFO GRT-0111] Final number of vias: 420689
   M6              421167        103773           24.64%             0 /  0 /  0
   Total          2738940        608798           22.23%             0 /  0 /  0

Detailed routing ends with no violation but the router's 132 markers at the notch pins, which every routed L carries (``tools/README.rst``).

Flow against sign-off
---------------------

``scripts/endpoint_gap.tcl`` on the release layout, with the sign-off's endpoint table of mode func at SS, gives a worst setup slack of +0.090 ps in both, and over the 1,661 endpoints within 60 ps of the worst a median credit of 0.000 ps and a smallest of -0.882 ps, at the port register ``u_sequencer.u_receive.s_axis_rxin_tready`` (+53.4 ps at sign-off). The router's timer in the threshold stage read +0.11 ps, 0.02 ps above the sign-off.

Worst paths
-----------

From the whole sign-off of the working build (``make worst-paths BLOCK=solent_sic_fast``), which the release build repeated with the same sums:

.. list-table:: Worst setup slack of each stage at SS, and the worst hold paths at FF, mode func
   :header-rows: 1

   * - Check
     - Limited by
     - Slack (ps)
     - End point
   * - setup, SS
     - multiplier, from the bank read data
     - +0.1
     - ``g_lane[4].u_lane.u_cmul.bd_high[9]``
   * - setup, SS
     - tree adder
     - +0.1
     - ``u_tree_q.tree_sum[25]``
   * - setup, SS
     - multiplier, behind the stream select
     - +0.2
     - ``g_lane[9].u_lane.u_cmul.bc_low[11]``
   * - setup, SS
     - accumulator add
     - +0.3
     - ``g_lane[1].u_lane.sum_i[15]``
   * - setup, SS
     - multiplier, carry-propagate add
     - +0.4
     - ``g_lane[2].u_lane.u_cmul.product_i[24]``
   * - setup, SS
     - tap update and bank inputs
     - +0.7
     - ``g_lane[0].u_lane.u_tap_bank.write_data[16]``
   * - setup, SS
     - residual subtract and saturate
     - +1.5
     - ``u_residual.residual[6]``
   * - setup, SS
     - clip register
     - +2.0
     - ``u_residual.clip``
   * - setup, SS
     - ``s_axil_aclk``
     - +192.3
     - ``u_regs.cfg_delay[4]``
   * - setup, SS, mode shift
     - port budget
     - +5,289.6
     - ``u_sequencer.u_receive.s_axis_rxin_tready``
   * - hold, FF
     - scan link, no hold buffer
     - +8.5
     - ``u_align.port_word[61]/SI``
   * - hold, FF
     - scan link, no hold buffer
     - +9.0
     - ``u_tree_q.vector[6][5]/SI``
   * - hold, FF
     - register port input, two hold buffers
     - +9.1
     - ``u_regs.write_address[4]``

The threshold stage leaves every stage of the lane and the middle band within a picosecond or two of the floor, as it is meant to. Hold is +20.8 ps at SS and +8.5 ps at FF in both modes, the same in shift with ``scan_en`` high, since the worst ends are scan links.

Against the L
-------------

.. list-table:: The faster grade's release layout against the L of release 2.0
   :header-rows: 1

   * - Figure
     - ``solent_sic`` at 904.224 ps
     - ``solent_sic_fast`` at 813.802 ps
     - Limit of ``solent_sic_fast``
   * - Setup at SS, OCV and aging
     - +21.3 ps
     - +0.09 ps
     - 0 ps
   * - Hold at FF and SS
     - +8.7 and +24.4 ps
     - +8.5 and +20.8 ps
     - 0 ps
   * - Register clock setup
     - +221.6 ps
     - +192.3 ps
     - 0 ps
   * - Cell area, spares included
     - 8,615.7 um2
     - 8,505.9 um2
     - 9,480 um2
   * - Hold buffers
     - 3,343 cells, 266.1 um2
     - 3,803 cells, 305.9 um2
     - counted in the cell area
   * - Power at TT, workload run
     - 194.95 mW
     - 215.98 mW
     - 223.0 mW
   * - Standard-cell leakage at TT and SS
     - 58.3 and 469.1 uW
     - 59.9 and 477.4 uW
     - reported
   * - SLVT share
     - 3.5% of placed cells, 5.7% of instances
     - 3.5% of placed cells (1,992 of 56,488), 6.6% of instances
     - 35% of instances
   * - Port skew
     - 17.4 ps
     - 16.9 ps
     - 40.7 ps
   * - Clock-pin transition, worst at SS, TT and FF
     - 45.1, 35.5 and 31.5 ps
     - 46.4, 36.4 and 33.7 ps
     - 50 ps
   * - Trunk length on M6 and M7
     - 98.8%
     - 98.8%
     - 90%
   * - Static IR drop
     - 1.40% VDD, 1.48% VSS
     - 1.64% (worst rail)
     - 2% per rail
   * - Global route overflow
     - 3 gcell edges
     - none
     - none
   * - Placed cells and routed wire
     - 58,262 cells, 332,217 um
     - 56,488 cells, 348,102 um
     - 
   * - Scan chains
     - 31 chains, 149 to 273 flops
     - 31 chains, 151 to 272 flops
     - 300 flops

The faster grade has fewer placed cells and less cell area than the L, because its netlist was synthesized for delay and its ECO stage gives drive strength back where the paths have room. Its leakage is 1.6 uW higher at TT. Power follows the clock: 215.98 mW is 10.8% above the L's 194.95 mW for a clock 11.1% faster, with the macro power that the limits assume scaled in the same way.

Release build
-------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone at commit 6090f8f with an empty build folder and took 149 min 39 s. It built the three levels and both changes of release 3.1 and gave:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Routed DEF
     - GDS
   * - ``signoff/solent_sic_fast.toml``
     - SIGNOFF PASS, 29 checks passed, every goal met
     - ``aac2e159…``
     - ``e7a84b7d…``
   * - ``signoff/solent_sic.toml``
     - SIGNOFF PASS, 29 checks passed
     - ``22c9e58b…``, as released in 2.0
     - ``eafd9651…``
   * - ``signoff/solent_sic_clip_flag.toml``
     - SIGNOFF OPEN on its setup goal and the frozen check's M1 item, as released in 3.1
     - ``8832ba90…``
     - ``014d9f3f…``
   * - ``signoff/solent_sic_r.toml``
     - SIGNOFF PASS, 29 checks passed
     - ``bb68805d…``, as released in 3.0
     - ``59867a25…``
   * - ``signoff/solent_sic_r_clip_flag.toml``
     - SIGNOFF OPEN on the same two items, as released in 3.1
     - ``c4ac30a1…``
     - ``4a3b14f9…``

Every own check passed on every layout, each also seen to fail on its bad input. The faster grade's synthesized netlist has sha256 ``284e6a4a…``, and the L's ``653bb013…`` as in release 2.0. ``runs/signoff.csv`` now holds the faster grade's figures. ``make gds BLOCK=solent_sic_fast`` in a second fresh clone at commit 6090f8f, with an empty build folder, took 7 min 45 s and gave the same netlist, DEF and GDS.

On that build, pulled forward to commit 82ff5cf, which changes no input of any layout (views, documents and the picture rules of release 3.1), ``signoff run signoff/solent_sic_fast.toml --release`` ended SIGNOFF PASS with 30 checks passed and nothing open, its record check holding the figures to ``runs/signoff.csv``. On the same build at commit 82ff5cf, ``make views``, ``make views BLOCK=solent_sic_r`` and ``make views BLOCK=solent_sic_fast`` built and read back every view of the three levels and both changes (72 min for each block with its change, side by side, and 29 min for the faster grade), every comparison passed and every guard failed on its bad input: the faster grade's abstract equals the L's, and each change's views are held to its base's as run record Release 3.1 describes. CI (``.ci/run`` with an empty HOME) in a clean clone at commit cfda5af ended 20 passed, 0 failed in 22 min 28 s, while the views and the release run shared the machine.

What was not run
----------------

No restructured stage was built, so the level's design JSON carries no define. The plan's skew route was not tried, since no stage needed it. The trial's threshold stage did not finish (291 slew limits), so the trial has no figure after that stage. The leakage and cell-class tables come from the project's own scripts on the release layout, and the power and IR figures rest on the macros' typical-only Liberty and on the macro powers that the limits assume, so they are estimates.
