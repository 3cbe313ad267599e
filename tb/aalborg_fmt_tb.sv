`timescale 1ns/1ps

module aalborg_fmt_tb;

  import fmt_tb_pkg::*;

  // REGISTER MAP
  localparam logic [6:0] REG_ID             = 7'h00;
  localparam logic [6:0] REG_CTRL           = 7'h01;
  localparam logic [6:0] REG_STATUS         = 7'h02;
  localparam logic [6:0] REG_IRQ_STATUS     = 7'h03;
  localparam logic [6:0] REG_IRQ_ENABLE     = 7'h04;
  localparam logic [6:0] REG_SET_START      = 7'h05;
  localparam logic [6:0] REG_PASS           = 7'h06;
  localparam logic [6:0] REG_VERIFY_CFG     = 7'h07;
  localparam logic [6:0] REG_VERIFY_TIMEOUT = 7'h08;
  localparam logic [6:0] REG_READ_DEADLINE  = 7'h09;
  localparam logic [6:0] REG_DEAD_LANES     = 7'h0A;
  localparam logic [6:0] REG_VERIFY_LATENCY = 7'h0B;
  localparam logic [6:0] REG_WRITE_STATS    = 7'h0C;
  localparam logic [6:0] REG_FAIL_LOG       = 7'h0D;
  localparam logic [6:0] REG_READ_STATUS    = 7'h0E;
  localparam logic [6:0] REG_READ_STATS     = 7'h0F;
  localparam logic [6:0] REG_MBIST_RESULT   = 7'h10;
  localparam logic [6:0] REG_SCRATCH        = 7'h11;

  localparam int IRQ_SET_RELEASED  = 0;
  localparam int IRQ_ROW_FAILED    = 1;
  localparam int IRQ_LANE_DEAD     = 2;
  localparam int IRQ_SET_COMPLETE  = 3;
  localparam int IRQ_SET_CORRECTED = 4;
  localparam int IRQ_SET_BAD       = 5;
  localparam int IRQ_OVERRUN       = 6;
  localparam int IRQ_MBIST_DONE    = 7;
  localparam int IRQ_HOST_RESET    = 8;
  localparam int IRQ_LANE_RESET    = 9;

  localparam int TAPE_BITS   = 1 << 18;
  localparam int WORDS       = 3024;
  localparam int SET_ENTRIES = 64;

  // copy verdict expectation
  localparam int EXPECT_PASS = 0;
  localparam int EXPECT_FAIL = 1;
  localparam int EXPECT_ANY  = 2;

  // PINS
  wire  [15:0] host_data;
  wire         host_valid;
  wire         host_ready;
  wire  [15:0] wl_data;
  wire         wl_clk;
  logic [15:0] rl_data;
  logic        rl_clk;
  logic        spi_cs_n;
  logic        spi_sck;
  logic        spi_mosi;
  wire         spi_miso;
  wire         irq;
  logic        core_clk;
  logic        host_clk;
  logic        core_rst_n;
  logic        host_rst_n;
  logic        rl_rst_n;
  logic        test_mode;
  logic        scan_en;

  aalborg_fmt dut (
    .host_data  (host_data),
    .host_valid (host_valid),
    .host_ready (host_ready),
    .wl_data    (wl_data),
    .wl_clk     (wl_clk),
    .rl_data    (rl_data),
    .rl_clk     (rl_clk),
    .spi_cs_n   (spi_cs_n),
    .spi_sck    (spi_sck),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .core_clk   (core_clk),
    .host_clk   (host_clk),
    .core_rst_n (core_rst_n),
    .host_rst_n (host_rst_n),
    .rl_rst_n   (rl_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en)
  );

  // HOST PIN DRIVERS
  // The weak driver reads as a pull-down on undriven pins, and the turnaround
  // checks flip it to find which pins the chip drives.
  logic [15:0] bench_data;
  logic        bench_data_oe;
  logic        bench_valid;
  logic        bench_valid_oe;
  logic        bench_ready;
  logic        bench_ready_oe;
  logic [17:0] probe_value;

  assign host_data  = bench_data_oe ? bench_data : 16'hzzzz;
  assign host_valid = bench_valid_oe ? bench_valid : 1'bz;
  assign host_ready = bench_ready_oe ? bench_ready : 1'bz;
  assign (weak0, weak1) host_data = probe_value[17:2];
  assign (weak0, weak1) host_valid = probe_value[1];
  assign (weak0, weak1) host_ready = probe_value[0];

  // RUN STATE
  // Loop bounds kept in variables so that the simulator does not unroll
  // these loops at every inlined call site.
  int          frame_bits = 40;
  int          set_rows = 64;
  int          lanes = 16;
  int          reference_vectors = 4;
  string       test_name;
  int          errors;
  int unsigned seed_state;
  real         core_half;
  real         core_period;
  real         rl_half;
  bit          rl_running;
  real         spi_half;
  bit          spi_lock;
  real         spi_last_rise;
  event        spi_frame_applied;
  int          c2_columns;
  int          figure_c2_cycles;
  bit          finished;
  real         wl_rise_time;
  real         core_reset_change;
  int          phase_errors;

  // SET TABLE
  byte_t       expected_rows [SET_ENTRIES][64][120];
  int          expected_tag [SET_ENTRIES];
  int          expected_epoch [SET_ENTRIES];
  int          data_epoch;

  // WRITE MONITOR AND TAPE
  logic [15:0] tape [TAPE_BITS];
  int          wl_count;
  int          grid_start;
  int          slot_counter;
  int          current_slot_start;
  bit          slot_was_empty;
  int          wl_changes;
  bit          monitor_on;
  byte_t       lane_bytes [16][128];
  byte_t       flip_mask [16][128];
  bit          replace_on [16];
  byte_t       replace_bytes [16][128];
  int          lane_errors [16];
  int          lane_status [16];
  bit          lane_old [16];
  bit          lane_unread [16];
  logic [7:0]  current_pass;
  int          rewrite_limit;
  int          c1_threshold;

  typedef struct {
    int set_number;
    int row;
    bit rewrite;
    int lane;
    int slot;
    int tape_start;
    int errors;
    int status;
    bit old;
    bit unread;                     // silent or noisy read track: no verdict
  } copy_t;

  copy_t       copies [$];
  int          row_copies [SET_ENTRIES][64];
  int          row_last [SET_ENTRIES][64];
  int          stream_queue_set [$];
  int          stream_queue_row [$];
  int          set_first_position [SET_ENTRIES];
  int          known_dead_slot;
  logic [15:0] maybe_dead_lanes;
  int          sets_streamed [$];
  int          empty_positions [$];
  int          last_original_position;
  int          first_position;
  int          rewrites_seen;
  int          slot_kinds [16];   // 0 empty, 1 original, 2 rewrite
  int          last_slot_kinds [16];
  int          last_slot_start;
  logic [15:0] known_dead_lanes;
  int          placements_judged;
  int          rewrites_placed;

  // CHANNEL
  bit          channel_playback;
  int          gap_bits;
  int          skew_bits [16];
  logic [15:0] read_silent;
  logic [15:0] read_noise;
  logic [15:0] dead_head;
  logic [7:0]  old_pass;
  int          old_copy_set;        // one original copy replaced by an old recording
  int          old_copy_row;
  int          verify_timeout;
  int          random_error_rate;   // per 256 codewords
  int          random_error_max;
  int          forced_mode;         // 0 none, 1 one row per set, 2 two slot-3 rows per set, 3 one row always, 4 forced_row once a set, 5 one slot-3 row per set, 6 forced_row of forced_set and one slot-3 row of every later set, 7 queue position forced_row + 1 of forced_set and forced_row of later sets up to forced_last
  int          forced_set;
  int          forced_row;
  int          forced_last;
  int          fault_low;
  int          fault_high;
  int          fault_after;         // read-backs that begin this many bits after the fault may fail
  int          play_start;
  int          play_count;
  int          tape_end;
  real         play_time0;

  // HOST STATE
  bit          ready_seen;
  bit          valid_seen;
  logic [15:0] data_seen;
  int          host_edges_up;
  bit          host_restart;
  int          words_accepted;
  bit          write_busy;
  int          sets_filled;
  bit          drain_on;
  int          drain_stall_rate;
  logic [15:0] drained [$];
  real         drained_set_end [$];
  int          read_status_sets [$];
  int          read_status_erasures [$];
  bit          read_status_bad [$];
  bit          read_irq_bad [$];

  // COMMON CHECKS

  task automatic finish_test();
    if (finished) return;
    finished = 1;
    if (rewrites_placed > 0) $display("rewrites placed %0d, judged against their slot's assignment window %0d", rewrites_placed, placements_judged);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR %0.1f ns: %s", $realtime, message);
    if (errors == 200) finish_test();
  endtask

  function automatic int unsigned random_next();
    seed_state = seed_state ^ (seed_state << 13);
    seed_state = seed_state ^ (seed_state >> 17);
    seed_state = seed_state ^ (seed_state << 5);
    return seed_state;
  endfunction

  function automatic int random_below(int limit);
    int unsigned value;
    value = random_next();
    return int'(value % limit);
  endfunction


  // CLOCKS
  initial begin
    core_clk = 1'b0;
    core_period = 8.695;
    void'($value$plusargs("period_ns=%f", core_period));
    core_half = $itor($rtoi(core_period * 500.0 + 0.5)) / 1000.0;
    core_period = 2.0 * core_half;
    #0.5;
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    host_clk = 1'b0;
    #3.1;
    forever #10.0 host_clk = ~host_clk;
  end

  initial begin
    rl_clk = 1'b0;
    rl_half = 8.333;
    rl_running = 1'b1;
    #1.7;
    forever begin
      if (rl_running) begin
        #(rl_half) rl_clk = 1'b1;
        #(rl_half) rl_clk = 1'b0;
      end else begin
        #(rl_half);
      end
    end
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_host(input int cycles);
    repeat (cycles) @(posedge host_clk);
  endtask

  task automatic wait_ns(input real delay);
    #(delay);
  endtask

  // rl_clk at the write-lane bit rate, for read-while-write
  task automatic rl_write_rate();
    rl_half = 2.0 * core_half;
  endtask

  // SPI MASTER (mode 0, sck = core / 12)
  task automatic spi_frame(input bit write, input logic [6:0] address, input logic [31:0] write_data,
                           output logic [31:0] read_data);
    logic [39:0] shift_out;
    while (spi_lock) @(posedge core_clk);
    spi_lock = 1'b1;
    shift_out = {write, address, write_data};
    read_data = '0;
    spi_cs_n = 1'b0;
    for (int i = 0; i < frame_bits; i++) begin
      spi_mosi = shift_out[39 - i];
      #(spi_half);
      if (i >= 8) read_data[39 - i] = spi_miso;
      spi_sck = 1'b1;
      if (i == frame_bits - 1) begin
        spi_last_rise = $realtime;
        -> spi_frame_applied;
      end
      #(spi_half);
      spi_sck = 1'b0;
    end
    #(spi_half);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(10.0 * core_period);
    if (spi_miso !== 1'b0) fail($sformatf("spi_miso %b with spi_cs_n high", spi_miso));
    spi_lock = 1'b0;
  endtask

  // A frame of `length` sck cycles, cut short or run on past bit 40 with
  // extra_level on spi_mosi.
  task automatic spi_frame_length(input bit write, input logic [6:0] address, input logic [31:0] write_data,
                                  input int length, input bit extra_level);
    logic [39:0] shift_out;
    while (spi_lock) @(posedge core_clk);
    spi_lock = 1'b1;
    shift_out = {write, address, write_data};
    spi_cs_n = 1'b0;
    for (int i = 0; i < length; i++) begin
      spi_mosi = (i < 40) ? shift_out[39 - i] : extra_level;
      #(spi_half);
      spi_sck = 1'b1;
      #(spi_half);
      spi_sck = 1'b0;
    end
    #(spi_half);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(10.0 * core_period);
    if (spi_miso !== 1'b0) fail($sformatf("spi_miso %b with spi_cs_n high after a frame of %0d bits", spi_miso, length));
    spi_lock = 1'b0;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] value);
    logic [31:0] unused;
    spi_frame(1'b1, address, value, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] value);
    spi_frame(1'b0, address, 32'h0, value);
  endtask

  task automatic expect_reg(input logic [6:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] got;
    spi_read(address, got);
    if ((got & mask) !== (value & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, got, value, mask));
  endtask

  // Poll a register until (value & mask) == want; a time-out is an error.
  task automatic poll_reg(input logic [6:0] address, input logic [31:0] mask, input logic [31:0] want,
                          input int timeout_cycles, input string what, output logic [31:0] last);
    real limit;
    limit = $realtime + timeout_cycles * core_period;
    spi_read(address, last);
    while ((last & mask) !== want) begin
      if ($realtime > limit) begin
        fail($sformatf("%s: register 0x%02h stays 0x%08h (mask 0x%08h, want 0x%08h)",
                       what, address, last, mask, want));
        return;
      end
      wait_core(200);
      spi_read(address, last);
    end
  endtask

  // RESETS
  // A core reset drops the slot grid and the partly seen codewords, and
  // the wl_clk period across it is not judged.
  task automatic drive_core_reset(input bit level);
    core_rst_n = level;
    core_reset_change = $realtime;
    if (!level) grid_start = -1;
  endtask

  task automatic power_on();
    drive_core_reset(1'b0);
    host_rst_n = 1'b0;
    rl_rst_n = 1'b0;
    wait_host(8);
    #(3.3);
    drive_core_reset(1'b1);
    host_rst_n = 1'b1;
    rl_rst_n = 1'b1;
    wait_host(6);
    wait_core(20);
  endtask

  // REFERENCE SELF-CHECK
  // The vectors come from the Python model, so the bench's own encoder and
  // CRC are held to the same definition as the design's.
  task automatic check_reference();
    byte_t vectors [768];
    byte_t message [112];
    byte_t parity [8];
    byte_t column [54];
    byte_t column_parity [10];
    logic [15:0] crc;
    for (int i = 0; i < 768; i++) vectors[i] = 8'hxx;
    $readmemh("tests/cases/top/reference.hex", vectors);
    for (int v = 0; v < reference_vectors; v++) begin
      int base = v * 192;
      if ($isunknown(vectors[base + 191])) begin
        fail("reference vectors missing (tests/cases/top/reference.hex)");
        return;
      end
      crc = crc16(vectors[base + 2], vectors[base + 3], vectors[base + 4], vectors[base + 5]);
      if (vectors[base] != 8'hE2 || vectors[base + 1] != 8'h5B || crc != {vectors[base + 6], vectors[base + 7]})
        fail($sformatf("bench reference: header CRC of vector %0d differs from the model", v));
      for (int i = 0; i < 112; i++) message[i] = vectors[base + 8 + i];
      c1_parity(message, parity);
      for (int i = 0; i < 8; i++)
        if (parity[i] != vectors[base + 120 + i])
          fail($sformatf("bench reference: C1 parity byte %0d of vector %0d differs from the model", i, v));
      for (int i = 0; i < 54; i++) column[i] = vectors[base + 128 + i];
      c2_parity(column, column_parity);
      for (int i = 0; i < 10; i++)
        if (column_parity[i] != vectors[base + 182 + i])
          fail($sformatf("bench reference: C2 parity byte %0d of vector %0d differs from the model", i, v));
    end
  endtask

  // EXPECTED SETS
  function automatic int entry_of(int set_number);
    return set_number % SET_ENTRIES;
  endfunction

  task automatic register_set(input int set_number, input int epoch);
    int entry;
    logic [15:0] word;
    byte_t column [54];
    byte_t column_parity [10];
    byte_t message [112];
    byte_t parity [8];
    entry = entry_of(set_number);
    expected_tag[entry] = set_number;
    expected_epoch[entry] = epoch;
    for (int i = 0; i < WORDS; i++) begin
      word = host_word(epoch, set_number, i);
      expected_rows[entry][i % 54][2 * (i / 54)] = word[15:8];
      expected_rows[entry][i % 54][2 * (i / 54) + 1] = word[7:0];
    end
    for (int c = 0; c < 112; c++) begin
      for (int r = 0; r < 54; r++) column[r] = expected_rows[entry][r][c];
      c2_parity(column, column_parity);
      for (int r = 0; r < 10; r++) expected_rows[entry][54 + r][c] = column_parity[r];
    end
    for (int r = 0; r < set_rows; r++) begin
      for (int c = 0; c < 112; c++) message[c] = expected_rows[entry][r][c];
      c1_parity(message, parity);
      for (int c = 0; c < 8; c++) expected_rows[entry][r][112 + c] = parity[c];
    end
    for (int r = 0; r < set_rows; r++) begin
      row_copies[entry][r] = 0;
      row_last[entry][r] = -1;
    end
    set_first_position[entry] = -1;
  endtask

  function automatic bit set_known(int set_number);
    return expected_tag[entry_of(set_number)] == set_number;
  endfunction

  task automatic queue_set_rows(input int set_number);
    for (int k = 0; k < 4; k++)
      for (int lane = 0; lane < lanes; lane++) begin
        stream_queue_set.push_back(set_number);
        stream_queue_row.push_back(16 * k + ((lane - set_number) % 16 + 16) % 16);
      end
  endtask

  function automatic int queue_row(int set_number, int position);
    return 16 * (position / 16) + ((position % 16 - set_number) % 16 + 16) % 16;
  endfunction

  // Codeword bytes of a row as the design must send it.
  task automatic build_codeword(input int set_number, input int row, input bit rewrite, input logic [7:0] pass_number,
                                output byte_t codeword [128]);
    logic [15:0] crc;
    int entry;
    entry = entry_of(set_number);
    codeword[0] = 8'hE2;
    codeword[1] = 8'h5B;
    codeword[2] = set_number[15:8];
    codeword[3] = set_number[7:0];
    codeword[4] = {rewrite, 1'b0, row[5:0]};
    codeword[5] = pass_number;
    crc = crc16(codeword[2], codeword[3], codeword[4], codeword[5]);
    codeword[6] = crc[15:8];
    codeword[7] = crc[7:0];
    for (int i = 0; i < 120; i++) codeword[8 + i] = expected_rows[entry][row][i];
  endtask

  // An old recording: same numbers, another pass, other data with valid parity.
  task automatic build_old_codeword(input int set_number, input int row, input bit rewrite, output byte_t codeword [128]);
    byte_t message [112];
    byte_t parity [8];
    logic [15:0] crc;
    codeword[0] = 8'hE2;
    codeword[1] = 8'h5B;
    codeword[2] = set_number[15:8];
    codeword[3] = set_number[7:0];
    codeword[4] = {rewrite, 1'b0, row[5:0]};
    codeword[5] = old_pass;
    crc = crc16(codeword[2], codeword[3], codeword[4], codeword[5]);
    codeword[6] = crc[15:8];
    codeword[7] = crc[7:0];
    for (int i = 0; i < 112; i++) message[i] = byte_t'(random_next());
    c1_parity(message, parity);
    for (int i = 0; i < 112; i++) codeword[8 + i] = message[i];
    for (int i = 0; i < 8; i++) codeword[120 + i] = parity[i];
  endtask

  // CHANNEL ERROR PLAN
  function automatic int forced_errors(int set_number, int row, bit rewrite);
    case (forced_mode)
      1: if (!rewrite && row == (set_number * 23 + 5) % 64) return (set_number % 2) ? 6 : 3;
      2: if (!rewrite && (row == 48 + (set_number * 5) % 16 || row == 48 + (set_number * 5 + 7) % 16)) return 6;
      3: if (set_number == forced_set && row == forced_row) return 6;
      4: if (!rewrite && row == forced_row) return 6;
      5: if (!rewrite && row == 48 + (set_number * 5) % 16) return 6;
      6: if (!rewrite && (set_number == forced_set ? row == forced_row : row == 48 + (set_number * 5) % 16)) return 6;
      7: if (!rewrite && set_number >= forced_set && set_number <= forced_last
             && row == queue_row(set_number, (set_number == forced_set) ? forced_row + 1 : forced_row)) return 9;
      default: ;
    endcase
    return -1;
  endfunction

  // Decide the fate of the codewords that start this slot, once their
  // numbers are known (bit 39), before their body reaches the tape.
  task automatic plan_slot_errors();
    int set_number;
    int row;
    bit rewrite;
    int count;
    int index;
    int read_begin;
    for (int lane = 0; lane < lanes; lane++) begin
      lane_errors[lane] = 0;
      lane_status[lane] = EXPECT_PASS;
      lane_old[lane] = 1'b0;
      lane_unread[lane] = read_silent[lane] || read_noise[lane];
      if (lane_bytes[lane][0] != 8'hE2 || lane_bytes[lane][1] != 8'h5B) continue;
      set_number = {lane_bytes[lane][2], lane_bytes[lane][3]};
      row = lane_bytes[lane][4][5:0];
      rewrite = lane_bytes[lane][4][7];
      if (dead_head[lane] || (set_number == old_copy_set && row == old_copy_row && !rewrite)) begin
        build_old_codeword(set_number, row, rewrite, replace_bytes[lane]);
        replace_on[lane] = 1'b1;
        lane_old[lane] = 1'b1;
        lane_status[lane] = EXPECT_FAIL;
        continue;
      end
      count = forced_errors(set_number, row, rewrite);
      if (count < 0) count = (random_below(256) < random_error_rate) ? 1 + random_below(random_error_max) : 0;
      for (int e = 0; e < count; e++) begin
        do index = 8 + random_below(120); while (flip_mask[lane][index] != 8'h00);
        flip_mask[lane][index] = byte_t'(1 + random_below(255));
      end
      lane_errors[lane] = count;
      if (count > c1_threshold) lane_status[lane] = EXPECT_FAIL;
      if (read_silent[lane] || read_noise[lane]) lane_status[lane] = EXPECT_FAIL;
      read_begin = current_slot_start + gap_bits + skew_bits[lane];
      if (lane_status[lane] == EXPECT_PASS && near_fault(read_begin)) lane_status[lane] = EXPECT_ANY;
    end
  endtask

  // A read-back that starts at read_begin (a tape bit) and its decode.
  function automatic bit near_fault(int read_begin);
    return read_begin + 1024 + 2300 >= fault_low && read_begin - fault_after <= fault_high;
  endfunction

  // Faults that start later (rl_clk stop, lane reset) reach back to copies
  // already written whose read-back overlaps them.
  task automatic declare_fault(input int low, input int high, input int after = 600);
    fault_low = low;
    fault_high = high;
    fault_after = after;
    foreach (copies[i])
      if (copies[i].status == EXPECT_PASS && near_fault(copies[i].tape_start + gap_bits + skew_bits[copies[i].lane]))
        copies[i].status = EXPECT_ANY;
  endtask

  // WRITE-LANE MONITOR

  // REWRITE PLACEMENT
  // Times are core cycles on the write lanes' count, two for each tape bit.
  localparam int C1_WRITE_CYCLES = 78;    // last byte after the codeword's end or the last byte before
  localparam int C1_VERDICT_CYCLES = 82;  // verdict after the last byte
  localparam int C1_ORDER_CYCLES = 32;    // codewords ending this close may be taken either way
  localparam int TIMEOUT_SLACK = 256;     // a timed-out row counts as failed by then
  localparam int ASSIGN_FIRST = 208;      // a slot's assignment window, before its start
  localparam int ASSIGN_LOAD = 128;

  function automatic int timeout_cycle(copy_t copy);
    return 2 * (copy.tape_start + 1024) + verify_timeout;
  endfunction

  // The chip samples a codeword's last bit one bit after the bench drives it.
  function automatic int read_end_cycle(copy_t copy);
    return 2 * (copy.tape_start + 1024 + gap_bits + skew_bits[copy.lane]) + 2;
  endfunction

  // Latest verdict of a copy read back. The queue takes every copy that ends
  // on the read lanes up to C1_ORDER_CYCLES after this one, old recordings
  // included, because a copy too many only delays the bound.
  function automatic int verdict_latest(copy_t failed);
    int ends [$];
    int limit;
    int last_byte;
    limit = read_end_cycle(failed) + C1_ORDER_CYCLES;
    foreach (copies[i])
      if (!copies[i].unread && read_end_cycle(copies[i]) <= limit) ends.push_back(read_end_cycle(copies[i]));
    ends.sort();
    last_byte = 0;
    foreach (ends[i]) last_byte = ((ends[i] > last_byte) ? ends[i] : last_byte) + C1_WRITE_CYCLES;
    return last_byte + C1_VERDICT_CYCLES;
  endfunction

  // A row fails by its verdict, or by the verify timeout when its copy gets
  // no verdict, may pass, or is decoded near a fault.
  function automatic int failure_latest(copy_t failed);
    int latest;
    int verdict;
    latest = timeout_cycle(failed) + TIMEOUT_SLACK;
    if (failed.status == EXPECT_FAIL && !failed.old && !failed.unread
        && !near_fault(failed.tape_start + gap_bits + skew_bits[failed.lane])) begin
      verdict = verdict_latest(failed);
      if (verdict < latest) latest = verdict;
    end
    return latest;
  endfunction

  function automatic bit failed_before_window(copy_t failed, int slot_start);
    return failure_latest(failed) < 2 * slot_start - ASSIGN_FIRST;
  endfunction

  // Positions of lanes below up_to that could take the row: no rewrite in
  // them, and a lane that is neither the failed one nor dead.
  function automatic int open_positions(int kinds [16], int up_to, int failed_lane);
    int count;
    count = 0;
    for (int other = 0; other < up_to; other++)
      if (kinds[other] != 2 && other != failed_lane && !known_dead_lanes[other] && !maybe_dead_lanes[other])
        count++;
    return count;
  endfunction

  task automatic check_codeword(input int slot, input int lane);
    int set_number;
    int row;
    bit rewrite;
    int entry;
    int mismatches;
    int position;
    logic [15:0] crc;
    copy_t copy;
    copy_t previous;
    int passed_over;
    position = slot * 16 + lane;
    if (lane_bytes[lane][0] != 8'hE2 || lane_bytes[lane][1] != 8'h5B) begin
      fail($sformatf("lane %0d slot %0d: no sync mark (%02h%02h) at a slot start",
                     lane, slot, lane_bytes[lane][0], lane_bytes[lane][1]));
      return;
    end
    crc = crc16(lane_bytes[lane][2], lane_bytes[lane][3], lane_bytes[lane][4], lane_bytes[lane][5]);
    if (crc != {lane_bytes[lane][6], lane_bytes[lane][7]}) begin
      fail($sformatf("lane %0d slot %0d: header CRC %02h%02h, expected %04h",
                     lane, slot, lane_bytes[lane][6], lane_bytes[lane][7], crc));
      return;
    end
    set_number = {lane_bytes[lane][2], lane_bytes[lane][3]};
    row = lane_bytes[lane][4][5:0];
    rewrite = lane_bytes[lane][4][7];
    if (lane_bytes[lane][4][6] !== 1'b0) fail($sformatf("lane %0d slot %0d: header H4 bit 6 set", lane, slot));
    if (lane_bytes[lane][5] != current_pass)
      fail($sformatf("lane %0d slot %0d: pass %0d in header, PASS is %0d", lane, slot, lane_bytes[lane][5], current_pass));
    if (!set_known(set_number)) begin
      fail($sformatf("lane %0d slot %0d: set %0d row %0d was never written (stale or corrupt)", lane, slot, set_number, row));
      return;
    end
    entry = entry_of(set_number);
    mismatches = 0;
    for (int i = 0; i < 120; i++)
      if (lane_bytes[lane][8 + i] != expected_rows[entry][row][i]) mismatches++;
    if (mismatches != 0)
      fail($sformatf("lane %0d slot %0d: set %0d row %0d rewrite %0d has %0d wrong bytes (first data byte %02h, expected %02h)",
                     lane, slot, set_number, row, rewrite, mismatches, lane_bytes[lane][8], expected_rows[entry][row][0]));

    if (!rewrite) begin
      if (stream_queue_set.size() == 0) begin
        fail($sformatf("lane %0d slot %0d: set %0d row %0d sent but no set is complete", lane, slot, set_number, row));
      end else if (stream_queue_set[0] != set_number || stream_queue_row[0] != row) begin
        fail($sformatf("lane %0d slot %0d: set %0d row %0d out of order, expected set %0d row %0d",
                       lane, slot, set_number, row, stream_queue_set[0], stream_queue_row[0]));
        void'(stream_queue_set.pop_front());
        void'(stream_queue_row.pop_front());
      end else begin
        void'(stream_queue_set.pop_front());
        void'(stream_queue_row.pop_front());
      end
      if (row_copies[entry][row] != 0)
        fail($sformatf("lane %0d slot %0d: set %0d row %0d sent twice without the rewrite flag", lane, slot, set_number, row));
      if (set_first_position[entry] < 0) begin
        set_first_position[entry] = position;
        sets_streamed.push_back(set_number);
      end
      last_original_position = position;
      slot_kinds[lane] = 1;
    end else begin
      rewrites_seen++;
      slot_kinds[lane] = 2;
      if (row_copies[entry][row] == 0) begin
        fail($sformatf("lane %0d slot %0d: rewrite of set %0d row %0d before its original", lane, slot, set_number, row));
      end else begin
        previous = copies[row_last[entry][row]];
        rewrites_placed++;
        if (previous.status == EXPECT_PASS)
          fail($sformatf("lane %0d slot %0d: rewrite of set %0d row %0d whose last copy (lane %0d slot %0d) must pass",
                         lane, slot, set_number, row, previous.lane, previous.slot));
        if (row_copies[entry][row] > rewrite_limit)
          fail($sformatf("lane %0d slot %0d: set %0d row %0d rewritten more than the limit %0d",
                         lane, slot, set_number, row, rewrite_limit));
        if (previous.lane == lane)
          fail($sformatf("lane %0d slot %0d: set %0d row %0d rewritten on the lane that failed it", lane, slot, set_number, row));
        if (previous.old && 2 * current_slot_start - ASSIGN_LOAD < timeout_cycle(previous))
          fail($sformatf("lane %0d slot %0d: set %0d row %0d rewritten before the verify timeout of its old recording", lane, slot, set_number, row));
        if (known_dead_lanes[lane] && slot >= known_dead_slot)
          fail($sformatf("lane %0d slot %0d: rewrite of set %0d row %0d on a dead lane", lane, slot, set_number, row));

        // Rewrites go first. A row that failed before the slot's assignment
        // window takes its first position that can take the row, and one that
        // failed before the window of the slot before takes a position there.
        if (failed_before_window(previous, current_slot_start)) begin
          placements_judged++;
          passed_over = open_positions(slot_kinds, lane, previous.lane);
          if (passed_over > 0)
            fail($sformatf("lane %0d slot %0d: rewrite of set %0d row %0d (failed on lane %0d in slot %0d) placed behind %0d positions that could take it",
                           lane, slot, set_number, row, previous.lane, previous.slot, passed_over));
          if (last_slot_start == current_slot_start - 1024 && failed_before_window(previous, last_slot_start)) begin
            passed_over = open_positions(last_slot_kinds, lanes, previous.lane);
            if (passed_over > 0)
              fail($sformatf("lane %0d slot %0d: rewrite of set %0d row %0d (failed on lane %0d in slot %0d) a slot late, %0d positions of the slot before could take it",
                             lane, slot, set_number, row, previous.lane, previous.slot, passed_over));
          end
        end
      end
    end

    copy.set_number = set_number;
    copy.row = row;
    copy.rewrite = rewrite;
    copy.lane = lane;
    copy.slot = slot;
    copy.tape_start = current_slot_start;
    copy.errors = lane_errors[lane];
    copy.status = lane_status[lane];
    copy.old = lane_old[lane];
    copy.unread = lane_unread[lane];
    copies.push_back(copy);
    row_copies[entry][row]++;
    row_last[entry][row] = copies.size() - 1;
  endtask

  task automatic end_of_slot(input int slot);
    bit empty;
    slot_was_empty = 1'b1;
    for (int lane = 0; lane < lanes; lane++) begin
      empty = 1'b1;
      for (int i = 0; i < 128; i++) if (lane_bytes[lane][i] != 8'h00) empty = 1'b0;
      slot_kinds[lane] = 0;
      if (empty) begin
        empty_positions.push_back(slot * 16 + lane);
      end else begin
        slot_was_empty = 1'b0;
        if (first_position < 0) first_position = slot * 16 + lane;
        check_codeword(slot, lane);
      end
    end
    last_slot_kinds = slot_kinds;
    last_slot_start = current_slot_start;
  endtask

  // Every bit the chip writes goes on the tape, with the planned damage.
  always @(posedge wl_clk) begin
    logic [15:0] bits;
    logic [15:0] stored;
    int bit_index;
    bits = wl_data;
    stored = bits;
    if (monitor_on && core_rst_n === 1'b1) begin
      if (grid_start < 0 && bits != 16'h0000 && !$isunknown(bits)) grid_start = wl_count;
      if (grid_start >= 0) begin
        bit_index = (wl_count - grid_start) % 1024;
        if (bit_index == 0) current_slot_start = wl_count;
        if (bit_index == 0)
          for (int lane = 0; lane < lanes; lane++) begin
            replace_on[lane] = 1'b0;
            for (int i = 0; i < 128; i++) begin
              flip_mask[lane][i] = 8'h00;
              lane_bytes[lane][i] = 8'h00;
            end
          end
        for (int lane = 0; lane < lanes; lane++) begin
          lane_bytes[lane][bit_index / 8] = {lane_bytes[lane][bit_index / 8][6:0], bits[lane] === 1'b1};
          if (replace_on[lane])
            stored[lane] = replace_bytes[lane][bit_index / 8][7 - bit_index % 8];
          else
            stored[lane] = bits[lane] ^ flip_mask[lane][bit_index / 8][7 - bit_index % 8];
        end
        if (bit_index == 39) plan_slot_errors();
        // A wholly empty slot drops the grid, which is found again at the
        // next sync mark, so idle time between sessions needs no rule.
        if (bit_index == 1023) begin
          end_of_slot(slot_counter);
          slot_counter++;
          if (slot_was_empty) grid_start = -1;
        end
      end
    end
    if (wl_count < TAPE_BITS) tape[wl_count] = stored;
    wl_count++;
  end


  // LANE CLOCK EDGES
  int          rl_edges = 0;

  always @(posedge rl_clk) rl_edges = (rl_rst_n === 1'b1) ? rl_edges + 1 : 0;

  // READ LANES
  always @(posedge rl_clk) begin
    logic [15:0] next;
    int cursor;
    int index;
    cursor = channel_playback ? play_start + play_count : wl_count;
    for (int track = 0; track < lanes; track++) begin
      index = cursor - gap_bits - skew_bits[track];
      next[track] = (index >= 0 && index < TAPE_BITS && index < tape_end) ? tape[index][track] : 1'b0;
      if (read_silent[track]) next[track] = 1'b0;
      if (read_noise[track]) next[track] = random_next() & 1;
    end
    if (channel_playback) play_count++;
    #(3.0);
    rl_data = next;
  end

  // WL PHASE
  // wl_data may change only half a core period after a rising wl_clk edge.
  always @(posedge wl_clk) begin
    if (core_rst_n === 1'b1 && test_mode === 1'b0 && wl_rise_time > core_reset_change) begin
      if ($realtime - wl_rise_time > 2.0 * core_period + 0.01 || $realtime - wl_rise_time < 2.0 * core_period - 0.01)
        if (phase_errors++ < 5) fail($sformatf("wl_clk period %.3f ns, expected %.3f", $realtime - wl_rise_time, 2.0 * core_period));
    end
    wl_rise_time = $realtime;
  end

  always @(wl_data) begin
    real delta;
    wl_changes++;
    delta = $realtime - wl_rise_time;
    if (core_rst_n === 1'b1 && test_mode == 1'b0 && wl_rise_time > core_reset_change)
      if (delta < core_half - 0.01 || delta > core_half + 0.01)
        if (phase_errors++ < 5)
          fail($sformatf("wl_data changed %.3f ns after wl_clk rose, expected %.3f", delta, core_half));
  end

  // HOST PORT SAMPLING
  // Pins are sampled half a nanosecond before each rising host_clk edge, so
  // a transfer is judged on exactly what the edge sees.
  initial begin
    host_edges_up = 0;
    forever begin
      @(posedge host_clk);
      if (core_rst_n && host_rst_n) host_edges_up++;
      else host_edges_up = 0;
      #19.5;
      ready_seen = host_ready === 1'b1;
      valid_seen = host_valid === 1'b1;
      data_seen = host_data;
      if (!(core_rst_n && host_rst_n) || host_edges_up < 2) begin
        if (bench_valid_oe && ready_seen)
          fail("host_ready high while the host FIFO crossing is in reset or within two cycles of its release");
        if (bench_ready_oe && valid_seen)
          fail("host_valid high while the host FIFO crossing is in reset or within two cycles of its release");
      end
    end
  end

  // HOST WRITER
  // Sends sets back to back at full rate. A host reset restarts the set
  // being filled, with new data, so a stale word cannot pass unnoticed.
  int          write_first;
  int          write_count;
  bit          write_request;
  bit          writer_active;

  task automatic start_host_writer(input int first_set, input int count);
    while (writer_active) @(posedge host_clk);
    write_first = first_set;
    write_count = count;
    write_busy = 1'b1;
    writer_active = 1'b1;
    write_request = 1'b1;
  endtask

  task automatic stop_host_writer();
    write_busy = 1'b0;
    while (writer_active) @(posedge host_clk);
  endtask

  initial begin
    int index;
    int set_number;
    write_request = 1'b0;
    writer_active = 1'b0;
    forever begin
      wait (write_request);
      write_request = 1'b0;
      for (int k = 0; k < write_count && write_busy; k++) begin
        set_number = write_first + k;
        register_set(set_number, data_epoch);
        index = 0;
        bench_valid = 1'b0;
        while (index < WORDS && write_busy) begin
          @(posedge host_clk);
          if (bench_valid && ready_seen && core_rst_n && host_rst_n) begin
            index++;
            words_accepted++;
          end
          if (host_restart) begin
            host_restart = 1'b0;
            data_epoch++;
            register_set(set_number, data_epoch);
            index = 0;
          end
          #(2.0);
          if (index < WORDS && write_busy) begin
            bench_valid = 1'b1;
            bench_data = host_word(data_epoch, set_number, index);
          end else begin
            bench_valid = 1'b0;
          end
        end
        if (index == WORDS) begin
          queue_set_rows(set_number);
          sets_filled++;
        end
      end
      bench_valid = 1'b0;
      write_busy = 1'b0;
      writer_active = 1'b0;
    end
  end

  // HOST READER
  // Drains in read direction; words are kept and split into sets at the end.
  initial begin
    drain_on = 1'b0;
    forever begin
      @(posedge host_clk);
      if (drain_on && bench_ready_oe) begin
        if (bench_ready && valid_seen && core_rst_n && host_rst_n) begin
          drained.push_back(data_seen);
          if (drained.size() % WORDS == 0) drained_set_end.push_back($realtime);
        end
        #(2.0);
        bench_ready = (drain_stall_rate == 0) || (random_below(256) >= drain_stall_rate);
        if (drain_stall_rate >= 256) bench_ready = 1'b0;
      end
    end
  end

  task automatic bus_sample(output logic [17:0] chip_drives, output logic [17:0] contention);
    logic [17:0] low_value;
    logic [17:0] high_value;
    logic [17:0] bench_drives;
    logic [17:0] bench_levels;
    bench_drives = {{16{bench_data_oe}}, bench_valid_oe, bench_ready_oe};
    bench_levels = {bench_data, bench_valid, bench_ready};
    probe_value = '0;
    #(0.01);
    low_value = {host_data, host_valid, host_ready};
    probe_value = '1;
    #(0.01);
    high_value = {host_data, host_valid, host_ready};
    probe_value = '0;
    chip_drives = ~(low_value ^ high_value) & ~bench_drives;
    contention = bench_drives & (low_value ^ bench_levels);
  endtask

  // TURNAROUND
  // The bench takes the pins of the new direction at the seventh rising
  // host_clk edge after the write's 40th sck edge, the earliest time allowed.
  task automatic host_to_read_direction();
    @(posedge host_clk);
    #(2.0);
    bench_data_oe = 1'b0;
    bench_valid_oe = 1'b0;
    bench_valid = 1'b0;
    fork
      spi_write(REG_CTRL, 32'h4);
      begin
        @(spi_frame_applied);
        wait_host_edge_after_write(7);
        take_pins(18'h00001);
        bench_ready = 1'b0;
        bench_ready_oe = 1'b1;
      end
    join
  endtask

  task automatic host_to_write_direction();
    @(posedge host_clk);
    #(2.0);
    bench_ready_oe = 1'b0;
    fork
      spi_write(REG_CTRL, 32'h0);
      begin
        @(spi_frame_applied);
        wait_host_edge_after_write(7);
        take_pins(18'h3FFFE);
        bench_valid = 1'b0;
        bench_valid_oe = 1'b1;
        bench_data_oe = 1'b1;
      end
    join
  endtask

  // Half a nanosecond past the n-th rising host_clk edge after the SPI write
  // completes (its 40th rising sck edge); host_clk rises at 13.1 + 20k ns.
  task automatic wait_host_edge_after_write(input int edge_count);
    real edge_time;
    edge_time = 13.1 + 20.0 * ($floor((spi_last_rise - 13.1) / 20.0) + edge_count);
    if (edge_time + 0.5 > $realtime) #(edge_time + 0.5 - $realtime);
  endtask

  // Just before the bench takes pins, the chip must have released them.
  task automatic take_pins(input logic [17:0] pins);
    logic [17:0] chip_drives;
    logic [17:0] contention;
    bus_sample(chip_drives, contention);
    if ((chip_drives & pins) != 0)
      fail($sformatf("chip still drives pins 0x%05h at the seventh host_clk edge after the direction change", chip_drives & pins));
    #(0.5);
  endtask

  // WRITE SESSION
  task automatic start_write(input int set_start, input logic [7:0] pass_number);
    logic [31:0] status;
    spi_write(REG_SET_START, set_start);
    spi_write(REG_PASS, pass_number);
    current_pass = pass_number;
    monitor_on = 1'b1;
    spi_write(REG_CTRL, 32'h1);
    poll_reg(REG_STATUS, 32'h7, 32'h1, 2000, "write mode entry", status);
  endtask

  // Waits until the chip reports `count` released sets in WRITE_STATS.
  task automatic wait_released(input int count, input int timeout_cycles);
    logic [31:0] stats;
    poll_reg(REG_WRITE_STATS, 32'hFFFF_0000, count << 16, timeout_cycles, "sets released", stats);
  endtask

  // End-of-write checks: every row that had to fail got its rewrites. Also
  // counts the rows that must be, or may be, at the rewrite limit.
  task automatic check_rows_done(input int first_set, input int count, output int logged_expected,
                                 output int logged_possible);
    copy_t last;
    int entry;
    logged_expected = 0;
    logged_possible = 0;
    for (int s = first_set; s < first_set + count; s++) begin
      entry = entry_of(s);
      if (!set_known(s)) continue;
      for (int r = 0; r < set_rows; r++) begin
        if (row_copies[entry][r] == 0) begin
          fail($sformatf("set %0d row %0d never sent", s, r));
          continue;
        end
        last = copies[row_last[entry][r]];
        if (last.status == EXPECT_FAIL) begin
          if (row_copies[entry][r] == rewrite_limit + 1) logged_expected++;
          else fail($sformatf("set %0d row %0d failed (lane %0d slot %0d) and was not rewritten", s, r, last.lane, last.slot));
        end else if (last.status == EXPECT_ANY && row_copies[entry][r] == rewrite_limit + 1) begin
          logged_possible++;
        end
      end
    end
  endtask

  task automatic check_no_gap();
    foreach (empty_positions[i])
      if (empty_positions[i] > first_position && empty_positions[i] < last_original_position)
        fail($sformatf("empty position %0d (slot %0d lane %0d) while rows were queued",
                       empty_positions[i], empty_positions[i] / 16, empty_positions[i] % 16));
  endtask

  task automatic check_fail_log(input int expected_low, input int expected_high);
    logic [31:0] entry;
    int found;
    found = 0;
    for (int i = 0; i < 9; i++) begin
      spi_read(REG_FAIL_LOG, entry);
      if (!entry[31]) break;
      found++;
      if (!set_known(entry[23:8]))
        fail($sformatf("FAIL_LOG names set %0d, never written", entry[23:8]));
      else if (row_copies[entry_of(entry[23:8])][entry[5:0]] != rewrite_limit + 1)
        fail($sformatf("FAIL_LOG names set %0d row %0d, sent %0d times", entry[23:8], entry[5:0],
                       row_copies[entry_of(entry[23:8])][entry[5:0]]));
    end
    if (found < expected_low || found > expected_high)
      fail($sformatf("FAIL_LOG held %0d entries, expected %0d to %0d", found, expected_low, expected_high));
  endtask

  // TAPE PLAYBACK
  task automatic start_playback(input int first_index, input real lane_half);
    rl_half = lane_half;
    play_start = first_index;
    play_count = 0;
    play_time0 = $realtime;
    channel_playback = 1'b1;
  endtask

  // Extra byte errors on tape before it is read back.
  task automatic damage_tape(input int rate, input int max_total);
    int index;
    int count;
    int bit_base;
    logic [7:0] mask;
    bit used [128];
    foreach (copies[i]) begin
      if (copies[i].old || copies[i].errors > 4) continue;
      if (random_below(256) >= rate) continue;
      count = 1 + random_below(max_total);
      if (copies[i].errors + count > 4) count = 4 - copies[i].errors;
      for (int b = 0; b < 128; b++) used[b] = 1'b0;
      for (int e = 0; e < count; e++) begin
        do index = 8 + random_below(120); while (used[index]);
        used[index] = 1'b1;
        mask = byte_t'(1 + random_below(255));
        bit_base = copies[i].tape_start + index * 8;
        for (int b = 0; b < 8; b++) tape[bit_base + b][copies[i].lane] ^= mask[7 - b];
      end
      copies[i].errors += count;
    end
  endtask

  // Byte errors beyond C1 in one copy on tape.
  task automatic spoil_copy(input int index, input int count);
    int position;
    logic [7:0] mask;
    bit used [128];
    for (int b = 0; b < 128; b++) used[b] = 1'b0;
    for (int e = 0; e < count; e++) begin
      do position = 8 + random_below(120); while (used[position]);
      used[position] = 1'b1;
      mask = byte_t'(1 + random_below(255));
      for (int b = 0; b < 8; b++) tape[copies[index].tape_start + position * 8 + b][copies[index].lane] ^= mask[7 - b];
    end
    copies[index].errors += count;
  endtask

  // Tape written by the bench itself: sets in nominal rotation, no rewrites,
  // with gap_slots of blank tape between sets.
  task automatic generate_tape(input int first_set, input int count, input logic [7:0] pass_number, input int base,
                               input int gap_slots = 0);
    byte_t codeword [128];
    int position;
    int start;
    copy_t copy;
    for (int i = 0; i < TAPE_BITS; i++) tape[i] = 16'h0;
    copies.delete();
    for (int k = 0; k < count; k++) begin
      register_set(first_set + k, data_epoch);
      for (int row = 0; row < set_rows; row++) begin
        position = 64 * k + (row + first_set + k) % 16 + 16 * (row / 16);
        start = base + (position / 16 + k * gap_slots) * 1024;
        build_codeword(first_set + k, row, 1'b0, pass_number, codeword);
        for (int b = 0; b < 1024; b++) tape[start + b][position % 16] = codeword[b / 8][7 - b % 8];
        copy.set_number = first_set + k;
        copy.row = row;
        copy.rewrite = 1'b0;
        copy.lane = position % 16;
        copy.slot = position / 16;
        copy.tape_start = start;
        copy.errors = 0;
        copy.status = EXPECT_PASS;
        copy.old = 1'b0;
        copy.unread = 1'b0;
        copies.push_back(copy);
      end
    end
    tape_end = base + ((64 * count + 15) / 16 + (count - 1) * gap_slots) * 1024 + 4096;
  endtask

  // Rewrites one copy on tape as another codeword, bit for bit.
  task automatic overwrite_copy(input int index, input byte_t codeword [128]);
    for (int b = 0; b < 1024; b++) tape[copies[index].tape_start + b][copies[index].lane] = codeword[b / 8][7 - b % 8];
  endtask

  function automatic int copy_index(int set_number, int row);
    foreach (copies[i]) if (copies[i].set_number == set_number && copies[i].row == row) return i;
    return -1;
  endfunction

  // Arrival time (ns) of a copy's last bit in playback.
  function automatic real arrival_time(copy_t copy);
    return play_time0 + (copy.tape_start + 1024 + gap_bits + skew_bits[copy.lane] - play_start) * 2.0 * rl_half;
  endfunction

  function automatic bit good_on_read(copy_t copy, logic [15:0] lost);
    return !lost[copy.lane] && !copy.old && copy.errors <= 4;
  endfunction

  // Expected erasures of a set on read, judged at the pins: the deadline
  // runs from the verdict of the next set's first codeword, which follows
  // that codeword's arrival on the read lanes. A row is late when no good
  // copy of it arrives before that arrival plus READ_DEADLINE, and a late
  // row counts as a further row unless its first copy is on a lost track.
  // A codeword reaches C1 up to two slots of 117-cycle decodes after it
  // arrives, so a copy within that distance of the deadline may count
  // either way in the erasure range.
  task automatic expected_erasures(input int set_number, input logic [15:0] lost, input int deadline_cycles,
                                   output int low, output int high, output int further, output string near_rows);
    real next_first;
    real queue;
    real earliest;
    int first_lane;
    next_first = first_arrival(set_number + 1, lost);
    queue = (2 * 16 * 117 + 117) * core_period;
    low = 0;
    high = 0;
    further = 0;
    near_rows = "";
    for (int r = 0; r < set_rows; r++) begin
      earliest = 1.0e30;
      first_lane = -1;
      foreach (copies[i])
        if (copies[i].set_number == set_number && copies[i].row == r) begin
          if (first_lane < 0) first_lane = copies[i].lane;
          if (good_on_read(copies[i], lost) && arrival_time(copies[i]) < earliest) earliest = arrival_time(copies[i]);
        end
      if (earliest + queue >= next_first + deadline_cycles * core_period) high++;
      if (earliest > next_first + queue + deadline_cycles * core_period) low++;
      if (earliest >= next_first + deadline_cycles * core_period && !(first_lane >= 0 && lost[first_lane])) further++;
      if (earliest < 1.0e29 && earliest > next_first - 200.0 * core_period)
        near_rows = {near_rows, $sformatf(" %0d (%0d)", r, $rtoi((earliest - next_first) / core_period))};
    end
  endtask

  // Erasures of a set as the positions written predict them. A row is
  // erased when no good copy of it on a live track goes out by the slot
  // that carries the next set's first codeword; copies of later slots reach
  // C1 past the deadline. The set's originals span 64 + shift positions,
  // and the lost tracks hold on_lost of them.
  task automatic position_erasures(input int set_number, input logic [15:0] lost,
                                   output int predicted, output int on_lost, output int late, output int shift);
    int boundary_slot;
    int first;
    int last;
    int position;
    bit in_time;
    bit original_lost;
    boundary_slot = 1 << 30;
    first = 1 << 30;
    last = -1;
    foreach (copies[i])
      if (!copies[i].rewrite) begin
        position = copies[i].slot * 16 + copies[i].lane;
        if (copies[i].set_number == set_number + 1 && copies[i].slot < boundary_slot) boundary_slot = copies[i].slot;
        if (copies[i].set_number == set_number && position < first) first = position;
        if (copies[i].set_number == set_number && position > last) last = position;
      end
    shift = last - first + 1 - set_rows;
    predicted = 0;
    on_lost = 0;
    late = 0;
    for (int r = 0; r < set_rows; r++) begin
      in_time = 1'b0;
      original_lost = 1'b0;
      foreach (copies[i])
        if (copies[i].set_number == set_number && copies[i].row == r) begin
          if (!copies[i].rewrite && lost[copies[i].lane]) original_lost = 1'b1;
          if (good_on_read(copies[i], lost) && copies[i].slot <= boundary_slot) in_time = 1'b1;
        end
      if (original_lost) on_lost++;
      if (!in_time) begin
        predicted++;
        if (!original_lost) late++;
      end
    end
  endtask

  // READ-SIDE INTERRUPT WATCH
  // set_complete and set_corrected are told apart by switching IRQ_ENABLE
  // between them; each leg then times one edge of the irq pin. With
  // watch_overrun the overrun bit stays enabled until its first rise, which
  // IRQ_STATUS then tells apart from the awaited event.
  real         read_complete_time [$];
  real         read_corrected_time [$];
  real         overrun_time;
  bit          watch_overrun;
  bit          watch_set_bad;

  task automatic wait_read_event(input int irq_bit, input real limit, output bit seen, output real when);
    logic [31:0] status;
    seen = 1'b0;
    when = 0.0;
    forever begin
      spi_write(REG_IRQ_ENABLE, (1 << irq_bit) | ((watch_overrun && overrun_time < 0.0) ? (1 << IRQ_OVERRUN) : 0));
      while (irq !== 1'b1 && $realtime < limit) @(posedge core_clk);
      if (irq !== 1'b1) return;
      when = $realtime;
      if (!watch_overrun || overrun_time >= 0.0) begin
        seen = 1'b1;
        return;
      end
      spi_read(REG_IRQ_STATUS, status);
      if (status[IRQ_OVERRUN]) overrun_time = when;
      if (status[irq_bit]) begin
        seen = 1'b1;
        return;
      end
    end
  endtask

  task automatic watch_read_sets(input int count, input int required, input int timeout_cycles);
    real complete_time;
    real corrected_time;
    real limit;
    bit seen;
    logic [31:0] status;
    int cycles;
    for (int k = 0; k < count; k++) begin
      limit = $realtime + timeout_cycles * core_period;
      wait_read_event(IRQ_SET_COMPLETE, limit, seen, complete_time);
      if (!seen) begin
        if (k < required) fail($sformatf("no set_complete interrupt for read set %0d", k));
        spi_write(REG_IRQ_ENABLE, 0);
        return;
      end
      spi_write(REG_IRQ_STATUS, 1 << IRQ_SET_COMPLETE);
      wait_read_event(IRQ_SET_CORRECTED, limit + 20000.0 * core_period, seen, corrected_time);
      if (!seen) begin
        fail($sformatf("no set_corrected interrupt for read set %0d", k));
        spi_write(REG_IRQ_ENABLE, 0);
        return;
      end
      cycles = $rtoi((corrected_time - complete_time) / core_period + 0.5);
      if (cycles > figure_c2_cycles) figure_c2_cycles = cycles;
      spi_read(REG_READ_STATUS, status);
      if (!status[25]) fail("READ_STATUS not valid after set_corrected");
      read_status_sets.push_back(status[15:0]);
      read_status_erasures.push_back(status[20:16]);
      read_status_bad.push_back(status[24]);
      read_complete_time.push_back(complete_time);
      read_corrected_time.push_back(corrected_time);
      $display("read set %0d: erasures %0d bad %0d, C2 %0d cycles", status[15:0], status[20:16], status[24], cycles);
      if (watch_set_bad) begin
        spi_read(REG_IRQ_STATUS, status);
        read_irq_bad.push_back(status[IRQ_SET_BAD]);
      end
      spi_write(REG_IRQ_STATUS, (1 << IRQ_SET_CORRECTED) | (1 << IRQ_SET_BAD));
    end
    spi_write(REG_IRQ_ENABLE, 0);
  endtask

  // READ TIMELINE
  // C1 verdicts are not seen at the pins, so the deadline is judged from the
  // arrival of the next set's first codeword on the read lanes. Times are
  // core cycles from the start of playback.
  typedef struct {
    real   time_ns;
    string text;
  } timeline_event_t;

  function automatic int playback_cycle(real time_ns);
    return $rtoi((time_ns - play_time0) / core_period + 0.5);
  endfunction

  function automatic real first_arrival(int set_number, logic [15:0] lost);
    real first;
    first = 1.0e30;
    foreach (copies[i])
      if (copies[i].set_number == set_number && !lost[copies[i].lane] && !copies[i].old)
        if (arrival_time(copies[i]) < first) first = arrival_time(copies[i]);
    return first;
  endfunction

  // The read buffer of set s is next needed by set s+2: its first slot can
  // wait in the deskew buffer until its third slot starts to arrive, less
  // the 16 C1 decodes of 117 cycles that take the first slot.
  function automatic real buffer_needed(int set_number, logic [15:0] lost);
    int first_slot;
    real needed;
    real start;
    first_slot = 1 << 30;
    foreach (copies[i])
      if (copies[i].set_number == set_number + 2 && !copies[i].rewrite && copies[i].slot < first_slot)
        first_slot = copies[i].slot;
    needed = 1.0e30;
    foreach (copies[i])
      if (copies[i].slot == first_slot + 2 && !lost[copies[i].lane]) begin
        start = arrival_time(copies[i]) - 1024 * 2.0 * rl_half;
        if (start < needed) needed = start;
      end
    if (needed < 1.0e29) needed = needed - 16 * 117 * core_period;
    return needed;
  endfunction

  task automatic read_timeline(input int set_start, input int count, input logic [15:0] lost, input int deadline_cycles);
    timeline_event_t events [$];
    timeline_event_t event_entry;
    real next_first;
    real needed;
    int queue_cycles;
    int after;
    queue_cycles = 2 * 16 * 117 + 117;
    for (int k = 0; k < count && k < read_status_sets.size(); k++) begin
      next_first = first_arrival(set_start + k + 1, lost);
      if (next_first < 1.0e29) begin
        event_entry.time_ns = next_first;
        event_entry.text = $sformatf("set %0d first codeword on the read lanes", set_start + k + 1);
        events.push_back(event_entry);
        after = playback_cycle(read_complete_time[k]) - playback_cycle(next_first);
        event_entry.time_ns = read_complete_time[k];
        event_entry.text = $sformatf("set %0d set_complete, %0d cycles after set %0d first codeword (READ_DEADLINE %0d)",
                                     read_status_sets[k], after, set_start + k + 1, deadline_cycles);
        events.push_back(event_entry);
        // Rows are missing, so the deadline completes the set: not before
        // the next set's first codeword plus the deadline, and not after
        // that codeword's verdict behind two slots of decodes.
        if (read_status_erasures[k] > 0 && (after < deadline_cycles || after > deadline_cycles + queue_cycles))
          fail($sformatf("read set %0d completed %0d cycles after set %0d first codeword, expected %0d to %0d",
                         read_status_sets[k], after, set_start + k + 1, deadline_cycles, deadline_cycles + queue_cycles));
      end else begin
        event_entry.time_ns = read_complete_time[k];
        event_entry.text = $sformatf("set %0d set_complete", read_status_sets[k]);
        events.push_back(event_entry);
      end
      event_entry.time_ns = read_corrected_time[k];
      event_entry.text = $sformatf("set %0d set_corrected, erasures %0d", read_status_sets[k], read_status_erasures[k]);
      events.push_back(event_entry);
      if (k < drained_set_end.size()) begin
        needed = buffer_needed(set_start + k, lost);
        event_entry.time_ns = drained_set_end[k];
        if (needed < 1.0e29)
          event_entry.text = $sformatf("set %0d last word drained, buffer needed by set %0d at cycle %0d by the plan's budget (margin %0d)",
                                       read_status_sets[k], set_start + k + 2, playback_cycle(needed),
                                       playback_cycle(needed) - playback_cycle(drained_set_end[k]));
        else
          event_entry.text = $sformatf("set %0d last word drained", read_status_sets[k]);
        events.push_back(event_entry);
      end
    end
    if (overrun_time >= 0.0) begin
      event_entry.time_ns = overrun_time;
      event_entry.text = "first overrun, seen on the irq pin";
      events.push_back(event_entry);
    end
    events.sort(item) with (item.time_ns);
    foreach (events[i]) $display("TIMELINE cycle %0d: %s", playback_cycle(events[i].time_ns), events[i].text);
    if (overrun_time < 0.0) $display("TIMELINE no overrun");
  endtask

  // Compares drained words set by set with what was written.
  task automatic check_drained(input int first_index, input int count);
    int set_number;
    int entry;
    int mismatches;
    int first_bad;
    for (int k = first_index; k < first_index + count; k++) begin
      if (k >= read_status_sets.size()) begin
        fail($sformatf("read set %0d has no READ_STATUS record", k));
        continue;
      end
      if (drained.size() < (k + 1) * WORDS) begin
        fail($sformatf("read set %0d: only %0d of %0d words drained", k, drained.size() - k * WORDS, WORDS));
        continue;
      end
      set_number = read_status_sets[k];
      if (read_status_bad[k]) continue;
      if (!set_known(set_number)) begin
        fail($sformatf("READ_STATUS names set %0d, never written", set_number));
        continue;
      end
      entry = entry_of(set_number);
      mismatches = 0;
      first_bad = -1;
      for (int i = 0; i < WORDS; i++)
        if (drained[k * WORDS + i] !== host_word(expected_epoch[entry], set_number, i)) begin
          mismatches++;
          if (first_bad < 0) first_bad = i;
        end
      if (mismatches != 0)
        fail($sformatf("read set %0d: %0d of %0d drained words wrong, first at word %0d", set_number, mismatches, WORDS, first_bad));
    end
  endtask

  // TESTS

  task automatic configure_default_channel();
    gap_bits = 256;
    for (int t = 0; t < 16; t++) skew_bits[t] = (t * 37) % 97;
    read_silent = '0;
    read_noise = '0;
    dead_head = '0;
    old_copy_set = -1;
    old_copy_row = -1;
    verify_timeout = 6144;
    random_error_rate = 48;
    random_error_max = 2;
    forced_mode = 0;
    fault_low = 1 << 30;
    fault_high = 1 << 30;
    fault_after = 600;
    rewrite_limit = 3;
    c1_threshold = 2;
  endtask

  task automatic test_workload();
    int sets;
    int set_start;
    int logged;
    int possible;
    int first_entry;
    int last_entry;
    int cycles;
    logic [31:0] value;
    sets = sets_option();
    set_start = 16'h0120;
    gap_bits = 512;
    forced_mode = 1;
    rl_write_rate();
    start_write(set_start, 8'h21);
    start_host_writer(set_start, sets);
    wait_released(sets, (sets + 3) * 9000 + 8000);
    check_rows_done(set_start, sets, logged, possible);
    if (logged != 0) fail($sformatf("%0d rows failed for good in the workload", logged));
    check_no_gap();
    if (stream_queue_set.size() != 0) fail($sformatf("%0d queued rows never sent", stream_queue_set.size()));
    spi_read(REG_WRITE_STATS, value);
    if (value[15:0] != rewrites_seen) fail($sformatf("WRITE_STATS counts %0d rewrites, %0d seen on the lanes", value[15:0], rewrites_seen));
    if (rewrites_seen != sets) fail($sformatf("%0d rewrites for %0d forced failures", rewrites_seen, sets));
    check_fail_log(0, 0);
    expect_reg(REG_DEAD_LANES, 32'hFFFF, 0, "no lane dead in the workload");
    expect_reg(REG_IRQ_STATUS, 32'h3FF, 1 << IRQ_SET_RELEASED, "workload interrupts");
    first_entry = set_first_position[entry_of(set_start)];
    last_entry = set_first_position[entry_of(set_start + sets - 1)];
    cycles = (last_entry - first_entry) * 128 / (sets - 1);
    $display("FIGURE write_set_cycles %0d", cycles);
    $display("user data rate %.1f MB/s", 6048.0 / (cycles * core_period) * 1000.0);
    if (cycles > 8694) fail($sformatf("write_set_cycles %0d above 8,694", cycles));
    spi_read(REG_VERIFY_LATENCY, value);
    $display("FIGURE verify_latency_cycles %0d", value[6:0]);
    if (value[6:0] > 82 || value[6:0] == 0) fail($sformatf("VERIFY_LATENCY %0d", value[6:0]));
  endtask

  // READ BACK
  // Plays the tape at the lane rate of +rl_period_ns with two lost tracks
  // and a full-rate host. Each set's erasures must be those its positions
  // predict, a set within the guaranteed case (ten or fewer) must be corrected
  // and drained as written, and a set beyond it must be reported bad.
  localparam logic [15:0] LOST_TRACKS = 16'h0808;
  int          read_deadline = 768;

  function automatic real lane_half_option();
    real period;
    period = 16.666;
    void'($value$plusargs("rl_period_ns=%f", period));
    return period / 2.0;
  endfunction

  task automatic lose_two_tracks();
    read_silent = 16'h0008;
    read_noise = 16'h0800;
  endtask

  task automatic read_back(input int set_start, input int sets, input int play_from, input bit within_only,
                          input int min_beyond = 0);
    int low;
    int high;
    int further;
    int predicted;
    int on_lost;
    int late;
    int shift;
    int beyond_sets;
    string near_rows;
    logic [31:0] value;
    spi_read(REG_ID, value);
    c2_columns = value[3:0];
    spi_write(REG_CTRL, 32'h6);
    poll_reg(REG_STATUS, 32'h7, 32'h6, 2000, "read mode entry", value);
    watch_overrun = 1'b1;
    watch_set_bad = 1'b1;
    overrun_time = -1.0;
    beyond_sets = 0;
    drain_stall_rate = 0;
    drain_on = 1'b1;
    start_playback(play_from, lane_half_option());
    $display("read of %0d sets at a %.1f MHz lane rate", sets, 500.0 / rl_half);
    watch_read_sets(sets, sets, 4 * 8192 + 20000);
    while (drained.size() < sets * WORDS && errors <= 20) @(posedge host_clk);
    wait_host(20);
    check_drained(0, sets);
    for (int k = 0; k < sets && k < read_status_sets.size(); k++) begin
      if (read_status_sets[k] != set_start + k) fail($sformatf("read set %0d is set %0d, expected %0d", k, read_status_sets[k], set_start + k));
      expected_erasures(set_start + k, LOST_TRACKS, read_deadline, low, high, further, near_rows);
      position_erasures(set_start + k, LOST_TRACKS, predicted, on_lost, late, shift);
      $display("read set %0d: shifted by %0d positions, %0d rows on lost tracks, %0d late, %0d erasures predicted, first good copy after set %0d first codeword (row, cycles):%s",
               set_start + k, shift, on_lost, late, predicted, set_start + k + 1, near_rows);
      if (predicted > 10) beyond_sets++;
      if (predicted > 10 && within_only)
        fail($sformatf("bench error: read set %0d has %0d erasures predicted, outside the guaranteed case", set_start + k, predicted));
      if (read_status_erasures[k] != predicted)
        fail($sformatf("read set %0d: %0d erasures, %0d predicted from the positions written", read_status_sets[k], read_status_erasures[k], predicted));
      if (predicted <= 10 && (read_status_bad[k] || read_irq_bad[k]))
        fail($sformatf("read set %0d: %0d erasures predicted, within the guaranteed case, but marked bad (READ_STATUS %0d, set_bad %0d)",
                       read_status_sets[k], predicted, read_status_bad[k], read_irq_bad[k]));
      if (predicted > 10 && !(read_status_bad[k] && read_irq_bad[k]))
        fail($sformatf("read set %0d: %0d erasures predicted, beyond C2, but not reported bad (READ_STATUS %0d, set_bad %0d)",
                       read_status_sets[k], predicted, read_status_bad[k], read_irq_bad[k]));
      if (read_status_erasures[k] < low || read_status_erasures[k] > high)
        fail($sformatf("read set %0d: %0d erasures, expected %0d to %0d", read_status_sets[k], read_status_erasures[k], low, high));
    end
    $display("read of %0d sets: %0d beyond the guaranteed case", sets, beyond_sets);
    if (beyond_sets < min_beyond) fail($sformatf("%0d sets beyond the guaranteed case, the stimulus needs at least %0d", beyond_sets, min_beyond));
    read_timeline(set_start, sets, LOST_TRACKS, read_deadline);
    spi_read(REG_READ_STATS, value);
    if (value[31:16] != 0) fail($sformatf("%0d overruns", value[31:16]));
    if (value[15:0] < sets) fail($sformatf("READ_STATS counts %0d corrected sets", value[15:0]));
    spi_read(REG_IRQ_STATUS, value);
    if (value[IRQ_OVERRUN] || value[IRQ_SET_BAD]) fail($sformatf("IRQ_STATUS 0x%03h after the read", value));
    $display("FIGURE c2_set_cycles %0d", figure_c2_cycles);
    $display("FIGURE c2_columns %0d", c2_columns);
    if (c2_columns < 1 || c2_columns > 4) fail($sformatf("ID reports C2_COLUMNS %0d", c2_columns));
    else if (figure_c2_cycles * c2_columns > 8400) fail($sformatf("C2 took %0d cycles with %0d columns", figure_c2_cycles, c2_columns));
  endtask

  // Write with one or two (+failures, default 2) forced failures in slot 3
  // of every set, so that those rows of each set have their good copy in the
  // next set, then read the sets back with two lost tracks. With one failure
  // every set is within the guaranteed case. With two, a set whose rows the
  // rewrites spread over a lost track's fifth position is beyond it.
  task automatic test_read();
    int sets;
    int set_start;
    int logged;
    int possible;
    int failures;
    logic [31:0] value;
    sets = sets_option();
    set_start = 16'h0340;
    failures = 2;
    void'($value$plusargs("failures=%d", failures));
    if (failures != 1 && failures != 2) fail($sformatf("+failures=%0d, expected 1 or 2", failures));
    forced_mode = (failures == 1) ? 5 : 2;
    rl_write_rate();
    start_write(set_start, 8'h5A);
    start_host_writer(set_start, sets + 1);
    wait_released(sets + 1, (sets + 4) * 9000 + 8000);
    check_rows_done(set_start, sets + 1, logged, possible);
    if (logged != 0) fail($sformatf("%0d rows failed for good while writing", logged));
    if (rewrites_seen < failures * (sets + 1)) fail($sformatf("%0d rewrites for %0d forced failures", rewrites_seen, failures * (sets + 1)));
    check_no_gap();
    spi_write(REG_CTRL, 32'h0);
    poll_reg(REG_STATUS, 32'h63, 32'h60, 20000, "idle after write", value);
    monitor_on = 1'b0;
    tape_end = wl_count;

    host_to_read_direction();
    lose_two_tracks();
    damage_tape(64, 2);
    for (int t = 0; t < 16; t++) skew_bits[t] = (t * 29) % 61;
    gap_bits = 0;
    read_back(set_start, sets, copies[0].tape_start - 300, failures == 1, (failures == 2 && sets >= 3) ? 1 : 0);
    read_at_full_skew();
  endtask

  // GUARANTEED CASE AT FULL SKEW
  // Seven sets written with one row of each last slot failing once, so its
  // rewrite goes out among the next set's rows. They are read back with
  // tracks 12 and 13 silent and 174 bits of skew on lanes 0 to 3, 14 and 15.
  // The codewords of a set on those lanes then arrive behind up to eight
  // codewords of the next set, and every set must still be corrected.
  task automatic read_at_full_skew();
    int sets;
    int set_start;
    int first_index;
    int released;
    int corrected;
    int logged;
    int possible;
    int predicted;
    int on_lost;
    int late;
    int shift;
    int behind;
    int most_behind;
    int finish_bit;
    real limit;
    logic [31:0] value;
    logic [15:0] lost;
    sets = 6;
    set_start = 16'hBA42;
    lost = 16'h3000;

    // back to write direction
    spi_write(REG_CTRL, 32'h4);
    poll_reg(REG_STATUS, 32'h63, 32'h60, 6 * 8192, "idle after the first read", value);
    drain_on = 1'b0;
    bench_ready = 1'b0;
    host_to_write_direction();
    spi_read(REG_WRITE_STATS, value);
    released = value[31:16];
    spi_read(REG_READ_STATS, value);
    corrected = value[15:0];
    spi_write(REG_IRQ_STATUS, 32'h3FF);

    // write
    channel_playback = 1'b0;
    tape_end = TAPE_BITS;
    read_silent = '0;
    read_noise = '0;
    gap_bits = 1000;
    for (int t = 0; t < 16; t++) skew_bits[t] = (t * 37) % 97;
    random_error_rate = 0;
    forced_mode = 5;
    grid_start = -1;
    rewrites_seen = 0;
    rl_write_rate();
    start_write(set_start, 8'h5D);
    start_host_writer(set_start, sets + 1);
    wait_released(released + sets + 1, (sets + 4) * 9000 + 8000);
    check_rows_done(set_start, sets + 1, logged, possible);
    if (logged != 0) fail($sformatf("%0d rows failed for good while writing", logged));
    if (rewrites_seen != sets + 1) fail($sformatf("%0d rewrites for %0d forced failures", rewrites_seen, sets + 1));
    spi_write(REG_CTRL, 32'h0);
    poll_reg(REG_STATUS, 32'h63, 32'h60, 20000, "idle after write", value);
    monitor_on = 1'b0;
    tape_end = wl_count;
    foreach (copies[i])
      if (copies[i].rewrite && copies[i].set_number >= set_start && copies[i].set_number < set_start + sets)
        $display("set %0d row %0d rewritten %0d positions into set %0d", copies[i].set_number, copies[i].row,
                 copies[i].slot * 16 + copies[i].lane - set_first_position[entry_of(copies[i].set_number + 1)],
                 copies[i].set_number + 1);

    // read channel
    host_to_read_direction();
    read_silent = lost;
    gap_bits = 0;
    for (int t = 0; t < 16; t++) skew_bits[t] = (t < 4 || t > 13) ? 174 : 0;
    most_behind = 0;
    first_index = TAPE_BITS;
    foreach (copies[i])
      if (copies[i].set_number >= set_start && copies[i].set_number < set_start + sets + 1) begin
        if (copies[i].tape_start < first_index) first_index = copies[i].tape_start;
        if (copies[i].rewrite || lost[copies[i].lane]) continue;
        finish_bit = copies[i].tape_start + skew_bits[copies[i].lane];
        behind = 0;
        foreach (copies[j])
          if (copies[j].set_number == copies[i].set_number + 1 && !lost[copies[j].lane]
              && copies[j].tape_start + skew_bits[copies[j].lane] < finish_bit)
            behind++;
        if (behind > most_behind) most_behind = behind;
      end
    $display("read at full skew: a codeword received behind at most %0d codewords of the next set", most_behind);
    if (most_behind > 11) fail($sformatf("bench error: a codeword behind %0d codewords of the next set", most_behind));

    // read
    read_status_sets.delete();
    read_status_erasures.delete();
    read_status_bad.delete();
    read_irq_bad.delete();
    read_complete_time.delete();
    read_corrected_time.delete();
    drained.delete();
    drained_set_end.delete();
    spi_write(REG_CTRL, 32'h6);
    poll_reg(REG_STATUS, 32'h7, 32'h6, 2000, "read mode entry", value);
    watch_overrun = 1'b1;
    watch_set_bad = 1'b1;
    overrun_time = -1.0;
    drain_stall_rate = 0;
    drain_on = 1'b1;
    start_playback(first_index - 300, 8.333);
    watch_read_sets(sets, sets, 4 * 8192 + 20000);
    limit = $realtime + 4 * 8192 * core_period;
    while (drained.size() < read_status_sets.size() * WORDS && $realtime < limit) @(posedge host_clk);
    wait_host(20);
    check_drained(0, read_status_sets.size());
    for (int k = 0; k < read_status_sets.size(); k++) begin
      position_erasures(set_start + k, lost, predicted, on_lost, late, shift);
      $display("read set %0d at full skew: %0d rows on lost tracks, %0d late, %0d erasures predicted",
               set_start + k, on_lost, late, predicted);
      if (predicted > 10) fail($sformatf("bench error: read set %0d has %0d erasures predicted, outside the guaranteed case", set_start + k, predicted));
      if (read_status_sets[k] != set_start + k) fail($sformatf("read set %0d is set %0d, expected %0d", k, read_status_sets[k], set_start + k));
      if (read_status_bad[k] || read_irq_bad[k])
        fail($sformatf("read set %0d at full skew: %0d erasures, marked bad (READ_STATUS %0d, set_bad %0d)",
                       read_status_sets[k], read_status_erasures[k], read_status_bad[k], read_irq_bad[k]));
    end
    spi_read(REG_READ_STATS, value);
    if (value[31:16] != 0) fail($sformatf("%0d overruns at full skew", value[31:16]));
    if (value[15:0] != corrected + sets) fail($sformatf("READ_STATS counts %0d corrected sets, expected %0d", value[15:0], corrected + sets));
    spi_read(REG_IRQ_STATUS, value);
    if (value[IRQ_OVERRUN] || value[IRQ_SET_BAD]) fail($sformatf("IRQ_STATUS 0x%03h after the read at full skew", value));
  endtask

  // READ BEHIND THE NEXT SET
  // A probe outside the sign-off run list. The write is that of the full-skew
  // read, from a set number drawn from +seed, and the read keeps tracks 12
  // and 13 silent. Lanes 0 to 13 - behind carry 174 bits of skew and the
  // others none, so a set's last codewords on the skewed lanes arrive behind
  // exactly +behind (9 to 11) codewords of the next set. The playback start
  // moves by up to 63 bits with the seed, which moves the lanes' completion
  // order inside the deskew's write turns. With +early_rewrite=1
  // the first set's failure is row 5, rewritten inside the set, so the first
  // set already shares its last slot with the second. The second set then
  // finds a free read buffer and its codewords take the longer decode of a
  // stored row, where later sets are deferred while both buffers are held.
  task automatic next_set_ahead(input int set_number, input logic [15:0] lost, output int most_behind,
                                output int tied, output string late_lanes);
    int finish_bit;
    int behind;
    int level;
    most_behind = 0;
    tied = 0;
    late_lanes = "";
    foreach (copies[i])
      if (copies[i].set_number == set_number && !copies[i].rewrite && !lost[copies[i].lane]) begin
        finish_bit = copies[i].tape_start + skew_bits[copies[i].lane];
        behind = 0;
        level = 0;
        foreach (copies[j])
          if (copies[j].set_number == set_number + 1 && !lost[copies[j].lane]) begin
            if (copies[j].tape_start + skew_bits[copies[j].lane] < finish_bit) behind++;
            if (copies[j].tape_start + skew_bits[copies[j].lane] == finish_bit) level++;
          end
        if (behind > 0) late_lanes = {late_lanes, $sformatf(" row %0d lane %0d slot %0d (%0d ahead, %0d level)",
                                                            copies[i].row, copies[i].lane, copies[i].slot, behind, level)};
        if (behind > most_behind || (behind == most_behind && level > tied)) begin
          most_behind = behind;
          tied = level;
        end
      end
  endtask

  task automatic test_read_behind();
    int sets;
    int set_start;
    int behind_target;
    int skewed_lanes;
    int logged;
    int possible;
    int predicted;
    int on_lost;
    int late;
    int shift;
    int set_behind;
    int set_tied;
    int most_behind;
    int first_index;
    int bad_sets;
    int early_rewrite;
    real limit;
    string late_lanes;
    logic [31:0] value;
    logic [15:0] lost;
    sets = 6;
    behind_target = 11;
    void'($value$plusargs("behind=%d", behind_target));
    if (behind_target < 9 || behind_target > 11) fail($sformatf("+behind=%0d, expected 9 to 11", behind_target));
    skewed_lanes = 14 - behind_target;
    early_rewrite = 0;
    void'($value$plusargs("early_rewrite=%d", early_rewrite));
    set_start = 16'h4000 + random_below(16'h8000);
    lost = 16'h3000;
    $display("read behind %0d from set %0d, early rewrite %0d", behind_target, set_start, early_rewrite);

    // write
    gap_bits = 1000;
    for (int t = 0; t < 16; t++) skew_bits[t] = (t * 37) % 97;
    random_error_rate = 0;
    forced_mode = early_rewrite ? 6 : 5;
    forced_set = set_start;
    forced_row = 5;
    rl_write_rate();
    start_write(set_start, 8'h5D);
    start_host_writer(set_start, sets + 1);
    wait_released(sets + 1, (sets + 4) * 9000 + 8000);
    check_rows_done(set_start, sets + 1, logged, possible);
    if (logged != 0) fail($sformatf("%0d rows failed for good while writing", logged));
    if (rewrites_seen != sets + 1) fail($sformatf("%0d rewrites for %0d forced failures", rewrites_seen, sets + 1));
    spi_write(REG_CTRL, 32'h0);
    poll_reg(REG_STATUS, 32'h63, 32'h60, 20000, "idle after write", value);
    monitor_on = 1'b0;
    tape_end = wl_count;
    foreach (copies[i])
      if (copies[i].rewrite)
        $display("set %0d row %0d failed on lane %0d, rewritten on lane %0d slot %0d, %0d positions from the first of set %0d",
                 copies[i].set_number, copies[i].row, copies[copy_index(copies[i].set_number, copies[i].row)].lane,
                 copies[i].lane, copies[i].slot,
                 copies[i].slot * 16 + copies[i].lane - set_first_position[entry_of(copies[i].set_number + 1)],
                 copies[i].set_number + 1);

    // read channel
    host_to_read_direction();
    read_silent = lost;
    gap_bits = 0;
    for (int t = 0; t < 16; t++) skew_bits[t] = (t < skewed_lanes) ? 174 : 0;
    $display("read skew: 174 bits on lanes 0 to %0d, none on lanes %0d to 15, tracks 12 and 13 silent",
             skewed_lanes - 1, skewed_lanes);
    most_behind = 0;
    first_index = TAPE_BITS;
    foreach (copies[i])
      if (copies[i].set_number >= set_start && copies[i].set_number < set_start + sets + 1 && copies[i].tape_start < first_index)
        first_index = copies[i].tape_start;
    for (int k = 0; k < sets; k++) begin
      next_set_ahead(set_start + k, lost, set_behind, set_tied, late_lanes);
      $display("set %0d: behind at most %0d codewords of set %0d, %0d level with it;%s",
               set_start + k, set_behind, set_start + k + 1, set_tied, late_lanes);
      if (set_behind > most_behind) most_behind = set_behind;
    end
    $display("read behind: a codeword received behind at most %0d codewords of the next set", most_behind);
    if (most_behind != behind_target)
      fail($sformatf("bench error: a codeword behind at most %0d codewords of the next set, the probe needs %0d", most_behind, behind_target));

    // read
    spi_write(REG_CTRL, 32'h6);
    poll_reg(REG_STATUS, 32'h7, 32'h6, 2000, "read mode entry", value);
    watch_overrun = 1'b1;
    watch_set_bad = 1'b1;
    overrun_time = -1.0;
    drain_stall_rate = 0;
    drain_on = 1'b1;
    start_playback(first_index - 300 - random_below(64), 8.333);
    $display("playback from tape bit %0d at %0.1f ns", play_start, play_time0);
    watch_read_sets(sets, sets, 4 * 8192 + 20000);
    limit = $realtime + 4 * 8192 * core_period;
    while (drained.size() < read_status_sets.size() * WORDS && $realtime < limit) @(posedge host_clk);
    wait_host(20);
    check_drained(0, read_status_sets.size());

    // verdicts
    bad_sets = 0;
    for (int k = 0; k < read_status_sets.size(); k++) begin
      position_erasures(set_start + k, lost, predicted, on_lost, late, shift);
      next_set_ahead(set_start + k, lost, set_behind, set_tied, late_lanes);
      $display("READ BEHIND set %0d: behind %0d, level %0d, shifted by %0d, %0d rows on lost tracks, %0d late, %0d erasures predicted, %0d reported, bad %0d",
               set_start + k, set_behind, set_tied, shift, on_lost, late, predicted, read_status_erasures[k],
               read_status_bad[k] || read_irq_bad[k]);
      if (predicted > 10) fail($sformatf("bench error: read set %0d has %0d erasures predicted, outside the guaranteed case", set_start + k, predicted));
      if (read_status_sets[k] != set_start + k) fail($sformatf("read set %0d is set %0d, expected %0d", k, read_status_sets[k], set_start + k));
      if (read_status_erasures[k] != predicted)
        fail($sformatf("read set %0d behind %0d: %0d erasures, %0d predicted from the positions written",
                       read_status_sets[k], set_behind, read_status_erasures[k], predicted));
      if (read_status_bad[k] || read_irq_bad[k]) begin
        bad_sets++;
        fail($sformatf("read set %0d behind %0d: %0d erasures, marked bad (READ_STATUS %0d, set_bad %0d)",
                       read_status_sets[k], set_behind, read_status_erasures[k], read_status_bad[k], read_irq_bad[k]));
      end
    end
    if (read_status_sets.size() != sets) fail($sformatf("%0d of %0d sets read", read_status_sets.size(), sets));
    read_timeline(set_start, read_status_sets.size(), lost, read_deadline);
    spi_read(REG_READ_STATS, value);
    $display("READ BEHIND summary: behind %0d, %0d sets read, %0d bad, READ_STATS %0d corrected %0d overruns",
             most_behind, read_status_sets.size(), bad_sets, value[15:0], value[31:16]);
    if (value[31:16] != 0) fail($sformatf("%0d overruns", value[31:16]));
    if (value[15:0] != sets) fail($sformatf("READ_STATS counts %0d corrected sets, expected %0d", value[15:0], sets));
    spi_read(REG_IRQ_STATUS, value);
    if (value[IRQ_OVERRUN] || value[IRQ_SET_BAD]) fail($sformatf("IRQ_STATUS 0x%03h after the read", value));
  endtask

  // READ LEVEL WITH THE NEXT SET
  // Six sets are written with the row at queue position 54 of the first set,
  // and 53 of every later set but the last, failing once. Every set after the
  // first then spans 65 positions, and the third ends on lane 1 of the slot in
  // which the fourth starts on lane 2. On read, tracks 1 and 12 are silent
  // and lanes 0, 13, 14 and 15 run 174 bits late, so the third set's last
  // live row (lane 0) ends behind ten codewords of the fourth and on the same
  // bit as three more. That set has nine rows on lost tracks and one late row,
  // so it is corrected only if the level row is taken. The second set ends
  // the same way, with eight rows on lost tracks. The tape is read once for
  // each lead (+lead, or 400 to 407 bits), since the lead sets the order of
  // the level codewords in the deskew's write turns. The lanes run at
  // +rl_period_ns, 60 MHz by default. At 30 MHz a write turn is almost four
  // core cycles, so level codewords are marked full several cycles apart.
  localparam logic [15:0] LEVEL_LOST = 16'h1002;

  task automatic read_level_lead(input int set_start, input int sets, input int first_index, input int lead,
                                 output bit passed);
    int errors_before;
    int corrected;
    int predicted;
    int on_lost;
    int late;
    int shift;
    real last_arrival;
    real limit;
    logic [31:0] value;
    errors_before = errors;
    read_status_sets.delete();
    read_status_erasures.delete();
    read_status_bad.delete();
    read_irq_bad.delete();
    read_complete_time.delete();
    read_corrected_time.delete();
    drained.delete();
    drained_set_end.delete();
    spi_read(REG_READ_STATS, value);
    corrected = value[15:0];
    spi_write(REG_IRQ_STATUS, 32'h3FF);

    // read
    spi_write(REG_CTRL, 32'h6);
    poll_reg(REG_STATUS, 32'h7, 32'h6, 2000, "read mode entry", value);
    watch_overrun = 1'b1;
    watch_set_bad = 1'b1;
    overrun_time = -1.0;
    drain_stall_rate = 0;
    drain_on = 1'b1;
    // The deskew's write turns follow the lane clock, so the playback starts
    // on a fixed phase of it and the lead alone sets the turn at each end.
    do @(negedge rl_clk); while (rl_edges % 8 != 7);
    start_playback(first_index - lead, lane_half_option());
    $display("lead %0d: playback from tape bit %0d at %0.1f ns, lanes at %0.1f MHz", lead, play_start, play_time0, 500.0 / rl_half);
    watch_read_sets(sets - 1, sets - 1, 4 * 8192 + 20000);

    // last set
    // No newer set follows the last one, so read mode is left to complete it,
    // once its last copy has had time to be decoded.
    last_arrival = 0.0;
    foreach (copies[i])
      if (!LEVEL_LOST[copies[i].lane] && arrival_time(copies[i]) > last_arrival) last_arrival = arrival_time(copies[i]);
    limit = last_arrival + (2 * 16 * 117 + 117) * core_period;
    if (limit > $realtime) wait_ns(limit - $realtime);
    spi_write(REG_CTRL, 32'h4);
    watch_read_sets(1, 1, 6 * 8192);
    limit = $realtime + 4 * 8192 * core_period;
    while (drained.size() < read_status_sets.size() * WORDS && $realtime < limit) @(posedge host_clk);
    wait_host(20);
    check_drained(0, read_status_sets.size());
    poll_reg(REG_STATUS, 32'h63, 32'h60, 4 * 8192, "idle after the read", value);

    // verdicts
    for (int k = 0; k < read_status_sets.size(); k++) begin
      position_erasures(set_start + k, LEVEL_LOST, predicted, on_lost, late, shift);
      $display("READ LEVEL lead %0d set %0d: %0d erasures predicted, %0d reported, bad %0d",
               lead, set_start + k, predicted, read_status_erasures[k], read_status_bad[k] || read_irq_bad[k]);
      if (read_status_sets[k] != set_start + k)
        fail($sformatf("lead %0d: read set %0d is set %0d, expected %0d", lead, k, read_status_sets[k], set_start + k));
      if (read_status_erasures[k] != predicted)
        fail($sformatf("lead %0d: read set %0d has %0d erasures, %0d predicted from the positions written",
                       lead, read_status_sets[k], read_status_erasures[k], predicted));
      if (read_status_bad[k] || read_irq_bad[k])
        fail($sformatf("lead %0d: read set %0d with %0d erasures marked bad (READ_STATUS %0d, set_bad %0d)",
                       lead, read_status_sets[k], read_status_erasures[k], read_status_bad[k], read_irq_bad[k]));
    end
    if (read_status_sets.size() != sets) fail($sformatf("lead %0d: %0d of %0d sets read", lead, read_status_sets.size(), sets));
    read_timeline(set_start, read_status_sets.size(), LEVEL_LOST, read_deadline);
    spi_read(REG_READ_STATS, value);
    if (value[31:16] != 0) fail($sformatf("lead %0d: READ_STATS counts %0d overruns", lead, value[31:16]));
    if (value[15:0] != corrected + sets)
      fail($sformatf("lead %0d: READ_STATS counts %0d corrected sets, expected %0d", lead, value[15:0], corrected + sets));
    spi_read(REG_IRQ_STATUS, value);
    if (value[IRQ_OVERRUN] || value[IRQ_SET_BAD]) fail($sformatf("lead %0d: IRQ_STATUS 0x%03h after the read", lead, value));
    passed = errors == errors_before;
    $display("READ LEVEL lead %0d: %s", lead, passed ? "pass" : "FAIL");
  endtask

  task automatic test_read_level();
    int sets;
    int set_start;
    int level_set;
    int logged;
    int possible;
    int base;
    int first;
    int last;
    int position;
    int predicted;
    int on_lost;
    int late;
    int shift;
    int set_behind;
    int set_tied;
    int most_behind;
    int first_index;
    int lead;
    int leads [$];
    bit passed;
    string late_lanes;
    string failed_leads;
    logic [31:0] value;
    sets = 6;
    set_start = 16'h2B70;
    level_set = set_start + 2;

    // write
    random_error_rate = 0;
    forced_mode = 7;
    forced_set = set_start;
    forced_row = 53;
    forced_last = set_start + sets - 2;
    rl_write_rate();
    start_write(set_start, 8'h6C);
    start_host_writer(set_start, sets);
    wait_released(sets, (sets + 3) * 9000 + 8000);
    check_rows_done(set_start, sets, logged, possible);
    if (logged != 0) fail($sformatf("%0d rows failed for good while writing", logged));
    if (rewrites_seen != sets - 1) fail($sformatf("%0d rewrites for %0d forced failures", rewrites_seen, sets - 1));
    check_no_gap();
    spi_write(REG_CTRL, 32'h0);
    poll_reg(REG_STATUS, 32'h63, 32'h60, 20000, "idle after write", value);
    monitor_on = 1'b0;
    tape_end = wl_count;

    // read channel
    read_silent = LEVEL_LOST;
    gap_bits = 0;
    for (int t = 0; t < 16; t++) skew_bits[t] = (t == 0 || t >= 13) ? 174 : 0;

    // geometry
    base = set_first_position[entry_of(set_start)];
    first_index = TAPE_BITS;
    foreach (copies[i]) begin
      if (copies[i].tape_start < first_index) first_index = copies[i].tape_start;
      if (copies[i].rewrite)
        $display("set %0d row %0d failed at position %0d, rewritten at position %0d (lane %0d)",
                 copies[i].set_number, copies[i].row,
                 copies[copy_index(copies[i].set_number, copies[i].row)].slot * 16
                 + copies[copy_index(copies[i].set_number, copies[i].row)].lane - base,
                 copies[i].slot * 16 + copies[i].lane - base, copies[i].lane);
    end
    most_behind = 0;
    for (int k = 0; k < sets; k++) begin
      first = 1 << 30;
      last = -1;
      foreach (copies[i])
        if (copies[i].set_number == set_start + k && !copies[i].rewrite) begin
          position = copies[i].slot * 16 + copies[i].lane - base;
          if (position < first) first = position;
          if (position > last) last = position;
        end
      position_erasures(set_start + k, LEVEL_LOST, predicted, on_lost, late, shift);
      next_set_ahead(set_start + k, LEVEL_LOST, set_behind, set_tied, late_lanes);
      $display("set %0d: positions %0d to %0d, %0d rows on lost tracks, %0d late, %0d erasures predicted; behind at most %0d codewords of set %0d, %0d level;%s",
               set_start + k, first, last, on_lost, late, predicted, set_behind, set_start + k + 1, set_tied, late_lanes);
      if (shift != ((k == 0) ? 0 : 1))
        fail($sformatf("bench error: set %0d spans %0d positions, expected %0d", set_start + k, 64 + shift, (k == 0) ? 64 : 65));
      if (predicted > 10)
        fail($sformatf("bench error: set %0d has %0d erasures predicted, outside the guaranteed case", set_start + k, predicted));
      if (set_behind > most_behind) most_behind = set_behind;
    end
    if (most_behind > 11) fail($sformatf("bench error: a codeword behind %0d codewords of the next set", most_behind));
    next_set_ahead(level_set, LEVEL_LOST, set_behind, set_tied, late_lanes);
    if (set_behind != 10 || set_tied != 3)
      fail($sformatf("bench error: set %0d ends behind %0d codewords of the next set and level with %0d, the test needs 10 and 3",
                     level_set, set_behind, set_tied));
    position_erasures(level_set, LEVEL_LOST, predicted, on_lost, late, shift);
    if (on_lost != 9 || predicted != 10)
      fail($sformatf("bench error: set %0d has %0d rows on lost tracks and %0d erasures predicted, the test needs 9 and 10",
                     level_set, on_lost, predicted));

    // reads
    if ($value$plusargs("lead=%d", lead)) leads.push_back(lead);
    else for (int l = 400; l < 408; l++) leads.push_back(l);
    host_to_read_direction();
    spi_write(REG_READ_DEADLINE, read_deadline);
    failed_leads = "";
    foreach (leads[n]) begin
      read_level_lead(set_start, sets, first_index, leads[n], passed);
      if (!passed) failed_leads = {failed_leads, $sformatf(" %0d", leads[n])};
    end
    $display("READ LEVEL summary: %0d leads read at %0.0f MHz, failing:%s", leads.size(), 500.0 / lane_half_option(),
             (failed_leads == "") ? " none" : failed_leads);
  endtask

  // Back-to-back sets from a tape the bench writes itself, with two lost
  // tracks and two further rows of every set beyond C1.
  task automatic test_read_stream();
    int sets;
    int set_start;
    int row;
    sets = sets_option();
    set_start = 16'h0A00;
    spi_write(REG_PASS, 8'h3C);
    generate_tape(set_start, sets + 1, 8'h3C, 3000);
    foreach (copies[i]) begin
      row = copies[i].row;
      if (row == 48 + (copies[i].set_number * 5) % 16 || row == 48 + (copies[i].set_number * 5 + 7) % 16)
        spoil_copy(i, 6);
    end
    damage_tape(64, 2);
    lose_two_tracks();
    gap_bits = 0;
    for (int t = 0; t < 16; t++) skew_bits[t] = (t * 29) % 61;
    host_to_read_direction();
    read_back(set_start, sets, 3000 - 300, 1'b1);
  endtask

  task automatic expect_reset_values(input string what);
    logic [31:0] value;
    spi_read(REG_ID, value);
    if (value[31:8] != 24'hAF7D01 || value[7:4] != 0 || value[3:0] < 1 || value[3:0] > 4)
      fail($sformatf("%s: ID 0x%08h", what, value));
    expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h0, what);
    expect_reg(REG_STATUS, 32'hFFFF_FFFF, 32'h78, what);
    expect_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, what);
    expect_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, what);
    expect_reg(REG_SET_START, 32'hFFFF_FFFF, 32'h0, what);
    expect_reg(REG_PASS, 32'hFFFF_FFFF, 32'h0, what);
    expect_reg(REG_VERIFY_CFG, 32'hFFFF_FFFF, 32'h823, what);
    expect_reg(REG_VERIFY_TIMEOUT, 32'hFFFF_FFFF, 32'd6144, what);
    expect_reg(REG_READ_DEADLINE, 32'hFFFF_FFFF, 32'd768, what);
    expect_reg(REG_DEAD_LANES, 32'hFFFF_FFFF, 32'h0, what);
    expect_reg(REG_VERIFY_LATENCY, 32'hFFFF_FFFF, 32'h0, what);
    expect_reg(REG_WRITE_STATS, 32'hFFFF_FFFF, 32'h0, what);
    expect_reg(REG_FAIL_LOG, 32'hFFFF_FFFF, 32'h0, what);
    expect_reg(REG_READ_STATUS, 32'hFFFF_FFFF, 32'h0, what);
    expect_reg(REG_READ_STATS, 32'hFFFF_FFFF, 32'h0, what);
    expect_reg(REG_MBIST_RESULT, 32'hFFFF_FFFF, 32'h0, what);
    expect_reg(REG_SCRATCH, 32'hFFFF_FFFF, 32'h0, what);
  endtask

  task automatic expect_irq(input bit level, input string what);
    wait_core(4);
    if (irq !== level) fail($sformatf("%s: irq pin %b, expected %b", what, irq, level));
  endtask

  task automatic test_spi_regs();
    logic [31:0] value;
    logic [6:0] rw_address [7];
    logic [31:0] rw_mask [7];
    logic [31:0] rw_reset [7];
    logic [6:0] ro_address [7];
    if (irq !== 1'b0) fail("irq high after reset");
    expect_reset_values("reset value");

    // RW registers
    rw_address = '{REG_IRQ_ENABLE, REG_SET_START, REG_PASS, REG_VERIFY_CFG, REG_VERIFY_TIMEOUT, REG_READ_DEADLINE, REG_SCRATCH};
    rw_mask = '{32'h3FF, 32'hFFFF, 32'hFF, 32'hFF7F, 32'hFFFF, 32'hFFFF, 32'hFFFF_FFFF};
    rw_reset = '{32'h0, 32'h0, 32'h0, 32'h823, 32'd6144, 32'd768, 32'h0};
    for (int i = 0; i < 7; i++) begin
      if (rw_address[i] == REG_IRQ_ENABLE) continue;
      spi_write(rw_address[i], 32'hFFFF_FFFF);
      expect_reg(rw_address[i], 32'hFFFF_FFFF, rw_mask[i], "RW all ones");
      spi_write(rw_address[i], 32'hA5C3_5A3C);
      expect_reg(rw_address[i], 32'hFFFF_FFFF, 32'hA5C3_5A3C & rw_mask[i], "RW pattern");
      spi_write(rw_address[i], rw_reset[i]);
    end
    spi_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h3FF, "IRQ_ENABLE all ones");
    expect_irq(1'b0, "all enabled, nothing pending");
    spi_write(REG_IRQ_ENABLE, 32'h0);

    // unmapped addresses and aliasing
    spi_write(REG_SCRATCH, 32'h1234_5678);
    for (int a = 8'h12; a < 8'h80; a += 13) begin
      spi_write(a[6:0], 32'hFFFF_FFFF);
      expect_reg(a[6:0], 32'hFFFF_FFFF, 32'h0, "unmapped address");
    end
    spi_write(7'h7F, 32'hFFFF_FFFF);
    expect_reg(7'h7F, 32'hFFFF_FFFF, 32'h0, "unmapped address");
    spi_write(7'h51, 32'h0);
    expect_reg(REG_SCRATCH, 32'hFFFF_FFFF, 32'h1234_5678, "SCRATCH after writes elsewhere");

    // frames cut short are ignored, and bits past the 40th change nothing
    spi_frame_length(1'b1, REG_SCRATCH, 32'hDEAD_BEEF, 39, 1'b0);
    expect_reg(REG_SCRATCH, 32'hFFFF_FFFF, 32'h1234_5678, "write frame cut after 39 bits");
    spi_frame_length(1'b1, REG_SCRATCH, 32'h1357_9BDF, 48, 1'b1);
    expect_reg(REG_SCRATCH, 32'hFFFF_FFFF, 32'h1357_9BDF, "write frame with 8 bits past the 40th");
    spi_frame_length(1'b1, REG_CTRL, 32'h1, 20, 1'b0);
    expect_reg(REG_STATUS, 32'h7, 32'h0, "CTRL write cut after 20 bits");
    spi_write(REG_SCRATCH, 32'h0);

    // RO registers ignore writes; VERIFY_LATENCY clears
    ro_address = '{REG_ID, REG_STATUS, REG_WRITE_STATS, REG_FAIL_LOG, REG_READ_STATUS, REG_READ_STATS, REG_MBIST_RESULT};
    foreach (ro_address[i]) spi_write(ro_address[i], 32'hFFFF_FFFF);
    spi_write(REG_VERIFY_LATENCY, 32'hFFFF_FFFF);
    spi_write(REG_DEAD_LANES, 32'hFFFF_FFFF);
    spi_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    expect_reset_values("after writes to read-only and RW1C registers");

    // CTRL: mbist_start reads 0 and does nothing outside mode 3
    spi_write(REG_CTRL, 32'h8);
    expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL mbist_start in mode 0");
    expect_reg(REG_STATUS, 32'h700, 32'h0, "no MBIST outside mode 3");

    // CTRL host_dir with the turnaround, then back
    host_to_read_direction();
    expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h4, "CTRL host_dir");
    expect_reg(REG_STATUS, 32'h7, 32'h4, "STATUS host_dir");
    host_to_write_direction();
    expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL host_dir back");
    expect_reg(REG_STATUS, 32'h7, 32'h0, "STATUS host_dir back");

    // refused mode change leaves every field
    spi_write(REG_CTRL, 32'h1);
    expect_reg(REG_STATUS, 32'h7, 32'h1, "write mode");
    spi_write(REG_CTRL, 32'h6);
    expect_reg(REG_CTRL, 32'hF, 32'h1, "refused mode change");
    expect_reg(REG_STATUS, 32'h7, 32'h1, "refused mode change");
    spi_write(REG_CTRL, 32'hB);
    expect_reg(REG_STATUS, 32'h701, 32'h1, "refused MBIST from write mode");
    spi_write(REG_CTRL, 32'h0);
    poll_reg(REG_STATUS, 32'h67, 32'h60, 2000, "back to idle", value);

    // IRQ_STATUS RW1C and the irq pin, from host and lane resets
    #(1.3);
    host_rst_n = 1'b0;
    wait_host(3);
    spi_read(REG_STATUS, value);
    if (value[3]) fail("STATUS.host_port_up while host_rst_n is low");
    host_rst_n = 1'b1;
    poll_reg(REG_IRQ_STATUS, 32'h3FF, 1 << IRQ_HOST_RESET, 2000, "host_reset interrupt", value);
    expect_reg(REG_STATUS, 32'h8, 32'h8, "host port up again");
    expect_irq(1'b0, "host_reset not enabled");
    spi_write(REG_IRQ_ENABLE, 1 << IRQ_HOST_RESET);
    expect_irq(1'b1, "host_reset enabled");
    spi_write(REG_IRQ_STATUS, 32'h0);
    spi_write(REG_IRQ_STATUS, ~(32'h1 << IRQ_HOST_RESET));
    expect_reg(REG_IRQ_STATUS, 32'h3FF, 1 << IRQ_HOST_RESET, "RW1C keeps bits written 0");
    expect_irq(1'b1, "host_reset still pending");

    rl_rst_n = 1'b0;
    #(4000.0);
    spi_read(REG_STATUS, value);
    if (value[4]) fail("STATUS.lane_port_up while rl_rst_n is low");
    rl_rst_n = 1'b1;
    poll_reg(REG_IRQ_STATUS, 32'h3FF, (1 << IRQ_HOST_RESET) | (1 << IRQ_LANE_RESET), 2000, "lane_reset interrupt", value);
    expect_reg(REG_STATUS, 32'h10, 32'h10, "lane port up again");
    spi_write(REG_IRQ_ENABLE, 1 << IRQ_LANE_RESET);
    expect_irq(1'b1, "lane_reset enabled");
    spi_write(REG_IRQ_STATUS, 1 << IRQ_LANE_RESET);
    expect_irq(1'b0, "lane_reset cleared, host_reset pending but masked");
    expect_reg(REG_IRQ_STATUS, 32'h3FF, 1 << IRQ_HOST_RESET, "only the written bit cleared");
    spi_write(REG_IRQ_STATUS, 1 << IRQ_HOST_RESET);
    expect_reg(REG_IRQ_STATUS, 32'h3FF, 32'h0, "all cleared");

    // a 5 ns host reset pulse still reaches both sides
    #(1.7);
    host_rst_n = 1'b0;
    #(5.0);
    host_rst_n = 1'b1;
    poll_reg(REG_IRQ_STATUS, 32'h3FF, 1 << IRQ_HOST_RESET, 2000, "host_reset from a 5 ns pulse", value);
    spi_write(REG_IRQ_ENABLE, 1 << IRQ_HOST_RESET);
    expect_irq(1'b1, "pulse interrupt enabled");
    spi_write(REG_IRQ_STATUS, 1 << IRQ_HOST_RESET);
    expect_irq(1'b0, "pulse interrupt cleared");
    spi_write(REG_IRQ_ENABLE, 0);
    expect_reg(REG_DEAD_LANES, 32'hFFFF_FFFF, 32'h0, "DEAD_LANES");

    // capture mode: every domain runs on core_clk and every group is clocked,
    // so the register port works as in functional use
    @(negedge core_clk);
    test_mode = 1'b1;
    wait_core(4);
    spi_write(REG_SCRATCH, 32'h600D_CAFE);
    expect_reg(REG_SCRATCH, 32'hFFFF_FFFF, 32'h600D_CAFE, "SCRATCH written in capture mode");

    // a short shift, then functional mode again through all three resets
    scan_en = 1'b1;
    wait_core(64);
    scan_en = 1'b0;
    @(negedge core_clk);
    drive_core_reset(1'b0);
    host_rst_n = 1'b0;
    rl_rst_n = 1'b0;
    test_mode = 1'b0;
    power_on();
    expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after scan test");
    expect_reg(REG_STATUS, 32'hFFFF_FFFF, 32'h78, "STATUS after scan test");
    expect_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after scan test");
    expect_reg(REG_SCRATCH, 32'hFFFF_FFFF, 32'h0, "SCRATCH after scan test");

    // CTRL: each mode only in its own direction
    // Two sets of the current pass play on the read lanes, so a read mode
    // taken in write direction would hold a set it can never drain.
    spi_write(REG_PASS, 8'h52);
    generate_tape(16'h0B10, 2, 8'h52, 2000);
    gap_bits = 0;
    start_playback(1800, 8.333);
    spi_write(REG_CTRL, 32'h2);
    expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "read mode in write direction refused");
    expect_reg(REG_STATUS, 32'h7, 32'h0, "read mode in write direction refused");
    while (play_count < 9 * 1024) @(posedge rl_clk);
    wait_core(3000);
    spi_write(REG_CTRL, 32'h0);
    wait_core(2000);
    host_to_read_direction();
    expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h4, "read direction after a refused read mode");
    expect_reg(REG_STATUS, 32'h67, 32'h64, "read direction after a refused read mode");
    spi_write(REG_CTRL, 32'h3);
    expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h4, "mode 3 with a direction change refused whole");
    expect_reg(REG_STATUS, 32'h7, 32'h4, "mode 3 with a direction change refused whole");
    spi_write(REG_CTRL, 32'h5);
    expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h4, "write mode in read direction refused");
    expect_reg(REG_STATUS, 32'h7, 32'h4, "write mode in read direction refused");
    channel_playback = 1'b0;
    host_to_write_direction();
    expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "write direction again");
    expect_reg(REG_STATUS, 32'h67, 32'h60, "write direction again");
  endtask

  task automatic run_mbist(input string what, input int lane_reset_at = -1, input int lane_reset_cycles = 0);
    logic [31:0] value;
    logic [9:0] events;
    events = (1 << IRQ_MBIST_DONE) | ((lane_reset_at >= 0) ? (1 << IRQ_LANE_RESET) : 0);
    spi_write(REG_CTRL, 32'h3);
    poll_reg(REG_STATUS, 32'h3, 32'h3, 2000, {what, ": MBIST mode"}, value);
    // Codewords queued before mode 3 can keep C1 busy for most of a slot, so
    // VERIFY_LATENCY is cleared only after that. Mode 3 ignores the lanes.
    if (rl_running) wait_core(2048);
    spi_write(REG_VERIFY_LATENCY, 32'h0);
    spi_write(REG_IRQ_ENABLE, 1 << IRQ_MBIST_DONE);
    // lane reset counted from the start write
    if (lane_reset_at >= 0)
      fork
        begin
          @(spi_frame_applied);
          wait_core(lane_reset_at);
          #(1.1);
          rl_rst_n = 1'b0;
          wait_core(lane_reset_cycles);
          #(1.1);
          rl_rst_n = 1'b1;
        end
      join_none
    spi_write(REG_CTRL, 32'hB);
    expect_reg(REG_CTRL, 32'h8, 32'h0, {what, ": mbist_start reads 0"});
    poll_reg(REG_STATUS, 32'h200, 32'h200, 400000, {what, ": mbist_done"}, value);
    if (value[8]) fail({what, ": mbist_busy with mbist_done"});
    if (!value[10]) fail({what, ": MBIST failed"});
    expect_reg(REG_MBIST_RESULT, 32'hFFFF_FFFF, 32'h0, {what, ": MBIST_RESULT"});
    expect_reg(REG_VERIFY_LATENCY, 32'hFFFF_FFFF, 32'h0, {what, ": no C1 verdict in mode 3"});
    expect_reg(REG_IRQ_STATUS, 32'h3FF, events, {what, ": mbist_done interrupt"});
    if (irq !== 1'b1) fail({what, ": irq pin low with mbist_done enabled"});
    spi_write(REG_IRQ_STATUS, events);
    spi_write(REG_IRQ_ENABLE, 0);
    expect_irq(1'b0, {what, ": mbist_done cleared"});
    spi_write(REG_CTRL, 32'h0);
    poll_reg(REG_STATUS, 32'h3, 32'h0, 2000, {what, ": leave MBIST"}, value);
  endtask

  // A short read after MBIST shows the deskew port A clock is back on rl_clk.
  // One row is beyond C1 and no newer set follows, so the set completes only
  // when read mode is left, and C2 fills the row in.
  task automatic read_one_set(input int set_number, input logic [7:0] pass_number);
    logic [31:0] value;
    real last_arrival;
    real limit;
    read_status_sets.delete();
    read_status_erasures.delete();
    read_status_bad.delete();
    read_irq_bad.delete();
    read_complete_time.delete();
    read_corrected_time.delete();
    drained.delete();
    drained_set_end.delete();
    spi_write(REG_PASS, pass_number);
    generate_tape(set_number, 1, pass_number, 2000);
    spoil_copy(copy_index(set_number, 21), 6);
    gap_bits = 0;
    for (int t = 0; t < 16; t++) skew_bits[t] = t * 5;
    host_to_read_direction();
    spi_write(REG_CTRL, 32'h6);
    poll_reg(REG_STATUS, 32'h7, 32'h6, 2000, "read mode", value);
    drain_stall_rate = 0;
    drain_on = 1'b1;
    start_playback(1800, 8.333);
    last_arrival = 0.0;
    foreach (copies[i])
      if (arrival_time(copies[i]) > last_arrival) last_arrival = arrival_time(copies[i]);
    limit = last_arrival + (2 * 16 * 117 + 117) * core_period;
    if (limit > $realtime) wait_ns(limit - $realtime);
    expect_reg(REG_IRQ_STATUS, 1 << IRQ_SET_COMPLETE, 0, "set with a row missing held in read mode");
    spi_write(REG_CTRL, 32'h4);
    watch_read_sets(1, 1, 6 * 8192);
    if (read_status_erasures.size() != 0 && (read_status_erasures[0] != 1 || read_status_bad[0]))
      fail($sformatf("set completed by leaving read mode: %0d erasures, bad %0d, expected 1 and good",
                     read_status_erasures[0], read_status_bad[0]));
    while (drained.size() < WORDS && errors <= 20) @(posedge host_clk);
    wait_host(10);
    check_drained(0, 1);
    drain_on = 1'b0;
    bench_ready = 1'b0;
  endtask

  task automatic test_mbist();
    logic [31:0] value;
    logic [31:0] result;
    spi_write(REG_CTRL, 32'h8);
    expect_reg(REG_STATUS, 32'h700, 32'h0, "mbist_start outside mode 3");
    // codewords of the current pass keep arriving on the read lanes
    spi_write(REG_PASS, 8'h31);
    generate_tape(16'h0770, 2, 8'h31, 2000);
    gap_bits = 0;
    start_playback(1800, 8.333);
    run_mbist("rl_clk running");
    wait_ns(20.0 * rl_half);
    rl_running = 1'b0;
    run_mbist("rl_clk stopped");
    rl_running = 1'b1;
    wait_core(50);
    expect_reg(REG_STATUS, 32'h7F, 32'h78, "idle after MBIST");
    read_one_set(16'h0777, 8'h31);

    // mbist_start in the write that enters mode 3 is ignored
    // It runs while the deskew SRAMs still hold the read's data, because
    // a March that misses its first writes then miscompares.
    host_to_write_direction();
    spi_write(REG_CTRL, 32'hB);
    poll_reg(REG_STATUS, 32'h3, 32'h3, 2000, "mode 3 and mbist_start in one write", value);
    wait_core(100);
    expect_reg(REG_STATUS, 32'h100, 32'h0, "mbist_start in the write that entered mode 3");
    poll_reg(REG_STATUS, 32'h100, 32'h0, 30000, "MBIST from the write that entered mode 3", value);
    spi_read(REG_IRQ_STATUS, result);
    if (result[IRQ_MBIST_DONE]) begin
      spi_read(REG_MBIST_RESULT, result);
      fail($sformatf("MBIST ran from the write that entered mode 3: STATUS 0x%03h, MBIST_RESULT 0x%04h", value, result));
    end
    spi_write(REG_CTRL, 32'hB);
    wait_core(100);
    poll_reg(REG_STATUS, 32'h200, 32'h200, 400000, "mbist_done after mbist_start in mode 3", value);
    if (!value[10]) fail($sformatf("MBIST started in mode 3 failed: STATUS 0x%03h", value));
    expect_reg(REG_MBIST_RESULT, 32'hFFFF_FFFF, 32'h0, "MBIST started in mode 3");
    spi_write(REG_IRQ_STATUS, 32'h3FF);
    spi_write(REG_CTRL, 32'h0);
    poll_reg(REG_STATUS, 32'h3, 32'h0, 2000, "leave MBIST", value);

    // lane resets during MBIST
    run_mbist("lane reset at 1,270 cycles", 1270, 5);
    run_mbist("lane reset at 6,128 cycles", 6128, 30);
    run_mbist("lane reset at 6,430 cycles", 6430, 55);
  endtask

  // Turnaround rules, checked on every host cycle: who drives which pin.
  bit          bus_watch;
  int          driverless_run;
  int          driverless_longest;

  logic [17:0] chip_drives_now;
  initial begin
    logic [17:0] contention;
    bus_watch = 1'b0;
    driverless_run = 0;
    driverless_longest = 0;
    forever begin
      @(posedge host_clk);
      #(12.0);
      if (bus_watch) begin
        bus_sample(chip_drives_now, contention);
        if (contention != 0) fail($sformatf("host bus contention on pins 0x%05h", contention));
        if (chip_drives_now == 0) begin
          driverless_run++;
          if (driverless_run > driverless_longest) driverless_longest = driverless_run;
        end else begin
          driverless_run = 0;
        end
      end
    end
  end

  localparam logic [17:0] PINS_READY = 18'h00001;
  localparam logic [17:0] PINS_WRITE_SIDE = 18'h3FFFE;

  task automatic turnaround(input bit to_read);
    logic [31:0] value;
    driverless_longest = 0;
    if (to_read) host_to_read_direction();
    else host_to_write_direction();
    if (driverless_longest < 2)
      fail($sformatf("turnaround to host_dir %0d: chip drivers off for %0d host cycles, expected two", to_read, driverless_longest));
    wait_host(4);
    if (to_read && chip_drives_now !== PINS_WRITE_SIDE)
      fail($sformatf("host_dir 1: chip drives pins 0x%05h, expected data and valid", chip_drives_now));
    if (!to_read && chip_drives_now !== PINS_READY)
      fail($sformatf("host_dir 0: chip drives pins 0x%05h, expected ready", chip_drives_now));
    if (to_read && host_valid !== 1'b0) fail("host_valid high in read direction with nothing to drain");
    expect_reg(REG_STATUS, 32'h4, to_read ? 32'h4 : 32'h0, "STATUS.host_dir after turnaround");
  endtask

  task automatic test_host_turnaround();
    logic [31:0] value;
    int accepted;
    int released;
    bus_watch = 1'b1;
    wait_host(4);
    if (chip_drives_now !== PINS_READY) fail($sformatf("after reset the chip drives pins 0x%05h, expected ready", chip_drives_now));
    turnaround(1'b1);
    // host reset in read direction: drivers stay on, valid low
    #(1.1);
    host_rst_n = 1'b0;
    wait_host(3);
    if (chip_drives_now !== PINS_WRITE_SIDE) fail($sformatf("read-direction drivers during host reset: 0x%05h", chip_drives_now));
    host_rst_n = 1'b1;
    wait_host(4);
    if (chip_drives_now !== PINS_WRITE_SIDE) fail($sformatf("read-direction drivers after host reset: 0x%05h", chip_drives_now));
    spi_write(REG_IRQ_STATUS, 1 << IRQ_HOST_RESET);
    turnaround(1'b0);
    turnaround(1'b1);
    turnaround(1'b0);

    // a direction change while writing is refused and turns nothing around
    spi_write(REG_SET_START, 16'h0050);
    spi_write(REG_CTRL, 32'h1);
    poll_reg(REG_STATUS, 32'h7, 32'h1, 2000, "write mode", value);
    spi_write(REG_CTRL, 32'h5);
    wait_host(6);
    expect_reg(REG_STATUS, 32'h7, 32'h1, "host_dir change refused in write mode");
    if (chip_drives_now !== PINS_READY) fail($sformatf("refused change moved the drivers: 0x%05h", chip_drives_now));

    // full-rate words are accepted in the first cycles of write mode
    accepted = words_accepted;
    start_host_writer(16'h0050, 1);
    wait_host(200);
    if (words_accepted - accepted < 190) fail($sformatf("only %0d words accepted in 200 host cycles", words_accepted - accepted));
    stop_host_writer();
    spi_write(REG_CTRL, 32'h0);
    poll_reg(REG_STATUS, 32'h67, 32'h60, 4000, "idle after a discarded partial set", value);
    expect_reg(REG_WRITE_STATS, 32'hFFFF_FFFF, 32'h0, "discarded set never streamed");
    bus_watch = 1'b0;

    // a whole set taken just before mode 0 still streams
    rl_write_rate();
    released = 0;
    end_write_after_set(16'h0060, 28.0, 1'b0, released);
    end_write_after_set(16'h0061, 60.0, 1'b0, released);
    end_write_after_set(16'h0062, 108.0, 1'b0, released);
    end_write_after_set(16'h0070, 60.0, 1'b1, released);
  endtask

  // END OF A WRITE EPISODE
  // One set on 3,024 consecutive host_clk edges, then either the mode-0
  // write with its 40th sck edge `delay` ns after the edge that took the
  // last word, or a host reset falling `delay` ns after that edge. Every set
  // the port took whole must stream and be released, and after the host
  // reset the next set must go out under the next number.
  task automatic end_write_after_set(input int set_number, input real delay, input bit host_reset, inout int released);
    logic [31:0] value;
    real last_edge;
    int accepted;
    int filled;
    int logged;
    int possible;
    bit done;
    string what;
    what = host_reset ? $sformatf("set %0d, host reset %.0f ns after its last word", set_number, delay)
                      : $sformatf("set %0d, mode 0 applied %.0f ns after its last word", set_number, delay);
    start_write(set_number, 8'h5C);
    accepted = words_accepted;
    filled = sets_filled;
    start_host_writer(set_number, 1);
    wait (words_accepted == accepted + 1);
    last_edge = $realtime + (WORDS - 1) * 20.0;

    if (host_reset) begin
      wait_ns(last_edge + delay - $realtime);
      host_rst_n = 1'b0;
      wait_host(3);
      #(1.0);
      host_rst_n = 1'b1;
    end else begin
      wait_ns(last_edge + delay - 79.0 * spi_half - $realtime);
      spi_write(REG_CTRL, 32'h0);
      if (spi_last_rise - last_edge < delay - 0.1 || spi_last_rise - last_edge > delay + 0.1)
        fail($sformatf("bench error: %s, 40th sck edge %.1f ns after it", what, spi_last_rise - last_edge));
    end
    if (sets_filled != filled + 1) fail($sformatf("bench error: %s, the set did not go on consecutive edges", what));

    wait_streamed(what, done);
    if (done) begin
      released++;
      if (host_reset) begin
        start_host_writer(set_number + 1, 1);
        wait_streamed($sformatf("set %0d after the host reset", set_number + 1), done);
        if (done) released++;
      end
      wait_released(released, 30000);
      check_rows_done(set_number, host_reset ? 2 : 1, logged, possible);
      if (logged != 0) fail($sformatf("%s: %0d rows failed for good", what, logged));
      expect_reg(REG_IRQ_STATUS, 1 << IRQ_SET_RELEASED, 1 << IRQ_SET_RELEASED, {what, ": set_released"});
    end
    if (host_reset) begin
      expect_reg(REG_IRQ_STATUS, 1 << IRQ_HOST_RESET, 1 << IRQ_HOST_RESET, {what, ": host_reset"});
      stop_host_writer();
      spi_write(REG_CTRL, 32'h0);
    end
    poll_reg(REG_STATUS, 32'h67, 32'h60, 30000, {what, ": idle"}, value);
    expect_reg(REG_WRITE_STATS, 32'hFFFF_0000, released << 16, {what, ": sets released"});
    spi_write(REG_IRQ_STATUS, 32'h3FF);
  endtask

  // Waits for the writer and then for every queued row to go out on the
  // lanes. Rows still queued are reported and dropped.
  task automatic wait_streamed(input string what, output bit done);
    real limit;
    limit = $realtime + 10000 * core_period;
    while (writer_active && $realtime < limit) @(posedge host_clk);
    if (writer_active) fail($sformatf("%s: the port did not take the set", what));
    limit = $realtime + 16000 * core_period;
    while (stream_queue_set.size() != 0 && $realtime < limit) @(posedge core_clk);
    done = stream_queue_set.size() == 0 && !writer_active;
    if (stream_queue_set.size() != 0) begin
      fail($sformatf("%s: %0d rows of sets taken whole never streamed", what, stream_queue_set.size()));
      stream_queue_set.delete();
      stream_queue_row.delete();
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    logic [31:0] id;
    int logged;
    int possible;
    int filled;
    int original;
    int rewrite;
    rl_write_rate();
    start_write(16'h0010, 8'h44);
    start_host_writer(16'h0010, 3);
    wait (sets_filled >= 1);
    wait_host(900);
    // core reset in the middle of the second set's fill, first set streaming
    #(2.9);
    drive_core_reset(1'b0);
    stop_host_writer();
    if (wl_data !== 16'h0) fail($sformatf("wl_data 0x%04h during core reset", wl_data));
    wait_core(30);
    if (wl_data !== 16'h0) fail($sformatf("wl_data 0x%04h during core reset", wl_data));
    @(posedge core_clk);
    #(1.0);
    drive_core_reset(1'b1);
    // an access in the first core cycle after the reset ends
    spi_read(REG_ID, id);
    if (id[31:8] != 24'hAF7D01) fail($sformatf("ID 0x%08h read right after the core reset", id));
    wait_host(10);
    stream_queue_set.delete();
    stream_queue_row.delete();
    for (int e = 0; e < SET_ENTRIES; e++) expected_tag[e] = -1;
    data_epoch += 7;
    rewrites_seen = 0;
    expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after core reset");
    expect_reg(REG_STATUS, 32'hFFFF_FFFF, 32'h78, "STATUS after core reset");
    expect_reg(REG_IRQ_STATUS, 32'h3FF, 32'h0, "IRQ_STATUS after core reset");
    expect_reg(REG_WRITE_STATS, 32'hFFFF_FFFF, 32'h0, "WRITE_STATS after core reset");
    expect_reg(REG_SET_START, 32'hFFFF_FFFF, 32'h0, "SET_START after core reset");
    // Row 57 of the second set lands on a recording of the first session,
    // which C1 ignores, so the row fails only by timeout.
    old_pass = 8'h44;
    old_copy_set = 16'h0101;
    old_copy_row = 57;
    start_write(16'h0100, 8'h45);
    filled = sets_filled;
    start_host_writer(16'h0100, 2);
    // mode 0 once both sets are filled: they still stream and are verified
    wait (sets_filled >= filled + 2);
    wait_host(200);
    spi_write(REG_CTRL, 32'h0);
    expect_reg(REG_STATUS, 32'h23, 32'h0, "mode 0 while filled sets stream");
    wait_released(2, 5 * 9000);
    poll_reg(REG_STATUS, 32'h63, 32'h60, 4000, "idle after the last set streamed in mode 0", value);
    check_rows_done(16'h0100, 2, logged, possible);
    if (logged != 0) fail("rows failed for good after the core reset");
    if (stream_queue_set.size() != 0) fail($sformatf("%0d queued rows never sent", stream_queue_set.size()));
    expect_reg(REG_WRITE_STATS, 32'hFFFF, rewrites_seen, "rewrites after the core reset");

    // Nothing else is queued then, so the rewrite takes lane 0 of the first
    // slot loaded after the timeout, five slots after the old copy's slot.
    original = -1;
    rewrite = -1;
    foreach (copies[i])
      if (copies[i].set_number == old_copy_set && copies[i].row == old_copy_row) begin
        if (!copies[i].rewrite && original < 0) original = i;
        if (copies[i].rewrite && rewrite < 0) rewrite = i;
      end
    if (original < 0 || rewrite < 0 || !copies[original].old) begin
      fail($sformatf("set %0d row %0d: no old copy and rewrite seen", old_copy_set, old_copy_row));
    end else begin
      $display("set %0d row %0d: old copy on lane %0d, rewrite on lane %0d %0d slots later",
               old_copy_set, old_copy_row, copies[original].lane, copies[rewrite].lane,
               (copies[rewrite].tape_start - copies[original].tape_start) / 1024);
      if (copies[rewrite].lane != 0 || copies[rewrite].tape_start != copies[original].tape_start + 5 * 1024)
        fail($sformatf("set %0d row %0d timed out: rewrite on lane %0d %0d bits after the old copy, expected lane 0 five slots later",
                       old_copy_set, old_copy_row, copies[rewrite].lane, copies[rewrite].tape_start - copies[original].tape_start));
    end
    old_copy_set = -1;
  endtask

  task automatic test_host_reset();
    logic [31:0] value;
    int logged;
    int possible;
    // row 9 of every set fails once, so each of the three write buffers
    // rewrites a row of its first group
    forced_mode = 4;
    forced_row = 9;
    rl_write_rate();
    start_write(16'h0200, 8'h46);
    start_host_writer(16'h0200, 3);
    wait (sets_filled >= 1);
    wait_host(1500);
    // host reset in the middle of the second set
    #(4.2);
    host_rst_n = 1'b0;
    host_restart = 1'b1;
    wait_host(4);
    @(posedge host_clk);
    #(1.0);
    host_rst_n = 1'b1;
    // the writer keeps valid high from the first cycle after the release
    wait_released(3, 6 * 9000);
    check_rows_done(16'h0200, 3, logged, possible);
    if (logged != 0) fail("rows failed for good around the host reset");
    if (rewrites_seen < 3) fail($sformatf("%0d rewrites for three forced failures", rewrites_seen));
    if (stream_queue_set.size() != 0) fail($sformatf("%0d queued rows never sent", stream_queue_set.size()));
    expect_reg(REG_IRQ_STATUS, 1 << IRQ_HOST_RESET, 1 << IRQ_HOST_RESET, "host_reset interrupt");
    expect_reg(REG_WRITE_STATS, 32'hFFFF, rewrites_seen, "rewrites");
  endtask

  task automatic test_lane_reset();
    logic [31:0] value;
    int logged;
    int possible;
    int low;
    int high;
    rl_write_rate();
    start_write(16'h0300, 8'h47);
    start_host_writer(16'h0300, 2);
    while (first_position < 0) @(posedge core_clk);
    // lane reset across the end of slot 1 of the first set on the read side,
    // released one rl_clk period before slot 2 starts on track 0. A lane takes
    // every codeword that begins from the fourth rl_clk edge after the release,
    // so only slot 2's codewords on tracks with under 8 bits of skew may fail.
    low = copies[0].tape_start + 2048 + gap_bits - 700;
    high = copies[0].tape_start + 2048 + gap_bits - 1;
    declare_fault(low, high, 8);
    while (wl_count < low) @(posedge core_clk);
    #(0.9);
    rl_rst_n = 1'b0;
    spi_read(REG_STATUS, value);
    if (value[4]) fail("STATUS.lane_port_up during the lane reset");
    while (wl_count < high) @(posedge rl_clk);
    #(1.0);
    rl_rst_n = 1'b1;
    wait_released(2, 5 * 9000);
    check_rows_done(16'h0300, 2, logged, possible);
    if (logged != 0) fail("rows failed for good around the lane reset");
    if (stream_queue_set.size() != 0) fail($sformatf("%0d queued rows never sent", stream_queue_set.size()));
    if (rewrites_seen == 0) fail("no rewrite for the codewords lost in the lane reset");
    expect_reg(REG_IRQ_STATUS, 1 << IRQ_LANE_RESET, 1 << IRQ_LANE_RESET, "lane_reset interrupt");
    expect_reg(REG_WRITE_STATS, 32'hFFFF, rewrites_seen, "rewrites");
    expect_reg(REG_STATUS, 32'h10, 32'h10, "lane port up");
  endtask

  // Maximum skew first, then the host stops draining until the deskew buffer
  // overflows.
  task automatic test_skew_overrun();
    logic [31:0] value;
    int bad_sets;
    int sets;
    sets = 7;
    spi_write(REG_PASS, 8'h66);
    current_pass = 8'h66;
    generate_tape(16'h0400, sets, 8'h66, 3000);
    damage_tape(64, 3);
    gap_bits = 0;
    for (int t = 0; t < 16; t++) skew_bits[t] = ((t * 7) % 16) * 66;
    host_to_read_direction();
    spi_write(REG_CTRL, 32'h6);
    poll_reg(REG_STATUS, 32'h7, 32'h6, 2000, "read mode", value);
    drain_stall_rate = 0;
    drain_on = 1'b1;
    start_playback(3000 - 200, 8.333);
    fork
      watch_read_sets(sets - 1, sets - 2, 5 * 8192 + 20000);
    join_none
    while (drained.size() < 2 * WORDS && errors <= 20) @(posedge host_clk);
    expect_reg(REG_READ_STATS, 32'hFFFF_0000, 32'h0, "no overrun at maximum skew");
    // stall the host until the overrun shows
    drain_stall_rate = 256;
    poll_reg(REG_IRQ_STATUS, 1 << IRQ_OVERRUN, 1 << IRQ_OVERRUN, 8 * 8192, "overrun interrupt", value);
    spi_read(REG_READ_STATS, value);
    if (value[31:16] == 0) fail("READ_STATS counts no overrun");
    drain_stall_rate = 0;
    while (read_status_sets.size() < sets - 2 && errors <= 20 && $realtime < play_time0 + 12.0 * 8192 * core_period)
      @(posedge host_clk);
    while (drained.size() < read_status_sets.size() * WORDS && $realtime < play_time0 + 14.0 * 8192 * core_period)
      @(posedge host_clk);
    bad_sets = 0;
    foreach (read_status_bad[k]) if (read_status_bad[k]) bad_sets++;
    if (bad_sets == 0) fail("no set marked bad after the overrun");
    for (int k = 0; k < 2; k++)
      if (k < read_status_sets.size() && (read_status_bad[k] || read_status_sets[k] != 16'h0400 + k))
        fail($sformatf("read set %0d: set %0d bad %0d before the overrun", k, read_status_sets[k], read_status_bad[k]));
    for (int k = 1; k < read_status_sets.size(); k++)
      if (read_status_sets[k] <= read_status_sets[k - 1]) fail("read sets out of order");
    check_drained(0, (drained.size() / WORDS < read_status_sets.size()) ? drained.size() / WORDS : read_status_sets.size());
  endtask

  // READ-SIDE RESETS AND DAMAGED COPIES
  // Four sets from a bench tape, three blank slots apart. A set with missing
  // rows completes only after the next set's first verdict, and the gaps keep
  // the set two behind it from overrunning. The first set has nine rows
  // beyond C1, and the host resets in its drain and then stalls at random for
  // a while. The lane domain resets on the blank tape. The second set loses
  // one row to a broken header CRC, the third carries a row with other data
  // under valid C1 parity, which only the C2 syndromes can find, and the
  // fourth has eleven rows beyond C1 and completes when read mode is left. A
  // core reset then falls into the stalled drain of the fourth set.
  localparam int BROKEN_HEADER_ROW = 20;
  localparam int FORGED_ROW        = 33;
  localparam int NEXT_SET_ROW      = 55;       // fourth set, lane 10 of its last slot

  task automatic test_read_resets();
    logic [31:0] value;
    logic [31:0] id;
    logic [17:0] chip_drives;
    logic [17:0] contention;
    byte_t codeword [128];
    byte_t message [112];
    byte_t parity [8];
    int spoiled_first [9];
    int spoiled_last [11];
    int set_start;
    int index;
    int restart_words;
    int lane_reset_from;
    int lane_reset_to;
    int cut_reset_from;
    int cut_reset_to;
    int cut_slot;
    int cut_rows;
    int reread_most;
    real cut_time;
    real cut_slot_first;
    real limit;
    real last_arrival;
    real leave_time;
    set_start = 16'h0900;
    spi_write(REG_PASS, 8'h2B);
    generate_tape(set_start, 4, 8'h2B, 3000, 3);

    // the eighth erasure of the first set falls well before its last row
    spoiled_first = '{2, 7, 13, 20, 26, 31, 40, 44, 50};
    spoiled_last = '{1, 5, 9, 17, 22, 30, 36, 41, 47, 55, 60};
    foreach (spoiled_first[i]) spoil_copy(copy_index(set_start, spoiled_first[i]), 6);
    foreach (spoiled_last[i]) spoil_copy(copy_index(set_start + 3, spoiled_last[i]), 6);

    index = copy_index(set_start + 1, BROKEN_HEADER_ROW);
    build_codeword(set_start + 1, BROKEN_HEADER_ROW, 1'b0, 8'h2B, codeword);
    codeword[7] = codeword[7] ^ 8'h01;
    overwrite_copy(index, codeword);

    index = copy_index(set_start + 2, FORGED_ROW);
    build_codeword(set_start + 2, FORGED_ROW, 1'b0, 8'h2B, codeword);
    for (int i = 0; i < 112; i++) message[i] = codeword[8 + i];
    message[5] = message[5] ^ 8'h5A;
    message[77] = message[77] ^ 8'h01;
    c1_parity(message, parity);
    for (int i = 0; i < 112; i++) codeword[8 + i] = message[i];
    for (int i = 0; i < 8; i++) codeword[120 + i] = parity[i];
    overwrite_copy(index, codeword);

    // The first codeword of a fifth set replaces a row of the fourth that is
    // beyond C1 anyway. The fourth set's codewords on lanes 11 to 15 follow
    // it, so its deadline runs from the last of its own verdicts.
    register_set(set_start + 4, data_epoch);
    index = copy_index(set_start + 3, NEXT_SET_ROW);
    build_codeword(set_start + 4, 0, 1'b0, 8'h2B, codeword);
    overwrite_copy(index, codeword);
    copies[index].set_number = set_start + 4;
    copies[index].row = 0;
    copies[index].errors = 0;

    // lane reset late in the blank slots, well clear of both sets' codewords
    lane_reset_from = 3000 + 4 * 1024 + 1900;
    lane_reset_to = lane_reset_from + 400;

    // A second lane reset comes 460 bits after the second set's last slot,
    // while C1 still works through that slot, so it cuts rereads.
    cut_reset_from = 3000 + 11 * 1024 + 460;
    cut_reset_to = cut_reset_from + 100;

    gap_bits = 0;
    for (int t = 0; t < 16; t++) skew_bits[t] = t * 5;
    host_to_read_direction();
    spi_write(REG_CTRL, 32'h6);
    poll_reg(REG_STATUS, 32'h7, 32'h6, 2000, "read mode", value);
    drain_stall_rate = 0;
    drain_on = 1'b1;
    start_playback(3000 - 200, 8.333);
    fork
      watch_read_sets(4, 4, 6 * 8192);
    join_none

    fork
      begin
        while (drained.size() < 600 && errors <= 20) @(posedge host_clk);
        #(1.3);
        host_rst_n = 1'b0;
        restart_words = drained.size();
        for (int i = 0; i < restart_words; i++)
          if (drained[i] !== host_word(expected_epoch[entry_of(set_start)], set_start, i)) begin
            fail($sformatf("word %0d drained before the host reset is wrong", i));
            break;
          end
        drained.delete();
        drained_set_end.delete();
        wait_host(3);
        #(1.0);
        host_rst_n = 1'b1;
        drain_stall_rate = 64;
        while (drained.size() < 1000 && errors <= 20) @(posedge host_clk);
        drain_stall_rate = 0;
      end
      begin
        while (play_start + play_count < lane_reset_from) @(posedge rl_clk);
        #(2.1);
        rl_rst_n = 1'b0;
        spi_read(REG_STATUS, value);
        if (value[4]) fail("STATUS.lane_port_up during a lane reset in read mode");
        while (play_start + play_count < lane_reset_to) @(posedge rl_clk);
        #(1.0);
        rl_rst_n = 1'b1;
        while (play_start + play_count < cut_reset_from) @(posedge rl_clk);
        #(2.1);
        rl_rst_n = 1'b0;
        cut_time = $realtime;
        while (play_start + play_count < cut_reset_to) @(posedge rl_clk);
        #(1.0);
        rl_rst_n = 1'b1;
      end
    join

    // Every codeword costs the deskew read port 32 cycles for its first
    // stream and 32 for its reread, so the rows of the cut slot beyond that
    // many rereads cannot be whole and must be erasures.
    cut_slot = 0;
    foreach (copies[i])
      if (copies[i].set_number == set_start + 1 && copies[i].slot > cut_slot) cut_slot = copies[i].slot;
    cut_slot_first = 1.0e30;
    cut_rows = 0;
    foreach (copies[i])
      if (copies[i].set_number == set_start + 1 && copies[i].slot == cut_slot) begin
        cut_rows++;
        if (arrival_time(copies[i]) < cut_slot_first) cut_slot_first = arrival_time(copies[i]);
      end
    reread_most = $rtoi((cut_time - cut_slot_first) / (64 * core_period));
    if (reread_most >= cut_rows) fail($sformatf("bench error: lane reset %0d cycles after the cut slot, too late to cut it",
                                                $rtoi((cut_time - cut_slot_first) / core_period)));

    // The fourth set must complete on its deadline while read mode is on,
    // allowing two slots of 117-cycle decodes for its last verdict. Leaving
    // read mode then holds the fifth set.
    last_arrival = 0.0;
    foreach (copies[i])
      if (copies[i].set_number == set_start + 3 && arrival_time(copies[i]) > last_arrival) last_arrival = arrival_time(copies[i]);
    limit = last_arrival + (2 * 16 * 117 + 117 + read_deadline) * core_period;
    if (limit > $realtime) wait_ns(limit - $realtime);
    leave_time = $realtime;
    spi_write(REG_CTRL, 32'h4);
    expect_reg(REG_STATUS, 32'h43, 32'h0, "mode 0 with the last set held");

    // stall the host in the fourth set's drain
    while (drained.size() < 3 * WORDS + 500 && errors <= 20 && read_status_sets.size() < 4) @(posedge host_clk);
    drain_stall_rate = 256;
    limit = $realtime + 4 * 8192 * core_period;
    while (read_status_sets.size() < 4 && $realtime < limit) @(posedge core_clk);
    if (read_status_sets.size() < 4) begin
      fail($sformatf("only %0d of 4 sets corrected", read_status_sets.size()));
    end else begin
      for (int k = 0; k < 4; k++)
        if (read_status_sets[k] != set_start + k) fail($sformatf("read set %0d is set %0d", k, read_status_sets[k]));
      if (read_status_erasures[0] != 9 || read_status_bad[0])
        fail($sformatf("set with nine rows beyond C1: %0d erasures, bad %0d, expected 9 and good", read_status_erasures[0], read_status_bad[0]));
      $display("read set %0d: lane reset %0d cycles after its last slot began, at most %0d of %0d rows reread, %0d erasures",
               set_start + 1, $rtoi((cut_time - cut_slot_first) / core_period), reread_most, cut_rows, read_status_erasures[1]);
      if (read_status_erasures[1] < 1 + cut_rows - reread_most || read_status_erasures[1] > 10 || read_status_bad[1])
        fail($sformatf("set with one broken header and a cut slot: %0d erasures, bad %0d, expected %0d to 10 and good",
                       read_status_erasures[1], read_status_bad[1], 1 + cut_rows - reread_most));
      if (!read_status_bad[2])
        fail($sformatf("set with a forged row not marked bad (%0d erasures)", read_status_erasures[2]));
      if (read_status_erasures[3] != 11 || !read_status_bad[3])
        fail($sformatf("set with eleven rows beyond C1: %0d erasures, bad %0d, expected 11 and bad", read_status_erasures[3], read_status_bad[3]));
      $display("read set %0d complete %0d cycles after its last codeword", set_start + 3,
               $rtoi((read_complete_time[3] - last_arrival) / core_period));
      if (read_complete_time[3] > leave_time)
        fail($sformatf("set %0d complete %0d cycles after its last codeword, beyond its deadline, once read mode was left",
                       set_start + 3, $rtoi((read_complete_time[3] - last_arrival) / core_period)));
    end
    check_drained(0, 2);
    if (drained.size() < 3 * WORDS) fail($sformatf("only %0d words of the third set drained", drained.size() - 2 * WORDS));
    if (drained.size() >= 4 * WORDS) fail("fourth set drained completely through the stall");
    expect_reg(REG_IRQ_STATUS, (1 << IRQ_HOST_RESET) | (1 << IRQ_LANE_RESET), (1 << IRQ_HOST_RESET) | (1 << IRQ_LANE_RESET),
               "host and lane resets in read mode");
    expect_reg(REG_READ_STATS, 32'hFFFF_0000, 32'h0, "no overrun around the read-side resets");
    expect_reg(REG_STATUS, 32'h18, 32'h18, "both ports up after the read-side resets");

    // core reset with the drain stalled; the host gives up ready at once and
    // takes the write-direction pins, which the chip must have released
    @(posedge host_clk);
    #(2.0);
    drain_on = 1'b0;
    drive_core_reset(1'b0);
    bench_ready_oe = 1'b0;
    bench_ready = 1'b0;
    #(1.0);
    bus_sample(chip_drives, contention);
    if (chip_drives != 0) fail($sformatf("chip drives host pins 0x%05h in core reset", chip_drives));
    bench_valid = 1'b0;
    bench_valid_oe = 1'b1;
    bench_data_oe = 1'b1;
    wait_core(20);
    @(posedge core_clk);
    #(1.0);
    drive_core_reset(1'b1);
    spi_read(REG_ID, id);
    if (id[31:8] != 24'hAF7D01) fail($sformatf("ID 0x%08h read right after the core reset", id));
    wait_host(10);
    expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after a core reset in read mode");
    expect_reg(REG_STATUS, 32'hFFFF_FFFF, 32'h78, "STATUS after a core reset in read mode");
    expect_reg(REG_IRQ_STATUS, 32'h3FF, 32'h0, "IRQ_STATUS after a core reset in read mode");
    expect_reg(REG_READ_STATUS, 32'hFFFF_FFFF, 32'h0, "READ_STATUS after a core reset in read mode");
    expect_reg(REG_READ_STATS, 32'hFFFF_FFFF, 32'h0, "READ_STATS after a core reset in read mode");
    bus_sample(chip_drives, contention);
    if (chip_drives != PINS_READY || contention != 0)
      fail($sformatf("after the core reset the chip drives pins 0x%05h (contention 0x%05h), expected ready", chip_drives, contention));
  endtask

  task automatic test_rww_faults();
    logic [31:0] value;
    int logged;
    int possible;
    int low;
    int high;
    // silent read track 5, dead write head on track 9 over an old recording,
    // row 37 of the second set failing every time
    rl_write_rate();
    read_silent = 16'h0020;
    dead_head = 16'h0200;
    old_pass = 8'h70;
    forced_mode = 3;
    forced_set = 16'h0601;
    forced_row = 37;
    spi_write(REG_VERIFY_CFG, 32'h0423);
    spi_write(REG_IRQ_ENABLE, (1 << IRQ_LANE_DEAD) | (1 << IRQ_ROW_FAILED));
    start_write(16'h0600, 8'h71);
    start_host_writer(16'h0600, 2);
    maybe_dead_lanes = 16'h0220;
    poll_reg(REG_DEAD_LANES, 32'hFFFF, 32'h0220, 6 * 8192, "lanes 5 and 9 marked dead", value);
    known_dead_lanes = value[15:0];
    known_dead_slot = slot_counter + 2;
    wait_released(2, 6 * 9000);
    check_rows_done(16'h0600, 2, logged, possible);
    if (logged != 1) fail($sformatf("%0d rows at the rewrite limit, expected 1", logged));
    expect_reg(REG_IRQ_STATUS, (1 << IRQ_LANE_DEAD) | (1 << IRQ_ROW_FAILED) | (1 << IRQ_SET_RELEASED),
               (1 << IRQ_LANE_DEAD) | (1 << IRQ_ROW_FAILED) | (1 << IRQ_SET_RELEASED), "fault interrupts");
    if (irq !== 1'b1) fail("irq pin low with lane_dead and row_failed pending");
    spi_read(REG_FAIL_LOG, value);
    if (value !== {1'b1, 7'h0, 16'h0601, 2'b00, 6'd37}) fail($sformatf("FAIL_LOG 0x%08h, expected set 0x0601 row 37", value));
    expect_reg(REG_FAIL_LOG, 32'h8000_0000, 32'h0, "FAIL_LOG popped");
    expect_reg(REG_WRITE_STATS, 32'hFFFF, rewrites_seen, "rewrites");
    spi_write(REG_CTRL, 32'h0);
    poll_reg(REG_STATUS, 32'h63, 32'h60, 20000, "idle", value);
    spi_write(REG_IRQ_STATUS, 32'h3FF);
    spi_write(REG_DEAD_LANES, 32'hFFFF);
    expect_reg(REG_DEAD_LANES, 32'hFFFF, 32'h0, "DEAD_LANES cleared");
    expect_irq(1'b0, "interrupts cleared");
    known_dead_lanes = '0;
    maybe_dead_lanes = '0;

    // rl_clk stopped for six slots: rows of the first two slots time out,
    // and so do their rewrites, which go out while the clock is still
    // stopped. They fail at a limit of one rewrite, no lane is marked dead,
    // and the sets are still released.
    read_silent = '0;
    dead_head = '0;
    forced_mode = 0;
    spi_write(REG_VERIFY_CFG, 32'hFF21);
    rewrite_limit = 1;
    start_write(16'h0610, 8'h72);
    start_host_writer(16'h0610, 2);
    while (sets_streamed.size() < 3) @(posedge core_clk);
    low = wl_count;
    high = low + 6 * 1024;
    declare_fault(low, high);
    rl_running = 1'b0;
    wait (wl_count >= high);
    rl_running = 1'b1;
    wait_released(4, 8 * 9000);
    check_rows_done(16'h0610, 2, logged, possible);
    if (logged + possible < 8) fail($sformatf("only %0d rows can be at the rewrite limit with rl_clk stopped, expected at least 8", logged + possible));
    // a read cut inside its command byte pops nothing; one cut after it pops an entry
    spi_frame_length(1'b0, REG_FAIL_LOG, 32'h0, 6, 1'b0);
    spi_frame_length(1'b0, REG_FAIL_LOG, 32'h0, 12, 1'b0);
    check_fail_log(7, 7);
    expect_reg(REG_IRQ_STATUS, 1 << IRQ_ROW_FAILED, 1 << IRQ_ROW_FAILED, "row_failed with rl_clk stopped");
    expect_reg(REG_DEAD_LANES, 32'hFFFF, 32'h0, "no dead lane at count 255");
  endtask

  task automatic test_wl_phase();
    rl_write_rate();
    start_write(16'h0700, 8'h11);
    start_host_writer(16'h0700, 1);
    while (first_position < 0) @(posedge core_clk);
    wait_core(3000);
    // after a core reset released on the falling edge the dividers must
    // still come up in phase
    stop_host_writer();
    @(negedge core_clk);
    drive_core_reset(1'b0);
    wait_core(5);
    @(negedge core_clk);
    drive_core_reset(1'b1);
    wait_host(10);
    for (int e = 0; e < SET_ENTRIES; e++) expected_tag[e] = -1;
    stream_queue_set.delete();
    stream_queue_row.delete();
    data_epoch += 3;
    wl_changes = 0;
    start_write(16'h0710, 8'h12);
    start_host_writer(16'h0710, 1);
    while (grid_start < 0) @(posedge core_clk);
    wait_core(3000);
    if (wl_changes < 100) fail($sformatf("only %0d wl_data changes seen after the second reset", wl_changes));
  endtask

  function automatic int sets_option();
    int sets;
    sets = 10;
    if (test_name == "read") sets = 3;
    if (test_name == "read_stream") sets = 20;
    void'($value$plusargs("sets=%d", sets));
    return sets;
  endfunction

  // MAIN
  initial begin
    int watchdog_cycles;
    errors = 0;
    finished = 1'b0;
    seed_state = 32'h1234_5679;
    spi_cs_n = 1'b1;
    spi_sck = 1'b0;
    spi_mosi = 1'b0;
    spi_lock = 1'b0;
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    rl_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    rl_data = '0;
    bench_data = '0;
    bench_data_oe = 1'b1;
    bench_valid = 1'b0;
    bench_valid_oe = 1'b1;
    bench_ready = 1'b0;
    bench_ready_oe = 1'b0;
    probe_value = '0;
    wl_count = 0;
    grid_start = -1;
    monitor_on = 1'b0;
    channel_playback = 1'b0;
    tape_end = TAPE_BITS;
    first_position = -1;
    last_original_position = -1;
    rewrites_seen = 0;
    known_dead_lanes = '0;
    maybe_dead_lanes = '0;
    known_dead_slot = 0;
    slot_counter = 0;
    current_slot_start = 0;
    wl_changes = 0;
    last_slot_start = -(1 << 30);
    placements_judged = 0;
    rewrites_placed = 0;
    data_epoch = 1;
    sets_filled = 0;
    words_accepted = 0;
    write_busy = 1'b0;
    host_restart = 1'b0;
    drain_stall_rate = 0;
    figure_c2_cycles = 0;
    overrun_time = -1.0;
    watch_overrun = 1'b0;
    watch_set_bad = 1'b0;
    phase_errors = 0;
    wl_rise_time = 0.0;
    core_reset_change = 0.0;
    for (int e = 0; e < SET_ENTRIES; e++) expected_tag[e] = -1;
    configure_default_channel();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed_state));
    ref_init();
    #1;
    spi_half = 6.0 * core_period;
    check_reference();

    case (test_name)
      "workload":        watchdog_cycles = 60000 + 10000 * sets_option();
      "read":            watchdog_cycles = 300000 + 20000 * sets_option();
      "read_stream":     watchdog_cycles = 60000 + 10000 * sets_option();
      "spi_regs":        watchdog_cycles = 120000;
      "mbist":           watchdog_cycles = 220000;
      "host_turnaround": watchdog_cycles = 200000;
      "skew_overrun":    watchdog_cycles = 160000;
      "rww_faults":      watchdog_cycles = 200000;
      "wl_phase":        watchdog_cycles = 50000;
      "read_resets":     watchdog_cycles = 100000;
      "read_behind":     watchdog_cycles = 300000;
      "read_level":      watchdog_cycles = 160000 + $rtoi(90000 * 8 * lane_half_option() / 8.333);
      default:           watchdog_cycles = 100000;
    endcase
    fork
      begin
        wait_core(watchdog_cycles);
        fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, watchdog_cycles));
        finish_test();
      end
    join_none

    power_on();
    case (test_name)
      "workload":        test_workload();
      "read":            test_read();
      "read_stream":     test_read_stream();
      "core_reset":      test_core_reset();
      "host_reset":      test_host_reset();
      "lane_reset":      test_lane_reset();
      "spi_regs":        test_spi_regs();
      "mbist":           test_mbist();
      "host_turnaround": test_host_turnaround();
      "skew_overrun":    test_skew_overrun();
      "rww_faults":      test_rww_faults();
      "wl_phase":        test_wl_phase();
      "read_resets":     test_read_resets();
      "read_behind":     test_read_behind();
      "read_level":      test_read_level();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    wait_core(10);
    finish_test();
  end

endmodule
