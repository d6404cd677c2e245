package sic_model_pkg;

  localparam int MAX_LANES = 10;
  localparam int SLOTS = 32;
  localparam int HISTORY_RING = 128;
  localparam int TAP_RING = 16;
  localparam int TAP_MAX = 4194303;
  localparam int TAP_MIN = -4194304;

  function automatic int saturate(int value, int low, int high);
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic int sign_of(int value);
    return (value >= 0) ? 1 : -1;
  endfunction

  function automatic int half_i(logic [31:0] sample);
    return int'($signed(sample[15:0]));
  endfunction

  function automatic int half_q(logic [31:0] sample);
    return int'($signed(sample[31:16]));
  endfunction

  // filter, stream and index of a tap slot
  function automatic void decode_slot(input int lanes, input int slot, input int lane,
                                      output int branch, output bit conjugate,
                                      output int stream, output int k);
    int step;
    int index;
    branch = slot % 2;
    step = slot / 2;
    if (step < 5) begin
      conjugate = 0;
      stream = 0;
      index = step;
    end else if (step < 8) begin
      conjugate = 1;
      stream = 0;
      index = step - 5;
    end else if (step < 13) begin
      conjugate = 0;
      stream = 1;
      index = step - 8;
    end else begin
      conjugate = 1;
      stream = 1;
      index = step - 13;
    end
    k = lanes * index + lane;
  endfunction

  // transmit words accepted since the last core reset, shared by every copy of a model
  class sic_tx_store;
    logic [63:0] words[$];
  endclass

  class sic_model;
    int lanes;
    int frame;
    int step;
    bit freeze;
    int delay;
    sic_tx_store tx;

    // flat arrays, copied and compared in loops: whole-array operations blow up the C++ build
    int tap_i[MAX_LANES * SLOTS];
    int tap_q[MAX_LANES * SLOTS];
    int aligned_i[2 * HISTORY_RING];
    int aligned_q[2 * HISTORY_RING];
    int residual_i[2 * 4];
    int residual_q[2 * 4];
    int saved_i[TAP_RING * MAX_LANES * SLOTS];
    int saved_q[TAP_RING * MAX_LANES * SLOTS];

    // configuration changes this copy applies at a chosen frame
    int change_frame[$];
    int change_mask[$];
    int change_step[$];
    int change_freeze[$];
    int change_delay[$];
    int last_switch[3];

    function new(int lanes, sic_tx_store tx);
      this.lanes = lanes;
      this.tx = tx;
      step = 256;
      freeze = 0;
      delay = 0;
      clear();
    endfunction

    // core reset: taps, history and error signs to zero
    function void clear();
      int taps = MAX_LANES * SLOTS;
      int entries = 2 * HISTORY_RING;
      frame = 0;
      for (int i = 0; i < taps; i++) begin
        tap_i[i] = 0;
        tap_q[i] = 0;
      end
      for (int i = 0; i < entries; i++) begin
        aligned_i[i] = 0;
        aligned_q[i] = 0;
      end
      for (int i = 0; i < 8; i++) begin
        residual_i[i] = 0;
        residual_q[i] = 0;
      end
      save_taps();
      change_frame.delete();
      change_mask.delete();
      change_step.delete();
      change_freeze.delete();
      change_delay.delete();
      last_switch = '{0, 0, 0};
    endfunction

    function void save_taps();
      int base = (frame % TAP_RING) * MAX_LANES * SLOTS;
      int taps = MAX_LANES * SLOTS;
      for (int i = 0; i < taps; i++) begin
        saved_i[base + i] = tap_i[i];
        saved_q[base + i] = tap_q[i];
      end
    endfunction

    function sic_model copy();
      sic_model other = new(lanes, tx);
      int taps = MAX_LANES * SLOTS;
      int entries = 2 * HISTORY_RING;
      int ring = TAP_RING * MAX_LANES * SLOTS;
      other.frame = frame;
      other.step = step;
      other.freeze = freeze;
      other.delay = delay;
      for (int i = 0; i < taps; i++) begin
        other.tap_i[i] = tap_i[i];
        other.tap_q[i] = tap_q[i];
      end
      for (int i = 0; i < entries; i++) begin
        other.aligned_i[i] = aligned_i[i];
        other.aligned_q[i] = aligned_q[i];
      end
      for (int i = 0; i < 8; i++) begin
        other.residual_i[i] = residual_i[i];
        other.residual_q[i] = residual_q[i];
      end
      for (int i = 0; i < ring; i++) begin
        other.saved_i[i] = saved_i[i];
        other.saved_q[i] = saved_q[i];
      end
      other.change_frame = change_frame;
      other.change_mask = change_mask;
      other.change_step = change_step;
      other.change_freeze = change_freeze;
      other.change_delay = change_delay;
      other.last_switch = last_switch;
      return other;
    endfunction

    // mask bit 0 FREEZE, bit 1 STEP, bit 2 DELAY
    // changes of one field are applied in the order they were written
    function int earliest_switch(int mask);
      int earliest = 0;
      for (int f = 0; f < 3; f++)
        if (mask[f] && last_switch[f] > earliest)
          earliest = last_switch[f];
      return earliest;
    endfunction

    function void schedule(int at_frame, int mask, int new_step, int new_freeze, int new_delay);
      for (int f = 0; f < 3; f++)
        if (mask[f])
          last_switch[f] = at_frame;
      change_frame.push_back(at_frame);
      change_mask.push_back(mask);
      change_step.push_back(new_step);
      change_freeze.push_back(new_freeze);
      change_delay.push_back(new_delay);
    endfunction

    function void apply_changes();
      int e = 0;
      while (e < change_frame.size()) begin
        if (change_frame[e] <= frame) begin
          if (change_mask[e][0])
            freeze = change_freeze[e][0];
          if (change_mask[e][1])
            step = change_step[e];
          if (change_mask[e][2])
            delay = change_delay[e];
          change_frame.delete(e);
          change_mask.delete(e);
          change_step.delete(e);
          change_freeze.delete(e);
          change_delay.delete(e);
        end else begin
          e++;
        end
      end
    endfunction

    function void aligned_sample(int stream, int n, output int value_i, output int value_q);
      if (n < 0) begin
        value_i = 0;
        value_q = 0;
      end else begin
        value_i = aligned_i[stream * HISTORY_RING + n % HISTORY_RING];
        value_q = aligned_q[stream * HISTORY_RING + n % HISTORY_RING];
      end
    endfunction

    // one frame: estimate, residual and the update of group n mod 4
    function logic [63:0] run_frame(logic [63:0] rx_word);
      int n;
      int source;
      int sum_i[2];
      int sum_q[2];
      int residual[2][2];
      logic [63:0] out_word;
      n = frame;
      apply_changes();

      // aligned sample n with this sample's delay
      source = n - delay;
      for (int t = 0; t < 2; t++) begin
        int entry = t * HISTORY_RING + n % HISTORY_RING;
        if (source >= 0) begin
          aligned_i[entry] = half_i(tx.words[source][32*t +: 32]);
          aligned_q[entry] = half_q(tx.words[source][32*t +: 32]);
        end else begin
          aligned_i[entry] = 0;
          aligned_q[entry] = 0;
        end
      end

      // filter on truncated operands
      sum_i = '{0, 0};
      sum_q = '{0, 0};
      for (int slot = 0; slot < SLOTS; slot++)
        for (int l = 0; l < lanes; l++) begin
          int branch, stream, k;
          bit conjugate;
          int xi, xq, a, b, c, d;
          decode_slot(lanes, slot, l, branch, conjugate, stream, k);
          aligned_sample(stream, n - k, xi, xq);
          a = tap_i[l * SLOTS + slot] >>> 11;
          b = tap_q[l * SLOTS + slot] >>> 11;
          c = xi >>> 4;
          d = xq >>> 4;
          if (conjugate) begin
            sum_i[branch] += a * c + b * d;
            sum_q[branch] += b * c - a * d;
          end else begin
            sum_i[branch] += a * c - b * d;
            sum_q[branch] += a * d + b * c;
          end
        end

      // estimate and residual
      for (int branch = 0; branch < 2; branch++) begin
        int estimate_i, estimate_q;
        estimate_i = (sum_i[branch] + 64) >>> 7;
        estimate_q = (sum_q[branch] + 64) >>> 7;
        residual[branch][0] = saturate(half_i(rx_word[32*branch +: 32]) - estimate_i, -32768, 32767);
        residual[branch][1] = saturate(half_q(rx_word[32*branch +: 32]) - estimate_q, -32768, 32767);
        out_word[32*branch +: 16] = residual[branch][0][15:0];
        out_word[32*branch+16 +: 16] = residual[branch][1][15:0];
      end

      // sign-error sign-data update with the error of frame n - 2
      if (n >= 2 && !freeze)
        for (int slot = 0; slot < SLOTS; slot++) begin
          if ((slot / 2) % 4 != n % 4)
            continue;
          for (int l = 0; l < lanes; l++) begin
            int branch, stream, k;
            bit conjugate;
            int xi, xq, error_i, error_q, data_i, data_q, delta_i, delta_q;
            decode_slot(lanes, slot, l, branch, conjugate, stream, k);
            aligned_sample(stream, n - 2 - k, xi, xq);
            error_i = sign_of(residual_i[branch * 4 + (n - 2) % 4]);
            error_q = sign_of(residual_q[branch * 4 + (n - 2) % 4]);
            data_i = sign_of(xi);
            data_q = sign_of(xq);
            if (conjugate) begin
              delta_i = error_i * data_i - error_q * data_q;
              delta_q = error_i * data_q + error_q * data_i;
            end else begin
              delta_i = error_i * data_i + error_q * data_q;
              delta_q = error_q * data_i - error_i * data_q;
            end
            tap_i[l * SLOTS + slot] = saturate(tap_i[l * SLOTS + slot] + step * delta_i, TAP_MIN, TAP_MAX);
            tap_q[l * SLOTS + slot] = saturate(tap_q[l * SLOTS + slot] + step * delta_q, TAP_MIN, TAP_MAX);
          end
        end

      for (int branch = 0; branch < 2; branch++) begin
        residual_i[branch * 4 + n % 4] = residual[branch][0];
        residual_q[branch * 4 + n % 4] = residual[branch][1];
      end
      frame = n + 1;
      save_taps();
      return out_word;
    endfunction

    // tap readback: the tap after the updates of the first `frames` frames
    function bit tap_after(int frames, int lane, int slot, bit quadrature, output int value);
      if (frames > frame || frames <= frame - TAP_RING || frames < 0)
        return 0;
      value = quadrature ? saved_q[((frames % TAP_RING) * MAX_LANES + lane) * SLOTS + slot]
                         : saved_i[((frames % TAP_RING) * MAX_LANES + lane) * SLOTS + slot];
      return 1;
    endfunction

    function bit same_state(sic_model other);
      if (frame != other.frame || step != other.step || freeze != other.freeze || delay != other.delay)
        return 0;
      if (change_frame.size() != 0 || other.change_frame.size() != 0)
        return 0;
      if (last_switch != other.last_switch)
        return 0;
      for (int i = 0; i < MAX_LANES * SLOTS; i++)
        if (tap_i[i] != other.tap_i[i] || tap_q[i] != other.tap_q[i])
          return 0;
      for (int i = 0; i < 2 * HISTORY_RING; i++)
        if (aligned_i[i] != other.aligned_i[i] || aligned_q[i] != other.aligned_q[i])
          return 0;
      for (int i = 0; i < 8; i++)
        if (residual_i[i] != other.residual_i[i] || residual_q[i] != other.residual_q[i])
          return 0;
      for (int i = 0; i < TAP_RING * MAX_LANES * SLOTS; i++)
        if (saved_i[i] != other.saved_i[i] || saved_q[i] != other.saved_q[i])
          return 0;
      return 1;
    endfunction

  endclass

  // STATUS.RXOUT_STALL, edge by edge, from what is seen at the ports; -1 stands for unknown
  localparam logic [11:0] STATUS_ADDRESS = 12'h010;
  localparam int STATUS_HISTORY = 4096;

  class sic_status_model;
    int flag = -1;
    int history[STATUS_HISTORY];
    longint last_edge = -1;

    // core reset: first edge sampled low (k), and the edges at which a released one acts (k + 2 to m + 1)
    bit core_low = 0;
    longint reset_from = -1;
    longint released_from = -1;
    longint released_until = -1;

    // write halves in progress, and the first core edge of every accepted clear
    bit address_in = 0;
    bit data_in = 0;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    longint clear_first[$];
    longint last_commit = -1;
    bit register_low = 0;
    bit first_stall = 0;

    // cases reached: stalls at the two edges of a clear, at k and k + 1 of a core reset,
    // and clears accepted at E - 2 and at E of a register reset
    int clear_stalls[4];
    int reset_stalls[2];
    int commits_at_reset[2];
    int clears = 0;

    function new();
      foreach (history[i])
        history[i] = -1;
      clear_stalls = '{0, 0, 0, 0};
      reset_stalls = '{0, 0};
      commits_at_reset = '{0, 0};
    endfunction

    function bit reset_acts(longint at_edge);
      if (core_low && at_edge >= reset_from + 2)
        return 1;
      return released_from >= 0 && at_edge >= released_from + 2 && at_edge <= released_until;
    endfunction

    // a register edge: handshakes, and the register reset as sampled there
    function void register_edge(longint at_edge, bit reset_low, bit address_taken, logic [11:0] address_value,
                                bit data_taken, logic [31:0] data_value, logic [3:0] strobe_value);
      if (address_taken) begin
        address_in = 1;
        address = address_value;
      end
      if (data_taken) begin
        data_in = 1;
        data = data_value;
        strobe = strobe_value;
      end
      if (address_in && data_in) begin
        if (address[11:2] == STATUS_ADDRESS[11:2] && strobe[0] === 1'b1 && data[0] === 1'b1) begin
          clear_first.push_back(at_edge + 1);
          clears++;
        end
        last_commit = at_edge;
        address_in = 0;
        data_in = 0;
      end

      // a half whose partner was not accepted by the first low edge is dropped
      if (reset_low && !register_low) begin
        if (last_commit == at_edge - 2)
          commits_at_reset[0]++;
        if (last_commit == at_edge)
          commits_at_reset[1]++;
      end
      if (reset_low) begin
        address_in = 0;
        data_in = 0;
      end
      register_low = reset_low;
    endfunction

    // a core edge: clear, then stall, then core reset
    function void core_edge(longint at_edge, bit reset_low, logic valid, logic ready);
      int next = flag;
      bit stall_known = !$isunknown(valid) && !$isunknown(ready);
      bit stall = stall_known && valid && !ready;
      if (reset_low && !core_low)
        reset_from = at_edge;
      if (!reset_low && core_low) begin
        released_from = reset_from;
        released_until = at_edge + 1;
      end
      core_low = reset_low;

      while (clear_first.size() != 0 && clear_first[0] + 1 < at_edge)
        void'(clear_first.pop_front());
      if (clear_first.size() != 0 && clear_first[0] == at_edge) begin
        next = 0;
        first_stall = stall;
      end else if (clear_first.size() != 0 && clear_first[0] + 1 == at_edge) begin
        next = 0;
        clear_stalls[{stall, first_stall}]++;
        void'(clear_first.pop_front());
      end
      if (stall)
        next = 1;
      else if (!stall_known && next != 1)
        next = -1;
      if (core_low && stall && (at_edge == reset_from || at_edge == reset_from + 1))
        reset_stalls[at_edge - reset_from]++;
      if (reset_acts(at_edge))
        next = 0;
      flag = next;
      history[at_edge % STATUS_HISTORY] = flag;
      last_edge = at_edge;
    endfunction

    // the flag as a core edge left it
    function int after(longint at_edge);
      if (at_edge < 0 || at_edge > last_edge || at_edge <= last_edge - STATUS_HISTORY)
        return -1;
      return history[at_edge % STATUS_HISTORY];
    endfunction
  endclass

endpackage
