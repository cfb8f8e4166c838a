// ============================================================================
// wgu_store_age.sv
// Lane age order of the bank grant
// ============================================================================

module wgu_store_age #(
  parameter int LANES = 8,
  parameter int ROWS  = 2,
  localparam int PAIRS = LANES * (LANES - 1) / 2
) (
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic [LANES-1:0]                head_valid,
  input  logic [LANES-1:0][6:0]           head_stamp,
  input  logic [LANES-1:0]                next_valid,
  input  logic [LANES-1:0][6:0]           next_stamp,
  input  logic [LANES-1:0]                granted,
  output logic [ROWS-1:0][LANES-1:0]      advanced,
  output logic [ROWS-1:0][PAIRS-1:0][3:0] older,
  output logic [ROWS-1:0][PAIRS-1:0][3:0] same
);

  logic [PAIRS-1:0][3:0] older_next;
  logic [PAIRS-1:0][3:0] same_next;

  // --------------------------------------------------------------------------
  // Pair compares
  // --------------------------------------------------------------------------
  // Lanes k < l form pair p. Choice bit 1 takes lane k's entry behind its
  // head, bit 0 lane l's, and the grant register picks the choice in the
  // next cycle. A missing candidate stands for a request that can only enter
  // in the next cycle, so it is younger than every present one. Stamps are
  // compared modulo 128, which is exact because no request stays 64 cycles.
  for (genvar k = 0; k < LANES; k++) begin : g_first
    for (genvar l = k + 1; l < LANES; l++) begin : g_second
      localparam int P = k * (2 * LANES - k - 1) / 2 + l - k - 1;

      for (genvar c = 0; c < 4; c++) begin : g_choice
        logic       first_valid;
        logic       second_valid;
        logic [6:0] difference;

        assign first_valid  = c[1] ? next_valid[k] : head_valid[k];
        assign second_valid = c[0] ? next_valid[l] : head_valid[l];
        assign difference   = (c[1] ? next_stamp[k] : head_stamp[k]) - (c[0] ? next_stamp[l] : head_stamp[l]);

        assign older_next[P][c] = first_valid && (!second_valid || difference[6]);
        assign same_next[P][c]  = first_valid ? (second_valid && difference == 7'd0) : !second_valid;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Copies by bank row
  // --------------------------------------------------------------------------
  // Each bank row reads its own copy, so that the priority matrix of a bank
  // starts next to it rather than in the middle of the store.
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        advanced[r] <= '0;
      end else begin
        advanced[r] <= granted;
      end
    end

    always_ff @(posedge clk) begin
      older[r] <= older_next;
      same[r]  <= same_next;
    end
  end

endmodule
