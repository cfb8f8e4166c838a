// ============================================================================
// wgu_accum_adder.sv
// FP32 accumulate of the window sum, rounded once
// ============================================================================

module wgu_accum_adder
  import wgu_pkg::*;
(
  input  logic                          clk,
  input  logic                          valid_in,
  input  logic [31:0]                   accumulator,
  input  logic signed [WINDOW_BITS+3:0] sum,
  input  logic [9:0]                    exponent,
  input  logic                          special,
  input  logic                          zero,
  output logic                          valid_out,
  output logic [31:0]                   result,
  output logic                          overflow,
  output logic                          invalid,
  output logic                          inexact
);

  // The frame holds the window sum with 27 bits below it, so that an
  // accumulator shifted out of the frame still leaves a correct round bit.
  // Its top two bits are carry and sign.
  localparam int SUM_BITS            = WINDOW_BITS + 4;
  localparam int FRAME_BITS          = SUM_BITS + 29;
  localparam int TOP_POSITION        = FRAME_BITS - 3;
  localparam int ACCUMULATOR_LOW     = TOP_POSITION - 23;
  localparam int SUM_LOW             = TOP_POSITION - SUM_BITS + 1;
  localparam int MAGNITUDE_BITS      = FRAME_BITS - 1;
  localparam int COUNT_BITS          = $clog2(MAGNITUDE_BITS);
  localparam int LSB_POSITION        = MAGNITUDE_BITS - 24;

  // The window's sign bit has the biased FP32 exponent (exponent - 122)
  localparam int SUM_EXPONENT_OFFSET = 122;

  localparam logic [31:0] QUIET_NAN  = 32'h7FC0_0000;

  // Leading-zero count as a tree of (found, count) pairs
  function automatic logic [COUNT_BITS-1:0] leading_zeros(input logic [MAGNITUDE_BITS-1:0] value);
    logic [MAGNITUDE_BITS-1:0]                 found;
    logic [MAGNITUDE_BITS-1:0][COUNT_BITS-1:0] count;
    found = value;
    count = '0;
    for (int level = 1; level <= COUNT_BITS; level++) begin
      for (int node = 0; node < (MAGNITUDE_BITS >> level); node++) begin
        count[node] = found[2*node+1] ? count[2*node+1] : (count[2*node] | COUNT_BITS'(1 << (level - 1)));
        found[node] = found[2*node+1] | found[2*node];
      end
    end
    return count[0];
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1: align
  // --------------------------------------------------------------------------
  logic        accumulator_sign;
  logic [7:0]  accumulator_exponent;
  logic        accumulator_zero;
  logic        accumulator_special;
  logic        sum_zero;
  logic [23:0] accumulator_significand;

  assign accumulator_sign        = accumulator[31];
  assign accumulator_exponent    = accumulator[30:23];
  assign accumulator_zero        = ~|accumulator_exponent;
  assign accumulator_special     = &accumulator_exponent;
  assign accumulator_significand = accumulator_zero ? 24'd0 : {1'b1, accumulator[22:0]};

  // An Inf or NaN accumulator runs through with a zero sum and leaves as it came
  assign sum_zero = zero | ~|sum | accumulator_special;

  // Position of the accumulator's leading one against the window's sign bit
  logic signed [11:0] sum_top_exponent;
  logic signed [11:0] difference;
  logic [10:0]        negative_difference;
  logic               accumulator_larger;
  logic [6:0]         accumulator_shift;
  logic [6:0]         sum_shift;
  logic signed [11:0] top_exponent;

  assign sum_top_exponent    = $signed({2'b00, exponent}) - 12'(SUM_EXPONENT_OFFSET);
  assign difference          = $signed({4'b0000, accumulator_exponent}) - sum_top_exponent;
  assign negative_difference = 11'(sum_top_exponent - $signed({4'b0000, accumulator_exponent}));

  // A zero accumulator never shifts the sum, and a zero sum never shifts the accumulator
  assign accumulator_larger = sum_zero | (~accumulator_zero & ~difference[11]);

  always_comb begin
    sum_shift = '0;
    if (!accumulator_zero && !difference[11]) begin
      sum_shift = (|difference[10:7]) ? 7'd127 : difference[6:0];
    end

    accumulator_shift = '0;
    if (!sum_zero && difference[11]) begin
      accumulator_shift = (|negative_difference[10:7]) ? 7'd127 : negative_difference[6:0];
    end
  end

  assign top_exponent = accumulator_larger ? $signed({4'b0000, accumulator_exponent}) : sum_top_exponent;

  // Bits shifted out of the frame are ORed into its lowest bit, which lies
  // below every round bit. The sum loses bits of its two's complement form,
  // which rounds the same way.
  logic [FRAME_BITS-1:0] accumulator_frame;
  logic [FRAME_BITS-1:0] sum_frame;
  logic [FRAME_BITS-1:0] accumulator_aligned;
  logic [FRAME_BITS-1:0] sum_aligned;
  logic [23:0]           accumulator_lost;
  logic [SUM_BITS-1:0]   sum_lost;
  logic [SUM_BITS-1:0]   sum_masked;

  assign accumulator_frame = {2'b00, accumulator_significand, {ACCUMULATOR_LOW{1'b0}}};
  assign sum_masked        = sum_zero ? '0 : sum;
  assign sum_frame         = {{(FRAME_BITS-TOP_POSITION-1){sum_masked[SUM_BITS-1]}}, sum_masked, {SUM_LOW{1'b0}}};

  always_comb begin
    for (int k = 0; k < 24; k++) begin
      accumulator_lost[k] = accumulator_shift > 7'(ACCUMULATOR_LOW + k);
    end
    for (int k = 0; k < SUM_BITS; k++) begin
      sum_lost[k] = sum_shift > 7'(SUM_LOW + k);
    end
  end

  always_comb begin
    accumulator_aligned    = accumulator_frame >> accumulator_shift;
    accumulator_aligned[0] = accumulator_aligned[0] | (|(accumulator_significand & accumulator_lost));
    sum_aligned            = $signed(sum_frame) >>> sum_shift;
    sum_aligned[0]         = sum_aligned[0] | (|(sum_masked & sum_lost));
  end

  // The top two frame bits are zero for the accumulator and copies of the
  // sign for the sum, so they are rebuilt in the next stage.
  logic                     valid_1;
  logic [TOP_POSITION:0]    accumulator_aligned_1;
  logic [TOP_POSITION:0]    sum_aligned_1;
  logic                     accumulator_sign_1;
  logic signed [11:0]       top_exponent_1;
  logic                     special_1;
  logic                     pass_1;

  always_ff @(posedge clk) begin
    valid_1               <= valid_in;
    accumulator_aligned_1 <= accumulator_aligned[TOP_POSITION:0];
    sum_aligned_1         <= sum_aligned[TOP_POSITION:0];
    accumulator_sign_1    <= accumulator_sign;
    top_exponent_1        <= top_exponent;
    special_1             <= special;
    pass_1                <= accumulator_special & ~special;
  end

  // --------------------------------------------------------------------------
  // Stage 2: add
  // --------------------------------------------------------------------------
  // Both the sum and its negation are formed, so that the magnitude is ready
  // without a second carry chain in the next stage.
  logic [FRAME_BITS-1:0]     accumulator_term;
  logic [FRAME_BITS-1:0]     sum_term;
  logic [FRAME_BITS-1:0]     total;
  logic [FRAME_BITS-1:0]     negated_total;
  logic [MAGNITUDE_BITS-1:0] magnitude;

  assign accumulator_term = {2'b00, accumulator_aligned_1};
  assign sum_term         = {{2{sum_aligned_1[TOP_POSITION]}}, sum_aligned_1};

  assign total         = (accumulator_term ^ {FRAME_BITS{accumulator_sign_1}}) + sum_term
                         + FRAME_BITS'(accumulator_sign_1);
  assign negated_total = (accumulator_term ^ {FRAME_BITS{~accumulator_sign_1}}) + ~sum_term
                         + (accumulator_sign_1 ? FRAME_BITS'(1) : FRAME_BITS'(2));
  assign magnitude     = total[FRAME_BITS-1] ? negated_total[MAGNITUDE_BITS-1:0] : total[MAGNITUDE_BITS-1:0];

  logic                      valid_2;
  logic [MAGNITUDE_BITS-1:0] magnitude_2;
  logic                      sign_2;
  logic signed [11:0]        top_exponent_2;
  logic                      special_2;
  logic                      pass_2;

  always_ff @(posedge clk) begin
    valid_2        <= valid_1;
    magnitude_2    <= magnitude;
    sign_2         <= total[FRAME_BITS-1];
    top_exponent_2 <= top_exponent_1;
    special_2      <= special_1;
    pass_2         <= pass_1;
  end

  // --------------------------------------------------------------------------
  // Stage 3: normalize
  // --------------------------------------------------------------------------
  // The shift takes the count's upper bits first, because the count tree
  // delivers them first.
  logic [COUNT_BITS-1:0]     zero_count;
  logic [MAGNITUDE_BITS-1:0] normalized;
  logic signed [11:0]        lead_exponent;
  logic                      magnitude_zero;

  assign zero_count     = leading_zeros(magnitude_2);
  assign magnitude_zero = ~|magnitude_2;

  always_comb begin
    normalized = magnitude_2;
    for (int bit_index = COUNT_BITS - 1; bit_index >= 0; bit_index--) begin
      if (zero_count[bit_index]) begin
        normalized = normalized << (1 << bit_index);
      end
    end
  end

  // Frame bit TOP_POSITION carries the exponent top_exponent
  assign lead_exponent = top_exponent_2 + 12'sd1 - $signed({6'b000000, zero_count});

  // The rounding select takes its own copy of the guard bit. Its loads stay
  // apart from the inexact logic, so a wider rounding term can later be put
  // on them with spare gates.
  logic                      valid_3;
  logic [MAGNITUDE_BITS-1:0] normalized_3;
  logic                      round_up_3;
  logic signed [11:0]        lead_exponent_3;
  logic                      sign_3;
  logic                      zero_3;
  logic                      special_3;
  logic                      pass_3;

  always_ff @(posedge clk) begin
    valid_3         <= valid_2;
    normalized_3    <= normalized;
    round_up_3      <= normalized[LSB_POSITION-1];
    lead_exponent_3 <= lead_exponent;
    sign_3          <= sign_2;
    zero_3          <= magnitude_zero;
    special_3       <= special_2;
    pass_3          <= pass_2;
  end

  // --------------------------------------------------------------------------
  // Stage 4: round
  // --------------------------------------------------------------------------
  (* keep *) logic guard;
  (* keep *) logic round;
  (* keep *) logic sticky;
  (* keep *) logic result_lsb;
  (* keep *) logic round_or_sticky;
  (* keep *) logic round_up;

  assign guard           = normalized_3[LSB_POSITION-1];
  assign round           = normalized_3[LSB_POSITION-2];
  assign sticky          = |normalized_3[LSB_POSITION-3:0];
  assign result_lsb      = normalized_3[LSB_POSITION];
  assign round_or_sticky = round | sticky;

  // Ties round away from zero, so the guard bit alone decides the increment.
  // Both rounded results are ready before the select, which leaves slack for
  // a wider rounding term.
  assign round_up = round_up_3;

  // Truncated and incremented candidates
  logic [23:0]        significand;
  logic [24:0]        significand_up;
  logic signed [11:0] exponent_up;
  logic [22:0]        fraction_up;

  assign significand    = {normalized_3[MAGNITUDE_BITS-1:LSB_POSITION+1], result_lsb};
  assign significand_up = {1'b0, significand} + 25'd1;
  assign exponent_up    = lead_exponent_3 + 12'(significand_up[24]);
  assign fraction_up    = significand_up[24] ? 23'd0 : significand_up[22:0];

  logic        overflow_down;
  logic        overflow_up;
  logic        flush_down;
  logic        flush_up;
  logic        normal_case;
  logic        discarded;
  logic [31:0] result_down;
  logic [31:0] result_up;
  logic        inexact_down;
  logic        inexact_up;

  assign overflow_down = lead_exponent_3 >= 12'sd255;
  assign overflow_up   = exponent_up >= 12'sd255;
  assign flush_down    = lead_exponent_3 <= 12'sd0;
  assign flush_up      = exponent_up <= 12'sd0;
  assign normal_case   = ~special_3 & ~pass_3 & ~zero_3;
  assign discarded     = guard | round_or_sticky;

  always_comb begin
    if (special_3) begin
      result_down = QUIET_NAN;
    end else if (pass_3) begin
      result_down = {sign_3, lead_exponent_3[7:0], significand[22:0]};
    end else if (zero_3 || flush_down) begin
      result_down = 32'd0;
    end else if (overflow_down) begin
      result_down = {sign_3, 8'hFF, 23'd0};
    end else begin
      result_down = {sign_3, lead_exponent_3[7:0], significand[22:0]};
    end

    if (special_3 || pass_3) begin
      result_up = result_down;
    end else if (zero_3 || flush_up) begin
      result_up = 32'd0;
    end else if (overflow_up) begin
      result_up = {sign_3, 8'hFF, 23'd0};
    end else begin
      result_up = {sign_3, exponent_up[7:0], fraction_up};
    end
  end

  assign inexact_down = normal_case & (discarded | overflow_down | flush_down);
  assign inexact_up   = normal_case & (discarded | overflow_up | flush_up);

  always_ff @(posedge clk) begin
    valid_out <= valid_3;
    result    <= round_up ? result_up : result_down;
    overflow  <= normal_case & (round_up ? overflow_up : overflow_down);
    inexact   <= round_up ? inexact_up : inexact_down;
    invalid   <= special_3;
  end

endmodule
