// Register file

module reg_file (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        regs_wake,

  input  logic        read_toggle,
  input  logic [6:0]  read_address,
  output logic [15:0] read_data,
  output logic        read_ack_toggle,
  input  logic        write_toggle,
  input  logic [6:0]  write_address,
  input  logic [15:0] write_data,

  input  logic        event_record,
  input  logic        event_late,
  input  logic        event_early,
  input  logic        event_malformed,
  input  logic        event_masked,
  input  logic        event_overflow_a_toggle,
  input  logic        event_overflow_b_toggle,

  input  logic        status_ready,
  input  logic        status_aligned,
  input  logic [7:0]  status_bin,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic [9:0]  mbist_result,
  input  logic        tx_busy_status,

  output logic [2:0]  cfg_window_len,
  output logic [3:0]  cfg_latency,
  output logic [2:0]  cfg_ahead,
  output logic [3:0]  cfg_w1,
  output logic [3:0]  cfg_w2,
  output logic [3:0]  cfg_w3,
  output logic [15:0] cfg_shower_threshold,
  output logic [14:0] cfg_noise_limit,
  output logic [15:0] cfg_rate_period,
  output logic        cfg_scan_en,
  output logic        cfg_mask_en,
  output logic        restart_pulse
);

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CTRL = 7'h01;
  localparam logic [6:0] ADDRESS_WINDOW = 7'h02;
  localparam logic [6:0] ADDRESS_WEIGHTS = 7'h03;
  localparam logic [6:0] ADDRESS_SHOWER_THRESHOLD = 7'h04;
  localparam logic [6:0] ADDRESS_NOISE_LIMIT = 7'h05;
  localparam logic [6:0] ADDRESS_RATE_PERIOD = 7'h06;
  localparam logic [6:0] ADDRESS_RECORDS = 7'h08;
  localparam logic [6:0] ADDRESS_DROP_LATE = 7'h09;
  localparam logic [6:0] ADDRESS_DROP_EARLY = 7'h0A;
  localparam logic [6:0] ADDRESS_DROP_MALFORMED = 7'h0B;
  localparam logic [6:0] ADDRESS_DROP_MASKED = 7'h0C;
  localparam logic [6:0] ADDRESS_DROP_OVERFLOW = 7'h0D;
  localparam logic [6:0] ADDRESS_STATUS = 7'h10;
  localparam logic [6:0] ADDRESS_MBIST_RESULT = 7'h11;
  localparam logic [6:0] ADDRESS_BIN = 7'h12;

  localparam logic [15:0] CHIP_ID = 16'hB7D1;

  // Synchronize handshake and overflow toggles
  logic read_sync;
  logic write_sync;
  logic overflow_a_sync;
  logic overflow_b_sync;

  sync_2ff u_sync_read (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_toggle),
    .q     (read_sync)
  );

  sync_2ff u_sync_write (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_toggle),
    .q     (write_sync)
  );

  sync_2ff u_sync_overflow_a (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (event_overflow_a_toggle),
    .q     (overflow_a_sync)
  );

  sync_2ff u_sync_overflow_b (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (event_overflow_b_toggle),
    .q     (overflow_b_sync)
  );

  // Detect toggles
  logic read_seen;
  logic write_seen;
  logic overflow_a_seen;
  logic overflow_b_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_seen <= 1'b0;
      write_seen <= 1'b0;
      overflow_a_seen <= 1'b0;
      overflow_b_seen <= 1'b0;
    end else begin
      read_seen <= read_sync;
      write_seen <= write_sync;
      overflow_a_seen <= overflow_a_sync;
      overflow_b_seen <= overflow_b_sync;
    end
  end

  logic read_event;
  logic write_event;
  logic overflow_a_event;
  logic overflow_b_event;

  assign read_event = read_sync != read_seen;
  assign write_event = write_sync != write_seen;
  assign overflow_a_event = overflow_a_sync != overflow_a_seen;
  assign overflow_b_event = overflow_b_sync != overflow_b_seen;

  // Request the register clock
  // Every event is delayed by one free-running cycle, which gives the gate enable flop its cycle.
  assign regs_wake = read_event || write_event || overflow_a_event || overflow_b_event
                  || event_record || event_late || event_early || event_malformed || event_masked;

  // Delay events
  logic read_pending;
  logic write_pending;
  logic record_pending;
  logic late_pending;
  logic early_pending;
  logic malformed_pending;
  logic masked_pending;
  logic overflow_a_pending;
  logic overflow_b_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      write_pending <= 1'b0;
      record_pending <= 1'b0;
      late_pending <= 1'b0;
      early_pending <= 1'b0;
      malformed_pending <= 1'b0;
      masked_pending <= 1'b0;
      overflow_a_pending <= 1'b0;
      overflow_b_pending <= 1'b0;
    end else begin
      read_pending <= read_event;
      write_pending <= write_event;
      record_pending <= event_record;
      late_pending <= event_late;
      early_pending <= event_early;
      malformed_pending <= event_malformed;
      masked_pending <= event_masked;
      overflow_a_pending <= overflow_a_event;
      overflow_b_pending <= overflow_b_event;
    end
  end

  // Pulse the window restart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pulse <= 1'b0;
    end else begin
      restart_pulse <= write_pending && write_address == ADDRESS_CTRL && write_data[0];
    end
  end

  // Hold the configuration
  logic        config_clock;
  logic        ctrl_scan_en;
  logic        ctrl_mask_en;
  logic [2:0]  window_len;
  logic [3:0]  window_latency;
  logic [2:0]  window_ahead;
  logic [3:0]  weight_1;
  logic [3:0]  weight_2;
  logic [3:0]  weight_3;
  logic [15:0] shower_threshold;
  logic [14:0] noise_limit;
  logic [15:0] rate_period;

  // Open the group gates in reset
  // The register clock runs during reset, so every group takes its reset value on a clock edge as well.
  clock_gate u_gate_config (
    .clk_in      (gclk),
    .enable      (write_pending || !rst_n),
    .test_enable (scan_en),
    .clk_out     (config_clock)
  );

  always_ff @(posedge config_clock or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_scan_en <= 1'b1;
      ctrl_mask_en <= 1'b1;
      window_len <= 3'd3;
      window_latency <= 4'd2;
      window_ahead <= 3'd2;
      weight_1 <= 4'd1;
      weight_2 <= 4'd2;
      weight_3 <= 4'd3;
      shower_threshold <= 16'h0010;
      noise_limit <= 15'h03E8;
      rate_period <= 16'h0064;
    end else begin
      case (write_address)
        ADDRESS_CTRL: begin
          ctrl_scan_en <= write_data[1];
          ctrl_mask_en <= write_data[2];
        end
        ADDRESS_WINDOW: begin
          window_len <= write_data[2:0];
          window_latency <= write_data[7:4];
          window_ahead <= write_data[10:8];
        end
        ADDRESS_WEIGHTS: begin
          weight_1 <= write_data[3:0];
          weight_2 <= write_data[7:4];
          weight_3 <= write_data[11:8];
        end
        ADDRESS_SHOWER_THRESHOLD: begin
          shower_threshold <= write_data;
        end
        ADDRESS_NOISE_LIMIT: begin
          noise_limit <= write_data[14:0];
        end
        ADDRESS_RATE_PERIOD: begin
          rate_period <= write_data;
        end
        default: begin
        end
      endcase
    end
  end

  // Drive configuration outputs
  assign cfg_window_len = window_len;
  assign cfg_latency = window_latency == 4'd0 ? 4'd1 : window_latency;
  assign cfg_ahead = window_ahead;
  assign cfg_w1 = weight_1;
  assign cfg_w2 = weight_2;
  assign cfg_w3 = weight_3;
  assign cfg_shower_threshold = shower_threshold;
  assign cfg_noise_limit = noise_limit;
  assign cfg_rate_period = rate_period == 16'd0 ? 16'd1 : rate_period;
  assign cfg_scan_en = ctrl_scan_en;
  assign cfg_mask_en = ctrl_mask_en;

  // Open the counter gates in reset
  // A local flop keeps the reset tree out of the six counter gate enables. It falls on the first edge after
  // reset, where every counter loads 0 again. The read gate keeps the reset net, because that extra edge would
  // toggle the read acknowledge.
  logic resetting;

  // Keep apart from other units' copies
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resetting <= 1'b1;
    end else begin
      resetting <= 1'b0;
    end
  end

  // Count events
  // Index 0 is RECORDS, which wraps. The drop counters saturate.
  localparam int COUNTERS = 6;

  logic [6:0]  counter_address [COUNTERS];
  logic [1:0]  counter_increment [COUNTERS];
  logic [15:0] counter_value [COUNTERS];

  assign counter_address[0] = ADDRESS_RECORDS;
  assign counter_address[1] = ADDRESS_DROP_LATE;
  assign counter_address[2] = ADDRESS_DROP_EARLY;
  assign counter_address[3] = ADDRESS_DROP_MALFORMED;
  assign counter_address[4] = ADDRESS_DROP_MASKED;
  assign counter_address[5] = ADDRESS_DROP_OVERFLOW;

  assign counter_increment[0] = {1'b0, record_pending};
  assign counter_increment[1] = {1'b0, late_pending};
  assign counter_increment[2] = {1'b0, early_pending};
  assign counter_increment[3] = {1'b0, malformed_pending};
  assign counter_increment[4] = {1'b0, masked_pending};
  assign counter_increment[5] = 2'(overflow_a_pending) + 2'(overflow_b_pending);

  for (genvar counter = 0; counter < COUNTERS; counter++) begin : gen_counter
    logic        clear;
    logic        counter_clock;
    logic [15:0] value;
    logic [16:0] sum;

    assign clear = write_pending && write_address == counter_address[counter];
    assign sum = {1'b0, value} + 17'(counter_increment[counter]);

    clock_gate u_gate_counter (
      .clk_in      (gclk),
      .enable      (clear || counter_increment[counter] != 2'd0 || resetting),
      .test_enable (scan_en),
      .clk_out     (counter_clock)
    );

    always_ff @(posedge counter_clock or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (clear) begin
        value <= '0;
      end else if (counter != 0 && sum[16]) begin
        value <= 16'hFFFF;
      end else begin
        value <= sum[15:0];
      end
    end

    assign counter_value[counter] = value;
  end

  // Select read data
  logic [15:0] read_value;

  always_comb begin
    case (read_address)
      ADDRESS_ID: read_value = CHIP_ID;
      ADDRESS_CTRL: read_value = {13'd0, ctrl_mask_en, ctrl_scan_en, 1'b0};
      ADDRESS_WINDOW: read_value = {5'd0, window_ahead, window_latency, 1'b0, window_len};
      ADDRESS_WEIGHTS: read_value = {4'd0, weight_3, weight_2, weight_1};
      ADDRESS_SHOWER_THRESHOLD: read_value = shower_threshold;
      ADDRESS_NOISE_LIMIT: read_value = {1'b0, noise_limit};
      ADDRESS_RATE_PERIOD: read_value = rate_period;
      ADDRESS_RECORDS: read_value = counter_value[0];
      ADDRESS_DROP_LATE: read_value = counter_value[1];
      ADDRESS_DROP_EARLY: read_value = counter_value[2];
      ADDRESS_DROP_MALFORMED: read_value = counter_value[3];
      ADDRESS_DROP_MASKED: read_value = counter_value[4];
      ADDRESS_DROP_OVERFLOW: read_value = counter_value[5];
      ADDRESS_STATUS: read_value = {11'd0, tx_busy_status, mbist_fail, mbist_done, status_aligned, status_ready};
      ADDRESS_MBIST_RESULT: read_value = {6'd0, mbist_result};
      ADDRESS_BIN: read_value = {8'd0, status_bin};
      default: read_value = '0;
    endcase
  end

  // Answer the read
  logic read_clock;

  clock_gate u_gate_read (
    .clk_in      (gclk),
    .enable      (read_pending || !rst_n),
    .test_enable (scan_en),
    .clk_out     (read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
      read_ack_toggle <= 1'b0;
    end else begin
      read_data <= read_value;
      read_ack_toggle <= !read_ack_toggle;
    end
  end

endmodule
