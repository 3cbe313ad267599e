// Write lane: header, row fetch, C1 encoder and serialiser for one tape track.
module fmt_wlane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        qclk,

    input  logic        st_load,
    input  logic        st_slot_start,
    input  logic        st_bit_en,
    input  logic        st_lane_valid,
    input  logic [1:0]  st_lane_buf,
    input  logic [5:0]  st_lane_row,
    input  logic [15:0] st_lane_set,
    input  logic        st_lane_rewrite,
    input  logic [7:0]  cfg_pass,

    output logic        wl_fetch_req,
    output logic [1:0]  wl_fetch_buf,
    output logic [5:0]  wl_fetch_row,
    output logic [5:0]  wl_fetch_pair,
    input  logic        wb_fetch_valid,
    input  logic [15:0] wb_fetch_data,

    output logic        wl_data,
    output logic        lane_busy
);

    // C1 generator g(x) = x^8 + g7 x^7 + ... + g0 (g7 in the top byte), roots alpha^0 to alpha^7
    localparam logic [63:0] GENERATOR  = 64'hFF0B_5136_EFAD_C818;
    localparam logic [7:0]  SYNC_HIGH  = 8'hE2;
    localparam logic [7:0]  SYNC_LOW   = 8'h5B;
    localparam logic [15:0] CRC_POLY   = 16'h1021;
    localparam logic [15:0] CRC_PRESET = 16'h84C0;
    localparam logic [5:0]  PAIRS      = 6'd56;

    function automatic logic [7:0] gf_times(input logic [7:0] value, input logic [7:0] factor);
        logic [7:0] product;
        logic [7:0] power;
        product = '0;
        power   = value;
        for (int k = 0; k < 8; k++) begin
            if (factor[k]) begin
                product = product ^ power;
            end
            power = {power[6:0], 1'b0} ^ (power[7] ? 8'h1D : 8'h00);
        end
        return product;
    endfunction

    // ASSIGNMENT
    // st_load fills the pending copy at any time, and st_slot_start moves it into the slot registers,
    // so a load for the next slot never disturbs the codeword in flight. The set number, row and pass
    // go to the prefetch buffer instead (see ROW FETCH).
    logic        pending_valid_q;
    logic [1:0]  pending_buf_q;
    logic [5:0]  pending_row_q;
    logic [15:0] pending_set_q;
    logic        pending_rewrite_q;
    logic        slot_valid_q;
    logic [1:0]  slot_buf_q;
    logic [5:0]  slot_row_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid_q   <= 1'b0;
            pending_buf_q     <= '0;
            pending_row_q     <= '0;
            pending_set_q     <= '0;
            pending_rewrite_q <= 1'b0;
        end else if (st_load) begin
            pending_valid_q   <= st_lane_valid;
            pending_buf_q     <= st_lane_buf;
            pending_row_q     <= st_lane_row;
            pending_set_q     <= st_lane_set;
            pending_rewrite_q <= st_lane_rewrite;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid_q   <= 1'b0;
            slot_buf_q     <= '0;
            slot_row_q     <= '0;
        end else if (st_slot_start) begin
            slot_valid_q   <= pending_valid_q;
            slot_buf_q     <= pending_buf_q;
            slot_row_q     <= pending_row_q;
        end
    end

    // BIT SEQUENCE
    // bit_count_q is the index of the bit now in the serialiser's top stage. Byte n+1 is loaded
    // on the bit_en that retires the last bit of byte n.
    logic       armed_q;
    logic       running_q;
    logic [7:0] shift_q;
    logic [9:0] bit_count_q;
    logic [9:0] bit_count_next;
    logic       last_bit;
    logic       start;
    logic       advance;
    logic       load;
    logic [6:0] load_index;
    logic       sync_load;
    logic       crc_load;
    logic       parity_load;
    logic       buffer_load;

    assign {last_bit, bit_count_next} = {1'b0, bit_count_q} + 11'd1;
    assign start       = armed_q & st_bit_en;
    assign advance     = running_q & st_bit_en & ~start;
    assign load        = advance & (bit_count_q[2:0] == 3'd7) & ~last_bit;
    assign load_index  = bit_count_next[9:3];
    assign sync_load   = load_index[6:1] == 6'd0;
    assign crc_load    = load_index[6:1] == 6'd3;
    assign parity_load = load_index[6:3] == 4'd15;
    assign buffer_load = load & ~sync_load & ~crc_load & ~parity_load;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed_q     <= 1'b0;
            running_q   <= 1'b0;
            bit_count_q <= '0;
        end else begin
            if (st_slot_start) begin
                armed_q <= 1'b1;
            end else if (start) begin
                armed_q <= 1'b0;
            end

            if (start) begin
                running_q   <= 1'b1;
                bit_count_q <= '0;
            end else if (advance) begin
                running_q   <= ~last_bit;
                bit_count_q <= bit_count_next;
            end
        end
    end

    assign lane_busy = armed_q | running_q;

    // HEADER CRC
    // The register starts from zero, and CRC_PRESET (the CRC of four zero bytes from 0xFFFF) is added
    // to its result, which is the same as starting from 0xFFFF. Bits 16 to 47 (H2 to H5) are absorbed as
    // they leave the serialiser. Through H6 and H7 the register shifts on without feedback, and each CRC
    // byte is taken from the updated value, so the register is back at zero for the next codeword.
    logic [15:0] crc_q;
    logic [15:0] crc_next;
    logic        crc_shift;
    logic        crc_feedback;

    assign crc_shift    = advance & (bit_count_q[9:6] == 4'd0) & (bit_count_q[5] | bit_count_q[4]);
    assign crc_feedback = (crc_q[15] ^ shift_q[7]) & ~(bit_count_q[5] & bit_count_q[4]);
    assign crc_next     = {crc_q[14:0], 1'b0} ^ (crc_feedback ? CRC_POLY : 16'h0000);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crc_q <= '0;
        end else if (crc_shift) begin
            crc_q <= crc_next;
        end
    end

    // ROW FETCH
    // Two words of prefetch, arriving in the tail and moving to the head. st_slot_start fills them with
    // the header words H2-H3 and H4-H5, which then leave like data words. A word is requested in the
    // cycle after one is freed and its first byte is needed 48 cycles later, which covers the wait for
    // the lane's turn at the bank (at most 16 cycles), one retry after losing the SRAM to a fill write (16)
    // and the return (5).
    logic        fetch_req_q;
    logic [5:0]  fetch_pair_q;
    logic [15:0] head_word_q;
    logic [15:0] tail_word_q;
    logic        head_full_q;
    logic        tail_full_q;
    logic        fetch_issue;
    logic        arrive;
    logic        pop;
    logic        head_take;

    assign fetch_issue = slot_valid_q & ~fetch_req_q & (fetch_pair_q != PAIRS) & ~(head_full_q & tail_full_q);
    assign arrive      = fetch_req_q & wb_fetch_valid;
    assign pop         = buffer_load & load_index[0];
    assign head_take   = tail_full_q & (pop | ~head_full_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_req_q  <= 1'b0;
            fetch_pair_q <= '0;
        end else if (st_slot_start) begin
            fetch_req_q  <= 1'b0;
            fetch_pair_q <= '0;
        end else if (fetch_issue) begin
            fetch_req_q  <= 1'b1;
        end else if (arrive) begin
            fetch_req_q  <= 1'b0;
            fetch_pair_q <= fetch_pair_q + 6'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_word_q <= '0;
            tail_word_q <= '0;
            head_full_q <= 1'b0;
            tail_full_q <= 1'b0;
        end else if (st_slot_start) begin
            head_word_q <= pending_set_q;
            tail_word_q <= {pending_rewrite_q, 1'b0, pending_row_q, cfg_pass};
            head_full_q <= 1'b1;
            tail_full_q <= 1'b1;
        end else begin
            if (head_take) begin
                head_word_q <= tail_word_q;
            end
            if (arrive) begin
                tail_word_q <= wb_fetch_data;
            end
            head_full_q <= head_take | (head_full_q & ~pop);
            tail_full_q <= arrive | (tail_full_q & ~head_take);
        end
    end

    assign wl_fetch_req  = fetch_req_q;
    assign wl_fetch_buf  = slot_buf_q;
    assign wl_fetch_row  = slot_row_q;
    assign wl_fetch_pair = fetch_pair_q;

    // BYTE SELECT
    logic [7:0][7:0] parity_q;
    logic [7:0]      load_byte;

    always_comb begin
        if (!slot_valid_q) begin
            load_byte = '0;
        end else if (sync_load) begin
            load_byte = SYNC_LOW;
        end else if (crc_load) begin
            load_byte = crc_next[15:8] ^ (load_index[0] ? CRC_PRESET[7:0] : CRC_PRESET[15:8]);
        end else if (parity_load) begin
            load_byte = parity_q[7];
        end else if (load_index[0]) begin
            load_byte = head_word_q[7:0];
        end else begin
            load_byte = head_word_q[15:8];
        end
    end

    // C1 ENCODER
    // Division by g(x) over the 112 data bytes, then eight shifts with zero feedback move the parity out.
    // The shifts leave the register at zero, so the next codeword needs no clear.
    logic [7:0] feedback;

    assign feedback = parity_load ? 8'h00 : (load_byte ^ parity_q[7]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parity_q <= '0;
        end else if (load & (load_index[6:3] != 4'd0)) begin
            parity_q[0] <= gf_times(feedback, GENERATOR[7:0]);
            for (int i = 1; i < 8; i++) begin
                parity_q[i] <= parity_q[i - 1] ^ gf_times(feedback, GENERATOR[8 * i +: 8]);
            end
        end
    end

    // SERIALISER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_q <= '0;
        end else if (start) begin
            shift_q <= slot_valid_q ? SYNC_HIGH : 8'h00;
        end else if (load) begin
            shift_q <= load_byte;
        end else if (st_bit_en) begin
            shift_q <= {shift_q[6:0], 1'b0};
        end
    end

    // OUTPUT REGISTER
    // The only flop on wl_qclk, half a core period after the serialiser's update.
    always_ff @(posedge qclk or negedge rst_n) begin
        if (!rst_n) begin
            wl_data <= 1'b0;
        end else begin
            wl_data <= shift_q[7];
        end
    end

endmodule
