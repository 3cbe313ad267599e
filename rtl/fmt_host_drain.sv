// Drain sequencer: corrected rows of a read set, in host order behind the C2 decoder, into the host FIFO.
module fmt_host_drain #(
  parameter int DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   host_up,
  input  logic                   port_up,
  input  logic                   sc_drain_go,
  input  logic                   sc_drain_buf,
  output logic                   hif_drain_done,
  input  logic [5:0]             c2_pairs_done,

  output logic                   dr_req,
  output logic [1:0]             dr_sel,
  output logic [8:0]             dr_addr,
  input  logic                   dr_gnt,
  input  logic                   dr_rvalid,

  output logic                   push,
  output logic                   push_short,  // entry holds rows 52 and 53 only
  input  logic [$clog2(DEPTH):0] push_level
);

  localparam int LEVEL_BITS = $clog2(DEPTH) + 1;

  localparam logic [3:0] LAST_QUAD = 4'd13;
  localparam logic [5:0] LAST_PAIR = 6'd55;

  logic       draining;
  logic       buffer;
  logic [5:0] pair;
  logic [3:0] quad;
  logic       all_issued;
  logic [5:0] pairs_ready;
  logic       pairs_settle;

  logic       request_short;
  logic       request_last;
  logic       outstanding;
  logic       outstanding_short;
  logic       outstanding_last;
  logic       discard;

  logic       restart;
  logic       issue;
  logic       granted;

  // READ ISSUE
  // One read is in flight at a time and is issued only while the FIFO has a
  // free entry for it, so the returning word is written straight into the FIFO.
  assign restart = draining & ~host_up;
  assign issue   = draining & host_up & ~all_issued & ~dr_req & ~outstanding
                 & (pair < pairs_ready) & (push_level < LEVEL_BITS'(DEPTH));
  assign granted = dr_req & dr_gnt;

  // FIFO WRITE
  // port_up falls with the crossing reset, two cycles before host_up, and
  // keeps a word of the old drain out of a FIFO that is already out of reset.
  assign push       = dr_rvalid & ~discard & ~restart & port_up;
  assign push_short = outstanding_short;

  // C2 PROGRESS
  // c2_pairs_done is taken from the second cycle after sc_drain_go, once the
  // decoder has cleared its count for the new set, and only ever raises the
  // limit, so the limit survives the decoder moving on to the next set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pairs_ready  <= 6'd0;
      pairs_settle <= 1'b0;
    end else if (sc_drain_go && !draining) begin
      pairs_ready  <= 6'd0;
      pairs_settle <= 1'b1;
    end else begin
      pairs_settle <= 1'b0;
      if (!pairs_settle && c2_pairs_done > pairs_ready) begin
        pairs_ready <= c2_pairs_done;
      end
    end
  end

  // SEQUENCER
  // A host-side reset restarts the drain at the first word of the same set,
  // and a read still in flight is dropped when it returns.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining       <= 1'b0;
      buffer         <= 1'b0;
      pair           <= 6'd0;
      quad           <= 4'd0;
      all_issued     <= 1'b0;
      hif_drain_done <= 1'b0;
    end else begin
      hif_drain_done <= 1'b0;
      if (!draining) begin
        if (sc_drain_go) begin
          draining   <= 1'b1;
          buffer     <= sc_drain_buf;
          pair       <= 6'd0;
          quad       <= 4'd0;
          all_issued <= 1'b0;
        end
      end else if (restart) begin
        pair       <= 6'd0;
        quad       <= 4'd0;
        all_issued <= 1'b0;
      end else begin
        if (issue) begin
          if (quad == LAST_QUAD) begin
            quad <= 4'd0;
            pair <= pair + 6'd1;
            if (pair == LAST_PAIR) begin
              all_issued <= 1'b1;
            end
          end else begin
            quad <= quad + 4'd1;
          end
        end
        if (push && outstanding_last) begin
          draining       <= 1'b0;
          hif_drain_done <= 1'b1;
        end
      end
    end
  end

  // READ PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dr_req        <= 1'b0;
      dr_sel        <= 2'd0;
      dr_addr       <= 9'd0;
      request_short <= 1'b0;
      request_last  <= 1'b0;
    end else if (restart) begin
      dr_req        <= 1'b0;
    end else if (issue) begin
      dr_req        <= 1'b1;
      dr_sel        <= {buffer, quad[3]};
      dr_addr       <= 9'(quad[2:0]) * 9'd56 + 9'(pair);
      request_short <= (quad == LAST_QUAD);
      request_last  <= (quad == LAST_QUAD) & (pair == LAST_PAIR);
    end else if (granted) begin
      dr_req        <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding       <= 1'b0;
      outstanding_short <= 1'b0;
      outstanding_last  <= 1'b0;
      discard           <= 1'b0;
    end else begin
      if (granted) begin
        outstanding       <= 1'b1;
        outstanding_short <= request_short;
        outstanding_last  <= request_last;
      end else if (dr_rvalid) begin
        outstanding       <= 1'b0;
      end

      if (restart && (granted || (outstanding && !dr_rvalid))) begin
        discard <= 1'b1;
      end else if (dr_rvalid) begin
        discard <= 1'b0;
      end
    end
  end

  // The credit rule above keeps a FIFO entry free whenever data returns while the port is up.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (push) begin
        assert (push_level < LEVEL_BITS'(DEPTH));
      end
    end
  end

endmodule
