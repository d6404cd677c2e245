diff -ruN a/rtl/sic_regs.sv b/rtl/sic_regs.sv
--- a/rtl/sic_regs.sv
+++ b/rtl/sic_regs.sv
@@ -3,6 +3,7 @@
 (
   input  logic        clk,
   input  logic        rxout_stall,
+  input  logic        rxout_clip,
   input  logic        s_axil_aclk,
   input  logic        axil_rst_n,
   input  logic        s_axil_aresetn,
@@ -178,6 +179,24 @@
     end
   end
 
+  // Output clip flag, a core register beside the stall flag, set one core edge
+  // after the residual unit registers the clip. Each STATUS bit is cleared by
+  // its own data bit.
+  logic clip_clear;
+  logic rxout_clip_seen;
+
+  assign clip_clear = write_commit && write_address == STATUS_WORD && write_strobe[0] && write_data[1];
+
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      rxout_clip_seen <= 1'b0;
+    end else if (rxout_clip) begin
+      rxout_clip_seen <= 1'b1;
+    end else if (clip_clear) begin
+      rxout_clip_seen <= 1'b0;
+    end
+  end
+
   // read address and register snapshot
   read_state_t read_state;
   logic        read_accept;
@@ -222,7 +241,7 @@
       CONTROL_WORD: register_value = {31'd0, snapshot_freeze};
       STEP_WORD: register_value = {16'd0, snapshot_step};
       DELAY_WORD: register_value = {24'd0, snapshot_delay};
-      STATUS_WORD: register_value = {31'd0, rxout_stall_seen};
+      STATUS_WORD: register_value = {30'd0, rxout_clip_seen, rxout_stall_seen};
       default: register_value = 32'd0;
     endcase
   end
diff -ruN a/rtl/sic_residual.sv b/rtl/sic_residual.sv
--- a/rtl/sic_residual.sv
+++ b/rtl/sic_residual.sv
@@ -5,7 +5,9 @@
   input  logic [TREE_W-1:0]     tree_sum_i,
   input  logic [TREE_W-1:0]     tree_sum_q,
   input  logic [2*SAMPLE_W-1:0] receive_sample,
+  input  logic                  result_first,
   output logic [1:0]            error_sign,
+  output logic                  clip,
   output logic [STREAM_W-1:0]   result_word
 );
 
@@ -26,8 +28,12 @@
     return receive_wide + estimate_inverse + DIFFERENCE_W'(!sum[ESTIMATE_SHIFT-1]);
   endfunction
 
+  function automatic logic in_range(input logic [DIFFERENCE_W-1:0] value);
+    return value[DIFFERENCE_W-1:SAMPLE_W-1] == '0 || value[DIFFERENCE_W-1:SAMPLE_W-1] == '1;
+  endfunction
+
   function automatic logic [SAMPLE_W-1:0] saturate(input logic [DIFFERENCE_W-1:0] value);
-    if (value[DIFFERENCE_W-1:SAMPLE_W-1] == '0 || value[DIFFERENCE_W-1:SAMPLE_W-1] == '1) begin
+    if (in_range(value)) begin
       return value[SAMPLE_W-1:0];
     end
     return value[DIFFERENCE_W-1] ? SAMPLE_LOW : SAMPLE_HIGH;
@@ -51,4 +57,16 @@
 
   assign result_word = {residual, residual_held};
 
+  // A clip counts only in the two cycles in which the register input holds a
+  // frame's result, branch 0 in the first and branch 1 in the next. It is
+  // registered once before the flag, since the detect arrives late in a full
+  // stage. The second cycle comes from a copy of the first one cycle later,
+  // which keeps the load off the receive select of the result pipeline.
+  logic result_second;
+
+  always_ff @(posedge clk) begin
+    result_second <= result_first;
+    clip <= (result_first || result_second) && !(in_range(difference_i) && in_range(difference_q));
+  end
+
 endmodule
diff -ruN a/rtl/sic_sequencer.sv b/rtl/sic_sequencer.sv
--- a/rtl/sic_sequencer.sv
+++ b/rtl/sic_sequencer.sv
@@ -56,6 +56,7 @@
   output logic                      error_write,
   output logic                      error_branch,
   output logic                      error_parity,
+  output logic                      result_first,
   input  logic [STREAM_W-1:0]       result_word
 );
 
@@ -230,5 +231,6 @@
   assign error_write = result_stage[BRANCH_0_STAGE] || result_stage[BRANCH_0_STAGE+1];
   assign error_branch = result_stage[BRANCH_0_STAGE+1];
   assign error_parity = result_index[0];
+  assign result_first = result_stage[BRANCH_0_STAGE];
 
 endmodule
diff -ruN a/rtl/solent_sic.sv b/rtl/solent_sic.sv
--- a/rtl/solent_sic.sv
+++ b/rtl/solent_sic.sv
@@ -80,10 +80,13 @@
   logic [TAP_ADDR_W-1:0]       rb_slot;
   logic                        rb_ack;
   logic [TAP_WORD_W-1:0]       rb_data;
+  logic                        residual_clip;
+  logic                        result_first;
 
   sic_regs u_regs (
     .clk(clk),
     .rxout_stall(m_axis_rxout_tvalid && !m_axis_rxout_tready),
+    .rxout_clip(residual_clip),
     .s_axil_aclk(s_axil_aclk),
     .axil_rst_n(axil_rst_n),
     .s_axil_aresetn(s_axil_aresetn),
@@ -198,6 +201,7 @@
     .error_write(error_write),
     .error_branch(error_branch),
     .error_parity(error_parity),
+    .result_first(result_first),
     .result_word(result_word)
   );
 
@@ -297,7 +301,9 @@
     .tree_sum_i(tree_sum_i),
     .tree_sum_q(tree_sum_q),
     .receive_sample(receive_sample),
+    .result_first(result_first),
     .error_sign(error_sign),
+    .clip(residual_clip),
     .result_word(result_word)
   );
 
diff -ruN a/tb/sic_bench_pkg.sv b/tb/sic_bench_pkg.sv
--- a/tb/sic_bench_pkg.sv
+++ b/tb/sic_bench_pkg.sv
@@ -20,6 +20,10 @@
     bit ended;
     sic_model candidates[$];
 
+    // last edge at which a clip of this epoch can act, and the earliest clip edge of the next frame
+    longint clip_cap = 64'h3fff_ffff_ffff_ffff;
+    longint clip_floor = 0;
+
     function new(int number, int lanes, int step, bit freeze, int delay);
       sic_model model;
       this.number = number;
diff -ruN a/tb/sic_model.sv b/tb/sic_model.sv
--- a/tb/sic_model.sv
+++ b/tb/sic_model.sv
@@ -78,6 +78,11 @@
     int saved_i[TAP_RING * MAX_LANES * SLOTS];
     int saved_q[TAP_RING * MAX_LANES * SLOTS];
 
+    // last frame run: estimates, and the branches whose difference left the 16-bit range
+    int estimate_i[2];
+    int estimate_q[2];
+    bit [1:0] clipped;
+
     // configuration changes this copy applies at a chosen frame
     int change_frame[$];
     int change_mask[$];
@@ -264,12 +269,17 @@
         end
 
       // estimate and residual
+      clipped = 2'b00;
       for (int branch = 0; branch < 2; branch++) begin
-        int estimate_i, estimate_q;
-        estimate_i = (sum_i[branch] + 64) >>> 7;
-        estimate_q = (sum_q[branch] + 64) >>> 7;
-        residual[branch][0] = saturate(half_i(rx_word[32*branch +: 32]) - estimate_i, -32768, 32767);
-        residual[branch][1] = saturate(half_q(rx_word[32*branch +: 32]) - estimate_q, -32768, 32767);
+        int difference_i, difference_q;
+        estimate_i[branch] = (sum_i[branch] + 64) >>> 7;
+        estimate_q[branch] = (sum_q[branch] + 64) >>> 7;
+        difference_i = half_i(rx_word[32*branch +: 32]) - estimate_i[branch];
+        difference_q = half_q(rx_word[32*branch +: 32]) - estimate_q[branch];
+        if (difference_i != saturate(difference_i, -32768, 32767) || difference_q != saturate(difference_q, -32768, 32767))
+          clipped[branch] = 1;
+        residual[branch][0] = saturate(difference_i, -32768, 32767);
+        residual[branch][1] = saturate(difference_q, -32768, 32767);
         out_word[32*branch +: 16] = residual[branch][0][15:0];
         out_word[32*branch+16 +: 16] = residual[branch][1][15:0];
       end
@@ -343,9 +353,13 @@
 
   endclass
 
-  // STATUS.RXOUT_STALL, edge by edge, from what is seen at the ports; -1 stands for unknown
+  // STATUS.RXOUT_STALL, edge by edge, from what is seen at the ports; -1 stands for unknown.
+  // STATUS.RXOUT_CLIP is settled later, once every frame that can clip up to an edge has been run.
   localparam logic [11:0] STATUS_ADDRESS = 12'h010;
   localparam int STATUS_HISTORY = 4096;
+  localparam int CLIP_BRANCH_0 = 1;
+  localparam int CLIP_BRANCH_1 = 2;
+  localparam int CLIP_MAYBE = 4;
 
   class sic_status_model;
     int flag = -1;
@@ -376,12 +390,38 @@
     int commits_at_reset[2];
     int clears = 0;
 
+    // clip flag: per edge the core reset, the clear (1 first edge, 2 second) and the clips that act
+    // there, and the flag after every settled edge
+    longint clip_clear_first[$];
+    bit reset_mark[STATUS_HISTORY];
+    int clip_clear_mark[STATUS_HISTORY];
+    int clip_mark[STATUS_HISTORY];
+    int clip_history[STATUS_HISTORY];
+    int clip_flag = -1;
+    longint clip_settled = -1;
+    int clip_at_first = 0;
+
+    // cases reached: clears by the clips at their edges (branch 0 at the first edge alone, branch 0
+    // at the first and branch 1 at the second, a clip at the second edge only, branch 1 at the first),
+    // clips of branch 0 alone at even and odd edges, core resets that cleared a set flag
+    int clip_clear_kinds[4];
+    int clip_phases[2];
+    int clip_reset_clears = 0;
+    int clip_clears = 0;
+
     function new();
-      foreach (history[i])
+      foreach (history[i]) begin
         history[i] = -1;
+        clip_history[i] = -1;
+        clip_mark[i] = 0;
+        clip_clear_mark[i] = 0;
+        reset_mark[i] = 0;
+      end
       clear_stalls = '{0, 0, 0, 0};
       reset_stalls = '{0, 0};
       commits_at_reset = '{0, 0};
+      clip_clear_kinds = '{0, 0, 0, 0};
+      clip_phases = '{0, 0};
     endfunction
 
     function bit reset_acts(longint at_edge);
@@ -407,6 +447,10 @@
           clear_first.push_back(at_edge + 1);
           clears++;
         end
+        if (address[11:2] == STATUS_ADDRESS[11:2] && strobe[0] === 1'b1 && data[1] === 1'b1) begin
+          clip_clear_first.push_back(at_edge + 1);
+          clip_clears++;
+        end
         last_commit = at_edge;
         address_in = 0;
         data_in = 0;
@@ -460,6 +504,82 @@
       flag = next;
       history[at_edge % STATUS_HISTORY] = flag;
       last_edge = at_edge;
+
+      // what acts on the clip flag here; clips are marked when their frame is run
+      while (clip_clear_first.size() != 0 && clip_clear_first[0] + 1 < at_edge)
+        void'(clip_clear_first.pop_front());
+      clip_clear_mark[at_edge % STATUS_HISTORY] = 0;
+      if (clip_clear_first.size() != 0 && clip_clear_first[0] == at_edge)
+        clip_clear_mark[at_edge % STATUS_HISTORY] = 1;
+      if (clip_clear_first.size() != 0 && clip_clear_first[0] + 1 == at_edge)
+        clip_clear_mark[at_edge % STATUS_HISTORY] = 2;
+      reset_mark[at_edge % STATUS_HISTORY] = reset_acts(at_edge);
+      clip_mark[at_edge % STATUS_HISTORY] = 0;
+    endfunction
+
+    // a clip of one frame: branch 0 acts at first_edge, branch 1 one edge later; a frame whose
+    // result edges are only bounded gets first_edge to last_edge, and every edge there is marked
+    // as a possible clip; nothing acts after edge cap
+    function bit clip_event(longint first_edge, longint last_edge_bound, bit [1:0] branches, bit [1:0] possible,
+                            longint cap);
+      bit [1:0] any = branches | possible;
+      longint final_edge = (last_edge_bound + 1 < cap) ? last_edge_bound + 1 : cap;
+      if (any == 0 || first_edge > cap)
+        return 1;
+      if (first_edge <= clip_settled || final_edge > last_edge || last_edge - clip_settled >= STATUS_HISTORY - 64)
+        return 0;
+      if (first_edge == last_edge_bound) begin
+        if (branches == 2'b01 && possible == 0)
+          clip_phases[first_edge % 2]++;
+        if (branches[0])
+          clip_mark[first_edge % STATUS_HISTORY] |= CLIP_BRANCH_0;
+        else if (possible[0])
+          clip_mark[first_edge % STATUS_HISTORY] |= CLIP_MAYBE;
+        if (first_edge + 1 <= cap && branches[1])
+          clip_mark[(first_edge + 1) % STATUS_HISTORY] |= CLIP_BRANCH_1;
+        else if (first_edge + 1 <= cap && possible[1])
+          clip_mark[(first_edge + 1) % STATUS_HISTORY] |= CLIP_MAYBE;
+        return 1;
+      end
+      for (longint e = first_edge; e <= final_edge; e++)
+        if (any[0] && e <= last_edge_bound || any[1] && e > first_edge)
+          clip_mark[e % STATUS_HISTORY] |= CLIP_MAYBE;
+      return 1;
+    endfunction
+
+    // clip flag' = !reset & (clip | flag & !clear), three-valued
+    function void settle_clip(longint known_edge);
+      if (known_edge > last_edge)
+        known_edge = last_edge;
+      while (clip_settled < known_edge) begin
+        longint e = clip_settled + 1;
+        int i = e % STATUS_HISTORY;
+        int next = (clip_clear_mark[i] != 0) ? 0 : clip_flag;
+        if ((clip_mark[i] & (CLIP_BRANCH_0 | CLIP_BRANCH_1)) != 0)
+          next = 1;
+        else if ((clip_mark[i] & CLIP_MAYBE) != 0 && next != 1)
+          next = -1;
+        if (reset_mark[i]) begin
+          if (clip_flag == 1 && !reset_mark[(e - 1) % STATUS_HISTORY])
+            clip_reset_clears++;
+          next = 0;
+        end
+        if (clip_clear_mark[i] == 1)
+          clip_at_first = clip_mark[i];
+        if (clip_clear_mark[i] == 2) begin
+          if (clip_at_first == CLIP_BRANCH_0 && clip_mark[i] == 0)
+            clip_clear_kinds[0]++;
+          if (clip_at_first[0] && clip_mark[i][1])
+            clip_clear_kinds[1]++;
+          if (clip_at_first == 0 && clip_mark[i] != 0)
+            clip_clear_kinds[2]++;
+          if (clip_at_first[1])
+            clip_clear_kinds[3]++;
+        end
+        clip_flag = next;
+        clip_history[i] = next;
+        clip_settled = e;
+      end
     endfunction
 
     // the flag as a core edge left it
@@ -468,6 +588,12 @@
         return -1;
       return history[at_edge % STATUS_HISTORY];
     endfunction
+
+    function int clip_after(longint at_edge);
+      if (at_edge < 0 || at_edge > clip_settled || at_edge <= clip_settled - STATUS_HISTORY)
+        return -1;
+      return clip_history[at_edge % STATUS_HISTORY];
+    endfunction
   endclass
 
 endpackage
diff -ruN a/tb/solent_sic_tb.sv b/tb/solent_sic_tb.sv
--- a/tb/solent_sic_tb.sv
+++ b/tb/solent_sic_tb.sv
@@ -321,8 +321,14 @@
     int step = register_now('h008);
     int control = register_now('h004);
     int delay = register_now('h00C);
-    if (current != null)
+
+    // frames cut by the core reset can still clip up to the edge after it is first sampled low
+    if (current != null) begin
       current.ended = 1;
+      current.clip_cap = core_reset_start + 1;
+      while (current.processed < current.inputs_ready())
+        run_one(current, 0);
+    end
     current = new(epoch_count, lanes, step, control[0], delay);
     epoch_count++;
     pending_changes.delete();
@@ -471,11 +477,36 @@
                      $signed(word[47:32]), $signed(word[63:48]));
   endfunction
 
+  // edge R0 + 1 of frame n, at which a clip of branch 0 acts: exact when the output was free, since
+  // R1 + 1 then raises the word, else bounded by the frame start
+  function automatic void record_clip(sic_epoch e, int n, bit [1:0] branches, bit [1:0] possible);
+    longint first = e.start_lower(n, cycle) + 38;
+    longint last = NEVER;
+    if (first < e.clip_floor)
+      first = e.clip_floor;
+    if (n < e.out_seen.size()) begin
+      longint raised = e.out_seen[n] - 1;
+      last = raised - 1;
+      if (last < first)
+        fail($sformatf("word %0d raised at %0d, before frame %0d can have reached R1 + 1 at %0d", n, raised, n, first + 1));
+      if (n == 0 || raised > e.out_taken[n - 1] + 1)
+        first = last;
+    end else if (n + 1 < e.tx_cycle.size()) begin
+      last = e.tx_cycle[n + 1] + 42;
+    end
+    e.clip_floor = first + 36;
+    if (!status.clip_event(first, last, branches, possible, e.clip_cap))
+      fail($sformatf("bench: clip of frame %0d at edges %0d to %0d comes after RXOUT_CLIP was settled to %0d",
+                     n, first, last, status.clip_settled));
+  endfunction
+
   // one frame on every copy of the model; copies that disagree with the block are dropped
   function automatic void run_one(sic_epoch e, bit compare);
     int n = e.processed;
     sic_model kept[$];
     logic [63:0] expected;
+    bit [1:0] clip_all = 2'b11;
+    bit [1:0] clip_any = 2'b00;
     if (n >= e.inputs_ready()) begin
       if (compare)
         fail($sformatf("output word %0d taken before its transmit and receive words were accepted", n));
@@ -495,6 +526,11 @@
       kept.push_back(e.candidates[0]);
     end
     e.candidates = kept;
+    foreach (kept[i]) begin
+      clip_all &= kept[i].clipped;
+      clip_any |= kept[i].clipped;
+    end
+    record_clip(e, n, clip_all, clip_any & ~clip_all);
     if (e.candidates.size() > 1)
       merge_candidates(e);
     e.processed++;
@@ -587,6 +623,7 @@
         resolve_pending();
       end
     resolve_pending();
+    settle_clip_reads();
   end
 
   // stimulus plan of the current epoch
@@ -1225,6 +1262,51 @@
     return -1;
   endfunction
 
+  // RXOUT_CLIP of a STATUS read is checked once every frame that can clip up to the edge after the
+  // sampled one has been run
+  sic_read clip_reads[$];
+  int clip_read_count = 0;
+  int clip_read_kinds[3] = '{0, 0, 0};
+
+  function automatic void check_clip_read(sic_read r);
+    longint sampled = r.r_seen - 3;
+    int previous = status.clip_after(sampled - 1);
+    int value = status.clip_after(sampled);
+    int later = status.clip_after(sampled + 1);
+    clip_read_count++;
+    if (value < 0) begin
+      fail($sformatf("bench: RXOUT_CLIP unknown after edge %0d for the STATUS read accepted at %0d", sampled, r.ar_cycle));
+      return;
+    end
+    if (r.data[1] !== value[0])
+      fail($sformatf("read of STATUS accepted at %0d, rvalid raised at %0d: %h, RXOUT_CLIP after edge %0d is %0d (after %0d: %0d, after %0d: %0d)",
+                     r.ar_cycle, sampled + 1, r.data, sampled, value, sampled - 1, previous, sampled + 1, later));
+    if (previous == 0 && value == 1)
+      clip_read_kinds[0]++;
+    if (value == 0 && later == 1)
+      clip_read_kinds[1]++;
+    if (previous == 1 && value == 0)
+      clip_read_kinds[2]++;
+  endfunction
+
+  // every clip of a frame not yet run acts after its lower bound for R0 + 1
+  function automatic void settle_clip_reads();
+    longint known_edge = status.last_edge;
+    if (current != null) begin
+      int n = current.processed;
+      longint earliest = (n < current.inputs_ready()) ? current.start_lower(n, cycle) + 38 : cycle + 39;
+      if (earliest < current.clip_floor)
+        earliest = current.clip_floor;
+      if (earliest - 1 < known_edge)
+        known_edge = earliest - 1;
+    end
+    status.settle_clip(known_edge);
+    if (status.last_edge - status.clip_settled >= STATUS_HISTORY - 64)
+      fail($sformatf("bench: RXOUT_CLIP settled only to edge %0d", status.clip_settled));
+    while (clip_reads.size() != 0 && clip_reads[0].r_seen - 2 <= status.clip_settled)
+      check_clip_read(clip_reads.pop_front());
+  endfunction
+
   // A STATUS read returns the flag as the core edge before the one raising rvalid left it. Reads are
   // also sorted by what the flag did around that edge, and by where they fall after a core reset.
   int status_reads = 0;
@@ -1238,17 +1320,20 @@
     int later = status.after(raised);
     longint reset_at = core_reset_starts[core_reset_starts.size() - 1];
     status_reads++;
+    clip_reads.push_back(r);
     if (r.resp !== OKAY)
       fail($sformatf("read of STATUS at %h answered %b", r.address, r.resp));
     if (raised != r.ar_cycle + 2)
       fail($sformatf("read of STATUS accepted at %0d raised rvalid at %0d, one register cycle later expected",
                      r.ar_cycle, raised));
+    if (r.data[31:2] !== 0)
+      fail($sformatf("read of STATUS accepted at %0d: %h, bits 31:2 must read zero", r.ar_cycle, r.data));
     if (value < 0) begin
       fail($sformatf("bench: flag unknown at edge %0d for the STATUS read accepted at %0d", raised - 1, r.ar_cycle));
       return;
     end
-    if (r.data !== 32'(value))
-      fail($sformatf("read of STATUS accepted at %0d, rvalid raised at %0d: %h, flag after edge %0d is %0d (after %0d: %0d, after %0d: %0d)",
+    if (r.data[0] !== value[0])
+      fail($sformatf("read of STATUS accepted at %0d, rvalid raised at %0d: %h, RXOUT_STALL after edge %0d is %0d (after %0d: %0d, after %0d: %0d)",
                      r.ar_cycle, raised, r.data, raised - 1, value, raised - 2, previous, raised, later));
     if (previous == 0 && value == 1)
       status_read_kinds[0]++;
@@ -1714,6 +1799,16 @@
     rready_mode = 0;
     sink_ready_percent = 100;
     sink_stall_per_mille = 0;
+
+    // clears of RXOUT_CLIP with the output held and no frame running; the stall goes on, so
+    // RXOUT_STALL stays set through a clear of both
+    for (int i = 0; i < 2; i++) begin
+      set_clip_flag();
+      hold_sink();
+      write_register(STATUS_ADDRESS, (i == 0) ? 'h2 : 'h3);
+      expect_status(1, "after a clear with the output held");
+      free_sink();
+    end
     stop_sources();
   endtask
 
@@ -2267,6 +2362,7 @@
       fail($sformatf("residual reached the rails %0d and %0d times", rail_high, rail_low));
     note($sformatf("taps at the rails %0d and %0d times, residual %0d and %0d times",
                    tap_rail_high, tap_rail_low, rail_high, rail_low));
+    test_status_clip();
   endtask
 
   // full-scale negative samples and small conjugate taps
@@ -2412,6 +2508,31 @@
     status_clear_case(SINK_AFTER, 1, 0, 2);
     status_clear_case(SINK_FIRST, 0, 1, 0, 'hffff_ffff, 4'b1111);
 
+    // the clear bits of both flags, in mid-traffic
+    write_register('h004, 0);
+    write_register('h008, 'h2000);
+    set_clip_flag();
+    hold_sink();
+    free_sink();
+    expect_status(3, "after a clip and an output stall");
+    write_register(STATUS_ADDRESS, 'h0000_0002, 4'b1110);
+    write_register(STATUS_ADDRESS, 'h0000_0003, 4'b0000);
+    write_register(STATUS_ADDRESS, 'hffff_fffc);
+    expect_status(3, "after writes with wstrb[0] or wdata[1:0] low");
+    write_register(STATUS_ADDRESS, 'hffff_fffd);
+    expect_status(2, "after a write with wdata[0] high and wdata[1] low");
+    hold_sink();
+    free_sink();
+    write_register(STATUS_ADDRESS, 'h0000_0002);
+    expect_status(1, "after a clear of RXOUT_CLIP alone");
+    set_clip_flag();
+    write_register(STATUS_ADDRESS, 'h0000_0001);
+    expect_status(2, "after a clear of RXOUT_STALL alone");
+    hold_sink();
+    free_sink();
+    write_register(STATUS_ADDRESS, 'h0000_0003);
+    expect_status(0, "after a clear of both flags");
+
     require_case(status.clear_stalls[0] > 0, "clear with no stall at its edges");
     require_case(status.clear_stalls[1] > 0, "clear with a stall at its first edge only");
     require_case(status.clear_stalls[2] > 0, "clear with a stall at its second edge only");
@@ -2458,7 +2579,7 @@
 
   // a clear with a sink pattern, a read accepted one register cycle after it, and rst_n first
   // sampled low reset_offset core edges after the edge that accepts the clear
-  task automatic status_clear_reset(logic [4:0] pattern, int reset_offset);
+  task automatic status_clear_reset(logic [4:0] pattern, int reset_offset, logic [31:0] data = 1);
     longint accepted;
     longint reset_start;
     sic_write w;
@@ -2469,7 +2590,7 @@
     accepted = cycle + 3;
     sink_pattern = pattern;
     sink_from = accepted;
-    w = post_write(STATUS_ADDRESS, 1, 4'b0001);
+    w = post_write(STATUS_ADDRESS, data, 4'b0001);
     r = post_read(STATUS_ADDRESS, 1);
     while (cycle < accepted + reset_offset - 1)
       @(posedge clk);
@@ -2495,12 +2616,17 @@
   endtask
 
   task automatic test_status_core_reset();
-    for (int offset = -2; offset <= 1; offset++)
+    for (int offset = -2; offset <= 1; offset++) begin
+      set_clip_flag();
       status_stall_reset(offset);
+    end
     status_clear_reset(SINK_AFTER, 2);
     status_clear_reset(SINK_AFTER, 1);
     status_clear_reset(SINK_HELD, 1);
     status_clear_reset(SINK_SECOND, 2);
+    set_clip_flag();
+    status_clear_reset(SINK_AFTER, 1, 3);
+    require_case(status.clip_reset_clears >= 4, "core reset with RXOUT_CLIP set");
     require_case(status.reset_stalls[0] > 0, "stall at the edge that first samples rst_n low");
     require_case(status_reads_at_reset[0] > 0, "STATUS read of the flag as the first edge after a core reset left it");
     require_case(status_reads_at_reset[1] > 0, "STATUS read of the flag as the second edge after a core reset left it");
@@ -2526,12 +2652,14 @@
   // gets the sink pattern from the edge that accepts it; with free_first the sink is freed instead,
   // so that the flag shows whether the clear acted, and expected gives it.
   task automatic status_register_reset(int aw_delay, int w_delay, int offset, longint aw_at, longint w_at,
-                                       logic [4:0] pattern, bit free_first, bit answered, int expected);
+                                       logic [4:0] pattern, bit free_first, bit answered, int expected,
+                                       logic [31:0] data = 1);
     int earlier = (aw_delay < w_delay) ? aw_delay : w_delay;
     int later = (aw_delay > w_delay) ? aw_delay : w_delay;
     longint first_low;
     sic_write w;
     sic_read first = null;
+    set_clip_flag();
     hold_sink();
     if (free_first)
       free_sink();
@@ -2541,7 +2669,7 @@
       sink_pattern = pattern;
       sink_from = cycle + 3 + 2 * later;
     end
-    w = post_write(STATUS_ADDRESS, 1, 4'b0001, aw_delay, w_delay);
+    w = post_write(STATUS_ADDRESS, data, 4'b0001, aw_delay, w_delay);
     fork
       axil_reset(AXIL_RESET_CYCLES, first_low);
       begin
@@ -2569,25 +2697,42 @@
   endtask
 
   task automatic test_status_axil_reset();
+    sic_read first;
+
+    // a register reset with no write in flight leaves both flags
+    set_clip_flag();
+    hold_sink();
+    free_sink();
+    axil_start_cycle = NEVER;
+    first = post_read(STATUS_ADDRESS);
+    axil_reset();
+    wait_read(first);
+    if (first.ar_cycle > axil_reset_end + 10)
+      fail("register port opened late after the register reset");
+    if (first.done && first.data !== 3)
+      fail($sformatf("STATUS reads %h in the first cycle after a register reset, 3 expected", first.data));
+
     // both halves at E - 2: the clear acts at E - 1 and E
     status_register_reset(0, 0, 2, -2, -2, SINK_SECOND, 0, 0, -1);
-    status_register_reset(0, 0, 2, -2, -2, SINK_FIRST, 0, 0, -1);
-    status_register_reset(0, 0, 2, -2, -2, SINK_NONE, 1, 0, 0);
+    status_register_reset(0, 0, 2, -2, -2, SINK_FIRST, 0, 0, -1, 3);
+    status_register_reset(0, 0, 2, -2, -2, SINK_NONE, 1, 0, 0, 3);
+    status_register_reset(0, 0, 2, -2, -2, SINK_NONE, 1, 0, 1, 2);
 
     // later half at E: the clear acts at E + 1 and E + 2
     status_register_reset(0, 0, 0, 0, 0, SINK_BOTH, 0, 0, -1);
-    status_register_reset(0, 0, 0, 0, 0, SINK_FIRST, 0, 0, -1);
-    status_register_reset(0, 1, 2, -2, 0, SINK_NONE, 1, 0, 0);
+    status_register_reset(0, 0, 0, 0, 0, SINK_FIRST, 0, 0, -1, 3);
+    status_register_reset(0, 1, 2, -2, 0, SINK_NONE, 1, 0, 0, 3);
     status_register_reset(1, 0, 2, 0, -2, SINK_SECOND, 0, 0, -1);
+    status_register_reset(1, 0, 2, 0, -2, SINK_NONE, 1, 0, 1, 2);
 
     // one half only by E: dropped
-    status_register_reset(0, 1, 0, 0, NEVER, SINK_NONE, 1, 0, 1);
-    status_register_reset(0, 2, 2, -2, NEVER, SINK_NONE, 1, 0, 1);
-    status_register_reset(1, 0, 0, NEVER, 0, SINK_NONE, 1, 0, 1);
+    status_register_reset(0, 1, 0, 0, NEVER, SINK_NONE, 1, 0, 3, 3);
+    status_register_reset(0, 2, 2, -2, NEVER, SINK_NONE, 1, 0, 3, 3);
+    status_register_reset(1, 0, 0, NEVER, 0, SINK_NONE, 1, 0, 3, 3);
 
     // the neighbouring edges: answered before E, or offered at E and taken after the reset
-    status_register_reset(0, 0, 4, -4, -4, SINK_NONE, 1, 1, 0);
-    status_register_reset(0, 0, -2, AFTER, AFTER, SINK_NONE, 1, 1, -1);
+    status_register_reset(0, 0, 4, -4, -4, SINK_NONE, 1, 1, 0, 3);
+    status_register_reset(0, 0, -2, AFTER, AFTER, SINK_NONE, 1, 1, -1, 3);
     expect_status(0, "after a clear taken after the register reset");
 
     require_case(status.commits_at_reset[0] > 0, "clear accepted at the register edge before a register reset");
@@ -2600,6 +2745,7 @@
   task automatic test_status_both_resets();
     for (int offset = 0; offset < 3; offset++) begin
       sic_read first;
+      set_clip_flag();
       hold_sink();
       wait_cycles(offset);
       axil_start_cycle = NEVER;
@@ -2615,6 +2761,314 @@
       if (first.done && first.data !== 0)
         fail($sformatf("STATUS reads %h in the first cycle after both resets", first.data));
     end
+    require_case(status.clip_reset_clears >= 3, "both resets with RXOUT_CLIP set");
+  endtask
+
+  // output clip flag
+
+  // receive words at the rails until the model shows RXOUT_CLIP set; the sink must stay ready, so
+  // that every clip edge is exact
+  localparam logic [63:0] RAIL_WORD = 64'h7fff_8000_7fff_8000;
+
+  task automatic set_clip_flag();
+    for (int attempt = 0; attempt < 10; attempt++) begin
+      int first = rx_next + 2;
+      int waited = 0;
+      while (rx_plan.size() < first + 4)
+        extend_plan();
+      for (int i = first; i < first + 4; i++)
+        rx_plan[i] = i[0] ? ~RAIL_WORD : RAIL_WORD;
+      wait_words(first + 4);
+      while (status.clip_settled < current.out_taken[first + 3] && waited < 2000) begin
+        @(posedge clk);
+        waited++;
+      end
+      if (status.clip_flag == 1)
+        return;
+      wait_words(first + 14);
+    end
+    fail("case not reached: no receive word at the rails clipped");
+  endtask
+
+  task automatic wait_edge(longint at_edge);
+    if (cycle > at_edge)
+      fail($sformatf("bench: edge %0d asked for at edge %0d", at_edge, cycle));
+    while (cycle < at_edge)
+      @(posedge clk);
+  endtask
+
+  // estimate of the next frame for a transmit word, branch 0 I and Q, then branch 1; every model
+  // copy must agree, and the block must be idle with every frame run
+  int probe_estimate[4];
+
+  function automatic bit predict_estimate(logic [63:0] tx);
+    bit agree = 1;
+    if (current.processed != current.inputs_ready() || current.tx.words.size() != current.rx_words.size())
+      return 0;
+    current.tx.words.push_back(tx);
+    foreach (current.candidates[i]) begin
+      sic_model probe = current.candidates[i].copy();
+      int value[4];
+      void'(probe.run_frame(64'h0));
+      value[0] = probe.estimate_i[0];
+      value[1] = probe.estimate_q[0];
+      value[2] = probe.estimate_i[1];
+      value[3] = probe.estimate_q[1];
+      for (int p = 0; p < 4; p++) begin
+        if (i == 0)
+          probe_estimate[p] = value[p];
+        else if (probe_estimate[p] != value[p])
+          agree = 0;
+      end
+    end
+    void'(current.tx.words.pop_back());
+    return agree;
+  endfunction
+
+  // a transmit word of small samples and a receive word that puts the given differences on up to
+  // two parts (0 to 3 as in probe_estimate) and zero on the others; with either_sign a clipping
+  // difference of 32768 may become -32769 and the reverse
+  function automatic bit choose_probe(int part, int difference, int other_part, int other_difference, bit either_sign,
+                                      output logic [63:0] tx, output logic [63:0] rx);
+    int fits_found = 0;
+    int best = 0;
+    for (int attempt = 0; attempt < 600 && fits_found < 30; attempt++) begin
+      int amplitude = 64 << (attempt / 100);
+      logic [63:0] tx_try;
+      logic [63:0] rx_try;
+      int size = 0;
+      bit fits = 1;
+      for (int h = 0; h < 4; h++)
+        tx_try[16*h +: 16] = 16'(random_range(-amplitude, amplitude));
+      if (!predict_estimate(tx_try))
+        continue;
+      for (int p = 0; p < 4; p++) begin
+        int target = (p == part) ? difference : (p == other_part) ? other_difference : 0;
+        int value = probe_estimate[p] + target;
+        if (either_sign && value != saturate(value, -32768, 32767) && (target == 32768 || target == -32769))
+          value = probe_estimate[p] + ((target == 32768) ? -32769 : 32768);
+        if (value != saturate(value, -32768, 32767))
+          fits = 0;
+        rx_try[16*p +: 16] = value[15:0];
+        size += (probe_estimate[p] < 0) ? -probe_estimate[p] : probe_estimate[p];
+      end
+
+      // the smallest estimates keep the history that later probes see balanced
+      if (fits && (fits_found == 0 || size < best)) begin
+        best = size;
+        tx = tx_try;
+        rx = rx_try;
+      end
+      if (fits)
+        fits_found++;
+    end
+    return fits_found > 0;
+  endfunction
+
+  // a receive value in range against its own estimate and out of range, with margin, against the other
+  function automatic bit cross_value(int own, int other, output int value);
+    int margin = 1024;
+    int low = (own - 32768 > -32768) ? own - 32768 : -32768;
+    int high = (own + 32767 < 32767) ? own + 32767 : 32767;
+    if (other + 32768 + margin > low && other + 32768 + margin <= high)
+      low = other + 32768 + margin;
+    else if (other - 32769 - margin < high && other - 32769 - margin >= low)
+      high = other - 32769 - margin;
+    else
+      return 0;
+    value = low + (high - low) / 2;
+    return 1;
+  endfunction
+
+  // each branch's difference in range, and the receive sample of either branch out of range against
+  // the estimate of the other, in I and in Q
+  function automatic bit choose_cross_probe(output logic [63:0] tx, output logic [63:0] rx);
+    for (int attempt = 0; attempt < 2000; attempt++) begin
+      int amplitude = 1024 << (attempt % 6);
+      int own;
+      int other;
+      bit fits = 1;
+      for (int h = 0; h < 4; h++)
+        tx[16*h +: 16] = 16'(random_range(-amplitude, (amplitude > 32767) ? 32767 : amplitude));
+      if (!predict_estimate(tx))
+        continue;
+      for (int p = 0; p < 2; p++) begin
+        if (!cross_value(probe_estimate[p], probe_estimate[p + 2], own) ||
+            !cross_value(probe_estimate[p + 2], probe_estimate[p], other))
+          fits = 0;
+        rx[16*p +: 16] = own[15:0];
+        rx[16*(p + 2) +: 16] = other[15:0];
+      end
+      if (fits)
+        return 1;
+    end
+    return 0;
+  endfunction
+
+  // a probe frame with the block idle: the transmit word first, then the receive word, accepted at an
+  // edge of the given parity (-1 for either); branch 0 clips 44 edges after that edge
+  task automatic send_probe(logic [63:0] tx, logic [63:0] rx, int parity, output longint clip_edge);
+    int n = current.tx.words.size();
+    while (tx_plan.size() <= n)
+      extend_plan();
+    tx_plan[n] = tx;
+    rx_plan[n] = rx;
+    tx_limit = n;
+    rx_limit = n;
+    tx_run = 1;
+    rx_run = 1;
+    tx_limit = n + 1;
+    while (current.tx.words.size() <= n)
+      @(posedge clk);
+    wait_cycles(8);
+
+    // the driver offers the word at the next edge, and the block takes it one edge later
+    @(negedge clk);
+    if (parity >= 0 && (cycle + 1) % 2 != parity)
+      @(negedge clk);
+    rx_limit = n + 1;
+    while (current.rx_words.size() <= n)
+      @(posedge clk);
+    clip_edge = current.rx_cycle[n] + 44;
+    if (parity >= 0 && clip_edge % 2 != parity)
+      fail($sformatf("case not reached: receive word %0d accepted at %0d, parity %0d wanted", n, current.rx_cycle[n], parity));
+  endtask
+
+  // one probe frame, with a clear and a read accepted at the given offsets from the edge at which
+  // a clip of branch 0 acts (NEVER for none); the read's bit 1 and a later STATUS read are checked
+  task automatic clip_case(logic [63:0] tx, logic [63:0] rx, int parity, longint clear_offset, logic [31:0] clear_data,
+                           longint read_offset, int read_expected, int expected, string what);
+    int n = current.tx.words.size();
+    longint clip_edge;
+    sic_write w = null;
+    sic_read r = null;
+    send_probe(tx, rx, parity, clip_edge);
+
+    // posted at an odd edge c, accepted at c + 3
+    if (clear_offset != NEVER && (read_offset == NEVER || clear_offset <= read_offset)) begin
+      wait_edge(clip_edge + clear_offset - 3);
+      w = post_write(STATUS_ADDRESS, clear_data);
+    end
+    if (read_offset != NEVER) begin
+      wait_edge(clip_edge + read_offset - 3);
+      r = post_read(STATUS_ADDRESS);
+    end
+    if (clear_offset != NEVER && w == null) begin
+      wait_edge(clip_edge + clear_offset - 3);
+      w = post_write(STATUS_ADDRESS, clear_data);
+    end
+    if (w != null) begin
+      wait_write(w);
+      if (w.aw_cycle != clip_edge + clear_offset || w.w_cycle != clip_edge + clear_offset)
+        fail($sformatf("case not reached: clear accepted at %0d and %0d, %0d wanted", w.aw_cycle, w.w_cycle,
+                       clip_edge + clear_offset));
+    end
+    if (r != null) begin
+      wait_read(r);
+      if (r.ar_cycle != clip_edge + read_offset)
+        fail($sformatf("case not reached: STATUS read accepted at %0d, %0d wanted", r.ar_cycle, clip_edge + read_offset));
+      else if (r.done && r.data[1] !== 1'(read_expected))
+        fail($sformatf("STATUS read accepted at %0d reads %h with branch 0 clipping at %0d, RXOUT_CLIP %0d expected (%s)",
+                       r.ar_cycle, r.data, clip_edge, read_expected, what));
+    end
+    wait_words(n + 1);
+    if (current.out_seen[n] - 1 != clip_edge + 1)
+      fail($sformatf("word %0d raised at %0d, R1 + 1 of its frame is %0d", n, current.out_seen[n] - 1, clip_edge + 1));
+    if (expected >= 0)
+      expect_status(expected, what);
+  endtask
+
+  task automatic probe_case(int part, int difference, int other_part, int other_difference, int parity,
+                            longint clear_offset, logic [31:0] clear_data, longint read_offset, int read_expected,
+                            int expected, string what);
+    logic [63:0] tx;
+    logic [63:0] rx;
+    wait_idle();
+    if (!choose_probe(part, difference, other_part, other_difference, parity >= 0, tx, rx))
+      fail($sformatf("bench: no transmit word gives differences %0d and %0d on parts %0d and %0d",
+                     difference, other_difference, part, other_part));
+    else
+      clip_case(tx, rx, parity, clear_offset, clear_data, read_offset, read_expected, expected, what);
+  endtask
+
+  // RXOUT_CLIP with the block idle and the taps frozen, one probe frame at a time
+  task automatic test_status_clip();
+    int differences[4] = '{32767, 32768, -32768, -32769};
+    int first;
+    logic [63:0] tx;
+    logic [63:0] rx;
+
+    // Drive the taps of the two branches to opposite rails with receive samples of opposite sign,
+    // so that the estimates of the branches can lie far apart. The transmit samples truncate to zero
+    // operands and leave an empty history for the probes.
+    write_register('h004, 0);
+    write_register('h008, 'hffff);
+    source_kind = SOURCE_TINY;
+    first = current.tx.words.size();
+    while (rx_plan.size() < first + 320)
+      extend_plan();
+    for (int i = first; i < first + 320; i++)
+      rx_plan[i] = 64'h7530_8ad0_8ad0_7530;
+    tx_limit = first + 320;
+    rx_limit = first + 320;
+    tx_run = 1;
+    rx_run = 1;
+    wait_words(first + 320);
+    stop_sources();
+    write_register('h004, 1);
+    write_register(STATUS_ADDRESS, 'h3);
+    expect_status(0, "after both flags were cleared with the stream stopped");
+
+    // each part on both sides of both limits
+    for (int part = 0; part < 4; part++)
+      foreach (differences[d]) begin
+        bit clips = differences[d] == 32768 || differences[d] == -32769;
+        probe_case(part, differences[d], -1, 0, -1, NEVER, 0, NEVER, 0, clips ? 2 : 0,
+                   $sformatf("after a difference of %0d on part %0d", differences[d], part));
+        if (clips)
+          write_register(STATUS_ADDRESS, 'h2);
+      end
+
+    // branch 0 alone, its clip edge between register edges (odd) and on one (even), with a read that
+    // samples the flag just before the clip edge and one that samples it at or just after that edge
+    for (int parity = 0; parity < 2; parity++)
+      for (int late = 0; late < 2; late++) begin
+        longint read_offset = (parity == 1) ? (late ? -1 : -3) : (late ? 0 : -2);
+        probe_case(late, (parity == late) ? 32768 : -32769, -1, 0, parity, NEVER, 0, read_offset, late, 2,
+                   "after a clip of branch 0 alone");
+        write_register(STATUS_ADDRESS, 'h2);
+      end
+
+    // clips at the edges of a clear of RXOUT_CLIP; each read is accepted with the clear
+    probe_case(0, 32768, -1, 0, 1, -1, 'h2, -1, 1, 0, "after a clip of branch 0 alone at the first clear edge");
+    probe_case(0, 32768, 3, -32769, 1, -1, 'h2, -1, 1, 2, "after clips of both branches at the two clear edges");
+    probe_case(1, -32769, -1, 0, 0, -2, 'h2, -2, 0, 2, "after a clip of branch 0 at the second clear edge");
+    probe_case(2, 32768, -1, 0, 0, 0, 'h2, 0, 1, 0, "after a clip of branch 1 alone at the first clear edge");
+    probe_case(3, -32769, -1, 0, 1, -1, 'h2, -1, 0, 2, "after a clip of branch 1 alone at the second clear edge");
+    probe_case(0, -32769, -1, 0, 0, 0, 'h2, 0, 0, 0, "after a clip of branch 0 one edge before a clear");
+    probe_case(1, 32768, 2, 32768, 1, -3, 'h2, -1, 1, 2, "after clips of both branches one edge after a clear");
+    write_register(STATUS_ADDRESS, 'h2);
+
+    // out of range only across the branches, as a residual unit would form it outside the two
+    // result cycles of the frame
+    wait_idle();
+    if (!choose_cross_probe(tx, rx))
+      fail("bench: no transmit word puts the estimates of the two branches far enough apart");
+    else begin
+      note($sformatf("frame with estimates %0d %0d %0d %0d against receive word %s", probe_estimate[0], probe_estimate[1],
+                     probe_estimate[2], probe_estimate[3], word_text(rx)));
+      clip_case(tx, rx, -1, NEVER, 0, NEVER, 0, 0, "after a frame with differences out of range only across the branches");
+    end
+
+    require_case(status.clip_phases[0] > 0, "clip of branch 0 alone at an edge of the register clock");
+    require_case(status.clip_phases[1] > 0, "clip of branch 0 alone between edges of the register clock");
+    require_case(status.clip_clear_kinds[0] > 0, "clip of branch 0 alone at the first edge of a clear");
+    require_case(status.clip_clear_kinds[1] > 0, "clips of branch 0 and branch 1 at the two edges of a clear");
+    require_case(status.clip_clear_kinds[2] > 0, "clip at the second edge of a clear only");
+    require_case(status.clip_clear_kinds[3] > 0, "clip of branch 1 at the first edge of a clear");
+    require_case(clip_read_kinds[0] > 0, "STATUS read with RXOUT_CLIP first set at the edge before rvalid rises");
+    require_case(clip_read_kinds[1] > 0, "STATUS read with RXOUT_CLIP first set at the edge that raises rvalid");
+    require_case(clip_read_kinds[2] > 0, "STATUS read with RXOUT_CLIP cleared at the edge before rvalid rises");
   endtask
 
   initial begin
@@ -2665,12 +3119,19 @@
       fail($sformatf("%0d readbacks left unchecked", pending_readbacks.size()));
     if (current.processed != current.out_words.size())
       fail($sformatf("%0d output words left unchecked", current.out_words.size() - current.processed));
+    settle_clip_reads();
+    if (clip_reads.size() != 0)
+      fail($sformatf("%0d STATUS reads left with RXOUT_CLIP unchecked", clip_reads.size()));
     $display("checked %0d output words, %0d readbacks (%0d SLVERR), at most %0d model copies, %0d cycles",
              words_checked, readbacks_checked, slverr_count, max_candidates, cycle);
     $display("STATUS: %0d reads, %0d clears; clears with stalls at neither, first, second, both edges %0d %0d %0d %0d; reads with the flag set at R - 1, set at R, cleared at R - 1 %0d %0d %0d; stalls at k, k + 1 %0d %0d; clears at E - 2, E %0d %0d",
              status_reads, status.clears, status.clear_stalls[0], status.clear_stalls[1], status.clear_stalls[2],
              status.clear_stalls[3], status_read_kinds[0], status_read_kinds[1], status_read_kinds[2],
              status.reset_stalls[0], status.reset_stalls[1], status.commits_at_reset[0], status.commits_at_reset[1]);
+    $display("RXOUT_CLIP: %0d reads, %0d clears; clears with branch 0 alone at the first edge, both branches across the edges, a clip at the second edge only, branch 1 at the first edge %0d %0d %0d %0d; branch 0 alone at even, odd edges %0d %0d; reads with the flag set at R - 1, set at R, cleared at R - 1 %0d %0d %0d; core resets of a set flag %0d",
+             clip_read_count, status.clip_clears, status.clip_clear_kinds[0], status.clip_clear_kinds[1],
+             status.clip_clear_kinds[2], status.clip_clear_kinds[3], status.clip_phases[0], status.clip_phases[1],
+             clip_read_kinds[0], clip_read_kinds[1], clip_read_kinds[2], status.clip_reset_clears);
     finish_bench();
   end
 
