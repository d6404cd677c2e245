--- a/rtl/sic_adapt.sv
+++ b/rtl/sic_adapt.sv
@@ -10,6 +10,7 @@
   input  logic       frame_read,
   input  logic [1:0] read_group,
   input  logic       frame_freeze,
+  input  logic       cfg_clip_hold,
 
   // error signs of one branch from the residual unit
   input  logic       error_write,
@@ -17,6 +18,10 @@
   input  logic       error_parity,
   input  logic [1:0] error_sign,
 
+  // registered clip of the residual unit, and stage 10 of the result pipeline
+  input  logic       clip,
+  input  logic       result_first,
+
   // lane control, registered beside the sequencer's
   output logic       update,
   output logic       sign_write,
@@ -35,7 +40,40 @@
     end
   end
 
-  assign adapting = frames_started == 2'd3 && !frame_freeze;
+  assign adapting = frames_started == 2'd3 && !frame_freeze && !frame_hold;
+
+  // Clips of frame m by sample parity. Stage 10 marks the edge that registers
+  // branch 0, so the entry of m's parity is loaded afresh there, and the clips
+  // of both branches are ORed in at the next two edges. No frame reads an entry
+  // before frames 0 and 1 reload it, but the core reset clears it all the same
+  // so that the spare flops that hold it start from a known state.
+  logic clip_record [2];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      clip_record[0] <= 1'b0;
+      clip_record[1] <= 1'b0;
+    end else begin
+      for (int parity = 0; parity < 2; parity++) begin
+        if (error_parity == 1'(parity)) begin
+          clip_record[parity] <= (clip_record[parity] || clip) && !result_first;
+        end
+      end
+    end
+  end
+
+  // A starting frame n is held when CLIP_HOLD is set and frame n - 2 clipped.
+  // The parity register still holds frame n - 1, so the entry of n - 2 is the
+  // other one.
+  logic frame_hold;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      frame_hold <= 1'b0;
+    end else if (frame_start) begin
+      frame_hold <= cfg_clip_hold && clip_record[~error_parity];
+    end
+  end
 
   // group n mod 4 is updated, group (n + 2) mod 4 stores its data signs
   always_ff @(posedge clk) begin
--- a/rtl/sic_regs.sv
+++ b/rtl/sic_regs.sv
@@ -27,6 +27,7 @@
   output logic        s_axil_rvalid,
   input  logic        s_axil_rready,
   output logic        cfg_freeze,
+  output logic        cfg_clip_hold,
   output logic [15:0] cfg_step,
   output logic [7:0]  cfg_delay,
   output logic        rb_req,
@@ -161,6 +162,20 @@
     end
   end
 
+  // CLIP_HOLD loads at the same commit as FREEZE, from a register on the free
+  // register clock.
+  logic control_write;
+
+  assign control_write = write_commit && write_address == CONTROL_WORD && write_strobe[0];
+
+  always_ff @(posedge s_axil_aclk) begin
+    if (!axil_rst_n) begin
+      cfg_clip_hold <= 1'b0;
+    end else if (control_write) begin
+      cfg_clip_hold <= write_data[1];
+    end
+  end
+
   // Output stall flag, a core register. The clear comes straight from the
   // register flops and holds for one register cycle, so it acts at two core
   // edges. The core reset wins over a stall, and a stall over a clear.
@@ -202,6 +217,7 @@
   logic        read_accept;
   logic [9:0]  read_address;
   logic        snapshot_freeze;
+  logic        snapshot_clip_hold;
   logic [15:0] snapshot_step;
   logic [7:0]  snapshot_delay;
 
@@ -222,6 +238,7 @@
     if (read_state == READ_IDLE) begin
       read_address <= s_axil_araddr[11:2];
       snapshot_freeze <= cfg_freeze;
+      snapshot_clip_hold <= cfg_clip_hold;
       snapshot_step <= cfg_step;
       snapshot_delay <= cfg_delay;
     end
@@ -238,7 +255,7 @@
   always_comb begin
     case (read_address)
       INFO_WORD: register_value = INFO_VALUE;
-      CONTROL_WORD: register_value = {31'd0, snapshot_freeze};
+      CONTROL_WORD: register_value = {30'd0, snapshot_clip_hold, snapshot_freeze};
       STEP_WORD: register_value = {16'd0, snapshot_step};
       DELAY_WORD: register_value = {24'd0, snapshot_delay};
       STATUS_WORD: register_value = {30'd0, rxout_clip_seen, rxout_stall_seen};
--- a/rtl/solent_sic.sv
+++ b/rtl/solent_sic.sv
@@ -73,6 +73,7 @@
 
   // registers
   logic                        cfg_freeze;
+  logic                        cfg_clip_hold;
   logic [STEP_W-1:0]           cfg_step;
   logic [ALIGN_ADDR_W-1:0]     cfg_delay;
   logic                        rb_req;
@@ -110,6 +111,7 @@
     .s_axil_rvalid(s_axil_rvalid),
     .s_axil_rready(s_axil_rready),
     .cfg_freeze(cfg_freeze),
+    .cfg_clip_hold(cfg_clip_hold),
     .cfg_step(cfg_step),
     .cfg_delay(cfg_delay),
     .rb_req(rb_req),
@@ -218,10 +220,13 @@
     .frame_read(frame_read),
     .read_group(read_group),
     .frame_freeze(frame_freeze),
+    .cfg_clip_hold(cfg_clip_hold),
     .error_write(error_write),
     .error_branch(error_branch),
     .error_parity(error_parity),
     .error_sign(error_sign),
+    .clip(residual_clip),
+    .result_first(result_first),
     .update(lane_update),
     .sign_write(lane_sign_write),
     .frame_error_sign(frame_error_sign)
