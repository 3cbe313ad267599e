`timescale 1ns/1ps

module fmt_set_ctrl_tb;

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic wl_phase = 1'b0;

  always #4.3475 clk = ~clk;

  always_ff @(posedge clk) begin
    wl_phase <= ~wl_phase;
  end

  logic [1:0]  cfg_mode = 2'd0;
  logic [15:0] cfg_set_start = 16'd0;
  logic [7:0]  cfg_pass = 8'd0;
  logic [3:0]  cfg_rewrite_limit = 4'd3;
  logic [2:0]  cfg_c1_threshold = 3'd2;
  logic [7:0]  cfg_dead_count = 8'd8;
  logic [15:0] cfg_verify_timeout = 16'd6144;
  logic [15:0] cfg_read_deadline = 16'd2560;

  logic        c1_vd_valid = 1'b0;
  logic [15:0] c1_vd_set = '0;
  logic [5:0]  c1_vd_row = '0;
  logic        c1_vd_rewrite = 1'b0;
  logic [7:0]  c1_vd_pass = '0;
  logic [3:0]  c1_vd_track = '0;
  logic        c1_vd_uncorrectable = 1'b0;
  logic [2:0]  c1_vd_nerr = '0;
  logic        sc_wb_valid;
  logic        sc_wb_go;
  logic        sc_wb_buf;
  logic        sc_wb_defer;
  logic        c1_wr_req = 1'b0;
  logic        c1_wr_buf = 1'b0;
  logic [5:0]  c1_wr_row = '0;
  logic        c1_wr_cut = 1'b0;
  logic        rb_c1_gnt = 1'b0;
  logic        dsk_level_busy = 1'b0;
  logic        sc_c2_start;
  logic        sc_c2_buf;
  logic [63:0] sc_c2_erasures;
  logic        c2_done = 1'b0;
  logic        c2_bad = 1'b0;
  logic        c2_busy = 1'b0;
  logic        sc_fill_go;
  logic [1:0]  sc_fill_buf;
  logic        hif_fill_done = 1'b0;
  logic        hif_fill_drop = 1'b0;
  logic        sc_drain_go;
  logic        sc_drain_buf;
  logic        hif_drain_done = 1'b0;
  logic        st_load;
  logic [15:0] st_lane_valid;
  logic [15:0][1:0]  st_lane_buf;
  logic [15:0][5:0]  st_lane_row;
  logic [15:0][15:0] st_lane_set;
  logic [15:0] st_lane_rewrite;
  logic        st_slot_start;
  logic        st_bit_en;
  logic [5:0]  sc_irq_event;
  logic [15:0] sc_dead_lanes;
  logic [15:0] sc_dead_lanes_clear = '0;
  logic [15:0] sc_rewrites;
  logic [15:0] sc_sets_released;
  logic        sc_fail_log_valid;
  logic [15:0] sc_fail_log_set;
  logic [5:0]  sc_fail_log_row;
  logic        sc_fail_log_pop = 1'b0;
  logic [15:0] sc_read_set;
  logic [4:0]  sc_read_erasures;
  logic        sc_read_bad;
  logic        sc_read_valid;
  logic [15:0] sc_sets_corrected;
  logic        sc_write_idle;
  logic        sc_read_idle;
  logic [2:0]  sc_write_busy;
  logic [1:0]  sc_read_busy;

  fmt_set_ctrl dut (.*);

  // BOOKKEEPING
  int cycle = 0;
  int errors = 0;
  int defer_count = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string msg);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, msg);
  endtask

  // HOST FILL MODEL
  // Like the host fill, a fill that write mode ends in its last fill_tail cycles has
  // all its words and completes. One that it ends earlier is dropped with hif_fill_drop.
  int fill_cycles = 6955;
  int fill_tail = 64;
  int fill_next = 0;
  int fills_stopped = 0;
  int content [4];                                 // set held by each write buffer
  bit filling [4];

  initial begin
    forever begin
      @(posedge clk);
      if (sc_fill_go) begin
        content[sc_fill_buf] = fill_next;
        filling[sc_fill_buf] = 1'b1;
        fill_next++;
        fork
          begin
            automatic int b = sc_fill_buf;
            automatic bit stopped = 1'b0;
            for (int i = 0; i < fill_cycles && !stopped; i++) begin
              @(posedge clk);
              stopped = cfg_mode != 2'd1 && i < fill_cycles - fill_tail;
            end
            filling[b] = 1'b0;
            if (stopped) begin
              content[b] = -1;
              fills_stopped++;
              repeat (8) @(negedge clk);
              hif_fill_drop = 1'b1;
              @(negedge clk);
              hif_fill_drop = 1'b0;
            end else begin
              @(negedge clk);
              hif_fill_done = 1'b1;
              @(negedge clk);
              hif_fill_done = 1'b0;
            end
          end
        join_none
      end
    end
  end

  // VERIFY MODEL
  // Each copy gets a verdict some cycles after its slot ends, on its own lane's track.
  typedef struct packed {
    logic [31:0] due;
    logic [15:0] set;
    logic [5:0]  row;
    logic        rewrite;
    logic [3:0]  lane;
    logic        good;
    logic        wrong_pass;
  } verdict_t;

  verdict_t vq [$];
  int last_verdict = -100;
  int delivered [int];
  verdict_t dup_verdict;
  int dup_due = -1;
  bit dup_seen = 1'b0;

  // failure plan, set by each test
  int fail_set = -1;
  int fail_row = -1;
  int fail_copies = 0;                             // copies 0 .. fail_copies-1 fail
  bit slot3_fail = 1'b0;                           // original at queue index 53 fails in every set
  int late_set = -1;
  int late_row = -1;
  int late_delay = 0;
  bit late_good = 1'b1;
  int late_slot_end = -1;
  int wrong_set = -1;
  int wrong_row = -1;
  int group_set = -1;                              // originals on lanes 6 to 11 of one slot fail
  int group_slot_end = -1;
  int group_rows [$];
  int silent_lane = -1;                            // no verdict ever comes back from this track
  int bad_lane = -1;
  int bad_lane_sets = 1000;                        // bad lane fails only for sets below this
  bit lane_fail_once [16];                         // first verdict on the lane fails
  int dup_set = -1;                                // repeat the last verdict of this set
  int dup_offset = 2;                              // cycles after that verdict
  int pass_in_build_set = -1;
  int pass_in_build_row = -1;

  int copies [int];
  int last_lane [int];
  int own_count [int];
  bit seen_rewrite [int];

  function automatic int key(input int set, input int row);
    return set * 64 + row;
  endfunction

  function automatic int queue_row(input int set, input int q);
    return 16 * (q / 16) + (((q % 16) - set) % 16 + 16) % 16;
  endfunction

  task automatic plan_verdict(input int set, input int row, input int copy, input int lane, input int slot_end);
    verdict_t v;
    int delay;
    bit deliver;
    delay = 300 + 48 * lane;
    deliver = 1'b1;
    v.set = 16'(set);
    v.row = 6'(row);
    v.rewrite = copy != 0;
    v.lane = 4'(lane);
    v.good = 1'b1;
    v.wrong_pass = 1'b0;
    if (set == fail_set && row == fail_row && copy < fail_copies) begin
      v.good = 1'b0;
    end
    if (slot3_fail && copy == 0 && row == queue_row(set, 53)) begin
      v.good = 1'b0;
    end
    if (set == group_set && copy == 0 && lane >= 6 && lane < 12 && group_slot_end == slot_end) begin
      group_rows.push_back(row);
      v.good = 1'b0;
    end
    if (lane == bad_lane && set < bad_lane_sets) begin
      v.good = 1'b0;
    end
    if (lane_fail_once[lane]) begin
      v.good = 1'b0;
      lane_fail_once[lane] = 1'b0;
    end
    if (set == late_set && row == late_row && copy == 0) begin
      delay = late_delay;
      v.good = late_good;
      late_slot_end = slot_end;
    end
    if (set == wrong_set && row == wrong_row && copy == 0) begin
      v.wrong_pass = 1'b1;
    end
    if (set == pass_in_build_set && row == pass_in_build_row && copy == 0) begin
      deliver = 1'b0;
    end
    if (lane == silent_lane) begin
      deliver = 1'b0;
    end
    v.due = 32'(slot_end + delay);
    if (deliver) begin
      vq.push_back(v);
    end
  endtask

  // deliver the earliest due verdict, at most one every 32 cycles like C1 pass 1
  initial begin
    forever begin
      @(negedge clk);
      if (cfg_mode != 2'd2) begin
        c1_vd_valid = 1'b0;
      end
      if (dup_due == cycle && cfg_mode != 2'd2) begin
        // the last verdict of a set once more, so it is in the pipeline as the set is released
        c1_vd_valid = 1'b1;
        c1_vd_set = dup_verdict.set;
        c1_vd_row = dup_verdict.row;
        c1_vd_rewrite = dup_verdict.rewrite;
        c1_vd_pass = cfg_pass;
        c1_vd_track = dup_verdict.lane;
        c1_vd_uncorrectable = 1'b0;
        c1_vd_nerr = 3'd1;
        dup_seen = 1'b1;
      end else if (vq.size() != 0 && cycle - last_verdict >= 32 && cfg_mode != 2'd2) begin
        int best;
        best = -1;
        for (int i = 0; i < vq.size(); i++) begin
          if (int'(vq[i].due) <= cycle && (best < 0 || vq[i].due < vq[best].due)) begin
            best = i;
          end
        end
        if (best >= 0) begin
          c1_vd_valid = 1'b1;
          c1_vd_set = vq[best].set;
          c1_vd_row = vq[best].row;
          c1_vd_rewrite = vq[best].rewrite;
          c1_vd_pass = vq[best].wrong_pass ? cfg_pass + 8'd1 : cfg_pass;
          c1_vd_track = vq[best].lane;
          c1_vd_uncorrectable = !vq[best].good;
          c1_vd_nerr = vq[best].good ? 3'd1 : 3'd4;
          last_verdict = cycle;
          delivered[int'(vq[best].set)] = delivered.exists(int'(vq[best].set)) ? delivered[int'(vq[best].set)] + 1 : 1;
          if (int'(vq[best].set) == dup_set && delivered[dup_set] == 64) begin
            dup_verdict = vq[best];
            dup_due = cycle + dup_offset;
            dup_set = -1;
          end
          vq.delete(best);
        end
      end
    end
  end

  // LANE MODEL AND STREAM CHECKS
  typedef struct packed {
    logic        valid;
    logic [1:0]  buf_index;
    logic [5:0]  row;
    logic [15:0] set;
    logic        rewrite;
  } position_t;

  position_t loaded [16];
  position_t on_air [16];
  int first_slot_time = -1;
  int slot_time = -1;
  int own_first_pos = -1;
  int own_last_pos = -1;
  int own_last_set = -1;
  int empty_between = 0;
  int pos_valid [int];
  int positions_total = 0;
  int last_own_set_started = -1;

  int rewrites_loaded = 0;
  int sets_loaded [int];

  always @(posedge clk) begin
    if (rst_n && st_load) begin
      for (int l = 0; l < 16; l++) begin
        if (st_lane_valid[l]) begin
          sets_loaded[int'(st_lane_set[l])] = 1;
        end
        if (st_lane_valid[l] && st_lane_rewrite[l]) begin
          rewrites_loaded++;
        end
        loaded[l].valid = st_lane_valid[l];
        loaded[l].buf_index = st_lane_buf[l];
        loaded[l].row = st_lane_row[l];
        loaded[l].set = st_lane_set[l];
        loaded[l].rewrite = st_lane_rewrite[l];
        if (st_lane_valid[l]) begin
          automatic int s = int'(st_lane_set[l]);
          automatic int r = int'(st_lane_row[l]);
          automatic int k = key(s, r);
          if (content[st_lane_buf[l]] != s || filling[st_lane_buf[l]]) begin
            fail($sformatf("lane %0d loaded set %0d row %0d from buffer %0d holding set %0d", l, s, r, st_lane_buf[l], content[st_lane_buf[l]]));
          end
          if (st_lane_rewrite[l]) begin
            if (!copies.exists(k)) begin
              fail($sformatf("rewrite of set %0d row %0d before its original", s, r));
            end else if (last_lane[k] == l) begin
              fail($sformatf("rewrite of set %0d row %0d on the lane that failed it (%0d)", s, r, l));
            end
            if (sc_dead_lanes[l] && !(&(sc_dead_lanes | (16'd1 << last_lane[k])))) begin
              fail($sformatf("rewrite of set %0d row %0d on dead lane %0d", s, r, l));
            end
            seen_rewrite[k] = 1'b1;
            if (silent_lane >= 0 && last_lane[k] != silent_lane) begin
              fail($sformatf("rewrite of set %0d row %0d that was not on the silent lane", s, r));
            end
          end else begin
            if (!own_count.exists(s)) begin
              own_count[s] = 0;
              if (s != last_own_set_started + 1 && last_own_set_started >= 0) begin
                fail($sformatf("set %0d streamed after set %0d", s, last_own_set_started));
              end
              last_own_set_started = s;
            end
            if (queue_row(s, own_count[s]) != r) begin
              fail($sformatf("set %0d queue index %0d is row %0d, expected %0d", s, own_count[s], r, queue_row(s, own_count[s])));
            end
            own_count[s]++;
          end
          copies[k] = copies.exists(k) ? copies[k] + 1 : 1;
          last_lane[k] = l;
        end
      end
    end
    if (rst_n && st_slot_start) begin
      if (!st_bit_en) begin
        fail("st_slot_start without st_bit_en");
      end
      // WRITE_STATS has every rewrite of the slots that have ended, and none of the slot starting
      begin
        automatic int starting = 0;
        for (int l = 0; l < 16; l++) begin
          starting += int'(loaded[l].valid && loaded[l].rewrite);
        end
        if (int'(sc_rewrites) != rewrites_loaded - starting) begin
          fail($sformatf("WRITE_STATS %0d rewrites at a slot start, %0d sent", sc_rewrites, rewrites_loaded - starting));
        end
      end
      if (slot_time >= 0 && (cycle - slot_time) % 2048 != 0) begin
        fail($sformatf("slot start %0d cycles after the last", cycle - slot_time));
      end
      if (first_slot_time < 0) begin
        first_slot_time = cycle;
      end
      slot_time = cycle;
      if (group_set >= 0 && group_slot_end < 0) begin
        automatic bit whole = 1'b1;
        for (int l = 6; l < 12; l++) begin
          if (!loaded[l].valid || int'(loaded[l].set) != group_set || loaded[l].rewrite) begin
            whole = 1'b0;
          end
        end
        if (whole) begin
          group_slot_end = cycle + 2048;
        end
      end
      for (int l = 0; l < 16; l++) begin
        automatic int p = 16 * ((cycle - first_slot_time) / 2048) + l;
        on_air[l] = loaded[l];
        pos_valid[p] = loaded[l].valid;
        if (loaded[l].valid) begin
          automatic int s = int'(loaded[l].set);
          automatic int r = int'(loaded[l].row);
          plan_verdict(s, r, copies[key(s, r)] - 1, l, cycle + 2048);
          if (!loaded[l].rewrite && own_first_pos < 0) begin
            own_first_pos = p;
          end
          if (!loaded[l].rewrite) begin
            own_last_pos = p;
            own_last_set = s;
          end
        end
      end
    end
  end

  // st_bit_en is high in the cycles where the wl_clk divider is low
  int run_cycles = 0;

  always @(posedge clk) begin
    run_cycles <= rst_n ? run_cycles + 1 : 0;
    if (rst_n && run_cycles > 2 && st_bit_en != !wl_phase) begin
      fail("st_bit_en not aligned with wl_phase");
    end
  end

  // the verdict of one row is delivered in the cycle before the build looks at the queue
  always @(posedge clk) begin
    if (rst_n && pass_in_build_set >= 0 && slot_time >= 0 && (cycle - slot_time) % 2048 == 1854 && dut.vd_valid == 1'b0) begin
      automatic int k = key(pass_in_build_set, pass_in_build_row);
      automatic int b = 0;
      for (int i = 0; i < 3; i++) begin
        if (content[i] == pass_in_build_set) begin
          b = i;
        end
      end
      if (copies.exists(k) && dut.row_state[b][pass_in_build_row] == 3'd2) begin
        verdict_t v;
        v.set = 16'(pass_in_build_set);
        v.row = 6'(pass_in_build_row);
        v.rewrite = 1'b0;
        v.lane = 4'(last_lane[k]);
        v.good = 1'b1;
        v.wrong_pass = 1'b0;
        v.due = 32'(cycle);
        vq.push_front(v);
        last_verdict = -100;
        pass_in_build_set = -1;
      end
    end
  end

  // EVENTS
  int max_live = 0;
  int rechecks = 0;
  int released = 0;
  int row_failed_events = 0;
  int lane_dead_events = 0;
  int release_cycle [$];

  always @(posedge clk) begin
    if (rst_n && int'(dut.wlive[0]) + int'(dut.wlive[1]) + int'(dut.wlive[2]) > max_live) begin
      max_live = int'(dut.wlive[0]) + int'(dut.wlive[1]) + int'(dut.wlive[2]);
    end
    if (rst_n && dut.s1_kind == 3'd2 && !dut.t_place) begin
      rechecks++;
    end
    if (rst_n && sc_irq_event[0]) begin
      released++;
      release_cycle.push_back(cycle);
    end
    if (rst_n && sc_irq_event[1]) begin
      row_failed_events++;
    end
    if (rst_n && sc_irq_event[2]) begin
      lane_dead_events++;
    end
  end

  // FAIL_LOG POP AGAINST A PUSH
  // Once armed, pops in the cycle of the first push into the full log.
  bit log_pop_armed = 1'b0;
  bit log_pop_driven = 1'b0;
  int log_collision_set = -1;
  int log_collision_row = -1;

  always @(negedge clk) begin
    if (log_pop_driven) begin
      sc_fail_log_pop = 1'b0;
      log_pop_driven = 1'b0;
    end else if (rst_n && log_pop_armed && dut.log_count == 4'd8 && dut.s2_limit) begin
      sc_fail_log_pop = 1'b1;
      log_pop_driven = 1'b1;
      log_pop_armed = 1'b0;
      log_collision_set = int'(dut.s2_set);
      log_collision_row = int'(dut.s2_row);
    end
  end

  // DEAD_LANES CLEAR AGAINST A MARK
  // Once armed, clears every lane in the cycle the first lane is marked.
  bit dead_clear_armed = 1'b0;
  bit dead_clear_driven = 1'b0;

  always @(negedge clk) begin
    if (dead_clear_driven) begin
      sc_dead_lanes_clear = 16'h0000;
      dead_clear_driven = 1'b0;
    end else if (rst_n && dead_clear_armed && dut.s2_lane_fail && dut.dead_next == cfg_dead_count
                 && !dut.sc_dead_lanes[dut.s2_lane]) begin
      sc_dead_lanes_clear = 16'hFFFF;
      dead_clear_driven = 1'b1;
      dead_clear_armed = 1'b0;
    end
  end

  task automatic pop_fail_log(output int set, output int row, output bit valid);
    @(negedge clk);
    valid = sc_fail_log_valid;
    set = int'(sc_fail_log_set);
    row = int'(sc_fail_log_row);
    sc_fail_log_pop = 1'b1;
    @(negedge clk);
    sc_fail_log_pop = 1'b0;
  endtask

  // READ COMPLETION TIMES
  // Cycle of the first and the latest verdict of each set, and of the completion decision of
  // each read set.
  int first_vd_cycle [int];
  int last_vd_cycle [int];
  int complete_cycle [int];

  always @(posedge clk) begin
    if (rst_n && c1_vd_valid && !first_vd_cycle.exists(int'(c1_vd_set))) begin
      first_vd_cycle[int'(c1_vd_set)] = cycle;
    end
    if (rst_n && c1_vd_valid && c1_vd_pass == cfg_pass) begin
      last_vd_cycle[int'(c1_vd_set)] = cycle;
    end
    for (int b = 0; b < 2; b++) begin
      if (rst_n && dut.r_complete_now[b]) begin
        complete_cycle[int'(dut.rset[b])] = cycle;
      end
    end
  end

  // READ SIDE MODELS
  int c2_cycles = 3000;
  int drain_cycles = 4000;
  int c2_order [$];
  logic [63:0] c2_masks [$];
  bit decoding [2];
  int c2_count = 0;

  initial begin
    forever begin
      @(posedge clk);
      if (sc_c2_start) begin
        automatic int b = sc_c2_buf;
        automatic logic [63:0] mask = sc_c2_erasures;
        c2_order.push_back(int'(dut.rset[b]));
        c2_masks.push_back(mask);
        decoding[b] = 1'b1;
        fork
          begin
            @(negedge clk);
            c2_busy = 1'b1;
            repeat (c2_cycles) @(negedge clk);
            c2_done = 1'b1;
            c2_bad = $countones(mask) > 10;
            @(negedge clk);
            c2_done = 1'b0;
            c2_bad = 1'b0;
            c2_busy = 1'b0;
            c2_count++;
          end
          begin
            repeat (drain_cycles) @(negedge clk);
            wait (c2_busy == 1'b0);
            @(negedge clk);
            decoding[b] = 1'b0;
            hif_drain_done = 1'b1;
            @(negedge clk);
            hif_drain_done = 1'b0;
          end
        join_none
      end
      if (c1_wr_req && rb_c1_gnt && decoding[c1_wr_buf]) begin
        fail($sformatf("pass-2 write into read buffer %0d while C2 or drain owns it", c1_wr_buf));
      end
    end
  end

  bit answer_go;
  bit answer_buf;
  int wb_delay = 0;
  int cut_write = -1;                              // write at which a lane reset cuts the reread

  // one codeword through C1: verdict, answer, then the 56 pass-2 writes
  // A deferred codeword goes back to the deskew, which offers it again when
  // nothing else waits, so the same verdict is repeated until it is taken.
  task automatic feed(input int set, input int row, input int quality, input bit is_rewrite);
    bit deferred;
    deferred = 1'b1;
    while (deferred) begin
      @(negedge clk);
      c1_vd_valid = 1'b1;
      c1_vd_set = 16'(set);
      c1_vd_row = 6'(row);
      c1_vd_rewrite = is_rewrite;
      c1_vd_pass = quality == 2 ? cfg_pass + 8'd1 : cfg_pass;
      c1_vd_track = 4'(row % 16);
      c1_vd_uncorrectable = quality == 1;
      c1_vd_nerr = 3'd0;
      @(negedge clk);
      c1_vd_valid = 1'b0;
      while (!sc_wb_valid) begin
        @(negedge clk);
      end
      deferred = sc_wb_defer;
      if (deferred) begin
        defer_count++;
        if (sc_wb_go) begin
          $display("ERROR: defer answer with go set for set %0d row %0d", set, row);
          errors++;
        end
        repeat (75) @(negedge clk);
      end
    end
    answer_go = sc_wb_go;
    answer_buf = sc_wb_buf;
    if (answer_go) begin
      repeat (wb_delay) @(negedge clk);
      for (int w = 0; w < 56; w++) begin
        c1_wr_req = 1'b1;
        c1_wr_buf = answer_buf;
        c1_wr_row = 6'(row);
        c1_wr_cut = w == cut_write;
        rb_c1_gnt = 1'b1;
        @(negedge clk);
      end
      c1_wr_req = 1'b0;
      c1_wr_cut = 1'b0;
      rb_c1_gnt = 1'b0;
    end
    repeat (20) @(negedge clk);
  endtask

  task automatic feed_set(input int set, input int skip_row);
    for (int r = 0; r < 64; r++) begin
      if (r != skip_row) begin
        feed(set, r, 0, 1'b0);
      end
    end
  endtask

  // TEST CONTROL
  task automatic restart(input string name);
    cfg_mode = 2'd0;
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    vq.delete();
    copies.delete();
    last_lane.delete();
    own_count.delete();
    seen_rewrite.delete();
    delivered.delete();
    dup_due = -1;
    dup_seen = 1'b0;
    pos_valid.delete();
    release_cycle.delete();
    c2_order.delete();
    c2_masks.delete();
    c2_count = 0;
    first_vd_cycle.delete();
    last_vd_cycle.delete();
    complete_cycle.delete();
    sets_loaded.delete();
    rewrites_loaded = 0;
    fills_stopped = 0;
    log_pop_armed = 1'b0;
    log_collision_set = -1;
    dead_clear_armed = 1'b0;
    for (int l = 0; l < 16; l++) begin
      lane_fail_once[l] = 1'b0;
    end
    fail_set = -1;
    fail_row = -1;
    fail_copies = 0;
    slot3_fail = 1'b0;
    late_set = -1;
    late_row = -1;
    wrong_set = -1;
    wrong_row = -1;
    bad_lane = -1;
    silent_lane = -1;
    bad_lane_sets = 1000;
    group_set = -1;
    group_slot_end = -1;
    group_rows.delete();
    dup_set = -1;
    pass_in_build_set = -1;
    first_slot_time = -1;
    slot_time = -1;
    own_first_pos = -1;
    own_last_pos = -1;
    last_own_set_started = -1;
    released = 0;
    rechecks = 0;
    max_live = 0;
    late_slot_end = -1;
    row_failed_events = 0;
    lane_dead_events = 0;
    fill_next = 0;
    wb_delay = 0;
    cfg_set_start = 16'd0;
    cfg_pass = 8'h5A;
    cfg_rewrite_limit = 4'd3;
    cfg_c1_threshold = 3'd2;
    cfg_dead_count = 8'd8;
    cfg_verify_timeout = 16'd6144;
    cfg_read_deadline = 16'd2560;
    c2_cycles = 3000;
    drain_cycles = 4000;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    $display("TEST %s", name);
  endtask

  // write sets, stop the mode after the last fill, and wait for every release
  task automatic write_sets(input int sets);
    int limit;
    cfg_mode = 2'd1;
    limit = cycle + sets * 12000 + 60000;
    while (fill_next < sets && cycle < limit) begin
      @(negedge clk);
    end
    wait (dut.fill_active == 1'b0);
    cfg_mode = 2'd0;
    while (!(sc_write_idle && released == sets) && cycle < limit) begin
      @(negedge clk);
    end
    if (released != sets) begin
      fail($sformatf("%0d of %0d sets released", released, sets));
    end
    repeat (4200) @(negedge clk);
    if (!sc_write_idle) begin
      fail("write side not idle at the end");
    end
  endtask

  function automatic int gaps();
    int count;
    count = 0;
    for (int p = own_first_pos; p <= own_last_pos; p++) begin
      if (!pos_valid.exists(p) || pos_valid[p] == 0) begin
        count++;
      end
    end
    return count;
  endfunction

  int write_set_cycles;
  bit third_answered;
  int stop_cycle;
  int log_set;
  int log_row;
  bit log_valid;

  // write mode ends while set `stop_set` is filling; the sets before it stream and are released,
  // and so is set `stop_set` when the host has sent all of it
  task automatic write_stop(input int stop_set, input int fill_wait, input bit taken);
    int limit;
    cfg_mode = 2'd1;
    limit = cycle + (stop_set + 4) * 12000;
    while (fill_next <= stop_set && cycle < limit) begin
      @(negedge clk);
    end
    repeat (fill_wait) @(negedge clk);
    cfg_mode = 2'd0;
    while (!sc_write_idle && cycle < limit) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
    if (!sc_write_idle || sc_write_busy != 3'd0) fail($sformatf("write side not idle after the stop, buffers busy %b", sc_write_busy));
    if (released != stop_set + int'(taken)) fail($sformatf("%0d sets released, expected %0d", released, stop_set + int'(taken)));
    if (fills_stopped != int'(!taken)) fail($sformatf("%0d fills stopped, expected %0d", fills_stopped, int'(!taken)));
    if (!taken && sets_loaded.exists(stop_set)) fail($sformatf("set %0d, discarded while filling, was streamed", stop_set));
    if (taken && !sets_loaded.exists(stop_set)) fail($sformatf("set %0d, taken whole, was not streamed", stop_set));
  endtask

  // TESTS
  initial begin
    for (int b = 0; b < 4; b++) begin
      content[b] = -1;
      filling[b] = 1'b0;
    end

    // sustained write without failures: rotation, no gap, 8,192 cycles a set
    restart("stream_no_rewrites");
    write_sets(4);
    if (gaps() != 0) fail($sformatf("%0d empty positions between sets", gaps()));
    if ((own_last_pos - own_first_pos + 1) != 4 * 64) fail("set positions not contiguous");
    if (sc_rewrites != 0) fail("rewrites without failures");
    if (sc_sets_released != 16'd4) fail("sets_released counter");

    // one failed row in slot 3 of every set (design review R1 and R2)
    restart("rewrite_every_set");
    slot3_fail = 1'b1;
    write_sets(10);
    write_set_cycles = (own_last_pos - own_first_pos + 1) * 128 / 10;
    $display("FIGURE write_set_cycles %0d", write_set_cycles);
    if (write_set_cycles > 8694) fail($sformatf("write_set_cycles %0d above 8,694", write_set_cycles));
    if (gaps() != 0) fail($sformatf("%0d empty positions in the stream", gaps()));
    if (sc_rewrites != 16'd10) fail($sformatf("%0d rewrites, expected 10", sc_rewrites));
    for (int s = 0; s < 10; s++) begin
      if (!seen_rewrite.exists(key(s, queue_row(s, 53)))) fail($sformatf("set %0d row not rewritten", s));
    end

    // (a) a row late past its timeout is queued, and the late pass cancels the queued rewrite
    restart("late_pass_cancels_rewrite");
    cfg_verify_timeout = 16'd1200;
    late_set = 1;
    late_row = 20;
    late_delay = 1500;
    late_good = 1'b1;
    write_sets(3);
    if (seen_rewrite.exists(key(1, 20))) fail("queued rewrite not cancelled by the late pass");
    if (sc_rewrites != 0) fail("rewrite issued for a row that passed late");

    // (a) the late pass comes after the rewrite is placed: release waits for the rewrite's slot
    restart("late_pass_after_rewrite");
    cfg_verify_timeout = 16'd1200;
    late_set = 0;
    late_row = queue_row(0, 56);
    late_delay = 2048 + 1950;
    late_good = 1'b1;
    write_sets(2);
    if (!seen_rewrite.exists(key(0, queue_row(0, 56)))) fail("timed-out row not rewritten");
    if (row_failed_events != 0) fail("row_failed for a row that passed");
    if (release_cycle.size() == 0 || release_cycle[0] < late_slot_end + 4096) fail("set released while its rewrite was still on air");

    // (a) a stale failing verdict of the original does not count for the rewrite
    restart("stale_fail_ignored");
    cfg_verify_timeout = 16'd1200;
    cfg_rewrite_limit = 4'd1;
    late_set = 0;
    late_row = 9;
    late_delay = 2048 + 1990;
    late_good = 1'b0;
    write_sets(2);
    if (row_failed_events != 0) fail("stale failing verdict counted against the rewrite");
    if (sc_fail_log_valid) fail("fail log entry from a stale verdict");

    // (a, c) a row that always fails reaches the limit at its last rewrite's verdict
    restart("row_reaches_limit");
    cfg_rewrite_limit = 4'd2;
    fail_set = 1;
    fail_row = 33;
    fail_copies = 16;
    write_sets(3);
    if (copies[key(1, 33)] != 3) fail($sformatf("row sent %0d times, expected 3", copies[key(1, 33)]));
    if (row_failed_events != 1) fail("row_failed interrupt count");
    if (!sc_fail_log_valid || sc_fail_log_set != 16'd1 || sc_fail_log_row != 6'd33) fail("FAIL_LOG entry");
    @(negedge clk);
    sc_fail_log_pop = 1'b1;
    @(negedge clk);
    sc_fail_log_pop = 1'b0;
    @(negedge clk);
    if (sc_fail_log_valid) fail("FAIL_LOG not empty after the pop");

    // (c) a FAIL_LOG pop in the cycle of a push into the full log: both take place
    restart("fail_log_full");
    cfg_rewrite_limit = 4'd0;
    bad_lane = 5;
    log_pop_armed = 1'b1;
    write_sets(3);
    if (row_failed_events != 12) fail($sformatf("%0d rows failed, expected 12", row_failed_events));
    if (log_collision_set < 0) fail("no push met the full log");
    for (int i = 0; i < 8; i++) begin
      pop_fail_log(log_set, log_row, log_valid);
      if (!log_valid) fail($sformatf("FAIL_LOG empty after %0d entries", i));
      if (i == 7 && (log_set != log_collision_set || log_row != log_collision_row)) begin
        fail($sformatf("last FAIL_LOG entry set %0d row %0d, expected set %0d row %0d", log_set, log_row, log_collision_set, log_collision_row));
      end
    end
    @(negedge clk);
    if (sc_fail_log_valid) fail("FAIL_LOG holds more than eight entries");

    // (b) an old recording with another pass byte is not accepted by verify
    restart("old_pass_rejected");
    wrong_set = 0;
    wrong_row = 17;
    cfg_verify_timeout = 16'd600;
    write_sets(2);
    if (!seen_rewrite.exists(key(0, 17))) fail("row verified by a codeword of another pass");

    // (c) a lane that always fails is marked dead and skipped by rewrites
    restart("dead_lane_skipped");
    cfg_dead_count = 8'd3;
    bad_lane = 5;
    bad_lane_sets = 2;
    group_set = 2;
    dead_clear_armed = 1'b1;
    write_sets(4);
    if (dead_clear_armed) fail("no clear in the cycle of the mark");
    if (!sc_dead_lanes[5] || lane_dead_events != 1) fail("lane 5 not marked dead once, or a clear in its cycle removed it");
    if (group_rows.size() != 6) fail("six rows of one slot did not fail");
    foreach (group_rows[i]) begin
      if (!seen_rewrite.exists(key(2, group_rows[i]))) fail($sformatf("set 2 row %0d not rewritten", group_rows[i]));
    end
    @(negedge clk);
    sc_dead_lanes_clear = 16'h0020;
    @(negedge clk);
    sc_dead_lanes_clear = 16'h0000;
    @(negedge clk);
    if (sc_dead_lanes[5]) fail("dead lane not cleared");

    // (c) a silent read lane: its rows time out, are rewritten elsewhere, and the lane dies
    restart("silent_lane");
    silent_lane = 3;
    write_sets(4);
    if (!sc_dead_lanes[3] || lane_dead_events != 1) fail("silent lane 3 not marked dead");
    if (sc_rewrites < 16'd16) fail($sformatf("%0d rewrites for a silent lane, at least 16 expected", sc_rewrites));
    if (max_live != 3) fail("three sets never in stream and verify together");

    // (c) every other lane dead: a rewrite still finds a lane
    restart("all_other_lanes_dead");
    cfg_dead_count = 8'd1;
    for (int l = 1; l < 16; l++) begin
      lane_fail_once[l] = 1'b1;
    end
    fail_set = 0;
    fail_row = 1;
    fail_copies = 2;
    write_sets(2);
    if (copies[key(0, 1)] != 3) fail("rewrite after a failure on the only live lane not placed");
    if (sc_dead_lanes != 16'hFFFF) fail($sformatf("dead lanes %h, expected FFFF", sc_dead_lanes));

    // pipeline: a verdict arriving as its set is released, and a pass during the build
    // the repeated verdict is in stage 1, the read stage or stage 0 when the set could go
    for (int offset = 2; offset <= 4; offset++) begin
      restart($sformatf("verdict_at_release (%0d cycles)", offset));
      dup_set = 0;
      dup_offset = offset;
      write_sets(3);
      if (!dup_seen) fail("repeated verdict not sent");
      $display("release %0d cycles after the repeated verdict", release_cycle[0] - dup_due);
    end
    restart("pass_during_build");
    cfg_verify_timeout = 16'd1200;
    pass_in_build_set = 1;
    pass_in_build_row = 40;
    write_sets(3);
    if (seen_rewrite.exists(key(1, 40))) fail("rewrite placed for a row that passed during the build");
    if (rechecks == 0) fail("pass during the build did not meet the placement in stage 1");

    // write mode ends in the middle of a fill: the partial set is discarded, the write side goes idle
    restart("write_stop_partial_fill");
    write_stop(1, 3000, 1'b0);
    if (sc_sets_released != 16'd1) fail("sets_released counter");

    // the write side works again after the stop, numbered from SET_START
    cfg_set_start = 16'(fill_next);
    last_own_set_started = fill_next - 1;
    cfg_mode = 2'd1;
    stop_cycle = cycle + 60000;
    while (fill_next < 4 && cycle < stop_cycle) begin
      @(negedge clk);
    end
    wait (dut.fill_active == 1'b0);
    cfg_mode = 2'd0;
    while (!(sc_write_idle && released == 3) && cycle < stop_cycle) begin
      @(negedge clk);
    end
    if (released != 3 || !sets_loaded.exists(2) || !sets_loaded.exists(3)) fail("sets after the stop not streamed and released");

    // write mode ends as the fill of the next set starts, before any word of it
    restart("write_stop_empty_fill");
    write_stop(2, 0, 1'b0);

    // write mode ends after the host has sent the whole set: the fill completes it
    restart("write_stop_taken_fill");
    write_stop(1, fill_cycles - fill_tail / 2, 1'b1);
    if (sc_sets_released != 16'd2) fail("sets_released counter");

    // (d) read: all good, in order, no erasures
    restart("read_in_order");
    cfg_mode = 2'd2;
    feed_set(0, -1);
    feed_set(1, -1);
    feed(2, 0, 0, 1'b0);
    cfg_mode = 2'd0;
    wait (c2_count == 3);
    repeat (5000) @(negedge clk);
    if (c2_order.size() != 3 || c2_order[0] != 0 || c2_order[1] != 1 || c2_order[2] != 2) fail("read sets decoded out of order");
    if (c2_masks[0] != 64'd0 || c2_masks[1] != 64'd0) fail("erasures in complete sets");
    if (!sc_read_idle) fail("read side not idle");

    // (d) a later good copy replaces a failed one, the deadline erases a missing row
    restart("read_rewrite_and_deadline");
    cfg_mode = 2'd2;
    feed(0, 3, 1, 1'b0);
    feed_set(0, 3);
    feed(1, 0, 0, 1'b0);
    feed(0, 3, 0, 1'b1);
    feed(1, 1, 2, 1'b0);
    if (answer_go) fail("codeword of another pass written in read");
    for (int r = 1; r < 64; r++) begin
      if (r != 7) feed(1, r, 0, 1'b0);
    end
    feed(2, 0, 0, 1'b0);
    repeat (3000) @(negedge clk);
    cfg_mode = 2'd0;
    wait (c2_count == 3);
    repeat (5000) @(negedge clk);
    if (c2_masks[0] != 64'd0) fail("rewritten row erased");
    if (c2_masks[1] != (64'd1 << 7)) fail($sformatf("set 1 erasures %h, expected row 7", c2_masks[1]));

    // (d) the deadline counts from the verdict of the newer set's first codeword, and leaving
    // read mode completes the sets held at once
    restart("read_deadline_from_verdict");
    cfg_mode = 2'd2;
    cfg_read_deadline = 16'd700;
    feed_set(0, 9);
    feed(1, 0, 0, 1'b0);
    repeat (1000) @(negedge clk);
    if (!complete_cycle.exists(0) || complete_cycle[0] - first_vd_cycle[1] != 700) begin
      fail($sformatf("set 0 completed %0d cycles after the first verdict of set 1, expected 700",
                     complete_cycle.exists(0) ? complete_cycle[0] - first_vd_cycle[1] : -1));
    end
    for (int r = 1; r < 11; r++) begin
      feed(1, r, 0, 1'b0);
    end
    @(negedge clk);
    stop_cycle = cycle;
    cfg_mode = 2'd0;
    wait (c2_count == 2);
    repeat (5000) @(negedge clk);
    if (!complete_cycle.exists(1) || complete_cycle[1] != stop_cycle) begin
      fail($sformatf("set 1 completed %0d cycles after read mode ended", complete_cycle.exists(1) ? complete_cycle[1] - stop_cycle : -1));
    end
    if (c2_masks[0] != (64'd1 << 9)) fail($sformatf("set 0 erasures %h, expected row 9", c2_masks[0]));
    if (c2_masks[1] != ~64'h7FF) fail($sformatf("set 1 erasures %h, expected rows 11 to 63", c2_masks[1]));
    if (!sc_read_idle) fail("read side not idle");

    // (d) codewords of the older set that are decoded after the first verdict of the newer set
    // restart its deadline, failing ones too
    restart("read_deadline_rearmed");
    cfg_mode = 2'd2;
    cfg_read_deadline = 16'd700;
    for (int r = 0; r < 52; r++) begin
      feed(0, r, 0, 1'b0);
    end
    feed(1, 0, 0, 1'b0);
    for (int r = 52; r < 64; r++) begin
      feed(0, r, r == 63 ? 1 : 0, 1'b0);
      feed(1, r - 51, 0, 1'b0);
    end
    repeat (1000) @(negedge clk);
    if (!complete_cycle.exists(0) || complete_cycle[0] - last_vd_cycle[0] != 700) begin
      fail($sformatf("set 0 completed %0d cycles after its latest verdict, expected 700",
                     complete_cycle.exists(0) ? complete_cycle[0] - last_vd_cycle[0] : -1));
    end
    if (last_vd_cycle[0] - first_vd_cycle[1] <= 700) fail("older verdicts do not outlast the first deadline");
    cfg_mode = 2'd0;
    wait (c2_count == 2);
    repeat (5000) @(negedge clk);
    if (c2_masks[0] != (64'd1 << 63)) fail($sformatf("set 0 erasures %h, expected row 63", c2_masks[0]));
    if (!sc_read_idle) fail("read side not idle");

    // (d) C2 waits for an older set still filling, and for the last pass-2 write-back
    restart("read_c2_waits");
    cfg_mode = 2'd2;
    cfg_read_deadline = 16'd20000;
    feed_set(0, 12);
    feed_set(1, -1);
    if (c2_order.size() != 0) fail("C2 started on a newer set ahead of an older one");
    wb_delay = 300;
    feed(0, 12, 0, 1'b1);
    wb_delay = 0;
    feed(2, 0, 0, 1'b0);
    cfg_mode = 2'd0;
    wait (c2_count == 3);
    repeat (5000) @(negedge clk);
    if (c2_order.size() != 3 || c2_order[0] != 0 || c2_order[1] != 1) fail("read sets decoded out of order");
    if (c2_masks[0] != 64'd0) fail("late row of set 0 erased");

    // (d) a row whose reread a lane reset cuts becomes an erasure, also when its go answer
    // completed the set, and a later copy of it is taken
    restart("read_cut_row");
    cfg_mode = 2'd2;
    cfg_read_deadline = 16'd2560;
    for (int r = 0; r < 64; r++) begin
      cut_write = r == 63 ? 20 : -1;
      feed(0, r, 0, 1'b0);
    end
    if (!complete_cycle.exists(0)) fail("set 0 not completed by the go answer of its last row");
    for (int r = 0; r < 64; r++) begin
      cut_write = r == 5 ? 0 : -1;
      feed(1, r, 0, 1'b0);
    end
    cut_write = -1;
    feed(1, 5, 0, 1'b1);
    if (!answer_go) fail("copy of a cut row not written");
    feed(2, 0, 0, 1'b0);
    cfg_mode = 2'd0;
    wait (c2_count == 3);
    repeat (5000) @(negedge clk);
    if (c2_masks[0] != (64'd1 << 63)) fail($sformatf("set 0 erasures %h, expected row 63", c2_masks[0]));
    if (c2_masks[1] != 64'd0) fail($sformatf("set 1 erasures %h, expected none", c2_masks[1]));
    if (!sc_read_idle) fail("read side not idle");

    // (d) a codeword of a third set is deferred while both read buffers are busy
    restart("read_third_set_waits");
    cfg_mode = 2'd2;
    c2_cycles = 3000;
    drain_cycles = 9000;
    feed_set(0, -1);
    feed_set(1, 5);
    third_answered = 1'b0;
    fork
      begin
        feed(2, 0, 0, 1'b0);
        third_answered = 1'b1;
      end
    join_none
    repeat (200) @(negedge clk);
    if (defer_count == 0) fail("third set codeword not deferred while both read buffers are busy");
    wait (third_answered);
    if (!answer_go) fail("held codeword not written once a read buffer was free");
    if (c2_count != 1 || c2_order[0] != 0) fail("third set taken before the first set was drained");
    repeat (3000) @(negedge clk);
    cfg_mode = 2'd0;
    wait (c2_count == 3);
    repeat (9500) @(negedge clk);
    if (c2_masks[1] != (64'd1 << 5)) fail("set 1 not completed with row 5 erased");
    if (!complete_cycle.exists(1) || complete_cycle[1] - first_vd_cycle[2] != 2560) fail("deadline of set 1 not counted from the waiting codeword's verdict");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL time-out");
    $finish;
  end

endmodule
