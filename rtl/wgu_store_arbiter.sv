// ============================================================================
// wgu_store_arbiter.sv
// Round-robin lane arbiter of one bank
// ============================================================================

module wgu_store_arbiter #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [LANES-1:0] request,
  output logic [LANES-1:0] grant,
  output logic             busy
);

  logic [LANES-1:0]            eligible;
  logic [LANES-1:0]            eligible_next;
  logic [LANES-1:0][LANES-1:0] ahead;
  logic [LANES-1:0]            blocked;

  // --------------------------------------------------------------------------
  // Grant
  // --------------------------------------------------------------------------
  // Lanes above the last winner go first. The pointer is expanded into a
  // priority matrix from registers alone, so the late requests only pass one
  // AND-OR to become grants.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int l = 0; l < LANES; l++) begin
        if (k < l) begin
          ahead[k][l] = eligible[k] || !eligible[l];
        end else if (k > l) begin
          ahead[k][l] = eligible[k] && !eligible[l];
        end else begin
          ahead[k][l] = 1'b0;
        end
      end
    end
  end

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
