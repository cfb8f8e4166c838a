// ============================================================================
// wgu_row_buffer.sv
// Row operand buffer macro
// ============================================================================

module wgu_row_buffer (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  output logic         write_ready,
  output logic [127:0] read_data
);

  logic         macro_enable;
  logic [7:0]   macro_address;
  logic [127:0] macro_read_data;
  logic         read_pending;

  // --------------------------------------------------------------------------
  // Port arbitration, lane reads first
  // --------------------------------------------------------------------------
  assign write_ready   = !read_enable;
  assign macro_enable  = read_enable || write_enable;
  assign macro_address = read_enable ? read_address : write_address;

  wgu_sram_256x128 u_sram (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (!read_enable),
    .address    (macro_address),
    .write_data (write_data),
    .read_data  (macro_read_data)
  );

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    read_pending <= read_enable;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_read_data;
    end
  end

endmodule
