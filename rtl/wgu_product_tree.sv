// ============================================================================
// wgu_product_tree.sv
// Eight-wide BF16 product tree with window alignment
// ============================================================================

module wgu_product_tree
  import wgu_pkg::*;
(
  input  logic                          clk,
  input  logic                          valid_in,
  input  logic [127:0]                  row,
  input  logic [127:0]                  column,
  output logic                          valid_out,
  output logic signed [WINDOW_BITS+3:0] sum,
  output logic [9:0]                    exponent,
  output logic                          special,
  output logic                          zero
);

  localparam int SAMPLES    = 8;
  localparam int SUM_BITS   = WINDOW_BITS + 4;
  localparam int SHIFT_BITS = $clog2(WINDOW_BITS);
  localparam int PAIRS      = SAMPLES * (SAMPLES - 1) / 2;

  // Position of the compare of products s and j (s < j)
  function automatic int pair(input int s, input int j);
    return s * (2 * SAMPLES - s - 1) / 2 + (j - s - 1);
  endfunction

  // 3:2 compressor row
  function automatic logic [2*SUM_BITS-1:0] compress(
    input logic [SUM_BITS-1:0] a,
    input logic [SUM_BITS-1:0] b,
    input logic [SUM_BITS-1:0] c
  );
    logic [SUM_BITS-1:0] partial_sum;
    logic [SUM_BITS-2:0] partial_carry;
    partial_sum   = a ^ b ^ c;
    partial_carry = (a[SUM_BITS-2:0] & b[SUM_BITS-2:0])
                  | (a[SUM_BITS-2:0] & c[SUM_BITS-2:0])
                  | (b[SUM_BITS-2:0] & c[SUM_BITS-2:0]);
    return {partial_carry, 1'b0, partial_sum};
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1: multiply
  // --------------------------------------------------------------------------
  logic [SAMPLES-1:0][15:0] product_significand;
  logic [SAMPLES-1:0][8:0]  product_exponent;
  logic [SAMPLES-1:0]       product_sign;
  logic [SAMPLES-1:0]       product_nonzero;
  logic [SAMPLES-1:0]       product_special;
  logic [PAIRS-1:0]         exponent_not_less;

  for (genvar s = 0; s < SAMPLES; s++) begin : g_product
    wgu_bf16_product u_product (
      .operand_a    (row[16*s +: 16]),
      .operand_b    (column[16*s +: 16]),
      .significand  (product_significand[s]),
      .exponent_sum (product_exponent[s]),
      .sign         (product_sign[s]),
      .nonzero      (product_nonzero[s]),
      .special      (product_special[s])
    );
  end

  // Pairwise exponent compares run beside the multipliers
  always_comb begin
    for (int s = 0; s < SAMPLES; s++) begin
      for (int j = s + 1; j < SAMPLES; j++) begin
        exponent_not_less[pair(s, j)] = product_exponent[s] >= product_exponent[j];
      end
    end
  end

  logic                            valid_1;
  logic [SAMPLES-1:0][15:0]        significand_1;
  logic [SAMPLES-1:0][8:0]         exponent_1;
  logic [SAMPLES-1:0]              sign_1;
  logic [PAIRS-1:0]                not_less_1;
  logic                            special_1;
  logic                            zero_1;

  always_ff @(posedge clk) begin
    valid_1       <= valid_in;
    significand_1 <= product_significand;
    exponent_1    <= product_exponent;
    sign_1        <= product_sign;
    not_less_1    <= exponent_not_less;
    special_1     <= |product_special;
    zero_1        <= ~|product_nonzero;
  end

  // --------------------------------------------------------------------------
  // Stage 2: largest exponent and shift distances
  // --------------------------------------------------------------------------
  // The lowest-numbered product among equal maxima is chosen, so the select is
  // one-hot and the exponent is a plain AND-OR.
  logic [SAMPLES-1:0]                 is_largest;
  logic [8:0]                         largest_exponent;
  logic [SAMPLES-1:0][8:0]            distance;
  logic [SAMPLES-1:0][SHIFT_BITS-1:0] shift_amount;
  logic [SAMPLES-1:0]                 below_window;

  always_comb begin
    for (int s = 0; s < SAMPLES; s++) begin
      is_largest[s] = 1'b1;
      for (int j = 0; j < SAMPLES; j++) begin
        if (j > s) begin
          is_largest[s] = is_largest[s] & not_less_1[pair(s, j)];
        end else if (j < s) begin
          is_largest[s] = is_largest[s] & ~not_less_1[pair(j, s)];
        end
      end
    end
  end

  always_comb begin
    largest_exponent = '0;
    for (int s = 0; s < SAMPLES; s++) begin
      largest_exponent = largest_exponent | ({9{is_largest[s]}} & exponent_1[s]);
    end
  end

  always_comb begin
    for (int s = 0; s < SAMPLES; s++) begin
      distance[s]     = largest_exponent - exponent_1[s];
      shift_amount[s] = distance[s][SHIFT_BITS-1:0];
      below_window[s] = |distance[s][8:SHIFT_BITS];
    end
  end

  logic                               valid_2;
  logic [SAMPLES-1:0][15:0]           significand_2;
  logic [SAMPLES-1:0][SHIFT_BITS-1:0] shift_2;
  logic [SAMPLES-1:0]                 below_window_2;
  logic [SAMPLES-1:0]                 sign_2;
  logic [8:0]                         exponent_2;
  logic                               special_2;
  logic                               zero_2;

  always_ff @(posedge clk) begin
    valid_2        <= valid_1;
    significand_2  <= significand_1;
    shift_2        <= shift_amount;
    below_window_2 <= below_window;
    sign_2         <= sign_1;
    exponent_2     <= largest_exponent;
    special_2      <= special_1;
    zero_2         <= zero_1;
  end

  // --------------------------------------------------------------------------
  // Stage 3: align into the window
  // --------------------------------------------------------------------------
  // Negative terms are inverted here and their +1 enters the compressor as the
  // count of negative terms.
  logic [SAMPLES-1:0][WINDOW_BITS-1:0] term_magnitude;
  logic [SAMPLES-1:0][WINDOW_BITS-1:0] term_inverted;
  logic [3:0]                          negative_count;

  always_comb begin
    negative_count = '0;
    for (int s = 0; s < SAMPLES; s++) begin
      term_magnitude[s] = {significand_2[s], {(WINDOW_BITS-16){1'b0}}} >> shift_2[s];
      if (below_window_2[s]) begin
        term_magnitude[s] = '0;
      end
      term_inverted[s] = term_magnitude[s] ^ {WINDOW_BITS{sign_2[s]}};
      negative_count   = negative_count + 4'(sign_2[s]);
    end
  end

  logic                                valid_3;
  logic [SAMPLES-1:0][WINDOW_BITS-1:0] term_3;
  logic [SAMPLES-1:0]                  sign_3;
  logic [3:0]                          negative_count_3;
  logic [8:0]                          exponent_3;
  logic                                special_3;
  logic                                zero_3;

  always_ff @(posedge clk) begin
    valid_3          <= valid_2;
    term_3           <= term_inverted;
    sign_3           <= sign_2;
    negative_count_3 <= negative_count;
    exponent_3       <= exponent_2;
    special_3        <= special_2;
    zero_3           <= zero_2;
  end

  // --------------------------------------------------------------------------
  // Stage 4: compress nine rows to two
  // --------------------------------------------------------------------------
  logic [SAMPLES-1:0][SUM_BITS-1:0] term_row;
  logic [SUM_BITS-1:0]              count_row;
  logic [SUM_BITS-1:0] level1_sum   [3];
  logic [SUM_BITS-1:0] level1_carry [3];
  logic [SUM_BITS-1:0] level2_sum   [2];
  logic [SUM_BITS-1:0] level2_carry [2];
  logic [SUM_BITS-1:0] level3_sum;
  logic [SUM_BITS-1:0] level3_carry;
  logic [SUM_BITS-1:0] level4_sum;
  logic [SUM_BITS-1:0] level4_carry;

  for (genvar s = 0; s < SAMPLES; s++) begin : g_term_row
    assign term_row[s] = {{(SUM_BITS-WINDOW_BITS){sign_3[s]}}, term_3[s]};
  end

  assign count_row = SUM_BITS'(negative_count_3);

  assign {level1_carry[0], level1_sum[0]} = compress(term_row[0], term_row[1], term_row[2]);
  assign {level1_carry[1], level1_sum[1]} = compress(term_row[3], term_row[4], term_row[5]);
  assign {level1_carry[2], level1_sum[2]} = compress(term_row[6], term_row[7], count_row);

  assign {level2_carry[0], level2_sum[0]} = compress(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign {level2_carry[1], level2_sum[1]} = compress(level1_carry[1], level1_sum[2], level1_carry[2]);

  assign {level3_carry, level3_sum} = compress(level2_sum[0], level2_carry[0], level2_sum[1]);
  assign {level4_carry, level4_sum} = compress(level3_sum, level3_carry, level2_carry[1]);

  logic                valid_4;
  logic [SUM_BITS-1:0] partial_sum_4;
  logic [SUM_BITS-1:0] partial_carry_4;
  logic [8:0]          exponent_4;
  logic                special_4;
  logic                zero_4;

  always_ff @(posedge clk) begin
    valid_4         <= valid_3;
    partial_sum_4   <= level4_sum;
    partial_carry_4 <= level4_carry;
    exponent_4      <= exponent_3;
    special_4       <= special_3;
    zero_4          <= zero_3;
  end

  // --------------------------------------------------------------------------
  // Stage 5: carry-propagate
  // --------------------------------------------------------------------------
  // The true sum fits in SUM_BITS as a signed value, so the carry out of the
  // top bit is dropped.
  logic [8:0] exponent_5;

  always_ff @(posedge clk) begin
    valid_out  <= valid_4;
    sum        <= partial_sum_4 + partial_carry_4;
    exponent_5 <= exponent_4;
    special    <= special_4;
    zero       <= zero_4;
  end

  assign exponent = {1'b0, exponent_5};

endmodule
