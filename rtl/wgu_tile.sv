// ============================================================================
// wgu_tile.sv
// Tile partition with its lanes and row buffers
// ============================================================================

module wgu_tile
  import wgu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                             test_mode,
  input  logic [3:0]                       scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]                       scan_out,

  input  logic                             load_valid,
  input  logic [1:0]                       load_target,
  input  logic                             load_lane,
  input  logic [8:0]                       load_addr,
  input  logic [127:0]                     load_data,
  output logic                             load_credit,

  input  logic                             cfg_start,
  input  logic                             cfg_row_buffer,
  input  logic                             cfg_col_buffer,
  input  logic [8:0]                       cfg_row_limit,
  input  logic [LANES_PER_TILE-1:0]        cfg_row_extra,
  input  logic                             cfg_drain_start,
  input  logic [10:0]                      cfg_drain_count,
  input  logic                             cfg_drain_clear,
  input  logic                             cfg_clear_start,

  output logic [LANES_PER_TILE-1:0]        stat_pass_end,
  output logic [LANES_PER_TILE-1:0]        stat_clear_end,
  output logic [LANES_PER_TILE-1:0]        stat_overflow,
  output logic [LANES_PER_TILE-1:0]        stat_invalid,
  output logic [LANES_PER_TILE-1:0]        stat_inexact,
  output logic [LANES_PER_TILE-1:0]        stat_clamp,

  output logic [LANES_PER_TILE-1:0]        col_req_valid,
  output logic [LANES_PER_TILE-1:0][11:0]  col_req_addr,
  input  logic [LANES_PER_TILE-1:0]        col_req_credit,
  input  logic [LANES_PER_TILE-1:0]        col_rsp_valid,
  input  logic [LANES_PER_TILE-1:0][127:0] col_rsp_data,

  output logic [LANES_PER_TILE-1:0]        drain_valid,
  output logic [LANES_PER_TILE-1:0][31:0]  drain_data,
  input  logic [LANES_PER_TILE-1:0]        drain_credit
);

  localparam int L = LANES_PER_TILE;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  logic reset_n;

  wgu_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (reset_n)
  );

  // --------------------------------------------------------------------------
  // Input pin registers
  // --------------------------------------------------------------------------
  logic                 load_valid_q;
  logic [1:0]           load_target_q;
  logic                 load_lane_q;
  logic [8:0]           load_addr_q;
  logic [127:0]         load_data_q;
  logic                 cfg_start_q;
  logic                 cfg_row_buffer_q;
  logic                 cfg_col_buffer_q;
  logic [8:0]           cfg_row_limit_q;
  logic [L-1:0]         cfg_row_extra_q;
  logic                 cfg_drain_start_q;
  logic [10:0]          cfg_drain_count_q;
  logic                 cfg_drain_clear_q;
  logic                 cfg_clear_start_q;
  logic [L-1:0]         col_req_credit_q;
  logic [L-1:0]         col_rsp_valid_q;
  logic [L-1:0][127:0]  col_rsp_data_q;
  logic [L-1:0]         drain_credit_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_valid_q      <= 1'b0;
      cfg_start_q       <= 1'b0;
      cfg_drain_start_q <= 1'b0;
      cfg_clear_start_q <= 1'b0;
      col_req_credit_q  <= '0;
      col_rsp_valid_q   <= '0;
      drain_credit_q    <= '0;
    end else begin
      load_valid_q      <= load_valid;
      cfg_start_q       <= cfg_start;
      cfg_drain_start_q <= cfg_drain_start;
      cfg_clear_start_q <= cfg_clear_start;
      col_req_credit_q  <= col_req_credit;
      col_rsp_valid_q   <= col_rsp_valid;
      drain_credit_q    <= drain_credit;
    end
  end

  always_ff @(posedge clk) begin
    load_target_q     <= load_target;
    load_lane_q       <= load_lane;
    load_addr_q       <= load_addr;
    load_data_q       <= load_data;
    cfg_row_buffer_q  <= cfg_row_buffer;
    cfg_col_buffer_q  <= cfg_col_buffer;
    cfg_row_limit_q   <= cfg_row_limit;
    cfg_row_extra_q   <= cfg_row_extra;
    cfg_drain_count_q <= cfg_drain_count;
    cfg_drain_clear_q <= cfg_drain_clear;
    col_rsp_data_q    <= col_rsp_data;
  end

  // --------------------------------------------------------------------------
  // Load writes
  // --------------------------------------------------------------------------
  logic          load_credit_d;
  logic [L-1:0]  index_write_enable;
  logic [7:0]    index_write_address;
  logic [63:0]   index_write_data;
  logic [L-1:0]  index_write_ready;
  logic [1:0]    row_write_enable;
  logic [7:0]    row_write_address;
  logic [127:0]  row_write_data;
  logic [1:0]    row_write_ready;
  logic          store_write_enable;
  logic [4:0]    store_write_entry;
  logic [1:0]    store_write_groups;
  logic [127:0]  store_write_data;
  logic          store_write_owed;
  logic          lanes_start;

  wgu_tile_load u_load (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .load_valid          (load_valid_q),
    .load_target         (load_target_q),
    .load_lane           (load_lane_q),
    .load_addr           (load_addr_q),
    .load_data           (load_data_q),
    .load_credit         (load_credit_d),
    .start               (cfg_start_q),
    .lanes_start         (lanes_start),
    .index_write_enable  (index_write_enable),
    .index_write_address (index_write_address),
    .index_write_data    (index_write_data),
    .index_write_ready   (index_write_ready),
    .row_write_enable    (row_write_enable),
    .row_write_address   (row_write_address),
    .row_write_data      (row_write_data),
    .row_write_ready     (row_write_ready),
    .store_write_enable  (store_write_enable),
    .store_write_entry   (store_write_entry),
    .store_write_groups  (store_write_groups),
    .store_write_data    (store_write_data),
    .store_write_owed    (store_write_owed)
  );

  // --------------------------------------------------------------------------
  // Row store
  // --------------------------------------------------------------------------
  logic                             store_quiet;
  logic [L-1:0][LANE_WORD_BITS-1:0] store_read_word;
  logic [L-1:0][3:0][10:0]          store_read_ends;
  logic [L-1:0][LANE_WORDS-1:0]     word_repeats;

  wgu_row_store u_row_store (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .write_enable (store_write_enable),
    .write_entry  (store_write_entry),
    .write_groups (store_write_groups),
    .write_data   (store_write_data),
    .write_owed   (store_write_owed),
    .read_word    (store_read_word),
    .read_ends    (store_read_ends),
    .word_repeats (word_repeats),
    .quiet        (store_quiet)
  );

  // --------------------------------------------------------------------------
  // Row buffers
  // --------------------------------------------------------------------------
  logic [L-1:0]        lane_row_read_enable;
  logic [L-1:0][7:0]   lane_row_read_address;
  // Macro selects are used at size 1 only
  // verilator lint_off UNUSEDSIGNAL
  logic [L-1:0]        lane_row_read_select;
  logic [L-1:0]        lane_row_data_select;
  // verilator lint_on UNUSEDSIGNAL
  logic [L-1:0][127:0] lane_row_data;
  logic [1:0]          buffer_read_enable;
  logic [1:0][7:0]     buffer_read_address;
  logic [1:0][127:0]   buffer_read_data;

  // Size 2 gives each lane its own macro, size 1 splits the lane's slots by bit 7
  if (L == 2) begin : g_two_lanes
    assign buffer_read_enable  = lane_row_read_enable;
    assign buffer_read_address = lane_row_read_address;
    assign lane_row_data       = buffer_read_data;
  end else begin : g_one_lane
    assign buffer_read_enable[0]  = lane_row_read_enable[0] && !lane_row_read_select[0];
    assign buffer_read_enable[1]  = lane_row_read_enable[0] &&  lane_row_read_select[0];
    assign buffer_read_address[0] = lane_row_read_address[0];
    assign buffer_read_address[1] = lane_row_read_address[0];
    assign lane_row_data[0]       = buffer_read_data[lane_row_data_select[0]];
  end

  for (genvar b = 0; b < 2; b++) begin : g_row_buffer
    wgu_row_buffer u_row_buffer (
      .clk           (clk),
      .read_enable   (buffer_read_enable[b]),
      .read_address  (buffer_read_address[b]),
      .write_enable  (row_write_enable[b]),
      .write_address (row_write_address),
      .write_data    (row_write_data),
      .write_ready   (row_write_ready[b]),
      .read_data     (buffer_read_data[b])
    );
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  logic [L-1:0]       stat_pass_end_d;
  logic [L-1:0]       stat_clear_end_d;
  logic [L-1:0]       stat_overflow_d;
  logic [L-1:0]       stat_invalid_d;
  logic [L-1:0]       stat_inexact_d;
  logic [L-1:0]       stat_clamp_d;
  logic [L-1:0]       col_req_valid_d;
  logic [L-1:0][11:0] col_req_addr_d;
  logic [L-1:0]       drain_valid_d;
  logic [L-1:0][31:0] drain_data_d;

  for (genvar l = 0; l < L; l++) begin : g_lane
    logic [8:0]  row_limit;
    logic        index_read_enable;
    logic [7:0]  index_read_address;
    logic [43:0] index_read_columns;

    // Slot limit of the lane, static from before the pass start
    always_ff @(posedge clk) begin
      row_limit <= cfg_row_limit_q + 9'(cfg_row_extra_q[l]);
    end

    wgu_index_memory u_index_memory (
      .clk           (clk),
      .read_enable   (index_read_enable),
      .read_address  (index_read_address),
      .write_enable  (index_write_enable[l]),
      .write_address (index_write_address),
      .write_data    (index_write_data),
      .write_ready   (index_write_ready[l]),
      .read_columns  (index_read_columns)
    );

    wgu_lane u_lane (
      .clk                (clk),
      .reset_n            (reset_n),
      .scan_en            (scan_en),
      .store_quiet        (store_quiet),
      .word_repeats       (word_repeats[l]),
      .store_read_word    (store_read_word[l]),
      .store_read_ends    (store_read_ends[l]),
      .cfg_start          (lanes_start),
      .cfg_row_buffer     (cfg_row_buffer_q),
      .cfg_col_buffer     (cfg_col_buffer_q),
      .cfg_row_limit      (row_limit),
      .cfg_drain_start    (cfg_drain_start_q),
      .cfg_drain_count    (cfg_drain_count_q),
      .cfg_drain_clear    (cfg_drain_clear_q),
      .cfg_clear_start    (cfg_clear_start_q),
      .stat_pass_end      (stat_pass_end_d[l]),
      .stat_clear_end     (stat_clear_end_d[l]),
      .stat_overflow      (stat_overflow_d[l]),
      .stat_invalid       (stat_invalid_d[l]),
      .stat_inexact       (stat_inexact_d[l]),
      .stat_clamp         (stat_clamp_d[l]),
      .col_req_valid      (col_req_valid_d[l]),
      .col_req_addr       (col_req_addr_d[l]),
      .col_req_credit     (col_req_credit_q[l]),
      .col_rsp_valid      (col_rsp_valid_q[l]),
      .col_rsp_data       (col_rsp_data_q[l]),
      .drain_valid        (drain_valid_d[l]),
      .drain_data         (drain_data_d[l]),
      .drain_credit       (drain_credit_q[l]),
      .index_read_enable  (index_read_enable),
      .index_read_address (index_read_address),
      .index_read_columns (index_read_columns),
      .row_read_enable    (lane_row_read_enable[l]),
      .row_read_select    (lane_row_read_select[l]),
      .row_read_address   (lane_row_read_address[l]),
      .row_data_select    (lane_row_data_select[l]),
      .row_read_data      (lane_row_data[l])
    );
  end

  // --------------------------------------------------------------------------
  // Output pin registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_credit    <= 1'b0;
      stat_pass_end  <= '0;
      stat_clear_end <= '0;
      stat_overflow  <= '0;
      stat_invalid   <= '0;
      stat_inexact   <= '0;
      stat_clamp     <= '0;
      col_req_valid  <= '0;
      drain_valid    <= '0;
    end else begin
      load_credit    <= load_credit_d;
      stat_pass_end  <= stat_pass_end_d;
      stat_clear_end <= stat_clear_end_d;
      stat_overflow  <= stat_overflow_d;
      stat_invalid   <= stat_invalid_d;
      stat_inexact   <= stat_inexact_d;
      stat_clamp     <= stat_clamp_d;
      col_req_valid  <= col_req_valid_d;
      drain_valid    <= drain_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    col_req_addr <= col_req_addr_d;
    drain_data   <= drain_data_d;
  end

endmodule
