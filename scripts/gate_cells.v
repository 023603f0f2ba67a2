// Netlist simulation cells

// Clock gate with scan enable
// Read_liberty leaves the integrated clock gates out, so their latch and AND are written here.
module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);
  reg enable_latch;

  always @(CLK or GATE or SCE)
    if (!CLK) enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;
endmodule

// Clock gate
module sg13g2_lgcp_1 (
  input  GATE,
  input  CLK,
  output GCLK
);
  reg enable_latch;

  always @(CLK or GATE)
    if (!CLK) enable_latch = GATE;

  assign GCLK = CLK & enable_latch;
endmodule

// Bond pad
module bondpad_70x70 (
  inout pad
);
endmodule
