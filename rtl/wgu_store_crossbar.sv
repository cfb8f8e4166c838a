// ============================================================================
// wgu_store_crossbar.sv
// Bank-to-lane column crossbar
// ============================================================================

module wgu_store_crossbar #(
  parameter int LANES = 8
) (
  input  logic [15:0][127:0]      bank_data,
  input  logic [LANES-1:0][3:0]   select,
  output logic [LANES-1:0][127:0] lane_data
);

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane_data[l] = bank_data[select[l]];
  end

endmodule
