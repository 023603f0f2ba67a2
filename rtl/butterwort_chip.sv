// Chip pad ring

module butterwort_chip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_clk,
  input  logic        rx_a_frame,
  input  logic [15:0] rx_a_data,
  input  logic        rx_b_frame,
  input  logic [15:0] rx_b_data,
  output logic        tx_clk,
  output logic        tx_busy,
  output logic [7:0]  tx_data,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        mbist_en
);

  // Name the core-side nets
  logic        clk_in;
  logic        rst_n_in;
  logic        rx_clk_in;
  logic        rx_a_frame_in;
  logic [15:0] rx_a_data_in;
  logic        rx_b_frame_in;
  logic [15:0] rx_b_data_in;
  logic        tx_clk_out;
  logic        tx_busy_out;
  logic [7:0]  tx_data_out;
  logic        spi_sck_in;
  logic        spi_cs_n_in;
  logic        spi_mosi_in;
  logic        spi_miso_out;
  logic        scan_en_in;
  logic        test_mode_in;
  logic        mbist_en_in;

  // Instantiate the core
  butterwort_core u_core (
    .clk        (clk_in),
    .rx_clk     (rx_clk_in),
    .spi_sck    (spi_sck_in),
    .rst_n      (rst_n_in),
    .rx_a_frame (rx_a_frame_in),
    .rx_a_data  (rx_a_data_in),
    .rx_b_frame (rx_b_frame_in),
    .rx_b_data  (rx_b_data_in),
    .tx_clk     (tx_clk_out),
    .tx_busy    (tx_busy_out),
    .tx_data    (tx_data_out),
    .spi_cs_n   (spi_cs_n_in),
    .spi_mosi   (spi_mosi_in),
    .spi_miso   (spi_miso_out),
    .scan_en    (scan_en_in),
    .test_mode  (test_mode_in),
    .mbist_en   (mbist_en_in),
    .scan_in    (rx_a_data_in[7:0]),
    .scan_out   ()
  );

  // Place west pads, north to south
  sg13g2_IOPadIn pad_w00_rx_clk (
    .pad (rx_clk),
    .p2c (rx_clk_in)
  );

  sg13g2_IOPadIn pad_w01_rx_a_frame (
    .pad (rx_a_frame),
    .p2c (rx_a_frame_in)
  );

  sg13g2_IOPadIn pad_w02_rx_a_data_0 (
    .pad (rx_a_data[0]),
    .p2c (rx_a_data_in[0])
  );

  sg13g2_IOPadIn pad_w03_rx_a_data_1 (
    .pad (rx_a_data[1]),
    .p2c (rx_a_data_in[1])
  );

  sg13g2_IOPadIn pad_w04_rx_a_data_2 (
    .pad (rx_a_data[2]),
    .p2c (rx_a_data_in[2])
  );

  sg13g2_IOPadIn pad_w05_rx_a_data_3 (
    .pad (rx_a_data[3]),
    .p2c (rx_a_data_in[3])
  );

  (* keep *) sg13g2_IOPadVdd pad_w06_vdd ();

  (* keep *) sg13g2_IOPadVss pad_w07_vss ();

  sg13g2_IOPadIn pad_w08_rx_a_data_4 (
    .pad (rx_a_data[4]),
    .p2c (rx_a_data_in[4])
  );

  sg13g2_IOPadIn pad_w09_rx_a_data_5 (
    .pad (rx_a_data[5]),
    .p2c (rx_a_data_in[5])
  );

  sg13g2_IOPadIn pad_w10_rx_a_data_6 (
    .pad (rx_a_data[6]),
    .p2c (rx_a_data_in[6])
  );

  sg13g2_IOPadIn pad_w11_rx_a_data_7 (
    .pad (rx_a_data[7]),
    .p2c (rx_a_data_in[7])
  );

  sg13g2_IOPadIn pad_w12_rx_a_data_8 (
    .pad (rx_a_data[8]),
    .p2c (rx_a_data_in[8])
  );

  sg13g2_IOPadIn pad_w13_rx_a_data_9 (
    .pad (rx_a_data[9]),
    .p2c (rx_a_data_in[9])
  );

  (* keep *) sg13g2_IOPadIOVdd pad_w14_iovdd ();

  (* keep *) sg13g2_IOPadIOVss pad_w15_iovss ();

  sg13g2_IOPadIn pad_w16_rx_a_data_10 (
    .pad (rx_a_data[10]),
    .p2c (rx_a_data_in[10])
  );

  sg13g2_IOPadIn pad_w17_rx_a_data_11 (
    .pad (rx_a_data[11]),
    .p2c (rx_a_data_in[11])
  );

  sg13g2_IOPadIn pad_w18_rx_a_data_12 (
    .pad (rx_a_data[12]),
    .p2c (rx_a_data_in[12])
  );

  sg13g2_IOPadIn pad_w19_rx_a_data_13 (
    .pad (rx_a_data[13]),
    .p2c (rx_a_data_in[13])
  );

  sg13g2_IOPadIn pad_w20_rx_a_data_14 (
    .pad (rx_a_data[14]),
    .p2c (rx_a_data_in[14])
  );

  sg13g2_IOPadIn pad_w21_rx_a_data_15 (
    .pad (rx_a_data[15]),
    .p2c (rx_a_data_in[15])
  );

  // Place north pads, west to east
  sg13g2_IOPadIn pad_n00_rx_b_frame (
    .pad (rx_b_frame),
    .p2c (rx_b_frame_in)
  );

  sg13g2_IOPadIn pad_n01_rx_b_data_0 (
    .pad (rx_b_data[0]),
    .p2c (rx_b_data_in[0])
  );

  sg13g2_IOPadIn pad_n02_rx_b_data_1 (
    .pad (rx_b_data[1]),
    .p2c (rx_b_data_in[1])
  );

  sg13g2_IOPadIn pad_n03_rx_b_data_2 (
    .pad (rx_b_data[2]),
    .p2c (rx_b_data_in[2])
  );

  sg13g2_IOPadIn pad_n04_rx_b_data_3 (
    .pad (rx_b_data[3]),
    .p2c (rx_b_data_in[3])
  );

  (* keep *) sg13g2_IOPadVdd pad_n05_vdd ();

  (* keep *) sg13g2_IOPadVss pad_n06_vss ();

  sg13g2_IOPadIn pad_n07_rx_b_data_4 (
    .pad (rx_b_data[4]),
    .p2c (rx_b_data_in[4])
  );

  sg13g2_IOPadIn pad_n08_rx_b_data_5 (
    .pad (rx_b_data[5]),
    .p2c (rx_b_data_in[5])
  );

  sg13g2_IOPadIn pad_n09_rx_b_data_6 (
    .pad (rx_b_data[6]),
    .p2c (rx_b_data_in[6])
  );

  sg13g2_IOPadIn pad_n10_rx_b_data_7 (
    .pad (rx_b_data[7]),
    .p2c (rx_b_data_in[7])
  );

  sg13g2_IOPadIn pad_n11_rx_b_data_8 (
    .pad (rx_b_data[8]),
    .p2c (rx_b_data_in[8])
  );

  sg13g2_IOPadIn pad_n12_rx_b_data_9 (
    .pad (rx_b_data[9]),
    .p2c (rx_b_data_in[9])
  );

  (* keep *) sg13g2_IOPadIOVdd pad_n13_iovdd ();

  (* keep *) sg13g2_IOPadIOVss pad_n14_iovss ();

  sg13g2_IOPadIn pad_n15_rx_b_data_10 (
    .pad (rx_b_data[10]),
    .p2c (rx_b_data_in[10])
  );

  sg13g2_IOPadIn pad_n16_rx_b_data_11 (
    .pad (rx_b_data[11]),
    .p2c (rx_b_data_in[11])
  );

  sg13g2_IOPadIn pad_n17_rx_b_data_12 (
    .pad (rx_b_data[12]),
    .p2c (rx_b_data_in[12])
  );

  sg13g2_IOPadIn pad_n18_rx_b_data_13 (
    .pad (rx_b_data[13]),
    .p2c (rx_b_data_in[13])
  );

  sg13g2_IOPadIn pad_n19_rx_b_data_14 (
    .pad (rx_b_data[14]),
    .p2c (rx_b_data_in[14])
  );

  sg13g2_IOPadIn pad_n20_rx_b_data_15 (
    .pad (rx_b_data[15]),
    .p2c (rx_b_data_in[15])
  );

  // Place east pads, north to south
  (* keep *) sg13g2_IOPadVdd pad_e00_vdd ();

  (* keep *) sg13g2_IOPadVss pad_e01_vss ();

  sg13g2_IOPadOut30mA pad_e02_tx_data_0 (
    .pad (tx_data[0]),
    .c2p (tx_data_out[0])
  );

  sg13g2_IOPadOut30mA pad_e03_tx_data_1 (
    .pad (tx_data[1]),
    .c2p (tx_data_out[1])
  );

  sg13g2_IOPadOut30mA pad_e04_tx_data_2 (
    .pad (tx_data[2]),
    .c2p (tx_data_out[2])
  );

  sg13g2_IOPadOut30mA pad_e05_tx_data_3 (
    .pad (tx_data[3]),
    .c2p (tx_data_out[3])
  );

  (* keep *) sg13g2_IOPadIOVdd pad_e06_iovdd ();

  sg13g2_IOPadOut30mA pad_e07_tx_clk (
    .pad (tx_clk),
    .c2p (tx_clk_out)
  );

  sg13g2_IOPadOut30mA pad_e08_tx_busy (
    .pad (tx_busy),
    .c2p (tx_busy_out)
  );

  (* keep *) sg13g2_IOPadIOVss pad_e09_iovss ();

  sg13g2_IOPadOut30mA pad_e10_tx_data_4 (
    .pad (tx_data[4]),
    .c2p (tx_data_out[4])
  );

  sg13g2_IOPadOut30mA pad_e11_tx_data_5 (
    .pad (tx_data[5]),
    .c2p (tx_data_out[5])
  );

  sg13g2_IOPadOut30mA pad_e12_tx_data_6 (
    .pad (tx_data[6]),
    .c2p (tx_data_out[6])
  );

  sg13g2_IOPadOut30mA pad_e13_tx_data_7 (
    .pad (tx_data[7]),
    .c2p (tx_data_out[7])
  );

  (* keep *) sg13g2_IOPadVdd pad_e14_vdd ();

  (* keep *) sg13g2_IOPadVss pad_e15_vss ();

  // Place south pads, west to east
  (* keep *) sg13g2_IOPadVdd pad_s00_vdd ();

  (* keep *) sg13g2_IOPadVss pad_s01_vss ();

  sg13g2_IOPadIn pad_s02_scan_en (
    .pad (scan_en),
    .p2c (scan_en_in)
  );

  sg13g2_IOPadIn pad_s03_test_mode (
    .pad (test_mode),
    .p2c (test_mode_in)
  );

  sg13g2_IOPadIn pad_s04_mbist_en (
    .pad (mbist_en),
    .p2c (mbist_en_in)
  );

  (* keep *) sg13g2_IOPadIOVdd pad_s05_iovdd ();

  sg13g2_IOPadIn pad_s06_clk (
    .pad (clk),
    .p2c (clk_in)
  );

  sg13g2_IOPadIn pad_s07_rst_n (
    .pad (rst_n),
    .p2c (rst_n_in)
  );

  (* keep *) sg13g2_IOPadIOVss pad_s08_iovss ();

  sg13g2_IOPadIn pad_s09_spi_sck (
    .pad (spi_sck),
    .p2c (spi_sck_in)
  );

  sg13g2_IOPadIn pad_s10_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_in)
  );

  sg13g2_IOPadIn pad_s11_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_in)
  );

  sg13g2_IOPadOut30mA pad_s12_spi_miso (
    .pad (spi_miso),
    .c2p (spi_miso_out)
  );

  (* keep *) sg13g2_IOPadVdd pad_s13_vdd ();

  (* keep *) sg13g2_IOPadVss pad_s14_vss ();

endmodule
