// SPI slave

module spi_slave (
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_handshake_n,
  input  logic        reset_window,

  output logic        read_toggle,
  output logic [6:0]  read_address,
  input  logic [15:0] read_data,
  input  logic        read_ack_toggle,

  output logic        write_toggle,
  output logic [6:0]  write_address,
  output logic [15:0] write_data
);

  // Reset the frame while deselected
  // spi_cs_n clears the shift logic asynchronously, so the first frame after a reset needs no extra SCK edges.
  // A core reset leaves a frame in progress alone and clears only the handshake. reset_window lifts the frame
  // reset and reapplies the handshake reset for one core cycle after a core reset, which gives every SCK-domain
  // flop a reset edge while SCK is idle.
  logic frame_rst_n;
  logic handshake_rst_n;

  assign frame_rst_n = !spi_cs_n || reset_window;
  assign handshake_rst_n = rst_handshake_n && !reset_window;

  // Count edges and shift in
  logic [5:0]  bit_count;
  logic [14:0] shift_in;
  logic        frame_read;
  logic        address_edge;
  logic        load_edge;
  logic        last_edge;

  assign address_edge = bit_count == 6'd7;
  assign load_edge = bit_count == 6'd15;
  assign last_edge = bit_count == 6'd31;

  always_ff @(posedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= '0;
      shift_in <= '0;
      frame_read <= 1'b0;
      read_address <= '0;
    end else begin
      if (bit_count != 6'd32) begin
        bit_count <= bit_count + 6'd1;
      end
      shift_in <= {shift_in[13:0], spi_mosi};
      if (address_edge) begin
        frame_read <= shift_in[6];
        read_address <= {shift_in[5:0], spi_mosi};
      end
    end
  end

  // Hand over the read request
  // The address belongs to the frame, so a core reset during a write frame keeps it for the 32nd edge.
  always_ff @(posedge spi_sck or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      read_toggle <= 1'b0;
    end else if (address_edge && shift_in[6]) begin
      read_toggle <= !read_toggle;
    end
  end

  // Synchronize the read acknowledge
  logic read_ack_sync;

  sync_2ff u_sync_read_ack (
    .clk   (spi_sck),
    .rst_n (handshake_rst_n),
    .d     (read_ack_toggle),
    .q     (read_ack_sync)
  );

  // Shift out read data
  // The register value is taken only once the acknowledge is back, so a crossing that has not finished returns 0.
  logic [15:0] shift_out;

  always_ff @(posedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      shift_out <= '0;
    end else if (load_edge) begin
      if (frame_read && read_ack_sync == read_toggle) begin
        shift_out <= read_data;
      end
    end else begin
      shift_out <= {shift_out[14:0], 1'b0};
    end
  end

  assign spi_miso = shift_out[15] && !spi_cs_n;

  // Hand over the write
  always_ff @(posedge spi_sck or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      write_address <= '0;
      write_data <= '0;
      write_toggle <= 1'b0;
    end else if (last_edge && !frame_read) begin
      write_address <= read_address;
      write_data <= {shift_in, spi_mosi};
      write_toggle <= !write_toggle;
    end
  end

endmodule
