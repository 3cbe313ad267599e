// RS(64,54) column encoder, one byte a cycle, systematic LFSR over g(x) with roots alpha^0 to alpha^9.
module fmt_c2_enc (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       feed,
  input  logic [7:0] data,
  input  logic       shift,
  output logic [7:0] parity
);

  localparam int PARITY_BYTES = 10;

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

  // g(x) coefficients, highest power first, coefficient i in bits [8i +: 8]
  function automatic logic [8 * PARITY_BYTES + 7:0] build_generator();
    logic [8 * PARITY_BYTES + 7:0] result;
    logic [7:0] root;
    result = '0;
    result[7:0] = 8'h01;
    root = 8'h01;
    for (int degree = 1; degree <= PARITY_BYTES; degree++) begin
      for (int i = degree; i >= 1; i--) begin
        result[8 * i +: 8] = result[8 * i +: 8] ^ gf_mul(result[8 * (i - 1) +: 8], root);
      end
      root = gf_mul(root, 8'h02);
    end
    return result;
  endfunction

  localparam logic [8 * PARITY_BYTES + 7:0] GENERATOR = build_generator();

  logic [7:0] remainder [PARITY_BYTES];  // remainder[0] is the parity byte of row 54
  logic [7:0] feedback;

  assign feedback = data ^ remainder[0];

  // DIVISION REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < PARITY_BYTES; i++) begin
        remainder[i] <= '0;
      end
    end else if (clear) begin
      for (int i = 0; i < PARITY_BYTES; i++) begin
        remainder[i] <= '0;
      end
    end else if (feed) begin
      for (int i = 0; i < PARITY_BYTES - 1; i++) begin
        remainder[i] <= remainder[i + 1] ^ gf_mul(feedback, GENERATOR[8 * (i + 1) +: 8]);
      end
      remainder[PARITY_BYTES - 1] <= gf_mul(feedback, GENERATOR[8 * PARITY_BYTES +: 8]);
    end else if (shift) begin
      for (int i = 0; i < PARITY_BYTES - 1; i++) begin
        remainder[i] <= remainder[i + 1];
      end
      remainder[PARITY_BYTES - 1] <= '0;
    end
  end

  assign parity = remainder[0];

endmodule
