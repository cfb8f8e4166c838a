// ============================================================================
// wgu_walker.sv
// Index prefetch and column requests from the issued rows
// ============================================================================

module wgu_walker
  import wgu_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  input  logic        start,
  input  logic        col_buffer,

  input  logic        row_valid,
  input  logic        row_last,
  input  logic        row_clamped,
  input  logic [7:0]  row_slot,
  input  logic [10:0] row_end,
  output logic        row_pop,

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

  localparam int PREFETCH_DEPTH = 2;
  localparam int CREDIT_BITS    = $clog2(COL_QUEUE_DEPTH + 1);
  localparam int RESERVED_BITS  = $clog2(PREFETCH_DEPTH + 1);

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
  logic                   row_used;
  logic [10:0]            column;

  assign has_work      = (position != end_position);
  assign issue         = running && has_work && (credits != '0) && !index_empty && request_ready;
  assign row_finishing = !has_work || (issue && (position + 11'd1 == end_position));
  assign row_pop       = running && row_finishing && row_valid;
  assign row_used      = row_pop && !row_last;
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
      if (row_pop && row_last) begin
        running    <= 1'b0;
        token_seen <= 1'b1;
      end
      if (row_used) begin
        end_position <= row_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_used) begin
      slot <= row_slot;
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

  assign clamp = row_used && row_clamped;

  assign busy = running || fetch_read || fetch_output || fetch_push;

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
      assert (!(row_used && $isunknown(row_end)))
        else $error("wgu_walker: row end unknown, read from a row store word never written");
    end
  end
`endif

endmodule
