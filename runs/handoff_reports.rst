Hand-off reports
================

These excerpts, written by ``scripts/report_excerpts.tcl``, come from ``make reports`` on the routed database ``build/eco/solent_sic.def`` (sha256 ``aa0634ea21824cb58bbf152862572f2d35cedc60e926cf7d3a514724f8c27887``),
with the repository at commit 0155dfd, on 2026-12-26 02:30.
Timing and parasitics were extracted afresh from that layout, and the static IR drop is that of the
sign-off run in ``build/signoff/solent_sic``, which judged the same file. The full reports stand beside this file.

Timing, mode func
-----------------

From ``timing_func.rpt``.

.. code-block:: text

   == summary: worst slack in ps
   corner     setup      hold
   SS          21.2      34.8
   TT         267.6      17.1
   FF         331.8       8.4

   == port paths by interface: worst slack in ps, setup and hold at each corner
   interface              direction ports   SS setup      hold   TT setup      hold   FF setup      hold
   transmit reference     input        65      288.0      58.8      376.6      32.5      423.4      17.1
   transmit reference     output        1      282.2     222.4      377.1     145.4      430.5     101.3
   receive in             input        65      151.2      44.4      267.6      22.3      331.8      13.7
   receive in             output        1      311.9     157.9      382.8     102.5      422.2      71.0
   cancelled receive out  input         1      160.8      63.8      274.9      37.2      335.9      21.6
   cancelled receive out  output       65      301.3     118.9      374.4      75.7      415.5      51.0
   AXI4-Lite              input        66      494.1      34.8      578.1      17.1      625.3       8.4
   AXI4-Lite              output       41      537.2     121.8      614.8      78.9      658.2      54.1
   core reset and scan    input        33      233.6      44.9      321.5      24.2      366.4      13.4
   core reset and scan    output       31      226.1     119.1      321.8      75.0      373.6      49.5

   == SS: tree of clk, mean arrival at its registers 247.2 ps
   == SS: tree of s_axil_aclk, mean arrival at its registers 261.4 ps
   == TT: tree of clk, mean arrival at its registers 181.8 ps
   == TT: tree of s_axil_aclk, mean arrival at its registers 192.3 ps
   == FF: tree of clk, mean arrival at its registers 144.9 ps
   == FF: tree of s_axil_aclk, mean arrival at its registers 151.6 ps

Timing, mode shift
------------------

From ``timing_shift.rpt``.

.. code-block:: text

   == summary: worst slack in ps
   corner     setup      hold
   SS        5340.3      34.5
   TT        5454.1      16.8
   FF        5517.7       8.1

   == port paths by interface: worst slack in ps, setup and hold at each corner
   interface              direction ports   SS setup      hold   TT setup      hold   FF setup      hold
   transmit reference     input        65     5431.9      60.4     5517.9      34.0     5564.2      18.3
   transmit reference     output        1     5417.1     220.8     5514.6     143.9     5568.6     100.1
   receive in             input        65     5340.3      46.0     5454.1      23.8     5517.7      14.8
   receive in             output        1     5491.9     156.3     5565.4     101.0     5605.4      69.8
   cancelled receive out  input         1     5349.9      65.4     5461.4      38.7     5521.8      22.8
   cancelled receive out  output       65     5481.4     117.3     5557.1      74.2     5598.7      49.8
   AXI4-Lite              input        66     5434.9      34.5     5518.9      16.8     5566.2       8.1
   AXI4-Lite              output       41     5477.3     122.1     5554.9      79.1     5598.2      54.4
   core reset and scan    input        33     5449.9      50.2     5535.1      27.2     5579.5      14.6
   core reset and scan    output       31     5460.3     142.4     5540.3      93.4     5584.2      64.4

   == SS: tree of clk, mean arrival at its registers 245.9 ps
   == SS: tree of s_axil_aclk, mean arrival at its registers 260.7 ps
   == TT: tree of clk, mean arrival at its registers 181.4 ps
   == TT: tree of s_axil_aclk, mean arrival at its registers 192.0 ps
   == FF: tree of clk, mean arrival at its registers 144.8 ps
   == FF: tree of s_axil_aclk, mean arrival at its registers 151.5 ps

Clock-pin transition
--------------------

From ``clock_slew.rpt``.

.. code-block:: text

   PASS clock_slew: func ss, 11857 clock-tree pins, worst 45.2 ps at clkbuf_leaf_135_clk/A (BUFx6f_ASAP7_75t_L)
   PASS clock_slew: func ff, 11857 clock-tree pins, worst 34.4 ps at clkbuf_leaf_107_clk/A (BUFx6f_ASAP7_75t_L)
   PASS clock_slew: func tt, 11857 clock-tree pins, worst 37.2 ps at clkbuf_leaf_107_clk/A (BUFx6f_ASAP7_75t_L)
     none
   PASS clock_slew: shift ss, 11857 clock-tree pins, worst 45.2 ps at clkbuf_leaf_135_clk/A (BUFx6f_ASAP7_75t_L)
   PASS clock_slew: shift ff, 11857 clock-tree pins, worst 34.4 ps at clkbuf_leaf_107_clk/A (BUFx6f_ASAP7_75t_L)
   PASS clock_slew: shift tt, 11857 clock-tree pins, worst 37.2 ps at clkbuf_leaf_107_clk/A (BUFx6f_ASAP7_75t_L)
     none

Clock trunk layers
------------------

From ``clock_trunks.rpt``.

.. code-block:: text

   clock trunk nets of solent_sic on build/eco/solent_sic.def, from the clock ports clk s_axil_aclk
   A trunk net drives a buffer, inverter or clock gate of the tree, and a leaf net only register and macro clock pins.
   296 trunk nets, 1509 leaf nets

   the five trunk nets with the lowest share on the trunk layers
   net                                                             M2       M3       M4       M5       M6       M7     total  on_M6_M7
   net108544                                                      0.2      0.3      0.0      0.0      0.0      0.0       0.5      0.0%
   net108540                                                      0.1      0.0      0.2      0.0      0.8      0.0       1.1     70.7%
   net108542                                                      0.0      0.0      0.0      0.0      0.2      0.3       0.6     88.4%
   g_lane[6].u_lane.u_tap_bank.u_macro_clock_gate_clock           0.1      0.0      0.2      0.0      2.7      0.0       3.0     89.8%
   g_lane[2].u_lane.u_history_bank.u_macro_clock_gate_clock       0.0      0.0      0.1      0.0      0.9      0.7       1.8     90.9%
   all trunk nets                                                18.3     26.4     21.2     26.6   3313.7   4075.1    7481.3     98.8%
   share on M6 and M7: 98.8 % of 7481.3 um, limit 90 %

Static IR drop
--------------

From ``ir.rpt``.

.. code-block:: text

   static IR drop of solent_sic from the sign-off run in build/signoff/solent_sic
   layout build/eco/solent_sic.def (sha256 aa0634ea21824cb58bbf152862572f2d35cedc60e926cf7d3a514724f8c27887), verdict PASS, ir check pass
   note: static, with ideal supplies: VDD over its 8 pin shapes on M9; VSS over its 8 pin shapes on M9

   limit: 2.0 % of the 0.700 V supply per rail
   rail    worst_drop_mV drop_pct   average_drop_mV   power_mW
   VDD              9.79     1.40              1.28      194.0
   VSS             10.30     1.48              1.37      194.0
   drop/VDD: 1.3981 % (at most 2), 9.79 mV at g_lane[4].u_lane.u_tap_bank.u_macro (80.012, 130.992)
   drop/VSS: 1.4753 % (at most 2), 10.3 mV at g_lane[4].u_lane.u_tap_bank.u_macro (80.012, 130.224)

   worst instances on VDD, by the drop at their worst supply pin
   instance                                         cell                  drop_mV      x_um      y_um
   g_lane[4].u_lane.u_tap_bank.u_macro              fakeregfile_32x46        9.79    80.012   130.992
   g_lane[2].u_lane.u_tap_bank.u_macro              fakeregfile_32x46        7.94    36.952   130.992
   g_lane[9].u_lane.u_tap_bank.u_macro              fakeregfile_32x46        7.87   164.144    37.776
   g_lane[3].u_lane.u_tap_bank.u_macro_rclk_buffer  BUFx12f_ASAP7_75t_L      7.81    58.860   138.510
   g_lane[3].u_lane.u_tap_bank.u_macro_wclk_buffer  BUFx12f_ASAP7_75t_L      7.81    58.860   138.510

   worst instances on VSS, by the drop at their worst supply pin
   instance                                         cell                  drop_mV      x_um      y_um
   g_lane[4].u_lane.u_tap_bank.u_macro              fakeregfile_32x46       10.33    80.012   130.224
   g_lane[7].u_lane.u_history_bank.u_macro_rclk_buffer BUFx12f_ASAP7_75t_L      9.92   123.876    25.920
   g_lane[7].u_lane.u_history_bank.u_macro_wclk_buffer BUFx12f_ASAP7_75t_L      9.92   123.876    25.920
   PHY_EDGE_ROW_91_5_Right_1890                     TAPCELL_ASAP7_75t_R      9.87   124.416    25.920
   PHY_EDGE_ROW_92_5_Right_1891                     TAPCELL_ASAP7_75t_R      9.87   124.416    25.920

   macro power in the IR run, in mW: the Liberty figure of the workload plus the specification's assumption
   macro                instances   assumed  liberty_mean   ir_run_mean
   fakeregfile_32x46           10      1.20         6.092         7.292
   fakeregfile_64x64           10      1.50         6.098         7.598
   fakeram7_256x32              2      0.80         3.106         3.906

