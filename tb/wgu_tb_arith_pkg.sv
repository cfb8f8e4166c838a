// ============================================================================
// wgu_tb_arith_pkg.sv
// Testbench reference of the dot-product accumulate
// ============================================================================

package wgu_tb_arith_pkg;

  localparam int          WINDOW   = 32;
  localparam int          SAMPLES  = 8;
  localparam int          WIDE     = 448;
  localparam logic [31:0] QNAN     = 32'h7FC0_0000;
  localparam logic [31:0] INFINITY = 32'h7F80_0000;

  // Flag bits as the testbench keeps them
  localparam int FLAG_OVERFLOW = 0;
  localparam int FLAG_INVALID  = 1;
  localparam int FLAG_INEXACT  = 2;

  typedef logic [WIDE-1:0] wide_t;

  // --------------------------------------------------------------------------
  // Tree output
  // --------------------------------------------------------------------------
  typedef struct {
    bit      special;
    bit      zero;
    int      exponent;
    longint  sum;
  } tree_t;

  // The simulator would otherwise copy these bodies into every caller
  function automatic tree_t product_tree(input logic [127:0] row, input logic [127:0] column);
    /* verilator no_inline_task */
    tree_t       tree;
    bit          present  [SAMPLES];
    bit          negative [SAMPLES];
    int          biased   [SAMPLES];
    logic [15:0] product  [SAMPLES];
    logic [7:0]  exponent_a;
    logic [7:0]  exponent_b;
    logic [31:0] term;
    int          shift;

    tree.special  = 1'b0;
    tree.zero     = 1'b1;
    tree.exponent = 0;
    tree.sum      = 0;

    // Specials and exact products
    for (int s = 0; s < SAMPLES; s++) begin
      exponent_a = row[16*s+7 +: 8];
      exponent_b = column[16*s+7 +: 8];
      if (exponent_a == 8'hFF || exponent_b == 8'hFF) tree.special = 1'b1;
      present[s]  = (exponent_a != 0) && (exponent_b != 0);
      negative[s] = row[16*s+15] ^ column[16*s+15];
      biased[s]   = int'(exponent_a) + int'(exponent_b);
      product[s]  = {8'd0, 1'b1, row[16*s +: 7]} * {8'd0, 1'b1, column[16*s +: 7]};
      if (present[s]) begin
        if (tree.zero || biased[s] > tree.exponent) tree.exponent = biased[s];
        tree.zero = 1'b0;
      end
    end
    if (tree.special) begin
      tree.zero     = 1'b0;
      tree.exponent = 0;
      return tree;
    end

    // Align into the window, truncate each magnitude, then sum
    for (int s = 0; s < SAMPLES; s++) begin
      if (!present[s]) continue;
      shift = tree.exponent - biased[s];
      term  = (shift >= WINDOW) ? 32'd0 : ({product[s], 16'd0} >> shift);
      tree.sum += negative[s] ? -longint'(term) : longint'(term);
    end
    return tree;
  endfunction

  // --------------------------------------------------------------------------
  // Accumulate and round once
  // --------------------------------------------------------------------------
  function automatic logic [31:0] accumulate(input logic [31:0] accumulator, input tree_t tree,
                                             input bit even, output logic [2:0] flags);
    /* verilator no_inline_task */
    bit          has_a;
    bit          has_s;
    int          weight_a;
    int          weight_s;
    int          weight;
    int          top;
    int          shift;
    int          biased;
    bit          negative;
    bit          guard;
    bit          rest;
    bit          increment;
    wide_t       part_a;
    wide_t       part_s;
    wide_t       magnitude;
    logic [24:0] significand;
    longint      sum_magnitude;

    flags = 3'b000;
    if (tree.special) begin
      flags[FLAG_INVALID] = 1'b1;
      return QNAN;
    end
    if (accumulator[30:23] == 8'hFF) return accumulator;

    // Both terms as magnitudes on a common weight
    has_a         = accumulator[30:23] != 0;
    has_s         = !tree.zero && tree.sum != 0;
    weight_a      = int'(accumulator[30:23]) - 150;
    weight_s      = tree.exponent - 254 - (WINDOW - 2);
    sum_magnitude = (tree.sum < 0) ? -tree.sum : tree.sum;
    if (!has_a && !has_s) return 32'd0;
    if (!has_a) weight = weight_s;
    else if (!has_s) weight = weight_a;
    else weight = (weight_a < weight_s) ? weight_a : weight_s;
    part_a = has_a ? (wide_t'({1'b1, accumulator[22:0]}) << (weight_a - weight)) : '0;
    part_s = has_s ? (wide_t'(sum_magnitude) << (weight_s - weight)) : '0;

    // Signed sum of the two magnitudes
    if (!has_s) begin
      magnitude = part_a;
      negative  = accumulator[31];
    end else if (!has_a) begin
      magnitude = part_s;
      negative  = tree.sum < 0;
    end else if (accumulator[31] == (tree.sum < 0)) begin
      magnitude = part_a + part_s;
      negative  = accumulator[31];
    end else if (part_a >= part_s) begin
      magnitude = part_a - part_s;
      negative  = accumulator[31];
    end else begin
      magnitude = part_s - part_a;
      negative  = tree.sum < 0;
    end
    if (magnitude == 0) return 32'd0;

    // Leading one, then 24 significant bits
    top = WIDE - 1;
    while (!magnitude[top]) top--;
    shift     = top - 23;
    guard     = 1'b0;
    rest      = 1'b0;
    if (shift > 0) begin
      significand = 25'(magnitude >> shift);
      guard       = magnitude[shift-1];
      rest        = (shift > 1) && ((magnitude & ((wide_t'(1) << (shift - 1)) - 1)) != 0);
    end else begin
      significand = 25'(magnitude << -shift);
    end
    biased = top + weight + 127;

    // Round: ties away from zero, or to nearest even
    increment = even ? (guard && (rest || significand[0])) : guard;
    if (increment) significand = significand + 1;
    if (significand[24]) begin
      significand = significand >> 1;
      biased      = biased + 1;
    end
    flags[FLAG_INEXACT] = guard || rest;

    // Range after rounding
    if (biased >= 255) begin
      flags[FLAG_OVERFLOW] = 1'b1;
      flags[FLAG_INEXACT]  = 1'b1;
      return {negative, INFINITY[30:0]};
    end
    if (biased <= 0) begin
      flags[FLAG_INEXACT] = 1'b1;
      return 32'd0;
    end
    return {negative, 8'(biased), significand[22:0]};
  endfunction

  function automatic logic [31:0] dot_accumulate(input logic [31:0] accumulator, input logic [127:0] row,
                                                 input logic [127:0] column, input bit even,
                                                 output logic [2:0] flags);
    /* verilator no_inline_task */
    return accumulate(accumulator, product_tree(row, column), even, flags);
  endfunction

endpackage
