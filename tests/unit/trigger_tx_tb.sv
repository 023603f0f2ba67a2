// Trigger transmitter testbench

`timescale 1ns/1ps

module trigger_tx_tb;

  logic clk = 1'b0;
  logic rx_clk = 1'b0;
  logic rst_n = 1'b1;

  always #4.348 clk = !clk;
  always #5.0 rx_clk = !rx_clk;

  // Clocks and resets
  logic clk_free;
  logic clk_half;
  logic gclk_tx;
  logic tx_clk;
  logic rst_clk_n;
  logic rst_half_n;
  logic tx_wake;

  clock_reset u_clock_reset (
    .clk           (clk),
    .rx_clk        (rx_clk),
    .spi_sck       (1'b0),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .mbist_en      (1'b0),
    .rx_wake       (1'b0),
    .ingest_wake   (1'b0),
    .accum_wake    (1'b0),
    .window_wake   (1'b0),
    .tx_wake       (tx_wake),
    .regs_wake     (1'b0),
    .mbist_wake    (1'b0),
    .clk_free      (clk_free),
    .clk_rx_root   (),
    .clk_spi       (),
    .clk_half      (clk_half),
    .tx_clk_out    (tx_clk),
    .gclk_rx       (),
    .gclk_ingest   (),
    .gclk_accum    (),
    .gclk_window   (),
    .gclk_regs     (),
    .gclk_mbist    (),
    .gclk_tx       (gclk_tx),
    .rst_clk_n     (rst_clk_n),
    .rst_rx_n      (),
    .rst_half_n    (rst_half_n),
    .mem_block     (),
    .mbist_en_sync    (),
    .spi_reset_window ()
  );

  logic        word_valid = 1'b0;
  logic [23:0] word = '0;
  logic        busy = 1'b1;
  logic [7:0]  tx_data;
  logic        tx_busy;

  trigger_tx dut (
    .clk        (clk_free),
    .clk_half   (gclk_tx),
    .rst_n      (rst_clk_n),
    .rst_half_n (rst_half_n),
    .scan_en    (1'b0),
    .word_valid (word_valid),
    .word       (word),
    .busy       (busy),
    .tx_data    (tx_data),
    .tx_busy    (tx_busy),
    .tx_wake    (tx_wake)
  );

  int   errors = 0;
  logic reset_done = 1'b0;

  task automatic check(input string name, input bit condition);
    if (!condition) begin
      $display("ERROR: %s", name);
      errors++;
    end
  endtask

  // Receive beats on rising tx_clk
  // A beat with bit 7 set outside a word starts a word.
  logic [23:0] received [$];
  logic [23:0] assembling;
  int          beat_index = 0;
  time         last_beat_time;

  always @(posedge tx_clk) begin
    if (reset_done) begin
      if (beat_index == 0) begin
        if (tx_data[7]) begin
          assembling = {16'd0, tx_data};
          beat_index = 1;
        end else if (tx_data != 8'h00) begin
          $display("ERROR: idle line shows %02x", tx_data);
          errors++;
        end
      end else begin
        assembling = {assembling[15:0], tx_data};
        beat_index = beat_index == 2 ? 0 : beat_index + 1;
        if (beat_index == 0) begin
          received.push_back(assembling);
        end
      end
    end
  end

  // Data changes on the falling edge of tx_clk
  always @(tx_data or tx_busy) begin
    if (reset_done && rst_half_n && tx_clk !== 1'b0) begin
      $display("ERROR: tx_data or tx_busy changed with tx_clk high at %0t", $time);
      errors++;
    end
    if (tx_data != 8'h00) begin
      last_beat_time = $time;
    end
  end

  // Send one word and measure to the launch of its last beat
  int worst_cycles = 0;

  // Inputs change on the falling clk edge to keep them clear of the gated clocks.
  task automatic send(input logic [23:0] value);
    time start;
    @(negedge clk);
    word_valid <= 1'b1;
    word <= value;
    start = $time + 4.348;
    @(negedge clk);
    word_valid <= 1'b0;
    word <= $urandom;
    repeat (22) @(posedge clk);
    if (int'((last_beat_time - start) / 8.696) > worst_cycles) begin
      worst_cycles = int'((last_beat_time - start) / 8.696);
    end
  endtask

  initial begin
    $display("trigger_tx: reset");
    #40;
    rst_n = 1'b0;
    #1;
    check("tx_busy high in reset", tx_busy);
    check("tx_data idle in reset", tx_data == 8'h00);
    #120;
    reset_done = 1'b1;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    check("tx_busy follows busy", tx_busy);
    busy = 1'b0;
    repeat (8) @(posedge clk);
    check("tx_busy falls with busy", !tx_busy);

    $display("trigger_tx: words 23 cycles apart, both phases of clk_half");
    for (int index = 0; index < 40; index++) begin
      logic [23:0] value;
      value = {1'b1, 23'($urandom)};
      send(value);
      if (index % 3 == 0) begin
        @(negedge clk);
      end
      if (received.size() != 1 || received[0] != value) begin
        $display("ERROR: sent %06x, received %0d words, first %06x", value, received.size(), received.size() > 0 ? received[0] : 24'd0);
        errors++;
      end
      received.delete();
    end
    $display("trigger_tx: last beat %0d core cycles after word_valid", worst_cycles);
    check("last beat within 8 core cycles of word_valid", worst_cycles <= 8);

    $display("trigger_tx: busy latency");
    for (int index = 0; index < 4; index++) begin
      int cycles;
      cycles = 0;
      repeat (index + 5) @(posedge clk);
      @(negedge clk);
      busy <= 1'b1;
      @(posedge clk);
      while (!tx_busy) begin
        @(posedge clk);
        cycles++;
      end
      $display("trigger_tx: tx_busy rose %0d core cycles after busy", cycles);
      check("tx_busy within 4 core cycles", cycles <= 4);
      repeat (5) @(negedge clk);
      busy <= 1'b0;
      repeat (8) @(posedge clk);
    end

    $display("trigger_tx: gate closes when idle");
    repeat (10) @(posedge clk);
    check("tx_wake low when idle", !tx_wake);

    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  initial begin
    #200us;
    $display("ERROR: watchdog");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
