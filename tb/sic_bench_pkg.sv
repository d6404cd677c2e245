package sic_bench_pkg;

  import sic_model_pkg::*;

  // frame cycle 0 to the first edge that sees the frame's word: last read in cycle 31,
  // output register 8 edges later, seen one edge after that
  localparam int START_TO_SEEN = 40;

  // everything between two core resets
  class sic_epoch;
    int number;
    sic_tx_store tx;
    logic [63:0] rx_words[$];
    longint tx_cycle[$];
    longint rx_cycle[$];
    longint out_seen[$];
    longint out_taken[$];
    logic [63:0] out_words[$];
    int processed;
    bit ended;
    sic_model candidates[$];

    function new(int number, int lanes, int step, bit freeze, int delay);
      sic_model model;
      this.number = number;
      tx = new();
      model = new(lanes, tx);
      model.step = step;
      model.freeze = freeze;
      model.delay = delay;
      candidates.push_back(model);
      processed = 0;
      ended = 0;
    endfunction

    function int inputs_ready();
      return (tx.words.size() < rx_words.size()) ? tx.words.size() : rx_words.size();
    endfunction

    function longint accepted_both(int n);
      return (tx_cycle[n] > rx_cycle[n]) ? tx_cycle[n] : rx_cycle[n];
    endfunction

    // frame n starts after both its words are accepted and 36 cycles or more after frame n - 1,
    // before transmit word n + 1 is accepted, and START_TO_SEEN cycles or more before its word is seen
    longint lower_cache[$];

    function longint start_lower(int n, longint now);
      while (lower_cache.size() < inputs_ready()) begin
        int i = lower_cache.size();
        longint bound = accepted_both(i) + 1;
        if (i > 0 && lower_cache[i - 1] + 36 > bound)
          bound = lower_cache[i - 1] + 36;
        lower_cache.push_back(bound);
      end
      if (n < lower_cache.size())
        return lower_cache[n];
      if (lower_cache.size() > 0 && lower_cache[lower_cache.size() - 1] + 36 * (n - lower_cache.size() + 1) > now + 1)
        return lower_cache[lower_cache.size() - 1] + 36 * (n - lower_cache.size() + 1);
      return now + 1;
    endfunction

    function longint start_upper(int n);
      longint bound = 64'h3fff_ffff_ffff_ffff;
      if (n < out_seen.size())
        bound = out_seen[n] - START_TO_SEEN;
      if (n + 1 < tx_cycle.size() && tx_cycle[n + 1] < bound)
        bound = tx_cycle[n + 1];
      return bound;
    endfunction

    function bit start_known(int n);
      return n < out_seen.size() || n + 1 < tx_cycle.size();
    endfunction
  endclass

  // a configuration change waiting for the frame starts that narrow its window
  class sic_change;
    int lo;
    int hi;
    longint effect;
    int mask;
    int step;
    int freeze;
    int delay;
  endclass

  class sic_write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int aw_delay;
    int w_delay;
    longint aw_cycle = -1;
    longint w_cycle = -1;
    longint b_seen = -1;
    longint b_cycle = -1;
    logic [1:0] resp;
    bit done;
    bit dropped;
  endclass

  class sic_read;
    logic [11:0] address;
    int ar_delay;
    longint ar_cycle = -1;
    longint r_seen = -1;
    longint r_cycle = -1;
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    bit dropped;
    sic_epoch epoch;
  endclass

  class sic_readback;
    sic_epoch epoch;
    int lane;
    int slot;
    bit quadrature;
    int value;
    longint accepted;
    longint raised;
    bit group_sweep;
    int started_before = 0;
  endclass

endpackage
