// Scan shift testbench

module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 40.0;
  localparam int CHAINS = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rx_clk = 1'b0;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b0;
  logic        spi_mosi = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic        mbist_en = 1'b0;
  logic        rx_a_frame = 1'b0;
  logic        rx_b_frame = 1'b0;
  logic [15:0] rx_a_data = '0;
  logic [15:0] rx_b_data = '0;
  wire         tx_clk;
  wire         tx_busy;
  wire [7:0]   tx_data;
  wire         spi_miso;

  butterwort_chip dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .rx_clk     (rx_clk),
    .rx_a_frame (rx_a_frame),
    .rx_a_data  (rx_a_data),
    .rx_b_frame (rx_b_frame),
    .rx_b_data  (rx_b_data),
    .tx_clk     (tx_clk),
    .tx_busy    (tx_busy),
    .tx_data    (tx_data),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .mbist_en   (mbist_en)
  );

  always #(PERIOD / 2.0) clk = !clk;

  // Step one LFSR per chain
  function automatic logic [15:0] next_state(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  int cycles;
  logic [15:0] state [CHAINS];
  logic [CHAINS-1:0] scan_in;

  // Annotate the layout's delays when an SDF is given
  string sdf_file;
  initial
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut);
      $display("SCAN delays from %s", sdf_file);
    end

  // Time the scan outputs at the pins against the clock edge
  realtime clock_edge = 0.0;
  realtime output_delay_min = 1.0e6;
  realtime output_delay_max = 0.0;
  always @(posedge clk) clock_edge = $realtime;
  always @(tx_data)
    if (rst_n) begin
      if ($realtime - clock_edge < output_delay_min) output_delay_min = $realtime - clock_edge;
      if ($realtime - clock_edge > output_delay_max) output_delay_max = $realtime - clock_edge;
    end

  // Shift and log both ends
  // spi_cs_n stays low because it holds the SPI frame logic in reset while high, which would cut its chain.
  initial begin
    if (!$value$plusargs("shift_cycles=%d", cycles)) cycles = 2000;
    for (int chain = 0; chain < CHAINS; chain++) state[chain] = 16'h1 + 16'(chain * 7919);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    $display("SCAN test_mode 1, scan_en 1, %0d shift cycles at %0.1f ns", cycles, PERIOD);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = state[chain][0];
        state[chain] = next_state(state[chain]);
      end
      $display("SHIFT %0d %02x %b", cycle, scan_in, tx_data);
      rx_a_data[7:0] = scan_in;
    end
    $display("SCAN tx_data changes %0.3f ns to %0.3f ns after the clk edge", output_delay_min, output_delay_max);
    $display("SCAN END");
    $finish;
  end
endmodule
