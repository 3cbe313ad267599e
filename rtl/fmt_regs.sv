// SPI-visible register file, interrupt logic and mode control.
module fmt_regs #(
  parameter int C2_COLUMNS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // SPI access
  input  logic        reg_read,
  input  logic        reg_write,
  input  logic [6:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // Configuration
  output logic [1:0]  cfg_mode,
  output logic        cfg_host_dir,
  output logic [15:0] cfg_set_start,
  output logic [7:0]  cfg_pass,
  output logic [3:0]  cfg_rewrite_limit,
  output logic [2:0]  cfg_c1_threshold,
  output logic [7:0]  cfg_dead_count,
  output logic [15:0] cfg_verify_timeout,
  output logic [15:0] cfg_read_deadline,
  output logic        mbist_start,

  // Status
  input  logic        host_port_up,
  input  logic        lane_port_up,
  input  logic        write_idle,
  input  logic        read_idle,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic        mbist_pass,
  input  logic [13:0] mbist_result,
  input  logic [2:0]  wbuf_busy,
  input  logic [1:0]  rbuf_busy,

  // Events and status from set control
  input  logic [5:0]  sc_irq_event,
  input  logic [15:0] sc_dead_lanes,
  output logic [15:0] sc_dead_lanes_clear,
  input  logic [15:0] sc_rewrites,
  input  logic [15:0] sc_sets_released,
  input  logic [15:0] sc_sets_corrected,
  input  logic        sc_fail_log_valid,
  input  logic [15:0] sc_fail_log_set,
  input  logic [5:0]  sc_fail_log_row,
  output logic        sc_fail_log_pop,
  input  logic [15:0] sc_read_set,
  input  logic [4:0]  sc_read_erasures,
  input  logic        sc_read_bad,
  input  logic        sc_read_valid,

  // Other events
  input  logic        ev_overrun,
  input  logic        ev_mbist_done,
  input  logic        ev_host_reset,

  // Verdict latency
  input  logic        vd_valid,
  input  logic [6:0]  vd_latency,

  output logic        irq
);

  // ADDRESSES
  localparam logic [6:0] ADDR_ID             = 7'h00;
  localparam logic [6:0] ADDR_CTRL           = 7'h01;
  localparam logic [6:0] ADDR_STATUS         = 7'h02;
  localparam logic [6:0] ADDR_IRQ_STATUS     = 7'h03;
  localparam logic [6:0] ADDR_IRQ_ENABLE     = 7'h04;
  localparam logic [6:0] ADDR_SET_START      = 7'h05;
  localparam logic [6:0] ADDR_PASS           = 7'h06;
  localparam logic [6:0] ADDR_VERIFY_CFG     = 7'h07;
  localparam logic [6:0] ADDR_VERIFY_TIMEOUT = 7'h08;
  localparam logic [6:0] ADDR_READ_DEADLINE  = 7'h09;
  localparam logic [6:0] ADDR_DEAD_LANES     = 7'h0A;
  localparam logic [6:0] ADDR_VERIFY_LATENCY = 7'h0B;
  localparam logic [6:0] ADDR_WRITE_STATS    = 7'h0C;
  localparam logic [6:0] ADDR_FAIL_LOG       = 7'h0D;
  localparam logic [6:0] ADDR_READ_STATUS    = 7'h0E;
  localparam logic [6:0] ADDR_READ_STATS     = 7'h0F;
  localparam logic [6:0] ADDR_MBIST_RESULT   = 7'h10;
  localparam logic [6:0] ADDR_SCRATCH        = 7'h11;

  localparam logic [15:0] CHIP_ID  = 16'hAF7D;
  localparam logic [7:0]  REVISION = 8'h01;

  logic write_ctrl;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_set_start;
  logic write_pass;
  logic write_verify_cfg;
  logic write_verify_timeout;
  logic write_read_deadline;
  logic write_dead_lanes;
  logic write_verify_latency;
  logic write_scratch;
  logic read_fail_log;

  assign write_ctrl           = reg_write && reg_addr == ADDR_CTRL;
  assign write_irq_status     = reg_write && reg_addr == ADDR_IRQ_STATUS;
  assign write_irq_enable     = reg_write && reg_addr == ADDR_IRQ_ENABLE;
  assign write_set_start      = reg_write && reg_addr == ADDR_SET_START;
  assign write_pass           = reg_write && reg_addr == ADDR_PASS;
  assign write_verify_cfg     = reg_write && reg_addr == ADDR_VERIFY_CFG;
  assign write_verify_timeout = reg_write && reg_addr == ADDR_VERIFY_TIMEOUT;
  assign write_read_deadline  = reg_write && reg_addr == ADDR_READ_DEADLINE;
  assign write_dead_lanes     = reg_write && reg_addr == ADDR_DEAD_LANES;
  assign write_verify_latency = reg_write && reg_addr == ADDR_VERIFY_LATENCY;
  assign write_scratch        = reg_write && reg_addr == ADDR_SCRATCH;
  assign read_fail_log        = reg_read && reg_addr == ADDR_FAIL_LOG;

  // MODE CONTROL
  logic       chip_idle;
  logic [1:0] new_mode;
  logic       new_dir;
  logic       mode_ok;
  logic       dir_ok;
  logic       dir_fits;
  logic       ctrl_accept;

  assign chip_idle = write_idle && read_idle && !mbist_busy;
  assign new_mode  = reg_wdata[1:0];
  assign new_dir   = reg_wdata[2];

  always_comb begin
    mode_ok = 1'b0;
    if (new_mode == cfg_mode) begin
      mode_ok = 1'b1;
    end else if (new_mode == 2'd0) begin
      mode_ok = !(cfg_mode == 2'd3 && mbist_busy);
    end else if (cfg_mode == 2'd0) begin
      mode_ok = chip_idle;
    end
  end

  assign dir_ok = (new_dir == cfg_host_dir) || (cfg_mode == 2'd0 && new_mode == 2'd0 && chip_idle);

  // Mode 1 only in write direction and mode 2 only in read direction. A read set
  // could never drain in write direction, so read_idle would stay low for good.
  assign dir_fits = !(new_mode == 2'd1 && new_dir) && !(new_mode == 2'd2 && !new_dir);

  assign ctrl_accept = write_ctrl && mode_ok && dir_ok && dir_fits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_mode <= 2'd0;
      cfg_host_dir <= 1'b0;
      mbist_start <= 1'b0;
    end else begin
      // A start in the write that enters mode 3 is dropped. Deskew port A moves onto
      // core_clk a few cycles after mode 3, and the March would miss its first writes.
      mbist_start <= ctrl_accept && reg_wdata[3] && new_mode == 2'd3 && cfg_mode == 2'd3 && !mbist_busy;
      if (ctrl_accept) begin
        cfg_mode <= new_mode;
        cfg_host_dir <= new_dir;
      end
    end
  end

  // CONFIGURATION REGISTERS
  logic [31:0] scratch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_set_start <= 16'd0;
      cfg_pass <= 8'd0;
      cfg_rewrite_limit <= 4'd3;
      cfg_c1_threshold <= 3'd2;
      cfg_dead_count <= 8'd8;
      cfg_verify_timeout <= 16'd6144;
      cfg_read_deadline <= 16'd768;
      scratch <= 32'd0;
    end else begin
      if (write_set_start) begin
        cfg_set_start <= reg_wdata[15:0];
      end
      if (write_pass) begin
        cfg_pass <= reg_wdata[7:0];
      end
      if (write_verify_cfg) begin
        cfg_rewrite_limit <= reg_wdata[3:0];
        cfg_c1_threshold <= reg_wdata[6:4];
        cfg_dead_count <= reg_wdata[15:8];
      end
      if (write_verify_timeout) begin
        cfg_verify_timeout <= reg_wdata[15:0];
      end
      if (write_read_deadline) begin
        cfg_read_deadline <= reg_wdata[15:0];
      end
      if (write_scratch) begin
        scratch <= reg_wdata;
      end
    end
  end

  // INTERRUPTS
  // An event in the cycle of a write-one-to-clear keeps its bit set.
  logic [9:0] irq_status;
  logic [9:0] irq_enable;
  logic [9:0] irq_events;

  // LANE RESET EVENT
  // lane_port_up falls while the core runs only when the lane side was reset.
  logic lane_port_up_q;
  logic ev_lane_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_port_up_q <= 1'b0;
    end else begin
      lane_port_up_q <= lane_port_up;
    end
  end

  assign ev_lane_reset = lane_port_up_q && !lane_port_up;

  assign irq_events = {ev_lane_reset, ev_host_reset, ev_mbist_done, ev_overrun, sc_irq_event};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      if (write_irq_status) begin
        irq_status <= (irq_status & ~reg_wdata[9:0]) | irq_events;
      end else begin
        irq_status <= irq_status | irq_events;
      end
      if (write_irq_enable) begin
        irq_enable <= reg_wdata[9:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  assign sc_dead_lanes_clear = write_dead_lanes ? reg_wdata[15:0] : 16'd0;

  // VERIFY LATENCY
  // A write clears the register, and a verdict in the same cycle is kept.
  logic [6:0] verify_latency;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verify_latency <= '0;
    end else if (write_verify_latency) begin
      verify_latency <= vd_valid ? vd_latency : 7'd0;
    end else if (vd_valid && vd_latency > verify_latency) begin
      verify_latency <= vd_latency;
    end
  end

  // OVERRUN COUNTER
  logic [15:0] overrun_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_count <= '0;
    end else if (ev_overrun && overrun_count != 16'hFFFF) begin
      overrun_count <= overrun_count + 16'd1;
    end
  end

  // FAILED-ROW LOG
  // The log itself is kept by set control. The pop waits one cycle, because
  // the SPI slave captures the read word in the cycle after reg_read.
  logic fail_log_read_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_log_read_q <= 1'b0;
    end else begin
      fail_log_read_q <= read_fail_log;
    end
  end

  assign sc_fail_log_pop = fail_log_read_q && sc_fail_log_valid;

  // READ MUX
  logic [31:0] status_word;

  assign status_word = {10'd0, rbuf_busy, 1'b0, wbuf_busy, 5'd0, mbist_pass, mbist_done, mbist_busy,
                        1'b0, read_idle, write_idle, lane_port_up, host_port_up, cfg_host_dir, cfg_mode};

  always_comb begin
    reg_rdata = 32'd0;
    case (reg_addr)
      ADDR_ID:             reg_rdata = {CHIP_ID, REVISION, 4'd0, 4'(C2_COLUMNS)};
      ADDR_CTRL:           reg_rdata = {29'd0, cfg_host_dir, cfg_mode};
      ADDR_STATUS:         reg_rdata = status_word;
      ADDR_IRQ_STATUS:     reg_rdata = {22'd0, irq_status};
      ADDR_IRQ_ENABLE:     reg_rdata = {22'd0, irq_enable};
      ADDR_SET_START:      reg_rdata = {16'd0, cfg_set_start};
      ADDR_PASS:           reg_rdata = {24'd0, cfg_pass};
      ADDR_VERIFY_CFG:     reg_rdata = {16'd0, cfg_dead_count, 1'b0, cfg_c1_threshold, cfg_rewrite_limit};
      ADDR_VERIFY_TIMEOUT: reg_rdata = {16'd0, cfg_verify_timeout};
      ADDR_READ_DEADLINE:  reg_rdata = {16'd0, cfg_read_deadline};
      ADDR_DEAD_LANES:     reg_rdata = {16'd0, sc_dead_lanes};
      ADDR_VERIFY_LATENCY: reg_rdata = {25'd0, verify_latency};
      ADDR_WRITE_STATS:    reg_rdata = {sc_sets_released, sc_rewrites};
      ADDR_FAIL_LOG:       reg_rdata = {sc_fail_log_valid, 7'd0, sc_fail_log_set, 2'd0, sc_fail_log_row};
      ADDR_READ_STATUS:    reg_rdata = {6'd0, sc_read_valid, sc_read_bad, 3'd0, sc_read_erasures, sc_read_set};
      ADDR_READ_STATS:     reg_rdata = {overrun_count, sc_sets_corrected};
      ADDR_MBIST_RESULT:   reg_rdata = {18'd0, mbist_result};
      ADDR_SCRATCH:        reg_rdata = scratch;
      default:             reg_rdata = 32'd0;
    endcase
  end

endmodule
