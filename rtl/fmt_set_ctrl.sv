// Set-buffer roles, verdict table, rewrite placement and stream schedule for write and read.
module fmt_set_ctrl (
  input  logic              clk,
  input  logic              rst_n,

  // CONFIGURATION
  input  logic [1:0]        cfg_mode,
  input  logic [15:0]       cfg_set_start,
  input  logic [7:0]        cfg_pass,
  input  logic [3:0]        cfg_rewrite_limit,
  input  logic [2:0]        cfg_c1_threshold,
  input  logic [7:0]        cfg_dead_count,
  input  logic [15:0]       cfg_verify_timeout,
  input  logic [15:0]       cfg_read_deadline,

  input  logic              wl_phase,            // wl_clk divider state, 1 while wl_clk is high

  // C1 VERDICTS
  input  logic              c1_vd_valid,
  input  logic [15:0]       c1_vd_set,
  input  logic [5:0]        c1_vd_row,
  input  logic              c1_vd_rewrite,
  input  logic [7:0]        c1_vd_pass,
  input  logic [3:0]        c1_vd_track,
  input  logic              c1_vd_uncorrectable,
  input  logic [2:0]        c1_vd_nerr,
  output logic              sc_wb_valid,
  output logic              sc_wb_go,
  output logic              sc_wb_buf,
  output logic              sc_wb_defer,
  input  logic              c1_wr_req,
  input  logic              c1_wr_buf,
  input  logic [5:0]        c1_wr_row,
  input  logic              c1_wr_cut,           // the row's reread was cut by a lane reset
  input  logic              rb_c1_gnt,
  input  logic              dsk_level_busy,      // C1 still has a codeword to take or decode that ended with others

  // C2
  output logic              sc_c2_start,
  output logic              sc_c2_buf,
  output logic [63:0]       sc_c2_erasures,
  input  logic              c2_done,
  input  logic              c2_bad,
  input  logic              c2_busy,

  // HOST FILL AND DRAIN
  output logic              sc_fill_go,
  output logic [1:0]        sc_fill_buf,
  input  logic              hif_fill_done,
  input  logic              hif_fill_drop,
  output logic              sc_drain_go,
  output logic              sc_drain_buf,
  input  logic              hif_drain_done,

  // STREAM
  output logic              st_load,
  output logic [15:0]       st_lane_valid,
  output logic [15:0][1:0]  st_lane_buf,
  output logic [15:0][5:0]  st_lane_row,
  output logic [15:0][15:0] st_lane_set,
  output logic [15:0]       st_lane_rewrite,
  output logic              st_slot_start,
  output logic              st_bit_en,

  // STATUS
  output logic [5:0]        sc_irq_event,        // IRQ_STATUS bits 5..0
  output logic [15:0]       sc_dead_lanes,
  input  logic [15:0]       sc_dead_lanes_clear,
  output logic [15:0]       sc_rewrites,
  output logic [15:0]       sc_sets_released,
  output logic              sc_fail_log_valid,
  output logic [15:0]       sc_fail_log_set,
  output logic [5:0]        sc_fail_log_row,
  input  logic              sc_fail_log_pop,
  output logic [15:0]       sc_read_set,
  output logic [4:0]        sc_read_erasures,
  output logic              sc_read_bad,
  output logic              sc_read_valid,
  output logic [15:0]       sc_sets_corrected,
  output logic              sc_write_idle,
  output logic              sc_read_idle,
  output logic [2:0]        sc_write_busy,
  output logic [1:0]        sc_read_busy
);

  // CONSTANTS
  localparam int SLOT_CYCLES = 2048;
  localparam int BUILD_CYCLE = 1856;               // assignment build start
  localparam int LOAD_CYCLE = 1920;                // st_load, 128 cycles before the slot
  localparam logic [15:0] TIMEOUT_MAX = 16'd26623; // 12 slots plus 2047 cycles, keeps tags unaliased
  localparam logic [6:0] ROW_WORDS = 7'd56;

  localparam logic [2:0] W_FREE = 3'd0;
  localparam logic [2:0] W_FILL = 3'd1;
  localparam logic [2:0] W_FULL = 3'd2;
  localparam logic [2:0] W_STREAM = 3'd3;
  localparam logic [2:0] W_VERIFY = 3'd4;

  localparam logic [2:0] R_NEW = 3'd0;
  localparam logic [2:0] R_WAIT = 3'd1;
  localparam logic [2:0] R_QUEUED = 3'd2;
  localparam logic [2:0] R_PASS = 3'd3;
  localparam logic [2:0] R_LIMIT = 3'd4;

  localparam logic [2:0] K_NONE = 3'd0;
  localparam logic [2:0] K_VERDICT = 3'd1;
  localparam logic [2:0] K_REWRITE = 3'd2;
  localparam logic [2:0] K_OWN = 3'd3;
  localparam logic [2:0] K_EMPTY = 3'd4;
  localparam logic [2:0] K_SWEEP = 3'd5;

  localparam logic [1:0] B_FREE = 2'd0;
  localparam logic [1:0] B_FILL = 2'd1;
  localparam logic [1:0] B_COMPLETE = 2'd2;
  localparam logic [1:0] B_DECODE = 2'd3;

  logic write_mode;
  logic read_mode;

  // set a was taken before set b (set numbers are modulo 2^16)
  function automatic logic set_before(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] diff;
    diff = b - a;
    return diff != 16'd0 && !diff[15];
  endfunction

  assign write_mode = cfg_mode == 2'd1;
  assign read_mode = cfg_mode == 2'd2;

  // ROLE TABLES
  logic [2:0]  wrole [3];
  logic [15:0] wset [3];
  logic [2:0]  wlive;
  logic [1:0]  rrole [2];
  logic [15:0] rset [2];
  logic        newest_valid;
  logic [15:0] newest_set;

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      wlive[b] = wrole[b] == W_STREAM || wrole[b] == W_VERIFY;
    end
  end

  // VERDICT CAPTURE
  logic        vd_valid;
  logic [15:0] vd_set;
  logic [5:0]  vd_row;
  logic        vd_rewrite;
  logic        vd_pass_ok;
  logic [3:0]  vd_track;
  logic        vd_uncorrectable;
  logic        vd_good;
  logic [2:0]  vd_wmatch;                          // set of each write buffer
  logic [1:0]  vd_rmatch;                          // set of each read buffer
  logic        vd_newer;                           // newer than the newest read set
  logic        vd_take;                            // write side takes the verdict
  logic        r_answer;                           // read side answers it

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vd_valid <= 1'b0;
    end else if (c1_vd_valid) begin
      vd_valid <= 1'b1;
    end else if (vd_take || r_answer) begin
      vd_valid <= 1'b0;
    end
  end

  // Set numbers are compared at capture. A buffer's number changes only while the buffer is
  // free or when the verdict in hand allocates it, and roles are checked when the verdict is used.
  always_ff @(posedge clk) begin
    if (c1_vd_valid) begin
      vd_set <= c1_vd_set;
      vd_row <= c1_vd_row;
      vd_rewrite <= c1_vd_rewrite;
      vd_pass_ok <= c1_vd_pass == cfg_pass;
      vd_track <= c1_vd_track;
      vd_uncorrectable <= c1_vd_uncorrectable;
      vd_good <= !c1_vd_uncorrectable && c1_vd_nerr <= cfg_c1_threshold;
      for (int b = 0; b < 3; b++) begin
        vd_wmatch[b] <= c1_vd_set == wset[b];
      end
      for (int b = 0; b < 2; b++) begin
        vd_rmatch[b] <= c1_vd_set == rset[b];
      end
      vd_newer <= set_before(newest_set, c1_vd_set);
    end
  end

  // WRITE SIDE

  // ROLE STATE
  logic [6:0]  stream_qidx;
  logic        fill_active;
  logic [15:0] fill_set;
  logic [15:0] stream_set;                         // set number of the next set to stream
  logic        write_mode_q;
  logic [2:0]  older [3];                          // older[a][b]: set of a was streamed before set of b
  logic [2:0]  full_match;                         // wset[b] equals stream_set, one cycle late

  // VERDICT TABLE
  logic [2:0] row_state [3][64];
  logic [3:0] row_count [3][64];                   // rewrites placed
  logic [3:0] row_lane [3][64];                    // lane of the latest copy
  logic [3:0] row_tag [3][64];                     // slot tag of the latest copy
  logic [2:0] all_final;                           // one cycle late, final rows stay final

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      all_final <= '0;
    end else begin
      for (int b = 0; b < 3; b++) begin
        all_final[b] <= 1'b1;
        for (int r = 0; r < 64; r++) begin
          if (row_state[b][r] != R_PASS && row_state[b][r] != R_LIMIT) begin
            all_final[b] <= 1'b0;
          end
        end
      end
    end
  end

  // SLOT TIMER
  logic        wr_run;
  logic [10:0] slot_cycle;
  logic [3:0]  cur_tag;
  logic [3:0]  nxt_tag;
  logic [2:0]  cur_mask;                           // buffers read by the slot on air
  logic [2:0]  nxt_mask;                           // buffers read by the slot being loaded
  logic        nxt_any;
  logic        slot_last;
  logic        wr_need;

  assign nxt_tag = cur_tag + 4'd1;
  assign slot_last = slot_cycle == 11'(SLOT_CYCLES - 1);
  assign wr_need = write_mode || wrole[0] != W_FREE || wrole[1] != W_FREE || wrole[2] != W_FREE;

  // The timer starts in a cycle with wl_phase high, so slot cycle 0 has st_bit_en high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_run <= 1'b0;
      slot_cycle <= 11'd0;
      cur_tag <= 4'd0;
    end else if (!wr_run) begin
      if (wr_need && wl_phase) begin
        wr_run <= 1'b1;
      end
      slot_cycle <= 11'd0;
    end else begin
      slot_cycle <= slot_cycle + 11'd1;
      if (slot_last) begin
        cur_tag <= nxt_tag;
        if (!wr_need) begin
          wr_run <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_bit_en <= 1'b0;
      st_load <= 1'b0;
      st_slot_start <= 1'b0;
    end else begin
      st_bit_en <= wl_phase;
      st_load <= wr_run && slot_cycle == 11'(LOAD_CYCLE - 1);
      st_slot_start <= wr_run && slot_last && nxt_any;
    end
  end

  // TIMEOUT SWEEP
  // A row's copy in slot t times out when the slot has been over for the timeout, which is
  // slot cycle timeout[10:0] of slot t + 1 + timeout[15:11].
  logic [14:0] timeout_eff;
  logic        sweep_due;
  logic        sweep_on;
  logic [7:0]  sweep_ptr;
  logic [3:0]  sweep_tag;
  logic        sweep_issue;

  assign timeout_eff = cfg_verify_timeout > TIMEOUT_MAX ? TIMEOUT_MAX[14:0] : cfg_verify_timeout[14:0];
  assign sweep_due = wr_run && slot_cycle == timeout_eff[10:0];

  // PIPELINE STATE
  logic [2:0]  s0_kind;
  logic [1:0]  s0_buf;
  logic [5:0]  s0_row;
  logic [3:0]  s0_lane;
  logic        build_on;
  logic [4:0]  build_pos;                          // positions placed
  logic [4:0]  issue_pos;                          // next position to issue
  logic [4:0]  issue_inc;                          // issue_pos + 1
  logic [4:0]  issue_next;
  logic        build_clear;
  logic        build_issue;
  logic        build_advance;
  logic        build_retry;                        // stage 1 drops a rewrite, its position is issued again

  logic [2:0]  r_kind;                             // read stage
  logic [1:0]  r_buf;
  logic [5:0]  r_row;
  logic [3:0]  r_lane;
  logic        r_good;
  logic        r_rewrite;
  logic [3:0]  r_tag;
  logic        r_build;

  logic [2:0]  s1_kind;
  logic [1:0]  s1_buf;
  logic [5:0]  s1_row;
  logic [3:0]  s1_lane;
  logic        s1_good;
  logic        s1_rewrite;
  logic [3:0]  s1_tag;

  assign r_build = r_kind == K_REWRITE || r_kind == K_OWN || r_kind == K_EMPTY;

  // DEAD LANE SUMMARY
  logic        dead_all;                           // every lane dead
  logic        dead_one;                           // exactly one lane alive
  logic [3:0]  alive_lane;                         // that lane

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dead_all <= 1'b0;
      dead_one <= 1'b0;
      alive_lane <= 4'd0;
    end else begin
      dead_all <= &sc_dead_lanes;
      dead_one <= 1'b0;
      alive_lane <= 4'd0;
      for (int l = 0; l < 16; l++) begin
        if (&(sc_dead_lanes | (16'd1 << l)) && !sc_dead_lanes[l]) begin
          dead_one <= 1'b1;
          alive_lane <= 4'(l);
        end
      end
    end
  end

  // REWRITE CANDIDATE
  // The rewrite for a position is chosen in the two cycles before stage 0 issues it: the first
  // row of each group of 16 rows, then the oldest set and its first group. Rows that a stage
  // is placing are left out, and a row that has passed meanwhile is caught by the check in
  // stage 1. Each result carries the position it was chosen for.
  logic [5:0]  rule_issue;                         // {enable, equal, target} for issue_inc
  logic [5:0]  rule_hold;                          // the same for issue_pos
  logic        lane_issue [3][64];
  logic        lane_hold [3][64];
  logic        pre_elig [3][64];
  logic        late_rewrite;                       // a rewrite in the read stage or stage 1
  logic [1:0]  late_buf;
  logic [5:0]  late_row;
  logic [3:0]  group_any [3];
  logic [3:0]  group_first [3][4];
  logic [4:0]  group_pos;
  logic [2:0]  set_any;
  logic [5:0]  set_row [3];
  logic [2:0]  set_pick;
  logic        cand_rewrite;
  logic [1:0]  cand_buf;
  logic [5:0]  cand_row;
  logic        cand_due;                           // chosen for the position stage 0 issues next

  // The read stage and stage 1 never hold build operations at the same time, so one
  // register follows the build operation after stage 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_rewrite <= 1'b0;
    end else begin
      late_rewrite <= build_issue ? s0_kind == K_REWRITE : r_kind == K_REWRITE;
    end
  end

  always_ff @(posedge clk) begin
    late_buf <= build_issue ? cand_buf : r_buf;
    late_row <= build_issue ? cand_row : r_row;
  end

  // A rewrite avoids the lane that failed it and dead lanes, unless every other lane is dead.
  // The result is {enable, equal, target}.
  function automatic logic [5:0] lane_rule(input logic [3:0] lane);
    logic dead;
    logic equal;
    dead = sc_dead_lanes[lane];
    equal = dead && dead_one;
    return {!dead || dead_all || dead_one, equal, equal ? alive_lane : lane};
  endfunction

  // Every row is checked against both positions the candidate can be for, and the issue in
  // stage 0 picks one late. After a dropped rewrite the candidate is one cycle late.
  always_comb begin
    rule_issue = lane_rule(issue_inc[3:0]);
    rule_hold = lane_rule(issue_pos[3:0]);
    for (int b = 0; b < 3; b++) begin
      for (int r = 0; r < 64; r++) begin
        lane_issue[b][r] = rule_issue[5] && ((row_lane[b][r] == rule_issue[3:0]) == rule_issue[4]);
        lane_hold[b][r] = rule_hold[5] && ((row_lane[b][r] == rule_hold[3:0]) == rule_hold[4]);
        pre_elig[b][r] = wlive[b] && row_state[b][r] == R_QUEUED
                         && (build_issue ? lane_issue[b][r] : lane_hold[b][r])
                         && !(s0_kind == K_REWRITE && cand_buf == 2'(b) && cand_row == 6'(r))
                         && !(late_rewrite && late_buf == 2'(b) && late_row == 6'(r));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_pos <= 5'h1F;
      for (int b = 0; b < 3; b++) begin
        group_any[b] <= 4'd0;
      end
    end else begin
      group_pos <= build_issue ? issue_inc : issue_pos;
      for (int b = 0; b < 3; b++) begin
        for (int g = 0; g < 4; g++) begin
          group_any[b][g] <= 1'b0;
          for (int i = 15; i >= 0; i--) begin
            if (pre_elig[b][16 * g + i]) begin
              group_any[b][g] <= 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      for (int g = 0; g < 4; g++) begin
        group_first[b][g] <= 4'd0;
        for (int i = 15; i >= 0; i--) begin
          if (pre_elig[b][16 * g + i]) begin
            group_first[b][g] <= 4'(i);
          end
        end
      end
    end
  end

  // oldest set first, then its lowest row
  always_comb begin
    for (int b = 0; b < 3; b++) begin
      set_any[b] = |group_any[b];
      set_row[b] = 6'd0;
      for (int g = 3; g >= 0; g--) begin
        if (group_any[b][g]) begin
          set_row[b] = {2'(g), group_first[b][g]};
        end
      end
    end
    for (int b = 0; b < 3; b++) begin
      set_pick[b] = set_any[b];
      for (int a = 0; a < 3; a++) begin
        if (a != b && set_any[a] && older[a][b]) begin
          set_pick[b] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_due <= 1'b0;
      cand_rewrite <= 1'b0;
      cand_buf <= 2'd0;
      cand_row <= 6'd0;
    end else begin
      cand_due <= group_pos == issue_next;
      cand_rewrite <= |set_pick;
      for (int b = 2; b >= 0; b--) begin
        if (set_pick[b]) begin
          cand_buf <= 2'(b);
          cand_row <= set_row[b];
        end
      end
    end
  end

  // STAGE 0
  logic [1:0]  vd_match_buf;
  logic        vd_match;
  logic [1:0]  own_buf;
  logic        own_start;
  logic        own_found;
  logic [1:0]  full_buf;
  logic        full_found;

  always_comb begin
    vd_match = 1'b0;
    vd_match_buf = 2'd0;
    for (int b = 2; b >= 0; b--) begin
      if (wlive[b] && vd_wmatch[b]) begin
        vd_match = 1'b1;
        vd_match_buf = 2'(b);
      end
    end
  end

  always_comb begin
    own_found = 1'b0;
    own_buf = 2'd0;
    full_found = 1'b0;
    full_buf = 2'd0;
    for (int b = 2; b >= 0; b--) begin
      if (wrole[b] == W_STREAM) begin
        own_found = 1'b1;
        own_buf = 2'(b);
      end
      if (wrole[b] == W_FULL && full_match[b]) begin
        full_found = 1'b1;
        full_buf = 2'(b);
      end
    end
    own_start = !own_found && full_found;
  end

  // Priority: verdict, then one build operation at a time, then the sweep.
  always_comb begin
    s0_kind = K_NONE;
    s0_buf = 2'd0;
    s0_row = 6'd0;
    s0_lane = issue_pos[3:0];
    vd_take = 1'b0;
    build_issue = 1'b0;
    sweep_issue = 1'b0;
    if (vd_valid && !read_mode) begin
      vd_take = 1'b1;
      if (vd_pass_ok && vd_match) begin
        s0_kind = K_VERDICT;
        s0_buf = vd_match_buf;
        s0_row = vd_row;
        s0_lane = vd_track;
      end
    end else if (build_on && !issue_pos[4] && !r_build && !build_retry && cand_due) begin
      build_issue = 1'b1;
      if (cand_rewrite && wlive[cand_buf]) begin
        s0_kind = K_REWRITE;
        s0_buf = cand_buf;
        s0_row = cand_row;
      end else if (own_found || own_start) begin
        s0_kind = K_OWN;
        s0_buf = own_found ? own_buf : full_buf;
        s0_row[5:4] = own_found ? stream_qidx[5:4] : 2'd0;
        s0_row[3:0] = (own_found ? stream_qidx[3:0] : 4'd0) - wset[s0_buf][3:0];
      end else begin
        s0_kind = K_EMPTY;
      end
    end else if (sweep_on && wlive[sweep_ptr[7:6]]) begin
      s0_kind = K_SWEEP;
      s0_buf = sweep_ptr[7:6];
      s0_row = sweep_ptr[5:0];
      sweep_issue = 1'b1;
    end
  end

  // STAGE 1 DECISIONS
  logic [2:0]  t_state;
  logic [3:0]  t_count;
  logic [3:0]  t_lane;
  logic [3:0]  t_tag;
  logic        t_on_air;
  logic        t_fail;
  logic        t_pass;
  logic        t_place;
  logic        t_limit;
  logic        t_write;
  logic        t_lane_fail;
  logic        t_lane_good;
  logic [3:0]  t_lane_index;
  logic [2:0]  w_state;
  logic [3:0]  w_count;
  logic [3:0]  w_lane;
  logic [3:0]  w_tag;

  assign t_on_air = t_tag == cur_tag || t_tag == nxt_tag;

  always_comb begin
    t_fail = 1'b0;
    t_pass = 1'b0;
    t_place = 1'b0;
    t_lane_fail = 1'b0;
    t_lane_good = 1'b0;
    t_lane_index = s1_lane;
    case (s1_kind)
      K_VERDICT: begin
        if (t_state != R_NEW) begin
          t_lane_good = s1_good;
          t_lane_fail = !s1_good;
          if (s1_good) begin
            t_pass = t_state == R_WAIT || t_state == R_QUEUED;
          end else begin
            t_fail = t_state == R_WAIT && t_lane == s1_lane && s1_rewrite == (t_count != 4'd0) && !t_on_air;
          end
        end
      end
      K_SWEEP: begin
        t_fail = t_state == R_WAIT && t_tag == s1_tag;
        t_lane_fail = t_fail;
        t_lane_index = t_lane;
      end
      K_OWN: begin
        t_place = 1'b1;
      end
      K_REWRITE: begin
        // checked again because a verdict after the choice can have passed the row
        t_place = t_state == R_QUEUED;
      end
      default: begin
      end
    endcase
    t_limit = t_count >= cfg_rewrite_limit;
    t_write = t_place || t_pass || t_fail;
  end

  assign build_advance = s1_kind == K_EMPTY || s1_kind == K_OWN || (s1_kind == K_REWRITE && t_place);
  assign build_retry = s1_kind == K_REWRITE && !t_place;

  // new row entry
  always_comb begin
    w_state = t_state;
    w_count = t_count;
    w_lane = t_lane;
    w_tag = t_tag;
    if (t_place) begin
      w_state = R_WAIT;
      w_count = s1_kind == K_REWRITE ? t_count + 4'd1 : 4'd0;
      w_lane = s1_lane;
      w_tag = nxt_tag;
    end else if (t_pass) begin
      w_state = R_PASS;
    end else if (t_fail) begin
      w_state = t_limit ? R_LIMIT : R_QUEUED;
    end
  end

  // PIPELINE REGISTERS
  // The read stage reads the row for stage 1, and takes the entry that stage 1 writes in the
  // same cycle when both are on one row.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_kind <= K_NONE;
      s1_kind <= K_NONE;
    end else begin
      r_kind <= s0_kind;
      s1_kind <= r_kind;
    end
  end

  always_ff @(posedge clk) begin
    r_buf <= s0_buf;
    r_row <= s0_row;
    r_lane <= s0_lane;
    r_good <= vd_good;
    r_rewrite <= vd_rewrite;
    r_tag <= sweep_tag;
    s1_buf <= r_buf;
    s1_row <= r_row;
    s1_lane <= r_lane;
    s1_good <= r_good;
    s1_rewrite <= r_rewrite;
    s1_tag <= r_tag;
    if (t_write && s1_buf == r_buf && s1_row == r_row) begin
      t_state <= w_state;
      t_count <= w_count;
      t_lane <= w_lane;
      t_tag <= w_tag;
    end else begin
      t_state <= row_state[r_buf][r_row];
      t_count <= row_count[r_buf][r_row];
      t_lane <= row_lane[r_buf][r_row];
      t_tag <= row_tag[r_buf][r_row];
    end
  end

  // BUILD SEQUENCE
  // The positions are cleared two cycles before the build starts, so that the candidate for
  // the first position is ready in its first cycle.
  assign build_clear = wr_run && slot_cycle == 11'(BUILD_CYCLE - 3);

  always_comb begin
    if (build_clear) begin
      issue_next = 5'd0;
    end else if (build_retry) begin
      issue_next = build_pos;
    end else if (build_issue) begin
      issue_next = issue_inc;
    end else begin
      issue_next = issue_pos;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_on <= 1'b0;
      build_pos <= 5'd16;
      issue_pos <= 5'd16;
      issue_inc <= 5'd17;
    end else begin
      issue_pos <= issue_next;
      issue_inc <= issue_next + 5'd1;
      if (build_clear) begin
        build_pos <= 5'd0;
      end else if (build_on && build_advance) begin
        build_pos <= build_pos + 5'd1;
      end
      if (wr_run && slot_cycle == 11'(BUILD_CYCLE - 1)) begin
        build_on <= 1'b1;
      end else if (build_on && st_load) begin
        build_on <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_lane_valid <= '0;
      nxt_mask <= '0;
      nxt_any <= 1'b0;
      cur_mask <= '0;
    end else begin
      if (wr_run && slot_last) begin
        cur_mask <= nxt_mask;
      end
      if (wr_run && slot_cycle == 11'(BUILD_CYCLE - 1)) begin
        nxt_mask <= '0;
        nxt_any <= 1'b0;
      end else if (s1_kind == K_EMPTY) begin
        st_lane_valid[s1_lane] <= 1'b0;
      end else if (t_place) begin
        st_lane_valid[s1_lane] <= 1'b1;
        nxt_mask[s1_buf] <= 1'b1;
        nxt_any <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (t_place) begin
      st_lane_buf[s1_lane] <= s1_buf;
      st_lane_row[s1_lane] <= s1_row;
      st_lane_set[s1_lane] <= wset[s1_buf];
      st_lane_rewrite[s1_lane] <= s1_kind == K_REWRITE;
    end
  end

  // TABLE WRITE
  logic       fill_init;
  logic [1:0] fill_init_buf;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 3; b++) begin
        for (int r = 0; r < 64; r++) begin
          row_state[b][r] <= R_NEW;
        end
      end
    end else begin
      if (fill_init) begin
        for (int r = 0; r < 64; r++) begin
          row_state[fill_init_buf][r] <= R_NEW;
        end
      end
      if (t_write) begin
        row_state[s1_buf][s1_row] <= w_state;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (t_place) begin
      row_count[s1_buf][s1_row] <= w_count;
      row_lane[s1_buf][s1_row] <= w_lane;
      row_tag[s1_buf][s1_row] <= w_tag;
    end
  end

  // STAGE 2
  // Lane runs and the fail log are updated one cycle after the decision.
  logic        s2_lane_fail;
  logic        s2_lane_good;
  logic [3:0]  s2_lane;
  logic        s2_limit;                           // a row reached the rewrite limit
  logic [15:0] s2_set;
  logic [5:0]  s2_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_lane_fail <= 1'b0;
      s2_lane_good <= 1'b0;
      s2_limit <= 1'b0;
    end else begin
      s2_lane_fail <= t_lane_fail;
      s2_lane_good <= t_lane_good;
      s2_limit <= t_fail && t_limit;
    end
  end

  always_ff @(posedge clk) begin
    s2_lane <= t_lane_index;
    s2_set <= wset[s1_buf];
    s2_row <= s1_row;
  end

  // SWEEP POINTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_on <= 1'b0;
      sweep_ptr <= 8'd0;
      sweep_tag <= 4'd0;
    end else if (sweep_due) begin
      sweep_on <= 1'b1;
      sweep_ptr <= 8'd0;
      sweep_tag <= cur_tag - 4'd1 - timeout_eff[14:11];
    end else if (sweep_on) begin
      if (sweep_issue || !wlive[sweep_ptr[7:6]]) begin
        if (sweep_ptr == 8'd191 || (!sweep_issue && sweep_ptr[7:6] == 2'd2)) begin
          sweep_on <= 1'b0;
        end else if (sweep_issue) begin
          sweep_ptr <= sweep_ptr + 8'd1;
        end else begin
          sweep_ptr <= {sweep_ptr[7:6] + 2'd1, 6'd0};
        end
      end
    end
  end

  // ROLES, FILL AND RELEASE
  logic       fill_start;
  logic [1:0] fill_pick;
  logic       fill_free;
  logic       release_any;
  logic [1:0] release_buf;

  always_comb begin
    fill_free = 1'b0;
    fill_pick = 2'd0;
    for (int b = 2; b >= 0; b--) begin
      if (wrole[b] == W_FREE) begin
        fill_free = 1'b1;
        fill_pick = 2'(b);
      end
    end
    fill_start = write_mode && write_mode_q && !fill_active && fill_free;
  end

  // A buffer is released only while no pipeline stage holds an operation on it.
  always_comb begin
    release_any = 1'b0;
    release_buf = 2'd0;
    for (int b = 2; b >= 0; b--) begin
      if (wrole[b] == W_VERIFY && all_final[b] && !cur_mask[b] && !nxt_mask[b]
          && !(s1_kind != K_NONE && s1_kind != K_EMPTY && s1_buf == 2'(b))
          && !(r_kind != K_NONE && r_kind != K_EMPTY && r_buf == 2'(b))
          && !(s0_kind != K_NONE && s0_kind != K_EMPTY && s0_buf == 2'(b))) begin
        release_any = 1'b1;
        release_buf = 2'(b);
      end
    end
  end

  assign fill_init = fill_start;
  assign fill_init_buf = fill_pick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 3; b++) begin
        wrole[b] <= W_FREE;
        wset[b] <= 16'd0;
      end
      fill_active <= 1'b0;
      fill_set <= 16'd0;
      stream_set <= 16'd0;
      stream_qidx <= 7'd0;
      write_mode_q <= 1'b0;
      sc_fill_go <= 1'b0;
      sc_fill_buf <= 2'd0;
    end else begin
      write_mode_q <= write_mode;
      sc_fill_go <= fill_start;
      if (write_mode && !write_mode_q) begin
        fill_set <= cfg_set_start;
        stream_set <= cfg_set_start;
      end
      if (fill_start) begin
        wrole[fill_pick] <= W_FILL;
        wset[fill_pick] <= fill_set;
        fill_set <= fill_set + 16'd1;
        fill_active <= 1'b1;
        sc_fill_buf <= fill_pick;
      end
      // After write mode ends the fill still completes a set whose words the host port
      // has taken, so the buffer is freed only when the fill drops the set.
      if (hif_fill_done && fill_active) begin
        for (int b = 0; b < 3; b++) begin
          if (wrole[b] == W_FILL) begin
            wrole[b] <= W_FULL;
          end
        end
        fill_active <= 1'b0;
      end else if (hif_fill_drop && fill_active) begin
        for (int b = 0; b < 3; b++) begin
          if (wrole[b] == W_FILL) begin
            wrole[b] <= W_FREE;
          end
        end
        fill_active <= 1'b0;
      end
      if (s0_kind == K_OWN) begin
        if (own_start) begin
          wrole[full_buf] <= W_STREAM;
          stream_set <= stream_set + 16'd1;
          stream_qidx <= 7'd1;
        end else if (stream_qidx == 7'd63) begin
          wrole[own_buf] <= W_VERIFY;
          stream_qidx <= 7'd0;
        end else begin
          stream_qidx <= stream_qidx + 7'd1;
        end
      end
      if (release_any) begin
        wrole[release_buf] <= W_FREE;
      end
    end
  end

  // A set number changes only at the start of a fill, and stream_set only when a set starts
  // streaming, so both comparisons can be a cycle old.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int a = 0; a < 3; a++) begin
        older[a] <= 3'd0;
      end
      full_match <= '0;
    end else begin
      for (int a = 0; a < 3; a++) begin
        for (int b = 0; b < 3; b++) begin
          older[a][b] <= a != b && wlive[a] && set_before(wset[a], wset[b]);
        end
        full_match[a] <= wset[a] == stream_set;
      end
    end
  end

  // DEAD LANES
  logic [7:0] dead_run [16];
  logic [7:0] dead_next;
  logic       lane_dead_event;

  assign dead_next = dead_run[s2_lane] + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 16; l++) begin
        dead_run[l] <= 8'd0;
      end
      sc_dead_lanes <= '0;
      lane_dead_event <= 1'b0;
    end else begin
      lane_dead_event <= 1'b0;
      for (int l = 0; l < 16; l++) begin
        if (sc_dead_lanes_clear[l]) begin
          sc_dead_lanes[l] <= 1'b0;
          dead_run[l] <= 8'd0;
        end
      end
      // a lane marked in the cycle of a clear stays marked
      if (s2_lane_good) begin
        dead_run[s2_lane] <= 8'd0;
      end else if (s2_lane_fail && dead_run[s2_lane] != 8'hFF) begin
        dead_run[s2_lane] <= dead_next;
        if (dead_next == cfg_dead_count && !sc_dead_lanes[s2_lane]) begin
          sc_dead_lanes[s2_lane] <= 1'b1;
          lane_dead_event <= 1'b1;
        end
      end
    end
  end

  // FAIL LOG
  // Eight entries, popped by a FAIL_LOG read. A row failing while the log is full is not logged,
  // unless a pop in the same cycle makes room for it.
  logic [15:0] log_set [8];
  logic [5:0]  log_row [8];
  logic [2:0]  log_head;
  logic [2:0]  log_tail;
  logic [3:0]  log_count;
  logic        log_push;
  logic        log_pop;

  assign log_pop = sc_fail_log_pop && log_count != 4'd0;
  assign log_push = s2_limit && (log_count != 4'd8 || log_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_head <= 3'd0;
      log_tail <= 3'd0;
      log_count <= 4'd0;
    end else begin
      if (log_push) begin
        log_tail <= log_tail + 3'd1;
      end
      if (log_pop) begin
        log_head <= log_head + 3'd1;
      end
      if (log_push && !log_pop) begin
        log_count <= log_count + 4'd1;
      end else if (log_pop && !log_push) begin
        log_count <= log_count - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (log_push) begin
      log_set[log_tail] <= s2_set;
      log_row[log_tail] <= s2_row;
    end
  end

  // The entries have no reset, so an empty log shows zeros in place of stale storage.
  assign sc_fail_log_valid = log_count != 4'd0;
  assign sc_fail_log_set = sc_fail_log_valid ? log_set[log_head] : 16'd0;
  assign sc_fail_log_row = sc_fail_log_valid ? log_row[log_head] : 6'd0;

  // WRITE COUNTERS
  // Rewrites are counted when their slot ends, once the codewords have left on the lanes.
  logic [4:0]  load_rewrites;                      // rewrites in the loaded assignment
  logic [4:0]  air_rewrites;                       // rewrites in the slot on air
  logic [16:0] rewrites_sum;

  always_comb begin
    load_rewrites = 5'd0;
    for (int l = 0; l < 16; l++) begin
      load_rewrites = load_rewrites + 5'(st_lane_valid[l] && st_lane_rewrite[l]);
    end
  end

  assign rewrites_sum = {1'b0, sc_rewrites} + 17'(air_rewrites);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      air_rewrites <= 5'd0;
      sc_rewrites <= 16'd0;
      sc_sets_released <= 16'd0;
    end else begin
      if (wr_run && slot_last) begin
        air_rewrites <= nxt_any ? load_rewrites : 5'd0;
        sc_rewrites <= rewrites_sum[16] ? 16'hFFFF : rewrites_sum[15:0];
      end
      if (release_any && sc_sets_released != 16'hFFFF) begin
        sc_sets_released <= sc_sets_released + 16'd1;
      end
    end
  end

  // READ SIDE

  logic [63:0] rgood [2];
  logic        rdead_on [2];                       // read deadline running
  logic [15:0] rdead_cnt [2];
  logic [8:0]  rpend [2];                          // pass-2 words granted to C1, not yet written
  logic        dec_on;
  logic        dec_buf;
  logic [6:0]  dec_erasures;

  // READ ROUTE
  logic       r_hit;
  logic       r_hit_buf;
  logic       r_newer;
  logic       r_free;
  logic       r_free_buf;
  logic       r_use;
  logic       r_use_buf;
  logic       r_alloc;
  logic       r_go;
  logic       r_defer;                             // no buffer for a newer set yet: C1 returns the codeword
  logic       read_mode_q;
  logic [1:0] r_row_good;                          // the verdict's row is good in the buffer
  logic [1:0] r_all_good;
  logic [1:0] r_others_good;                       // every row but the verdict's is good

  // row terms that do not wait for the route
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      r_row_good[b] = rgood[b][vd_row];
      r_all_good[b] = &rgood[b];
      r_others_good[b] = &(rgood[b] | (64'd1 << vd_row));
    end
  end

  always_comb begin
    r_hit = 1'b0;
    r_hit_buf = 1'b0;
    r_free = 1'b0;
    r_free_buf = 1'b0;
    for (int b = 1; b >= 0; b--) begin
      if (rrole[b] == B_FILL && vd_rmatch[b]) begin
        r_hit = 1'b1;
        r_hit_buf = 1'(b);
      end
      if (rrole[b] == B_FREE) begin
        r_free = 1'b1;
        r_free_buf = 1'(b);
      end
    end
    r_newer = !newest_valid || vd_newer;
    r_alloc = 1'b0;
    r_use = 1'b0;
    r_use_buf = r_hit_buf;
    r_answer = 1'b0;
    r_defer = 1'b0;
    if (vd_valid && read_mode) begin
      r_answer = 1'b1;
      if (vd_pass_ok && r_hit) begin
        r_use = 1'b1;
      end else if (vd_pass_ok && r_newer) begin
        if (r_free) begin
          r_alloc = 1'b1;
          r_use = 1'b1;
          r_use_buf = r_free_buf;
        end else begin
          r_defer = 1'b1;
        end
      end
    end
    r_go = r_use && !vd_uncorrectable && !(r_alloc ? 1'b0 : r_row_good[r_use_buf]);
  end
  // The verdict of the first codeword of a newer set, waiting or taken, starts the deadline of
  // the sets filling, and every later verdict of a set restarts its own deadline, because
  // rewrites leave codewords of the older set behind the first of the next. Both are decided
  // one cycle after c1_vd_valid, so the count starts at 2.
  logic       r_next_seen;
  logic [1:0] r_own_seen;
  logic [1:0] r_complete_now;
  logic       r_dropped;                           // go answer that C1 drops, read mode ended meanwhile

  assign r_next_seen = vd_valid && read_mode && vd_pass_ok && !r_hit && r_newer;
  assign r_own_seen[0] = r_answer && r_use && !r_alloc && !r_use_buf;
  assign r_own_seen[1] = r_answer && r_use && !r_alloc && r_use_buf;
  assign r_dropped = sc_wb_valid && sc_wb_go && !read_mode;

  // ANSWER TO C1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sc_wb_valid <= 1'b0;
      sc_wb_go <= 1'b0;
      sc_wb_buf <= 1'b0;
      sc_wb_defer <= 1'b0;
    end else begin
      sc_wb_valid <= vd_take || r_answer;
      sc_wb_go <= r_answer && r_go;
      sc_wb_buf <= r_use_buf;
      sc_wb_defer <= r_answer && r_defer;
    end
  end

  // READ BUFFERS
  logic       c2_start_ok;
  logic       c2_pick;
  logic [1:0] rcand;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      rcand[b] = rrole[b] == B_COMPLETE && rpend[b] == 9'd0
                 && !(rrole[1-b] != B_FREE && rrole[1-b] != B_DECODE && set_before(rset[1-b], rset[b]));
    end
    c2_start_ok = !dec_on && !c2_busy && |rcand;
    c2_pick = !rcand[0];
  end

  // The erasure count is needed only when C2 is done, so it is counted behind the start.
  logic [6:0] erasure_count;

  always_comb begin
    erasure_count = 7'd0;
    for (int r = 0; r < 64; r++) begin
      erasure_count = erasure_count + 7'(!rgood[dec_buf][r]);
    end
  end

  always_ff @(posedge clk) begin
    dec_erasures <= erasure_count;
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      r_complete_now[b] = rrole[b] == B_FILL
                          && (r_all_good[b]
                              || (r_others_good[b] && r_go && r_use_buf == 1'(b))
                              || (rdead_on[b] && rdead_cnt[b] >= cfg_read_deadline && !r_own_seen[b]
                                  && !dsk_level_busy)
                              || !read_mode);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        rrole[b] <= B_FREE;
        rset[b] <= 16'd0;
        rgood[b] <= '0;
        rdead_on[b] <= 1'b0;
        rdead_cnt[b] <= 16'd0;
        rpend[b] <= 9'd0;
      end
      newest_valid <= 1'b0;
      newest_set <= 16'd0;
      dec_on <= 1'b0;
      dec_buf <= 1'b0;
      read_mode_q <= 1'b0;
    end else begin
      read_mode_q <= read_mode;
      if (read_mode && !read_mode_q) begin
        newest_valid <= 1'b0;
      end
      for (int b = 0; b < 2; b++) begin
        if (rrole[b] == B_FILL && !rdead_on[b] && r_next_seen && !(r_alloc && r_use_buf == 1'(b))) begin
          rdead_on[b] <= 1'b1;
          rdead_cnt[b] <= 16'd2;
        end else if (rdead_on[b] && r_own_seen[b]) begin
          rdead_cnt[b] <= 16'd2;
        end else if (rdead_on[b] && rdead_cnt[b] != 16'hFFFF) begin
          rdead_cnt[b] <= rdead_cnt[b] + 16'd1;
        end
        // pass-2 words are counted from the decision, so C2 never starts ahead of them
        rpend[b] <= rpend[b]
                    + ((r_answer && r_go && r_use_buf == 1'(b)) ? 9'(ROW_WORDS) : 9'd0)
                    - ((r_dropped && sc_wb_buf == 1'(b)) ? 9'(ROW_WORDS) : 9'd0)
                    - ((c1_wr_req && rb_c1_gnt && c1_wr_buf == 1'(b) && rpend[b] != 9'd0) ? 9'd1 : 9'd0);
        if (r_complete_now[b]) begin
          rrole[b] <= B_COMPLETE;
          rdead_on[b] <= 1'b0;
        end
      end
      if (r_alloc) begin
        rrole[r_use_buf] <= B_FILL;
        rset[r_use_buf] <= vd_set;
        rgood[r_use_buf] <= '0;
        rdead_on[r_use_buf] <= 1'b0;
        rdead_cnt[r_use_buf] <= 16'd0;
        newest_valid <= 1'b1;
        newest_set <= vd_set;
      end
      if (r_answer && r_go) begin
        rgood[r_use_buf][vd_row] <= 1'b1;
      end
      // C1 writes nothing back for a go answer that reaches it after read mode has ended,
      // so the row becomes an erasure again.
      if (r_dropped) begin
        rgood[sc_wb_buf][vd_row] <= 1'b0;
      end
      // A row whose reread a lane reset cut is written with stale words, so it becomes an
      // erasure again. Its writes are still pending, so C2 has not started on the buffer.
      if (c1_wr_cut) begin
        rgood[c1_wr_buf][c1_wr_row] <= 1'b0;
      end
      if (c2_start_ok) begin
        rrole[c2_pick] <= B_DECODE;
        dec_on <= 1'b1;
        dec_buf <= c2_pick;
      end
      if (hif_drain_done && dec_on) begin
        rrole[dec_buf] <= B_FREE;
        dec_on <= 1'b0;
      end
    end
  end

  assign sc_c2_erasures = ~rgood[dec_buf];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sc_c2_start <= 1'b0;
      sc_c2_buf <= 1'b0;
      sc_drain_go <= 1'b0;
      sc_drain_buf <= 1'b0;
    end else begin
      sc_c2_start <= c2_start_ok;
      sc_drain_go <= c2_start_ok;
      if (c2_start_ok) begin
        sc_c2_buf <= c2_pick;
        sc_drain_buf <= c2_pick;
      end
    end
  end

  // READ STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sc_read_set <= 16'd0;
      sc_read_erasures <= 5'd0;
      sc_read_bad <= 1'b0;
      sc_read_valid <= 1'b0;
      sc_sets_corrected <= 16'd0;
    end else if (c2_done && dec_on) begin
      sc_read_set <= rset[dec_buf];
      sc_read_erasures <= dec_erasures > 7'd31 ? 5'd31 : dec_erasures[4:0];
      sc_read_bad <= c2_bad;
      sc_read_valid <= 1'b1;
      if (sc_sets_corrected != 16'hFFFF) begin
        sc_sets_corrected <= sc_sets_corrected + 16'd1;
      end
    end
  end

  // INTERRUPT EVENTS AND IDLE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sc_irq_event <= '0;
    end else begin
      sc_irq_event[0] <= release_any;
      sc_irq_event[1] <= t_fail && t_limit;
      sc_irq_event[2] <= lane_dead_event;
      sc_irq_event[3] <= c2_start_ok;
      sc_irq_event[4] <= c2_done && dec_on;
      sc_irq_event[5] <= c2_done && dec_on && c2_bad;
    end
  end

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      sc_write_busy[b] = wrole[b] != W_FREE;
    end
    for (int b = 0; b < 2; b++) begin
      sc_read_busy[b] = rrole[b] != B_FREE;
    end
  end

  assign sc_write_idle = !(|sc_write_busy);
  assign sc_read_idle = !(|sc_read_busy);

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (st_load) begin
        assert (build_pos == 5'd16) else $error("fmt_set_ctrl: assignment build not finished at st_load");
      end
      if (sweep_due) begin
        assert (!sweep_on) else $error("fmt_set_ctrl: timeout sweep not finished within a slot");
      end
      if (s1_kind != K_NONE && s1_kind != K_EMPTY) begin
        assert (wlive[s1_buf]) else $error("fmt_set_ctrl: table write to a buffer that is not streaming or in verify");
      end
      if (fill_start) begin
        assert (!cur_mask[fill_pick] && !nxt_mask[fill_pick]) else $error("fmt_set_ctrl: fill into a buffer a lane still reads");
      end
      if (c1_wr_cut) begin
        assert (rpend[c1_wr_buf] != 9'd0) else $error("fmt_set_ctrl: cut row erased after its writes were done");
      end
    end
  end

endmodule
