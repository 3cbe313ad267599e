// Read-side answers and set completions of set control, printed for the read-behind probe.
module read_behind_trace (
  input logic        clk,
  input logic        read_mode,
  input logic        answer,
  input logic        go,
  input logic        defer,
  input logic        allocate,
  input logic [15:0] verdict_set,
  input logic [5:0]  verdict_row,
  input logic        verdict_rewrite,
  input logic [3:0]  verdict_track,
  input logic        verdict_uncorrectable,
  input logic [1:0]  complete_now,
  input logic [15:0] set_0,
  input logic [15:0] set_1,
  input logic [63:0] good_0,
  input logic [63:0] good_1,
  input logic        deadline_on_0,
  input logic        deadline_on_1,
  input logic [15:0] deadline_count_0,
  input logic [15:0] deadline_count_1
);

  int cycle;

  task automatic report_complete(input int buffer, input logic [15:0] set_number, input logic [63:0] good,
                                 input logic deadline_on, input logic [15:0] deadline_count);
    string rows;
    int missing;
    rows = "";
    missing = 0;
    for (int r = 0; r < 64; r++)
      if (!good[r]) begin
        rows = {rows, $sformatf(" %0d", r)};
        missing++;
      end
    $display("TRACE %0.1f ns cycle %0d: buffer %0d set %0d complete, deadline %s at %0d, %0d rows missing:%s",
             $realtime, cycle, buffer, set_number, deadline_on ? "running" : "off", deadline_count, missing, rows);
  endtask

  always @(posedge clk) begin
    string kind;
    string outcome;
    cycle++;
    if (read_mode && answer) begin
      kind = verdict_rewrite ? "rewrite" : "original";
      if (verdict_uncorrectable) outcome = "uncorrectable";
      else if (go) outcome = "stored";
      else if (defer) outcome = "deferred";
      else outcome = "not stored";
      if (allocate) outcome = {outcome, ", new buffer"};
      $display("TRACE %0.1f ns cycle %0d: verdict set %0d row %0d track %0d %s: %s",
               $realtime, cycle, verdict_set, verdict_row, verdict_track, kind, outcome);
    end
    if (read_mode && complete_now[0]) report_complete(0, set_0, good_0, deadline_on_0, deadline_count_0);
    if (read_mode && complete_now[1]) report_complete(1, set_1, good_1, deadline_on_1, deadline_count_1);
  end

endmodule

bind fmt_set_ctrl read_behind_trace trace (
  .clk                   (clk),
  .read_mode             (read_mode),
  .answer                (r_answer),
  .go                    (r_go),
  .defer                 (r_defer),
  .allocate              (r_alloc),
  .verdict_set           (vd_set),
  .verdict_row           (vd_row),
  .verdict_rewrite       (vd_rewrite),
  .verdict_track         (vd_track),
  .verdict_uncorrectable (vd_uncorrectable),
  .complete_now          (r_complete_now),
  .set_0                 (rset[0]),
  .set_1                 (rset[1]),
  .good_0                (rgood[0]),
  .good_1                (rgood[1]),
  .deadline_on_0         (rdead_on[0]),
  .deadline_on_1         (rdead_on[1]),
  .deadline_count_0      (rdead_cnt[0]),
  .deadline_count_1      (rdead_cnt[1])
);
