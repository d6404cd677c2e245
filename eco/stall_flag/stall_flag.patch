diff --git a/rtl/sic_pkg.sv b/rtl/sic_pkg.sv
index 0c0abe1..3616345 100644
--- a/rtl/sic_pkg.sv
+++ b/rtl/sic_pkg.sv
@@ -44,6 +44,7 @@ package sic_pkg;
   localparam int REG_CONTROL = 12'h004;
   localparam int REG_STEP = 12'h008;
   localparam int REG_DELAY = 12'h00C;
+  localparam int REG_STATUS = 12'h010;
   localparam int TAP_WINDOW = 12'h400;
   localparam logic [STEP_W-1:0] STEP_RESET = 16'h0100;
 
diff --git a/rtl/sic_regs.sv b/rtl/sic_regs.sv
index 25ec302..977ef0c 100644
--- a/rtl/sic_regs.sv
+++ b/rtl/sic_regs.sv
@@ -1,6 +1,8 @@
 module sic_regs
   import sic_pkg::*;
 (
+  input  logic        clk,
+  input  logic        rxout_stall,
   input  logic        s_axil_aclk,
   input  logic        axil_rst_n,
   input  logic        s_axil_aresetn,
@@ -38,6 +40,7 @@ module sic_regs
   localparam logic [9:0] CONTROL_WORD = 10'(REG_CONTROL / 4);
   localparam logic [9:0] STEP_WORD = 10'(REG_STEP / 4);
   localparam logic [9:0] DELAY_WORD = 10'(REG_DELAY / 4);
+  localparam logic [9:0] STATUS_WORD = 10'(REG_STATUS / 4);
   localparam logic [3:0] TAP_PAGE = 4'(TAP_WINDOW / 256);
   localparam logic [4:0] TAP_PAGE_END = 5'(TAP_WINDOW / 256 + LANES);
   localparam logic [31:0] INFO_VALUE = {8'd0, 8'(CONJ_TAPS), 8'(DIRECT_TAPS), 8'(LANES)};
@@ -157,6 +160,24 @@ module sic_regs
     end
   end
 
+  // Output stall flag, a core register. The clear comes straight from the
+  // register flops and holds for one register cycle, so it acts at two core
+  // edges. The core reset wins over a stall, and a stall over a clear.
+  logic status_clear;
+  logic rxout_stall_seen;
+
+  assign status_clear = write_commit && write_address == STATUS_WORD && write_strobe[0] && write_data[0];
+
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      rxout_stall_seen <= 1'b0;
+    end else if (rxout_stall) begin
+      rxout_stall_seen <= 1'b1;
+    end else if (status_clear) begin
+      rxout_stall_seen <= 1'b0;
+    end
+  end
+
   // read address and register snapshot
   read_state_t read_state;
   logic        read_accept;
@@ -201,6 +222,7 @@ module sic_regs
       CONTROL_WORD: register_value = {31'd0, snapshot_freeze};
       STEP_WORD: register_value = {16'd0, snapshot_step};
       DELAY_WORD: register_value = {24'd0, snapshot_delay};
+      STATUS_WORD: register_value = {31'd0, rxout_stall_seen};
       default: register_value = 32'd0;
     endcase
   end
diff --git a/rtl/solent_sic.sv b/rtl/solent_sic.sv
index 7c5098c..9ed2113 100644
--- a/rtl/solent_sic.sv
+++ b/rtl/solent_sic.sv
@@ -82,6 +82,8 @@ module solent_sic
   logic [TAP_WORD_W-1:0]       rb_data;
 
   sic_regs u_regs (
+    .clk(clk),
+    .rxout_stall(m_axis_rxout_tvalid && !m_axis_rxout_tready),
     .s_axil_aclk(s_axil_aclk),
     .axil_rst_n(axil_rst_n),
     .s_axil_aresetn(s_axil_aresetn),
diff --git a/tb/sic_model.sv b/tb/sic_model.sv
index 21926f6..c604023 100644
--- a/tb/sic_model.sv
+++ b/tb/sic_model.sv
@@ -343,4 +343,131 @@ package sic_model_pkg;
 
   endclass
 
+  // STATUS.RXOUT_STALL, edge by edge, from what is seen at the ports; -1 stands for unknown
+  localparam logic [11:0] STATUS_ADDRESS = 12'h010;
+  localparam int STATUS_HISTORY = 4096;
+
+  class sic_status_model;
+    int flag = -1;
+    int history[STATUS_HISTORY];
+    longint last_edge = -1;
+
+    // core reset: first edge sampled low (k), and the edges at which a released one acts (k + 2 to m + 1)
+    bit core_low = 0;
+    longint reset_from = -1;
+    longint released_from = -1;
+    longint released_until = -1;
+
+    // write halves in progress, and the first core edge of every accepted clear
+    bit address_in = 0;
+    bit data_in = 0;
+    logic [11:0] address;
+    logic [31:0] data;
+    logic [3:0] strobe;
+    longint clear_first[$];
+    longint last_commit = -1;
+    bit register_low = 0;
+    bit first_stall = 0;
+
+    // cases reached: stalls at the two edges of a clear, at k + 1 and k + 2 of a core reset,
+    // and clears accepted at E - 2 and at E of a register reset
+    int clear_stalls[4];
+    int reset_stalls[2];
+    int commits_at_reset[2];
+    int clears = 0;
+
+    function new();
+      foreach (history[i])
+        history[i] = -1;
+      clear_stalls = '{0, 0, 0, 0};
+      reset_stalls = '{0, 0};
+      commits_at_reset = '{0, 0};
+    endfunction
+
+    function bit reset_acts(longint at_edge);
+      if (core_low && at_edge >= reset_from + 2)
+        return 1;
+      return released_from >= 0 && at_edge >= released_from + 2 && at_edge <= released_until;
+    endfunction
+
+    // a register edge: handshakes, and the register reset as sampled there
+    function void register_edge(longint at_edge, bit reset_low, bit address_taken, logic [11:0] address_value,
+                                bit data_taken, logic [31:0] data_value, logic [3:0] strobe_value);
+      if (address_taken) begin
+        address_in = 1;
+        address = address_value;
+      end
+      if (data_taken) begin
+        data_in = 1;
+        data = data_value;
+        strobe = strobe_value;
+      end
+      if (address_in && data_in) begin
+        if (address[11:2] == STATUS_ADDRESS[11:2] && strobe[0] === 1'b1 && data[0] === 1'b1) begin
+          clear_first.push_back(at_edge + 1);
+          clears++;
+        end
+        last_commit = at_edge;
+        address_in = 0;
+        data_in = 0;
+      end
+
+      // a half whose partner was not accepted by the first low edge is dropped
+      if (reset_low && !register_low) begin
+        if (last_commit == at_edge - 2)
+          commits_at_reset[0]++;
+        if (last_commit == at_edge)
+          commits_at_reset[1]++;
+      end
+      if (reset_low) begin
+        address_in = 0;
+        data_in = 0;
+      end
+      register_low = reset_low;
+    endfunction
+
+    // a core edge: clear, then stall, then core reset
+    function void core_edge(longint at_edge, bit reset_low, logic valid, logic ready);
+      int next = flag;
+      bit stall_known = !$isunknown(valid) && !$isunknown(ready);
+      bit stall = stall_known && valid && !ready;
+      if (reset_low && !core_low)
+        reset_from = at_edge;
+      if (!reset_low && core_low) begin
+        released_from = reset_from;
+        released_until = at_edge + 1;
+      end
+      core_low = reset_low;
+
+      while (clear_first.size() != 0 && clear_first[0] + 1 < at_edge)
+        void'(clear_first.pop_front());
+      if (clear_first.size() != 0 && clear_first[0] == at_edge) begin
+        next = 0;
+        first_stall = stall;
+      end else if (clear_first.size() != 0 && clear_first[0] + 1 == at_edge) begin
+        next = 0;
+        clear_stalls[{stall, first_stall}]++;
+        void'(clear_first.pop_front());
+      end
+      if (stall)
+        next = 1;
+      else if (!stall_known && next != 1)
+        next = -1;
+      if (core_low && stall && (at_edge == reset_from + 1 || at_edge == reset_from + 2))
+        reset_stalls[at_edge - reset_from - 1]++;
+      if (reset_acts(at_edge))
+        next = 0;
+      flag = next;
+      history[at_edge % STATUS_HISTORY] = flag;
+      last_edge = at_edge;
+    endfunction
+
+    // the flag as a core edge left it
+    function int after(longint at_edge);
+      if (at_edge < 0 || at_edge > last_edge || at_edge <= last_edge - STATUS_HISTORY)
+        return -1;
+      return history[at_edge % STATUS_HISTORY];
+    endfunction
+  endclass
+
 endpackage
diff --git a/tb/solent_sic_tb.sv b/tb/solent_sic_tb.sv
index 0f14aaa..4f745c4 100644
--- a/tb/solent_sic_tb.sv
+++ b/tb/solent_sic_tb.sv
@@ -70,6 +70,19 @@ module solent_sic_tb;
   logic pin_s_axil_arvalid = 0;
   logic pin_s_axil_rready = 0;
 
+  // sink held by the STATUS tests: tready low, then bit i of the pattern at edge sink_from + i, then high
+  bit sink_held = 0;
+  longint sink_from = NEVER;
+  logic [4:0] sink_pattern = 5'b11111;
+
+  function automatic bit held_ready(longint at_edge);
+    if (at_edge < sink_from)
+      return 0;
+    if (at_edge - sink_from < 5)
+      return sink_pattern[at_edge - sink_from];
+    return 1;
+  endfunction
+
   always @(negedge clk) begin
     pin_rst_n = rst_n;
     pin_s_axil_aresetn = s_axil_aresetn;
@@ -77,7 +90,7 @@ module solent_sic_tb;
     pin_s_axis_txref_tvalid = s_axis_txref_tvalid;
     pin_s_axis_rxin_tdata = s_axis_rxin_tdata;
     pin_s_axis_rxin_tvalid = s_axis_rxin_tvalid;
-    pin_m_axis_rxout_tready = m_axis_rxout_tready;
+    pin_m_axis_rxout_tready = sink_held ? held_ready(cycle) : m_axis_rxout_tready;
     pin_s_axil_awaddr = s_axil_awaddr;
     pin_s_axil_awvalid = s_axil_awvalid;
     pin_s_axil_wdata = s_axil_wdata;
@@ -233,6 +246,22 @@ module solent_sic_tb;
     return axil_reset_start >= 0 && at_cycle >= axil_reset_start && at_cycle <= axil_reset_end + 10;
   endfunction
 
+  // output stall flag, fed from the ports at every edge
+  sic_status_model status = new();
+  int stall_run = 0;
+
+  always @(posedge clk) begin
+    if (cycle % 2 == 0)
+      status.register_edge(cycle, !pin_s_axil_aresetn,
+                           pin_s_axil_awvalid && s_axil_awready === 1'b1, pin_s_axil_awaddr,
+                           pin_s_axil_wvalid && s_axil_wready === 1'b1, pin_s_axil_wdata, pin_s_axil_wstrb);
+    status.core_edge(cycle, !pin_rst_n, m_axis_rxout_tvalid, pin_m_axis_rxout_tready);
+    if (m_axis_rxout_tvalid === 1'b1 && !pin_m_axis_rxout_tready)
+      stall_run++;
+    else
+      stall_run = 0;
+  end
+
   // register model: values after each change, by the edge that made it
   longint snap_cycle[$];
   int snap_control[$];
@@ -849,12 +878,12 @@ module solent_sic_tb;
       end
       if ($isunknown(m_axis_rxout_tdata))
         fail($sformatf("unknown bits in output word %h", m_axis_rxout_tdata));
-      if (m_axis_rxout_tready) begin
+      if (pin_m_axis_rxout_tready) begin
         record_out(m_axis_rxout_tdata);
         out_head_seen = 0;
       end
     end
-    out_waiting = started_up && m_axis_rxout_tvalid === 1'b1 && !m_axis_rxout_tready;
+    out_waiting = started_up && m_axis_rxout_tvalid === 1'b1 && !pin_m_axis_rxout_tready;
     out_waiting_data = m_axis_rxout_tdata;
 
     // drive the sources
@@ -1178,6 +1207,46 @@ module solent_sic_tb;
     return -1;
   endfunction
 
+  // A STATUS read returns the flag as the core edge before the one raising rvalid left it. Reads are
+  // also sorted by what the flag did around that edge, and by where they fall after a core reset.
+  int status_reads = 0;
+  int status_read_kinds[3] = '{0, 0, 0};
+  int status_reads_at_reset[3] = '{0, 0, 0};
+
+  function automatic void check_status_read(sic_read r);
+    longint raised = r.r_seen - 2;
+    int previous = status.after(raised - 2);
+    int value = status.after(raised - 1);
+    int later = status.after(raised);
+    longint reset_at = core_reset_starts[core_reset_starts.size() - 1];
+    status_reads++;
+    if (r.resp !== OKAY)
+      fail($sformatf("read of STATUS at %h answered %b", r.address, r.resp));
+    if (raised != r.ar_cycle + 2)
+      fail($sformatf("read of STATUS accepted at %0d raised rvalid at %0d, one register cycle later expected",
+                     r.ar_cycle, raised));
+    if (value < 0) begin
+      fail($sformatf("bench: flag unknown at edge %0d for the STATUS read accepted at %0d", raised - 1, r.ar_cycle));
+      return;
+    end
+    if (r.data !== 32'(value))
+      fail($sformatf("read of STATUS accepted at %0d, rvalid raised at %0d: %h, flag after edge %0d is %0d (after %0d: %0d, after %0d: %0d)",
+                     r.ar_cycle, raised, r.data, raised - 1, value, raised - 2, previous, raised, later));
+    if (previous == 0 && value == 1)
+      status_read_kinds[0]++;
+    if (value == 0 && later == 1)
+      status_read_kinds[1]++;
+    if (previous == 1 && value == 0)
+      status_read_kinds[2]++;
+    if (raised - 1 == reset_at + 1) begin
+      status_reads_at_reset[0]++;
+      if (value == 1 && status.after(reset_at) == 0)
+        status_reads_at_reset[2]++;
+    end
+    if (raised - 1 == reset_at + 2)
+      status_reads_at_reset[1]++;
+  endfunction
+
   function automatic void complete_read(sic_read r);
     longint raised = r.r_seen - 2;
     int word_address = {r.address[11:2], 2'b00};
@@ -1222,6 +1291,8 @@ module solent_sic_tb;
         else
           pending_readbacks.push_back(rb);
       end
+    end else if (word_address == STATUS_ADDRESS) begin
+      check_status_read(r);
     end else begin
       int expected = register_at(word_address, r.ar_cycle);
       if (r.resp !== OKAY)
@@ -1383,27 +1454,38 @@ module solent_sic_tb;
   endfunction
 
   // resets start at the current edge; register transfers queued meanwhile go out
-  // in the first cycle after the reset ends
-  task automatic core_reset(int length = CORE_RESET_CYCLES);
+  // in the first cycle after the reset ends, and with port_open those that the test holds back
+  // during the reset (axil_start_cycle at NEVER), while the ones already posted go on into it
+  task automatic core_reset(int length = CORE_RESET_CYCLES, bit port_open = 0);
     rst_n <= 0;
     core_reset_start = cycle + 1;
     core_reset_end = cycle + 1 + length;
     core_reset_starts.push_back(core_reset_start);
     epoch_switch_cycle = core_reset_start + 3;
-    if (axil_start_cycle == NEVER || axil_start_cycle < core_reset_end - 1)
+    if (!port_open && (axil_start_cycle == NEVER || axil_start_cycle < core_reset_end - 1))
       axil_start_cycle = core_reset_end - 1;
-    repeat (length) @(posedge clk);
+    repeat (length - 2) @(posedge clk);
+    if (axil_start_cycle == NEVER)
+      axil_start_cycle = core_reset_end - 1;
+    repeat (2) @(posedge clk);
     rst_n <= 1;
     @(posedge clk);
   endtask
 
-  task automatic axil_reset(int length = AXIL_RESET_CYCLES);
-    if (cycle % 2 != 0)
+  // first_low picks the register edge that first samples the reset low
+  task automatic axil_reset(int length = AXIL_RESET_CYCLES, longint first_low = -1);
+    if (first_low >= 0) begin
+      if (first_low % 2 != 0 || cycle >= first_low)
+        fail($sformatf("bench: register reset asked for edge %0d at edge %0d", first_low, cycle));
+      while (cycle < first_low - 1)
+        @(posedge clk);
+    end else if (cycle % 2 != 0) begin
       axil_edge();
+    end
     axil_stop = 1;
     s_axil_aresetn <= 0;
-    axil_reset_start = cycle + 2;
-    axil_reset_end = cycle + 2 + 2 * length;
+    axil_reset_start = (first_low >= 0) ? cycle + 1 : cycle + 2;
+    axil_reset_end = axil_reset_start + 2 * length;
     if (current != null) begin
       reset_hold = current.out_taken.size();
       update_hold();
@@ -1536,6 +1618,7 @@ module solent_sic_tb;
     else
       lanes = info[7:0];
     new_epoch();
+    expect_status(0, "after the power-up resets");
   endtask
 
   // sustained traffic at the full rate through the leakage channel; sign-sign adaptation of
@@ -1575,6 +1658,7 @@ module solent_sic_tb;
     $display("cancellation %0.1f dB over words %0d to %0d, both branches", cancellation, measure_from, total - 1);
     if (cancellation < 15.0)
       fail("adaptation did not converge");
+    expect_status(0, "after sustained traffic with the sink always ready");
     stop_sources();
   endtask
 
@@ -1594,9 +1678,19 @@ module solent_sic_tb;
       sic_read r = post_read(tap_register(random_range(0, lanes - 1), random_range(0, 31), chance(50)));
       sic_write w = post_write('h008, random_range(1, 'h3000), 4'hf, random_range(0, 2), random_range(0, 2));
       sic_read s = post_read('h008);
+      logic [31:0] data = random32();
+      logic [3:0] strobe = 4'(random_range(0, 15));
+      sic_write clear;
+      sic_read flag_read;
+      data[0] = chance(80);
+      strobe[0] = chance(80);
+      clear = post_write(STATUS_ADDRESS, data, strobe, random_range(0, 2), random_range(0, 2));
+      flag_read = post_read(STATUS_ADDRESS, random_range(0, 3));
       wait_read(r);
       wait_write(w);
       wait_read(s);
+      wait_write(clear);
+      wait_read(flag_read);
     end
     bready_mode = 0;
     rready_mode = 0;
@@ -1761,6 +1855,7 @@ module solent_sic_tb;
       rx_limit = 32'h7fff_ffff;
       wait_words(60 + 20 * round);
     end
+    test_status_core_reset();
     stop_sources();
     if (slverr_count == 0)
       fail("no readback ended with SLVERR at a core reset");
@@ -1796,6 +1891,7 @@ module solent_sic_tb;
       check_registers();
       wait_words(current.out_words.size() + 3);
     end
+    test_status_axil_reset();
     stop_sources();
   endtask
 
@@ -1837,12 +1933,13 @@ module solent_sic_tb;
       read_taps(lanes, 7);
       wait_words(current.out_words.size() + 2);
     end
+    test_status_both_resets();
     stop_sources();
   endtask
 
   // register behaviour, also in mid-traffic
   task automatic test_regs();
-    int unmapped[5] = '{'h010, 'h014, 'h100, 'h3fc, 'hffc};
+    int unmapped[5] = '{'h014, 'h01c, 'h100, 'h3fc, 'hffc};
     logic [31:0] value;
     sic_write w;
     sic_read r;
@@ -1916,6 +2013,7 @@ module solent_sic_tb;
       if (i % 5 == 0)
         check_registers();
     end
+    test_status_regs();
     write_register('h004, 0);
     stop_sources();
   endtask
@@ -2048,8 +2146,336 @@ module solent_sic_tb;
     stop_sources();
   endtask
 
+  // output stall flag
+
+  function automatic void require_case(bit reached, string what);
+    if (!reached)
+      fail($sformatf("case not reached: %s", what));
+  endfunction
+
+  // hold the sink until the output buffer has backed up, so that tvalid stays high
+  task automatic hold_sink();
+    int waited = 0;
+    sink_from = NEVER;
+    sink_held = 1;
+    while (stall_run < 200) begin
+      @(posedge clk);
+      waited++;
+      if (waited == 5000) begin
+        fail("no output stall while the sink was held");
+        break;
+      end
+    end
+  endtask
+
+  task automatic free_sink();
+    sink_held = 0;
+    sink_from = NEVER;
+    wait_cycles(4);
+  endtask
+
+  // the model checks every STATUS read; this also holds it to the value that the case fixes
+  task automatic expect_status(int expected, string what);
+    sic_read r = post_read(STATUS_ADDRESS);
+    wait_read(r);
+    if (r.done && r.data !== 32'(expected))
+      fail($sformatf("STATUS reads %h %s, %0d expected", r.data, what, expected));
+  endtask
+
+  // Transfers posted at an odd core edge c with the register channels idle are presented at the
+  // register edge c + 3, two core cycles later for each register cycle of delay, and accepted there.
+  task automatic odd_edge();
+    wait_cycles(6);
+    if (cycle % 2 == 0)
+      @(posedge clk);
+  endtask
+
+  // After a word is taken, m_axis_rxout_tvalid is low for one cycle before the next buffered word, so
+  // a stall at the second edge of a clear alone needs a take at the edge that accepts it. Sink
+  // patterns, bit i at that edge + i:
+  localparam logic [4:0] SINK_NONE = 5'b11110;    // stall at A only
+  localparam logic [4:0] SINK_FIRST = 5'b11100;   // stalls at A and A + 1
+  localparam logic [4:0] SINK_SECOND = 5'b11011;  // take at A, stall at A + 2
+  localparam logic [4:0] SINK_BOTH = 5'b11000;    // stalls at A to A + 2
+  localparam logic [4:0] SINK_AFTER = 5'b10110;   // stall at A, take at A + 1, stall at A + 3
+  localparam logic [4:0] SINK_HELD = 5'b00000;    // stalls at A to A + 4
+
+  // a clear with a sink pattern from the edge A that accepts it, and a read accepted read_offset
+  // register cycles from A
+  task automatic status_clear_case(logic [4:0] pattern, int read_offset, int aw_delay = 0, int w_delay = 0,
+                                   logic [31:0] data = 1, logic [3:0] strobe = 4'b0001);
+    int later = (aw_delay > w_delay) ? aw_delay : w_delay;
+    longint accepted;
+    sic_write w;
+    sic_read r;
+    hold_sink();
+    odd_edge();
+    accepted = cycle + 3 + 2 * later;
+    sink_pattern = pattern;
+    sink_from = accepted;
+    w = post_write(STATUS_ADDRESS, data, strobe, aw_delay, w_delay);
+    r = post_read(STATUS_ADDRESS, later + read_offset);
+    wait_write(w);
+    wait_read(r);
+    free_sink();
+    if (((w.aw_cycle > w.w_cycle) ? w.aw_cycle : w.w_cycle) != accepted || r.ar_cycle != accepted + 2 * read_offset)
+      fail($sformatf("case not reached: clear accepted at %0d and %0d, read at %0d, clear expected at %0d",
+                     w.aw_cycle, w.w_cycle, r.ar_cycle, accepted));
+    r = post_read(STATUS_ADDRESS);
+    wait_read(r);
+  endtask
+
+  // register behaviour of STATUS, then sink patterns over the edges of a clear
+  task automatic test_status_regs();
+    logic [4:0] patterns[6] = '{SINK_NONE, SINK_FIRST, SINK_SECOND, SINK_BOTH, SINK_AFTER, SINK_HELD};
+    logic [31:0] value;
+    expect_status(0, "with the sink always ready");
+    hold_sink();
+    free_sink();
+    expect_status(1, "after an output stall");
+
+    // writes that leave the flag, neighbouring addresses, ignored address bits
+    write_register(STATUS_ADDRESS, 'hffff_fffe);
+    write_register(STATUS_ADDRESS, 'h0000_0001, 4'b1110);
+    write_register(STATUS_ADDRESS, 'hffff_ffff, 4'b0000);
+    write_register(STATUS_ADDRESS, 'h0000_0001, 4'b0000, 2, 0);
+    expect_status(1, "after writes with wdata[0] or wstrb[0] low");
+    for (int b = 2; b < 12; b++) begin
+      logic [11:0] address = STATUS_ADDRESS ^ (12'h001 << b);
+      write_register(address, 'hffff_ffff);
+      read_register(address, value);
+    end
+    expect_status(1, "after writes to the neighbouring addresses");
+    read_register(STATUS_ADDRESS | 12'h001, value);
+    read_register(STATUS_ADDRESS | 12'h003, value);
+    write_register(STATUS_ADDRESS | 12'h003, 'h0000_0001, 4'b0001);
+    expect_status(0, "after a clear at address 0x013");
+
+    // address and data in either order
+    hold_sink();
+    free_sink();
+    write_register(STATUS_ADDRESS, 'hffff_ffff, 4'b0001, 3, 0);
+    expect_status(0, "after a clear with its data first");
+    hold_sink();
+    free_sink();
+    write_register(STATUS_ADDRESS, 'h8000_0001, 4'b1001, 0, 3);
+    expect_status(0, "after a clear with its address first");
+
+    // stalls at the core edges of a clear, with a read before, at and after them
+    foreach (patterns[p])
+      for (int offset = -1; offset <= 1; offset++)
+        status_clear_case(patterns[p], offset, (offset < 0) ? 1 : 0, (offset < 0) ? 1 : 0);
+    status_clear_case(SINK_SECOND, 0, 2, 0);
+    status_clear_case(SINK_AFTER, 1, 0, 2);
+    status_clear_case(SINK_FIRST, 0, 1, 0, 'hffff_ffff, 4'b1111);
+
+    require_case(status.clear_stalls[0] > 0, "clear with no stall at its edges");
+    require_case(status.clear_stalls[1] > 0, "clear with a stall at its first edge only");
+    require_case(status.clear_stalls[2] > 0, "clear with a stall at its second edge only");
+    require_case(status.clear_stalls[3] > 0, "clear with a stall at both edges");
+    require_case(status_read_kinds[0] > 0, "STATUS read with the flag first set at the edge before rvalid rises");
+    require_case(status_read_kinds[1] > 0, "STATUS read with the flag first set at the edge that raises rvalid");
+    require_case(status_read_kinds[2] > 0, "STATUS read with the flag cleared at the edge before rvalid rises");
+  endtask
+
+  // A STATUS read presented at register edge X during an output stall, with rst_n first sampled low
+  // at X + offset, and a STATUS read in the first cycle after the reset.
+  task automatic status_stall_reset(int offset);
+    longint presented;
+    longint reset_start;
+    sic_read r;
+    sic_read first = null;
+    hold_sink();
+    odd_edge();
+    r = post_read(STATUS_ADDRESS);
+    presented = cycle + 3;
+    while (cycle < presented + offset - 1)
+      @(posedge clk);
+    reset_start = cycle + 1;
+    fork
+      core_reset(CORE_RESET_CYCLES, 1);
+      begin
+        while (r.ar_cycle < 0 && cycle < reset_start + 40)
+          @(posedge clk);
+        axil_start_cycle = NEVER;
+        first = post_read(STATUS_ADDRESS);
+      end
+    join
+    free_sink();
+    wait_read(r);
+    wait_read(first);
+    if (r.ar_cycle != presented)
+      fail($sformatf("case not reached: STATUS read presented at %0d accepted at %0d, core reset from %0d",
+                     presented, r.ar_cycle, reset_start));
+    if (first.ar_cycle > axil_edge_at(core_reset_end) + 10)
+      fail("register port opened late after the core reset");
+    if (first.done && first.data !== 0)
+      fail($sformatf("STATUS reads %h in the first cycle after the core reset", first.data));
+  endtask
+
+  // a clear with a sink pattern, a read accepted one register cycle after it, and rst_n first
+  // sampled low reset_offset core edges after the edge that accepts the clear
+  task automatic status_clear_reset(logic [4:0] pattern, int reset_offset);
+    longint accepted;
+    longint reset_start;
+    sic_write w;
+    sic_read r;
+    sic_read first = null;
+    hold_sink();
+    odd_edge();
+    accepted = cycle + 3;
+    sink_pattern = pattern;
+    sink_from = accepted;
+    w = post_write(STATUS_ADDRESS, 1, 4'b0001);
+    r = post_read(STATUS_ADDRESS, 1);
+    while (cycle < accepted + reset_offset - 1)
+      @(posedge clk);
+    reset_start = cycle + 1;
+    fork
+      core_reset(CORE_RESET_CYCLES, 1);
+      begin
+        while (r.ar_cycle < 0 && cycle < reset_start + 40)
+          @(posedge clk);
+        axil_start_cycle = NEVER;
+        first = post_read(STATUS_ADDRESS);
+      end
+    join
+    free_sink();
+    wait_write(w);
+    wait_read(r);
+    wait_read(first);
+    if (w.aw_cycle != accepted || w.w_cycle != accepted || r.ar_cycle != accepted + 2)
+      fail($sformatf("case not reached: clear accepted at %0d and %0d, read at %0d, clear expected at %0d",
+                     w.aw_cycle, w.w_cycle, r.ar_cycle, accepted));
+    if (first.done && first.data !== 0)
+      fail($sformatf("STATUS reads %h in the first cycle after the core reset", first.data));
+  endtask
+
+  task automatic test_status_core_reset();
+    for (int offset = -2; offset <= 1; offset++)
+      status_stall_reset(offset);
+    status_clear_reset(SINK_AFTER, 2);
+    status_clear_reset(SINK_AFTER, 1);
+    status_clear_reset(SINK_HELD, 1);
+    require_case(status.reset_stalls[0] > 0, "stall at the first core edge after rst_n is sampled low");
+    require_case(status_reads_at_reset[0] > 0, "STATUS read of the flag as the first edge after a core reset left it");
+    require_case(status_reads_at_reset[1] > 0, "STATUS read of the flag as the second edge after a core reset left it");
+    require_case(status_reads_at_reset[2] > 0, "STATUS read of a flag set only by the stall at the first edge of a core reset");
+    if (status.reset_stalls[1] == 0)
+      note("no stall at the second core edge after rst_n was sampled low: m_axis_rxout_tvalid had fallen");
+  endtask
+
+  // where a write half was accepted against where the case puts it: NEVER for not at all up to the
+  // reset, AFTER for after it, else the offset from the first low edge
+  localparam longint AFTER = NEVER - 1;
+
+  function automatic bit half_in_place(longint accepted, longint place, longint first_low);
+    if (place == NEVER)
+      return accepted < 0 || accepted > first_low;
+    if (place == AFTER)
+      return accepted > first_low;
+    return accepted == first_low + place;
+  endfunction
+
+  // A clear whose earlier half is presented at register edge X, with s_axil_aresetn first sampled low
+  // at E = X + offset, and a STATUS read in the first cycle after the reset. A clear that is not cut
+  // gets the sink pattern from the edge that accepts it; with free_first the sink is freed instead,
+  // so that the flag shows whether the clear acted, and expected gives it.
+  task automatic status_register_reset(int aw_delay, int w_delay, int offset, longint aw_at, longint w_at,
+                                       logic [4:0] pattern, bit free_first, bit answered, int expected);
+    int earlier = (aw_delay < w_delay) ? aw_delay : w_delay;
+    int later = (aw_delay > w_delay) ? aw_delay : w_delay;
+    longint first_low;
+    sic_write w;
+    sic_read first = null;
+    hold_sink();
+    if (free_first)
+      free_sink();
+    odd_edge();
+    first_low = cycle + 3 + 2 * earlier + offset;
+    if (!free_first) begin
+      sink_pattern = pattern;
+      sink_from = cycle + 3 + 2 * later;
+    end
+    w = post_write(STATUS_ADDRESS, 1, 4'b0001, aw_delay, w_delay);
+    fork
+      axil_reset(AXIL_RESET_CYCLES, first_low);
+      begin
+        while (cycle < first_low)
+          @(posedge clk);
+        first = post_read(STATUS_ADDRESS);
+      end
+    join
+    wait_read(first);
+    if (answered)
+      wait_write(w);
+    free_sink();
+    if (answered && !w.done)
+      fail($sformatf("write to STATUS around the register reset at %0d got no response", first_low));
+    if (!answered && w.done)
+      fail($sformatf("write to STATUS cut by the register reset at %0d was answered", first_low));
+    if (!half_in_place(w.aw_cycle, aw_at, first_low) || !half_in_place(w.w_cycle, w_at, first_low))
+      fail($sformatf("case not reached: address accepted at %0d, data at %0d, register reset from %0d",
+                     w.aw_cycle, w.w_cycle, first_low));
+    if (first.ar_cycle > axil_reset_end + 10)
+      fail("register port opened late after the register reset");
+    if (expected >= 0 && first.done && first.data !== 32'(expected))
+      fail($sformatf("STATUS reads %h after a clear around the register reset at %0d, %0d expected",
+                     first.data, first_low, expected));
+  endtask
+
+  task automatic test_status_axil_reset();
+    // both halves at E - 2: the clear acts at E - 1 and E
+    status_register_reset(0, 0, 2, -2, -2, SINK_SECOND, 0, 0, -1);
+    status_register_reset(0, 0, 2, -2, -2, SINK_FIRST, 0, 0, -1);
+    status_register_reset(0, 0, 2, -2, -2, SINK_NONE, 1, 0, 0);
+
+    // later half at E: the clear acts at E + 1 and E + 2
+    status_register_reset(0, 0, 0, 0, 0, SINK_BOTH, 0, 0, -1);
+    status_register_reset(0, 0, 0, 0, 0, SINK_FIRST, 0, 0, -1);
+    status_register_reset(0, 1, 2, -2, 0, SINK_NONE, 1, 0, 0);
+    status_register_reset(1, 0, 2, 0, -2, SINK_SECOND, 0, 0, -1);
+
+    // one half only by E: dropped
+    status_register_reset(0, 1, 0, 0, NEVER, SINK_NONE, 1, 0, 1);
+    status_register_reset(0, 2, 2, -2, NEVER, SINK_NONE, 1, 0, 1);
+    status_register_reset(1, 0, 0, NEVER, 0, SINK_NONE, 1, 0, 1);
+
+    // the neighbouring edges: answered before E, or offered at E and taken after the reset
+    status_register_reset(0, 0, 4, -4, -4, SINK_NONE, 1, 1, 0);
+    status_register_reset(0, 0, -2, AFTER, AFTER, SINK_NONE, 1, 1, -1);
+    expect_status(0, "after a clear taken after the register reset");
+
+    require_case(status.commits_at_reset[0] > 0, "clear accepted at the register edge before a register reset");
+    require_case(status.commits_at_reset[1] > 0, "clear accepted at the first register edge of a register reset");
+    require_case(status.clear_stalls[1] > 0, "clear cut by a register reset with a stall at its first edge only");
+    require_case(status.clear_stalls[2] > 0, "clear cut by a register reset with a stall at its second edge only");
+  endtask
+
+  // both resets during an output stall, with a STATUS read in the first cycle after them
+  task automatic test_status_both_resets();
+    for (int offset = 0; offset < 3; offset++) begin
+      sic_read first;
+      hold_sink();
+      wait_cycles(offset);
+      axil_start_cycle = NEVER;
+      first = post_read(STATUS_ADDRESS);
+      fork
+        core_reset();
+        axil_reset();
+      join
+      free_sink();
+      wait_read(first);
+      if (first.ar_cycle > axil_edge_at(core_reset_end) + 10)
+        fail("register port opened late after both resets");
+      if (first.done && first.data !== 0)
+        fail($sformatf("STATUS reads %h in the first cycle after both resets", first.data));
+    end
+  endtask
+
   initial begin
     int seed;
+    logic [31:0] last_status;
     if ($value$plusargs("test=%s", test_name))
       ;
     if ($value$plusargs("seed=%d", seed))
@@ -2080,6 +2506,7 @@ module solent_sic_tb;
     endcase
 
     // let every check settle
+    read_register(STATUS_ADDRESS, last_status);
     wait_cycles(100);
     settle_changes(1);
     while (current.processed < current.out_words.size())
@@ -2092,6 +2519,10 @@ module solent_sic_tb;
       fail($sformatf("%0d output words left unchecked", current.out_words.size() - current.processed));
     $display("checked %0d output words, %0d readbacks (%0d SLVERR), at most %0d model copies, %0d cycles",
              words_checked, readbacks_checked, slverr_count, max_candidates, cycle);
+    $display("STATUS: %0d reads, %0d clears; clears with stalls at neither, first, second, both edges %0d %0d %0d %0d; reads with the flag set at R - 1, set at R, cleared at R - 1 %0d %0d %0d; stalls at k + 1, k + 2 %0d %0d; clears at E - 2, E %0d %0d",
+             status_reads, status.clears, status.clear_stalls[0], status.clear_stalls[1], status.clear_stalls[2],
+             status.clear_stalls[3], status_read_kinds[0], status_read_kinds[1], status_read_kinds[2],
+             status.reset_stalls[0], status.reset_stalls[1], status.commits_at_reset[0], status.commits_at_reset[1]);
     finish_bench();
   end
 
