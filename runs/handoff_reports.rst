Hand-off reports
================

These excerpts come from ``make reports`` on the routed database ``build/stall_flag/eco/solent_sic.def`` (sha256 ``a18016196637b04948b7726db5edb86051962d843688973615d7ba94dd808328``),
with the repository at commit 304561f, on 2026-12-26 08:08.
Timing and parasitics were extracted afresh from that layout, and the static IR drop is that of the
sign-off run in ``build/signoff/solent_sic_stall_flag``, which judged the same file. The full reports stand beside this file.

Timing, mode func
-----------------

From ``timing_func.rpt``.

.. code-block:: text

   == summary: worst slack in ps
   corner     setup      hold
   SS          33.0      30.7
   TT         270.5      17.4
   FF         331.2       8.9

   == port paths by interface: worst slack in ps, setup and hold at each corner
   interface              direction ports   SS setup      hold   TT setup      hold   FF setup      hold
   transmit reference     input        65      275.6      42.7      364.6      21.7      413.0      11.1
   transmit reference     output        1      299.9     198.5      390.8     129.9      442.0      90.1
   receive in             input        65      161.5      46.0      275.8      22.6      336.5      13.0
   receive in             output        1      302.8     162.3      376.4     105.7      417.9      73.4
   cancelled receive out  input         1      164.8      45.6      276.5      25.8      337.1      17.0
   cancelled receive out  output       65      311.2     114.1      382.3      72.9      422.5      49.0
   AXI4-Lite              input        66      456.0      37.7      556.9      20.0      612.4      11.9
   AXI4-Lite              output       41      540.4     122.2      615.8      78.5      657.7      53.6
   core reset and scan    input        33      243.2      30.7      336.4      17.4      377.4      10.6
   core reset and scan    output       31      161.7     118.9      270.5      75.6      331.2      50.5

   == SS: tree of clk, mean arrival at its registers 249.9 ps
   == SS: tree of s_axil_aclk, mean arrival at its registers 246.9 ps
   == TT: tree of clk, mean arrival at its registers 183.5 ps
   == TT: tree of s_axil_aclk, mean arrival at its registers 181.4 ps
   == FF: tree of clk, mean arrival at its registers 146.1 ps
   == FF: tree of s_axil_aclk, mean arrival at its registers 142.9 ps

Timing, mode shift
------------------

From ``timing_shift.rpt``.

.. code-block:: text

   == summary: worst slack in ps
   corner     setup      hold
   SS        5350.3      35.3
   TT        5463.9      19.8
   FF        5524.1       9.6

   == port paths by interface: worst slack in ps, setup and hold at each corner
   interface              direction ports   SS setup      hold   TT setup      hold   FF setup      hold
   transmit reference     input        65     5419.2      40.4     5507.5      19.8     5555.4       9.6
   transmit reference     output        1     5435.1     200.9     5526.7     131.7     5578.4      91.6
   receive in             input        65     5350.3      43.6     5463.9      20.8     5524.1      11.5
   receive in             output        1     5483.2     164.7     5557.5     107.6     5599.5      75.0
   cancelled receive out  input         1     5353.5      43.3     5464.6      24.0     5524.7      15.5
   cancelled receive out  output       65     5491.6     116.5     5563.4      74.8     5604.1      50.5
   AXI4-Lite              input        66     5396.3      37.8     5497.3      20.1     5552.8      12.0
   AXI4-Lite              output       41     5481.0     122.1     5556.3      78.5     5598.3      53.5
   core reset and scan    input        33     5437.8      35.3     5527.8      20.2     5575.1      11.1
   core reset and scan    output       31     5392.9     135.9     5493.6      87.3     5550.3      59.9

   == SS: tree of clk, mean arrival at its registers 245.9 ps
   == SS: tree of s_axil_aclk, mean arrival at its registers 246.8 ps
   == TT: tree of clk, mean arrival at its registers 181.0 ps
   == TT: tree of s_axil_aclk, mean arrival at its registers 181.4 ps
   == FF: tree of clk, mean arrival at its registers 144.3 ps
   == FF: tree of s_axil_aclk, mean arrival at its registers 143.1 ps

Clock-pin transition
--------------------

From ``clock_slew.rpt``.

.. code-block:: text

   PASS clock_slew: func ss, 11969 clock-tree pins, worst 44.8 ps at g_lane\[7\].u_lane.u_gate.u_icg_leaf85/CLK (ICGx4_ASAP7_75t_R)
   PASS clock_slew: func ff, 11969 clock-tree pins, worst 31.7 ps at clkbuf_leaf_35_clk/A (BUFx6f_ASAP7_75t_L)
   PASS clock_slew: func tt, 11969 clock-tree pins, worst 34.9 ps at clkbuf_leaf_35_clk/A (BUFx6f_ASAP7_75t_L)
     none
   PASS clock_slew: shift ss, 11969 clock-tree pins, worst 44.8 ps at g_lane\[7\].u_lane.u_gate.u_icg_leaf85/CLK (ICGx4_ASAP7_75t_R)
   PASS clock_slew: shift ff, 11969 clock-tree pins, worst 31.7 ps at clkbuf_leaf_35_clk/A (BUFx6f_ASAP7_75t_L)
   PASS clock_slew: shift tt, 11969 clock-tree pins, worst 34.9 ps at clkbuf_leaf_35_clk/A (BUFx6f_ASAP7_75t_L)
     none

Clock trunk layers
------------------

From ``clock_trunks.rpt``.

.. code-block:: text

   clock trunk nets of solent_sic on build/stall_flag/eco/solent_sic.def, from the clock ports clk s_axil_aclk
   A trunk net drives a buffer, inverter or clock gate of the tree, and a leaf net only register and macro clock pins.
   302 trunk nets, 1511 leaf nets

   the five trunk nets with the lowest share on the trunk layers
   net                                                             M2       M3       M4       M5       M6       M7     total  on_M6_M7
   net119646                                                      0.1      0.1      0.0      0.0      0.6      0.2       1.0     79.6%
   net119647                                                      0.1      0.1      0.0      0.0      0.7      0.0       0.8     81.9%
   net119648                                                      0.0      0.1      0.0      0.1      0.7      0.1       1.0     83.4%
   net119649                                                      0.0      0.1      0.0      0.1      0.6      0.7       1.6     84.7%
   g_lane[9].u_lane.u_tap_bank.u_macro_clock_gate_clock           0.0      0.0      0.4      0.0      2.7      0.0       3.2     85.9%
   all trunk nets                                                17.8     27.4     22.6     26.4   3443.4   3617.4    7154.9     98.7%
   share on M6 and M7: 98.7 % of 7154.9 um, limit 90 %

Static IR drop
--------------

From ``ir.rpt``.

.. code-block:: text

   static IR drop of solent_sic_stall_flag from the sign-off run in build/signoff/solent_sic_stall_flag
   layout build/stall_flag/eco/solent_sic.def (sha256 a18016196637b04948b7726db5edb86051962d843688973615d7ba94dd808328), verdict PASS, ir check pass
   note: static, with ideal supplies: VDD over its 8 pin shapes on M9; VSS over its 8 pin shapes on M9

   limit: 2.0 % of the 0.700 V supply per rail
   rail    worst_drop_mV drop_pct   average_drop_mV   power_mW
   VDD              9.78     1.40              1.30      195.0
   VSS             10.30     1.47              1.40      195.0
   drop/VDD: 1.3979 % (at most 2), 9.78 mV at g_lane[4].u_lane.u_tap_bank.u_macro (80.012, 130.992)
   drop/VSS: 1.4743 % (at most 2), 10.3 mV at g_lane[4].u_lane.u_tap_bank.u_macro (80.012, 130.224)

   worst instances on VDD, by the drop at their worst supply pin
   instance                                         cell                  drop_mV      x_um      y_um
   g_lane[4].u_lane.u_tap_bank.u_macro              fakeregfile_32x46        9.78    80.012   130.992
   g_lane[2].u_lane.u_tap_bank.u_macro              fakeregfile_32x46        7.95    36.952   130.992
   g_lane[9].u_lane.u_tap_bank.u_macro              fakeregfile_32x46        7.87   164.144    37.776
   g_lane[8].u_lane.u_tap_bank.u_macro              fakeregfile_32x46        6.97   147.512    37.776
   g_lane[9].u_lane.u_history_bank.u_macro_clock_gate ICGx4_ASAP7_75t_L        6.70   157.059    26.730

   worst instances on VSS, by the drop at their worst supply pin
   instance                                         cell                  drop_mV      x_um      y_um
   g_lane[4].u_lane.u_tap_bank.u_macro              fakeregfile_32x46       10.32    80.012   130.224
   g_lane[9].u_lane.u_tap_bank.u_macro              fakeregfile_32x46        9.36   164.144    37.008
   g_lane[2].u_lane.u_tap_bank.u_macro              fakeregfile_32x46        7.75    36.952   130.224
   g_lane[4].u_lane.u_history_bank.u_macro          fakeregfile_64x64        7.39    78.872   153.312
   g_lane[1].u_lane.u_tap_bank.u_macro              fakeregfile_32x46        7.12    30.818   130.224

   macro power in the IR run, in mW: the Liberty figure of the workload plus the specification's assumption
   macro                instances   assumed  liberty_mean   ir_run_mean
   fakeregfile_32x46           10      1.20         6.091         7.291
   fakeregfile_64x64           10      1.50         6.095         7.595
   fakeram7_256x32              2      0.80         3.106         3.906

