// Trigger port receiver

module trigger_monitor (
  input logic       rst_n,
  input logic       tx_clk,
  input logic [7:0] tx_data,
  input logic       tx_busy
);
  timeunit 1ns;
  timeprecision 1ps;
  import butterwort_tb_pkg::*;

  bit enabled;
  int beats;
  bit [23:0] word;
  real last_fall;
  real word_start_fall;
  int words_started;

  initial begin
    enabled = 0;
    beats = 0;
    word = '0;
    last_fall = 0.0;
    word_start_fall = 0.0;
    words_started = 0;
  end

  // wait for the first reset
  always @(posedge rst_n) enabled = 1;

  // drop a word cut by reset
  always @(negedge rst_n) begin
    beats = 0;
    model.busy_sampled = 1;
  end

  always @(negedge tx_clk) last_fall = $realtime;

  // Check the launch edge
  // The pins are sampled in the middle of each half of tx_clk, so that the
  // order of events inside one time step does not matter. A value that
  // differs across a rising edge was launched on that edge.
  logic [8:0] low_sample;

  always @(negedge tx_clk) begin
    #(model.period / 2.0);
    low_sample = {tx_busy, tx_data};
  end

  always @(posedge tx_clk) begin
    #(model.period / 2.0);
    if (enabled && !model.chip_in_reset && {tx_busy, tx_data} !== low_sample)
      fail($sformatf("tx_busy and tx_data change from %03x to %03x at a rising edge of tx_clk",
                     low_sample, {tx_busy, tx_data}));
  end

  always @(posedge tx_clk) begin
    if (enabled && rst_n && !model.chip_in_reset) begin

      // sample flow control
      if (tx_busy != model.busy_sampled) model.busy_change_time = $realtime;
      model.busy_sampled = tx_busy;
      if (tx_busy && model.ready) model.busy_high_samples++;

      // collect three beats
      if (beats == 0) begin
        if (tx_data[7]) begin
          word[23:16] = tx_data;
          beats = 1;
          word_start_fall = last_fall;
          words_started++;
        end else if (tx_data != 8'h00) begin
          fail($sformatf("tx_data 0x%02x outside a word", tx_data));
        end
      end else if (beats == 1) begin
        word[15:8] = tx_data;
        beats = 2;
      end else begin
        word[7:0] = tx_data;
        beats = 0;
        $display("WORD %0d %06x", model.cycle_at($realtime), word);
        model.word_received(word, last_fall);
      end
    end
  end
endmodule
