// General GF(2^8) multiplier over x^8 + x^4 + x^3 + x^2 + 1.
module fmt_gf_mul (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] product
);

  logic [14:0] partial;
  logic [14:0] reduced;

  // PARTIAL PRODUCTS
  always_comb begin
    partial = '0;
    for (int i = 0; i < 8; i++) begin
      partial = partial ^ ({15{b[i]}} & ({7'b0, a} << i));
    end
  end

  // REDUCTION
  always_comb begin
    reduced = partial;
    for (int k = 14; k >= 8; k--) begin
      reduced = reduced ^ ({15{reduced[k]}} & (15'h011D << (k - 8)));
    end
  end

  assign product = reduced[7:0];

endmodule
