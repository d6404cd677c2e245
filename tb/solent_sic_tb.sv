module solent_sic_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sic_model_pkg::*;
  import sic_bench_pkg::*;

  localparam int CORE_RESET_CYCLES = 264;
  localparam int AXIL_RESET_CYCLES = 4;
  localparam int TAP_WINDOW = 'h400;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // clocks and resets
  logic clk = 0;
  logic s_axil_aclk = 0;
  logic rst_n = 1;
  logic s_axil_aresetn = 1;
  real period_ns = 0.904224;
  longint cycle = 0;

  // streams
  logic [63:0] s_axis_txref_tdata = '0;
  logic s_axis_txref_tvalid = 0;
  logic s_axis_txref_tready;
  logic [63:0] s_axis_rxin_tdata = '0;
  logic s_axis_rxin_tvalid = 0;
  logic s_axis_rxin_tready;
  logic [63:0] m_axis_rxout_tdata;
  logic m_axis_rxout_tvalid;
  logic m_axis_rxout_tready = 0;

  // register port
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 0;

  // the design sees every input from a copy taken at the falling clock edge, because the simulator
  // lets the register domain sample a value driven at that same edge by a process on the divided clock
  logic pin_rst_n = 1;
  logic pin_s_axil_aresetn = 1;
  logic [63:0] pin_s_axis_txref_tdata = '0;
  logic pin_s_axis_txref_tvalid = 0;
  logic [63:0] pin_s_axis_rxin_tdata = '0;
  logic pin_s_axis_rxin_tvalid = 0;
  logic pin_m_axis_rxout_tready = 0;
  logic [11:0] pin_s_axil_awaddr = '0;
  logic pin_s_axil_awvalid = 0;
  logic [31:0] pin_s_axil_wdata = '0;
  logic [3:0] pin_s_axil_wstrb = '0;
  logic pin_s_axil_wvalid = 0;
  logic pin_s_axil_bready = 0;
  logic [11:0] pin_s_axil_araddr = '0;
  logic pin_s_axil_arvalid = 0;
  logic pin_s_axil_rready = 0;

  // sink held by the STATUS tests: tready low, then bit i of the pattern at edge sink_from + i, then high
  bit sink_held = 0;
  longint sink_from = NEVER;
  logic [4:0] sink_pattern = 5'b11111;

  function automatic bit held_ready(longint at_edge);
    if (at_edge < sink_from)
      return 0;
    if (at_edge - sink_from < 5)
      return sink_pattern[at_edge - sink_from];
    return 1;
  endfunction

  always @(negedge clk) begin
    pin_rst_n = rst_n;
    pin_s_axil_aresetn = s_axil_aresetn;
    pin_s_axis_txref_tdata = s_axis_txref_tdata;
    pin_s_axis_txref_tvalid = s_axis_txref_tvalid;
    pin_s_axis_rxin_tdata = s_axis_rxin_tdata;
    pin_s_axis_rxin_tvalid = s_axis_rxin_tvalid;
    pin_m_axis_rxout_tready = sink_held ? held_ready(cycle) : m_axis_rxout_tready;
    pin_s_axil_awaddr = s_axil_awaddr;
    pin_s_axil_awvalid = s_axil_awvalid;
    pin_s_axil_wdata = s_axil_wdata;
    pin_s_axil_wstrb = s_axil_wstrb;
    pin_s_axil_wvalid = s_axil_wvalid;
    pin_s_axil_bready = s_axil_bready;
    pin_s_axil_araddr = s_axil_araddr;
    pin_s_axil_arvalid = s_axil_arvalid;
    pin_s_axil_rready = s_axil_rready;
  end

  solent_sic dut (
    .clk(clk),
    .rst_n(pin_rst_n),
    .s_axis_txref_tdata(pin_s_axis_txref_tdata),
    .s_axis_txref_tvalid(pin_s_axis_txref_tvalid),
    .s_axis_txref_tready(s_axis_txref_tready),
    .s_axis_rxin_tdata(pin_s_axis_rxin_tdata),
    .s_axis_rxin_tvalid(pin_s_axis_rxin_tvalid),
    .s_axis_rxin_tready(s_axis_rxin_tready),
    .m_axis_rxout_tdata(m_axis_rxout_tdata),
    .m_axis_rxout_tvalid(m_axis_rxout_tvalid),
    .m_axis_rxout_tready(pin_m_axis_rxout_tready),
    .s_axil_aclk(s_axil_aclk),
    .s_axil_aresetn(pin_s_axil_aresetn),
    .s_axil_awaddr(pin_s_axil_awaddr),
    .s_axil_awvalid(pin_s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(pin_s_axil_wdata),
    .s_axil_wstrb(pin_s_axil_wstrb),
    .s_axil_wvalid(pin_s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(pin_s_axil_bready),
    .s_axil_araddr(pin_s_axil_araddr),
    .s_axil_arvalid(pin_s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(pin_s_axil_rready),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  // core clock, and the register clock divided from it with aligned rising edges
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.904224;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    s_axil_aclk = ~s_axil_aclk;

  // the register clock rises at the even core edges; the bench waits on clk alone, since a wait on
  // the divided clock can return twice in one time step in the simulator
  task automatic axil_edge(int count = 1);
    repeat (count) begin
      @(posedge clk);
      while (cycle % 2 != 0)
        @(posedge clk);
    end
  endtask

  // a process woken by an edge reads the index of that edge
  always @(posedge clk)
    cycle <= cycle + 1;

  // own random numbers, unaffected by the simulator's seeding
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // verdict
  int errors = 0;
  string test_name = "workload";
  longint watchdog_cycles = 400000;

  function automatic void fail(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  function automatic void note(string message);
    $display("note cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  always @(posedge clk) begin
    if (errors >= 12)
      finish_bench();
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_bench();
    end
  end

  // reset bookkeeping: first edge sampling low, first edge sampling high again
  longint core_reset_start = -1;
  longint core_reset_end = -1;
  longint axil_reset_start = -1;
  longint axil_reset_end = -1;
  longint core_reset_starts[$];
  longint epoch_switch_cycle = -1;
  bit started_up = 0;

  function automatic bit core_closed(longint at_cycle);
    return core_reset_start >= 0 && at_cycle >= core_reset_start + 1 && at_cycle <= core_reset_end;
  endfunction

  function automatic bit core_unsettled(longint at_cycle);
    return core_reset_start >= 0 && at_cycle >= core_reset_start && at_cycle <= core_reset_end + 5;
  endfunction

  // first register clock edge at or after a core edge
  function automatic longint axil_edge_at(longint at_cycle);
    return (at_cycle % 2 == 0) ? at_cycle : at_cycle + 1;
  endfunction

  function automatic bit axil_closed(longint at_cycle);
    bit closed = 0;
    if (axil_reset_start >= 0 && at_cycle >= axil_reset_start + 2 && at_cycle <= axil_reset_end)
      closed = 1;
    if (core_reset_start >= 0 && at_cycle >= axil_edge_at(core_reset_start) + 6 && at_cycle <= core_reset_end)
      closed = 1;
    return closed;
  endfunction

  function automatic bit axil_unsettled(longint at_cycle);
    return axil_reset_start >= 0 && at_cycle >= axil_reset_start && at_cycle <= axil_reset_end + 10;
  endfunction

  // output stall flag, fed from the ports at every edge
  sic_status_model status = new();
  int stall_run = 0;

  always @(posedge clk) begin
    if (cycle % 2 == 0)
      status.register_edge(cycle, !pin_s_axil_aresetn,
                           pin_s_axil_awvalid && s_axil_awready === 1'b1, pin_s_axil_awaddr,
                           pin_s_axil_wvalid && s_axil_wready === 1'b1, pin_s_axil_wdata, pin_s_axil_wstrb);
    status.core_edge(cycle, !pin_rst_n, m_axis_rxout_tvalid, pin_m_axis_rxout_tready);
    if (m_axis_rxout_tvalid === 1'b1 && !pin_m_axis_rxout_tready)
      stall_run++;
    else
      stall_run = 0;
  end

  // register model: values after each change, by the edge that made it
  longint snap_cycle[$];
  int snap_control[$];
  int snap_step[$];
  int snap_delay[$];
  int lanes = 8;

  function automatic int info_value();
    return lanes | (5 * lanes << 8) | (3 * lanes << 16);
  endfunction

  function automatic void push_snapshot(longint at_cycle, int control, int step, int delay);
    snap_cycle.push_back(at_cycle);
    snap_control.push_back(control);
    snap_step.push_back(step);
    snap_delay.push_back(delay);
  endfunction

  function automatic int register_at(int word_address, longint at_cycle);
    int i = snap_cycle.size() - 1;
    while (i > 0 && snap_cycle[i] >= at_cycle)
      i--;
    case (word_address)
      'h000: return info_value();
      'h004: return snap_control[i];
      'h008: return snap_step[i];
      'h00C: return snap_delay[i];
      default: return 0;
    endcase
  endfunction

  function automatic int register_now(int word_address);
    return register_at(word_address, NEVER);
  endfunction

  // epochs, model copies and pending readback checks
  sic_epoch current;
  int epoch_count = 0;
  int hold_frame = 32'h7fff_ffff;
  int write_hold = 32'h7fff_ffff;
  int reset_hold = 32'h7fff_ffff;
  bit config_write_open = 0;
  sic_change pending_changes[$];
  sic_readback pending_readbacks[$];
  int words_checked = 0;
  int readbacks_checked = 0;
  int tap_rail_high = 0;
  int tap_rail_low = 0;
  int slverr_count = 0;
  int max_candidates = 1;
  bit group_sweep = 0;
  bit [3:0] groups_read[MAX_LANES * SLOTS];

  // the settings go through locals: a function call as a constructor argument arrives as zero
  // in the simulator the bench is signed off on
  function automatic void new_epoch();
    int step = register_now('h008);
    int control = register_now('h004);
    int delay = register_now('h00C);
    if (current != null)
      current.ended = 1;
    current = new(epoch_count, lanes, step, control[0], delay);
    epoch_count++;
    pending_changes.delete();
    write_hold = config_write_open ? 0 : 32'h7fff_ffff;
    reset_hold = 32'h7fff_ffff;
    update_hold();
  endfunction

  // frames from hold_frame on wait until every configuration change that may reach them is known
  function automatic void update_hold();
    hold_frame = (write_hold < reset_hold) ? write_hold : reset_hold;
    foreach (pending_changes[i])
      if (pending_changes[i].lo < hold_frame)
        hold_frame = pending_changes[i].lo;
  endfunction

  function automatic int taken_before(sic_epoch e, longint at_cycle);
    int count = 0;
    while (count < e.out_taken.size() && e.out_taken[count] < at_cycle)
      count++;
    return count;
  endfunction

  function automatic int tx_upto(sic_epoch e, longint at_cycle);
    int count = 0;
    while (count < e.tx_cycle.size() && e.tx_cycle[count] <= at_cycle)
      count++;
    return count;
  endfunction

  function automatic int rx_upto(sic_epoch e, longint at_cycle);
    int count = 0;
    while (count < e.rx_cycle.size() && e.rx_cycle[count] <= at_cycle)
      count++;
    return count;
  endfunction

  function automatic void merge_candidates(sic_epoch e);
    sic_model kept[$];
    foreach (e.candidates[i]) begin
      bit duplicate = 0;
      foreach (kept[j])
        if (!duplicate && kept[j].same_state(e.candidates[i]))
          duplicate = 1;
      if (!duplicate)
        kept.push_back(e.candidates[i]);
    end
    e.candidates = kept;
  endfunction

  // a configuration change that frames lo to hi may or may not see; every switch frame is tried
  function automatic void open_window(int lo, int hi, int mask, int step, int freeze, int delay);
    sic_model forked[$];
    if (lo < current.processed) begin
      fail($sformatf("bench: window from frame %0d opened after frame %0d was checked", lo, current.processed));
      lo = current.processed;
    end
    if (hi < lo)
      hi = lo;
    foreach (current.candidates[i]) begin
      int earliest = current.candidates[i].earliest_switch(mask);
      for (int s = (lo > earliest) ? lo : earliest; s <= hi; s++) begin
        sic_model copy = current.candidates[i].copy();
        copy.schedule(s, mask, step, freeze, delay);
        forked.push_back(copy);
      end
    end
    if (forked.size() == 0) begin
      fail($sformatf("bench: no model copy can take the change of frames %0d to %0d", lo, hi));
      return;
    end
    current.candidates = forked;
    if (forked.size() > max_candidates)
      max_candidates = forked.size();
    if (forked.size() > 512)
      fail($sformatf("bench: %0d model copies", forked.size()));
  endfunction

  // the interface's window: frames whose word was taken before the address was accepted keep the
  // old value, frames whose words both arrived after the effect edge take the new one
  function automatic void config_event(longint address_cycle, longint effect_cycle, int mask,
                                       int step, int freeze, int delay);
    int lo = taken_before(current, address_cycle);
    int tx_count = tx_upto(current, effect_cycle);
    int rx_count = rx_upto(current, effect_cycle);
    for (int part = 0; part < 2; part++) begin
      int part_mask = (part == 0) ? (mask & 3) : (mask & 4);
      sic_change c;
      if (part_mask == 0)
        continue;
      c = new();
      c.lo = lo;
      c.hi = (part == 1 || tx_count > rx_count) ? tx_count : rx_count;
      if (c.hi < lo)
        c.hi = lo;
      c.effect = effect_cycle;
      c.mask = part_mask;
      c.step = step;
      c.freeze = freeze;
      c.delay = delay;
      pending_changes.push_back(c);
    end
    update_hold();
  endfunction

  // narrow a window with the frame start bounds: a frame takes STEP and FREEZE at its start and
  // sees the new value when it starts after the effect edge; a transmit sample takes DELAY about two
  // cycles after it is accepted, which is given two cycles of margin either side
  function automatic bit settle_change(sic_change c, bit force_open);
    int lo = c.lo;
    int hi = c.hi;
    if (c.mask == 4) begin
      for (int n = c.lo; n < c.hi; n++) begin
        if (current.tx_cycle[n] + 2 <= c.effect - 2)
          lo = n + 1;
        if (current.tx_cycle[n] + 2 >= c.effect + 3 && n < hi)
          hi = n;
      end
    end else begin
      for (int n = c.lo; n < c.hi; n++)
        if (!force_open && !current.start_known(n))
          return 0;
      for (int n = c.lo; n < c.hi; n++) begin
        if (current.start_upper(n) <= c.effect)
          lo = n + 1;
        if (current.start_lower(n, cycle) > c.effect && n < hi)
          hi = n;
      end
    end
    if (lo > hi) begin
      fail($sformatf("frames %0d to %0d: no frame start fits the configuration change at cycle %0d", c.lo, c.hi, c.effect));
      lo = hi;
    end
    open_window(lo, hi, c.mask, c.step, c.freeze, c.delay);
    return 1;
  endfunction

  function automatic void settle_changes(bit force_open);
    while (pending_changes.size() != 0 && settle_change(pending_changes[0], force_open))
      void'(pending_changes.pop_front());
    update_hold();
  endfunction

  function automatic string word_text(logic [63:0] word);
    return $sformatf("%h (b0 %0d,%0d b1 %0d,%0d)", word, $signed(word[15:0]), $signed(word[31:16]),
                     $signed(word[47:32]), $signed(word[63:48]));
  endfunction

  // one frame on every copy of the model; copies that disagree with the block are dropped
  function automatic void run_one(sic_epoch e, bit compare);
    int n = e.processed;
    sic_model kept[$];
    logic [63:0] expected;
    if (n >= e.inputs_ready()) begin
      if (compare)
        fail($sformatf("output word %0d taken before its transmit and receive words were accepted", n));
      e.processed++;
      return;
    end
    foreach (e.candidates[i]) begin
      logic [63:0] word = e.candidates[i].run_frame(e.rx_words[n]);
      if (i == 0)
        expected = word;
      if (!compare || word === e.out_words[n])
        kept.push_back(e.candidates[i]);
    end
    if (kept.size() == 0) begin
      fail($sformatf("output word %0d (epoch %0d): expected %s, seen %s", n, e.number,
                     word_text(expected), word_text(e.out_words[n])));
      kept.push_back(e.candidates[0]);
    end
    e.candidates = kept;
    if (e.candidates.size() > 1)
      merge_candidates(e);
    e.processed++;
    if (compare)
      words_checked++;
  endfunction

  // frame window of a readback: every frame started before the address was accepted is in,
  // no frame started after rvalid rose is in
  function automatic bit resolve_readback(sic_readback rb);
    sic_epoch e = rb.epoch;
    int lo;
    int hi;
    sic_model kept[$];
    bit final_check = e.ended;
    if (!final_check && (cycle <= rb.raised + 2 || cycle <= rb.accepted + START_TO_SEEN + 2))
      return 0;

    // start bounds only tighten, so the count of frames known to have started before the address
    // was accepted never falls, and each search goes on from the last one
    lo = rb.started_before;
    while (lo < e.inputs_ready() && e.start_upper(lo) < rb.accepted)
      lo++;
    rb.started_before = lo;
    hi = lo;
    while (hi < e.inputs_ready() && e.start_lower(hi, cycle) <= rb.raised)
      hi++;
    if (e.processed < hi) begin
      if (!final_check)
        return 0;
      while (e.processed < hi && e.processed < e.inputs_ready())
        run_one(e, 0);
    end
    foreach (e.candidates[i]) begin
      bit match = 0;
      for (int m = lo; m <= hi; m++) begin
        int value;
        if (e.candidates[i].tap_after(m, rb.lane, rb.slot, rb.quadrature, value) && value == rb.value)
          match = 1;
      end
      if (match)
        kept.push_back(e.candidates[i]);
    end
    readbacks_checked++;

    // In back-to-back frames the read is made in cycle 35 of frame lo - 1, the newest frame that
    // had started when the address was accepted, once frame lo cannot have reached its own cycle 35
    // before rvalid rose. Only such reads count towards the update groups.
    if (rb.group_sweep && lo >= 1 && e.start_lower(lo, cycle) + 35 > rb.raised)
      groups_read[rb.lane * SLOTS + rb.slot] |= 4'b0001 << ((lo - 1) % 4);

    if (kept.size() == 0) begin
      string seen_values = "";
      for (int m = lo; m <= hi; m++) begin
        int value;
        if (e.candidates[0].tap_after(m, rb.lane, rb.slot, rb.quadrature, value))
          seen_values = {seen_values, $sformatf(" %0d", value)};
        else
          seen_values = {seen_values, " ?"};
      end
      fail($sformatf("readback TAP_%s(%0d, %0d) = %0d, model after frames %0d to %0d:%s",
                     rb.quadrature ? "Q" : "I", rb.lane, rb.slot, rb.value, lo, hi, seen_values));
    end else begin
      e.candidates = kept;
    end
    if (rb.value == TAP_MAX)
      tap_rail_high++;
    if (rb.value == TAP_MIN)
      tap_rail_low++;
    return 1;
  endfunction

  function automatic void resolve_pending();
    int i = 0;
    while (i < pending_readbacks.size()) begin
      if (resolve_readback(pending_readbacks[i]))
        pending_readbacks.delete(i);
      else
        i++;
    end
  endfunction

  // model work runs between edges, after every monitor has recorded the edge
  always @(negedge clk) begin
    if (current != null)
      settle_changes(0);
    if (current != null)
      while (current.processed < current.out_words.size() && current.processed < hold_frame) begin
        run_one(current, 1);
        resolve_pending();
      end
    resolve_pending();
  end

  // stimulus plan of the current epoch
  typedef enum int {SOURCE_RANDOM, SOURCE_QPSK, SOURCE_EXTREME, SOURCE_TINY, SOURCE_FULL} source_kind_t;
  source_kind_t source_kind = SOURCE_RANDOM;
  real tx_amplitude = 0.3;
  bit numbered = 1;
  bit channel_on = 1;
  int channel_delay = 0;
  real direct_re[2][2][8];
  real direct_im[2][2][8];
  real conj_re[2][2][3];
  real conj_im[2][2][3];
  int noise_lsb = 2;
  int rx_constant_i = 0;
  int rx_constant_q = 0;
  bit rx_constant_on = 0;
  logic [63:0] tx_plan[$];
  logic [63:0] rx_plan[$];

  function automatic int clip16(real value);
    int rounded = $rtoi(value + ((value >= 0.0) ? 0.5 : -0.5));
    return saturate(rounded, -32768, 32767);
  endfunction

  function automatic int extreme_value();
    case (random_range(0, 9))
      0, 1, 2: return -32768;
      3: return 32767;
      4: return -32767;
      5: return 0;
      6: return -1;
      7: return random_range(-20, 20);
      default: return random_range(-32768, 32767);
    endcase
  endfunction

  function automatic void extend_plan();
    int i = tx_plan.size();
    logic [63:0] tx;
    logic [63:0] rx;
    for (int t = 0; t < 2; t++) begin
      int xi, xq;
      case (source_kind)
        SOURCE_EXTREME: begin
          xi = extreme_value();
          xq = extreme_value();
        end
        SOURCE_TINY: begin
          xi = random_range(0, 7);
          xq = random_range(0, 7);
        end
        SOURCE_FULL: begin
          xi = chance(50) ? 32767 : -32768;
          xq = chance(50) ? 32767 : -32768;
        end
        SOURCE_QPSK: begin
          int level = $rtoi(tx_amplitude * 32767.0);
          xi = chance(50) ? level : -level;
          xq = chance(50) ? level : -level;
        end
        default: begin
          int span = $rtoi(tx_amplitude * 32767.0);
          xi = random_range(-span, span);
          xq = random_range(-span, span);
        end
      endcase
      if (numbered && t == 0)
        xi = (xi & ~'hf) | (i & 'hf);
      tx[32*t +: 16] = xi[15:0];
      tx[32*t+16 +: 16] = xq[15:0];
    end
    tx_plan.push_back(tx);

    // synthetic leakage from the transmit samples delay channel_delay back
    for (int b = 0; b < 2; b++) begin
      real yi = 0.0;
      real yq = 0.0;
      int ri, rq;
      if (channel_on)
        for (int t = 0; t < 2; t++) begin
          for (int k = 0; k < 8; k++) begin
            int m = i - channel_delay - k;
            if (m >= 0) begin
              real xi = real'(half_i(tx_plan[m][32*t +: 32])) / 32768.0;
              real xq = real'(half_q(tx_plan[m][32*t +: 32])) / 32768.0;
              yi += direct_re[b][t][k] * xi - direct_im[b][t][k] * xq;
              yq += direct_re[b][t][k] * xq + direct_im[b][t][k] * xi;
              if (k < 3) begin
                yi += conj_re[b][t][k] * xi + conj_im[b][t][k] * xq;
                yq += conj_im[b][t][k] * xi - conj_re[b][t][k] * xq;
              end
            end
          end
        end
      ri = clip16(yi * 32768.0 + real'(random_range(-noise_lsb, noise_lsb)));
      rq = clip16(yq * 32768.0 + real'(random_range(-noise_lsb, noise_lsb)));
      if (rx_constant_on) begin
        ri = rx_constant_i;
        rq = rx_constant_q;
      end
      if (numbered)
        ri = (ri & ~'hf) | ((i >> (4 * b)) & 'hf);
      rx[32*b +: 16] = ri[15:0];
      rx[32*b+16 +: 16] = rq[15:0];
    end
    rx_plan.push_back(rx);
  endfunction

  function automatic logic [63:0] tx_word(int i);
    while (tx_plan.size() <= i)
      extend_plan();
    return tx_plan[i];
  endfunction

  function automatic logic [63:0] rx_word(int i);
    while (rx_plan.size() <= i)
      extend_plan();
    return rx_plan[i];
  endfunction

  function automatic void set_channel(real main_scale, real conj_scale);
    for (int b = 0; b < 2; b++)
      for (int t = 0; t < 2; t++) begin
        real scale = (b == t) ? main_scale : 0.5 * main_scale;
        for (int k = 0; k < 8; k++) begin
          direct_re[b][t][k] = 0.0;
          direct_im[b][t][k] = 0.0;
        end
        direct_re[b][t][0] = 0.35 * scale;
        direct_im[b][t][0] = (b == 0 ? -0.12 : 0.09) * scale;
        direct_re[b][t][1] = 0.08 * scale;
        direct_im[b][t][1] = (t == 0 ? 0.05 : -0.04) * scale;
        direct_re[b][t][2] = -0.03 * scale;
        direct_im[b][t][2] = 0.02 * scale;
        direct_re[b][t][5] = 0.012 * scale;
        direct_im[b][t][5] = -0.009 * scale;
        conj_re[b][t][0] = 0.02 * conj_scale;
        conj_im[b][t][0] = -0.015 * conj_scale;
        conj_re[b][t][1] = 0.006 * conj_scale;
        conj_im[b][t][1] = 0.004 * conj_scale;
        conj_re[b][t][2] = 0.0;
        conj_im[b][t][2] = -0.003 * conj_scale;
      end
  endfunction

  // sources and sink
  bit tx_run = 0;
  bit rx_run = 0;
  int tx_limit = 32'h7fff_ffff;
  int rx_limit = 32'h7fff_ffff;
  int tx_gap_percent = 0;
  int rx_gap_percent = 0;
  int tx_gap_max = 0;
  int rx_gap_max = 0;
  int tx_next = 0;
  int rx_next = 0;
  int tx_hold = 0;
  int rx_hold = 0;
  bit sources_restart = 0;
  bit offer_at_release = 0;
  longint offer_from = NEVER;
  bit offers_kept = 0;
  int sink_ready_percent = 100;
  int sink_stall_per_mille = 0;
  int sink_stall = 0;
  longint first_tx_after_reset = -1;
  longint first_rx_after_reset = -1;

  // output bookkeeping
  bit out_waiting = 0;
  logic [63:0] out_waiting_data;
  bit out_head_seen = 0;
  int measure_from = 32'h7fff_ffff;
  real power_in = 0.0;
  real power_out = 0.0;
  int rail_high = 0;
  int rail_low = 0;

  function automatic int draw_gap(int percent, int longest);
    if (longest > 0 && chance(percent))
      return random_range(1, longest);
    return 0;
  endfunction

  function automatic real word_power(logic [63:0] word);
    real sum = 0.0;
    for (int h = 0; h < 4; h++) begin
      real v = real'($signed(word[16*h +: 16]));
      sum += v * v;
    end
    return sum;
  endfunction

  function automatic void record_tx(logic [63:0] word);
    int n = current.tx.words.size();
    if (n >= 1 && !(current.rx_cycle.size() >= n && current.rx_cycle[n - 1] < cycle))
      fail($sformatf("transmit word %0d accepted before frame %0d could start (receive word %0d not in)", n, n - 1, n - 1));
    if (current.out_taken.size() + 3 < n + 1)
      fail($sformatf("transmit word %0d accepted with only %0d words taken: the output buffer would overflow", n, current.out_taken.size()));
    current.tx.words.push_back(word);
    current.tx_cycle.push_back(cycle);
    if (first_tx_after_reset < 0)
      first_tx_after_reset = cycle;
  endfunction

  function automatic void record_rx(logic [63:0] word);
    int n = current.rx_words.size();
    if (n >= 2 && !(current.tx_cycle.size() >= n - 1 && current.tx_cycle[n - 2] < cycle))
      fail($sformatf("receive word %0d accepted while frame %0d cannot have started: the receive FIFO holds two", n, n - 2));
    if (current.out_taken.size() + 4 < n + 1)
      fail($sformatf("receive word %0d accepted with only %0d words taken", n, current.out_taken.size()));
    current.rx_words.push_back(word);
    current.rx_cycle.push_back(cycle);
    if (first_rx_after_reset < 0)
      first_rx_after_reset = cycle;
  endfunction

  function automatic void record_out(logic [63:0] word);
    int n = current.out_words.size();
    current.out_words.push_back(word);
    current.out_taken.push_back(cycle);
    if (n >= measure_from) begin
      power_in += word_power(rx_word(n));
      power_out += word_power(word);
    end
    for (int h = 0; h < 4; h++) begin
      if ($signed(word[16*h +: 16]) == 32767)
        rail_high++;
      if ($signed(word[16*h +: 16]) == -32768)
        rail_low++;
    end
  endfunction

  // with offers_kept the words on offer stay through the reset and become sample 0 of the new epoch
  function automatic void switch_epoch();
    new_epoch();
    out_head_seen = 0;
    out_waiting = 0;
    first_tx_after_reset = -1;
    first_rx_after_reset = -1;
    if (offers_kept) begin
      offers_kept = 0;
      return;
    end
    tx_plan.delete();
    rx_plan.delete();
    tx_next = 0;
    rx_next = 0;
    tx_hold = 0;
    rx_hold = 0;
    sources_restart = 1;
  endfunction

  // stream ports: handshakes are read before the edge, new values driven after it
  always @(posedge clk) begin
    bit tx_taken;
    bit rx_taken;
    if (cycle == epoch_switch_cycle)
      switch_epoch();

    if (started_up && !core_unsettled(cycle) &&
        ($isunknown(s_axis_txref_tready) || $isunknown(s_axis_rxin_tready) || $isunknown(m_axis_rxout_tvalid)))
      fail("stream control output unknown");
    if (core_closed(cycle) && (s_axis_txref_tready !== 1'b0 || s_axis_rxin_tready !== 1'b0 || m_axis_rxout_tvalid !== 1'b0))
      fail($sformatf("stream port open during core reset after edge k + %0d: txref_tready %b rxin_tready %b rxout_tvalid %b",
                     cycle - 1 - core_reset_start, s_axis_txref_tready, s_axis_rxin_tready, m_axis_rxout_tvalid));
    if (core_closed(cycle) && s_axis_txref_tvalid && s_axis_txref_tready === 1'b1)
      fail($sformatf("transmit word accepted at edge k + %0d of a core reset", cycle - core_reset_start));
    if (core_closed(cycle) && s_axis_rxin_tvalid && s_axis_rxin_tready === 1'b1)
      fail($sformatf("receive word accepted at edge k + %0d of a core reset", cycle - core_reset_start));
    if (core_closed(cycle) && m_axis_rxout_tvalid === 1'b1 && pin_m_axis_rxout_tready)
      fail($sformatf("output word %h taken at edge k + %0d of a core reset", m_axis_rxout_tdata, cycle - core_reset_start));

    // transmit and receive inputs
    tx_taken = s_axis_txref_tvalid && s_axis_txref_tready === 1'b1;
    rx_taken = s_axis_rxin_tvalid && s_axis_rxin_tready === 1'b1;
    if (tx_taken) begin
      if (current != null && !core_closed(cycle))
        record_tx(s_axis_txref_tdata);
      tx_next++;
      tx_hold = draw_gap(tx_gap_percent, tx_gap_max);
    end
    if (rx_taken) begin
      if (current != null && !core_closed(cycle))
        record_rx(s_axis_rxin_tdata);
      rx_next++;
      rx_hold = draw_gap(rx_gap_percent, rx_gap_max);
    end

    // cancelled output
    if (out_waiting && !core_unsettled(cycle)) begin
      if (m_axis_rxout_tvalid !== 1'b1)
        fail("m_axis_rxout_tvalid withdrawn before its word was taken");
      else if (m_axis_rxout_tdata !== out_waiting_data)
        fail($sformatf("m_axis_rxout_tdata changed while waiting: %h to %h", out_waiting_data, m_axis_rxout_tdata));
    end
    if (m_axis_rxout_tvalid === 1'b1 && current != null && !core_closed(cycle)) begin
      if (!out_head_seen) begin
        current.out_seen.push_back(cycle);
        out_head_seen = 1;
      end
      if ($isunknown(m_axis_rxout_tdata))
        fail($sformatf("unknown bits in output word %h", m_axis_rxout_tdata));
      if (pin_m_axis_rxout_tready) begin
        record_out(m_axis_rxout_tdata);
        out_head_seen = 0;
      end
    end
    out_waiting = started_up && m_axis_rxout_tvalid === 1'b1 && !pin_m_axis_rxout_tready;
    out_waiting_data = m_axis_rxout_tdata;

    // drive the sources
    if (sources_restart) begin
      sources_restart = 0;
      tx_next = 0;
      rx_next = 0;
      tx_hold = 0;
      rx_hold = 0;
      tx_taken = 1;
      rx_taken = 1;
    end
    if (offer_at_release && cycle == core_reset_end - 1) begin
      offer_at_release = 0;
      tx_run = 1;
      rx_run = 1;
    end
    if (cycle == offer_from) begin
      offer_from = NEVER;
      tx_run = 1;
      rx_run = 1;
    end
    if (!s_axis_txref_tvalid || tx_taken) begin
      if (tx_hold > 0) begin
        tx_hold--;
        s_axis_txref_tvalid <= 0;
      end else if (tx_run && tx_next < tx_limit) begin
        s_axis_txref_tvalid <= 1;
        s_axis_txref_tdata <= tx_word(tx_next);
      end else begin
        s_axis_txref_tvalid <= 0;
      end
    end
    if (!s_axis_rxin_tvalid || rx_taken) begin
      if (rx_hold > 0) begin
        rx_hold--;
        s_axis_rxin_tvalid <= 0;
      end else if (rx_run && rx_next < rx_limit) begin
        s_axis_rxin_tvalid <= 1;
        s_axis_rxin_tdata <= rx_word(rx_next);
      end else begin
        s_axis_rxin_tvalid <= 0;
      end
    end

    // drive the sink
    if (sink_stall > 0) begin
      sink_stall--;
      m_axis_rxout_tready <= 0;
    end else if (sink_stall_per_mille > 0 && random_range(0, 999) < sink_stall_per_mille) begin
      sink_stall = random_range(100, 300);
      m_axis_rxout_tready <= 0;
    end else begin
      m_axis_rxout_tready <= chance(sink_ready_percent);
    end
  end

  // register port master: one driver per channel, items in order
  sic_write writes[$];
  sic_read reads[$];
  int aw_next = 0;
  int w_next = 0;
  int b_next = 0;
  int ar_next = 0;
  int r_next = 0;
  int aw_count = -1;
  int w_count = -1;
  int ar_count = -1;
  longint b_seen = -1;
  longint r_seen = -1;
  longint axil_start_cycle = 0;
  bit axil_stop = 0;
  int bready_mode = 0;
  int rready_mode = 0;
  int bready_low = 0;
  int rready_low = 0;
  logic [1:0] b_waiting_resp;
  logic [31:0] r_waiting_data;
  logic [1:0] r_waiting_resp;
  bit b_waiting = 0;
  bit r_waiting = 0;

  function automatic bit config_address(logic [11:0] address);
    return address[11:2] == 10'h001 || address[11:2] == 10'h002 || address[11:2] == 10'h003;
  endfunction

  function automatic bit tap_address(logic [11:0] address);
    return address >= TAP_WINDOW && address < TAP_WINDOW + 8 * 32 * lanes;
  endfunction

  // register port: checks and responses, then the channel drivers
  always @(posedge clk) begin
    if (cycle % 2 == 0) begin
      bit drive;
      drive = !axil_stop && cycle >= axil_start_cycle;
      if (started_up && !axil_unsettled(cycle) && !core_unsettled(cycle) &&
          ($isunknown(s_axil_awready) || $isunknown(s_axil_wready) || $isunknown(s_axil_arready) ||
           $isunknown(s_axil_bvalid) || $isunknown(s_axil_rvalid)))
        fail("register port control output unknown");
      if (axil_closed(cycle) && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0))
        fail($sformatf("register port ready during reset: awready %b wready %b arready %b",
                       s_axil_awready, s_axil_wready, s_axil_arready));
      if (axil_reset_start >= 0 && cycle >= axil_reset_start + 2 && cycle <= axil_reset_end &&
          (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0))
        fail("bvalid or rvalid high during register reset");

      if (b_waiting && !axil_unsettled(cycle)) begin
        if (s_axil_bvalid !== 1'b1)
          fail("bvalid withdrawn before the response was taken");
        else if (s_axil_bresp !== b_waiting_resp)
          fail("bresp changed while waiting");
      end
      if (r_waiting && !axil_unsettled(cycle)) begin
        if (s_axil_rvalid !== 1'b1)
          fail("rvalid withdrawn before the response was taken");
        else if (s_axil_rdata !== r_waiting_data || s_axil_rresp !== r_waiting_resp)
          fail("rdata or rresp changed while waiting");
      end

      // one write and one read at a time
      if (s_axil_awvalid && s_axil_awready === 1'b1 && aw_next > b_next)
        fail("write address accepted before the previous response was taken");
      if (s_axil_wvalid && s_axil_wready === 1'b1 && w_next > b_next)
        fail("write data accepted before the previous response was taken");
      if (s_axil_arvalid && s_axil_arready === 1'b1 && ar_next > r_next)
        fail("read address accepted before the previous response was taken");

      // responses before the power-up reset has acted belong to no transfer
      if (!started_up) begin
        b_seen = -1;
        r_seen = -1;
      end else if (s_axil_bvalid === 1'b1 && b_seen < 0) begin
        b_seen = cycle;
        if (b_next < aw_next && b_next < w_next)
          write_effect(writes[b_next], cycle - 2);
      end
      if (started_up && s_axil_bvalid === 1'b1 && s_axil_bready) begin
        if (b_next >= aw_next || b_next >= w_next) begin
          fail("write response without an accepted write");
        end else begin
          writes[b_next].b_seen = b_seen;
          writes[b_next].b_cycle = cycle;
          writes[b_next].resp = s_axil_bresp;
          complete_write(writes[b_next]);
          b_next++;
        end
        b_seen = -1;
      end
      if (s_axil_bvalid !== 1'b1)
        b_seen = -1;

      if (started_up && s_axil_rvalid === 1'b1 && r_seen < 0)
        r_seen = cycle;
      if (started_up && s_axil_rvalid === 1'b1 && s_axil_rready) begin
        if (r_next >= ar_next) begin
          fail($sformatf("read response without an accepted read (rdata %h)", s_axil_rdata));
        end else begin
          reads[r_next].r_seen = r_seen;
          reads[r_next].r_cycle = cycle;
          reads[r_next].resp = s_axil_rresp;
          reads[r_next].data = s_axil_rdata;
          complete_read(reads[r_next]);
          r_next++;
        end
        r_seen = -1;
      end
      if (s_axil_rvalid !== 1'b1)
        r_seen = -1;

      b_waiting = started_up && s_axil_bvalid === 1'b1 && !s_axil_bready;
      b_waiting_resp = s_axil_bresp;
      r_waiting = started_up && s_axil_rvalid === 1'b1 && !s_axil_rready;
      r_waiting_data = s_axil_rdata;
      r_waiting_resp = s_axil_rresp;

      // response ready policies: 0 always, 1 random, 2 long low stretches
      case (bready_mode)
        1: s_axil_bready <= chance(50);
        2: begin
          if (bready_low > 0) begin
            bready_low--;
            s_axil_bready <= 0;
          end else if (s_axil_bready) begin
            bready_low = random_range(20, 150);
            s_axil_bready <= 0;
          end else begin
            s_axil_bready <= 1;
          end
        end
        default: s_axil_bready <= 1;
      endcase
      case (rready_mode)
        1: s_axil_rready <= chance(50);
        2: begin
          if (rready_low > 0) begin
            rready_low--;
            s_axil_rready <= 0;
          end else if (s_axil_rready) begin
            rready_low = random_range(20, 150);
            s_axil_rready <= 0;
          end else begin
            s_axil_rready <= 1;
          end
        end
        default: s_axil_rready <= 1;
      endcase


      // address write
      if (s_axil_awvalid && s_axil_awready === 1'b1) begin
        writes[aw_next].aw_cycle = cycle;
        if (config_address(writes[aw_next].address) && current != null) begin
          config_write_open = 1;
          write_hold = taken_before(current, cycle);
          update_hold();
        end
        aw_next++;
        aw_count = -1;
        s_axil_awvalid <= 0;
      end else if (!s_axil_awvalid && drive && aw_next < writes.size()) begin
        if (aw_count < 0)
          aw_count = writes[aw_next].aw_delay;
        if (aw_count == 0) begin
          s_axil_awvalid <= 1;
          s_axil_awaddr <= writes[aw_next].address;
        end else begin
          aw_count--;
        end
      end else if (!drive) begin
        s_axil_awvalid <= 0;
      end

      // write data
      if (s_axil_wvalid && s_axil_wready === 1'b1) begin
        writes[w_next].w_cycle = cycle;
        w_next++;
        w_count = -1;
        s_axil_wvalid <= 0;
      end else if (!s_axil_wvalid && drive && w_next < writes.size()) begin
        if (w_count < 0)
          w_count = writes[w_next].w_delay;
        if (w_count == 0) begin
          s_axil_wvalid <= 1;
          s_axil_wdata <= writes[w_next].data;
          s_axil_wstrb <= writes[w_next].strobe;
        end else begin
          w_count--;
        end
      end else if (!drive) begin
        s_axil_wvalid <= 0;
      end

      // address read
      if (s_axil_arvalid && s_axil_arready === 1'b1) begin
        reads[ar_next].ar_cycle = cycle;
        reads[ar_next].epoch = current;
        ar_next++;
        ar_count = -1;
        s_axil_arvalid <= 0;
      end else if (!s_axil_arvalid && drive && ar_next < reads.size()) begin
        if (ar_count < 0)
          ar_count = reads[ar_next].ar_delay;
        if (ar_count == 0) begin
          s_axil_arvalid <= 1;
          s_axil_araddr <= reads[ar_next].address;
        end else begin
          ar_count--;
        end
      end else if (!drive) begin
        s_axil_arvalid <= 0;
      end
    end
  end

  function automatic int merge_field(int old_value, logic [31:0] data, logic [3:0] strobe, int mask);
    logic [31:0] value = old_value;
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        value[8*b +: 8] = data[8*b +: 8];
    return int'(value) & mask;
  endfunction

  // the register changes at the edge that raises bvalid
  function automatic void write_effect(sic_write w, longint raised);
    int word_address = {w.address[11:2], 2'b00};
    if (config_address(w.address)) begin
      int control = register_now('h004);
      int step = register_now('h008);
      int delay = register_now('h00C);
      int new_control = control;
      int new_step = step;
      int new_delay = delay;
      case (word_address)
        'h004: new_control = merge_field(control, w.data, w.strobe, 'h1);
        'h008: new_step = merge_field(step, w.data, w.strobe, 'hffff);
        default: new_delay = merge_field(delay, w.data, w.strobe, 'hff);
      endcase
      push_snapshot(raised, new_control, new_step, new_delay);
      if (current != null) begin
        int mask = 0;
        if (new_control != control)
          mask |= 1;
        if (new_step != step)
          mask |= 2;
        if (new_delay != delay)
          mask |= 4;
        if (mask != 0)
          config_event(w.aw_cycle, raised, mask, new_step, new_control, new_delay);
      end
      config_write_open = 0;
      write_hold = 32'h7fff_ffff;
      update_hold();
    end
  endfunction

  function automatic void complete_write(sic_write w);
    w.done = 1;
    if (w.resp !== OKAY)
      fail($sformatf("write to %h answered %b", w.address, w.resp));
  endfunction

  function automatic longint reset_near(longint accepted, longint raised);
    foreach (core_reset_starts[i])
      if (core_reset_starts[i] >= accepted - 6 && core_reset_starts[i] <= raised)
        return core_reset_starts[i];
    return -1;
  endfunction

  // A STATUS read returns the flag as the core edge before the one raising rvalid left it. Reads are
  // also sorted by what the flag did around that edge, and by where they fall after a core reset.
  int status_reads = 0;
  int status_read_kinds[3] = '{0, 0, 0};
  int status_reads_at_reset[3] = '{0, 0, 0};

  function automatic void check_status_read(sic_read r);
    longint raised = r.r_seen - 2;
    int previous = status.after(raised - 2);
    int value = status.after(raised - 1);
    int later = status.after(raised);
    longint reset_at = core_reset_starts[core_reset_starts.size() - 1];
    status_reads++;
    if (r.resp !== OKAY)
      fail($sformatf("read of STATUS at %h answered %b", r.address, r.resp));
    if (raised != r.ar_cycle + 2)
      fail($sformatf("read of STATUS accepted at %0d raised rvalid at %0d, one register cycle later expected",
                     r.ar_cycle, raised));
    if (value < 0) begin
      fail($sformatf("bench: flag unknown at edge %0d for the STATUS read accepted at %0d", raised - 1, r.ar_cycle));
      return;
    end
    if (r.data !== 32'(value))
      fail($sformatf("read of STATUS accepted at %0d, rvalid raised at %0d: %h, flag after edge %0d is %0d (after %0d: %0d, after %0d: %0d)",
                     r.ar_cycle, raised, r.data, raised - 1, value, raised - 2, previous, raised, later));
    if (previous == 0 && value == 1)
      status_read_kinds[0]++;
    if (value == 0 && later == 1)
      status_read_kinds[1]++;
    if (previous == 1 && value == 0)
      status_read_kinds[2]++;
    if (raised - 1 == reset_at + 1) begin
      status_reads_at_reset[0]++;
      if (value == 1 && status.after(reset_at - 1) == 0)
        status_reads_at_reset[2]++;
    end
    if (raised - 1 == reset_at + 2)
      status_reads_at_reset[1]++;
  endfunction

  function automatic void complete_read(sic_read r);
    longint raised = r.r_seen - 2;
    int word_address = {r.address[11:2], 2'b00};
    r.done = 1;
    if ($isunknown(r.data) || $isunknown(r.resp)) begin
      if (tap_address(r.address))
        fail($sformatf("readback TAP_%s(%0d, %0d) answered %b with unknown data %h", r.address[2] ? "Q" : "I",
                       (int'(r.address) - TAP_WINDOW) / 256, ((int'(r.address) - TAP_WINDOW) % 256) / 8, r.resp, r.data));
      else
        fail($sformatf("read of %h answered %b with unknown data %h", r.address, r.resp, r.data));
      return;
    end
    if (tap_address(r.address)) begin
      longint reset_at = reset_near(r.ar_cycle, raised);
      if (r.resp === SLVERR) begin
        slverr_count++;
        if (reset_at < 0)
          fail($sformatf("readback of %h answered SLVERR with no core reset", r.address));
        if (r.data !== 0)
          fail($sformatf("readback SLVERR with data %h", r.data));
      end else if (r.resp !== OKAY) begin
        fail($sformatf("readback of %h answered %b", r.address, r.resp));
      end else if (reset_at >= 0 && raised > reset_at + 4) begin
        fail($sformatf("readback of %h in flight at the core reset of cycle %0d answered OKAY", r.address, reset_at));
      end else begin
        sic_readback rb = new();
        int offset = int'(r.address) - TAP_WINDOW;
        rb.epoch = r.epoch;
        rb.lane = offset / 256;
        rb.slot = (offset % 256) / 8;
        rb.quadrature = r.address[2];
        rb.value = int'($signed(r.data));
        rb.accepted = r.ar_cycle;
        rb.raised = raised;
        rb.group_sweep = group_sweep;
        if (r.data[31:22] != {10{r.data[22]}})
          fail($sformatf("readback %h not sign-extended from 23 bits", r.data));
        if (reset_at < 0 && raised - r.ar_cycle > 64)
          fail($sformatf("readback of %h took %0d core cycles", r.address, raised - r.ar_cycle));
        if (r.epoch == null)
          fail("readback accepted before the bench started");
        else
          pending_readbacks.push_back(rb);
      end
    end else if (word_address == STATUS_ADDRESS) begin
      check_status_read(r);
    end else begin
      int expected = register_at(word_address, r.ar_cycle);
      if (r.resp !== OKAY)
        fail($sformatf("read of %h answered %b", r.address, r.resp));
      if (word_address == 0 && current == null)
        return;
      if (r.data !== expected)
        fail($sformatf("read of %h returned %h, expected %h", r.address, r.data, expected));
    end
  endfunction

  // register port tasks
  function automatic sic_write post_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf,
                                          int aw_delay = 0, int w_delay = 0);
    sic_write w = new();
    w.address = address;
    w.data = data;
    w.strobe = strobe;
    w.aw_delay = aw_delay;
    w.w_delay = w_delay;
    writes.push_back(w);
    return w;
  endfunction

  function automatic sic_read post_read(logic [11:0] address, int ar_delay = 0);
    sic_read r = new();
    r.address = address;
    r.ar_delay = ar_delay;
    reads.push_back(r);
    return r;
  endfunction

  task automatic wait_write(sic_write w);
    int waited = 0;
    while (!w.done && !w.dropped) begin
      axil_edge();
      waited++;
      if (waited == 20000) begin
        fail($sformatf("write to %h never completed", w.address));
        w.dropped = 1;
      end
    end
  endtask

  task automatic wait_read(sic_read r);
    int waited = 0;
    while (!r.done && !r.dropped) begin
      axil_edge();
      waited++;
      if (waited == 20000) begin
        fail($sformatf("read of %h never completed", r.address));
        r.dropped = 1;
      end
    end
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf,
                                int aw_delay = 0, int w_delay = 0);
    sic_write w = post_write(address, data, strobe, aw_delay, w_delay);
    wait_write(w);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    sic_read r = post_read(address);
    wait_read(r);
    data = r.data;
  endtask

  task automatic check_registers();
    sic_read r[4];
    for (int i = 0; i < 4; i++)
      r[i] = post_read(12'(4 * i));
    for (int i = 0; i < 4; i++)
      wait_read(r[i]);
  endtask

  function automatic logic [11:0] tap_register(int lane, int slot, bit quadrature);
    return 12'(TAP_WINDOW + 8 * (32 * lane + slot) + (quadrature ? 4 : 0));
  endfunction

  task automatic read_taps(int lane_step = 1, int slot_step = 1);
    sic_read r;
    for (int l = 0; l < lanes; l += lane_step)
      for (int s = 0; s < 32; s += slot_step)
        for (int q = 0; q < 2; q++) begin
          r = post_read(tap_register(l, s, q[0]));
          wait_read(r);
        end
  endtask

  // Every slot is read back in frames of all four update groups. Each readback takes one frame, and
  // pass p starts p slots further on, so a slot falls one frame earlier in the group cycle than in
  // the pass before. Passes alternate I and Q.
  task automatic read_group_sweep();
    int words = SLOTS * lanes;
    sic_read r;
    foreach (groups_read[i])
      groups_read[i] = 0;
    group_sweep = 1;
    for (int pass = 0; pass < 4; pass++)
      for (int j = 0; j < words; j++) begin
        int index = (j + pass) % words;
        r = post_read(tap_register(index / SLOTS, index % SLOTS, pass[0]));
        wait_read(r);
      end
    group_sweep = 0;
  endtask

  function automatic void check_group_sweep();
    int missing = 0;
    string first = "";
    for (int l = 0; l < lanes; l++)
      for (int s = 0; s < SLOTS; s++)
        if (groups_read[l * SLOTS + s] != 4'b1111) begin
          if (missing == 0) begin
            first = $sformatf("slot %0d of lane %0d misses group", s, l);
            for (int g = 0; g < 4; g++)
              if (!groups_read[l * SLOTS + s][g])
                first = {first, $sformatf(" %0d", g)};
          end
          missing++;
        end
    if (missing != 0)
      fail($sformatf("%0d tap slots not read back in frames of all four update groups, first %s", missing, first));
    else
      note($sformatf("all %0d tap slots read back in frames of all four update groups", SLOTS * lanes));
  endfunction

  // a register reset drops the transfers in progress; queued ones go out after it
  function automatic void drop_register_items();
    int first_write = writes.size();
    int first_read = reads.size();
    foreach (writes[i])
      if (!writes[i].done && !writes[i].dropped) begin
        if (writes[i].aw_cycle >= 0 || writes[i].w_cycle >= 0)
          writes[i].dropped = 1;
        else if (i < first_write)
          first_write = i;
      end
    foreach (reads[i])
      if (!reads[i].done && !reads[i].dropped) begin
        if (reads[i].ar_cycle >= 0)
          reads[i].dropped = 1;
        else if (i < first_read)
          first_read = i;
      end
    aw_next = first_write;
    w_next = first_write;
    b_next = first_write;
    ar_next = first_read;
    r_next = first_read;
    aw_count = -1;
    w_count = -1;
    ar_count = -1;
    b_waiting = 0;
    r_waiting = 0;
    b_seen = -1;
    r_seen = -1;
  endfunction

  // resets start at the current edge; register transfers queued meanwhile go out
  // in the first cycle after the reset ends, and with port_open those that the test holds back
  // during the reset (axil_start_cycle at NEVER), while the ones already posted go on into it
  task automatic core_reset(int length = CORE_RESET_CYCLES, bit port_open = 0);
    rst_n <= 0;
    core_reset_start = cycle + 1;
    core_reset_end = cycle + 1 + length;
    core_reset_starts.push_back(core_reset_start);
    epoch_switch_cycle = core_reset_start + 3;
    if (!port_open && (axil_start_cycle == NEVER || axil_start_cycle < core_reset_end - 1))
      axil_start_cycle = core_reset_end - 1;
    repeat (length - 2) @(posedge clk);
    if (axil_start_cycle == NEVER)
      axil_start_cycle = core_reset_end - 1;
    repeat (2) @(posedge clk);
    rst_n <= 1;
    @(posedge clk);
  endtask

  // first_low picks the register edge that first samples the reset low
  task automatic axil_reset(int length = AXIL_RESET_CYCLES, longint first_low = -1);
    if (first_low >= 0) begin
      if (first_low % 2 != 0 || cycle >= first_low)
        fail($sformatf("bench: register reset asked for edge %0d at edge %0d", first_low, cycle));
      while (cycle < first_low - 1)
        @(posedge clk);
    end else if (cycle % 2 != 0) begin
      axil_edge();
    end
    axil_stop = 1;
    s_axil_aresetn <= 0;
    axil_reset_start = (first_low >= 0) ? cycle + 1 : cycle + 2;
    axil_reset_end = axil_reset_start + 2 * length;
    if (current != null) begin
      reset_hold = current.out_taken.size();
      update_hold();
    end
    axil_edge(length);
    s_axil_aresetn <= 1;
    if (axil_start_cycle == NEVER || axil_start_cycle < cycle)
      axil_start_cycle = cycle;
    axil_stop = 0;
    register_reset_effect();
  endtask

  // register reset: reset values from the first low sample, windowed like a write
  function automatic void register_reset_effect();
    int control = register_now('h004);
    int step = register_now('h008);
    int delay = register_now('h00C);
    int mask = 0;
    drop_register_items();
    push_snapshot(axil_reset_start, 0, 'h100, 0);
    if (control != 0)
      mask |= 1;
    if (step != 'h100)
      mask |= 2;
    if (delay != 0)
      mask |= 4;
    if (current != null && mask != 0)
      config_event(axil_reset_start, axil_reset_start + 4, mask, 'h100, 0, 0);
    reset_hold = 32'h7fff_ffff;
    config_write_open = 0;
    write_hold = 32'h7fff_ffff;
    update_hold();
  endfunction

  task automatic both_resets(int core_length = CORE_RESET_CYCLES, int axil_length = AXIL_RESET_CYCLES);
    fork
      core_reset(core_length);
      axil_reset(axil_length);
    join
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_words(int count);
    int waited = 0;
    while (current.out_words.size() < count) begin
      @(posedge clk);
      waited++;
      if (waited == 200000) begin
        fail($sformatf("only %0d of %0d output words arrived", current.out_words.size(), count));
        finish_bench();
      end
    end
  endtask

  task automatic wait_idle();
    int waited = 0;
    while (current.out_words.size() < current.inputs_ready() || out_waiting || s_axis_txref_tvalid || s_axis_rxin_tvalid) begin
      @(posedge clk);
      waited++;
      if (waited == 100000) begin
        fail("block never went idle");
        finish_bench();
      end
    end
    wait_cycles(60);
  endtask

  task automatic set_sources(bit run, int gap_percent = 0, int gap_max = 0);
    tx_limit = 32'h7fff_ffff;
    rx_limit = 32'h7fff_ffff;
    tx_run = run;
    rx_run = run;
    tx_gap_percent = gap_percent;
    rx_gap_percent = gap_percent;
    tx_gap_max = gap_max;
    rx_gap_max = gap_max;
  endtask

  // let both streams reach the same count, then drain
  task automatic stop_sources();
    int tx_count = current.tx.words.size() + (s_axis_txref_tvalid ? 1 : 0);
    int rx_count = current.rx_words.size() + (s_axis_rxin_tvalid ? 1 : 0);
    tx_limit = (tx_count > rx_count) ? tx_count : rx_count;
    rx_limit = tx_limit;
    wait_idle();
    tx_run = 0;
    rx_run = 0;
    tx_limit = 32'h7fff_ffff;
    rx_limit = 32'h7fff_ffff;
  endtask

  // start-up: both resets together at their minimum lengths; the core reset is released for a
  // few cycles first so that a four-state simulation knows the zero sweep counter
  task automatic start_up();
    logic [31:0] info;
    sic_read r;
    push_snapshot(-1, 0, 'h100, 0);
    axil_edge(3);
    rst_n <= 0;
    s_axil_aresetn <= 0;
    core_reset_start = cycle + 1;
    core_reset_end = cycle + 1 + CORE_RESET_CYCLES;
    core_reset_starts.push_back(core_reset_start);
    axil_reset_start = cycle + 2;
    axil_reset_end = cycle + 2 + 2 * AXIL_RESET_CYCLES;
    fork
      begin
        axil_edge(AXIL_RESET_CYCLES);
        s_axil_aresetn <= 1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        rst_n <= 1;
        axil_start_cycle = cycle;
      end
    join
    started_up = 1;

    // register access in the first cycle after the reset ends
    r = post_read('h000);
    wait_read(r);
    if (r.ar_cycle > axil_edge_at(core_reset_end) + 10)
      fail($sformatf("register port opened %0d cycles after the core reset ended", r.ar_cycle - core_reset_end));
    info = r.data;
    if (info[31:24] != 0 || info[7:0] < 6 || info[7:0] > 10 || info[15:8] != 5 * info[7:0] || info[23:16] != 3 * info[7:0])
      fail($sformatf("INFO %h is not a valid size", info));
    else
      lanes = info[7:0];
    new_epoch();
    expect_status(0, "after the power-up resets");
  endtask

  // sustained traffic at the full rate through the leakage channel; sign-sign adaptation of
  // 160 taps per branch is slow, so STEP starts large and is lowered in four steps
  task automatic test_workload();
    int total = 6000;
    int schedule_words[4] = '{0, 800, 2500, 4000};
    int schedule_step[4] = '{'h1800, 'h0c00, 'h0400, 'h0180};
    longint span;
    real cancellation;
    source_kind = SOURCE_QPSK;
    tx_amplitude = 0.25;
    channel_delay = 23;
    set_channel(1.0, 1.0);
    write_register('h00C, channel_delay);
    measure_from = total - 500;
    foreach (schedule_step[i]) begin
      wait_words(schedule_words[i]);
      write_register('h008, schedule_step[i]);
      if (i == 0)
        set_sources(1);
    end
    wait_words(total);
    span = current.out_taken[total - 1] - current.out_taken[0];
    if (span % (total - 1) == 0)
      $display("FIGURE cycles_per_sample %0d", span / (total - 1));
    else
      $display("FIGURE cycles_per_sample %0.3f", real'(span) / real'(total - 1));
    for (int n = 1; n < total; n++)
      if (current.out_taken[n] - current.out_taken[n - 1] != 36) begin
        fail($sformatf("output words %0d and %0d are %0d cycles apart in sustained traffic", n - 1, n,
                       current.out_taken[n] - current.out_taken[n - 1]));
        break;
      end
    cancellation = 10.0 * $log10(power_in / (power_out + 1.0));
    $display("FIGURE cancellation_db %0.1f", cancellation);
    $display("cancellation %0.1f dB over words %0d to %0d, both branches", cancellation, measure_from, total - 1);
    if (cancellation < 15.0)
      fail("adaptation did not converge");
    expect_status(0, "after sustained traffic with the sink always ready");
    stop_sources();
  endtask

  // output backpressure and long response stalls on the register port
  task automatic test_stalls();
    int total = 500;
    channel_delay = 5;
    set_channel(1.0, 1.0);
    write_register('h00C, channel_delay);
    write_register('h008, 'h2000);
    sink_ready_percent = 60;
    sink_stall_per_mille = 4;
    bready_mode = 2;
    rready_mode = 2;
    set_sources(1, 20, 6);
    while (current.out_words.size() < total) begin
      sic_read r = post_read(tap_register(random_range(0, lanes - 1), random_range(0, 31), chance(50)));
      sic_write w = post_write('h008, random_range(1, 'h3000), 4'hf, random_range(0, 2), random_range(0, 2));
      sic_read s = post_read('h008);
      logic [31:0] data = random32();
      logic [3:0] strobe = 4'(random_range(0, 15));
      sic_write clear;
      sic_read flag_read;
      data[0] = chance(80);
      strobe[0] = chance(80);
      clear = post_write(STATUS_ADDRESS, data, strobe, random_range(0, 2), random_range(0, 2));
      flag_read = post_read(STATUS_ADDRESS, random_range(0, 3));
      wait_read(r);
      wait_write(w);
      wait_read(s);
      wait_write(clear);
      wait_read(flag_read);
    end
    bready_mode = 0;
    rready_mode = 0;
    sink_ready_percent = 100;
    sink_stall_per_mille = 0;
    stop_sources();
  endtask

  // latency from the later input word to tvalid, with the block idle
  task automatic check_latency(bit transmit_last);
    int n = current.tx.words.size();
    int expected = transmit_last ? 50 : 45;
    longint accepted;
    tx_limit = n;
    rx_limit = n;
    tx_run = 1;
    rx_run = 1;
    if (transmit_last) begin
      rx_limit = n + 1;
      while (current.rx_words.size() <= n)
        @(posedge clk);
      wait_cycles(60);
      tx_limit = n + 1;
      while (current.tx.words.size() <= n)
        @(posedge clk);
      accepted = current.tx_cycle[n];
    end else begin
      tx_limit = n + 1;
      while (current.tx.words.size() <= n)
        @(posedge clk);
      wait_cycles(12);
      rx_limit = n + 1;
      while (current.rx_words.size() <= n)
        @(posedge clk);
      accepted = current.rx_cycle[n];
    end
    wait_words(n + 1);
    if (transmit_last)
      $display("FIGURE latency_transmit_cycles %0d", current.out_seen[n] - 1 - accepted);
    else
      $display("FIGURE latency_receive_cycles %0d", current.out_seen[n] - 1 - accepted);
    if (current.out_seen[n] - 1 - accepted != expected)
      fail($sformatf("word %0d: %0d cycles from accepting the %s word to tvalid, expected %0d", n,
                     current.out_seen[n] - 1 - accepted, transmit_last ? "transmit" : "receive", expected));
    wait_cycles(80);
  endtask

  // one sample on each stream with the block idle in between
  task automatic single_samples(int count);
    int n = current.tx.words.size();
    tx_limit = n;
    rx_limit = n;
    tx_run = 1;
    rx_run = 1;
    for (int i = 0; i < count; i++) begin
      wait_cycles(random_range(60, 200));
      tx_limit = n + 1;
      wait_cycles(random_range(0, 30));
      rx_limit = n + 1;
      wait_words(n + 1);
      n++;
    end
    tx_run = 0;
    rx_run = 0;
  endtask

  // idle latencies, input gaps, single samples after idle, D = 0 and D = 255
  task automatic test_gaps();
    channel_delay = 0;
    set_channel(1.0, 1.0);
    write_register('h008, 'h4000);
    for (int i = 0; i < 2; i++) begin
      check_latency(1);
      check_latency(0);
    end

    // adapt to non-zero taps
    set_sources(1);
    wait_words(200);
    write_register('h008, 'h0800);

    // random gaps on each stream, then single samples with the block idle
    tx_gap_percent = 30;
    tx_gap_max = 80;
    rx_gap_percent = 30;
    rx_gap_max = 50;
    wait_words(current.out_words.size() + 60);
    stop_sources();
    single_samples(4);

    // D = 255
    write_register('h00C, 255);
    set_sources(1, 40, 60);
    wait_words(current.out_words.size() + 80);
    stop_sources();
    single_samples(3);
    for (int i = 0; i < 2; i++) begin
      check_latency(1);
      check_latency(0);
    end
    write_register('h00C, 0);
    single_samples(3);
    set_sources(1, 50, 120);
    wait_words(current.out_words.size() + 40);
    stop_sources();
    read_taps(2, 4);
  endtask

  // core reset alone in mid-traffic with a readback in flight
  task automatic test_reset_core();
    channel_delay = 7;
    set_channel(1.0, 1.0);
    write_register('h00C, 7);
    write_register('h008, 'h3000);
    set_sources(1);
    wait_words(300);

    // after the reset, frames below DELAY read alignment addresses that held older samples
    for (int round = 0; round < 3; round++) begin
      int delays[3] = '{7, 200, 60};
      sic_read in_flight;
      sic_read first_read;
      sic_write first_write;
      write_register('h00C, delays[round]);
      wait_words(current.out_words.size() + 4);
      in_flight = post_read(tap_register(random_range(0, lanes - 1), random_range(0, 31), chance(50)));
      while (in_flight.ar_cycle < 0)
        @(posedge clk);
      wait_cycles(round);

      // every port gets an access in the first cycle after the reset ends
      axil_start_cycle = NEVER;
      first_write = post_write('h004, register_now('h004));
      first_read = post_read('h008);
      tx_run = 0;
      rx_run = 0;
      tx_limit = 2;
      rx_limit = 2;
      offer_at_release = 1;
      core_reset();
      wait_read(in_flight);
      wait_write(first_write);
      wait_read(first_read);
      if (in_flight.resp !== SLVERR)
        note($sformatf("readback accepted at %0d answered before the core reset", in_flight.ar_cycle));
      if (first_tx_after_reset < 0 || first_tx_after_reset > core_reset_end + 5 ||
          first_rx_after_reset < 0 || first_rx_after_reset > core_reset_end + 5)
        fail($sformatf("first words after the core reset accepted at %0d and %0d, the reset ended at %0d",
                       first_tx_after_reset, first_rx_after_reset, core_reset_end));
      if (first_write.aw_cycle > axil_edge_at(core_reset_end) + 10 || first_read.ar_cycle > axil_edge_at(core_reset_end) + 10)
        fail("register port opened late after the core reset");
      check_registers();

      // frames 0 and 1 make no update, so every tap still reads zero
      wait_words(2);
      wait_cycles(50);
      if (round == 0)
        read_taps();
      else
        read_taps(1, 5);
      tx_limit = 32'h7fff_ffff;
      rx_limit = 32'h7fff_ffff;
      wait_words(60 + 20 * round);
    end
    test_status_core_reset();
    stop_sources();
    if (slverr_count == 0)
      fail("no readback ended with SLVERR at a core reset");
  endtask

  // register reset alone in mid-traffic, swept over a readback in flight
  task automatic test_reset_axil();
    channel_delay = 9;
    set_channel(1.0, 1.0);
    set_sources(1);
    for (int offset = 0; offset < 24; offset++) begin
      sic_read in_flight;
      sic_read after;
      sic_write first_write;
      write_register('h008, random_range('h800, 'h3000));
      if (offset % 4 == 0)
        write_register('h00C, random_range(1, 20));
      if (offset % 6 == 3)
        write_register('h004, 1);
      wait_words(current.out_words.size() + 4);
      in_flight = post_read(tap_register(random_range(0, lanes - 1), random_range(0, 31), chance(50)));
      while (in_flight.ar_cycle < 0)
        axil_edge();
      axil_edge(offset);
      axil_start_cycle = NEVER;
      first_write = post_write('h3f0, 'h1234_5678);
      after = post_read(tap_register(random_range(0, lanes - 1), random_range(0, 31), chance(50)));
      axil_reset();
      wait_write(first_write);
      wait_read(after);
      if (after.ar_cycle > axil_reset_end + 10 || first_write.aw_cycle > axil_reset_end + 10)
        fail("register port opened late after the register reset");
      check_registers();
      wait_words(current.out_words.size() + 3);
    end
    test_status_axil_reset();
    stop_sources();
  endtask

  // both resets from a random start state, then swept over a readback transfer
  task automatic test_reset_both();
    check_registers();
    read_taps();
    channel_delay = 3;
    set_channel(1.0, 1.0);
    for (int offset = 0; offset < 48; offset++) begin
      sic_read in_flight;
      sic_read first_read;
      sic_write first_write;
      write_register('h008, random_range('h1000, 'h4000));
      write_register('h00C, channel_delay);
      set_sources(1);
      wait_words(current.out_words.size() + 3);
      in_flight = post_read(tap_register(random_range(0, lanes - 1), random_range(0, 31), chance(50)));
      while (in_flight.ar_cycle < 0)
        @(posedge clk);
      wait_cycles(offset);

      // the sources keep offering through the reset
      axil_start_cycle = NEVER;
      first_write = post_write('h004, 0);
      first_read = post_read('h00C);
      fork
        core_reset();
        axil_reset();
      join
      wait_write(first_write);
      wait_read(first_read);
      if (first_write.aw_cycle > axil_edge_at(core_reset_end) + 10)
        fail("register port opened late after both resets");
      if (first_tx_after_reset < 0 || first_tx_after_reset > core_reset_end + 5)
        fail($sformatf("first transmit word after the resets accepted at %0d, the reset ended at %0d",
                       first_tx_after_reset, core_reset_end));
      check_registers();
      read_taps(lanes, 7);
      wait_words(current.out_words.size() + 2);
    end
    test_status_both_resets();
    stop_sources();
  endtask

  task automatic wait_accepted(int count, longint deadline);
    while ((current.tx.words.size() < count || current.rx_words.size() < count) && cycle < deadline)
      @(posedge clk);
  endtask

  // Output side. Word pairs are offered to the idle block and the first pair is accepted at one edge a,
  // so that its word raises m_axis_rxout_tvalid at edge a + 50 with the output free. rst_n is first
  // sampled low at edge k, after_load edges after the edge that loads the last word. The sink holds
  // tready low up to edge k and raises it from the cycle after, or is always ready.
  task automatic stream_reset_output(int after_load, int words = 1, bit sink_ready = 0);
    sic_epoch previous = current;
    int first = current.tx.words.size();
    longint accepted;
    longint first_low;
    require_case(current.out_words.size() == first && current.rx_words.size() == first &&
                 !s_axis_txref_tvalid && !s_axis_rxin_tvalid, "output words offered to an idle block");
    sink_pattern = 5'b11111;
    sink_from = NEVER;
    sink_held = !sink_ready;
    tx_limit = tx_next + words;
    rx_limit = rx_next + words;
    offer_from = cycle + 1;
    wait_accepted(first + words, cycle + 200);
    tx_run = 0;
    rx_run = 0;
    if (current.tx.words.size() < first + words || current.rx_words.size() < first + words) begin
      fail($sformatf("only %0d transmit and %0d receive words of %0d accepted by the idle block",
                     current.tx.words.size() - first, current.rx_words.size() - first, words));
      return;
    end
    accepted = current.tx_cycle[first];
    require_case(current.rx_cycle[first] == accepted, "transmit and receive word accepted at one edge");
    first_low = accepted + 50 + 36 * (words - 1) + after_load;
    while (cycle < first_low - 1)
      @(posedge clk);
    sink_from = first_low + 1;
    core_reset();
    sink_held = 0;
    sink_from = NEVER;

    // the frames of the words accepted before the reset never reach the port
    if (after_load > 0)
      require_case(previous.out_seen.size() == first + 1 && previous.out_seen[first] == accepted + 51,
                   "m_axis_rxout_tvalid raised at edge a + 50, before the core reset");
    if (after_load <= 0 && previous.out_seen.size() > first)
      fail($sformatf("word %0d shown at edge %0d, the reset from edge %0d", first, previous.out_seen[first], first_low));
    if (previous.out_taken.size() > first)
      fail($sformatf("%0d words of frames started before the core reset were taken", previous.out_taken.size() - first));
    wait_cycles(100);
    if (current.out_seen.size() != 0)
      fail($sformatf("a word shown at edge %0d after the core reset, with no word accepted since", current.out_seen[0]));
  endtask

  // Input side. The block is idle, both readies high, and rst_n is first sampled low at edge k. From the
  // cycle after edge k + offset each source offers a word and holds it until it is accepted, which
  // must be after the reset, as sample 0 of its port.
  task automatic stream_reset_input(int offset);
    longint first_low;
    logic [63:0] tx_offered;
    logic [63:0] rx_offered;
    bit offered = 0;
    require_case(current.out_words.size() == current.inputs_ready() && !s_axis_txref_tvalid && !s_axis_rxin_tvalid,
                 "input words offered to an idle block");
    sink_held = 0;
    tx_limit = tx_next + 1;
    rx_limit = rx_next + 1;
    first_low = cycle + 1;
    offer_from = first_low + offset;
    offers_kept = 1;
    fork
      core_reset();
      begin
        @(posedge clk);
        require_case(s_axis_txref_tready === 1'b1 && s_axis_rxin_tready === 1'b1,
                     "both readies high at the edge that first samples rst_n low");
        while (cycle < first_low + offset + 1)
          @(posedge clk);
        offered = s_axis_txref_tvalid && s_axis_rxin_tvalid;
        tx_offered = s_axis_txref_tdata;
        rx_offered = s_axis_rxin_tdata;
      end
    join
    require_case(offered, "both words offered during the core reset");
    wait_accepted(1, core_reset_end + 40);
    tx_run = 0;
    rx_run = 0;
    if (current.tx.words.size() == 0 || current.rx_words.size() == 0) begin
      fail($sformatf("words offered from edge k + %0d: %0d transmit and %0d receive accepted after the core reset",
                     offset + 1, current.tx.words.size(), current.rx_words.size()));
      return;
    end
    if (current.tx_cycle[0] <= core_reset_end || current.tx_cycle[0] > core_reset_end + 5 ||
        current.rx_cycle[0] <= core_reset_end || current.rx_cycle[0] > core_reset_end + 5)
      fail($sformatf("words offered during the core reset accepted at %0d and %0d, the reset ended at %0d",
                     current.tx_cycle[0], current.rx_cycle[0], core_reset_end));
    if (offered && (current.tx.words[0] !== tx_offered || current.rx_words[0] !== rx_offered))
      fail($sformatf("sample 0 after the core reset is %h and %h, the words offered during it %h and %h",
                     current.tx.words[0], current.rx_words[0], tx_offered, rx_offered));
    wait_words(1);
    wait_cycles(60);
  endtask

  // stream handshakes at a core reset, on the output and on both inputs
  task automatic test_reset_stream();
    core_reset();
    stream_reset_output(8);
    stream_reset_input(0);
    stream_reset_output(1);
    stream_reset_output(0);
    stream_reset_output(-1);
    stream_reset_output(-2);
    stream_reset_output(0, 1, 1);
    stream_reset_output(-1, 1, 1);
    stream_reset_output(8, 2);
    stream_reset_input(1);
    stream_reset_input(0);

    // model checks go on from the words accepted after the last reset
    channel_delay = 2;
    set_channel(1.0, 1.0);
    set_sources(1, 20, 6);
    wait_words(current.out_words.size() + 40);
    stop_sources();
  endtask

  // register behaviour, also in mid-traffic
  task automatic test_regs();
    int unmapped[5] = '{'h014, 'h01c, 'h100, 'h3fc, 'hffc};
    logic [31:0] value;
    sic_write w;
    sic_read r;
    int same_edge = 0;
    check_registers();

    // read-only, unmapped, unused bits, ignored address bits
    write_register('h000, 'hffff_ffff);
    write_register('h010, 'hffff_ffff);
    write_register('h3fc, 'hffff_ffff);
    write_register(tap_register(0, 0, 0), 'h0012_3456);
    write_register(12'(TAP_WINDOW + 8 * 32 * lanes), 'hffff_ffff);
    check_registers();
    foreach (unmapped[i])
      read_register(12'(unmapped[i]), value);
    if (TAP_WINDOW + 8 * 32 * lanes <= 'hff8)
      read_register(12'(TAP_WINDOW + 8 * 32 * lanes), value);
    write_register('h004, 'hffff_fffe);
    write_register('h00C, 'hffff_ff00);
    check_registers();
    read_register('h009, value);
    read_register('h00B, value);
    read_register('h003, value);

    // write strobes
    write_register('h008, 'h0000_a5c3, 4'b0001);
    write_register('h008, 'h0000_7e00, 4'b0010);
    write_register('h008, 'hffff_0000, 4'b1100);
    write_register('h00C, 'h0000_0017, 4'b0000);
    write_register('h00C, 'h0000_0017, 4'b0001);
    write_register('h004, 'h0000_0001, 4'b1110);
    check_registers();
    write_register('h008, 'h0000_0200);
    write_register('h00C, 0);

    // address and data in either order
    write_register('h008, 'h0180, 4'hf, 0, 4);
    write_register('h008, 'h0280, 4'hf, 4, 0);
    write_register('h008, 'h0380, 4'hf, 1, 0);
    check_registers();

    // a write and a read of one register accepted together, and around the response
    for (int offset = 0; offset < 6; offset++) begin
      w = post_write('h008, 'h0400 + 'h40 * offset);
      r = post_read('h008, offset);
      wait_write(w);
      wait_read(r);
      if (r.ar_cycle == w.aw_cycle)
        same_edge++;
    end
    if (same_edge == 0)
      fail("no write and read of one register were accepted at the same edge");

    // writes in mid-traffic
    channel_delay = 11;
    set_channel(1.0, 1.0);
    set_sources(1);
    for (int i = 0; i < 30; i++) begin
      wait_words(current.out_words.size() + random_range(1, 8));
      case (random_range(0, 3))
        0: write_register('h008, random_range(0, 'h4000), 4'hf, random_range(0, 2), random_range(0, 2));
        1: write_register('h004, random_range(0, 1));
        2: write_register('h00C, chance(50) ? channel_delay : random_range(0, 255));
        default: begin
          w = post_write('h008, random_range(0, 'h2000), 4'b0001 << random_range(0, 1));
          r = post_read('h008, random_range(0, 3));
          wait_write(w);
          wait_read(r);
        end
      endcase
      if (i % 5 == 0)
        check_registers();
    end
    test_status_regs();
    write_register('h004, 0);
    stop_sources();
  endtask

  // every slot of every lane during adaptation, in frames of each update group, traffic started
  // at both register clock phases
  task automatic test_readback();
    channel_delay = 4;
    set_channel(1.0, 1.0);
    write_register('h00C, channel_delay);
    write_register('h008, 'h2000);
    for (int phase = 0; phase < 2; phase++) begin
      while (cycle % 2 != phase)
        @(posedge clk);
      set_sources(1);
      wait_words(current.out_words.size() + 10);
      if (phase == 0)
        read_group_sweep();
      else
        read_taps(1, 3);
      stop_sources();
      if (phase == 0)
        check_group_sweep();
      wait_cycles(random_range(5, 40));
    end

    // readback while idle, after an input gap
    read_taps(3, 5);
  endtask

  // DELAY changed in mid-traffic
  task automatic test_delay();
    int delays[10] = '{0, 40, 3, 255, 128, 1, 17, 0, 254, 6};
    channel_delay = 6;
    set_channel(1.0, 1.0);
    write_register('h008, 'h2000);
    set_sources(1);
    foreach (delays[i]) begin
      wait_words(current.out_words.size() + random_range(20, 60));
      write_register('h00C, delays[i]);
      if (i == 5)
        write_register('h008, 'h0400);
    end
    wait_words(current.out_words.size() + 30);
    read_taps(2, 3);
    stop_sources();
  endtask

  // freeze and release during adaptation
  task automatic test_freeze();
    channel_delay = 2;
    set_channel(1.0, 1.0);
    write_register('h00C, channel_delay);
    write_register('h008, 'h1800);
    set_sources(1);
    wait_words(80);
    for (int i = 0; i < 8; i++) begin
      logic [31:0] first_i, first_q, second_i, second_q;
      int lane = random_range(0, lanes - 1);
      int slot = random_range(0, 31);
      wait_cycles(random_range(0, 40));
      write_register('h004, 1);
      wait_words(current.out_words.size() + 5);
      read_register(tap_register(lane, slot, 0), first_i);
      read_register(tap_register(lane, slot, 1), first_q);
      wait_words(current.out_words.size() + random_range(4, 12));
      read_register(tap_register(lane, slot, 0), second_i);
      read_register(tap_register(lane, slot, 1), second_q);
      if (first_i != second_i || first_q != second_q)
        fail($sformatf("tap (%0d, %0d) moved while frozen", lane, slot));
      write_register('h004, 0);
      wait_words(current.out_words.size() + random_range(4, 20));
    end
    stop_sources();
  endtask

  // taps driven to their rails, residual at both rails
  task automatic test_saturation();
    channel_on = 0;
    numbered = 0;
    write_register('h008, 'hffff);

    // samples below one operand step keep the estimate at zero while the error sign stays put
    source_kind = SOURCE_TINY;
    rx_constant_on = 1;
    rx_constant_i = 30000;
    rx_constant_q = -30000;
    set_sources(1);
    wait_words(160);
    read_taps(3, 3);
    rx_constant_i = -30000;
    rx_constant_q = 30000;
    wait_words(460);
    read_taps(3, 3);

    // full-scale samples against rail taps saturate the residual
    source_kind = SOURCE_FULL;
    rx_constant_on = 0;
    channel_on = 1;
    set_channel(1.0, 1.0);
    wait_words(560);
    write_register('h008, 'h0400);
    wait_words(640);
    stop_sources();
    if (tap_rail_high == 0 || tap_rail_low == 0)
      fail($sformatf("taps read back at the rails %0d and %0d times", tap_rail_high, tap_rail_low));
    if (rail_high == 0 || rail_low == 0)
      fail($sformatf("residual reached the rails %0d and %0d times", rail_high, rail_low));
    note($sformatf("taps at the rails %0d and %0d times, residual %0d and %0d times",
                   tap_rail_high, tap_rail_low, rail_high, rail_low));
  endtask

  // full-scale negative samples and small conjugate taps
  task automatic test_conj();
    source_kind = SOURCE_EXTREME;
    channel_delay = 1;
    set_channel(0.6, 0.2);
    write_register('h00C, channel_delay);
    write_register('h008, 'h0800);
    set_sources(1);
    wait_words(250);
    write_register('h008, 'h0080);
    wait_words(450);
    for (int l = 0; l < lanes; l++)
      for (int s = 10; s < 16; s++) begin
        logic [31:0] value;
        read_register(tap_register(l, s, 1), value);
        read_register(tap_register(l, s + 16, 0), value);
      end
    stop_sources();
  endtask

  // output stall flag

  function automatic void require_case(bit reached, string what);
    if (!reached)
      fail($sformatf("case not reached: %s", what));
  endfunction

  // hold the sink until the output buffer has backed up, so that tvalid stays high
  task automatic hold_sink();
    int waited = 0;
    sink_from = NEVER;
    sink_held = 1;
    while (stall_run < 200) begin
      @(posedge clk);
      waited++;
      if (waited == 5000) begin
        fail("no output stall while the sink was held");
        break;
      end
    end
  endtask

  task automatic free_sink();
    sink_held = 0;
    sink_from = NEVER;
    wait_cycles(4);
  endtask

  // the model checks every STATUS read; this also holds it to the value that the case fixes
  task automatic expect_status(int expected, string what);
    sic_read r = post_read(STATUS_ADDRESS);
    wait_read(r);
    if (r.done && r.data !== 32'(expected))
      fail($sformatf("STATUS reads %h %s, %0d expected", r.data, what, expected));
  endtask

  // Transfers posted at an odd core edge c with the register channels idle are presented at the
  // register edge c + 3, two core cycles later for each register cycle of delay, and accepted there.
  task automatic odd_edge();
    wait_cycles(6);
    if (cycle % 2 == 0)
      @(posedge clk);
  endtask

  // After a word is taken, m_axis_rxout_tvalid is low for one cycle before the next buffered word, so
  // a stall at the second edge of a clear alone needs a take at the edge that accepts it. Sink
  // patterns, bit i at that edge + i:
  localparam logic [4:0] SINK_NONE = 5'b11110;    // stall at A only
  localparam logic [4:0] SINK_FIRST = 5'b11100;   // stalls at A and A + 1
  localparam logic [4:0] SINK_SECOND = 5'b11011;  // take at A, stall at A + 2
  localparam logic [4:0] SINK_BOTH = 5'b11000;    // stalls at A to A + 2
  localparam logic [4:0] SINK_AFTER = 5'b10110;   // stall at A, take at A + 1, stall at A + 3
  localparam logic [4:0] SINK_HELD = 5'b00000;    // stalls at A to A + 4

  // a clear with a sink pattern from the edge A that accepts it, and a read accepted read_offset
  // register cycles from A
  task automatic status_clear_case(logic [4:0] pattern, int read_offset, int aw_delay = 0, int w_delay = 0,
                                   logic [31:0] data = 1, logic [3:0] strobe = 4'b0001);
    int later = (aw_delay > w_delay) ? aw_delay : w_delay;
    longint accepted;
    sic_write w;
    sic_read r;
    hold_sink();
    odd_edge();
    accepted = cycle + 3 + 2 * later;
    sink_pattern = pattern;
    sink_from = accepted;
    w = post_write(STATUS_ADDRESS, data, strobe, aw_delay, w_delay);
    r = post_read(STATUS_ADDRESS, later + read_offset);
    wait_write(w);
    wait_read(r);
    free_sink();
    if (((w.aw_cycle > w.w_cycle) ? w.aw_cycle : w.w_cycle) != accepted || r.ar_cycle != accepted + 2 * read_offset)
      fail($sformatf("case not reached: clear accepted at %0d and %0d, read at %0d, clear expected at %0d",
                     w.aw_cycle, w.w_cycle, r.ar_cycle, accepted));
    r = post_read(STATUS_ADDRESS);
    wait_read(r);
  endtask

  // register behaviour of STATUS, then sink patterns over the edges of a clear
  task automatic test_status_regs();
    logic [4:0] patterns[6] = '{SINK_NONE, SINK_FIRST, SINK_SECOND, SINK_BOTH, SINK_AFTER, SINK_HELD};
    logic [31:0] value;
    expect_status(0, "with the sink always ready");
    hold_sink();
    free_sink();
    expect_status(1, "after an output stall");

    // writes that leave the flag, neighbouring addresses, ignored address bits
    write_register(STATUS_ADDRESS, 'hffff_fffe);
    write_register(STATUS_ADDRESS, 'h0000_0001, 4'b1110);
    write_register(STATUS_ADDRESS, 'hffff_ffff, 4'b0000);
    write_register(STATUS_ADDRESS, 'h0000_0001, 4'b0000, 2, 0);
    expect_status(1, "after writes with wdata[0] or wstrb[0] low");
    for (int b = 2; b < 12; b++) begin
      logic [11:0] address = STATUS_ADDRESS ^ (12'h001 << b);
      write_register(address, 'hffff_ffff);
      read_register(address, value);
    end
    expect_status(1, "after writes to the neighbouring addresses");
    read_register(STATUS_ADDRESS | 12'h001, value);
    read_register(STATUS_ADDRESS | 12'h003, value);
    write_register(STATUS_ADDRESS | 12'h003, 'h0000_0001, 4'b0001);
    expect_status(0, "after a clear at address 0x013");

    // address and data in either order
    hold_sink();
    free_sink();
    write_register(STATUS_ADDRESS, 'hffff_ffff, 4'b0001, 3, 0);
    expect_status(0, "after a clear with its data first");
    hold_sink();
    free_sink();
    write_register(STATUS_ADDRESS, 'h8000_0001, 4'b1001, 0, 3);
    expect_status(0, "after a clear with its address first");

    // stalls at the core edges of a clear, with a read before, at and after them
    foreach (patterns[p])
      for (int offset = -1; offset <= 1; offset++)
        status_clear_case(patterns[p], offset, (offset < 0) ? 1 : 0, (offset < 0) ? 1 : 0);
    status_clear_case(SINK_SECOND, 0, 2, 0);
    status_clear_case(SINK_AFTER, 1, 0, 2);
    status_clear_case(SINK_FIRST, 0, 1, 0, 'hffff_ffff, 4'b1111);

    require_case(status.clear_stalls[0] > 0, "clear with no stall at its edges");
    require_case(status.clear_stalls[1] > 0, "clear with a stall at its first edge only");
    require_case(status.clear_stalls[2] > 0, "clear with a stall at its second edge only");
    require_case(status.clear_stalls[3] > 0, "clear with a stall at both edges");
    require_case(status_read_kinds[0] > 0, "STATUS read with the flag first set at the edge before rvalid rises");
    require_case(status_read_kinds[1] > 0, "STATUS read with the flag first set at the edge that raises rvalid");
    require_case(status_read_kinds[2] > 0, "STATUS read with the flag cleared at the edge before rvalid rises");
  endtask

  // A STATUS read presented at register edge X during an output stall, with rst_n first sampled low
  // at X + offset, and a STATUS read in the first cycle after the reset.
  task automatic status_stall_reset(int offset);
    longint presented;
    longint reset_start;
    sic_read r;
    sic_read first = null;
    hold_sink();
    odd_edge();
    r = post_read(STATUS_ADDRESS);
    presented = cycle + 3;
    while (cycle < presented + offset - 1)
      @(posedge clk);
    reset_start = cycle + 1;
    fork
      core_reset(CORE_RESET_CYCLES, 1);
      begin
        while (r.ar_cycle < 0 && cycle < reset_start + 40)
          @(posedge clk);
        axil_start_cycle = NEVER;
        first = post_read(STATUS_ADDRESS);
      end
    join
    free_sink();
    wait_read(r);
    wait_read(first);
    if (r.ar_cycle != presented)
      fail($sformatf("case not reached: STATUS read presented at %0d accepted at %0d, core reset from %0d",
                     presented, r.ar_cycle, reset_start));
    if (first.ar_cycle > axil_edge_at(core_reset_end) + 10)
      fail("register port opened late after the core reset");
    if (first.done && first.data !== 0)
      fail($sformatf("STATUS reads %h in the first cycle after the core reset", first.data));
  endtask

  // a clear with a sink pattern, a read accepted one register cycle after it, and rst_n first
  // sampled low reset_offset core edges after the edge that accepts the clear
  task automatic status_clear_reset(logic [4:0] pattern, int reset_offset);
    longint accepted;
    longint reset_start;
    sic_write w;
    sic_read r;
    sic_read first = null;
    hold_sink();
    odd_edge();
    accepted = cycle + 3;
    sink_pattern = pattern;
    sink_from = accepted;
    w = post_write(STATUS_ADDRESS, 1, 4'b0001);
    r = post_read(STATUS_ADDRESS, 1);
    while (cycle < accepted + reset_offset - 1)
      @(posedge clk);
    reset_start = cycle + 1;
    fork
      core_reset(CORE_RESET_CYCLES, 1);
      begin
        while (r.ar_cycle < 0 && cycle < reset_start + 40)
          @(posedge clk);
        axil_start_cycle = NEVER;
        first = post_read(STATUS_ADDRESS);
      end
    join
    free_sink();
    wait_write(w);
    wait_read(r);
    wait_read(first);
    if (w.aw_cycle != accepted || w.w_cycle != accepted || r.ar_cycle != accepted + 2)
      fail($sformatf("case not reached: clear accepted at %0d and %0d, read at %0d, clear expected at %0d",
                     w.aw_cycle, w.w_cycle, r.ar_cycle, accepted));
    if (first.done && first.data !== 0)
      fail($sformatf("STATUS reads %h in the first cycle after the core reset", first.data));
  endtask

  task automatic test_status_core_reset();
    for (int offset = -2; offset <= 1; offset++)
      status_stall_reset(offset);
    status_clear_reset(SINK_AFTER, 2);
    status_clear_reset(SINK_AFTER, 1);
    status_clear_reset(SINK_HELD, 1);
    status_clear_reset(SINK_SECOND, 2);
    require_case(status.reset_stalls[0] > 0, "stall at the edge that first samples rst_n low");
    require_case(status_reads_at_reset[0] > 0, "STATUS read of the flag as the first edge after a core reset left it");
    require_case(status_reads_at_reset[1] > 0, "STATUS read of the flag as the second edge after a core reset left it");
    require_case(status_reads_at_reset[2] > 0, "STATUS read of a flag set only by the stall at the edge that first samples rst_n low");
    if (status.reset_stalls[1] != 0)
      fail($sformatf("%0d stalls at the first core edge after rst_n was sampled low", status.reset_stalls[1]));
  endtask

  // where a write half was accepted against where the case puts it: NEVER for not at all up to the
  // reset, AFTER for after it, else the offset from the first low edge
  localparam longint AFTER = NEVER - 1;

  function automatic bit half_in_place(longint accepted, longint place, longint first_low);
    if (place == NEVER)
      return accepted < 0 || accepted > first_low;
    if (place == AFTER)
      return accepted > first_low;
    return accepted == first_low + place;
  endfunction

  // A clear whose earlier half is presented at register edge X, with s_axil_aresetn first sampled low
  // at E = X + offset, and a STATUS read in the first cycle after the reset. A clear that is not cut
  // gets the sink pattern from the edge that accepts it; with free_first the sink is freed instead,
  // so that the flag shows whether the clear acted, and expected gives it.
  task automatic status_register_reset(int aw_delay, int w_delay, int offset, longint aw_at, longint w_at,
                                       logic [4:0] pattern, bit free_first, bit answered, int expected);
    int earlier = (aw_delay < w_delay) ? aw_delay : w_delay;
    int later = (aw_delay > w_delay) ? aw_delay : w_delay;
    longint first_low;
    sic_write w;
    sic_read first = null;
    hold_sink();
    if (free_first)
      free_sink();
    odd_edge();
    first_low = cycle + 3 + 2 * earlier + offset;
    if (!free_first) begin
      sink_pattern = pattern;
      sink_from = cycle + 3 + 2 * later;
    end
    w = post_write(STATUS_ADDRESS, 1, 4'b0001, aw_delay, w_delay);
    fork
      axil_reset(AXIL_RESET_CYCLES, first_low);
      begin
        while (cycle < first_low)
          @(posedge clk);
        first = post_read(STATUS_ADDRESS);
      end
    join
    wait_read(first);
    if (answered)
      wait_write(w);
    free_sink();
    if (answered && !w.done)
      fail($sformatf("write to STATUS around the register reset at %0d got no response", first_low));
    if (!answered && w.done)
      fail($sformatf("write to STATUS cut by the register reset at %0d was answered", first_low));
    if (!half_in_place(w.aw_cycle, aw_at, first_low) || !half_in_place(w.w_cycle, w_at, first_low))
      fail($sformatf("case not reached: address accepted at %0d, data at %0d, register reset from %0d",
                     w.aw_cycle, w.w_cycle, first_low));
    if (first.ar_cycle > axil_reset_end + 10)
      fail("register port opened late after the register reset");
    if (expected >= 0 && first.done && first.data !== 32'(expected))
      fail($sformatf("STATUS reads %h after a clear around the register reset at %0d, %0d expected",
                     first.data, first_low, expected));
  endtask

  task automatic test_status_axil_reset();
    // both halves at E - 2: the clear acts at E - 1 and E
    status_register_reset(0, 0, 2, -2, -2, SINK_SECOND, 0, 0, -1);
    status_register_reset(0, 0, 2, -2, -2, SINK_FIRST, 0, 0, -1);
    status_register_reset(0, 0, 2, -2, -2, SINK_NONE, 1, 0, 0);

    // later half at E: the clear acts at E + 1 and E + 2
    status_register_reset(0, 0, 0, 0, 0, SINK_BOTH, 0, 0, -1);
    status_register_reset(0, 0, 0, 0, 0, SINK_FIRST, 0, 0, -1);
    status_register_reset(0, 1, 2, -2, 0, SINK_NONE, 1, 0, 0);
    status_register_reset(1, 0, 2, 0, -2, SINK_SECOND, 0, 0, -1);

    // one half only by E: dropped
    status_register_reset(0, 1, 0, 0, NEVER, SINK_NONE, 1, 0, 1);
    status_register_reset(0, 2, 2, -2, NEVER, SINK_NONE, 1, 0, 1);
    status_register_reset(1, 0, 0, NEVER, 0, SINK_NONE, 1, 0, 1);

    // the neighbouring edges: answered before E, or offered at E and taken after the reset
    status_register_reset(0, 0, 4, -4, -4, SINK_NONE, 1, 1, 0);
    status_register_reset(0, 0, -2, AFTER, AFTER, SINK_NONE, 1, 1, -1);
    expect_status(0, "after a clear taken after the register reset");

    require_case(status.commits_at_reset[0] > 0, "clear accepted at the register edge before a register reset");
    require_case(status.commits_at_reset[1] > 0, "clear accepted at the first register edge of a register reset");
    require_case(status.clear_stalls[1] > 0, "clear cut by a register reset with a stall at its first edge only");
    require_case(status.clear_stalls[2] > 0, "clear cut by a register reset with a stall at its second edge only");
  endtask

  // both resets during an output stall, with a STATUS read in the first cycle after them
  task automatic test_status_both_resets();
    for (int offset = 0; offset < 3; offset++) begin
      sic_read first;
      hold_sink();
      wait_cycles(offset);
      axil_start_cycle = NEVER;
      first = post_read(STATUS_ADDRESS);
      fork
        core_reset();
        axil_reset();
      join
      free_sink();
      wait_read(first);
      if (first.ar_cycle > axil_edge_at(core_reset_end) + 10)
        fail("register port opened late after both resets");
      if (first.done && first.data !== 0)
        fail($sformatf("STATUS reads %h in the first cycle after both resets", first.data));
    end
  endtask

  initial begin
    int seed;
    logic [31:0] last_status;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (seed * 32'h9e37_79b9);
    for (int i = 0; i < 8; i++)
      void'(random32());
    $display("test %s", test_name);
    case (test_name)
      "workload": watchdog_cycles = 260000;
      "reset_both": watchdog_cycles = 120000;
      default: watchdog_cycles = 100000;
    endcase
    start_up();
    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "gaps": test_gaps();
      "reset_core": begin
        test_reset_core();
        test_reset_stream();
      end
      "reset_axil": test_reset_axil();
      "reset_both": test_reset_both();
      "reset_stream": test_reset_stream();
      "regs": test_regs();
      "readback": test_readback();
      "delay": test_delay();
      "freeze": test_freeze();
      "saturation": test_saturation();
      "conj": test_conj();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // let every check settle
    read_register(STATUS_ADDRESS, last_status);
    wait_cycles(100);
    settle_changes(1);
    while (current.processed < current.out_words.size())
      run_one(current, 1);
    current.ended = 1;
    resolve_pending();
    if (pending_readbacks.size() != 0)
      fail($sformatf("%0d readbacks left unchecked", pending_readbacks.size()));
    if (current.processed != current.out_words.size())
      fail($sformatf("%0d output words left unchecked", current.out_words.size() - current.processed));
    $display("checked %0d output words, %0d readbacks (%0d SLVERR), at most %0d model copies, %0d cycles",
             words_checked, readbacks_checked, slverr_count, max_candidates, cycle);
    $display("STATUS: %0d reads, %0d clears; clears with stalls at neither, first, second, both edges %0d %0d %0d %0d; reads with the flag set at R - 1, set at R, cleared at R - 1 %0d %0d %0d; stalls at k, k + 1 %0d %0d; clears at E - 2, E %0d %0d",
             status_reads, status.clears, status.clear_stalls[0], status.clear_stalls[1], status.clear_stalls[2],
             status.clear_stalls[3], status_read_kinds[0], status_read_kinds[1], status_read_kinds[2],
             status.reset_stalls[0], status.reset_stalls[1], status.commits_at_reset[0], status.commits_at_reset[1]);
    finish_bench();
  end

endmodule
