// Unknown output testbench

module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 8.696;
  localparam real RX_PERIOD = 10.0;
  localparam int CYCLES = 3000;

  logic        clk = 1'b0;
  logic        rx_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        rx_a_frame = 1'b0;
  logic [15:0] rx_a_data = 16'h0000;
  wire         tx_clk;
  wire         tx_busy;
  wire  [7:0]  tx_data;
  wire         spi_sck;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;

  butterwort_chip dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .rx_clk     (rx_clk),
    .rx_a_frame (rx_a_frame),
    .rx_a_data  (rx_a_data),
    .rx_b_frame (1'b0),
    .rx_b_data  (16'h0000),
    .tx_clk     (tx_clk),
    .tx_busy    (tx_busy),
    .tx_data    (tx_data),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .mbist_en   (1'b0)
  );

  spi_host u_spi (.spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso));

  always #(PERIOD / 2.0) clk = !clk;
  always #(RX_PERIOD / 2.0) rx_clk = !rx_clk;

  // Check the control outputs on both clock edges once reset has been released
  int cycle = 0;
  int unknown = 0;
  int checked = 0;
  bit released = 1'b0;
  always @(posedge clk or negedge clk) begin
    if (clk) cycle <= cycle + 1;
    if (released) begin
      checked++;
      if ((^{tx_busy, tx_clk, spi_miso, tx_data}) === 1'bx) begin
        unknown++;
        if (unknown <= 10)
          $display("XCHECK unknown at %0.3f ns: tx_busy %b tx_clk %b spi_miso %b tx_data %b",
                   $realtime, tx_busy, tx_clk, spi_miso, tx_data);
      end
    end
  end

  // Count beats that start a trigger word
  int words = 0;
  always @(posedge tx_clk) if (tx_data[7] === 1'b1) words++;

  // Send one record on port A
  task automatic send_record(logic [31:0] record);
    @(posedge rx_clk);
    #2.0;
    rx_a_frame = 1'b1;
    rx_a_data = record[31:16];
    @(posedge rx_clk);
    #2.0;
    rx_a_frame = 1'b0;
    rx_a_data = record[15:0];
    @(posedge rx_clk);
    #2.0;
    rx_a_data = 16'h0000;
  endtask

  // Reset, read registers, send hits, let bins close
  logic [15:0] value;
  initial begin
    #1.0;
    rst_n = 1'b0;
    #100.0;
    rst_n = 1'b1;
    released = 1'b1;
    $display("XCHECK reset released at %0.3f ns", $realtime);
    u_spi.transfer(1'b1, 7'h00, 16'h0000, value);
    $display("XCHECK ID %h", value);
    repeat (700) @(posedge clk);
    u_spi.transfer(1'b1, 7'h10, 16'h0000, value);
    $display("XCHECK STATUS %h", value);
    for (int record = 0; record < 4; record++)
      send_record({3'(record), 2'd0, 6'(record), 2'd1, 3'd0, 8'h10, 8'h00});
    while (cycle < CYCLES) @(posedge clk);
    u_spi.transfer(1'b1, 7'h08, 16'h0000, value);
    $display("XCHECK RECORDS %h, %0d trigger word starts seen", value, words);
    $display("XCHECK END %0d checks, %0d unknown", checked, unknown);
    $finish;
  end
endmodule
