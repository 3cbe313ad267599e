// Unit testbench for fmt_c2_enc against codewords from gen_c2_vectors.py.
module fmt_c2_enc_tb;

  localparam int COLUMNS = 24;
  localparam int ROWS = 64;
  localparam int DATA_ROWS = 54;

  logic       clk;
  logic       rst_n;
  logic       clear;
  logic       feed;
  logic [7:0] data;
  logic       shift;
  logic [7:0] parity;

  fmt_c2_enc dut (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (clear),
    .feed   (feed),
    .data   (data),
    .shift  (shift),
    .parity (parity)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  string      vectors;
  logic [7:0] codeword [COLUMNS * ROWS];
  int         errors;

  // Random idle cycles between bytes
  task automatic idle();
    while ($urandom_range(3) == 0) begin
      @(negedge clk);
    end
  endtask

  initial begin
    errors = 0;
    clear = 1'b0;
    feed = 1'b0;
    data = '0;
    shift = 1'b0;
    rst_n = 1'b0;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=DIR given");
    end
    $readmemh({vectors, "/encoder.hex"}, codeword);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int column = 0; column < COLUMNS; column++) begin
      // Leave stale state behind on odd columns, clear must drop it
      if (column % 2 == 1) begin
        feed = 1'b1;
        data = 8'($urandom());
        @(negedge clk);
        feed = 1'b0;
      end
      clear = 1'b1;
      @(negedge clk);
      clear = 1'b0;

      for (int row = 0; row < DATA_ROWS; row++) begin
        idle();
        feed = 1'b1;
        data = codeword[column * ROWS + row];
        @(negedge clk);
        feed = 1'b0;
        data = 8'($urandom());
      end

      for (int row = DATA_ROWS; row < ROWS; row++) begin
        idle();
        if (parity !== codeword[column * ROWS + row]) begin
          errors++;
          $display("ERROR column %0d row %0d: parity %h, expected %h", column, row, parity,
                   codeword[column * ROWS + row]);
        end
        shift = 1'b1;
        @(negedge clk);
        shift = 1'b0;
      end
    end

    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "fmt_c2_enc_tb failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
