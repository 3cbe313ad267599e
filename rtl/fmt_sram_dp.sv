// Two-port 512x32 SRAM with a gated clock on each port.
module fmt_sram_dp (
  input  logic        a_clk,
  input  logic        b_clk,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_din,
  input  logic [31:0] a_bm,
  output logic [31:0] a_dout,
  input  logic        a_bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [8:0]  a_bist_addr,
  input  logic [31:0] a_bist_din,
  input  logic [31:0] a_bist_bm,

  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_din,
  input  logic [31:0] b_bm,
  output logic [31:0] b_dout,
  input  logic        b_bist_en,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [8:0]  b_bist_addr,
  input  logic [31:0] b_bist_din,
  input  logic [31:0] b_bist_bm
);

  logic a_gclk;
  logic b_gclk;
  logic a_gate_enable;
  logic b_gate_enable;
  logic a_macro_bist_en;
  logic b_macro_bist_en;

  // PORT CLOCK GATES
  // CLK and BIST_CLK share one gated clock, so the macro's internal BIST_EN
  // clock switch never changes source. The gates stay closed during shift.
  assign a_gate_enable = (a_men | a_bist_en) & ~scan_en;
  assign b_gate_enable = (b_men | b_bist_en) & ~scan_en;

  fmt_clock_gate u_a_gate (
    .clk         (a_clk),
    .enable      (a_gate_enable),
    .test_enable (1'b0),
    .gclk        (a_gclk)
  );

  fmt_clock_gate u_b_gate (
    .clk         (b_clk),
    .enable      (b_gate_enable),
    .test_enable (1'b0),
    .gclk        (b_gclk)
  );

  // BIST ENABLE
  assign a_macro_bist_en = a_bist_en & ~test_mode;
  assign b_macro_bist_en = b_bist_en & ~test_mode;

  // MACRO
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (a_gclk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (a_bm),
    .A_BIST_CLK  (a_gclk),
    .A_BIST_EN   (a_macro_bist_en),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (a_bist_ren),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  (a_bist_din),
    .A_BIST_BM   (a_bist_bm),
    .B_CLK       (b_gclk),
    .B_MEN       (b_men),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (b_bm),
    .B_BIST_CLK  (b_gclk),
    .B_BIST_EN   (b_macro_bist_en),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (b_bist_wen),
    .B_BIST_REN  (b_bist_ren),
    .B_BIST_ADDR (b_bist_addr),
    .B_BIST_DIN  (b_bist_din),
    .B_BIST_BM   (b_bist_bm)
  );

endmodule
