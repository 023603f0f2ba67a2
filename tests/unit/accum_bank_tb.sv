// Accumulation bank unit testbench

`timescale 1ns/1ps

module accum_bank_tb;

  localparam real PERIOD_NS = 8.696;
  localparam int CREDITS = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hit_valid = 1'b0;
  logic        hit_half = 1'b0;
  logic [7:0]  hit_bin = '0;
  logic [1:0]  hit_threshold = '0;
  logic        marker = 1'b0;
  logic        flush = 1'b0;
  logic        sweep_start = 1'b0;
  logic [2:0]  window_len = 3'd1;
  logic [7:0]  close_bin = '0;
  logic [3:0]  weight_1 = 4'd1;
  logic [3:0]  weight_2 = 4'd2;
  logic [3:0]  weight_3 = 4'd3;
  logic        release_credit;
  logic        done;
  logic [19:0] layer_sum;
  logic        busy;
  logic        reporting;
  logic        sweeping;
  logic        occupied;
  logic        bist_fail;

  always #(PERIOD_NS / 2.0) clk = !clk;

  accum_bank dut (
    .clk           (clk),
    .clk_memory    (clk),
    .clk_mbist     (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .mem_block     (!rst_n),
    .hit_valid     (hit_valid),
    .hit_half      (hit_half),
    .hit_bin       (hit_bin),
    .hit_threshold (hit_threshold),
    .marker        (marker),
    .flush         (flush),
    .sweep_start   (sweep_start),
    .window_len    (window_len),
    .close_bin     (close_bin),
    .weight_1      (weight_1),
    .weight_2      (weight_2),
    .weight_3      (weight_3),
    .release_credit(release_credit),
    .done          (done),
    .layer_sum     (layer_sum),
    .busy          (busy),
    .reporting     (reporting),
    .sweeping      (sweeping),
    .occupied      (occupied),
    .bist_enable   (1'b0),
    .bist_read     (1'b0),
    .bist_write    (1'b0),
    .bist_addr     (9'd0),
    .bist_data     (32'd0),
    .bist_compare  (1'b0),
    .bist_clear    (1'b0),
    .bist_fail     (bist_fail)
  );

  // Reference model
  int counts [512][3];
  int sums [2][3];
  int expected_sums [$];
  int expected_bins [$];
  int queued_ahead = -1;
  int errors = 0;
  int credits = 0;
  int dones = 0;
  int markers = 0;

  function automatic int weighted_total();
    int total = 0;
    for (int half = 0; half < 2; half++) begin
      total += int'(weight_1) * sums[half][0] + int'(weight_2) * sums[half][1] + int'(weight_3) * sums[half][2];
    end
    return total;
  endfunction

  function automatic void model_clear();
    for (int word = 0; word < 512; word++) begin
      for (int threshold = 0; threshold < 3; threshold++) begin
        counts[word][threshold] = 0;
      end
    end
    for (int half = 0; half < 2; half++) begin
      for (int threshold = 0; threshold < 3; threshold++) begin
        sums[half][threshold] = 0;
      end
    end
  endfunction

  // Count credits and check results
  // Outputs are judged only once reset has acted on the random start state.
  always @(posedge clk) begin : check_results
    int expected;
    int bin;
    if (rst_n && release_credit) begin
      credits--;
    end
    if (rst_n && done) begin
      dones++;
      if (expected_sums.size() == 0) begin
        $display("ERROR: done without a marker");
        errors++;
      end else begin
        expected = expected_sums.pop_front();
        bin = expected_bins.pop_front();
        if (int'(layer_sum) != expected) begin
          $display("ERROR: close %0d (bin %0d) layer sum %0d, expected %0d", dones, bin, layer_sum, expected);
          errors++;
        end
      end
    end
  end

  // Record the hits queued ahead of each close
  // Taken from the queue itself as the bank registers its marker, so the record does not depend on the count
  // that the bank keeps for the wait.
  always @(posedge clk) begin
    if (rst_n && dut.close_request) begin
      queued_ahead = int'(dut.queue_count) - int'(dut.queue_pop);
    end
  end

  // Check the report of empty flags
  // occupied loads with the occupancy flags, so it must show a set flag on every edge once reset has acted,
  // including the edges of a flush and of the close that clears the last flag.
  int flags_errors = 0;

  always @(negedge clk) begin
    if (rst_n && occupied !== (dut.flags != '0)) begin
      if (flags_errors < 4) begin
        $display("ERROR: occupied is %b with flags %h", occupied, dut.flags);
      end
      flags_errors++;
      errors++;
    end
  end

  task automatic expect_occupied(input logic expected, input string step);
    if (occupied !== expected) begin
      $display("ERROR: %s: occupied is %b, expected %b", step, occupied, expected);
      errors++;
    end
  endtask

  // Drive one cycle
  // Inputs change on the falling edge, clear of the rising edge that the gated clocks see.
  task automatic drive(input logic valid, input int word, input int threshold, input logic close, input int bin);
    while (valid && credits >= CREDITS) begin
      @(negedge clk);
      hit_valid = 1'b0;
      marker = 1'b0;
    end
    if (close) begin
      int leaving = (bin - int'(window_len) - 1) & 8'hFF;
      for (int half = 0; half < 2; half++) begin
        for (int threshold = 0; threshold < 3; threshold++) begin
          sums[half][threshold] += counts[half * 256 + bin][threshold];
          sums[half][threshold] -= counts[half * 256 + leaving][threshold];
          counts[half * 256 + leaving][threshold] = 0;
        end
      end
      expected_sums.push_back(weighted_total());
      expected_bins.push_back(bin);
      markers++;
    end
    if (valid) begin
      if (counts[word][threshold - 1] < 1023) begin
        counts[word][threshold - 1]++;
      end
      credits++;
    end
    @(negedge clk);
    hit_valid = valid;
    hit_half = 1'(word >> 8);
    hit_bin = 8'(word);
    hit_threshold = 2'(threshold);
    marker = close;
    if (close) begin
      close_bin = 8'(bin);
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      hit_valid = 1'b0;
      marker = 1'b0;
    end
  endtask

  task automatic wait_quiet();
    int guard = 0;
    idle(1);
    while ((busy || expected_sums.size() != 0) && guard < 2000) begin
      idle(1);
      guard++;
    end
    if (guard == 2000) begin
      $display("ERROR: bank never went quiet");
      errors++;
    end
  endtask

  // Compare every word with the model
  task automatic check_memory(input string step);
    int mismatches = 0;
    for (int word = 0; word < 512; word++) begin
      logic [31:0] stored = dut.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word];
      logic [31:0] expected = {2'b00, 10'(counts[word][2]), 10'(counts[word][1]), 10'(counts[word][0])};
      if (stored !== expected) begin
        if (mismatches < 4) begin
          $display("ERROR: %s word %0d holds %h, expected %h", step, word, stored, expected);
        end
        mismatches++;
      end
    end
    errors += mismatches;
    $display("%s: memory checked, %0d mismatches", step, mismatches);
  endtask

  // Close bins with hits
  task automatic close_run(input int first_bin, input int closes, input int hits_per_bin, input int spread);
    int bin = first_bin;
    for (int close = 0; close < closes; close++) begin
      for (int hit = 0; hit < hits_per_bin; hit++) begin
        int hit_bin_ahead = (bin + 1 + $urandom_range(0, spread)) & 8'hFF;
        int word = $urandom_range(0, 1) * 256 + hit_bin_ahead;
        drive(1'b1, word, $urandom_range(1, 3), 1'b0, 0);
      end
      bin = (bin + 1) & 8'hFF;
      drive(1'b1, $urandom_range(0, 1) * 256 + ((bin + 1) & 8'hFF), $urandom_range(1, 3), 1'b1, bin);
      idle($urandom_range(0, 3));
    end
  endtask

  // Close a bin with hits queued ahead of its marker
  // The close before it holds hits in both its own and its leaving bin, so its four window commands stop the
  // issue slot and the hits of the next bin that arrive at one per cycle stay queued until the next marker.
  // Idle cycles during the stop and the empty marker cycle set how many are left, and every one of them is of
  // the closing bin, so a window read that starts early misses the last one.
  task automatic queued_close(input int first_bin, input int gaps, input int expected_ahead);
    int closing = first_bin + 3;
    int sent = 0;
    string label = $sformatf("hits queued ahead of the marker, bin %0d", closing);
    $display("%s", label);
    window_len = 3'd1;
    idle(2);

    // Fill the bin that leaves at the stopping close
    drive(1'b1, first_bin, 1, 1'b0, 0);
    drive(1'b1, 256 + first_bin, 3, 1'b0, 0);
    drive(1'b0, 0, 1, 1'b1, first_bin);
    wait_quiet();
    drive(1'b0, 0, 1, 1'b1, first_bin + 1);
    wait_quiet();

    // Stop the issue slot with four window commands
    drive(1'b1, first_bin + 2, 2, 1'b0, 0);
    drive(1'b1, 256 + first_bin + 2, 1, 1'b0, 0);
    idle(2);
    drive(1'b0, 0, 1, 1'b1, first_bin + 2);

    // Send hits of the closing bin until the close has reported
    repeat (gaps) begin
      idle(1);
    end
    while (!reporting) begin
      drive(1'b1, 256 * (sent % 2) + closing, 1 + sent % 3, 1'b0, 0);
      sent++;
    end
    queued_ahead = -1;
    drive(1'b0, 0, 1, 1'b1, closing);
    wait_quiet();

    // Check that the case queued what it meant to
    $display("close of bin %0d: hits queued ahead %0d", closing, queued_ahead);
    if (queued_ahead != expected_ahead) begin
      $display("ERROR: close of bin %0d had %0d hits queued ahead, expected %0d", closing, queued_ahead, expected_ahead);
      errors++;
    end

    // Let both bins leave the window
    drive(1'b0, 0, 1, 1'b1, closing + 1);
    wait_quiet();
    drive(1'b0, 0, 1, 1'b1, closing + 2);
    wait_quiet();
    check_memory(label);
  endtask

  // Follow the occupancy of a few bins
  // A hit sets its bin's flag at once, and the bin stays occupied until the close whose leaving bin it is.
  // With window 2 the hits of bins 100 and 101 leave at the closes of bins 102 and 103.
  task automatic flags_run();
    $display("occupied: hits in two bins, then the closes that clear them");
    window_len = 3'd1;
    idle(2);
    expect_occupied(1'b0, "before the hits");
    drive(1'b1, 100, 1, 1'b0, 0);
    idle(1);
    expect_occupied(1'b1, "after a hit of bin 100");
    drive(1'b1, 256 + 101, 2, 1'b0, 0);
    wait_quiet();
    expect_occupied(1'b1, "with bins 100 and 101 occupied");
    for (int bin = 100; bin <= 103; bin++) begin
      drive(1'b0, 0, 1, 1'b1, bin);
      wait_quiet();
      expect_occupied(bin == 103 ? 1'b0 : 1'b1, $sformatf("after the close of bin %0d", bin));
    end
    check_memory("flags cleared by closes");
  endtask

  initial begin
    $display("accum_bank_tb: start");
    model_clear();

    // Sweep after reset
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    expect_occupied(1'b0, "after reset");
    while (sweeping) begin
      @(negedge clk);
    end
    idle(2);
    check_memory("sweep after reset");
    flags_run();

    // Hits back to back on one word
    $display("back-to-back hits on one word");
    for (int hit = 0; hit < 40; hit++) begin
      drive(1'b1, 12, 1 + hit % 3, 1'b0, 0);
    end
    for (int hit = 0; hit < 1030; hit++) begin
      drive(1'b1, 256 + 13, 2, 1'b0, 0);
    end
    for (int hit = 0; hit < 20; hit++) begin
      drive(1'b1, hit % 2 == 0 ? 14 : 256 + 14, 3, 1'b0, 0);
    end
    wait_quiet();
    check_memory("back-to-back hits");

    // Hits against the window read
    $display("hits of the closing bin just ahead of the marker");
    window_len = 3'd1;
    close_bin = 8'd11;
    idle(2);
    for (int hit = 0; hit < 6; hit++) begin
      drive(1'b1, 256 * (hit % 2) + 12, 1 + hit % 3, 1'b0, 0);
    end
    drive(1'b1, 13, 1, 1'b1, 12);
    wait_quiet();
    drive(1'b1, 14, 2, 1'b1, 13);
    wait_quiet();

    // Read and clear of the leaving bin
    $display("read-and-clear as bins leave the window");
    drive(1'b0, 0, 1, 1'b1, 14);
    drive(1'b0, 0, 1, 1'b0, 0);
    wait_quiet();
    drive(1'b0, 0, 1, 1'b1, 15);
    wait_quiet();
    drive(1'b0, 0, 1, 1'b1, 16);
    wait_quiet();
    check_memory("read-and-clear");

    // Hits queued behind a stopped issue slot
    queued_close(20, 0, 3);
    queued_close(30, 2, 1);

    // Closes under a full queue
    $display("closes with random hits, window 4");
    window_len = 3'd3;
    weight_1 = 4'd15;
    weight_2 = 4'd7;
    weight_3 = 4'd9;
    idle(2);
    close_run(16, 40, 19, 6);
    wait_quiet();
    check_memory("random closes, window 4");

    $display("closes with random hits, window 8");
    window_len = 3'd7;
    idle(2);
    close_run(56, 60, 22, 12);
    wait_quiet();
    check_memory("random closes, window 8");

    // Restart sweep
    $display("restart: flush and sweep with bins occupied");
    drive(1'b1, 256 + 110, 3, 1'b0, 0);
    wait_quiet();
    expect_occupied(1'b1, "after a hit of bin 110");
    @(negedge clk);
    flush = 1'b1;
    sweep_start = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    sweep_start = 1'b0;
    model_clear();
    @(negedge clk);
    expect_occupied(1'b0, "after the flush");
    while (sweeping) begin
      @(negedge clk);
    end
    idle(2);
    check_memory("sweep after restart");
    drive(1'b1, 5, 1, 1'b0, 0);
    drive(1'b0, 0, 1, 1'b1, 5);
    wait_quiet();
    check_memory("hit after restart");

    $display("occupied: %0d mismatches against the flags", flags_errors);
    $display("FIGURE closes %0d", dones);
    if (errors == 0 && dones == markers) begin
      $display("accum_bank_tb: %0d closes, %0d errors", dones, errors);
      $display("1 passed, 0 failed");
    end else begin
      $display("accum_bank_tb: %0d closes of %0d markers, %0d errors", dones, markers, errors);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #5ms;
    $display("ERROR: watchdog");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
