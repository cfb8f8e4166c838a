// ============================================================================
// wgu_sequencer.sv
// Row-pointer table and row commands to the lanes
// ============================================================================

module wgu_sequencer
  import wgu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic                  pointer_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]            pointer_lane,
  input  logic [5:0]            pointer_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]           pointer_data,

  input  logic                  sequence_start,
  input  logic [10:0]           sequence_rows,

  output logic [3:0]            row_flush,
  output logic [3:0]            row_valid,
  output logic [3:0]            row_lane,
  output logic [3:0]            row_last,
  output logic [3:0][7:0]       row_slot,
  output logic [3:0][15:0]      row_end,
  input  logic [NLANES-1:0]     row_credit,

  output logic [3:0][8:0]       row_limit,
  output logic [NLANES-1:0]     row_extra
);

  localparam int L           = LANES_PER_TILE;
  localparam int WORDS       = 256 / NLANES;
  localparam int WORD_BITS   = $clog2(WORDS);
  localparam int LANE_BITS   = $clog2(NLANES);
  localparam int CREDIT_BITS = $clog2(ROW_QUEUE_DEPTH + 1);
  localparam int TABLE_SLOTS = 4 * WORDS;

  // A flush reaches the lanes three cycles after the table write, and the last credit a lane sent
  // before it is counted here three cycles later. The window adds room for one more register on
  // each leg.
  localparam int FLUSH_CYCLES = 12;
  localparam int FLUSH_BITS   = $clog2(FLUSH_CYCLES + 1);

  typedef logic [WORD_BITS-1:0] word_t;
  typedef logic [LANE_BITS-1:0] lane_t;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------
  logic                              write_valid_q;
  lane_t                             write_lane_q;
  word_t                             write_word_q;
  logic [63:0]                       write_data_q;
  logic [3:0][15:0]                  write_entry;
  logic [NLANES-1:0]                 first_differs;
  logic [NLANES-1:0]                 lane_known;
  logic [3:0]                        entry_differs;
  logic                              previous_known;
  logic                              flag_valid_q;
  lane_t                             flag_lane_q;
  word_t                             flag_word_q;
  logic [3:0]                        entry_differs_q;
  logic                              previous_known_q;
  logic                              flag_value;

  logic [NLANES-1:0][WORDS-1:0]      nonempty_flag;
  logic [NLANES-1:0][WORDS-1:0]      word_written;
  logic [NLANES-1:0][15:0]           last_end;
  logic [NLANES-1:0]                 last_known;
  word_t [NLANES-1:0]                expected_word;

  logic                              table_written;
  logic [FLUSH_BITS-1:0]             flush_count;
  logic                              flushing;
  logic                              pass_waiting;
  logic                              streaming;
  logic                              bounded;
  logic                              prepare_begin;
  logic                              prepare_open;
  logic                              prepare_bound;
  logic [10:0]                       rows_q;
  logic                              prepare;
  logic                              prepare_mask;
  logic [NLANES-1:0][8:0]            lane_rows;
  logic [NLANES-1:0][WORD_BITS:0]    lane_words;

  logic [NLANES-1:0]                 search_valid;
  logic [NLANES-1:0]                 search_found;
  word_t [NLANES-1:0]                search_target;
  logic [NLANES-1:0][WORDS-1:0]      pending;
  word_t [NLANES-1:0]                pending_first;
  logic [NLANES-1:0]                 pending_first_written;
  logic [NLANES-1:0]                 search_written;

  logic [NLANES-1:0]                 has_credit;
  logic [NLANES-1:0]                 eligible;
  logic [NLANES-1:0]                 eligible_after;
  logic [NLANES-1:0]                 priority_mask;
  logic [NLANES-1:0]                 serve_after;
  logic [NLANES-1:0]                 serve_any;
  logic [NLANES-1:0]                 serve;
  logic                              serve_valid;
  lane_t                             serve_lane;
  word_t                             serve_word;

  logic                              read_valid_q;
  logic [NLANES-1:0]                 read_select_q;
  lane_t                             read_lane_q;
  word_t                             read_word_q;
  logic                              macro_valid_q;
  lane_t                             macro_lane_q;
  word_t                             macro_word_q;
  logic                              macro_enable;
  logic [7:0]                        macro_address;
  logic [63:0]                       macro_read;
  logic [8:0]                        macro_remaining;
  logic [NLANES-1:0]                 table_select_q;
  word_t                             table_word_q;
  logic [1:0]                        table_last_q;
  logic [63:0]                       table_data_q;

  logic [NLANES-1:0]                 inflight;
  logic [NLANES-1:0]                 buffer_valid;
  logic [NLANES-1:0][63:0]           buffer_data;
  word_t [NLANES-1:0]                buffer_word;
  logic [NLANES-1:0][1:0]            buffer_next;
  logic [NLANES-1:0][1:0]            buffer_last;

  logic [NLANES-1:0][CREDIT_BITS-1:0] credits;
  logic [NLANES-1:0][CREDIT_BITS-1:0] credits_next;
  logic [NLANES-1:0]                 credit_in_q;
  logic [NLANES-1:0]                 credit_q;
  logic [NLANES-1:0]                 token_sent;
  logic [NLANES-1:0]                 finished;
  logic [NLANES-1:0]                 wants;
  logic [NLANES-1:0]                 send;
  logic [3:0]                        command_valid;
  logic [3:0]                        command_lane;
  logic [3:0]                        command_last;
  logic [3:0][7:0]                   command_slot;
  logic [3:0][15:0]                  command_end;
  logic                              flush_command;
  logic [8:0]                        limit_base;
  logic [NLANES-1:0]                 limit_extra;

  // --------------------------------------------------------------------------
  // Table writes
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= pointer_valid;
    end
  end

  // Lane and word fields are wider than needed at one of the two sizes
  always_ff @(posedge clk) begin
    if (pointer_valid) begin
      write_lane_q <= pointer_lane[LANE_BITS-1:0];
      write_word_q <= pointer_word[WORD_BITS-1:0];
      write_data_q <= pointer_data;
    end
  end

  assign write_entry = write_data_q;

  // --------------------------------------------------------------------------
  // Nonempty-word flags
  // --------------------------------------------------------------------------
  // A word is nonempty when one of its rows ends elsewhere than the row before
  // it in the lane. The end before its first row is known only when the
  // lane's previous word was the last one written, and the flag is set
  // whenever it is unknown. Every write also sets the next word's flag,
  // because that word's first row may now follow a different end.
  //
  // The first entry is compared with the last end of every lane at once, and
  // the lane then picks one bit, to keep the end multiplexer off the
  // comparison. The differences are registered and combined on the way into
  // the flag, which is written in the cycle after the table word.
  for (genvar l = 0; l < NLANES; l++) begin : g_previous
    assign first_differs[l] = (write_entry[0] != last_end[l]);
    assign lane_known[l]    = last_known[l] && (expected_word[l] == write_word_q);
  end

  assign previous_known   = (write_word_q == '0) || lane_known[write_lane_q];
  assign entry_differs[0] = (write_word_q == '0) ? (write_entry[0] != 16'd0) : first_differs[write_lane_q];
  assign entry_differs[1] = (write_entry[1] != write_entry[0]);
  assign entry_differs[2] = (write_entry[2] != write_entry[1]);
  assign entry_differs[3] = (write_entry[3] != write_entry[2]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flag_valid_q <= 1'b0;
      last_known   <= '0;
    end else begin
      flag_valid_q <= write_valid_q;
      if (write_valid_q) begin
        last_known[write_lane_q] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid_q) begin
      flag_lane_q      <= write_lane_q;
      flag_word_q      <= write_word_q;
      entry_differs_q  <= entry_differs;
      previous_known_q <= previous_known;
    end
  end

  assign flag_value = !previous_known_q || (entry_differs_q != '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      nonempty_flag <= '1;
    end else if (flag_valid_q) begin
      if (32'(flag_word_q) < WORDS - 1) begin
        nonempty_flag[flag_lane_q][flag_word_q + 1'b1] <= 1'b1;
      end
      nonempty_flag[flag_lane_q][flag_word_q] <= flag_value;
    end
  end

  // --------------------------------------------------------------------------
  // Words written since reset
  // --------------------------------------------------------------------------
  // A speculative stream reads only words written since the clk reset. A word
  // never written holds whatever the macro powered up with, and its ends would
  // steer the lane's queue and credits before the row count can discard them.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_written <= '0;
    end else if (write_valid_q) begin
      word_written[write_lane_q][write_word_q] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid_q) begin
      last_end[write_lane_q]      <= write_entry[3];
      expected_word[write_lane_q] <= write_word_q + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Row streams
  // --------------------------------------------------------------------------
  // A stream serves every lane's nonempty words in order and ends each lane
  // with a token. It opens speculatively once the table has been written and
  // no stream is open, so that the lane queues fill before the pass command.
  // The pass then bounds the open stream by its row count, or opens a bounded
  // one. A table write ends the stream, flushes the lane queues and holds the
  // credits at the queue depth until the flush has settled.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_written <= 1'b0;
      flush_count   <= '0;
    end else if (pointer_valid) begin
      table_written <= 1'b1;
      flush_count   <= FLUSH_BITS'(FLUSH_CYCLES);
    end else if (flushing) begin
      flush_count <= flush_count - 1'b1;
    end
  end

  assign flushing = (flush_count != '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pass_waiting <= 1'b0;
    end else if (sequence_start) begin
      pass_waiting <= 1'b1;
    end else if (prepare_mask && prepare_bound) begin
      pass_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sequence_start) begin
      rows_q <= sequence_rows;
    end
  end

  // The lane row counts are formed in the first cycle of a preparation and
  // the words to visit in the second, so neither sits behind the other's logic.
  assign prepare_begin = !pointer_valid && !flushing && !prepare && !prepare_mask
                      && (streaming ? (!bounded && pass_waiting) : (pass_waiting || table_written));

  always_ff @(posedge clk) begin
    if (!reset_n || pointer_valid) begin
      prepare      <= 1'b0;
      prepare_mask <= 1'b0;
    end else begin
      prepare      <= prepare_begin;
      prepare_mask <= prepare;
    end
  end

  always_ff @(posedge clk) begin
    if (prepare_begin) begin
      prepare_open  <= !streaming;
      prepare_bound <= pass_waiting;
    end
  end

  for (genvar l = 0; l < NLANES; l++) begin : g_lane_rows
    logic [10:0] rows_after;
    logic [8:0]  rows_of_lane;

    assign rows_after   = rows_q - 11'(l + 1);
    assign rows_of_lane = (rows_q > 11'(l)) ? 9'(rows_after >> LANE_BITS) + 9'd1 : 9'd0;

    always_ff @(posedge clk) begin
      if (prepare) begin
        lane_rows[l]  <= prepare_bound ? rows_of_lane : 9'(TABLE_SLOTS);
        lane_words[l] <= prepare_bound ? (WORD_BITS + 1)'((rows_of_lane + 9'd3) >> 2) : (WORD_BITS + 1)'(WORDS);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word search
  // --------------------------------------------------------------------------
  // A lane's pending words are its nonempty words below the row count. A word
  // leaves the set a cycle after its grant, and the first pending word is
  // registered a cycle later still. A served lane therefore sits out two
  // cycles of arbitration. Bounding a stream keeps only the pending words
  // below the row count. Rows already sent past it are dropped by the lane.
  // An unbounded stream stops at a lane's first pending word that was not
  // written since reset and goes on from there once the pass bounds it. It
  // must not skip the word, because the walker takes each row's start from
  // the end of the row before it.
  for (genvar l = 0; l < NLANES; l++) begin : g_search
    for (genvar i = 0; i < WORDS; i++) begin : g_word
      logic served;
      logic below_count;

      assign served      = read_select_q[l] && (read_word_q == word_t'(i));
      assign below_count = ((WORD_BITS + 1)'(i) < lane_words[l]);

      always_ff @(posedge clk) begin
        if (prepare_mask) begin
          pending[l][i] <= (prepare_open ? nonempty_flag[l][i] : (pending[l][i] && !served)) && below_count;
        end else if (served) begin
          pending[l][i] <= 1'b0;
        end
      end
    end

    always_comb begin
      pending_first[l]         = '0;
      pending_first_written[l] = 1'b0;
      for (int i = WORDS - 1; i >= 0; i--) begin
        if (pending[l][i]) begin
          pending_first[l]         = word_t'(i);
          pending_first_written[l] = word_written[l][i];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n || pointer_valid || prepare || prepare_mask) begin
        search_valid[l] <= 1'b0;
      end else begin
        search_valid[l] <= streaming && !serve[l] && !read_select_q[l];
      end
    end

    always_ff @(posedge clk) begin
      search_found[l]   <= |pending[l];
      search_target[l]  <= pending_first[l];
      search_written[l] <= pending_first_written[l];
    end
  end

  // --------------------------------------------------------------------------
  // Lane service
  // --------------------------------------------------------------------------
  assign eligible = {NLANES{streaming}} & search_valid & search_found
                  & (search_written | {NLANES{bounded}}) & ~buffer_valid & ~inflight & has_credit;

  // Round robin by a mask of the lanes after the last one served. Two
  // priority picks and a select are faster than a rotation.
  assign eligible_after = eligible & priority_mask;

  always_comb begin
    serve_after = '0;
    serve_any   = '0;
    for (int l = NLANES - 1; l >= 0; l--) begin
      if (eligible_after[l]) begin
        serve_after    = '0;
        serve_after[l] = 1'b1;
      end
      if (eligible[l]) begin
        serve_any    = '0;
        serve_any[l] = 1'b1;
      end
    end
  end

  assign serve       = (eligible_after != '0) ? serve_after : serve_any;
  assign serve_valid = (eligible != '0);

  always_comb begin
    serve_lane = '0;
    serve_word = '0;
    for (int l = 0; l < NLANES; l++) begin
      serve_lane = serve_lane | (serve[l] ? lane_t'(l) : '0);
      serve_word = serve_word | (serve[l] ? search_target[l] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      priority_mask <= '1;
      read_valid_q  <= 1'b0;
      read_select_q <= '0;
    end else if (pointer_valid) begin
      read_valid_q  <= 1'b0;
      read_select_q <= '0;
    end else begin
      read_valid_q  <= serve_valid;
      read_select_q <= serve;
      if (serve_valid) begin
        for (int l = 0; l < NLANES; l++) begin
          priority_mask[l] <= |(serve & ((NLANES'(1) << l) - 1'b1));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (serve_valid) begin
      read_lane_q <= serve_lane;
      read_word_q <= serve_word;
    end
  end

  // --------------------------------------------------------------------------
  // Table macro
  // --------------------------------------------------------------------------
  // A table write wins over a read in the same cycle. The read is lost, but
  // the write has already ended the stream that asked for it.
  assign macro_enable  = write_valid_q || read_valid_q;
  assign macro_address = write_valid_q ? {write_lane_q, write_word_q} : {read_lane_q, read_word_q};

  wgu_sram_256x64 u_table (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (write_valid_q),
    .address    (macro_address),
    .write_data (write_data_q),
    .read_data  (macro_read)
  );

  // Prepare the lane select and the word's last row while the macro reads,
  // to let the word buffers load straight from registers.
  assign macro_remaining = lane_rows[macro_lane_q] - 9'({macro_word_q, 2'b00});

  always_ff @(posedge clk) begin
    if (!reset_n || pointer_valid) begin
      macro_valid_q  <= 1'b0;
      table_select_q <= '0;
    end else begin
      macro_valid_q  <= read_valid_q && !write_valid_q;
      table_select_q <= macro_valid_q ? (NLANES'(1) << macro_lane_q) : '0;
    end
  end

  always_ff @(posedge clk) begin
    macro_lane_q <= read_lane_q;
    macro_word_q <= read_word_q;
    table_word_q <= macro_word_q;
    table_last_q <= (macro_remaining >= 9'd4) ? 2'd3 : 2'(macro_remaining - 9'd1);
    if (macro_valid_q) begin
      table_data_q <= macro_read;
    end
  end

  // --------------------------------------------------------------------------
  // Lane word buffers
  // --------------------------------------------------------------------------
  for (genvar l = 0; l < NLANES; l++) begin : g_lane
    assign finished[l] = search_valid[l] && !search_found[l] && !buffer_valid[l] && !inflight[l];
    assign wants[l]    = has_credit[l] && (buffer_valid[l] || (finished[l] && bounded && !token_sent[l]));

    always_ff @(posedge clk) begin
      if (!reset_n || pointer_valid) begin
        inflight[l]     <= 1'b0;
        buffer_valid[l] <= 1'b0;
        token_sent[l]   <= 1'b0;
      end else if (prepare_mask && prepare_open) begin
        inflight[l]     <= 1'b0;
        buffer_valid[l] <= 1'b0;
        token_sent[l]   <= 1'b0;
      end else begin
        if (serve[l]) begin
          inflight[l] <= 1'b1;
        end
        if (table_select_q[l]) begin
          inflight[l]     <= 1'b0;
          buffer_valid[l] <= 1'b1;
        end else if (send[l] && buffer_valid[l] && buffer_next[l] == buffer_last[l]) begin
          buffer_valid[l] <= 1'b0;
        end
        if (send[l] && !buffer_valid[l]) begin
          token_sent[l] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (table_select_q[l]) begin
        buffer_data[l] <= table_data_q;
        buffer_word[l] <= table_word_q;
        buffer_next[l] <= 2'd0;
        buffer_last[l] <= table_last_q;
      end else if (send[l] && buffer_valid[l]) begin
        buffer_data[l] <= buffer_data[l] >> 16;
        buffer_next[l] <= buffer_next[l] + 1'b1;
      end
    end

    assign credits_next[l] = credits[l] + CREDIT_BITS'(credit_q[l]) - CREDIT_BITS'(send[l]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credit_in_q[l] <= 1'b0;
        credit_q[l]    <= 1'b0;
      end else begin
        credit_in_q[l] <= row_credit[l];
        credit_q[l]    <= credit_in_q[l];
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n || pointer_valid || flushing) begin
        credits[l]    <= CREDIT_BITS'(ROW_QUEUE_DEPTH);
        has_credit[l] <= 1'b1;
      end else begin
        credits[l]    <= credits_next[l];
        has_credit[l] <= (credits_next[l] != '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || pointer_valid) begin
      streaming <= 1'b0;
      bounded   <= 1'b0;
    end else if (prepare_mask) begin
      streaming <= 1'b1;
      bounded   <= prepare_bound;
    end else if (streaming && &(token_sent | (send & ~buffer_valid))) begin
      streaming <= 1'b0;
      bounded   <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Row commands
  // --------------------------------------------------------------------------
  // The flush takes the same two registers as the commands, so that it
  // reaches a lane after every row sent before the table write.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush_command <= 1'b0;
    end else begin
      flush_command <= pointer_valid;
    end
  end

  // The slot limits follow the command's row count, which is set when the
  // command is applied and at least five cycles before the pass start.
  always_ff @(posedge clk) begin
    limit_base <= 9'(sequence_rows >> LANE_BITS);
    for (int l = 0; l < NLANES; l++) begin
      limit_extra[l] <= (32'(sequence_rows[LANE_BITS-1:0]) > l);
    end
  end

  // A tile takes one command a cycle, and its lanes take turns.
  for (genvar t = 0; t < 4; t++) begin : g_tile
    localparam int FIRST = t * L;

    logic pick;

    if (L == 2) begin : g_pair
      logic turn;

      assign pick            = wants[FIRST + 1] && (!wants[FIRST] || turn);
      assign send[FIRST]     = wants[FIRST] && !pick;
      assign send[FIRST + 1] = pick;

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          turn <= 1'b0;
        end else if (|send[FIRST +: L]) begin
          turn <= !pick;
        end
      end
    end else begin : g_single
      assign pick        = 1'b0;
      assign send[FIRST] = wants[FIRST];
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        command_valid[t] <= 1'b0;
      end else begin
        command_valid[t] <= |send[FIRST +: L];
      end
    end

    always_ff @(posedge clk) begin
      if (|send[FIRST +: L]) begin
        command_lane[t] <= pick;
        command_last[t] <= !buffer_valid[FIRST + 32'(pick)];
        command_slot[t] <= 8'({buffer_word[FIRST + 32'(pick)], buffer_next[FIRST + 32'(pick)]});
        command_end[t]  <= buffer_data[FIRST + 32'(pick)][15:0];
      end
    end

    // Second register on the way to the tile. The east tiles' pins are about
    // 800 um from this logic, which one cycle of wire alone does not cover.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        row_valid[t] <= 1'b0;
      end else begin
        row_valid[t] <= command_valid[t];
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        row_flush[t] <= 1'b0;
      end else begin
        row_flush[t] <= flush_command;
      end
    end

    always_ff @(posedge clk) begin
      row_limit[t]          <= limit_base;
      row_extra[FIRST +: L] <= limit_extra[FIRST +: L];
    end

    always_ff @(posedge clk) begin
      if (command_valid[t]) begin
        row_lane[t] <= command_lane[t];
        row_last[t] <= command_last[t];
        row_slot[t] <= command_slot[t];
        row_end[t]  <= command_end[t];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
`ifndef SYNTHESIS
  logic [10:0] rows_previous;

  always_ff @(posedge clk) begin
    rows_previous <= sequence_rows;
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(sequence_start && sequence_rows != rows_previous))
        else $error("wgu_sequencer: row count changed in the cycle of the pass start");
      assert (!(bounded && sequence_rows != rows_q))
        else $error("wgu_sequencer: row count changed during a pass");
      assert (!(pointer_valid && bounded))
        else $error("wgu_sequencer: table write during a pass");
      assert (!(sequence_start && pass_waiting))
        else $error("wgu_sequencer: pass start while another waits");
    end
  end
`endif

endmodule
