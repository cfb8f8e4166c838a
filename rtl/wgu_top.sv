// ============================================================================
// wgu_top.sv
// Sparse weight-gradient unit, top level
// ============================================================================

module wgu_top
  import wgu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         load_valid,
  output logic         load_ready,
  input  logic [511:0] load_data,
  input  logic         load_last,

  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [255:0] drain_data,
  output logic         drain_last,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  localparam int L = LANES_PER_TILE;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------
  logic                     core_reset_n;
  logic                     register_reset_n;
  logic                     port_reset_n;
  logic                     crossing_reset_in_n;
  logic                     crossing_reset_core_n;
  logic                     crossing_reset_register_n;

  logic                     trip_toggle;
  logic                     trip_write;
  logic [1:0]               trip_select;
  logic [31:0]              trip_data;
  logic                     return_toggle;
  logic [31:0]              return_word;
  logic                     command_write;
  logic                     status_write;
  logic [31:0]              write_word;
  logic [31:0]              status_word;
  logic [31:0]              pass_cycles;

  logic                     pass_request;
  logic                     pass_active;
  logic                     pass_row_buffer;
  logic                     pass_column_buffer;
  logic                     pass_grant;
  logic                     pass_end;
  logic                     load_error;
  logic [10:0]              sequence_rows;
  logic                     drain_start;
  logic [10:0]              drain_beats;
  logic                     drain_end;

  logic                     cfg_start;
  logic                     cfg_row_buffer;
  logic                     cfg_col_buffer;
  logic                     cfg_drain_start;
  logic [10:0]              cfg_drain_count;
  logic                     cfg_drain_clear;
  logic                     cfg_clear_start;

  logic                     pointer_valid;
  logic [2:0]               pointer_lane;
  logic [5:0]               pointer_word;
  logic [63:0]              pointer_data;
  logic                     rebuild_read;
  logic [1:0]               rebuild_read_tile;
  logic                     rebuild_read_grant;
  logic                     rebuild_write;
  logic [1:0]               rebuild_write_tile;
  logic [4:0]               rebuild_write_entry;
  logic                     rebuild_write_group;
  logic [63:0]              rebuild_write_data;
  logic                     rebuild_done;
  logic                     tile_credits_home;
  logic [3:0]               tile_load_valid;
  logic [3:0][1:0]          tile_load_target;
  logic [3:0]               tile_load_lane;
  logic [3:0][8:0]          tile_load_addr;
  logic [3:0][127:0]        tile_load_data;
  logic [3:0]               tile_load_credit;
  logic                     store_load_valid;
  logic [9:0]               store_load_addr;
  logic [511:0]             store_load_data;
  logic                     store_load_credit;

  logic [3:0][8:0]          cfg_row_limit;
  logic [NLANES-1:0]        cfg_row_extra;
  logic [NLANES-1:0]        stat_pass_end;
  logic [NLANES-1:0]        stat_clear_end;
  logic [NLANES-1:0]        stat_overflow;
  logic [NLANES-1:0]        stat_invalid;
  logic [NLANES-1:0]        stat_inexact;
  logic [NLANES-1:0]        stat_clamp;
  logic [NLANES-1:0]        col_req_valid;
  logic [NLANES-1:0][11:0]  col_req_addr;
  logic [NLANES-1:0]        col_req_credit;
  logic [NLANES-1:0]        col_rsp_valid;
  logic [NLANES-1:0][127:0] col_rsp_data;
  logic [NLANES-1:0]        lane_drain_valid;
  logic [NLANES-1:0][31:0]  lane_drain_data;
  logic [NLANES-1:0]        lane_drain_credit;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0]              partition_scan_out;
  logic                     store_load_idle;
  logic [3:0]               top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  wgu_reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_n)
  );

  wgu_reset_sync u_register_reset (
    .clk         (reg_clk),
    .reset_in_n  (reg_rst_n),
    .reset_out_n (register_reset_n)
  );

  // A copy of the core reset with few loads forces the stream handshakes low.
  wgu_reset_sync u_port_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (port_reset_n)
  );

  // The crossing is cleared on both sides by either reset
  assign crossing_reset_in_n = rst_n && reg_rst_n;

  wgu_reset_sync u_crossing_reset_core (
    .clk         (clk),
    .reset_in_n  (crossing_reset_in_n),
    .reset_out_n (crossing_reset_core_n)
  );

  wgu_reset_sync u_crossing_reset_register (
    .clk         (reg_clk),
    .reset_in_n  (crossing_reset_in_n),
    .reset_out_n (crossing_reset_register_n)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  // Chains are stitched in layout
  assign top_scan_in = scan_in[23:20];
  assign scan_out    = '0;

  // --------------------------------------------------------------------------
  // Register block and crossing
  // --------------------------------------------------------------------------
  wgu_register_block u_register_block (
    .reg_clk          (reg_clk),
    .register_reset_n (register_reset_n),
    .crossing_reset_n (crossing_reset_register_n),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_ack          (reg_ack),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .reg_irq          (reg_irq),
    .trip_toggle      (trip_toggle),
    .trip_write       (trip_write),
    .trip_select      (trip_select),
    .trip_data        (trip_data),
    .return_toggle    (return_toggle),
    .return_word      (return_word)
  );

  wgu_register_crossing_clk u_register_crossing (
    .clk              (clk),
    .crossing_reset_n (crossing_reset_core_n),
    .trip_enable      (rebuild_done),
    .trip_toggle      (trip_toggle),
    .trip_write       (trip_write),
    .trip_select      (trip_select),
    .trip_data        (trip_data),
    .return_toggle    (return_toggle),
    .return_word      (return_word),
    .command_write    (command_write),
    .status_write     (status_write),
    .write_word       (write_word),
    .status_word      (status_word),
    .pass_cycles      (pass_cycles)
  );

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  wgu_control u_control (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .command_write      (command_write),
    .status_write       (status_write),
    .write_word         (write_word),
    .status_word        (status_word),
    .pass_cycles        (pass_cycles),
    .pass_request       (pass_request),
    .pass_active        (pass_active),
    .pass_row_buffer    (pass_row_buffer),
    .pass_column_buffer (pass_column_buffer),
    .pass_grant         (pass_grant),
    .pass_end           (pass_end),
    .load_error         (load_error),
    .sequence_rows      (sequence_rows),
    .drain_start        (drain_start),
    .drain_beats        (drain_beats),
    .drain_end          (drain_end),
    .cfg_start          (cfg_start),
    .cfg_row_buffer     (cfg_row_buffer),
    .cfg_col_buffer     (cfg_col_buffer),
    .cfg_drain_start    (cfg_drain_start),
    .cfg_drain_count    (cfg_drain_count),
    .cfg_drain_clear    (cfg_drain_clear),
    .cfg_clear_start    (cfg_clear_start),
    .stat_pass_end      (stat_pass_end),
    .stat_clear_end     (stat_clear_end),
    .stat_overflow      (stat_overflow),
    .stat_invalid       (stat_invalid),
    .stat_inexact       (stat_inexact),
    .stat_clamp         (stat_clamp)
  );

  // --------------------------------------------------------------------------
  // Load stream
  // --------------------------------------------------------------------------
  wgu_load_decoder u_load_decoder (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .port_reset_n        (port_reset_n),
    .scan_en             (scan_en),
    .load_valid          (load_valid),
    .load_ready          (load_ready),
    .load_data           (load_data),
    .load_last           (load_last),
    .pass_request        (pass_request),
    .pass_active         (pass_active),
    .pass_row_buffer     (pass_row_buffer),
    .pass_column_buffer  (pass_column_buffer),
    .pass_grant          (pass_grant),
    .pass_end            (pass_end),
    .load_error          (load_error),
    .pointer_valid       (pointer_valid),
    .pointer_lane        (pointer_lane),
    .pointer_word        (pointer_word),
    .pointer_data        (pointer_data),
    .rebuild_done        (rebuild_done),
    .rebuild_read        (rebuild_read),
    .rebuild_read_tile   (rebuild_read_tile),
    .rebuild_read_grant  (rebuild_read_grant),
    .rebuild_write       (rebuild_write),
    .rebuild_write_tile  (rebuild_write_tile),
    .rebuild_write_entry (rebuild_write_entry),
    .rebuild_write_group (rebuild_write_group),
    .rebuild_write_data  (rebuild_write_data),
    .tile_credits_home   (tile_credits_home),
    .tile_load_valid     (tile_load_valid),
    .tile_load_target    (tile_load_target),
    .tile_load_lane      (tile_load_lane),
    .tile_load_addr      (tile_load_addr),
    .tile_load_data      (tile_load_data),
    .tile_load_credit    (tile_load_credit),
    .store_load_valid    (store_load_valid),
    .store_load_addr     (store_load_addr),
    .store_load_data     (store_load_data),
    .store_load_credit   (store_load_credit)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  wgu_sequencer u_sequencer (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .pointer_valid       (pointer_valid),
    .pointer_lane        (pointer_lane),
    .pointer_word        (pointer_word),
    .pointer_data        (pointer_data),
    .sequence_rows       (sequence_rows),
    .rebuild_read        (rebuild_read),
    .rebuild_read_tile   (rebuild_read_tile),
    .rebuild_read_grant  (rebuild_read_grant),
    .rebuild_write       (rebuild_write),
    .rebuild_write_tile  (rebuild_write_tile),
    .rebuild_write_entry (rebuild_write_entry),
    .rebuild_write_group (rebuild_write_group),
    .rebuild_write_data  (rebuild_write_data),
    .tile_credits_home   (tile_credits_home),
    .rebuild_done        (rebuild_done),
    .row_limit           (cfg_row_limit),
    .row_extra           (cfg_row_extra)
  );

  // --------------------------------------------------------------------------
  // Drain stream
  // --------------------------------------------------------------------------
  wgu_drain_collector u_drain_collector (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .port_reset_n (port_reset_n),
    .drain_start  (drain_start),
    .drain_beats  (drain_beats),
    .drain_end    (drain_end),
    .lane_valid   (lane_drain_valid),
    .lane_data    (lane_drain_data),
    .lane_credit  (lane_drain_credit),
    .drain_valid  (drain_valid),
    .drain_ready  (drain_ready),
    .drain_data   (drain_data),
    .drain_last   (drain_last)
  );

  // --------------------------------------------------------------------------
  // Tiles
  // --------------------------------------------------------------------------
  wgu_tile u_tile0 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (partition_scan_out[3:0]),
    .load_valid      (tile_load_valid[0]),
    .load_target     (tile_load_target[0]),
    .load_lane       (tile_load_lane[0]),
    .load_addr       (tile_load_addr[0]),
    .load_data       (tile_load_data[0]),
    .load_credit     (tile_load_credit[0]),
    .cfg_start       (cfg_start),
    .cfg_row_buffer  (cfg_row_buffer),
    .cfg_col_buffer  (cfg_col_buffer),
    .cfg_row_limit   (cfg_row_limit[0]),
    .cfg_row_extra   (cfg_row_extra[0 +: L]),
    .cfg_drain_start (cfg_drain_start),
    .cfg_drain_count (cfg_drain_count),
    .cfg_drain_clear (cfg_drain_clear),
    .cfg_clear_start (cfg_clear_start),
    .stat_pass_end   (stat_pass_end[0 +: L]),
    .stat_clear_end  (stat_clear_end[0 +: L]),
    .stat_overflow   (stat_overflow[0 +: L]),
    .stat_invalid    (stat_invalid[0 +: L]),
    .stat_inexact    (stat_inexact[0 +: L]),
    .stat_clamp      (stat_clamp[0 +: L]),
    .col_req_valid   (col_req_valid[0 +: L]),
    .col_req_addr    (col_req_addr[0 +: L]),
    .col_req_credit  (col_req_credit[0 +: L]),
    .col_rsp_valid   (col_rsp_valid[0 +: L]),
    .col_rsp_data    (col_rsp_data[0 +: L]),
    .drain_valid     (lane_drain_valid[0 +: L]),
    .drain_data      (lane_drain_data[0 +: L]),
    .drain_credit    (lane_drain_credit[0 +: L])
  );

  wgu_tile u_tile1 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (partition_scan_out[7:4]),
    .load_valid      (tile_load_valid[1]),
    .load_target     (tile_load_target[1]),
    .load_lane       (tile_load_lane[1]),
    .load_addr       (tile_load_addr[1]),
    .load_data       (tile_load_data[1]),
    .load_credit     (tile_load_credit[1]),
    .cfg_start       (cfg_start),
    .cfg_row_buffer  (cfg_row_buffer),
    .cfg_col_buffer  (cfg_col_buffer),
    .cfg_row_limit   (cfg_row_limit[1]),
    .cfg_row_extra   (cfg_row_extra[L +: L]),
    .cfg_drain_start (cfg_drain_start),
    .cfg_drain_count (cfg_drain_count),
    .cfg_drain_clear (cfg_drain_clear),
    .cfg_clear_start (cfg_clear_start),
    .stat_pass_end   (stat_pass_end[L +: L]),
    .stat_clear_end  (stat_clear_end[L +: L]),
    .stat_overflow   (stat_overflow[L +: L]),
    .stat_invalid    (stat_invalid[L +: L]),
    .stat_inexact    (stat_inexact[L +: L]),
    .stat_clamp      (stat_clamp[L +: L]),
    .col_req_valid   (col_req_valid[L +: L]),
    .col_req_addr    (col_req_addr[L +: L]),
    .col_req_credit  (col_req_credit[L +: L]),
    .col_rsp_valid   (col_rsp_valid[L +: L]),
    .col_rsp_data    (col_rsp_data[L +: L]),
    .drain_valid     (lane_drain_valid[L +: L]),
    .drain_data      (lane_drain_data[L +: L]),
    .drain_credit    (lane_drain_credit[L +: L])
  );

  wgu_tile u_tile2 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (partition_scan_out[11:8]),
    .load_valid      (tile_load_valid[2]),
    .load_target     (tile_load_target[2]),
    .load_lane       (tile_load_lane[2]),
    .load_addr       (tile_load_addr[2]),
    .load_data       (tile_load_data[2]),
    .load_credit     (tile_load_credit[2]),
    .cfg_start       (cfg_start),
    .cfg_row_buffer  (cfg_row_buffer),
    .cfg_col_buffer  (cfg_col_buffer),
    .cfg_row_limit   (cfg_row_limit[2]),
    .cfg_row_extra   (cfg_row_extra[2 * L +: L]),
    .cfg_drain_start (cfg_drain_start),
    .cfg_drain_count (cfg_drain_count),
    .cfg_drain_clear (cfg_drain_clear),
    .cfg_clear_start (cfg_clear_start),
    .stat_pass_end   (stat_pass_end[2 * L +: L]),
    .stat_clear_end  (stat_clear_end[2 * L +: L]),
    .stat_overflow   (stat_overflow[2 * L +: L]),
    .stat_invalid    (stat_invalid[2 * L +: L]),
    .stat_inexact    (stat_inexact[2 * L +: L]),
    .stat_clamp      (stat_clamp[2 * L +: L]),
    .col_req_valid   (col_req_valid[2 * L +: L]),
    .col_req_addr    (col_req_addr[2 * L +: L]),
    .col_req_credit  (col_req_credit[2 * L +: L]),
    .col_rsp_valid   (col_rsp_valid[2 * L +: L]),
    .col_rsp_data    (col_rsp_data[2 * L +: L]),
    .drain_valid     (lane_drain_valid[2 * L +: L]),
    .drain_data      (lane_drain_data[2 * L +: L]),
    .drain_credit    (lane_drain_credit[2 * L +: L])
  );

  wgu_tile u_tile3 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (partition_scan_out[15:12]),
    .load_valid      (tile_load_valid[3]),
    .load_target     (tile_load_target[3]),
    .load_lane       (tile_load_lane[3]),
    .load_addr       (tile_load_addr[3]),
    .load_data       (tile_load_data[3]),
    .load_credit     (tile_load_credit[3]),
    .cfg_start       (cfg_start),
    .cfg_row_buffer  (cfg_row_buffer),
    .cfg_col_buffer  (cfg_col_buffer),
    .cfg_row_limit   (cfg_row_limit[3]),
    .cfg_row_extra   (cfg_row_extra[3 * L +: L]),
    .cfg_drain_start (cfg_drain_start),
    .cfg_drain_count (cfg_drain_count),
    .cfg_drain_clear (cfg_drain_clear),
    .cfg_clear_start (cfg_clear_start),
    .stat_pass_end   (stat_pass_end[3 * L +: L]),
    .stat_clear_end  (stat_clear_end[3 * L +: L]),
    .stat_overflow   (stat_overflow[3 * L +: L]),
    .stat_invalid    (stat_invalid[3 * L +: L]),
    .stat_inexact    (stat_inexact[3 * L +: L]),
    .stat_clamp      (stat_clamp[3 * L +: L]),
    .col_req_valid   (col_req_valid[3 * L +: L]),
    .col_req_addr    (col_req_addr[3 * L +: L]),
    .col_req_credit  (col_req_credit[3 * L +: L]),
    .col_rsp_valid   (col_rsp_valid[3 * L +: L]),
    .col_rsp_data    (col_rsp_data[3 * L +: L]),
    .drain_valid     (lane_drain_valid[3 * L +: L]),
    .drain_data      (lane_drain_data[3 * L +: L]),
    .drain_credit    (lane_drain_credit[3 * L +: L])
  );

  // --------------------------------------------------------------------------
  // Store
  // --------------------------------------------------------------------------
  wgu_store u_store (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[19:16]),
    .scan_out       (partition_scan_out[19:16]),
    .load_valid     (store_load_valid),
    .load_addr      (store_load_addr),
    .load_data      (store_load_data),
    .load_credit    (store_load_credit),
    .load_idle      (store_load_idle),
    .col_req_valid  (col_req_valid),
    .col_req_addr   (col_req_addr),
    .col_req_credit (col_req_credit),
    .col_rsp_valid  (col_rsp_valid),
    .col_rsp_data   (col_rsp_data)
  );

endmodule
