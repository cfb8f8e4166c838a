// ============================================================================
// wgu_lane.sv
// One lane: walker, operand pipeline and accumulators
// ============================================================================

module wgu_lane
  import wgu_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,

  input  logic                          store_quiet,
  input  logic [LANE_WORDS-1:0]         word_repeats,
  output logic [LANE_WORD_BITS-1:0]     store_read_word,
  input  logic [3:0][10:0]              store_read_ends,

  input  logic                          cfg_start,
  input  logic                          cfg_row_buffer,
  input  logic                          cfg_col_buffer,
  input  logic [8:0]                    cfg_row_limit,
  input  logic                          cfg_drain_start,
  input  logic [10:0]                   cfg_drain_count,
  input  logic                          cfg_drain_clear,
  input  logic                          cfg_clear_start,

  output logic                          stat_pass_end,
  output logic                          stat_clear_end,
  output logic                          stat_overflow,
  output logic                          stat_invalid,
  output logic                          stat_inexact,
  output logic                          stat_clamp,

  output logic                          col_req_valid,
  output logic [11:0]                   col_req_addr,
  input  logic                          col_req_credit,
  input  logic                          col_rsp_valid,
  input  logic [127:0]                  col_rsp_data,

  output logic                          drain_valid,
  output logic [31:0]                   drain_data,
  input  logic                          drain_credit,

  output logic                          index_read_enable,
  output logic [7:0]                    index_read_address,
  input  logic [43:0]                   index_read_columns,

  output logic                          row_read_enable,
  output logic                          row_read_select,
  output logic [7:0]                    row_read_address,
  output logic                          row_data_select,
  input  logic [127:0]                  row_read_data
);

  // Stage numbers count cycles after the response sits in the input pin register
  localparam int ACCUMULATOR_LATENCY = 3;
  localparam int TREE_STAGE          = 4;
  localparam int READ_STAGE          = TREE_STAGE + TREE_LATENCY - ACCUMULATOR_LATENCY;
  localparam int WRITE_STAGE         = TREE_STAGE + TREE_LATENCY + ADDER_LATENCY;
  localparam int METADATA_DEPTH      = COL_QUEUE_DEPTH + 4;
  localparam int DRAIN_CREDIT_BITS   = $clog2(DRAIN_FIFO_DEPTH + 1);

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  logic gated_clk;
  logic lane_busy;
  logic lane_event;
  logic gate_enable;

  assign lane_event  = cfg_start || cfg_drain_start || cfg_clear_start
                    || col_req_credit || col_rsp_valid || drain_credit;
  assign gate_enable = lane_busy || lane_event;

  wgu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .force_on    (!reset_n),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Row issue
  // --------------------------------------------------------------------------
  logic        row_valid;
  logic        row_last;
  logic        row_clamped;
  logic [7:0]  row_slot;
  logic [10:0] row_end;
  logic        row_pop;

  wgu_row_issue u_row_issue (
    .clk          (gated_clk),
    .reset_n      (reset_n),
    .start        (cfg_start),
    .row_limit    (cfg_row_limit),
    .store_quiet  (store_quiet),
    .word_repeats (word_repeats),
    .read_word    (store_read_word),
    .read_ends    (store_read_ends),
    .row_valid    (row_valid),
    .row_last     (row_last),
    .row_clamped  (row_clamped),
    .row_slot     (row_slot),
    .row_end      (row_end),
    .row_pop      (row_pop)
  );

  // --------------------------------------------------------------------------
  // Walker
  // --------------------------------------------------------------------------
  logic        request_ready;
  logic        request_valid;
  logic [9:0]  request_index;
  logic [7:0]  request_slot;
  logic        token_seen;
  logic        walker_busy;
  logic        write_stall;

  wgu_walker u_walker (
    .clk                (gated_clk),
    .reset_n            (reset_n),
    .start              (cfg_start),
    .col_buffer         (cfg_col_buffer),
    .row_valid          (row_valid),
    .row_last           (row_last),
    .row_clamped        (row_clamped),
    .row_slot           (row_slot),
    .row_end            (row_end),
    .row_pop            (row_pop),
    .index_read_enable  (index_read_enable),
    .index_read_address (index_read_address),
    .index_read_columns (index_read_columns),
    .request_ready      (request_ready),
    .request_credit     (col_req_credit),
    .request_valid      (request_valid),
    .request_address    (col_req_addr),
    .request_index      (request_index),
    .request_slot       (request_slot),
    .clamp              (stat_clamp),
    .token_seen         (token_seen),
    .busy               (walker_busy)
  );

  assign col_req_valid = request_valid;

  // --------------------------------------------------------------------------
  // Request metadata
  // --------------------------------------------------------------------------
  logic       metadata_full;
  logic       metadata_empty;
  logic [9:0] response_index;
  logic [7:0] response_slot;

  // verilator lint_off PINCONNECTEMPTY
  wgu_fifo #(
    .WIDTH (18),
    .DEPTH (METADATA_DEPTH)
  ) u_metadata (
    .clk       (gated_clk),
    .rst_n     (reset_n),
    .push      (request_valid),
    .push_data ({request_index, request_slot}),
    .pop       (col_rsp_valid),
    .pop_data  ({response_index, response_slot}),
    .empty     (metadata_empty),
    .full      (metadata_full),
    .count     ()
  );
  // verilator lint_on PINCONNECTEMPTY

  assign request_ready = !metadata_full && !write_stall;

  // --------------------------------------------------------------------------
  // Response stages 1 to 3: row operand read
  // --------------------------------------------------------------------------
  logic         slot_known;
  logic         stage1_read;
  logic [7:0]   stage1_slot;
  logic         stage2_select;
  logic         stage3_select;
  logic [127:0] column_stage [1:3];

  // The row is read only when the slot changes, because the macro's output register still
  // holds the row of the previous response
  always_ff @(posedge gated_clk) begin
    if (!reset_n || cfg_start) begin
      slot_known <= 1'b0;
    end else if (col_rsp_valid) begin
      slot_known <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (col_rsp_valid) begin
      stage1_slot <= response_slot;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      stage1_read <= 1'b0;
    end else begin
      stage1_read <= col_rsp_valid && (!slot_known || (response_slot != stage1_slot));
    end
  end

  assign row_read_enable  = stage1_read;
  assign row_read_select  = stage1_slot[7];
  assign row_read_address = {cfg_row_buffer, stage1_slot[6:0]};

  always_ff @(posedge gated_clk) begin
    stage2_select   <= stage1_slot[7];
    stage3_select   <= stage2_select;
    column_stage[1] <= col_rsp_data;
    column_stage[2] <= column_stage[1];
    column_stage[3] <= column_stage[2];
  end

  assign row_data_select = stage3_select;

  // --------------------------------------------------------------------------
  // Stage valid and index line
  // --------------------------------------------------------------------------
  logic       stage_valid [1:WRITE_STAGE];
  logic [9:0] stage_index [1:WRITE_STAGE];
  logic       stage_any;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      for (int s = 1; s <= WRITE_STAGE; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= col_rsp_valid;
      for (int s = 2; s <= WRITE_STAGE; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_index[1] <= response_index;
    for (int s = 2; s <= WRITE_STAGE; s++) begin
      stage_index[s] <= stage_index[s-1];
    end
  end

  always_comb begin
    stage_any = 1'b0;
    for (int s = 1; s <= WRITE_STAGE; s++) begin
      stage_any = stage_any || stage_valid[s];
    end
  end

  // --------------------------------------------------------------------------
  // Operand registers and product tree
  // --------------------------------------------------------------------------
  logic                          operand_valid;
  logic [127:0]                  operand_row;
  logic [127:0]                  operand_column;
  logic                          tree_valid;
  logic signed [WINDOW_BITS+3:0] tree_sum;
  logic [9:0]                    tree_exponent;
  logic                          tree_special;
  logic                          tree_zero;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= stage_valid[TREE_STAGE-1];
    end
  end

  always_ff @(posedge gated_clk) begin
    operand_row    <= row_read_data;
    operand_column <= column_stage[3];
  end

  wgu_product_tree u_product_tree (
    .clk       (gated_clk),
    .valid_in  (operand_valid),
    .row       (operand_row),
    .column    (operand_column),
    .valid_out (tree_valid),
    .sum       (tree_sum),
    .exponent  (tree_exponent),
    .special   (tree_special),
    .zero      (tree_zero)
  );

  // --------------------------------------------------------------------------
  // Drain sequencing
  // --------------------------------------------------------------------------
  logic                         drain_active;
  logic                         drain_clear;
  logic [10:0]                  drain_next;
  logic [10:0]                  drain_total;
  logic [DRAIN_CREDIT_BITS-1:0] drain_credits;
  logic                         drain_read;
  logic                         drain_stage_valid [1:ACCUMULATOR_LATENCY];
  logic [9:0]                   drain_stage_index [1:ACCUMULATOR_LATENCY];

  assign drain_read = drain_active && (drain_credits != '0);

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      drain_active <= 1'b0;
    end else if (cfg_drain_start) begin
      drain_active <= (cfg_drain_count != '0);
    end else if (drain_read && (drain_next + 11'd1 == drain_total)) begin
      drain_active <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (cfg_drain_start) begin
      drain_next  <= '0;
      drain_total <= cfg_drain_count;
      drain_clear <= cfg_drain_clear;
    end else if (drain_read) begin
      drain_next <= drain_next + 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      drain_credits <= DRAIN_CREDIT_BITS'(DRAIN_FIFO_DEPTH);
    end else if (drain_read && !drain_credit) begin
      drain_credits <= drain_credits - 1'b1;
    end else if (drain_credit && !drain_read) begin
      drain_credits <= drain_credits + 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      for (int s = 1; s <= ACCUMULATOR_LATENCY; s++) begin
        drain_stage_valid[s] <= 1'b0;
      end
    end else begin
      drain_stage_valid[1] <= drain_read;
      for (int s = 2; s <= ACCUMULATOR_LATENCY; s++) begin
        drain_stage_valid[s] <= drain_stage_valid[s-1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    drain_stage_index[1] <= drain_next[9:0];
    for (int s = 2; s <= ACCUMULATOR_LATENCY; s++) begin
      drain_stage_index[s] <= drain_stage_index[s-1];
    end
  end

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------
  logic        accumulator_read;
  logic [9:0]  accumulator_read_index;
  logic [31:0] accumulator_value;
  logic [31:0] accumulator_other;
  logic        accumulator_write;
  logic [9:0]  accumulator_write_index;
  logic [31:0] accumulator_write_value;
  logic [31:0] accumulator_write_other;
  logic        accumulators_idle;
  logic        adder_valid;
  logic [31:0] adder_result;
  logic        adder_overflow;
  logic        adder_invalid;
  logic        adder_inexact;
  logic        drain_write;
  logic [31:0] other_stage [1:ADDER_LATENCY];

  // Reads are issued ahead so that the value meets the tree output at the adder
  assign accumulator_read       = stage_valid[READ_STAGE] || drain_read;
  assign accumulator_read_index = drain_active ? drain_next[9:0] : stage_index[READ_STAGE];

  always_ff @(posedge gated_clk) begin
    other_stage[1] <= accumulator_other;
    for (int s = 2; s <= ADDER_LATENCY; s++) begin
      other_stage[s] <= other_stage[s-1];
    end
  end

  wgu_accum_adder u_accum_adder (
    .clk         (gated_clk),
    .valid_in    (tree_valid),
    .accumulator (accumulator_value),
    .sum         (tree_sum),
    .exponent    (tree_exponent),
    .special     (tree_special),
    .zero        (tree_zero),
    .valid_out   (adder_valid),
    .result      (adder_result),
    .overflow    (adder_overflow),
    .invalid     (adder_invalid),
    .inexact     (adder_inexact)
  );

  // Clear-after-read writes the word back with the drained half zeroed
  assign drain_write = drain_stage_valid[ACCUMULATOR_LATENCY] && drain_clear;

  assign accumulator_write       = adder_valid || drain_write;
  assign accumulator_write_index = adder_valid ? stage_index[WRITE_STAGE] : drain_stage_index[ACCUMULATOR_LATENCY];
  assign accumulator_write_value = adder_valid ? adder_result : 32'd0;
  assign accumulator_write_other = adder_valid ? other_stage[ADDER_LATENCY] : accumulator_other;

  wgu_accumulators u_accumulators (
    .clk          (gated_clk),
    .reset_n      (reset_n),
    .read_enable  (accumulator_read),
    .read_index   (accumulator_read_index),
    .read_value   (accumulator_value),
    .read_other   (accumulator_other),
    .write_enable (accumulator_write),
    .write_index  (accumulator_write_index),
    .write_value  (accumulator_write_value),
    .write_other  (accumulator_write_other),
    .clear_start  (cfg_clear_start),
    .clear_done   (stat_clear_end),
    .write_stall  (write_stall),
    .idle         (accumulators_idle)
  );

  assign drain_valid = drain_stage_valid[ACCUMULATOR_LATENCY];
  assign drain_data  = accumulator_value;

  assign stat_overflow = adder_valid && adder_overflow;
  assign stat_invalid  = adder_valid && adder_invalid;
  assign stat_inexact  = adder_valid && adder_inexact;

  // --------------------------------------------------------------------------
  // Pass end
  // --------------------------------------------------------------------------
  logic pass_active;
  logic drain_busy;

  assign stat_pass_end = pass_active && token_seen && metadata_empty && !stage_any && accumulators_idle;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      pass_active <= 1'b0;
    end else if (cfg_start) begin
      pass_active <= 1'b1;
    end else if (stat_pass_end) begin
      pass_active <= 1'b0;
    end
  end

  always_comb begin
    drain_busy = drain_active;
    for (int s = 1; s <= ACCUMULATOR_LATENCY; s++) begin
      drain_busy = drain_busy || drain_stage_valid[s];
    end
  end

  assign lane_busy = pass_active || walker_busy || !metadata_empty || stage_any
                  || drain_busy || !accumulators_idle;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
`ifndef SYNTHESIS
  // From a random start state reset_n can read 1 before any reset has been
  // applied, so the checks wait until it has been seen low.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset_n && reset_seen) begin
      assert (adder_valid == stage_valid[WRITE_STAGE])
        else $error("wgu_lane: adder output out of step with the index line");
      assert (!(stage_valid[READ_STAGE] && drain_read))
        else $error("wgu_lane: drain read during a pass");
      assert (!(col_rsp_valid && metadata_empty))
        else $error("wgu_lane: response without a request");
      assert (!(drain_credit && drain_credits == DRAIN_CREDIT_BITS'(DRAIN_FIFO_DEPTH)))
        else $error("wgu_lane: drain credit above the queue depth");
    end
  end
`endif

endmodule
