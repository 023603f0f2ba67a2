// SPI slave and register file testbench

`timescale 1ns/1ps

module spi_regs_tb;

  logic clk = 1'b0;
  logic rx_clk = 1'b0;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;
  logic rst_n = 1'b1;

  always #4.348 clk = !clk;
  always #5.0 rx_clk = !rx_clk;

  // Clocks and resets
  logic clk_free;
  logic clk_spi;
  logic gclk_regs;
  logic rst_clk_n;
  logic regs_wake;
  logic spi_reset_window;

  clock_reset u_clock_reset (
    .clk           (clk),
    .rx_clk        (rx_clk),
    .spi_sck       (spi_sck),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .mbist_en      (1'b0),
    .rx_wake       (1'b0),
    .ingest_wake   (1'b0),
    .accum_wake    (1'b0),
    .window_wake   (1'b0),
    .tx_wake       (1'b0),
    .regs_wake     (regs_wake),
    .mbist_wake    (1'b0),
    .clk_free      (clk_free),
    .clk_rx_root   (),
    .clk_spi       (clk_spi),
    .clk_half      (),
    .tx_clk_out    (),
    .gclk_rx       (),
    .gclk_ingest   (),
    .gclk_accum    (),
    .gclk_window   (),
    .gclk_regs     (gclk_regs),
    .gclk_mbist    (),
    .gclk_tx       (),
    .rst_clk_n     (rst_clk_n),
    .rst_rx_n      (),
    .rst_half_n    (),
    .mem_block     (),
    .mbist_en_sync    (),
    .spi_reset_window (spi_reset_window)
  );

  // Handshake between the SCK and core domains
  logic        read_toggle;
  logic [6:0]  read_address;
  logic [15:0] read_data;
  logic        read_ack_toggle;
  logic        write_toggle;
  logic [6:0]  write_address;
  logic [15:0] write_data;

  spi_slave u_spi_slave (
    .spi_sck         (clk_spi),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .rst_handshake_n (rst_clk_n),
    .reset_window    (spi_reset_window),
    .read_toggle     (read_toggle),
    .read_address    (read_address),
    .read_data       (read_data),
    .read_ack_toggle (read_ack_toggle),
    .write_toggle    (write_toggle),
    .write_address   (write_address),
    .write_data      (write_data)
  );

  // Register file and its inputs
  logic        event_record = 1'b0;
  logic        event_late = 1'b0;
  logic        event_early = 1'b0;
  logic        event_malformed = 1'b0;
  logic        event_masked = 1'b0;
  logic        overflow_a_toggle = 1'b0;
  logic        overflow_b_toggle = 1'b0;
  logic        status_ready = 1'b0;
  logic        status_aligned = 1'b0;
  logic [7:0]  status_bin = '0;
  logic        mbist_done = 1'b0;
  logic        mbist_fail = 1'b0;
  logic [9:0]  mbist_result = '0;
  logic        tx_busy_status = 1'b0;

  logic [2:0]  cfg_window_len;
  logic [3:0]  cfg_latency;
  logic [2:0]  cfg_ahead;
  logic [3:0]  cfg_w1;
  logic [3:0]  cfg_w2;
  logic [3:0]  cfg_w3;
  logic [15:0] cfg_shower_threshold;
  logic [14:0] cfg_noise_limit;
  logic [15:0] cfg_rate_period;
  logic        cfg_scan_en;
  logic        cfg_mask_en;
  logic        restart_pulse;

  reg_file u_reg_file (
    .clk                     (clk_free),
    .gclk                    (gclk_regs),
    .rst_n                   (rst_clk_n),
    .scan_en                 (1'b0),
    .regs_wake               (regs_wake),
    .read_toggle             (read_toggle),
    .read_address            (read_address),
    .read_data               (read_data),
    .read_ack_toggle         (read_ack_toggle),
    .write_toggle            (write_toggle),
    .write_address           (write_address),
    .write_data              (write_data),
    .event_record            (event_record),
    .event_late              (event_late),
    .event_early             (event_early),
    .event_malformed         (event_malformed),
    .event_masked            (event_masked),
    .event_overflow_a_toggle (overflow_a_toggle),
    .event_overflow_b_toggle (overflow_b_toggle),
    .status_ready            (status_ready),
    .status_aligned          (status_aligned),
    .status_bin              (status_bin),
    .mbist_done              (mbist_done),
    .mbist_fail              (mbist_fail),
    .mbist_result            (mbist_result),
    .tx_busy_status          (tx_busy_status),
    .cfg_window_len          (cfg_window_len),
    .cfg_latency             (cfg_latency),
    .cfg_ahead               (cfg_ahead),
    .cfg_w1                  (cfg_w1),
    .cfg_w2                  (cfg_w2),
    .cfg_w3                  (cfg_w3),
    .cfg_shower_threshold    (cfg_shower_threshold),
    .cfg_noise_limit         (cfg_noise_limit),
    .cfg_rate_period         (cfg_rate_period),
    .cfg_scan_en             (cfg_scan_en),
    .cfg_mask_en             (cfg_mask_en),
    .restart_pulse           (restart_pulse)
  );

  int errors = 0;
  int checks = 0;

  task automatic check(input string name, input logic [15:0] seen, input logic [15:0] wanted);
    checks++;
    if (seen !== wanted) begin
      $display("ERROR: %s: 0x%04x, expected 0x%04x", name, seen, wanted);
      errors++;
    end
  endtask

  // MISO stays low while deselected
  always @(spi_miso) begin
    if (spi_cs_n && spi_miso !== 1'b0) begin
      $display("ERROR: spi_miso %b while spi_cs_n is high", spi_miso);
      errors++;
    end
  end

  // Count restart pulses after the first reset
  int   restart_count = 0;
  logic reset_done = 1'b0;

  always @(posedge clk_free) begin
    if (restart_pulse && reset_done) begin
      restart_count++;
    end
  end

  // Run one SPI frame
  // The master samples MISO on every rising edge and changes MOSI on the falling edge. A frame cut short
  // raises spi_cs_n after the given number of rising edges.
  localparam real SCK_HALF = 50.0;

  event eighth_edge;
  event last_edge;

  task automatic frame(input logic [31:0] mosi_word, output logic [31:0] miso_word, input int edges = 32);
    miso_word = '0;
    spi_cs_n = 1'b0;
    spi_mosi = mosi_word[31];
    #(SCK_HALF);
    for (int edge_index = 1; edge_index <= edges; edge_index++) begin
      spi_sck = 1'b1;
      miso_word[32 - edge_index] = spi_miso;
      if (edge_index == 8) begin
        -> eighth_edge;
      end
      if (edge_index == 32) begin
        -> last_edge;
      end
      #(SCK_HALF);
      spi_sck = 1'b0;
      if (edge_index < 32) begin
        spi_mosi = mosi_word[31 - edge_index];
      end
      #(SCK_HALF);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #100;
  endtask

  task automatic read_register(input logic [6:0] address, output logic [15:0] value);
    logic [31:0] miso_word;
    frame({1'b1, address, 24'd0}, miso_word);
    if (miso_word[31:16] !== 16'd0) begin
      $display("ERROR: MISO bits 31:16 of a read are 0x%04x", miso_word[31:16]);
      errors++;
    end
    value = miso_word[15:0];
  endtask

  task automatic write_register(input logic [6:0] address, input logic [15:0] value);
    logic [31:0] miso_word;
    frame({1'b0, address, 8'd0, value}, miso_word);
    if (miso_word !== 32'd0) begin
      $display("ERROR: MISO of a write is 0x%08x", miso_word);
      errors++;
    end
  endtask

  task automatic expect_register(input string name, input logic [6:0] address, input logic [15:0] wanted);
    logic [15:0] value;
    read_register(address, value);
    check(name, value, wanted);
  endtask

  // Pulse one event input for a number of cycles
  typedef enum {RECORD, LATE, EARLY, MALFORMED, MASKED} event_kind_t;

  task automatic pulse(input event_kind_t kind, input int count);
    for (int index = 0; index <= count; index++) begin
      @(posedge clk);
      case (kind)
        RECORD: event_record <= index < count;
        LATE: event_late <= index < count;
        EARLY: event_early <= index < count;
        MALFORMED: event_malformed <= index < count;
        MASKED: event_masked <= index < count;
        default: begin
        end
      endcase
    end
  endtask

  logic [15:0] value;
  logic [31:0] miso_word;
  int          cycles;

  initial begin
    $display("spi_regs: reset, first frame as rst_n rises");
    #40;
    rst_n = 1'b0;
    #120;
    reset_done = 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    frame({1'b1, 7'h00, 24'd0}, miso_word);
    check("ID in the first frame after reset", miso_word[15:0], 16'hB7D1);

    $display("spi_regs: reset values");
    expect_register("CTRL", 7'h01, 16'h0006);
    expect_register("WINDOW", 7'h02, 16'h0223);
    expect_register("WEIGHTS", 7'h03, 16'h0321);
    expect_register("SHOWER_THRESHOLD", 7'h04, 16'h0010);
    expect_register("NOISE_LIMIT", 7'h05, 16'h03E8);
    expect_register("RATE_PERIOD", 7'h06, 16'h0064);
    for (int address = 8'h08; address <= 8'h0D; address++) begin
      expect_register("counter after reset", 7'(address), 16'h0000);
    end
    expect_register("STATUS", 7'h10, 16'h0000);
    expect_register("unused 0x07", 7'h07, 16'h0000);
    expect_register("unused 0x7F", 7'h7F, 16'h0000);
    check("cfg_latency", 16'(cfg_latency), 16'd2);
    check("cfg_window_len", 16'(cfg_window_len), 16'd3);
    check("cfg_ahead", 16'(cfg_ahead), 16'd2);

    $display("spi_regs: writes and read-back");
    write_register(7'h02, 16'h0705);
    expect_register("WINDOW written", 7'h02, 16'h0705);
    check("cfg_latency 0 acts as 1", 16'(cfg_latency), 16'd1);
    check("cfg_window_len written", 16'(cfg_window_len), 16'd5);
    check("cfg_ahead written", 16'(cfg_ahead), 16'd7);
    write_register(7'h03, 16'hFABC);
    expect_register("WEIGHTS written", 7'h03, 16'h0ABC);
    check("weights", {4'd0, cfg_w3, cfg_w2, cfg_w1}, 16'h0ABC);
    write_register(7'h04, 16'hBEEF);
    expect_register("SHOWER_THRESHOLD written", 7'h04, 16'hBEEF);
    write_register(7'h05, 16'hFFFF);
    expect_register("NOISE_LIMIT written", 7'h05, 16'h7FFF);
    write_register(7'h06, 16'h0000);
    expect_register("RATE_PERIOD written", 7'h06, 16'h0000);
    check("cfg_rate_period 0 acts as 1", cfg_rate_period, 16'd1);
    write_register(7'h00, 16'h1234);
    expect_register("ID ignores writes", 7'h00, 16'hB7D1);
    write_register(7'h07, 16'h1234);
    expect_register("unused address ignores writes", 7'h07, 16'h0000);

    $display("spi_regs: restart");
    write_register(7'h01, 16'h0001);
    expect_register("CTRL restart reads 0", 7'h01, 16'h0000);
    check("one restart pulse", 16'(restart_count), 16'd1);
    check("cfg_scan_en cleared", 16'(cfg_scan_en), 16'd0);
    write_register(7'h01, 16'h0004);
    check("no restart without bit 0", 16'(restart_count), 16'd1);
    check("cfg_mask_en set", 16'(cfg_mask_en), 16'd1);

    $display("spi_regs: write latency within 12 core cycles");
    fork
      write_register(7'h04, 16'h1357);
      begin
        time start;
        @(last_edge);
        start = $time;
        wait (cfg_shower_threshold == 16'h1357);
        cycles = int'(($time - start) / 8.696);
      end
    join
    $display("spi_regs: write took effect %0d core cycles after the 32nd edge", cycles);
    checks++;
    if (cycles > 12) begin
      $display("ERROR: write took effect %0d core cycles after the 32nd edge", cycles);
      errors++;
    end

    $display("spi_regs: aborted frames");
    frame({1'b0, 7'h04, 8'd0, 16'h2468}, miso_word, 20);
    frame({1'b0, 7'h04, 8'd0, 16'h2468}, miso_word, 31);
    expect_register("aborted write has no effect", 7'h04, 16'h1357);
    frame({1'b1, 7'h00, 24'd0}, miso_word, 12);
    expect_register("full frame after an aborted read", 7'h00, 16'hB7D1);

    $display("spi_regs: status inputs");
    status_ready = 1'b1;
    status_aligned = 1'b1;
    mbist_done = 1'b1;
    tx_busy_status = 1'b1;
    status_bin = 8'hA5;
    mbist_result = 10'h2C3;
    expect_register("STATUS", 7'h10, 16'h0017);
    expect_register("MBIST_RESULT", 7'h11, 16'h02C3);
    expect_register("BIN", 7'h12, 16'h00A5);

    $display("spi_regs: read latency");
    fork
      read_register(7'h00, value);
      begin
        time start;
        @(eighth_edge);
        start = $time;
        @(u_reg_file.read_ack_toggle);
        cycles = int'(($time - start) / 8.696);
        $display("spi_regs: read data registered %0d core cycles after the 8th edge", cycles);
      end
    join
    checks++;
    if (cycles > 10) begin
      $display("ERROR: read took %0d core cycles", cycles);
      errors++;
    end

    $display("spi_regs: read window");
    fork
      read_register(7'h12, value);
      begin
        @(eighth_edge);
        #(10 * 8.696);
        status_bin = 8'h5A;
      end
    join
    check("BIN taken within the read window", value, 16'h00A5);

    $display("spi_regs: counters");
    pulse(RECORD, 300);
    pulse(LATE, 5);
    pulse(EARLY, 6);
    pulse(MALFORMED, 7);
    pulse(MASKED, 8);
    repeat (3) begin
      @(posedge rx_clk);
      overflow_a_toggle <= !overflow_a_toggle;
      overflow_b_toggle <= !overflow_b_toggle;
      repeat (4) @(posedge rx_clk);
    end
    repeat (10) @(posedge clk);
    expect_register("RECORDS", 7'h08, 16'd300);
    expect_register("DROP_LATE", 7'h09, 16'd5);
    expect_register("DROP_EARLY", 7'h0A, 16'd6);
    expect_register("DROP_MALFORMED", 7'h0B, 16'd7);
    expect_register("DROP_MASKED", 7'h0C, 16'd8);
    expect_register("DROP_OVERFLOW, both ports at once", 7'h0D, 16'd6);
    write_register(7'h09, 16'h0000);
    expect_register("DROP_LATE cleared", 7'h09, 16'd0);
    expect_register("RECORDS kept", 7'h08, 16'd300);

    $display("spi_regs: clear and increment in one cycle");
    fork
      write_register(7'h08, 16'hFFFF);
      begin
        wait (u_reg_file.write_event);
        event_record = 1'b1;
        @(posedge clk_free);
        #1;
        event_record = 1'b0;
      end
    join
    expect_register("RECORDS cleared despite an event", 7'h08, 16'd0);

    $display("spi_regs: saturation and wrap");
    pulse(RECORD, 65536 + 3);
    pulse(MASKED, 65536 + 3);
    expect_register("RECORDS wraps", 7'h08, 16'd3);
    expect_register("DROP_MASKED saturates", 7'h0C, 16'hFFFF);

    $display("spi_regs: reset during a write frame");
    fork
      frame({1'b0, 7'h04, 8'd0, 16'h0BAD}, miso_word);
      begin
        #1200;
        rst_n = 1'b0;
        #200;
        rst_n = 1'b1;
      end
    join
    expect_register("write frame across a reset", 7'h04, 16'h0BAD);

    $display("spi_regs: reset early in a read frame");
    fork
      read_register(7'h00, value);
      begin
        #250;
        rst_n = 1'b0;
        #100;
        rst_n = 1'b1;
      end
    join
    check("read frame across a reset", value, 16'hB7D1);
    expect_register("counter cleared by reset", 7'h0C, 16'h0000);

    $display("spi_regs: %0d checks", checks);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #3ms;
    $display("ERROR: watchdog");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
