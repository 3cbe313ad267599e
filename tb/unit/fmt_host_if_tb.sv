// Unit testbench for fmt_host_if and fmt_clock_reset with behavioural write and read banks.
`timescale 1ps / 1ps

module fmt_host_if_tb;

  localparam int CORE_HALF   = 4348;   // 115 MHz
  localparam int HOST_HALF   = 10000;  // 50 MHz
  localparam int LANE_HALF   = 8333;   // 60 MHz
  localparam int INPUT_DELAY = 10000;  // host inputs change 10 ns after its edge
  localparam int SET_WORDS   = 3024;
  localparam int RATE_SLACK  = 8;      // host cycles allowed above one word per cycle

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
  endtask

  // CLOCKS AND PINS
  logic core_clk   = 1'b0;
  logic host_clk   = 1'b0;
  logic rl_clk     = 1'b0;
  logic core_rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic rl_rst_n   = 1'b0;
  logic test_mode  = 1'b0;
  logic scan_en    = 1'b0;

  always #CORE_HALF core_clk = ~core_clk;
  always #HOST_HALF host_clk = ~host_clk;
  always #LANE_HALF rl_clk = ~rl_clk;

  // CLOCK AND RESET UNIT
  logic       core_rst_n_s;
  logic       host_rst_n_s;
  logic       lane_rst_n_s;
  logic       host_pad_rst_n;
  logic       xh_core_rst_n;
  logic       xh_host_rst_n;
  logic       xd_core_rst_n;
  logic       xd_lane_rst_n;
  logic       host_port_up;
  logic       lane_port_up;
  logic       wl_clk;
  logic       wl_qclk;
  logic       wl_phase;
  logic [3:0] core_gclk;
  logic [3:0] host_gclk;
  logic [3:0] lane_gclk;

  fmt_clock_reset u_clocks (
    .core_clk       (core_clk),
    .host_clk       (host_clk),
    .rl_clk         (rl_clk),
    .core_rst_n     (core_rst_n),
    .host_rst_n     (host_rst_n),
    .rl_rst_n       (rl_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .core_rst_n_s   (core_rst_n_s),
    .host_rst_n_s   (host_rst_n_s),
    .lane_rst_n_s   (lane_rst_n_s),
    .host_pad_rst_n (host_pad_rst_n),
    .xh_core_rst_n  (xh_core_rst_n),
    .xh_host_rst_n  (xh_host_rst_n),
    .xd_core_rst_n  (xd_core_rst_n),
    .xd_lane_rst_n  (xd_lane_rst_n),
    .host_port_up   (host_port_up),
    .lane_port_up   (lane_port_up),
    .wl_clk         (wl_clk),
    .wl_qclk        (wl_qclk),
    .wl_phase       (wl_phase),
    .core_gclk      (core_gclk),
    .host_gclk      (host_gclk),
    .lane_gclk      (lane_gclk)
  );

  // The host port runs on one group clock of each domain, as in the core.
  logic clk_c;
  logic clk_h;

  assign clk_c = core_gclk[0];
  assign clk_h = host_gclk[1];

  // HOST INTERFACE
  logic [15:0] host_data_out;
  logic        host_data_oe;
  logic        host_valid_out;
  logic        host_valid_oe;
  logic        host_ready_out;
  logic        host_ready_oe;
  logic        cfg_host_dir   = 1'b0;
  logic        cfg_write_mode = 1'b0;
  logic        cfg_read_mode  = 1'b0;
  logic        sc_fill_go     = 1'b0;
  logic [1:0]  sc_fill_buf    = 2'd0;
  logic        hif_fill_done;
  logic        hif_fill_drop;
  logic        sc_drain_go    = 1'b0;
  logic        sc_drain_buf   = 1'b0;
  logic        hif_drain_done;
  logic [5:0]  c2_pairs_done  = 6'd0;
  logic        wf_req;
  logic [2:0]  wf_sel;
  logic [8:0]  wf_addr;
  logic [63:0] wf_din;
  logic [63:0] wf_bm;
  logic        wf_gnt;
  logic        dr_req;
  logic [1:0]  dr_sel;
  logic [8:0]  dr_addr;
  logic        dr_gnt;
  logic        dr_rvalid;
  logic [63:0] dr_rdata;
  logic        host_reset_seen;
  logic        fifo_empty;

  // PADS
  // A line that nobody drives reads 0; both sides driving is an error.
  logic [15:0] host_drive_data  = '0;
  logic        host_drive_valid = 1'b0;
  logic        host_drive_ready = 1'b0;
  logic        host_data_en     = 1'b0;
  logic        host_valid_en    = 1'b0;
  logic        host_ready_en    = 1'b0;
  logic [15:0] bus_data;
  logic        bus_valid;
  logic        bus_ready;

  assign bus_data  = host_data_oe  ? host_data_out  : (host_data_en  ? host_drive_data  : 16'h0000);
  assign bus_valid = host_valid_oe ? host_valid_out : (host_valid_en ? host_drive_valid : 1'b0);
  assign bus_ready = host_ready_oe ? host_ready_out : (host_ready_en ? host_drive_ready : 1'b0);

  fmt_host_if dut (
    .core_clk        (clk_c),
    .host_clk        (clk_h),
    .rst_n           (core_rst_n_s),
    .host_pad_rst_n  (host_pad_rst_n),
    .xh_core_rst_n   (xh_core_rst_n),
    .xh_host_rst_n   (xh_host_rst_n),
    .host_port_up    (host_port_up),
    .host_data_in    (bus_data),
    .host_data_out   (host_data_out),
    .host_data_oe    (host_data_oe),
    .host_valid_in   (bus_valid),
    .host_valid_out  (host_valid_out),
    .host_valid_oe   (host_valid_oe),
    .host_ready_in   (bus_ready),
    .host_ready_out  (host_ready_out),
    .host_ready_oe   (host_ready_oe),
    .cfg_host_dir    (cfg_host_dir),
    .cfg_write_mode  (cfg_write_mode),
    .sc_fill_go      (sc_fill_go),
    .sc_fill_buf     (sc_fill_buf),
    .hif_fill_done   (hif_fill_done),
    .hif_fill_drop   (hif_fill_drop),
    .sc_drain_go     (sc_drain_go),
    .sc_drain_buf    (sc_drain_buf),
    .hif_drain_done  (hif_drain_done),
    .c2_pairs_done   (c2_pairs_done),
    .wf_req          (wf_req),
    .wf_sel          (wf_sel),
    .wf_addr         (wf_addr),
    .wf_din          (wf_din),
    .wf_bm           (wf_bm),
    .wf_gnt          (wf_gnt),
    .dr_req          (dr_req),
    .dr_sel          (dr_sel),
    .dr_addr         (dr_addr),
    .dr_gnt          (dr_gnt),
    .dr_rvalid       (dr_rvalid),
    .dr_rdata        (dr_rdata),
    .host_reset_seen (host_reset_seen),
    .fifo_empty      (fifo_empty)
  );

  always @(negedge host_clk) begin
    if ((host_data_oe && host_data_en) || (host_valid_oe && host_valid_en) || (host_ready_oe && host_ready_en)) begin
      fail("host pin driven by both sides");
    end
  end

  // GF(2^8) FOR THE PARITY CHECK
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] result;
    logic [7:0] shifted;
    result = '0;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        result = result ^ shifted;
      end
      shifted = shifted[7] ? ((shifted << 1) ^ 8'h1D) : (shifted << 1);
    end
    return result;
  endfunction

  // WRITE BANK MODEL
  logic [63:0] write_memory [6][512];
  logic [63:0] write_snapshot [6][512];
  int          fill_buffer = 0;
  int          write_grant_percent = 100;
  logic        write_grant_roll = 1'b1;

  assign wf_gnt = wf_req & write_grant_roll;

  always @(posedge clk_c) begin
    write_grant_roll <= ($urandom_range(99) < write_grant_percent);
    if (wf_req && wf_gnt) begin
      if (wf_sel[2:1] != 2'(fill_buffer)) begin
        fail($sformatf("fill write to buffer %0d while buffer %0d fills", wf_sel[2:1], fill_buffer));
      end
      if (wf_addr >= 9'd448) begin
        fail($sformatf("fill write to unused address %0d", wf_addr));
      end
      for (int b = 0; b < 64; b++) begin
        if (wf_bm[b]) begin
          write_memory[wf_sel][wf_addr][b] <= wf_din[b];
        end
      end
    end
  end

  function automatic logic [7:0] write_byte(input int buffer, input int row, input int column);
    int byte_index;
    byte_index = (row % 4) * 2 + (column % 2);
    return write_memory[buffer * 2 + row / 32][((row / 4) % 8) * 56 + column / 2][63 - 8 * byte_index -: 8];
  endfunction

  // READ BANK MODEL
  logic [63:0] read_memory [4][512];
  int          read_grant_percent = 100;
  logic        read_grant_roll = 1'b1;
  logic [3:1]  read_pipe_valid = '0;
  logic [63:0] read_pipe_data [3:1];

  assign dr_gnt    = dr_req & read_grant_roll;
  assign dr_rvalid = read_pipe_valid[3];
  assign dr_rdata  = read_pipe_data[3];

  always @(posedge clk_c) begin
    read_grant_roll <= ($urandom_range(99) < read_grant_percent);
    read_pipe_valid <= {read_pipe_valid[2:1], dr_req & dr_gnt};
    read_pipe_data[3] <= read_pipe_data[2];
    read_pipe_data[2] <= read_pipe_data[1];
    read_pipe_data[1] <= read_memory[dr_sel][dr_addr];
    if (dr_req && dr_gnt) begin
      if (int'(dr_addr % 56) >= int'(c2_pairs_done)) begin
        fail($sformatf("drain read of pair %0d ahead of C2 (%0d pairs done)", dr_addr % 56, c2_pairs_done));
      end
      if (dr_addr >= 9'd448) begin
        fail($sformatf("drain read of unused address %0d", dr_addr));
      end
    end
  end

  function automatic logic [15:0] read_word(input int buffer, input int index);
    int row;
    int pair;
    row = index % 54;
    pair = index / 54;
    return read_memory[buffer * 2 + row / 32][((row / 4) % 8) * 56 + pair][63 - 16 * (row % 4) -: 16];
  endfunction

  // C2 PROGRESS MODEL
  int c2_interval = 0;
  int c2_timer = 0;

  always @(posedge clk_c) begin
    if (c2_interval != 0 && c2_pairs_done != 6'd56) begin
      if (c2_timer + 1 >= c2_interval) begin
        c2_timer <= 0;
        c2_pairs_done <= c2_pairs_done + 6'd1;
      end else begin
        c2_timer <= c2_timer + 1;
      end
    end
  end

  // HOST MODEL
  // Write direction: the word at the head of the queue is offered and leaves
  // it when taken. Read direction: every word taken is checked against the set.
  logic [15:0] send_queue [$];
  int          send_throttle = 0;     // percent of cycles without valid
  int          receive_throttle = 0;  // percent of cycles without ready
  int          sent_words = 0;
  int          first_send_cycle = -1;
  int          last_send_cycle = -1;
  int          received_words = 0;
  int          first_receive_cycle = -1;
  int          last_receive_cycle = -1;
  int          receive_buffer = 0;
  int          host_cycle = 0;

  always @(posedge host_clk) begin
    host_cycle++;
    if (bus_valid && bus_ready) begin
      if (host_valid_en) begin
        if (send_queue.size() == 0) begin
          fail("word taken while the host offered none");
        end else begin
          void'(send_queue.pop_front());
        end
        if (sent_words == 0) begin
          first_send_cycle = host_cycle;
        end
        last_send_cycle = host_cycle;
        sent_words++;
      end else if (host_data_oe) begin
        if (bus_data !== read_word(receive_buffer, received_words % SET_WORDS)) begin
          fail($sformatf("read word %0d is %h, expected %h", received_words, bus_data,
                         read_word(receive_buffer, received_words % SET_WORDS)));
        end
        if (received_words == 0) begin
          first_receive_cycle = host_cycle;
        end
        last_receive_cycle = host_cycle;
        received_words++;
      end else begin
        fail("transfer with no driver enabled");
      end
    end
    #INPUT_DELAY;
    host_drive_valid = host_valid_en && send_queue.size() != 0 && $urandom_range(99) >= send_throttle;
    host_drive_data  = (send_queue.size() != 0) ? send_queue[0] : $urandom();
    host_drive_ready = host_ready_en && $urandom_range(99) >= receive_throttle;
  end

  // READY AND VALID AFTER A RESET
  // Both must stay low for two host cycles after the later crossing release.
  int crossing_up_cycles = 0;

  always @(posedge host_clk) begin
    if (!xh_core_rst_n || !xh_host_rst_n) begin
      crossing_up_cycles = 0;
      if (host_ready_out || host_valid_out) begin
        fail("host_ready or host_valid high during a crossing reset");
      end
    end else begin
      if (crossing_up_cycles < 2 && (host_ready_out || host_valid_out)) begin
        fail("host_ready or host_valid high within two cycles of the crossing release");
      end
      if (crossing_up_cycles < 1000) begin
        crossing_up_cycles++;
      end
    end
  end

  // STATUS PULSE COUNTERS
  int fill_done_count = 0;
  int fill_drop_count = 0;
  int drain_done_count = 0;
  int host_reset_count = 0;

  always @(posedge clk_c) begin
    if (hif_fill_done) begin
      fill_done_count++;
    end
    if (hif_fill_drop) begin
      fill_drop_count++;
    end
    if (hif_drain_done) begin
      drain_done_count++;
    end
    if (host_reset_seen) begin
      host_reset_count++;
    end
  end

  // SET HELPERS
  logic [15:0] set_words [SET_WORDS];

  task automatic new_set();
    for (int i = 0; i < SET_WORDS; i++) begin
      set_words[i] = 16'($urandom());
    end
  endtask

  task automatic offer_set();
    send_queue.delete();
    for (int i = 0; i < SET_WORDS; i++) begin
      send_queue.push_back(set_words[i]);
    end
  endtask

  task automatic pulse_fill_go(input int buffer);
    @(posedge clk_c);
    fill_buffer = buffer;
    sc_fill_buf <= 2'(buffer);
    sc_fill_go  <= 1'b1;
    @(posedge clk_c);
    sc_fill_go  <= 1'b0;
  endtask

  task automatic snapshot_write_bank();
    for (int s = 0; s < 6; s++) begin
      for (int a = 0; a < 512; a++) begin
        write_snapshot[s][a] = write_memory[s][a];
      end
    end
  endtask

  // Data rows must hold the set, every column must be a C2 codeword, and no
  // other buffer or unused word may change.
  task automatic check_filled_set(input int buffer, input string name);
    int mismatches;
    int bad_columns;
    int foreign;
    logic [7:0] syndrome;
    logic [7:0] root;
    mismatches = 0;
    bad_columns = 0;
    foreign = 0;
    for (int i = 0; i < SET_WORDS; i++) begin
      if ({write_byte(buffer, i % 54, 2 * (i / 54)), write_byte(buffer, i % 54, 2 * (i / 54) + 1)} !== set_words[i]) begin
        mismatches++;
      end
    end
    for (int column = 0; column < 112; column++) begin
      root = 8'h01;
      for (int j = 0; j < 10; j++) begin
        syndrome = 8'h00;
        for (int row = 0; row < 64; row++) begin
          syndrome = gf_mul(syndrome, root) ^ write_byte(buffer, row, column);
        end
        if (syndrome !== 8'h00) begin
          bad_columns++;
          break;
        end
        root = gf_mul(root, 8'h02);
      end
    end
    for (int s = 0; s < 6; s++) begin
      for (int a = 0; a < 512; a++) begin
        if ((s / 2 != buffer || a >= 448) && write_memory[s][a] !== write_snapshot[s][a]) begin
          foreign++;
        end
      end
    end
    if (mismatches != 0 || bad_columns != 0 || foreign != 0) begin
      fail($sformatf("%s: %0d data words wrong, %0d columns with nonzero syndromes, %0d other words changed",
                     name, mismatches, bad_columns, foreign));
    end else begin
      $display("%s: set in buffer %0d correct (%0d words, 112 C2 columns)", name, buffer, SET_WORDS);
    end
    snapshot_write_bank();
  endtask

  task automatic wait_fill_done(input int expected_count, input string name);
    int waited;
    waited = 0;
    while (fill_done_count < expected_count && waited < 40000) begin
      @(posedge clk_c);
      waited++;
    end
    if (fill_done_count != expected_count) begin
      fail($sformatf("%s: hif_fill_done count %0d, expected %0d", name, fill_done_count, expected_count));
    end
  endtask

  task automatic wait_drain_done(input int expected_count, input string name);
    int waited;
    waited = 0;
    while (drain_done_count < expected_count && waited < 40000) begin
      @(posedge clk_c);
      waited++;
    end
    if (drain_done_count != expected_count) begin
      fail($sformatf("%s: hif_drain_done count %0d, expected %0d", name, drain_done_count, expected_count));
    end
  endtask

  task automatic wait_sent(input int words);
    while (sent_words < words) begin
      @(posedge host_clk);
    end
  endtask

  task automatic wait_received(input int words);
    while (received_words < words) begin
      @(posedge host_clk);
    end
  endtask

  // Direction change: the chip's drivers are all off for exactly two host cycles.
  task automatic turn_around(input logic direction);
    int off_cycles;
    int waited;
    host_data_en  = 1'b0;
    host_valid_en = 1'b0;
    host_ready_en = 1'b0;
    @(posedge clk_c);
    cfg_host_dir <= direction;
    waited = 0;
    while ((host_ready_oe || host_data_oe) && waited < 20) begin
      @(posedge host_clk);
      #1;
      waited++;
    end
    off_cycles = 0;
    while (!host_ready_oe && !host_data_oe && off_cycles < 20) begin
      @(posedge host_clk);
      #1;
      off_cycles++;
    end
    if (off_cycles != 2) begin
      fail($sformatf("drivers off for %0d host cycles at the turnaround, expected 2", off_cycles));
    end
    if (host_data_oe !== direction || host_valid_oe !== direction || host_ready_oe !== !direction) begin
      fail($sformatf("wrong drivers after turning to direction %0d", direction));
    end
    host_data_en  = !direction;
    host_valid_en = !direction;
    host_ready_en = direction;
    $display("turnaround to direction %0d: drivers off for %0d host cycles", direction, off_cycles);
  endtask

  // CLOCK UNIT CHECKS
  // wl_qclk must rise half a core period after wl_clk, and wl_phase must equal
  // the divider state (high in the core cycle after a wl_clk rising edge).
  task automatic check_wl_clocks();
    realtime wl_rise;
    realtime q_rise;
    realtime previous_rise;
    int bad;
    bad = 0;
    previous_rise = 0;
    for (int i = 0; i < 16; i++) begin
      @(posedge wl_clk);
      wl_rise = $realtime;
      #1;
      if (wl_phase !== 1'b1) begin
        bad++;
      end
      @(posedge wl_qclk);
      q_rise = $realtime;
      if (q_rise - wl_rise != CORE_HALF) begin
        bad++;
      end
      if (i > 0 && wl_rise - previous_rise != 4 * CORE_HALF) begin
        bad++;
      end
      previous_rise = wl_rise;
      @(negedge wl_clk);
      #1;
      if (wl_phase !== 1'b0) begin
        bad++;
      end
    end
    if (bad != 0) begin
      fail($sformatf("wl_clk, wl_qclk or wl_phase out of phase (%0d cases)", bad));
    end else begin
      $display("wl_qclk follows wl_clk by %0d ps, period %0d ps, wl_phase aligned", CORE_HALF, 4 * CORE_HALF);
    end
  endtask

  // Count rising edges of every group clock during one test clock cycle.
  int gate_edges [3][4];

  for (genvar g = 0; g < 4; g++) begin : g_gate_count
    always @(posedge core_gclk[g]) gate_edges[0][g]++;
    always @(posedge host_gclk[g]) gate_edges[1][g]++;
    always @(posedge lane_gclk[g]) gate_edges[2][g]++;
  end

  task automatic check_shift_sequencer();
    int bad;
    bad = 0;
    @(negedge core_clk);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    for (int d = 0; d < 3; d++) begin
      for (int g = 0; g < 4; g++) begin
        gate_edges[d][g] = 0;
      end
    end
    for (int n = 0; n < 12; n++) begin
      @(negedge core_clk);
      for (int d = 0; d < 3; d++) begin
        for (int g = 0; g < 4; g++) begin
          if (gate_edges[d][g] != ((g == n % 4) ? 1 : 0)) begin
            bad++;
          end
          gate_edges[d][g] = 0;
        end
      end
      if (wl_clk !== core_clk || wl_qclk !== core_clk || core_rst_n_s !== core_rst_n) begin
        bad++;
      end
    end
    scan_en = 1'b0;
    @(negedge core_clk);
    for (int d = 0; d < 3; d++) begin
      for (int g = 0; g < 4; g++) begin
        gate_edges[d][g] = 0;
      end
    end
    @(negedge core_clk);
    for (int d = 0; d < 3; d++) begin
      for (int g = 0; g < 4; g++) begin
        if (gate_edges[d][g] != 1) begin
          bad++;
        end
      end
    end
    test_mode = 1'b0;
    if (bad != 0) begin
      fail($sformatf("group clock gates wrong in shift or capture (%0d cases)", bad));
    end else begin
      $display("shift opens one group per test clock cycle in rotation, capture opens all four");
    end
  endtask

  // SEQUENCE
  initial begin
    int cycles;
    int start_count;

    for (int s = 0; s < 6; s++) begin
      for (int a = 0; a < 512; a++) begin
        write_memory[s][a] = {$urandom(), $urandom()};
      end
    end
    for (int s = 0; s < 4; s++) begin
      for (int a = 0; a < 512; a++) begin
        read_memory[s][a] = {$urandom(), $urandom()};
      end
    end
    snapshot_write_bank();

    #100ns;
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    rl_rst_n   = 1'b1;
    wait (host_port_up && lane_port_up);
    $display("host_port_up and lane_port_up after reset release");

    check_wl_clocks();

    // A 5 ns lane reset pulse clears the core side of the deskew crossing
    @(posedge core_clk);
    #2ns;
    rl_rst_n = 1'b0;
    #5ns;
    rl_rst_n = 1'b1;
    #1;
    if (xd_core_rst_n !== 1'b0 || xd_lane_rst_n !== 1'b0 || lane_port_up !== 1'b0 || !host_port_up) begin
      fail("5 ns lane reset pulse did not reset both sides of the deskew crossing alone");
    end
    wait (lane_port_up);
    $display("5 ns lane reset pulse: both deskew crossing sides reset, lane_port_up back");

    // Write direction, full rate
    cfg_write_mode = 1'b1;
    wait (host_ready_oe);
    host_data_en  = 1'b1;
    host_valid_en = 1'b1;
    new_set();
    offer_set();
    pulse_fill_go(0);
    wait_sent(SET_WORDS);
    wait_fill_done(1, "write set 1");
    cycles = last_send_cycle - first_send_cycle + 1;
    if (cycles > SET_WORDS + RATE_SLACK) begin
      fail($sformatf("write set took %0d host cycles for %0d words", cycles, SET_WORDS));
    end
    $display("write set 1: %0d words in %0d host cycles", SET_WORDS, cycles);
    check_filled_set(0, "write set 1");

    // Write with a late start, bank stalls and an irregular host: the FIFO
    // fills up before the set starts, and host_ready must hold it there
    write_grant_percent = 60;
    send_throttle = 30;
    new_set();
    offer_set();
    sent_words = 0;
    repeat (300) @(posedge clk_c);
    if (sent_words > 19) begin
      fail($sformatf("%0d words taken with no set filling", sent_words));
    end
    pulse_fill_go(1);
    wait_sent(SET_WORDS);
    wait_fill_done(2, "write set 2");
    check_filled_set(1, "write set 2");
    write_grant_percent = 100;
    send_throttle = 0;

    // Host reset alone in mid-set; the host sends the whole set again
    new_set();
    offer_set();
    sent_words = 0;
    pulse_fill_go(2);
    wait_sent(1000);
    start_count = host_reset_count;
    #3ns;
    host_rst_n = 1'b0;
    offer_set();
    #200ns;
    host_rst_n = 1'b1;
    sent_words = 0;
    wait_sent(SET_WORDS);
    wait_fill_done(3, "host reset in write");
    check_filled_set(2, "host reset in write");
    if (host_reset_count != start_count + 1) begin
      fail($sformatf("host_reset_seen pulsed %0d times for one host reset", host_reset_count - start_count));
    end

    // Core reset alone in mid-set: everything restarts
    new_set();
    offer_set();
    sent_words = 0;
    pulse_fill_go(0);
    wait_sent(1500);
    start_count = host_reset_count;
    #7ns;
    core_rst_n = 1'b0;
    offer_set();
    #200ns;
    core_rst_n = 1'b1;
    fill_done_count = 0;
    wait (host_port_up);
    if (host_reset_count != start_count) begin
      fail("host_reset_seen pulsed for a core reset");
    end
    sent_words = 0;
    pulse_fill_go(0);
    wait_sent(SET_WORDS);
    wait_fill_done(1, "core reset in write");
    check_filled_set(0, "core reset in write");

    // A 5 ns core reset pulse must reach the host side
    new_set();
    offer_set();
    sent_words = 0;
    pulse_fill_go(1);
    wait_sent(700);
    @(posedge host_clk);
    #2ns;
    core_rst_n = 1'b0;
    #5ns;
    core_rst_n = 1'b1;
    #1;
    if (xh_host_rst_n !== 1'b0 || host_port_up !== 1'b0) begin
      fail("5 ns core reset pulse did not reset the host side of the crossing");
    end
    offer_set();
    fill_done_count = 0;
    wait (host_port_up);
    sent_words = 0;
    pulse_fill_go(1);
    wait_sent(SET_WORDS);
    wait_fill_done(1, "5 ns core reset in write");
    check_filled_set(1, "5 ns core reset in write");

    // A 5 ns host reset pulse must reach the core side
    new_set();
    offer_set();
    sent_words = 0;
    start_count = host_reset_count;
    pulse_fill_go(2);
    wait_sent(300);
    @(posedge core_clk);
    #1ns;
    host_rst_n = 1'b0;
    #5ns;
    host_rst_n = 1'b1;
    #1;
    if (xh_core_rst_n !== 1'b0 || host_port_up !== 1'b0) begin
      fail("5 ns host reset pulse did not reset the core side of the crossing");
    end
    offer_set();
    sent_words = 0;
    wait_sent(SET_WORDS);
    wait_fill_done(2, "5 ns host reset in write");
    check_filled_set(2, "5 ns host reset in write");
    if (host_reset_count != start_count + 1) begin
      fail("host_reset_seen missed a 5 ns host reset");
    end

    // Write mode ends two words before the end of a set: the port still takes
    // them, and the set is completed
    fill_done_count = 0;
    new_set();
    offer_set();
    sent_words = 0;
    pulse_fill_go(0);
    wait_sent(SET_WORDS - 2);
    cfg_write_mode = 1'b0;
    wait_fill_done(1, "write mode ends at the last words");
    check_filled_set(0, "write mode ends at the last words");
    if (fill_drop_count != 0) begin
      fail("a set taken whole was dropped at the end of write mode");
    end

    // Host reset while the parity rows of the last pair are written: the set is kept
    cfg_write_mode = 1'b1;
    wait (host_ready_out);
    new_set();
    offer_set();
    sent_words = 0;
    start_count = host_reset_count;
    pulse_fill_go(1);
    wait (dut.u_fill.state == 3'd4 && dut.u_fill.pair == 6'd55);
    #1ns;
    host_rst_n = 1'b0;
    #100ns;
    host_rst_n = 1'b1;
    wait_fill_done(2, "host reset in the last parity rows");
    check_filled_set(1, "host reset in the last parity rows");
    if (fill_drop_count != 0 || host_reset_count != start_count + 1) begin
      fail("host reset in the last parity rows: set dropped or reset not seen once");
    end

    // Write mode ends in mid-set: the set is dropped and the FIFO emptied
    wait (host_ready_out);
    new_set();
    offer_set();
    sent_words = 0;
    pulse_fill_go(2);
    wait_sent(1000);
    cfg_write_mode = 1'b0;
    repeat (200) @(posedge clk_c);
    if (fill_drop_count != 1 || fill_done_count != 2 || !fifo_empty || host_ready_out) begin
      fail($sformatf("write mode ended in mid-set: %0d drops, %0d fills done, FIFO empty %0b, ready %0b",
                     fill_drop_count, fill_done_count, fifo_empty, host_ready_out));
    end else begin
      $display("write mode ended in mid-set: set dropped after %0d words, FIFO empty", sent_words);
    end
    send_queue.delete();
    snapshot_write_bank();

    // Read direction, drain behind a slow C2
    wait (fifo_empty);
    cfg_write_mode = 1'b0;
    turn_around(1'b1);
    cfg_read_mode = 1'b1;
    receive_buffer = 0;
    received_words = 0;
    c2_pairs_done <= 6'd0;
    c2_interval   = 150;
    @(posedge clk_c);
    sc_drain_buf <= 1'b0;
    sc_drain_go  <= 1'b1;
    @(posedge clk_c);
    sc_drain_go  <= 1'b0;
    wait_received(SET_WORDS);
    wait_drain_done(1, "read set 1");
    $display("read set 1: %0d words drained behind C2 at 150 cycles a pair", received_words);

    // Read at full rate with C2 ahead
    receive_buffer = 1;
    received_words = 0;
    c2_pairs_done <= 6'd0;
    c2_interval   = 8;
    @(posedge clk_c);
    sc_drain_buf <= 1'b1;
    sc_drain_go  <= 1'b1;
    @(posedge clk_c);
    sc_drain_go  <= 1'b0;
    wait_received(SET_WORDS);
    wait_drain_done(2, "read set 2");
    cycles = last_receive_cycle - first_receive_cycle + 1;
    if (cycles > SET_WORDS + RATE_SLACK) begin
      fail($sformatf("read set took %0d host cycles for %0d words", cycles, SET_WORDS));
    end
    $display("read set 2: %0d words in %0d host cycles", SET_WORDS, cycles);

    // Host reset alone in mid-drain: drivers stay on and the set restarts
    receive_buffer = 0;
    received_words = 0;
    receive_throttle = 25;
    read_grant_percent = 50;
    start_count = host_reset_count;
    c2_pairs_done <= 6'd0;
    c2_interval   = 20;
    @(posedge clk_c);
    sc_drain_buf <= 1'b0;
    sc_drain_go  <= 1'b1;
    @(posedge clk_c);
    sc_drain_go  <= 1'b0;
    wait_received(1000);
    #4ns;
    host_rst_n = 1'b0;
    #100ns;
    if (!host_data_oe || !host_valid_oe || host_ready_oe) begin
      fail("read drivers changed during a host reset");
    end
    received_words = 0;
    #100ns;
    host_rst_n = 1'b1;
    wait_received(SET_WORDS);
    wait_drain_done(3, "host reset in read");
    if (host_reset_count != start_count + 1) begin
      fail("host_reset_seen missed a host reset in read");
    end
    repeat (20) @(posedge host_clk);
    if (received_words != SET_WORDS) begin
      fail($sformatf("%0d words received after the restarted drain, expected %0d", received_words, SET_WORDS));
    end
    $display("host reset in read: drain restarted, %0d words received in order", received_words);

    // A 5 ns host reset pulse in mid-drain: no word of the old drain may follow it
    receive_buffer = 1;
    received_words = 0;
    receive_throttle = 0;
    read_grant_percent = 100;
    start_count = host_reset_count;
    c2_pairs_done <= 6'd0;
    c2_interval   = 8;
    @(posedge clk_c);
    sc_drain_buf <= 1'b1;
    sc_drain_go  <= 1'b1;
    @(posedge clk_c);
    sc_drain_go  <= 1'b0;
    wait_received(500);
    @(posedge core_clk);
    #1ns;
    host_rst_n = 1'b0;
    #5ns;
    host_rst_n = 1'b1;
    received_words = 0;
    wait_received(SET_WORDS);
    wait_drain_done(4, "5 ns host reset in read");
    repeat (20) @(posedge host_clk);
    if (received_words != SET_WORDS || host_reset_count != start_count + 1) begin
      fail($sformatf("5 ns host reset in read: %0d words after the restart, %0d reset pulses seen",
                     received_words, host_reset_count - start_count));
    end
    $display("5 ns host reset in read: drain restarted, %0d words received in order", received_words);

    // Core reset alone in mid-drain: the registers return to write direction
    // and idle, so the host releases its pins; a new drain then starts clean
    receive_buffer = 0;
    received_words = 0;
    c2_pairs_done <= 6'd0;
    c2_interval   = 8;
    @(posedge clk_c);
    sc_drain_buf <= 1'b0;
    sc_drain_go  <= 1'b1;
    @(posedge clk_c);
    sc_drain_go  <= 1'b0;
    wait_received(800);
    #3ns;
    core_rst_n = 1'b0;
    host_ready_en = 1'b0;
    cfg_host_dir  = 1'b0;
    cfg_read_mode = 1'b0;
    #1;
    if (host_valid_out || host_data_oe || host_valid_oe) begin
      fail("read drivers or host_valid still on during a core reset");
    end
    #200ns;
    core_rst_n = 1'b1;
    drain_done_count = 0;
    wait (host_port_up);
    repeat (4) @(posedge host_clk);
    #1;
    if (!host_ready_oe || host_data_oe || !fifo_empty) begin
      fail("after a core reset the port is not in write direction with empty FIFOs");
    end
    turn_around(1'b1);
    cfg_read_mode = 1'b1;
    received_words = 0;
    c2_pairs_done <= 6'd0;
    @(posedge clk_c);
    sc_drain_buf <= 1'b0;
    sc_drain_go  <= 1'b1;
    @(posedge clk_c);
    sc_drain_go  <= 1'b0;
    wait_received(SET_WORDS);
    wait_drain_done(1, "read after core reset");
    repeat (20) @(posedge host_clk);
    if (received_words != SET_WORDS) begin
      fail($sformatf("%0d words received in the drain after a core reset", received_words));
    end
    $display("core reset in read: port back in write direction, next drain %0d words in order", received_words);

    // Back to write direction, first access right after a host reset
    cfg_read_mode = 1'b0;
    turn_around(1'b0);
    cfg_write_mode = 1'b1;
    host_rst_n = 1'b0;
    new_set();
    offer_set();
    sent_words = 0;
    fill_done_count = 0;
    #60ns;
    @(posedge host_clk);
    #2ns;
    host_rst_n = 1'b1;
    pulse_fill_go(0);
    wait_sent(SET_WORDS);
    wait_fill_done(1, "write after host reset");
    check_filled_set(0, "write after host reset");

    check_shift_sequencer();

    repeat (10) @(posedge host_clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin : watchdog
    #3ms;
    $display("BENCH FAIL (time-out)");
    $finish;
  end

endmodule
