// ============================================================================
// wgu_store_grant_tb.sv
// Bank grants of the store partition under colliding lanes
// ============================================================================

module wgu_store_grant_tb;

  import wgu_pkg::*;

  localparam int RESET_CYCLES = 64;
  localparam int RELEASE_WAIT = 8;
  localparam int BANKS        = 16;
  localparam int BEATS        = 512;
  localparam int MOST_ERRORS  = 20;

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
  longint clk_cycle;
  string  test_name;
  int     seed;
  real    clk_period;
  real    watchdog_us;
  int     errors;
  int     requests_sent;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.3f ns %s: %s", $realtime, test_name, message);
  endtask

  task automatic finish_run();
    $display("%s: %0d errors, %0d requests, %0d clk cycles", test_name, errors, requests_sent, clk_cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s with %0d errors", test_name, errors);
    $finish;
  endtask

  initial begin
    wait (errors >= MOST_ERRORS);
    finish_run();
  end

  // The checker reports its own first difference and stops
  initial begin
    wait (grant_failed === 1'b1);
    errors++;
    finish_run();
  end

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

  // ==========================================================================
  // Credits and outputs in reset
  // ==========================================================================
  int load_credits;
  int lane_credits [NLANES];
  int reset_edges;

  always @(posedge clk) begin
    reset_edges = (rst_n === 1'b1) ? 0 : reset_edges + 1;

    if (rst_n !== 1'b1) begin
      load_credits = STORE_LOAD_CREDITS;
      for (int l = 0; l < NLANES; l++) lane_credits[l] = COL_QUEUE_DEPTH;
    end else begin
      if (load_credit === 1'b1) load_credits++;
      for (int l = 0; l < NLANES; l++) begin
        if (col_req_credit[l] === 1'b1) begin
          if (lane_credits[l] == COL_QUEUE_DEPTH) fail($sformatf("lane %0d gets a column credit above %0d", l, COL_QUEUE_DEPTH));
          else lane_credits[l]++;
        end
      end
    end

    // The output registers clear at the first edge of a reset
    if (reset_edges >= 2) begin
      if (col_rsp_valid !== '0) fail("col_rsp_valid is not low during rst_n");
      if (col_req_credit !== '0) fail("col_req_credit is not low during rst_n");
      if (load_credit !== 1'b0) fail("load_credit is not low during rst_n");
    end
  end

  // ==========================================================================
  // Cycle driver
  // ==========================================================================
  // Every test advances time only through next_cycle, which applies the
  // scheduled resets and the queued load beats before the lanes are driven.
  longint       reset_start;
  int           released_cycles;
  int           junk_buffer;
  logic [9:0]   load_queue [$];

  function automatic logic [511:0] random_beat();
    logic [511:0] data;
    for (int w = 0; w < 16; w++) data[32*w +: 32] = $urandom;
    return data;
  endfunction

  task automatic drive_reset();
    if (clk_cycle == reset_start) rst_n = 1'b0;
    if (clk_cycle == reset_start + RESET_CYCLES) rst_n = 1'b1;
    released_cycles = (rst_n === 1'b1) ? released_cycles + 1 : 0;
  endtask

  // Beats offered during a reset must be dropped, and they only touch the
  // buffer that is being loaded, whose words are unknown to the checker
  task automatic drive_load();
    load_valid = 1'b0;
    if (rst_n !== 1'b1) begin
      load_valid = $urandom_range(1);
      load_addr  = {1'(junk_buffer), 9'($urandom)};
      load_data  = random_beat();
    end else if (released_cycles > RELEASE_WAIT && load_queue.size() != 0 && load_credits > 0) begin
      load_valid = 1'b1;
      load_addr  = load_queue.pop_front();
      load_data  = random_beat();
      load_credits--;
    end
  endtask

  task automatic next_cycle(input int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      #(hold());
      drive_reset();
      drive_load();
      col_req_valid = '0;
    end
  endtask

  // ==========================================================================
  // Lanes
  // ==========================================================================
  // The partition's own release time at its pin is not specified. The top
  // sends nothing to a partition until 8 cycles after its reset ends, so the
  // lanes keep to that.
  function automatic bit lane_ready(input int lane);
    return rst_n === 1'b1 && released_cycles > RELEASE_WAIT && lane_credits[lane] > 0;
  endfunction

  // Called at a drive point. Requests offered during a reset must be dropped.
  task automatic request(input int lane, input int buffer, input int bank, input int word);
    if (rst_n !== 1'b1) begin
      col_req_valid[lane] = 1'b1;
      col_req_addr[lane]  = {1'(buffer), 7'(word), 4'(bank)};
    end else if (lane_ready(lane)) begin
      col_req_valid[lane] = 1'b1;
      col_req_addr[lane]  = {1'(buffer), 7'(word), 4'(bank)};
      lane_credits[lane]--;
      requests_sent++;
    end else begin
      fail($sformatf("lane %0d has no credit for a directed request", lane));
    end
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
        if ($urandom_range(99) < chance && (rst_n !== 1'b1 || lane_ready(l))) begin
          request(l, buffer, shared ? bank : random_bank(banks), $urandom);
        end
      end
      next_cycle();
    end
  endtask

  // ==========================================================================
  // Waits
  // ==========================================================================
  task automatic wait_loads();
    longint limit;
    limit = clk_cycle + 4 * BEATS + 400;
    while ((load_queue.size() != 0 || load_credits != STORE_LOAD_CREDITS || load_idle !== 1'b1) && clk_cycle < limit)
      next_cycle();
    if (clk_cycle >= limit) fail("load credits did not return");
  endtask

  // Every credit back, and time for the checker to see the last responses
  task automatic wait_lanes();
    longint limit;
    bit     busy;
    limit = clk_cycle + 200;
    do begin
      busy = 1'b0;
      for (int l = 0; l < NLANES; l++) busy |= lane_credits[l] != COL_QUEUE_DEPTH;
      if (busy) next_cycle();
    end while (busy && clk_cycle < limit);
    if (busy) fail("column credits did not return");
    next_cycle(8);
  endtask

  task automatic queue_buffer(input int buffer);
    for (int beat = 0; beat < BEATS; beat++) load_queue.push_back({1'(buffer), 9'(beat)});
  endtask

  // ==========================================================================
  // Common setup
  // ==========================================================================
  task automatic start_up();
    load_valid    = 1'b0;
    load_addr     = '0;
    load_data     = '0;
    col_req_valid = '0;
    col_req_addr  = '0;
    reset_start   = 0;
    junk_buffer   = 1;

    #0.1;
    rst_n    = 1'b0;
    clock_on = 1'b1;
    next_cycle(RESET_CYCLES + 8);

    // Both buffers in full, a random word in every column
    queue_buffer(0);
    queue_buffer(1);
    wait_loads();
  endtask

  // ==========================================================================
  // ties
  // ==========================================================================
  // Requests that enter together go in round-robin order from the lane after
  // the bank's last winner, and an older request goes ahead of one that
  // enters later whatever the rotation says.
  task automatic test_ties();
    int bank;
    int other;
    int third;
    int primer;
    logic [NLANES-1:0] lanes;
    start_up();

    // Every lane on one bank in the same cycle, two or three times in a row
    for (int round = 0; round < 2; round++) begin
      for (bank = 0; bank < BANKS; bank++) begin
        repeat (2 + $urandom_range(1)) begin
          for (int l = 0; l < NLANES; l++) request(l, $urandom_range(1), bank, $urandom);
          next_cycle();
        end
        wait_lanes();
      end
    end

    // Every pair of lanes tied at every bank, after each lane as last winner
    for (bank = 0; bank < BANKS; bank++) begin
      for (primer = 0; primer < NLANES; primer++) begin
        for (int first = 0; first < NLANES; first++) begin
          for (int second = first + 1; second < NLANES; second++) begin
            request(primer, 0, bank, $urandom);
            next_cycle(2);
            request(first, 0, bank, $urandom);
            request(second, 0, bank, $urandom);
            next_cycle(3);
          end
        end
      end
      wait_lanes();
    end

    // Random sets of lanes on one bank in the same cycle
    for (int round = 0; round < 4 * BANKS; round++) begin
      bank  = $urandom_range(BANKS - 1);
      lanes = NLANES'($urandom);
      for (int l = 0; l < NLANES; l++) if (lanes[l]) request(l, 0, bank, $urandom);
      next_cycle(1 + $urandom_range(3));
      if (round % 8 == 7) wait_lanes();
    end
    wait_lanes();

    // For each ordered pair of lanes and each third lane: the third wins a
    // tie against the second at a bank, while the first is granted at
    // another bank and sends its next request to the bank one cycle later.
    // The second lane's waiting request is older and must go first, whatever
    // the rotation left by the third. A lone request of the lane before the
    // third sets the bank's rotation beforehand.
    for (int first = 0; first < NLANES; first++) begin
      for (int second = 0; second < NLANES; second++) begin
        for (third = 0; third < NLANES; third++) begin
          if (first == second || third == first || third == second) continue;
          primer = (third + NLANES - 1) % NLANES;
          bank   = $urandom_range(BANKS - 1);
          other  = (bank + 1 + $urandom_range(BANKS - 2)) % BANKS;

          request(primer, 0, bank, $urandom);
          next_cycle();
          wait_lanes();

          request(third, 0, bank, $urandom);
          request(second, 0, bank, $urandom);
          request(first, 0, other, $urandom);
          next_cycle();
          request(first, 0, bank, $urandom);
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
          if (c >= l && lane_ready(l)) request(l, round % 2, $urandom_range(1) ? bank : other, $urandom);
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
  task automatic mixed_traffic(input int buffer, input int scale);
    traffic(scale * 1000, 75, '1, buffer);
    repeat (scale * 6) traffic(100, 100, some_banks(1 + $urandom_range(2)), buffer);
    repeat (scale * 6) traffic(50, 30 + $urandom_range(70), some_banks(1 + $urandom_range(3)), buffer, 1'b1);
    repeat (scale * 4) begin
      traffic(40, 100, some_banks(1), buffer);
      next_cycle($urandom_range(20));
    end
  endtask

  task automatic test_random();
    start_up();
    for (int round = 0; round < 2; round++) begin
      junk_buffer = 1 - round % 2;
      for (int beat = 0; beat < BEATS; beat++) load_queue.push_back({1'(junk_buffer), 9'($urandom)});
      mixed_traffic(round % 2, 1);
      wait_lanes();
      wait_loads();
    end
  endtask

  // ==========================================================================
  // reset_in_traffic
  // ==========================================================================
  // rst_n is asserted for its minimum length at a random point of the
  // traffic, with loads in flight, while the lanes and the load port keep
  // offering transfers that the store must drop
  task automatic test_reset_in_traffic();
    start_up();
    for (int round = 0; round < 8; round++) begin
      junk_buffer = 1 - round % 2;
      for (int beat = 0; beat < BEATS / 4; beat++) load_queue.push_back({1'(junk_buffer), 9'($urandom)});
      reset_start = clk_cycle + 20 + $urandom_range(300);
      traffic(150, 75, '1, round % 2);
      traffic(150, 100, some_banks(1 + $urandom_range(2)), round % 2, $urandom_range(1));
      traffic(RESET_CYCLES + RELEASE_WAIT, 75, '1, round % 2);
      traffic(100, 100, some_banks(2), round % 2);
      wait_lanes();
      wait_loads();
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.714;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 40.0;
    void'($urandom(seed));
    $display("%s: seed %0d, NLANES %0d, clk %0.3f ns", test_name, seed, NLANES, clk_period);

    case (test_name)
      "ties":             test_ties();
      "random":           test_random();
      "reset_in_traffic": test_reset_in_traffic();
      default:            fail($sformatf("unknown test %s", test_name));
    endcase

    next_cycle(20);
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
