// Aalborg-FMT chip top: pad ring around fmt_core.
module aalborg_fmt (
  inout  wire [15:0] host_data,
  inout  wire        host_valid,
  inout  wire        host_ready,
  output wire [15:0] wl_data,
  output wire        wl_clk,
  input  wire [15:0] rl_data,
  input  wire        rl_clk,
  input  wire        spi_cs_n,
  input  wire        spi_sck,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        irq,
  input  wire        core_clk,
  input  wire        host_clk,
  input  wire        core_rst_n,
  input  wire        host_rst_n,
  input  wire        rl_rst_n,
  input  wire        test_mode,
  input  wire        scan_en
);

  // CORE-SIDE PAD SIGNALS
  logic [15:0] host_data_in;
  logic [15:0] host_data_out;
  logic        host_data_oe;
  logic        host_valid_in;
  logic        host_valid_out;
  logic        host_valid_oe;
  logic        host_ready_in;
  logic        host_ready_out;
  logic        host_ready_oe;
  logic [15:0] wl_data_core;
  logic        wl_clk_core;
  logic [15:0] rl_data_core;
  logic        rl_clk_core;
  logic        spi_cs_n_core;
  logic        spi_sck_core;
  logic        spi_mosi_core;
  logic        spi_miso_core;
  logic        irq_core;
  logic        core_clk_core;
  logic        host_clk_core;
  logic        core_rst_n_core;
  logic        host_rst_n_core;
  logic        rl_rst_n_core;
  logic        test_mode_core;
  logic        scan_en_core;

  // HOST PORT, WEST
  for (genvar i = 0; i < 16; i++) begin : g_host_data
    sg13g2_IOPadInOut16mA u_pad (
      .pad    (host_data[i]),
      .c2p    (host_data_out[i]),
      .c2p_en (host_data_oe),
      .p2c    (host_data_in[i])
    );
  end

  sg13g2_IOPadInOut16mA u_pad_host_valid (
    .pad    (host_valid),
    .c2p    (host_valid_out),
    .c2p_en (host_valid_oe),
    .p2c    (host_valid_in)
  );

  sg13g2_IOPadInOut16mA u_pad_host_ready (
    .pad    (host_ready),
    .c2p    (host_ready_out),
    .c2p_en (host_ready_oe),
    .p2c    (host_ready_in)
  );

  // WRITE LANES, NORTH
  for (genvar i = 0; i < 16; i++) begin : g_wl_data
    sg13g2_IOPadOut16mA u_pad (
      .pad (wl_data[i]),
      .c2p (wl_data_core[i])
    );
  end

  sg13g2_IOPadOut16mA u_pad_wl_clk (
    .pad (wl_clk),
    .c2p (wl_clk_core)
  );

  // READ LANES, SOUTH
  for (genvar i = 0; i < 16; i++) begin : g_rl_data
    sg13g2_IOPadIn u_pad (
      .pad (rl_data[i]),
      .p2c (rl_data_core[i])
    );
  end

  sg13g2_IOPadIn u_pad_rl_clk (
    .pad (rl_clk),
    .p2c (rl_clk_core)
  );

  // CLOCKS, SPI AND TEST, EAST
  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_core)
  );

  sg13g2_IOPadIn u_pad_spi_sck (
    .pad (spi_sck),
    .p2c (spi_sck_core)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_core)
  );

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (spi_miso_core)
  );

  sg13g2_IOPadOut16mA u_pad_irq (
    .pad (irq),
    .c2p (irq_core)
  );

  sg13g2_IOPadIn u_pad_core_clk (
    .pad (core_clk),
    .p2c (core_clk_core)
  );

  sg13g2_IOPadIn u_pad_host_clk (
    .pad (host_clk),
    .p2c (host_clk_core)
  );

  sg13g2_IOPadIn u_pad_core_rst_n (
    .pad (core_rst_n),
    .p2c (core_rst_n_core)
  );

  sg13g2_IOPadIn u_pad_host_rst_n (
    .pad (host_rst_n),
    .p2c (host_rst_n_core)
  );

  sg13g2_IOPadIn u_pad_rl_rst_n (
    .pad (rl_rst_n),
    .p2c (rl_rst_n_core)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_core)
  );

  // SUPPLY PADS
  // Five core VDD/VSS pairs (west, north, south and two on the east) and the
  // I/O supplies. They have no signal pins, so synthesis must keep them.
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_west ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_north ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_south ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_east0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_east0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_east1 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_east1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east1 ();

  // CORE
  fmt_core u_core (
    .core_clk       (core_clk_core),
    .host_clk       (host_clk_core),
    .rl_clk         (rl_clk_core),
    .core_rst_n     (core_rst_n_core),
    .host_rst_n     (host_rst_n_core),
    .rl_rst_n       (rl_rst_n_core),
    .test_mode      (test_mode_core),
    .scan_en        (scan_en_core),
    .host_data_in   (host_data_in),
    .host_data_out  (host_data_out),
    .host_data_oe   (host_data_oe),
    .host_valid_in  (host_valid_in),
    .host_valid_out (host_valid_out),
    .host_valid_oe  (host_valid_oe),
    .host_ready_in  (host_ready_in),
    .host_ready_out (host_ready_out),
    .host_ready_oe  (host_ready_oe),
    .wl_data        (wl_data_core),
    .wl_clk         (wl_clk_core),
    .rl_data        (rl_data_core),
    .spi_cs_n       (spi_cs_n_core),
    .spi_sck        (spi_sck_core),
    .spi_mosi       (spi_mosi_core),
    .spi_miso       (spi_miso_core),
    .irq            (irq_core)
  );

endmodule
