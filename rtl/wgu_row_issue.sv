// ============================================================================
// wgu_row_issue.sv
// Row issue from the row store to one walker
// ============================================================================

module wgu_row_issue
  import wgu_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,

  input  logic                      start,
  input  logic [8:0]                row_limit,

  input  logic                      store_quiet,
  input  logic [LANE_WORDS-1:0]     word_repeats,
  output logic [LANE_WORD_BITS-1:0] read_word,
  input  logic [3:0][10:0]          read_ends,

  output logic                      row_valid,
  output logic                      row_last,
  output logic                      row_clamped,
  output logic [7:0]                row_slot,
  output logic [10:0]               row_end,
  input  logic                      row_pop
);

  localparam int WORDS     = LANE_WORDS;
  localparam int WORD_BITS = LANE_WORD_BITS;
  localparam int MAX_END   = 1024;
  localparam int ROW_WIDTH = 1 + 1 + 8 + 11;

  // --------------------------------------------------------------------------
  // Pass start
  // --------------------------------------------------------------------------
  logic             waiting;
  logic             launch;
  logic [WORDS-1:0] words_in_limit;

  // Words written just before the start are read only once their flags have
  // settled
  assign launch = waiting && store_quiet;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      waiting <= 1'b0;
    end else if (start) begin
      waiting <= 1'b1;
    end else if (store_quiet) begin
      waiting <= 1'b0;
    end
  end

  // The slot limit holds through the pass. Its word mask is taken at the
  // start, so that the limit compares stay off the search path.
  always_ff @(posedge clk) begin
    if (start) begin
      for (int w = 0; w < WORDS; w++) begin
        words_in_limit[w] <= (row_limit > 9'(4 * w));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: next word
  // --------------------------------------------------------------------------
  logic [WORD_BITS-1:0] look_word;
  logic                 look_valid;
  logic                 look_done;
  logic [WORDS-1:0]     search;
  logic                 found;
  logic [WORD_BITS-1:0] found_word;
  logic                 take_word;
  logic                 push_last;

  // Words past the slot limit and words that repeat the end before them are
  // passed over. The search runs a word ahead of the read, from the word
  // after the one being read.
  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      search[w] = !word_repeats[w]
               && words_in_limit[w]
               && (launch || (WORD_BITS'(w) > look_word));
    end
  end

  always_comb begin
    found      = |search;
    found_word = '0;
    for (int w = WORDS - 1; w >= 0; w--) begin
      if (search[w]) begin
        found_word = WORD_BITS'(w);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      look_valid <= 1'b0;
      look_done  <= 1'b0;
    end else if (start) begin
      look_valid <= 1'b0;
      look_done  <= 1'b0;
    end else if (launch || take_word) begin
      look_valid <= found;
      look_done  <= !found;
    end else if (push_last) begin
      look_done  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (launch || take_word) begin
      look_word <= found_word;
    end
  end

  assign read_word = look_word;

  // --------------------------------------------------------------------------
  // Stage 2: word read
  // --------------------------------------------------------------------------
  logic [3:0] read_rows;
  logic [3:0] read_above;

  // Rows of the word below the slot limit, which cuts only the last word
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      read_rows[j]  = (7'(look_word) != row_limit[8:2]) || (2'(j) < row_limit[1:0]);
      read_above[j] = (read_ends[j] > 11'(MAX_END));
    end
  end

  logic                 word_valid;
  logic [WORD_BITS-1:0] word_number;
  logic [3:0][10:0]     word_ends;
  logic [3:0]           word_rows;
  logic [3:0]           word_above;
  logic                 word_free;
  logic                 word_finish;
  logic                 push_row;
  logic [3:0]           rows_after_pick;

  assign take_word = look_valid && word_free;

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      word_valid <= 1'b0;
    end else if (take_word) begin
      word_valid <= 1'b1;
    end else if (word_finish) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_word) begin
      word_number       <= look_word;
      word_ends         <= read_ends;
      word_above        <= read_above;
    end
  end

  always_ff @(posedge clk) begin
    if (take_word) begin
      word_rows <= read_rows;
    end else if (push_row) begin
      word_rows <= rows_after_pick;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: row pick and clamp
  // --------------------------------------------------------------------------
  logic [10:0] previous_end;
  logic [3:0]  equal;
  logic [3:0]  below;
  logic [3:0]  candidate;
  logic [3:0]  pick;
  logic [3:0]  tail_equal;
  logic [3:0]  tail_repeats;
  logic [3:0]  tail_at_max;
  logic [1:0]  pick_row;
  logic        pick_above;
  logic        pick_below;
  logic        pick_last;
  logic [10:0] clamped_end;
  logic        stage_full;

  // A row is passed on when its clamped end moves the previous end or when
  // it is clamped. Skipped rows leave the previous end as it is, so every
  // remaining row of the word is compared with the same value.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      equal[j]     = (word_ends[j] == previous_end);
      below[j]     = !word_above[j] && (word_ends[j] < previous_end);
      candidate[j] = word_valid && word_rows[j] && (word_above[j] || !equal[j]);
    end
  end

  // Whether every later row of the word ends at the previous end, where row
  // j ends, or at the limit. The last two do not depend on the previous end
  // and settle while it is compared.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      tail_equal[j]   = 1'b1;
      tail_repeats[j] = 1'b1;
      tail_at_max[j]  = 1'b1;
      for (int k = j + 1; k < 4; k++) begin
        tail_equal[j]   &= !word_rows[k] || equal[k];
        tail_repeats[j] &= !word_rows[k] || (word_ends[k] == word_ends[k-1]);
        tail_at_max[j]  &= !word_rows[k] || (word_ends[k] == 11'(MAX_END));
      end
    end
  end

  always_comb begin
    pick     = '0;
    pick_row = '0;
    for (int j = 3; j >= 0; j--) begin
      if (candidate[j]) begin
        pick     = 4'b0001 << j;
        pick_row = 2'(j);
      end
    end
  end

  always_comb begin
    rows_after_pick = '0;
    for (int j = 1; j < 4; j++) begin
      rows_after_pick[j] = word_rows[j] && (pick[j-1] || rows_after_pick[j-1]);
    end
  end

  assign pick_above = word_above[pick_row];
  assign pick_below = below[pick_row];

  // The word is finished when no row of it is left to pass on after the pick
  always_comb begin
    if (pick_above) begin
      pick_last = tail_at_max[pick_row];
    end else if (pick_below) begin
      pick_last = tail_equal[pick_row];
    end else begin
      pick_last = tail_repeats[pick_row];
    end
  end

  always_comb begin
    if (pick_above) begin
      clamped_end = 11'(MAX_END);
    end else if (pick_below) begin
      clamped_end = previous_end;
    end else begin
      clamped_end = word_ends[pick_row];
    end
  end

  assign push_row    = (candidate != '0) && !stage_full;
  assign word_finish = word_valid && ((candidate == '0) || (push_row && pick_last));
  assign word_free   = !word_valid || word_finish;
  assign push_last   = look_done && !word_valid && !stage_full;

  always_ff @(posedge clk) begin
    if (start) begin
      previous_end <= '0;
    end else if (push_row) begin
      previous_end <= clamped_end;
    end
  end

  // --------------------------------------------------------------------------
  // Stage FIFO
  // --------------------------------------------------------------------------
  logic                 stage_reset_n;
  logic                 stage_empty;
  logic [ROW_WIDTH-1:0] stage_push_data;

  assign stage_reset_n   = reset_n && !start;
  assign stage_push_data = push_last ? {1'b1, 1'b0, 8'd0, 11'd0}
                                     : {1'b0, pick_above || pick_below, 8'({word_number, pick_row}), clamped_end};

  // verilator lint_off PINCONNECTEMPTY
  wgu_fifo #(
    .WIDTH (ROW_WIDTH),
    .DEPTH (ROW_STAGE_DEPTH)
  ) u_stage (
    .clk       (clk),
    .rst_n     (stage_reset_n),
    .push      (push_row || push_last),
    .push_data (stage_push_data),
    .pop       (row_pop),
    .pop_data  ({row_last, row_clamped, row_slot, row_end}),
    .empty     (stage_empty),
    .full      (stage_full),
    .count     ()
  );
  // verilator lint_on PINCONNECTEMPTY

  assign row_valid = !stage_empty;

endmodule
