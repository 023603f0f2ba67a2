// Receive port

module rx_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_ready,
  input  logic        frame,
  input  logic [15:0] data,
  output logic        rec_valid,
  output logic [31:0] rec_data
);

  // Capture pins
  logic        capture_frame;
  logic [15:0] capture_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_frame <= 1'b0;
      capture_data <= '0;
    end else begin
      capture_frame <= frame;
      capture_data <= data;
    end
  end

  // Hold the first beat
  logic        first_held;
  logic [15:0] first_data;
  logic        first_clock;

  clock_gate u_gate_first (
    .clk_in      (clk),
    .enable      (capture_frame),
    .test_enable (scan_en),
    .clk_out     (first_clock)
  );

  always_ff @(posedge first_clock or negedge rst_n) begin
    if (!rst_n) begin
      first_data <= '0;
    end else begin
      first_data <= capture_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_held <= 1'b0;
    end else begin
      first_held <= capture_frame;
    end
  end

  // Pair beats into a record
  assign rec_valid = first_held && !capture_frame && core_ready;
  assign rec_data = {first_data, capture_data};

endmodule
