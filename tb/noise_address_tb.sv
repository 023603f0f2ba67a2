// Butterwort-HDT noise address testbench
//
// A second bench of the chip at its pins, built from the chip testbench's model, senders, trigger monitor and
// SPI master. One pad in each noise memory fires far above the noise limit until it is surely masked. Then every
// pad that differs from it in one bit of layer, chip or pad fires far below the limit, and each of those records
// must count. A noise memory that took two of these pads for one count or mask would drop them.
//
// The chip testbench's files are fixed, so its pin hookup, clocks and register tasks are written again here
// rather than shared.

module noise_address_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import butterwort_tb_pkg::*;

  // Noisy pads, one in each noise memory (layers 0 to 3 and 4 to 7)
  localparam int NOISY_LAYER[2] = '{2, 5};
  localparam int NOISY_CHIP[2] = '{1, 0};
  localparam int NOISY_PAD[2] = '{10, 44};

  // Neighbours of a noisy pad: each of the six pad bits, two chip bits and three layer bits flipped alone
  localparam int NEIGHBOURS = 11;

  // Plan of the run in core cycles after the first rate period step of the traffic. A noisy pad fires once in
  // 4 cycles, so it passes the limit of 60 after about 250 cycles; the scan of that step may read its word
  // later than that, and the scan of the next step reads it before 1024 + 900 cycles.
  localparam int NOISY_FROM = 30;
  localparam int NOISY_TO = 3072;
  localparam int MASK_MAYBE_FROM = 250;
  localparam int MASK_SURE_FROM = 2000;
  localparam int QUIET_FROM = 2100;
  localparam int QUIET_TO = 3000;

  // hold the run settings
  string test_name;
  real period;
  real rx_phase;
  int frontend_base;
  real reset_release_time;

  // drive the input pins
  logic clk;
  logic rst_n;
  logic rx_clk;
  logic scan_en;
  logic test_mode;
  logic mbist_en;

  // Pass the pins as nets, because pad ports may be declared inout.
  wire clk_pin = clk;
  wire rst_n_pin = rst_n;
  wire rx_clk_pin = rx_clk;
  wire scan_en_pin = scan_en;
  wire test_mode_pin = test_mode;
  wire mbist_en_pin = mbist_en;
  wire rx_a_frame;
  wire [15:0] rx_a_data;
  wire rx_b_frame;
  wire [15:0] rx_b_data;
  wire tx_clk;
  wire [7:0] tx_data;
  wire tx_busy;
  wire spi_sck;
  wire spi_cs_n;
  wire spi_mosi;
  wire spi_miso;

  butterwort_chip dut (
    .clk        (clk_pin),
    .rst_n      (rst_n_pin),
    .rx_clk     (rx_clk_pin),
    .rx_a_frame (rx_a_frame),
    .rx_a_data  (rx_a_data),
    .rx_b_frame (rx_b_frame),
    .rx_b_data  (rx_b_data),
    .tx_clk     (tx_clk),
    .tx_data    (tx_data),
    .tx_busy    (tx_busy),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .scan_en    (scan_en_pin),
    .test_mode  (test_mode_pin),
    .mbist_en   (mbist_en_pin)
  );

  rx_sender #(.PORT(0)) u_sender_a (.rx_clk(rx_clk), .frame(rx_a_frame), .data(rx_a_data));
  rx_sender #(.PORT(1)) u_sender_b (.rx_clk(rx_clk), .frame(rx_b_frame), .data(rx_b_data));
  trigger_monitor u_monitor (.rst_n(rst_n), .tx_clk(tx_clk), .tx_data(tx_data), .tx_busy(tx_busy));
  spi_master u_spi (.spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso));

  // check that words keep coming
  always @(posedge clk) model.tick($realtime);

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // count front-end bins
  function automatic int frontend_tag();
    return (frontend_base + $rtoi($floor($realtime / (BIN_CYCLES * period)))) & 255;
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_until(real t);
    if ($realtime < t) #(t - $realtime);
  endtask

  function automatic send_item make_record(int layer, int chip, int pad, int threshold, int offset,
                                           real not_before);
    send_item item;
    item = new;
    item.layer = 3'(layer);
    item.chip = 2'(chip);
    item.pad = 6'(pad);
    item.threshold = 2'(threshold);
    item.tag_relative = 1;
    item.tag_offset = offset;
    item.not_before = not_before;
    item.backlog_cycles = 2;
    return item;
  endfunction

  // send the aligning record alone
  task automatic send_lead(int port, int layer);
    send_item item;
    real start;
    item = make_record(layer, random_range(0, 3), random_range(0, 63), random_range(1, 3), 0, 0.0);
    item.tag_relative = 0;
    item.tag = 8'(frontend_tag());
    item.backlog_cycles = 0;
    model.queue[port].push_back(item);
    start = $realtime;
    while (!model.aligned) begin
      @(posedge clk);
      if ($realtime - start > 200 * period) fail("lead record was never sent");
    end
    wait_cycles(8);
  endtask

  // drain records and close bins
  task automatic settle();
    while (!model.senders_idle()) @(posedge clk);
    wait_cycles(12);
    wait_cycles((model.ahead + model.latency + 1) * BIN_CYCLES + MISSING_CYCLES);
    if (model.open_pools() != 0) fail("bench: undecided records left after settling");
  endtask

  // access registers
  task automatic read_register(bit [6:0] address, output bit [15:0] value);
    u_spi.transfer(1'b1, address, 16'h0000, value);
  endtask

  task automatic write_register(bit [6:0] address, bit [15:0] value);
    bit [15:0] ignored;
    u_spi.transfer(1'b0, address, value, ignored);
    model.register_written(address, value, u_spi.edge32_time);
  endtask

  // Compare RECORDS and DROP_MASKED with the model. Each record of a noisy pad whose mask the scan phase decides
  // adds to one of them.
  task automatic check_counters(string where);
    bit [15:0] records;
    bit [15:0] masked;
    int extra_masked;
    int extra_records;
    read_register(REG_RECORDS, records);
    read_register(REG_DROP_MASKED, masked);
    note($sformatf("%s: RECORDS %0d, MASKED %0d", where, records, masked));
    extra_masked = int'(masked) - model.expect_masked;
    if (extra_masked < 0 || extra_masked > model.masked_maybe)
      fail($sformatf("%s: DROP_MASKED is %0d, expected %0d plus up to %0d", where, masked, model.expect_masked,
                     model.masked_maybe));
    extra_records = int'(16'(records - 16'(model.expect_records))) - (model.masked_maybe - extra_masked);
    if (extra_records < 0 || extra_records > model.accepted_maybe)
      fail($sformatf("%s: RECORDS is %0d, expected %0d plus up to %0d", where, records,
                     (model.expect_records + model.masked_maybe - extra_masked) & 16'hFFFF, model.accepted_maybe));
  endtask

  // Wait for tx_busy to be sampled low after the reset.
  task automatic wait_ready();
    do begin
      @(posedge tx_clk or posedge clk);
      if ($realtime - reset_release_time > (READY_CYCLES + 6) * period)
        fail($sformatf("tx_busy still high %0d cycles after the reset", READY_CYCLES + 6));
    end while (model.busy_sampled);
    model.ready = 1;
    $display("READY %0d", model.cycle_at($realtime));
  endtask

  // queue the noisy pads and their neighbours
  task automatic run_noise_address();
    real step;
    int neighbour;
    note("noise_address: rate period 1024 cycles, limit 60, noisy pads on layers 2 and 5 with their neighbours");
    wait_ready();
    write_register(REG_RATE_PERIOD, 16'd1);
    write_register(REG_NOISE_LIMIT, 16'd60);
    write_register(REG_WEIGHTS, 16'h0012);
    send_lead(1, 0);

    // Records whose mask the scan phase decides take threshold 3, which has weight 0, so that only the
    // counters see them.
    step = model.step_after($realtime + 50 * period);
    note($sformatf("noise_address: traffic from the step at %0.1f ns", step));
    neighbour = 0;
    for (int cycle = NOISY_FROM; cycle < NOISY_TO; cycle++) begin
      real at;
      at = step + cycle * period;
      if (cycle % 4 == 0 || cycle % 4 == 2) begin
        send_item item;
        int memory;
        memory = (cycle % 4 == 0) ? 0 : 1;
        item = make_record(NOISY_LAYER[memory], NOISY_CHIP[memory], NOISY_PAD[memory], 1, random_range(0, 1), at);
        if (cycle >= MASK_SURE_FROM) item.mask_expect = MASK_SURE;
        else if (cycle >= MASK_MAYBE_FROM) begin
          item.threshold = 3;
          item.mask_expect = MASK_MAYBE;
        end
        model.queue[memory].push_back(item);
      end else if (cycle % 6 == 3 && cycle >= QUIET_FROM && cycle < QUIET_TO) begin
        int memory;
        int bit_index;
        int layer;
        int chip;
        int pad;
        memory = neighbour % 2;
        bit_index = (neighbour / 2) % NEIGHBOURS;
        layer = NOISY_LAYER[memory];
        chip = NOISY_CHIP[memory];
        pad = NOISY_PAD[memory];
        if (bit_index < 6) pad ^= 1 << bit_index;
        else if (bit_index < 8) chip ^= 1 << (bit_index - 6);
        else layer ^= 1 << (bit_index - 8);
        model.queue[neighbour % 2].push_back(make_record(layer, chip, pad, random_range(1, 2), random_range(0, 1),
                                                         at));
        neighbour++;
      end
    end
    note($sformatf("noise_address: %0d records of the neighbours", neighbour));
    if (neighbour < 6 * 2 * NEIGHBOURS) fail("bench: too few records of the neighbours");

    settle();
    check_counters("noise_address");
    note($sformatf("noise_address: %0d records of the noisy pads could go either way", model.masked_maybe));
  endtask

  task automatic finish_run();
    note($sformatf("%0d trigger words checked", model.words_seen));
    if (model.words_seen == 0) fail("bench: no trigger word checked");
    $display("FIGURE trigger_latency_cycles %0d", model.worst_latency);
    note($sformatf("%0d records sent, %0d SPI frames", model.sent_records[0] + model.sent_records[1], u_spi.frames));
    $display("END %0d", model.cycle_at($realtime));
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    int seed;
    real high;
    scan_en = 0;
    test_mode = 0;
    mbist_en = 0;
    rst_n = 0;
    clk = 0;
    rx_clk = 0;

    // read the settings
    test_name = "noise_address";
    period = 8.696;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    period = $rtoi(period * 1000.0 + 0.5) / 1000.0;
    model.period = period;
    model.clock_phase = 1.0 + period;
    rx_phase = 1.0 + random_range(1, 8999) / 1000.0;
    frontend_base = random_range(0, 255);
    note($sformatf("test %s, clk %0.3f ns, rx_clk phase %0.3f ns", test_name, period, rx_phase));
    if (test_name != "noise_address") fail($sformatf("unknown test %s", test_name));

    // start the clocks and the watchdog
    high = $rtoi(period * 500.0) / 1000.0;
    fork
      begin
        #(model.clock_phase);
        forever begin
          clk = 1;
          #(high);
          clk = 0;
          #(period - high);
        end
      end
      begin
        #(rx_phase);
        forever begin
          rx_clk = 1;
          #(model.rx_period / 2.0);
          rx_clk = 0;
          #(model.rx_period / 2.0);
        end
      end
      begin
        #(150.0e3);
        fail("watchdog: run did not finish");
      end
    join_none

    // power-on reset
    wait_until(((model.clock_phase > rx_phase) ? model.clock_phase : rx_phase) + RESET_MIN_NS);
    rst_n = 1;
    reset_release_time = $realtime;
    model.core_released(reset_release_time);
    u_spi.checking = 1;
    $display("RESET 0 %0d", model.cycle_at(reset_release_time));

    run_noise_address();
    finish_run();
  end
endmodule
