// ============================================================================
// wgu_walker.sv
// Row command queue, index prefetch and column requests
// ============================================================================

module wgu_walker
  import wgu_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  input  logic        start,
  input  logic        col_buffer,
  input  logic [8:0]  row_limit,

  input  logic        row_flush,
  input  logic        row_push,
  input  logic        row_last,
  input  logic [7:0]  row_slot,
  input  logic [15:0] row_end,
  output logic        row_credit,

  output logic        index_read_enable,
  output logic [7:0]  index_read_address,
  input  logic [43:0] index_read_columns,

  input  logic        request_ready,
  input  logic        request_credit,
  output logic        request_valid,
  output logic [11:0] request_address,
  output logic [9:0]  request_index,
  output logic [7:0]  request_slot,

  output logic        clamp,
  output logic        token_seen,
  output logic        busy
);

  localparam int PREFETCH_DEPTH   = 2;
  localparam int ROW_WIDTH        = 1 + 1 + 8 + 11;
  localparam int MAX_END          = 1024;
  localparam int CREDIT_BITS      = $clog2(COL_QUEUE_DEPTH + 1);
  localparam int RESERVED_BITS    = $clog2(PREFETCH_DEPTH + 1);
  localparam int OWED_BITS        = $clog2(ROW_QUEUE_DEPTH + 1);
  localparam int QUEUE_BITS       = $clog2(ROW_QUEUE_DEPTH);
  localparam int QUEUE_COUNT_BITS = $clog2(ROW_QUEUE_DEPTH + 1);

  // --------------------------------------------------------------------------
  // End offset clamp
  // --------------------------------------------------------------------------
  logic [10:0] queued_end;
  logic        above_limit;
  logic [10:0] limited_end;
  logic        below_previous;
  logic [10:0] clamped_end;
  logic        empty_row;
  logic        row_clamped;
  logic        row_drop;
  logic        row_queue_push;

  // Rows that end where the row before them ended never enter the queue, so the walker sees no gap
  // for them. A clamped row is queued even when empty, because its error counts only if the row
  // turns out to lie below the pass's row count. The compares run side by side because this path
  // feeds the queue's write enables.
  assign above_limit    = (row_end > 16'(MAX_END));
  assign limited_end    = above_limit ? 11'(MAX_END) : row_end[10:0];
  assign below_previous = !above_limit && (row_end[10:0] < queued_end);
  assign clamped_end    = below_previous ? queued_end : limited_end;
  assign empty_row      = above_limit ? (queued_end == 11'(MAX_END)) : (row_end[10:0] <= queued_end);
  assign row_clamped    = !row_last && (above_limit || below_previous);
  assign row_drop       = row_push && !row_flush && !row_last && empty_row && !row_clamped;
  assign row_queue_push = row_push && !row_flush && !row_drop;

  // Each stream of rows starts from offset 0 after an end token, a flush or a reset
  always_ff @(posedge clk) begin
    if (!reset_n || row_flush) begin
      queued_end <= '0;
    end else if (row_queue_push && row_last) begin
      queued_end <= '0;
    end else if (row_queue_push) begin
      queued_end <= clamped_end;
    end
  end

  // --------------------------------------------------------------------------
  // Row command queue
  // --------------------------------------------------------------------------
  logic                              queue_reset_n;
  logic [ROW_WIDTH-1:0]              queue_storage [ROW_QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0]             queue_write;
  logic [QUEUE_BITS-1:0]             queue_read;
  logic [QUEUE_COUNT_BITS-1:0]       queue_count;
  logic                              row_empty;
  logic                              row_pop;
  logic [ROW_WIDTH-1:0]              row_head;
  logic                              head_last;
  logic                              head_clamped;
  logic [7:0]                        head_slot;
  logic [10:0]                       head_end;
  logic                              head_outside;
  logic                              head_used;

  assign queue_reset_n = reset_n && !row_flush;
  assign row_empty     = (queue_count == '0);

  always_ff @(posedge clk) begin
    if (!queue_reset_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (row_queue_push) begin
        queue_write <= (queue_write == QUEUE_BITS'(ROW_QUEUE_DEPTH - 1)) ? '0 : queue_write + 1'b1;
      end
      if (row_pop) begin
        queue_read <= (queue_read == QUEUE_BITS'(ROW_QUEUE_DEPTH - 1)) ? '0 : queue_read + 1'b1;
      end
      if (row_queue_push && !row_pop) begin
        queue_count <= queue_count + 1'b1;
      end else if (row_pop && !row_queue_push) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_queue_push) begin
      queue_storage[queue_write] <= {row_last, row_clamped, row_slot, clamped_end};
    end
  end

  assign row_head = queue_storage[queue_read];

  assign {head_last, head_clamped, head_slot, head_end} = row_head;

  // Rows at or past the lane's slot limit were prefetched before the pass's row count was known.
  // They leave the queue unused, one a cycle, like empty rows.
  assign head_outside = ({1'b0, head_slot} >= row_limit);
  assign head_used    = row_pop && !head_last && !head_outside;

  // --------------------------------------------------------------------------
  // Row credits
  // --------------------------------------------------------------------------
  logic [OWED_BITS-1:0] credits_owed;

  // A dropped row and a popped row can free two entries in one cycle, so the second credit waits.
  // A flush returns no credit, because the sequencer restores its own count after the flush.
  assign row_credit = (credits_owed != '0) || row_drop || row_pop;

  always_ff @(posedge clk) begin
    if (!reset_n || row_flush) begin
      credits_owed <= '0;
    end else begin
      credits_owed <= credits_owed + OWED_BITS'(row_drop) + OWED_BITS'(row_pop) - OWED_BITS'(row_credit);
    end
  end

  // --------------------------------------------------------------------------
  // Index prefetch
  // --------------------------------------------------------------------------
  logic                     running;
  logic                     prefetch_reset_n;
  logic [8:0]               fetch_word;
  logic [RESERVED_BITS-1:0] reserved;
  logic                     fetch_decide;
  logic                     fetch_read;
  logic                     fetch_output;
  logic                     fetch_push;
  logic                     index_pop;
  logic                     index_empty;
  logic [43:0]              index_word;

  // Words are fetched in order from word 0, because k runs contiguously from 0 through the pass
  assign fetch_decide = running
                     && !fetch_word[8]
                     && ((reserved != RESERVED_BITS'(PREFETCH_DEPTH)) || index_pop);

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      fetch_word   <= '0;
      reserved     <= '0;
      fetch_read   <= 1'b0;
      fetch_output <= 1'b0;
      fetch_push   <= 1'b0;
    end else begin
      if (fetch_decide) begin
        fetch_word <= fetch_word + 1'b1;
      end
      if (fetch_decide && !index_pop) begin
        reserved <= reserved + 1'b1;
      end else if (index_pop && !fetch_decide) begin
        reserved <= reserved - 1'b1;
      end
      fetch_read   <= fetch_decide;
      fetch_output <= fetch_read;
      fetch_push   <= fetch_output;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_decide) begin
      index_read_address <= fetch_word[7:0];
    end
  end

  assign index_read_enable = fetch_read;
  assign prefetch_reset_n  = reset_n && !start;

  // verilator lint_off PINCONNECTEMPTY
  wgu_fifo #(
    .WIDTH (44),
    .DEPTH (PREFETCH_DEPTH)
  ) u_index_queue (
    .clk       (clk),
    .rst_n     (prefetch_reset_n),
    .push      (fetch_push),
    .push_data (index_read_columns),
    .pop       (index_pop),
    .pop_data  (index_word),
    .empty     (index_empty),
    .full      (),
    .count     ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // --------------------------------------------------------------------------
  // Row walk
  // --------------------------------------------------------------------------
  logic [10:0]            position;
  logic [10:0]            end_position;
  logic [7:0]             slot;
  logic [CREDIT_BITS-1:0] credits;
  logic                   has_work;
  logic                   issue;
  logic                   row_finishing;
  logic [10:0]            column;

  assign has_work      = (position != end_position);
  assign issue         = running && has_work && (credits != '0) && !index_empty && request_ready;
  assign row_finishing = !has_work || (issue && (position + 11'd1 == end_position));
  assign row_pop       = running && row_finishing && !row_empty;
  assign index_pop     = issue && (position[1:0] == 2'd3);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running      <= 1'b0;
      token_seen   <= 1'b0;
      position     <= '0;
      end_position <= '0;
    end else if (start) begin
      running      <= 1'b1;
      token_seen   <= 1'b0;
      position     <= '0;
      end_position <= '0;
    end else begin
      if (issue) begin
        position <= position + 1'b1;
      end
      if (row_pop && head_last) begin
        running    <= 1'b0;
        token_seen <= 1'b1;
      end
      if (head_used) begin
        end_position <= head_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_used) begin
      slot <= head_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Request credits
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= CREDIT_BITS'(COL_QUEUE_DEPTH);
    end else if (issue && !request_credit) begin
      credits <= credits - 1'b1;
    end else if (request_credit && !issue) begin
      credits <= credits + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Request
  // --------------------------------------------------------------------------
  always_comb begin
    case (position[1:0])
      2'd0:    column = index_word[10:0];
      2'd1:    column = index_word[21:11];
      2'd2:    column = index_word[32:22];
      default: column = index_word[43:33];
    endcase
  end

  assign request_valid   = issue;
  assign request_address = {col_buffer, column};
  assign request_index   = position[9:0];
  assign request_slot    = slot;

  assign clamp = head_used && head_clamped;

  // Queued rows need no clock while the lane waits for its pass
  assign busy = running || (credits_owed != '0) || fetch_read || fetch_output || fetch_push;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
`ifndef SYNTHESIS
  // From a random start state reset_n can read 1 before any reset has been
  // applied, so the checks wait until it has been seen low.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && reset_seen) begin
      assert (!(request_credit && credits == CREDIT_BITS'(COL_QUEUE_DEPTH)))
        else $error("wgu_walker: request credit above the queue depth");
      assert (!(row_flush && running))
        else $error("wgu_walker: row flush during a pass");
      assert (!(row_queue_push && queue_count == QUEUE_COUNT_BITS'(ROW_QUEUE_DEPTH) && !row_pop))
        else $error("wgu_walker: row command into a full queue");
      assert (!(row_push && !row_last && $isunknown(row_end)))
        else $error("wgu_walker: row end unknown, read from a table word never written");
    end
  end
`endif

endmodule
