// ============================================================================
// wgu_clock_gate.sv
// Integrated clock gate with reset override
// ============================================================================

module wgu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic force_on,
  output logic gated_clk
);

  // Held open during reset so that synchronous reset reaches the registers behind it
  logic open_request;

  assign open_request = enable | force_on;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK (clk),
    .ENA (open_request),
    .SE  (test_enable),
    .GCLK(gated_clk)
  );

endmodule
