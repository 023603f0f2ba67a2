// Window engine and core control

module window_engine
  import butterwort_pkg::*;
#(
  parameter int LAYERS = 8
) (
  input  logic                   clk,
  input  logic                   clk_free,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   restart_pulse,
  input  logic                   mbist_active,
  input  logic                   mbist_exit_pulse,
  input  logic [2:0]             cfg_window_len,
  input  logic [3:0]             cfg_latency,
  input  logic [2:0]             cfg_ahead,
  input  logic                   ingest_busy,
  input  logic [LAYERS-1:0]      bank_busy,
  input  logic                   sweeping,

  output logic                   ready,
  output logic                   flush_ingest,
  output logic                   flush_window,
  output logic                   sweep_start_noise,
  output logic                   sweep_start_accum,
  output logic [2:0]             window_len,
  output logic [3:0]             latency,
  output logic [2:0]             ahead,
  output logic                   control_busy,

  input  logic [LAYERS-1:0]      bank_done,
  input  logic [LAYERS-1:0][19:0] bank_layer_sum,
  input  logic [2:0]             close_bin,
  input  logic                   close_quiet,
  input  logic [15:0]            shower_threshold,

  output logic                   word_valid,
  output logic [23:0]            word,
  output logic                   busy
);

  typedef enum logic [2:0] {
    STATE_SWEEP,
    STATE_READY,
    STATE_DRAIN,
    STATE_FLUSH,
    STATE_MBIST
  } state_t;

  // Open every gate during reset
  // A simulation whose reset net starts low resets the flops only on clock edges, which the gates must pass.
  // The enables take this from a local flop, which keeps the reset tree out of them. It falls on the first
  // edge after reset, and every group that this edge still loads takes values derived from its reset state.
  // The word register is the exception and takes the start bit, which is harmless because word_valid is low.
  logic resetting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resetting <= 1'b1;
    end else begin
      resetting <= 1'b0;
    end
  end

  // Sequence resets, restarts and the memory test
  // The guard covers the cycles in which a start pulse or a closed port is still on its way to the units,
  // so that their busy flags are not read too early. The busy and sweep flags come from every bank and are
  // registered here first, which the guard also covers.
  state_t     state;
  logic [1:0] guard;
  logic       quiet_busy;
  logic       restart_pending;
  logic       drained;
  logic       flush_entry;
  logic       sweeping_reg;
  logic       units_busy_reg;

  assign drained = !units_busy_reg && !busy && !quiet_busy;
  assign flush_entry = state == STATE_DRAIN && !mbist_active && guard == 2'd0 && drained;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_SWEEP;
      guard <= 2'd3;
      restart_pending <= 1'b0;
      sweeping_reg <= 1'b1;
      units_busy_reg <= 1'b1;
      ready <= 1'b0;
      flush_ingest <= 1'b0;
      flush_window <= 1'b0;
      sweep_start_noise <= 1'b0;
      sweep_start_accum <= 1'b0;
    end else begin
      flush_window <= 1'b0;
      sweep_start_noise <= 1'b0;
      sweep_start_accum <= 1'b0;
      restart_pending <= restart_pulse || (restart_pending && !flush_entry);
      sweeping_reg <= sweeping;
      units_busy_reg <= ingest_busy || bank_busy != '0;
      if (guard != 2'd0) begin
        guard <= guard - 2'd1;
      end

      case (state)
        STATE_SWEEP: begin
          if (mbist_active) begin
            state <= STATE_MBIST;
            flush_ingest <= 1'b1;
          end else if (guard == 2'd0 && !sweeping_reg) begin
            state <= STATE_READY;
            ready <= 1'b1;
          end
        end

        STATE_READY: begin
          if (mbist_active) begin
            state <= STATE_MBIST;
            ready <= 1'b0;
            flush_ingest <= 1'b1;
          end else if (restart_pending) begin
            state <= STATE_DRAIN;
            ready <= 1'b0;
            guard <= 2'd3;
          end
        end

        STATE_DRAIN: begin
          if (mbist_active) begin
            state <= STATE_MBIST;
            flush_ingest <= 1'b1;
          end else if (flush_entry) begin
            state <= STATE_FLUSH;
            flush_window <= 1'b1;
            sweep_start_accum <= 1'b1;
          end
        end

        STATE_FLUSH: begin
          state <= STATE_SWEEP;
          guard <= 2'd3;
        end

        // Hold the datapath clear until the test has ended
        STATE_MBIST: begin
          if (mbist_exit_pulse || !mbist_active) begin
            state <= STATE_SWEEP;
            guard <= 2'd3;
            flush_ingest <= 1'b0;
            sweep_start_noise <= 1'b1;
            sweep_start_accum <= 1'b1;
          end
        end

        default: begin
          state <= STATE_SWEEP;
        end
      endcase
    end
  end

  assign control_busy = state != STATE_READY;

  // Take the window settings at the flush
  // The settings change only here, so their gate opens for the flush entry alone. The load repeats the gate
  // condition, so that the edge that the reset flop lets through changes nothing.
  logic settings_clock;

  clock_gate u_gate_settings (
    .clk_in      (clk_free),
    .enable      (flush_entry || resetting),
    .test_enable (scan_en),
    .clk_out     (settings_clock)
  );

  always_ff @(posedge settings_clock or negedge rst_n) begin
    if (!rst_n) begin
      window_len <= WINDOW_LEN_RESET;
      latency <= LATENCY_RESET;
      ahead <= AHEAD_RESET;
    end else if (flush_entry) begin
      window_len <= cfg_window_len;
      latency <= cfg_latency;
      ahead <= cfg_ahead;
    end
  end

  // Collect the layer sums
  // Each bank reports once per close. A restart drains the closes already under way, so their words are
  // still sent, while the memory test and a reset cut them off.
  logic                    flush;
  logic [LAYERS-1:0]       captured;
  logic [LAYERS-1:0][19:0] layer_sums;
  logic                    all_captured;

  assign flush = flush_ingest || flush_window;
  assign all_captured = captured == '1;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : gen_capture
    logic        capture_clock;
    logic [19:0] stored;

    clock_gate u_gate_capture (
      .clk_in      (clk),
      .enable      (bank_done[layer] || resetting),
      .test_enable (scan_en),
      .clk_out     (capture_clock)
    );

    always_ff @(posedge capture_clock or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= bank_layer_sum[layer];
      end
    end

    assign layer_sums[layer] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= '0;
    end else if (flush) begin
      captured <= '0;
    end else begin
      captured <= (all_captured ? '0 : captured) | bank_done;
    end
  end

  // Time the word of a quiet close
  // A quiet close sends no marker, and its word is that of an empty window: no shower start and a tower sum
  // of zero. The count starts on the edge after the merge's quiet pulse, which is where the marker of any
  // other close leaves the merge, and its 9th step takes the place of the cycle in which the last bank's done
  // pulse is captured, so the word leaves on the same edge. A flush clears it, as it clears a marker at any
  // stage. The counter runs on the free clock behind a gate of its own, so the window gate stays shut until
  // the word is formed.
  localparam logic [3:0] QUIET_WORD_STEP = 4'd9;
  localparam logic [3:0] QUIET_LAST_STEP = 4'd10;

  logic       quiet_clock;
  logic [3:0] quiet_step;
  logic       quiet_word;

  clock_gate u_gate_quiet (
    .clk_in      (clk_free),
    .enable      (close_quiet || quiet_step != 4'd0 || resetting),
    .test_enable (scan_en),
    .clk_out     (quiet_clock)
  );

  always_ff @(posedge quiet_clock or negedge rst_n) begin
    if (!rst_n) begin
      quiet_step <= '0;
    end else if (flush || quiet_step == QUIET_LAST_STEP) begin
      quiet_step <= '0;
    end else if (close_quiet) begin
      quiet_step <= 4'd1;
    end else if (quiet_step != 4'd0) begin
      quiet_step <= quiet_step + 4'd1;
    end
  end

  assign quiet_word = quiet_step == QUIET_WORD_STEP;
  assign quiet_busy = close_quiet || quiet_step != 4'd0;

  // Sum the tower and compare each layer
  logic [22:0]       tower_total;
  logic [LAYERS-1:0] layer_over;
  logic [22:0]       tower_reg;
  logic [LAYERS-1:0] over_reg;
  logic [2:0]        bin_reg;
  logic              total_valid;
  logic              total_clock;

  always_comb begin
    tower_total = '0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      tower_total = tower_total + 23'(layer_sums[layer]);
      layer_over[layer] = layer_sums[layer] > 20'(shower_threshold);
    end
  end

  clock_gate u_gate_total (
    .clk_in      (clk),
    .enable      (all_captured || quiet_word || resetting),
    .test_enable (scan_en),
    .clk_out     (total_clock)
  );

  always_ff @(posedge total_clock or negedge rst_n) begin
    if (!rst_n) begin
      tower_reg <= '0;
      over_reg <= '0;
      bin_reg <= '0;
    end else begin
      tower_reg <= quiet_word ? 23'd0 : tower_total;
      over_reg <= quiet_word ? '0 : layer_over;
      bin_reg <= close_bin;
    end
  end

  // Find the shower start
  // The loop runs downwards so that the lowest qualifying layer wins.
  logic       found;
  logic [2:0] start_layer;
  logic [15:0] tower_saturated;

  always_comb begin
    found = 1'b0;
    start_layer = '0;
    for (int layer = LAYERS - 2; layer >= 0; layer--) begin
      if (over_reg[layer] && over_reg[layer + 1]) begin
        found = 1'b1;
        start_layer = 3'(layer);
      end
    end
  end

  assign tower_saturated = tower_reg > 23'd65535 ? 16'hFFFF : tower_reg[15:0];

  // Form the trigger word
  logic word_clock;

  clock_gate u_gate_word (
    .clk_in      (clk),
    .enable      (total_valid || resetting),
    .test_enable (scan_en),
    .clk_out     (word_clock)
  );

  always_ff @(posedge word_clock or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= {1'b1, found, start_layer, bin_reg, tower_saturated};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      total_valid <= (all_captured || quiet_word) && !flush;
      word_valid <= total_valid && !flush;
    end
  end

  // Request clock edges
  // The window gate opens from the step before the word is formed, like the done pulses of a close.
  assign busy = captured != '0 || total_valid || word_valid || quiet_step >= QUIET_WORD_STEP - 4'd1;

endmodule
