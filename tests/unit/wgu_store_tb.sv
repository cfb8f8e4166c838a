// ============================================================================
// wgu_store_tb.sv
// Self-checking testbench of the store partition
// ============================================================================

module wgu_store_tb;

  import wgu_pkg::*;

  // Limits of the specification
  localparam int RESET_CYCLES    = 64;
  localparam int RELEASE_WAIT    = 8;
  localparam int FREE_LATENCY    = 5;
  localparam int PASS_REQUESTS   = 1024;
  localparam int PASS_LIMIT      = 1400;

  localparam int BANKS           = 16;
  localparam int BEATS           = 512;
  localparam int WORDS           = 4096;
  localparam int MOST_ERRORS     = 20;
  localparam int WATCHDOG_CYCLES = 40000;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic                     clk;
  logic                     rst_n;
  logic [3:0]               scan_out;
  logic                     load_valid;
  logic [9:0]               load_addr;
  logic [511:0]             load_data;
  logic                     load_credit;
  logic                     load_idle;
  logic [NLANES-1:0]        col_req_valid;
  logic [NLANES-1:0][11:0]  col_req_addr;
  logic [NLANES-1:0]        col_req_credit;
  logic [NLANES-1:0]        col_rsp_valid;
  logic [NLANES-1:0][127:0] col_rsp_data;
  logic                     grant_failed;

  wgu_store dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .load_valid     (load_valid),
    .load_addr      (load_addr),
    .load_data      (load_data),
    .load_credit    (load_credit),
    .load_idle      (load_idle),
    .col_req_valid  (col_req_valid),
    .col_req_addr   (col_req_addr),
    .col_req_credit (col_req_credit),
    .col_rsp_valid  (col_rsp_valid),
    .col_rsp_data   (col_rsp_data)
  );

  wgu_store_grant_check u_grant_check (
    .clk           (clk),
    .rst_n         (rst_n),
    .load_valid    (load_valid),
    .load_addr     (load_addr),
    .load_data     (load_data),
    .load_credit   (load_credit),
    .col_req_valid (col_req_valid),
    .col_req_addr  (col_req_addr),
    .col_rsp_valid (col_rsp_valid),
    .col_rsp_data  (col_rsp_data),
    .failed        (grant_failed)
  );

  // ==========================================================================
  // Run settings and verdict
  // ==========================================================================
  string  test_name;
  int     seed;
  real    clk_period;
  int     errors;
  int     requests_sent;
  int     responses_seen;
  int     unchecked;
  int     beats_sent;
  int     worst_latency;
  int     recent_worst;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.3f ns %s: %s", $realtime, test_name, message);
  endtask

  task automatic finish_run();
    if (unchecked != 0) fail($sformatf("%0d responses carried words with no defined value", unchecked));
    $display("%s: %0d errors, %0d requests, %0d responses, %0d load beats, worst latency %0d, %0d clk cycles",
             test_name, errors, requests_sent, responses_seen, beats_sent, worst_latency, edge_count);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s with %0d errors", test_name, errors);
    $finish;
  endtask

  // The grant checker reports its own first difference and stops
  task automatic watch_verdict();
    fork
      begin
        #0.05;
        wait (errors >= MOST_ERRORS);
        finish_run();
      end
      begin
        #0.05;
        wait (grant_failed === 1'b1);
        errors++;
        finish_run();
      end
      begin
        fork
          repeat (WATCHDOG_CYCLES) @(posedge clk);
          #(2.0 * WATCHDOG_CYCLES * clk_period);
        join_any
        fail($sformatf("watchdog: the run passed %0d clk cycles", WATCHDOG_CYCLES));
        finish_run();
      end
    join_none
  endtask

  // ==========================================================================
  // Clock
  // ==========================================================================
  // Started by an event, because gate-level runs fill every variable that
  // has no initial value with random bits
  event start_clock;

  initial begin
    clk = 1'b0;
    @(start_clock);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Inputs change a tenth of a period after the edge, as from a register
  function automatic real hold();
    return clk_period * 0.1;
  endfunction

  // ==========================================================================
  // Reference state
  // ==========================================================================
  // Word {f, c} holds column c of buffer f, as col_req_addr names it. A word
  // is stable once every load credit has come back after its last write.
  logic [127:0] word_data    [WORDS];
  bit           word_defined [WORDS];
  bit           word_stable  [WORDS];

  typedef struct packed {
    logic [11:0]  address;
    logic [127:0] data;
    logic         checked;
    logic [31:0]  sent;
  } request_t;

  longint       edge_count;
  int           reset_edges;
  int           released_cycles;

  // Load port
  int           load_credits;
  int           load_stalls;
  int           idle_low_edges;
  logic [9:0]   load_queue  [$];
  logic [9:0]   open_beats  [$];
  longint       uncredited  [$];
  longint       last_credit_edge;
  longint       last_beat_edge;
  int           credits_seen;
  int           credits_owed;
  longint       owed_deadline;

  // Lanes
  request_t     in_flight    [NLANES][$];
  longint       credit_edges [NLANES][$];
  int           lane_credits [NLANES];
  int           lane_stalls  [NLANES];
  longint       last_response_edge;

  // Bank held busy by reads while loads wait for it
  int           hot_bank;
  bit           hot_response [longint];
  longint       credit_log   [$];

  function automatic logic [11:0] word_address(input int buffer, input int bank, input int row);
    return {1'(buffer), 7'(row), 4'(bank)};
  endfunction

  function automatic logic [9:0] beat_of(input logic [11:0] address);
    return address[11:2];
  endfunction

  function automatic logic [511:0] random_beat();
    logic [511:0] data;
    for (int w = 0; w < 16; w++) data[32*w +: 32] = $urandom;
    return data;
  endfunction

  function automatic void clear_state();
    errors             = 0;
    requests_sent      = 0;
    responses_seen     = 0;
    unchecked          = 0;
    beats_sent         = 0;
    worst_latency      = 0;
    recent_worst       = 0;
    edge_count         = 0;
    reset_edges        = 0;
    released_cycles    = 0;
    load_credits       = STORE_LOAD_CREDITS;
    load_stalls        = 0;
    idle_low_edges     = 0;
    last_credit_edge   = 0;
    credits_seen       = 0;
    credits_owed       = 0;
    owed_deadline      = 0;
    last_beat_edge     = 0;
    last_response_edge = 0;
    hot_bank           = -1;
    for (int word = 0; word < WORDS; word++) begin
      word_data[word]    = '0;
      word_defined[word] = 1'b0;
      word_stable[word]  = 1'b0;
    end
    for (int l = 0; l < NLANES; l++) begin
      lane_credits[l] = COL_QUEUE_DEPTH;
      lane_stalls[l]  = 0;
    end
  endfunction

  // ==========================================================================
  // Pin monitor
  // ==========================================================================
  // Words of beats whose credits had not all come back are undefined after
  // a reset, and requests in the store are dropped
  function automatic void abandon_traffic();
    foreach (open_beats[index]) begin
      for (int j = 0; j < 4; j++) begin
        word_defined[{open_beats[index], 2'(j)}] = 1'b0;
        word_stable[{open_beats[index], 2'(j)}]  = 1'b0;
      end
    end
    open_beats.delete();
    uncredited.delete();
    load_credits = STORE_LOAD_CREDITS;
    credits_owed = credits_seen;
    for (int l = 0; l < NLANES; l++) begin
      in_flight[l].delete();
      credit_edges[l].delete();
      lane_credits[l] = COL_QUEUE_DEPTH;
    end
  endfunction

  task automatic check_reset_outputs();
    if (col_rsp_valid !== '0) fail("col_rsp_valid is not low during rst_n");
    if (col_req_credit !== '0) fail("col_req_credit is not low during rst_n");
    if (load_credit !== 1'b0) fail("load_credit is not low during rst_n");
    if (load_idle !== 1'b1) fail("load_idle is not high during rst_n");
  endtask

  // Load credits
  task automatic take_load_credit();
    if (load_credit === 1'b1) begin
      if (uncredited.size() == 0) begin
        fail("load credit with no beat outstanding");
      end else begin
        void'(uncredited.pop_front());
        load_credits++;
        credits_seen++;
        last_credit_edge = edge_count;
        if (hot_bank >= 0) credit_log.push_back(edge_count);
      end
    end else if (load_credit !== 1'b0) begin
      fail("load_credit is unknown");
    end

    if (uncredited.size() == 0 && open_beats.size() != 0) begin
      foreach (open_beats[index]) begin
        for (int j = 0; j < 4; j++) word_stable[{open_beats[index], 2'(j)}] = 1'b1;
      end
      open_beats.delete();
    end
  endtask

  // Both pin registers lie between a beat and load_idle, so a beat driven
  // at edge n shows as a queued write from edge n+3. Beats that finish in
  // one cycle share the single credit pin, so when load_idle rises the
  // credits still owed for them come one a cycle.
  task automatic check_load_idle();
    int owed;
    if (load_idle === 1'b1) begin
      owed = 0;
      foreach (uncredited[index]) if (uncredited[index] <= edge_count - 3) owed++;
      if (credits_seen + owed > credits_owed) begin
        credits_owed  = credits_seen + owed;
        owed_deadline = edge_count + owed;
      end
    end else if (load_idle === 1'b0) begin
      idle_low_edges++;
      if (uncredited.size() == 0 && last_credit_edge <= edge_count - 2 && last_beat_edge <= edge_count - 3)
        fail("load_idle is low with every load credit back");
    end else begin
      fail("load_idle is unknown");
    end

    if (credits_seen < credits_owed && edge_count >= owed_deadline) begin
      fail($sformatf("load_idle was high, but %0d load credits had not come back by edge %0d", credits_owed - credits_seen,
                     edge_count));
      credits_owed = credits_seen;
    end
  endtask

  // Column credits
  task automatic take_column_credit(input int lane);
    if (col_req_credit[lane] === 1'b1) begin
      if (lane_credits[lane] == COL_QUEUE_DEPTH) fail($sformatf("lane %0d gets a column credit above %0d", lane, COL_QUEUE_DEPTH));
      else lane_credits[lane]++;
      credit_edges[lane].push_back(edge_count);
    end else if (col_req_credit[lane] !== 1'b0) begin
      fail($sformatf("lane %0d column credit is unknown", lane));
    end
  endtask

  // A request leaves its queue at its grant, so its credit comes at most two
  // cycles ahead of its response and never after it
  task automatic take_response(input int lane);
    request_t entry;
    int       latency;
    longint   credit;

    if (col_rsp_valid[lane] === 1'b1) begin
      if (in_flight[lane].size() == 0) begin
        fail($sformatf("lane %0d has a response with no request", lane));
        return;
      end
      entry   = in_flight[lane].pop_front();
      latency = int'(edge_count - longint'(entry.sent));
      if (latency < FREE_LATENCY)
        fail($sformatf("lane %0d column %03h answered %0d cycles after its request", lane, entry.address, latency));
      if (latency > worst_latency) worst_latency = latency;
      if (latency > recent_worst) recent_worst = latency;

      if (!entry.checked) unchecked++;
      else if (col_rsp_data[lane] !== entry.data)
        fail($sformatf("lane %0d column %03h holds %h, expected %h", lane, entry.address, col_rsp_data[lane], entry.data));

      if (credit_edges[lane].size() == 0) begin
        fail($sformatf("lane %0d response for column %03h comes before its credit", lane, entry.address));
      end else begin
        credit = credit_edges[lane].pop_front();
        if (edge_count - credit > 2)
          fail($sformatf("lane %0d credit came %0d cycles before its response", lane, edge_count - credit));
      end

      responses_seen++;
      last_response_edge = edge_count;
      if (hot_bank >= 0 && entry.address[3:0] == 4'(hot_bank)) hot_response[edge_count] = 1'b1;
    end else if (col_rsp_valid[lane] !== 1'b0) begin
      fail($sformatf("lane %0d response valid is unknown", lane));
    end

    if (credit_edges[lane].size() != 0 && credit_edges[lane][0] < edge_count - 2) begin
      fail($sformatf("lane %0d credit at edge %0d has no response", lane, credit_edges[lane][0]));
      credit_edges[lane].delete();
    end
  endtask

  always @(posedge clk) begin
    edge_count++;
    if (rst_n !== 1'b1) begin
      reset_edges++;
      abandon_traffic();
      if (reset_edges >= 2) check_reset_outputs();
    end else begin
      reset_edges = 0;
      take_load_credit();
      check_load_idle();
      for (int l = 0; l < NLANES; l++) begin
        take_column_credit(l);
        take_response(l);
      end
    end
  end

  // ==========================================================================
  // Cycle driver
  // ==========================================================================
  // A scheduled reset and the queued load beats are applied a twentieth of a
  // period after each edge, and the lanes are driven at a tenth, so that
  // they see the reset of their own cycle. Beats and requests offered during
  // a reset must be dropped.
  longint reset_start;
  bit     offers_in_reset;
  bit     manual_reset;

  task automatic drive_reset();
    if (edge_count == reset_start) rst_n = 1'b0;
    if (edge_count == reset_start + RESET_CYCLES) rst_n = 1'b1;
    released_cycles = (rst_n === 1'b1) ? released_cycles + 1 : 0;
  endtask

  task automatic send_beat(input logic [9:0] beat);
    logic [511:0] data;
    logic [11:0]  address;
    request_t     entry;

    data       = random_beat();
    load_valid = 1'b1;
    load_addr  = beat;
    load_data  = data;
    load_credits--;
    beats_sent++;
    for (int j = 0; j < 4; j++) begin
      address               = {beat, 2'(j)};
      word_data[address]    = data[128*j +: 128];
      word_defined[address] = 1'b1;
      word_stable[address]  = 1'b0;

      // A request already in the store may see either value
      for (int l = 0; l < NLANES; l++) begin
        foreach (in_flight[l][index]) begin
          if (in_flight[l][index].address == address) begin
            entry               = in_flight[l][index];
            entry.checked       = 1'b0;
            in_flight[l][index] = entry;
          end
        end
      end
    end
    open_beats.push_back(beat);
    uncredited.push_back(edge_count);
    last_beat_edge = edge_count;
  endtask

  task automatic drive_load();
    load_valid = 1'b0;
    if (rst_n !== 1'b1) begin
      if (offers_in_reset) begin
        load_valid = 1'($urandom_range(1));
        load_addr  = 10'($urandom);
        load_data  = random_beat();
      end
    end else if (released_cycles > RELEASE_WAIT && load_queue.size() != 0) begin
      if (load_credits > 0) send_beat(load_queue.pop_front());
      else load_stalls++;
    end
  endtask

  always @(posedge clk) begin
    #(hold() / 2.0);
    if (!manual_reset) drive_reset();
    drive_load();
  end

  task automatic next_cycle(input int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      #(hold());
      col_req_valid = '0;
    end
  endtask

  // ==========================================================================
  // Lanes
  // ==========================================================================
  // The top sends nothing to a partition until 8 cycles after its reset
  // ends, so the lanes and the load port keep to that
  function automatic bit lane_ready(input int lane);
    return rst_n === 1'b1 && released_cycles > RELEASE_WAIT && lane_credits[lane] > 0;
  endfunction

  // Called at a drive point
  task automatic request(input int lane, input logic [11:0] address);
    request_t entry;
    col_req_valid[lane] = 1'b1;
    col_req_addr[lane]  = address;
    if (rst_n !== 1'b1) return;
    if (!lane_ready(lane)) begin
      fail($sformatf("lane %0d has no credit for a directed request", lane));
      col_req_valid[lane] = 1'b0;
      return;
    end
    lane_credits[lane]--;
    entry.address = address;
    entry.data    = word_data[address];
    entry.checked = word_defined[address] && word_stable[address];
    entry.sent    = 32'(edge_count);
    in_flight[lane].push_back(entry);
    requests_sent++;
  endtask

  task automatic request_column(input int lane, input int buffer, input int bank, input int row);
    request(lane, word_address(buffer, bank, row));
  endtask

  // A request if the lane has a credit, else a stall of the lane
  task automatic offer(input int lane, input logic [11:0] address);
    if (lane_ready(lane)) request(lane, address);
    else lane_stalls[lane]++;
  endtask

  function automatic int random_bank(input logic [BANKS-1:0] banks);
    int bank;
    do bank = $urandom_range(BANKS - 1); while (!banks[bank]);
    return bank;
  endfunction

  function automatic logic [BANKS-1:0] some_banks(input int count);
    logic [BANKS-1:0] banks;
    banks = '0;
    while ($countones(banks) < count) banks[$urandom_range(BANKS - 1)] = 1'b1;
    return banks;
  endfunction

  // Each lane offers a request with the given chance in percent. With shared
  // set, every lane that offers one in a cycle picks the same bank.
  task automatic traffic(input int cycles, input int chance, input logic [BANKS-1:0] banks, input int buffer,
                         input bit shared = 1'b0);
    int bank;
    for (int c = 0; c < cycles; c++) begin
      bank = random_bank(banks);
      for (int l = 0; l < NLANES; l++) begin
        if ($urandom_range(99) < chance && (rst_n !== 1'b1 || lane_ready(l)))
          request_column(l, buffer, shared ? bank : random_bank(banks), $urandom);
      end
      next_cycle();
    end
  endtask

  // ==========================================================================
  // Waits
  // ==========================================================================
  task automatic wait_loads();
    longint limit;
    limit = edge_count + 4 * BEATS + 400;
    while ((load_queue.size() != 0 || load_credits != STORE_LOAD_CREDITS || load_idle !== 1'b1) && edge_count < limit)
      next_cycle();
    if (edge_count >= limit) fail("load credits did not return");
  endtask

  // Every credit and response back, and time for the grant checker to judge
  // the last responses
  task automatic wait_lanes();
    longint limit;
    bit     busy;
    limit = edge_count + 200;
    do begin
      busy = 1'b0;
      for (int l = 0; l < NLANES; l++) busy |= lane_credits[l] != COL_QUEUE_DEPTH || in_flight[l].size() != 0;
      if (busy) next_cycle();
    end while (busy && edge_count < limit);
    if (busy) fail("column credits or responses did not return");
    next_cycle(4);
  endtask

  task automatic queue_buffer(input int buffer);
    for (int beat = 0; beat < BEATS; beat++) load_queue.push_back({1'(buffer), 9'(beat)});
  endtask

  // Beats that a reset cut short are written again
  task automatic repair_buffer(input int buffer);
    for (int beat = 0; beat < BEATS; beat++) begin
      for (int j = 0; j < 4; j++) begin
        if (!word_defined[{1'(buffer), 9'(beat), 2'(j)}]) begin
          load_queue.push_back({1'(buffer), 9'(beat)});
          break;
        end
      end
    end
    wait_loads();
  endtask

  // Reads every given word once, spread over the lanes at full rate
  task automatic read_words(input logic [11:0] words [$]);
    int lane;
    lane = $urandom_range(NLANES - 1);
    while (words.size() != 0) begin
      for (int l = 0; l < NLANES && words.size() != 0; l++) begin
        lane = (lane + 1) % NLANES;
        if (lane_ready(lane)) request(lane, words.pop_front());
      end
      next_cycle();
    end
    wait_lanes();
  endtask

  // ==========================================================================
  // Common setup
  // ==========================================================================
  // rst_n falls before the first edge and rises at edge 65, so that it is
  // held for its minimum in time as well as in edges
  task automatic start_up(input bit [1:0] buffers);
    load_valid      = 1'b0;
    load_addr       = '0;
    load_data       = '0;
    col_req_valid   = '0;
    col_req_addr    = '0;
    reset_start     = 1;
    offers_in_reset = 1'b1;
    manual_reset    = 1'b0;

    #0.1;
    rst_n = 1'b0;
    -> start_clock;
    next_cycle(1 + RESET_CYCLES + RELEASE_WAIT);

    // Buffers in full, a random word in every column
    for (int buffer = 0; buffer < 2; buffer++) if (buffers[buffer]) queue_buffer(buffer);
    wait_loads();
  endtask

  // ==========================================================================
  // workload
  // ==========================================================================
  // Each lane asks for 1,024 random columns of one buffer at 0.75 a cycle,
  // with a lane that lost cycles to its credits catching up at one a cycle.
  // The other buffer's 512 beats are offered without gaps from the start, and
  // the last of them must be sent before the pass ends.
  task automatic run_pass(input int buffer, output int cycles);
    int     issued [NLANES];
    int     phase  [NLANES];
    longint first_edge;
    int     t;
    bit     busy;

    for (int l = 0; l < NLANES; l++) begin
      issued[l] = 0;
      phase[l]  = $urandom_range(3);
    end
    queue_buffer(1 - buffer);
    first_edge = edge_count;

    t = 0;
    forever begin
      busy = 1'b0;
      for (int l = 0; l < NLANES; l++) begin
        if (issued[l] < PASS_REQUESTS) begin
          busy = 1'b1;
          if (issued[l] < (3 * (t + 1) + phase[l]) / 4 && lane_ready(l)) begin
            request_column(l, buffer, $urandom, $urandom);
            issued[l]++;
          end
        end
      end
      if (!busy) break;
      next_cycle();
      t++;
    end
    wait_lanes();

    cycles = int'(last_response_edge - first_edge);
    $display("%s: pass on buffer %0d took %0d cycles, its loads ended %0d cycles before it", test_name, buffer,
             cycles, last_response_edge - last_beat_edge);
    if (cycles > PASS_LIMIT) fail($sformatf("pass on buffer %0d took %0d cycles, over %0d", buffer, cycles, PASS_LIMIT));
    if (load_queue.size() != 0 || last_beat_edge > last_response_edge)
      fail($sformatf("the other buffer's beats were not all sent before the pass on buffer %0d ended", buffer));
    wait_loads();
  endtask

  task automatic test_workload();
    int cycles;
    int longest;
    start_up(2'b01);
    longest = 0;
    for (int buffer = 0; buffer < 2; buffer++) begin
      run_pass(buffer, cycles);
      if (cycles > longest) longest = cycles;
    end
    $display("FIGURE pass_cycles %0d", longest);
  endtask

  // ==========================================================================
  // loads_backpressure
  // ==========================================================================
  // For each bank, every lane keeps reading buffer 0 there while ten beats
  // of buffer 1 go to the bank's group of four, one word three times. Reads
  // go first, so no write reaches the bank, and no credit comes back, while
  // it reads in every cycle. The top's six credits run out and hold the rest.
  task automatic hold_bank(input int bank);
    longint      start;
    longint      first_credit;
    bit          gap;
    logic [9:0]  beat;
    logic [9:0]  repeated;
    logic [11:0] words [$];

    hot_bank = bank;
    hot_response.delete();
    credit_log.delete();
    repeated = {1'b1, 7'($urandom), 2'(bank / 4)};

    for (int c = 0; c < 48; c++) begin
      for (int l = 0; l < NLANES; l++) offer(l, word_address(0, bank, $urandom));
      if (c == 8) begin
        start = edge_count;
        for (int i = 0; i < 10; i++) begin
          beat = (i % 4 == 0) ? repeated : {1'b1, 7'($urandom), 2'(bank / 4)};
          load_queue.push_back(beat);
          for (int j = 0; j < 4; j++) words.push_back({beat, 2'(j)});
        end
      end
      next_cycle();
    end
    wait_lanes();
    wait_loads();
    hot_bank = -1;

    if (credit_log.size() == 0) begin
      fail($sformatf("bank %0d: no load credit came back", bank));
    end else begin
      first_credit = credit_log[0];
      gap          = 1'b0;
      for (longint e = start + 4; e <= first_credit + 2; e++) gap |= !hot_response.exists(e);
      if (!gap) fail($sformatf("bank %0d: a load credit came at edge %0d while the bank read in every cycle", bank, first_credit));
    end

    read_words(words);
  endtask

  task automatic test_loads_backpressure();
    logic [11:0] words [$];
    start_up(2'b01);

    // Beats back to back into buffer 1 alone, then in random order
    queue_buffer(1);
    wait_loads();
    for (int i = 0; i < 64; i++) load_queue.push_back({1'b1, 9'($urandom)});
    wait_loads();
    if (idle_low_edges == 0) fail("load_idle never fell");

    for (int bank = 0; bank < BANKS; bank++) hold_bank(bank);
    if (load_stalls == 0) fail("no beat was held back by the load credits");

    // Every word of buffer 1
    for (int word = 0; word < WORDS / 2; word++) words.push_back(12'(WORDS / 2 + word));
    read_words(words);
  endtask

  // ==========================================================================
  // collisions
  // ==========================================================================
  // Colliding lanes at every bank, each response checked for its cycle and
  // data: all lanes at once, random sets, pairs on every bank in the same
  // cycle, and lanes on distinct banks, which must answer in five cycles
  task automatic test_collisions();
    int               bank;
    logic [NLANES-1:0] lanes;
    start_up(2'b11);

    for (int round = 0; round < 2; round++) begin
      for (bank = 0; bank < BANKS; bank++) begin
        repeat (2 + $urandom_range(1)) begin
          for (int l = 0; l < NLANES; l++) request_column(l, $urandom_range(1), bank, $urandom);
          next_cycle();
        end
        wait_lanes();
      end
    end

    for (int round = 0; round < 4; round++) begin
      for (int r = 0; r < BANKS; r++) begin
        for (int l = 0; l < NLANES; l++) request_column(l, round % 2, (r + l) % BANKS, $urandom);
        next_cycle();
        if (r % 4 == 3) wait_lanes();
      end
    end

    // Lanes in pairs on random banks, eight cycles in a row
    for (int round = 0; round < 2 * BANKS; round++) begin
      for (int c = 0; c < COL_QUEUE_DEPTH; c++) begin
        for (int l = 0; l < NLANES; l += 2) begin
          bank = $urandom_range(BANKS - 1);
          request_column(l, $urandom_range(1), bank, $urandom);
          if (l + 1 < NLANES) request_column(l + 1, $urandom_range(1), bank, $urandom);
        end
        next_cycle();
      end
      wait_lanes();
    end

    for (int round = 0; round < 4 * BANKS; round++) begin
      bank  = round % BANKS;
      lanes = NLANES'($urandom);
      for (int l = 0; l < NLANES; l++) if (lanes[l]) request_column(l, $urandom_range(1), bank, $urandom);
      next_cycle(1 + $urandom_range(3));
      if (round % 8 == 7) wait_lanes();
    end
    wait_lanes();
  endtask

  // ==========================================================================
  // ties
  // ==========================================================================
  // Requests that enter together go in round-robin order from the lane after
  // the bank's last winner, and an older request goes ahead of one that
  // enters later whatever the rotation says
  task automatic test_ties();
    int bank;
    int other;
    int primer;
    start_up(2'b11);

    // Every pair of lanes tied at every bank, after each lane as last winner
    for (bank = 0; bank < BANKS; bank++) begin
      for (primer = 0; primer < NLANES; primer++) begin
        for (int first = 0; first < NLANES; first++) begin
          for (int second = first + 1; second < NLANES; second++) begin
            request_column(primer, 0, bank, $urandom);
            next_cycle(2);
            request_column(first, 0, bank, $urandom);
            request_column(second, 0, bank, $urandom);
            next_cycle(3);
          end
        end
      end
      wait_lanes();
    end

    // For each ordered pair of lanes and each third lane: the third wins a
    // tie against the second at a bank, while the first is granted at
    // another bank and sends its next request to the bank one cycle later.
    // The second lane's waiting request is older and must go first, whatever
    // the rotation left by the third. A lone request of the lane before the
    // third sets the bank's rotation beforehand.
    for (int first = 0; first < NLANES; first++) begin
      for (int second = 0; second < NLANES; second++) begin
        for (int third = 0; third < NLANES; third++) begin
          if (first == second || third == first || third == second) continue;
          primer = (third + NLANES - 1) % NLANES;
          bank   = $urandom_range(BANKS - 1);
          other  = (bank + 1 + $urandom_range(BANKS - 2)) % BANKS;

          request_column(primer, 0, bank, $urandom);
          next_cycle();
          wait_lanes();

          request_column(third, 0, bank, $urandom);
          request_column(second, 0, bank, $urandom);
          request_column(first, 0, other, $urandom);
          next_cycle();
          request_column(first, 0, bank, $urandom);
          next_cycle();
          wait_lanes();
        end
      end
    end

    // Each lane spends all its credits back to back on two banks, started a
    // cycle apart
    for (int round = 0; round < 4; round++) begin
      bank  = $urandom_range(BANKS - 1);
      other = $urandom_range(BANKS - 1);
      for (int c = 0; c < COL_QUEUE_DEPTH + NLANES; c++) begin
        for (int l = 0; l < NLANES; l++) begin
          if (c >= l && lane_ready(l)) request_column(l, round % 2, $urandom_range(1) ? bank : other, $urandom);
        end
        next_cycle();
      end
      wait_lanes();
    end
  endtask

  // ==========================================================================
  // random
  // ==========================================================================
  // Random columns from every lane while the other buffer loads behind them:
  // uniform over the banks, back to back on a few hot banks until the
  // credits run out, and in bursts where every lane picks the same bank
  task automatic mixed_traffic(input int buffer);
    traffic(1000, 75, '1, buffer);
    repeat (6) traffic(100, 100, some_banks(1 + $urandom_range(2)), buffer);
    repeat (6) traffic(50, 30 + $urandom_range(70), some_banks(1 + $urandom_range(3)), buffer, 1'b1);
    repeat (4) begin
      traffic(40, 100, some_banks(1), buffer);
      next_cycle($urandom_range(20));
    end
  endtask

  task automatic test_random();
    start_up(2'b11);
    for (int round = 0; round < 2; round++) begin
      for (int beat = 0; beat < BEATS; beat++) load_queue.push_back({1'(1 - round % 2), 9'($urandom)});
      mixed_traffic(round % 2);
      wait_lanes();
      wait_loads();
    end
  endtask

  // ==========================================================================
  // reset_in_traffic
  // ==========================================================================
  // rst_n is held for its minimum at a random point of the traffic, with
  // loads in flight, while the lanes and the load port keep offering
  // transfers that the store must drop. Every lane and the load port then
  // start in the first cycle allowed after the reset, with full credits.
  task automatic first_cycle_after_reset(input int buffer);
    while (rst_n !== 1'b1 || released_cycles < RELEASE_WAIT) next_cycle();
    for (int beat = 0; beat < COL_QUEUE_DEPTH; beat++) load_queue.push_front({1'(1 - buffer), 9'($urandom)});
    for (int c = 0; c < COL_QUEUE_DEPTH; c++) begin
      next_cycle();
      for (int l = 0; l < NLANES; l++) request_column(l, buffer, $urandom, $urandom);
    end
    next_cycle();
  endtask

  task automatic test_reset_in_traffic();
    int               buffer;
    logic [BANKS-1:0] hot;
    bit               shared;
    start_up(2'b11);
    for (int round = 0; round < 8; round++) begin
      buffer = round % 2;
      hot    = some_banks(1 + $urandom_range(2));
      shared = 1'($urandom_range(1));
      for (int beat = 0; beat < BEATS / 4; beat++) load_queue.push_back({1'(1 - buffer), 9'($urandom)});
      reset_start = edge_count + 20 + $urandom_range(300);
      while (edge_count < reset_start + RESET_CYCLES - 2) begin
        if ((edge_count / 50) % 2 == 0) traffic(1, 75, '1, buffer);
        else traffic(1, 100, hot, buffer, shared);
      end
      first_cycle_after_reset(buffer);
      traffic(100, 100, some_banks(2), buffer);
      wait_lanes();
      wait_loads();
      repair_buffer(1 - buffer);
    end

    // The reset alone, from idle and with only loads in flight
    for (int round = 0; round < 4; round++) begin
      buffer = round % 2;
      if (round % 2 == 1) for (int beat = 0; beat < 16; beat++) load_queue.push_back({1'(1 - buffer), 9'($urandom)});
      reset_start = edge_count + 2 + $urandom_range(8);
      next_cycle(12);
      first_cycle_after_reset(buffer);
      wait_lanes();
      wait_loads();
      repair_buffer(1 - buffer);
    end
  endtask

  // ==========================================================================
  // reset_at_grant and reset_after_read
  // ==========================================================================
  // Lane 0 reads alone. Its address stays on col_req_addr after the request,
  // because an empty request queue steers the crossbar by the input
  // register, so col_rsp_data shows the data register of that bank in every
  // cycle. That value while col_rsp_valid is low is the only sign that the
  // register is clocked in reset and that a bank reads only for a grant.
  task automatic read_lane0(input logic [11:0] address, input string what);
    longint limit;
    int     seen;
    seen  = responses_seen;
    limit = edge_count + 40;
    request(0, address);
    next_cycle();
    while (responses_seen == seen && edge_count < limit) next_cycle();
    if (responses_seen == seen) fail($sformatf("%s: no response for column %03h", what, address));
  endtask

  // Checks col_rsp_data of lane 0 at every edge of a reset from the given
  // edge on, and for some cycles after it
  task automatic hold_reset_and_check(input logic [127:0] expected, input int first, input int after,
                                      input string what);
    int mismatches;
    mismatches   = 0;
    manual_reset = 1'b1;
    rst_n        = 1'b0;
    for (int cycle = 1; cycle <= RESET_CYCLES + after; cycle++) begin
      @(posedge clk);
      if (cycle >= first && col_rsp_data[0] !== expected) begin
        if (mismatches == 0)
          fail($sformatf("%s: col_rsp_data of lane 0 is %h at edge %0d of the reset, expected %h", what, col_rsp_data[0],
                         cycle, expected));
        mismatches++;
      end
      #(hold());
      if (cycle == RESET_CYCLES) rst_n = 1'b1;
      released_cycles = (rst_n === 1'b1) ? released_cycles + 1 : 0;
      col_req_valid = '0;
    end
    manual_reset = 1'b0;
    if (mismatches > 1) fail($sformatf("%s: %0d edges in all with other data", what, mismatches));
  endtask

  // For every bank, lane 0 reads word A and then asks for word B, and rst_n
  // is asserted in B's grant cycle. The bank's data register is clocked
  // throughout a reset, so B's data reaches col_rsp_data by the fifth edge.
  task automatic test_reset_at_grant();
    logic [11:0] first;
    logic [11:0] second;
    start_up(2'b01);
    reset_start     = -1;
    offers_in_reset = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      first  = word_address(0, bank, 1 + $urandom % 127);
      second = word_address(0, bank, 1 + $urandom % 127);
      while (word_data[second] === word_data[first]) second = word_address(0, bank, 1 + $urandom % 127);
      read_lane0(first, $sformatf("bank %0d, word A", bank));
      next_cycle(4);

      request(0, second);
      next_cycle();
      hold_reset_and_check(word_data[second], 5, 8, $sformatf("bank %0d, reset in the grant cycle of word B", bank));
      next_cycle(8);
    end
  endtask

  // For every bank, lane 0 reads word A, and six beats then write other
  // words of the bank. A reset with no traffic must leave A's data on
  // col_rsp_data. Word A lies below 64 and the beats write words from 64 up.
  task automatic test_reset_after_read();
    logic [11:0] address;
    start_up(2'b01);
    reset_start     = -1;
    offers_in_reset = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      address = word_address(0, bank, 1 + $urandom % 63);
      read_lane0(address, $sformatf("bank %0d, word A", bank));
      next_cycle(4);

      for (int i = 0; i < STORE_LOAD_CREDITS; i++) load_queue.push_back(beat_of(word_address(0, bank, 64 + $urandom % 64)));
      wait_loads();
      next_cycle(4);
      hold_reset_and_check(word_data[address], 5, 16, $sformatf("bank %0d, reset after loads", bank));
      next_cycle(8);
    end
  endtask

  // ==========================================================================
  // back_to_back
  // ==========================================================================
  task automatic test_back_to_back();
    int sent [NLANES];
    int bank;
    start_up(2'b11);

    // Every lane in every cycle on distinct banks, with the other buffer
    // loading back to back behind them. With no collision each lane must
    // keep at least the specified 0.75 requests a cycle.
    for (int l = 0; l < NLANES; l++) sent[l] = 0;
    queue_buffer(1);
    for (int c = 0; c < 400; c++) begin
      for (int l = 0; l < NLANES; l++) begin
        if (lane_ready(l)) begin
          request_column(l, 0, (c + 2 * l) % BANKS, $urandom);
          sent[l]++;
        end
      end
      next_cycle();
    end
    wait_lanes();
    wait_loads();
    for (int l = 0; l < NLANES; l++)
      if (4 * sent[l] < 3 * 400) fail($sformatf("lane %0d sent %0d requests in 400 cycles without a collision", l, sent[l]));

    // One lane at a time, one bank in every cycle, the same word twice
    for (int l = 0; l < NLANES; l++) begin
      bank = $urandom_range(BANKS - 1);
      for (int c = 0; c < 24; c++) begin
        if (lane_ready(l)) request_column(l, c % 2, bank, (c % 3 == 2) ? 5 : $urandom);
        next_cycle();
      end
      wait_lanes();
    end

    // Beats back to back while every lane hammers one bank of the other
    // buffer, and trains of requests with one-cycle gaps
    queue_buffer(0);
    for (int c = 0; c < 600; c++) begin
      bank = (c / 40) % BANKS;
      for (int l = 0; l < NLANES; l++) if ((c + l) % 3 != 0) offer(l, word_address(1, bank, $urandom));
      next_cycle();
    end
    wait_lanes();
    wait_loads();
    traffic(300, 100, '1, 0);
    wait_lanes();
  endtask

  // ==========================================================================
  // credit_limits
  // ==========================================================================
  task automatic test_credit_limits();
    int bank;
    int stalls;
    start_up(2'b01);

    // One lane spends its eight credits on a bank that the other lanes keep
    // busy, and sends each next request in the cycle its credit is seen
    for (int lane = 0; lane < NLANES; lane++) begin
      bank   = $urandom_range(BANKS - 1);
      stalls = lane_stalls[lane];
      for (int c = 0; c < 64; c++) begin
        for (int l = 0; l < NLANES; l++) offer(l, word_address(0, l == lane ? bank : (c < 24 ? bank : $urandom), $urandom));
        next_cycle();
      end
      wait_lanes();
      if (lane_stalls[lane] == stalls) fail($sformatf("lane %0d never ran out of credits", lane));
    end

    // All 64 credits spent on one bank within eight cycles, so the last
    // request waits nearly the longest time allowed
    for (bank = 0; bank < BANKS; bank++) begin
      recent_worst = 0;
      for (int c = 0; c < COL_QUEUE_DEPTH; c++) begin
        for (int l = 0; l < NLANES; l++) request_column(l, 0, bank, $urandom);
        next_cycle();
      end
      wait_lanes();
      if (recent_worst < NLANES * COL_QUEUE_DEPTH - COL_QUEUE_DEPTH)
        fail($sformatf("bank %0d: the longest wait was only %0d cycles", bank, recent_worst));
    end

    // A reset while 64 requests wait at one bank gives every lane its eight
    // credits back
    reset_start = edge_count + COL_QUEUE_DEPTH;
    for (int c = 0; c < COL_QUEUE_DEPTH; c++) begin
      for (int l = 0; l < NLANES; l++) request_column(l, 0, 3, $urandom);
      next_cycle();
    end
    first_cycle_after_reset(0);
    wait_lanes();
  endtask

  // ==========================================================================
  // rewrites
  // ==========================================================================
  // Parts of a buffer are written again between bursts of requests that read
  // them: in order, from the last beat down, at random with repeats, and one
  // bank group at a time. The first reads go out in the cycle in which the
  // last credit is seen.
  task automatic test_rewrites();
    int          buffer;
    int          count;
    int          group;
    logic [9:0]  beat;
    logic [11:0] words [$];
    start_up(2'b11);

    for (int round = 0; round < 16; round++) begin
      buffer = $urandom_range(1);
      group  = $urandom_range(3);
      count  = 16 + $urandom_range(48);
      words.delete();
      for (int i = 0; i < count; i++) begin
        case (round % 4)
          0:       beat = {1'(buffer), 9'(i)};
          1:       beat = {1'(buffer), 9'(BEATS - 1 - i)};
          2:       beat = {1'(buffer), 9'($urandom_range(15))};
          default: beat = {1'(buffer), 7'($urandom), 2'(group)};
        endcase
        load_queue.push_back(beat);
        for (int j = 0; j < 4; j++) words.push_back({beat, 2'(j)});
      end

      // Reads of the other buffer go on meanwhile
      while (load_queue.size() != 0 || load_credits != STORE_LOAD_CREDITS) begin
        for (int l = 0; l < NLANES; l++) if ($urandom_range(1) && lane_ready(l)) request_column(l, 1 - buffer, $urandom, $urandom);
        next_cycle();
      end
      words.shuffle();
      read_words(words);
      traffic(40, 75, '1, buffer);
      wait_lanes();
    end

    // One buffer written in full between bursts on each
    for (int round = 0; round < 2; round++) begin
      queue_buffer(round);
      wait_loads();
      traffic(200, 75, '1, round);
      wait_lanes();
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    clear_state();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.714;
    void'($urandom(seed));
    $display("%s: seed %0d, NLANES %0d, clk %0.3f ns", test_name, seed, NLANES, clk_period);
    watch_verdict();

    case (test_name)
      "workload":           test_workload();
      "loads_backpressure": test_loads_backpressure();
      "collisions":         test_collisions();
      "ties":               test_ties();
      "random":             test_random();
      "reset_in_traffic":   test_reset_in_traffic();
      "reset_at_grant":     test_reset_at_grant();
      "reset_after_read":   test_reset_after_read();
      "back_to_back":       test_back_to_back();
      "credit_limits":      test_credit_limits();
      "rewrites":           test_rewrites();
      default:              fail($sformatf("unknown test %s", test_name));
    endcase

    next_cycle(20);
    finish_run();
  end

endmodule
