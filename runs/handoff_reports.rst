Hand-off reports
================

These excerpts come from ``make reports`` on the routed database ``build/threshold/solent_sic.def`` (sha256 ``22c9e58b6034d7d7b25393a745fffa6f8a655a7308d2946c83df8cc8e29e5112``),
with the repository at commit 0c7a44f, on 2026-12-26 11:55.
Timing and parasitics were extracted afresh from that layout, and the static IR drop is that of the
sign-off run in ``build/signoff/solent_sic``, which judged the same file. The full reports stand beside this file.

Timing, mode func
-----------------

From ``timing_func.rpt``.

.. code-block:: text

   == summary: worst slack in ps
   corner     setup      hold
   SS          21.3      24.4
   TT         257.2      14.4
   FF         323.9       8.7

   == port paths by interface: worst slack in ps, setup and hold at each corner
   interface              direction ports   SS setup      hold   TT setup      hold   FF setup      hold
   transmit reference     input        65      286.3      54.3      377.8      28.7      424.6      15.1
   transmit reference     output        1      324.4     184.3      401.8     122.0      444.8      87.3
   receive in             input        65      130.7      35.7      257.2      18.0      323.9      11.0
   receive in             output        1      328.1     143.1      393.5      91.8      430.4      62.8
   cancelled receive out  input         1      167.2      45.9      279.9      29.5      339.9      20.1
   cancelled receive out  output       65      302.8     115.2      377.4      73.2      419.8      48.8
   AXI4-Lite              input        66      468.7      33.7      563.5      18.1      616.1      10.4
   AXI4-Lite              output       41      516.3     123.4      601.3      80.4      648.7      55.0
   core reset and scan    input        33      239.8      41.6      326.3      22.0      368.2      12.7
   core reset and scan    output       31      235.6     105.0      330.3      72.5      382.7      51.2

   == SS: tree of clk, mean arrival at its registers 256.3 ps
   == SS: tree of s_axil_aclk, mean arrival at its registers 277.7 ps
   == TT: tree of clk, mean arrival at its registers 189.7 ps
   == TT: tree of s_axil_aclk, mean arrival at its registers 205.0 ps
   == FF: tree of clk, mean arrival at its registers 152.5 ps
   == FF: tree of s_axil_aclk, mean arrival at its registers 162.2 ps

Timing, mode shift
------------------

From ``timing_shift.rpt``.

.. code-block:: text

   == summary: worst slack in ps
   corner     setup      hold
   SS        5323.6      31.8
   TT        5448.4      14.3
   FF        5514.9       7.1

   == port paths by interface: worst slack in ps, setup and hold at each corner
   interface              direction ports   SS setup      hold   TT setup      hold   FF setup      hold
   transmit reference     input        65     5434.0      50.4     5523.7      25.1     5570.3      11.2
   transmit reference     output        1     5455.5     188.2     5534.6     125.7     5577.8      91.2
   receive in             input        65     5323.6      31.8     5448.4      14.3     5514.9       7.1
   receive in             output        1     5504.4     146.9     5571.5      95.5     5608.6      66.7
   cancelled receive out  input         1     5360.1      42.1     5471.1      25.8     5530.9      16.2
   cancelled receive out  output       65     5479.1     119.0     5555.4      76.8     5598.0      52.7
   AXI4-Lite              input        66     5409.3      32.0     5504.0      17.0     5556.5       9.6
   AXI4-Lite              output       41     5456.6     125.1     5541.7      81.5     5589.2      55.8
   core reset and scan    input        33     5439.1      37.8     5533.1      18.3     5578.7       8.8
   core reset and scan    output       31     5491.7     110.7     5563.7      76.1     5601.1      57.0

   == SS: tree of clk, mean arrival at its registers 249.2 ps
   == SS: tree of s_axil_aclk, mean arrival at its registers 277.0 ps
   == TT: tree of clk, mean arrival at its registers 184.6 ps
   == TT: tree of s_axil_aclk, mean arrival at its registers 204.6 ps
   == FF: tree of clk, mean arrival at its registers 148.4 ps
   == FF: tree of s_axil_aclk, mean arrival at its registers 161.9 ps

Clock-pin transition
--------------------

From ``clock_slew.rpt``.

.. code-block:: text

   PASS clock_slew: func ss, 11794 clock-tree pins, worst 45.2 ps at g_lane\[1\].u_lane.u_gate.u_icg_leaf123/CLK (ICGx4_ASAP7_75t_R)
   PASS clock_slew: func ff, 11794 clock-tree pins, worst 31.8 ps at g_lane\[1\].u_lane.u_gate.u_icg_leaf123/CLK (ICGx4_ASAP7_75t_R)
   PASS clock_slew: func tt, 11794 clock-tree pins, worst 35.7 ps at g_lane\[1\].u_lane.u_gate.u_icg_leaf123/CLK (ICGx4_ASAP7_75t_R)
     none
   PASS clock_slew: shift ss, 11794 clock-tree pins, worst 45.2 ps at g_lane\[1\].u_lane.u_gate.u_icg_leaf123/CLK (ICGx4_ASAP7_75t_R)
   PASS clock_slew: shift ff, 11794 clock-tree pins, worst 31.8 ps at g_lane\[1\].u_lane.u_gate.u_icg_leaf123/CLK (ICGx4_ASAP7_75t_R)
   PASS clock_slew: shift tt, 11794 clock-tree pins, worst 35.7 ps at g_lane\[1\].u_lane.u_gate.u_icg_leaf123/CLK (ICGx4_ASAP7_75t_R)
     none

Clock trunk layers
------------------

From ``clock_trunks.rpt``.

.. code-block:: text

   clock trunk nets of solent_sic on build/threshold/solent_sic.def, from the clock ports clk s_axil_aclk
   A trunk net drives a buffer, inverter or clock gate of the tree, and a leaf net only register and macro clock pins.
   214 trunk nets, 1507 leaf nets

   the five trunk nets with the lowest share on the trunk layers
   net                                                             M2       M3       M4       M5       M6       M7     total  on_M6_M7
   net100306                                                      0.2      0.0      0.1      0.0      0.7      0.3       1.3     73.4%
   net100310                                                      0.1      0.1      0.0      0.0      0.6      0.3       1.2     76.2%
   net100308                                                      0.0      0.0      0.0      0.0      0.7      0.0       0.8     83.9%
   net100305                                                      0.0      0.0      0.1      0.0      0.2      0.8       1.2     86.1%
   net100307                                                      0.0      0.1      0.1      0.1      1.3      1.2       2.8     88.6%
   all trunk nets                                                15.2     24.0     21.8     25.7   3504.6   3714.9    7306.2     98.8%
   share on M6 and M7: 98.8 % of 7306.2 um, limit 90 %

Static IR drop
--------------

From ``ir.rpt``.

.. code-block:: text

   static IR drop of solent_sic from the sign-off run in build/signoff/solent_sic
   layout build/threshold/solent_sic.def (sha256 22c9e58b6034d7d7b25393a745fffa6f8a655a7308d2946c83df8cc8e29e5112), verdict PASS, ir check pass
   note: static, with ideal supplies: VDD over its 8 pin shapes on M9; VSS over its 8 pin shapes on M9

   limit: 2.0 % of the 0.700 V supply per rail
   rail    worst_drop_mV drop_pct   average_drop_mV   power_mW
   VDD              9.79     1.40              1.30      195.0
   VSS             10.30     1.48              1.39      195.0
   drop/VDD: 1.3986 % (at most 2), 9.79 mV at g_lane[4].u_lane.u_tap_bank.u_macro (80.012, 130.992)
   drop/VSS: 1.4756 % (at most 2), 10.3 mV at g_lane[4].u_lane.u_tap_bank.u_macro (80.012, 130.224)

   worst instances on VDD, by the drop at their worst supply pin
   instance                                         cell                  drop_mV      x_um      y_um
   g_lane[4].u_lane.u_tap_bank.u_macro              fakeregfile_32x46        9.79    80.012   130.992
   g_lane[6].u_lane.u_history_bank.u_macro_rclk_buffer BUFx12f_ASAP7_75t_L      8.48   107.298    27.270
   g_lane[6].u_lane.u_history_bank.u_macro_wclk_buffer BUFx12f_ASAP7_75t_L      8.48   107.298    27.270
   PHY_EDGE_ROW_96_4_Right_1557                     TAPCELL_ASAP7_75t_R      8.43   107.838    27.270
   PHY_EDGE_ROW_97_4_Right_1558                     TAPCELL_ASAP7_75t_R      8.43   107.838    27.270

   worst instances on VSS, by the drop at their worst supply pin
   instance                                         cell                  drop_mV      x_um      y_um
   g_lane[4].u_lane.u_tap_bank.u_macro              fakeregfile_32x46       10.33    80.012   130.224
   g_lane[9].u_lane.u_tap_bank.u_macro              fakeregfile_32x46        9.36   164.144    37.008
   g_lane[2].u_lane.u_tap_bank.u_macro              fakeregfile_32x46        7.75    36.952   130.224
   g_lane[7].u_lane.u_history_bank.u_macro_clock_gate ICGx4_ASAP7_75t_L        7.50   123.795    27.000
   PHY_EDGE_ROW_95_5_Right_1894                     TAPCELL_ASAP7_75t_R      7.49   124.416    27.000

   macro power in the IR run, in mW: the Liberty figure of the workload plus the specification's assumption
   macro                instances   assumed  liberty_mean   ir_run_mean
   fakeregfile_32x46           10      1.20         6.094         7.294
   fakeregfile_64x64           10      1.50         6.097         7.597
   fakeram7_256x32              2      0.80         3.106         3.906

