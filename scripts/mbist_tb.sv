// Memory test testbench

module mbist_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 8.696;
  localparam real RX_PERIOD = 10.0;
  localparam bit [6:0] STATUS = 7'h10;
  localparam bit [6:0] MBIST_RESULT = 7'h11;

  logic clk = 1'b0;
  logic rx_clk = 1'b0;
  logic rst_n = 1'b0;
  logic mbist_en = 1'b0;
  wire  tx_clk;
  wire  tx_busy;
  wire  [7:0] tx_data;
  wire  spi_sck;
  wire  spi_cs_n;
  wire  spi_mosi;
  wire  spi_miso;

  butterwort_chip dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .rx_clk     (rx_clk),
    .rx_a_frame (1'b0),
    .rx_a_data  (16'h0000),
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
    .mbist_en   (mbist_en)
  );

  spi_host u_spi (.spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso));

  always #(PERIOD / 2.0) clk = !clk;
  always #(RX_PERIOD / 2.0) rx_clk = !rx_clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Annotate the layout's delays when an SDF is given
  string sdf_file;
  initial
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut);
      $display("MBIST delays from %s", sdf_file);
    end

  // Time spi_miso at the pins against the SCK edge that shifts it
  realtime sck_edge = 0.0;
  realtime miso_delay_min = 1.0e6;
  realtime miso_delay_max = 0.0;
  always @(posedge spi_sck) sck_edge = $realtime;
  always @(spi_miso)
    if (!spi_cs_n && sck_edge > 0.0 && $realtime - sck_edge < 50.0) begin
      if ($realtime - sck_edge < miso_delay_min) miso_delay_min = $realtime - sck_edge;
      if ($realtime - sck_edge > miso_delay_max) miso_delay_max = $realtime - sck_edge;
    end

  // Poll STATUS until one of its bits is set
  task automatic wait_status(int status_bit, int limit, string what, output logic [15:0] status);
    int start;
    start = cycle;
    do begin
      u_spi.transfer(1'b1, STATUS, 16'h0000, status);
      if (cycle - start > limit) begin
        $display("MBIST TIMEOUT %s STATUS %04x after %0d cycles", what, status, cycle - start);
        $finish;
      end
    end while (status[status_bit] !== 1'b1);
    $display("MBIST %s at cycle %0d, STATUS %04x", what, cycle, status);
  endtask

  // Reset, test, read the result, leave the test
  logic [15:0] status;
  logic [15:0] result;
  initial begin
    #100.0;
    rst_n = 1'b1;
    wait_status(0, 2000, "ready", status);
    u_spi.transfer(1'b1, MBIST_RESULT, 16'h0000, result);
    $display("MBIST RESULT_BEFORE %04x", result);

    mbist_en = 1'b1;
    $display("MBIST mbist_en rises at cycle %0d", cycle);
    repeat (4800) @(posedge clk);
    wait_status(2, 3000, "done", status);
    $display("MBIST STATUS %04x", status);
    u_spi.transfer(1'b1, MBIST_RESULT, 16'h0000, result);
    $display("MBIST RESULT %04x", result);

    mbist_en = 1'b0;
    wait_status(0, 2000, "ready again", status);
    $display("MBIST STATUS_AFTER %04x", status);
    $display("MBIST spi_miso changes %0.3f ns to %0.3f ns after the spi_sck edge", miso_delay_min, miso_delay_max);
    $display("MBIST END");
    $finish;
  end

  initial begin
    #200000.0;
    $display("MBIST TIMEOUT watchdog");
    $finish;
  end
endmodule
