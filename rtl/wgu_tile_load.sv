// ============================================================================
// wgu_tile_load.sv
// Tile load write queue for indices, rows and row ends
// ============================================================================

module wgu_tile_load
  import wgu_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,

  input  logic                      load_valid,
  input  logic [1:0]                load_target,
  input  logic                      load_lane,
  input  logic [8:0]                load_addr,
  input  logic [127:0]              load_data,
  output logic                      load_credit,

  input  logic                      start,
  output logic                      lanes_start,

  output logic [LANES_PER_TILE-1:0] index_write_enable,
  output logic [7:0]                index_write_address,
  output logic [63:0]               index_write_data,
  input  logic [LANES_PER_TILE-1:0] index_write_ready,

  output logic [1:0]                row_write_enable,
  output logic [7:0]                row_write_address,
  output logic [127:0]              row_write_data,
  input  logic [1:0]                row_write_ready,

  output logic                      store_write_enable,
  output logic [4:0]                store_write_entry,
  output logic [1:0]                store_write_groups,
  output logic [127:0]              store_write_data,
  output logic                      store_write_owed
);

  localparam int ENTRY_WIDTH = 2 + 1 + 9 + 128;
  localparam int OWED_BITS   = $clog2(TILE_LOAD_CREDITS + 1);
  localparam int QUEUE_BITS  = $clog2(TILE_LOAD_CREDITS);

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
  logic [QUEUE_BITS-1:0]  queue_count;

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
    .count     (queue_count)
  );
  // verilator lint_on PINCONNECTEMPTY

  // --------------------------------------------------------------------------
  // Write register
  // --------------------------------------------------------------------------
  logic [1:0]   write_target;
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
    index_write_enable[index_lane] = pending && (write_target == 2'd0);
  end

  assign index_accept = pending && (write_target == 2'd0) && index_write_ready[index_lane];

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
    row_write_enable[row_macro] = pending && (write_target == 2'd1);
  end

  assign row_accept = pending && (write_target == 2'd1) && row_write_ready[row_macro];

  // --------------------------------------------------------------------------
  // Row end writes
  // --------------------------------------------------------------------------
  logic                 store_accept;
  logic                 store_arrival;
  logic [OWED_BITS-1:0] store_owed;

  // Target 3 is never sent, and it writes the row store as target 2 does
  assign store_accept       = pending && write_target[1];
  assign store_write_enable = store_accept;
  assign store_write_entry  = write_addr[4:0];
  assign store_write_groups = write_addr[6:5];
  assign store_write_data   = write_data;

  // Row end writes taken in and not yet written, so that an issue waits for them
  assign store_arrival    = load_valid && load_target[1];
  assign store_write_owed = (store_owed != '0) || store_arrival;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      store_owed <= '0;
    end else if (store_arrival && !store_accept) begin
      store_owed <= store_owed + 1'b1;
    end else if (store_accept && !store_arrival) begin
      store_owed <= store_owed - 1'b1;
    end
  end

  assign retire      = row_accept || (index_accept && index_half) || store_accept;
  assign load_credit = retire;

  // --------------------------------------------------------------------------
  // Lane start
  // --------------------------------------------------------------------------
  logic [OWED_BITS-1:0] ahead_at_start;
  logic [OWED_BITS-1:0] ahead;
  logic                 start_waiting;

  // The top does not wait for load credits before cfg_start, so the lanes
  // start only once the writes already in this tile have retired. Later
  // writes belong to other buffers and do not hold the start. Writes retire
  // in arrival order, so counting retires is enough.
  assign ahead_at_start = OWED_BITS'(queue_count) + OWED_BITS'(pending) + OWED_BITS'(load_valid) - OWED_BITS'(retire);
  assign lanes_start    = start ? (ahead_at_start == '0) : (start_waiting && ahead == '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_waiting <= 1'b0;
    end else if (start) begin
      start_waiting <= (ahead_at_start != '0);
    end else if (ahead == '0) begin
      start_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      ahead <= ahead_at_start;
    end else if (start_waiting) begin
      ahead <= ahead - OWED_BITS'(retire);
    end
  end

endmodule
