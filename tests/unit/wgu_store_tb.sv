// ============================================================================
// wgu_store_tb.sv
// Smoke testbench of the store partition
// ============================================================================

module wgu_store_tb;
  import wgu_pkg::*;

  localparam int TIMEOUT_CYCLES   = 200000;
  localparam int RANDOM_CYCLES    = 4000;
  localparam int UNLOADED_LATENCY = 5;

  // Round robin lets every other lane pass at most once per head request
  localparam int WORST_LATENCY    = UNLOADED_LATENCY + COL_QUEUE_DEPTH * NLANES;

  logic                     clk;
  logic                     rst_n;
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
  logic [3:0]               scan_out;

  wgu_store u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'b0),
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

  // --------------------------------------------------------------------------
  // Clock and cycle count
  // --------------------------------------------------------------------------
  initial begin
    clk = 1'b0;
    forever #1 clk = !clk;
  end

  int cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > TIMEOUT_CYCLES) begin
      $fatal(1, "timeout at cycle %0d", cycle);
    end
  end

  // --------------------------------------------------------------------------
  // Reference state
  // --------------------------------------------------------------------------
  logic [127:0] memory [2][2048];
  logic [11:0]  expected_address [NLANES][$];
  int           expected_sent [NLANES][$];
  int           lane_credits [NLANES];
  int           load_credits;
  int           errors;
  int           responses;
  int           unloaded_responses;
  int           worst_latency;
  int           latency_histogram [64];

  // --------------------------------------------------------------------------
  // Tile side: request registers, credit and response capture
  // --------------------------------------------------------------------------
  logic [NLANES-1:0]       send_valid;
  logic [NLANES-1:0][11:0] send_address;
  logic                    check_unloaded;

  always @(posedge clk) begin
    for (int l = 0; l < NLANES; l++) begin
      if (col_req_credit[l]) begin
        lane_credits[l] = lane_credits[l] + 1;
      end

      if (col_rsp_valid[l]) begin
        int latency;
        if (expected_address[l].size() == 0) begin
          $error("lane %0d response without request at cycle %0d", l, cycle);
          errors = errors + 1;
        end else begin
          logic [11:0] address;
          address = expected_address[l].pop_front();
          latency = cycle - expected_sent[l].pop_front();
          if (col_rsp_data[l] !== memory[address[11]][address[10:0]]) begin
            $error("lane %0d column %0d buffer %0d data %h expected %h", l, address[10:0],
                   address[11], col_rsp_data[l], memory[address[11]][address[10:0]]);
            errors = errors + 1;
          end
          if (check_unloaded && latency != UNLOADED_LATENCY) begin
            $error("lane %0d latency %0d without contention", l, latency);
            errors = errors + 1;
          end
          if (latency < UNLOADED_LATENCY) begin
            $error("lane %0d latency %0d below %0d", l, latency, UNLOADED_LATENCY);
            errors = errors + 1;
          end
          if (latency > WORST_LATENCY) begin
            $error("lane %0d latency %0d above %0d", l, latency, WORST_LATENCY);
            errors = errors + 1;
          end
          if (latency == UNLOADED_LATENCY) begin
            unloaded_responses = unloaded_responses + 1;
          end
          if (latency > worst_latency) begin
            worst_latency = latency;
          end
          latency_histogram[latency > 63 ? 63 : latency] += 1;
          responses = responses + 1;
        end
      end
    end

    for (int l = 0; l < NLANES; l++) begin
      col_req_valid[l] <= 1'b0;
      if (send_valid[l] && lane_credits[l] > 0) begin
        col_req_valid[l] <= 1'b1;
        col_req_addr[l]  <= send_address[l];
        lane_credits[l] = lane_credits[l] - 1;
        expected_address[l].push_back(send_address[l]);
        expected_sent[l].push_back(cycle);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Top side: load beats
  // --------------------------------------------------------------------------
  logic [9:0]   beat_queue_address [$];
  logic [511:0] beat_queue_data [$];

  always @(posedge clk) begin
    if (load_credit) begin
      load_credits = load_credits + 1;
    end

    load_valid <= 1'b0;
    if (rst_n && beat_queue_address.size() != 0 && load_credits > 0) begin
      logic [9:0]   address;
      logic [511:0] data;
      address = beat_queue_address.pop_front();
      data    = beat_queue_data.pop_front();
      load_valid <= 1'b1;
      load_addr  <= address;
      load_data  <= data;
      load_credits = load_credits - 1;
      for (int j = 0; j < 4; j++) begin
        memory[address[9]][{address[8:0], 2'(j)}] = data[128*j +: 128];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus helpers
  // --------------------------------------------------------------------------
  function automatic logic [511:0] random_beat();
    logic [511:0] data;
    for (int w = 0; w < 16; w++) begin
      data[32*w +: 32] = $urandom;
    end
    return data;
  endfunction

  task automatic queue_beat(input logic [9:0] address);
    beat_queue_address.push_back(address);
    beat_queue_data.push_back(random_beat());
  endtask

  task automatic wait_load_done();
    while (beat_queue_address.size() != 0 || load_credits != STORE_LOAD_CREDITS) begin
      @(posedge clk);
    end
    repeat (3) @(posedge clk);
    if (!load_idle) begin
      $error("load_idle low after every credit returned");
      errors = errors + 1;
    end
  endtask

  task automatic wait_lanes_done();
    logic busy;
    busy = 1'b1;
    while (busy) begin
      @(posedge clk);
      busy = 1'b0;
      for (int l = 0; l < NLANES; l++) begin
        if (expected_address[l].size() != 0 || lane_credits[l] != COL_QUEUE_DEPTH) begin
          busy = 1'b1;
        end
      end
    end
    repeat (2) @(posedge clk);
  endtask

  task automatic send_one_each(input logic [NLANES-1:0][11:0] address);
    @(negedge clk);
    for (int l = 0; l < NLANES; l++) begin
      send_valid[l]   = 1'b1;
      send_address[l] = address[l];
    end
    @(negedge clk);
    send_valid = '0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    logic [NLANES-1:0][11:0] address;
    int idle_low_seen;

    cycle          = 0;
    errors         = 0;
    responses      = 0;
    worst_latency  = 0;
    load_credits   = STORE_LOAD_CREDITS;
    send_valid     = '0;
    send_address   = '0;
    check_unloaded = 1'b0;
    unloaded_responses = 0;
    for (int l = 0; l < NLANES; l++) begin
      lane_credits[l] = COL_QUEUE_DEPTH;
    end
    for (int i = 0; i < 64; i++) begin
      latency_histogram[i] = 0;
    end
    rst_n = 1'b0;
    repeat (64) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // Full load of buffer 0, then rewrites of one bank group
    for (int b = 0; b < 512; b++) begin
      queue_beat({1'b0, 9'(b)});
    end
    idle_low_seen = 0;
    repeat (8) @(posedge clk);
    if (!load_idle) begin
      idle_low_seen = 1;
    end
    wait_load_done();
    if (idle_low_seen == 0) begin
      $error("load_idle stayed high during a load");
      errors = errors + 1;
    end
    for (int r = 0; r < 8; r++) begin
      queue_beat({1'b0, 9'd4});
      queue_beat({1'b0, 9'd8});
      queue_beat({1'b0, 9'd4});
    end
    wait_load_done();
    $display("loads done at cycle %0d", cycle);

    // Latency of a lone request per lane
    check_unloaded = 1'b1;
    for (int l = 0; l < NLANES; l++) begin
      @(negedge clk);
      send_valid[l]   = 1'b1;
      send_address[l] = {1'b0, 11'($urandom)};
      @(negedge clk);
      send_valid = '0;
      wait_lanes_done();
    end

    // Every lane at once on distinct banks
    for (int r = 0; r < 16; r++) begin
      for (int l = 0; l < NLANES; l++) begin
        address[l] = {1'b0, 7'($urandom), 4'((r + l) % 16)};
      end
      send_one_each(address);
      wait_lanes_done();
    end
    check_unloaded = 1'b0;
    $display("unloaded latency checks done at cycle %0d", cycle);

    // Every lane at once on one bank
    for (int r = 0; r < 16; r++) begin
      for (int l = 0; l < NLANES; l++) begin
        address[l] = {1'b0, 7'($urandom), 4'(r)};
      end
      send_one_each(address);
      send_one_each(address);
    end
    wait_lanes_done();
    $display("collision checks done at cycle %0d", cycle);

    // Random traffic on buffer 0 with buffer 1 loading behind it
    for (int b = 0; b < 512; b++) begin
      queue_beat({1'b1, 9'($urandom_range(511))});
    end
    for (int b = 0; b < 512; b++) begin
      queue_beat({1'b1, 9'(b)});
    end
    for (int c = 0; c < RANDOM_CYCLES; c++) begin
      @(negedge clk);
      for (int l = 0; l < NLANES; l++) begin
        send_valid[l] = $urandom_range(3) != 0;
        if (c >= RANDOM_CYCLES / 2) begin
          send_address[l] = {1'b0, 7'($urandom), 2'b0, 2'($urandom)};
        end else begin
          send_address[l] = {1'b0, 11'($urandom)};
        end
      end
    end
    @(negedge clk);
    send_valid = '0;
    wait_lanes_done();
    $display("random traffic done at cycle %0d, %0d beats still queued", cycle,
             beat_queue_address.size());
    wait_load_done();

    // Read back buffer 1
    for (int c = 0; c < 2048; c += NLANES) begin
      @(negedge clk);
      for (int l = 0; l < NLANES; l++) begin
        send_valid[l]   = 1'b1;
        send_address[l] = {1'b1, 11'(c + l)};
      end
    end
    @(negedge clk);
    send_valid = '0;
    wait_lanes_done();

    // Summary
    $display("responses %0d, at %0d cycles %0d, worst latency %0d", responses, UNLOADED_LATENCY,
             unloaded_responses, worst_latency);
    for (int i = 0; i < 64; i++) begin
      if (latency_histogram[i] != 0) begin
        $display("latency %2d: %0d", i, latency_histogram[i]);
      end
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
