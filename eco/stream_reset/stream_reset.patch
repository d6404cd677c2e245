diff --git a/rtl/sic_output_buffer.sv b/rtl/sic_output_buffer.sv
index a7105e7..d163cde 100644
--- a/rtl/sic_output_buffer.sv
+++ b/rtl/sic_output_buffer.sv
@@ -3,6 +3,8 @@ module sic_output_buffer
 (
   input  logic                clk,
   input  logic                rst_n,
+  // the core reset at the port, which closes the handshake first
+  input  logic                port_rst_n,
 
   input  logic                frame_start,
   output logic                room,
@@ -34,14 +36,21 @@ module sic_output_buffer
   end
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || !port_rst_n) begin
       m_axis_rxout_tvalid <= 1'b0;
-      spare_valid <= 1'b0;
     end else if (m_axis_rxout_tvalid) begin
       m_axis_rxout_tvalid <= !m_axis_rxout_tready;
-      spare_valid <= spare_valid || load;
     end else begin
       m_axis_rxout_tvalid <= spare_valid || load;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      spare_valid <= 1'b0;
+    end else if (m_axis_rxout_tvalid) begin
+      spare_valid <= spare_valid || load;
+    end else begin
       spare_valid <= spare_valid && load;
     end
   end
diff --git a/rtl/sic_receive_buffer.sv b/rtl/sic_receive_buffer.sv
index 6784a16..42dd750 100644
--- a/rtl/sic_receive_buffer.sv
+++ b/rtl/sic_receive_buffer.sv
@@ -3,6 +3,8 @@ module sic_receive_buffer
 (
   input  logic                  clk,
   input  logic                  rst_n,
+  // the core reset at the port, which closes the handshake first
+  input  logic                  port_rst_n,
 
   input  logic [STREAM_W-1:0]   s_axis_rxin_tdata,
   input  logic                  s_axis_rxin_tvalid,
@@ -39,13 +41,19 @@ module sic_receive_buffer
   assign held = waiting > {1'b0, accepted};
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || !port_rst_n) begin
       s_axis_rxin_tready <= 1'b0;
+    end else begin
+      s_axis_rxin_tready <= waiting_next != 2'd2;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
       accepted <= 1'b0;
       waiting <= '0;
       write_index <= '0;
     end else begin
-      s_axis_rxin_tready <= waiting_next != 2'd2;
       accepted <= s_axis_rxin_tvalid && s_axis_rxin_tready;
       waiting <= waiting_next;
       write_index <= write_index + 2'(accepted);
diff --git a/rtl/sic_sequencer.sv b/rtl/sic_sequencer.sv
index ee3e345..ea1ef2d 100644
--- a/rtl/sic_sequencer.sv
+++ b/rtl/sic_sequencer.sv
@@ -3,6 +3,9 @@ module sic_sequencer
 (
   input  logic                      clk,
   input  logic                      rst_n,
+  // the core reset at the port, which closes the stream handshakes from the
+  // edge that first samples it low, ahead of the registered copy
+  input  logic                      port_rst_n,
 
   // transmit handshake, the data register sits in the alignment unit
   input  logic                      s_axis_txref_tvalid,
@@ -87,12 +90,18 @@ module sic_sequencer
   assign transmit_waiting_next = (s_axis_txref_tvalid && s_axis_txref_tready) || (transmit_waiting && !frame_start);
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || !port_rst_n) begin
       s_axis_txref_tready <= 1'b0;
+    end else begin
+      s_axis_txref_tready <= !transmit_waiting_next;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
       transmit_accept <= 1'b0;
       transmit_waiting <= 1'b0;
     end else begin
-      s_axis_txref_tready <= !transmit_waiting_next;
       transmit_accept <= s_axis_txref_tvalid && s_axis_txref_tready;
       transmit_waiting <= transmit_waiting_next;
     end
@@ -118,6 +127,7 @@ module sic_sequencer
   sic_receive_buffer u_receive (
     .clk(clk),
     .rst_n(rst_n),
+    .port_rst_n(port_rst_n),
     .s_axis_rxin_tdata(s_axis_rxin_tdata),
     .s_axis_rxin_tvalid(s_axis_rxin_tvalid),
     .s_axis_rxin_tready(s_axis_rxin_tready),
@@ -131,6 +141,7 @@ module sic_sequencer
   sic_output_buffer u_output (
     .clk(clk),
     .rst_n(rst_n),
+    .port_rst_n(port_rst_n),
     .frame_start(frame_start),
     .room(output_room),
     .load(result_stage[RESULT_STAGES]),
diff --git a/rtl/solent_sic.sv b/rtl/solent_sic.sv
index 968e8e7..9cc84cc 100644
--- a/rtl/solent_sic.sv
+++ b/rtl/solent_sic.sv
@@ -164,6 +164,7 @@ module solent_sic
   sic_sequencer u_sequencer (
     .clk(clk),
     .rst_n(central_rst_n),
+    .port_rst_n(rst_n),
     .s_axis_txref_tvalid(s_axis_txref_tvalid),
     .s_axis_txref_tready(s_axis_txref_tready),
     .transmit_accept(transmit_accept),
