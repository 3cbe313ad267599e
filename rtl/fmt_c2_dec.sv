// RS(64,54) erasure decoder for one read set, C2_COLUMNS columns a pass.
module fmt_c2_dec #(
  parameter int C2_COLUMNS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // Set control
  input  logic        sc_c2_start,
  input  logic        sc_c2_buf,
  input  logic [63:0] sc_c2_erasures,
  output logic [5:0]  c2_pairs_done,
  output logic        c2_done,
  output logic        c2_bad,
  output logic        c2_busy,

  // Read bank master port
  output logic        c2_req,
  output logic [1:0]  c2_sel,
  output logic        c2_we,
  output logic [8:0]  c2_addr,
  output logic [63:0] c2_din,
  output logic [63:0] c2_bm,
  input  logic        c2_gnt,
  input  logic        c2_rvalid,
  input  logic [63:0] c2_rdata
);

  localparam int COLUMNS = 112;
  localparam int NSYM = 10;
  localparam int MAX_ERASURES = NSYM;
  localparam int HALF_TERMS = NSYM / 2;      // syndromes per multiplier
  localparam int RING_LENGTH = NSYM * HALF_TERMS;
  localparam int PAIR_SLOTS = (C2_COLUMNS <= 2) ? 1 : 2;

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

  // value * alpha^exponent, a fixed XOR network for a constant exponent
  function automatic logic [7:0] mul_alpha_power(input logic [7:0] value, input int exponent);
    logic [7:0] result;
    result = value;
    for (int i = 0; i < exponent; i++) begin
      result = result[7] ? ((result << 1) ^ 8'h1D) : (result << 1);
    end
    return result;
  endfunction

  localparam logic [7:0] LOCATOR_ROW0 = mul_alpha_power(8'h01, 63);

  // SET CONTROL
  logic        busy;
  logic        buffer;
  logic        bad_flag;
  logic [5:0]  pairs_done;
  logic        set_finish;

  // PRECOMPUTATION
  typedef enum logic [3:0] {
    P_IDLE,
    P_SCAN,
    P_LOCATOR,
    P_DIVIDE,
    P_SHIFT,
    P_INVERT,
    P_LOAD,
    P_READY,
    P_ABORT
  } pre_state_t;

  pre_state_t  pre_state;
  logic [63:0] erasure_mask;
  logic [5:0]  scan_row;
  logic [7:0]  scan_locator;
  logic [3:0]  erasure_count;      // saturates at 11
  logic [3:0]  erasure_count_next;
  logic [7:0]  erasure_locator [MAX_ERASURES];  // X = alpha^(63 - row), ring in slot order
  logic [5:0]  erasure_row [MAX_ERASURES];
  logic        erasure_shift;
  logic        scan_last;
  logic        erasure_push;
  logic [7:0]  coeff [NSYM + 1];                // prod (x + X_k), ring from x^10 down to x^0
  logic        coeff_shift;
  logic [7:0]  coeff_tail;
  logic [3:0]  slot;                            // W row being prepared
  logic        value_slot;
  logic [3:0]  step;
  logic [7:0]  quotient;                        // also the inverse after P_INVERT
  logic [7:0]  denominator;
  logic [7:0]  row_shift [NSYM];                // position m holds coefficient m of the row
  logic        row_shift_enable;
  logic [7:0]  row_shift_in;
  logic [7:0]  square;
  logic [7:0]  pre_a1;
  logic [7:0]  pre_b1;
  logic [7:0]  pre_a2;
  logic [7:0]  pre_b2;
  logic [7:0]  pre_product1;
  logic [7:0]  pre_product2;

  // COEFFICIENT RINGS
  logic [7:0]  ring_a [RING_LENGTH];  // W[i][4..0], i = 0..9
  logic [7:0]  ring_b [RING_LENGTH];  // W[i][9..5], i = 0..9
  logic        ring_shift;

  // READER
  logic [6:0]  read_base;
  logic [3:0]  issue_quad;
  logic        issue_slot;
  logic        issuing;
  logic [3:0]  receive_quad;
  logic        receive_slot;
  logic        syndromes_full;
  logic        read_issue;
  logic        last_issue;
  logic        last_receive;
  logic [5:0]  issue_pair;
  logic [7:0]  syndrome [C2_COLUMNS][NSYM];
  logic [7:0]  symbol [C2_COLUMNS][2];
  logic [7:0]  word_symbol [4][2];
  logic [7:0]  held [PAIR_SLOTS][2][2];
  logic        step_first [C2_COLUMNS];
  logic        step_second [C2_COLUMNS];
  logic        restart [C2_COLUMNS];
  logic        second_valid;
  logic        second_slot;
  logic        second_last;
  logic        read_single;
  logic        read_last_slot;
  logic        read_column_slot [C2_COLUMNS];
  logic        read_column_odd [C2_COLUMNS];

  // COMPUTE
  logic        compute_active;
  logic        compute_start;
  logic        compute_advance;
  logic        compute_capture;
  logic [2:0]  compute_step;
  logic [3:0]  compute_index;
  logic [6:0]  compute_base;
  logic        compute_value;
  logic [7:0]  syndrome_ring_a [C2_COLUMNS][HALF_TERMS];
  logic [7:0]  syndrome_ring_b [C2_COLUMNS][HALF_TERMS];
  logic [7:0]  operand_a1 [C2_COLUMNS];
  logic [7:0]  operand_b1 [C2_COLUMNS];
  logic [7:0]  operand_a2 [C2_COLUMNS];
  logic [7:0]  operand_b2 [C2_COLUMNS];
  logic [7:0]  product_a [C2_COLUMNS];
  logic [7:0]  product_b [C2_COLUMNS];
  logic [7:0]  sum [C2_COLUMNS];
  logic [7:0]  partial [C2_COLUMNS];
  logic        check_fail;

  // WRITER
  logic [7:0]  result [C2_COLUMNS];
  logic [3:0]  result_index;
  logic        result_value;
  logic [5:0]  result_row;
  logic [6:0]  result_base;
  logic        result_valid;
  logic        write_slot;
  logic        write_pending;
  logic        write_issue;
  logic        write_last;
  logic [5:0]  write_row;
  logic [5:0]  write_pair;
  logic [7:0]  write_byte [2];
  logic [1:0]  write_byte_used;
  logic        result_last_slot;
  logic        pass_tail;          // last result of a pass issued, its write may await a grant
  logic [6:0]  pass_columns;

  // PORT REGISTER
  logic        port_free;
  logic [15:0] write_data;
  logic [7:0]  write_mask;          // one bit per byte, byte 0 first

  // ==========================================================================
  // PRECOMPUTATION
  // ==========================================================================

  assign erasure_count_next = (erasure_count == 4'd11) ? 4'd11 : erasure_count + {3'd0, erasure_mask[0]};
  assign scan_last = (pre_state == P_SCAN) && (scan_row == 6'd63);

  // Slots 10 - e to 9 hold the erasures, slots below are check rows j = e + slot
  assign value_slot = ({1'b0, slot} + {1'b0, erasure_count} >= 5'(NSYM));

  // Squarer for the inversion, D^-1 = D^254 = (D^127)^2
  always_comb begin
    logic [7:0] base;
    base = (step == 4'd0) ? denominator : quotient;
    square = 8'h00;
    for (int i = 0; i < 8; i++) begin
      if (base[i]) begin
        square = square ^ mul_alpha_power(8'h01, 2 * i);
      end
    end
  end

  // Multiplier operands
  always_comb begin
    case (pre_state)
      P_LOCATOR: begin
        pre_a1 = erasure_locator[0];
        pre_b1 = coeff[0];
      end
      P_DIVIDE: begin
        pre_a1 = erasure_locator[0];
        pre_b1 = quotient;
      end
      P_INVERT: begin
        pre_a1 = square;
        pre_b1 = (step == 4'd6) ? 8'h01 : denominator;
      end
      default: begin
        pre_a1 = quotient;
        pre_b1 = row_shift[HALF_TERMS - 1];
      end
    endcase
    if (pre_state == P_DIVIDE) begin
      pre_a2 = denominator;
      pre_b2 = erasure_locator[0];
    end else begin
      pre_a2 = quotient;
      pre_b2 = row_shift[NSYM - 1];
    end
  end

  // Coefficient ring, new a_m = a_(m-1) + X a_m taken from the top
  always_comb begin
    coeff_shift = 1'b0;
    coeff_tail = coeff[0];
    case (pre_state)
      P_SCAN: begin
        coeff_shift = (scan_row <= 6'(NSYM));
        coeff_tail = (scan_row == 6'(NSYM)) ? 8'h01 : 8'h00;
      end
      P_LOCATOR: begin
        coeff_shift = value_slot;
        coeff_tail = pre_product1 ^ ((step == 4'(NSYM)) ? 8'h00 : coeff[1]);
      end
      P_DIVIDE: begin
        coeff_shift = 1'b1;
      end
      default: begin
        coeff_shift = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m <= NSYM; m++) begin
        coeff[m] <= '0;
      end
    end else if (coeff_shift) begin
      for (int m = 0; m < NSYM; m++) begin
        coeff[m] <= coeff[m + 1];
      end
      coeff[NSYM] <= coeff_tail;
    end
  end

  // Erasure ring, pushed by the scan and turned once per slot
  assign erasure_push = (pre_state == P_SCAN) && erasure_mask[0];
  assign erasure_shift = erasure_push
                       || ((pre_state == P_LOCATOR) && (!value_slot || (step == 4'(NSYM))))
                       || ((pre_state == P_LOAD) && (step == 4'(HALF_TERMS - 1)))
                       || compute_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < MAX_ERASURES; k++) begin
        erasure_locator[k] <= '0;
        erasure_row[k] <= '0;
      end
    end else if (erasure_shift) begin
      for (int k = 0; k < MAX_ERASURES - 1; k++) begin
        erasure_locator[k] <= erasure_locator[k + 1];
        erasure_row[k] <= erasure_row[k + 1];
      end
      erasure_locator[MAX_ERASURES - 1] <= erasure_push ? scan_locator : erasure_locator[0];
      erasure_row[MAX_ERASURES - 1] <= erasure_push ? scan_row : erasure_row[0];
    end
  end

  // Row shift register, filled from coefficient 9 down to 0
  always_comb begin
    row_shift_enable = 1'b0;
    row_shift_in = 8'h00;
    case (pre_state)
      P_DIVIDE: begin
        row_shift_enable = !value_slot || (step != 4'(NSYM));
        row_shift_in = value_slot ? (coeff[0] ^ pre_product1) : coeff[0];
      end
      P_SHIFT: begin
        row_shift_enable = 1'b1;
      end
      P_LOAD: begin
        row_shift_enable = 1'b1;
      end
      default: begin
        row_shift_enable = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < NSYM; m++) begin
        row_shift[m] <= '0;
      end
    end else if (row_shift_enable) begin
      for (int m = 1; m < NSYM; m++) begin
        row_shift[m] <= row_shift[m - 1];
      end
      row_shift[0] <= row_shift_in;
    end
  end

  // Erasure mask, turned a row a cycle by the scan and a quad a word by the reader
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      erasure_mask <= '0;
    end else if (sc_c2_start && !busy) begin
      erasure_mask <= sc_c2_erasures;
    end else if (pre_state == P_SCAN) begin
      erasure_mask <= {erasure_mask[0], erasure_mask[63:1]};
    end else if (c2_rvalid && (receive_slot == read_last_slot)) begin
      erasure_mask <= {erasure_mask[3:0], erasure_mask[63:4]};
    end
  end

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_state <= P_IDLE;
      scan_row <= '0;
      scan_locator <= '0;
      erasure_count <= '0;
      slot <= '0;
      step <= '0;
      quotient <= '0;
      denominator <= '0;
    end else begin
      case (pre_state)
        P_IDLE: begin
          if (sc_c2_start && !busy) begin
            pre_state <= P_SCAN;
            scan_row <= '0;
            scan_locator <= LOCATOR_ROW0;
            erasure_count <= '0;
          end
        end

        // One row a cycle
        P_SCAN: begin
          erasure_count <= erasure_count_next;
          scan_row <= scan_row + 6'd1;
          scan_locator <= scan_locator[0] ? ((scan_locator >> 1) ^ 8'h8E) : (scan_locator >> 1);
          slot <= '0;
          step <= '0;
          if (scan_last && (erasure_count_next > 4'(MAX_ERASURES))) begin
            pre_state <= P_ABORT;
          end else if (scan_last) begin
            pre_state <= P_LOCATOR;
          end
        end

        // Multiply the locator by (x + X) for every erasure slot, eleven steps each
        P_LOCATOR: begin
          quotient <= '0;
          denominator <= '0;
          if (!value_slot || (step == 4'(NSYM))) begin
            step <= '0;
            slot <= slot + 4'd1;
            if (slot == 4'(NSYM - 1)) begin
              slot <= '0;
              pre_state <= P_DIVIDE;
            end
          end else begin
            step <= step + 4'd1;
          end
        end

        // Quotient q = locator / (x + X) from the top, and D = q(X) one step behind
        P_DIVIDE: begin
          quotient <= coeff[0] ^ pre_product1;
          denominator <= pre_product2 ^ quotient;
          step <= step + 4'd1;
          if (step == 4'(NSYM)) begin
            step <= '0;
            if (value_slot) begin
              pre_state <= P_INVERT;
            end else begin
              quotient <= 8'h01;
              if (slot == 4'd0) begin
                pre_state <= P_LOAD;
              end else begin
                pre_state <= P_SHIFT;
              end
            end
          end
        end

        // Check row j = e + slot is the locator moved up by slot places
        P_SHIFT: begin
          step <= step + 4'd1;
          if (step == slot - 4'd1) begin
            step <= '0;
            pre_state <= P_LOAD;
          end
        end

        // D^127 by six square-and-multiply steps, then one more squaring
        P_INVERT: begin
          quotient <= pre_product1;
          step <= step + 4'd1;
          if (step == 4'd6) begin
            step <= '0;
            pre_state <= P_LOAD;
          end
        end

        P_LOAD: begin
          step <= step + 4'd1;
          if (step == 4'(HALF_TERMS - 1)) begin
            step <= '0;
            quotient <= '0;
            denominator <= '0;
            slot <= slot + 4'd1;
            if (slot == 4'(NSYM - 1)) begin
              slot <= '0;
              pre_state <= P_READY;
            end else begin
              pre_state <= P_DIVIDE;
            end
          end
        end

        P_READY: begin
          if (set_finish) begin
            pre_state <= P_IDLE;
          end
        end

        P_ABORT: begin
          pre_state <= P_IDLE;
        end

        default: begin
          pre_state <= P_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // COEFFICIENT RINGS
  // ==========================================================================

  // Every load and every pass shift the rings by exactly RING_LENGTH, so slot 0 is at the head when a pass starts
  assign ring_shift = (pre_state == P_LOAD) || compute_advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < RING_LENGTH; t++) begin
        ring_a[t] <= '0;
        ring_b[t] <= '0;
      end
    end else if (ring_shift) begin
      for (int t = 0; t < RING_LENGTH - 1; t++) begin
        ring_a[t] <= ring_a[t + 1];
        ring_b[t] <= ring_b[t + 1];
      end
      ring_a[RING_LENGTH - 1] <= (pre_state == P_LOAD) ? pre_product1 : ring_a[0];
      ring_b[RING_LENGTH - 1] <= (pre_state == P_LOAD) ? pre_product2 : ring_b[0];
    end
  end

  // ==========================================================================
  // READER AND SYNDROMES
  // ==========================================================================

  // A group with one pair reads every other cycle, because each word takes two Horner steps
  assign read_single = (PAIR_SLOTS == 1) || (read_base[6:1] == 6'(COLUMNS / 2 - 1));
  assign read_last_slot = !read_single;
  assign port_free = !c2_req || c2_gnt;
  assign read_issue = port_free && !write_pending && issuing && !(read_single && c2_req && !c2_we);
  assign last_issue = (issue_quad == 4'd15) && (issue_slot == read_last_slot);
  assign last_receive = (receive_quad == 4'd15) && (receive_slot == read_last_slot);
  assign issue_pair = read_base[6:1] + {5'd0, issue_slot};

  // Column positions within the group being read
  for (genvar j = 0; j < C2_COLUMNS; j++) begin : g_position
    if (C2_COLUMNS % 2 == 0) begin : g_even
      assign read_column_slot[j] = 1'(j / 2);
      assign read_column_odd[j] = 1'(j % 2);
    end else begin : g_odd
      assign read_column_slot[j] = 1'(({1'b0, read_base[0]} + 2'(j)) >> 1);
      assign read_column_odd[j] = read_base[0] ^ 1'(j % 2);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_base <= '0;
      issue_quad <= '0;
      issue_slot <= '0;
      issuing <= 1'b0;
      receive_quad <= '0;
      receive_slot <= '0;
      second_valid <= 1'b0;
      second_slot <= 1'b0;
      second_last <= 1'b0;
      syndromes_full <= 1'b0;
    end else begin
      if (sc_c2_start && !busy) begin
        read_base <= '0;
      end else if (scan_last && (erasure_count_next <= 4'(MAX_ERASURES))) begin
        issuing <= 1'b1;
      end else if (compute_start) begin
        if (read_base + 7'(C2_COLUMNS) < 7'(COLUMNS)) begin
          read_base <= read_base + 7'(C2_COLUMNS);
          issuing <= 1'b1;
        end
      end else if (read_issue && last_issue) begin
        issuing <= 1'b0;
      end

      if (read_issue) begin
        issue_slot <= (issue_slot == read_last_slot) ? 1'b0 : 1'b1;
        if (issue_slot == read_last_slot) begin
          issue_quad <= issue_quad + 4'd1;
        end
      end

      if (c2_rvalid) begin
        receive_slot <= (receive_slot == read_last_slot) ? 1'b0 : 1'b1;
        if (receive_slot == read_last_slot) begin
          receive_quad <= receive_quad + 4'd1;
        end
      end

      if (sc_c2_start && !busy) begin
        issue_quad <= '0;
        issue_slot <= 1'b0;
        receive_quad <= '0;
        receive_slot <= 1'b0;
      end

      second_valid <= c2_rvalid;
      second_slot <= receive_slot;
      second_last <= c2_rvalid && last_receive;

      if (set_finish || compute_start) begin
        syndromes_full <= 1'b0;
      end else if (second_last) begin
        syndromes_full <= 1'b1;
      end
    end
  end

  // Erased rows enter as zero, so the computed error values are the corrected bytes
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 2; c++) begin
        word_symbol[r][c] = erasure_mask[r] ? 8'h00 : c2_rdata[63 - 8 * (2 * r + c) -: 8];
      end
    end
  end

  // Rows 4q+2 and 4q+3 wait one cycle for the second Horner step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < PAIR_SLOTS; k++) begin
        for (int r = 0; r < 2; r++) begin
          held[k][r][0] <= '0;
          held[k][r][1] <= '0;
        end
      end
    end else if (c2_rvalid) begin
      for (int r = 0; r < 2; r++) begin
        held[receive_slot][r][0] <= word_symbol[r + 2][0];
        held[receive_slot][r][1] <= word_symbol[r + 2][1];
      end
    end
  end

  // Horner steps over two rows, rows 4q and 4q+1 as the word arrives, then 4q+2 and 4q+3
  always_comb begin
    for (int j = 0; j < C2_COLUMNS; j++) begin
      step_first[j] = c2_rvalid && (read_column_slot[j] == receive_slot);
      step_second[j] = second_valid && (read_column_slot[j] == second_slot);
      restart[j] = step_first[j] && (receive_quad == 4'd0);
      for (int r = 0; r < 2; r++) begin
        if (step_first[j]) begin
          symbol[j][r] = word_symbol[r][read_column_odd[j]];
        end else begin
          symbol[j][r] = held[read_column_slot[j]][r][read_column_odd[j]];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < C2_COLUMNS; j++) begin
        for (int m = 0; m < NSYM; m++) begin
          syndrome[j][m] <= '0;
        end
      end
    end else begin
      for (int j = 0; j < C2_COLUMNS; j++) begin
        if (step_first[j] || step_second[j]) begin
          for (int m = 0; m < NSYM; m++) begin
            syndrome[j][m] <= (restart[j] ? 8'h00 : mul_alpha_power(syndrome[j][m], 2 * m))
                            ^ mul_alpha_power(symbol[j][0], m)
                            ^ symbol[j][1];
          end
        end
      end
    end
  end

  // ==========================================================================
  // COMPUTE
  // ==========================================================================

  // Output i is sum over m of W[i][m] S_m, five cycles an output with two multipliers a column.
  assign compute_start = (pre_state == P_READY) && syndromes_full
                       && (!compute_active || (compute_capture && (compute_index == 4'(NSYM - 1))));
  assign compute_advance = compute_active && !((compute_step == 3'(HALF_TERMS - 1)) && result_valid);
  assign compute_capture = compute_advance && (compute_step == 3'(HALF_TERMS - 1));
  assign compute_value = ({1'b0, compute_index} + {1'b0, erasure_count} >= 5'(NSYM));

  // The precomputation borrows the multipliers of column 0 while no pass is running
  always_comb begin
    for (int j = 0; j < C2_COLUMNS; j++) begin
      operand_a1[j] = ring_a[0];
      operand_b1[j] = syndrome_ring_a[j][0];
      operand_a2[j] = ring_b[0];
      operand_b2[j] = syndrome_ring_b[j][0];
    end
    if (!compute_active) begin
      operand_a1[0] = pre_a1;
      operand_b1[0] = pre_b1;
      operand_a2[0] = pre_a2;
      operand_b2[0] = pre_b2;
    end
  end

  assign pre_product1 = product_a[0];
  assign pre_product2 = product_b[0];

  for (genvar j = 0; j < C2_COLUMNS; j++) begin : g_column
    fmt_gf_mul u_mul_a (
      .a       (operand_a1[j]),
      .b       (operand_b1[j]),
      .product (product_a[j])
    );

    fmt_gf_mul u_mul_b (
      .a       (operand_a2[j]),
      .b       (operand_b2[j]),
      .product (product_b[j])
    );

    assign sum[j] = product_a[j] ^ product_b[j] ^ ((compute_step == 3'd0) ? 8'h00 : partial[j]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compute_active <= 1'b0;
      compute_step <= '0;
      compute_index <= '0;
      compute_base <= '0;
      for (int j = 0; j < C2_COLUMNS; j++) begin
        partial[j] <= '0;
        for (int m = 0; m < HALF_TERMS; m++) begin
          syndrome_ring_a[j][m] <= '0;
          syndrome_ring_b[j][m] <= '0;
        end
      end
    end else begin
      if (compute_advance) begin
        for (int j = 0; j < C2_COLUMNS; j++) begin
          partial[j] <= sum[j];
          for (int m = 0; m < HALF_TERMS - 1; m++) begin
            syndrome_ring_a[j][m] <= syndrome_ring_a[j][m + 1];
            syndrome_ring_b[j][m] <= syndrome_ring_b[j][m + 1];
          end
          syndrome_ring_a[j][HALF_TERMS - 1] <= syndrome_ring_a[j][0];
          syndrome_ring_b[j][HALF_TERMS - 1] <= syndrome_ring_b[j][0];
        end
        if (compute_capture) begin
          compute_step <= '0;
          compute_index <= compute_index + 4'd1;
          if (compute_index == 4'(NSYM - 1)) begin
            compute_active <= 1'b0;
          end
        end else begin
          compute_step <= compute_step + 3'd1;
        end
      end

      if (compute_start) begin
        compute_active <= 1'b1;
        compute_step <= '0;
        compute_index <= '0;
        compute_base <= read_base;
        for (int j = 0; j < C2_COLUMNS; j++) begin
          for (int m = 0; m < HALF_TERMS; m++) begin
            syndrome_ring_a[j][m] <= syndrome[j][HALF_TERMS - 1 - m];
            syndrome_ring_b[j][m] <= syndrome[j][NSYM - 1 - m];
          end
        end
      end
    end
  end

  // ==========================================================================
  // WRITER
  // ==========================================================================

  assign write_row = result_row;
  assign write_pair = result_base[6:1] + {5'd0, write_slot};
  assign result_last_slot = (PAIR_SLOTS == 1) || (result_base[6:1] == 6'(COLUMNS / 2 - 1)) || (write_slot == 1'b1);
  assign write_pending = result_valid && result_value;
  assign write_issue = port_free && write_pending;
  assign write_last = write_issue && result_last_slot;

  // Bytes of the erased row for the two columns of the pair
  always_comb begin
    write_byte[0] = 8'h00;
    write_byte[1] = 8'h00;
    write_byte_used = 2'b00;
    for (int j = 0; j < C2_COLUMNS; j++) begin
      if ((result_base + 7'(j) < 7'(COLUMNS)) && ((7'(result_base + 7'(j)) >> 1) == {1'b0, write_pair})) begin
        if (1'(result_base + 7'(j))) begin
          write_byte[1] = result[j];
          write_byte_used[1] = 1'b1;
        end else begin
          write_byte[0] = result[j];
          write_byte_used[0] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_index <= '0;
      result_value <= 1'b0;
      result_row <= '0;
      result_base <= '0;
      write_slot <= 1'b0;
      pass_tail <= 1'b0;
      pass_columns <= '0;
      for (int j = 0; j < C2_COLUMNS; j++) begin
        result[j] <= '0;
      end
    end else begin
      if (compute_capture) begin
        result_valid <= 1'b1;
        result_index <= compute_index;
        result_value <= compute_value;
        result_row <= erasure_row[0];
        result_base <= compute_base;
        for (int j = 0; j < C2_COLUMNS; j++) begin
          result[j] <= sum[j];
        end
      end else if (result_valid && (!write_pending || write_last)) begin
        result_valid <= 1'b0;
      end

      if (write_last) begin
        write_slot <= 1'b0;
      end else if (write_issue) begin
        write_slot <= 1'b1;
      end

      // Pass ends when its last write is granted
      if (result_valid && (!write_pending || write_last) && (result_index == 4'(NSYM - 1))) begin
        pass_tail <= 1'b1;
        pass_columns <= (result_base + 7'(C2_COLUMNS) > 7'(COLUMNS)) ? 7'(COLUMNS) : result_base + 7'(C2_COLUMNS);
      end else if (pass_tail && (!c2_req || !c2_we || c2_gnt)) begin
        pass_tail <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // PORT REGISTER
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c2_req <= 1'b0;
      c2_we <= 1'b0;
      c2_sel <= '0;
      c2_addr <= '0;
      write_data <= '0;
      write_mask <= '0;
    end else if (write_issue) begin
      c2_req <= 1'b1;
      c2_we <= 1'b1;
      c2_sel <= {buffer, write_row[5]};
      c2_addr <= 9'(write_row[4:2]) * 9'd56 + 9'(write_pair);
      write_data <= {write_byte[0], write_byte[1]};
      for (int s = 0; s < 4; s++) begin
        write_mask[7 - 2 * s] <= write_byte_used[0] && (write_row[1:0] == 2'(s));
        write_mask[6 - 2 * s] <= write_byte_used[1] && (write_row[1:0] == 2'(s));
      end
    end else if (read_issue) begin
      c2_req <= 1'b1;
      c2_we <= 1'b0;
      c2_sel <= {buffer, issue_quad[3]};
      c2_addr <= 9'(issue_quad[2:0]) * 9'd56 + 9'(issue_pair);
    end else if (port_free) begin
      c2_req <= 1'b0;
    end
  end

  // Remaining syndrome conditions of every valid column must be zero
  always_comb begin
    check_fail = 1'b0;
    for (int j = 0; j < C2_COLUMNS; j++) begin
      if ((result_base + 7'(j) < 7'(COLUMNS)) && (result[j] != 8'h00)) begin
        check_fail = 1'b1;
      end
    end
  end

  // The pair of bytes repeats in every row position, the mask selects one
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      c2_din[63 - 8 * b -: 8] = write_data[15 - 8 * (b % 2) -: 8];
      c2_bm[63 - 8 * b -: 8] = {8{write_mask[7 - b]}};
    end
  end

  // ==========================================================================
  // SET CONTROL
  // ==========================================================================

  assign set_finish = (pre_state == P_ABORT)
                    || (pass_tail && (!c2_req || !c2_we || c2_gnt) && (pass_columns == 7'(COLUMNS)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      buffer <= 1'b0;
      bad_flag <= 1'b0;
      pairs_done <= '0;
      c2_done <= 1'b0;
      c2_bad <= 1'b0;
    end else begin
      c2_done <= set_finish;
      if (sc_c2_start && !busy) begin
        busy <= 1'b1;
        buffer <= sc_c2_buf;
        bad_flag <= 1'b0;
        pairs_done <= '0;
        c2_bad <= 1'b0;
      end else if (set_finish) begin
        busy <= 1'b0;
        pairs_done <= 6'(COLUMNS / 2);
        c2_bad <= bad_flag || (pre_state == P_ABORT);
      end else begin
        if (result_valid && !result_value && check_fail) begin
          bad_flag <= 1'b1;
        end
        if (pass_tail && (!c2_req || !c2_we || c2_gnt)) begin
          pairs_done <= pass_columns[6:1];
        end
      end
    end
  end

  assign c2_busy = busy;
  assign c2_pairs_done = pairs_done;

endmodule
