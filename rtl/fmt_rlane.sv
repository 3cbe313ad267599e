// Read lane receiver: sync-mark hunt, header check and deskew word writes.
module fmt_rlane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,          // low in MBIST, holds the lane in hunt
  input  logic        rl_bit,
  input  logic [1:0]  slot_busy,
  output logic        wr_valid,
  output logic [8:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic        wr_last,
  output logic        overrun,
  output logic        locked
);

  localparam logic [15:0] SYNC_MARK = 16'hE25B;
  localparam logic [15:0] CRC_POLY = 16'h1021;
  localparam logic [15:0] CRC_INIT = 16'hFFFF;
  localparam logic [2:0]  SRAM_TRACK = 3'(LANE % 8);    // track position within its SRAM

  typedef enum logic [1:0] {
    HUNT,
    HEADER,
    DATA,
    SKIP
  } state_t;

  state_t      state_q;
  logic        bit_q;
  logic [30:0] shift_q;
  logic [31:0] shift_next;
  logic [9:0]  count_q;            // codeword bit index of bit_q, hunt length in HUNT
  logic [15:0] crc_q;
  logic [15:0] crc_next;
  logic        slot_q;             // preferred slot of the next codeword
  logic        slot_pick;
  logic        started_q;          // word 0 went into a free slot
  logic        hunt_ready;
  logic        sync_found;
  logic        crc_bit;
  logic        word_done;
  logic        header_done;
  logic        header_good;
  logic        codeword_done;
  logic        write_word;

  // BIT CAPTURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_q <= 1'b0;
    end else begin
      bit_q <= rl_bit;
    end
  end

  assign shift_next = {shift_q, bit_q};

  // CODEWORD POSITION
  // After a codeword the hunt waits for 16 new bits, so a false mark that
  // straddles the codeword end and the next sync mark cannot be found.
  assign hunt_ready = count_q >= 10'd15;
  assign sync_found = shift_next[15:0] == SYNC_MARK && hunt_ready;
  assign crc_bit = (count_q[9:6] == 4'd0) && (count_q[5:4] != 2'd0) && (count_q[5:4] != 2'd3);
  assign word_done = count_q[4:0] == 5'd31;
  assign header_done = count_q == 10'd63;
  assign codeword_done = count_q == 10'd1023;
  assign header_good = shift_next[15:0] == crc_q;

  // HEADER CRC
  assign crc_next = {crc_q[14:0], 1'b0} ^ ((crc_q[15] ^ bit_q) ? CRC_POLY : 16'h0000);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_q <= CRC_INIT;
    end else begin
      if (state_q == HUNT) begin
        crc_q <= CRC_INIT;
      end else if (state_q == HEADER && crc_bit) begin
        crc_q <= crc_next;
      end
    end
  end

  // SLOT CHOICE
  // Slots are used in turn, but a codeword that C1 deferred can hold the
  // preferred slot after the other one was released, and word 0 then goes to
  // the other slot.
  assign slot_pick = slot_busy[slot_q] && !slot_busy[!slot_q] ? !slot_q : slot_q;

  // FRAMING
  // Word 0 is written when it is complete if a slot is free, before the
  // header is checked. A bad header leaves the slot free, and a good header
  // that found both slots full at word 0 is an overrun.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= HUNT;
      shift_q <= 31'd0;
      count_q <= 10'd0;
      slot_q <= 1'b0;
      started_q <= 1'b0;
      overrun <= 1'b0;
      locked <= 1'b0;
    end else begin
      shift_q <= shift_next[30:0];
      overrun <= 1'b0;

      case (state_q)
        HUNT: begin
          if (count_q == 10'd1023) begin
            locked <= 1'b0;
          end else begin
            count_q <= count_q + 10'd1;
          end

          if (sync_found && enable) begin
            state_q <= HEADER;
            count_q <= 10'd16;
          end
        end

        HEADER: begin
          count_q <= count_q + 10'd1;

          if (count_q == 10'd31) begin
            started_q <= !slot_busy[slot_pick];
            slot_q <= slot_pick;
          end

          if (header_done) begin
            if (!header_good) begin
              state_q <= HUNT;
              count_q <= 10'd15;
            end else if (started_q) begin
              state_q <= DATA;
              locked <= 1'b1;
            end else begin
              state_q <= SKIP;
              overrun <= 1'b1;
              locked <= 1'b1;
            end
          end
        end

        default: begin
          count_q <= count_q + 10'd1;

          if (codeword_done) begin
            state_q <= HUNT;
            count_q <= 10'd0;
          end

          if (codeword_done && state_q == DATA) begin
            slot_q <= !slot_q;
          end
        end
      endcase

      if (!enable) begin
        state_q <= HUNT;
      end
    end
  end

  // WORD WRITES
  // A lane writes one word every 32 cycles.
  always_comb begin
    write_word = 1'b0;
    if (state_q == HEADER && count_q == 10'd31) begin
      write_word = !slot_busy[slot_pick];
    end else if (state_q == HEADER && header_done) begin
      write_word = header_good && started_q;
    end else if (state_q == DATA && word_done) begin
      write_word = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_addr <= 9'd0;
      wr_data <= 32'h0000_0000;
      wr_last <= 1'b0;
    end else begin
      wr_valid <= write_word && enable;

      if (write_word) begin
        wr_addr <= {SRAM_TRACK, slot_pick, count_q[9:5]};
        wr_data <= shift_next;
        wr_last <= codeword_done;
      end
    end
  end

endmodule
