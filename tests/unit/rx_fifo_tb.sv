// Receive FIFO testbench

`timescale 1ns/1ps

module rx_fifo_tb;

  logic        wr_clk = 1'b0;
  logic        rd_clk = 1'b0;
  logic        wr_rst_n = 1'b0;
  logic        rd_rst_n = 1'b0;
  logic        wr_valid = 1'b0;
  logic [31:0] wr_data = '0;
  logic        wr_overflow_toggle;
  logic        rd_valid;
  logic [31:0] rd_data;
  logic        rd_pop = 1'b0;
  logic        rd_high;

  rx_fifo dut (
    .scan_en            (1'b0),
    .wr_clk             (wr_clk),
    .wr_rst_n           (wr_rst_n),
    .wr_valid           (wr_valid),
    .wr_data            (wr_data),
    .wr_overflow_toggle (wr_overflow_toggle),
    .rd_clk             (rd_clk),
    .rd_rst_n           (rd_rst_n),
    .rd_valid           (rd_valid),
    .rd_data            (rd_data),
    .rd_pop             (rd_pop),
    .rd_high            (rd_high)
  );

  // Unrelated clocks
  // The read period drifts each cycle, so every phase between the two clocks is visited.
  real wr_half = 5.0;
  real rd_half = 4.348;

  always #(wr_half) wr_clk = !wr_clk;

  always begin
    #(rd_half);
    rd_clk = !rd_clk;
    rd_half = 4.348 + 0.3 * ($urandom_range(0, 100) / 100.0);
  end

  // Scoreboard
  logic [31:0] expected [$];
  int          written = 0;
  int          popped = 0;
  int          dropped = 0;
  int          errors = 0;
  int          pop_percent = 100;
  int          write_percent = 50;
  logic        overflow_seen = 1'b0;

  // Drive the write side
  always @(negedge wr_clk) begin
    if (wr_rst_n && $urandom_range(0, 99) < write_percent) begin
      wr_valid <= 1'b1;
      wr_data <= $urandom;
    end else begin
      wr_valid <= 1'b0;
    end
  end

  // Track writes and overflow
  // The write side sees the read pointer late, so it may call itself full with fewer than 8 records held.
  always @(posedge wr_clk) begin
    if (wr_rst_n && wr_valid) begin
      if (!dut.full) begin
        expected.push_back(wr_data);
        written++;
      end else begin
        dropped++;
      end
    end
  end

  // Check the high-water flag
  // The read side sees the write pointer late, so its count never rises above the true count.
  always @(negedge rd_clk) begin
    if (rd_rst_n && expected.size() < 8 && rd_high) begin
      $display("ERROR: %0d records held with rd_high set", expected.size());
      errors++;
    end
  end

  // Drive and check the read side
  always @(negedge rd_clk) begin
    rd_pop <= rd_rst_n && $urandom_range(0, 99) < pop_percent;
  end

  always @(posedge rd_clk) begin
    if (rd_rst_n && rd_valid && rd_pop) begin
      if (expected.size() == 0) begin
        $display("ERROR: read %08x from an empty FIFO", rd_data);
        errors++;
      end else begin
        if (rd_data !== expected[0]) begin
          $display("ERROR: read %08x, expected %08x", rd_data, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
        popped++;
      end
    end
  end

  // Count overflow toggles
  int   overflow_toggles = 0;
  logic overflow_last = 1'b0;

  always @(posedge wr_clk) begin
    if (wr_overflow_toggle != overflow_last) begin
      overflow_toggles++;
    end
    overflow_last <= wr_overflow_toggle;
  end

  task automatic check(input string name, input bit condition);
    if (!condition) begin
      $display("ERROR: %s", name);
      errors++;
    end
  endtask

  initial begin
    $display("rx_fifo: reset");
    #33;
    wr_rst_n = 1'b1;
    #7;
    rd_rst_n = 1'b1;

    $display("rx_fifo: streaming, writer faster than reader on average");
    write_percent = 50;
    pop_percent = 70;
    #20000;

    $display("rx_fifo: full FIFO, reader stopped");
    pop_percent = 0;
    write_percent = 100;
    #400;
    check("FIFO never holds more than 16 records", expected.size() <= 16);
    check("FIFO holds 16 records when full", expected.size() == 16);
    check("rd_high set while full", rd_high);
    check("records discarded at a full FIFO", dropped > 0);

    $display("rx_fifo: drain");
    write_percent = 0;
    pop_percent = 100;
    #400;
    check("FIFO drained", expected.size() == 0 && !rd_valid);
    #100;
    check("rd_high clears once drained", !rd_high);

    $display("rx_fifo: bursts against a slow reader");
    write_percent = 100;
    pop_percent = 20;
    #5000;
    write_percent = 0;
    pop_percent = 100;
    #500;

    check("overflow toggles match discarded records", overflow_toggles == dropped);
    check("every record accounted for", expected.size() == 0 && written == popped);
    $display("rx_fifo: %0d written, %0d read, %0d discarded at full", written, popped, dropped);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
