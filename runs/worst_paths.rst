Worst paths
===========

This record lists the worst timing paths of the final whole sign-off run (``make signoff SIGNOFF_ARGS=--record`` from an empty build folder at commit 4fe68a9, section Final whole sign-off of the table of runs). The tables are the output of ``make worst-paths`` (``scripts/worst_paths.py``), which reads the sign-off command's endpoint slacks and path reports for mode func at SS and FF and for mode shift at SS.

Setup at SS is set inside the lanes. Nine of the ten worst endpoints are the write-back registers of lane 8's tap bank (R + 2), launched from ``increment_zero``, the update slice's register that marks a sign product part of zero. The update adds twice the step, or its negative, or nothing, to the tap read at R + 1 and saturates the sum, so this stage holds the select of the addend, a 24-bit add and the saturation, with ``increment_zero`` fanning out to every bit of the addend. One is a partial product behind the stream select (``slot_d3[4]``), which was the worst kind on the fourth layout. The floorplan's long stages are far from critical: the transport from the arms to the tree at the elbow has +456.7 ps, the macro read into its data register +555.5 ps, and the alignment memories' inputs +513.9 ps. The macro figures rest on the typical-only Liberty of the macros with the grade's 1.14 late derate, so they are estimates.

Hold at FF is set by the register port's write data input (+8.3 ps through two hold buffers) and by scan links into registers clocked 31 to 35 ps later than the lane registers that feed them. No hold path is set by a macro.

.. list-table:: Ten worst setup paths at SS and five worst hold paths at FF, mode func
   :header-rows: 1

   * - Check
     - Rank
     - Start point
     - End point
     - Slack (ps)
     - Stage
     - Limited by
   * - setup, SS
     - 1
     - ``g_lane[8].u_lane.u_update.increment_zero[0]/QN``
     - ``g_lane[8].u_lane.u_tap_bank.write_data[17]/D``
     - +21.2
     - read data (R + 1) to tap write-back (R + 2)
     - tap update and bank inputs
   * - setup, SS
     - 2
     - ``g_lane[8].u_lane.u_update.increment_zero[0]/QN``
     - ``g_lane[8].u_lane.u_tap_bank.write_data[12]/D``
     - +22.5
     - read data (R + 1) to tap write-back (R + 2)
     - tap update and bank inputs
   * - setup, SS
     - 3
     - ``g_lane[7].u_lane.slot_d3[4]/QN``
     - ``g_lane[7].u_lane.u_cmul.ac_high[15]/D``
     - +24.4
     - read data (R + 1) to partial products (R + 2)
     - multiplier, behind the stream select
   * - setup, SS
     - 4
     - ``g_lane[8].u_lane.u_update.increment_zero[0]/QN``
     - ``g_lane[8].u_lane.u_tap_bank.write_data[7]/D``
     - +25.2
     - read data (R + 1) to tap write-back (R + 2)
     - tap update and bank inputs
   * - setup, SS
     - 5
     - ``g_lane[8].u_lane.u_update.increment_zero[0]/QN``
     - ``g_lane[8].u_lane.u_tap_bank.write_data[0]/D``
     - +25.4
     - read data (R + 1) to tap write-back (R + 2)
     - tap update and bank inputs
   * - setup, SS
     - 6
     - ``g_lane[8].u_lane.u_update.increment_zero[0]/QN``
     - ``g_lane[8].u_lane.u_tap_bank.write_data[1]/D``
     - +25.4
     - read data (R + 1) to tap write-back (R + 2)
     - tap update and bank inputs
   * - setup, SS
     - 7
     - ``g_lane[8].u_lane.u_update.increment_zero[0]/QN``
     - ``g_lane[8].u_lane.u_tap_bank.write_data[8]/D``
     - +25.5
     - read data (R + 1) to tap write-back (R + 2)
     - tap update and bank inputs
   * - setup, SS
     - 8
     - ``g_lane[8].u_lane.u_update.increment_zero[0]/QN``
     - ``g_lane[8].u_lane.u_tap_bank.write_data[11]/D``
     - +25.7
     - read data (R + 1) to tap write-back (R + 2)
     - tap update and bank inputs
   * - setup, SS
     - 9
     - ``g_lane[8].u_lane.u_update.increment_zero[0]/QN``
     - ``g_lane[8].u_lane.u_tap_bank.write_data[21]/D``
     - +25.9
     - read data (R + 1) to tap write-back (R + 2)
     - tap update and bank inputs
   * - setup, SS
     - 10
     - ``g_lane[8].u_lane.u_update.increment_zero[0]/QN``
     - ``g_lane[8].u_lane.u_tap_bank.write_data[5]/D``
     - +26.4
     - read data (R + 1) to tap write-back (R + 2)
     - tap update and bank inputs
   * - hold, FF
     - 1
     - ``s_axil_wdata[15]``
     - ``u_regs.write_data[15]/D``
     - +8.3
     - port to register port
     - data path, hold buffer chain of 2, 1 logic cells
   * - hold, FF
     - 2
     - ``g_lane[8].u_lane.other_q[12]/QN``
     - ``u_align.g_stream[1].u_memory.write_data[19]/SI``
     - +9.5
     - branch accumulator (R + 4) to alignment
     - scan link, no hold buffer, capture clock +33.1 ps against launch
   * - hold, FF
     - 3
     - ``g_lane[9].u_lane.other_i[20]/QN``
     - ``u_align.g_stream[1].u_memory.write_data[9]/SI``
     - +9.6
     - branch accumulator (R + 4) to alignment
     - scan link, no hold buffer, capture clock +33.1 ps against launch
   * - hold, FF
     - 4
     - ``g_lane[2].u_lane.sum_i[18]/QN``
     - ``u_tree_q.vector[0][10]/SI``
     - +9.6
     - branch accumulator (R + 4) to tree, first level (R + 5)
     - scan link, no hold buffer, capture clock +31.2 ps against launch
   * - hold, FF
     - 5
     - ``g_lane[4].u_lane.slot_d1[1]/QN``
     - ``g_lane[4].u_lane.slot_q[0]/SI``
     - +9.9
     - bank inputs (R - 1) to lane control copy (R - 2)
     - scan link, no hold buffer, capture clock +35.4 ps against launch

.. list-table:: Worst slacks
   :header-rows: 1

   * - Figure
     - Slack (ps)
     - Start point
     - End point
   * - Setup, mode func, SS
     - +21.2
     - ``g_lane[8].u_lane.u_update.increment_zero[0]/QN``
     - ``g_lane[8].u_lane.u_tap_bank.write_data[17]/D``
   * - Hold, mode func, FF
     - +8.3
     - ``s_axil_wdata[15]``
     - ``u_regs.write_data[15]/D``
   * - Setup of ``s_axil_aclk``, mode func, SS
     - +234.0
     - ``scan_in[30]``
     - ``u_regs.write_data[14]``
   * - Setup, mode shift, SS
     - +5336.1
     - ``s_axis_rxin_tvalid``
     - ``u_sequencer.u_receive.s_axis_rxin_tready/D``

.. list-table:: Worst setup slack of each limit, mode func, SS
   :header-rows: 1

   * - Limited by
     - Slack (ps)
     - Start point
     - End point
   * - tap update and bank inputs
     - +21.2
     - ``g_lane[8].u_lane.u_update.increment_zero[0]/QN``
     - ``g_lane[8].u_lane.u_tap_bank.write_data[17]/D``
   * - multiplier, behind the stream select
     - +24.4
     - ``g_lane[7].u_lane.slot_d3[4]/QN``
     - ``g_lane[7].u_lane.u_cmul.ac_high[15]/D``
   * - accumulator add
     - +28.2
     - ``g_lane[5].u_lane.first_d5/QN``
     - ``g_lane[5].u_lane.sum_q[28]/D``
   * - multiplier, carry-propagate add
     - +28.7
     - ``g_lane[3].u_lane.u_cmul.conjugate_q/QN``
     - ``g_lane[3].u_lane.u_cmul.product_i[19]/D``
   * - tree adder
     - +35.1
     - ``u_tree_q.vector[3][8]/QN``
     - ``u_tree_q.tree_sum[19]/D``
   * - multiplier, from the bank read data
     - +43.6
     - ``g_lane[4].u_lane.u_tap_bank.rdata[34]/QN``
     - ``g_lane[4].u_lane.u_cmul.bd_high[16]/D``
   * - residual subtract and saturate
     - +47.2
     - ``u_sequencer.result_stage[11]/QN``
     - ``u_residual.residual[13]/D``
   * - control logic
     - +80.1
     - ``g_lane[6].u_lane.step_q[0]/QN``
     - ``g_lane[6].u_lane.u_tap_bank.write_data[18]/D``
   * - port budget
     - +151.6
     - ``s_axis_rxin_tvalid``
     - ``u_sequencer.u_receive.s_axis_rxin_tready/D``
   * - register port logic
     - +165.3
     - ``u_regs.rb_req/QN``
     - ``u_sequencer.lane_tap_read[8]/D``
   * - macro clock gate enable
     - +266.7
     - ``u_align.arm_valid[0]/QN``
     - ``g_lane[3].u_lane.u_history_bank.u_macro_clock_gate/ENA``
   * - arm-to-elbow transport across the L
     - +456.7
     - ``g_lane[8].u_lane.sum_q[14]/QN``
     - ``u_tree_q.vector[4][14]/D``
   * - macro inputs
     - +513.9
     - ``u_align.g_stream[0].u_memory.write_data[9]/QN``
     - ``u_align.g_stream[0].u_memory.u_macro/wd_in[9]``
   * - macro read
     - +555.5
     - ``g_lane[1].u_lane.u_history_bank.u_macro/rdata_out[44]``
     - ``g_lane[1].u_lane.u_history_bank.rdata[44]/D``
   * - scan link
     - +570.5
     - ``g_lane[1].u_lane.u_tap_bank.rdata[43]/QN``
     - ``g_lane[0].u_lane.step_q[7]/SI``
