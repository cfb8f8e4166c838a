// ============================================================================
// wgu_store_arbiter.sv
// Oldest-first lane arbiter of one bank
// ============================================================================

module wgu_store_arbiter #(
  parameter int LANES = 8,
  localparam int PAIRS = LANES * (LANES - 1) / 2
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [LANES-1:0]      request,
  input  logic [LANES-1:0]      advanced,
  input  logic [PAIRS-1:0][3:0] older,
  input  logic [PAIRS-1:0][3:0] same,
  output logic [LANES-1:0]      grant,
  output logic                  busy
);

  logic [LANES-1:0]            eligible;
  logic [LANES-1:0]            eligible_next;
  logic [LANES-1:0][LANES-1:0] ahead;
  logic [LANES-1:0]            blocked;

  // --------------------------------------------------------------------------
  // Priority matrix
  // --------------------------------------------------------------------------
  // The older request goes first, and requests that entered in the same
  // cycle go in round-robin order from the lane above the last winner. Each
  // lane's grant of the last cycle picks which of the pair's registered
  // orders holds for its head now, so the matrix comes from registers alone
  // and the late requests only pass one AND-OR to become grants.
  for (genvar k = 0; k < LANES; k++) begin : g_first
    assign ahead[k][k] = 1'b0;

    for (genvar l = k + 1; l < LANES; l++) begin : g_second
      localparam int P = k * (2 * LANES - k - 1) / 2 + l - k - 1;

      logic [1:0] choice;
      logic       rotation;

      assign choice      = {advanced[k], advanced[l]};
      assign rotation    = eligible[k] || !eligible[l];
      assign ahead[k][l] = older[P][choice] || (same[P][choice] && rotation);
      assign ahead[l][k] = !ahead[k][l];
    end
  end

  // --------------------------------------------------------------------------
  // Grant
  // --------------------------------------------------------------------------
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      blocked[l] = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        blocked[l] = blocked[l] | (request[k] & ahead[k][l]);
      end
    end
  end

  assign grant = request & ~blocked;
  assign busy  = |request;

  // --------------------------------------------------------------------------
  // Pointer update
  // --------------------------------------------------------------------------
  always_comb begin
    logic granted_below;
    granted_below = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      eligible_next[i] = granted_below;
      granted_below    = granted_below | grant[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      eligible <= '1;
    end else if (busy) begin
      eligible <= eligible_next;
    end
  end

endmodule
