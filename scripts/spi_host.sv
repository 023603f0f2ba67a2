// SPI host for script benches

module spi_host (
  output logic spi_sck,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam real HALF = 50.0;
  localparam real GAP = 100.0;

  initial begin
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  end

  // Shift one 32-bit frame, mode 0, MISO sampled just before each rising edge
  task automatic transfer(input bit read, input bit [6:0] address, input bit [15:0] data,
                          output logic [15:0] result);
    logic [31:0] command;
    logic [31:0] received;
    command = {read, address, 8'h00, data};
    spi_cs_n = 1'b0;
    spi_mosi = command[31];
    #(HALF - 1.0);
    received[31] = spi_miso;
    #1.0;
    for (int bit_index = 30; bit_index >= 0; bit_index--) begin
      spi_sck = 1'b1;
      #HALF;
      spi_sck = 1'b0;
      spi_mosi = command[bit_index];
      #(HALF - 1.0);
      received[bit_index] = spi_miso;
      #1.0;
    end
    spi_sck = 1'b1;
    #HALF;
    spi_sck = 1'b0;
    #HALF;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #GAP;
    result = received[15:0];
  endtask
endmodule
