// ============================================================================
// wgu_bf16_product.sv
// Exact product of two BF16 operands
// ============================================================================

module wgu_bf16_product (
  input  logic [15:0] operand_a,
  input  logic [15:0] operand_b,
  output logic [15:0] significand,
  output logic [8:0]  exponent_sum,
  output logic        sign,
  output logic        nonzero,
  output logic        special
);

  logic [7:0] exponent_a;
  logic [7:0] exponent_b;

  assign exponent_a = operand_a[14:7];
  assign exponent_b = operand_b[14:7];

  // Exponent field 0 is a zero, so subnormal operands are flushed
  assign nonzero = (|exponent_a) & (|exponent_b);
  assign special = (&exponent_a) | (&exponent_b);

  // Zero products carry exponent 0, below every nonzero product
  assign significand  = nonzero ? {1'b1, operand_a[6:0]} * {1'b1, operand_b[6:0]} : 16'd0;
  assign exponent_sum = nonzero ? {1'b0, exponent_a} + {1'b0, exponent_b} : 9'd0;
  assign sign         = nonzero & (operand_a[15] ^ operand_b[15]);

endmodule
