// ============================================================================
// wgu_top_tb.sv
// Smoke test of the top level through its ports
// ============================================================================

`timescale 1ps / 1ps

module wgu_top_tb;

  import wgu_pkg::*;

  localparam int CORE_PERIOD     = 714;
  localparam int REGISTER_PERIOD = 4000;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         load_valid;
  logic         load_ready;
  logic [511:0] load_data;
  logic         load_last;
  logic         drain_valid;
  logic         drain_ready;
  logic [255:0] drain_data;
  logic         drain_last;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         reg_irq;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  logic [15:0]  row_table [1024];
  logic [127:0] tile_expected [string];
  logic [511:0] store_expected [int];
  int           failures;
  int           rows_seen [NLANES];
  int           tokens_seen [NLANES];
  int           stream_slots [NLANES][$];
  int           pass_rows;

  always #(CORE_PERIOD / 2) clk = !clk;
  always #(REGISTER_PERIOD / 2) reg_clk = !reg_clk;

  wgu_top u_top (
    .clk         (clk),
    .rst_n       (rst_n),
    .load_valid  (load_valid),
    .load_ready  (load_ready),
    .load_data   (load_data),
    .load_last   (load_last),
    .drain_valid (drain_valid),
    .drain_ready (drain_ready),
    .drain_data  (drain_data),
    .drain_last  (drain_last),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_irq     (reg_irq),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  task automatic check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $display("FAIL %0t %s", $time, message);
    end
  endtask

  task automatic register_access(input bit write, input logic [15:0] address,
                                 input logic [31:0] data, output logic [31:0] read);
    @(negedge reg_clk);
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    @(negedge reg_clk);
    reg_req = 1'b1;
    while (!reg_ack) @(negedge reg_clk);
    read    = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack) @(negedge reg_clk);
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    register_access(1'b0, address, '0, data);
  endtask

  task automatic send_beat(input logic [511:0] data, input bit last);
    @(negedge clk);
    load_valid = 1'b1;
    load_data  = data;
    load_last  = last;
    @(posedge clk);
    while (!load_ready) @(posedge clk);
    @(negedge clk);
    load_valid = 1'b0;
  endtask

  task automatic wait_done(output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      register_read(16'h000C, status);
      polls++;
    end while (!status[1] && polls < 200);
  endtask

  function automatic logic [511:0] header(input int kind, input int buffer, input int lane,
                                          input int offset);
    logic [511:0] word;
    word        = '0;
    word[3:0]   = 4'(kind);
    word[4]     = 1'(buffer);
    word[10:8]  = 3'(lane);
    word[25:16] = 10'(offset);
    return word;
  endfunction

  // Rows a pass sends, by the word rule of the sequencer
  function automatic int expected_rows(input int lane, input int rows);
    int count;
    int previous;
    count    = 0;
    previous = 0;
    for (int word = 0; word < 1024 / NLANES / 4; word++) begin
      bit nonempty;
      nonempty = 1'b0;
      for (int field = 0; field < 4; field++) begin
        int row;
        row = (4 * word + field) * NLANES + lane;
        if (row_table[row] != 16'(previous)) begin
          nonempty = 1'b1;
        end
        previous = row_table[row];
      end
      if (nonempty) begin
        for (int field = 0; field < 4; field++) begin
          if ((4 * word + field) * NLANES + lane < rows) begin
            count++;
          end
        end
      end
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Row command monitor
  // --------------------------------------------------------------------------
  // Rows may be sent ahead of the pass, past its row count and after the
  // previous end token, so a lane's rows are counted at its end token, below
  // the row count of the pass. A flush or a reset discards them.
  always @(posedge clk) begin
    for (int tile = 0; tile < 4; tile++) begin
      for (int local_lane = 0; local_lane < LANES_PER_TILE; local_lane++) begin
        if (!rst_n || u_top.row_flush[tile]) begin
          stream_slots[tile * LANES_PER_TILE + local_lane].delete();
        end
      end
      if (u_top.row_valid[tile] && rst_n) begin
        int lane;
        lane = tile * LANES_PER_TILE + int'(u_top.row_lane[tile]);
        check(!u_top.row_flush[tile], "row command in the cycle of a flush");
        if (u_top.row_last[tile]) begin
          tokens_seen[lane]++;
          rows_seen[lane] = 0;
          foreach (stream_slots[lane][i]) begin
            if (stream_slots[lane][i] * NLANES + lane < pass_rows) begin
              rows_seen[lane]++;
            end
          end
          stream_slots[lane].delete();
        end else begin
          if (stream_slots[lane].size() > 0) begin
            check(int'(u_top.row_slot[tile]) > stream_slots[lane][$], "row slots out of order");
          end
          stream_slots[lane].push_back(int'(u_top.row_slot[tile]));
          check(int'(u_top.row_slot[tile]) * NLANES + lane < 1024, "row slot out of range");
          check(u_top.row_end[tile] == row_table[int'(u_top.row_slot[tile]) * NLANES + lane],
                "row end differs from the table");
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Load write monitor
  // --------------------------------------------------------------------------
  function automatic string tile_key(input int tile, input int target, input int lane,
                                     input int address);
    return $sformatf("%0d/%0d/%0d/%0d", tile, target, lane, address);
  endfunction

  // Tile writes of one beat of column indices (kind 1) or row operands (kind 2)
  task automatic expect_tile_beat(input int kind, input int buffer, input int lane, input int index,
                                  input logic [511:0] data);
    for (int chunk = 0; chunk < 4; chunk++) begin
      if (kind == 1) begin
        tile_expected[tile_key(lane / LANES_PER_TILE, 0, lane % LANES_PER_TILE, 4 * index + chunk)]
          = data[128 * chunk +: 128];
      end else begin
        int row;
        int row_lane;
        row      = 4 * index + chunk;
        row_lane = row % NLANES;
        tile_expected[tile_key(row_lane / LANES_PER_TILE, 1, row_lane % LANES_PER_TILE,
                               256 * buffer + row / NLANES)] = data[128 * chunk +: 128];
      end
    end
  endtask

  always @(posedge clk) begin
    for (int tile = 0; tile < 4; tile++) begin
      if (u_top.tile_load_valid[tile] && rst_n) begin
        string key;
        key = tile_key(tile, int'(u_top.column_target[tile / 2]), int'(u_top.column_lane[tile / 2]),
                       int'(u_top.column_addr[tile / 2]));
        if (!tile_expected.exists(key)) begin
          check(1'b0, $sformatf("unexpected tile write %s", key));
        end else begin
          check(tile_expected[key] == u_top.column_data[tile / 2], $sformatf("tile write %s data", key));
          tile_expected.delete(key);
        end
      end
    end
    if (u_top.store_load_valid && rst_n) begin
      int address;
      address = int'(u_top.store_load_addr);
      if (!store_expected.exists(address)) begin
        check(1'b0, $sformatf("unexpected store write %0d", address));
      end else begin
        check(store_expected[address] == u_top.store_load_data, $sformatf("store write %0d data", address));
        store_expected.delete(address);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    logic [31:0]  value;
    logic [511:0] beat;
    int           beats;

    // Both resets fall at the start, so a random start state is cleared by
    // the asynchronous assertion before the first clock edge
    failures    = 0;
    rst_n       = 1'b1;
    reg_rst_n   = 1'b1;
    #1;
    rst_n       = 1'b0;
    reg_rst_n   = 1'b0;
    load_valid  = 1'b0;
    load_data   = '0;
    load_last   = 1'b0;
    drain_ready = 1'b0;
    reg_req     = 1'b0;
    reg_write   = 1'b0;
    reg_addr    = '0;
    reg_wdata   = '0;
    scan_in     = '0;

    repeat (100) @(posedge clk);
    check(!$isunknown({load_ready, drain_valid, reg_ack, reg_irq}), "control output unknown in reset");
    check(!load_ready && !drain_valid && !reg_ack, "port active in reset");
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    check(!$isunknown({load_ready, drain_valid, drain_last, reg_ack, reg_irq, scan_out}),
          "control output unknown after reset");

    // Registers
    register_read(16'h0000, value);
    check(value == 32'h5747_0000 + 32'(LANES_PER_TILE), $sformatf("ID reads %h", value));
    register_write(16'h0004, 32'h1);
    register_read(16'h0004, value);
    check(value == 32'h1, "IRQ_ENABLE readback");
    register_read(16'h0040, value);
    check(value == 32'h0, "unmapped address reads 0");
    register_read(16'h000C, value);
    check(value == 32'h0, $sformatf("STATUS after reset %h", value));

    // Pass of zero rows
    pass_rows = 0;
    register_write(16'h0008, 32'h0000_0001);
    wait_done(value);
    check(value[1] && !value[0], $sformatf("zero-row pass not done, STATUS %h", value));
    check(reg_irq, "no interrupt after done");
    register_write(16'h000C, 32'h2);
    check(!reg_irq, "interrupt still raised after the clear was acknowledged");
    register_read(16'h000C, value);
    check(value == 32'h0, $sformatf("STATUS after clear %h", value));

    // Clear every accumulator
    register_write(16'h0008, 32'h0000_0003);
    wait_done(value);
    check(value[1], "clear not done");
    register_write(16'h000C, 32'h2);

    // Row-pointer table: each lane's first rows hold two nonzeros, rows from
    // 300 on are empty
    for (int row = 0; row < 1024; row++) begin
      row_table[row] = (row < 300) ? 16'(2 * (row / NLANES) + 2) : row_table[row - NLANES];
    end
    send_beat(header(0, 0, 0, 0), 1'b0);
    for (int index = 0; index < 32; index++) begin
      for (int entry = 0; entry < 32; entry++) begin
        beat[16 * entry +: 16] = row_table[32 * index + entry];
      end
      send_beat(beat, index == 31);
    end

    // Column indices: entry k of every lane names column k
    for (int lane = 0; lane < NLANES; lane++) begin
      send_beat(header(1, 0, lane, 0), 1'b0);
      for (int index = 0; index < 32; index++) begin
        for (int entry = 0; entry < 32; entry++) begin
          beat[16 * entry +: 16] = 16'(32 * index + entry);
        end
        expect_tile_beat(1, 0, lane, index, beat);
        send_beat(beat, index == 31);
      end
    end

    // Zero row operands and activations in buffer 0 for the rows and columns used
    beat = '0;
    send_beat(header(2, 0, 0, 0), 1'b0);
    for (int index = 0; index < 76; index++) begin
      expect_tile_beat(2, 0, 0, index, beat);
      send_beat(beat, index == 75);
    end
    send_beat(header(3, 0, 0, 0), 1'b0);
    for (int index = 0; index < 160; index++) begin
      store_expected[index] = beat;
      send_beat(beat, index == 159);
    end

    // Activations into buffer 1, beats 510 and 511, then one past the end
    send_beat(header(3, 1, 0, 510), 1'b0);
    for (int index = 510; index < 513; index++) begin
      beat = {16{$urandom()}};
      if (index < 512) begin
        store_expected[512 + index] = beat;
      end
      send_beat(beat, index == 512);
    end
    repeat (20) @(posedge clk);
    check(tile_expected.size() == 0, $sformatf("%0d tile writes missing", tile_expected.size()));
    check(store_expected.size() == 0, $sformatf("%0d store writes missing", store_expected.size()));
    register_read(16'h000C, value);
    check(value[2], "beat past the end did not set the load error");
    register_write(16'h000C, 32'h4);

    // Pass of 1,000 rows
    for (int lane = 0; lane < NLANES; lane++) begin
      rows_seen[lane]   = 0;
      tokens_seen[lane] = 0;
    end
    pass_rows = 1000;
    register_write(16'h0008, {5'b0, 11'd1000, 16'h0001});
    wait_done(value);
    check(value[1] && !value[3], $sformatf("pass of 1,000 rows: STATUS %h", value));
    for (int lane = 0; lane < NLANES; lane++) begin
      check(tokens_seen[lane] == 1, $sformatf("lane %0d took %0d end tokens", lane, tokens_seen[lane]));
      check(rows_seen[lane] == expected_rows(lane, 1000),
            $sformatf("lane %0d took %0d rows, expected %0d", lane, rows_seen[lane], expected_rows(lane, 1000)));
    end
    register_read(16'h0010, value);
    $display("PASS_CYCLES %0d", value);
    register_write(16'h000C, 32'h2);

    // A pass waits for an open packet into its row buffer
    send_beat(header(2, 0, 0, 0), 1'b0);
    expect_tile_beat(2, 0, 0, 0, '0);
    send_beat('0, 1'b0);
    for (int lane = 0; lane < NLANES; lane++) begin
      rows_seen[lane]   = 0;
      tokens_seen[lane] = 0;
    end
    pass_rows = 8;
    register_write(16'h0008, {5'b0, 11'd8, 16'h0001});
    repeat (3) register_read(16'h000C, value);
    check(value[0] && !value[1], $sformatf("pass ran with its buffer open, STATUS %h", value));
    expect_tile_beat(2, 0, 0, 1, '0);
    send_beat('0, 1'b1);
    wait_done(value);
    check(value[1] && !value[0], $sformatf("pass after the packet closed, STATUS %h", value));
    for (int lane = 0; lane < NLANES; lane++) begin
      check(tokens_seen[lane] == 1 && rows_seen[lane] == expected_rows(lane, 8),
            $sformatf("lane %0d took %0d rows after the wait", lane, rows_seen[lane]));
    end
    register_write(16'h000C, 32'h2);

    // Drain of four beats with back-pressure
    register_write(16'h0008, {5'b0, 11'd4, 16'h0002});
    beats = 0;
    while (beats < 4) begin
      @(negedge clk);
      drain_ready = $urandom_range(0, 1);
      @(posedge clk);
      if (drain_valid && drain_ready) begin
        check(drain_data == '0, $sformatf("drain beat %0d is %h", beats, drain_data));
        check(drain_last == (beats == 3), "drain_last");
        beats++;
      end
    end
    @(negedge clk);
    drain_ready = 1'b0;
    wait_done(value);
    check(value[1], "drain not done");
    register_write(16'h000C, 32'h2);

    // Error bits
    send_beat(header(7, 0, 0, 0), 1'b1);
    register_write(16'h0008, {5'b0, 11'd0, 16'h0002});
    register_read(16'h000C, value);
    check(value[2], "unknown kind did not set the load error");
    check(value[4], "drain of zero beats did not set the command error");
    register_write(16'h000C, 32'h14);
    register_read(16'h000C, value);
    check(value == 32'h0, $sformatf("STATUS after clearing errors %h", value));

    // Core reset alone during a status read: no acknowledge while it is
    // asserted, the read completes after it, and load_ready falls at once
    fork
      begin
        register_read(16'h000C, value);
      end
      begin
        wait (u_top.u_register_block.trip_busy && u_top.u_register_block.trip_access);
        #(CORE_PERIOD / 3);
        rst_n = 1'b0;
        #1;
        check(!load_ready, "load_ready high after the reset was asserted");
        repeat (100) begin
          @(posedge clk);
          check(!reg_ack && !load_ready && !drain_valid, "port active in core reset");
        end
        rst_n = 1'b1;
      end
    join
    check(value == 32'h0, $sformatf("STATUS read across the core reset %h", value));
    register_read(16'h0004, value);
    check(value == 32'h1, "IRQ_ENABLE lost in a core reset");

    // Register reset alone: IRQ_ENABLE returns to 0 and the core state stays
    pass_rows = 0;
    register_write(16'h0008, 32'h0000_0001);
    wait_done(value);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    #1;
    check(!reg_ack && !reg_irq, "register port active after the register reset was asserted");
    #(64 * CORE_PERIOD - 1);
    reg_rst_n = 1'b1;
    register_read(16'h0004, value);
    check(value == 32'h0, "IRQ_ENABLE kept through the register reset");
    register_read(16'h000C, value);
    check(value[1], "done lost in a register reset");
    register_write(16'h000C, 32'h2);

    if (failures == 0) begin
      $display("PASS wgu_top_tb");
    end else begin
      $error("FAIL wgu_top_tb: %0d checks failed", failures);
    end
    $finish;
  end

  initial begin
    #(50_000_000);
    $error("FAIL wgu_top_tb: time-out");
    $finish;
  end

endmodule
