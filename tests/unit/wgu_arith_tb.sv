// ============================================================================
// wgu_arith_tb.sv
// Unit testbench of the product tree and adder
// ============================================================================

module wgu_arith_tb;

  import wgu_pkg::*;

  localparam int MAX_CASES      = 16384;
  localparam int WORDS_PER_CASE = 5;
  localparam int WARMUP_CYCLES  = 12;
  localparam int LATENCY        = TREE_LATENCY + ADDER_LATENCY;

  // --------------------------------------------------------------------------
  // Clock and vectors
  // --------------------------------------------------------------------------
  logic clk;

  initial clk = 1'b0;

  always #5 clk = ~clk;

  logic [127:0] vectors [1 + MAX_CASES * WORDS_PER_CASE];
  string        vector_file;
  int           case_count;

  logic [31:0]  case_accumulator [MAX_CASES];
  logic [127:0] case_row         [MAX_CASES];
  logic [127:0] case_column      [MAX_CASES];
  logic [31:0]  case_result      [MAX_CASES];
  logic [3:0]   case_flags       [MAX_CASES];

  // --------------------------------------------------------------------------
  // Units under test
  // --------------------------------------------------------------------------
  logic                          tree_valid_in;
  logic [127:0]                  row;
  logic [127:0]                  column;
  logic                          tree_valid_out;
  logic signed [WINDOW_BITS+3:0] tree_sum;
  logic [9:0]                    tree_exponent;
  logic                          tree_special;
  logic                          tree_zero;
  logic [31:0]                   accumulator;
  logic                          adder_valid_out;
  logic [31:0]                   result;
  logic                          overflow;
  logic                          invalid;
  logic                          inexact;

  wgu_product_tree u_tree (
    .clk       (clk),
    .valid_in  (tree_valid_in),
    .row       (row),
    .column    (column),
    .valid_out (tree_valid_out),
    .sum       (tree_sum),
    .exponent  (tree_exponent),
    .special   (tree_special),
    .zero      (tree_zero)
  );

  wgu_accum_adder u_adder (
    .clk         (clk),
    .valid_in    (tree_valid_out),
    .accumulator (accumulator),
    .sum         (tree_sum),
    .exponent    (tree_exponent),
    .special     (tree_special),
    .zero        (tree_zero),
    .valid_out   (adder_valid_out),
    .result      (result),
    .overflow    (overflow),
    .invalid     (invalid),
    .inexact     (inexact)
  );

  // --------------------------------------------------------------------------
  // Bookkeeping
  // --------------------------------------------------------------------------
  int cycle;
  int issued;
  int tree_seen;
  int checked;
  int errors;
  int issue_cycle [MAX_CASES];

  initial begin
    cycle     = 0;
    issued    = 0;
    tree_seen = 0;
    checked   = 0;
    errors    = 0;
  end

  // The accumulator is read ahead by the lane, so it is supplied in the cycle
  // the tree's sum appears.
  always_comb begin
    accumulator = 'x;
    if (tree_valid_out === 1'b1 && tree_seen < case_count) begin
      accumulator = case_accumulator[tree_seen];
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (tree_valid_out === 1'b1) begin
      tree_seen <= tree_seen + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/arith_vectors.hex";
    end
    $readmemh(vector_file, vectors);
    case_count = int'(vectors[0]);
    if (case_count <= 0 || case_count > MAX_CASES) begin
      $display("BENCH FAIL: case count %0d read from %s", case_count, vector_file);
      $fatal(1);
    end
    for (int index = 0; index < case_count; index++) begin
      case_accumulator[index] = vectors[1 + index * WORDS_PER_CASE][31:0];
      case_row[index]         = vectors[2 + index * WORDS_PER_CASE];
      case_column[index]      = vectors[3 + index * WORDS_PER_CASE];
      case_result[index]      = vectors[4 + index * WORDS_PER_CASE][31:0];
      case_flags[index]       = vectors[5 + index * WORDS_PER_CASE][3:0];
    end

    tree_valid_in = 1'b0;
    row           = '0;
    column        = '0;
    repeat (WARMUP_CYCLES) @(posedge clk);

    // Random bubbles between cases exercise the valid pipeline
    while (issued < case_count) begin
      @(negedge clk);
      if ($urandom_range(0, 7) == 0) begin
        tree_valid_in = 1'b0;
        row           = {4{$urandom()}};
        column        = {4{$urandom()}};
      end else begin
        tree_valid_in       = 1'b1;
        row                 = case_row[issued];
        column              = case_column[issued];
        issue_cycle[issued] = cycle;
        issued              = issued + 1;
      end
    end
    @(negedge clk);
    tree_valid_in = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Checking
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (cycle > WARMUP_CYCLES && ($isunknown(adder_valid_out) || $isunknown(tree_valid_out))) begin
      $display("BENCH FAIL: valid unknown at cycle %0d", cycle);
      $fatal(1);
    end

    if (adder_valid_out === 1'b1) begin
      logic [3:0] flags;

      flags = {1'b0, overflow, invalid, inexact};

      if (cycle != issue_cycle[checked] + LATENCY) begin
        errors <= errors + 1;
        $display("case %0d: latency %0d, expected %0d", checked, cycle - issue_cycle[checked], LATENCY);
      end
      if (checked >= case_count) begin
        errors <= errors + 1;
        $display("result beyond the last case at cycle %0d", cycle);
      end else if (result !== case_result[checked] || flags !== case_flags[checked]) begin
        errors <= errors + 1;
        if (errors < 20) begin
          $display("case %0d: acc %08h row %032h col %032h -> %08h flags %h, expected %08h flags %h",
                   checked, case_accumulator[checked], case_row[checked], case_column[checked],
                   result, flags, case_result[checked], case_flags[checked]);
        end
      end
      checked <= checked + 1;
    end
  end

  initial begin
    wait (case_count > 0);
    fork
      wait (checked == case_count);
      begin
        repeat (2 * case_count + 100) @(posedge clk);
      end
    join_any
    repeat (LATENCY + 4) @(posedge clk);

    if (checked == case_count && errors == 0) begin
      $display("BENCH PASS: %0d cases", checked);
      $finish;
    end else begin
      $display("BENCH FAIL: %0d of %0d cases checked, %0d errors", checked, case_count, errors);
      $fatal(1);
    end
  end

endmodule
