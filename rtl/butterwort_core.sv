// Butterwort core

module butterwort_core
  import butterwort_pkg::*;
#(
  parameter int LAYERS = 8
) (
  input  logic        clk,
  input  logic        rx_clk,
  input  logic        spi_sck,
  input  logic        rst_n,
  input  logic        rx_a_frame,
  input  logic [15:0] rx_a_data,
  input  logic        rx_b_frame,
  input  logic [15:0] rx_b_data,
  output logic        tx_clk,
  output logic        tx_busy,
  output logic [7:0]  tx_data,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        mbist_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Generate clocks and resets
  logic clk_free;
  logic clk_rx_root;
  logic clk_spi;
  logic clk_half_unused;
  logic gclk_rx;
  logic gclk_ingest;
  logic gclk_accum;
  logic gclk_window;
  logic gclk_regs;
  logic gclk_mbist;
  logic gclk_tx;
  logic gclk_memory;
  logic rst_clk_n;
  logic rst_rx_n;
  logic rst_half_n;
  logic mem_block;
  logic mbist_en_sync;
  logic spi_reset_window;
  logic ingest_wake;
  logic accum_wake;
  logic window_wake;
  logic tx_wake;
  logic regs_wake;
  logic mbist_wake;

  clock_reset u_clock_reset (
    .clk              (clk),
    .rx_clk           (rx_clk),
    .spi_sck          (spi_sck),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .mbist_en         (mbist_en),
    .rx_wake          (1'b1),
    .ingest_wake      (ingest_wake),
    .accum_wake       (accum_wake),
    .window_wake      (window_wake),
    .tx_wake          (tx_wake),
    .regs_wake        (regs_wake),
    .mbist_wake       (mbist_wake),
    .memory_wake      (ingest_wake || accum_wake || mbist_wake),
    .clk_free         (clk_free),
    .clk_rx_root      (clk_rx_root),
    .clk_spi          (clk_spi),
    .clk_half         (clk_half_unused),
    .tx_clk_out       (tx_clk),
    .gclk_rx          (gclk_rx),
    .gclk_ingest      (gclk_ingest),
    .gclk_accum       (gclk_accum),
    .gclk_window      (gclk_window),
    .gclk_regs        (gclk_regs),
    .gclk_mbist       (gclk_mbist),
    .gclk_tx          (gclk_tx),
    .gclk_memory      (gclk_memory),
    .rst_clk_n        (rst_clk_n),
    .rst_rx_n         (rst_rx_n),
    .rst_half_n       (rst_half_n),
    .mem_block        (mem_block),
    .mbist_en_sync    (mbist_en_sync),
    .spi_reset_window (spi_reset_window)
  );

  // Open the receive ports when the core is ready
  logic ready;
  logic core_ready_rx;

  sync_2ff u_sync_core_ready (
    .clk   (clk_rx_root),
    .rst_n (rst_rx_n),
    .d     (ready),
    .q     (core_ready_rx)
  );

  // Receive on port A
  logic        record_a_valid;
  logic [31:0] record_a;
  logic        fifo_a_high;
  logic        overflow_a_toggle;
  logic        fifo_a_valid;
  logic [31:0] fifo_a_data;
  logic        fifo_a_pop;

  rx_port u_rx_port_a (
    .clk        (gclk_rx),
    .rst_n      (rst_rx_n),
    .scan_en    (scan_en),
    .core_ready (core_ready_rx),
    .frame      (rx_a_frame),
    .data       (rx_a_data),
    .rec_valid  (record_a_valid),
    .rec_data   (record_a)
  );

  rx_fifo u_rx_fifo_a (
    .scan_en            (scan_en),
    .wr_clk             (gclk_rx),
    .wr_rst_n           (rst_rx_n),
    .wr_valid           (record_a_valid),
    .wr_data            (record_a),
    .wr_overflow_toggle (overflow_a_toggle),
    .rd_clk             (clk_free),
    .rd_rst_n           (rst_clk_n),
    .rd_valid           (fifo_a_valid),
    .rd_data            (fifo_a_data),
    .rd_pop             (fifo_a_pop),
    .rd_high            (fifo_a_high)
  );

  // Receive on port B
  logic        record_b_valid;
  logic [31:0] record_b;
  logic        fifo_b_high;
  logic        overflow_b_toggle;
  logic        fifo_b_valid;
  logic [31:0] fifo_b_data;
  logic        fifo_b_pop;

  rx_port u_rx_port_b (
    .clk        (gclk_rx),
    .rst_n      (rst_rx_n),
    .scan_en    (scan_en),
    .core_ready (core_ready_rx),
    .frame      (rx_b_frame),
    .data       (rx_b_data),
    .rec_valid  (record_b_valid),
    .rec_data   (record_b)
  );

  rx_fifo u_rx_fifo_b (
    .scan_en            (scan_en),
    .wr_clk             (gclk_rx),
    .wr_rst_n           (rst_rx_n),
    .wr_valid           (record_b_valid),
    .wr_data            (record_b),
    .wr_overflow_toggle (overflow_b_toggle),
    .rd_clk             (clk_free),
    .rd_rst_n           (rst_clk_n),
    .rd_valid           (fifo_b_valid),
    .rd_data            (fifo_b_data),
    .rd_pop             (fifo_b_pop),
    .rd_high            (fifo_b_high)
  );

  // Serve the registers over SPI
  logic        read_toggle;
  logic [6:0]  read_address;
  logic [15:0] read_data;
  logic        read_ack_toggle;
  logic        write_toggle;
  logic [6:0]  write_address;
  logic [15:0] write_data;
  logic        event_record;
  logic        event_late;
  logic        event_early;
  logic        event_malformed;
  logic        event_masked;
  logic        aligned;
  logic [7:0]  current_bin;
  logic        mbist_done;
  logic        mbist_fail;
  logic [9:0]  mbist_result;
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

  reg_file u_reg_file (
    .clk                     (clk_free),
    .gclk                    (gclk_regs),
    .rst_n                   (rst_clk_n),
    .scan_en                 (scan_en),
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
    .status_ready            (ready),
    .status_aligned          (aligned),
    .status_bin              (current_bin),
    .mbist_done              (mbist_done),
    .mbist_fail              (mbist_fail),
    .mbist_result            (mbist_result),
    .tx_busy_status          (tx_busy),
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

  // Sequence the memory test
  logic        bist_enable;
  logic        bist_read;
  logic        bist_write;
  logic [8:0]  bist_addr;
  logic [31:0] bist_data;
  logic        bist_compare;
  logic        bist_clear;
  logic [9:0]  collar_fail;
  logic        mbist_active;
  logic        mbist_exit_pulse;

  mbist_ctrl u_mbist_ctrl (
    .clk              (gclk_mbist),
    .rst_n            (rst_clk_n),
    .mbist_en_sync    (mbist_en_sync),
    .mbist_wake       (mbist_wake),
    .bist_enable      (bist_enable),
    .bist_read        (bist_read),
    .bist_write       (bist_write),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_compare     (bist_compare),
    .bist_clear       (bist_clear),
    .collar_fail      (collar_fail),
    .mbist_active     (mbist_active),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .mbist_result     (mbist_result),
    .mbist_exit_pulse (mbist_exit_pulse)
  );

  // Merge records and run the bin timer
  logic              flush_ingest;
  logic              flush_window;
  logic              sweep_start_noise;
  logic              sweep_start_accum;
  logic [2:0]        window_len;
  logic [3:0]        latency;
  logic [2:0]        ahead;
  logic [LAYERS-1:0] bank_release;
  logic [7:0]        masked_release;
  logic              merge_hit_valid;
  hit_t              merge_hit;
  logic              merge_marker;
  logic              close_quiet;
  logic [LAYERS-1:0] bank_occupied;
  logic              scan_tick;
  logic [7:0]        close_bin;
  logic              merge_busy;

  rx_merge #(.LAYERS(LAYERS)) u_rx_merge (
    .clk             (gclk_ingest),
    .clk_free        (clk_free),
    .rst_n           (rst_clk_n),
    .scan_en         (scan_en),
    .ingest_wake     (ingest_wake),
    .fifo_a_valid    (fifo_a_valid),
    .fifo_a_data     (fifo_a_data),
    .fifo_a_pop      (fifo_a_pop),
    .fifo_b_valid    (fifo_b_valid),
    .fifo_b_data     (fifo_b_data),
    .fifo_b_pop      (fifo_b_pop),
    .ready           (ready),
    .flush           (flush_ingest),
    .latency         (latency),
    .ahead           (ahead),
    .scan_enable     (cfg_scan_en),
    .rate_period     (cfg_rate_period),
    .bank_release    (bank_release),
    .masked_release  (masked_release[LAYERS-1:0]),
    .banks_clear     (bank_occupied == '0),
    .hit_valid       (merge_hit_valid),
    .hit             (merge_hit),
    .marker          (merge_marker),
    .close_quiet     (close_quiet),
    .scan_tick       (scan_tick),
    .event_malformed (event_malformed),
    .event_late      (event_late),
    .event_early     (event_early),
    .aligned         (aligned),
    .current_bin     (current_bin),
    .close_bin       (close_bin),
    .busy            (merge_busy)
  );

  // Filter noisy pads
  // Pad index bit 10 is layer bit 2, so noise bank 0 feeds layers 0 to 3 and noise bank 1 the rest.
  logic [1:0]      noise_valid;
  logic [1:0]      noise_marker;
  logic [1:0][1:0] noise_bank;
  logic [1:0]      noise_half;
  logic [1:0][7:0] noise_bin;
  logic [1:0][1:0] noise_threshold;
  logic [1:0]      noise_event_record;
  logic [1:0]      noise_event_masked;
  logic [1:0]      noise_busy;
  logic [1:0]      noise_path_busy;
  logic [1:0]      noise_sweeping;
  logic [9:0]      fail;

  noise_bank #(.GROUP(1'b0)) u_noise_bank_0 (
    .clk            (gclk_ingest),
    .clk_memory     (gclk_memory),
    .clk_mbist      (gclk_mbist),
    .rst_n          (rst_clk_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .mem_block      (mem_block),
    .hit_valid      (merge_hit_valid),
    .hit            (merge_hit),
    .marker         (merge_marker),
    .flush          (flush_ingest),
    .sweep_start    (sweep_start_noise),
    .scan_tick      (scan_tick),
    .mask_enable    (cfg_mask_en),
    .noise_limit    (cfg_noise_limit),
    .out_valid      (noise_valid[0]),
    .out_marker     (noise_marker[0]),
    .out_bank       (noise_bank[0]),
    .out_half       (noise_half[0]),
    .out_bin        (noise_bin[0]),
    .out_threshold  (noise_threshold[0]),
    .masked_release (masked_release[3:0]),
    .event_record   (noise_event_record[0]),
    .event_masked   (noise_event_masked[0]),
    .busy           (noise_busy[0]),
    .path_busy      (noise_path_busy[0]),
    .sweeping       (noise_sweeping[0]),
    .bist_enable    (bist_enable),
    .bist_read      (bist_read),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_compare   (bist_compare),
    .bist_clear     (bist_clear),
    .bist_fail      (fail[0])
  );

  noise_bank #(.GROUP(1'b1)) u_noise_bank_1 (
    .clk            (gclk_ingest),
    .clk_memory     (gclk_memory),
    .clk_mbist      (gclk_mbist),
    .rst_n          (rst_clk_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .mem_block      (mem_block),
    .hit_valid      (merge_hit_valid),
    .hit            (merge_hit),
    .marker         (merge_marker),
    .flush          (flush_ingest),
    .sweep_start    (sweep_start_noise),
    .scan_tick      (scan_tick),
    .mask_enable    (cfg_mask_en),
    .noise_limit    (cfg_noise_limit),
    .out_valid      (noise_valid[1]),
    .out_marker     (noise_marker[1]),
    .out_bank       (noise_bank[1]),
    .out_half       (noise_half[1]),
    .out_bin        (noise_bin[1]),
    .out_threshold  (noise_threshold[1]),
    .masked_release (masked_release[7:4]),
    .event_record   (noise_event_record[1]),
    .event_masked   (noise_event_masked[1]),
    .busy           (noise_busy[1]),
    .path_busy      (noise_path_busy[1]),
    .sweeping       (noise_sweeping[1]),
    .bist_enable    (bist_enable),
    .bist_read      (bist_read),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_compare   (bist_compare),
    .bist_clear     (bist_clear),
    .bist_fail      (fail[1])
  );

  // Count accepted and masked hits
  // The noise pipelines have equal length and the merge sends one hit per cycle, so the two never pulse together.
  assign event_record = noise_event_record != 2'd0;
  assign event_masked = noise_event_masked != 2'd0;

  // Accumulate hits per layer
  logic [LAYERS-1:0]       bank_done;
  logic [LAYERS-1:0][19:0] bank_layer_sum;
  logic [LAYERS-1:0]       bank_busy;
  logic [LAYERS-1:0]       bank_reporting;
  logic [LAYERS-1:0]       bank_sweeping;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : gen_accum
    localparam int GROUP = layer / 4;

    accum_bank u_accum_bank (
      .clk            (gclk_accum),
      .clk_memory     (gclk_memory),
      .clk_mbist      (gclk_mbist),
      .rst_n          (rst_clk_n),
      .scan_en        (scan_en),
      .test_mode      (test_mode),
      .mem_block      (mem_block),
      .hit_valid      (noise_valid[GROUP] && noise_bank[GROUP] == 2'(layer % 4)),
      .hit_half       (noise_half[GROUP]),
      .hit_bin        (noise_bin[GROUP]),
      .hit_threshold  (noise_threshold[GROUP]),
      .marker         (noise_marker[GROUP]),
      .flush          (flush_ingest || flush_window),
      .sweep_start    (sweep_start_accum),
      .window_len     (window_len),
      .close_bin      (close_bin),
      .weight_1       (cfg_w1),
      .weight_2       (cfg_w2),
      .weight_3       (cfg_w3),
      .release_credit (bank_release[layer]),
      .done           (bank_done[layer]),
      .layer_sum      (bank_layer_sum[layer]),
      .busy           (bank_busy[layer]),
      .reporting      (bank_reporting[layer]),
      .sweeping       (bank_sweeping[layer]),
      .occupied       (bank_occupied[layer]),
      .bist_enable    (bist_enable),
      .bist_read      (bist_read),
      .bist_write     (bist_write),
      .bist_addr      (bist_addr),
      .bist_data      (bist_data),
      .bist_compare   (bist_compare),
      .bist_clear     (bist_clear),
      .bist_fail      (fail[2 + layer])
    );
  end

  // Tie off absent layers
  for (genvar absent = LAYERS; absent < 8; absent++) begin : gen_absent
    logic release_unused;

    assign fail[2 + absent] = 1'b0;
    assign release_unused = masked_release[absent];
  end

  assign collar_fail = fail;

  // Close bins and control the core
  logic       word_valid;
  logic [23:0] word;
  logic       engine_busy;
  logic       control_busy;

  window_engine #(.LAYERS(LAYERS)) u_window_engine (
    .clk               (gclk_window),
    .clk_free          (clk_free),
    .rst_n             (rst_clk_n),
    .scan_en           (scan_en),
    .restart_pulse     (restart_pulse),
    .mbist_active      (mbist_active),
    .mbist_exit_pulse  (mbist_exit_pulse),
    .cfg_window_len    (cfg_window_len),
    .cfg_latency       (cfg_latency),
    .cfg_ahead         (cfg_ahead),
    .ingest_busy       (merge_busy || noise_path_busy != 2'd0),
    .bank_busy         (bank_busy),
    .sweeping          (noise_sweeping != 2'd0 || bank_sweeping != '0),
    .ready             (ready),
    .flush_ingest      (flush_ingest),
    .flush_window      (flush_window),
    .sweep_start_noise (sweep_start_noise),
    .sweep_start_accum (sweep_start_accum),
    .window_len        (window_len),
    .latency           (latency),
    .ahead             (ahead),
    .control_busy      (control_busy),
    .bank_done         (bank_done),
    .bank_layer_sum    (bank_layer_sum),
    .close_bin         (close_bin[2:0]),
    .close_quiet       (close_quiet),
    .shower_threshold  (cfg_shower_threshold),
    .word_valid        (word_valid),
    .word              (word),
    .busy              (engine_busy)
  );

  // Wake each datapath unit
  // Every busy flag is a register, and each item moves one stage per edge, so a flag raised two cycles ahead
  // of an edge covers the enable flop in clock_reset. A unit also wakes for the flag of the stage that feeds
  // it: the noise path ahead of a bank hit or marker, and a bank's weighing ahead of its done pulse. The
  // bank credits that the merge counts cover the release pulses coming back from the banks. The core control
  // is busy outside the ready state, where flushes and sweep starts reach all three units.
  assign ingest_wake = fifo_a_valid
                    || fifo_b_valid
                    || merge_busy
                    || noise_busy != 2'd0
                    || control_busy;

  assign accum_wake = noise_path_busy != 2'd0
                   || bank_busy != '0
                   || control_busy;

  assign window_wake = bank_reporting != '0
                    || engine_busy
                    || control_busy;

  // Send trigger words
  logic       tx_hold;
  logic [7:0] tx_beats;

  assign tx_hold = fifo_a_high || fifo_b_high || !ready || mbist_active || test_mode;

  trigger_tx u_trigger_tx (
    .clk        (clk_free),
    .clk_half   (gclk_tx),
    .rst_n      (rst_clk_n),
    .rst_half_n (rst_half_n),
    .scan_en    (scan_en),
    .word_valid (word_valid),
    .word       (word),
    .busy       (tx_hold),
    .tx_data    (tx_beats),
    .tx_busy    (tx_busy),
    .tx_wake    (tx_wake)
  );

  // Tie off the scan ports
  // The flow stitches the chains and drives scan_out. scan_in reaches the chains from rx_a_data, which
  // carries the same pad outputs.
  logic [7:0] scan_in_unused;

  assign scan_in_unused = scan_in;
  assign scan_out = 8'd0;
  assign tx_data = test_mode ? scan_out : tx_beats;

endmodule
