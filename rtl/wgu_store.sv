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

  logic                     reset_n;
  logic [NLANES-1:0]        request_valid;
  logic [NLANES-1:0][11:0]  request_address;
  logic                     beat_valid;
  logic [9:0]               beat_address;
  logic [511:0]             beat_data;
  logic [NLANES-1:0]        queue_empty;
  logic [NLANES-1:0]        head_valid;
  logic [NLANES-1:0][15:0]  head_request;
  logic [NLANES-1:0][3:0]   head_bank;
  logic [NLANES-1:0][7:0]   head_word;
  logic [NLANES-1:0]        queue_overflow;
  logic [15:0][NLANES-1:0]  bank_request;
  logic [15:0][NLANES-1:0]  bank_grant;
  logic [15:0]              bank_read;
  logic [NLANES-1:0]        lane_granted;
  logic [15:0]              write_valid;
  logic [15:0][7:0]         write_word;
  logic [15:0][127:0]       write_data;
  logic [15:0][127:0]       bank_data;
  logic                     load_credit_next;
  logic                     load_idle_next;
  logic                     load_overflow;
  logic [NLANES-1:0]        response_valid_read;
  logic [NLANES-1:0]        response_valid_data;
  logic [NLANES-1:0][3:0]   response_bank_read;
  logic [NLANES-1:0][3:0]   response_bank_data;
  logic [NLANES-1:0][127:0] crossbar_data;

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
  for (genvar l = 0; l < NLANES; l++) begin : g_lane
    wgu_store_request_queue #(
      .DEPTH (COL_QUEUE_DEPTH)
    ) u_queue (
      .clk          (clk),
      .reset_n      (reset_n),
      .in_valid     (request_valid[l]),
      .in_address   (request_address[l]),
      .granted      (lane_granted[l]),
      .empty        (queue_empty[l]),
      .head_valid   (head_valid[l]),
      .head_request (head_request[l]),
      .head_bank    (head_bank[l]),
      .head_word    (head_word[l]),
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
  // Banks
  // --------------------------------------------------------------------------
  for (genvar b = 0; b < 16; b++) begin : g_bank
    for (genvar l = 0; l < NLANES; l++) begin : g_request
      assign bank_request[b][l] = head_request[l][b];
    end

    wgu_store_arbiter #(
      .LANES (NLANES)
    ) u_arbiter (
      .clk     (clk),
      .reset_n (reset_n),
      .request (bank_request[b]),
      .grant   (bank_grant[b]),
      .busy    (bank_read[b])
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
  // While a lane waits at a bank, each other lane may be granted there once,
  // so the wait ends within NLANES - 1 grants to other lanes.
  logic [15:0][NLANES-1:0][NLANES-1:0] granted_in_wait;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 16; b++) begin
      for (int l = 0; l < NLANES; l++) begin
        if (!reset_n || !bank_request[b][l] || bank_grant[b][l]) begin
          granted_in_wait[b][l] <= '0;
        end else begin
          granted_in_wait[b][l] <= granted_in_wait[b][l] | bank_grant[b];
        end
      end
    end
  end

  for (genvar b = 0; b < 16; b++) begin : g_fair_bank
    for (genvar l = 0; l < NLANES; l++) begin : g_fair_lane
      assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
        (bank_request[b][l] && !bank_grant[b][l]) |-> (granted_in_wait[b][l] & bank_grant[b]) == '0)
      else $error("bank %0d granted lane(s) %b a second time while lane %0d waited", b,
                  granted_in_wait[b][l] & bank_grant[b], l);
    end
  end
`endif

endmodule
