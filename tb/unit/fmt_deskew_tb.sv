// Unit testbench for fmt_deskew with 16 serial read lanes and an emulated C1 side.
`timescale 1ps / 1ps

module fmt_deskew_tb;

  localparam int LANES = 16;
  localparam int CODEWORDS = 26;                 // per lane
  localparam int STREAM_BITS = 32768;
  localparam int MAX_SKEW = 900;
  localparam int CORE_HALF = 4348;               // 115 MHz
  localparam int LANE_HALF = 8333;               // 60 MHz
  localparam realtime ORDER_SLACK = 600ns;       // synchroniser, write turn and batch delays
  localparam realtime TAKE_SLACK = 500ns;        // from the take to the time a take is logged
  localparam int STALL_AT = 4000;                // lane bit of the long C1 stall
  localparam int STALL_BITS = 2800;              // its length in lane bits
  localparam int RESET_STALL_BITS = 1500;        // C1 stall that fills slots before a reset
  localparam int FIRST_RESET_AT = 13000;         // lane bits of the three crossing resets
  localparam int MID_RESET_AT = 17000;           // at the next take, C1 mid-codeword
  localparam int THIRD_RESET_AT = 20000;
  localparam int RESETS = 3;
  localparam int CUT_WORD = 11;                  // cycles of its word stream before the reset
  localparam realtime LANE_PERIOD = 16.666ns;
  localparam realtime RELEASE_SLACK = 80ns;      // release seen by the lane (free toggle synchroniser)
  localparam realtime SLOT_SLACK = 50ns;         // slot check after the last bit of word 0 is driven
  localparam int DEFER_LIMIT = 3;                // random defers of one codeword
  localparam int MAX_TAKES = 256;                // takes logged per codeword
  localparam int WRITE_LANE_HALF = 8696;         // 57.5 MHz, exactly half the core clock
  localparam int SWEEP_TRIALS = 72;              // MBIST entries per lane clock
  localparam int SWEEP_OFFSETS = 24;             // entry points, -4 to 19 lane bits after lane 0's last bit
  localparam int SWEEP_GAP = 203;                // zero bits between codewords, odd so the write turns rotate
  localparam int SWEEP_PERIOD = 1024 + SWEEP_GAP;
  localparam int SWEEP_CODEWORDS = 4 * SWEEP_TRIALS + 4;   // per lane
  localparam int SWEEP_STRETCH = 725;            // ps added to one rl_clk low phase after each trial
  localparam int SWEEP_PHASE = 300;              // ps from a core edge to the 57.5 MHz lane edges at the start
  localparam int ENTRY_REACH = 14;               // lane periods from a last bit to its write, with margin
  localparam int ENTRY_LATE = 3;                 // lane periods from the entry to the lane hold
  localparam int EXIT_REACH = 4;                 // lane periods from the exit to the lane release

  // DUT SIGNALS
  logic        core_clk = 1'b0;
  logic        rl_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        lane_rst_n = 1'b0;
  logic        mbist_active = 1'b0;
  logic [15:0] rl_bits = 16'h0000;
  logic        dsk_cw_avail;
  logic [3:0]  dsk_cw_track;
  logic        c1_cw_take = 1'b0;
  logic        dsk_word_valid;
  logic [31:0] dsk_word;
  logic [4:0]  dsk_word_index;
  logic        c1_cw_reread = 1'b0;
  logic        c1_cw_release = 1'b0;
  logic        c1_cw_defer = 1'b0;
  logic [1:0]  read_busy = 2'b11;
  logic [15:0] dsk_overrun;
  logic        dsk_codewords;
  logic [15:0] lane_sync;
  logic        mb_en = 1'b0;
  logic        mb_men = 1'b0;
  logic        mb_wen = 1'b0;
  logic        mb_ren = 1'b0;
  logic [8:0]  mb_addr = 9'd0;
  logic [63:0] mb_din = 64'd0;
  logic [63:0] mb_bm = 64'd0;
  logic        mb_port = 1'b0;
  logic        mb_cmp = 1'b0;
  logic [63:0] mb_expect = 64'd0;
  logic [3:0]  mb_err_d;

  always #(CORE_HALF * 1ps) core_clk = !core_clk;
  bit          rl_clk_run = 1'b1;
  int          lane_half = LANE_HALF;
  int          lane_stretch = 0;                 // ps added once to the next low phase

  always begin
    #(lane_half * 1ps);
    if (rl_clk_run) begin
      rl_clk = !rl_clk;
    end
    if (!rl_clk && lane_stretch != 0) begin
      #(lane_stretch * 1ps);
      lane_stretch = 0;
    end
  end

  fmt_deskew dut (
    .core_clk       (core_clk),
    .lane_clk       (rl_clk),
    .rl_clk_raw     (rl_clk),
    .core_clk_raw   (core_clk),
    .core_rst_n     (core_rst_n),
    .lane_rst_n     (lane_rst_n),
    .mbist_rst_n    (core_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .mbist_active   (mbist_active),
    .rl_bits        (rl_bits),
    .dsk_cw_avail   (dsk_cw_avail),
    .dsk_cw_track   (dsk_cw_track),
    .c1_cw_take     (c1_cw_take),
    .dsk_word_valid (dsk_word_valid),
    .dsk_word       (dsk_word),
    .dsk_word_index (dsk_word_index),
    .c1_cw_reread   (c1_cw_reread),
    .c1_cw_release  (c1_cw_release),
    .c1_cw_defer    (c1_cw_defer),
    .read_mode      (1'b1),
    .read_busy      (read_busy),
    .dsk_overrun    (dsk_overrun),
    .dsk_codewords  (dsk_codewords),
    .lane_sync      (lane_sync),
    .mb_en          (mb_en),
    .mb_men         (mb_men),
    .mb_wen         (mb_wen),
    .mb_ren         (mb_ren),
    .mb_addr        (mb_addr),
    .mb_din         (mb_din),
    .mb_bm          (mb_bm),
    .mb_port        (mb_port),
    .mb_cmp         (mb_cmp),
    .mb_expect      (mb_expect),
    .mb_err_d       (mb_err_d)
  );

  // STIMULUS STORE
  bit          stream [LANES][STREAM_BITS];
  int          stream_length [LANES];
  logic [7:0]  cw_byte [LANES][CODEWORDS][128];
  bit          cw_good [LANES][CODEWORDS];
  int          cw_start [LANES][CODEWORDS];
  realtime     cw_start_time [LANES][CODEWORDS];
  realtime     cw_slot_time [LANES][CODEWORDS];   // last bit of word 0, when the lane checks its slot
  realtime     cw_end_time [LANES][CODEWORDS];
  realtime     cw_take_time [LANES][CODEWORDS][MAX_TAKES];
  realtime     cw_offer_time [LANES][CODEWORDS][MAX_TAKES];   // the offer stood since
  int          cw_takes [LANES][CODEWORDS];
  realtime     cw_release_time [LANES][CODEWORDS];
  int          cw_received [LANES][CODEWORDS];   // releases
  logic [31:0][31:0] cw_first_words [LANES][CODEWORDS];
  bit          cw_deferred [LANES][CODEWORDS];   // deferred and not taken since
  int          cw_defers [LANES][CODEWORDS];
  int          defer_lane [$];                   // defer log
  int          defer_k [$];
  realtime     defer_time [$];
  int          reoffers = 0;
  int          spins = 0;                        // a deferred codeword offered again at once
  realtime     retry_time [$];                   // a read buffer freed
  realtime     offer_since = 0;                  // the current offer has stood since
  realtime     take_offer_since [$];             // per take, until its codeword is checked
  bit          offer_seen = 1'b0;
  logic [3:0]  offer_track = 4'd0;
  realtime     stall_start [RESETS];
  realtime     reset_assert [RESETS];
  realtime     lane_release [RESETS];
  int          resets_done = 0;
  int          cut_words = 0;                    // words a reset kept from the stream
  int          overrun_count [LANES];
  int          errors = 0;
  int          taken = 0;
  int          takes_ahead = 0;
  int          rereads = 0;
  int          valid_cycles = 0;
  int          codeword_pulses = 0;
  int          bit_position = 0;
  bit          stall = 1'b0;
  bit          sync_seen_all = 1'b0;

  // MBIST SWEEP STORE
  logic [7:0]  sweep_byte [LANES][SWEEP_CODEWORDS][128];
  int          sweep_skew [LANES];
  realtime     sweep_start_time [LANES][SWEEP_CODEWORDS];
  realtime     sweep_sync_time [LANES][SWEEP_CODEWORDS];   // last bit of the sync mark
  realtime     sweep_end_time [LANES][SWEEP_CODEWORDS];
  int          sweep_offers [LANES][SWEEP_CODEWORDS];
  realtime     sweep_offer_time [LANES][SWEEP_CODEWORDS];
  logic [31:0] sweep_differ [LANES][SWEEP_CODEWORDS];      // words that differed, bit w for word w
  logic [31:0] sweep_last_word [LANES][SWEEP_CODEWORDS];   // word 31 as offered
  realtime     sweep_entry [SWEEP_TRIALS];
  realtime     sweep_exit [SWEEP_TRIALS];
  bit          sweep_on = 1'b0;
  int          sweep_position = 0;
  int          blocked_words = 0;
  int          blocked_last_words = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  function automatic logic [15:0] header_crc(input logic [7:0] h2, input logic [7:0] h3,
                                             input logic [7:0] h4, input logic [7:0] h5);
    logic [15:0] crc;
    logic [31:0] data;
    crc = 16'hFFFF;
    data = {h2, h3, h4, h5};
    for (int i = 31; i >= 0; i--) begin
      if (crc[15] ^ data[i]) begin
        crc = {crc[14:0], 1'b0} ^ 16'h1021;
      end else begin
        crc = {crc[14:0], 1'b0};
      end
    end
    return crc;
  endfunction

  // A window of 16 bits ending at position last, with zeros before the stream.
  function automatic logic [15:0] window(input int lane, input int last);
    logic [15:0] value;
    value = 16'h0000;
    for (int i = last - 15; i <= last; i++) begin
      value = {value[14:0], (i >= 0) ? logic'(stream[lane][i]) : 1'b0};
    end
    return value;
  endfunction

  // BUILD ONE LANE
  // Lane 5 codeword 3 has a wrong CRC byte and lane 11 codeword 6 a wrong
  // row byte. The lane hunts through those and through the skew prefix, so
  // they are redrawn until no false sync mark lies there.
  function automatic bit build_lane(input int lane);
    int position;
    int skew;
    int gap;
    bit noisy;
    logic [15:0] crc;
    position = 0;
    skew = $urandom_range(MAX_SKEW, 0);
    noisy = ($urandom_range(1, 0) == 1);
    for (int i = 0; i < STREAM_BITS; i++) begin
      stream[lane][i] = 1'b0;
    end
    for (int i = 0; i < skew; i++) begin
      stream[lane][i] = noisy ? 1'($urandom_range(1, 0)) : 1'b0;
    end
    position = skew;
    for (int k = 0; k < CODEWORDS; k++) begin
      gap = (k == 0) ? 0 : $urandom_range(90, 0);
      if ($urandom_range(3, 0) == 0) begin
        gap = 0;
      end
      if (k > 0 && !cw_good[lane][k-1]) begin
        gap = gap + 16;
      end
      position = position + gap;
      cw_start[lane][k] = position;
      cw_good[lane][k] = 1'b1;
      cw_byte[lane][k][0] = 8'hE2;
      cw_byte[lane][k][1] = 8'h5B;
      cw_byte[lane][k][2] = 8'(lane);
      cw_byte[lane][k][3] = 8'(k);
      cw_byte[lane][k][4] = {2'b00, 6'((lane * 4 + k) % 64)};
      cw_byte[lane][k][5] = 8'h3C ^ 8'(lane);
      crc = header_crc(cw_byte[lane][k][2], cw_byte[lane][k][3], cw_byte[lane][k][4], cw_byte[lane][k][5]);
      cw_byte[lane][k][6] = crc[15:8];
      cw_byte[lane][k][7] = crc[7:0];
      for (int b = 8; b < 128; b++) begin
        cw_byte[lane][k][b] = 8'($urandom);
      end
      if (lane == 5 && k == 3) begin
        cw_byte[lane][k][7] = cw_byte[lane][k][7] ^ 8'h01;
        cw_good[lane][k] = 1'b0;
      end
      if (lane == 11 && k == 6) begin
        cw_byte[lane][k][4] = cw_byte[lane][k][4] ^ 8'h20;
        cw_good[lane][k] = 1'b0;
      end
      for (int b = 0; b < 128; b++) begin
        for (int i = 0; i < 8; i++) begin
          stream[lane][position + b * 8 + i] = cw_byte[lane][k][b][7 - i];
        end
      end
      position = position + 1024;
    end
    stream_length[lane] = position;

    for (int last = 0; last < cw_start[lane][0] + 15; last++) begin
      if (window(lane, last) == 16'hE25B) begin
        return 1'b0;
      end
    end
    for (int k = 0; k < CODEWORDS; k++) begin
      if (!cw_good[lane][k]) begin
        for (int last = cw_start[lane][k] + 64; last < cw_start[lane][k] + 1024; last++) begin
          if (window(lane, last) == 16'hE25B) begin
            return 1'b0;
          end
        end
      end
    end
    return 1'b1;
  endfunction

  // SWEEP CODEWORDS
  // Bytes 2 and 3 carry the lane and the codeword number. The lanes hunt
  // from the middle of a codeword after many MBIST exits, so a codeword is
  // redrawn until no sync mark lies in it after its own.
  function automatic bit build_sweep_codeword(input int lane, input int k);
    logic [15:0] crc;
    logic [15:0] value;
    sweep_byte[lane][k][0] = 8'hE2;
    sweep_byte[lane][k][1] = 8'h5B;
    sweep_byte[lane][k][2] = {4'(lane), 4'(k >> 8)};
    sweep_byte[lane][k][3] = 8'(k);
    sweep_byte[lane][k][4] = 8'($urandom);
    sweep_byte[lane][k][5] = 8'($urandom);
    crc = header_crc(sweep_byte[lane][k][2], sweep_byte[lane][k][3], sweep_byte[lane][k][4], sweep_byte[lane][k][5]);
    sweep_byte[lane][k][6] = crc[15:8];
    sweep_byte[lane][k][7] = crc[7:0];
    for (int b = 8; b < 128; b++) begin
      sweep_byte[lane][k][b] = 8'($urandom);
    end

    value = 16'h0000;
    for (int i = 0; i < 1024; i++) begin
      value = {value[14:0], sweep_byte[lane][k][i / 8][7 - i % 8]};
      if (i > 15 && value == 16'hE25B) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    // CRC-16 with polynomial 0x1021 and initial value 0xFFFF of the bytes "1234"
    if (header_crc(8'h31, 8'h32, 8'h33, 8'h34) != 16'h5349) begin
      fail("bench header CRC does not match the reference value");
    end
    for (int lane = 0; lane < LANES; lane++) begin
      while (!build_lane(lane)) begin
      end
      overrun_count[lane] = 0;
      for (int k = 0; k < CODEWORDS; k++) begin
        cw_received[lane][k] = 0;
        cw_start_time[lane][k] = 0;
        cw_slot_time[lane][k] = 0;
        cw_end_time[lane][k] = 0;
        cw_release_time[lane][k] = 0;
        cw_takes[lane][k] = 0;
        cw_deferred[lane][k] = 1'b0;
        cw_defers[lane][k] = 0;
      end
    end
  end

  // LANE DRIVERS
  always @(negedge rl_clk) begin : lane_drivers
    int offset;
    int index;
    int position;
    if (sweep_on) begin
      for (int lane = 0; lane < LANES; lane++) begin
        offset = sweep_position - sweep_skew[lane];
        index = (offset < 0) ? SWEEP_CODEWORDS : offset / SWEEP_PERIOD;
        position = (offset < 0) ? 0 : offset % SWEEP_PERIOD;
        if (index >= SWEEP_CODEWORDS || position >= 1024) begin
          rl_bits[lane] <= 1'b0;
        end else begin
          rl_bits[lane] <= sweep_byte[lane][index][position / 8][7 - position % 8];
          if (position == 0) begin
            sweep_start_time[lane][index] = $realtime;
          end
          if (position == 15) begin
            sweep_sync_time[lane][index] = $realtime;
          end
          if (position == 1023) begin
            sweep_end_time[lane][index] = $realtime;
          end
        end
      end
      sweep_position <= sweep_position + 1;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        rl_bits[lane] <= (bit_position < stream_length[lane]) ? stream[lane][bit_position] : 1'b0;
        for (int k = 0; k < CODEWORDS; k++) begin
          if (cw_start[lane][k] == bit_position) begin
            cw_start_time[lane][k] = $realtime;
          end
          if (cw_start[lane][k] + 31 == bit_position) begin
            cw_slot_time[lane][k] = $realtime;
          end
          if (cw_start[lane][k] + 1023 == bit_position) begin
            cw_end_time[lane][k] = $realtime;
          end
        end
      end
      bit_position <= bit_position + 1;
    end
  end

  // CROSSING RESETS
  initial begin
    #(100ns);
    @(posedge rl_clk);
    lane_rst_n <= 1'b1;
    @(posedge core_clk);
    @(posedge core_clk);
    core_rst_n <= 1'b1;
  end

  // MONITORS
  always @(posedge core_clk) begin
    if (dsk_word_valid) begin
      valid_cycles++;
    end
    if (dsk_codewords) begin
      codeword_pulses++;
    end
    if (mb_err_d != 4'b0000 && !mbist_active) begin
      fail("mb_err_d outside MBIST");
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (dsk_overrun[lane]) begin
        overrun_count[lane]++;
        $display("INFO %0t: overrun on track %0d", $time, lane);
      end
    end
    if (lane_sync == 16'hFFFF) begin
      sync_seen_all = 1'b1;
    end
  end

  // C1 SIDE
  task automatic collect(output logic [31:0][31:0] words);
    int guard;
    guard = 0;
    while (!dsk_word_valid) begin
      @(posedge core_clk);
      guard++;
      if (guard > 16) begin
        fail("no words after take or reread");
        return;
      end
    end
    for (int w = 0; w < 32; w++) begin
      if (!dsk_word_valid || dsk_word_index != 5'(w)) begin
        fail($sformatf("word %0d missing or out of order (valid %0b index %0d)", w, dsk_word_valid, dsk_word_index));
      end
      words[w] = dsk_word;
      @(posedge core_clk);
    end
    if (dsk_word_valid) begin
      fail("more than 32 words streamed");
    end
  endtask

  task automatic check_codeword(input logic [3:0] track, input logic [31:0][31:0] words);
    int lane;
    int k;
    logic [7:0] value;
    lane = int'(words[0][15:8]);
    k = int'(words[0][7:0]);
    if (words[0][31:16] != 16'hE25B || lane >= LANES || k >= CODEWORDS) begin
      fail($sformatf("bad header word 0 %08h", words[0]));
      return;
    end
    if (4'(lane) != track) begin
      fail($sformatf("offered track %0d but codeword is from lane %0d", track, lane));
    end
    if (!cw_good[lane][k]) begin
      fail($sformatf("codeword %0d of lane %0d has a bad header and was delivered", k, lane));
    end
    if (cw_received[lane][k] != 0) begin
      fail($sformatf("codeword %0d of lane %0d offered again after its release", k, lane));
    end
    if (cw_takes[lane][k] == 0) begin
      cw_first_words[lane][k] = words;
    end else if (!cw_deferred[lane][k]) begin
      fail($sformatf("codeword %0d of lane %0d offered again without a defer", k, lane));
    end else if (words != cw_first_words[lane][k]) begin
      fail($sformatf("deferred codeword %0d of lane %0d came back with other words", k, lane));
    end
    cw_deferred[lane][k] = 1'b0;
    if (cw_takes[lane][k] == MAX_TAKES) begin
      fail($sformatf("codeword %0d of lane %0d taken more than %0d times", k, lane, MAX_TAKES));
    end else begin
      cw_take_time[lane][k][cw_takes[lane][k]] = $realtime;
      cw_offer_time[lane][k][cw_takes[lane][k]] = take_offer_since.size() != 0 ? take_offer_since.pop_front() : 0;
      cw_takes[lane][k]++;
    end
    for (int b = 0; b < 128; b++) begin
      value = 8'(words[b / 4] >> (24 - 8 * (b % 4)));
      if (value != cw_byte[lane][k][b]) begin
        fail($sformatf("lane %0d codeword %0d byte %0d is %02h, expected %02h", lane, k, b, value, cw_byte[lane][k][b]));
        break;
      end
    end
  endtask

  realtime last_end_time = 0;

  // CROSSING RESET IN MID-TRAFFIC
  // Both sides are asserted together, as either reset pin does. The first
  // reset releases the lane side first, the last the core side first, and
  // the C1 side pulses take, reread and release in the first core cycle.
  task automatic crossing_reset(input int index);
    stall_start[index] = $realtime;
    $display("INFO %0t: C1 stalls, then crossing reset %0d", $time, index);
    repeat (RESET_STALL_BITS) @(posedge rl_clk);
    #(3ns);
    reset_assert[index] = $realtime;
    core_rst_n <= 1'b0;
    lane_rst_n <= 1'b0;
    #(300ns);
    if (index == 0) begin
      @(posedge rl_clk);
      lane_rst_n <= 1'b1;
      lane_release[index] = $realtime;
      repeat (5) @(posedge core_clk);
    end
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    c1_cw_take <= 1'b1;
    c1_cw_reread <= 1'b1;
    c1_cw_release <= 1'b1;
    @(posedge core_clk);
    c1_cw_take <= 1'b0;
    c1_cw_reread <= 1'b0;
    c1_cw_release <= 1'b0;
    if (index != 0) begin
      repeat (10) @(posedge rl_clk);
      lane_rst_n <= 1'b1;
      lane_release[index] = $realtime;
    end
    c1_cw_defer <= 1'b1;
    @(posedge core_clk);
    c1_cw_defer <= 1'b0;
    repeat (12) begin
      @(posedge core_clk);
      if (dsk_word_valid || dsk_cw_avail) begin
        fail("words or an offer right after the crossing reset");
      end
    end
    last_end_time = 0;
    resets_done++;
  endtask

  // CROSSING RESET WITH C1 MID-CODEWORD
  // The reset cuts the word stream of a taken codeword. The stream must stop
  // at once, and the reread and release that the decoder still sends for it
  // must bring neither words nor an offer. The lanes then deliver again.
  task automatic cut_codeword_reset(input int index);
    int guard;
    int words_before;
    guard = 0;
    words_before = valid_cycles;
    while (!dsk_word_valid && guard <= 16) begin
      @(posedge core_clk);
      guard++;
    end
    repeat (CUT_WORD) @(posedge core_clk);
    #(1ns);
    $display("INFO %0t: crossing reset %0d after %0d words of a taken codeword", $time, index,
             valid_cycles - words_before);
    if (valid_cycles - words_before < 2 || valid_cycles - words_before > 30) begin
      fail("the crossing reset does not cut the codeword in its word stream");
    end
    reset_assert[index] = $realtime;
    core_rst_n <= 1'b0;
    lane_rst_n <= 1'b0;
    cut_words += 32 - (valid_cycles - words_before);
    #(1ns);
    if (dsk_word_valid) begin
      fail("word stream goes on in the crossing reset");
    end
    #(300ns);
    @(posedge rl_clk);
    lane_rst_n <= 1'b1;
    lane_release[index] = $realtime;
    repeat (3) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (20) begin
      @(posedge core_clk);
      if (dsk_word_valid || dsk_cw_avail) begin
        fail("words or an offer after the reset cut a codeword");
      end
    end
    c1_cw_reread <= 1'b1;
    @(posedge core_clk);
    c1_cw_reread <= 1'b0;
    repeat (15) @(posedge core_clk);
    c1_cw_release <= 1'b1;
    @(posedge core_clk);
    c1_cw_release <= 1'b0;
    repeat (10) @(posedge core_clk);
    c1_cw_defer <= 1'b1;
    @(posedge core_clk);
    c1_cw_defer <= 1'b0;
    repeat (40) begin
      @(posedge core_clk);
      if (dsk_word_valid || dsk_cw_avail) begin
        fail("words or an offer after the reread, release and defer of a cut codeword");
      end
    end
    last_end_time = 0;
    resets_done++;
  endtask

  // DEFER CHOICE
  // Set control defers the first codeword of a set that has no read buffer
  // until one is free. Three tracks keep codeword 7 and two keep codeword 21
  // deferred until codeword k + 3 of their track has started, so a later
  // codeword is released first and often only deferred codewords wait. Other
  // codewords are deferred at random, at most DEFER_LIMIT times.
  function automatic bit held_back(input int lane, input int k);
    if (!(((lane == 2 || lane == 7 || lane == 12) && k == 7) || ((lane == 4 || lane == 9) && k == 21))) begin
      return 1'b0;
    end
    return bit_position < cw_start[lane][k+3] + 100;
  endfunction

  initial begin : c1_side
    logic [31:0][31:0] first;
    logic [31:0][31:0] second;
    logic [31:0][31:0] ahead_words;
    logic [3:0]  track;
    logic [3:0]  ahead_track;
    bit ahead;                     // the next codeword is taken while this one is held
    bit have;
    bit stalled_once;
    bit defer;
    bit reoffer;
    int lane;
    int k;
    int previous_lane;
    int previous_k;
    stalled_once = 1'b0;
    ahead = 1'b0;
    previous_lane = -1;
    previous_k = -1;
    @(posedge core_rst_n);
    forever begin
      @(posedge core_clk);
      have = 1'b0;
      if (ahead) begin
        first = ahead_words;
        track = ahead_track;
        ahead = 1'b0;
        have = 1'b1;
      end else if (dsk_cw_avail && !stall && !mbist_active) begin
        repeat ($urandom_range(4, 0)) @(posedge core_clk);
        track = dsk_cw_track;
        take_offer_since.push_back(offer_since);
        c1_cw_take <= 1'b1;
        @(posedge core_clk);
        c1_cw_take <= 1'b0;
        taken++;
        if (resets_done == 1 && bit_position >= MID_RESET_AT) begin
          void'(take_offer_since.pop_back());
          cut_codeword_reset(resets_done);
          continue;
        end
        collect(first);
        have = 1'b1;
      end
      if (have) begin
        lane = int'(first[0][15:8]);
        k = int'(first[0][7:0]);
        defer = 1'b0;
        reoffer = 1'b0;
        if (lane < LANES && k < CODEWORDS) begin
          reoffer = cw_takes[lane][k] != 0;
          if (!reoffer && cw_end_time[lane][k] + ORDER_SLACK < last_end_time) begin
            fail($sformatf("lane %0d codeword %0d offered out of completion order", lane, k));
          end
          if (!reoffer) begin
            last_end_time = cw_end_time[lane][k];
          end
          defer = held_back(lane, k) || (cw_defers[lane][k] < DEFER_LIMIT && $urandom_range(4, 0) == 0);
        end
        if (reoffer) begin
          reoffers++;
        end
        if (reoffer && lane == previous_lane && k == previous_k) begin
          spins++;
        end
        previous_lane = lane;
        previous_k = k;
        check_codeword(track, first);

        // TAKE AHEAD
        // As C1 in read mode, the model often takes the next offer while it
        // holds this codeword. Reread, release and defer must still act on the
        // older one, and the newer one is handled in the next turn.
        if (dsk_cw_avail && !stall && $urandom_range(1, 0) == 1 && !(resets_done == 1 && bit_position >= MID_RESET_AT)) begin
          ahead_track = dsk_cw_track;
          take_offer_since.push_back(offer_since);
          c1_cw_take <= 1'b1;
          @(posedge core_clk);
          c1_cw_take <= 1'b0;
          taken++;
          takes_ahead++;
          collect(ahead_words);
          ahead = 1'b1;
        end

        if (defer) begin
          repeat ($urandom_range(20, 0)) @(posedge core_clk);
          c1_cw_defer <= 1'b1;
          @(posedge core_clk);
          c1_cw_defer <= 1'b0;
          cw_deferred[lane][k] = 1'b1;
          cw_defers[lane][k]++;
          defer_lane.push_back(lane);
          defer_k.push_back(k);
          defer_time.push_back($realtime);
        end else begin
          if ($urandom_range(1, 0) == 1) begin
            repeat ($urandom_range(30, 1)) @(posedge core_clk);
            c1_cw_reread <= 1'b1;
            @(posedge core_clk);
            c1_cw_reread <= 1'b0;
            rereads++;
            collect(second);
            for (int w = 0; w < 32; w++) begin
              if (second[w] != first[w]) begin
                fail($sformatf("reread word %0d differs", w));
                break;
              end
            end
          end
          repeat ($urandom_range(20, 0)) @(posedge core_clk);
          c1_cw_release <= 1'b1;
          @(posedge core_clk);
          c1_cw_release <= 1'b0;
          if (lane < LANES && k < CODEWORDS) begin
            cw_release_time[lane][k] = $realtime;
            cw_received[lane][k]++;
          end
        end
      end
      if (!stalled_once && !ahead && bit_position >= STALL_AT) begin
        stalled_once = 1'b1;
        stall = 1'b1;
        $display("INFO %0t: C1 stalls for %0d lane bits", $time, STALL_BITS);
        repeat (STALL_BITS) @(posedge rl_clk);
        stall = 1'b0;
      end
      if (!ahead && ((resets_done == 0 && bit_position >= FIRST_RESET_AT) || (resets_done == 2 && bit_position >= THIRD_RESET_AT))) begin
        stall = 1'b1;
        crossing_reset(resets_done);
        stall = 1'b0;
      end
    end
  end

  // OFFER AGE
  always @(negedge core_clk) begin
    if (dsk_cw_avail && (!offer_seen || dsk_cw_track != offer_track)) begin
      offer_since = $realtime;
    end
    offer_seen = dsk_cw_avail;
    offer_track = dsk_cw_track;
  end

  // READ BUFFER RELEASES
  // As from set control in read mode: both buffers busy, and one freed for a
  // cycle now and then, which lets deferred codewords be offered again. The
  // level changes on the falling edge, as from a core flop.
  initial begin : buffer_releases
    @(posedge core_rst_n);
    forever begin
      repeat ($urandom_range(400, 50)) @(negedge core_clk);
      read_busy <= 2'b10;
      retry_time.push_back($realtime);
      @(negedge core_clk);
      read_busy <= 2'b11;
    end
  end

  // MBIST ACCESS
  // As from fmt_mbist: mb_en follows mbist_active, mb_port picks the deskew
  // port, and mb_cmp with mb_expect come two cycles after their read.
  task automatic mbist_cycle(input bit men, input bit wen, input bit ren, input logic [8:0] addr,
                             input logic [31:0] data, input bit cmp, input logic [31:0] expect_data);
    mb_men <= men;
    mb_wen <= wen;
    mb_ren <= ren;
    mb_addr <= addr;
    mb_din <= {32'h0, data};
    mb_bm <= {32'h0, 32'hFFFF_FFFF};
    mb_cmp <= cmp;
    mb_expect <= {32'h0, expect_data};
    @(posedge core_clk);
  endtask

  function automatic logic [31:0] pattern(input int address, input int seed);
    return (32'hA5C3_0000 + 32'(seed)) ^ (32'(address) * 32'h0001_0011);
  endfunction

  // Writes eight words through one port, reads them back through the same
  // port, and returns the mb_err_d bits of that port, as fmt_mbist keeps them.
  // A nonzero flip is applied to the expected value of read 5.
  task automatic mbist_port(input bit port, input int seed, input logic [31:0] flip, output logic [3:0] seen);
    logic [3:0] port_bits;
    port_bits = port ? 4'b1010 : 4'b0101;
    seen = 4'b0000;
    mb_port <= port;
    repeat (2) mbist_cycle(0, 0, 0, 0, 0, 0, 0);
    for (int a = 0; a < 8; a++) begin
      mbist_cycle(1, 1, 0, 9'(a * 61 + seed), pattern(a, seed), 0, 0);
    end
    mbist_cycle(0, 0, 0, 0, 0, 0, 0);
    for (int a = 0; a < 10; a++) begin
      mbist_cycle(a < 8, 0, a < 8, 9'(a * 61 + seed), 0, a >= 2,
                  pattern(a - 2, seed) ^ ((a - 2 == 5) ? flip : 32'h0));
      seen = seen | (mb_err_d & port_bits);
    end
    repeat (4) begin
      mbist_cycle(0, 0, 0, 0, 0, 0, 0);
      seen = seen | (mb_err_d & port_bits);
    end
  endtask

  task automatic mbist_run(input int seed, input string label);
    logic [3:0] seen;
    mbist_active <= 1'b1;
    mb_en <= 1'b1;
    repeat (8) @(posedge core_clk);
    mbist_port(1'b0, seed, 32'h0, seen);
    if (seen != 4'b0000) begin
      fail($sformatf("MBIST %s: port A mismatch %04b on good data", label, seen));
    end
    mbist_port(1'b1, seed + 1, 32'h0, seen);
    if (seen != 4'b0000) begin
      fail($sformatf("MBIST %s: port B mismatch %04b on good data", label, seen));
    end
    mbist_port(1'b0, seed + 2, 32'h0000_0100, seen);
    if (seen != 4'b0101) begin
      fail($sformatf("MBIST %s: wrong expected value on port A gave mb_err_d %04b", label, seen));
    end
    mbist_port(1'b1, seed + 3, 32'h8000_0000, seen);
    if (seen != 4'b1010) begin
      fail($sformatf("MBIST %s: wrong expected value on port B gave mb_err_d %04b", label, seen));
    end
    mbist_active <= 1'b0;
    mb_en <= 1'b0;
    repeat (8) @(posedge core_clk);
  endtask

  // MBIST ENTRY AND EXIT IN MID-TRAFFIC
  // Trial i enters near the end of codeword 2 + 4i and leaves near the sync
  // mark of codeword 4 + 4i, so codeword 3 + 4i arrives in MBIST and 5 + 4i
  // must come through. The lane skews put the eight write turns of each SRAM
  // at different distances from the entry. mb_en stays low, so port B reads
  // the SRAM in MBIST and every offer can be judged. In the chip mb_en
  // follows mbist_active and port B returns its held output until it falls.
  task automatic sweep_trial(input int trial);
    int entry_bit;
    int exit_bit;
    entry_bit = (2 + 4 * trial) * SWEEP_PERIOD + 1023 + trial % SWEEP_OFFSETS - 4;
    exit_bit = (4 + 4 * trial) * SWEEP_PERIOD + 15 + (trial * 7) % 19 - 6;

    wait (sweep_position > entry_bit);
    #((trial / SWEEP_OFFSETS) * lane_half * 2 / 3 * 1ps);
    @(posedge core_clk);
    mbist_active <= 1'b1;
    sweep_entry[trial] = $realtime;

    wait (sweep_position > exit_bit);
    #((trial % 3) * lane_half * 2 / 3 * 1ps);
    @(posedge core_clk);
    mbist_active <= 1'b0;
    sweep_exit[trial] = $realtime;
    lane_stretch = SWEEP_STRETCH;
  endtask

  task automatic check_sweep_codeword(input logic [3:0] track, input logic [31:0][31:0] words);
    int lane;
    int k;
    logic [31:0] sent;
    lane = int'(words[0][15:12]);
    k = int'(words[0][11:0]);
    if (words[0][31:16] != 16'hE25B || k >= SWEEP_CODEWORDS) begin
      fail($sformatf("MBIST sweep: offered codeword with word 0 %08h was never sent", words[0]));
      return;
    end
    if (4'(lane) != track) begin
      fail($sformatf("MBIST sweep: offered track %0d but codeword is from lane %0d", track, lane));
    end
    if (sweep_offers[lane][k] == 0) begin
      sweep_offer_time[lane][k] = $realtime;
      sweep_last_word[lane][k] = words[31];
      sweep_differ[lane][k] = 32'h0000_0000;
      for (int w = 0; w < 32; w++) begin
        sent = {sweep_byte[lane][k][4 * w], sweep_byte[lane][k][4 * w + 1],
                sweep_byte[lane][k][4 * w + 2], sweep_byte[lane][k][4 * w + 3]};
        sweep_differ[lane][k][w] = words[w] != sent;
      end
    end
    sweep_offers[lane][k]++;
  endtask

  // C1 FOR THE SWEEP
  // Takes in every mode, as fmt_c1_dec does.
  initial begin : sweep_c1
    logic [31:0][31:0] words;
    logic [3:0] track;
    forever begin
      @(posedge core_clk);
      if (sweep_on && dsk_cw_avail) begin
        repeat ($urandom_range(3, 0)) @(posedge core_clk);
        track = dsk_cw_track;
        c1_cw_take <= 1'b1;
        @(posedge core_clk);
        c1_cw_take <= 1'b0;
        collect(words);
        check_sweep_codeword(track, words);
        c1_cw_release <= 1'b1;
        @(posedge core_clk);
        c1_cw_release <= 1'b0;
      end
    end
  end

  // SWEEP PROBES
  // Port A writes that the block keeps out of the SRAM, counted at the
  // rl_clk edge that would have written them.
  always @(posedge rl_clk) begin
    if (sweep_on) begin
      for (int g = 0; g < 2; g++) begin
        if (dut.a_men_q[g] && dut.porta_block_q) begin
          blocked_words++;
          if (dut.a_last_q[g]) begin
            blocked_last_words++;
          end
        end
      end
    end
  end

  always @(posedge core_clk) begin
    if (sweep_on && dsk_overrun != 16'h0000) begin
      fail($sformatf("MBIST sweep: overrun on tracks %04h", dsk_overrun));
    end
  end

  // SWEEP VERDICTS
  // Relative to each trial a codeword is one of: arrived in MBIST, which must
  // not be offered; received at the entry or the exit, which may be lost; or
  // clear of both, which must be offered. Whatever is offered must be what
  // the lane sent. The one listed exception is a codeword of the entry whose
  // word 31 alone differs, which is counted in stale.
  task automatic sweep_verdicts(input string clock_name, output int stale);
    realtime period;
    realtime start_time;
    realtime sync_time;
    realtime end_time;
    bit in_mbist;
    bit at_entry;
    bit at_exit;
    bit stale_window;
    int arrived_in_mbist;
    int offered_from_mbist;
    int entry_kept;
    int entry_lost;
    int exit_kept;
    int exit_lost;
    int differing;
    realtime lead;
    realtime earliest;
    realtime latest;
    string side;
    period = 2.0 * lane_half;
    earliest = 0;
    latest = 0;
    stale = 0;
    arrived_in_mbist = 0;
    offered_from_mbist = 0;
    entry_kept = 0;
    entry_lost = 0;
    exit_kept = 0;
    exit_lost = 0;
    differing = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < SWEEP_CODEWORDS; k++) begin
        start_time = sweep_start_time[lane][k];
        sync_time = sweep_sync_time[lane][k];
        end_time = sweep_end_time[lane][k];
        in_mbist = 1'b0;
        at_entry = 1'b0;
        at_exit = 1'b0;
        stale_window = 1'b0;
        lead = 0;
        for (int r = 0; r < SWEEP_TRIALS; r++) begin
          if (start_time >= sweep_entry[r] && sync_time <= sweep_exit[r]) begin
            in_mbist = 1'b1;
          end
          if (start_time < sweep_entry[r] && end_time >= sweep_entry[r] - ENTRY_REACH * period) begin
            at_entry = 1'b1;
            lead = sweep_entry[r] - end_time;
            if (end_time <= sweep_entry[r] + ENTRY_LATE * period) begin
              stale_window = 1'b1;
            end
          end
          if (start_time >= sweep_entry[r] && sync_time > sweep_exit[r] &&
              sync_time <= sweep_exit[r] + EXIT_REACH * period) begin
            at_exit = 1'b1;
          end
        end

        if (sweep_offers[lane][k] > 1) begin
          fail($sformatf("MBIST sweep at %s: lane %0d codeword %0d offered %0d times", clock_name, lane, k,
                         sweep_offers[lane][k]));
        end
        if (in_mbist) begin
          arrived_in_mbist++;
          if (sweep_offers[lane][k] != 0) begin
            offered_from_mbist++;
            fail($sformatf("MBIST sweep at %s: lane %0d codeword %0d arrived in MBIST and was offered", clock_name,
                           lane, k));
          end
          continue;
        end
        if (sweep_offers[lane][k] == 0) begin
          if (at_entry) begin
            entry_lost++;
          end else if (at_exit) begin
            exit_lost++;
          end else begin
            fail($sformatf("MBIST sweep at %s: lane %0d codeword %0d lost away from the MBIST entry and exit",
                           clock_name, lane, k));
          end
          continue;
        end
        if (sweep_differ[lane][k] == 32'h0000_0000) begin
          if (at_entry) begin
            entry_kept++;
          end
          if (at_exit) begin
            exit_kept++;
          end
          continue;
        end

        if (at_entry && stale_window && sweep_differ[lane][k] == 32'h8000_0000) begin
          stale++;
          earliest = (stale == 1 || lead < earliest) ? lead : earliest;
          latest = (stale == 1 || lead > latest) ? lead : latest;
          if (stale <= 3) begin
            side = (lead < 0) ? "before" : "after";
            $display("KNOWN MISS %0t: MBIST entry at %s, lane %0d codeword %0d offered with word 31 %08h, lane sent %08h, entry %0.1f ns %s its last bit",
                     sweep_offer_time[lane][k], clock_name, lane, k, sweep_last_word[lane][k],
                     {sweep_byte[lane][k][124], sweep_byte[lane][k][125], sweep_byte[lane][k][126],
                      sweep_byte[lane][k][127]}, (lead < 0 ? -lead : lead) / 1000.0, side);
          end
        end else begin
          differing++;
          side = at_entry ? "at an entry" : (at_exit ? "at an exit" : "away from the entry and exit");
          fail($sformatf("MBIST sweep at %s: lane %0d codeword %0d offered with words %08h differing (%s)",
                         clock_name, lane, k, sweep_differ[lane][k], side));
        end
      end
    end

    $display("FIGURE deskew_mbist_sweep %s: %0d entries, %0d port A writes blocked (%0d of them word 31)",
             clock_name, SWEEP_TRIALS, blocked_words, blocked_last_words);
    $display("FIGURE deskew_mbist_entry %s: %0d codewords kept, %0d lost, %0d offered with a stale word 31",
             clock_name, entry_kept, entry_lost, stale);
    if (stale != 0) begin
      $display("FIGURE deskew_mbist_stale_window %s: entry %0.1f ns to %0.1f ns after the codeword's last bit",
               clock_name, earliest / 1000.0, latest / 1000.0);
    end
    $display("FIGURE deskew_mbist_exit %s: %0d codewords kept, %0d lost", clock_name, exit_kept, exit_lost);
    $display("FIGURE deskew_mbist_arrived_in_mbist %s: %0d codewords, %0d offered", clock_name, arrived_in_mbist,
             offered_from_mbist);
    $display("FIGURE deskew_mbist_other_differing %s: %0d codewords", clock_name, differing);

    // The sweep must reach both sides of the entry and exit and the block itself.
    if (entry_kept == 0 || entry_lost == 0 || exit_kept == 0 || exit_lost == 0) begin
      fail($sformatf("MBIST sweep at %s: entry or exit not swept across (%0d and %0d kept, %0d and %0d lost)",
                     clock_name, entry_kept, exit_kept, entry_lost, exit_lost));
    end
    if (blocked_last_words == 0) begin
      fail($sformatf("MBIST sweep at %s: no word 31 write fell in the port A block", clock_name));
    end
    if (arrived_in_mbist < LANES * SWEEP_TRIALS) begin
      fail($sformatf("MBIST sweep at %s: %0d codewords arrived in MBIST, at least %0d expected", clock_name,
                     arrived_in_mbist, LANES * SWEEP_TRIALS));
    end

    // Every stale offer must come from a blocked word 31 write.
    if (stale > blocked_last_words) begin
      fail($sformatf("MBIST sweep at %s: %0d stale offers for %0d blocked word 31 writes", clock_name, stale,
                     blocked_last_words));
    end
  endtask

  task automatic mbist_sweep(input int half, input string clock_name, output int stale);
    for (int lane = 0; lane < LANES; lane++) begin
      sweep_skew[lane] = (2 * lane + lane / 8) % 8;
      for (int k = 0; k < SWEEP_CODEWORDS; k++) begin
        while (!build_sweep_codeword(lane, k)) begin
        end
        sweep_offers[lane][k] = 0;
        sweep_start_time[lane][k] = 0;
        sweep_sync_time[lane][k] = 0;
        sweep_end_time[lane][k] = 0;
      end
    end
    blocked_words = 0;
    blocked_last_words = 0;

    // Lane clock and its phase
    // At 57.5 MHz the lane edges keep their place against the core edges, so
    // they are first set SWEEP_PHASE after one and then moved by SWEEP_STRETCH
    // in every trial. The stretch lands on the second falling edge from here.
    lane_half = half;
    repeat (2) @(negedge rl_clk);
    lane_stretch = (CORE_HALF + SWEEP_PHASE - int'(($time + 3 * half) % CORE_HALF)) % CORE_HALF;
    repeat (4) @(negedge rl_clk);

    sweep_position = 0;
    sweep_on = 1'b1;
    $display("INFO %0t: MBIST sweep at %s, %0d entries", $time, clock_name, SWEEP_TRIALS);
    for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
      sweep_trial(trial);
    end
    wait (sweep_position > SWEEP_CODEWORDS * SWEEP_PERIOD + 100);
    repeat (400) @(posedge core_clk);
    if (dsk_cw_avail) begin
      fail($sformatf("MBIST sweep at %s: codewords still offered at the end", clock_name));
    end
    sweep_on = 1'b0;
    repeat (80) @(posedge core_clk);
    sweep_verdicts(clock_name, stale);
  endtask

  // SEQUENCE AND FINAL CHECKS
  initial begin : sequence_and_checks
    int longest;
    int missing;
    int delivered;
    int overruns;
    int zone_missing;
    int definite;
    int ambiguous;
    int after_reset;
    int accepted [$];
    int other_slot;
    bit waiting;
    bit served;
    realtime back;
    int held_definite;
    int held_possible;
    bit offered;
    bit cleared;
    int next_reset;
    int expectation;
    bit zone;
    int stale_fast;
    int stale_write;
    longest = 0;
    #1;
    for (int lane = 0; lane < LANES; lane++) begin
      longest = (stream_length[lane] > longest) ? stream_length[lane] : longest;
    end
    wait (bit_position > longest + 200);
    repeat (400) @(posedge core_clk);
    if (dsk_cw_avail) begin
      fail("codewords still offered at the end");
    end

    // Slot model: a good codeword is accepted unless two accepted codewords
    // of its track are still unreleased when word 0 is in. A codeword counts
    // as accepted once it was offered, and a deferred one stays in its slot.
    // Near a crossing reset only delivery checks apply.
    delivered = 0;
    overruns = 0;
    ambiguous = 0;
    after_reset = 0;
    other_slot = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      accepted.delete();
      next_reset = 0;
      missing = 0;
      zone_missing = 0;
      definite = 0;
      for (int k = 0; k < CODEWORDS; k++) begin
        offered = cw_takes[lane][k] != 0;
        delivered += cw_received[lane][k];
        if (cw_received[lane][k] > 1) begin
          fail($sformatf("lane %0d codeword %0d released %0d times", lane, k, cw_received[lane][k]));
        end
        for (int r = 0; r < resets_done; r++) begin
          for (int t = 0; t < cw_takes[lane][k]; t++) begin
            if (cw_slot_time[lane][k] < reset_assert[r] && cw_take_time[lane][k][t] > reset_assert[r]) begin
              fail($sformatf("lane %0d codeword %0d taken after a reset that followed its header", lane, k));
            end
          end
        end
        if (offered && cw_received[lane][k] == 0) begin
          cleared = 1'b0;
          for (int r = 0; r < resets_done; r++) begin
            if (reset_assert[r] > cw_take_time[lane][k][cw_takes[lane][k] - 1]) begin
              cleared = 1'b1;
            end
          end
          if (!cleared) begin
            fail($sformatf("lane %0d codeword %0d offered %0d times and never released", lane, k,
                           cw_takes[lane][k]));
          end
        end
        if (cw_good[lane][k]) begin
          while (next_reset < resets_done && cw_start_time[lane][k] > reset_assert[next_reset]) begin
            accepted.delete();
            next_reset++;
          end
          zone = 1'b0;
          for (int r = 0; r < resets_done; r++) begin
            if (cw_end_time[lane][k] > reset_assert[r] - (RESET_STALL_BITS + 1024) * LANE_PERIOD &&
                cw_start_time[lane][k] < lane_release[r] + 20 * LANE_PERIOD) begin
              zone = 1'b1;
            end
          end
          held_definite = 0;
          held_possible = 0;
          foreach (accepted[i]) begin
            if (cw_received[lane][accepted[i]] == 0 ||
                cw_release_time[lane][accepted[i]] > cw_slot_time[lane][k] + SLOT_SLACK) begin
              held_definite++;
            end
            if (cw_received[lane][accepted[i]] == 0 ||
                cw_release_time[lane][accepted[i]] + RELEASE_SLACK >= cw_slot_time[lane][k]) begin
              held_possible++;
            end
          end
          if (held_possible < 2) begin
            expectation = 0;
          end else if (held_definite >= 2) begin
            expectation = 1;
          end else begin
            expectation = 2;
            ambiguous++;
          end
          if (!zone && expectation == 0 && !offered) begin
            fail($sformatf("lane %0d codeword %0d lost although a slot was free", lane, k));
          end
          if (!zone && expectation == 1 && offered) begin
            fail($sformatf("lane %0d codeword %0d delivered although both slots were full", lane, k));
          end
          if (!zone && expectation == 1) begin
            definite++;
          end
          if (!offered && zone) begin
            zone_missing++;
          end
          if (!offered && !zone) begin
            missing++;
          end
          if (offered && accepted.size() >= 2 && held_definite == 1 && held_possible == 1 &&
              (cw_received[lane][accepted[$-1]] == 0 ||
               cw_release_time[lane][accepted[$-1]] > cw_slot_time[lane][k] + SLOT_SLACK)) begin
            other_slot++;
          end
          if (offered) begin
            accepted.push_back(k);
          end
          if (cw_received[lane][k] != 0 && resets_done == RESETS && cw_start_time[lane][k] > lane_release[RESETS-1]) begin
            after_reset++;
          end
        end
      end
      if (overrun_count[lane] < missing || overrun_count[lane] > missing + zone_missing || definite > overrun_count[lane]) begin
        fail($sformatf("lane %0d: %0d overruns flagged, %0d codewords missing, %0d more near a reset, %0d certain overruns",
                       lane, overrun_count[lane], missing, zone_missing, definite));
      end
      overruns += overrun_count[lane];
    end
    if (overruns == 0) begin
      fail("the C1 stall caused no overrun");
    end
    if (resets_done != RESETS || after_reset < 4 * LANES) begin
      fail($sformatf("%0d crossing resets, %0d codewords delivered after the last", resets_done, after_reset));
    end
    if (valid_cycles + cut_words != 32 * (taken + rereads)) begin
      fail($sformatf("%0d word cycles for %0d takes and %0d rereads, %0d words cut", valid_cycles, taken, rereads,
                     cut_words));
    end
    if (codeword_pulses != taken) begin
      fail($sformatf("%0d dsk_codewords pulses for %0d takes", codeword_pulses, taken));
    end
    if (!sync_seen_all) begin
      fail("lane_sync never showed all 16 lanes");
    end

    // Defer order: a deferred codeword is offered again only after every
    // codeword that waited at its defer has been offered, unless a reset
    // cleared the buffer in between.
    foreach (defer_time[e]) begin
      back = 0;
      for (int t = 0; t < cw_takes[defer_lane[e]][defer_k[e]]; t++) begin
        if (back == 0 && cw_take_time[defer_lane[e]][defer_k[e]][t] > defer_time[e]) begin
          back = cw_take_time[defer_lane[e]][defer_k[e]][t];
        end
      end
      cleared = 1'b0;
      for (int r = 0; r < resets_done; r++) begin
        if (reset_assert[r] > defer_time[e] && (back == 0 || reset_assert[r] < back)) begin
          cleared = 1'b1;
        end
      end
      if (back == 0 && !cleared) begin
        fail($sformatf("lane %0d codeword %0d deferred at %0t and never offered again", defer_lane[e], defer_k[e],
                       defer_time[e]));
      end
      if (back != 0 && !cleared) begin
        for (int lane = 0; lane < LANES; lane++) begin
          for (int k = 0; k < CODEWORDS; k++) begin
            waiting = cw_takes[lane][k] != 0 && !(lane == defer_lane[e] && k == defer_k[e]) &&
                      cw_end_time[lane][k] + ORDER_SLACK < defer_time[e] &&
                      (cw_received[lane][k] == 0 || cw_release_time[lane][k] > defer_time[e]);
            for (int r = 0; r < resets_done; r++) begin
              if (reset_assert[r] > cw_end_time[lane][k] && reset_assert[r] < defer_time[e]) begin
                waiting = 1'b0;
              end
            end
            if (waiting) begin
              served = 1'b0;
              for (int t = 0; t < cw_takes[lane][k]; t++) begin
                if (cw_take_time[lane][k][t] > defer_time[e] && cw_take_time[lane][k][t] < back) begin
                  served = 1'b1;
                end
              end
              if (!served) begin
                fail($sformatf("lane %0d codeword %0d, deferred at %0t, came back at %0t before lane %0d codeword %0d",
                               defer_lane[e], defer_k[e], defer_time[e], back, lane, k));
              end
            end
          end
        end
      end
    end
    // Retry and priority: a deferred codeword comes back only after a read
    // buffer was freed since its take, and is offered only while no fresh
    // codeword waits.
    foreach (defer_time[e]) begin
      realtime taken_at;
      realtime offered_at;
      taken_at = 0;
      back = 0;
      offered_at = 0;
      for (int t = 0; t < cw_takes[defer_lane[e]][defer_k[e]]; t++) begin
        if (cw_take_time[defer_lane[e]][defer_k[e]][t] <= defer_time[e]) begin
          taken_at = cw_take_time[defer_lane[e]][defer_k[e]][t];
        end else if (back == 0) begin
          back = cw_take_time[defer_lane[e]][defer_k[e]][t];
          offered_at = cw_offer_time[defer_lane[e]][defer_k[e]][t];
        end
      end
      cleared = 1'b0;
      for (int r = 0; r < resets_done; r++) begin
        if (reset_assert[r] > taken_at - TAKE_SLACK && reset_assert[r] < back) begin
          cleared = 1'b1;
        end
      end
      if (back != 0 && !cleared) begin
        served = 1'b0;
        foreach (retry_time[r]) begin
          if (retry_time[r] > taken_at - TAKE_SLACK && retry_time[r] < back) begin
            served = 1'b1;
          end
        end
        if (!served) begin
          fail($sformatf("lane %0d codeword %0d, deferred at %0t, came back at %0t without a buffer freed",
                         defer_lane[e], defer_k[e], defer_time[e], back));
        end
        for (int lane = 0; lane < LANES; lane++) begin
          for (int k = 0; k < CODEWORDS; k++) begin
            if (cw_takes[lane][k] != 0 && cw_take_time[lane][k][0] > back &&
                cw_end_time[lane][k] + ORDER_SLACK < offered_at) begin
              waiting = 1'b1;
              for (int r = 0; r < resets_done; r++) begin
                if (reset_assert[r] > cw_end_time[lane][k] && reset_assert[r] < back) begin
                  waiting = 1'b0;
                end
              end
              if (waiting) begin
                fail($sformatf("lane %0d codeword %0d, deferred at %0t, came back at %0t ahead of lane %0d codeword %0d",
                               defer_lane[e], defer_k[e], defer_time[e], back, lane, k));
              end
            end
          end
        end
      end
    end
    if (reoffers == 0) begin
      fail("no deferred codeword was offered again");
    end
    if (other_slot == 0) begin
      fail("no codeword found its preferred slot held by a deferred codeword");
    end

    // MBIST with rl_clk running, then stopped high
    mbist_run(0, "with rl_clk running");
    @(posedge rl_clk);
    rl_clk_run = 1'b0;
    mbist_run(7, "with rl_clk stopped");
    rl_clk_run = 1'b1;
    repeat (8) @(posedge core_clk);

    // MBIST entry and exit at 60 MHz and at 57.5 MHz, the earlier C1 model parked
    stall = 1'b1;
    mbist_sweep(LANE_HALF, "60 MHz", stale_fast);
    mbist_sweep(WRITE_LANE_HALF, "57.5 MHz", stale_write);
    lane_half = LANE_HALF;

    $display("FIGURE deskew_codewords_delivered %0d", delivered);
    $display("FIGURE deskew_overruns %0d", overruns);
    $display("FIGURE deskew_rereads %0d", rereads);
    $display("FIGURE deskew_takes_ahead %0d", takes_ahead);
    if (takes_ahead < 20) begin
      fail($sformatf("only %0d codewords taken while another was held", takes_ahead));
    end
    $display("FIGURE deskew_defers %0d (offered again %0d, at once %0d)", defer_time.size(), reoffers, spins);
    $display("FIGURE deskew_preferred_slot_held %0d", other_slot);
    $display("FIGURE deskew_slot_model_ambiguous %0d", ambiguous);
    $display("FIGURE deskew_delivered_after_reset %0d", after_reset);

    // KNOWN MISSES
    // A listed miss is printed on a KNOWN MISS line and leaves the verdict to
    // the other checks. One that stops showing fails, so the list stays true.
    if (stale_fast + stale_write != 0) begin
      $display("KNOWN MISS: MBIST entry, a slot whose word 31 write the port A block kept out is offered with its old word 31 (%0d codewords at 60 MHz, %0d at 57.5 MHz)",
               stale_fast, stale_write);
    end else begin
      fail("the listed MBIST entry miss did not show; if the RTL has changed, take it off the list");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin : watchdog
    #(20ms);
    $display("BENCH FAIL (time-out)");
    $finish;
  end

endmodule
