// Two-port SRAM wrapper

module sram_2p_512x32 (
  input  logic        clk,
  input  logic        mem_block,

  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,

  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,

  input  logic        bist_enable,
  input  logic        bist_read_enable,
  input  logic [8:0]  bist_read_address,
  input  logic        bist_write_enable,
  input  logic [8:0]  bist_write_address,
  input  logic [31:0] bist_write_data
);

  // Block every access in reset and test mode
  logic a_men;
  logic b_men;
  logic a_bist_men;
  logic b_bist_men;

  assign a_men = read_enable && !mem_block;
  assign b_men = write_enable && !mem_block;
  assign a_bist_men = bist_read_enable && !mem_block;
  assign b_bist_men = bist_write_enable && !mem_block;

  logic [31:0] unused_read_data;

  // Read on port A and write on port B
  // DLY must be tied high, as the datasheet requires.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (read_address),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b1),
    .A_BIST_ADDR (bist_read_address),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (unused_read_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (1'b1),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (bist_write_address),
    .B_BIST_DIN  (bist_write_data),
    .B_BIST_BM   ({32{1'b1}})
  );

endmodule
