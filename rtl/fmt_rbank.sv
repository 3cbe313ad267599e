// Read bank: four SRAMs for two read sets, shared by the C2 decoder, the C1 write-back and the drain.
module fmt_rbank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,

    input  logic        c2_req,
    input  logic [1:0]  c2_sel,
    input  logic        c2_we,
    input  logic [8:0]  c2_addr,
    input  logic [63:0] c2_din,
    input  logic [63:0] c2_bm,
    output logic        c2_gnt,
    output logic        c2_rvalid,
    output logic [63:0] c2_rdata,

    input  logic        c1_wr_req,
    input  logic        c1_wr_buf,
    input  logic [5:0]  c1_wr_row,
    input  logic [5:0]  c1_wr_pair,
    input  logic [15:0] c1_wr_data,
    output logic        rb_c1_gnt,

    input  logic        dr_req,
    input  logic [1:0]  dr_sel,
    input  logic [8:0]  dr_addr,
    output logic        dr_gnt,
    output logic        dr_rvalid,
    output logic [63:0] dr_rdata,

    input  logic        mb_en,
    input  logic        mb_men,
    input  logic        mb_wen,
    input  logic        mb_ren,
    input  logic [8:0]  mb_addr,
    input  logic [63:0] mb_din,
    input  logic [63:0] mb_bm,
    input  logic        mb_cmp,
    input  logic [63:0] mb_expect,
    output logic [3:0]  mb_err_r
);

    localparam int SRAMS = 4;

    // C1 WRITE ADDRESS
    // Row r, pair p goes to word (r/4 mod 8)*56 + p of SRAM {buf, r/32}, bytes 2(r mod 4) and 2(r mod 4)+1.
    logic [1:0]  c1_sel;
    logic [8:0]  c1_addr;
    logic [7:0]  c1_byte_mask;
    logic [2:0]  c1_quad;

    assign c1_sel  = {c1_wr_buf, c1_wr_row[5]};
    assign c1_quad = c1_wr_row[4:2];
    assign c1_addr = 9'(c1_quad) * 9'd56 + 9'(c1_wr_pair);

    // Byte b sits in bits [63-8b -: 8], which is byte-mask register 7-b.
    always_comb begin
        case (c1_wr_row[1:0])
            2'd0:    c1_byte_mask = 8'b1100_0000;
            2'd1:    c1_byte_mask = 8'b0011_0000;
            2'd2:    c1_byte_mask = 8'b0000_1100;
            default: c1_byte_mask = 8'b0000_0011;
        endcase
    end

    // ARBITRATION
    // Fixed priority c2 > c1 > dr per SRAM, so masters on different SRAMs are served in the same cycle.
    logic [SRAMS-1:0] c2_hit;
    logic [SRAMS-1:0] c1_hit;
    logic [SRAMS-1:0] dr_hit;

    always_comb begin
        for (int i = 0; i < SRAMS; i++) begin
            c2_hit[i] = c2_req && (c2_sel == 2'(i));
            c1_hit[i] = c1_wr_req && (c1_sel == 2'(i)) && !c2_hit[i];
            dr_hit[i] = dr_req && (dr_sel == 2'(i)) && !c2_hit[i] && !(c1_wr_req && (c1_sel == 2'(i)));
        end
    end

    assign c2_gnt    = c2_req;
    assign rb_c1_gnt = |c1_hit;
    assign dr_gnt    = |dr_hit;

    // READ RETURN PIPELINES
    // A read granted in cycle t has its data in the DOUT register, and rvalid asserted, in cycle t+3.
    logic [3:1]      c2_read_q;
    logic [3:1][1:0] c2_read_sel_q;
    logic [3:1]      dr_read_q;
    logic [3:1][1:0] dr_read_sel_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c2_read_q     <= '0;
            c2_read_sel_q <= '0;
            dr_read_q     <= '0;
            dr_read_sel_q <= '0;
        end else begin
            c2_read_q     <= {c2_read_q[2:1], c2_req & ~c2_we};
            c2_read_sel_q <= {c2_read_sel_q[2:1], c2_sel};
            dr_read_q     <= {dr_read_q[2:1], dr_gnt};
            dr_read_sel_q <= {dr_read_sel_q[2:1], dr_sel};
        end
    end

    // BIST INPUT REGISTERS
    // One set for the bank, broadcast to every SRAM's BIST port.
    logic        bist_en_q;
    logic        bist_men_q;
    logic        bist_wen_q;
    logic        bist_ren_q;
    logic [8:0]  bist_addr_q;
    logic [63:0] bist_din_q;
    logic [63:0] bist_bm_q;
    logic        bist_cmp_q;
    logic [63:0] bist_expect_q;

    // mb_cmp and mb_expect must arrive two cycles after their mb_ren cycle; mb_err_r pulses four cycles after it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en_q     <= 1'b0;
            bist_men_q    <= 1'b0;
            bist_wen_q    <= 1'b0;
            bist_ren_q    <= 1'b0;
            bist_addr_q   <= '0;
            bist_din_q    <= '0;
            bist_bm_q     <= '0;
            bist_cmp_q    <= 1'b0;
            bist_expect_q <= '0;
        end else begin
            bist_en_q     <= mb_en;
            bist_men_q    <= mb_men;
            bist_wen_q    <= mb_wen;
            bist_ren_q    <= mb_ren;
            bist_addr_q   <= mb_addr;
            bist_din_q    <= mb_din;
            bist_bm_q     <= mb_bm;
            bist_cmp_q    <= mb_cmp;
            bist_expect_q <= mb_expect;
        end
    end

    // SRAMS AND PIN REGISTERS
    // Masks are byte granular, so one register per byte drives that byte's eight BM pins.
    logic [63:0] dout_word [SRAMS];

    for (genvar i = 0; i < SRAMS; i++) begin : sram
        logic        men_q;
        logic        wen_q;
        logic        ren_q;
        logic [8:0]  addr_q;
        logic [63:0] din_q;
        logic [7:0]  bm_q;
        logic [63:0] bm_pins;
        logic [63:0] dout;
        logic [63:0] dout_q;
        logic        err_q;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                men_q  <= 1'b0;
                wen_q  <= 1'b0;
                ren_q  <= 1'b0;
                addr_q <= '0;
                din_q  <= '0;
                bm_q   <= '0;
            end else begin
                men_q <= c2_hit[i] | c1_hit[i] | dr_hit[i];
                wen_q <= (c2_hit[i] & c2_we) | c1_hit[i];
                ren_q <= (c2_hit[i] & ~c2_we) | dr_hit[i];

                if (c2_hit[i]) begin
                    addr_q <= c2_addr;
                end else if (c1_hit[i]) begin
                    addr_q <= c1_addr;
                end else begin
                    addr_q <= dr_addr;
                end

                if (c2_hit[i]) begin
                    din_q <= c2_din;
                    for (int b = 0; b < 8; b++) begin
                        bm_q[b] <= c2_bm[8 * b];
                    end
                end else begin
                    din_q <= {4{c1_wr_data}};
                    bm_q  <= c1_byte_mask;
                end
            end
        end

        for (genvar b = 0; b < 8; b++) begin : byte_mask
            assign bm_pins[8 * b +: 8] = {8{bm_q[b]}};
        end

        fmt_sram_sp u_sram (
            .clk       (clk),
            .test_mode (test_mode),
            .scan_en   (scan_en),
            .men       (men_q),
            .wen       (wen_q),
            .ren       (ren_q),
            .addr      (addr_q),
            .din       (din_q),
            .bm        (bm_pins),
            .dout      (dout),
            .bist_en   (bist_en_q),
            .bist_men  (bist_men_q),
            .bist_wen  (bist_wen_q),
            .bist_ren  (bist_ren_q),
            .bist_addr (bist_addr_q),
            .bist_din  (bist_din_q),
            .bist_bm   (bist_bm_q)
        );

        // DOUT register, loaded every cycle because the macro holds DOUT until its next read
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                dout_q <= '0;
            end else begin
                dout_q <= dout;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                err_q <= 1'b0;
            end else begin
                err_q <= bist_cmp_q && (dout_q != bist_expect_q);
            end
        end

        assign dout_word[i] = dout_q;
        assign mb_err_r[i]  = err_q;
    end

    // READ DATA
    assign c2_rvalid = c2_read_q[3];
    assign c2_rdata  = dout_word[c2_read_sel_q[3]];
    assign dr_rvalid = dr_read_q[3];
    assign dr_rdata  = dout_word[dr_read_sel_q[3]];

endmodule
