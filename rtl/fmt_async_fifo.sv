// Asynchronous FIFO with Gray-coded pointers and a flop array.
module fmt_async_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 16
) (
  input  logic                       wr_clk,
  input  logic                       wr_rst_n,
  input  logic                       wr_en,
  input  logic [WIDTH-1:0]           wr_data,
  output logic [$clog2(DEPTH):0]     wr_level,  // words held, as the write side sees it

  input  logic                       rd_clk,
  input  logic                       rd_rst_n,
  input  logic                       rd_en,
  output logic [WIDTH-1:0]           rd_data,
  output logic                       rd_empty
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  function automatic logic [ADDR_BITS:0] gray_to_binary(input logic [ADDR_BITS:0] gray);
    logic [ADDR_BITS:0] binary;
    binary[ADDR_BITS] = gray[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // STORAGE
  logic [WIDTH-1:0] memory [DEPTH];

  // POINTERS
  logic [ADDR_BITS:0] wr_binary;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] wr_binary_next;
  logic [ADDR_BITS:0] wr_gray_sync;
  logic [ADDR_BITS:0] rd_binary;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] rd_binary_next;
  logic [ADDR_BITS:0] rd_gray_sync;

  // WRITE SIDE

  assign wr_binary_next = wr_binary + (ADDR_BITS + 1)'(1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (wr_en) begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        memory[i] <= '0;
      end
    end else if (wr_en) begin
      memory[wr_binary[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  // Gray pointers change one bit per step, so each bit is synchronised on its own.
  fmt_sync #(.WIDTH(ADDR_BITS + 1)) u_rd_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  assign wr_level = wr_binary - gray_to_binary(rd_gray_sync);

  // READ SIDE

  assign rd_binary_next = rd_binary + (ADDR_BITS + 1)'(1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (rd_en) begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  fmt_sync #(.WIDTH(ADDR_BITS + 1)) u_wr_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  assign rd_empty = (rd_gray == wr_gray_sync);
  assign rd_data  = memory[rd_binary[ADDR_BITS-1:0]];

endmodule
