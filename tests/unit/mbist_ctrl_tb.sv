// Memory test controller testbench

`timescale 1ns/1ps

module mbist_ctrl_tb;

  logic clk = 1'b0;
  logic rx_clk = 1'b0;
  logic rst_n = 1'b1;
  logic mbist_en = 1'b0;

  always #4.348 clk = !clk;
  always #5.0 rx_clk = !rx_clk;

  // Clocks and resets
  logic clk_free;
  logic gclk_mbist;
  logic rst_clk_n;
  logic mbist_en_sync;
  logic mbist_wake;
  logic mem_block;

  clock_reset u_clock_reset (
    .clk           (clk),
    .rx_clk        (rx_clk),
    .spi_sck       (1'b0),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .mbist_en      (mbist_en),
    .rx_wake       (1'b0),
    .ingest_wake   (1'b0),
    .accum_wake    (1'b0),
    .window_wake   (1'b0),
    .tx_wake       (1'b0),
    .regs_wake     (1'b0),
    .mbist_wake    (mbist_wake),
    .clk_free      (clk_free),
    .clk_rx_root   (),
    .clk_spi       (),
    .clk_half      (),
    .tx_clk_out    (),
    .gclk_rx       (),
    .gclk_ingest   (),
    .gclk_accum    (),
    .gclk_window   (),
    .gclk_regs     (),
    .gclk_mbist    (gclk_mbist),
    .gclk_tx       (),
    .rst_clk_n     (rst_clk_n),
    .rst_rx_n      (),
    .rst_half_n    (),
    .mem_block     (mem_block),
    .mbist_en_sync    (mbist_en_sync),
    .spi_reset_window ()
  );

  logic        bist_enable;
  logic        bist_read;
  logic        bist_write;
  logic [8:0]  bist_addr;
  logic [31:0] bist_data;
  logic        bist_compare;
  logic        bist_clear;
  logic [9:0]  collar_fail;
  logic        mbist_active;
  logic        mbist_done;
  logic        mbist_fail;
  logic [9:0]  mbist_result;
  logic        mbist_exit_pulse;

  mbist_ctrl dut (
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

  // Collars and macros
  // Each collar registers the bus once, the macro reads in one cycle, and the compare follows. Two macros
  // carry a stuck bit.
  logic [31:0] memory [10][512];
  logic [31:0] stuck_one [10];
  logic [31:0] stuck_zero [10];
  int          stuck_address [10];
  logic        collar_enable;
  logic        collar_read;
  logic        collar_write;
  logic [8:0]  collar_addr;
  logic [31:0] collar_data;
  logic        collar_compare;
  logic        compare_pending;
  logic [31:0] compare_expected;
  logic [31:0] read_word [10];
  int          errors = 0;
  logic        reset_done = 1'b0;

  function automatic logic [31:0] faulty(input int macro, input int address, input logic [31:0] value);
    if (address == stuck_address[macro]) begin
      return (value | stuck_one[macro]) & ~stuck_zero[macro];
    end
    return value;
  endfunction

  always @(posedge clk_free or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      collar_enable <= 1'b0;
      collar_read <= 1'b0;
      collar_write <= 1'b0;
      collar_compare <= 1'b0;
      compare_pending <= 1'b0;
    end else begin
    collar_enable <= bist_enable;
    collar_read <= bist_read;
    collar_write <= bist_write;
    collar_addr <= bist_addr;
    collar_data <= bist_data;
    collar_compare <= bist_compare;
    if (bist_clear) begin
      collar_fail <= '0;
    end
    compare_pending <= collar_read && collar_compare;
    compare_expected <= collar_data;
    for (int macro = 0; macro < 10; macro++) begin
      if (collar_read) begin
        read_word[macro] <= faulty(macro, collar_addr, memory[macro][collar_addr]);
      end
      if (collar_write) begin
        memory[macro][collar_addr] <= collar_data;
      end
      if (compare_pending && read_word[macro] !== compare_expected) begin
        collar_fail[macro] <= 1'b1;
      end
    end
    if (reset_done && (collar_read || collar_write) && !collar_enable) begin
      $display("ERROR: BIST operation with BIST_EN low at %0t", $time);
      errors++;
    end
    end
  end

  // Check the BIST_EN rule at the macro pins
  // The memory wrapper forces every enable low while mem_block is high. An operation in the cycle before an
  // asynchronous reset cannot be avoided, so edges with mem_block high are not checked.
  logic enable_before;
  logic operation_before;
  logic enable_changed;

  always @(posedge clk_free) begin
    enable_before <= collar_enable;
    operation_before <= (collar_read || collar_write) && !mem_block;
    enable_changed <= collar_enable != enable_before;
    if (reset_done && !mem_block && collar_enable != enable_before && (operation_before || ((collar_read || collar_write) && !mem_block))) begin
      $display("ERROR: BIST_EN changed next to an operation at %0t", $time);
      errors++;
    end
    if (reset_done && enable_changed && (collar_read || collar_write) && !mem_block) begin
      $display("ERROR: operation in the cycle after BIST_EN changed at %0t", $time);
      errors++;
    end
  end

  // Reference March C- sequence
  // Each entry is {write, address, value}.
  logic [10:0] expected [$];

  // Elements: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up
  task automatic build_march();
    expected.delete();
    for (int element = 0; element < 6; element++) begin
      for (int step = 0; step < 512; step++) begin
        logic [8:0] address;
        address = (element == 3 || element == 4) ? 9'(511 - step) : 9'(step);
        if (element == 0) begin
          expected.push_back({1'b1, address, 1'b0});
        end else if (element == 5) begin
          expected.push_back({1'b0, address, 1'b0});
        end else begin
          expected.push_back({1'b0, address, element == 2 || element == 4});
          expected.push_back({1'b1, address, element == 1 || element == 3});
        end
      end
    end
  endtask

  // Compare the bus against the reference
  int operations = 0;

  always @(posedge clk_free) begin
    if (reset_done && (bist_read || bist_write)) begin
      if (bist_read && bist_write) begin
        $display("ERROR: read and write in one bus word");
        errors++;
      end
      if (bist_read && !bist_compare) begin
        $display("ERROR: read without compare");
        errors++;
      end
      if (bist_data != {32{bist_data[0]}}) begin
        $display("ERROR: data background %08x", bist_data);
        errors++;
      end
      if (expected.size() == 0) begin
        $display("ERROR: operation beyond the March C- sequence");
        errors++;
      end else begin
        logic [10:0] head;
        head = expected[0];
        if (head !== {bist_write, bist_addr, bist_data[0]}) begin
          if (errors < 10) begin
            $display("ERROR: operation %0d is %s %0d of %b, expected %s %0d of %b", operations,
                     bist_write ? "write" : "read", bist_addr, bist_data[0],
                     head[10] ? "write" : "read", head[9:1], head[0]);
          end
          errors++;
        end
        void'(expected.pop_front());
      end
      operations++;
    end
  end

  // Exit pulse follows the BIST_EN fall
  int exit_pulses = 0;
  int cycles_since_enable_fall = 100;

  always @(posedge clk_free) begin
    if (!collar_enable) begin
      cycles_since_enable_fall <= cycles_since_enable_fall + 1;
    end else begin
      cycles_since_enable_fall <= 0;
    end
    if (reset_done && mbist_exit_pulse) begin
      exit_pulses++;
      if (cycles_since_enable_fall < 2) begin
        $display("ERROR: exit pulse %0d cycles after BIST_EN fell", cycles_since_enable_fall);
        errors++;
      end
      if (!mbist_active) begin
        $display("ERROR: mbist_active low during the exit pulse");
        errors++;
      end
    end
  end

  task automatic check(input string name, input bit condition);
    if (!condition) begin
      $display("ERROR: %s", name);
      errors++;
    end
  endtask

  task automatic run_test(input logic [9:0] wanted_result);
    int cycles = 0;
    int pulses_before = exit_pulses;
    build_march();
    operations = 0;
    @(posedge clk);
    mbist_en <= 1'b1;
    while ((!mbist_done || !mbist_active) && cycles < 6000) begin
      @(posedge clk);
      cycles++;
    end
    $display("mbist_ctrl: done after %0d core cycles, result %03x", cycles, mbist_result);
    check("test ends within 5,200 cycles", cycles <= 5200);
    check("every March C- operation issued", expected.size() == 0 && operations == 5120);
    check("result", mbist_result == wanted_result);
    check("fail flag", mbist_fail == (wanted_result != 0));
    repeat (20) @(posedge clk);
    check("BIST_EN held while mbist_en is high", collar_enable);
    mbist_en <= 1'b0;
    repeat (20) @(posedge clk);
    check("one exit pulse", exit_pulses == pulses_before + 1);
    check("mbist_active low after the exit", !mbist_active);
    check("BIST_EN low after the exit", !collar_enable);
    check("result kept after the exit", mbist_result == wanted_result && mbist_done);
  endtask

  initial begin
    for (int macro = 0; macro < 10; macro++) begin
      stuck_one[macro] = '0;
      stuck_zero[macro] = '0;
      stuck_address[macro] = -1;
    end

    $display("mbist_ctrl: reset");
    #40;
    rst_n = 1'b0;
    #120;
    reset_done = 1'b1;
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    check("idle after reset", !mbist_active && !bist_enable && !mbist_done);

    $display("mbist_ctrl: clean memories");
    run_test(10'h000);

    $display("mbist_ctrl: stuck bits in macros 3 and 7");
    stuck_address[3] = 100;
    stuck_one[3] = 32'h0000_0020;
    stuck_address[7] = 511;
    stuck_zero[7] = 32'h8000_0000;
    run_test(10'h088);

    $display("mbist_ctrl: mbist_en falls during the test");
    build_march();
    @(posedge clk);
    mbist_en <= 1'b1;
    repeat (1000) @(posedge clk);
    mbist_en <= 1'b0;
    repeat (30) @(posedge clk);
    check("abort gives an exit pulse", exit_pulses == 3);
    check("abort leaves done low", !mbist_done && !mbist_active && !collar_enable);

    $display("mbist_ctrl: reset during the test");
    build_march();
    @(posedge clk);
    mbist_en <= 1'b1;
    repeat (2000) @(posedge clk);
    rst_n <= 1'b0;
    mbist_en <= 1'b0;
    #1;
    check("reset drops BIST_EN at once", !bist_enable && !mbist_active);
    #100;
    rst_n <= 1'b1;
    repeat (10) @(posedge clk);
    check("idle after a reset in the test", !mbist_active && !mbist_done && mbist_result == 0);

    $display("mbist_ctrl: test after the reset");
    stuck_address[3] = -1;
    stuck_address[7] = -1;
    run_test(10'h000);

    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("mbist_ctrl: %0d errors", errors);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #1ms;
    $display("ERROR: watchdog");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
