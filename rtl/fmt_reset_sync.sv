// Reset synchroniser with asynchronous assertion and synchronised release.
module fmt_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n_out
);

  logic stage1;  // metastable stage, kept off scan chains
  logic stage2;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Test bypass after the synchroniser, so scan data in stage2 never
  // resets the domain while the chains shift.
  assign rst_n_out = test_mode ? test_rst_n : stage2;

endmodule
