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

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic                 clk;
  logic                 rst_n;
  logic [3:0]           scan_out;
  logic                 load_valid;
  logic                 load_target;
  logic                 load_lane;
  logic [8:0]           load_addr;
  logic [127:0]         load_data;
  logic                 load_credit;
  logic                 row_flush;
  logic                 row_valid;
  logic                 row_lane;
  logic                 row_last;
  logic [7:0]           row_slot;
  logic [15:0]          row_end;
  logic [L-1:0]         row_credit;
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
    .row_flush       (row_flush),
    .row_valid       (row_valid),
    .row_lane        (row_lane),
    .row_last        (row_last),
    .row_slot        (row_slot),
    .row_end         (row_end),
    .row_credit      (row_credit),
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
  task automatic send_chunk(input bit target, input int lane, input int address, input logic [127:0] data);
    load_valid = 1'b0;
    while (load_credits == 0) step();
    load_valid  = 1'b1;
    load_target = target;
    load_lane   = 1'(lane);
    load_addr   = 9'(address);
    load_data   = data;
    load_credits--;
    step();
    load_valid = 1'b0;
  endtask

  // Chunk c of a lane's list holds entries 8c to 8c+7, 16 bits each
  function automatic logic [127:0] index_chunk(input int lane, input int chunk);
    logic [127:0] data;
    data = '0;
    for (int e = 0; e < 8; e++) data[16*e +: 16] = {5'd0, column_list[lane][8*chunk + e]};
    return data;
  endfunction

  task automatic load_indices(input int lane, input int first, input int count);
    for (int chunk = first; chunk < first + count; chunk++) send_chunk(1'b0, lane, chunk, index_chunk(lane, chunk));
  endtask

  task automatic wait_loads();
    while (load_credits != TILE_LOAD_CREDITS) step();
  endtask

  function automatic void random_list(input int lane, input int first, input int count);
    for (int k = first; k < first + count; k++) column_list[lane][k] = 11'($urandom);
  endfunction

  // ==========================================================================
  // Row command port and pass control
  // ==========================================================================
  longint pass_end_cycle [L];
  int     pass_ends [L];

  always @(posedge clk) begin
    for (int lane = 0; lane < L; lane++) begin
      if (rst_n === 1'b1 && stat_pass_end[lane] === 1'b1) begin
        pass_ends[lane]++;
        pass_end_cycle[lane] = clk_cycle;
      end
    end
  end

  task automatic send_row(input int lane, input bit last, input int slot, input int end_offset);
    row_valid = 1'b1;
    row_lane  = 1'(lane);
    row_last  = last;
    row_slot  = 8'(slot);
    row_end   = 16'(end_offset);
    step();
    row_valid = 1'b0;
  endtask

  // One row in slot 0 per lane, ending at ends[lane], then the end tokens.
  // The start goes with the first row, so a pass with no rows starts and
  // takes its first token in one cycle.
  task automatic start_pass(input int ends [L]);
    for (int lane = 0; lane < L; lane++) pass_ends[lane] = 0;
    cfg_start = 1'b1;
    for (int lane = 0; lane < L; lane++) begin
      if (ends[lane] > 0) begin
        send_row(lane, 1'b0, 0, ends[lane]);
        cfg_start = 1'b0;
      end
    end
    for (int lane = 0; lane < L; lane++) begin
      send_row(lane, 1'b1, 0, 0);
      cfg_start = 1'b0;
    end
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

  always @(posedge clk) begin
    bit requested [L];
    for (int lane = 0; lane < L; lane++) begin
      requested[lane] = rst_n === 1'b1 && col_req_valid[lane] === 1'b1;
      if (requested[lane]) begin
        request_count[lane]++;
        request_cycle[lane].push_back(clk_cycle);
        request_log[lane].push_back(col_req_addr[lane]);
      end
    end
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
  endtask

  task automatic start_up();
    load_valid      = 1'b0;
    load_target     = 1'b0;
    load_lane       = 1'b0;
    load_addr       = '0;
    load_data       = '0;
    row_flush       = 1'b0;
    row_valid       = 1'b0;
    row_lane        = 1'b0;
    row_last        = 1'b0;
    row_slot        = '0;
    row_end         = '0;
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
    step(8);

    // Zero accumulators and row operands, then a random index list per lane
    cfg_clear_start = 1'b1;
    step();
    cfg_clear_start = 1'b0;
    step(300);
    for (int lane = 0; lane < L; lane++) begin
      for (int buffer = 0; buffer < 2; buffer++) send_chunk(1'b1, lane, buffer * 256, '0);
      random_list(lane, 0, ENTRIES);
      load_indices(lane, 0, CHUNKS);
    end
    wait_loads();
  endtask

  // ==========================================================================
  // index_during_pass
  // ==========================================================================
  // Index writes of lane 0 into words that its running pass does not read.
  // They meet the walker's reads, which win the macro, so some must wait,
  // and every one must land: a second pass over those words requests the
  // new columns.
  task automatic test_index_during_pass();
    int  ends [L];
    int  late;
    bit  stream_done;
    start_up();

    ends = '{default: 0};
    ends[0] = 256;
    random_list(0, 256, 256);
    forget_requests();
    credit_log.delete();
    credit_log_on = 1'b1;
    stream_done   = 1'b0;
    fork
      begin
        load_indices(0, 32, 32);
        stream_done = 1'b1;
      end
    join_none
    start_pass(ends);
    wait_pass_end("pass over words 0 to 63");
    wait (stream_done);
    wait_loads();
    credit_log_on = 1'b0;

    // Back-to-back chunks retire one every two cycles unless a read holds them
    late = 0;
    for (int i = 1; i < credit_log.size(); i++) if (credit_log[i] - credit_log[i - 1] > 2) late++;
    $display("index writes during the pass: %0d chunks, %0d credits late, %0d requests", credit_log.size(), late,
             request_count[0]);
    if (late == 0) fail("no index write was held back by a read of the lane");
    for (int k = 0; k < 256 && k < request_log[0].size(); k++)
      if (request_log[0][k] !== {1'b0, column_list[0][k]})
        fail($sformatf("first pass, entry %0d: column %h, expected %h", k, request_log[0][k], column_list[0][k]));

    ends[0] = 512;
    forget_requests();
    start_pass(ends);
    wait_pass_end("pass over words 0 to 127");
    if (request_count[0] != 512) fail($sformatf("second pass: %0d requests, expected 512", request_count[0]));
    for (int k = 0; k < 512 && k < request_log[0].size(); k++)
      if (request_log[0][k] !== {1'b0, column_list[0][k]})
        fail($sformatf("second pass, entry %0d: column %h, expected %h from the %s list", k, request_log[0][k],
                       column_list[0][k], (k < 256) ? "first" : "rewritten"));
  endtask

  // ==========================================================================
  // index_after_last
  // ==========================================================================
  // The last lane runs a full list of 1,024 entries while its index memory
  // takes a stream of writes of the same list. The walker fetches two words
  // ahead, so word 255, the last one, is read after entry 1,015. From entry
  // 1,020 on every write is taken in its first cycle, and the credits come
  // back exactly two cycles apart.
  localparam int STREAM_FROM  = ENTRIES - 24;
  localparam int STREAM_AFTER = 30;

  task automatic test_index_after_last();
    int     ends [L];
    int     chunk;
    longint quiet;
    longint last;
    int     checked;
    start_up();

    ends = '{default: 0};
    ends[L - 1] = ENTRIES;
    forget_requests();
    credit_log.delete();
    fork
      begin
        wait (request_count[L - 1] >= STREAM_FROM);
        step();
        credit_log_on = 1'b1;
        chunk = 0;
        while (request_count[L - 1] < ENTRIES || clk_cycle < request_cycle[L - 1][$] + STREAM_AFTER) begin
          send_chunk(1'b0, L - 1, chunk, index_chunk(L - 1, chunk));
          chunk = (chunk + 1) % CHUNKS;
        end
        wait_loads();
        credit_log_on = 1'b0;
      end
    join_none
    start_pass(ends);
    wait_pass_end("full list in the last lane");
    wait (!credit_log_on && request_count[L - 1] >= ENTRIES);
    if (request_count[L - 1] != ENTRIES)
      fail($sformatf("lane %0d: %0d requests, expected %0d", L - 1, request_count[L - 1], ENTRIES));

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
  endtask

  // ==========================================================================
  // pass_after_reset
  // ==========================================================================
  // A pass with no rows ends a fixed number of cycles after its start. The
  // reset comes while lane 0 takes a response in every cycle, and the next
  // pass starts in the first cycle in which the tile takes inputs again,
  // two edges after rst_n rises. It must end as many cycles after its start
  // as a pass long after any reset.
  task automatic empty_pass_latency(output longint latency);
    int     ends [L];
    longint start;
    ends  = '{default: 0};
    start = clk_cycle;
    start_pass(ends);
    wait_pass_end("pass with no rows");
    latency = pass_end_cycle[0] - start;
  endtask

  task automatic test_pass_after_reset();
    int     ends [L];
    longint reference;
    longint latency;
    start_up();

    empty_pass_latency(reference);
    $display("pass with no rows: stat_pass_end of lane 0 %0d cycles after the start", reference);

    ends = '{default: ENTRIES};
    forget_requests();
    start_pass(ends);
    wait (request_count[0] >= 200);
    step();
    pulse_reset();
    step(2);
    empty_pass_latency(latency);
    $display("pass with no rows in the first cycle after the reset: %0d cycles", latency);
    if (latency != reference)
      fail($sformatf("a pass started in the first cycle after the reset ended after %0d cycles, not %0d", latency,
                     reference));

    step(50);
    empty_pass_latency(latency);
    if (latency != reference) fail($sformatf("a later pass with no rows ended after %0d cycles, not %0d", latency, reference));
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
