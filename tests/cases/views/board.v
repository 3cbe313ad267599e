// Board-level wrapper for the hand-off timing models: one instance of the chip
// with every signal pin on a board net of its own (scripts/check_view_board.tcl).
module board (
  input         core_clk,
  input         core_rst_n,
  input         host_clk,
  input         host_rst_n,
  inout  [15:0] host_data,
  inout         host_valid,
  inout         host_ready,
  input         rl_clk,
  input         rl_rst_n,
  input  [15:0] rl_data,
  output        wl_clk,
  output [15:0] wl_data,
  input         spi_cs_n,
  input         spi_sck,
  input         spi_mosi,
  output        spi_miso,
  output        irq,
  input         scan_en,
  input         test_mode
);
  aalborg_fmt u_chip (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .host_clk(host_clk), .host_rst_n(host_rst_n),
    .host_data(host_data), .host_valid(host_valid), .host_ready(host_ready),
    .rl_clk(rl_clk), .rl_rst_n(rl_rst_n), .rl_data(rl_data),
    .wl_clk(wl_clk), .wl_data(wl_data),
    .spi_cs_n(spi_cs_n), .spi_sck(spi_sck), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .irq(irq), .scan_en(scan_en), .test_mode(test_mode)
  );
endmodule
