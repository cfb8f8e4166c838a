// ============================================================================
// wgu_index_memory.sv
// Column index memory of one lane
// ============================================================================

module wgu_index_memory (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  output logic        write_ready,
  output logic [43:0] read_columns
);

  logic        macro_enable;
  logic [7:0]  macro_address;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] macro_read_data;
  // verilator lint_on UNUSEDSIGNAL
  logic        read_pending;

  // --------------------------------------------------------------------------
  // Port arbitration, lane reads first
  // --------------------------------------------------------------------------
  assign write_ready   = !read_enable;
  assign macro_enable  = read_enable || write_enable;
  assign macro_address = read_enable ? read_address : write_address;

  wgu_sram_256x64 u_sram (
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
  // Only the 11-bit column of each 16-bit entry is kept
  always_ff @(posedge clk) begin
    read_pending <= read_enable;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_columns <= {macro_read_data[58:48], macro_read_data[42:32],
                       macro_read_data[26:16], macro_read_data[10:0]};
    end
  end

endmodule
