// Memory test collar testbench

`timescale 1ns/1ps

module mbist_collar_tb;

  // Edges from a bus word to a set fail flag, and the controller's limit
  // The controller takes the flags on the ninth edge after its last bus word, so a flag must be set by the eighth.
  localparam int FAIL_CYCLES = 4;
  localparam int DRAIN_LIMIT = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;

  always #4.348 clk = !clk;

  // Broadcast bus
  logic        bist_enable = 1'b0;
  logic        bist_read = 1'b0;
  logic        bist_write = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic [31:0] bist_data = '0;
  logic        bist_compare = 1'b0;
  logic        bist_clear = 1'b0;

  logic [31:0] read_data;
  logic        macro_bist_enable;
  logic        macro_read_enable;
  logic        macro_write_enable;
  logic [8:0]  macro_address;
  logic [31:0] macro_write_data;
  logic        fail;

  mbist_collar dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .bist_enable        (bist_enable),
    .bist_read          (bist_read),
    .bist_write         (bist_write),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_compare       (bist_compare),
    .bist_clear         (bist_clear),
    .read_data          (read_data),
    .macro_bist_enable  (macro_bist_enable),
    .macro_read_enable  (macro_read_enable),
    .macro_write_enable (macro_write_enable),
    .macro_address      (macro_address),
    .macro_write_data   (macro_write_data),
    .fail               (fail)
  );

  // Model the macro's BIST ports
  // Reads return the word in the cycle after the edge that samples them. One word carries a stuck bit.
  logic [31:0] memory [512];
  logic [31:0] read_word = '0;
  int          stuck_address = -1;
  logic [31:0] stuck_zero = '0;
  int          errors = 0;

  assign read_data = read_word;

  always @(posedge clk) begin
    if (macro_read_enable) begin
      if (int'(macro_address) == stuck_address) begin
        read_word <= memory[macro_address] & ~stuck_zero;
      end else begin
        read_word <= memory[macro_address];
      end
    end
    if (macro_write_enable) begin
      memory[macro_address] <= macro_write_data;
    end
  end

  // Issue one bus word
  task automatic operation(input logic read, input logic write, input int address, input logic [31:0] value);
    @(negedge clk);
    bist_read = read;
    bist_write = write;
    bist_compare = read;
    bist_addr = 9'(address);
    bist_data = value;
    @(negedge clk);
    bist_read = 1'b0;
    bist_write = 1'b0;
    bist_compare = 1'b0;
  endtask

  task automatic quiet(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic expect_fail(input logic value, input string step);
    if (fail !== value) begin
      $display("ERROR: %s: fail is %b, expected %b", step, fail, value);
      errors++;
    end else begin
      $display("%s: fail is %b", step, fail);
    end
  endtask

  // Count the edges until fail rises
  task automatic read_and_time(input int address, input logic [31:0] value, input string step);
    int cycles = 0;
    @(negedge clk);
    bist_read = 1'b1;
    bist_compare = 1'b1;
    bist_addr = 9'(address);
    bist_data = value;
    @(negedge clk);
    bist_read = 1'b0;
    bist_compare = 1'b0;
    cycles = 1;
    while (!fail && cycles < DRAIN_LIMIT + 4) begin
      @(negedge clk);
      cycles++;
    end
    if (!fail || cycles > DRAIN_LIMIT) begin
      $display("ERROR: %s: fail after %0d cycles, the controller reads it after %0d", step, cycles, DRAIN_LIMIT);
      errors++;
    end else if (cycles != FAIL_CYCLES) begin
      $display("ERROR: %s: fail after %0d cycles, expected %0d", step, cycles, FAIL_CYCLES);
      errors++;
    end else begin
      $display("%s: fail after %0d cycles", step, cycles);
    end
  endtask

  initial begin
    $display("mbist_collar_tb: start");
    for (int address = 0; address < 512; address++) begin
      memory[address] = '0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    quiet(2);
    expect_fail(1'b0, "after reset");

    // Raise BIST_EN and clear
    bist_enable = 1'b1;
    quiet(2);
    if (macro_bist_enable !== 1'b1) begin
      $display("ERROR: BIST_EN did not follow the bus");
      errors++;
    end
    bist_clear = 1'b1;
    quiet(1);
    bist_clear = 1'b0;
    quiet(2);

    // Write and read back a clean pattern
    for (int address = 0; address < 16; address++) begin
      operation(1'b0, 1'b1, address, {32{address[0]}});
    end
    for (int address = 0; address < 16; address++) begin
      operation(1'b1, 1'b0, address, {32{address[0]}});
    end
    quiet(DRAIN_LIMIT);
    expect_fail(1'b0, "clean read-back");

    // Back-to-back reads with a fault in the middle
    stuck_address = 7;
    stuck_zero = 32'h0002_0000;
    @(negedge clk);
    for (int address = 4; address < 11; address++) begin
      bist_read = 1'b1;
      bist_compare = 1'b1;
      bist_addr = 9'(address);
      bist_data = {32{address[0]}};
      @(negedge clk);
    end
    bist_read = 1'b0;
    bist_compare = 1'b0;
    quiet(DRAIN_LIMIT);
    expect_fail(1'b1, "stuck bit among back-to-back reads");

    // Clear, then time the flag on the faulty word
    bist_clear = 1'b1;
    quiet(1);
    bist_clear = 1'b0;
    quiet(3);
    expect_fail(1'b0, "after clear");
    read_and_time(7, 32'hFFFF_FFFF, "stuck bit on a single read");

    // Ignore read data without a compare
    bist_clear = 1'b1;
    quiet(1);
    bist_clear = 1'b0;
    quiet(3);
    @(negedge clk);
    bist_read = 1'b1;
    bist_addr = 9'd7;
    bist_data = 32'hFFFF_FFFF;
    @(negedge clk);
    bist_read = 1'b0;
    quiet(DRAIN_LIMIT);
    expect_fail(1'b0, "faulty word read without a compare");

    // Hold BIST_EN in test mode
    test_mode = 1'b1;
    bist_enable = 1'b0;
    quiet(3);
    if (macro_bist_enable !== 1'b1) begin
      $display("ERROR: BIST_EN changed in test mode");
      errors++;
    end
    test_mode = 1'b0;
    quiet(3);
    if (macro_bist_enable !== 1'b0) begin
      $display("ERROR: BIST_EN did not fall after test mode");
      errors++;
    end

    if (errors == 0) begin
      $display("mbist_collar_tb: 0 errors");
      $display("1 passed, 0 failed");
    end else begin
      $display("mbist_collar_tb: %0d errors", errors);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #200us;
    $display("ERROR: watchdog");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
