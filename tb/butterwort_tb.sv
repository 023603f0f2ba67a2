// Butterwort-HDT chip testbench

module butterwort_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import butterwort_tb_pkg::*;

  // hold the run settings
  string test_name;
  int seed;
  real period;
  real rx_phase;
  real watchdog_ns;
  int frontend_base;
  real reset_release_time;
  bit [15:0] records_read;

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

  // draw random fields

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic int random_layer(bit [7:0] layers);
    int layer;
    do layer = random_range(0, LAYERS - 1); while (!layers[layer]);
    return layer;
  endfunction

  function automatic int random_threshold(bit [2:0] thresholds);
    int threshold;
    do threshold = random_range(1, 3); while (!thresholds[threshold - 1]);
    return threshold;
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

  task automatic wait_bins(int count);
    wait_cycles(count * BIN_CYCLES);
  endtask

  // wait for a bin phase
  task automatic wait_bin_phase(int phase);
    do @(posedge clk); while (model.bin_phase($realtime) != phase);
  endtask

  function automatic send_item make_record(int layer, int chip, int pad, int threshold, int offset,
                                           real not_before, int backlog);
    send_item item;
    item = new;
    item.layer = 3'(layer);
    item.chip = 2'(chip);
    item.pad = 6'(pad);
    item.threshold = 2'(threshold);
    item.tag_relative = 1;
    item.tag_offset = offset;
    item.not_before = not_before;
    item.backlog_cycles = backlog;
    return item;
  endfunction

  function automatic send_item make_fixed(int layer, int chip, int pad, int threshold, int tag,
                                          real not_before, int backlog);
    send_item item;
    item = make_record(layer, chip, pad, threshold, 0, not_before, backlog);
    item.tag_relative = 0;
    item.tag = 8'(tag);
    return item;
  endfunction

  function automatic send_item make_raw(bit frame, bit [15:0] data);
    send_item item;
    item = new;
    item.raw = 1;
    item.raw_frame = frame;
    item.raw_data = data;
    return item;
  endfunction

  // queue random records
  task automatic stream(int port, int count, real spacing, bit [7:0] layers, bit [2:0] thresholds,
                        int offset_low, int offset_high, int backlog, real start);
    for (int i = 0; i < count; i++) begin
      send_item item;
      item = make_record(random_layer(layers), random_range(0, 3), random_range(0, 63),
                         random_threshold(thresholds), random_range(offset_low, offset_high),
                         start + i * spacing, backlog);
      model.queue[port].push_back(item);
    end
  endtask

  task automatic wait_senders();
    while (!model.senders_idle()) @(posedge clk);
    wait_cycles(12);
  endtask

  // send the aligning record alone
  task automatic send_lead(int port, int tag, int layer);
    send_item item;
    real start;
    item = make_fixed(layer, random_range(0, 3), random_range(0, 63), random_range(1, 3), tag, 0.0, 0);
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
    wait_senders();
    if (model.aligned) begin
      wait_bins(model.ahead + model.latency + 1);
      wait_cycles(MISSING_CYCLES);
    end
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

  task automatic expect_register(bit [6:0] address, bit [15:0] expected, string where);
    bit [15:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%02x reads 0x%04x, expected 0x%04x", where, address, value, expected));
  endtask

  // compare counters with the model
  task automatic check_counters(string where);
    bit [15:0] value[6];
    int extra_records;
    int extra_masked;
    for (int i = 0; i < 6; i++) read_register(7'(REG_RECORDS + i), value[i]);
    records_read = value[0];
    note($sformatf("%s: RECORDS %0d, LATE %0d, EARLY %0d, MALFORMED %0d, MASKED %0d, OVERFLOW %0d",
                   where, value[0], value[1], value[2], value[3], value[4], value[5]));

    // Undecided records add to RECORDS, or to DROP_MASKED, or to neither
    // at a restart; the split must account for every one of them.
    extra_records = int'(16'(value[0] - 16'(model.expect_records)));
    extra_masked = int'(value[4]) - model.expect_masked;
    if (extra_masked < 0 || extra_masked > model.masked_maybe)
      fail($sformatf("%s: DROP_MASKED is %0d, expected %0d plus up to %0d", where, value[4],
                     model.expect_masked, model.masked_maybe));
    extra_records -= model.masked_maybe - extra_masked;
    if (extra_records < 0 || extra_records > model.accepted_maybe)
      fail($sformatf("%s: RECORDS is %0d, expected %0d plus up to %0d", where, value[0],
                     (model.expect_records + model.masked_maybe - extra_masked) & 16'hFFFF, model.accepted_maybe));
    if (value[1] != model.expect_late)
      fail($sformatf("%s: DROP_LATE is %0d, expected %0d", where, value[1], model.expect_late));
    if (value[2] != model.expect_early)
      fail($sformatf("%s: DROP_EARLY is %0d, expected %0d", where, value[2], model.expect_early));
    if (value[3] != model.expect_malformed)
      fail($sformatf("%s: DROP_MALFORMED is %0d, expected %0d", where, value[3], model.expect_malformed));
    if (value[5] != model.expect_overflow)
      fail($sformatf("%s: DROP_OVERFLOW is %0d, expected %0d", where, value[5], model.expect_overflow));
  endtask

  // Clear every counter by a write. The check just before has bounded the
  // undecided records, and the writes clear them with the rest.
  task automatic clear_counters(string where);
    model.masked_maybe = 0;
    model.accepted_maybe = 0;
    note($sformatf("%s: counters cleared by writes", where));
    for (int address = REG_RECORDS; address <= REG_DROP_OVERFLOW; address++)
      write_register(7'(address), 16'($urandom));
    check_counters({where, " cleared"});
  endtask

  // snapshot RECORDS with its time
  task automatic sample_records(output bit [15:0] value, output real taken);
    read_register(REG_RECORDS, value);
    taken = u_spi.edge8_time + (READ_CYCLES / 2.0) * period;
  endtask

  // apply resets and modes
  task automatic chip_reset(real length);
    real asserted;
    rst_n = 0;
    asserted = $realtime;
    model.core_reset(asserted);
    #(length);
    rst_n = 1;
    reset_release_time = $realtime;
    model.core_released(reset_release_time);
    $display("RESET %0d %0d", model.cycle_at(asserted), model.cycle_at(reset_release_time));
  endtask

  // log the test pins
  always @(mbist_en) $display("MBIST %0d %0d", model.cycle_at($realtime), mbist_en);
  always @(test_mode) $display("TEST %0d %0d", model.cycle_at($realtime), test_mode);

  // Wait for tx_busy to be sampled low. It must not fall before the
  // 512-cycle SRAM clear has run.
  task automatic wait_ready(string what, real since, int limit_cycles);
    int cycles;
    do begin
      @(posedge tx_clk or posedge clk);
      if ($realtime - since > limit_cycles * period)
        fail($sformatf("%s: tx_busy still high %0d cycles later", what, limit_cycles));
    end while (model.busy_sampled);
    cycles = $rtoi(($realtime - since) / period);
    if (cycles < CLEAR_CYCLES)
      fail($sformatf("%s: tx_busy low %0d cycles later, before the SRAM clear can end", what, cycles));
    model.ready = 1;
    $display("READY %0d", model.cycle_at($realtime));
    note($sformatf("%s: ready %0d cycles after the start", what, cycles));
  endtask

  // Check the trigger port during reset. A reset clears the transmitter at
  // once, and a simulation that starts in reset sees it from the 4th edge.
  int reset_cycles = 0;
  bit powered = 0;
  always @(posedge clk) begin
    if (rst_n) reset_cycles <= 0;
    else begin
      reset_cycles <= reset_cycles + 1;
      if (reset_cycles >= 4 && tx_busy !== 1'b1)
        fail("tx_busy low while rst_n is low");
      if ((powered || reset_cycles >= 4) && !test_mode && tx_data !== 8'h00)
        fail($sformatf("tx_data 0x%02x while rst_n is low", tx_data));
    end
  end

  // check tx_busy high
  task automatic expect_busy(string what);
    @(posedge tx_clk);
    @(posedge tx_clk);
    if (!tx_busy) fail($sformatf("%s: tx_busy low", what));
  endtask

  // restart the window engine
  task automatic restart_window(string what);
    real effect;
    effect = u_spi.edge32_after($realtime);
    model.unsure_from = effect - (CROSSING_MAX + 3) * period;
    model.unsure_to = effect + (WRITE_CYCLES + 2) * period;
    fork
      begin
        wait_until(effect - 0.001);
        model.stop_timer(effect, effect + WRITE_CYCLES * period, ALIGN_SLACK * period);
        model.restart_taken();
      end
    join_none
    write_register(REG_CTRL, model.reg_ctrl | 16'h0001);
    wait_until(effect + 20 * period);
    expect_busy({what, " clear"});

    // drop records still queued
    model.queue[0].delete();
    model.queue[1].delete();
    wait_ready(what, effect, READY_CYCLES + 100);
  endtask

  // check BIN over a time window
  task automatic check_bin(string where, real early, real late);
    bit [15:0] value;
    int low;
    int high;
    int difference;
    read_register(REG_BIN, value);
    low = model.bin_at(early - ALIGN_SLACK * period);
    high = model.bin_at(late);
    difference = signed_difference(value, low);
    if (value[15:8] != 0 || difference < 0 || difference > signed_difference(high, low))
      fail($sformatf("%s: BIN reads 0x%02x, expected 0x%02x to 0x%02x", where, value, low, high));
  endtask

  // queue shower-shaped traffic
  task automatic shower_traffic(int count, int offset_low, int offset_high);
    for (int b = 0; b < count; b++) begin
      int start_layer;
      real base;
      start_layer = random_range(0, LAYERS);
      base = $realtime;
      for (int i = 0; i < 10; i++) begin
        int layer;
        send_item item;
        if (start_layer < LAYERS - 1 && i < 8) layer = start_layer + i % 3;
        else layer = random_range(0, LAYERS - 1);
        if (layer > LAYERS - 1) layer = LAYERS - 1;
        item = make_record(layer, random_range(0, 3), random_range(0, 63), random_range(1, 3),
                           random_range(offset_low, offset_high), base + (i / 2) * 2.0 * model.rx_period, 2);
        model.queue[i % 2].push_back(item);
      end
      wait_bins(1);
    end
  endtask

  // probe the window edges
  task automatic edge_tags(string what);
    int differences[8];
    differences[0] = -model.latency;
    differences[1] = 1 - model.latency;
    differences[2] = 0;
    differences[3] = model.ahead;
    differences[4] = model.ahead + 1;
    differences[5] = -128;
    differences[6] = 127;
    differences[7] = -model.latency - 1;
    note($sformatf("records: tags at the window edges, %s", what));
    foreach (differences[i]) begin
      send_item item;
      wait_bin_phase(3);
      item = make_record(random_range(0, LAYERS - 1), random_range(0, 3), random_range(0, 63),
                         random_range(1, 3), differences[i], $realtime, 0);
      if (differences[i] <= -model.latency) item.expect_fate = FATE_LATE;
      else if (differences[i] > model.ahead) item.expect_fate = FATE_EARLY;
      else item.expect_fate = FATE_ACCEPT;
      model.queue[i % 2].push_back(item);
      wait_cycles(6);
    end
  endtask

  // run the memory test
  task automatic memory_test(string what);
    real start;
    note($sformatf("%s: mbist_en rises", what));
    start = $realtime;
    mbist_en = 1;
    model.stop_timer(start, start + 4 * period, FLIGHT_CYCLES * period);
    wait_cycles(8);
    expect_busy(what);
    fork
      busy_watch(what);
    join_none

    // send records ignoring tx_busy
    model.honour_busy[1] = 0;
    for (int i = 0; i < 3; i++)
      model.queue[1].push_back(make_fixed(random_range(0, LAYERS - 1), 0, i, 1, frontend_tag(), 0.0, 2));
    wait_senders();
    model.honour_busy[1] = 1;
    memory_test_done(what, start);
  endtask

  // poll STATUS until done
  task automatic memory_test_done(string what, real start);
    bit [15:0] status;
    bit done;
    wait_until(start + (MBIST_CYCLES - 600) * period);
    done = 0;
    while (!done) begin
      read_register(REG_STATUS, status);
      done = status[2];
      if (!done && u_spi.edge8_time > start + (MBIST_CYCLES + 200) * period)
        fail($sformatf("%s: mbist_done still low %0d cycles after mbist_en rose", what, MBIST_CYCLES + 200));
    end
    if (status != (STATUS_MBIST_DONE | STATUS_TX_BUSY))
      fail($sformatf("%s: STATUS reads 0x%04x at the end of the memory test", what, status));
    expect_register(REG_MBIST_RESULT, 16'h0000, what);
    note($sformatf("%s: memory test done, no failing macro", what));
  endtask

  // watch tx_busy during the test
  task automatic busy_watch(string what);
    while (mbist_en && rst_n) begin
      @(posedge tx_clk or negedge mbist_en or negedge rst_n);
      if (mbist_en && rst_n && !tx_busy) fail($sformatf("%s: tx_busy low during the memory test", what));
    end
  endtask

  // Raise mbist_en in full traffic 22 cycles after the first beat of a
  // word. Words of a steady stream start 22 or 24 cycles apart, so the
  // request reaches the core while the next word is on the pins. That word
  // must leave whole, records from the rise on are discarded without a
  // count, and tx_busy rises within 12 cycles and stays high.
  task automatic memory_test_in_traffic(string what);
    real start;
    int started;
    note($sformatf("%s: both ports at full rate over all layers", what));
    send_lead(0, frontend_tag(), 1);
    stream(0, 400, 2.0 * model.rx_period, 8'hFF, 3'b111, 0, 1, 2, $realtime);
    stream(1, 400, 2.0 * model.rx_period, 8'hFF, 3'b111, 0, 1, 2, $realtime);
    wait_cycles(300);

    // Time the rise from the last word. Records are judged as the sender
    // starts their second beat, so the window of records in flight is set
    // before it.
    started = u_monitor.words_started;
    while (u_monitor.words_started == started) @(posedge clk);
    start = u_monitor.word_start_fall + (BIN_CYCLES - 1) * period + 0.25;
    model.unsure_from = start - MBIST_FLIGHT_CYCLES * period;
    model.unsure_to = start;
    wait_until(start);
    started = u_monitor.words_started;
    mbist_en = 1;
    note($sformatf("%s: mbist_en rises with records in flight", what));
    model.stop_timer(start, start + 4 * period, FLIGHT_CYCLES * period);

    // check tx_busy from its latest edge on
    wait_until(start + MBIST_BUSY_CYCLES * period);
    @(posedge tx_clk);
    if (!tx_busy) fail($sformatf("%s: tx_busy low %0d cycles after mbist_en rose", what, MBIST_BUSY_CYCLES));
    fork
      busy_watch(what);
    join_none
    note($sformatf("%s: the word on the pins at the rise started %0.2f ns before it", what,
                   start - u_monitor.word_start_fall));

    // drop records the senders have not started
    wait_cycles(8);
    model.queue[0].delete();
    model.queue[1].delete();
    wait_senders();
    note($sformatf("%s: %0d records discarded so far while not ready", what, model.discarded));
    memory_test_done(what, start);
  endtask

  // leave the memory test
  task automatic memory_test_exit(string what, bit failed = 0);
    real fall;
    bit [15:0] status;
    bit [15:0] expected;
    mbist_en = 0;
    fall = $realtime;
    model.restart_taken();
    wait_cycles(20);
    expect_busy({what, " clear"});
    wait_ready(what, fall, READY_CYCLES + 100);
    read_register(REG_STATUS, status);
    expected = STATUS_READY | STATUS_MBIST_DONE | (failed ? STATUS_MBIST_FAIL : 16'h0000);
    if ((status & ~STATUS_ALIGNED) != expected)
      fail($sformatf("%s: STATUS reads 0x%04x after the memory test", what, status));
    expect_register(REG_MBIST_RESULT, failed ? ALL_MACROS : 16'h0000, {what, ", result kept"});
  endtask

  // Run the memory test with every macro access blocked by test_mode. Each
  // read then returns a held value, so every macro must be reported failing.
  task automatic blocked_memory_test(string what);
    real start;
    bit [15:0] status;
    note($sformatf("%s: mbist_en rises, then test_mode for the whole March", what));
    start = $realtime;
    mbist_en = 1;
    model.stop_timer(start, start + 4 * period, FLIGHT_CYCLES * period);
    wait_cycles(FLIGHT_CYCLES + 6);

    // The transmit pins and MISO belong to the scan test meanwhile.
    model.chip_in_reset = 1;
    u_spi.checking = 0;
    test_mode = 1;
    wait_until(start + (MBIST_CYCLES + 40) * period);
    test_mode = 0;
    wait_cycles(8);
    model.chip_in_reset = 0;
    u_spi.checking = 1;

    // read the failing result
    read_register(REG_STATUS, status);
    if (status != (STATUS_MBIST_DONE | STATUS_MBIST_FAIL | STATUS_TX_BUSY))
      fail($sformatf("%s: STATUS reads 0x%04x at the end of the memory test", what, status));
    expect_register(REG_MBIST_RESULT, ALL_MACROS, what);
    note($sformatf("%s: every macro reported failing", what));
  endtask

  // Send records on port B from the start of a reset to 100 cycles after
  // it, ignoring tx_busy. The port is in reset and then not ready, so none
  // of them may be counted or align the timer.
  task automatic records_through_reset(real length);
    model.queue[1].delete();
    model.through_reset[1] = 1;
    model.honour_busy[1] = 0;
    for (int i = 0; i < 60; i++)
      model.queue[1].push_back(make_fixed(random_range(0, LAYERS - 1), random_range(0, 3), random_range(0, 63),
                                          random_range(1, 3), frontend_tag(), 0.0, 0));
    wait_until($realtime + length + 100 * period);
    model.queue[1].delete();
    model.through_reset[1] = 0;
    model.honour_busy[1] = 1;
  endtask

  // reset, then access at once
  task automatic reset_round(string what);
    fork
      records_through_reset(RESET_MIN_NS);
    join_none
    chip_reset(RESET_MIN_NS);
    fork
      expect_register(REG_RECORDS, 16'h0000, {what, ", first frame"});
      begin
        wait_ready(what, reset_release_time, READY_CYCLES + 6);
        send_lead(random_range(0, 1), frontend_tag(), random_range(0, LAYERS - 1));
        stream(0, 40, 2.0 * model.rx_period, 8'hFF, 3'b111, 0, 1, 2, $realtime);
        stream(1, 40, 2.0 * model.rx_period, 8'hFF, 3'b111, 0, 1, 2, $realtime);
      end
    join
    settle();
    expect_register(REG_RECORDS, 16'(model.expect_records), what);
  endtask

  // load both ports fully
  task automatic run_workload();
    localparam int PER_PORT = 2600;
    bit [15:0] first_count;
    bit [15:0] last_count;
    real first_time;
    real last_time;
    real start;
    real bin_count;
    real rate;
    int sent;
    note("workload: both ports at full rate, hits over all eight layers");
    wait_ready("power-on reset", reset_release_time, READY_CYCLES + 6);
    write_register(REG_SHOWER_THRESHOLD, 16'd24);
    send_lead(0, frontend_tag(), random_range(0, LAYERS - 1));

    // start both streams
    start = $realtime;
    stream(0, PER_PORT, 2.0 * model.rx_period, 8'hFF, 3'b111, 0, 1, 2, start);
    stream(1, PER_PORT, 2.0 * model.rx_period, 8'hFF, 3'b111, 0, 1, 2, start);
    model.busy_high_samples = 0;

    // sample RECORDS over a steady window
    wait_cycles(800);
    sample_records(first_count, first_time);
    wait_until(start + PER_PORT * 2.0 * model.rx_period - 600 * period);
    sample_records(last_count, last_time);
    bin_count = (last_time - first_time) / (BIN_CYCLES * period);
    rate = real'(16'(last_count - first_count)) / bin_count;
    note($sformatf("workload: %0d records accepted in %0.1f bins, tx_busy high in %0d samples",
                   16'(last_count - first_count), bin_count, model.busy_high_samples));

    // drain and check
    settle();
    check_counters("workload");
    sent = model.sent_records[0] + model.sent_records[1];
    $display("FIGURE records_per_bin %0.2f", rate);
    $display("FIGURE records_dropped %0d", sent - int'(records_read));
  endtask

  // keep the chip idle
  task automatic run_idle();
    real start;
    note("idle: clock running, no frames, SPI quiet");
    wait_ready("power-on reset", reset_release_time, READY_CYCLES + 6);
    start = $realtime;
    model.busy_high_samples = 0;
    wait_cycles(4000);
    if (model.busy_high_samples != 0) fail("idle: tx_busy high after ready");
    note($sformatf("idle: quiet from %0.0f ns to %0.0f ns", start, $realtime));
    expect_register(REG_STATUS, STATUS_READY, "idle");
    expect_register(REG_RECORDS, 16'h0000, "idle");
  endtask

  // wait until no bin with hits is left in the window
  task automatic wait_window_empty(string what, int limit_bins);
    int open_bins;
    int waited;
    waited = 0;
    do begin
      wait_bins(1);
      waited++;
      open_bins = 0;
      foreach (model.touched[b]) if (model.touched[b] != 0) open_bins++;
      if (open_bins != 0 && waited > limit_bins)
        fail($sformatf("%s: %0d bins with hits still in the window %0d bins later", what, open_bins, waited));
    end while (open_bins != 0);
  endtask

  // go quiet after full traffic
  task automatic run_idle_after();
    localparam int PER_PORT = 460;
    localparam int QUIET_CYCLES = 4000;
    real start;
    int words_before;
    int quiet_before;
    note("idle_after: both ports at full rate over all layers, then no frames and SPI quiet");
    wait_ready("power-on reset", reset_release_time, READY_CYCLES + 6);
    send_lead(0, frontend_tag(), random_range(0, LAYERS - 1));
    stream(0, PER_PORT, 2.0 * model.rx_period, 8'hFF, 3'b111, 0, 1, 2, $realtime);
    stream(1, PER_PORT, 2.0 * model.rx_period, 8'hFF, 3'b111, 0, 1, 2, $realtime);
    settle();
    check_counters("idle_after");
    expect_register(REG_STATUS, STATUS_READY | STATUS_ALIGNED, "idle_after");

    // Wait until every bin with hits has left the window, so that the window
    // reads and read-and-clears of the traffic are over, and one bin more.
    wait_window_empty("idle_after", model.window_length + 2);
    wait_bins(1);
    note($sformatf("idle_after: every bin with hits has left the window, %0d words so far", model.words_seen));

    // stay quiet
    start = $realtime;
    words_before = model.words_seen;
    quiet_before = model.quiet_words;
    model.busy_high_samples = 0;
    wait_cycles(QUIET_CYCLES);
    if (model.busy_high_samples != 0) fail("idle_after: tx_busy high while quiet");
    if (model.words_seen - words_before < QUIET_CYCLES / BIN_CYCLES - 2)
      fail($sformatf("idle_after: %0d trigger words while quiet, expected one per bin",
                     model.words_seen - words_before));
    if (model.quiet_words - quiet_before != model.words_seen - words_before)
      fail($sformatf("idle_after: %0d of %0d words while quiet timed as bins without hits",
                     model.quiet_words - quiet_before, model.words_seen - words_before));
    note($sformatf("idle: quiet from %0.0f ns to %0.0f ns after traffic, %0d words without hits", start,
                   $realtime, model.words_seen - words_before));
    expect_register(REG_STATUS, STATUS_READY | STATUS_ALIGNED, "idle_after");
    expect_register(REG_RECORDS, records_read, "idle_after");
  endtask

  // find a close at the pins
  function automatic real pin_close(int index);
    return model.pin_align_time + index * BIN_CYCLES * period;
  endfunction

  function automatic int pin_close_after(real t);
    return model.cycles_since(model.pin_align_time, t) / BIN_CYCLES + 1;
  endfunction

  // wait for an empty window after an alignment
  task automatic wait_quiet_close(string what);
    wait_window_empty(what, model.window_length + model.latency + model.ahead + 3);
    wait_bins(1);
  endtask

  // Send single records into quiet bins. Each record starts a number of
  // half cycles later in its bin than the one before it on the same port,
  // across one whole bin, and waits until every bin with hits has left the
  // window. The tags take turns at the oldest accepted bin, the newest and
  // the current one.
  task automatic quiet_records(string what, int half_cycles);
    int offsets[3];
    int steps;
    offsets = '{1 - model.latency, model.ahead, 0};
    steps = 4 * BIN_CYCLES / half_cycles;
    note($sformatf("quiet: %s, single records in quiet bins every %0d half cycles, both ports", what, half_cycles));
    wait_quiet_close(what);
    for (int step = 0; step < steps; step++) begin
      real start;
      start = model.next_boundary($realtime + 4 * period) + (step / 2) * half_cycles * period / 2.0;
      model.queue[step % 2].push_back(make_record(random_range(0, LAYERS - 1), random_range(0, 3),
                                                  random_range(0, 63), random_range(1, 3), offsets[step % 3],
                                                  start, 0));
      wait_until(start + 2 * period);
      wait_senders();
      wait_window_empty(what, model.window_length + model.latency + model.ahead + 3);
    end
    check_counters({"quiet ", what});
  endtask

  // Cut a close with the memory test
  // Raise mbist_en a fixed number of cycles after a chosen close, then end
  // the test early. Returns whether the word of that close left.
  task automatic quiet_mbist_round(int delay, bit quiet, output bit word_left);
    int index;
    real start;
    send_lead(random_range(0, 1), frontend_tag(), random_range(0, LAYERS - 1));
    index = quiet ? model.latency + model.window_length + 2 : model.latency + 1;
    start = pin_close(index) + delay * period + 0.25;
    if (start < $realtime + period) fail("bench: close for the memory test already passed");
    wait_until(start);
    mbist_en = 1;
    model.stop_timer(start, start + 4 * period, FLIGHT_CYCLES * period);
    wait_until(start + MBIST_BUSY_CYCLES * period);
    @(posedge tx_clk);
    if (!tx_busy) fail($sformatf("quiet: tx_busy low %0d cycles after mbist_en rose", MBIST_BUSY_CYCLES));
    wait_cycles(LATENCY_LIMIT + 8);
    word_left = model.next_close > index;

    // end the test early
    mbist_en = 0;
    model.restart_taken();
    wait_ready("memory test ended early", $realtime, READY_CYCLES + 100);
    expect_register(REG_STATUS, STATUS_READY, "after a memory test ended early");
  endtask

  // Cut a close with a restart
  // Place the 32nd edge of the CTRL write at a chosen offset from a close.
  // A record three bins before the close keeps the banks' flags set for a
  // close with a marker. Returns whether the word of that close left.
  task automatic quiet_restart_round(int offset, bit quiet, output bit word_left);
    int index;
    real target;
    send_lead(random_range(0, 1), frontend_tag(), random_range(0, LAYERS - 1));
    wait_quiet_close("restart");
    index = pin_close_after($realtime + (3 * BIN_CYCLES + 400) * period);
    target = pin_close(index) + offset * period;
    if (!quiet)
      model.queue[random_range(0, 1)].push_back(make_record(random_range(0, LAYERS - 1), random_range(0, 3),
                                                            random_range(0, 63), random_range(1, 3), model.ahead,
                                                            pin_close(index - 3), 0));
    do @(posedge clk); while (u_spi.edge32_after($realtime) < target);
    restart_window($sformatf("restart %0d cycles from a %s close", offset, quiet ? "quiet" : "marker"));
    word_left = model.next_close > index;
  endtask

  // Compare a quiet close with a close that sends a marker
  // The quiet close must leave its word at the same edges, so a memory test
  // or a restart at the same offset from either close cuts both words or
  // neither.
  task automatic quiet_cuts(string kind, int offsets[$]);
    foreach (offsets[i]) begin
      int offset;
      bit quiet_left;
      bit marker_left;
      string quiet_word;
      string marker_word;
      offset = offsets[i];
      if (kind == "mbist") begin
        quiet_mbist_round(offset, 1, quiet_left);
        quiet_mbist_round(offset, 0, marker_left);
      end else begin
        quiet_restart_round(offset, 1, quiet_left);
        quiet_restart_round(offset, 0, marker_left);
      end
      quiet_word = quiet_left ? "sent" : "cut";
      marker_word = marker_left ? "sent" : "cut";
      note($sformatf("quiet: %s %0d cycles from the close, word %s after a quiet close, %s after a marker",
                     kind, offset, quiet_word, marker_word));
      if (quiet_left != marker_left)
        fail($sformatf("quiet: %s %0d cycles from a close: word %s after a quiet close but %s after a marker",
                       kind, offset, quiet_word, marker_word));
    end
  endtask

  // Write settings while quiet, then hit
  // The banks take the weights with the next marker, so a hit after quiet
  // closes must see the weights written meanwhile. Hits on two neighbouring
  // layers show the shower threshold.
  task automatic quiet_settings();
    int layer;
    int target;
    note("quiet: WEIGHTS and SHOWER_THRESHOLD written while quiet, then hits");
    send_lead(random_range(0, 1), frontend_tag(), random_range(0, LAYERS - 1));
    for (int round = 0; round < 3; round++) begin
      wait_quiet_close("settings");
      write_register(REG_WEIGHTS, {4'h0, 4'(random_range(1, 15)), 4'(random_range(1, 15)), 4'(random_range(1, 15))});
      write_register(REG_SHOWER_THRESHOLD, (round == 1) ? 16'd40 : 16'd0);
      wait_bins(2);
      layer = random_range(0, LAYERS - 2);
      target = model.bin_estimate($realtime) + 1;
      model.queue[0].push_back(make_fixed(layer, random_range(0, 3), random_range(0, 63), 3, target, 0.0, 0));
      model.queue[1].push_back(make_fixed(layer + 1, random_range(0, 3), random_range(0, 63), 3, target, 0.0, 0));
      wait_senders();
    end
    wait_quiet_close("settings");
    if (model.words_found == 0) fail("bench: no shower start found after the settings were written");

    // WINDOW waits for the next restart
    note("quiet: WINDOW written while quiet, hits before and after the restart");
    write_register(REG_WINDOW, 16'h0120);
    wait_bins(2);
    model.queue[0].push_back(make_record(random_range(0, LAYERS - 1), random_range(0, 3), random_range(0, 63),
                                         random_range(1, 3), 0, $realtime, 0));
    wait_senders();
    wait_quiet_close("window before the restart");
    restart_window("window 1, latency 2, ahead 1");
    send_lead(1, frontend_tag(), random_range(0, LAYERS - 1));
    wait_quiet_close("window after the restart");
    model.queue[1].push_back(make_record(random_range(0, LAYERS - 1), random_range(0, 3), random_range(0, 63),
                                         random_range(1, 3), model.ahead, $realtime, 0));
    wait_senders();
    wait_quiet_close("window after the restart");
    check_counters("quiet settings");
  endtask

  // Reset the core while quiet
  // Each reset falls a few cycles after a quiet close, with its word still
  // being formed or sent, and records then find the timer unaligned.
  task automatic quiet_resets();
    int delays[3] = '{4, 11, 17};
    foreach (delays[i]) begin
      int index;
      note($sformatf("quiet: rst_n falls %0d cycles after a quiet close", delays[i]));
      send_lead(random_range(0, 1), frontend_tag(), random_range(0, LAYERS - 1));
      wait_quiet_close("reset");
      index = pin_close_after($realtime);
      wait_until(pin_close(index) + delays[i] * period + 0.25);
      chip_reset(RESET_MIN_NS);
      wait_ready("reset while quiet", reset_release_time, READY_CYCLES + 6);
    end
    send_lead(0, frontend_tag(), random_range(0, LAYERS - 1));
    quiet_records("after the resets", 23);
  endtask

  // close quiet bins around records, restarts, tests and resets
  task automatic run_quiet();
    note("quiet: closes with every bank's flags clear, around single records, restarts, memory tests and resets");
    wait_ready("power-on reset", reset_release_time, READY_CYCLES + 6);
    send_lead(0, frontend_tag(), random_range(0, LAYERS - 1));
    stream(0, 60, 2.0 * model.rx_period, 8'hFF, 3'b111, 0, 1, 2, $realtime);
    stream(1, 60, 2.0 * model.rx_period, 8'hFF, 3'b111, 0, 1, 2, $realtime);
    settle();
    check_counters("quiet traffic");
    quiet_records("window 4, latency 2, ahead 2", 4);

    // Cut quiet closes. The offsets lie around the first at which the
    // word of either kind of close leaves.
    note("quiet: restarts at offsets from a quiet close and from a close with a marker");
    quiet_cuts("restart", '{-9, -7, -5, -3});
    note("quiet: memory tests 0 to 13 cycles after a quiet close and after a close with a marker");
    quiet_cuts("mbist", '{0, 4, 5, 6, 13});
    quiet_settings();
    quiet_records("window 1, latency 2, ahead 1", 1);
    quiet_resets();
    check_counters("quiet");
  endtask

  // load one port at a quarter
  task automatic run_partial();
    note("partial: port A at a quarter of its rate, hits in layers 2 and 5");
    wait_ready("power-on reset", reset_release_time, READY_CYCLES + 6);
    send_lead(0, frontend_tag(), 2);
    stream(0, 650, 8.0 * model.rx_period, 8'b0010_0100, 3'b111, 0, 1, 2, $realtime);
    settle();
    check_counters("partial");
  endtask

  // load one layer only
  task automatic run_one_layer();
    localparam int PER_PORT = 2400;
    localparam int LAYER = 6;
    localparam int BURST_RECORDS = 28;
    bit [15:0] first_count;
    bit [15:0] last_count;
    real first_time;
    real last_time;
    real bin_count;
    real rate;
    note("one_layer: both ports at full rate, every hit on layer 6");
    wait_ready("power-on reset", reset_release_time, READY_CYCLES + 6);
    send_lead(0, frontend_tag(), LAYER);

    // Tags run one bin ahead because records wait in the FIFOs while the bank is full.
    stream(0, PER_PORT, 2.0 * model.rx_period, 8'(1 << LAYER), 3'b111, 1, 1, 40, $realtime);
    stream(1, PER_PORT, 2.0 * model.rx_period, 8'(1 << LAYER), 3'b111, 1, 1, 40, $realtime);
    model.busy_high_samples = 0;

    // sample RECORDS while the bank is saturated
    wait_cycles(600);
    sample_records(first_count, first_time);
    while (model.queue[0].size() + model.queue[1].size() > 500) @(posedge clk);
    sample_records(last_count, last_time);
    bin_count = (last_time - first_time) / (BIN_CYCLES * period);
    rate = real'(16'(last_count - first_count)) / bin_count;
    note($sformatf("one_layer: %0d hits accepted in %0.1f bins, tx_busy high in %0d samples",
                   16'(last_count - first_count), bin_count, model.busy_high_samples));
    if (model.busy_high_samples == 0) note("one_layer: tx_busy never rose");

    // drain and check
    settle();
    check_counters("one_layer");

    // End short bursts on the layer at every phase of the bin, in steps of
    // half a cycle, so that the last record of some burst takes the bank's
    // last credit while the bank runs its window commands.
    note($sformatf("one_layer: %0d bursts ending at each phase of the bin", 2 * BIN_CYCLES));
    for (int burst = 0; burst < 2 * BIN_CYCLES; burst++) begin
      real last_start;
      last_start = model.next_boundary($realtime + 50 * period) + (burst / 2) * period + (burst % 2) * period / 2.0;
      for (int i = 0; i < BURST_RECORDS; i++)
        for (int port = 0; port < 2; port++)
          model.queue[port].push_back(make_record(LAYER, random_range(0, 3), random_range(0, 63), random_range(1, 3),
                                                  random_range(0, 1), last_start - (BURST_RECORDS - 1 - i) * 2.0 * model.rx_period, 8));
      wait_until(last_start + 30 * period);
    end
    settle();
    check_counters("one_layer bursts");
    $display("FIGURE layer_hits_per_bin %0.2f", rate);
  endtask

  // hit one word back to back
  task automatic run_same_word();
    int target;
    int noise_layers[2];
    note("same_word: back-to-back hits on one word, hits at the close, windows 2 and 1");
    noise_layers = '{5, 1};
    wait_ready("power-on reset", reset_release_time, READY_CYCLES + 6);

    // Turn noise scans off, so that no pad is masked however often it fires.
    write_register(REG_CTRL, 16'h0004);
    write_register(REG_WEIGHTS, 16'h0D51);
    write_register(REG_WINDOW, 16'h0343);
    restart_window("window 4, latency 4, ahead 3");

    // Hit one word from the first record after the clear, one port at once
    // and the other from 8 cycles after the alignment.
    note("same_word: 24 hits on one word in the first bin after the clear");
    target = frontend_tag();
    for (int i = 0; i < 12; i++)
      model.queue[0].push_back(make_fixed(3, 2, random_range(0, 63), 2, target, 0.0, 8));
    while (!model.aligned) @(posedge clk);
    wait_cycles(8);
    for (int i = 0; i < 12; i++)
      model.queue[1].push_back(make_fixed(3, 3, random_range(0, 63), 2, target, 0.0, 8));
    wait_senders();
    wait_bins(2);

    // fill one word from both ports
    note("same_word: 72 hits on half-layer 7 of one bin, threshold 2");
    target = model.bin_estimate($realtime) + 2;
    for (int i = 0; i < 36; i++) begin
      model.queue[0].push_back(make_fixed(3, 2, random_range(0, 63), 2, target, 0.0, 60));
      model.queue[1].push_back(make_fixed(3, 3, random_range(0, 63), 2, target, 0.0, 60));
    end
    wait_senders();
    wait_bins(2);

    // Mix thresholds on one word, with few enough hits to stay inside the tag window.
    note("same_word: 36 hits on one word with mixed thresholds");
    target = model.bin_estimate($realtime) + 2;
    for (int i = 0; i < 18; i++) begin
      model.queue[0].push_back(make_fixed(3, 2, random_range(0, 63), random_range(1, 3), target, 0.0, 40));
      model.queue[1].push_back(make_fixed(3, 3, random_range(0, 63), random_range(1, 3), target, 0.0, 40));
    end
    wait_senders();
    wait_bins(2);

    // interleave pads and half-layers
    note("same_word: neighbouring pads and half-layers interleaved");
    target = model.bin_estimate($realtime) + 2;
    for (int i = 0; i < 18; i++) begin
      model.queue[0].push_back(make_fixed(3, 2, 20, random_range(1, 3), target, 0.0, 40));
      model.queue[1].push_back(make_fixed(3, (i % 2 == 0) ? 2 : 0, 21, random_range(1, 3), target, 0.0, 40));
    end
    wait_senders();
    wait_bins(2);

    // Single hits whose last possible merge cycle lies k cycles before the
    // estimated close; k of 0 and below may fall either side.
    note("same_word: single hits 6 to 1 cycles before their bin closes, then across the close");
    for (int k = 6; k >= -3; k--) begin
      real boundary;
      int closing;
      send_item item;
      boundary = model.next_boundary($realtime + 30 * period);
      closing = (model.bin_estimate(boundary) - model.latency) & 255;
      item = make_fixed(1, random_range(0, 3), random_range(0, 63), 1, closing,
                        boundary - (k + CROSSING_MAX) * period - 2.0 * model.rx_period, 0);
      if (k >= 1) item.expect_fate = FATE_ACCEPT;
      model.queue[0].push_back(item);
      wait_until(boundary + 2 * period);
    end

    // A hit of the next bin, then one of the closing bin, on a layer of one
    // noise memory while the other memory stays idle.
    note("same_word: next bin then closing bin through one noise memory");
    foreach (noise_layers[n])
      for (int k = 1; k <= 6; k++) begin
        real boundary;
        int closing;
        send_item first;
        send_item second;
        boundary = model.next_boundary($realtime + 40 * period);
        closing = (model.bin_estimate(boundary) - model.latency) & 255;
        first = make_fixed(noise_layers[n], random_range(0, 3), random_range(0, 63), 1, closing + 1,
                           boundary - (k + CROSSING_MAX) * period - 4.0 * model.rx_period, 0);
        second = make_fixed(noise_layers[n], random_range(0, 3), random_range(0, 63), 2, closing,
                            first.not_before, 0);
        first.expect_fate = FATE_ACCEPT;
        second.expect_fate = FATE_ACCEPT;
        model.queue[0].push_back(first);
        model.queue[0].push_back(second);
        wait_until(boundary + 2 * period);
      end

    // stall a stream across closes
    note("same_word: stalled stream on layer 1 across bin closes");
    stream(0, 300, 2.0 * model.rx_period, 8'b0000_0010, 3'b001, 1 - model.latency, 1 - model.latency, 60, $realtime);
    stream(1, 300, 2.0 * model.rx_period, 8'b0000_0010, 3'b001, 1 - model.latency, 1 - model.latency, 60, $realtime);
    settle();
    check_counters("same_word");

    // hit one bin with window 2
    note("same_word: window 2 with hits in one bin, then quiet bins");
    write_register(REG_WINDOW, 16'h0221);
    restart_window("window 2");
    target = frontend_tag();
    send_lead(0, target, 4);
    for (int i = 0; i < 6; i++) begin
      model.queue[0].push_back(make_fixed(random_range(0, 7), random_range(0, 3), random_range(0, 63), random_range(1, 3), target, 0.0, 4));
      model.queue[1].push_back(make_fixed(random_range(0, 7), random_range(0, 3), random_range(0, 63), random_range(1, 3), target, 0.0, 4));
    end
    wait_senders();
    wait_bins(6);
    target = model.bin_estimate($realtime) + 1;
    for (int i = 0; i < 5; i++) begin
      model.queue[0].push_back(make_fixed(random_range(0, 7), random_range(0, 3), random_range(0, 63), random_range(1, 3), target, 0.0, 4));
      model.queue[1].push_back(make_fixed(random_range(0, 7), random_range(0, 3), random_range(0, 63), random_range(1, 3), target, 0.0, 4));
    end
    settle();
    wait_bins(4);
    check_counters("same_word window 2");

    // window 1, three hits in one bin and none in the next
    note("same_word: window 1, three hits in a bin and none in the next");
    write_register(REG_WINDOW, 16'h0220);
    restart_window("window 1");
    for (int round = 0; round < 2; round++) begin
      if (round == 0) begin
        target = frontend_tag();
        send_lead(0, target, 2);
      end else target = model.bin_estimate($realtime) + 1;
      for (int i = (round == 0) ? 1 : 0; i < 3; i++)
        model.queue[0].push_back(make_fixed(random_range(0, 7), random_range(0, 3), random_range(0, 63),
                                            random_range(1, 3), target, 0.0, 4));
      settle();
      wait_bins(2);
    end
    check_counters("same_word window 1");
  endtask

  // mask a noisy pad in each noise memory
  task automatic run_noise();
    localparam int NOISY_LAYER = 2;
    localparam int NOISY_CHIP = 1;
    localparam int NOISY_PAD = 10;
    localparam int STEP = 4;
    localparam int SECOND_LAYER = 5;
    localparam int SECOND_CHIP = 0;
    localparam int SECOND_PAD = 12;
    real start;
    real burst_end;
    real second_start;
    real second_end;
    real mask_off_write;
    real mask_on_write;
    real mask_on_effect;
    note("noise: rate period 1024 cycles, limit 60, noisy pads on layers 2 and 5");
    wait_ready("power-on reset", reset_release_time, READY_CYCLES + 6);
    write_register(REG_RATE_PERIOD, 16'd1);
    write_register(REG_NOISE_LIMIT, 16'd60);
    write_register(REG_WEIGHTS, 16'h0012);
    send_lead(1, frontend_tag(), 0);

    // Plan the whole run. The scan phase is unknown, so hits whose fate
    // depends on it use threshold 3, which has weight 0, and only the
    // counters see them.
    start = $realtime + 100 * period;
    burst_end = start + 3000 * period;
    second_start = start + 6200 * period;
    second_end = second_start + 2800 * period;
    mask_off_write = start + 5750 * period;
    mask_on_write = second_start + 1500 * period;
    mask_on_effect = mask_on_write + 50.0 + 31 * 100.0;

    // queue the first burst
    for (int i = 0; i < 3000 / STEP; i++) begin
      send_item item;
      item = make_record(NOISY_LAYER, NOISY_CHIP, NOISY_PAD, 1, random_range(0, 1), start + i * STEP * period, 2);
      if (i * STEP >= 1400) item.mask_expect = MASK_SURE;
      else if (i * STEP >= 220) begin
        item.threshold = 3;
        item.mask_expect = MASK_MAYBE;
      end
      model.queue[0].push_back(item);
    end

    // pause, then fire slowly
    for (int i = 0; i < 10; i++)
      model.queue[0].push_back(make_record(NOISY_LAYER, NOISY_CHIP, NOISY_PAD, 1, random_range(0, 1),
                                           burst_end + (2300 + 40 * i) * period, 2));

    // queue the second burst
    for (int i = 0; i < 2800 / STEP; i++) begin
      send_item item;
      real at;
      at = second_start + i * STEP * period;
      item = make_record(NOISY_LAYER, NOISY_CHIP, NOISY_PAD, 1, random_range(0, 1), at, 2);
      if (at > mask_on_effect + (WRITE_CYCLES + 20) * period) item.mask_expect = MASK_SURE;
      else if (at > mask_on_effect - 20 * period) begin
        item.threshold = 3;
        item.mask_expect = MASK_MAYBE;
      end
      model.queue[0].push_back(item);
    end
    for (int i = 0; i < 10; i++)
      model.queue[0].push_back(make_record(NOISY_LAYER, NOISY_CHIP, NOISY_PAD, 1, random_range(0, 1),
                                           second_end + (2300 + 40 * i) * period, 2));

    // Add the neighbour, other pads and a second noisy pad in the other
    // noise memory. The second pad fires about once in 10 cycles during
    // the bursts, and slowly after each pause.
    for (int step = 0; step < 12000 / 6; step++) begin
      real at;
      real burst_offset;
      real pause_offset;
      at = start + step * 6 * period;
      burst_offset = (at < second_start) ? (at - start) / period : (at - second_start) / period;
      pause_offset = (at < second_start) ? (at - burst_end) / period : (at - second_end) / period;
      if (step % 4 == 0)
        model.queue[1].push_back(make_record(NOISY_LAYER, NOISY_CHIP, NOISY_PAD + 1, 2, random_range(0, 1), at, 2));
      else if (step % 5 == 2) begin
        send_item item;
        item = make_record(random_range(0, LAYERS - 1), random_range(0, 3), random_range(0, 63),
                           random_range(1, 2), random_range(0, 1), at, 2);
        if (item.layer == NOISY_LAYER && item.chip == NOISY_CHIP && item.pad[5:1] == NOISY_PAD / 2)
          item.pad = item.pad ^ 6'd32;
        if (item.layer == SECOND_LAYER && item.chip == SECOND_CHIP && item.pad[5:1] == SECOND_PAD / 2)
          item.pad = item.pad ^ 6'd32;
        model.queue[1].push_back(item);
      end else if (pause_offset < 0.0) begin
        send_item item;
        item = make_record(SECOND_LAYER, SECOND_CHIP, SECOND_PAD, 1, random_range(0, 1), at, 2);
        if (at < second_start) begin
          if (burst_offset >= 2200.0) item.mask_expect = MASK_SURE;
          else if (burst_offset >= 500.0) begin
            item.threshold = 3;
            item.mask_expect = MASK_MAYBE;
          end
        end else if (at > mask_on_effect + (WRITE_CYCLES + 20) * period) item.mask_expect = MASK_SURE;
        else if (at > mask_on_effect - 20 * period) begin
          item.threshold = 3;
          item.mask_expect = MASK_MAYBE;
        end
        model.queue[1].push_back(item);
      end else if (pause_offset >= 2300.0 && pause_offset < 2700.0 && step % 7 == 0)
        model.queue[1].push_back(make_record(SECOND_LAYER, SECOND_CHIP, SECOND_PAD, 1, random_range(0, 1), at, 2));
    end

    // switch MASK_EN off and on
    note("noise: first burst");
    wait_until(mask_off_write);
    note("noise: MASK_EN off");
    write_register(REG_CTRL, 16'h0002);
    wait_until(mask_on_write);
    if (u_spi.edge32_after($realtime) > mask_on_effect + 0.01) fail("bench: SPI frame late for MASK_EN");
    note("noise: MASK_EN on during the second burst");
    write_register(REG_CTRL, 16'h0006);

    settle();
    check_counters("noise");
    note($sformatf("noise: %0d records of the noisy pads could go either way", model.masked_maybe));
    clear_counters("noise");
    align_in_scan();
  endtask

  // Align the bin timer while noise memory 0 scans. Hits on layer 2 in one
  // rate period make the memory scan at the next step, and a restart in
  // between leaves the timer unaligned until a record arrives 150 cycles
  // into that scan. The aligning hit and a stream on layers 0 to 3 then
  // share the noise queue with the scan commands.
  task automatic align_in_scan();
    real step;
    note("noise: bin timer alignment during a noise scan");
    step = model.step_after($realtime + 100 * period);
    wait_until(step + 30 * period);
    for (int i = 0; i < 4; i++)
      model.queue[0].push_back(make_record(2, random_range(2, 3), random_range(0, 9), 1, random_range(0, 1),
                                           $realtime, 2));
    wait_senders();

    // clear before the next step
    wait_until(step + 150 * period);
    restart_window("restart before a noise scan");
    step += RATE_STEP_CYCLES * period;
    if ($realtime > step + 100 * period) fail("bench: restart ended too late for the noise scan");
    model.scan_from = step + 20 * period;
    model.scan_to = step + 500 * period;
    wait_until(step + 150 * period);
    note($sformatf("noise: aligning record 150 cycles after the step at %0.1f ns, scan running", step));
    send_lead(1, frontend_tag(), 1);

    // Leave the bins around the aligning record free of hits. Their words
    // leave 17 or 18 cycles after the close by the parity of the tx_clk
    // edge, and bins 23 cycles apart alternate, so one aligning edge off by
    // one moves some word out of that range.
    wait_bins(4);
    stream(0, 60, 2.0 * model.rx_period, 8'h0F, 3'b111, 1, 1, 2, $realtime);
    stream(1, 60, 2.0 * model.rx_period, 8'h0F, 3'b111, 1, 1, 2, $realtime);
    settle();
    check_counters("noise alignment in a scan");
  endtask

  // sweep window lengths and restarts
  task automatic run_window();
    real frame_start;
    real effect;
    int distinct;
    note("window: lengths 1 to 8 with restarts, shower start at several layers");
    wait_ready("power-on reset", reset_release_time, READY_CYCLES + 6);

    for (int length = 1; length <= 8; length++) begin
      int latency;
      int ahead;
      latency = random_range(1, 4);
      ahead = random_range((latency == 1) ? 2 : 1, 4);
      write_register(REG_WINDOW, {5'b0, 3'(ahead), 4'(latency), 1'b0, 3'(length - 1)});
      restart_window($sformatf("window %0d, latency %0d, ahead %0d", length, latency, ahead));
      write_register(REG_WEIGHTS, {4'h0, 4'(random_range(1, 15)), 4'(random_range(1, 15)), 4'(random_range(1, 15))});
      write_register(REG_SHOWER_THRESHOLD, 16'(random_range(4, 20 + 10 * length)));
      send_lead(length % 2, frontend_tag(), random_range(0, LAYERS - 1));
      shower_traffic(length + 3, 2 - latency, ahead - 1);
      settle();
    end

    // write WINDOW with bins open
    note("window: WINDOW written while bins are open");
    write_register(REG_WINDOW, 16'h0223);
    restart_window("window 4, latency 2");
    write_register(REG_WEIGHTS, 16'h0321);
    send_lead(0, frontend_tag(), 0);
    fork
      shower_traffic(12, 0, 1);
    join_none
    wait_bins(3);
    write_register(REG_WINDOW, 16'h0331);
    wait_bins(10);
    settle();
    expect_register(REG_WINDOW, 16'h0331, "window");
    effect = u_spi.edge32_after($realtime);
    restart_window("window 2, latency 3");
    check_bin("BIN kept after a restart", effect, effect + WRITE_CYCLES * period);
    send_lead(1, frontend_tag(), 5);
    shower_traffic(6, -1, 2);
    settle();
    check_counters("window");

    // Restart to latency 1 while bins 16 to 19 hold hits, 78 cycles after
    // the alignment so that no close falls inside the write window.
    note("window: restart to a shorter latency while bins 16 to 19 hold hits");
    write_register(REG_WINDOW, 16'h0342);
    restart_window("window 3, latency 4, ahead 3");
    write_register(REG_WINDOW, 16'h0212);
    frame_start = $realtime + 20 * period;
    effect = u_spi.edge32_after(frame_start);
    model.queue[0].push_back(make_fixed(0, 0, 1, 1, 16, effect - 78 * period - 15.0, 0));
    fork
      begin
        while (!model.aligned) @(posedge clk);
        wait_cycles(6);
        for (int tag = 16; tag <= 19; tag++)
          for (int port = 0; port < 2; port++)
            model.queue[port].push_back(make_fixed(random_range(0, LAYERS - 1), random_range(0, 3),
                                                   random_range(0, 63), random_range(1, 3), tag, 0.0, 2));
      end
    join_none
    wait_until(frame_start);
    restart_window("window 3, latency 1");
    send_lead(0, 17, 1);
    for (int tag = 17; tag <= 19; tag++)
      for (int port = 0; port < 2; port++)
        model.queue[port].push_back(make_fixed(random_range(0, LAYERS - 1), random_range(0, 3),
                                               random_range(0, 63), random_range(1, 3), tag, 0.0, 2));
    settle();
    wait_bins(4);
    check_counters("window restart");

    // check the shower search ran
    distinct = 0;
    foreach (model.found_layers[l]) if (model.found_layers[l] != 0) distinct++;
    note($sformatf("window: shower start found in %0d words at %0d layers, missed in %0d",
                   model.words_found, distinct, model.words_seen - model.words_found));
    if (distinct < 3 || model.words_seen == model.words_found)
      fail("bench: shower start search not exercised at three layers");
  endtask

  // send odd and edge records
  task automatic run_records();
    bit [15:0] good_first;
    bit [15:0] bad_first;
    real edge8;
    send_item item;
    note("records: frame errors, malformed records, alignment, window edges");
    wait_ready("power-on reset", reset_release_time, READY_CYCLES + 6);

    // show data with the frame low
    note("records: random data with the frame line low");
    model.idle_noise[0] = 1;
    model.idle_noise[1] = 1;
    wait_cycles(60);
    model.idle_noise[0] = 0;
    model.idle_noise[1] = 0;
    wait_cycles(4);

    // set each reserved bit
    note("records: malformed records before alignment");
    for (int index = 0; index < 12; index++) begin
      item = make_fixed(random_range(0, LAYERS - 1), random_range(0, 3), random_range(0, 63),
                        random_range(1, 3), random_range(0, 255), 0.0, 2);
      if (index < 3) item.reserved_high[index] = 1;
      else if (index < 11) item.reserved_low[index - 3] = 1;
      else item.threshold = 0;
      item.expect_fate = FATE_MALFORMED;
      model.queue[index % 2].push_back(item);
    end
    wait_senders();

    // break the pairing table
    note("records: frame line errors");
    good_first = {3'd1, 2'd2, 6'd9, 2'd2, 3'd0};
    bad_first = {3'd1, 2'd2, 6'd9, 2'd0, 3'd0};
    model.queue[1].push_back(make_raw(1'b1, good_first));
    model.queue[1].push_back(make_raw(1'b1, bad_first));
    model.queue[1].push_back(make_raw(1'b0, 16'h3300));
    model.queue[0].push_back(make_raw(1'b1, good_first));
    model.queue[0].push_back(make_raw(1'b1, good_first ^ 16'h0200));
    model.queue[0].push_back(make_raw(1'b1, good_first | 16'h0004));
    model.queue[0].push_back(make_raw(1'b0, 16'h4400));
    wait_senders();
    model.queue[1].push_back(make_raw(1'b0, good_first));
    model.queue[1].push_back(make_raw(1'b0, 16'h5500));
    wait_senders();
    if (model.aligned) fail("bench: a record aligned the timer too early");
    check_counters("records before alignment");
    expect_register(REG_STATUS, STATUS_READY, "records before alignment");
    expect_register(REG_BIN, 16'h0000, "records before alignment");

    // align across the tag wrap
    note("records: the first good record aligns the timer at tag 0xfd");
    send_lead(0, 8'hFD, 2);
    expect_register(REG_STATUS, STATUS_READY | STATUS_ALIGNED, "records after alignment");
    edge8 = u_spi.edge8_after($realtime);
    check_bin("records after alignment", edge8, edge8 + READ_CYCLES * period);

    // replace a held bad beat
    note("records: a good record after a discarded first beat");
    model.queue[1].push_back(make_raw(1'b1, bad_first));
    model.queue[1].push_back(make_raw(1'b1, {3'd4, 2'd1, 6'd7, 2'd3, 3'd0}));
    item = make_raw(1'b0, 16'h0000);
    item.raw_tag_relative = 1;
    item.tag_offset = 0;
    item.expect_fate = FATE_ACCEPT;
    model.queue[1].push_back(item);
    wait_senders();

    // probe edges of three windows
    edge_tags("window 4, latency 2, ahead 2");
    settle();
    write_register(REG_WINDOW, 16'h07F7);
    restart_window("window 8, latency 15, ahead 7");
    send_lead(1, frontend_tag(), 3);
    edge_tags("window 8, latency 15, ahead 7");

    // Keep hits in the newest and the oldest open bin, so that all 31 flags
    // from the leaving bin to the newest bin are live at every close.
    note("records: newest and oldest open bins for 40 bins");
    for (int b = 0; b < 40; b++) begin
      wait_bin_phase(3);
      model.queue[0].push_back(make_record(random_range(0, LAYERS - 1), random_range(0, 3), random_range(0, 63),
                                           random_range(1, 3), model.ahead, $realtime, 0));
      model.queue[1].push_back(make_record(random_range(0, LAYERS - 1), random_range(0, 3), random_range(0, 63),
                                           random_range(1, 3), 1 - model.latency, $realtime, 0));
    end
    stream(0, 60, 4.0 * model.rx_period, 8'hFF, 3'b111, -12, 5, 2, $realtime);
    settle();
    write_register(REG_WINDOW, 16'h0000);
    restart_window("window 1, latency 0, ahead 0");
    send_lead(0, frontend_tag(), 5);
    edge_tags("window 1, latency 0, ahead 0");
    settle();
    check_counters("records");
  endtask

  // walk the register map
  task automatic run_spi();
    bit [6:0] writable[6];
    bit [15:0] defaults[6];
    bit [6:0] unused[14];
    bit [15:0] value;
    real frame_start;
    note("spi: first frames right after the reset");

    // read in the first frames
    // After power-on the first frame may start 100 ns after rst_n rises.
    fork
      wait_ready("power-on reset", reset_release_time, READY_CYCLES + 6);
      begin
        #(100.0);
        expect_register(REG_STATUS, STATUS_TX_BUSY, "first frame after reset");
        expect_register(REG_ID, ID_VALUE, "second frame after reset");
      end
    join

    // read reset values
    note("spi: reset values");
    for (int address = 0; address <= 7; address++)
      expect_register(7'(address), model.register_value(7'(address)), "reset value");
    for (int address = REG_RECORDS; address <= REG_DROP_OVERFLOW; address++)
      expect_register(7'(address), 16'h0000, "reset value");
    expect_register(REG_STATUS, STATUS_READY, "reset value");
    expect_register(REG_MBIST_RESULT, 16'h0000, "reset value");
    expect_register(REG_BIN, 16'h0000, "reset value");

    // write and read every RW register
    note("spi: read and write of every RW register");
    writable = '{REG_CTRL, REG_WINDOW, REG_WEIGHTS, REG_SHOWER_THRESHOLD, REG_NOISE_LIMIT, REG_RATE_PERIOD};
    defaults = '{CTRL_RESET, WINDOW_RESET, WEIGHTS_RESET, SHOWER_THRESHOLD_RESET, NOISE_LIMIT_RESET, RATE_PERIOD_RESET};
    for (int pattern = 0; pattern < 4; pattern++) begin
      foreach (writable[i]) begin
        case (pattern)
          0: value = 16'hFFFF;
          1: value = 16'($urandom);
          2: value = 16'h0000;
          default: value = defaults[i];
        endcase
        if (writable[i] == REG_CTRL) value[0] = 0;
        write_register(writable[i], value);
      end
      foreach (writable[i])
        expect_register(writable[i], model.register_value(writable[i]), "read back");
    end

    // write read-only registers
    note("spi: read-only registers ignore writes");
    write_register(REG_ID, 16'hFFFF);
    write_register(REG_STATUS, 16'hFFFF);
    write_register(REG_MBIST_RESULT, 16'hFFFF);
    write_register(REG_BIN, 16'hFFFF);
    expect_register(REG_ID, ID_VALUE, "read-only");
    expect_register(REG_STATUS, STATUS_READY, "read-only");
    expect_register(REG_MBIST_RESULT, 16'h0000, "read-only");
    expect_register(REG_BIN, 16'h0000, "read-only");

    // write unused addresses and aliases
    note("spi: unused addresses read 0 and ignore writes");
    unused = '{7'h41, 7'h42, 7'h43, 7'h24, 7'h25, 7'h26, 7'h07, 7'h0E, 7'h0F, 7'h13, 7'h1F, 7'h30, 7'h50, 7'h7F};
    for (int i = 0; i < 8; i++) write_register(unused[i], (unused[i] == 7'h41) ? 16'h0000 : 16'hFFFE);
    foreach (unused[i]) expect_register(unused[i], 16'h0000, "unused address");
    foreach (writable[i]) expect_register(writable[i], model.register_value(writable[i]), "after unused writes");

    // count and clear on write
    note("spi: counters and their clear on write");
    send_lead(0, frontend_tag(), 1);
    for (int i = 0; i < 10; i++) begin
      send_item item;
      int difference;
      wait_bin_phase(3);
      difference = (i < 3) ? 0 : (i < 5) ? -model.latency : (i < 7) ? model.ahead + 1 : 0;
      item = make_record(random_range(0, LAYERS - 1), random_range(0, 3), random_range(0, 63),
                         random_range(1, 3), difference, $realtime, 0);
      if (i >= 7) item.reserved_low = 8'h80;
      model.queue[i % 2].push_back(item);
      wait_cycles(6);
    end
    settle();
    check_counters("spi counters");
    for (int address = REG_RECORDS; address <= REG_DROP_OVERFLOW; address++)
      write_register(7'(address), 16'($urandom));
    check_counters("spi counters cleared");

    // cut frames short
    note("spi: frames cut short by spi_cs_n");
    u_spi.transfer(1'b0, REG_WEIGHTS, 16'h0ABC, value, 31);
    u_spi.transfer(1'b0, REG_WEIGHTS, 16'h0ABC, value, 8);
    u_spi.transfer(1'b1, REG_ID, 16'h0000, value, 20);
    expect_register(REG_WEIGHTS, WEIGHTS_RESET, "after cut frames");
    expect_register(REG_ID, ID_VALUE, "after cut frames");

    // reset inside a write frame
    note("spi: core reset in the middle of a write frame");
    write_register(REG_SHOWER_THRESHOLD, 16'h1234);
    frame_start = u_spi.cs_rise_time + 100.0;
    fork
      begin
        wait_until(frame_start + 50.0 + 11 * 100.0 + 20.0);
        chip_reset(RESET_MIN_NS);
      end
      u_spi.transfer(1'b0, REG_WEIGHTS, 16'h0456, value);
    join
    model.register_written(REG_WEIGHTS, 16'h0456, u_spi.edge32_time);
    wait_ready("reset in a frame", reset_release_time, READY_CYCLES + 6);
    expect_register(REG_WEIGHTS, 16'h0456, "write frame across a reset");
    expect_register(REG_SHOWER_THRESHOLD, SHOWER_THRESHOLD_RESET, "after a reset in a frame");
    expect_register(REG_ID, ID_VALUE, "after a reset in a frame");

    // write in the first frame
    note("spi: write in the first frame after a reset");
    chip_reset(RESET_MIN_NS);
    fork
      wait_ready("reset before a frame", reset_release_time, READY_CYCLES + 6);
      begin
        write_register(REG_WEIGHTS, 16'h0ABC);
        expect_register(REG_WEIGHTS, 16'h0ABC, "first frame after a reset");
      end
    join

    // restart from CTRL
    note("spi: restart bit");
    restart_window("restart from SPI");
    expect_register(REG_CTRL, CTRL_RESET, "after restart");
    expect_register(REG_STATUS, STATUS_READY, "after restart");
  endtask

  // test the memories around traffic
  task automatic run_mbist();
    note("mbist: memory test between traffic, a reset inside the test");
    wait_ready("power-on reset", reset_release_time, READY_CYCLES + 6);
    expect_register(REG_MBIST_RESULT, 16'h0000, "mbist before the test");

    // fill window 8, then test
    write_register(REG_WINDOW, 16'h0227);
    restart_window("window 8");
    send_lead(0, frontend_tag(), 3);
    stream(0, 200, 4.0 * model.rx_period, 8'hFF, 3'b111, 0, 1, 2, $realtime);
    stream(1, 200, 4.0 * model.rx_period, 8'hFF, 3'b111, 0, 1, 2, $realtime);
    wait_senders();
    wait_bins(model.ahead + model.latency + 1);
    memory_test("memory test after traffic");
    memory_test_exit("memory test exit");

    // check sums restart from 0
    send_lead(1, frontend_tag(), 6);
    stream(0, 100, 4.0 * model.rx_period, 8'hFF, 3'b111, 0, 1, 2, $realtime);
    stream(1, 100, 4.0 * model.rx_period, 8'hFF, 3'b111, 0, 1, 2, $realtime);
    settle();
    check_counters("mbist traffic");

    // reset during the test
    note("mbist: core reset in the middle of the memory test");
    mbist_en = 1;
    model.stop_timer($realtime, $realtime + 4 * period, FLIGHT_CYCLES * period);
    wait_cycles(random_range(1500, 3000));
    fork
      chip_reset(RESET_MIN_NS);
      begin
        #40.0;
        mbist_en = 0;
      end
    join
    wait_ready("reset in the memory test", reset_release_time, READY_CYCLES + 6);
    expect_register(REG_STATUS, STATUS_READY, "after a reset in the memory test");
    expect_register(REG_MBIST_RESULT, 16'h0000, "after a reset in the memory test");

    // fail every macro, then keep the result until the next test
    blocked_memory_test("memory test with the macros blocked");
    memory_test_exit("blocked memory test exit", 1);

    // test again in traffic, then traffic
    memory_test_in_traffic("memory test in traffic");
    memory_test_exit("memory test in traffic exit");
    send_lead(0, frontend_tag(), 1);
    stream(0, 100, 4.0 * model.rx_period, 8'hFF, 3'b111, 0, 1, 2, $realtime);
    stream(1, 100, 4.0 * model.rx_period, 8'hFF, 3'b111, 0, 1, 2, $realtime);
    settle();
    check_counters("mbist");
  endtask

  // Cut frames and SCK edges while spi_cs_n is high reset only the SPI
  // shift logic. The traffic goes on, the register keeps its value, and a
  // frame after the minimum gap is taken.
  task automatic frame_resets_in_traffic();
    int cut_edges[4] = '{1, 8, 16, 31};
    bit [15:0] value;
    note("resets: spi_cs_n alone in traffic");
    foreach (cut_edges[i]) u_spi.transfer(1'b0, REG_NOISE_LIMIT, 16'h0123, value, cut_edges[i]);
    u_spi.transfer(1'b1, REG_RECORDS, 16'h0000, value, 12);
    u_spi.clock_without_frame(40);
    expect_register(REG_NOISE_LIMIT, model.reg_noise_limit, "after frames cut in traffic");
    write_register(REG_NOISE_LIMIT, 16'h0123);
    expect_register(REG_NOISE_LIMIT, 16'h0123, "frame after spi_cs_n in traffic");
  endtask

  // Place an SCK edge against a reset: inside it, in the hand-over clear of
  // up to 5 cycles after it, or after that clear.
  typedef enum int {EDGE_BEFORE, EDGE_IN_RESET, EDGE_IN_CLEAR, EDGE_AFTER} edge_place_t;

  function automatic edge_place_t edge_place(real edge_time, real fall, real rise);
    if (edge_time < fall) return EDGE_BEFORE;
    if (edge_time <= rise) return EDGE_IN_RESET;
    if (edge_time <= rise + (HANDOVER_CYCLES + 1) * period) return EDGE_IN_CLEAR;
    return EDGE_AFTER;
  endfunction

  // Reset in each cycle of a write's hand-over into the core, and with its
  // 32nd edge inside the reset or the hand-over clear after it. A write
  // whose 32nd edge comes before rst_n falls or while it is low is lost, one
  // in the clear may be lost, and one after the clear is taken.
  task automatic write_handover_resets();
    int offsets[$] = '{-18, -17, -16, -14, -12, -11, -8, -4, -3, -2, -1, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12};
    note("resets: rst_n in each cycle of a write's hand-over");
    foreach (offsets[i]) begin
      bit [15:0] value;
      real edge32;
      real fall;
      edge_place_t place;
      bit good;
      edge32 = u_spi.edge32_after($realtime);
      fall = edge32 + offsets[i] * period + 0.25;
      place = edge_place(edge32, fall, fall + RESET_MIN_NS);
      fork
        begin
          wait_until(fall);
          chip_reset(RESET_MIN_NS);
        end
        u_spi.transfer(1'b0, REG_WEIGHTS, 16'h0A5A, value);
      join
      read_register(REG_WEIGHTS, value);
      case (place)
        EDGE_AFTER: good = value == 16'h0A5A;
        EDGE_IN_CLEAR: good = value == 16'h0A5A || value == WEIGHTS_RESET;
        default: good = value == WEIGHTS_RESET;
      endcase
      if (!good)
        fail($sformatf("write with rst_n falling %0d cycles after its 32nd edge reads 0x%04x", offsets[i], value));
      if (value == 16'h0A5A) model.register_written(REG_WEIGHTS, value, u_spi.edge32_time);
    end
  endtask

  // Reset in each cycle of a read's hand-over into the core, in each SCK
  // cycle until the 16th edge loads the read data, and with its 8th edge
  // inside the reset or the hand-over clear. A read whose 8th edge falls
  // while rst_n is low returns 0, and one cut between its 8th and 16th edges
  // or in the clear may return 0.
  task automatic read_handover_resets();
    int offsets[$] = '{-18, -17, -16, -14, -12, -11, -8, -4, -1, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11,
                       23, 35, 46, 58, 69, 81, 92};
    note("resets: rst_n in each cycle of a read's hand-over");
    foreach (offsets[i]) begin
      bit [15:0] value;
      real edge8;
      real edge16;
      real fall;
      edge_place_t place;
      bit good;
      edge8 = u_spi.edge8_after($realtime);
      edge16 = u_spi.edge_after($realtime, 16);
      fall = edge8 + offsets[i] * period + 0.25;
      place = edge_place(edge8, fall, fall + RESET_MIN_NS);
      fork
        begin
          wait_until(fall);
          chip_reset(RESET_MIN_NS);
        end
        read_register(REG_ID, value);
      join
      case (place)
        EDGE_IN_RESET: good = value == 16'h0000;
        EDGE_IN_CLEAR: good = value == 16'h0000 || value == ID_VALUE;
        EDGE_BEFORE: good = value == ID_VALUE || (value == 16'h0000 && fall < edge16);
        default: good = value == ID_VALUE;
      endcase
      if (!good)
        fail($sformatf("read with rst_n falling %0d cycles after its 8th edge returns 0x%04x", offsets[i], value));
    end
  endtask

  // A bin without hits leaves 17 or 18 cycles after its close, so resets 10
  // to 19 cycles after the close fall in each cycle of its word's hand-over
  // to clk_half and of its three beats. The word is cut or sent whole.
  task automatic word_handover_resets();
    note("resets: rst_n in each cycle of a trigger word's hand-over");
    for (int k = 10; k <= 19; k++) begin
      send_lead(random_range(0, 1), frontend_tag(), random_range(0, LAYERS - 1));
      wait_until(model.close_from(model.pin_align_time) + k * period + 0.25);
      chip_reset(RESET_MIN_NS);
      wait_ready($sformatf("reset %0d cycles after a close", k), reset_release_time, READY_CYCLES + 6);
    end
  endtask

  // reset in traffic and crossings
  task automatic run_resets();
    bit [15:0] value;
    real effect;
    note("resets: rst_n and spi_cs_n alone in traffic, together, and in each cycle of the crossings");
    wait_ready("power-on reset", reset_release_time, READY_CYCLES + 6);
    send_lead(0, frontend_tag(), 0);

    // cut frames, then reset at a random point
    stream(0, 1000, 2.0 * model.rx_period, 8'hFF, 3'b111, 0, 1, 2, $realtime);
    stream(1, 1000, 2.0 * model.rx_period, 8'hFF, 3'b111, 0, 1, 2, $realtime);
    wait_cycles(100);
    frame_resets_in_traffic();
    wait_cycles(random_range(50, 300));
    #(random_range(0, 8695) / 1000.0);
    reset_round("reset at a random point");

    // reset after a second beat
    for (int step = 0; step < 8; step++) begin
      stream(0, 100, 2.0 * model.rx_period, 8'hFF, 3'b111, 0, 1, 2, $realtime);
      stream(1, 100, 2.0 * model.rx_period, 8'hFF, 3'b111, 0, 1, 2, $realtime);
      wait_cycles(random_range(60, 120));
      @(posedge rx_clk iff (rx_a_frame === 1'b0 && model.sender_busy[0] === 1'b0));
      #(step * period / 2.0 + 0.25);
      reset_round($sformatf("reset %0d half cycles after a second beat", step));
    end

    // resets across the SPI and trigger hand-overs
    write_handover_resets();
    read_handover_resets();
    wait_ready("reset in a read", reset_release_time, READY_CYCLES + 6);
    word_handover_resets();

    // Restart in full traffic, with its 32nd edge 6 cycles into a bin so
    // that no close falls inside the write window.
    note("resets: restart in full traffic");
    send_lead(0, frontend_tag(), 3);
    stream(0, 300, 2.0 * model.rx_period, 8'hFF, 3'b111, 0, 1, 2, $realtime);
    stream(1, 300, 2.0 * model.rx_period, 8'hFF, 3'b111, 0, 1, 2, $realtime);
    wait_cycles(150);
    do @(posedge clk); while (model.bin_phase(u_spi.edge32_after($realtime)) != 6);
    restart_window("restart in traffic");

    // Restart 11 cycles after an aligning record, on each layer in turn.
    // No bin closes before the restart, so the record is the only hit in
    // flight and the drain must still finish.
    note("resets: restart in the first bin after alignment, on each layer");
    for (int layer = 0; layer < LAYERS; layer++) begin
      effect = u_spi.edge32_after($realtime);
      model.queue[layer % 2].push_back(make_fixed(layer, random_range(0, 3), random_range(0, 63), random_range(1, 3),
                                                  frontend_tag(), effect - 13 * period, 0));
      restart_window($sformatf("restart behind a record on layer %0d", layer));
    end
    send_lead(1, frontend_tag() + 40, 6);
    stream(0, 30, 2.0 * model.rx_period, 8'hFF, 3'b111, 0, 1, 2, $realtime);
    stream(1, 30, 2.0 * model.rx_period, 8'hFF, 3'b111, 0, 1, 2, $realtime);
    settle();
    check_counters("restart in traffic");

    // reset with a cut frame
    note("resets: rst_n together with a frame cut by spi_cs_n");
    send_lead(1, frontend_tag(), 2);
    stream(0, 200, 2.0 * model.rx_period, 8'hFF, 3'b111, 0, 1, 2, $realtime);
    stream(1, 200, 2.0 * model.rx_period, 8'hFF, 3'b111, 0, 1, 2, $realtime);
    wait_cycles(random_range(100, 200));
    fork
      u_spi.transfer(1'b0, REG_SHOWER_THRESHOLD, 16'h0777, value, 17);
      begin
        wait_until(u_spi.frame_start_time + 50.0 + 16 * 100.0 + 100.0);
        chip_reset(RESET_MIN_NS);
      end
    join
    wait_ready("rst_n with spi_cs_n", reset_release_time, READY_CYCLES + 6);
    expect_register(REG_SHOWER_THRESHOLD, SHOWER_THRESHOLD_RESET, "frame cut with a reset");
    reset_round("reset after the cut frame");
    check_counters("resets");

    // Enter shift mode while the timer is not aligned, so that no word is
    // due. Shift mode scrambles every register, so only tx_busy is judged
    // there and a reset brings the chip back.
    note("resets: scan shift mode, then a reset");
    chip_reset(RESET_MIN_NS);
    wait_ready("reset before shift mode", reset_release_time, READY_CYCLES + 6);
    model.chip_in_reset = 1;
    u_spi.checking = 0;
    test_mode = 1;
    scan_en = 1;
    repeat (4) @(posedge clk);
    repeat (40) begin
      @(posedge clk);
      if (tx_busy !== 1'b1) fail("tx_busy low in shift mode");
    end
    scan_en = 0;
    test_mode = 0;
    repeat (4) @(posedge clk);
    chip_reset(RESET_MIN_NS);
    u_spi.checking = 1;
    wait_ready("reset after shift mode", reset_release_time, READY_CYCLES + 6);
    send_lead(0, frontend_tag(), 4);
    stream(0, 40, 2.0 * model.rx_period, 8'hFF, 3'b111, 0, 1, 2, $realtime);
    settle();
    check_counters("after shift mode");
  endtask

  // overflow a FIFO
  task automatic run_overflow();
    note("overflow: both senders ignore tx_busy, every hit on layer 0");
    wait_ready("power-on reset", reset_release_time, READY_CYCLES + 6);
    write_register(REG_WEIGHTS, 16'h0001);
    write_register(REG_WINDOW, 16'h0340);
    restart_window("window 1, latency 4, ahead 3");
    send_lead(0, frontend_tag(), 0);

    // Which records overflow is not known ahead, so each bin's word decides
    // how many of its records were kept.
    model.honour_busy[0] = 0;
    model.honour_busy[1] = 0;
    for (int port = 0; port < 2; port++)
      for (int i = 0; i < 1400; i++) begin
        send_item item;
        item = make_record(0, random_range(0, 3), random_range(0, 63), 1, 1, $realtime + i * 2.0 * model.rx_period, 40);
        item.may_overflow = 1;
        model.queue[port].push_back(item);
      end
    wait_senders();
    model.honour_busy[0] = 1;
    model.honour_busy[1] = 1;
    settle();
    check_counters("overflow");
    if (model.expect_overflow == 0) fail("overflow: no record was discarded at a full FIFO");
    note($sformatf("overflow: %0d records discarded at a full FIFO", model.expect_overflow));
    clear_counters("overflow");
  endtask

  // start and end a run

  // Hold the power-on reset for its minimum length with both clocks running.
  task automatic power_on_reset();
    rst_n = 0;
    wait_until(((model.clock_phase > rx_phase) ? model.clock_phase : rx_phase) + RESET_MIN_NS);
    rst_n = 1;
    powered = 1;
    reset_release_time = $realtime;
    model.core_released(reset_release_time);
    u_spi.checking = 1;
    $display("RESET 0 %0d", model.cycle_at(reset_release_time));
  endtask

  task automatic finish_run();
    if (model.words_seen > 0) begin
      note($sformatf("%0d trigger words checked, %0d with a shower start", model.words_seen, model.words_found));
      $display("FIGURE trigger_latency_cycles %0d", model.worst_latency);
      note($sformatf("%0d words timed from the interface's aligning edge, %0d of them with that edge exact, %0d without hits",
                     model.timed_words, model.exact_words, model.quiet_words));
    end
    note($sformatf("%0d records sent, %0d discarded while not ready, %0d SPI frames",
                   model.sent_records[0] + model.sent_records[1], model.discarded, u_spi.frames));
    if (model.late_changes > 0)
      note($sformatf("%0d synchronizer changes passed one edge late, %0d of them on an aligning record",
                     model.late_changes, model.late_aligns));
    $display("END %0d", model.cycle_at($realtime));
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    real high;
    scan_en = 0;
    test_mode = 0;
    mbist_en = 0;
    rst_n = 0;
    clk = 0;
    rx_clk = 0;

    // read the settings
    test_name = "workload";
    seed = 0;
    period = 8.696;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period));

    // Seed only on request, so that a simulator's own reseeding still varies the stimulus.
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    period = $rtoi(period * 1000.0 + 0.5) / 1000.0;
    model.period = period;
    model.clock_phase = 1.0 + period;
    rx_phase = 1.0 + random_range(1, 8999) / 1000.0;
    frontend_base = random_range(0, 255);

    // Give each run about twice its normal length before the watchdog ends it.
    case (test_name)
      "idle": watchdog_ns = 100.0e3;
      "partial", "overflow", "idle_after": watchdog_ns = 200.0e3;
      "quiet": watchdog_ns = 1500.0e3;
      "workload", "one_layer", "same_word", "records": watchdog_ns = 250.0e3;
      "noise": watchdog_ns = 300.0e3;
      "mbist": watchdog_ns = 500.0e3;
      "resets": watchdog_ns = 1200.0e3;
      "window": watchdog_ns = 600.0e3;
      default: watchdog_ns = 900.0e3;
    endcase
    note($sformatf("test %s, seed %s, clk %0.3f ns, rx_clk phase %0.3f ns", test_name,
                   (seed != 0) ? $sformatf("%0d", seed) : "of the simulator", period, rx_phase));

    // start the clocks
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
        #(watchdog_ns);
        fail("watchdog: run did not finish");
      end
    join_none

    power_on_reset();
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "idle_after": run_idle_after();
      "partial": run_partial();
      "one_layer": run_one_layer();
      "same_word": run_same_word();
      "noise": run_noise();
      "window": run_window();
      "records": run_records();
      "spi": run_spi();
      "mbist": run_mbist();
      "resets": run_resets();
      "overflow": run_overflow();
      "quiet": run_quiet();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end
endmodule
