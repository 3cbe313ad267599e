// Fill sequencer: host words and C2 parity rows into the filling set of the write bank.
module fmt_host_fill (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        host_up,
  input  logic        port_closed,     // no further host word can reach the FIFO
  input  logic        cfg_write_mode,
  input  logic        sc_fill_go,
  input  logic [1:0]  sc_fill_buf,
  output logic        hif_fill_done,
  output logic        hif_fill_drop,

  input  logic        word_empty,
  input  logic [15:0] word_data,
  output logic        word_pop,

  output logic        enc_clear,
  output logic        enc_feed,
  output logic [15:0] enc_data,
  output logic        enc_shift,
  input  logic [15:0] enc_parity,

  output logic        wf_req,
  output logic [2:0]  wf_sel,
  output logic [8:0]  wf_addr,
  output logic [63:0] wf_din,
  output logic [63:0] wf_bm,
  input  logic        wf_gnt
);

  localparam logic [5:0] LAST_DATA_ROW = 6'd53;
  localparam logic [5:0] LAST_ROW      = 6'd63;
  localparam logic [5:0] LAST_PAIR     = 6'd55;

  typedef enum logic [2:0] {
    FILL_IDLE,
    FILL_CLEAR,
    FILL_DATA,
    FILL_SETTLE,
    FILL_PARITY,
    FILL_LAST
  } fill_state_t;

  fill_state_t state;
  logic [1:0]  buffer;
  logic [5:0]  pair;
  logic [5:0]  row;
  logic        row_is_data;   // the pending write is a data row, fed to the encoders on its grant

  logic        write_free;
  logic        set_taken;     // every word of the set has been popped
  logic        restart;
  logic        abandon;
  logic        load_data;
  logic        load_parity;
  logic        discard;
  logic [15:0] load_word;
  logic [15:0] write_word;
  logic [1:0]  write_quarter;   // row mod 4, selects the two bytes written

  // RESTART AND STOP
  // A host reset restarts the set unless its last word has been popped, and
  // the end of write mode drops the set only when it waits for a word that
  // can no longer come. A set the port has taken whole is always completed.
  assign set_taken = (pair == LAST_PAIR) & (state == FILL_SETTLE | state == FILL_PARITY | state == FILL_LAST);
  assign restart   = cfg_write_mode & ~host_up & (state != FILL_IDLE) & ~set_taken;
  assign abandon   = ~cfg_write_mode & (state == FILL_DATA) & port_closed & word_empty;

  assign write_free  = ~wf_req | wf_gnt;
  assign load_data   = ~restart & (state == FILL_DATA) & write_free & ~word_empty;
  assign load_parity = ~restart & (state == FILL_PARITY) & write_free;
  assign load_word   = load_data ? word_data : enc_parity;

  // Words left in the FIFO after write mode has ended belong to no set and are dropped.
  assign discard  = ~cfg_write_mode & (state == FILL_IDLE) & ~word_empty;
  assign word_pop = load_data | discard;

  // ENCODER CONTROL
  // A data row goes into the encoders when its write is granted, so a row
  // dropped by a restart is never fed. Each parity byte is popped as it is loaded.
  assign enc_clear = (state == FILL_CLEAR);
  assign enc_feed  = wf_req & wf_gnt & row_is_data;
  assign enc_data  = write_word;
  assign enc_shift = load_parity;

  // SEQUENCER
  // A host-side reset discards the partial set: the fill restarts at pair 0,
  // row 0 of the same buffer with both FIFO sides empty, so the first word the
  // host sends after its reset is written as row 0 of pair 0. No word sent
  // before the reset is written after it, and none sent after it is lost or
  // written twice. Rows granted before the restart are overwritten by the refill.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= FILL_IDLE;
      buffer        <= 2'd0;
      pair          <= 6'd0;
      row           <= 6'd0;
      hif_fill_done <= 1'b0;
      hif_fill_drop <= 1'b0;
    end else begin
      hif_fill_done <= 1'b0;
      hif_fill_drop <= 1'b0;
      if (restart) begin
        state <= FILL_CLEAR;
        pair  <= 6'd0;
      end else if (abandon) begin
        state         <= FILL_IDLE;
        hif_fill_drop <= 1'b1;
      end else begin
        case (state)
          FILL_IDLE: begin
            if (sc_fill_go) begin
              state  <= FILL_CLEAR;
              buffer <= sc_fill_buf;
              pair   <= 6'd0;
            end
          end

          FILL_CLEAR: begin
            state <= FILL_DATA;
            row   <= 6'd0;
          end

          FILL_DATA: begin
            if (load_data) begin
              row <= row + 6'd1;
              if (row == LAST_DATA_ROW) begin
                state <= FILL_SETTLE;
              end
            end
          end

          // Parity is read in the cycle after the last data row is fed.
          FILL_SETTLE: begin
            if (write_free) begin
              state <= FILL_PARITY;
            end
          end

          FILL_PARITY: begin
            if (load_parity) begin
              row <= row + 6'd1;
              if (row == LAST_ROW) begin
                if (pair == LAST_PAIR) begin
                  state <= FILL_LAST;
                end else begin
                  state <= FILL_CLEAR;
                  pair  <= pair + 6'd1;
                end
              end
            end
          end

          FILL_LAST: begin
            if (write_free) begin
              state         <= FILL_IDLE;
              hif_fill_done <= 1'b1;
            end
          end

          default: begin
            state <= FILL_IDLE;
          end
        endcase
      end
    end
  end

  // WRITE PORT
  // The word is repeated in all four row slots and the byte mask picks one.
  assign wf_din = {4{write_word}};

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      wf_bm[63 - 16 * q -: 16] = {16{write_quarter == 2'(q)}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wf_req        <= 1'b0;
      row_is_data   <= 1'b0;
      wf_sel        <= '0;
      wf_addr       <= '0;
      write_word    <= '0;
      write_quarter <= '0;
    end else if (restart) begin
      wf_req        <= 1'b0;
      row_is_data   <= 1'b0;
    end else if (load_data || load_parity) begin
      wf_req        <= 1'b1;
      row_is_data   <= load_data;
      wf_sel        <= {buffer, row[5]};
      wf_addr       <= 9'(row[4:2]) * 9'd56 + 9'(pair);
      write_word    <= load_word;
      write_quarter <= row[1:0];
    end else if (wf_gnt) begin
      wf_req        <= 1'b0;
      row_is_data   <= 1'b0;
    end
  end

endmodule
