// ============================================================================
// wgu_tile_load.sv
// Tile load write queue for indices and rows
// ============================================================================

module wgu_tile_load
  import wgu_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,

  input  logic                      load_valid,
  input  logic                      load_target,
  input  logic                      load_lane,
  input  logic [8:0]                load_addr,
  input  logic [127:0]              load_data,
  output logic                      load_credit,

  output logic [LANES_PER_TILE-1:0] index_write_enable,
  output logic [7:0]                index_write_address,
  output logic [63:0]               index_write_data,
  input  logic [LANES_PER_TILE-1:0] index_write_ready,

  output logic [1:0]                row_write_enable,
  output logic [7:0]                row_write_address,
  output logic [127:0]              row_write_data,
  input  logic [1:0]                row_write_ready
);

  localparam int ENTRY_WIDTH = 1 + 1 + 9 + 128;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  logic gated_clk;
  logic queue_empty;
  logic pending;

  wgu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (load_valid || !queue_empty || pending),
    .test_enable (scan_en),
    .force_on    (!reset_n),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Write queue
  // --------------------------------------------------------------------------
  logic                   queue_push;
  logic                   queue_pop;
  logic [ENTRY_WIDTH-1:0] queue_head;
  logic                   register_free;
  logic                   bypass;

  // The write register holds the last of the credited entries
  // verilator lint_off PINCONNECTEMPTY
  wgu_fifo #(
    .WIDTH (ENTRY_WIDTH),
    .DEPTH (TILE_LOAD_CREDITS - 1)
  ) u_queue (
    .clk       (gated_clk),
    .rst_n     (reset_n),
    .push      (queue_push),
    .push_data ({load_target, load_lane, load_addr, load_data}),
    .pop       (queue_pop),
    .pop_data  (queue_head),
    .empty     (queue_empty),
    .full      (),
    .count     ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // --------------------------------------------------------------------------
  // Write register
  // --------------------------------------------------------------------------
  logic         write_target;
  logic         write_lane;
  logic [8:0]   write_addr;
  logic [127:0] write_data;
  logic         index_half;
  logic         retire;

  // Macro inputs come straight from this register and not through the queue's head select.
  // A write that finds the queue empty goes straight into it, to shorten the credit loop.
  assign register_free = !pending || retire;
  assign queue_pop     = !queue_empty && register_free;
  assign bypass        = load_valid && queue_empty && register_free;
  assign queue_push    = load_valid && !bypass;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      pending <= 1'b0;
    end else if (register_free) begin
      pending <= !queue_empty || load_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (queue_pop) begin
      {write_target, write_lane, write_addr, write_data} <= queue_head;
    end else if (bypass) begin
      {write_target, write_lane, write_addr, write_data} <= {load_target, load_lane, load_addr, load_data};
    end
  end

  // --------------------------------------------------------------------------
  // Column index writes, two words a chunk
  // --------------------------------------------------------------------------
  logic index_lane;
  logic index_accept;

  assign index_lane          = (LANES_PER_TILE == 1) ? 1'b0 : write_lane;
  assign index_write_address = {write_addr[6:0], index_half};
  assign index_write_data    = index_half ? write_data[127:64] : write_data[63:0];

  always_comb begin
    index_write_enable = '0;
    index_write_enable[index_lane] = pending && !write_target;
  end

  assign index_accept = pending && !write_target && index_write_ready[index_lane];

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      index_half <= 1'b0;
    end else if (index_accept) begin
      index_half <= !index_half;
    end
  end

  // --------------------------------------------------------------------------
  // Row operand writes
  // --------------------------------------------------------------------------
  logic row_macro;
  logic row_accept;

  // At size 1 the lane owns both macros and slot bit 7 picks one
  assign row_macro         = (LANES_PER_TILE == 1) ? write_addr[7] : write_lane;
  assign row_write_address = {write_addr[8], write_addr[6:0]};
  assign row_write_data    = write_data;

  always_comb begin
    row_write_enable = '0;
    row_write_enable[row_macro] = pending && write_target;
  end

  assign row_accept = pending && write_target && row_write_ready[row_macro];

  assign retire      = row_accept || (index_accept && index_half);
  assign load_credit = retire;

endmodule
