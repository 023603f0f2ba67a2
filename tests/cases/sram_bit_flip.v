// SRAM with one flipped bit

// The kit model is instantiated unchanged, and bit 5 of word 0x0A7 reads inverted on port A.
module sram_bit_flip (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [8:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);
  localparam [8:0] WORD = 9'h0A7;
  localparam [31:0] FLIP = 32'h0000_0020;

  wire [31:0] read_data;
  reg         flipped_word = 1'b0;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR), .A_DIN(A_DIN),
    .A_DLY(A_DLY), .A_DOUT(read_data), .A_BM(A_BM), .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN), .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN), .A_BIST_BM(A_BIST_BM),
    .B_CLK(B_CLK), .B_MEN(B_MEN), .B_WEN(B_WEN), .B_REN(B_REN), .B_ADDR(B_ADDR), .B_DIN(B_DIN),
    .B_DLY(B_DLY), .B_DOUT(B_DOUT), .B_BM(B_BM), .B_BIST_CLK(B_BIST_CLK), .B_BIST_EN(B_BIST_EN),
    .B_BIST_MEN(B_BIST_MEN), .B_BIST_WEN(B_BIST_WEN), .B_BIST_REN(B_BIST_REN), .B_BIST_ADDR(B_BIST_ADDR),
    .B_BIST_DIN(B_BIST_DIN), .B_BIST_BM(B_BIST_BM)
  );

  // Remember whether the last read on port A hit the word
  // A_CLK stands for both clocks of port A, which share one net in this design.
  always @(posedge A_CLK)
    if (A_BIST_EN ? (A_BIST_MEN && A_BIST_REN && !A_BIST_WEN) : (A_MEN && A_REN && !A_WEN))
      flipped_word <= (A_BIST_EN ? A_BIST_ADDR : A_ADDR) == WORD;

  assign A_DOUT = flipped_word ? read_data ^ FLIP : read_data;
endmodule
