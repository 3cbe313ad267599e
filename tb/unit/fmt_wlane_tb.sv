// Unit testbench for the write lanes on the write bank, and the read bank's C1 and C2 ports.
`timescale 1ns/1ps

module fmt_wlane_tb;

    localparam real CLOCK_PERIOD = 8.695;
    localparam int  LANES        = 16;
    localparam int  CAPTURE_BITS = 8192;

    // CLOCKS AND RESET
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic wl_clk;
    logic qclk = 1'b0;
    logic st_bit_en;
    int   cycle = 0;

    always #(CLOCK_PERIOD / 2.0) clk = ~clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wl_clk <= 1'b0;
        end else begin
            wl_clk <= ~wl_clk;
        end
    end

    always @(negedge clk) begin
        qclk <= wl_clk;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // The serialiser advances on the core edge that raises wl_clk.
    assign st_bit_en = ~wl_clk;

    // VECTORS
    logic [7:0]  set_data [0:14335];
    logic [33:0] assign_word [0:31];
    logic [7:0]  expected [0:4095];
    int          errors = 0;

    initial begin
        $readmemh("tests/cases/wlane/wlane_set_data.hex", set_data);
        $readmemh("tests/cases/wlane/wlane_assign.hex", assign_word);
        $readmemh("tests/cases/wlane/wlane_expected.hex", expected);
    end

    // WRITE BANK AND LANES
    logic                  wf_req = 1'b0;
    logic [2:0]            wf_sel = '0;
    logic [8:0]            wf_addr = '0;
    logic [63:0]           wf_din = '0;
    logic [63:0]           wf_bm = '0;
    logic                  wf_gnt;
    logic [15:0]           wl_fetch_req;
    logic [15:0][1:0]      wl_fetch_buf;
    logic [15:0][5:0]      wl_fetch_row;
    logic [15:0][5:0]      wl_fetch_pair;
    logic [15:0]           wb_fetch_valid;
    logic [15:0]           wb_fetch_data;
    logic                  st_load = 1'b0;
    logic                  st_slot_start = 1'b0;
    logic [15:0]           st_lane_valid = '0;
    logic [15:0][1:0]      st_lane_buf = '0;
    logic [15:0][5:0]      st_lane_row = '0;
    logic [15:0][15:0]     st_lane_set = '0;
    logic [15:0]           st_lane_rewrite = '0;
    logic [7:0]            cfg_pass = '0;
    logic [15:0]           wl_data;
    logic [15:0]           lane_busy;

    logic                  mb_en = 1'b0;
    logic                  mb_men = 1'b0;
    logic                  mb_wen = 1'b0;
    logic                  mb_ren = 1'b0;
    logic [8:0]            mb_addr = '0;
    logic [63:0]           mb_din = '0;
    logic [63:0]           mb_bm = '0;
    logic                  mb_cmp = 1'b0;
    logic [63:0]           mb_expect = '0;
    logic [5:0]            mb_err_w;
    logic [3:0]            mb_err_r;

    fmt_wbank u_wbank (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .wf_req         (wf_req),
        .wf_sel         (wf_sel),
        .wf_addr        (wf_addr),
        .wf_din         (wf_din),
        .wf_bm          (wf_bm),
        .wf_gnt         (wf_gnt),
        .wl_fetch_req   (wl_fetch_req),
        .wl_fetch_buf   (wl_fetch_buf),
        .wl_fetch_row   (wl_fetch_row),
        .wl_fetch_pair  (wl_fetch_pair),
        .wb_fetch_valid (wb_fetch_valid),
        .wb_fetch_data  (wb_fetch_data),
        .mb_en          (mb_en),
        .mb_men         (mb_men),
        .mb_wen         (mb_wen),
        .mb_ren         (mb_ren),
        .mb_addr        (mb_addr),
        .mb_din         (mb_din),
        .mb_bm          (mb_bm),
        .mb_cmp         (mb_cmp),
        .mb_expect      (mb_expect),
        .mb_err_w       (mb_err_w)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : lanes
        fmt_wlane u_lane (
            .clk             (clk),
            .rst_n           (rst_n),
            .qclk            (qclk),
            .st_load         (st_load),
            .st_slot_start   (st_slot_start),
            .st_bit_en       (st_bit_en),
            .st_lane_valid   (st_lane_valid[lane]),
            .st_lane_buf     (st_lane_buf[lane]),
            .st_lane_row     (st_lane_row[lane]),
            .st_lane_set     (st_lane_set[lane]),
            .st_lane_rewrite (st_lane_rewrite[lane]),
            .cfg_pass        (cfg_pass),
            .wl_fetch_req    (wl_fetch_req[lane]),
            .wl_fetch_buf    (wl_fetch_buf[lane]),
            .wl_fetch_row    (wl_fetch_row[lane]),
            .wl_fetch_pair   (wl_fetch_pair[lane]),
            .wb_fetch_valid  (wb_fetch_valid[lane]),
            .wb_fetch_data   (wb_fetch_data),
            .wl_data         (wl_data[lane]),
            .lane_busy       (lane_busy[lane])
        );
    end

    // READ BANK
    logic        c2_req = 1'b0;
    logic [1:0]  c2_sel = '0;
    logic        c2_we = 1'b0;
    logic [8:0]  c2_addr = '0;
    logic [63:0] c2_din = '0;
    logic [63:0] c2_bm = '0;
    logic        c2_gnt;
    logic        c2_rvalid;
    logic [63:0] c2_rdata;
    logic        c1_wr_req = 1'b0;
    logic        c1_wr_buf = 1'b0;
    logic [5:0]  c1_wr_row = '0;
    logic [5:0]  c1_wr_pair = '0;
    logic [15:0] c1_wr_data = '0;
    logic        rb_c1_gnt;
    logic        dr_req = 1'b0;
    logic [1:0]  dr_sel = '0;
    logic [8:0]  dr_addr = '0;
    logic        dr_gnt;
    logic        dr_rvalid;
    logic [63:0] dr_rdata;

    fmt_rbank u_rbank (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .c2_req     (c2_req),
        .c2_sel     (c2_sel),
        .c2_we      (c2_we),
        .c2_addr    (c2_addr),
        .c2_din     (c2_din),
        .c2_bm      (c2_bm),
        .c2_gnt     (c2_gnt),
        .c2_rvalid  (c2_rvalid),
        .c2_rdata   (c2_rdata),
        .c1_wr_req  (c1_wr_req),
        .c1_wr_buf  (c1_wr_buf),
        .c1_wr_row  (c1_wr_row),
        .c1_wr_pair (c1_wr_pair),
        .c1_wr_data (c1_wr_data),
        .rb_c1_gnt  (rb_c1_gnt),
        .dr_req     (dr_req),
        .dr_sel     (dr_sel),
        .dr_addr    (dr_addr),
        .dr_gnt     (dr_gnt),
        .dr_rvalid  (dr_rvalid),
        .dr_rdata   (dr_rdata),
        .mb_en      (mb_en),
        .mb_men     (mb_men),
        .mb_wen     (mb_wen),
        .mb_ren     (mb_ren),
        .mb_addr    (mb_addr),
        .mb_din     (mb_din),
        .mb_bm      (mb_bm),
        .mb_cmp     (mb_cmp),
        .mb_expect  (mb_expect),
        .mb_err_r   (mb_err_r)
    );

    // HELPERS
    function automatic logic [8:0] word_address(input int row, input int pair);
        return 9'(((row / 4) % 8) * 56 + pair);
    endfunction

    function automatic logic [7:0] set_byte(input int set_index, input int row, input int column);
        return set_data[(set_index * 64 + row) * 112 + column];
    endfunction

    task automatic fill_pair(input int set_index, input int buffer, input int row, input int pair);
        logic [15:0] word;
        word    = {set_byte(set_index, row, 2 * pair), set_byte(set_index, row, 2 * pair + 1)};
        wf_req  <= 1'b1;
        wf_sel  <= 3'(buffer * 2 + row / 32);
        wf_addr <= word_address(row, pair);
        wf_din  <= {4{word}};
        wf_bm   <= 64'hFFFF << (48 - 16 * (row % 4));
        @(negedge clk);
        if (!wf_gnt) begin
            errors++;
            $display("ERROR fill write refused at cycle %0d", cycle);
        end
        wf_req <= 1'b0;
    endtask

    task automatic fill_word(input int set_index, input int buffer, input int half, input int quad, input int pair);
        logic [63:0] word;
        for (int b = 0; b < 8; b++) begin
            word[63 - 8 * b -: 8] = set_byte(set_index, 32 * half + 4 * quad + b / 2, 2 * pair + b % 2);
        end
        wf_req  <= 1'b1;
        wf_sel  <= 3'(buffer * 2 + half);
        wf_addr <= 9'(quad * 56 + pair);
        wf_din  <= word;
        wf_bm   <= '1;
        @(negedge clk);
        wf_req <= 1'b0;
    endtask

    // A write with an empty mask changes nothing but still takes the SRAM from the fetch port.
    task automatic fill_collide(input int sel, input int address);
        wf_req  <= 1'b1;
        wf_sel  <= 3'(sel);
        wf_addr <= 9'(address);
        wf_din  <= '1;
        wf_bm   <= '0;
        @(negedge clk);
        wf_req <= 1'b0;
    endtask

    task automatic load_slot(input int slot);
        logic [33:0] word;
        for (int lane = 0; lane < LANES; lane++) begin
            word                   = assign_word[slot * LANES + lane];
            st_lane_set[lane]     <= word[15:0];
            st_lane_row[lane]     <= word[21:16];
            st_lane_buf[lane]     <= word[23:22];
            st_lane_rewrite[lane] <= word[24];
            st_lane_valid[lane]   <= word[25];
        end
        cfg_pass <= assign_word[slot * LANES][33:26];
        st_load  <= 1'b1;
        @(negedge clk);
        st_load <= 1'b0;
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    // LANE CAPTURE
    // wl_data changes on the rising edge of qclk and is sampled on its falling edge.
    logic [CAPTURE_BITS-1:0] captured [LANES];
    int                      capture_index = 0;
    int                      slot_start_index = -1;

    always @(negedge qclk) begin
        if (rst_n && capture_index < CAPTURE_BITS) begin
            for (int lane = 0; lane < LANES; lane++) begin
                captured[lane][capture_index] = wl_data[lane];
            end
            capture_index++;
        end
    end

    // Fetches that lost their SRAM to a fill write in the same cycle
    int fetch_collisions = 0;

    always @(posedge clk) begin
        if (u_wbank.request_valid_q && wf_req && (wf_sel == u_wbank.request_sel_q)) begin
            fetch_collisions++;
        end
    end

    task automatic check_streams();
        int first_one;
        int position;
        int slot;
        logic expected_bit;
        first_one = -1;
        for (int k = 0; k < capture_index && first_one < 0; k++) begin
            if (captured[0][k]) first_one = k;
        end
        if (first_one < 0 || first_one - slot_start_index < 0 || first_one - slot_start_index > 4) begin
            errors++;
            $display("ERROR first header bit at %0d, slot start at bit %0d", first_one, slot_start_index);
            return;
        end
        if (first_one + 2048 + 128 > capture_index) begin
            errors++;
            $display("ERROR capture too short: first header bit %0d, %0d bits captured", first_one, capture_index);
            return;
        end
        for (int lane = 0; lane < LANES; lane++) begin
            int lane_errors;
            lane_errors = 0;
            for (int k = 0; k < first_one + 2048 + 128; k++) begin
                if (k < first_one || k >= first_one + 2048) begin
                    expected_bit = 1'b0;
                end else begin
                    position     = k - first_one;
                    slot         = position / 1024;
                    position     = position % 1024;
                    expected_bit = expected[(slot * LANES + lane) * 128 + position / 8][7 - position % 8];
                end
                if (captured[lane][k] !== expected_bit) begin
                    if (lane_errors < 4) begin
                        $display("ERROR lane %0d bit %0d (byte %0d of slot %0d): got %b expected %b", lane, k - first_one,
                                 ((k - first_one) % 1024) / 8, (k - first_one) / 1024, captured[lane][k], expected_bit);
                    end
                    lane_errors++;
                end
            end
            errors += lane_errors;
        end
        $display("streams: 16 lanes x 2 slots compared from bit %0d (slot start at bit %0d)", first_one, slot_start_index);
    endtask

    // READ BANK MODEL AND MONITOR
    logic [63:0] read_model [4][512];
    logic [63:0] c2_expect_queue [$];
    int          c2_grant_queue [$];
    logic [63:0] dr_expect_queue [$];
    int          dr_grant_queue [$];
    int          c2_reads_checked = 0;
    int          dr_reads_checked = 0;
    int          parallel_grants = 0;

    // Signals read here are the values of the cycle that has just ended.
    always @(posedge clk) begin
        if (rst_n) begin
            if (c2_gnt && rb_c1_gnt && dr_gnt) begin
                parallel_grants++;
            end
            if (c2_gnt && !c2_we) begin
                c2_expect_queue.push_back(read_model[c2_sel][c2_addr]);
                c2_grant_queue.push_back(cycle);
            end
            if (dr_gnt) begin
                dr_expect_queue.push_back(read_model[dr_sel][dr_addr]);
                dr_grant_queue.push_back(cycle);
            end
            if (c2_gnt && c2_we) begin
                read_model[c2_sel][c2_addr] = (read_model[c2_sel][c2_addr] & ~c2_bm) | (c2_din & c2_bm);
            end
            if (rb_c1_gnt) begin
                read_model[{c1_wr_buf, c1_wr_row[5]}][word_address(c1_wr_row % 32, c1_wr_pair)]
                    [63 - 16 * (c1_wr_row % 4) -: 16] = c1_wr_data;
            end
            if (c2_rvalid) begin
                if (c2_grant_queue.size() == 0) begin
                    errors++;
                    $display("ERROR c2_rvalid without a read at cycle %0d", cycle);
                end else begin
                    if (cycle - c2_grant_queue.pop_front() != 3) begin
                        errors++;
                        $display("ERROR c2 read latency is not 3 at cycle %0d", cycle);
                    end
                    if (c2_rdata !== c2_expect_queue.pop_front()) begin
                        errors++;
                        $display("ERROR c2_rdata %h at cycle %0d", c2_rdata, cycle);
                    end
                    c2_reads_checked++;
                end
            end
            if (dr_rvalid) begin
                if (dr_grant_queue.size() == 0) begin
                    errors++;
                    $display("ERROR dr_rvalid without a read at cycle %0d", cycle);
                end else begin
                    if (cycle - dr_grant_queue.pop_front() != 3) begin
                        errors++;
                        $display("ERROR dr read latency is not 3 at cycle %0d", cycle);
                    end
                    if (dr_rdata !== dr_expect_queue.pop_front()) begin
                        errors++;
                        $display("ERROR dr_rdata %h at cycle %0d", dr_rdata, cycle);
                    end
                    dr_reads_checked++;
                end
            end
        end
    end

    task automatic c2_access(input int sel, input logic write, input int address, input logic [63:0] data);
        c2_req  <= 1'b1;
        c2_sel  <= 2'(sel);
        c2_we   <= write;
        c2_addr <= 9'(address);
        c2_din  <= data;
        c2_bm   <= '1;
        do @(negedge clk); while (!c2_gnt);
        c2_req <= 1'b0;
    endtask

    task automatic c1_write(input int buffer, input int row, input int pair, input logic [15:0] data);
        c1_wr_req  <= 1'b1;
        c1_wr_buf  <= 1'(buffer);
        c1_wr_row  <= 6'(row);
        c1_wr_pair <= 6'(pair);
        c1_wr_data <= data;
        do @(negedge clk); while (!rb_c1_gnt);
        c1_wr_req <= 1'b0;
    endtask

    task automatic dr_read(input int sel, input int address);
        dr_req  <= 1'b1;
        dr_sel  <= 2'(sel);
        dr_addr <= 9'(address);
        do @(negedge clk); while (!dr_gnt);
        dr_req <= 1'b0;
    endtask

    task automatic test_read_bank();
        // Background words in quad 1 (rows 4-7 and 36-39) of every SRAM
        for (int sel = 0; sel < 4; sel++) begin
            for (int pair = 0; pair < 8; pair++) begin
                c2_access(sel, 1'b1, 56 + pair, {40'hA5A5_0000_C3, 8'(sel), 8'(pair), 8'h5A});
            end
        end

        // All three masters on SRAM 2 in one cycle
        c2_req     <= 1'b1;
        c2_sel     <= 2'd2;
        c2_we      <= 1'b0;
        c2_addr    <= 9'd56;
        c1_wr_req  <= 1'b1;
        c1_wr_buf  <= 1'b1;
        c1_wr_row  <= 6'd5;
        c1_wr_pair <= 6'd0;
        c1_wr_data <= 16'hBEEF;
        dr_req     <= 1'b1;
        dr_sel     <= 2'd2;
        dr_addr    <= 9'd57;
        @(negedge clk);
        if (!(c2_gnt && !rb_c1_gnt && !dr_gnt)) begin
            errors++;
            $display("ERROR priority on one SRAM: c2 %b c1 %b dr %b", c2_gnt, rb_c1_gnt, dr_gnt);
        end
        c2_req    <= 1'b0;
        c1_wr_req <= 1'b0;
        dr_req    <= 1'b0;
        @(negedge clk);

        // C1 writes rows 5 (buffer 1) and 38 (buffer 0) while c2 and dr read other SRAMs
        fork
            begin
                for (int pair = 0; pair < 8; pair++) begin
                    c1_write(1, 5, pair, 16'hC100 | 16'(pair));
                end
                for (int pair = 0; pair < 8; pair++) begin
                    c1_write(0, 38, pair, 16'hD200 | 16'(pair));
                end
            end
            begin
                for (int pair = 0; pair < 8; pair++) begin
                    c2_access(3, 1'b0, 56 + pair, '0);
                end
            end
            begin
                for (int pair = 0; pair < 8; pair++) begin
                    dr_read(0, 56 + pair);
                end
            end
        join

        // Read both rows back through c2 and dr at once
        fork
            begin
                for (int pair = 0; pair < 8; pair++) begin
                    c2_access(2, 1'b0, 56 + pair, '0);
                end
            end
            begin
                for (int pair = 0; pair < 8; pair++) begin
                    dr_read(1, 56 + pair);
                end
            end
        join
        wait_cycles(6);

        for (int pair = 0; pair < 8; pair++) begin
            if (read_model[2][56 + pair][47:32] !== (16'hC100 | 16'(pair))
                    || read_model[1][56 + pair][31:16] !== (16'hD200 | 16'(pair))) begin
                errors++;
                $display("ERROR read bank model does not hold the C1 data of pair %0d", pair);
            end
        end
        if (parallel_grants == 0) begin
            errors++;
            $display("ERROR no cycle granted c2, c1 and dr together");
        end
        if (c2_grant_queue.size() != 0 || dr_grant_queue.size() != 0) begin
            errors++;
            $display("ERROR read bank reads without data");
        end
        $display("read bank: %0d c2 reads and %0d dr reads checked, %0d cycles with three grants", c2_reads_checked,
                 dr_reads_checked, parallel_grants);
    endtask

    // MBIST
    // Broadcast write of two words, then reads with a matching and a wrong expected word.
    task automatic test_mbist();
        logic [5:0] seen_w [16];
        logic [3:0] seen_r [16];
        // Inputs change and outputs are sampled on the falling edge, so step k is sampled on rising edge k.
        for (int step = 0; step < 16; step++) begin
            @(negedge clk);
            seen_w[step] = mb_err_w;
            seen_r[step] = mb_err_r;
            mb_en     <= 1'b1;
            mb_men    <= 1'b0;
            mb_wen    <= 1'b0;
            mb_ren    <= 1'b0;
            mb_cmp    <= 1'b0;
            mb_bm     <= '1;
            case (step)
                2: begin
                    mb_men  <= 1'b1;
                    mb_wen  <= 1'b1;
                    mb_addr <= 9'd3;
                    mb_din  <= 64'h0123_4567_89AB_CDEF;
                end
                3: begin
                    mb_men  <= 1'b1;
                    mb_wen  <= 1'b1;
                    mb_addr <= 9'd300;
                    mb_din  <= 64'hFEDC_BA98_7654_3210;
                end
                5: begin
                    mb_men  <= 1'b1;
                    mb_ren  <= 1'b1;
                    mb_addr <= 9'd3;
                end
                6: begin
                    mb_men  <= 1'b1;
                    mb_ren  <= 1'b1;
                    mb_addr <= 9'd300;
                end
                7: begin
                    mb_cmp    <= 1'b1;
                    mb_expect <= 64'h0123_4567_89AB_CDEF;
                end
                8: begin
                    mb_cmp    <= 1'b1;
                    mb_expect <= 64'hFEDC_BA98_7654_3211;
                end
                default: begin
                end
            endcase
        end
        @(negedge clk);
        mb_en <= 1'b0;
        wait_cycles(2);
        // seen[k] holds the error outputs after rising edge k-1; the wrong compare belongs to the read of step 6.
        for (int step = 0; step < 16; step++) begin
            if (seen_w[step] !== ((step == 10) ? 6'h3F : 6'h00) || seen_r[step] !== ((step == 10) ? 4'hF : 4'h0)) begin
                errors++;
                $display("ERROR MBIST step %0d: mb_err_w %b mb_err_r %b", step, seen_w[step], seen_r[step]);
            end
        end
    endtask

    // SEQUENCE
    // Stimulus changes on the falling edge of clk, half a cycle away from the sampling edge.
    initial begin
        wait_cycles(5);
        rst_n = 1'b1;
        wait_cycles(5);

        if (expected[0] !== 8'hE2 || set_data[14335] === 8'hxx || assign_word[31] === 'x) begin
            $display("BENCH FAIL: test vectors missing");
            $fatal(1);
        end

        test_read_bank();

        // Set 0 into write buffer 1 with two-byte masked writes, in host order
        for (int pair = 0; pair < 56; pair++) begin
            for (int row = 0; row < 64; row++) begin
                fill_pair(0, 1, row, pair);
            end
        end

        load_slot(0);
        wait_cycles(200);
        // st_slot_start goes high in a cycle with st_bit_en, the tightest phase for the last bit
        while (!st_bit_en) @(negedge clk);

        fork
            begin
                st_slot_start    <= 1'b1;
                slot_start_index  = capture_index;
                @(negedge clk);
                st_slot_start <= 1'b0;
                wait_cycles(600);
                load_slot(1);
                wait_cycles(2048 - 602);
                st_slot_start <= 1'b1;
                @(negedge clk);
                st_slot_start <= 1'b0;
                wait_cycles(2048 + 400);
            end
            begin
                // Fill writes on the streaming SRAM make the first data fetches (after H3 leaves) retry
                wait_cycles(45);
                for (int k = 0; k < 40; k++) begin
                    fill_collide(3, k);
                end
                // Set 1 into write buffer 0 with full-word writes while set 0 streams
                for (int half = 0; half < 2; half++) begin
                    for (int quad = 0; quad < 8; quad++) begin
                        for (int pair = 0; pair < 56; pair++) begin
                            fill_word(1, 0, half, quad, pair);
                        end
                    end
                end
                // One collision every 7 cycles never hits two turns of one lane in a row, so every fetch
                // needs at most one retry
                for (int k = 0; k < 70; k++) begin
                    fill_collide(3, 100 + k);
                    wait_cycles(6);
                end
            end
        join

        if (|lane_busy) begin
            errors++;
            $display("ERROR lanes still busy after the last slot");
        end
        if (fetch_collisions == 0) begin
            errors++;
            $display("ERROR no fetch collided with a fill write");
        end
        $display("fetch collisions with fill writes: %0d", fetch_collisions);
        check_streams();
        test_mbist();

        if (errors == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
            $fatal(1);
        end
    end

    initial begin
        #(CLOCK_PERIOD * 40000);
        $display("BENCH FAIL: timeout");
        $fatal(1);
    end

endmodule
