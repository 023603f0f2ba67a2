// Trigger transmitter

module trigger_tx (
  input  logic        clk,
  input  logic        clk_half,
  input  logic        rst_n,
  input  logic        rst_half_n,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic [23:0] word,
  input  logic        busy,
  output logic [7:0]  tx_data,
  output logic        tx_busy,
  output logic        tx_wake
);

  // Hold the next word
  logic [23:0] pending_word;
  logic        pending_toggle;
  logic        pending_clock;

  clock_gate u_gate_pending (
    .clk_in      (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .clk_out     (pending_clock)
  );

  always_ff @(posedge pending_clock or negedge rst_n) begin
    if (!rst_n) begin
      pending_word <= '0;
    end else begin
      pending_word <= word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_toggle <= 1'b0;
    end else if (word_valid) begin
      pending_toggle <= !pending_toggle;
    end
  end

  // Send three beats
  // clk_half is derived from clk, so the hand-over registers are read directly and timed as one core cycle.
  logic        taken_toggle;
  logic        pending;
  logic [1:0]  beats_left;
  logic [15:0] beat_shift;

  assign pending = pending_toggle != taken_toggle;

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      taken_toggle <= 1'b0;
      beats_left <= '0;
      beat_shift <= '0;
      tx_data <= '0;
      tx_busy <= 1'b1;
    end else begin
      tx_busy <= busy;
      if (beats_left > 2'd1) begin
        tx_data <= beat_shift[15:8];
        beat_shift <= {beat_shift[7:0], 8'h00};
        beats_left <= beats_left - 2'd1;
      end else if (pending) begin
        tx_data <= pending_word[23:16];
        beat_shift <= pending_word[15:0];
        beats_left <= 2'd3;
        taken_toggle <= pending_toggle;
      end else begin
        tx_data <= '0;
        beats_left <= '0;
      end
    end
  end

  // Request the half-rate clock
  assign tx_wake = word_valid || pending || beats_left != 2'd0 || busy != tx_busy;

endmodule
