// Formatter core: every unit of the chip between the pad ring and the SRAMs.
module fmt_core #(
  parameter int C2_COLUMNS = 2
) (
  input  logic        core_clk,
  input  logic        host_clk,
  input  logic        rl_clk,
  input  logic        core_rst_n,
  input  logic        host_rst_n,
  input  logic        rl_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic [15:0] host_data_in,
  output logic [15:0] host_data_out,
  output logic        host_data_oe,
  input  logic        host_valid_in,
  output logic        host_valid_out,
  output logic        host_valid_oe,
  input  logic        host_ready_in,
  output logic        host_ready_out,
  output logic        host_ready_oe,

  output logic [15:0] wl_data,
  output logic        wl_clk,
  input  logic [15:0] rl_data,

  input  logic        spi_cs_n,
  input  logic        spi_sck,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq
);

  // CLOCKS AND RESETS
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
  logic       wl_qclk;
  logic       wl_phase;
  logic [3:0] core_gclk;
  logic [3:0] host_gclk;
  logic [3:0] lane_gclk;

  fmt_clock_reset u_clock_reset (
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

  // REGISTERS
  logic [1:0]  cfg_mode;
  logic        cfg_host_dir;
  logic [15:0] cfg_set_start;
  logic [7:0]  cfg_pass;
  logic [3:0]  cfg_rewrite_limit;
  logic [2:0]  cfg_c1_threshold;
  logic [7:0]  cfg_dead_count;
  logic [15:0] cfg_verify_timeout;
  logic [15:0] cfg_read_deadline;
  logic        cfg_write_mode;
  logic        cfg_read_mode;
  logic        mbist_start;

  logic        reg_read;
  logic        reg_write;
  logic [6:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  assign cfg_write_mode = cfg_mode == 2'd1;
  assign cfg_read_mode  = cfg_mode == 2'd2;

  fmt_spi u_spi (
    .clk       (core_gclk[1]),
    .rst_n     (core_rst_n_s),
    .spi_cs_n  (spi_cs_n),
    .spi_sck   (spi_sck),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .reg_read  (reg_read),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  // SET CONTROL SIGNALS
  logic              c1_vd_valid;
  logic [15:0]       c1_vd_set;
  logic [5:0]        c1_vd_row;
  logic              c1_vd_rewrite;
  logic [7:0]        c1_vd_pass;
  logic [3:0]        c1_vd_track;
  logic              c1_vd_uncorrectable;
  logic [2:0]        c1_vd_nerr;
  logic [6:0]        c1_vd_latency;
  logic              sc_wb_valid;
  logic              sc_wb_go;
  logic              sc_wb_buf;
  logic              sc_wb_defer;
  logic              c1_wr_req;
  logic              c1_wr_buf;
  logic [5:0]        c1_wr_row;
  logic              c1_wr_cut;
  logic              rb_c1_gnt;
  logic              dsk_level_busy;
  logic              sc_c2_start;
  logic              sc_c2_buf;
  logic [63:0]       sc_c2_erasures;
  logic [5:0]        c2_pairs_done;
  logic              c2_done;
  logic              c2_bad;
  logic              c2_busy;
  logic              sc_fill_go;
  logic [1:0]        sc_fill_buf;
  logic              hif_fill_done;
  logic              hif_fill_drop;
  logic              sc_drain_go;
  logic              sc_drain_buf;
  logic              hif_drain_done;
  logic              st_load;
  logic [15:0]       st_lane_valid;
  logic [15:0][1:0]  st_lane_buf;
  logic [15:0][5:0]  st_lane_row;
  logic [15:0][15:0] st_lane_set;
  logic [15:0]       st_lane_rewrite;
  logic              st_slot_start;
  logic              st_bit_en;

  logic              write_idle;
  logic              sc_write_idle;
  logic              read_idle;
  logic [2:0]        wbuf_busy;
  logic [1:0]        rbuf_busy;
  logic [5:0]        sc_irq_event;
  logic [15:0]       sc_dead_lanes;
  logic [15:0]       sc_dead_lanes_clear;
  logic [15:0]       sc_rewrites;
  logic [15:0]       sc_sets_released;
  logic [15:0]       sc_sets_corrected;
  logic              sc_fail_log_valid;
  logic [15:0]       sc_fail_log_set;
  logic [5:0]        sc_fail_log_row;
  logic              sc_fail_log_pop;
  logic [15:0]       sc_read_set;
  logic [4:0]        sc_read_erasures;
  logic              sc_read_bad;
  logic              sc_read_valid;
  logic              ev_overrun;
  logic [15:0]       dsk_overrun;
  logic              host_reset_seen;
  logic              fifo_empty;

  // MBIST SIGNALS
  logic        mb_en;
  logic        mb_men;
  logic        mb_wen;
  logic        mb_ren;
  logic [8:0]  mb_addr;
  logic [63:0] mb_din;
  logic [63:0] mb_bm;
  logic        mb_port;
  logic        mb_cmp;
  logic [63:0] mb_expect;
  logic [5:0]  mb_err_w;
  logic [3:0]  mb_err_r;
  logic [3:0]  mb_err_d;
  logic        mbist_active;
  logic        mbist_busy;
  logic        mbist_done;
  logic        mbist_pass;
  logic [13:0] mbist_result;
  logic        ev_mbist_done;

  fmt_regs #(
    .C2_COLUMNS (C2_COLUMNS)
  ) u_regs (
    .clk                 (core_gclk[1]),
    .rst_n               (core_rst_n_s),
    .reg_read            (reg_read),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata),
    .cfg_mode            (cfg_mode),
    .cfg_host_dir        (cfg_host_dir),
    .cfg_set_start       (cfg_set_start),
    .cfg_pass            (cfg_pass),
    .cfg_rewrite_limit   (cfg_rewrite_limit),
    .cfg_c1_threshold    (cfg_c1_threshold),
    .cfg_dead_count      (cfg_dead_count),
    .cfg_verify_timeout  (cfg_verify_timeout),
    .cfg_read_deadline   (cfg_read_deadline),
    .mbist_start         (mbist_start),
    .host_port_up        (host_port_up),
    .lane_port_up        (lane_port_up),
    .write_idle          (write_idle),
    .read_idle           (read_idle),
    .mbist_busy          (mbist_busy),
    .mbist_done          (mbist_done),
    .mbist_pass          (mbist_pass),
    .mbist_result        (mbist_result),
    .wbuf_busy           (wbuf_busy),
    .rbuf_busy           (rbuf_busy),
    .sc_irq_event        (sc_irq_event),
    .sc_dead_lanes       (sc_dead_lanes),
    .sc_dead_lanes_clear (sc_dead_lanes_clear),
    .sc_rewrites         (sc_rewrites),
    .sc_sets_released    (sc_sets_released),
    .sc_sets_corrected   (sc_sets_corrected),
    .sc_fail_log_valid   (sc_fail_log_valid),
    .sc_fail_log_set     (sc_fail_log_set),
    .sc_fail_log_row     (sc_fail_log_row),
    .sc_fail_log_pop     (sc_fail_log_pop),
    .sc_read_set         (sc_read_set),
    .sc_read_erasures    (sc_read_erasures),
    .sc_read_bad         (sc_read_bad),
    .sc_read_valid       (sc_read_valid),
    .ev_overrun          (ev_overrun),
    .ev_mbist_done       (ev_mbist_done),
    .ev_host_reset       (host_reset_seen),
    .vd_valid            (c1_vd_valid),
    .vd_latency          (c1_vd_latency),
    .irq                 (irq)
  );

  fmt_mbist u_mbist (
    .clk           (core_gclk[1]),
    .rst_n         (core_rst_n_s),
    .cfg_mode      (cfg_mode),
    .mbist_start   (mbist_start),
    .mb_en         (mb_en),
    .mb_men        (mb_men),
    .mb_wen        (mb_wen),
    .mb_ren        (mb_ren),
    .mb_addr       (mb_addr),
    .mb_din        (mb_din),
    .mb_bm         (mb_bm),
    .mb_port       (mb_port),
    .mb_cmp        (mb_cmp),
    .mb_expect     (mb_expect),
    .mb_err_w      (mb_err_w),
    .mb_err_r      (mb_err_r),
    .mb_err_d      (mb_err_d),
    .mbist_active  (mbist_active),
    .mbist_busy    (mbist_busy),
    .mbist_done    (mbist_done),
    .mbist_pass    (mbist_pass),
    .mbist_result  (mbist_result),
    .ev_mbist_done (ev_mbist_done)
  );

  // SET CONTROL
  fmt_set_ctrl u_set_ctrl (
    .clk                 (core_gclk[1]),
    .rst_n               (core_rst_n_s),
    .cfg_mode            (cfg_mode),
    .cfg_set_start       (cfg_set_start),
    .cfg_pass            (cfg_pass),
    .cfg_rewrite_limit   (cfg_rewrite_limit),
    .cfg_c1_threshold    (cfg_c1_threshold),
    .cfg_dead_count      (cfg_dead_count),
    .cfg_verify_timeout  (cfg_verify_timeout),
    .cfg_read_deadline   (cfg_read_deadline),
    .wl_phase            (wl_phase),
    .c1_vd_valid         (c1_vd_valid),
    .c1_vd_set           (c1_vd_set),
    .c1_vd_row           (c1_vd_row),
    .c1_vd_rewrite       (c1_vd_rewrite),
    .c1_vd_pass          (c1_vd_pass),
    .c1_vd_track         (c1_vd_track),
    .c1_vd_uncorrectable (c1_vd_uncorrectable),
    .c1_vd_nerr          (c1_vd_nerr),
    .sc_wb_valid         (sc_wb_valid),
    .sc_wb_go            (sc_wb_go),
    .sc_wb_buf           (sc_wb_buf),
    .sc_wb_defer         (sc_wb_defer),
    .c1_wr_req           (c1_wr_req),
    .c1_wr_buf           (c1_wr_buf),
    .c1_wr_row           (c1_wr_row),
    .c1_wr_cut           (c1_wr_cut),
    .rb_c1_gnt           (rb_c1_gnt),
    .dsk_level_busy      (dsk_level_busy),
    .sc_c2_start         (sc_c2_start),
    .sc_c2_buf           (sc_c2_buf),
    .sc_c2_erasures      (sc_c2_erasures),
    .c2_done             (c2_done),
    .c2_bad              (c2_bad),
    .c2_busy             (c2_busy),
    .sc_fill_go          (sc_fill_go),
    .sc_fill_buf         (sc_fill_buf),
    .hif_fill_done       (hif_fill_done),
    .hif_fill_drop       (hif_fill_drop),
    .sc_drain_go         (sc_drain_go),
    .sc_drain_buf        (sc_drain_buf),
    .hif_drain_done      (hif_drain_done),
    .st_load             (st_load),
    .st_lane_valid       (st_lane_valid),
    .st_lane_buf         (st_lane_buf),
    .st_lane_row         (st_lane_row),
    .st_lane_set         (st_lane_set),
    .st_lane_rewrite     (st_lane_rewrite),
    .st_slot_start       (st_slot_start),
    .st_bit_en           (st_bit_en),
    .sc_irq_event        (sc_irq_event),
    .sc_dead_lanes       (sc_dead_lanes),
    .sc_dead_lanes_clear (sc_dead_lanes_clear),
    .sc_rewrites         (sc_rewrites),
    .sc_sets_released    (sc_sets_released),
    .sc_fail_log_valid   (sc_fail_log_valid),
    .sc_fail_log_set     (sc_fail_log_set),
    .sc_fail_log_row     (sc_fail_log_row),
    .sc_fail_log_pop     (sc_fail_log_pop),
    .sc_read_set         (sc_read_set),
    .sc_read_erasures    (sc_read_erasures),
    .sc_read_bad         (sc_read_bad),
    .sc_read_valid       (sc_read_valid),
    .sc_sets_corrected   (sc_sets_corrected),
    .sc_write_idle       (sc_write_idle),
    .sc_read_idle        (read_idle),
    .sc_write_busy       (wbuf_busy),
    .sc_read_busy        (rbuf_busy)
  );

  // Write mode is idle only once the host FIFO has no words either.
  assign write_idle = sc_write_idle && fifo_empty;

  // HOST INTERFACE AND FILL, DRAIN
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

  fmt_host_if u_host_if (
    .core_clk        (core_gclk[1]),
    .host_clk        (host_gclk[0]),
    .rst_n           (core_rst_n_s),
    .host_pad_rst_n  (host_pad_rst_n),
    .xh_core_rst_n   (xh_core_rst_n),
    .xh_host_rst_n   (xh_host_rst_n),
    .host_port_up    (host_port_up),
    .host_data_in    (host_data_in),
    .host_data_out   (host_data_out),
    .host_data_oe    (host_data_oe),
    .host_valid_in   (host_valid_in),
    .host_valid_out  (host_valid_out),
    .host_valid_oe   (host_valid_oe),
    .host_ready_in   (host_ready_in),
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

  // WRITE BANK AND LANES
  logic [15:0]       wl_fetch_req;
  logic [15:0][1:0]  wl_fetch_buf;
  logic [15:0][5:0]  wl_fetch_row;
  logic [15:0][5:0]  wl_fetch_pair;
  logic [15:0]       wb_fetch_valid;
  logic [15:0]       wb_fetch_data;
  logic [15:0]       lane_out;
  logic [15:0]       lane_busy;

  fmt_wbank u_wbank (
    .clk            (core_gclk[0]),
    .rst_n          (core_rst_n_s),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .wf_req         (wf_req),
    .wf_sel         (wf_sel),
    .wf_addr        (wf_addr),
    .wf_din         (wf_din),
    .wf_bm          (wf_bm),
    .wf_gnt         (wf_gnt),
    .wl_fetch_req   (wl_fetch_req),
    .wl_fetch_buf   (wl_fetch_buf),
    .wl_fetch_row   (wl_fetch_row),
    .wl_fetch_pair  (wl_fetch_pair),
    .wb_fetch_valid (wb_fetch_valid),
    .wb_fetch_data  (wb_fetch_data),
    .mb_en          (mb_en),
    .mb_men         (mb_men),
    .mb_wen         (mb_wen),
    .mb_ren         (mb_ren),
    .mb_addr        (mb_addr),
    .mb_din         (mb_din),
    .mb_bm          (mb_bm),
    .mb_cmp         (mb_cmp),
    .mb_expect      (mb_expect),
    .mb_err_w       (mb_err_w)
  );

  for (genvar lane = 0; lane < 16; lane++) begin : g_wlane
    fmt_wlane u_wlane (
      .clk             (core_gclk[0]),
      .rst_n           (core_rst_n_s),
      .qclk            (wl_qclk),
      .st_load         (st_load),
      .st_slot_start   (st_slot_start),
      .st_bit_en       (st_bit_en),
      .st_lane_valid   (st_lane_valid[lane]),
      .st_lane_buf     (st_lane_buf[lane]),
      .st_lane_row     (st_lane_row[lane]),
      .st_lane_set     (st_lane_set[lane]),
      .st_lane_rewrite (st_lane_rewrite[lane]),
      .cfg_pass        (cfg_pass),
      .wl_fetch_req    (wl_fetch_req[lane]),
      .wl_fetch_buf    (wl_fetch_buf[lane]),
      .wl_fetch_row    (wl_fetch_row[lane]),
      .wl_fetch_pair   (wl_fetch_pair[lane]),
      .wb_fetch_valid  (wb_fetch_valid[lane]),
      .wb_fetch_data   (wb_fetch_data),
      .wl_data         (lane_out[lane]),
      .lane_busy       (lane_busy[lane])
    );
  end

  // SCAN-OUT MUXES
  // Chains end on wl_data in test mode. The chain ends are tied low here and
  // connected by the scan stage of the flow.
  logic [15:0] scan_out;

  assign scan_out = 16'd0;
  assign wl_data = test_mode ? scan_out : lane_out;

  // READ PATH
  logic        dsk_cw_avail;
  logic [3:0]  dsk_cw_track;
  logic        c1_cw_take;
  logic        dsk_word_valid;
  logic [31:0] dsk_word;
  logic [4:0]  dsk_word_index;
  logic        c1_cw_reread;
  logic        c1_cw_release;
  logic        c1_cw_defer;
  logic        dsk_codewords;
  logic [15:0] lane_sync;
  logic [5:0]  c1_wr_pair;
  logic [15:0] c1_wr_data;
  logic        c1_busy;

  fmt_deskew u_deskew (
    .core_clk       (core_gclk[3]),
    .lane_clk       (lane_gclk[0]),
    .rl_clk_raw     (rl_clk),
    .core_clk_raw   (core_clk),
    .core_rst_n     (xd_core_rst_n),
    .lane_rst_n     (xd_lane_rst_n),
    .mbist_rst_n    (core_rst_n_s),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .mbist_active   (mbist_active),
    .rl_bits        (rl_data),
    .dsk_cw_avail   (dsk_cw_avail),
    .dsk_cw_track   (dsk_cw_track),
    .c1_cw_take     (c1_cw_take),
    .dsk_word_valid (dsk_word_valid),
    .dsk_word       (dsk_word),
    .dsk_word_index (dsk_word_index),
    .c1_cw_reread   (c1_cw_reread),
    .c1_cw_release  (c1_cw_release),
    .c1_cw_defer    (c1_cw_defer),
    .read_mode      (cfg_read_mode),
    .read_busy      (rbuf_busy),
    .dsk_overrun    (dsk_overrun),
    .dsk_codewords  (dsk_codewords),
    .dsk_level_busy (dsk_level_busy),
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

  assign ev_overrun = |dsk_overrun;

  fmt_c1_dec u_c1_dec (
    .clk                 (core_gclk[2]),
    .rst_n               (core_rst_n_s),
    .cfg_read_mode       (cfg_read_mode),
    .dsk_cw_avail        (dsk_cw_avail),
    .dsk_cw_track        (dsk_cw_track),
    .c1_cw_take          (c1_cw_take),
    .dsk_word_valid      (dsk_word_valid),
    .dsk_word            (dsk_word),
    .dsk_word_index      (dsk_word_index),
    .c1_cw_reread        (c1_cw_reread),
    .c1_cw_release       (c1_cw_release),
    .c1_cw_defer         (c1_cw_defer),
    .c1_vd_valid         (c1_vd_valid),
    .c1_vd_set           (c1_vd_set),
    .c1_vd_row           (c1_vd_row),
    .c1_vd_rewrite       (c1_vd_rewrite),
    .c1_vd_pass          (c1_vd_pass),
    .c1_vd_track         (c1_vd_track),
    .c1_vd_uncorrectable (c1_vd_uncorrectable),
    .c1_vd_nerr          (c1_vd_nerr),
    .c1_vd_latency       (c1_vd_latency),
    .sc_wb_valid         (sc_wb_valid),
    .sc_wb_go            (sc_wb_go),
    .sc_wb_buf           (sc_wb_buf),
    .sc_wb_defer         (sc_wb_defer),
    .c1_wr_req           (c1_wr_req),
    .c1_wr_buf           (c1_wr_buf),
    .c1_wr_row           (c1_wr_row),
    .c1_wr_pair          (c1_wr_pair),
    .c1_wr_data          (c1_wr_data),
    .c1_wr_cut           (c1_wr_cut),
    .rb_c1_gnt           (rb_c1_gnt),
    .c1_busy             (c1_busy)
  );

  // READ BANK AND C2
  logic        c2_req;
  logic [1:0]  c2_sel;
  logic        c2_we;
  logic [8:0]  c2_addr;
  logic [63:0] c2_din;
  logic [63:0] c2_bm;
  logic        c2_gnt;
  logic        c2_rvalid;
  logic [63:0] c2_rdata;

  fmt_rbank u_rbank (
    .clk        (core_gclk[3]),
    .rst_n      (core_rst_n_s),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .c2_req     (c2_req),
    .c2_sel     (c2_sel),
    .c2_we      (c2_we),
    .c2_addr    (c2_addr),
    .c2_din     (c2_din),
    .c2_bm      (c2_bm),
    .c2_gnt     (c2_gnt),
    .c2_rvalid  (c2_rvalid),
    .c2_rdata   (c2_rdata),
    .c1_wr_req  (c1_wr_req),
    .c1_wr_buf  (c1_wr_buf),
    .c1_wr_row  (c1_wr_row),
    .c1_wr_pair (c1_wr_pair),
    .c1_wr_data (c1_wr_data),
    .rb_c1_gnt  (rb_c1_gnt),
    .dr_req     (dr_req),
    .dr_sel     (dr_sel),
    .dr_addr    (dr_addr),
    .dr_gnt     (dr_gnt),
    .dr_rvalid  (dr_rvalid),
    .dr_rdata   (dr_rdata),
    .mb_en      (mb_en),
    .mb_men     (mb_men),
    .mb_wen     (mb_wen),
    .mb_ren     (mb_ren),
    .mb_addr    (mb_addr),
    .mb_din     (mb_din),
    .mb_bm      (mb_bm),
    .mb_cmp     (mb_cmp),
    .mb_expect  (mb_expect),
    .mb_err_r   (mb_err_r)
  );

  fmt_c2_dec #(
    .C2_COLUMNS (C2_COLUMNS)
  ) u_c2_dec (
    .clk            (core_gclk[2]),
    .rst_n          (core_rst_n_s),
    .sc_c2_start    (sc_c2_start),
    .sc_c2_buf      (sc_c2_buf),
    .sc_c2_erasures (sc_c2_erasures),
    .c2_pairs_done  (c2_pairs_done),
    .c2_done        (c2_done),
    .c2_bad         (c2_bad),
    .c2_busy        (c2_busy),
    .c2_req         (c2_req),
    .c2_sel         (c2_sel),
    .c2_we          (c2_we),
    .c2_addr        (c2_addr),
    .c2_din         (c2_din),
    .c2_bm          (c2_bm),
    .c2_gnt         (c2_gnt),
    .c2_rvalid      (c2_rvalid),
    .c2_rdata       (c2_rdata)
  );

endmodule
