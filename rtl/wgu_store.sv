// ============================================================================
// wgu_store.sv
// Activation store partition, 16 banks and crossbar
// ============================================================================

module wgu_store
  import wgu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     test_mode,
  input  logic [3:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]               scan_out,
  input  logic                     load_valid,
  input  logic [9:0]               load_addr,
  input  logic [511:0]             load_data,
  output logic                     load_credit,
  output logic                     load_idle,
  input  logic [NLANES-1:0]        col_req_valid,
  input  logic [NLANES-1:0][11:0]  col_req_addr,
  output logic [NLANES-1:0]        col_req_credit,
  output logic [NLANES-1:0]        col_rsp_valid,
  output logic [NLANES-1:0][127:0] col_rsp_data
);

  localparam int PAIRS = NLANES * (NLANES - 1) / 2;

  logic                         reset_n;
  logic [NLANES-1:0]            request_valid;
  logic [NLANES-1:0][11:0]      request_address;
  logic                         beat_valid;
  logic [9:0]                   beat_address;
  logic [511:0]                 beat_data;
  logic [NLANES-1:0]            queue_empty;
  logic [NLANES-1:0]            head_valid;
  logic [NLANES-1:0][15:0]      head_request;
  logic [NLANES-1:0][3:0]       head_bank;
  logic [NLANES-1:0][7:0]       head_word;
  logic [NLANES-1:0][6:0]       head_stamp;
  logic [NLANES-1:0]            next_valid;
  logic [NLANES-1:0][6:0]       next_stamp;
  logic [NLANES-1:0]            queue_overflow;
  logic [6:0]                   stamp_counter;
  logic [1:0][NLANES-1:0]       lane_advanced;
  logic [1:0][PAIRS-1:0][3:0]   pair_older;
  logic [1:0][PAIRS-1:0][3:0]   pair_same;
  logic [15:0][NLANES-1:0]      bank_request;
  logic [15:0][NLANES-1:0]      bank_grant;
  logic [15:0]                  bank_read;
  logic [NLANES-1:0]            lane_granted;
  logic [15:0]                  write_valid;
  logic [15:0][7:0]             write_word;
  logic [15:0][127:0]           write_data;
  logic [15:0][127:0]           bank_data;
  logic                         load_credit_next;
  logic                         load_idle_next;
  logic                         load_overflow;
  logic [NLANES-1:0]            response_valid_read;
  logic [NLANES-1:0]            response_valid_data;
  logic [NLANES-1:0][3:0]       response_bank_read;
  logic [NLANES-1:0][3:0]       response_bank_data;
  logic [NLANES-1:0][127:0]     crossbar_data;

  // --------------------------------------------------------------------------
  // Reset and scan
  // --------------------------------------------------------------------------
  wgu_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (reset_n)
  );

  // Chains are stitched in layout
  assign scan_out = 4'b0;

  // --------------------------------------------------------------------------
  // Input pin registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= '0;
      beat_valid    <= 1'b0;
    end else begin
      request_valid <= col_req_valid;
      beat_valid    <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_address <= col_req_addr;
    beat_address    <= load_addr;
    beat_data       <= load_data;
  end

  // --------------------------------------------------------------------------
  // Lane request queues
  // --------------------------------------------------------------------------
  // Every request takes the cycle count of its entry as its stamp
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stamp_counter <= '0;
    end else begin
      stamp_counter <= stamp_counter + 1'b1;
    end
  end

  for (genvar l = 0; l < NLANES; l++) begin : g_lane
    wgu_store_request_queue #(
      .DEPTH (COL_QUEUE_DEPTH)
    ) u_queue (
      .clk          (clk),
      .reset_n      (reset_n),
      .in_valid     (request_valid[l]),
      .in_address   (request_address[l]),
      .in_stamp     (stamp_counter),
      .granted      (lane_granted[l]),
      .empty        (queue_empty[l]),
      .head_valid   (head_valid[l]),
      .head_request (head_request[l]),
      .head_bank    (head_bank[l]),
      .head_word    (head_word[l]),
      .head_stamp   (head_stamp[l]),
      .next_valid   (next_valid[l]),
      .next_stamp   (next_stamp[l]),
      .overflow     (queue_overflow[l])
    );

    always_comb begin
      lane_granted[l] = 1'b0;
      for (int b = 0; b < 16; b++) begin
        lane_granted[l] = lane_granted[l] | bank_grant[b][l];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane age order
  // --------------------------------------------------------------------------
  // Banks 0 to 7 form the south row and 8 to 15 the north row, and each row
  // reads its own copy of the order.
  wgu_store_age #(
    .LANES (NLANES),
    .ROWS  (2)
  ) u_age (
    .clk        (clk),
    .reset_n    (reset_n),
    .head_valid (head_valid),
    .head_stamp (head_stamp),
    .next_valid (next_valid),
    .next_stamp (next_stamp),
    .granted    (lane_granted),
    .advanced   (lane_advanced),
    .older      (pair_older),
    .same       (pair_same)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  for (genvar b = 0; b < 16; b++) begin : g_bank
    for (genvar l = 0; l < NLANES; l++) begin : g_request
      assign bank_request[b][l] = head_request[l][b];
    end

    wgu_store_arbiter #(
      .LANES (NLANES)
    ) u_arbiter (
      .clk      (clk),
      .reset_n  (reset_n),
      .request  (bank_request[b]),
      .advanced (lane_advanced[b / 8]),
      .older    (pair_older[b / 8]),
      .same     (pair_same[b / 8]),
      .grant    (bank_grant[b]),
      .busy     (bank_read[b])
    );

    wgu_store_bank #(
      .LANES (NLANES)
    ) u_bank (
      .clk         (clk),
      .reset_n     (reset_n),
      .scan_en     (scan_en),
      .read_valid  (bank_read[b]),
      .lane_grant  (bank_grant[b]),
      .lane_word   (head_word),
      .write_valid (write_valid[b]),
      .write_word  (write_word[b]),
      .write_data  (write_data[b]),
      .read_data   (bank_data[b])
    );
  end

  // --------------------------------------------------------------------------
  // Load writes
  // --------------------------------------------------------------------------
  wgu_store_load u_load (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_address (beat_address),
    .beat_data    (beat_data),
    .bank_read    (bank_read),
    .write_valid  (write_valid),
    .write_word   (write_word),
    .write_data   (write_data),
    .credit       (load_credit_next),
    .idle         (load_idle_next),
    .overflow     (load_overflow)
  );

  // --------------------------------------------------------------------------
  // Response tracking
  // --------------------------------------------------------------------------
  // One stage covers the macro read and one the bank data register, so a
  // lane's bank number reaches the crossbar select with its column.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_valid_read <= '0;
      response_valid_data <= '0;
    end else begin
      response_valid_read <= lane_granted;
      response_valid_data <= response_valid_read;
    end
  end

  always_ff @(posedge clk) begin
    response_bank_read <= head_bank;
    response_bank_data <= response_bank_read;
  end

  wgu_store_crossbar #(
    .LANES (NLANES)
  ) u_crossbar (
    .bank_data (bank_data),
    .select    (response_bank_data),
    .lane_data (crossbar_data)
  );

  // --------------------------------------------------------------------------
  // Output pin registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      col_req_credit <= '0;
      col_rsp_valid  <= '0;
      load_credit    <= 1'b0;
      load_idle      <= 1'b1;
    end else begin
      col_req_credit <= lane_granted;
      col_rsp_valid  <= response_valid_data;
      load_credit    <= load_credit_next;
      load_idle      <= load_idle_next;
    end
  end

  always_ff @(posedge clk) begin
    col_rsp_data <= crossbar_data;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
`ifndef SYNTHESIS
  // From a random start state the synchronized reset can read 1 before rst_n
  // has been applied, so the checks wait until rst_n has been seen low.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A request granted straight from the input register answers at the pin
  // three cycles later, and no answer comes without a grant.
  for (genvar l = 0; l < NLANES; l++) begin : g_check
    assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
      $past(request_valid[l] && queue_empty[l] && lane_granted[l], 3) |-> col_rsp_valid[l]);

    assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
      col_rsp_valid[l] |-> $past(lane_granted[l], 3));

    assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
      lane_granted[l] |-> head_valid[l]);

    assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
      !queue_overflow[l]);
  end

  assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    !load_overflow);

  // Bank fairness
  // Count the grants that a head's bank gives other lanes until the head is
  // granted. Each other lane has at most COL_QUEUE_DEPTH requests older than
  // it or of its own cycle.
  localparam int MOST_PASSED = (NLANES - 1) * COL_QUEUE_DEPTH;

  logic [NLANES-1:0][7:0] passed_count;

  always_ff @(posedge clk) begin
    for (int l = 0; l < NLANES; l++) begin
      if (!reset_n || !head_valid[l] || lane_granted[l]) begin
        passed_count[l] <= '0;
      end else if (bank_grant[head_bank[l]] != '0) begin
        passed_count[l] <= passed_count[l] + 1'b1;
      end
    end
  end

  for (genvar l = 0; l < NLANES; l++) begin : g_fair
    assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
      passed_count[l] <= 8'(MOST_PASSED))
    else $error("bank %0d granted other lanes %0d times while lane %0d was at the head",
                $sampled(head_bank[l]), $sampled(passed_count[l]), l);
  end

  // Time in the store
  // Entry cycles are kept in request order for each lane, so the oldest
  // request of a lane is its head.
  localparam int MOST_CYCLES = 63;

  /* verilator lint_off PROCASSINIT */
  int unsigned check_cycle = 0;
  /* verilator lint_on PROCASSINIT */
  int unsigned            entry_cycle [NLANES][16];
  logic [NLANES-1:0][3:0] entry_write;
  logic [NLANES-1:0][3:0] entry_read;
  int unsigned            head_age [NLANES];

  always_ff @(posedge clk) begin
    check_cycle <= check_cycle + 1;
    for (int l = 0; l < NLANES; l++) begin
      if (!reset_n) begin
        entry_write[l] <= '0;
        entry_read[l]  <= '0;
      end else begin
        if (request_valid[l]) begin
          entry_cycle[l][entry_write[l]] <= check_cycle;
          entry_write[l]                 <= entry_write[l] + 1'b1;
        end
        if (lane_granted[l]) begin
          entry_read[l] <= entry_read[l] + 1'b1;
        end
      end
    end
  end

  // A head straight from the input register entered in this cycle
  always_comb begin
    for (int l = 0; l < NLANES; l++) begin
      head_age[l] = entry_read[l] == entry_write[l] ? 0 : check_cycle - entry_cycle[l][entry_read[l]];
    end
  end

  for (genvar l = 0; l < NLANES; l++) begin : g_age
    assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
      head_valid[l] |-> head_age[l] <= MOST_CYCLES)
    else $error("lane %0d head has been in the store for %0d cycles", l, $sampled(head_age[l]));
  end
`endif

endmodule
