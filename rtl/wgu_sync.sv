// ============================================================================
// wgu_sync.sv
// Two-stage synchronizer for one level signal
// ============================================================================

module wgu_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic data_in,
  output logic data_out
);

  logic stage1;
  logic stage2;

  // Asynchronous clear so that a reset of either domain empties the chain at once
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= data_in;
      stage2 <= stage1;
    end
  end

  assign data_out = stage2;

endmodule
