`timescale 1ns/1ps
module macro_clock_edges
  import sic_pkg::*;
(
  input logic clk,
  input logic counting
);

  // Bound into solent_sic, so the names below are found from the design's own scope. Pin 4l + 0 to 4l + 3 are
  // lane l's history read and write clocks and tap read and write clocks, and the last two the alignment clocks.
  localparam int PINS = 4 * LANES + 2;

  logic [PINS-1:0] pin;
  longint          rises [PINS];
  longint          falls [PINS];
  longint          cycles = 0;

  always @(posedge clk) begin
    if (counting) begin
      cycles++;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_pins
    assign pin[4*l] = g_lane[l].u_lane.u_history_bank.u_macro.rclk;
    assign pin[4*l+1] = g_lane[l].u_lane.u_history_bank.u_macro.wclk;
    assign pin[4*l+2] = g_lane[l].u_lane.u_tap_bank.u_macro.rclk;
    assign pin[4*l+3] = g_lane[l].u_lane.u_tap_bank.u_macro.wclk;
  end

  for (genvar t = 0; t < 2; t++) begin : g_stream_pins
    assign pin[4*LANES+t] = u_align.g_stream[t].u_memory.u_macro.clk;
  end

  // an edge from or to x counts, as it does at a real pin
  for (genvar p = 0; p < PINS; p++) begin : g_count
    initial begin
      rises[p] = 0;
      falls[p] = 0;
    end

    always @(posedge pin[p]) begin
      if (counting) begin
        rises[p]++;
      end
    end

    always @(negedge pin[p]) begin
      if (counting) begin
        falls[p]++;
      end
    end
  end

  function automatic string pin_name(int p);
    string banks [2] = '{"history", "tap"};
    string ports [2] = '{"rclk", "wclk"};
    if (p >= 4 * LANES) begin
      return $sformatf("u_align.g_stream[%0d].u_memory.u_macro clk", p - 4 * LANES);
    end
    return $sformatf("g_lane[%0d].u_lane.u_%s_bank.u_macro %s", p / 4, banks[p % 4 / 2], ports[p % 2]);
  endfunction

  // one line a pin, the rising edges per core cycle of each kind of pin, and the pins that saw any edge
  function automatic int report();
    string kinds [5] = '{"history bank rclk", "history bank wclk", "tap bank rclk", "tap bank wclk", "alignment memory clk"};
    longint kind_rises [5] = '{default: 0};
    int kind_pins [5] = '{default: 0};
    int clocked = 0;
    for (int p = 0; p < PINS; p++) begin
      int kind = (p >= 4 * LANES) ? 4 : p % 4;
      $display("pin %s rises %0d falls %0d", pin_name(p), rises[p], falls[p]);
      kind_rises[kind] += rises[p];
      kind_pins[kind]++;
      if (rises[p] + falls[p] > 0) begin
        clocked++;
      end
    end
    for (int k = 0; k < 5; k++) begin
      $display("pins %-22s %3d %10d cycles %7.4f", kinds[k], kind_pins[k], cycles,
               real'(kind_rises[k]) / real'(kind_pins[k] * cycles));
    end
    return clocked;
  endfunction

endmodule
