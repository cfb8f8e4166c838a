// ============================================================================
// wgu_store_pins_tb.sv
// Directed store tests at the partition's own pins
// ============================================================================

module wgu_store_pins_tb;

  import wgu_pkg::*;

  localparam int RESET_CYCLES = 64;
  localparam int BANKS        = 16;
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

  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #(hold());
  endtask

  // ==========================================================================
  // Load port
  // ==========================================================================
  // Column c of buffer f is word {f, c[10:4]} of bank c[3:0]. A beat writes
  // columns 4b to 4b+3, so four banks at one word.
  logic [127:0] memory [2][2048];
  int           load_credits;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) load_credits = STORE_LOAD_CREDITS;
    else if (load_credit === 1'b1) load_credits++;
  end

  function automatic logic [511:0] random_beat();
    logic [511:0] data;
    for (int w = 0; w < 16; w++) data[32*w +: 32] = $urandom;
    return data;
  endfunction

  // Called at a drive point, returns at the next one
  task automatic send_beat(input int buffer, input int beat);
    logic [511:0] data;
    data = random_beat();
    load_valid = 1'b0;
    while (load_credits == 0) step();
    load_valid = 1'b1;
    load_addr  = {1'(buffer), 9'(beat)};
    load_data  = data;
    load_credits--;
    for (int j = 0; j < 4; j++) memory[buffer][4 * beat + j] = data[128*j +: 128];
    step();
    load_valid = 1'b0;
  endtask

  task automatic wait_loads();
    while (load_credits != STORE_LOAD_CREDITS || load_idle !== 1'b1) step();
  endtask

  function automatic int column_of(input int bank, input int word);
    return word * 16 + bank;
  endfunction

  // Beat that writes a word of a bank
  function automatic int beat_of(input int bank, input int word);
    return column_of(bank, word) / 4;
  endfunction

  // ==========================================================================
  // Lane 0 requests and responses
  // ==========================================================================
  // Lane 0 alone reads. Its address stays on col_req_addr after the request,
  // because an empty request queue steers the crossbar by the input register,
  // so col_rsp_data shows the data register of that bank in every cycle.
  int           responses;
  logic [127:0] response_data;
  int           reset_edges;

  // The output registers clear at the first edge of a reset
  always @(posedge clk) begin
    reset_edges = (rst_n === 1'b1) ? 0 : reset_edges + 1;
    if (rst_n === 1'b1 && col_rsp_valid[0] === 1'b1) begin
      responses++;
      response_data = col_rsp_data[0];
    end
    if (reset_edges >= 2 && col_rsp_valid !== '0) fail("col_rsp_valid is not low during rst_n");
  end

  task automatic request(input int column);
    col_req_valid[0] = 1'b1;
    col_req_addr[0]  = {1'b0, 11'(column)};
    step();
    col_req_valid[0] = 1'b0;
  endtask

  task automatic read_column(input int column, input string what);
    int     seen;
    longint limit;
    seen   = responses;
    limit  = clk_cycle + 40;
    request(column);
    while (responses == seen && clk_cycle < limit) step();
    if (responses == seen) fail($sformatf("%s: no response for column %0d", what, column));
    else if (response_data !== memory[0][column])
      fail($sformatf("%s: column %0d read %h, expected %h", what, column, response_data, memory[0][column]));
  endtask

  // Checks col_rsp_data of lane 0 at every edge while rst_n is low, from the
  // given edge of the reset on, and for some cycles after it
  task automatic hold_reset_and_check(input logic [127:0] expected, input int first, input int after,
                                      input string what);
    int mismatches;
    mismatches = 0;
    rst_n = 1'b0;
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
    end
    if (mismatches > 1) fail($sformatf("%s: %0d edges in all with other data", what, mismatches));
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

    #0.1;
    rst_n    = 1'b0;
    clock_on = 1'b1;
    step(RESET_CYCLES + 8);
    rst_n = 1'b1;
    step(8);

    // Buffer 0 in full, a random word in every column
    for (int beat = 0; beat < 512; beat++) send_beat(0, beat);
    wait_loads();
  endtask

  // ==========================================================================
  // reset_at_grant
  // ==========================================================================
  // For every bank, lane 0 reads word A and then asks for word B, and rst_n
  // is asserted in the cycle in which B's read is granted. The bank's data
  // register is clocked throughout a reset, so B's data reaches col_rsp_data
  // by the fifth edge and stays there. The Interface Specification leaves
  // this port free while col_rsp_valid is low. It is checked here because
  // the value is the only sign that the register is clocked in reset.
  task automatic test_reset_at_grant();
    int first;
    int second;
    start_up();
    for (int bank = 0; bank < BANKS; bank++) begin
      first  = column_of(bank, 1 + $urandom % 127);
      second = column_of(bank, 1 + $urandom % 127);
      while (memory[0][second] === memory[0][first]) second = column_of(bank, 1 + $urandom % 127);
      read_column(first, $sformatf("bank %0d, word A", bank));
      step(4);

      // The request is taken at the next edge and granted in the cycle after it
      request(second);
      hold_reset_and_check(memory[0][second], 5, 8, $sformatf("bank %0d, reset in the grant cycle of word B", bank));
      step(8);
    end
  endtask

  // ==========================================================================
  // reset_after_read
  // ==========================================================================
  // For every bank, lane 0 reads word A, and a burst of beats then writes
  // other words of the bank. A reset with no traffic must leave A's data on
  // col_rsp_data, because the bank's macro reads only for a granted lane.
  // Word A lies below 64 and the burst writes words from 64 up, so a read of
  // any word that the burst wrote would show other data.
  task automatic test_reset_after_read();
    int column;
    int word;
    start_up();
    for (int bank = 0; bank < BANKS; bank++) begin
      word   = 1 + $urandom % 63;
      column = column_of(bank, word);
      read_column(column, $sformatf("bank %0d, word A", bank));
      step(4);

      for (int i = 0; i < STORE_LOAD_CREDITS; i++) send_beat(0, beat_of(bank, 64 + $urandom % 64));
      wait_loads();
      step(4);
      hold_reset_and_check(memory[0][column], 5, 16, $sformatf("bank %0d, reset after loads", bank));
      step(8);
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "reset_at_grant";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.714;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 20.0;
    void'($urandom(seed));
    $display("%s: seed %0d, NLANES %0d, clk %0.3f ns", test_name, seed, NLANES, clk_period);

    case (test_name)
      "reset_at_grant":   test_reset_at_grant();
      "reset_after_read": test_reset_after_read();
      default:            fail($sformatf("unknown test %s", test_name));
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
