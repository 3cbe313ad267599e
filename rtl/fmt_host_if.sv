// Host port: pad control, FIFOs in both directions, C2 encoders, fill and drain sequencers.
module fmt_host_if (
  input  logic        core_clk,
  input  logic        host_clk,
  input  logic        rst_n,
  input  logic        host_pad_rst_n,
  input  logic        xh_core_rst_n,
  input  logic        xh_host_rst_n,
  input  logic        host_port_up,

  input  logic [15:0] host_data_in,
  output logic [15:0] host_data_out,
  output logic        host_data_oe,
  input  logic        host_valid_in,
  output logic        host_valid_out,
  output logic        host_valid_oe,
  input  logic        host_ready_in,
  output logic        host_ready_out,
  output logic        host_ready_oe,

  input  logic        cfg_host_dir,
  input  logic        cfg_write_mode,

  input  logic        sc_fill_go,
  input  logic [1:0]  sc_fill_buf,
  output logic        hif_fill_done,
  output logic        hif_fill_drop,
  input  logic        sc_drain_go,
  input  logic        sc_drain_buf,
  output logic        hif_drain_done,
  input  logic [5:0]  c2_pairs_done,

  output logic        wf_req,
  output logic [2:0]  wf_sel,
  output logic [8:0]  wf_addr,
  output logic [63:0] wf_din,
  output logic [63:0] wf_bm,
  input  logic        wf_gnt,

  output logic        dr_req,
  output logic [1:0]  dr_sel,
  output logic [8:0]  dr_addr,
  input  logic        dr_gnt,
  input  logic        dr_rvalid,
  input  logic [63:0] dr_rdata,

  output logic        host_reset_seen,
  output logic        fifo_empty
);

  // Sixteen host words each way. The write FIFO covers the pointer round trip
  // and the parity rows at the end of each pair, when the fill takes no words
  // for about 14 core cycles. The read FIFO holds four bank words.
  localparam int WRITE_DEPTH = 16;
  localparam int WRITE_BITS  = $clog2(WRITE_DEPTH) + 1;
  localparam int READ_DEPTH  = 4;
  localparam int READ_BITS   = $clog2(READ_DEPTH) + 1;

  // WRITE MODE FOR THE HOST SIDE
  // Registered before it crosses, so the synchroniser samples a flop and not
  // the mode decoder.
  logic write_mode;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_mode <= 1'b0;
    end else begin
      write_mode <= cfg_write_mode;
    end
  end

  // HOST SIDE
  logic                  write_push;
  logic [15:0]           write_push_data;
  logic [WRITE_BITS-1:0] write_level;
  logic                  write_closed;
  logic                  read_pop;
  logic [64:0]           read_pop_data;
  logic                  read_empty;

  fmt_host_port #(.DEPTH(WRITE_DEPTH)) u_port (
    .clk             (host_clk),
    .rst_n           (xh_host_rst_n),
    .pad_rst_n       (host_pad_rst_n),
    .core_side_rst_n (xh_core_rst_n),
    .cfg_host_dir    (cfg_host_dir),
    .cfg_write_mode  (write_mode),
    .host_data_in    (host_data_in),
    .host_data_out   (host_data_out),
    .host_data_oe    (host_data_oe),
    .host_valid_in   (host_valid_in),
    .host_valid_out  (host_valid_out),
    .host_valid_oe   (host_valid_oe),
    .host_ready_in   (host_ready_in),
    .host_ready_out  (host_ready_out),
    .host_ready_oe   (host_ready_oe),
    .push            (write_push),
    .push_data       (write_push_data),
    .push_level      (write_level),
    .write_closed    (write_closed),
    .pop             (read_pop),
    .pop_data        (read_pop_data),
    .pop_empty       (read_empty)
  );

  // FIFOS
  logic                  fill_pop;
  logic [15:0]           fill_word;
  logic                  fill_empty;
  logic                  drain_push;
  logic                  drain_short;
  logic [READ_BITS-1:0]  drain_level;

  fmt_async_fifo #(.WIDTH(16), .DEPTH(WRITE_DEPTH)) u_write_fifo (
    .wr_clk   (host_clk),
    .wr_rst_n (xh_host_rst_n),
    .wr_en    (write_push),
    .wr_data  (write_push_data),
    .wr_level (write_level),
    .rd_clk   (core_clk),
    .rd_rst_n (xh_core_rst_n),
    .rd_en    (fill_pop),
    .rd_data  (fill_word),
    .rd_empty (fill_empty)
  );

  fmt_async_fifo #(.WIDTH(65), .DEPTH(READ_DEPTH)) u_read_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (xh_core_rst_n),
    .wr_en    (drain_push),
    .wr_data  ({drain_short, dr_rdata}),
    .wr_level (drain_level),
    .rd_clk   (host_clk),
    .rd_rst_n (xh_host_rst_n),
    .rd_en    (read_pop),
    .rd_data  (read_pop_data),
    .rd_empty (read_empty)
  );

  // HOST RESET DETECTION
  // host_port_up falls asynchronously with the crossing reset, so the
  // sequencers use a copy synchronised to the core clock. The port's
  // write-closed flag is synchronised beside it.
  logic host_up;
  logic host_up_seen;
  logic closed_sync;

  fmt_sync #(.WIDTH(2), .RESET_VALUE(2'b01)) u_host_up_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     ({host_port_up, write_closed}),
    .q     ({host_up, closed_sync})
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_up_seen    <= 1'b0;
      host_reset_seen <= 1'b0;
    end else begin
      host_up_seen    <= host_up;
      host_reset_seen <= host_up_seen & ~host_up;
    end
  end

  assign fifo_empty = fill_empty & (drain_level == READ_BITS'(0));

  // WRITE SIDE CLOSED
  // One flop behind the synchroniser, so the FIFO's empty flag already shows
  // the last word pushed whatever the clock ratio. A host reset clears the
  // FIFO and holds the port closed at once.
  logic port_closed;

  always_ff @(posedge core_clk or negedge xh_core_rst_n) begin
    if (!xh_core_rst_n) begin
      port_closed <= 1'b1;
    end else begin
      port_closed <= closed_sync;
    end
  end

  // FILL
  logic        enc_clear;
  logic        enc_feed;
  logic [15:0] enc_data;
  logic        enc_shift;
  logic [15:0] enc_parity;

  fmt_host_fill u_fill (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .host_up        (host_up),
    .port_closed    (port_closed),
    .cfg_write_mode (cfg_write_mode),
    .sc_fill_go     (sc_fill_go),
    .sc_fill_buf    (sc_fill_buf),
    .hif_fill_done  (hif_fill_done),
    .hif_fill_drop  (hif_fill_drop),
    .word_empty     (fill_empty),
    .word_data      (fill_word),
    .word_pop       (fill_pop),
    .enc_clear      (enc_clear),
    .enc_feed       (enc_feed),
    .enc_data       (enc_data),
    .enc_shift      (enc_shift),
    .enc_parity     (enc_parity),
    .wf_req         (wf_req),
    .wf_sel         (wf_sel),
    .wf_addr        (wf_addr),
    .wf_din         (wf_din),
    .wf_bm          (wf_bm),
    .wf_gnt         (wf_gnt)
  );

  // C2 ENCODERS
  // Encoder 0 takes column 2p (host_data[15:8]), encoder 1 column 2p+1.
  fmt_c2_enc u_enc_even (
    .clk    (core_clk),
    .rst_n  (rst_n),
    .clear  (enc_clear),
    .feed   (enc_feed),
    .data   (enc_data[15:8]),
    .shift  (enc_shift),
    .parity (enc_parity[15:8])
  );

  fmt_c2_enc u_enc_odd (
    .clk    (core_clk),
    .rst_n  (rst_n),
    .clear  (enc_clear),
    .feed   (enc_feed),
    .data   (enc_data[7:0]),
    .shift  (enc_shift),
    .parity (enc_parity[7:0])
  );

  // DRAIN
  fmt_host_drain #(.DEPTH(READ_DEPTH)) u_drain (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .host_up        (host_up),
    .port_up        (host_port_up),
    .sc_drain_go    (sc_drain_go),
    .sc_drain_buf   (sc_drain_buf),
    .hif_drain_done (hif_drain_done),
    .c2_pairs_done  (c2_pairs_done),
    .dr_req         (dr_req),
    .dr_sel         (dr_sel),
    .dr_addr        (dr_addr),
    .dr_gnt         (dr_gnt),
    .dr_rvalid      (dr_rvalid),
    .push           (drain_push),
    .push_short     (drain_short),
    .push_level     (drain_level)
  );

endmodule
