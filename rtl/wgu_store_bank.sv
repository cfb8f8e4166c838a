// ============================================================================
// wgu_store_bank.sv
// Column bank with address select and data register
// ============================================================================

module wgu_store_bank #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  read_valid,
  input  logic [LANES-1:0]      lane_grant,
  input  logic [LANES-1:0][7:0] lane_word,
  input  logic                  write_valid,
  input  logic [7:0]            write_word,
  input  logic [127:0]          write_data,
  output logic [127:0]          read_data
);

  logic [7:0]   read_word;
  logic [7:0]   address;
  logic         enable;
  logic         write;
  logic         read_issued;
  logic         data_clk;
  logic [127:0] macro_data;

  // --------------------------------------------------------------------------
  // Address select
  // --------------------------------------------------------------------------
  // The grant drives the macro address in its own cycle with no register
  // between, so keep this to an AND-OR and one select.
  always_comb begin
    read_word = '0;
    for (int i = 0; i < LANES; i++) begin
      read_word = read_word | (lane_word[i] & {8{lane_grant[i]}});
    end
  end

  assign address = read_valid ? read_word : write_word;
  assign enable  = read_valid || write_valid;
  assign write   = !read_valid && write_valid;

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------
  wgu_sram_256x128 u_sram (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (macro_data)
  );

  // --------------------------------------------------------------------------
  // Data register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= read_valid;
    end
  end

  wgu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .force_on    (!reset_n),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= macro_data;
  end

endmodule
