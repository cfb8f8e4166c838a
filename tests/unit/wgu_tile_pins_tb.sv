// ============================================================================
// wgu_tile_pins_tb.sv
// Directed tile tests at the partition's own pins
// ============================================================================

module wgu_tile_pins_tb;

  import wgu_pkg::*;

  localparam int L            = LANES_PER_TILE;
  localparam int RESET_CYCLES = 64;
  localparam int ENTRIES      = 1024;
  localparam int CHUNKS       = ENTRIES / 8;
  localparam int MOST_ERRORS  = 20;
  localparam int WORDS        = LANE_WORDS;
  localparam int SLOTS        = 4 * LANE_WORDS;
  localparam int ABOVE_END    = 2047;

  localparam bit [1:0] INDEX_TARGET   = 2'd0;
  localparam bit [1:0] OPERAND_TARGET = 2'd1;
  localparam bit [1:0] STORE_TARGET   = 2'd2;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic                 clk;
  logic                 rst_n;
  logic [3:0]           scan_out;
  logic                 load_valid;
  logic [1:0]           load_target;
  logic                 load_lane;
  logic [8:0]           load_addr;
  logic [127:0]         load_data;
  logic                 load_credit;
  logic                 cfg_start;
  logic                 cfg_row_buffer;
  logic                 cfg_col_buffer;
  logic [8:0]           cfg_row_limit;
  logic [L-1:0]         cfg_row_extra;
  logic                 cfg_drain_start;
  logic [10:0]          cfg_drain_count;
  logic                 cfg_drain_clear;
  logic                 cfg_clear_start;
  logic [L-1:0]         stat_pass_end;
  logic [L-1:0]         stat_clear_end;
  logic [L-1:0]         stat_overflow;
  logic [L-1:0]         stat_invalid;
  logic [L-1:0]         stat_inexact;
  logic [L-1:0]         stat_clamp;
  logic [L-1:0]         col_req_valid;
  logic [L-1:0][11:0]   col_req_addr;
  logic [L-1:0]         col_req_credit;
  logic [L-1:0]         col_rsp_valid;
  logic [L-1:0][127:0]  col_rsp_data;
  logic [L-1:0]         drain_valid;
  logic [L-1:0][31:0]   drain_data;
  logic [L-1:0]         drain_credit;

  wgu_tile dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out),
    .load_valid      (load_valid),
    .load_target     (load_target),
    .load_lane       (load_lane),
    .load_addr       (load_addr),
    .load_data       (load_data),
    .load_credit     (load_credit),
    .cfg_start       (cfg_start),
    .cfg_row_buffer  (cfg_row_buffer),
    .cfg_col_buffer  (cfg_col_buffer),
    .cfg_row_limit   (cfg_row_limit),
    .cfg_row_extra   (cfg_row_extra),
    .cfg_drain_start (cfg_drain_start),
    .cfg_drain_count (cfg_drain_count),
    .cfg_drain_clear (cfg_drain_clear),
    .cfg_clear_start (cfg_clear_start),
    .stat_pass_end   (stat_pass_end),
    .stat_clear_end  (stat_clear_end),
    .stat_overflow   (stat_overflow),
    .stat_invalid    (stat_invalid),
    .stat_inexact    (stat_inexact),
    .stat_clamp      (stat_clamp),
    .col_req_valid   (col_req_valid),
    .col_req_addr    (col_req_addr),
    .col_req_credit  (col_req_credit),
    .col_rsp_valid   (col_rsp_valid),
    .col_rsp_data    (col_rsp_data),
    .drain_valid     (drain_valid),
    .drain_data      (drain_data),
    .drain_credit    (drain_credit)
  );

  // ==========================================================================
  // Run settings and verdict
  // ==========================================================================
  longint clk_cycle;
  string  test_name;
  int     seed;
  real    clk_period;
  real    watchdog_us;
  int     errors;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.3f ns %s: %s", $realtime, test_name, message);
  endtask

  initial begin
    wait (errors >= MOST_ERRORS);
    finish_run();
  end

  task automatic finish_run();
    $display("%s: %0d errors, %0d clk cycles", test_name, errors, clk_cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s with %0d errors", test_name, errors);
    $finish;
  endtask

  // ==========================================================================
  // Clock
  // ==========================================================================
  bit clock_on;

  initial begin
    clk = 1'b0;
    wait (clock_on);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  always @(posedge clk) clk_cycle <= clk_cycle + 1;

  // Inputs change a tenth of a period after the edge, as from a register
  function automatic real hold();
    return clk_period * 0.1;
  endfunction

  // From one drive point to the next, n edges later
  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #(hold());
  endtask

  // ==========================================================================
  // Load port
  // ==========================================================================
  int        load_credits;
  bit        credit_log_on;
  longint    credit_log [$];
  longint    last_write_cycle;
  bit [10:0] column_list [L][ENTRIES];

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      load_credits = TILE_LOAD_CREDITS;
    end else if (load_credit === 1'b1) begin
      load_credits++;
      if (credit_log_on) credit_log.push_back(clk_cycle);
    end
  end

  // One write of 128 bits; called at a drive point, returns at the next one
  task automatic send_chunk(input bit [1:0] target, input int lane, input int address, input logic [127:0] data);
    load_valid = 1'b0;
    while (load_credits == 0) step();
    load_valid       = 1'b1;
    load_target      = target;
    load_lane        = 1'(lane);
    load_addr        = 9'(address);
    load_data        = data;
    last_write_cycle = clk_cycle;
    load_credits--;
    step();
    load_valid = 1'b0;
  endtask

  task automatic wait_credits(input int count);
    while (load_credits < count) step();
  endtask

  // Chunk c of a lane's list holds entries 8c to 8c+7, 16 bits each
  function automatic logic [127:0] index_chunk(input int lane, input int chunk);
    logic [127:0] data;
    data = '0;
    for (int e = 0; e < 8; e++) data[16*e +: 16] = {5'd0, column_list[lane][8*chunk + e]};
    return data;
  endfunction

  task automatic load_indices(input int lane, input int first, input int count);
    for (int chunk = first; chunk < first + count; chunk++)
      send_chunk(INDEX_TARGET, lane, chunk, index_chunk(lane, chunk));
  endtask

  task automatic wait_loads();
    while (load_credits != TILE_LOAD_CREDITS) step();
  endtask

  task automatic check_credits(input string what);
    longint limit;
    limit = clk_cycle + 64;
    while (load_credits != TILE_LOAD_CREDITS && clk_cycle < limit) step();
    if (load_credits != TILE_LOAD_CREDITS)
      fail($sformatf("%s: %0d load credits did not return", what, TILE_LOAD_CREDITS - load_credits));
  endtask

  function automatic void random_list(input int lane, input int first, input int count);
    for (int k = first; k < first + count; k++) column_list[lane][k] = 11'($urandom);
  endfunction

  // ==========================================================================
  // Row store
  // ==========================================================================
  // The bench keeps the ends that the next writes carry (row_table) and the
  // store as the lanes must read it, with its repeat flags (a word whose ends
  // all equal the last end of the word before it in its lane).
  int       row_table [L][SLOTS];
  int       stored    [L][WORDS][4];
  bit       repeats   [L][WORDS];
  longint   store_write_cycles [$];

  function automatic int kept_end(input int raw);
    return (raw > ENTRIES) ? ABOVE_END : raw;
  endfunction

  function automatic bit repeats_before(input int lane, input int word);
    int previous;
    previous = (word == 0) ? 0 : stored[lane][word - 1][3];
    for (int j = 0; j < 4; j++) if (stored[lane][word][j] != previous) return 1'b0;
    return 1'b1;
  endfunction

  // Group g of entry b is word b of local lane g at size 2, word 2b+g of the lane at size 1
  function automatic int group_lane(input int group);
    return (L == 2) ? group : 0;
  endfunction

  function automatic int group_word(input int entry, input int group);
    return (L == 2) ? entry : 2 * entry + group;
  endfunction

  function automatic int word_entry(input int word);
    return (L == 2) ? word : word / 2;
  endfunction

  function automatic bit [1:0] word_groups(input int lane, input int word);
    return (L == 2) ? 2'(1 << lane) : 2'(1 << (word % 2));
  endfunction

  function automatic bit [1:0] lane_groups(input int lane);
    return (L == 2) ? 2'(1 << lane) : 2'b11;
  endfunction

  function automatic logic [127:0] entry_data(input int entry);
    logic [127:0] data;
    for (int group = 0; group < 2; group++) begin
      for (int j = 0; j < 4; j++) begin
        data[64*group + 16*j +: 16] = 16'(row_table[group_lane(group)][4*group_word(entry, group) + j]);
      end
    end
    return data;
  endfunction

  // A write replaces the written words, and each written word and the word
  // after it take their flags from the store after the write
  task automatic write_store(input int entry, input bit [1:0] groups, input logic [127:0] data);
    send_chunk(STORE_TARGET, 0, {groups, 5'(entry)}, data);
    store_write_cycles.push_back(last_write_cycle);
    for (int group = 0; group < 2; group++) begin
      if (groups[group]) begin
        for (int j = 0; j < 4; j++) begin
          stored[group_lane(group)][group_word(entry, group)][j] = kept_end(int'(data[64*group + 16*j +: 16]));
        end
      end
    end
    for (int group = 0; group < 2; group++) begin
      if (groups[group]) begin
        int lane;
        int word;
        lane = group_lane(group);
        word = group_word(entry, group);
        repeats[lane][word] = repeats_before(lane, word);
        if (word + 1 < WORDS) repeats[lane][word + 1] = repeats_before(lane, word + 1);
      end
    end
  endtask

  task automatic write_entries(input bit [1:0] groups, input bit descending = 1'b0);
    for (int i = 0; i < ROW_STORE_ENTRIES; i++) begin
      int entry;
      entry = descending ? ROW_STORE_ENTRIES - 1 - i : i;
      write_store(entry, groups, entry_data(entry));
    end
  endtask

  task automatic write_word(input int lane, input int word);
    write_store(word_entry(word), word_groups(lane, word), entry_data(word_entry(word)));
  endtask

  // Word w of every lane, in one write at size 2
  task automatic write_word_all_lanes(input int word);
    if (L == 2) write_store(word, 2'b11, entry_data(word));
    else write_word(0, word);
  endtask

  task automatic reset_store_model();
    for (int lane = 0; lane < L; lane++) for (int word = 0; word < WORDS; word++) repeats[lane][word] = 1'b1;
  endtask

  function automatic void flat_rows(input int lane, input int row_end);
    for (int slot = 0; slot < SLOTS; slot++) row_table[lane][slot] = row_end;
  endfunction

  function automatic void set_word(input int lane, input int word, input int end0, input int end1, input int end2,
                                   input int end3);
    row_table[lane][4*word]     = end0;
    row_table[lane][4*word + 1] = end1;
    row_table[lane][4*word + 2] = end2;
    row_table[lane][4*word + 3] = end3;
  endfunction

  // Rows of random length up to last_end, with whole words of empty rows
  function automatic void random_rows(input int lane, input int last_end);
    int length [SLOTS];
    int total;
    int sum;
    total = 0;
    for (int word = 0; word < WORDS; word++) begin
      bit empty_word;
      empty_word = ($urandom % 4) == 0 && word != WORDS - 1;
      for (int j = 0; j < 4; j++) begin
        length[4*word + j] = empty_word ? 0 : $urandom % 16;
        total += length[4*word + j];
      end
    end
    if (total == 0) begin
      length[SLOTS - 1] = 1;
      total = 1;
    end
    sum = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      sum += length[slot];
      row_table[lane][slot] = sum * last_end / total;
    end
  endfunction

  // Requests and clamp pulses of one lane's pass. Words below the slot
  // limit are walked in slot order, and a flagged word is skipped unless
  // skip is 0, which gives the walk of every row by its definition.
  function automatic void expect_lane(input int lane, input int limit, input bit skip, output int final_end,
                                      output int clamps);
    final_end = 0;
    clamps    = 0;
    for (int word = 0; word < WORDS; word++) begin
      if (!(skip && repeats[lane][word])) begin
        for (int j = 0; j < 4; j++) begin
          if (4*word + j < limit) begin
            if (stored[lane][word][j] > ENTRIES) begin
              clamps++;
              final_end = ENTRIES;
            end else if (stored[lane][word][j] < final_end) begin
              clamps++;
            end else begin
              final_end = stored[lane][word][j];
            end
          end
        end
      end
    end
  endfunction

  // ==========================================================================
  // Pass control
  // ==========================================================================
  longint pass_end_cycle [L];
  int     pass_ends [L];
  int     clamp_counts [L];
  int     expected_end [L];
  int     expected_clamps [L];
  longint start_cycle;

  always @(posedge clk) begin
    for (int lane = 0; lane < L; lane++) begin
      if (rst_n === 1'b1 && stat_pass_end[lane] === 1'b1) begin
        pass_ends[lane]++;
        pass_end_cycle[lane] = clk_cycle;
      end
      if (rst_n === 1'b1 && stat_clamp[lane] === 1'b1) clamp_counts[lane]++;
    end
  end

  function automatic int lane_limit(input int lane);
    return int'(cfg_row_limit) + int'(cfg_row_extra[lane]);
  endfunction

  // One cycle of cfg_start on the rows in the store
  task automatic start_pass();
    forget_requests();
    for (int lane = 0; lane < L; lane++) begin
      pass_ends[lane]    = 0;
      clamp_counts[lane] = 0;
      expect_lane(lane, lane_limit(lane), 1'b1, expected_end[lane], expected_clamps[lane]);
    end
    start_cycle = clk_cycle;
    cfg_start   = 1'b1;
    step();
    cfg_start = 1'b0;
  endtask

  // cfg_start in the given cycle after the last load write
  task automatic start_after_write(input int gap);
    if (gap > 1) step(gap - 1);
    start_pass();
    if (start_cycle - last_write_cycle != gap)
      fail($sformatf("bench: cfg_start came %0d cycles after the last write, not %0d", start_cycle - last_write_cycle,
                     gap));
  endtask

  task automatic wait_pass_end(input string what);
    longint limit;
    limit = clk_cycle + 4 * ENTRIES;
    for (int lane = 0; lane < L; lane++) begin
      while (pass_ends[lane] == 0) begin
        step();
        if (clk_cycle > limit) begin
          fail($sformatf("%s: lane %0d shows no stat_pass_end", what, lane));
          return;
        end
      end
    end
  endtask

  // Requests for entries 0 to the last end in order, and a clamp pulse for
  // every clamped row that the lane walks
  task automatic check_pass(input string what);
    for (int lane = 0; lane < L; lane++) begin
      int mismatches;
      if (request_count[lane] != expected_end[lane])
        fail($sformatf("%s, lane %0d: %0d requests, expected %0d", what, lane, request_count[lane],
                       expected_end[lane]));
      mismatches = 0;
      for (int k = 0; k < expected_end[lane] && k < request_log[lane].size(); k++) begin
        if (request_log[lane][k] !== {cfg_col_buffer, column_list[lane][k]}) begin
          if (mismatches < 4)
            fail($sformatf("%s, lane %0d, entry %0d: column %h, expected %h", what, lane, k, request_log[lane][k],
                           column_list[lane][k]));
          mismatches++;
        end
      end
      if (clamp_counts[lane] != expected_clamps[lane])
        fail($sformatf("%s, lane %0d: %0d clamp pulses, expected %0d", what, lane, clamp_counts[lane],
                       expected_clamps[lane]));
    end
  endtask

  task automatic run_pass(input string what, input int gap = 1);
    start_after_write(gap);
    wait_pass_end(what);
    check_pass(what);
  endtask

  // ==========================================================================
  // Column responses
  // ==========================================================================
  // Each request gets its credit a cycle after it is seen and its response
  // two cycles after the credit, with zero operands. A reset drops what is
  // in flight.
  localparam int ANSWER_DELAY = 3;

  int        request_count [L];
  longint    request_cycle [L][$];
  bit [11:0] request_log   [L][$];
  bit        answer_line   [L][ANSWER_DELAY + 1];

  // Each lane's log is pushed from its own block. Pushed from a loop over a
  // single lane, Verilator 5.046 keeps a copy of the queues that undoes
  // forget_requests.
  for (genvar lane = 0; lane < L; lane++) begin : g_request_log
    always @(posedge clk) begin
      if (rst_n === 1'b1 && col_req_valid[lane] === 1'b1) begin
        request_count[lane]++;
        request_cycle[lane].push_back(clk_cycle);
        request_log[lane].push_back(col_req_addr[lane]);
      end
    end
  end

  always @(posedge clk) begin
    bit requested [L];
    for (int lane = 0; lane < L; lane++) requested[lane] = rst_n === 1'b1 && col_req_valid[lane] === 1'b1;
    #(hold());
    for (int lane = 0; lane < L; lane++) begin
      for (int stage = ANSWER_DELAY; stage > 0; stage--) answer_line[lane][stage] = answer_line[lane][stage - 1];
      answer_line[lane][0] = requested[lane];
      if (rst_n !== 1'b1) for (int stage = 0; stage <= ANSWER_DELAY; stage++) answer_line[lane][stage] = 1'b0;
      col_req_credit[lane] = answer_line[lane][1];
      col_rsp_valid[lane]  = answer_line[lane][ANSWER_DELAY];
      col_rsp_data[lane]   = '0;
    end
  end

  task automatic forget_requests();
    for (int lane = 0; lane < L; lane++) begin
      request_count[lane] = 0;
      request_cycle[lane].delete();
      request_log[lane].delete();
    end
  endtask

  // ==========================================================================
  // Resets and common setup
  // ==========================================================================
  // Asserted and released at a drive point
  task automatic pulse_reset();
    rst_n = 1'b0;
    step(RESET_CYCLES);
    rst_n = 1'b1;
    reset_store_model();
  endtask

  task automatic start_up();
    load_valid      = 1'b0;
    load_target     = INDEX_TARGET;
    load_lane       = 1'b0;
    load_addr       = '0;
    load_data       = '0;
    cfg_start       = 1'b0;
    cfg_row_buffer  = 1'b0;
    cfg_col_buffer  = 1'b0;
    cfg_row_limit   = 9'd256;
    cfg_row_extra   = '0;
    cfg_drain_start = 1'b0;
    cfg_drain_count = '0;
    cfg_drain_clear = 1'b0;
    cfg_clear_start = 1'b0;
    drain_credit    = '0;
    col_req_credit  = '0;
    col_rsp_valid   = '0;
    col_rsp_data    = '0;

    #0.1;
    rst_n    = 1'b0;
    clock_on = 1'b1;
    step(RESET_CYCLES + 8);
    rst_n = 1'b1;
    reset_store_model();
    step(8);

    // Zero accumulators and row operands, then a random index list per lane
    cfg_clear_start = 1'b1;
    step();
    cfg_clear_start = 1'b0;
    step(300);
    for (int lane = 0; lane < L; lane++) begin
      for (int buffer = 0; buffer < 2; buffer++) send_chunk(OPERAND_TARGET, lane, buffer * 256, '0);
      random_list(lane, 0, ENTRIES);
      load_indices(lane, 0, CHUNKS);
    end

    // Every row end 0, so that the whole store holds known words
    for (int lane = 0; lane < L; lane++) flat_rows(lane, 0);
    write_entries(2'b11);
    wait_loads();
  endtask

  // ==========================================================================
  // index_during_pass
  // ==========================================================================
  // Index writes of lane 0 into words that its running pass does not read.
  // They meet the walker's reads, which win the macro, so some must wait,
  // and every one must land: a second pass over those words requests the
  // new columns. The rows of each pass are written in the cycles just
  // before its start, and the lanes must read them.
  task automatic test_index_during_pass();
    int  late;
    int  store_credits;
    bit  stream_done;
    start_up();

    // One row of lane 0 to entry 256, the ends of every later slot the same
    flat_rows(0, 256);
    write_entries(lane_groups(0));
    random_list(0, 256, 256);
    credit_log.delete();
    credit_log_on = 1'b1;
    store_credits = TILE_LOAD_CREDITS - load_credits;
    stream_done   = 1'b0;
    fork
      begin
        load_indices(0, 32, 32);
        stream_done = 1'b1;
      end
    join_none
    start_pass();
    wait_pass_end("pass over words 0 to 63");
    wait (stream_done);
    wait_loads();
    credit_log_on = 1'b0;

    // Back-to-back chunks retire one every two cycles unless a read holds
    // them. The first credits are those of the row-store writes.
    late = 0;
    for (int i = store_credits + 1; i < credit_log.size(); i++) if (credit_log[i] - credit_log[i - 1] > 2) late++;
    $display("index writes during the pass: %0d chunks, %0d credits late, %0d requests",
             credit_log.size() - store_credits, late, request_count[0]);
    if (late == 0) fail("no index write was held back by a read of the lane");
    check_pass("first pass");

    // Rows of lane 0 to entry 512
    random_rows(0, 512);
    write_entries(lane_groups(0));
    start_after_write(1);
    wait_pass_end("pass over words 0 to 127");
    check_pass("second pass");

    // Passes on rows that their last one or two writes change, in the
    // cycles just before the start. The lanes read the first entries first.
    for (int gap = 1; gap <= 4; gap++) begin
      int entry;

      raise_entry(0, 2 + gap);
      write_store(0, 2'b11, entry_data(0));
      run_pass($sformatf("start %0d cycles after a write of entry 0", gap), gap);

      entry = (gap <= 2) ? 0 : (gap == 3) ? 1 : ROW_STORE_ENTRIES - 1;
      raise_entry(entry, 3 + gap);
      if (gap == 4) begin
        cfg_row_limit = 9'(SLOTS - 3);
        cfg_row_extra = '0;
        cfg_row_extra[0] = 1'b1;
      end
      write_twice(entry, 1000 - gap);
      run_pass($sformatf("start %0d cycles after two writes of entry %0d", gap, entry), gap);
      $display("start %0d cycles after two writes of entry %0d: lane 0 %0d requests, %0d clamp pulses", gap, entry,
               request_count[0], clamp_counts[0]);
    end
    cfg_row_limit = 9'd256;
    cfg_row_extra = '0;
  endtask

  // Raise the ends of every word in an entry above every end of its lane,
  // so that the pass requests more entries and clamps the rows after it
  function automatic void raise_entry(input int entry, input int rise);
    for (int group = 0; group < 2; group++) begin
      int lane;
      int first;
      int base;
      lane  = group_lane(group);
      first = 4 * group_word(entry, group);
      base  = 0;
      for (int slot = 0; slot < SLOTS; slot++) if (row_table[lane][slot] > base) base = row_table[lane][slot];
      for (int j = 0; j < 4; j++) row_table[lane][first + j] = base + rise * (j + 1);
    end
  endfunction

  // Two writes of one entry in consecutive cycles, the first with ends that
  // must not survive because the later write wins
  task automatic write_twice(input int entry, input int wrong_end);
    logic [127:0] wrong;
    for (int e = 0; e < 8; e++) wrong[16*e +: 16] = 16'(wrong_end);
    wait_credits(2);
    write_store(entry, 2'b11, wrong);
    write_store(entry, 2'b11, entry_data(entry));
    if (store_write_cycles[$] - store_write_cycles[$ - 1] != 1)
      fail($sformatf("bench: the writes of entry %0d were %0d cycles apart", entry,
                     store_write_cycles[$] - store_write_cycles[$ - 1]));
  endtask

  // ==========================================================================
  // index_after_last
  // ==========================================================================
  // The last lane runs a full list of 1,024 entries while its index memory
  // takes a stream of writes of the same list. The walker fetches two words
  // ahead, so word 255, the last one, is read after entry 1,015. From entry
  // 1,020 on every write is taken in its first cycle, and the credits come
  // back exactly two cycles apart. Its rows are written from the last entry
  // down, just before the start.
  localparam int STREAM_FROM  = ENTRIES - 24;
  localparam int STREAM_AFTER = 30;

  task automatic test_index_after_last();
    int     chunk;
    longint quiet;
    longint last;
    int     checked;
    start_up();

    random_rows(L - 1, ENTRIES);
    write_entries(lane_groups(L - 1), 1'b1);
    credit_log.delete();
    fork
      begin
        wait (request_count[L - 1] >= STREAM_FROM);
        step();
        credit_log_on = 1'b1;
        chunk = 0;
        while (request_count[L - 1] < ENTRIES || clk_cycle < request_cycle[L - 1][$] + STREAM_AFTER) begin
          send_chunk(INDEX_TARGET, L - 1, chunk, index_chunk(L - 1, chunk));
          chunk = (chunk + 1) % CHUNKS;
        end
        wait_loads();
        credit_log_on = 1'b0;
      end
    join_none
    start_pass();
    wait_pass_end("full list in the last lane");
    wait (!credit_log_on && request_count[L - 1] >= ENTRIES);
    check_pass("full list in the last lane");

    quiet   = request_cycle[L - 1][ENTRIES - 4];
    last    = request_cycle[L - 1][$];
    checked = 0;
    for (int i = 1; i < credit_log.size(); i++) begin
      if (credit_log[i] > quiet && credit_log[i] <= last + STREAM_AFTER - 8) begin
        checked++;
        if (credit_log[i] - credit_log[i - 1] != 2)
          fail($sformatf("index write credit %0d cycles after entry %0d came %0d cycles after the one before",
                         credit_log[i] - quiet, ENTRIES - 4, credit_log[i] - credit_log[i - 1]));
      end
    end
    $display("index writes from entry %0d on: %0d credits checked, entry %0d at cycle %0d, the last at %0d", ENTRIES - 4,
             checked, ENTRIES - 4, quiet, last);
    if (checked < 8) fail($sformatf("only %0d credits came after entry %0d", checked, ENTRIES - 4));

    test_neighbour_order();
  endtask

  // --------------------------------------------------------------------------
  // Neighbouring entries in either order
  // --------------------------------------------------------------------------
  // Words w and w+1 of every lane lie in neighbouring entries. Word w ends
  // either low (at most 120) or high (1,100, clamped), and every later word
  // holds four ends of 1,100. After a high word w, word w+1 repeats its last
  // end and is skipped, so the clamp is reported once. After a low one it is
  // walked, and each of its rows is clamped. Both pairs of writes are made
  // in either order, in consecutive cycles, and must give the same results,
  // which must also equal those of a walk over every row.
  localparam int PAIR_WORD = (L == 2) ? 0 : 1;
  localparam int HIGH_END  = 1100;

  function automatic void pair_word(input bit high);
    for (int lane = 0; lane < L; lane++) begin
      int base;
      base = 40 * PAIR_WORD + lane;
      if (high) set_word(lane, PAIR_WORD, base + 100, base + 200, base + 300, HIGH_END);
      else set_word(lane, PAIR_WORD, base + 20, base + 40, base + 60, base + 80);
    end
  endfunction

  task automatic order_pass(input string what, input int first_word, output int ends [L], output int clamps [L]);
    wait_credits(2);
    write_word_all_lanes(first_word);
    write_word_all_lanes(first_word == PAIR_WORD ? PAIR_WORD + 1 : PAIR_WORD);
    if (store_write_cycles[$] - store_write_cycles[$ - 1] != 1)
      fail($sformatf("bench: %s: the writes of words %0d and %0d were %0d cycles apart", what, PAIR_WORD,
                     PAIR_WORD + 1, store_write_cycles[$] - store_write_cycles[$ - 1]));
    run_pass(what);
    for (int lane = 0; lane < L; lane++) begin
      int walked_end;
      int walked_clamps;
      ends[lane]   = request_count[lane];
      clamps[lane] = clamp_counts[lane];
      expect_lane(lane, lane_limit(lane), 1'b0, walked_end, walked_clamps);
      if (request_count[lane] != walked_end || (clamp_counts[lane] > 0) != (walked_clamps > 0))
        fail($sformatf("%s, lane %0d: %0d requests and %0s clamp, a walk over every row gives %0d and %0s", what, lane,
                       request_count[lane], clamp_counts[lane] > 0 ? "a" : "no", walked_end,
                       walked_clamps > 0 ? "a" : "no"));
    end
  endtask

  task automatic compare_orders(input string what, input int ends_up [L], input int clamps_up [L],
                                input int ends_down [L], input int clamps_down [L]);
    for (int lane = 0; lane < L; lane++) begin
      if (ends_up[lane] != ends_down[lane] || clamps_up[lane] != clamps_down[lane])
        fail($sformatf("%s, lane %0d: word %0d first gives %0d requests and %0d clamps, word %0d first %0d and %0d",
                       what, lane, PAIR_WORD, ends_up[lane], clamps_up[lane], PAIR_WORD + 1, ends_down[lane],
                       clamps_down[lane]));
    end
  endtask

  task automatic test_neighbour_order();
    int low_ends_down [L];
    int low_clamps_down [L];
    int low_ends_up [L];
    int low_clamps_up [L];
    int high_ends_down [L];
    int high_clamps_down [L];
    int high_ends_up [L];
    int high_clamps_up [L];

    for (int lane = 0; lane < L; lane++) begin
      for (int slot = 0; slot < 4 * PAIR_WORD; slot++) row_table[lane][slot] = 10 * (slot + 1) + lane;
      for (int slot = 4 * PAIR_WORD; slot < SLOTS; slot++) row_table[lane][slot] = HIGH_END;
    end
    pair_word(1'b1);
    write_entries(2'b11);
    run_pass("word after a high word");

    pair_word(1'b0);
    order_pass("low word, word w+1 first", PAIR_WORD + 1, low_ends_down, low_clamps_down);
    pair_word(1'b1);
    order_pass("high word, word w+1 first", PAIR_WORD + 1, high_ends_down, high_clamps_down);
    pair_word(1'b0);
    order_pass("low word, word w first", PAIR_WORD, low_ends_up, low_clamps_up);
    pair_word(1'b1);
    order_pass("high word, word w first", PAIR_WORD, high_ends_up, high_clamps_up);

    compare_orders("low word", low_ends_up, low_clamps_up, low_ends_down, low_clamps_down);
    compare_orders("high word", high_ends_up, high_clamps_up, high_ends_down, high_clamps_down);
    $display("words %0d and %0d, lane 0: %0d requests and %0d clamps after a low word, %0d and %0d after a high one",
             PAIR_WORD, PAIR_WORD + 1, low_ends_up[0], low_clamps_up[0], high_ends_up[0], high_clamps_up[0]);
  endtask

  // ==========================================================================
  // pass_after_reset
  // ==========================================================================
  // A pass with no rows ends a fixed number of cycles after its start. The
  // reset comes while lane 0 takes a response in every cycle, and the next
  // pass starts in the first cycle in which the tile takes inputs again,
  // two edges after rst_n rises. The store must read as empty until it is
  // written again, so that pass requests nothing and must end as many cycles
  // after its start as a pass long after any reset. After a second reset the
  // rows are written from that first cycle on, word w of every lane before
  // word w+1 as the rebuild does, and the next pass must read them.
  task automatic empty_pass_latency(input string what, output longint latency);
    start_pass();
    wait_pass_end(what);
    check_pass(what);
    latency = pass_end_cycle[0] - start_cycle;
  endtask

  task automatic test_pass_after_reset();
    longint reference;
    longint latency;
    longint first_cycle;
    int     first_write;
    start_up();

    empty_pass_latency("pass with no rows", reference);
    $display("pass with no rows: stat_pass_end of lane 0 %0d cycles after the start", reference);

    for (int lane = 0; lane < L; lane++) flat_rows(lane, ENTRIES);
    write_entries(2'b11);
    start_after_write(1);
    wait (request_count[0] >= 200);
    step();
    pulse_reset();
    step(2);
    empty_pass_latency("pass in the first cycle after the reset", latency);
    $display("pass with no writes in the first cycle after the reset: %0d cycles, lane 0 %0d requests", latency,
             request_count[0]);
    if (latency != reference)
      fail($sformatf("a pass started in the first cycle after the reset ended after %0d cycles, not %0d", latency,
                     reference));

    step(50);
    empty_pass_latency("later pass with no writes", latency);
    if (latency != reference) fail($sformatf("a later pass with no rows ended after %0d cycles, not %0d", latency, reference));

    // Word 0 holds the last end and the rows of word 1 are clamped, so that a
    // lost write of either changes the results
    for (int lane = 0; lane < L; lane++) begin
      flat_rows(lane, 60 + lane);
      set_word(lane, 0, 75 + lane, 150 + lane, 225 + lane, 300 + lane);
    end
    pulse_reset();
    step(2);
    first_cycle = clk_cycle;
    first_write = store_write_cycles.size();
    for (int word = 0; word < WORDS; word++) for (int lane = 0; lane < L; lane++) write_word(lane, word);
    if (store_write_cycles[first_write] != first_cycle)
      fail($sformatf("bench: the first write came %0d cycles after the first cycle after the reset",
                     store_write_cycles[first_write] - first_cycle));
    run_pass("pass on the rows written after the reset");
    check_credits("rows written after the reset");
    $display("pass on the rows written after the reset: lane 0 %0d requests, %0d clamp pulses", request_count[0],
             clamp_counts[0]);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "index_during_pass";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.714;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 20.0;
    void'($urandom(seed));
    $display("%s: seed %0d, LANES_PER_TILE %0d, clk %0.3f ns", test_name, seed, LANES_PER_TILE, clk_period);

    case (test_name)
      "index_during_pass": test_index_during_pass();
      "index_after_last":  test_index_after_last();
      "pass_after_reset":  test_pass_after_reset();
      default:             fail($sformatf("unknown test %s", test_name));
    endcase

    step(20);
    finish_run();
  end

  // Watchdog
  initial begin
    #1;
    #(watchdog_us * 1000.0 - 1.0);
    fail($sformatf("watchdog: the run passed %0.1f us", watchdog_us));
    finish_run();
  end

endmodule
