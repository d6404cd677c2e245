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
@@ -26,6 +31,7 @@
   // frames since the core reset, saturating at three
   logic [1:0] frames_started;
   logic       adapting;
+  logic       frame_hold;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -35,7 +41,38 @@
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
@@ -219,10 +221,13 @@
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
--- a/tb/sic_model.sv
+++ b/tb/sic_model.sv
@@ -65,6 +65,7 @@
     int frame;
     int step;
     bit freeze;
+    bit clip_hold;
     int delay;
     sic_tx_store tx;
 
@@ -83,6 +84,10 @@
     int estimate_q[2];
     bit [1:0] clipped;
 
+    // clips of the last four frames by n mod 4, and whether the last frame run was held
+    bit [1:0] clip_record[4];
+    bit held;
+
     // configuration changes this copy applies at a chosen frame
     int change_frame[$];
     int change_mask[$];
@@ -96,6 +101,7 @@
       this.tx = tx;
       step = 256;
       freeze = 0;
+      clip_hold = 0;
       delay = 0;
       clear();
     endfunction
@@ -117,6 +123,9 @@
         residual_i[i] = 0;
         residual_q[i] = 0;
       end
+      for (int i = 0; i < 4; i++)
+        clip_record[i] = 0;
+      held = 0;
       save_taps();
       change_frame.delete();
       change_mask.delete();
@@ -143,6 +152,7 @@
       other.frame = frame;
       other.step = step;
       other.freeze = freeze;
+      other.clip_hold = clip_hold;
       other.delay = delay;
       for (int i = 0; i < taps; i++) begin
         other.tap_i[i] = tap_i[i];
@@ -156,6 +166,9 @@
         other.residual_i[i] = residual_i[i];
         other.residual_q[i] = residual_q[i];
       end
+      for (int i = 0; i < 4; i++)
+        other.clip_record[i] = clip_record[i];
+      other.held = held;
       for (int i = 0; i < ring; i++) begin
         other.saved_i[i] = saved_i[i];
         other.saved_q[i] = saved_q[i];
@@ -169,7 +182,7 @@
       return other;
     endfunction
 
-    // mask bit 0 FREEZE, bit 1 STEP, bit 2 DELAY
+    // mask bit 0 CONTROL (FREEZE and CLIP_HOLD together), bit 1 STEP, bit 2 DELAY
     // changes of one field are applied in the order they were written
     function int earliest_switch(int mask);
       int earliest = 0;
@@ -194,8 +207,10 @@
       int e = 0;
       while (e < change_frame.size()) begin
         if (change_frame[e] <= frame) begin
-          if (change_mask[e][0])
+          if (change_mask[e][0]) begin
             freeze = change_freeze[e][0];
+            clip_hold = change_freeze[e][1];
+          end
           if (change_mask[e][1])
             step = change_step[e];
           if (change_mask[e][2])
@@ -284,8 +299,9 @@
         out_word[32*branch+16 +: 16] = residual[branch][1][15:0];
       end
 
-      // sign-error sign-data update with the error of frame n - 2
-      if (n >= 2 && !freeze)
+      // sign-error sign-data update with the error of frame n - 2, unless frozen or held by a clip there
+      held = n >= 2 && clip_hold && clip_record[(n - 2) % 4] != 0;
+      if (n >= 2 && !freeze && !held)
         for (int slot = 0; slot < SLOTS; slot++) begin
           if ((slot / 2) % 4 != n % 4)
             continue;
@@ -315,6 +331,7 @@
         residual_i[branch * 4 + n % 4] = residual[branch][0];
         residual_q[branch * 4 + n % 4] = residual[branch][1];
       end
+      clip_record[n % 4] = clipped;
       frame = n + 1;
       save_taps();
       return out_word;
@@ -330,7 +347,8 @@
     endfunction
 
     function bit same_state(sic_model other);
-      if (frame != other.frame || step != other.step || freeze != other.freeze || delay != other.delay)
+      if (frame != other.frame || step != other.step || freeze != other.freeze || clip_hold != other.clip_hold ||
+          delay != other.delay)
         return 0;
       if (change_frame.size() != 0 || other.change_frame.size() != 0)
         return 0;
@@ -345,6 +363,9 @@
       for (int i = 0; i < 8; i++)
         if (residual_i[i] != other.residual_i[i] || residual_q[i] != other.residual_q[i])
           return 0;
+      for (int i = 0; i < 4; i++)
+        if (clip_record[i] != other.clip_record[i])
+          return 0;
       for (int i = 0; i < TAP_RING * MAX_LANES * SLOTS; i++)
         if (saved_i[i] != other.saved_i[i] || saved_q[i] != other.saved_q[i])
           return 0;
--- a/tb/solent_sic_tb.sv
+++ b/tb/solent_sic_tb.sv
@@ -12,6 +12,7 @@
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
   localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
+  localparam logic [63:0] RAIL_WORD = 64'h7fff_8000_7fff_8000;
 
   // clocks and resets
   logic clk = 0;
@@ -315,6 +316,14 @@
   bit group_sweep = 0;
   bit [3:0] groups_read[MAX_LANES * SLOTS];
 
+  // What the model did in each frame of the current epoch, bit 0 held by CLIP_HOLD and bit 1 frozen, or
+  // FRAME_UNSURE where its copies disagree. The counts are of frames held in place of an update and of
+  // frames held while frozen.
+  localparam int FRAME_UNSURE = 4;
+  int frame_log[$];
+  int held_frames = 0;
+  int held_frozen_frames = 0;
+
   // the settings go through locals: a function call as a constructor argument arrives as zero
   // in the simulator the bench is signed off on
   function automatic void new_epoch();
@@ -330,6 +339,12 @@
         run_one(current, 0);
     end
     current = new(epoch_count, lanes, step, control[0], delay);
+
+    // That simulator also hands control[0] to the bit argument unmasked, so a CONTROL of 2 arrives as
+    // a FREEZE of 2. Both bits are set on the model after construction.
+    current.candidates[0].freeze = control[0];
+    current.candidates[0].clip_hold = control[1];
+    frame_log.delete();
     epoch_count++;
     pending_changes.delete();
     write_hold = config_write_open ? 0 : 32'h7fff_ffff;
@@ -434,7 +449,20 @@
     update_hold();
   endfunction
 
-  // narrow a window with the frame start bounds: a frame takes STEP and FREEZE at its start and
+  // Where word n was raised with the output free, that edge is R1 + 1 of frame n. The frame starts 4 edges
+  // before its read of slot 0 and R1 + 1 comes 8 edges after its read of slot 31, so 43 edges after the start.
+  function automatic longint start_exact(sic_epoch e, int n);
+    longint raised;
+    if (n >= e.out_seen.size())
+      return -1;
+    raised = e.out_seen[n] - 1;
+    if (n > 0 && raised <= e.out_taken[n - 1] + 1)
+      return -1;
+    return raised - 43;
+  endfunction
+
+  // narrow a window with the frame start bounds, or the start itself where it is known: a frame takes
+  // STEP, FREEZE and CLIP_HOLD at its start and
   // sees the new value when it starts after the effect edge; a transmit sample takes DELAY about two
   // cycles after it is accepted, which is given two cycles of margin either side
   function automatic bit settle_change(sic_change c, bit force_open);
@@ -452,9 +480,12 @@
         if (!force_open && !current.start_known(n))
           return 0;
       for (int n = c.lo; n < c.hi; n++) begin
-        if (current.start_upper(n) <= c.effect)
+        longint exact = start_exact(current, n);
+        longint upper = (exact >= 0) ? exact : current.start_upper(n);
+        longint lower = (exact >= 0) ? exact : current.start_lower(n, cycle);
+        if (upper <= c.effect)
           lo = n + 1;
-        if (current.start_lower(n, cycle) > c.effect && n < hi)
+        if (lower > c.effect && n < hi)
           hi = n;
       end
     end
@@ -507,12 +538,19 @@
     logic [63:0] expected;
     bit [1:0] clip_all = 2'b11;
     bit [1:0] clip_any = 2'b00;
+    int logged = 0;
+    longint exact = start_exact(e, n);
     if (n >= e.inputs_ready()) begin
       if (compare)
         fail($sformatf("output word %0d taken before its transmit and receive words were accepted", n));
+      if (e == current)
+        frame_log.push_back(FRAME_UNSURE);
       e.processed++;
       return;
     end
+    if (compare && exact >= 0 && (exact < e.start_lower(n, cycle) || exact > e.start_upper(n)))
+      fail($sformatf("bench: word %0d raised at %0d puts the start of frame %0d at %0d, outside its bounds %0d to %0d",
+                     n, e.out_seen[n] - 1, n, exact, e.start_lower(n, cycle), e.start_upper(n)));
     foreach (e.candidates[i]) begin
       logic [63:0] word = e.candidates[i].run_frame(e.rx_words[n]);
       if (i == 0)
@@ -527,9 +565,20 @@
     end
     e.candidates = kept;
     foreach (kept[i]) begin
+      int value = (kept[i].held ? 1 : 0) | (kept[i].freeze ? 2 : 0);
       clip_all &= kept[i].clipped;
       clip_any |= kept[i].clipped;
-    end
+      if (i == 0)
+        logged = value;
+      else if (value != logged)
+        logged = FRAME_UNSURE;
+    end
+    if (e == current)
+      frame_log.push_back(logged);
+    if (logged == 1)
+      held_frames++;
+    if (logged == 3)
+      held_frozen_frames++;
     record_clip(e, n, clip_all, clip_any & ~clip_all);
     if (e.candidates.size() > 1)
       merge_candidates(e);
@@ -1227,7 +1276,7 @@
       int new_step = step;
       int new_delay = delay;
       case (word_address)
-        'h004: new_control = merge_field(control, w.data, w.strobe, 'h1);
+        'h004: new_control = merge_field(control, w.data, w.strobe, 'h3);
         'h008: new_step = merge_field(step, w.data, w.strobe, 'hffff);
         default: new_delay = merge_field(delay, w.data, w.strobe, 'hff);
       endcase
@@ -1912,12 +1961,13 @@
     read_taps(2, 4);
   endtask
 
-  // core reset alone in mid-traffic with a readback in flight
+  // core reset alone in mid-traffic with a readback in flight, and CLIP_HOLD set, which it keeps
   task automatic test_reset_core();
     channel_delay = 7;
     set_channel(1.0, 1.0);
     write_register('h00C, 7);
     write_register('h008, 'h3000);
+    write_register('h004, 2);
     set_sources(1);
     wait_words(300);
 
@@ -1927,17 +1977,25 @@
       sic_read in_flight;
       sic_read first_read;
       sic_write first_write;
+      int held_before;
       write_register('h00C, delays[round]);
+
+      // clipped frames up to the reset, so that the record of clips is set when it comes
+      while (rx_plan.size() < rx_next + 16)
+        extend_plan();
+      for (int i = rx_next + 2; i < rx_next + 16; i++)
+        rx_plan[i] = i[0] ? ~RAIL_WORD : RAIL_WORD;
       wait_words(current.out_words.size() + 4);
       in_flight = post_read(tap_register(random_range(0, lanes - 1), random_range(0, 31), chance(50)));
       while (in_flight.ar_cycle < 0)
         @(posedge clk);
       wait_cycles(round);
 
-      // every port gets an access in the first cycle after the reset ends
+      // every port gets an access in the first cycle after the reset ends; the second round's write
+      // clears CLIP_HOLD there and the third sets it again
       axil_start_cycle = NEVER;
-      first_write = post_write('h004, register_now('h004));
-      first_read = post_read('h008);
+      first_write = post_write('h004, (round == 0) ? register_now('h004) : register_now('h004) ^ 2);
+      first_read = post_read((round < 2) ? 'h004 : 'h008);
       tx_run = 0;
       rx_run = 0;
       tx_limit = 2;
@@ -1966,7 +2024,14 @@
         read_taps(1, 5);
       tx_limit = 32'h7fff_ffff;
       rx_limit = 32'h7fff_ffff;
+
+      // the first round keeps CLIP_HOLD through the reset, and a delay of 7 lets its frames clip early
+      held_before = held_frames;
+      if (round == 0)
+        set_clip_flag();
       wait_words(60 + 20 * round);
+      if (round == 0)
+        require_case(held_frames > held_before, "frame held by CLIP_HOLD kept through a core reset");
     end
     test_status_core_reset();
     stop_sources();
@@ -1988,13 +2053,23 @@
         write_register('h00C, random_range(1, 20));
       if (offset % 6 == 3)
         write_register('h004, 1);
+
+      // CLIP_HOLD set with clips before the reset, which clears it, and clips after it
+      if (offset % 6 == 1) begin
+        write_register('h004, 2);
+        write_register(STATUS_ADDRESS, 'h2);
+        set_clip_flag();
+      end
       wait_words(current.out_words.size() + 4);
       in_flight = post_read(tap_register(random_range(0, lanes - 1), random_range(0, 31), chance(50)));
       while (in_flight.ar_cycle < 0)
         axil_edge();
       axil_edge(offset);
       axil_start_cycle = NEVER;
-      first_write = post_write('h3f0, 'h1234_5678);
+      if (offset % 6 == 4)
+        first_write = post_write('h004, 'h0000_0002);
+      else
+        first_write = post_write('h3f0, 'h1234_5678);
       after = post_read(tap_register(random_range(0, lanes - 1), random_range(0, 31), chance(50)));
       axil_reset();
       wait_write(first_write);
@@ -2002,8 +2077,13 @@
       if (after.ar_cycle > axil_reset_end + 10 || first_write.aw_cycle > axil_reset_end + 10)
         fail("register port opened late after the register reset");
       check_registers();
+      if (offset % 6 == 1 || offset % 6 == 4) begin
+        write_register(STATUS_ADDRESS, 'h2);
+        set_clip_flag();
+      end
       wait_words(current.out_words.size() + 3);
     end
+    require_case(held_frames > 0, "frame held by CLIP_HOLD in the register reset run");
     test_status_axil_reset();
     stop_sources();
   endtask
@@ -2020,7 +2100,11 @@
       sic_write first_write;
       write_register('h008, random_range('h1000, 'h4000));
       write_register('h00C, channel_delay);
+      if (offset % 8 == 3)
+        write_register('h004, 2);
       set_sources(1);
+      if (offset % 8 == 3)
+        set_clip_flag();
       wait_words(current.out_words.size() + 3);
       in_flight = post_read(tap_register(random_range(0, lanes - 1), random_range(0, 31), chance(50)));
       while (in_flight.ar_cycle < 0)
@@ -2029,7 +2113,7 @@
 
       // the sources keep offering through the reset
       axil_start_cycle = NEVER;
-      first_write = post_write('h004, 0);
+      first_write = post_write('h004, (offset % 8 == 4) ? 2 : 0);
       first_read = post_read('h00C);
       fork
         core_reset();
@@ -2202,6 +2286,24 @@
     read_register('h00B, value);
     read_register('h003, value);
 
+    // CONTROL: both bits from wdata[1:0] under wstrb[0] alone
+    expect_control(2, "after a write of 0xfffffffe");
+    write_register('h004, 'h0000_0003, 4'b1110);
+    write_register('h004, 'h0000_0001, 4'b0000);
+    expect_control(2, "after writes with wstrb[0] low");
+    write_register('h004, 'hffff_fffd, 4'b0001);
+    expect_control(1, "after a write of 0xfffffffd under wstrb[0]");
+    write_register('h004, 'h0000_0003, 4'b0001);
+    expect_control(3, "after a write of 0x3 under wstrb[0]");
+    write_register('h004, 'h0000_0000, 4'b1110);
+    write_register('h004, 'h0000_fffc, 4'b0010);
+    expect_control(3, "after writes of zero bits 1:0 with wstrb[0] low");
+    write_register('h004, 'h0000_0002, 4'b0001);
+    expect_control(2, "after a write of 0x2 under wstrb[0]");
+    write_register('h004, 'h0000_0001, 4'b0000, 2, 0);
+    write_register('h007, 'hffff_fffc);
+    expect_control(0, "after a write of 0xfffffffc at address 0x007");
+
     // write strobes
     write_register('h008, 'h0000_a5c3, 4'b0001);
     write_register('h008, 'h0000_7e00, 4'b0010);
@@ -2230,6 +2332,18 @@
     end
     if (same_edge == 0)
       fail("no write and read of one register were accepted at the same edge");
+    same_edge = 0;
+    for (int offset = 0; offset < 6; offset++) begin
+      w = post_write('h004, (offset + 1) % 4);
+      r = post_read('h004, offset);
+      wait_write(w);
+      wait_read(r);
+      if (r.ar_cycle == w.aw_cycle)
+        same_edge++;
+    end
+    if (same_edge == 0)
+      fail("no write and read of CONTROL were accepted at the same edge");
+    write_register('h004, 0);
 
     // writes in mid-traffic
     channel_delay = 11;
@@ -2239,7 +2353,7 @@
       wait_words(current.out_words.size() + random_range(1, 8));
       case (random_range(0, 3))
         0: write_register('h008, random_range(0, 'h4000), 4'hf, random_range(0, 2), random_range(0, 2));
-        1: write_register('h004, random_range(0, 1));
+        1: write_register('h004, random_range(0, 3));
         2: write_register('h00C, chance(50) ? channel_delay : random_range(0, 255));
         default: begin
           w = post_write('h008, random_range(0, 'h2000), 4'b0001 << random_range(0, 1));
@@ -2254,6 +2368,7 @@
     test_status_regs();
     write_register('h004, 0);
     stop_sources();
+    test_control_at_start();
   endtask
 
   // every slot of every lane during adaptation, in frames of each update group, traffic started
@@ -2300,8 +2415,9 @@
     stop_sources();
   endtask
 
-  // freeze and release during adaptation
+  // FREEZE, CLIP_HOLD and both set and released during adaptation, with clipped frames in each
   task automatic test_freeze();
+    int controls[8] = '{1, 3, 2, 1, 3, 2, 3, 2};
     channel_delay = 2;
     set_channel(1.0, 1.0);
     write_register('h00C, channel_delay);
@@ -2313,19 +2429,27 @@
       int lane = random_range(0, lanes - 1);
       int slot = random_range(0, 31);
       wait_cycles(random_range(0, 40));
-      write_register('h004, 1);
+      write_register('h004, controls[i]);
       wait_words(current.out_words.size() + 5);
       read_register(tap_register(lane, slot, 0), first_i);
       read_register(tap_register(lane, slot, 1), first_q);
+      write_register(STATUS_ADDRESS, 'h2);
+      set_clip_flag();
       wait_words(current.out_words.size() + random_range(4, 12));
       read_register(tap_register(lane, slot, 0), second_i);
       read_register(tap_register(lane, slot, 1), second_q);
-      if (first_i != second_i || first_q != second_q)
+      if (controls[i] % 2 == 1 && (first_i != second_i || first_q != second_q))
         fail($sformatf("tap (%0d, %0d) moved while frozen", lane, slot));
       write_register('h004, 0);
+      if (i % 2 == 0) begin
+        write_register(STATUS_ADDRESS, 'h2);
+        set_clip_flag();
+      end
       wait_words(current.out_words.size() + random_range(4, 20));
     end
     stop_sources();
+    require_case(held_frames > 0, "frame held by CLIP_HOLD with FREEZE clear");
+    require_case(held_frozen_frames > 0, "frame with CLIP_HOLD and a clip two frames earlier, and FREEZE set");
   endtask
 
   // taps driven to their rails, residual at both rails
@@ -2363,6 +2487,7 @@
     note($sformatf("taps at the rails %0d and %0d times, residual %0d and %0d times",
                    tap_rail_high, tap_rail_low, rail_high, rail_low));
     test_status_clip();
+    test_clip_hold();
   endtask
 
   // full-scale negative samples and small conjugate taps
@@ -2508,8 +2633,8 @@
     status_clear_case(SINK_AFTER, 1, 0, 2);
     status_clear_case(SINK_FIRST, 0, 1, 0, 'hffff_ffff, 4'b1111);
 
-    // the clear bits of both flags, in mid-traffic
-    write_register('h004, 0);
+    // the clear bits of both flags, in mid-traffic, with the clips holding frames
+    write_register('h004, 2);
     write_register('h008, 'h2000);
     set_clip_flag();
     hold_sink();
@@ -2768,8 +2893,6 @@
 
   // receive words at the rails until the model shows RXOUT_CLIP set; the sink must stay ready, so
   // that every clip edge is exact
-  localparam logic [63:0] RAIL_WORD = 64'h7fff_8000_7fff_8000;
-
   task automatic set_clip_flag();
     for (int attempt = 0; attempt < 10; attempt++) begin
       int first = rx_next + 2;
@@ -3071,6 +3194,229 @@
     require_case(clip_read_kinds[2] > 0, "STATUS read with RXOUT_CLIP cleared at the edge before rvalid rises");
   endtask
 
+  // adaptation hold
+
+  task automatic expect_control(int expected, string what);
+    logic [31:0] value;
+    read_register('h004, value);
+    if (value !== 32'(expected))
+      fail($sformatf("CONTROL reads %h %s, %0d expected", value, what, expected));
+  endtask
+
+  // the model's holds of frames first to first + count - 1 against bit i of holds for frame first + i
+  function automatic void expect_holds(int first, int count, logic [15:0] holds, string what);
+    for (int i = 0; i < count; i++) begin
+      int logged = (first + i < frame_log.size()) ? frame_log[first + i] : FRAME_UNSURE;
+      if (logged == FRAME_UNSURE || logged[0] != holds[i])
+        fail($sformatf("bench: the model's frame %0d has log %0d, %s expected %s", first + i, logged,
+                       holds[i] ? "a hold" : "no hold", what));
+    end
+  endfunction
+
+  // I and Q of one slot of each branch in every update group, in one lane. Every tap of a group moves
+  // in I or in Q at each update, so a hold in the wrong frame shows in both slots of its group.
+  task automatic read_update_groups();
+    int lane = random_range(0, lanes - 1);
+    logic [31:0] value;
+    for (int g = 0; g < 4; g++)
+      for (int b = 0; b < 2; b++) begin
+        int slot = 2 * (g + 4 * random_range(0, 3)) + b;
+        read_register(tap_register(lane, slot, 0), value);
+        read_register(tap_register(lane, slot, 1), value);
+      end
+  endtask
+
+  // One probe frame with the block idle. Bit p of parts clips part p, in the order of probe_estimate,
+  // by 32768 or -32769, and at most two bits are set. A frame with none gets differences in range on
+  // two parts, one of them at a limit where the estimate allows. The register parity, clear and expected
+  // STATUS are those of clip_case.
+  task automatic probe_frame(logic [3:0] parts, int parity = -1, longint clear_offset = NEVER, int expected = -1,
+                             string what = "");
+    int part = -1;
+    int other_part = -1;
+    int difference = 0;
+    int other_difference = 0;
+    bit found = 0;
+    logic [63:0] tx;
+    logic [63:0] rx;
+    for (int p = 0; p < 4; p++)
+      if (parts[p]) begin
+        if (part < 0) begin
+          part = p;
+          difference = chance(50) ? 32768 : -32769;
+        end else begin
+          other_part = p;
+          other_difference = chance(50) ? 32768 : -32769;
+        end
+      end
+    wait_idle();
+    if (part >= 0) begin
+      found = choose_probe(part, difference, other_part, other_difference, 1, tx, rx);
+    end else begin
+      int limit = chance(50) ? 32767 : -32768;
+      part = random_range(0, 3);
+      other_part = (part + random_range(1, 3)) % 4;
+      other_difference = random_range(-30000, 30000);
+
+      // the estimate's sign can rule out one limit, and then the other is tried
+      for (int attempt = 0; attempt < 3 && !found; attempt++) begin
+        difference = (attempt == 0) ? limit : (attempt == 1) ? -1 - limit : random_range(-20000, 20000);
+        found = choose_probe(part, difference, other_part, other_difference, 0, tx, rx);
+      end
+    end
+    if (!found)
+      fail($sformatf("bench: no transmit word gives differences %0d and %0d on parts %0d and %0d",
+                     difference, other_difference, part, other_part));
+    else
+      clip_case(tx, rx, parity, clear_offset, 'h2, NEVER, 0, expected, what);
+  endtask
+
+  // Probe frames from the next frame of the given parity on, nibble i of clips giving the parts that
+  // clip in frame first + i. RXOUT_CLIP must be set after each clipped frame, and it is cleared before
+  // the frame that the clip holds. The model must hold exactly the frames of the bits of holds, and
+  // every update group is read back.
+  task automatic hold_run(int parity, logic [31:0] clips, int frames, logic [15:0] holds, string what);
+    int first;
+    if (current.tx.words.size() % 2 != parity)
+      probe_frame(0);
+    first = current.tx.words.size();
+    for (int i = 0; i < frames; i++) begin
+      logic [3:0] parts = clips[4 * i +: 4];
+      probe_frame(parts, -1, NEVER, (parts != 0) ? 2 : -1, what);
+      if (parts != 0)
+        write_register(STATUS_ADDRESS, 'h2);
+    end
+    wait_idle();
+    expect_holds(first, frames, holds, what);
+    read_update_groups();
+  endtask
+
+  // a clipped frame with a clear of RXOUT_CLIP at the given offset from its branch 0 clip edge, which
+  // leaves the flag as expected and the hold of two frames later as it is
+  task automatic hold_clear_case(logic [3:0] parts, int parity, longint clear_offset, int expected, string what);
+    int first = current.tx.words.size();
+    probe_frame(parts, parity, clear_offset, expected, what);
+    for (int i = 0; i < 5; i++)
+      probe_frame(0);
+    wait_idle();
+    expect_holds(first, 6, 16'b100, what);
+    read_update_groups();
+  endtask
+
+  // CLIP_HOLD on probe frames from zero taps
+  task automatic test_clip_hold();
+    tx_run = 0;
+    rx_run = 0;
+    core_reset();
+    write_register('h004, 2);
+    write_register('h008, 'h0400);
+
+    // Taps away from zero, so that a difference can reach 32768. With a few updates a direct and a
+    // conjugate tap of one sample can cancel in one part of every estimate, so each group takes six.
+    for (int i = 0; i < 26; i++)
+      probe_frame(0);
+
+    // one part alone, at both frame parities
+    for (int parity = 0; parity < 2; parity++)
+      for (int part = 0; part < 4; part++)
+        hold_run(parity, 32'h1 << part, 7, 16'b100, $sformatf("after a clip of part %0d alone in a frame of parity %0d",
+                                                              part, parity));
+
+    // both branches in one frame, consecutive frames, frames of one parity
+    hold_run(0, 32'h9, 7, 16'b100, "after clips of I of branch 0 and Q of branch 1 in one frame");
+    hold_run(1, 32'h6, 7, 16'b100, "after clips of Q of branch 0 and I of branch 1 in one frame");
+    hold_run(1, 32'h84, 8, 16'b1100, "after clips in two consecutive frames");
+    hold_run(0, 32'h1248, 8, 16'b111100, "after clips in four consecutive frames");
+    hold_run(0, 32'h302, 8, 16'b10100, "after clips in two frames of one parity");
+
+    // clears of RXOUT_CLIP at the clip's own edges and after them
+    hold_clear_case(4'b0001, 1, -1, 0, "after a clip of branch 0 alone at the first edge of a clear");
+    hold_clear_case(4'b0100, 0, 0, 0, "after a clip of branch 1 alone at the first edge of a clear");
+    hold_clear_case(4'b1010, 1, 3, 0, "after clips of both branches and a clear after them");
+
+    // FREEZE with it, FREEZE alone and neither
+    write_register('h004, 3);
+    hold_run(0, 32'h1, 7, 16'b100, "after a clip with FREEZE and CLIP_HOLD set");
+    write_register('h004, 1);
+    hold_run(1, 32'h8, 7, 16'b0, "after a clip with FREEZE alone set");
+    write_register('h004, 0);
+    hold_run(0, 32'h2, 7, 16'b0, "after a clip with CLIP_HOLD clear");
+    hold_run(1, 32'h41, 7, 16'b0, "after clips in two consecutive frames with CLIP_HOLD clear");
+    require_case(held_frames >= 20, "frames held by CLIP_HOLD");
+    require_case(held_frozen_frames > 0, "frame held by CLIP_HOLD with FREEZE set");
+  endtask
+
+  // A CONTROL write whose effect edge, the edge that raises bvalid, falls offset edges before the start
+  // of frame n, so that the frame takes the old value at an offset of 0 or less and the new one above.
+  // Frame n - 2 clips where clip_before is set. The model's update of frame n is held to the value that
+  // the frame takes, and every update group is read back.
+  task automatic control_at_start(int old_control, int new_control, bit clip_before, int offset);
+    int n;
+    int used = (offset > 0) ? new_control : old_control;
+    bit updates = used % 2 == 0 && !(used / 2 == 1 && clip_before);
+    longint posted;
+    longint start;
+    sic_write w;
+    logic [63:0] tx;
+    logic [63:0] rx;
+    write_register('h004, old_control);
+    probe_frame(clip_before ? 4'(1 << random_range(0, 3)) : 4'b0000);
+    probe_frame(0);
+    wait_idle();
+    if (!choose_probe(random_range(0, 3), random_range(-20000, 20000), -1, 0, 0, tx, rx)) begin
+      fail("bench: no transmit word for the frame that the CONTROL write meets");
+      return;
+    end
+
+    // the transmit word, then the write posted at an odd edge and accepted three edges later, then
+    // the receive word, which the block takes one edge after it is offered and starts the frame two
+    // edges after that
+    n = current.tx.words.size();
+    while (tx_plan.size() <= n)
+      extend_plan();
+    tx_plan[n] = tx;
+    rx_plan[n] = rx;
+    tx_limit = n + 1;
+    rx_limit = n;
+    tx_run = 1;
+    rx_run = 1;
+    while (current.tx.words.size() <= n)
+      @(posedge clk);
+    odd_edge();
+    posted = cycle;
+    w = post_write('h004, new_control);
+    @(negedge clk);
+    while (cycle < posted + 2 + offset)
+      @(negedge clk);
+    rx_limit = n + 1;
+    wait_write(w);
+    wait_words(n + 1);
+    start = start_exact(current, n);
+    if (w.aw_cycle != posted + 3 || w.w_cycle != posted + 3 || w.b_seen != posted + 7 || start != posted + 5 + offset)
+      fail($sformatf("case not reached: CONTROL accepted at %0d and %0d, bvalid raised at %0d, frame %0d started at %0d, %0d wanted",
+                     w.aw_cycle, w.w_cycle, w.b_seen - 2, n, start, posted + 5 + offset));
+    probe_frame(0);
+    probe_frame(0);
+    wait_idle();
+    if (n >= frame_log.size() || frame_log[n] == FRAME_UNSURE || (frame_log[n] == 0) != updates)
+      fail($sformatf("bench: frame %0d has log %0d in the model, CONTROL %0d written %0d edges before its start, from %0d",
+                     n, (n < frame_log.size()) ? frame_log[n] : FRAME_UNSURE, new_control, offset, old_control));
+    read_update_groups();
+  endtask
+
+  // CONTROL changes at a frame's start, both bits, with and without a clip two frames earlier
+  task automatic test_control_at_start();
+    int from[8] = '{0, 2, 0, 1, 1, 2, 0, 3};
+    int to[8] = '{2, 0, 1, 0, 2, 1, 3, 0};
+    bit clip_before[8] = '{1, 1, 0, 0, 0, 0, 1, 1};
+    write_register('h00C, 0);
+    write_register('h008, 'h0400);
+    for (int c = 0; c < 8; c++)
+      for (int offset = (c < 4) ? -1 : 0; offset <= 1; offset++)
+        control_at_start(from[c], to[c], clip_before[c], offset);
+    write_register('h004, 0);
+  endtask
+
   initial begin
     int seed;
     logic [31:0] last_status;
@@ -3132,6 +3478,7 @@
              clip_read_count, status.clip_clears, status.clip_clear_kinds[0], status.clip_clear_kinds[1],
              status.clip_clear_kinds[2], status.clip_clear_kinds[3], status.clip_phases[0], status.clip_phases[1],
              clip_read_kinds[0], clip_read_kinds[1], clip_read_kinds[2], status.clip_reset_clears);
+    $display("CLIP_HOLD: frames held %0d, held with FREEZE set %0d", held_frames, held_frozen_frames);
     finish_bench();
   end
 
