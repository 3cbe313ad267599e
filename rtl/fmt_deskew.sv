// Deskew buffer: 16 read lanes into two 2P SRAMs, codewords offered to C1 oldest first.
module fmt_deskew (
  input  logic        core_clk,
  input  logic        lane_clk,
  input  logic        rl_clk_raw,
  input  logic        core_clk_raw,
  input  logic        core_rst_n,
  input  logic        lane_rst_n,
  input  logic        mbist_rst_n,     // core reset alone, for the BIST path and port A clock
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        mbist_active,

  input  logic [15:0] rl_bits,

  output logic        dsk_cw_avail,
  output logic [3:0]  dsk_cw_track,
  input  logic        c1_cw_take,
  output logic        dsk_word_valid,
  output logic [31:0] dsk_word,
  output logic [4:0]  dsk_word_index,
  input  logic        c1_cw_reread,
  input  logic        c1_cw_release,
  input  logic        c1_cw_defer,
  input  logic        read_mode,
  input  logic [1:0]  read_busy,       // read buffers in use, from set control
  output logic [15:0] dsk_overrun,
  output logic        dsk_codewords,
  output logic        dsk_level_busy,  // a codeword that ended with others waits for C1 or is held by it
  output logic [15:0] lane_sync,

  input  logic        mb_en,
  input  logic        mb_men,
  input  logic        mb_wen,
  input  logic        mb_ren,
  input  logic [8:0]  mb_addr,
  input  logic [63:0] mb_din,
  input  logic [63:0] mb_bm,
  input  logic        mb_port,
  input  logic        mb_cmp,
  input  logic [63:0] mb_expect,
  output logic [3:0]  mb_err_d
);

  // Slot flags are indexed track * 2 + slot.
  logic        lane_mbist;
  logic [15:0] wr_valid;
  logic [8:0]  wr_addr [16];
  logic [31:0] wr_data [16];
  logic [15:0] wr_last;
  logic [15:0] lane_overrun;
  logic [15:0] lane_locked;
  logic [31:0] fill_q;               // lane side, toggles when a slot is written
  logic [31:0] free_lane;            // free toggles seen by the lane side
  logic [31:0] slot_busy;
  logic [15:0] overrun_toggle_q;
  logic [15:0] pending_q;            // lane word waiting for its write turn
  logic [2:0]  turn_q;
  logic [1:0]  a_men_q;
  logic [8:0]  a_addr_q [2];
  logic [31:0] a_din_q [2];
  logic [1:0]  a_last_q;
  logic [1:0]  a_men_pin;
  logic [31:0] a_dout [2];
  logic [31:0] b_dout [2];

  logic [31:0] fill_core;
  logic [31:0] seen_q;
  logic [31:0] batch_q;
  logic [31:0] pending_core;
  logic        batch_empty;
  logic [4:0]  batch_first;
  logic        push;
  logic        pop;
  logic        defer;
  logic        defer_ready;          // the deferred codeword may be offered again at once
  logic [1:0]  read_busy_q;
  logic        retry;                // a read buffer was freed, or read mode is off
  logic [4:0]  queue_q [32];          // slot index, track * 2 + slot
  logic [5:0]  queue_count_q;
  logic [5:0]  parked_count_q;       // deferred codewords at the head of the queue
  logic [5:0]  ready_count_q;        // deferred codewords that may be offered again
  logic [4:0]  removed [32];
  logic [4:0]  inserted [32];
  logic [4:0]  queue_next [32];
  logic [5:0]  count_removed;
  logic [5:0]  parked_removed;
  logic [5:0]  count_inserted;
  logic [5:0]  parked_next;
  logic [31:0] free_q;               // core side, toggles when a slot is released
  logic [1:0]  held_q;               // codewords taken and not yet released or deferred
  logic [4:0]  held_slot_q [3];      // in take order
  logic [2:0]  held_retry_q;         // a retry came after the take
  logic        offer_fresh;
  logic        offer_parked;
  logic        parked_offered_q;     // a deferred codeword stays offered until taken
  logic [5:0]  offer_index;
  logic [4:0]  offer_entry;
  logic        take;
  logic        start;
  logic [1:0]  b_men_q;
  logic [8:0]  b_addr_q;
  logic        mem_valid_q;
  logic        mem_sram_q;
  logic [4:0]  mem_index_q;
  logic        out_valid_q;
  logic        out_sram_q;
  logic [4:0]  out_index_q;
  logic [31:0] a_dout_q [2];
  logic [31:0] b_dout_q [2];
  logic [15:0] overrun_core;
  logic [15:0] overrun_seen_q;
  logic [31:0] fill_prev_q;
  logic [31:0] full_now;
  logic [31:0] last_full_q;          // slots marked full by the latest event
  logic [5:0]  since_full_q;
  logic [31:0] level_q;              // slot marked full within LEVEL_WINDOW cycles of another
  logic [2:0]  held_level_q;
  logic [4:0]  fresh_head;

  logic [3:0]  mbist_delay_q;
  logic        porta_block_q;
  logic        select_stage_q;
  logic        porta_select;
  logic        porta_clk;
  logic        mb_en_q;
  logic        mb_men_a_q;
  logic        mb_men_b_q;
  logic        mb_wen_q;
  logic        mb_ren_q;
  logic [8:0]  mb_addr_q;
  logic [31:0] mb_din_q;
  logic [31:0] mb_bm_q;
  logic        mb_cmp_q;
  logic [31:0] mb_expect_q;

  // LANE SIDE
  // MBIST HOLD
  fmt_sync u_mbist_sync (
    .clk   (lane_clk),
    .rst_n (lane_rst_n),
    .d     (mbist_active),
    .q     (lane_mbist)
  );

  // LANE RECEIVERS
  for (genvar t = 0; t < 16; t++) begin : g_lane
    fmt_rlane #(
      .LANE (t)
    ) u_rlane (
      .clk       (lane_clk),
      .rst_n     (lane_rst_n),
      .enable    (!lane_mbist),
      .rl_bit    (rl_bits[t]),
      .slot_busy (slot_busy[2*t+1:2*t]),
      .wr_valid  (wr_valid[t]),
      .wr_addr   (wr_addr[t]),
      .wr_data   (wr_data[t]),
      .wr_last   (wr_last[t]),
      .overrun   (lane_overrun[t]),
      .locked    (lane_locked[t])
    );
  end

  // FREE FLAGS INTO LANE DOMAIN
  fmt_sync #(
    .WIDTH (32)
  ) u_free_sync (
    .clk   (lane_clk),
    .rst_n (lane_rst_n),
    .d     (free_q),
    .q     (free_lane)
  );

  assign slot_busy = fill_q ^ free_lane;

  // WRITE TURNS
  // Each SRAM serves its eight lanes in turn, one per lane_clk. A lane writes
  // one word every 32 cycles, so its output register is the one-word buffer.
  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      turn_q <= 3'd0;
      pending_q <= 16'h0000;
    end else begin
      turn_q <= turn_q + 3'd1;

      for (int t = 0; t < 16; t++) begin
        if (wr_valid[t]) begin
          pending_q[t] <= 1'b1;
        end else if (3'(t % 8) == turn_q) begin
          pending_q[t] <= 1'b0;
        end
      end
    end
  end

  // A lane word is written before the lane's next word arrives.
  always_ff @(posedge lane_clk) begin
    if (lane_rst_n) begin
      assert ((wr_valid & pending_q) == 16'h0000)
        else $error("fmt_deskew: lane word overwritten before its write turn");
    end
  end

  // PORT A PIN REGISTERS
  for (genvar g = 0; g < 2; g++) begin : g_port_a
    always_ff @(posedge lane_clk or negedge lane_rst_n) begin
      if (!lane_rst_n) begin
        a_men_q[g] <= 1'b0;
        a_addr_q[g] <= 9'd0;
        a_din_q[g] <= 32'h0000_0000;
        a_last_q[g] <= 1'b0;
      end else begin
        a_men_q[g] <= pending_q[g*8 + turn_q];

        if (pending_q[g*8 + turn_q]) begin
          a_addr_q[g] <= wr_addr[g*8 + turn_q];
          a_din_q[g] <= wr_data[g*8 + turn_q];
          a_last_q[g] <= wr_last[g*8 + turn_q];
        end
      end
    end

    assign a_men_pin[g] = a_men_q[g] & !porta_block_q;
  end

  // FILL TOGGLES
  // A slot toggles on the clock edge that writes its word 31.
  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      fill_q <= 32'h0000_0000;
    end else begin
      for (int i = 0; i < 32; i++) begin
        if (a_men_q[i/16] && a_last_q[i/16] && a_addr_q[i/16][8:5] == 4'(i % 16)) begin
          fill_q[i] <= !fill_q[i];
        end
      end
    end
  end

  // OVERRUN TOGGLES
  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      overrun_toggle_q <= 16'h0000;
    end else begin
      overrun_toggle_q <= overrun_toggle_q ^ lane_overrun;
    end
  end

  // CROSSINGS TO CORE
  fmt_sync #(
    .WIDTH (32)
  ) u_fill_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (fill_q),
    .q     (fill_core)
  );

  fmt_sync #(
    .WIDTH (16)
  ) u_overrun_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (overrun_toggle_q),
    .q     (overrun_core)
  );

  fmt_sync #(
    .WIDTH (16)
  ) u_locked_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (lane_locked),
    .q     (lane_sync)
  );

  // CORE SIDE
  // COMPLETION ORDER
  // Newly full slots are collected in batches. A batch is queued lowest track
  // first before the next one is opened, which keeps completion order.
  assign pending_core = fill_core ^ seen_q;
  assign batch_empty = batch_q == 32'h0000_0000;
  assign push = !batch_empty;

  always_comb begin
    batch_first = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (batch_q[i]) begin
        batch_first = 5'(i);
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      seen_q <= 32'h0000_0000;
      batch_q <= 32'h0000_0000;
    end else begin
      if (batch_empty) begin
        batch_q <= pending_core;
        seen_q <= fill_core;
      end else if (push) begin
        batch_q[batch_first] <= 1'b0;
      end
    end
  end

  // RETRY
  // Set control defers a codeword of a newer set while both read buffers are
  // in use, so a deferred codeword is worth decoding again only once a buffer
  // has been freed since its take. Outside read mode nothing is deferred and
  // every codeword is answered.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_busy_q <= 2'b00;
    end else begin
      read_busy_q <= read_busy;
    end
  end

  assign retry = !read_mode || (read_busy_q & ~read_busy) != 2'b00;

  // OFFER, RELEASE AND DEFER
  // Taken codewords leave the queue for the held list, and reread, release and
  // defer act on its oldest entry. The offer is the oldest fresh codeword, in
  // completion order. A deferred codeword waits at the head of the queue, in
  // defer order, and is offered again only after a retry and only while no
  // fresh codeword waits, so a decode again never comes ahead of a codeword
  // that was waiting when it was offered. C1 samples the offered track a
  // cycle before its take, so an offer stays until it is taken. Pulses for a
  // codeword that a lane reset removed find held_q at zero and are ignored.
  assign offer_parked = ready_count_q != 6'd0 && (parked_offered_q || queue_count_q == parked_count_q);
  assign offer_fresh = !offer_parked && queue_count_q > parked_count_q;
  assign offer_index = offer_fresh ? parked_count_q : 6'd0;
  assign offer_entry = queue_q[offer_index[4:0]];
  assign dsk_cw_track = offer_entry[4:1];
  assign dsk_cw_avail = held_q != 2'd3 && (offer_fresh || offer_parked);

  assign take = c1_cw_take && dsk_cw_avail;
  assign start = take || (c1_cw_reread && held_q != 2'd0);
  assign pop = c1_cw_release && held_q != 2'd0;
  assign defer = c1_cw_defer && held_q != 2'd0;
  assign defer_ready = held_retry_q[0] || retry;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held_q <= 2'd0;
      parked_offered_q <= 1'b0;
      held_retry_q <= 3'b000;
      held_level_q <= 3'b000;
      for (int h = 0; h < 3; h++) begin
        held_slot_q[h] <= 5'd0;
      end
      free_q <= 32'h0000_0000;
      dsk_codewords <= 1'b0;
    end else begin
      dsk_codewords <= take;
      parked_offered_q <= offer_parked && dsk_cw_avail && !take;
      held_q <= held_q + 2'(take) - 2'(pop || defer);

      for (int h = 0; h < 3; h++) begin
        if (take && 2'(h) == held_q - 2'(pop || defer)) begin
          held_slot_q[h] <= offer_entry;
          held_retry_q[h] <= retry;
          held_level_q[h] <= offer_fresh && level_q[offer_entry];
        end else if ((pop || defer) && h < 2) begin
          held_slot_q[h] <= held_slot_q[h < 2 ? h + 1 : h];
          held_retry_q[h] <= held_retry_q[h < 2 ? h + 1 : h] || retry;
          held_level_q[h] <= held_level_q[h < 2 ? h + 1 : h];
        end else begin
          held_retry_q[h] <= held_retry_q[h] || retry;
        end
      end

      if (pop) begin
        free_q[held_slot_q[0]] <= !free_q[held_slot_q[0]];
      end
    end
  end

  // CODEWORD QUEUE
  // Every entry is a full slot, so the queue cannot overflow. Entries carry
  // their slot because a deferred codeword can be offered after a later
  // codeword of its own track. In one cycle the take leaves, the deferred
  // codeword joins the end of the deferred entries, and the batch joins the
  // tail, in that order.
  always_comb begin
    count_removed = queue_count_q - 6'(take);
    parked_removed = parked_count_q - 6'(take && offer_parked);
    for (int i = 0; i < 32; i++) begin
      if (take && 6'(i) >= offer_index && i < 31) begin
        removed[i] = queue_q[i < 31 ? i + 1 : i];
      end else begin
        removed[i] = queue_q[i];
      end
    end

    count_inserted = count_removed + 6'(defer);
    parked_next = parked_removed + 6'(defer);
    for (int i = 0; i < 32; i++) begin
      if (defer && 6'(i) == parked_removed) begin
        inserted[i] = held_slot_q[0];
      end else if (defer && 6'(i) > parked_removed) begin
        inserted[i] = removed[i > 0 ? i - 1 : i];
      end else begin
        inserted[i] = removed[i];
      end
    end

    for (int i = 0; i < 32; i++) begin
      if (push && 6'(i) == count_inserted) begin
        queue_next[i] = batch_first;
      end else begin
        queue_next[i] = inserted[i];
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_count_q <= 6'd0;
      parked_count_q <= 6'd0;
      ready_count_q <= 6'd0;
      for (int i = 0; i < 32; i++) begin
        queue_q[i] <= 5'd0;
      end
    end else begin
      queue_count_q <= count_inserted + 6'(push);
      parked_count_q <= parked_next;
      if (retry || (defer && defer_ready)) begin
        ready_count_q <= parked_next;
      end else begin
        ready_count_q <= ready_count_q - 6'(take && offer_parked);
      end

      for (int i = 0; i < 32; i++) begin
        queue_q[i] <= queue_next[i];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (count_inserted + 6'(push) <= 6'd32)
        else $error("fmt_deskew: codeword queue overflow");
      assert (ready_count_q <= parked_count_q)
        else $error("fmt_deskew: more deferred codewords ready than waiting");
      assert (!(c1_cw_release && c1_cw_defer))
        else $error("fmt_deskew: release and defer together");
      assert (!(take && c1_cw_reread && held_q != 2'd0))
        else $error("fmt_deskew: take and reread together");
      if (start && b_men_q != 2'b00) begin
        assert (b_addr_q[4:0] == 5'd31)
          else $error("fmt_deskew: stream started before the last word of the previous one");
      end
    end
  end

  // LEVEL CODEWORDS
  // Codewords that end on the same bit are marked full up to 7 lane cycles
  // apart, in write-turn order, so C1 can take them in any order. A slot
  // marked full within LEVEL_WINDOW core cycles of another is level with it,
  // and set control keeps a read set open past its deadline while C1 still
  // has such a codeword to take or decode, because it can belong to that set.
  localparam int LEVEL_WINDOW = 32;

  assign full_now = fill_core ^ fill_prev_q;
  assign fresh_head = queue_q[parked_count_q[4:0]];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fill_prev_q <= 32'h0000_0000;
      last_full_q <= 32'h0000_0000;
      since_full_q <= 6'h3F;
      level_q <= 32'h0000_0000;
      dsk_level_busy <= 1'b0;
    end else begin
      fill_prev_q <= fill_core;

      if (full_now != 32'h0000_0000) begin
        last_full_q <= full_now;
        since_full_q <= 6'd1;
        for (int i = 0; i < 32; i++) begin
          if (full_now[i]) begin
            level_q[i] <= since_full_q <= 6'(LEVEL_WINDOW) || (full_now & ~(32'd1 << i)) != 32'h0000_0000;
          end else if (last_full_q[i] && since_full_q <= 6'(LEVEL_WINDOW)) begin
            level_q[i] <= 1'b1;
          end
        end
      end else if (since_full_q != 6'h3F) begin
        since_full_q <= since_full_q + 6'd1;
      end

      dsk_level_busy <= (queue_count_q > parked_count_q && level_q[fresh_head])
                        || (held_level_q & ~(3'b111 << held_q)) != 3'b000;
    end
  end

  // PORT B PIN REGISTERS
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      b_men_q <= 2'b00;
      b_addr_q <= 9'd0;
    end else begin
      if (take) begin
        b_men_q <= {offer_entry[4], !offer_entry[4]};
        b_addr_q <= {offer_entry[3:0], 5'd0};
      end else if (start) begin
        b_men_q <= {held_slot_q[0][4], !held_slot_q[0][4]};
        b_addr_q <= {held_slot_q[0][3:0], 5'd0};
      end else if (b_men_q != 2'b00) begin
        if (b_addr_q[4:0] == 5'd31) begin
          b_men_q <= 2'b00;
        end else begin
          b_addr_q[4:0] <= b_addr_q[4:0] + 5'd1;
        end
      end
    end
  end

  // READ PIPELINE
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mem_valid_q <= 1'b0;
      mem_sram_q <= 1'b0;
      mem_index_q <= 5'd0;
      out_valid_q <= 1'b0;
      out_sram_q <= 1'b0;
      out_index_q <= 5'd0;
      dsk_word_valid <= 1'b0;
      dsk_word_index <= 5'd0;
      dsk_word <= 32'h0000_0000;
    end else begin
      mem_valid_q <= b_men_q != 2'b00;
      mem_sram_q <= b_men_q[1];
      mem_index_q <= b_addr_q[4:0];
      out_valid_q <= mem_valid_q;
      out_sram_q <= mem_sram_q;
      out_index_q <= mem_index_q;
      dsk_word_valid <= out_valid_q;
      dsk_word_index <= out_index_q;
      dsk_word <= out_sram_q ? b_dout_q[1] : b_dout_q[0];
    end
  end

  // OUTPUT REGISTERS AT SRAM DOUT
  // Port A is read only in MBIST, when it runs on core_clk.
  for (genvar g = 0; g < 2; g++) begin : g_dout
    always_ff @(posedge core_clk or negedge mbist_rst_n) begin
      if (!mbist_rst_n) begin
        a_dout_q[g] <= 32'h0000_0000;
        b_dout_q[g] <= 32'h0000_0000;
      end else begin
        a_dout_q[g] <= a_dout[g];
        b_dout_q[g] <= b_dout[g];
      end
    end
  end

  // OVERRUN PULSES
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overrun_seen_q <= 16'h0000;
      dsk_overrun <= 16'h0000;
    end else begin
      overrun_seen_q <= overrun_core;
      dsk_overrun <= overrun_core ^ overrun_seen_q;
    end
  end

  // PORT A CLOCK
  // Port A writes are blocked from the cycle after mbist_active changes until
  // two cycles after the clock select has followed, and BIST_EN opens two
  // cycles after the select, so the port gate is closed while the mux
  // switches. The block acts at the MEN pin so that it also holds with
  // rl_clk stopped. A lane reset leaves all of this alone, so a running
  // MBIST keeps port A on core_clk.
  always_ff @(posedge core_clk or negedge mbist_rst_n) begin
    if (!mbist_rst_n) begin
      mbist_delay_q <= 4'h0;
      porta_block_q <= 1'b0;
    end else begin
      mbist_delay_q <= {mbist_delay_q[2:0], mbist_active};
      porta_block_q <= mbist_active | mbist_delay_q[3];
    end
  end

  // The select has no reset and follows the cleared delay line two core
  // edges after a core reset asserts. BIST_EN and both MEN pins clear at the
  // assertion, so the gate has closed before the mux switches.
  always_ff @(posedge core_clk) begin
    select_stage_q <= mbist_delay_q[0];
    porta_select <= select_stage_q;
  end

  fmt_clock_mux u_porta_mux (
    .clk0    (rl_clk_raw),
    .clk1    (core_clk_raw),
    .select  (porta_select),
    .clk_out (porta_clk)
  );

  // MBIST
  // BIST INPUT REGISTERS
  // BIST_EN of both ports follows mb_en only once port A runs on core_clk, and
  // it stays set for the whole test, so it never changes next to an access.
  // mb_port selects the port through BIST_MEN. mb_cmp and mb_expect arrive two
  // cycles after their mb_ren cycle, and mb_err_d pulses four cycles after it.
  always_ff @(posedge core_clk or negedge mbist_rst_n) begin
    if (!mbist_rst_n) begin
      mb_en_q <= 1'b0;
      mb_men_a_q <= 1'b0;
      mb_men_b_q <= 1'b0;
      mb_wen_q <= 1'b0;
      mb_ren_q <= 1'b0;
      mb_addr_q <= 9'd0;
      mb_din_q <= 32'h0000_0000;
      mb_bm_q <= 32'h0000_0000;
      mb_cmp_q <= 1'b0;
      mb_expect_q <= 32'h0000_0000;
    end else begin
      mb_en_q <= mb_en && mbist_active && mbist_delay_q[3];
      mb_men_a_q <= mb_men && !mb_port;
      mb_men_b_q <= mb_men && mb_port;
      mb_wen_q <= mb_wen;
      mb_ren_q <= mb_ren;
      mb_addr_q <= mb_addr;
      mb_din_q <= mb_din[31:0];
      mb_bm_q <= mb_bm[31:0];
      mb_cmp_q <= mb_cmp;
      mb_expect_q <= mb_expect[31:0];
    end
  end

  // BIST COMPARE
  // Both ports are compared on every mb_cmp, and fmt_mbist keeps the bits of
  // the port under test, so the last reads before a port switch still count.
  for (genvar g = 0; g < 2; g++) begin : g_compare
    always_ff @(posedge core_clk or negedge mbist_rst_n) begin
      if (!mbist_rst_n) begin
        mb_err_d[2*g] <= 1'b0;
        mb_err_d[2*g+1] <= 1'b0;
      end else begin
        mb_err_d[2*g] <= mb_cmp_q && a_dout_q[g] != mb_expect_q;
        mb_err_d[2*g+1] <= mb_cmp_q && b_dout_q[g] != mb_expect_q;
      end
    end
  end

  // SRAMS
  for (genvar g = 0; g < 2; g++) begin : g_sram
    fmt_sram_dp u_sram (
      .a_clk       (porta_clk),
      .b_clk       (core_clk),
      .test_mode   (test_mode),
      .scan_en     (scan_en),
      .a_men       (a_men_pin[g]),
      .a_wen       (1'b1),
      .a_ren       (1'b0),
      .a_addr      (a_addr_q[g]),
      .a_din       (a_din_q[g]),
      .a_bm        (32'hFFFF_FFFF),
      .a_dout      (a_dout[g]),
      .a_bist_en   (mb_en_q),
      .a_bist_men  (mb_men_a_q),
      .a_bist_wen  (mb_wen_q),
      .a_bist_ren  (mb_ren_q),
      .a_bist_addr (mb_addr_q),
      .a_bist_din  (mb_din_q),
      .a_bist_bm   (mb_bm_q),
      .b_men       (b_men_q[g]),
      .b_wen       (1'b0),
      .b_ren       (1'b1),
      .b_addr      (b_addr_q),
      .b_din       (32'h0000_0000),
      .b_bm        (32'h0000_0000),
      .b_dout      (b_dout[g]),
      .b_bist_en   (mb_en_q),
      .b_bist_men  (mb_men_b_q),
      .b_bist_wen  (mb_wen_q),
      .b_bist_ren  (mb_ren_q),
      .b_bist_addr (mb_addr_q),
      .b_bist_din  (mb_din_q),
      .b_bist_bm   (mb_bm_q)
    );
  end

endmodule
