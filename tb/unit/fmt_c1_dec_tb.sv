`timescale 1ns / 1ps

module fmt_c1_dec_tb;

  localparam int MAX_CASES     = 4096;
  localparam int LATENCY_LIMIT = 82;
  localparam int TIMEOUT       = 2000;

  logic        clk;
  logic        rst_n;
  logic        cfg_read_mode;
  logic        dsk_cw_avail;
  logic [3:0]  dsk_cw_track;
  logic        c1_cw_take;
  logic        dsk_word_valid;
  logic [31:0] dsk_word;
  logic [4:0]  dsk_word_index;
  logic        c1_cw_reread;
  logic        c1_cw_release;
  logic        c1_cw_defer;
  logic        c1_vd_valid;
  logic [15:0] c1_vd_set;
  logic [5:0]  c1_vd_row;
  logic        c1_vd_rewrite;
  logic [7:0]  c1_vd_pass;
  logic [3:0]  c1_vd_track;
  logic        c1_vd_uncorrectable;
  logic [2:0]  c1_vd_nerr;
  logic [6:0]  c1_vd_latency;
  logic        sc_wb_valid;
  logic        sc_wb_go;
  logic        sc_wb_buf;
  logic        sc_wb_defer;
  logic        c1_wr_req;
  logic        c1_wr_buf;
  logic [5:0]  c1_wr_row;
  logic [5:0]  c1_wr_pair;
  logic [15:0] c1_wr_data;
  logic        rb_c1_gnt;
  logic        c1_busy;

  fmt_c1_dec dut (.*);

  initial begin
    clk = 1'b0;
    forever #4.3475 clk = ~clk;
  end

  // VECTORS
  logic [31:0] words    [MAX_CASES * 32];
  logic [63:0] verdicts [MAX_CASES];
  logic [15:0] rows     [MAX_CASES * 56];
  int          num_cases;
  string       case_dir;

  initial begin
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases/c1";
    end
    for (int i = 0; i < MAX_CASES; i++) begin
      verdicts[i] = '1;
    end
    $readmemh({case_dir, "/c1_words.hex"}, words);
    $readmemh({case_dir, "/c1_verdicts.hex"}, verdicts);
    $readmemh({case_dir, "/c1_rows.hex"}, rows);
    num_cases = 0;
    while (num_cases < MAX_CASES && verdicts[num_cases] != '1) begin
      num_cases++;
    end
  end

  // RUN CONTROL
  int errors;
  int cycle;
  int gnt_percent;     // read bank grant probability
  int go_percent;      // set_ctrl go probability
  int defer_percent;   // set_ctrl defer probability
  int offer_gap_max;   // idle cycles between release and the next offer
  int stream_delay;    // extra cycles from take or reread to word 0, -1 for random 0..3

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DESKEW MODEL
  int queue_cases [$];
  int current_case;     // taken and not released, or -1
  int offer_case;
  int stream_count;     // streams of the current codeword
  int stream_word;      // next word to send, or -1
  int stream_wait;
  int offer_wait;
  int word31_cycle;
  int takes;
  int last_take_cycle;
  int take_interval_max;
  int decode_case;      // last codeword taken, the one a verdict belongs to
  bit first_pass_done;  // word 31 of the first stream went out
  bit pass2_row_in;     // word 29 of the reread went out

  // LANE RESET MODEL
  // A lane reset clears the deskew buffer alone: the offer, the held codeword
  // and its stream are dropped, and take, reread and release pulses that
  // follow are ignored, as by fmt_deskew. Resets are placed a planned number of
  // cycles after every fourth take, offset 0 dropping the take itself.
  int reset_offsets [$];
  int reset_countdown;  // edges to the next reset, -1 when none is planned
  bit buffer_cleared;   // no take since the last reset
  int lane_resets;
  int lost_codewords;   // removed before word 31 of their first stream
  int cancelled_write;  // case whose reread the reset cut before word 29
  int cancels;
  int requeues;         // deferred codewords put back at the tail of the queue
  int dropped_defers;   // defers of a codeword that a lane reset had removed

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dsk_cw_avail   <= 1'b0;
      dsk_cw_track   <= '0;
      dsk_word_valid <= 1'b0;
      dsk_word       <= '0;
      dsk_word_index <= '0;
      current_case   <= -1;
      offer_case     <= -1;
      stream_word    <= -1;
      stream_wait    <= 0;
      stream_count   <= 0;
      offer_wait     <= 0;
      takes          <= 0;
      decode_case    <= -1;
      reset_countdown <= -1;
      buffer_cleared <= 1'b0;
      lane_resets    <= 0;
      lost_codewords <= 0;
      cancelled_write <= -1;
      cancels        <= 0;
      requeues       <= 0;
      dropped_defers <= 0;
    end else begin
      int start_case;
      int start_delay;
      bit lane_reset;
      start_case  = -1;
      start_delay = (stream_delay < 0) ? $urandom_range(3, 0) : stream_delay;
      dsk_word_valid <= 1'b0;
      lane_reset = (reset_countdown == 0);
      if (reset_countdown > 0) begin
        reset_countdown <= reset_countdown - 1;
      end else if (reset_countdown == 0) begin
        reset_countdown <= -1;
      end
      if (c1_cw_take && reset_countdown < 0 && reset_offsets.size() > 0 && takes % 4 == 3) begin
        if (reset_offsets[0] == 0) begin
          lane_reset = 1'b1;
        end else begin
          reset_countdown <= reset_offsets[0] - 1;
        end
        void'(reset_offsets.pop_front());
      end

      if (lane_reset) begin
        // what the reset removes before word 31 gets no verdict
        if (offer_case >= 0 || (current_case >= 0 && !first_pass_done)) begin
          lost_codewords <= lost_codewords + 1;
        end
        if (cfg_read_mode && current_case >= 0 && first_pass_done && !pass2_row_in) begin
          cancelled_write <= current_case;
          cancels         <= cancels + 1;
        end
        lane_resets    <= lane_resets + 1;
        buffer_cleared <= 1'b1;
        current_case   <= -1;
        offer_case     <= -1;
        dsk_cw_avail   <= 1'b0;
        stream_word    <= -1;
      end else if (c1_cw_take) begin
        if (!dsk_cw_avail || offer_case < 0) begin
          if (!buffer_cleared) begin
            fail("take without an offered codeword");
          end
        end else begin
          decode_case     <= offer_case;
          first_pass_done <= 1'b0;
          pass2_row_in    <= 1'b0;
          buffer_cleared  <= 1'b0;
          current_case <= offer_case;
          offer_case   <= -1;
          dsk_cw_avail <= 1'b0;
          start_case   = offer_case;
          stream_count <= 1;
          if (takes > 0 && cycle - last_take_cycle > take_interval_max) begin
            take_interval_max <= cycle - last_take_cycle;
          end
          last_take_cycle <= cycle;
          takes <= takes + 1;
        end
      end

      if (c1_cw_reread && !lane_reset) begin
        if (current_case < 0 || stream_word >= 0) begin
          if (!buffer_cleared) begin
            fail("reread while no codeword is held or a stream runs");
          end
        end else begin
          start_case   = current_case;
          stream_count <= stream_count + 1;
        end
      end

      // word 0 follows a take or reread after start_delay idle cycles
      if (start_case >= 0) begin
        if (start_delay == 0) begin
          dsk_word_valid <= 1'b1;
          dsk_word       <= words[start_case * 32];
          dsk_word_index <= '0;
          stream_word    <= 1;
        end else begin
          stream_wait <= start_delay - 1;
          stream_word <= 0;
        end
      end

      if (c1_cw_release && !lane_reset) begin
        if ((current_case < 0 && !buffer_cleared) || stream_word >= 0) begin
          fail("release while no codeword is held or a stream runs");
        end
        current_case <= -1;
        offer_wait   <= (offer_gap_max > 0) ? $urandom_range(offer_gap_max, 0) : 0;
      end

      // A deferred codeword goes behind every codeword waiting and keeps its words.
      if (c1_cw_defer && lane_reset) begin
        dropped_defers <= dropped_defers + 1;
      end else if (c1_cw_defer) begin
        if (c1_cw_release) begin
          fail("defer and release together");
        end
        if ((current_case < 0 && !buffer_cleared) || stream_word >= 0) begin
          fail("defer while no codeword is held or a stream runs");
        end
        if (current_case >= 0) begin
          queue_cases.push_back(current_case);
          requeues <= requeues + 1;
        end else begin
          dropped_defers <= dropped_defers + 1;
        end
        current_case <= -1;
        offer_wait   <= (offer_gap_max > 0) ? $urandom_range(offer_gap_max, 0) : 0;
      end

      // offer the next codeword once the slot is free
      if (current_case < 0 && offer_case < 0 && !c1_cw_release && !c1_cw_defer && !lane_reset
          && queue_cases.size() > 0) begin
        if (offer_wait > 0) begin
          offer_wait <= offer_wait - 1;
        end else begin
          int next_case;
          next_case = queue_cases.pop_front();
          offer_case   <= next_case;
          dsk_cw_track <= verdicts[next_case][31:28];
          dsk_cw_avail <= 1'b1;
        end
      end

      // word stream
      if (stream_word >= 0 && !c1_cw_take && !c1_cw_reread && !lane_reset) begin
        if (stream_wait > 0) begin
          stream_wait <= stream_wait - 1;
        end else begin
          dsk_word_valid <= 1'b1;
          dsk_word       <= words[current_case * 32 + stream_word];
          dsk_word_index <= 5'(stream_word);
          if (stream_count == 1 && stream_word == 31) begin
            first_pass_done <= 1'b1;
          end
          if (stream_count > 1 && stream_word == 29) begin
            pass2_row_in <= 1'b1;
          end
          if (stream_word == 31) begin
            stream_word <= -1;
            if (stream_count == 1) begin
              word31_cycle <= cycle;
            end
          end else begin
            stream_word <= stream_word + 1;
          end
        end
      end
    end
  end

  // SET_CTRL MODEL AND VERDICT CHECK
  int verdicts_seen;
  int answer_wait;
  int answer_case;
  int latency_max;
  int write_queue [$];
  int write_buf_queue [$];
  logic expect_reread;
  int   defer_wait;      // cycles since a defer answer, -1 when none is open
  int   defers;
  int   cancels_seen;
  logic cancel_pending;  // no write-back is expected for cancelled_write

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sc_wb_valid   <= 1'b0;
      sc_wb_go      <= 1'b0;
      sc_wb_buf     <= 1'b0;
      sc_wb_defer   <= 1'b0;
      defer_wait    <= -1;
      defers        <= 0;
      answer_wait   <= 0;
      answer_case   <= -1;
      verdicts_seen <= 0;
      latency_max   <= 0;
      expect_reread <= 1'b0;
      cancels_seen  <= 0;
      cancel_pending <= 1'b0;
    end else begin
      sc_wb_valid <= 1'b0;
      sc_wb_defer <= (defer_percent > 0) ? 1'($urandom_range(1, 0)) : 1'b0;
      if (cancels != cancels_seen) begin
        cancels_seen <= cancels;
        if (write_queue.size() > 0 && write_queue[$] == cancelled_write) begin
          void'(write_queue.pop_back());
          void'(write_buf_queue.pop_back());
        end else begin
          cancel_pending <= 1'b1;
        end
      end else if (cancel_pending && decode_case != cancelled_write) begin
        cancel_pending <= 1'b0;
      end
      if (c1_vd_valid) begin
        logic [63:0] expected;
        int latency;
        expected = (decode_case < 0) ? '0 : verdicts[decode_case];
        latency  = cycle - 1 - word31_cycle;
        if (decode_case < 0 || expected[38] || expected[27:25] != '0 || expected[23] || expected[19:0] != '0) begin
          fail("verdict without a codeword, or a malformed verdict vector");
        end else begin
          if (c1_vd_set !== expected[63:48] || c1_vd_pass !== expected[47:40] || c1_vd_rewrite !== expected[39]
              || c1_vd_row !== expected[37:32] || c1_vd_track !== expected[31:28]) begin
            fail($sformatf("case %0d header fields %h %h %b %h %h", decode_case, c1_vd_set, c1_vd_pass,
                           c1_vd_rewrite, c1_vd_row, c1_vd_track));
          end
          if (c1_vd_uncorrectable !== expected[24] || c1_vd_nerr !== expected[22:20]) begin
            fail($sformatf("case %0d verdict uncorrectable %b nerr %0d, expected %b %0d", decode_case,
                           c1_vd_uncorrectable, c1_vd_nerr, expected[24], expected[22:20]));
          end
          if (int'(c1_vd_latency) != latency || latency > LATENCY_LIMIT) begin
            fail($sformatf("case %0d latency %0d, counted %0d", decode_case, c1_vd_latency, latency));
          end
          if (latency > latency_max) begin
            latency_max <= latency;
          end
        end
        verdicts_seen <= verdicts_seen + 1;
        answer_case   <= decode_case;
        answer_wait   <= $urandom_range(3, 0);
      end else if (answer_wait >= 0 && answer_case >= 0) begin
        if (answer_wait > 0) begin
          answer_wait <= answer_wait - 1;
        end else begin
          logic go;
          logic buffer;
          logic defer;
          go     = ($urandom_range(99, 0) < go_percent);
          buffer = 1'($urandom_range(1, 0));
          defer  = ($urandom_range(99, 0) < defer_percent);
          sc_wb_valid <= 1'b1;
          sc_wb_go    <= go;
          sc_wb_buf   <= buffer;
          sc_wb_defer <= defer;
          answer_case <= -1;
          if (defer) begin
            defer_wait <= 0;
            defers     <= defers + 1;
          end else if (go && cfg_read_mode && !verdicts[answer_case][24]) begin
            if (!((cancel_pending || cancels != cancels_seen) && answer_case == cancelled_write)) begin
              write_queue.push_back(answer_case);
              write_buf_queue.push_back(int'(buffer));
            end
            expect_reread <= 1'b1;
          end
        end
      end
      if (c1_cw_reread) begin
        if (!expect_reread) begin
          fail("reread without a go for a correctable row");
        end
        expect_reread <= 1'b0;
      end
      if (c1_cw_release && expect_reread) begin
        fail("release before the expected reread");
      end

      // The defer pulse follows the answer by one cycle, in place of the release.
      if (defer_wait >= 0) begin
        defer_wait <= defer_wait + 1;
      end
      if (c1_cw_defer) begin
        if (defer_wait != 1) begin
          fail($sformatf("defer pulse %0d cycles after a defer answer", defer_wait));
        end
        defer_wait <= -1;
      end else if (defer_wait >= 1) begin
        fail("no defer pulse after a defer answer");
        defer_wait <= -1;
      end
      if (c1_cw_release && defer_wait >= 0) begin
        fail("release after a defer answer");
      end
    end
  end

  // READ BANK MODEL AND WRITE CHECK
  int   write_pair;
  int   writes_done;
  logic held_req;
  logic [5:0]  held_pair;
  logic [15:0] held_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_c1_gnt   <= 1'b0;
      write_pair  <= 0;
      writes_done <= 0;
      held_req    <= 1'b0;
    end else begin
      rb_c1_gnt <= ($urandom_range(99, 0) < gnt_percent);
      held_req  <= c1_wr_req && !rb_c1_gnt;
      held_pair <= c1_wr_pair;
      held_data <= c1_wr_data;
      if (held_req && (!c1_wr_req || c1_wr_pair != held_pair || c1_wr_data != held_data)) begin
        fail("write request dropped or changed before its grant");
      end
      if (c1_wr_req && rb_c1_gnt) begin
        if (write_queue.size() == 0) begin
          fail("unexpected write");
        end else begin
          int row_case;
          row_case = write_queue[0];
          if (int'(c1_wr_pair) != write_pair || c1_wr_row !== verdicts[row_case][37:32]
              || int'(c1_wr_buf) != write_buf_queue[0]) begin
            fail($sformatf("case %0d write pair %0d row %0d buf %b", row_case, c1_wr_pair, c1_wr_row, c1_wr_buf));
          end
          if (c1_wr_data !== rows[row_case * 56 + write_pair]) begin
            fail($sformatf("case %0d pair %0d data %h, expected %h", row_case, write_pair, c1_wr_data,
                           rows[row_case * 56 + write_pair]));
          end
          if (write_pair == 55) begin
            write_pair <= 0;
            writes_done <= writes_done + 1;
            void'(write_queue.pop_front());
            void'(write_buf_queue.pop_front());
          end else begin
            write_pair <= write_pair + 1;
          end
        end
      end
    end
  end

  // PHASES
  task automatic run_phase(input string name, input logic read_mode, input int first, input int count,
                           input int gnt, input int go, input int gap, input int delay,
                           input logic correctable_only, input int defer = 0);
    int start_verdicts;
    int start_takes;
    int start_lost;
    int start_resets;
    int start_cancels;
    int start_defers;
    int start_requeues;
    int start_dropped;
    int first_take;
    int idle;
    cfg_read_mode = read_mode;
    gnt_percent   = gnt;
    go_percent    = go;
    defer_percent = defer;
    offer_gap_max = gap;
    stream_delay  = delay;
    start_verdicts = verdicts_seen;
    start_takes    = takes;
    start_lost     = lost_codewords;
    start_resets   = lane_resets;
    start_cancels  = cancels;
    start_defers   = defers;
    start_requeues = requeues;
    start_dropped  = dropped_defers;
    for (int i = 0; i < count; i++) begin
      if (!correctable_only || !verdicts[(first + i) % num_cases][24]) begin
        queue_cases.push_back((first + i) % num_cases);
      end
    end
    count = queue_cases.size();
    take_interval_max = 0;
    first_take = -1;
    @(posedge clk);
    idle = 0;
    while (idle < TIMEOUT && (queue_cases.size() > 0 || current_case >= 0 || offer_case >= 0 || c1_busy
           || write_queue.size() > 0)) begin
      @(posedge clk);
      idle = c1_vd_valid ? 0 : idle + 1;
      if (first_take < 0 && takes > start_takes) begin
        first_take = last_take_cycle;
        take_interval_max = 0;
      end
    end
    if (idle >= TIMEOUT) begin
      fail($sformatf("%s stalled", name));
    end
    if (verdicts_seen - start_verdicts != count + (requeues - start_requeues) - (lost_codewords - start_lost)) begin
      fail($sformatf("%s gave %0d verdicts for %0d codewords and %0d returned by a defer, %0d lost in lane resets",
                     name, verdicts_seen - start_verdicts, count, requeues - start_requeues,
                     lost_codewords - start_lost));
    end
    if (defers - start_defers != (requeues - start_requeues) + (dropped_defers - start_dropped)) begin
      fail($sformatf("%s answered %0d defers, %0d codewords returned and %0d defers after a lane reset", name,
                     defers - start_defers, requeues - start_requeues, dropped_defers - start_dropped));
    end
    if (defer > 0) begin
      $display("FIGURE c1_%s_defers %0d (codewords returned %0d)", name, defers - start_defers,
               requeues - start_requeues);
    end
    if (reset_offsets.size() != 0) begin
      fail($sformatf("%s placed %0d of its lane resets", name, lane_resets - start_resets));
      reset_offsets.delete();
    end
    if (lane_resets != start_resets) begin
      $display("FIGURE c1_%s_resets %0d (codewords lost %0d, write-backs cut %0d)", name,
               lane_resets - start_resets, lost_codewords - start_lost, cancels - start_cancels);
    end
    $display("FIGURE c1_%s_cycles_per_codeword %0.1f (longest %0d, word 0 %s cycles after take)", name,
             real'(last_take_cycle - first_take) / real'(takes - start_takes - 1), take_interval_max,
             (delay < 0) ? "1 to 4" : $sformatf("%0d", delay + 1));
    repeat (8) @(posedge clk);
  endtask

  // Offsets from the take cover every decoder state: the dropped take, the
  // first stream, decode and answer, the reread and its stream.
  task automatic plan_lane_resets();
    for (int offset = 0; offset <= 120; offset += 5) begin
      reset_offsets.push_back(offset);
    end
  endtask

  initial begin
    errors        = 0;
    cycle         = 0;
    cfg_read_mode = 1'b0;
    gnt_percent   = 100;
    go_percent    = 100;
    defer_percent = 0;
    offer_gap_max = 0;
    rst_n         = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    if (num_cases == 0) begin
      fail("no vectors read");
    end else begin
      run_phase("write_random", 1'b0, 0, num_cases / 2, 60, 50, 6, -1, 1'b0);
      run_phase("read_random", 1'b1, num_cases / 2, num_cases - num_cases / 2, 60, 80, 6, -1, 1'b0);
      run_phase("write_sustained", 1'b0, 0, 64, 100, 100, 0, 3, 1'b0);
      run_phase("read_sustained", 1'b1, 0, 64, 100, 100, 0, 3, 1'b0);
      run_phase("read_correctable", 1'b1, 0, 128, 100, 100, 0, 3, 1'b1);
      run_phase("read_correctable_fast_stream", 1'b1, 128, 128, 100, 100, 0, 0, 1'b1);
      plan_lane_resets();
      run_phase("write_lane_reset", 1'b0, 0, 128, 100, 100, 0, 3, 1'b0);
      plan_lane_resets();
      run_phase("read_lane_reset", 1'b1, 128, 256, 100, 100, 0, 3, 1'b1);
      run_phase("read_defer", 1'b1, 0, 256, 60, 80, 6, -1, 1'b0, 30);
      run_phase("read_defer_sustained", 1'b1, 256, 128, 100, 100, 0, 3, 1'b1, 50);
      plan_lane_resets();
      run_phase("read_defer_lane_reset", 1'b1, 384, 256, 100, 100, 0, 3, 1'b1, 30);
    end
    $display("FIGURE c1_latency_max %0d", latency_max);
    $display("cases %0d, verdicts %0d, rows written %0d, errors %0d", num_cases, verdicts_seen, writes_done, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule
