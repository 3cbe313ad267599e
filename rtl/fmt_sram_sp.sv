// Single-port 512x64 SRAM with its own clock gate and BIST port.
module fmt_sram_sp (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [8:0]  addr,
    input  logic [63:0] din,
    input  logic [63:0] bm,
    output logic [63:0] dout,
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [8:0]  bist_addr,
    input  logic [63:0] bist_din,
    input  logic [63:0] bist_bm
);

    logic gate_enable;
    logic sram_clk;
    logic macro_bist_en;

    // CLOCK GATE
    // The gate stays closed during scan shift, so the macro never sees shift pulses.
    assign gate_enable = (men | bist_en) & ~scan_en;

    fmt_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (1'b0),
        .gclk        (sram_clk)
    );

    assign macro_bist_en = bist_en & ~test_mode;

    // MACRO
    // CLK and BIST_CLK share one gated clock, so the macro's internal BIST_EN switch never changes clock source.
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (sram_clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (bm),
        .A_BIST_CLK  (sram_clk),
        .A_BIST_EN   (macro_bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   (bist_bm)
    );

endmodule
