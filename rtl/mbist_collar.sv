// Memory test collar

module mbist_collar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        bist_enable,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_data,
  input  logic        bist_compare,
  input  logic        bist_clear,

  input  logic [31:0] read_data,

  output logic        macro_bist_enable,
  output logic        macro_read_enable,
  output logic        macro_write_enable,
  output logic [8:0]  macro_address,
  output logic [31:0] macro_write_data,

  output logic        fail
);

  // Hold BIST_EN through scan shift
  // This flop stays out of the chains and its gate closes in test mode, so BIST_EN never changes while shifting.
  logic enable_clock;
  logic bist_enable_reg;

  clock_gate u_gate_enable (
    .clk_in      (clk),
    .enable      (!test_mode),
    .test_enable (1'b0),
    .clk_out     (enable_clock)
  );

  always_ff @(posedge enable_clock or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable_reg <= 1'b0;
    end else begin
      bist_enable_reg <= bist_enable;
    end
  end

  assign macro_bist_enable = bist_enable_reg;

  // Register the broadcast bus
  logic        read_reg;
  logic        write_reg;
  logic        compare_reg;
  logic        clear_reg;
  logic [8:0]  address_reg;
  logic [31:0] data_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_reg <= 1'b0;
      write_reg <= 1'b0;
      compare_reg <= 1'b0;
      clear_reg <= 1'b0;
      address_reg <= '0;
      data_reg <= '0;
    end else begin
      read_reg <= bist_read;
      write_reg <= bist_write;
      compare_reg <= bist_compare;
      clear_reg <= bist_clear;
      address_reg <= bist_addr;
      data_reg <= bist_data;
    end
  end

  assign macro_read_enable = read_reg;
  assign macro_write_enable = write_reg;
  assign macro_address = address_reg;
  assign macro_write_data = data_reg;

  // Delay the expected data to the read data
  logic        compare_delayed;
  logic [31:0] expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_delayed <= 1'b0;
      expected <= '0;
    end else begin
      compare_delayed <= compare_reg;
      expected <= data_reg;
    end
  end

  // Register the read data
  // A_DOUT arrives late in the cycle, so the compare runs one cycle after the data is captured.
  logic        compare_captured;
  logic [31:0] read_captured;
  logic [31:0] expected_captured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_captured <= 1'b0;
      read_captured <= '0;
      expected_captured <= '0;
    end else begin
      compare_captured <= compare_delayed;
      read_captured <= read_data;
      expected_captured <= expected;
    end
  end

  // Keep a sticky fail flag
  logic mismatch;

  assign mismatch = compare_captured && read_captured != expected_captured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear_reg) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
