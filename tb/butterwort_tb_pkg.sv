// Butterwort-HDT testbench model

package butterwort_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // fix chip sizes and timing
  localparam int LAYERS = 8;
  localparam int HALF_LAYERS = 2 * LAYERS;
  localparam int BIN_CYCLES = 23;
  localparam int COUNT_MAX = 1023;
  localparam int TOWER_MAX = 65535;
  localparam int READY_CYCLES = 600;
  localparam int CLEAR_CYCLES = 512;
  localparam int MBIST_CYCLES = 5200;
  localparam int WRITE_CYCLES = 12;
  localparam int READ_CYCLES = 10;
  localparam int LATENCY_LIMIT = 32;
  localparam real RESET_MIN_NS = 100.0;
  localparam int HANDOVER_CYCLES = 5;

  // Allow the receive crossing one cycle more than its stated 2 to 4, and
  // the aligning edge three cycles of lateness, so that no tag is judged
  // on a boundary that the bench cannot place exactly.
  localparam int CROSSING_MIN = 2;
  localparam int CROSSING_MAX = 5;
  localparam int ALIGN_SLACK = 3;

  // Accept or miss the word of a bin that closed this many cycles before a
  // stop, since it may still be in flight.
  localparam int FLIGHT_CYCLES = 34;
  localparam int MISSING_CYCLES = 40;

  // A record whose second beat reaches the pins less than this many cycles
  // before mbist_en rises may be counted or discarded. mbist_en reaches the
  // core through a synchronizer, so STATUS.ready falls up to 6 cycles after
  // it, and tx_busy follows within 4 more and leaves on a falling tx_clk edge.
  localparam int MBIST_FLIGHT_CYCLES = 10;
  localparam int MBIST_BUSY_CYCLES = 12;

  // The interface places the aligning edge 44.8 to 53.5 ns after the rx_clk
  // edge that samples the aligning record's second beat, for a merge that
  // was asleep. That window is one rx_clk period plus four to five core
  // periods, so the bench takes the first clk edge after those four core
  // periods, which is the same edge without the rounding of the figures.
  // Bins close at that edge plus 23 cycles per bin, and trigger latency is
  // counted from there.
  localparam int ALIGN_CYCLES = 4;

  // A record this near another one or the end of a rate period may find the
  // merge awake, which moves the aligning edge one cycle earlier.
  localparam int AWAKE_CYCLES = 16;
  localparam int RATE_STEP_CYCLES = 1024;

  // A bin with no hit in its own or its leaving bin skips the window reads.
  // A change of tx_busy wakes the transmitter early, so words near one are
  // not timed against these figures.
  localparam int QUIET_LATENCY_LOW = 17;
  localparam int QUIET_LATENCY_HIGH = 18;
  localparam int BUSY_GUARD_CYCLES = 24;

  // name the registers
  localparam bit [6:0] REG_ID = 7'h00;
  localparam bit [6:0] REG_CTRL = 7'h01;
  localparam bit [6:0] REG_WINDOW = 7'h02;
  localparam bit [6:0] REG_WEIGHTS = 7'h03;
  localparam bit [6:0] REG_SHOWER_THRESHOLD = 7'h04;
  localparam bit [6:0] REG_NOISE_LIMIT = 7'h05;
  localparam bit [6:0] REG_RATE_PERIOD = 7'h06;
  localparam bit [6:0] REG_RECORDS = 7'h08;
  localparam bit [6:0] REG_DROP_LATE = 7'h09;
  localparam bit [6:0] REG_DROP_EARLY = 7'h0A;
  localparam bit [6:0] REG_DROP_MALFORMED = 7'h0B;
  localparam bit [6:0] REG_DROP_MASKED = 7'h0C;
  localparam bit [6:0] REG_DROP_OVERFLOW = 7'h0D;
  localparam bit [6:0] REG_STATUS = 7'h10;
  localparam bit [6:0] REG_MBIST_RESULT = 7'h11;
  localparam bit [6:0] REG_BIN = 7'h12;

  // list reset values
  localparam bit [15:0] ID_VALUE = 16'hB7D1;
  localparam bit [15:0] CTRL_RESET = 16'h0006;
  localparam bit [15:0] WINDOW_RESET = 16'h0223;
  localparam bit [15:0] WEIGHTS_RESET = 16'h0321;
  localparam bit [15:0] SHOWER_THRESHOLD_RESET = 16'h0010;
  localparam bit [15:0] NOISE_LIMIT_RESET = 16'h03E8;
  localparam bit [15:0] RATE_PERIOD_RESET = 16'h0064;

  // mask writable bits
  localparam bit [15:0] CTRL_MASK = 16'h0006;
  localparam bit [15:0] WINDOW_MASK = 16'h07F7;
  localparam bit [15:0] WEIGHTS_MASK = 16'h0FFF;
  localparam bit [15:0] SHOWER_THRESHOLD_MASK = 16'hFFFF;
  localparam bit [15:0] NOISE_LIMIT_MASK = 16'h7FFF;
  localparam bit [15:0] RATE_PERIOD_MASK = 16'hFFFF;

  // name status bits
  localparam bit [15:0] STATUS_READY = 16'h0001;
  localparam bit [15:0] STATUS_ALIGNED = 16'h0002;
  localparam bit [15:0] STATUS_MBIST_DONE = 16'h0004;
  localparam bit [15:0] STATUS_MBIST_FAIL = 16'h0008;
  localparam bit [15:0] STATUS_TX_BUSY = 16'h0010;
  localparam bit [15:0] ALL_MACROS = 16'h03FF;

  // Late synchronizer flops act in this run only, in make bench.
  function automatic bit late_sync_run(string test);
    return test == "resets";
  endfunction

  typedef enum int {MASK_NEVER, MASK_SURE, MASK_MAYBE} mask_expect_t;
  typedef enum int {FATE_NONE, FATE_ACCEPT, FATE_LATE, FATE_EARLY, FATE_MALFORMED,
                    FATE_MASKED, FATE_DISCARD, FATE_POOL} fate_t;
  typedef enum int {POOL_NONE, POOL_LATE, POOL_EARLY, POOL_OVERFLOW} pool_t;

  // end the run on a mismatch
  function automatic void fail(string reason);
    $display("[%0.3f ns] mismatch: %s", $realtime, reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  // print progress
  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  function automatic int signed_difference(int tag, int bin);
    int difference;
    difference = (tag - bin) & 255;
    if (difference >= 128) difference -= 256;
    return difference;
  endfunction

  // hold a queued record or beat
  class send_item;
    bit raw;
    bit raw_frame;
    bit [15:0] raw_data;
    bit raw_tag_relative;
    bit [2:0] layer;
    bit [1:0] chip;
    bit [5:0] pad;
    bit [1:0] threshold;
    bit [2:0] reserved_high;
    bit [7:0] reserved_low;
    bit tag_relative;
    int tag_offset;
    bit [7:0] tag;
    real not_before;
    mask_expect_t mask_expect;
    bit may_overflow;
    int backlog_cycles;
    fate_t expect_fate;

    function new();
      raw = 0;
      raw_frame = 0;
      raw_data = 0;
      raw_tag_relative = 0;
      layer = 0;
      chip = 0;
      pad = 0;
      threshold = 1;
      reserved_high = 0;
      reserved_low = 0;
      tag_relative = 1;
      tag_offset = 0;
      tag = 0;
      not_before = 0.0;
      mask_expect = MASK_NEVER;
      may_overflow = 0;
      backlog_cycles = 2;
      expect_fate = FATE_NONE;
    endfunction

    function bit [15:0] first_beat();
      return {layer, chip, pad, threshold, reserved_high};
    endfunction
  endclass

  // predict counters and trigger words
  class chip_model;
    // track the clocks
    real period;
    real clock_phase;
    real rx_period;

    // feed the senders
    send_item queue[2][$];
    bit honour_busy[2];
    bit through_reset[2];
    bit idle_noise[2];
    bit sender_busy[2];
    bit busy_sampled;
    real busy_change_time;
    int busy_high_samples;
    int sent_records[2];
    bit chip_in_reset;

    // mirror the registers
    bit [15:0] reg_ctrl;
    bit [15:0] reg_window;
    bit [15:0] reg_weights;
    bit [15:0] reg_shower_threshold;
    bit [15:0] reg_noise_limit;
    bit [15:0] reg_rate_period;
    bit rate_written;

    // apply the configuration
    int window_length;
    int latency;
    int ahead;
    bit window_pending;
    bit [15:0] pending_window;
    int weight[3];
    int shower_threshold;
    int old_weight[3];
    int old_shower_threshold;
    real weights_changed_at;
    real threshold_changed_at;

    // follow the bin timer
    bit ready;
    bit aligned;
    bit ever_aligned;
    int tag0;
    real align_time;
    real align_rx_time;
    int next_close;
    bit epoch_live;
    bit stop_pending;
    real stop_early;
    real stop_late;
    real stop_flight;

    // place the aligning edge from the pins
    bit pin_align_known;
    real pin_align_time;
    int align_port;
    bit align_late;
    int late_changes;
    int late_aligns;
    real rate_origin;
    real last_record_time;
    bit noise_hit;
    real scan_from;
    real scan_to;
    int timed_words;
    int exact_words;
    int quiet_words;

    // count hits per bin
    int counts[HALF_LAYERS][256][3];
    int pool_size[256];
    int touched[256];
    int pool_layer[256];
    int pool_threshold[256];
    pool_t pool_kind[256];
    int masked_maybe;
    int accepted_maybe;
    real unsure_from;
    real unsure_to;

    // expect counter values
    int expect_records;
    int expect_late;
    int expect_early;
    int expect_malformed;
    int expect_masked;
    int expect_overflow;
    int discarded;

    // collect results
    int worst_latency;
    int words_seen;
    int words_found;
    int found_layers[LAYERS];

    function new();
      period = 8.696;
      clock_phase = 0.0;
      rx_period = 10.0;
      honour_busy[0] = 1;
      honour_busy[1] = 1;
      through_reset[0] = 0;
      through_reset[1] = 0;
      idle_noise[0] = 0;
      idle_noise[1] = 0;
      sender_busy[0] = 0;
      sender_busy[1] = 0;
      busy_sampled = 1;
      busy_change_time = 0.0;
      busy_high_samples = 0;
      sent_records[0] = 0;
      sent_records[1] = 0;
      chip_in_reset = 1;
      worst_latency = -1;
      discarded = 0;
      words_seen = 0;
      words_found = 0;
      ever_aligned = 0;
      unsure_from = -1.0;
      unsure_to = -1.0;
      pin_align_known = 0;
      rate_origin = 0.0;
      last_record_time = -1.0e9;
      noise_hit = 0;
      scan_from = -1.0;
      scan_to = -1.0;
      timed_words = 0;
      exact_words = 0;
      quiet_words = 0;
      late_changes = 0;
      late_aligns = 0;
      align_port = 0;
      align_late = 0;
      foreach (found_layers[l]) found_layers[l] = 0;
      reset_state();
    endfunction

    // find clock edges
    function real edge_after(real t, int n);
      int m;
      m = $rtoi($floor((t - clock_phase) / period + 1.0e-6)) + 1;
      return clock_phase + (m + n - 1) * period;
    endfunction

    function int cycles_since(real from, real t);
      return $rtoi($floor((t - from) / period + 1.0e-6));
    endfunction

    function real close_time(int k);
      return align_time + BIN_CYCLES * k * period;
    endfunction

    // Take the current bin from the earliest aligning edge.
    function int bin_estimate(real t);
      if (!ever_aligned) fail("bench: relative tag before the bin timer is aligned");
      return bin_at(t);
    endfunction

    // count rising clk edges up to t
    function int cycle_at(real t);
      if (t < clock_phase) return 0;
      return $rtoi($floor((t - clock_phase) / period + 1.0e-6)) + 1;
    endfunction

    function int bin_at(real t);
      int cycles;
      cycles = cycles_since(align_time, t);
      if (cycles < 0) cycles = 0;
      return (tag0 + cycles / BIN_CYCLES) & 255;
    endfunction

    // count cycles into a bin
    function int bin_phase(real t);
      int cycles;
      cycles = cycles_since(align_time, t);
      if (cycles < 0) return -1;
      return cycles % BIN_CYCLES;
    endfunction

    function real next_boundary(real t);
      int cycles;
      cycles = cycles_since(align_time, t);
      if (cycles < 0) cycles = -1;
      return align_time + ((cycles / BIN_CYCLES) + 1) * BIN_CYCLES * period;
    endfunction

    // reset the registers
    function void reset_state();
      reg_ctrl = CTRL_RESET;
      reg_window = WINDOW_RESET;
      reg_weights = WEIGHTS_RESET;
      reg_shower_threshold = SHOWER_THRESHOLD_RESET;
      reg_noise_limit = NOISE_LIMIT_RESET;
      reg_rate_period = RATE_PERIOD_RESET;
      rate_written = 0;
      apply_window(reg_window);
      window_pending = 0;
      apply_weights();
      shower_threshold = reg_shower_threshold;
      old_weight = weight;
      old_shower_threshold = shower_threshold;
      weights_changed_at = -1.0e9;
      threshold_changed_at = -1.0e9;
      ready = 0;
      aligned = 0;
      epoch_live = 0;
      stop_pending = 0;
      clear_memories();
      clear_counters();
    endfunction

    function void apply_window(bit [15:0] value);
      window_length = value[2:0] + 1;
      latency = (value[7:4] == 0) ? 1 : value[7:4];
      ahead = value[10:8];
    endfunction

    // Take WINDOW at the restart and use it from the next alignment.
    function void restart_taken();
      pending_window = reg_window;
      window_pending = 1;
    endfunction

    function void apply_weights();
      weight[0] = reg_weights[3:0];
      weight[1] = reg_weights[7:4];
      weight[2] = reg_weights[11:8];
    endfunction

    function void clear_memories();
      foreach (counts[h, b, t]) counts[h][b][t] = 0;
      foreach (pool_size[b]) begin
        pool_size[b] = 0;
        touched[b] = 0;
        pool_kind[b] = POOL_NONE;
        pool_layer[b] = 0;
        pool_threshold[b] = 0;
      end
    endfunction

    function void clear_counters();
      expect_records = 0;
      expect_late = 0;
      expect_early = 0;
      expect_malformed = 0;
      expect_masked = 0;
      expect_overflow = 0;
      masked_maybe = 0;
      accepted_maybe = 0;
    endfunction

    function int open_pools();
      int total;
      total = 0;
      foreach (pool_size[b]) total += pool_size[b];
      return total;
    endfunction

    // follow a register write
    function void register_written(bit [6:0] address, bit [15:0] value, real t);
      case (address)
        REG_CTRL: reg_ctrl = value & CTRL_MASK;
        REG_WINDOW: reg_window = value & WINDOW_MASK;
        REG_WEIGHTS: begin
          old_weight = weight;
          reg_weights = value & WEIGHTS_MASK;
          apply_weights();
          weights_changed_at = t;
        end
        REG_SHOWER_THRESHOLD: begin
          old_shower_threshold = shower_threshold;
          reg_shower_threshold = value & SHOWER_THRESHOLD_MASK;
          shower_threshold = reg_shower_threshold;
          threshold_changed_at = t;
        end
        REG_NOISE_LIMIT: reg_noise_limit = value & NOISE_LIMIT_MASK;
        REG_RATE_PERIOD: begin
          reg_rate_period = value & RATE_PERIOD_MASK;
          rate_written = 1;
        end
        REG_RECORDS: begin
          expect_records = 0;
          if (accepted_maybe != 0) fail("bench: RECORDS cleared with undecided records");
        end
        REG_DROP_LATE: expect_late = 0;
        REG_DROP_EARLY: expect_early = 0;
        REG_DROP_MALFORMED: expect_malformed = 0;
        REG_DROP_MASKED: begin
          expect_masked = 0;
          if (masked_maybe != 0) fail("bench: DROP_MASKED cleared with undecided records");
        end
        REG_DROP_OVERFLOW: begin
          expect_overflow = 0;
            end
        default: ;
      endcase
    endfunction

    // predict a register read
    function bit [15:0] register_value(bit [6:0] address);
      case (address)
        REG_ID: return ID_VALUE;
        REG_CTRL: return reg_ctrl;
        REG_WINDOW: return reg_window;
        REG_WEIGHTS: return reg_weights;
        REG_SHOWER_THRESHOLD: return reg_shower_threshold;
        REG_NOISE_LIMIT: return reg_noise_limit;
        REG_RATE_PERIOD: return reg_rate_period;
        default: return 16'h0000;
      endcase
    endfunction

    // Stop the bin timer between early and late, for a reset, a restart or
    // the memory test. Words of bins that closed within flight before it
    // may be lost.
    function void stop_timer(real early, real late, real flight);
      if (epoch_live) begin
        stop_pending = 1;
        stop_early = early;
        stop_late = late;
        stop_flight = flight;
      end
      aligned = 0;
      ready = 0;
    endfunction

    function void core_reset(real t);
      stop_timer(t, t, FLIGHT_CYCLES * period);
      reset_state();
      unsure_from = -1.0;
      unsure_to = -1.0;
      chip_in_reset = 1;
      busy_sampled = 1;
      noise_hit = 0;
    endfunction

    // Rate periods count from the end of a core reset.
    function void core_released(real t);
      chip_in_reset = 0;
      rate_origin = t;
    endfunction

    // find the next rate period step, counted from the end of the reset
    function real step_after(real t);
      real step;
      step = RATE_STEP_CYCLES * period;
      return rate_origin + ($rtoi($floor((t - rate_origin) / step)) + 1) * step;
    endfunction

    // The merge is awake early only at a step that ends a rate period while
    // scans are on. After a RATE_PERIOD write any step may end one.
    function bit near_period_end(real t);
      int cycles;
      int step;
      int length;
      cycles = $rtoi($floor((t - rate_origin) / period));
      step = (cycles + RATE_STEP_CYCLES / 2) / RATE_STEP_CYCLES;
      if (step == 0 || !reg_ctrl[1]) return 0;
      if (cycles < step * RATE_STEP_CYCLES - AWAKE_CYCLES || cycles >= step * RATE_STEP_CYCLES + AWAKE_CYCLES)
        return 0;
      length = (reg_rate_period == 0) ? 1 : reg_rate_period;
      return rate_written || step % length == 0;
    endfunction

    // A noise scan keeps the merge awake, and one may run from the first
    // period end after a hit until the next reset. The interface names only
    // the end of a period, so the aligning edge while a scan runs follows
    // the specification's datapath chapter, the second edge after the
    // crossing when the ingest clock runs.
    function bit scan_may_run(real t);
      int steps;
      int length;
      if (!noise_hit) return 0;
      steps = $rtoi($floor((t - rate_origin) / period + AWAKE_CYCLES)) / RATE_STEP_CYCLES;
      length = (reg_rate_period == 0) ? 1 : reg_rate_period;
      return rate_written ? steps >= 1 : steps >= length;
    endfunction

    // align the bin timer
    function void align(int tag, real rx_time, int port);
      bit awake;
      string merge_state;
      if (epoch_live) begin
        if (stop_pending) epoch_live = 0;
        else fail("bench: alignment while bins are still closing");
      end
      if (open_pools() != 0) fail("bench: records left undecided across a restart");
      clear_memories();
      if (window_pending) apply_window(pending_window);
      window_pending = 0;
      aligned = 1;
      ever_aligned = 1;
      epoch_live = 1;
      stop_pending = 0;
      tag0 = tag;
      align_rx_time = rx_time;
      align_port = port;
      align_late = 0;
      align_time = edge_after(rx_time, CROSSING_MIN);
      next_close = 1;

      // Time words from the interface's aligning edge. A merge that may be
      // awake aligns one edge earlier, and the bench then takes that edge, so
      // the latency can be overstated by one cycle but never understated.
      // A test that starts a scan itself knows that the merge is awake, and
      // then takes the earlier edge as exact.
      awake = rx_time >= scan_from && rx_time <= scan_to;
      pin_align_known = awake || (rx_time - last_record_time > AWAKE_CYCLES * period && !near_period_end(rx_time)
                                  && !scan_may_run(rx_time));
      pin_align_time = edge_after(rx_time + rx_period + ALIGN_CYCLES * period, 1);
      if (awake || !pin_align_known) pin_align_time -= period;
      if (awake) merge_state = ", merge awake for a noise scan";
      else if (!pin_align_known) merge_state = ", merge may be awake";
      else merge_state = "";
      note($sformatf("bin timer aligns to tag 0x%02x at %0.3f ns (W %0d, L %0d, AHEAD %0d%s)",
                     tag, pin_align_time, window_length, latency, ahead, merge_state));
    endfunction

    // A write pointer flop that passes the aligning record one edge late
    // moves the aligning edge one edge later. The record is written one
    // rx_clk period after the edge that samples its second beat, and its
    // pointer meets the first clk edge after that.
    function void sync_late(int port, real t);
      late_changes++;
      if (!aligned || align_late || port != align_port) return;
      if (t <= align_rx_time + rx_period || t > align_rx_time + rx_period + period) return;
      align_late = 1;
      late_aligns++;
      pin_align_time += period;
      note($sformatf("write pointer of port %s passes the aligning record one edge late, aligning edge now %0.3f ns",
                     (port == 0) ? "A" : "B", pin_align_time));
    endfunction

    function void add_count(int layer, int chip, int threshold, int tag);
      int half;
      half = 2 * layer + ((chip >> 1) & 1);
      if (counts[half][tag][threshold - 1] < COUNT_MAX) counts[half][tag][threshold - 1]++;
    endfunction

    function void add_pool(pool_t kind, int layer, int threshold, int tag);
      if (weight[threshold - 1] == 0) fail("bench: undecided record on a threshold of weight 0");
      if (pool_size[tag] != 0 &&
          (pool_kind[tag] != kind || pool_layer[tag] != layer || pool_threshold[tag] != threshold))
        fail($sformatf("bench: undecided records of bin 0x%02x differ in kind, layer or threshold", tag));
      pool_kind[tag] = kind;
      pool_layer[tag] = layer;
      pool_threshold[tag] = threshold;
      pool_size[tag]++;
    endfunction

    // Judge a tag against every bin that can be current when the merge takes it.
    function fate_t timing_fate(int tag, real rx_time, int backlog, output pool_t kind);
      real earliest;
      real latest;
      int cycles_low;
      int cycles_high;
      bit seen_accept;
      bit seen_late;
      bit seen_early;
      earliest = edge_after(rx_time, CROSSING_MIN);
      latest = edge_after(rx_time, CROSSING_MAX) + backlog * period;
      cycles_low = cycles_since(align_time, earliest) - ALIGN_SLACK;
      cycles_high = cycles_since(align_time, latest);
      if (cycles_low < 0) cycles_low = 0;
      if (cycles_high < 0) cycles_high = 0;
      seen_accept = 0;
      seen_late = 0;
      seen_early = 0;
      for (int b = cycles_low / BIN_CYCLES; b <= cycles_high / BIN_CYCLES; b++) begin
        int difference;
        difference = signed_difference(tag, tag0 + b);
        if (difference <= -latency) seen_late = 1;
        else if (difference > ahead) seen_early = 1;
        else seen_accept = 1;
      end
      kind = POOL_NONE;
      if (seen_late && seen_early) fail("bench: tag could be late or early");
      if (!seen_accept) return seen_late ? FATE_LATE : FATE_EARLY;
      if (seen_late) begin
        kind = POOL_LATE;
        return FATE_POOL;
      end
      if (seen_early) begin
        kind = POOL_EARLY;
        return FATE_POOL;
      end
      return FATE_ACCEPT;
    endfunction

    // judge a completed record
    function fate_t record_sent(int port, bit [31:0] record, real rx_time, send_item item);
      int layer;
      int chip;
      int threshold;
      int tag;
      bit malformed;
      fate_t fate;
      pool_t kind;
      layer = record[31:29];
      chip = record[28:27];
      threshold = record[20:19];
      tag = record[15:8];
      malformed = (record[18:16] != 0) || (record[7:0] != 0) || (threshold == 0) || (layer >= LAYERS);
      sent_records[port]++;
      $display("REC %0d %s %08x", cycle_at(rx_time), (port == 0) ? "A" : "B", record);
      if (rx_time >= unsure_from && rx_time <= unsure_to && !chip_in_reset) begin

        // A record this near a restart or the start of a memory test may be
        // taken before it or discarded by it.
        if (malformed) fail("bench: malformed record at a restart");
        accepted_maybe++;
        touched[tag]++;
        fate = FATE_DISCARD;
      end else if (!ready || chip_in_reset) begin
        discarded++;
        fate = FATE_DISCARD;
      end else if (malformed) begin
        expect_malformed++;
        fate = FATE_MALFORMED;
      end else begin
        if (!aligned) begin
          align(tag, rx_time, port);
          fate = FATE_ACCEPT;
        end else begin
          if (rx_time - align_rx_time < 4 * period && tag != tag0)
            fail("bench: two records with different tags could align the timer");
          fate = timing_fate(tag, rx_time, (item == null) ? 2 : item.backlog_cycles, kind);
        end
        if (fate != FATE_LATE && fate != FATE_EARLY) noise_hit = 1;
        if (fate == FATE_LATE) expect_late++;
        else if (fate == FATE_EARLY) expect_early++;
        else if (fate == FATE_POOL) begin
          if (item != null && (item.mask_expect != MASK_NEVER || item.may_overflow))
            fail("bench: record both undecided in time and masked or overflowing");
          add_pool(kind, layer, threshold, tag);
          touched[tag]++;
        end else if (item != null && item.mask_expect == MASK_SURE) begin
          expect_masked++;
          fate = FATE_MASKED;
        end else if (item != null && item.mask_expect == MASK_MAYBE) begin
          if (weight[threshold - 1] != 0) fail("bench: possibly masked record on a weighted threshold");
          masked_maybe++;
          touched[tag]++;
          fate = FATE_MASKED;
        end else if (item != null && item.may_overflow) begin
          add_pool(POOL_OVERFLOW, layer, threshold, tag);
          touched[tag]++;
          fate = FATE_POOL;
        end else begin
          fate = FATE_ACCEPT;
          expect_records++;
          touched[tag]++;
          add_count(layer, chip, threshold, tag);
        end
      end
      last_record_time = rx_time;
      if (item != null && item.expect_fate != FATE_NONE && item.expect_fate != fate)
        fail($sformatf("bench: record 0x%08x has fate %s, the test meant %s",
                       record, fate.name(), item.expect_fate.name()));
      return fate;
    endfunction

    // build a trigger word
    function bit [23:0] expected_word(int bin, int extra, real closed, output int window_total);
      int sums[HALF_LAYERS][3];
      int use_weight[3];
      int use_threshold;
      longint layer_sum[LAYERS];
      longint tower;
      bit found;
      int start;
      for (int h = 0; h < HALF_LAYERS; h++)
        for (int t = 0; t < 3; t++) begin
          sums[h][t] = 0;
          for (int j = 0; j < window_length; j++) begin
            int b;
            int count;
            b = (bin - j) & 255;
            count = counts[h][b][t];
            if (j == 0 && extra != 0 && h == 2 * pool_layer[b] && t == pool_threshold[b] - 1) begin
              count += extra;
              if (count > COUNT_MAX) count = COUNT_MAX;
            end
            sums[h][t] += count;
          end
        end
      use_weight = (closed < weights_changed_at) ? old_weight : weight;
      use_threshold = (closed < threshold_changed_at) ? old_shower_threshold : shower_threshold;
      window_total = 0;
      tower = 0;
      for (int l = 0; l < LAYERS; l++) begin
        layer_sum[l] = 0;
        for (int half = 0; half < 2; half++)
          for (int t = 0; t < 3; t++) begin
            layer_sum[l] += longint'(use_weight[t]) * sums[2 * l + half][t];
            window_total += sums[2 * l + half][t];
          end
        tower += layer_sum[l];
      end
      if (tower > TOWER_MAX) tower = TOWER_MAX;
      found = 0;
      start = 0;
      for (int l = 0; l < LAYERS - 1; l++)
        if (!found && layer_sum[l] > use_threshold && layer_sum[l + 1] > use_threshold) begin
          found = 1;
          start = l;
        end
      return {1'b1, found, start[2:0], bin[2:0], tower[15:0]};
    endfunction

    // check a received word
    function void word_received(bit [23:0] word, real launch_time);
      int bin;
      real closed;
      real latency_cycles;
      int match;
      int total;
      bit [23:0] expected;
      if (!epoch_live) fail($sformatf("trigger word 0x%06x while no bin can close", word));
      bin = (tag0 - latency + next_close) & 255;
      closed = close_time(next_close);
      if (stop_pending && closed > stop_late)
        fail($sformatf("trigger word 0x%06x after the bin timer stopped", word));
      latency_cycles = (launch_time - close_from(pin_align_time)) / period;
      if (latency_cycles < 0.0)
        fail($sformatf("trigger word 0x%06x ends %0.1f cycles before bin 0x%02x closes",
                       word, -latency_cycles, bin));
      match = -1;
      for (int extra = 0; extra <= pool_size[bin] && match < 0; extra++) begin
        expected = expected_word(bin, extra, closed, total);
        if (expected == word) match = extra;
      end
      if (match < 0) begin
        expected = expected_word(bin, 0, closed, total);
        if (pool_size[bin] == 0)
          fail($sformatf("trigger word of bin 0x%02x is 0x%06x, expected 0x%06x (%0d hits in the window)",
                         bin, word, expected, total));
        else
          fail($sformatf("trigger word of bin 0x%02x is 0x%06x, expected 0x%06x plus up to %0d undecided hits",
                         bin, word, expected, pool_size[bin]));
      end
      if (total != 0 && (changing(closed, weights_changed_at) || changing(closed, threshold_changed_at)))
        fail("bench: weights or threshold changed at the close of a bin with hits");
      if (pool_size[bin] != 0) resolve_pool(bin, match);
      check_latency(bin, latency_cycles, launch_time);
      words_seen++;
      if (word[22]) begin
        words_found++;
        found_layers[word[21:19]]++;
      end
      for (int h = 0; h < HALF_LAYERS; h++)
        for (int t = 0; t < 3; t++) counts[h][(bin - window_length) & 255][t] = 0;
      touched[(bin - window_length) & 255] = 0;
      next_close++;
    endfunction

    // Time a word from its closing edge, the aligning edge plus 23 cycles per
    // bin. Every word leaves within the latency limit, and a bin whose own
    // and leaving bins took no hit leaves 17 or 18 cycles after its close.
    function void check_latency(int bin, real latency_cycles, real launch_time);
      int cycles;
      bit quiet;
      cycles = $rtoi($floor(latency_cycles + 0.5));
      timed_words++;
      if (cycles > worst_latency) worst_latency = cycles;
      if (cycles > LATENCY_LIMIT)
        fail($sformatf("trigger word of bin 0x%02x leaves %0d cycles after its close", bin, cycles));
      if (!pin_align_known) return;
      exact_words++;
      quiet = touched[bin] == 0 && touched[(bin - window_length) & 255] == 0
              && launch_time - busy_change_time > BUSY_GUARD_CYCLES * period;
      if (!quiet) return;
      quiet_words++;
      if (!quiet_latency(cycles))
        fail($sformatf("trigger word of bin 0x%02x, without hits, leaves %0d cycles after its close, expected %0d or %0d",
                       bin, cycles, QUIET_LATENCY_LOW, QUIET_LATENCY_HIGH));
    endfunction

    function real close_from(real aligning_edge);
      return aligning_edge + BIN_CYCLES * next_close * period;
    endfunction

    function bit quiet_latency(int cycles);
      return cycles >= QUIET_LATENCY_LOW && cycles <= QUIET_LATENCY_HIGH;
    endfunction

    // Treat a close this near a write as seeing the old or the new value.
    function bit changing(real closed, real written);
      return closed > written - (ALIGN_SLACK + 1) * period && closed < written + (WRITE_CYCLES + 1) * period;
    endfunction

    function void resolve_pool(int bin, int accepted);
      int rejected;
      rejected = pool_size[bin] - accepted;
      for (int i = 0; i < accepted; i++) add_count(pool_layer[bin], 0, pool_threshold[bin], bin);
      expect_records += accepted;
      case (pool_kind[bin])
        POOL_LATE: expect_late += rejected;
        POOL_EARLY: expect_early += rejected;
        POOL_OVERFLOW: expect_overflow += rejected;
        default: ;
      endcase
      pool_size[bin] = 0;
      pool_kind[bin] = POOL_NONE;
    endfunction

    // check for missing words
    function void tick(real now);
      real closed;
      if (!epoch_live) return;
      closed = close_time(next_close);
      if (stop_pending) begin
        if (now > stop_late + MISSING_CYCLES * period) begin
          epoch_live = 0;
          stop_pending = 0;
          return;
        end
        if (closed > stop_early - stop_flight) return;
      end
      if (now > closed + MISSING_CYCLES * period) begin
        if (stop_pending)
          fail($sformatf("no trigger word for bin 0x%02x, closed at %0.1f ns, %0.1f cycles before the timer stopped",
                         (tag0 - latency + next_close) & 255, closed, (stop_early - closed) / period));
        fail($sformatf("no trigger word for bin 0x%02x, closed at %0.1f ns, %0d cycles ago",
                       (tag0 - latency + next_close) & 255, closed, MISSING_CYCLES));
      end
    endfunction

    // check the senders are idle
    function bit senders_idle();
      return queue[0].size() == 0 && queue[1].size() == 0 && !sender_busy[0] && !sender_busy[1];
    endfunction
  endclass

  chip_model model = new;
endpackage
