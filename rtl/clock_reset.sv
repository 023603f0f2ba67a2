// Clocks and resets

module clock_reset (
  input  logic clk,
  input  logic rx_clk,
  input  logic spi_sck,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic mbist_en,

  input  logic rx_wake,
  input  logic ingest_wake,
  input  logic accum_wake,
  input  logic window_wake,
  input  logic tx_wake,
  input  logic regs_wake,
  input  logic mbist_wake,
  input  logic memory_wake,

  output logic clk_free,
  output logic clk_rx_root,
  output logic clk_spi,
  output logic clk_half,
  output logic tx_clk_out,

  output logic gclk_rx,
  output logic gclk_ingest,
  output logic gclk_accum,
  output logic gclk_window,
  output logic gclk_regs,
  output logic gclk_mbist,
  output logic gclk_tx,
  output logic gclk_memory,

  output logic rst_clk_n,
  output logic rst_rx_n,
  output logic rst_half_n,

  output logic mem_block,
  output logic mbist_en_sync,
  output logic spi_reset_window
);

  assign clk_free = clk;

  logic rst_clk_sync_n;
  logic rst_rx_sync_n;

  // Divide the core clock by two
  // Kept out of the scan chains so that clk_half and tx_clk never follow scan data. The divider is held only
  // between the rising edge of rst_n and the release of rst_clk_n, so clk_half keeps running while rst_n is
  // low and the half-rate registers take their reset on clock edges as well.
  logic half_divider_reg;
  logic divider_rst_n;

  assign divider_rst_n = test_mode ? rst_n : !rst_n || rst_clk_sync_n;

  always_ff @(posedge clk_free or negedge divider_rst_n) begin
    if (!divider_rst_n) begin
      half_divider_reg <= 1'b0;
    end else begin
      half_divider_reg <= !half_divider_reg;
    end
  end

  // Forward the inverted divider
  // The transmit registers launch on the divider's rising edge, so tx_clk falls as the data changes.
  assign tx_clk_out = !half_divider_reg;

  // Select test clocks
  clock_mux u_mux_rx (
    .clk0    (rx_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (clk_rx_root)
  );

  clock_mux u_mux_spi (
    .clk0    (spi_sck),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (clk_spi)
  );

  clock_mux u_mux_half (
    .clk0    (half_divider_reg),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (clk_half)
  );

  // Synchronize reset release per domain
  sync_2ff u_sync_rst_clk (
    .clk   (clk_free),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (rst_clk_sync_n)
  );

  sync_2ff u_sync_rst_rx (
    .clk   (clk_rx_root),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (rst_rx_sync_n)
  );

  // Release the half-rate reset late
  // The divider restarts with rst_clk_n, so the half-rate reset is released by a shift in the clk domain that
  // lets clk_half rise twice after the restart. The divider and the shift leave reset on the same edge, so the
  // release always falls on a falling edge of clk_half and is timed as a clk path.
  logic [3:0] half_release_reg;

  always_ff @(posedge clk_free or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      half_release_reg <= '0;
    end else begin
      half_release_reg <= {half_release_reg[2:0], 1'b1};
    end
  end

  // Bypass synchronizers in test mode
  assign rst_clk_n = test_mode ? rst_n : rst_clk_sync_n;
  assign rst_rx_n = test_mode ? rst_n : rst_rx_sync_n;
  assign rst_half_n = test_mode ? rst_n : half_release_reg[3];

  // Pulse the SPI reset window
  // One clk cycle after rst_clk_n rises the SPI frame reset is lifted and the handshake reset is applied
  // again, so both SCK-domain resets fall once after the core reset even though SCK is idle. Without that
  // edge a simulation that starts with spi_cs_n high leaves the SPI flops unknown until the first frame ends.
  logic [1:0] spi_release_reg;

  always_ff @(posedge clk_free or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      spi_release_reg <= '0;
    end else begin
      spi_release_reg <= {spi_release_reg[0], 1'b1};
    end
  end

  assign spi_reset_window = spi_release_reg[0] && !spi_release_reg[1] && !test_mode;

  // Block the macros
  assign mem_block = !rst_clk_n || test_mode;

  // Synchronize the memory test request
  sync_2ff u_sync_mbist_en (
    .clk   (clk_free),
    .rst_n (rst_clk_n),
    .d     (mbist_en),
    .q     (mbist_en_sync)
  );

  // Register gate enables
  // Every enable leaves reset high, so that each unit sees clock edges until its own wake logic is running.
  logic rx_enable_reg;
  logic ingest_enable_reg;
  logic accum_enable_reg;
  logic window_enable_reg;
  logic regs_enable_reg;
  logic mbist_enable_reg;
  logic tx_enable_reg;

  always_ff @(posedge clk_rx_root or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      rx_enable_reg <= 1'b1;
    end else begin
      rx_enable_reg <= rx_wake;
    end
  end

  // Keep one enable flop per gate
  // The flow places each flop beside its gate by name, so synthesis must neither merge nor rename them.
  (* keep *)
  always_ff @(posedge clk_free or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      ingest_enable_reg <= 1'b1;
      accum_enable_reg <= 1'b1;
      window_enable_reg <= 1'b1;
      regs_enable_reg <= 1'b1;
      mbist_enable_reg <= 1'b1;
    end else begin
      ingest_enable_reg <= ingest_wake;
      accum_enable_reg <= accum_wake;
      window_enable_reg <= window_wake;
      regs_enable_reg <= regs_wake;
      mbist_enable_reg <= mbist_wake;
    end
  end

  // Hold the memory gate open one cycle longer
  // A macro samples its enables one edge after the bank register that drives them, so its gate stays open for
  // one cycle after the wake falls.
  logic memory_wake_last;
  logic memory_enable_reg;

  always_ff @(posedge clk_free or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      memory_wake_last <= 1'b1;
      memory_enable_reg <= 1'b1;
    end else begin
      memory_wake_last <= memory_wake;
      memory_enable_reg <= memory_wake || memory_wake_last;
    end
  end

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      tx_enable_reg <= 1'b1;
    end else begin
      tx_enable_reg <= tx_wake;
    end
  end

  // Gate unit clocks
  clock_gate u_gate_rx (
    .clk_in      (clk_rx_root),
    .enable      (rx_enable_reg),
    .test_enable (scan_en),
    .clk_out     (gclk_rx)
  );

  clock_gate u_gate_ingest (
    .clk_in      (clk_free),
    .enable      (ingest_enable_reg),
    .test_enable (scan_en),
    .clk_out     (gclk_ingest)
  );

  clock_gate u_gate_accum (
    .clk_in      (clk_free),
    .enable      (accum_enable_reg),
    .test_enable (scan_en),
    .clk_out     (gclk_accum)
  );

  clock_gate u_gate_window (
    .clk_in      (clk_free),
    .enable      (window_enable_reg),
    .test_enable (scan_en),
    .clk_out     (gclk_window)
  );

  clock_gate u_gate_regs (
    .clk_in      (clk_free),
    .enable      (regs_enable_reg),
    .test_enable (scan_en),
    .clk_out     (gclk_regs)
  );

  clock_gate u_gate_mbist (
    .clk_in      (clk_free),
    .enable      (mbist_enable_reg),
    .test_enable (scan_en),
    .clk_out     (gclk_mbist)
  );

  clock_gate u_gate_memory (
    .clk_in      (clk_free),
    .enable      (memory_enable_reg),
    .test_enable (scan_en),
    .clk_out     (gclk_memory)
  );

  clock_gate u_gate_tx (
    .clk_in      (clk_half),
    .enable      (tx_enable_reg),
    .test_enable (scan_en),
    .clk_out     (gclk_tx)
  );

endmodule
