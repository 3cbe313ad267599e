// March C- self-test of all twelve SRAMs through their BIST ports.
module fmt_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  cfg_mode,
  input  logic        mbist_start,

  output logic        mb_en,
  output logic        mb_men,
  output logic        mb_wen,
  output logic        mb_ren,
  output logic [8:0]  mb_addr,
  output logic [63:0] mb_din,
  output logic [63:0] mb_bm,
  output logic        mb_port,          // deskew port under test: 0 = A, 1 = B
  output logic        mb_cmp,
  output logic [63:0] mb_expect,

  input  logic [5:0]  mb_err_w,
  input  logic [3:0]  mb_err_r,
  input  logic [3:0]  mb_err_d,

  output logic        mbist_active,
  output logic        mbist_busy,
  output logic        mbist_done,
  output logic        mbist_pass,
  output logic [13:0] mbist_result,
  output logic        ev_mbist_done
);

  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  localparam int LAST_ELEMENT = 5;
  localparam int DRAIN_CYCLES = 15;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN
  } state_t;

  state_t      state;
  logic [2:0]  element;
  logic        second_op;
  logic [8:0]  address;
  logic        port_pass;
  logic [3:0]  drain_count;

  logic        element_down;
  logic        element_two_ops;
  logic        op_is_read;
  logic        op_value;
  logic        last_address;
  logic        last_op;

  always_comb begin
    element_down = element == 3'd3 || element == 3'd4;
    element_two_ops = element != 3'd0 && element != 3'd5;
    op_is_read = element != 3'd0 && !second_op;
    case (element)
      3'd0:    op_value = 1'b0;
      3'd1:    op_value = second_op;
      3'd2:    op_value = !second_op;
      3'd3:    op_value = second_op;
      3'd4:    op_value = !second_op;
      default: op_value = 1'b0;
    endcase
    last_address = element_down ? address == 9'd0 : address == 9'd511;
    last_op = !element_two_ops || second_op;
  end

  // SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= '0;
      second_op <= 1'b0;
      address <= '0;
      port_pass <= 1'b0;
      drain_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (mbist_start && cfg_mode == 2'd3) begin
            state <= RUN;
            element <= '0;
            second_op <= 1'b0;
            address <= '0;
            port_pass <= 1'b0;
          end
        end

        RUN: begin
          if (!last_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!last_address) begin
              address <= element_down ? address - 9'd1 : address + 9'd1;
            end else if (element != 3'(LAST_ELEMENT)) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
            end else if (!port_pass) begin
              port_pass <= 1'b1;
              element <= '0;
              address <= '0;
            end else begin
              state <= DRAIN;
              drain_count <= 4'(DRAIN_CYCLES);
            end
          end
        end

        DRAIN: begin
          drain_count <= drain_count - 4'd1;
          if (drain_count == 4'd0) begin
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // BIST PORT OUTPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_en <= 1'b0;
      mb_men <= 1'b0;
      mb_wen <= 1'b0;
      mb_ren <= 1'b0;
      mb_addr <= '0;
      mb_din <= '0;
      mb_bm <= '0;
      mb_port <= 1'b0;
    end else begin
      mb_en <= cfg_mode == 2'd3;
      mb_men <= state == RUN;
      mb_wen <= state == RUN && !op_is_read;
      mb_ren <= state == RUN && op_is_read;
      mb_addr <= address;
      mb_din <= {64{op_value}};
      mb_bm <= {64{1'b1}};
      mb_port <= port_pass;
    end
  end

  // COMPARE ALIGNMENT
  // The banks expect mb_cmp and mb_expect two cycles after the read.
  logic        cmp_delay;
  logic [63:0] expect_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_delay <= 1'b0;
      expect_delay <= '0;
      mb_cmp <= 1'b0;
      mb_expect <= '0;
    end else begin
      cmp_delay <= mb_ren;
      expect_delay <= mb_din;
      mb_cmp <= cmp_delay;
      mb_expect <= expect_delay;
    end
  end

  assign mbist_active = mb_en;

  // RESULT
  // Write and read banks run in both passes. Deskew errors count only for the
  // port under test, and the late errors of port A's last reads arrive while
  // port B's first element (writes only) runs, so the switch waits for it.
  logic [13:0] errors;
  logic [3:0]  deskew_mask;

  assign deskew_mask = (port_pass && element != 3'd0) ? 4'b1010 : 4'b0101;
  assign errors = {mb_err_d & deskew_mask, mb_err_r, mb_err_w};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_result <= '0;
      mbist_done <= 1'b0;
      ev_mbist_done <= 1'b0;
    end else begin
      ev_mbist_done <= 1'b0;
      if (state == IDLE && mbist_start && cfg_mode == 2'd3) begin
        mbist_result <= '0;
        mbist_done <= 1'b0;
      end else if (state != IDLE) begin
        mbist_result <= mbist_result | errors;
      end
      if (state == DRAIN && drain_count == 4'd0) begin
        mbist_done <= 1'b1;
        ev_mbist_done <= 1'b1;
      end
    end
  end

  assign mbist_busy = state != IDLE;
  assign mbist_pass = mbist_done && mbist_result == 14'd0;

endmodule
