// ============================================================================
// wgu_store_grant_check.sv
// Bank grant and response order at the store's pins
// ============================================================================

module wgu_store_grant_check
  import wgu_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic                  load_valid,
  input logic [9:0]            load_addr,
  input logic [511:0]          load_data,
  input logic                  load_credit,
  input logic [NLANES-1:0]     col_req_valid,
  input logic [NLANES*12-1:0]  col_req_addr,
  input logic [NLANES-1:0]     col_rsp_valid,
  input logic [NLANES*128-1:0] col_rsp_data,
  output logic                 failed
);

  // A request sampled at edge e is granted at edge e+1 at the earliest, and
  // its response is sampled here three edges after its grant
  localparam int RESPONSE_DELAY = 3;
  localparam int MOST_WAIT      = 63;
  localparam int SLOTS          = 32;
  localparam int COLUMN_WORDS   = 4096;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // ==========================================================================
  // Reference state
  // ==========================================================================
  longint       cycle;
  bit           reset_seen;
  bit           stopped;

  // Lane requests in entry order
  longint       entry_cycle   [NLANES][SLOTS];
  logic [11:0]  entry_address [NLANES][SLOTS];
  int           first         [NLANES];
  int           count         [NLANES];

  // The round-robin start after reset is not specified, so -1 marks a bank
  // whose first tie is taken as the store resolves it
  int           last_winner   [16];

  // Column words as loaded. A word is compared only once the load credits
  // have caught up with its beat before the read.
  logic [127:0] column_data    [COLUMN_WORDS];
  bit           column_known   [COLUMN_WORDS];
  longint       column_settled [COLUMN_WORDS];
  logic [9:0]   open_beats     [$];
  int           outstanding;

  initial begin
    cycle       = 0;
    reset_seen  = 1'b0;
    stopped     = 1'b0;
    failed      = 1'b0;
    outstanding = 0;
    for (int word = 0; word < COLUMN_WORDS; word++) begin
      column_known[word]   = 1'b0;
      column_settled[word] = NEVER;
    end
    clear_requests();
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================
  // The first difference stops the check, and the bench ends the run on failed
  task automatic stop_run(input string message);
    stopped = 1'b1;
    failed  = 1'b1;
    $display("ERROR %0.3f ns store grant check: %s", $realtime, message);
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================
  function automatic void clear_requests();
    for (int lane = 0; lane < NLANES; lane++) begin
      first[lane] = 0;
      count[lane] = 0;
    end
    for (int bank = 0; bank < 16; bank++) begin
      last_winner[bank] = -1;
    end
  endfunction

  // Words of a beat that the reset may have cut short are undefined
  function automatic void forget_beat(input logic [9:0] beat);
    for (int column = 0; column < 4; column++) begin
      column_known[{beat, 2'(column)}] = 1'b0;
    end
  endfunction

  function automatic void forget_open_beats();
    foreach (open_beats[index]) begin
      forget_beat(open_beats[index]);
    end
    open_beats.delete();
    outstanding = 0;
  endfunction

  // ==========================================================================
  // Loads
  // ==========================================================================
  task automatic take_load();
    if (load_valid === 1'b1) begin
      for (int column = 0; column < 4; column++) begin
        column_data[{load_addr, 2'(column)}]    = load_data[128 * column +: 128];
        column_known[{load_addr, 2'(column)}]   = 1'b1;
        column_settled[{load_addr, 2'(column)}] = NEVER;
      end
      open_beats.push_back(load_addr);
      outstanding++;
    end

    if (load_credit === 1'b1) begin
      if (outstanding == 0) begin
        stop_run($sformatf("load credit at cycle %0d with no beat outstanding", cycle));
        return;
      end
      outstanding--;
    end

    if (outstanding == 0 && open_beats.size() != 0) begin
      foreach (open_beats[index]) begin
        for (int column = 0; column < 4; column++) begin
          column_settled[{open_beats[index], 2'(column)}] = cycle;
        end
      end
      open_beats.delete();
    end
  endtask

  // ==========================================================================
  // Requests
  // ==========================================================================
  task automatic take_requests();
    for (int lane = 0; lane < NLANES; lane++) begin
      if (col_req_valid[lane] === 1'b1) begin
        if (count[lane] == SLOTS) begin
          stop_run($sformatf("lane %0d has %0d requests waiting for a response", lane, SLOTS));
          return;
        end
        entry_cycle[lane][(first[lane] + count[lane]) % SLOTS]   = cycle;
        entry_address[lane][(first[lane] + count[lane]) % SLOTS] = col_req_addr[12 * lane +: 12];
        count[lane]++;
      end
    end
  endtask

  // ==========================================================================
  // Grants
  // ==========================================================================
  // The grant of cycle g is judged at edge g+3, where its response is due.
  // Only heads that entered before g take part.
  task automatic judge_grants();
    longint           grant_cycle;
    bit [NLANES-1:0]  ready;
    logic [11:0]      address [NLANES];
    longint           entry   [NLANES];
    bit [15:0]        wanted;
    bit [NLANES-1:0]  granted;
    int               winner  [16];
    int               lane;
    int               rival;
    int               depth;

    grant_cycle = cycle - RESPONSE_DELAY;
    wanted      = '0;
    granted     = '0;

    // Heads
    for (int l = 0; l < NLANES; l++) begin
      ready[l]   = count[l] != 0 && entry_cycle[l][first[l]] < grant_cycle;
      address[l] = entry_address[l][first[l]];
      entry[l]   = entry_cycle[l][first[l]];
      if (ready[l]) begin
        wanted[address[l][3:0]] = 1'b1;
      end
    end

    // Oldest head, then round robin from the lane after the last winner
    for (int bank = 0; bank < 16; bank++) begin
      winner[bank] = -1;
      if (wanted[bank]) begin
        for (int step = 1; step <= NLANES; step++) begin
          lane = (last_winner[bank] + step + NLANES) % NLANES;
          if (ready[lane] && address[lane][3:0] == 4'(bank)) begin
            if (winner[bank] < 0 || entry[lane] < entry[winner[bank]]) begin
              winner[bank] = lane;
            end
          end
        end

        if (last_winner[bank] < 0) begin
          for (int l = 0; l < NLANES; l++) begin
            if (ready[l] && address[l][3:0] == 4'(bank) && entry[l] == entry[winner[bank]] &&
                col_rsp_valid[l] === 1'b1) begin
              winner[bank] = l;
              break;
            end
          end
        end

        granted[winner[bank]] = 1'b1;
        last_winner[bank]     = winner[bank];
      end
    end

    // Response against the reference
    for (int l = 0; l < NLANES; l++) begin
      if (col_rsp_valid[l] !== granted[l]) begin
        if ($isunknown(col_rsp_valid[l])) begin
          stop_run($sformatf("lane %0d response valid is unknown at cycle %0d", l, cycle));
        end else if (granted[l]) begin
          stop_run($sformatf("lane %0d has no response at cycle %0d, but bank %0d grants its column %03h (entered %0d) in cycle %0d",
                             l, cycle, address[l][3:0], address[l], entry[l], grant_cycle));
        end else if (!ready[l]) begin
          stop_run($sformatf("lane %0d has a response at cycle %0d with no request granted in cycle %0d",
                             l, cycle, grant_cycle));
        end else begin
          rival = winner[address[l][3:0]];
          stop_run($sformatf("lane %0d responds at cycle %0d, but bank %0d grants lane %0d (entered %0d) in cycle %0d ahead of column %03h (entered %0d)",
                             l, cycle, address[l][3:0], rival, entry[rival], grant_cycle, address[l], entry[l]));
        end
        return;
      end
    end

    for (int l = 0; l < NLANES; l++) begin
      if (granted[l]) begin
        if (column_known[address[l]] && column_settled[address[l]] <= grant_cycle &&
            col_rsp_data[128 * l +: 128] !== column_data[address[l]]) begin
          stop_run($sformatf("lane %0d response at cycle %0d for column %03h holds %h, the column holds %h",
                             l, cycle, address[l], col_rsp_data[128 * l +: 128], column_data[address[l]]));
          return;
        end
        first[l] = (first[l] + 1) % SLOTS;
        count[l]--;
      end else if (ready[l] && grant_cycle - entry[l] >= MOST_WAIT) begin
        stop_run($sformatf("lane %0d column %03h entered at cycle %0d and is still waiting in cycle %0d",
                           l, address[l], entry[l], grant_cycle));
        return;
      end
    end

    // Requests in the store after this grant, bounded by the lane's credits
    for (int l = 0; l < NLANES; l++) begin
      if (count[l] > COL_QUEUE_DEPTH) begin
        depth = 0;
        for (int slot = 0; slot < count[l]; slot++) begin
          if (entry_cycle[l][(first[l] + slot) % SLOTS] <= grant_cycle) begin
            depth++;
          end
        end
        if (depth > COL_QUEUE_DEPTH) begin
          stop_run($sformatf("lane %0d holds %0d requests in the store after cycle %0d", l, depth, grant_cycle));
          return;
        end
      end
    end
  endtask

  // ==========================================================================
  // Each edge
  // ==========================================================================
  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      reset_seen = 1'b1;
      clear_requests();
      forget_open_beats();
      if (load_valid === 1'b1) begin
        forget_beat(load_addr);
      end
    end else if (reset_seen && !stopped) begin
      take_load();
      if (!stopped) take_requests();
      if (!stopped) judge_grants();
    end
  end

endmodule
