// ============================================================================
// wgu_tile_tb.sv
// Tile smoke testbench with a store responder
// ============================================================================

`timescale 1ns / 1ps

module wgu_tile_tb;
  import wgu_pkg::*;

  localparam int L             = LANES_PER_TILE;
  localparam int MAX_ROWS      = 64;
  localparam int STORE_LATENCY = 2;

  // One row port serves both lanes, so a lane can wait for rows while the first few arrive
  localparam int WARM_UP       = 16;

  // Queue arrays are sized for two lanes because a one-element array of queues misbehaves in Verilator 5.046

  // --------------------------------------------------------------------------
  // Clock, reset and DUT
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  // Reset falls before the first clock edge, so the asynchronous stages clear a random start state
  initial begin
    #0.1 rst_n = 1'b0;
  end

  // Outputs count only after reset, since a random start state can pulse them before it
  bit monitoring = 0;

  always #0.357 clk = !clk;

  logic                      load_valid = 1'b0;
  logic                      load_target;
  logic                      load_lane;
  logic [8:0]                load_addr;
  logic [127:0]              load_data;
  logic                      load_credit;
  logic                      row_flush = 1'b0;
  logic                      row_valid = 1'b0;
  logic                      row_lane;
  logic                      row_last;
  logic [7:0]                row_slot;
  logic [15:0]               row_end;
  logic [L-1:0]              row_credit;
  logic                      cfg_start = 1'b0;
  logic                      cfg_row_buffer = 1'b0;
  logic                      cfg_col_buffer = 1'b0;
  logic [8:0]                cfg_row_limit = 9'd256;
  logic [L-1:0]              cfg_row_extra = '0;
  logic                      cfg_drain_start = 1'b0;
  logic [10:0]               cfg_drain_count = '0;
  logic                      cfg_drain_clear = 1'b0;
  logic                      cfg_clear_start = 1'b0;
  logic [L-1:0]              stat_pass_end;
  logic [L-1:0]              stat_clear_end;
  logic [L-1:0]              stat_overflow;
  logic [L-1:0]              stat_invalid;
  logic [L-1:0]              stat_inexact;
  logic [L-1:0]              stat_clamp;
  logic [L-1:0]              col_req_valid;
  logic [L-1:0][11:0]        col_req_addr;
  logic [L-1:0]              col_req_credit = '0;
  logic [L-1:0]              col_rsp_valid = '0;
  logic [L-1:0][127:0]       col_rsp_data;
  logic [L-1:0]              drain_valid;
  logic [L-1:0][31:0]        drain_data;
  logic [L-1:0]              drain_credit = '0;
  logic [3:0]                scan_out;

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

  // --------------------------------------------------------------------------
  // Exact small values
  // --------------------------------------------------------------------------
  function automatic logic [15:0] bf16_of(input int value);
    int magnitude;
    int exponent;
    magnitude = (value < 0) ? -value : value;
    if (magnitude == 0) begin
      return 16'h0000;
    end
    exponent = 0;
    while ((magnitude >> (exponent + 1)) != 0) begin
      exponent++;
    end
    return {(value < 0), 8'(127 + exponent), 7'((magnitude << (7 - exponent)) & 8'h7F)};
  endfunction

  function automatic logic [31:0] fp32_of(input int value);
    int magnitude;
    int exponent;
    magnitude = (value < 0) ? -value : value;
    if (magnitude == 0) begin
      return 32'h0000_0000;
    end
    exponent = 0;
    while ((magnitude >> (exponent + 1)) != 0) begin
      exponent++;
    end
    return {(value < 0), 8'(127 + exponent), 23'((longint'(magnitude) << (23 - exponent)) & 24'h7F_FFFF)};
  endfunction

  function automatic int row_value(input int buffer, input int slot, input int sample);
    return ((slot * 7 + sample * 3 + buffer * 5) % 9) - 4;
  endfunction

  function automatic int column_value(input int buffer, input int column, input int sample);
    return ((column * 5 + sample + buffer * 3) % 7) - 3;
  endfunction

  function automatic logic [127:0] row_bits(input int buffer, input int slot);
    logic [127:0] bits;
    for (int s = 0; s < 8; s++) begin
      bits[16*s +: 16] = bf16_of(row_value(buffer, slot, s));
    end
    return bits;
  endfunction

  function automatic logic [127:0] column_bits(input int buffer, input int column);
    logic [127:0] bits;
    for (int s = 0; s < 8; s++) begin
      bits[16*s +: 16] = bf16_of(column_value(buffer, column, s));
    end
    return bits;
  endfunction

  // --------------------------------------------------------------------------
  // Test data
  // --------------------------------------------------------------------------
  int          lane_nonzeros [L];
  int          lane_rows     [L];
  int          lane_clamps   [L];
  logic [15:0] row_end_list  [L][MAX_ROWS];
  logic [7:0]  row_slot_list [L][MAX_ROWS];
  logic [10:0] column_list   [L][1024];
  int          slot_of_index [L][1024];
  int          expected      [L][1024];

  task automatic build_lists();
    for (int l = 0; l < L; l++) begin
      int previous;
      int target;
      int rows;
      int slot;
      target   = (l == L - 1) ? 1024 : 600;
      previous = 0;
      rows     = 0;
      slot     = 1;
      lane_clamps[l] = 0;
      while (previous < target) begin
        int length;
        if (rows == 2) begin
          row_end_list[l][rows]  = 16'(previous);
          row_slot_list[l][rows] = 8'(slot);
        end else if (rows == 4) begin
          row_end_list[l][rows]  = 16'(previous - 1);
          row_slot_list[l][rows] = 8'(slot);
          lane_clamps[l]++;
        end else begin
          length = 3 + ($urandom % 46);
          if ((rows == 7) && (l == 0)) begin
            length = 140;
          end
          if ((previous + length >= target) && (target == 1024)) begin
            row_end_list[l][rows] = 16'hFFFF;
            lane_clamps[l]++;
            length = target - previous;
          end else begin
            if (previous + length > target) begin
              length = target - previous;
            end
            row_end_list[l][rows] = 16'(previous + length);
          end
          row_slot_list[l][rows] = 8'(slot);
          for (int k = previous; k < previous + length; k++) begin
            slot_of_index[l][k] = slot;
          end
          previous += length;
        end
        rows++;
        slot += (L == 1) ? 5 : 2;
      end
      lane_rows[l]     = rows;
      lane_nonzeros[l] = target;
      for (int k = 0; k < 1024; k++) begin
        column_list[l][k] = 11'($urandom % 2048);
      end
    end
  endtask

  function automatic int dot(input int lane, input int k, input int row_buffer, input int col_buffer);
    int total;
    total = 0;
    for (int s = 0; s < 8; s++) begin
      total += row_value(row_buffer, slot_of_index[lane][k], s)
             * column_value(col_buffer, int'(column_list[lane][k]), s);
    end
    return total;
  endfunction

  // --------------------------------------------------------------------------
  // Load port
  // --------------------------------------------------------------------------
  int load_credits = TILE_LOAD_CREDITS;
  int load_sent    = 0;

  always @(posedge clk) begin
    if (!monitoring) begin
    end else if (load_credit) begin
      load_credits <= load_credits + 1 - ((load_valid) ? 1 : 0);
    end else if (load_valid) begin
      load_credits <= load_credits - 1;
    end
  end

  task automatic load_write(input logic target, input int lane, input int address, input logic [127:0] data);
    while (load_credits - (load_valid ? 1 : 0) <= 0) begin
      @(posedge clk);
      load_valid <= 1'b0;
    end
    load_valid  <= 1'b1;
    load_target <= target;
    load_lane   <= 1'(lane);
    load_addr   <= 9'(address);
    load_data   <= data;
    load_sent++;
    @(posedge clk);
    load_valid <= 1'b0;
  endtask

  task automatic load_all();
    for (int l = 0; l < L; l++) begin
      for (int chunk = 0; chunk < 128; chunk++) begin
        logic [127:0] data;
        for (int e = 0; e < 8; e++) begin
          data[16*e +: 16] = {5'($urandom), column_list[l][8*chunk + e]};
        end
        load_write(1'b0, l, chunk, data);
      end
      for (int r = 0; r < lane_rows[l]; r++) begin
        for (int buffer = 0; buffer < 2; buffer++) begin
          int slot;
          slot = int'(row_slot_list[l][r]);
          load_write(1'b1, l, buffer * 256 + slot, row_bits(buffer, slot));
        end
      end
    end
    while (load_credits != TILE_LOAD_CREDITS || load_valid) begin
      @(posedge clk);
    end
  endtask

  // Rows of a new value set into one buffer, used while a pass reads the other
  task automatic load_rows(input int buffer, input int value_set);
    int start_cycle;
    int writes;
    start_cycle = cycle;
    writes      = 0;
    for (int l = 0; l < L; l++) begin
      for (int r = 0; r < lane_rows[l]; r++) begin
        int slot;
        slot = int'(row_slot_list[l][r]);
        load_write(1'b1, l, buffer * 256 + slot, row_bits(value_set, slot));
        writes++;
      end
    end
    while (load_credits != TILE_LOAD_CREDITS || load_valid) begin
      @(posedge clk);
    end
    $display("row loads during a pass: %0d writes in %0d cycles", writes, cycle - start_cycle);
  endtask

  // --------------------------------------------------------------------------
  // Row command port
  // --------------------------------------------------------------------------
  int row_credits [L];
  int row_next    [L];
  bit rows_enabled = 0;
  bit credit_hold  = 0;
  int row_turn = 0;

  always @(posedge clk) begin
    int chosen;
    for (int l = 0; l < L; l++) begin
      if (monitoring && row_credit[l] && !credit_hold) begin
        row_credits[l]++;
      end
    end
    row_valid <= 1'b0;
    chosen = -1;
    if (rows_enabled) begin
      for (int i = 0; i < L; i++) begin
        int l;
        l = (row_turn + i) % L;
        if ((chosen < 0) && (row_credits[l] > 0) && (row_next[l] <= lane_rows[l])) begin
          chosen = l;
        end
      end
    end
    if (chosen >= 0) begin
      row_valid <= 1'b1;
      row_lane  <= 1'(chosen);
      if (row_next[chosen] == lane_rows[chosen]) begin
        row_last <= 1'b1;
        row_slot <= 8'd0;
        row_end  <= 16'd0;
      end else begin
        row_last <= 1'b0;
        row_slot <= row_slot_list[chosen][row_next[chosen]];
        row_end  <= row_end_list[chosen][row_next[chosen]];
      end
      row_next[chosen]++;
      row_credits[chosen]--;
      row_turn <= chosen + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Store responder
  // --------------------------------------------------------------------------
  int  grant_percent = 75;
  int  request_queue [2][$];
  int  request_time  [2][$];
  int  response_due  [2][$];
  int  response_col  [2][$];
  int  cycle = 0;
  int  requests_seen [L];
  int  first_request [L];
  int  last_request  [L];
  int  clamp_seen    [L];
  int  flag_seen     [L];
  int  pass_end_seen [L];
  int  pass_end_time [L];
  int  clear_end_seen [L];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int l = 0; l < L; l++) begin
      col_req_credit[l] <= 1'b0;
      col_rsp_valid[l]  <= 1'b0;
      if (!monitoring) begin
        continue;
      end
      if (col_req_valid[l]) begin
        request_queue[l].push_back(int'(col_req_addr[l]));
        request_time[l].push_back(cycle);
        if (requests_seen[l] == WARM_UP) begin
          first_request[l] = cycle;
        end
        last_request[l] = cycle;
        requests_seen[l]++;
        if (request_queue[l].size() > COL_QUEUE_DEPTH) begin
          $error("lane %0d: store queue overrun", l);
        end
      end
      // Grant one cycle after the store input register, answer two cycles later
      if ((request_queue[l].size() > 0) && (request_time[l][0] <= cycle - 1)
          && (($urandom % 100) < grant_percent)) begin
        response_col[l].push_back(request_queue[l].pop_front());
        void'(request_time[l].pop_front());
        response_due[l].push_back(cycle + STORE_LATENCY);
        col_req_credit[l] <= 1'b1;
      end
      if ((response_due[l].size() > 0) && (response_due[l][0] == cycle)) begin
        int address;
        void'(response_due[l].pop_front());
        address = response_col[l].pop_front();
        col_rsp_valid[l] <= 1'b1;
        col_rsp_data[l]  <= column_bits(address >> 11, address & 11'h7FF);
      end
      if (stat_clamp[l]) begin
        clamp_seen[l]++;
      end
      if (stat_overflow[l] || stat_invalid[l] || stat_inexact[l]) begin
        flag_seen[l]++;
      end
      if (stat_pass_end[l]) begin
        pass_end_seen[l]++;
        pass_end_time[l] = cycle;
      end
      if (stat_clear_end[l]) begin
        clear_end_seen[l]++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Drain collector
  // --------------------------------------------------------------------------
  logic [31:0] drained      [L][1024];
  int          drain_seen   [L];
  int          drain_owed   [2][$];

  always @(posedge clk) begin
    for (int l = 0; l < L; l++) begin
      drain_credit[l] <= 1'b0;
      if (monitoring && drain_valid[l]) begin
        drained[l][drain_seen[l]] = drain_data[l];
        drain_seen[l]++;
        drain_owed[l].push_back(cycle + 1 + ($urandom % 6));
      end
      if ((drain_owed[l].size() > 0) && (drain_owed[l][0] <= cycle)) begin
        void'(drain_owed[l].pop_front());
        drain_credit[l] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  int errors = 0;
  int checks = 0;

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Requests, clamps and idle cycles a lane should show for a slot limit.
  // Ends clamp in list order, and rows at or past the limit are skipped
  // afterwards, as in the walker.
  int expected_requests [L];
  int expected_clamps   [L];
  int expected_bubbles  [L];

  task automatic expect_rows(input int limit, input logic [L-1:0] extra);
    for (int l = 0; l < L; l++) begin
      int queued;
      int position;
      queued   = 0;
      position = 0;
      expected_clamps[l]  = 0;
      expected_bubbles[l] = 0;
      for (int r = 0; r < lane_rows[l]; r++) begin
        int  row_end;
        int  clamped;
        bit  clamp;
        row_end = int'(row_end_list[l][r]);
        clamp   = (row_end > 1024) || (row_end < queued);
        clamped = (row_end > 1024) ? 1024 : ((row_end < queued) ? queued : row_end);
        if (int'(row_slot_list[l][r]) < limit + int'(extra[l]) && (clamp || clamped > queued)) begin
          if (clamp) begin
            expected_clamps[l]++;
          end
          if (clamp && clamped == queued) begin
            expected_bubbles[l]++;
          end
          position = clamped;
        end
        queued = clamped;
      end
      expected_requests[l] = position;
    end
  endtask

  task automatic run_pass(input int row_buffer, input int col_buffer, input int grants,
                          input bit prefetch = 1'b0, input int limit = 256,
                          input logic [L-1:0] extra = '0);
    int start_cycle;
    grant_percent  = grants;
    cfg_row_buffer <= 1'(row_buffer);
    cfg_col_buffer <= 1'(col_buffer);
    cfg_row_limit  <= 9'(limit);
    cfg_row_extra  <= extra;
    expect_rows(limit, extra);
    for (int l = 0; l < L; l++) begin
      row_next[l]      = 0;
      requests_seen[l] = 0;
      pass_end_seen[l] = 0;
      clamp_seen[l]    = 0;
    end
    @(posedge clk);

    // Rows sent ahead of the pass wait in the lane queues
    if (prefetch) begin
      rows_enabled = 1;
      wait_cycles(200);
    end
    start_cycle = cycle;
    cfg_start <= 1'b1;
    @(posedge clk);
    cfg_start <= 1'b0;
    rows_enabled = 1;
    for (int l = 0; l < L; l++) begin
      while (pass_end_seen[l] == 0) begin
        @(posedge clk);
        if (cycle - start_cycle > 20000) begin
          $error("lane %0d: pass did not end", l);
          $finish;
        end
      end
    end
    rows_enabled = 0;
    for (int l = 0; l < L; l++) begin
      int bubbles;
      bubbles = (last_request[l] - first_request[l] + 1) - (requests_seen[l] - WARM_UP);
      $display("lane %0d: %0d requests, request %0d at +%0d, last at +%0d, %0d idle cycles between, pass end %0d cycles after the last request",
               l, requests_seen[l], WARM_UP, first_request[l] - start_cycle, last_request[l] - start_cycle,
               bubbles, pass_end_time[l] - last_request[l]);
      checks++;
      if (requests_seen[l] != expected_requests[l]) begin
        $error("lane %0d: %0d requests, expected %0d", l, requests_seen[l], expected_requests[l]);
        errors++;
      end
      checks++;
      if (clamp_seen[l] != expected_clamps[l]) begin
        $error("lane %0d: %0d clamps, expected %0d", l, clamp_seen[l], expected_clamps[l]);
        errors++;
      end

      // A clamped row that ends up empty takes one walker cycle
      if (grants == 100) begin
        checks++;
        if (bubbles > expected_bubbles[l]) begin
          $error("lane %0d: %0d idle cycles with every request granted", l, bubbles);
          errors++;
        end
      end
    end
  endtask

  // Fill the queues with the whole list and flush them. Credits come back to
  // the queue depth after the flush has settled, as the sequencer does it.
  task automatic flush_rows();
    for (int l = 0; l < L; l++) begin
      row_next[l] = 0;
    end
    rows_enabled = 1;
    wait_cycles(200);
    rows_enabled = 0;
    row_flush <= 1'b1;
    credit_hold = 1;
    @(posedge clk);
    row_flush <= 1'b0;
    wait_cycles(12);
    for (int l = 0; l < L; l++) begin
      row_credits[l] = ROW_QUEUE_DEPTH;
    end
    credit_hold = 0;
  endtask

  task automatic run_drain(input int count, input logic clear);
    for (int l = 0; l < L; l++) begin
      drain_seen[l] = 0;
    end
    cfg_drain_count <= 11'(count);
    cfg_drain_clear <= clear;
    cfg_drain_start <= 1'b1;
    @(posedge clk);
    cfg_drain_start <= 1'b0;
    for (int l = 0; l < L; l++) begin
      int waited;
      waited = 0;
      while (drain_seen[l] < count) begin
        @(posedge clk);
        waited++;
        if (waited > 20000) begin
          $error("lane %0d: drain stopped at %0d of %0d", l, drain_seen[l], count);
          $finish;
        end
      end
    end
    wait_cycles(20);
    for (int l = 0; l < L; l++) begin
      checks++;
      if (drain_seen[l] != count) begin
        $error("lane %0d: %0d drain words, expected %0d", l, drain_seen[l], count);
        errors++;
      end
    end
  endtask

  task automatic check_drained(input int count, input string label);
    for (int l = 0; l < L; l++) begin
      int mismatches;
      mismatches = 0;
      for (int k = 0; k < count; k++) begin
        logic [31:0] want;
        want = fp32_of(expected[l][k]);
        checks++;
        if (drained[l][k] !== want) begin
          if (mismatches < 5) begin
            $error("%s lane %0d accumulator %0d: got %08h, expected %08h", label, l, k, drained[l][k], want);
          end
          mismatches++;
          errors++;
        end
      end
    end
  endtask

  initial begin
    build_lists();
    for (int l = 0; l < L; l++) begin
      row_credits[l] = ROW_QUEUE_DEPTH;
      for (int k = 0; k < 1024; k++) begin
        expected[l][k] = 0;
      end
    end

    // Reset and clear
    wait_cycles(70);
    monitoring = 1;
    rst_n <= 1'b1;
    wait_cycles(10);
    cfg_clear_start <= 1'b1;
    @(posedge clk);
    cfg_clear_start <= 1'b0;
    wait_cycles(300);
    for (int l = 0; l < L; l++) begin
      checks++;
      if (clear_end_seen[l] != 1) begin
        $error("lane %0d: clear ended %0d times", l, clear_end_seen[l]);
        errors++;
      end
    end

    // Loads
    load_all();
    $display("loaded %0d writes", load_sent);

    // Pass 1 with contention, pass 2 with every request granted
    run_pass(1, 1, 75);
    run_pass(1, 1, 100);
    for (int l = 0; l < L; l++) begin
      for (int k = 0; k < lane_nonzeros[l]; k++) begin
        expected[l][k] = 2 * dot(l, k, 1, 1);
      end
    end

    // Drain with clear, then drain again to see the zeros
    run_drain(1024, 1'b1);
    check_drained(1024, "drain");
    for (int l = 0; l < L; l++) begin
      for (int k = 0; k < 1024; k++) begin
        expected[l][k] = 0;
      end
    end
    run_drain(1024, 1'b0);
    check_drained(1024, "cleared");

    // Other buffers, with row loads into buffer 1 during the pass
    fork
      run_pass(0, 0, 75);
      begin
        wait_cycles(30);
        load_rows(1, 2);
      end
    join
    for (int l = 0; l < L; l++) begin
      for (int k = 0; k < lane_nonzeros[l]; k++) begin
        expected[l][k] = dot(l, k, 0, 0);
      end
    end
    run_drain(1024, 1'b1);
    check_drained(1024, "buffer 0");

    // Rows written during the previous pass
    run_pass(1, 0, 90);
    for (int l = 0; l < L; l++) begin
      for (int k = 0; k < lane_nonzeros[l]; k++) begin
        expected[l][k] = dot(l, k, 2, 0);
      end
      for (int k = lane_nonzeros[l]; k < 1024; k++) begin
        expected[l][k] = 0;
      end
    end
    run_drain(1024, 1'b0);
    check_drained(1024, "loaded during a pass");

    // Flushed rows, then prefetched rows cut by a slot limit in the middle
    // of the list. At size 2 the second lane takes one more slot. Row buffer
    // 1 holds the second row set since the load during a pass.
    run_drain(1024, 1'b1);
    check_drained(1024, "before the flush");
    for (int l = 0; l < L; l++) begin
      for (int k = 0; k < 1024; k++) begin
        expected[l][k] = 0;
      end
    end
    flush_rows();
    run_pass(1, 1, 100, 1'b1, int'(row_slot_list[0][lane_rows[0] / 2]), (L == 2) ? 2'b10 : '0);
    for (int l = 0; l < L; l++) begin
      $display("lane %0d: slot limit kept %0d of %0d nonzeros", l, expected_requests[l], lane_nonzeros[l]);
      for (int k = 0; k < expected_requests[l]; k++) begin
        expected[l][k] = dot(l, k, 2, 1);
      end
    end
    run_drain(1024, 1'b1);
    check_drained(1024, "slot limit");

    // Prefetched rows in full, with contention
    run_pass(0, 1, 75, 1'b1);
    for (int l = 0; l < L; l++) begin
      for (int k = 0; k < 1024; k++) begin
        expected[l][k] = (k < lane_nonzeros[l]) ? dot(l, k, 0, 1) : 0;
      end
    end
    run_drain(1024, 1'b0);
    check_drained(1024, "prefetched");

    for (int l = 0; l < L; l++) begin
      checks++;
      if (flag_seen[l] != 0) begin
        $error("lane %0d: %0d arithmetic flags on exact values", l, flag_seen[l]);
        errors++;
      end
    end

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS wgu_tile_tb");
    end else begin
      $error("FAIL wgu_tile_tb");
    end
    $finish;
  end

endmodule
