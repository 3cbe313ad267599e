// Write bank: six SRAMs for three write sets, with the fill port and the lane fetch port.
module fmt_wbank (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_mode,
    input  logic                  scan_en,

    input  logic                  wf_req,
    input  logic [2:0]            wf_sel,
    input  logic [8:0]            wf_addr,
    input  logic [63:0]           wf_din,
    input  logic [63:0]           wf_bm,
    output logic                  wf_gnt,

    input  logic [15:0]           wl_fetch_req,
    input  logic [15:0][1:0]      wl_fetch_buf,
    input  logic [15:0][5:0]      wl_fetch_row,
    input  logic [15:0][5:0]      wl_fetch_pair,
    output logic [15:0]           wb_fetch_valid,
    output logic [15:0]           wb_fetch_data,

    input  logic                  mb_en,
    input  logic                  mb_men,
    input  logic                  mb_wen,
    input  logic                  mb_ren,
    input  logic [8:0]            mb_addr,
    input  logic [63:0]           mb_din,
    input  logic [63:0]           mb_bm,
    input  logic                  mb_cmp,
    input  logic [63:0]           mb_expect,
    output logic [5:0]            mb_err_w
);

    localparam int SRAMS = 6;

    // FILL PORT
    // The fill master has the highest priority and is never refused.
    assign wf_gnt = wf_req;

    // FETCH REQUEST CAPTURE
    // Lanes are served in fixed order, one a cycle. A lane holds its request until its data returns,
    // so a request that loses its SRAM to the fill is simply taken again on the lane's next turn.
    logic [3:0] turn_q;
    logic       request_valid_q;
    logic [3:0] request_lane_q;
    logic [2:0] request_sel_q;
    logic [8:0] request_addr_q;
    logic [1:0] request_quarter_q;

    logic [5:0] turn_row;
    logic [2:0] turn_quad;

    assign turn_row  = wl_fetch_row[turn_q];
    assign turn_quad = turn_row[4:2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            turn_q            <= '0;
            request_valid_q   <= 1'b0;
            request_lane_q    <= '0;
            request_sel_q     <= '0;
            request_addr_q    <= '0;
            request_quarter_q <= '0;
        end else begin
            turn_q            <= turn_q + 4'd1;
            request_valid_q   <= wl_fetch_req[turn_q];
            request_lane_q    <= turn_q;
            request_sel_q     <= {wl_fetch_buf[turn_q], turn_row[5]};
            request_addr_q    <= 9'(turn_quad) * 9'd56 + 9'(wl_fetch_pair[turn_q]);
            request_quarter_q <= turn_row[1:0];
        end
    end

    // ARBITRATION
    logic [SRAMS-1:0] fill_hit;
    logic [SRAMS-1:0] fetch_hit;
    logic             fetch_issue;

    always_comb begin
        for (int i = 0; i < SRAMS; i++) begin
            fill_hit[i]  = wf_req && (wf_sel == 3'(i));
            fetch_hit[i] = request_valid_q && (request_sel_q == 3'(i)) && !fill_hit[i];
        end
    end

    assign fetch_issue = |fetch_hit;

    // FETCH RETURN PIPELINE
    // Stage 1 drives the SRAM pins, stage 2 is the macro access and stage 3 holds the DOUT registers.
    logic [3:1]      read_valid_q;
    logic [3:1][3:0] read_lane_q;
    logic [3:1][2:0] read_sel_q;
    logic [3:1][1:0] read_quarter_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid_q   <= '0;
            read_lane_q    <= '0;
            read_sel_q     <= '0;
            read_quarter_q <= '0;
        end else begin
            read_valid_q   <= {read_valid_q[2:1], fetch_issue};
            read_lane_q    <= {read_lane_q[2:1], request_lane_q};
            read_sel_q     <= {read_sel_q[2:1], request_sel_q};
            read_quarter_q <= {read_quarter_q[2:1], request_quarter_q};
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

    // mb_cmp and mb_expect must arrive two cycles after their mb_ren cycle; mb_err_w pulses four cycles after it.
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
                men_q  <= fill_hit[i] | fetch_hit[i];
                wen_q  <= fill_hit[i];
                ren_q  <= fetch_hit[i];
                addr_q <= fill_hit[i] ? wf_addr : request_addr_q;
                din_q  <= wf_din;
                for (int b = 0; b < 8; b++) begin
                    bm_q[b] <= wf_bm[8 * b];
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
        assign mb_err_w[i]  = err_q;
    end

    // FETCH DATA RETURN
    logic [63:0] return_word;
    logic [15:0] return_pair;
    logic        fetch_valid_q;
    logic [3:0]  fetch_lane_q;
    logic [15:0] fetch_data_q;

    assign return_word = dout_word[read_sel_q[3]];

    // Row quarter q holds its two bytes in bits [63-16q -: 16].
    always_comb begin
        case (read_quarter_q[3])
            2'd0:    return_pair = return_word[63:48];
            2'd1:    return_pair = return_word[47:32];
            2'd2:    return_pair = return_word[31:16];
            default: return_pair = return_word[15:0];
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid_q <= 1'b0;
            fetch_lane_q  <= '0;
            fetch_data_q  <= '0;
        end else begin
            fetch_valid_q <= read_valid_q[3];
            fetch_lane_q  <= read_lane_q[3];
            fetch_data_q  <= return_pair;
        end
    end

    always_comb begin
        wb_fetch_valid = '0;
        wb_fetch_valid[fetch_lane_q] = fetch_valid_q;
    end

    assign wb_fetch_data = fetch_data_q;

endmodule
