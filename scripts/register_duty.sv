`timescale 1ns/1ps
module register_duty
  import sic_pkg::*;
(
  input logic clk,
  input logic s_axil_aclk
);

  // Bound into solent_sic. Each group counts the edges at which its registers load as the RTL stands, and
  // the edges that bring a value that is used later, where the two differ. Lane groups add up over the lanes.
  typedef enum int {
    LANE_GATE,
    HISTORY_READ_ENABLE,
    HISTORY_WRITE_ENABLE,
    HISTORY_READ_ADDRESS,
    HISTORY_WRITE_WORD,
    TAP_READ_ENABLE,
    TAP_WRITE_ENABLE,
    TAP_READ_ADDRESS,
    TAP_WRITE_WORD,
    ALIGN_CHIP_ENABLE,
    ALIGN_WRITE,
    ALIGN_ADDRESS,
    ALIGN_WRITE_DATA,
    ALIGN_PORT_WORD,
    RECEIVE_PORT_WORD,
    RECEIVE_ENTRIES,
    OUTPUT_PORT_WORD,
    OUTPUT_SPARE_WORD,
    REGS_WRITE_ADDRESS,
    REGS_WRITE_DATA,
    REGS_BANK,
    REGS_READ_SNAPSHOT,
    REGS_READ_DATA,
    REGS_READBACK_REQUEST,
    ADAPT_ERROR_STORE,
    ADAPT_FRAME_SIGNS,
    READBACK_LANE_SELECT,
    READBACK_WORD,
    TREE_CARRY_SAVE,
    TREE_SUM,
    RESIDUAL,
    GROUPS
  } group_t;

  longint core_cycles = 0;
  longint register_cycles = 0;
  longint loads [GROUPS];
  longint needed [GROUPS];
  longint lane_loads [LANES][TAP_WRITE_WORD+1];

  initial begin
    foreach (loads[g]) begin
      loads[g] = 0;
      needed[g] = 0;
    end
    foreach (lane_loads[l, g]) begin
      lane_loads[l][g] = 0;
    end
  end

  always @(posedge clk) begin
    core_cycles++;
  end

  always @(posedge s_axil_aclk) begin
    register_cycles++;
  end

  // lanes, on the lane gate's clock
  for (genvar l = 0; l < LANES; l++) begin : g_lane_count
    logic open;

    assign open = g_lane[l].u_lane.gate_enable === 1'b1;

    always @(posedge clk) begin
      lane_loads[l][LANE_GATE] += open;
      lane_loads[l][HISTORY_READ_ENABLE] += open && g_lane[l].u_lane.u_history_bank.read_enable === 1'b1;
      lane_loads[l][HISTORY_WRITE_ENABLE] += open && g_lane[l].u_lane.u_history_bank.write_enable === 1'b1;
      lane_loads[l][HISTORY_READ_ADDRESS] += open && g_lane[l].u_lane.u_history_bank.ren === 1'b1;
      lane_loads[l][HISTORY_WRITE_WORD] += open && g_lane[l].u_lane.u_history_bank.wen === 1'b1;
      lane_loads[l][TAP_READ_ENABLE] += open && g_lane[l].u_lane.u_tap_bank.read_enable === 1'b1;
      lane_loads[l][TAP_WRITE_ENABLE] += open && g_lane[l].u_lane.u_tap_bank.write_enable === 1'b1;
      lane_loads[l][TAP_READ_ADDRESS] += open && g_lane[l].u_lane.u_tap_bank.ren === 1'b1;
      lane_loads[l][TAP_WRITE_WORD] += open && g_lane[l].u_lane.u_tap_bank.wen === 1'b1;
    end
  end

  // alignment memories, ungated in release 4.0
  for (genvar t = 0; t < 2; t++) begin : g_stream_count
    always @(posedge clk) begin
      loads[ALIGN_CHIP_ENABLE] += u_align.g_stream[t].u_memory.chip_enable === 1'b1;
      loads[ALIGN_WRITE] += u_align.g_stream[t].u_memory.chip_enable === 1'b1
        && u_align.g_stream[t].u_memory.write_enable === 1'b1;
      loads[ALIGN_ADDRESS] += u_align.g_stream[t].u_memory.ce === 1'b1;
      loads[ALIGN_WRITE_DATA] += u_align.g_stream[t].u_memory.ce === 1'b1 && u_align.g_stream[t].u_memory.we === 1'b1;
    end
  end

  // ungated core registers
  logic transmit_taken;
  logic receive_taken;
  logic feeds_carry_save;
  logic feeds_sum;
  logic feeds_result;

  assign transmit_taken = u_sequencer.s_axis_txref_tvalid === 1'b1 && u_sequencer.s_axis_txref_tready === 1'b1;
  assign receive_taken = u_sequencer.s_axis_rxin_tvalid === 1'b1 && u_sequencer.s_axis_rxin_tready === 1'b1;
  assign feeds_carry_save = u_sequencer.result_stage[8] === 1'b1 || u_sequencer.result_stage[9] === 1'b1;
  assign feeds_sum = u_sequencer.result_stage[9] === 1'b1 || u_sequencer.result_stage[10] === 1'b1;
  assign feeds_result = u_sequencer.result_stage[10] === 1'b1 || u_sequencer.result_stage[11] === 1'b1;

  always @(posedge clk) begin
    loads[ALIGN_PORT_WORD]++;
    needed[ALIGN_PORT_WORD] += transmit_taken;
    loads[RECEIVE_PORT_WORD]++;
    needed[RECEIVE_PORT_WORD] += receive_taken;
    loads[RECEIVE_ENTRIES] += u_sequencer.u_receive.accepted === 1'b1;
    loads[OUTPUT_PORT_WORD] += u_sequencer.u_output.rst_n !== 1'b1 || u_sequencer.u_output.m_axis_rxout_tvalid !== 1'b1;
    needed[OUTPUT_PORT_WORD] += u_sequencer.u_output.load === 1'b1;
    loads[OUTPUT_SPARE_WORD] += u_sequencer.u_output.load === 1'b1
      && (u_sequencer.u_output.m_axis_rxout_tvalid === 1'b1 || u_sequencer.u_output.spare_valid === 1'b1);
    loads[ADAPT_ERROR_STORE] += u_adapt.error_write === 1'b1;
    loads[ADAPT_FRAME_SIGNS] += u_adapt.frame_start === 1'b1;
    loads[READBACK_LANE_SELECT] += u_readback.issue === 1'b1;
    loads[READBACK_WORD] += u_readback.in_flight[5] === 1'b1 && u_readback.rb_req === 1'b1;
`ifdef SIC_LOW_POWER
    loads[TREE_CARRY_SAVE] += u_sequencer.tree_load[0] === 1'b1;
    loads[TREE_SUM] += u_sequencer.tree_load[1] === 1'b1;
`else
    loads[TREE_CARRY_SAVE]++;
    loads[TREE_SUM]++;
`endif
    needed[TREE_CARRY_SAVE] += feeds_carry_save;
    needed[TREE_SUM] += feeds_sum;
    loads[RESIDUAL]++;
    needed[RESIDUAL] += feeds_result;
  end

  // register unit, on the register clock
  always @(posedge s_axil_aclk) begin
    loads[REGS_WRITE_ADDRESS] += u_regs.write_address_held !== 1'b1;
    needed[REGS_WRITE_ADDRESS] += u_regs.s_axil_awvalid === 1'b1 && u_regs.s_axil_awready === 1'b1;
    loads[REGS_WRITE_DATA] += u_regs.write_data_held !== 1'b1;
    needed[REGS_WRITE_DATA] += u_regs.s_axil_wvalid === 1'b1 && u_regs.s_axil_wready === 1'b1;
    loads[REGS_BANK] += u_regs.bank_enable === 1'b1;
    needed[REGS_BANK] += u_regs.write_commit === 1'b1;
    loads[REGS_READ_SNAPSHOT] += u_regs.read_state === u_regs.READ_IDLE;
    needed[REGS_READ_SNAPSHOT] += u_regs.read_accept === 1'b1;
    loads[REGS_READ_DATA] += u_regs.respond === 1'b1;
    loads[REGS_READBACK_REQUEST] += u_regs.request_load === 1'b1;
  end

  // a group that loads only with a value in use needs the same count twice
  function automatic longint needed_count(group_t g);
    case (g)
      ALIGN_PORT_WORD, RECEIVE_PORT_WORD, OUTPUT_PORT_WORD, REGS_WRITE_ADDRESS, REGS_WRITE_DATA, REGS_BANK,
      REGS_READ_SNAPSHOT, TREE_CARRY_SAVE, TREE_SUM, RESIDUAL: return needed[g];
      default: return loads[g];
    endcase
  endfunction

  function automatic void report_group(group_t g, string name, string clock, int registers, longint cycles);
    $display("group %-34s %-12s %3d %10d %10d %10d %7.4f %7.4f", name, clock, registers, cycles, loads[g],
             needed_count(g), real'(loads[g]) / real'(registers * cycles), real'(needed_count(g)) / real'(registers * cycles));
  endfunction

  function automatic void report();
    for (int g = LANE_GATE; g <= TAP_WRITE_WORD; g++) begin
      loads[g] = 0;
      for (int l = 0; l < LANES; l++) begin
        loads[g] += lane_loads[l][g];
      end
    end
    $display("cycles clk %0d s_axil_aclk %0d ns %0.3f", core_cycles, register_cycles, $realtime);
    $display("group %-34s %-12s %3s %10s %10s %10s %7s %7s", "name", "clock", "n", "cycles", "loads", "needed",
             "load", "need");
    report_group(LANE_GATE, "lane gate enable", "clk", LANES, core_cycles);
    report_group(HISTORY_READ_ENABLE, "history bank read enable", "lane gate", LANES, core_cycles);
    report_group(HISTORY_WRITE_ENABLE, "history bank write enable", "lane gate", LANES, core_cycles);
    report_group(HISTORY_READ_ADDRESS, "history bank read address", "lane gate", LANES, core_cycles);
    report_group(HISTORY_WRITE_WORD, "history bank write address, data", "lane gate", LANES, core_cycles);
    report_group(TAP_READ_ENABLE, "tap bank read enable", "lane gate", LANES, core_cycles);
    report_group(TAP_WRITE_ENABLE, "tap bank write enable", "lane gate", LANES, core_cycles);
    report_group(TAP_READ_ADDRESS, "tap bank read address", "lane gate", LANES, core_cycles);
    report_group(TAP_WRITE_WORD, "tap bank write address, data", "lane gate", LANES, core_cycles);
    report_group(ALIGN_CHIP_ENABLE, "alignment chip enable", "clk", 2, core_cycles);
    report_group(ALIGN_WRITE, "alignment chip and write enable", "clk", 2, core_cycles);
    report_group(ALIGN_ADDRESS, "alignment address", "clk", 2, core_cycles);
    report_group(ALIGN_WRITE_DATA, "alignment write data", "clk", 2, core_cycles);
    report_group(ALIGN_PORT_WORD, "alignment port word", "clk", 1, core_cycles);
    report_group(RECEIVE_PORT_WORD, "receive port word", "clk", 1, core_cycles);
    report_group(RECEIVE_ENTRIES, "receive entries", "clk", 1, core_cycles);
    report_group(OUTPUT_PORT_WORD, "output port word", "clk", 1, core_cycles);
    report_group(OUTPUT_SPARE_WORD, "output spare word", "clk", 1, core_cycles);
    report_group(REGS_WRITE_ADDRESS, "register write address", "s_axil_aclk", 1, register_cycles);
    report_group(REGS_WRITE_DATA, "register write data and strobe", "s_axil_aclk", 1, register_cycles);
    report_group(REGS_BANK, "register bank", "s_axil_aclk", 1, register_cycles);
    report_group(REGS_READ_SNAPSHOT, "register read address, snapshot", "s_axil_aclk", 1, register_cycles);
    report_group(REGS_READ_DATA, "register read data", "s_axil_aclk", 1, register_cycles);
    report_group(REGS_READBACK_REQUEST, "register readback request", "s_axil_aclk", 1, register_cycles);
    report_group(ADAPT_ERROR_STORE, "adaptation error store", "clk", 1, core_cycles);
    report_group(ADAPT_FRAME_SIGNS, "adaptation frame error signs", "clk", 1, core_cycles);
    report_group(READBACK_LANE_SELECT, "readback lane select", "clk", 1, core_cycles);
    report_group(READBACK_WORD, "readback word", "clk", 1, core_cycles);
    report_group(TREE_CARRY_SAVE, "tree carry-save level", "clk", 1, core_cycles);
    report_group(TREE_SUM, "tree sum", "clk", 1, core_cycles);
    report_group(RESIDUAL, "residual", "clk", 1, core_cycles);
  endfunction

endmodule
