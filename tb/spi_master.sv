// SPI master for the register map

module spi_master (
  output logic spi_sck,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);
  timeunit 1ns;
  timeprecision 1ps;
  import butterwort_tb_pkg::*;

  localparam real SCK_PERIOD = 100.0;
  localparam real CS_GAP = 100.0;

  // hold MISO from this delay on
  localparam real MISO_VALID = 45.0;

  bit checking;
  real cs_rise_time;
  real edge8_time;
  real edge32_time;
  real frame_start_time;
  int frames;

  initial begin
    spi_sck = 0;
    spi_cs_n = 1;
    spi_mosi = 0;
    checking = 0;
    cs_rise_time = -1000.0;
    edge8_time = 0.0;
    edge32_time = 0.0;
    frame_start_time = 0.0;
    frames = 0;
  end

  // check MISO between frames
  initial forever begin
    #(SCK_PERIOD / 2.0);
    if (checking && spi_cs_n && $realtime > cs_rise_time + MISO_VALID && spi_miso !== 1'b0)
      fail("spi_miso not low while spi_cs_n is high");
  end

  // predict the 8th and 32nd edges of the next frame
  function automatic real edge_after(real start, int number);
    real fall;
    fall = (start > cs_rise_time + CS_GAP) ? start : cs_rise_time + CS_GAP;
    return fall + SCK_PERIOD / 2.0 + (number - 1) * SCK_PERIOD;
  endfunction

  function automatic real edge8_after(real start);
    return edge_after(start, 8);
  endfunction

  function automatic real edge32_after(real start);
    return edge_after(start, 32);
  endfunction

  function automatic void check_bit(int index, logic early_value, logic late_value);
    if (late_value !== early_value)
      fail($sformatf("spi_miso bit %0d changes between %0.0f ns after its launch and the sampling edge",
                     index, MISO_VALID));
  endfunction

  // Toggle SCK with random MOSI while spi_cs_n stays high. The shift logic
  // is held in reset then, so no frame may start.
  task automatic clock_without_frame(input int edges);
    if ($realtime < cs_rise_time + CS_GAP) #(cs_rise_time + CS_GAP - $realtime);
    for (int k = 0; k < edges; k++) begin
      spi_mosi = 1'($urandom);
      #(SCK_PERIOD / 2.0);
      spi_sck = 1;
      #(SCK_PERIOD / 2.0);
      spi_sck = 0;
    end
    spi_mosi = 0;
    #(SCK_PERIOD / 2.0);
  endtask

  // Shift one frame. With fewer than 32 edges it is cut short by spi_cs_n.
  task automatic transfer(input bit read, input bit [6:0] address, input bit [15:0] write_data,
                          output bit [15:0] read_data, input int edges = 32);
    bit [31:0] command;
    bit [31:0] received;
    logic early_value;
    command = {read, address, 8'h00, write_data};
    received = '0;

    // keep the minimum gap
    if ($realtime < cs_rise_time + CS_GAP) #(cs_rise_time + CS_GAP - $realtime);
    frame_start_time = $realtime;
    spi_cs_n = 0;
    spi_mosi = command[31];

    // sample the first bit
    #(MISO_VALID);
    early_value = spi_miso;
    #(SCK_PERIOD / 2.0 - MISO_VALID - 1.0);
    check_bit(31, early_value, spi_miso);
    received[31] = spi_miso;
    #(1.0);
    spi_sck = 1;

    // sample the later bits
    for (int k = 2; k <= edges; k++) begin
      #(MISO_VALID);
      early_value = spi_miso;
      #(SCK_PERIOD / 2.0 - MISO_VALID);
      spi_sck = 0;
      spi_mosi = command[32 - k];
      #(SCK_PERIOD / 2.0 - 1.0);
      check_bit(32 - k, early_value, spi_miso);
      received[32 - k] = spi_miso;
      #(1.0);
      spi_sck = 1;
      if (k == 8) edge8_time = $realtime;
      if (k == 32) edge32_time = $realtime;
    end

    // end the frame
    #(SCK_PERIOD / 2.0);
    spi_sck = 0;
    #(SCK_PERIOD / 2.0);
    spi_cs_n = 1;
    spi_mosi = 0;
    cs_rise_time = $realtime;
    frames++;
    if (edges == 32) begin
      if (read) $display("READ %0d %02x %04x", model.cycle_at(edge8_time), address, received[15:0]);
      else $display("WRITE %0d %02x %04x", model.cycle_at(edge32_time), address, write_data);
      if (received[31:16] != 16'h0000)
        fail($sformatf("spi_miso bits 31 to 16 are 0x%04x, expected 0", received[31:16]));
      if (!read && received[15:0] != 16'h0000)
        fail($sformatf("spi_miso returns 0x%04x during a write, expected 0", received[15:0]));
    end
    read_data = received[15:0];
  endtask
endmodule
