// Receive port testbench

`timescale 1ns/1ps

module rx_port_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        core_ready = 1'b0;
  logic        frame = 1'b0;
  logic [15:0] data = '0;
  logic        rec_valid;
  logic [31:0] rec_data;

  always #5.0 clk = !clk;

  rx_port dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .core_ready (core_ready),
    .frame      (frame),
    .data       (data),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data)
  );

  // Reference pairing
  logic [31:0] expected [$];
  logic        model_held = 1'b0;
  logic [15:0] model_first;
  int          errors = 0;
  int          records = 0;

  task automatic beat(input logic beat_frame, input logic [15:0] beat_data);
    @(negedge clk);
    frame = beat_frame;
    data = beat_data;
    if (beat_frame) begin
      model_first = beat_data;
      model_held = 1'b1;
    end else if (model_held) begin
      if (core_ready) begin
        expected.push_back({model_first, beat_data});
      end
      model_held = 1'b0;
    end
  endtask

  // Compare records
  always @(posedge clk) begin
    if (rec_valid) begin
      records++;
      if (expected.size() == 0) begin
        $display("ERROR: unexpected record %08x", rec_data);
        errors++;
      end else begin
        if (rec_data !== expected[0]) begin
          $display("ERROR: record %08x, expected %08x", rec_data, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
      end
    end
  end

  initial begin
    $display("rx_port: reset");
    #12;
    rst_n = 1'b0;
    #30;
    rst_n = 1'b1;

    $display("rx_port: records discarded while the core is not ready");
    beat(1'b1, 16'h1111);
    beat(1'b0, 16'h2222);
    beat(1'b0, 16'h3333);
    beat(1'b0, 16'h4444);
    core_ready = 1'b1;

    $display("rx_port: pairing rules");
    beat(1'b0, 16'hDEAD);
    beat(1'b1, 16'hA001);
    beat(1'b0, 16'hB001);
    beat(1'b1, 16'hA002);
    beat(1'b1, 16'hA003);
    beat(1'b0, 16'hB003);
    beat(1'b0, 16'hBEEF);

    $display("rx_port: random beats");
    repeat (5000) begin
      beat($urandom_range(0, 99) < 55, 16'($urandom));
    end
    beat(1'b0, 16'h0000);
    beat(1'b0, 16'h0000);
    repeat (3) @(posedge clk);

    if (expected.size() != 0) begin
      $display("ERROR: %0d records missing", expected.size());
      errors++;
    end
    $display("rx_port: %0d records", records);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
