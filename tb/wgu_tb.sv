// ============================================================================
// wgu_tb.sv
// Self-checking top-level testbench of wgu_top
// ============================================================================

module wgu_tb;

  import wgu_pkg::*;
  import wgu_tb_arith_pkg::*;
  import wgu_tb_model_pkg::*;

  // ==========================================================================
  // Register map and commands
  // ==========================================================================
  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_IRQ_ENABLE  = 16'h0004;
  localparam logic [15:0] ADDR_COMMAND     = 16'h0008;
  localparam logic [15:0] ADDR_STATUS      = 16'h000C;
  localparam logic [15:0] ADDR_PASS_CYCLES = 16'h0010;

  localparam int OP_NONE  = 0;
  localparam int OP_PASS  = 1;
  localparam int OP_DRAIN = 2;
  localparam int OP_CLEAR = 3;

  localparam logic [31:0] ID_VALUE       = 32'h5747_0000 + LANES_PER_TILE;
  localparam logic [31:0] COMMAND_FIELDS = 32'h07FF_0133;

  // Limits of the specification
  localparam int RESET_CYCLES     = 64;
  localparam int REG_DOMAIN_ACK   = 4;
  localparam int CLK_DOMAIN_ACK   = 32;
  localparam int ACK_FALL         = 4;
  localparam int REG_COPY_RELEASE = 4;
  localparam int IRQ_DELAY        = 32;
  localparam int READY_AFTER      = 300;
  localparam int PASS_LIMIT       = 1400;
  localparam int PREFETCH_LEAD    = 300;

  localparam int MOST_ERRORS = 20;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         clk;
  logic         rst_n;
  logic         load_valid;
  logic         load_ready;
  logic [511:0] load_data;
  logic         load_last;
  logic         drain_valid;
  logic         drain_ready;
  logic [255:0] drain_data;
  logic         drain_last;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         reg_irq;
  logic         scan_en;
  logic         test_mode;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  wgu_top dut (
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
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Run settings and verdict
  // ==========================================================================
  longint clk_cycle;
  longint reg_cycle;
  string  test_name;
  int     seed;
  real    clk_period;
  real    reg_period;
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
    $display("%s: %0d errors, %0d clk cycles, %0d load beats written, %0d dropped",
             test_name, errors, clk_cycle, payload_written, payload_dropped);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s with %0d errors", test_name, errors);
    $finish;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  bit     clocks_on;

  initial begin
    clk = 1'b0;
    wait (clocks_on);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // reg_clk starts at a seed-dependent phase of clk
  initial begin
    reg_clk = 1'b0;
    wait (clocks_on);
    #(clk_period * (0.05 + 0.9 * real'(seed % 97) / 97.0));
    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge clk) clk_cycle <= clk_cycle + 1;
  always @(posedge reg_clk) reg_cycle <= reg_cycle + 1;

  task automatic clk_wait(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic reg_wait(input int cycles);
    repeat (cycles) @(posedge reg_clk);
  endtask

  function automatic int reg_in_clk(input int cycles);
    return int'(real'(cycles) * reg_period / clk_period) + 1;
  endfunction

  // ==========================================================================
  // Model calls
  // ==========================================================================
  // The long model functions run in one server process so that the
  // simulator keeps a single copy of each.
  localparam int MODEL_PASS     = 0;
  localparam int MODEL_OPERANDS = 1;
  localparam int MODEL_MASK     = 2;
  localparam int MODEL_FORGET   = 3;
  localparam int MODEL_TARGET   = 4;
  localparam int MODEL_LOST     = 5;
  localparam int MODEL_CLEAR    = 6;

  bit model_go;
  int model_op;
  int model_args [4];

  initial forever begin
    wait (model_go);
    case (model_op)
      MODEL_PASS:     model_pass(model_args[0], model_args[1], model_args[2]);
      MODEL_OPERANDS: plan_operands(model_args[0]);
      MODEL_MASK:     plan_mask(model_args[0], model_args[1], model_args[2], model_args[3] != 0);
      MODEL_FORGET:   forget_memories();
      MODEL_TARGET:   forget_target(model_args[0], model_args[1], model_args[2]);
      MODEL_LOST:     forget_accumulators();
      default:        clear_accumulators();
    endcase
    model_go = 1'b0;
  end

  task automatic model_call(input int op, input int first, input int second = 0, input int third = 0,
                            input int fourth = 0);
    model_op       = op;
    model_args[0]  = first;
    model_args[1]  = second;
    model_args[2]  = third;
    model_args[3]  = fourth;
    model_go       = 1'b1;
    wait (!model_go);
  endtask

  // ==========================================================================
  // Load stream driver
  // ==========================================================================
  bit     load_abort;
  bit     load_lock;
  bit     load_hold_last;
  int     load_stop_beat = -1;
  bit     load_stopped;
  int     load_gap_percent;
  longint headers_taken;
  longint header_cycle;
  longint previous_header_cycle;
  longint payload_taken;
  longint last_payload_cycle;
  longint pointer_cycle = -1;
  longint core_reset_cycle = -1;
  longint offer_gaps;

  // Inputs change a tenth of a period after the edge, as from a register
  // with clock-to-output delay. Driving them at the edge itself lets a
  // simulator that orders gated clocks after plain ones sample the new value.
  function automatic real hold_clk();
    return clk_period * 0.1;
  endfunction

  function automatic real hold_reg();
    return reg_period * 0.1;
  endfunction

  // Holds the beat until it is taken; taken is 0 when a reset cuts it off
  task automatic drive_beat(input logic [511:0] data, input bit last, output bit taken);
    taken = 1'b0;
    #(hold_clk());
    while (!load_abort && load_gap_percent > 0 && chance(STREAM_LOAD, load_gap_percent)) begin
      load_valid = 1'b0;
      @(posedge clk);
      #(hold_clk());
    end
    while (!load_abort && last && load_hold_last) begin
      load_valid = 1'b0;
      @(posedge clk);
      #(hold_clk());
    end
    if (load_abort) begin
      load_valid = 1'b0;
      return;
    end
    load_valid = 1'b1;
    load_data  = data;
    load_last  = last;
    forever begin
      @(posedge clk);
      if (load_abort) break;
      if (load_ready === 1'b1) begin
        taken = 1'b1;
        break;
      end
    end
    if (!taken) load_valid = 1'b0;
  endtask

  function automatic logic [511:0] header(input int kind, input int buffer, input int lane, input int offset,
                                          input bit junk);
    logic [511:0] data;
    data = '0;
    if (junk) for (int w = 0; w < 16; w++) data[32*w +: 32] = next_random(STREAM_LOAD);
    data[3:0]   = 4'(kind);
    data[4]     = 1'(buffer);
    data[10:8]  = 3'(lane);
    data[25:16] = 10'(offset);
    return data;
  endfunction

  // One packet of count payload beats from the plans. The packet is sent by
  // a server process to keep the call sites small.
  bit load_go;
  int load_kind;
  int load_buffer;
  int load_lane;
  int load_first;
  int load_count;
  bit load_junk;

  initial forever begin
    bit taken;
    wait (load_go);
    drive_beat(header(load_kind, load_buffer, load_lane, load_first, load_junk), load_count == 0, taken);
    for (int i = 0; i < load_count && taken; i++) begin
      if (i == load_stop_beat) begin
        #(hold_clk());
        load_valid   = 1'b0;
        load_stopped = 1'b1;
        wait (load_stop_beat != i);
        load_stopped = 1'b0;
        @(posedge clk);
      end
      drive_beat(plan_beat(load_kind, load_buffer, load_lane, load_first + i), i == load_count - 1, taken);
    end
    if (taken) #(hold_clk());
    load_valid = 1'b0;
    load_go    = 1'b0;
  end

  task automatic send_load(input int kind, input int buffer, input int lane, input int first, input int count,
                           input bit junk = 1'b0);
    wait (!load_lock);
    load_lock   = 1'b1;
    load_kind   = kind;
    load_buffer = buffer;
    load_lane   = lane;
    load_first  = first;
    load_count  = count;
    load_junk   = junk;
    load_go     = 1'b1;
    wait (!load_go);
    load_lock = 1'b0;
  endtask

  // Whole targets in packets of at most 64 beats
  task automatic send_range(input int kind, input int buffer, input int beats);
    for (int beat = 0; beat < beats; beat += 64) send_load(kind, buffer, 0, beat, (beats - beat < 64) ? beats - beat : 64);
  endtask

  task automatic load_pointers(input int rows);
    send_range(KIND_POINTERS, 0, (rows + 31) / 32);
  endtask

  task automatic load_indices(input int lane, input int entries);
    if (entries > 0) send_load(KIND_INDICES, 0, lane, 0, (entries + 31) / 32);
  endtask

  task automatic load_rows(input int buffer, input int rows);
    send_range(KIND_ROWS, buffer, (rows + 3) / 4);
  endtask

  task automatic load_columns(input int buffer, input int columns);
    send_range(KIND_COLUMNS, buffer, (columns + 3) / 4);
  endtask

  task automatic load_mask(input int rows);
    load_pointers(rows);
    for (int lane = 0; lane < NLANES; lane++) load_indices(lane, plan_total[lane]);
  endtask

  task automatic reload_all(input int rows, input int columns);
    load_mask(rows);
    load_rows(0, rows);
    load_columns(0, columns);
    wait (!load_lock);
  endtask

  // Targets written lately, which a clk reset may leave undefined (one beat each for row pointers)
  typedef struct {
    int     kind;
    int     buffer;
    int     lane;
    longint cycle;
  } target_t;

  target_t recent [$];

  function automatic void note_target();
    target_t entry;
    entry.kind   = packet_kind;
    entry.buffer = packet_buffer;
    entry.lane   = (packet_kind == KIND_POINTERS) ? packet_offset + packet_count : packet_lane;
    entry.cycle  = clk_cycle;
    if (recent.size() > 0 && recent[$].kind == entry.kind && recent[$].buffer == entry.buffer
        && recent[$].lane == entry.lane) recent[$].cycle = entry.cycle;
    else recent.push_back(entry);
    if (recent.size() > 80) void'(recent.pop_front());
  endfunction

  // Load monitor
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (load_ready !== 1'b0) fail("load_ready is not low while rst_n is asserted");
      core_reset_cycle = clk_cycle;
      reset_packet();
    end else begin
      if (load_ready !== 1'b0 && load_ready !== 1'b1) fail("load_ready is unknown");
      if (load_lock && !load_valid) offer_gaps++;
      if (load_valid && load_ready === 1'b1) begin
        if (!packet_open) begin
          headers_taken++;
          previous_header_cycle = header_cycle;
          header_cycle          = clk_cycle;
        end else begin
          payload_taken++;
          last_payload_cycle = clk_cycle;
          if (packet_kind == KIND_POINTERS) pointer_cycle = clk_cycle;
          if (!packet_drop) note_target();
        end
        load_beat(load_data, load_last);
      end
    end
  end

  // ==========================================================================
  // Drain stream monitor
  // ==========================================================================
  int           drain_ready_percent;
  int           drain_count;
  int           drain_seen;
  int           drain_stall_at = -1;
  longint       drain_last_cycle;
  bit           drain_clear;
  bit           drain_unchecked;
  bit           drain_hold;
  logic [255:0] held_data;
  logic         held_last;

  always @(posedge clk) begin
    #(hold_clk());
    drain_ready = (drain_stall_at < 0 || drain_seen < drain_stall_at)
               && ((drain_ready_percent >= 100) || chance(STREAM_DRAIN, drain_ready_percent));
  end

  task automatic check_drain_beat(input logic [255:0] data, input logic last);
    int lane;
    int entry;
    if (drain_seen >= drain_count) begin
      fail($sformatf("drain beat with no drain running: %h", data));
      return;
    end
    if (last !== (drain_seen == drain_count - 1))
      fail($sformatf("drain_last is %b on beat %0d of %0d", last, drain_seen, drain_count));
    for (int word = 0; word < 8; word++) begin
      lane  = drain_lane(word);
      entry = drain_entry(drain_seen, word);
      if (!accumulator_known[lane][entry]) begin
        fail($sformatf("drain beat %0d word %0d: lane %0d accumulator %0d is not known to the testbench",
                       drain_seen, word, lane, entry));
      end else if (data[32*word +: 32] !== accumulator[lane][entry]) begin
        fail($sformatf("drain beat %0d word %0d: lane %0d accumulator %0d is %h, expected %h",
                       drain_seen, word, lane, entry, data[32*word +: 32], accumulator[lane][entry]));
      end
      if (drain_clear) accumulator[lane][entry] = 32'd0;
    end
    drain_seen++;
    drain_last_cycle = clk_cycle;
  endtask

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (drain_valid !== 1'b0) fail("drain_valid is not low while rst_n is asserted");
      drain_hold = 1'b0;
    end else begin
      if (drain_valid !== 1'b0 && drain_valid !== 1'b1) fail("drain_valid is unknown");
      if (drain_hold && (drain_valid !== 1'b1 || drain_data !== held_data || drain_last !== held_last))
        fail("a drain beat changed or was withdrawn before it was taken");
      drain_hold = 1'b0;
      if (drain_valid === 1'b1 && drain_count == 0 && !drain_unchecked)
        fail("drain_valid is high with no drain command");
      if (drain_valid === 1'b1 && drain_ready) begin
        if (!drain_unchecked) check_drain_beat(drain_data, drain_last);
      end else if (drain_valid === 1'b1) begin
        drain_hold = 1'b1;
        held_data  = drain_data;
        held_last  = drain_last;
      end
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================
  bit          reg_lock;
  bit          irq_enabled;
  bit          irq_settling;
  bit          irq_unchecked;
  longint      request_cycle;
  longint      acknowledge_cycle;
  longint      payload_at_request;
  longint      reg_release_cycle;
  bit          ack_in_core_reset;
  bit          ack_before;
  bit          req_before;
  logic [31:0] rdata_before;
  int          core_reset_edges;
  int          reg_reset_edges;

  function automatic bit clk_domain(input logic [15:0] address);
    return address[15:2] >= 14'd2 && address[15:2] <= 14'd4;
  endfunction

  // Four-phase access with data and request in one cycle, run by a server
  // process; ok is 0 when reg_rst_n cut it off
  bit          reg_go;
  bit          access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic [31:0] access_result;
  bit          access_ok;

  initial forever begin
    longint deadline;
    int     low_samples;
    int     bound;
    wait (reg_go);
    access_ok         = 1'b0;
    access_result     = 'x;
    ack_in_core_reset = 1'b0;
    if (access_address[15:2] == ADDR_IRQ_ENABLE[15:2] && access_write) irq_settling = 1'b1;
    bound = clk_domain(access_address) ? CLK_DOMAIN_ACK : REG_DOMAIN_ACK;

    @(posedge reg_clk);
    #(hold_reg());
    if (reg_rst_n === 1'b1) begin
      reg_write          = access_write;
      reg_addr           = access_address;
      reg_wdata          = access_data;
      reg_req            = 1'b1;
      request_cycle      = clk_cycle;
      payload_at_request = payload_taken;
      deadline           = rebuild_deadline(((reg_cycle > reg_release_cycle + longint'(REG_COPY_RELEASE)) ? reg_cycle
                            : reg_release_cycle + longint'(REG_COPY_RELEASE)) + longint'(bound) + 2, access_address);
      low_samples        = 0;
      forever begin
        @(posedge reg_clk);
        if (reg_rst_n !== 1'b1) break;
        if (rst_n !== 1'b1) low_samples++;
        else low_samples = 0;
        if (clk_domain(access_address) && (rst_n !== 1'b1 || reg_cycle < reg_release_cycle + longint'(REG_COPY_RELEASE)))
          deadline = rebuild_deadline(reg_cycle + longint'(REG_COPY_RELEASE) + longint'(bound) + 2, access_address);
        if (reg_ack === 1'b1) begin
          access_result     = reg_rdata;
          acknowledge_cycle = clk_cycle;
          ack_in_core_reset = low_samples > 0;
          access_ok         = 1'b1;
          break;
        end
        if (reg_cycle > deadline) begin
          fail($sformatf("no reg_ack for a %s of %h within the specification's bound", access_write ? "write" : "read",
                         access_address));
          break;
        end
      end
      #(hold_reg());
      reg_req = 1'b0;

      // reg_irq shows a write to IRQ_ENABLE or STATUS at the next edge
      deadline = reg_cycle + longint'(ACK_FALL) + 2;
      if (access_ok) begin
        @(posedge reg_clk);
        if (access_write && access_address[15:2] == ADDR_IRQ_ENABLE[15:2]) irq_enabled = access_data[0];
        if (access_write && !irq_unchecked && reg_rst_n === 1'b1 && reg_irq !== 1'b0
            && (access_address[15:2] == ADDR_IRQ_ENABLE[15:2] && !access_data[0]
                || access_address[15:2] == ADDR_STATUS[15:2] && access_data[1]))
          fail($sformatf("reg_irq is still high after writing %h to %h", access_data, access_address));
      end
      while (access_ok && reg_ack !== 1'b0 && reg_rst_n === 1'b1) begin
        if (reg_cycle > deadline) begin
          fail("reg_ack stays high after reg_req fell");
          break;
        end
        @(posedge reg_clk);
      end
    end
    irq_settling = 1'b0;
    reg_go       = 1'b0;
  end

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit ok);
    wait (!reg_lock);
    reg_lock       = 1'b1;
    access_write   = write;
    access_address = address;
    access_data    = data;
    reg_go         = 1'b1;
    wait (!reg_go);
    read_data = access_result;
    ok        = access_ok;
    reg_lock  = 1'b0;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit ok;
    reg_access(1'b0, address, 32'd0, data, ok);
    if (!ok) fail($sformatf("read of %h cut off", address));
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          ok;
    reg_access(1'b1, address, data, unused, ok);
    if (!ok) fail($sformatf("write to %h cut off", address));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
  endtask

  // clk-domain acknowledge against rst_n
  // reg_ack must not rise at any reg_clk edge from the assertion of rst_n up
  // to the first edge after its release, because the reg_clk copy of rst_n
  // releases at that edge at the earliest. The rise itself is timed, so an
  // acknowledge driven just before the assertion and sampled after it passes.
  bit      core_fell = 1'b0;
  realtime core_fall_time;
  realtime core_rise_time;
  realtime ack_rise_time;

  always @(negedge rst_n) begin
    core_fell      = 1'b1;
    core_fall_time = $realtime;
  end

  always @(posedge rst_n) core_rise_time = $realtime;

  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
    if (core_fell && reg_rst_n === 1'b1 && clk_domain(reg_addr) && $realtime > core_fall_time) begin
      if (core_rise_time <= core_fall_time)
        fail($sformatf("access to %h acknowledged %0.3f ns after rst_n was asserted, with rst_n still low", reg_addr,
                       $realtime - core_fall_time));
      else if ($realtime < core_rise_time + reg_period)
        fail($sformatf("access to %h acknowledged at the first reg_clk edge after rst_n rose, %0.3f ns after it", reg_addr,
                       $realtime - core_rise_time));
    end
  end

  // Handshake and interrupt rules at every reg_clk edge
  always @(posedge reg_clk) begin
    core_reset_edges = (rst_n === 1'b1) ? 0 : core_reset_edges + 1;
    reg_reset_edges  = (reg_rst_n === 1'b1) ? 0 : reg_reset_edges + 1;
    if (reg_rst_n !== 1'b1) begin
      if (reg_ack !== 1'b0) fail("reg_ack is not low while reg_rst_n is asserted");
      ack_before = 1'b0;
      req_before = 1'b0;
    end else begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) fail("reg_ack is unknown");
      if (reg_irq !== 1'b0 && reg_irq !== 1'b1) fail("reg_irq is unknown");
      if (reg_ack === 1'b1 && !ack_before && !req_before) fail("reg_ack rose while reg_req was low");
      if (reg_ack === 1'b0 && ack_before && req_before) fail("reg_ack fell while reg_req was high");
      if (reg_ack === 1'b1 && ack_before && req_before && reg_rdata !== rdata_before)
        fail("reg_rdata changed while reg_ack was high");
      if (reg_irq === 1'b1 && !irq_enabled && !irq_settling && !irq_unchecked)
        fail("reg_irq is high while the interrupt is disabled");
      ack_before   = reg_ack === 1'b1;
      req_before   = reg_req;
      rdata_before = reg_rdata;
    end
    if (reg_reset_edges >= 2 && reg_irq !== 1'b0) fail("reg_irq is not low during reg_rst_n");
    if (core_reset_edges >= 3 && reg_irq !== 1'b0) fail("reg_irq is not low during rst_n");
  end

  // ==========================================================================
  // Commands
  // ==========================================================================
  function automatic logic [31:0] command_word(input int op, input int count, input int row_buffer,
                                               input int column_buffer, input bit clear);
    logic [31:0] word;
    word        = '0;
    word[1:0]   = 2'(op);
    word[4]     = 1'(row_buffer);
    word[5]     = 1'(column_buffer);
    word[8]     = clear;
    word[26:16] = 11'(count);
    return word;
  endfunction

  function automatic logic [31:0] junk_bits();
    return next_random(STREAM_TEST) & ~COMMAND_FIELDS;
  endfunction

  longint command_request;
  longint command_acknowledge;
  bit     accumulators_at_risk;

  task automatic send_command(input logic [31:0] word);
    if (word[1:0] == 2'(OP_PASS) || word[1:0] == 2'(OP_CLEAR) || word[8]) accumulators_at_risk = 1'b1;
    reg_write_word(ADDR_COMMAND, word);
    command_request     = request_cycle;
    command_acknowledge = acknowledge_cycle;
  endtask

  // Waits for reg_irq, checks STATUS and clears done
  longint irq_cycle;

  task automatic wait_done(input int limit, input string what);
    logic [31:0] status;
    int          waited;
    waited = 0;
    while (reg_irq !== 1'b1) begin
      @(posedge reg_clk);
      if (++waited > limit) begin
        fail($sformatf("%s: no reg_irq within %0d reg_clk cycles", what, limit));
        return;
      end
    end
    irq_cycle = clk_cycle;
    reg_read(ADDR_STATUS, status);
    if (status !== expected_status(1'b1))
      fail($sformatf("%s: STATUS %h after done, expected %h", what, status, expected_status(1'b1)));
    accumulators_at_risk = 1'b0;
    clear_done();
  endtask

  // Clearing done must show in reg_irq and in the next read
  task automatic clear_done();
    logic [31:0] status;
    reg_write_word(ADDR_STATUS, 32'h0000_0002);
    reg_read(ADDR_STATUS, status);
    if (status[1] !== 1'b0) fail($sformatf("STATUS %h still shows done after it was cleared", status));
  endtask

  task automatic check_status(input string what);
    expect_read(ADDR_STATUS, expected_status(1'b0), what);
  endtask

  task automatic clear_all_status();
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    write_status(32'hFFFF_FFFF);
    check_status("STATUS after clearing every bit");
  endtask

  task automatic check_model(input string what);
    if (unknown_reads != 0) fail($sformatf("%s read %0d entries that the testbench never loaded", what, unknown_reads));
    unknown_reads = 0;
  endtask

  task automatic start_pass(input int rows, input int row_buffer, input int column_buffer);
    send_command(command_word(OP_PASS, rows, row_buffer, column_buffer, 1'b0));
  endtask

  task automatic run_pass(input int rows, input int row_buffer, input int column_buffer);
    start_pass(rows, row_buffer, column_buffer);
    model_call(MODEL_PASS, rows, row_buffer, column_buffer);
    check_model("pass");
    wait_done(1000, "pass");
  endtask

  task automatic run_clear();
    send_command(command_word(OP_CLEAR, next_random(STREAM_TEST), 0, 0, 1'b0) | junk_bits());
    model_call(MODEL_CLEAR, 0);
    wait_done(1000, "clear");
  endtask

  task automatic run_drain(input int beats, input bit clear);
    int waited;
    drain_count = beats;
    drain_seen  = 0;
    drain_clear = clear;
    send_command(command_word(OP_DRAIN, beats, 0, 0, clear) | junk_bits());
    waited = 0;
    while (drain_seen < beats) begin
      @(posedge clk);
      if (++waited > 40 * beats + 4000) begin
        fail($sformatf("drain: %0d of %0d beats arrived", drain_seen, beats));
        break;
      end
    end
    wait_done(1000, "drain");
    drain_count = 0;
    drain_seen  = 0;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Asserted just after a clk edge; what a cut-off load, pass, drain or clear
  // may have written becomes unknown to the model
  task automatic assert_resets(input bit core, input bit registers);
    #(clk_period * 0.1);
    if (core) begin
      rst_n      = 1'b0;
      load_abort = 1'b1;
    end
    if (registers) begin
      reg_rst_n   = 1'b0;
      irq_enabled = 1'b0;
      reg_req     = 1'b0;
    end
    #(clk_period * 0.05);
    if (core && load_ready !== 1'b0) fail("load_ready did not fall with rst_n");
    if (core && drain_valid !== 1'b0) fail("drain_valid did not fall with rst_n");
    if (registers && reg_ack !== 1'b0) fail("reg_ack did not fall with reg_rst_n");
    if (core) begin
      if (packet_open && !packet_drop) model_call(MODEL_TARGET, packet_kind, packet_buffer, (packet_kind == KIND_POINTERS) ? -1 : packet_lane);
      foreach (recent[i]) if (lost_by_reset(recent[i])) model_call(MODEL_TARGET, recent[i].kind, recent[i].buffer, recent[i].lane);
      if (accumulators_at_risk) model_call(MODEL_LOST, 0);
      reset_packet();
      clear_status();
      drain_count = 0;
      drain_seen  = 0;
    end
  endtask

  task automatic release_resets(input bit core, input bit registers);
    if (core) rst_n = 1'b1;
    if (registers) reg_rst_n = 1'b1;
    load_abort = 1'b0;
    reg_release_cycle = reg_cycle;
    if (core) fork check_ready_after_reset(); join_none
  endtask

  task automatic check_ready_after_reset();
    for (int cycle = 0; cycle <= READY_AFTER; cycle++) begin
      @(posedge clk);
      if (rst_n !== 1'b1 || load_ready === 1'b1) return;
    end
    fail($sformatf("load_ready did not rise within %0d clk cycles of rst_n", READY_AFTER));
  endtask

  // Minimum length from an assertion 0.05 clk periods before the call
  task automatic hold_reset();
    #(((clk_period * RESET_CYCLES > reg_period * 8) ? clk_period * RESET_CYCLES : reg_period * 8) - clk_period * 0.05);
  endtask

  task automatic pulse_resets(input bit core, input bit registers);
    @(posedge clk);
    assert_resets(core, registers);
    hold_reset();
    release_resets(core, registers);
  endtask

  // ==========================================================================
  // Common setup
  // ==========================================================================
  task automatic start_up();
    load_valid          = 1'b0;
    load_data           = '0;
    load_last           = 1'b0;
    drain_ready_percent = 100;
    reg_req             = 1'b0;
    reg_write           = 1'b0;
    reg_addr            = '0;
    reg_wdata           = '0;
    scan_en             = 1'b0;
    test_mode           = 1'b0;
    scan_in             = '0;
    rst_n               = 1'b1;
    reg_rst_n           = 1'b1;
    model_call(MODEL_FORGET, 0);
    clear_status();
    reset_packet();

    // Both resets from before the first edge
    #0.1;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #0.05;
    if (load_ready !== 1'b0 || drain_valid !== 1'b0 || reg_ack !== 1'b0)
      fail("a port that offers or takes a transfer is not low in reset");
    clocks_on = 1'b1;
    clk_wait(RESET_CYCLES + 8);
    #(clk_period * 0.1);
    release_resets(1'b1, 1'b1);

    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_read(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after reset");
    expect_read(ADDR_STATUS, 32'd0, "STATUS after reset");
    expect_read(ADDR_PASS_CYCLES, 32'd0, "PASS_CYCLES after reset");
    reg_write_word(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_read(ADDR_IRQ_ENABLE, 32'd1, "IRQ_ENABLE");
    run_clear();
  endtask

  task automatic plan_random(input int rows, input int per_lane, input int column_limit);
    use_rows(0, ROWS - 1, 1'b0);
    use_rows(0, rows - 1, 1'b1);
    model_call(MODEL_MASK, per_lane, column_limit, -1, 0);
  endtask

  // ==========================================================================
  // workload
  // ==========================================================================
  task automatic test_workload();
    logic [31:0] cycles;
    longint      outside;
    longint      slack;
    start_up();
    model_call(MODEL_OPERANDS, 0);
    plan_random(ROWS, ENTRIES, COLUMNS);
    reload_all(ROWS, COLUMNS);

    // One full pass, timed inside and outside
    run_pass(ROWS, 0, 0);
    reg_read(ADDR_PASS_CYCLES, cycles);
    outside = irq_cycle - command_request;
    slack   = irq_cycle - command_acknowledge - longint'(cycles);
    $display("full pass: PASS_CYCLES %0d, %0d clk cycles from the command's request to reg_irq", cycles, outside);
    if (outside < longint'(cycles))
      fail($sformatf("PASS_CYCLES %0d is more than the %0d cycles seen at the ports", cycles, outside));
    if (slack > longint'(reg_in_clk(IRQ_DELAY + 2)))
      fail($sformatf("PASS_CYCLES %0d is %0d cycles short of what the ports show", cycles, slack));
    $display("FIGURE pass_cycles %0d", cycles);

    run_drain(DRAIN_MAX, 1'b1);
    check_status("STATUS after the workload");
  endtask

  // ==========================================================================
  // loads_backpressure
  // ==========================================================================
  task automatic test_loads_backpressure();
    start_up();
    model_call(MODEL_OPERANDS, 0);
    model_call(MODEL_OPERANDS, 1);
    use_rows(0, ROWS - 1, 1'b0);
    use_rows(0, 255, 1'b1);
    model_call(MODEL_MASK, 96, 512, -1, 1);
    drain_ready_percent = 35;

    // Every kind with gaps, odd packet splits and junk in unused header bits
    load_gap_percent = 40;
    send_load(KIND_POINTERS, 0, 0, 0, 5, 1'b1);
    send_load(KIND_POINTERS, 0, 0, 5, 3, 1'b1);
    for (int lane = 0; lane < NLANES; lane++) send_load(KIND_INDICES, 0, lane, 0, 3, 1'b1);
    send_load(KIND_ROWS, 1, 0, 0, 37, 1'b1);
    send_load(KIND_ROWS, 1, 0, 37, 27, 1'b1);
    send_load(KIND_COLUMNS, 1, 0, 0, 128, 1'b1);
    load_gap_percent = 0;
    send_load(KIND_ROWS, 0, 0, 0, 64);
    send_load(KIND_COLUMNS, 0, 0, 0, 128);
    load_gap_percent = 70;
    send_load(KIND_ROWS, 0, 0, 3, 1, 1'b1);
    send_load(KIND_POINTERS, 0, 0, 0, 0, 1'b1);
    wait (!load_lock);
    load_gap_percent = 0;

    run_pass(256, 1, 1);
    run_pass(256, 0, 1);
    run_drain(128, 1'b0);
    drain_ready_percent = 5;
    run_drain(40, 1'b1);
    drain_ready_percent = 60;
    run_drain(160, 1'b0);
    check_status("STATUS after back-pressure");
  endtask

  // ==========================================================================
  // back_to_back
  // ==========================================================================
  bit     loads_done;
  longint loads_start_cycle;
  longint loads_done_cycle;
  longint gaps_at_start;

  task automatic background_operands(input int buffer);
    loads_done = 1'b0;
    fork
      begin
        loads_start_cycle = clk_cycle;
        gaps_at_start     = offer_gaps;
        load_rows(buffer, ROWS);
        load_columns(buffer, COLUMNS);
        loads_done_cycle = last_payload_cycle;
        loads_done       = 1'b1;
      end
    join_none
  endtask

  // A pass may wait for the open activation packet of its own buffer, but not
  // for the row load queued behind it, whose header comes after the command.
  // No figure is given for the packet's writes to reach memory, so
  // WRITE_MARGIN cycles are allowed for them.
  localparam int WRITE_MARGIN = 100;

  task automatic pass_behind_load(input int buffer);
    logic [31:0] cycles;
    longint      packet_end;
    longint      allowed;
    bit          packet_sent;
    packet_sent    = 1'b0;
    load_hold_last = 1'b1;
    fork
      begin
        send_load(KIND_COLUMNS, buffer, 0, 448, 64);
        packet_end  = last_payload_cycle;
        packet_sent = 1'b1;

        // From beat 1, so that at size 2 rows of tiles 2 and 3 come first
        send_load(KIND_ROWS, 1 - buffer, 0, 1, 255);
      end
    join_none
    wait (packet_open && packet_kind == KIND_COLUMNS);
    start_pass(ROWS, buffer, buffer);
    load_hold_last = 1'b0;
    wait (packet_sent);
    model_call(MODEL_PASS, ROWS, buffer, buffer);
    check_model("pass");
    wait_done(1000, "pass behind an open activation packet");
    wait (!load_lock);
    reg_read(ADDR_PASS_CYCLES, cycles);
    allowed = packet_end - command_request + longint'(WRITE_MARGIN) + longint'(PASS_LIMIT);
    $display("pass on buffer %0d behind an open packet: PASS_CYCLES %0d, packet ended %0d cycles after the request",
             buffer, cycles, packet_end - command_request);
    if (longint'(cycles) > allowed)
      fail($sformatf("pass on buffer %0d behind an open packet: PASS_CYCLES %0d is over %0d with a row load into buffer %0d",
                     buffer, cycles, allowed, 1 - buffer));
  endtask

  task automatic test_back_to_back();
    logic [31:0] cycles;
    logic [31:0] previous;
    start_up();
    model_call(MODEL_OPERANDS, 0);
    plan_random(ROWS, ENTRIES, COLUMNS);
    reload_all(ROWS, COLUMNS);
    previous = 0;

    // Each full pass runs while the other buffer loads behind it
    for (int pass = 0; pass < 3; pass++) begin
      if (pass > 0) begin
        // Written while the last activation packet of its buffer is open
        wait (loads_done || packet_open && packet_kind == KIND_COLUMNS && packet_offset == 448);
        start_pass(ROWS, pass % 2, pass % 2);
        expect_read(ADDR_PASS_CYCLES, previous, "PASS_CYCLES during a pass");
        wait (loads_done);
      end else begin
        start_pass(ROWS, 0, 0);
      end
      model_call(MODEL_PASS, ROWS, pass % 2, pass % 2);
      check_model("pass");
      if (pass < 2) begin
        model_call(MODEL_OPERANDS, (pass + 1) % 2);
        background_operands((pass + 1) % 2);
      end
      wait_done(1000, "back-to-back pass");
      reg_read(ADDR_PASS_CYCLES, cycles);
      previous = cycles;
      $display("pass %0d: PASS_CYCLES %0d", pass, cycles);

      // Loads for the other buffer hide behind the first full pass. They are
      // offered from the command's acknowledge, so the pass may have started
      // up to one crossing earlier.
      if (pass == 0) begin
        wait (loads_done);
        $display("loads for the other buffer: %0d cycles from the first offer, %0d idle offer cycles, pass %0d cycles",
                 loads_done_cycle - loads_start_cycle, offer_gaps - gaps_at_start, cycles);
        if (loads_done_cycle - loads_start_cycle > longint'(cycles) + command_acknowledge - command_request)
          fail($sformatf("loads for the other buffer took %0d cycles behind a pass of %0d",
                         loads_done_cycle - loads_start_cycle, cycles));
        else if (loads_done_cycle > command_request + longint'(cycles))
          $display("note: the loads ended within the command's own crossing time of the pass end");
      end
    end

    // Row loads for the other buffer never hold a pass
    pass_behind_load(1);
    pass_behind_load(0);
    passes_inside_loads();
    run_drain(DRAIN_MAX, 1'b0);
  endtask

  // ==========================================================================
  // busy_buffer
  // ==========================================================================
  // Reads STATUS while the pass runs. A read that still shows the pass busy
  // proves that every beat taken before its request was taken during the pass.
  task automatic watch_pass(input longint payload_start, input int must_move, input string what);
    logic [31:0] status;
    longint      moved;
    int          reads;
    moved = 0;
    reads = 0;
    forever begin
      reg_read(ADDR_STATUS, status);
      reads++;
      if (status[1] || !status[0] || reads > 200) break;
      moved = payload_at_request - payload_start;
    end
    if (reads < 3) fail($sformatf("%s: the pass ended before the load could be watched", what));
    if (must_move == 0 && moved != 0) fail($sformatf("%s: %0d payload beats were taken while the pass ran", what, moved));
    if (must_move > 0 && moved < longint'(must_move))
      fail($sformatf("%s: %0d payload beats were taken while the pass ran, expected %0d", what, moved, must_move));
  endtask

  // A pass written while a row-pointer or column-index packet is part way
  // through. With late < 0 the packet stops after stop_beat beats for longer
  // than a full pass, so that a pass which did not wait would read old
  // entries. Otherwise beats 2 to 31 go first, and beats 0 and 1, which the
  // walker reads first, are offered late clk cycles after the command's
  // request so that they are taken shortly before the apply. The apply is
  // not visible at the ports, so the distances to the request and the
  // acknowledge are printed.
  localparam int STOP_CYCLES = 1600;
  localparam int LATE_BEATS [3] = '{16, 20, 22};

  task automatic pass_during_packet(input int kind, input int lane, input int stop_beat, input int late,
                                    input string what);
    logic [31:0] status;
    longint      request;
    if (late >= 0) begin
      send_load(kind, 0, lane, 2, 30);
      load_stop_beat = 0;
      fork send_load(kind, 0, lane, 0, 2); join_none
    end else begin
      load_stop_beat = stop_beat;
      fork send_load(kind, 0, lane, 0, 32); join_none
    end
    wait (load_stopped);
    if (late >= 0) begin
      fork
        begin
          wait (reg_req === 1'b1);
          request = clk_cycle;
          clk_wait(late);
          load_stop_beat = -1;
        end
      join_none
      start_pass(ROWS, 0, 0);
    end else begin
      start_pass(ROWS, 0, 0);
      reg_read(ADDR_STATUS, status);
      if (status[1:0] !== 2'b01)
        fail($sformatf("%s: STATUS %h with %0d of 32 beats sent, expected the pass busy and waiting", what, status,
                       stop_beat));
      clk_wait(STOP_CYCLES);
      reg_read(ADDR_STATUS, status);
      if (status[1:0] !== 2'b01)
        fail($sformatf("%s: STATUS %h after %0d cycles with %0d of 32 beats sent, expected the pass still waiting",
                       what, status, STOP_CYCLES, stop_beat));
      load_stop_beat = -1;
    end
    wait (!load_lock);
    if (late >= 0) begin
      $display("%s: last beat taken %0d clk cycles after the command's request, %0d before its acknowledge", what,
               last_payload_cycle - request, command_acknowledge - last_payload_cycle);
      if (last_payload_cycle >= command_acknowledge)
        fail($sformatf("%s: the last beat was taken after the command was acknowledged", what));
    end
    model_call(MODEL_PASS, ROWS, 0, 0);
    check_model("pass");
    wait_done(1000, what);
    run_drain(DRAIN_MAX, 1'b1);
  endtask

  task automatic test_busy_buffer();
    start_up();
    model_call(MODEL_OPERANDS, 0);
    model_call(MODEL_OPERANDS, 1);
    plan_random(ROWS, ENTRIES, COLUMNS);
    reload_all(ROWS, COLUMNS);
    load_rows(1, ROWS);
    wait (!load_lock);

    // Other buffer and dropped beats proceed during a pass
    start_pass(ROWS, 0, 0);
    model_call(MODEL_PASS, ROWS, 0, 0);
    check_model("pass");
    fork
      begin
        send_load(4 + below(STREAM_TEST, 12), 0, 0, 0, 3);
        send_load(KIND_POINTERS, 0, 0, 32, 2);
        send_load(KIND_COLUMNS, 1, 0, 0, 512);
      end
    join_none
    wait (headers_taken > 0 && packet_open);
    watch_pass(payload_taken, 6, "dropped beats and activations into the other buffer");
    wait_done(1000, "pass on buffer 0");
    wait (!load_lock);
    reg_write_word(ADDR_STATUS, 32'h0000_0004);
    write_status(32'h0000_0004);

    // Row operands into the buffer in use wait
    model_call(MODEL_OPERANDS, 0);
    start_pass(ROWS, 0, 0);
    model_call(MODEL_PASS, ROWS, 0, 0);
    check_model("pass");
    fork send_load(KIND_ROWS, 0, 0, 0, 256); join_none
    wait (packet_open);
    watch_pass(payload_taken, 0, "row operands into the buffer in use");
    wait_done(1000, "pass with a waiting row load");
    wait (!load_lock);

    // Activations into the buffer in use wait
    start_pass(ROWS, 1, 1);
    model_call(MODEL_PASS, ROWS, 1, 1);
    check_model("pass");
    fork send_load(KIND_COLUMNS, 1, 0, 0, 512); join_none
    wait (packet_open);
    watch_pass(payload_taken, 0, "activations into the buffer in use");
    wait_done(1000, "pass with a waiting activation load");
    wait (!load_lock);

    // Row pointers and indices wait during any pass
    plan_random(ROWS, ENTRIES, COLUMNS);
    start_pass(ROWS, 0, 1);
    model_call(MODEL_PASS, ROWS, 0, 1);
    check_model("pass");
    fork send_load(KIND_POINTERS, 0, 0, 0, 32); join_none
    wait (packet_open);
    watch_pass(payload_taken, 0, "row pointers during a pass");
    wait_done(1000, "pass with a waiting pointer load");
    wait (!load_lock);
    start_pass(ROWS, 1, 0);
    model_call(MODEL_PASS, ROWS, 1, 0);
    check_model("pass");
    fork send_load(KIND_INDICES, 0, NLANES - 1, 0, 32); join_none
    wait (packet_open);
    watch_pass(payload_taken, 0, "column indices during a pass");
    wait_done(1000, "pass with a waiting index load");
    wait (!load_lock);

    // A pass written while an activation packet of its buffer is open
    for (int lane = 0; lane < NLANES - 1; lane++) load_indices(lane, ENTRIES);
    model_call(MODEL_OPERANDS, 1);
    load_gap_percent = 30;
    fork send_load(KIND_COLUMNS, 1, 0, 0, 512); join_none
    wait (packet_open);
    start_pass(ROWS, 0, 1);
    wait (!load_lock);
    load_gap_percent = 0;
    model_call(MODEL_PASS, ROWS, 0, 1);
    check_model("pass");
    wait_done(1000, "pass after an open load");
    run_drain(DRAIN_MAX, 1'b0);

    // Pass against a half-delivered index list of lane 3
    plan_random(ROWS, ENTRIES, COLUMNS);
    reload_all(ROWS, COLUMNS);
    for (int k = 0; k < ENTRIES; k++) plan_index[3][k] = 16'(below(STREAM_TEST, COLUMNS));
    pass_during_packet(KIND_INDICES, 3, 16, -1, "pass during a half-sent index packet");

    // Last index beats taken just before the command, at three distances
    foreach (LATE_BEATS[i]) begin
      for (int k = 0; k < ENTRIES; k++) plan_index[3][k] = 16'(below(STREAM_TEST, COLUMNS));
      pass_during_packet(KIND_INDICES, 3, 0, LATE_BEATS[i], "pass just after an index packet");
    end

    // Pass against a half-delivered row-pointer table
    plan_random(ROWS, ENTRIES, COLUMNS);
    for (int lane = 0; lane < NLANES; lane++) load_indices(lane, ENTRIES);
    pass_during_packet(KIND_POINTERS, 0, 16, -1, "pass during a half-sent row-pointer packet");
  endtask

  // ==========================================================================
  // collisions
  // ==========================================================================
  // A bank grants one waiting request in every cycle, so NLANES lanes that
  // share one bank take at most (NLANES - 1) * BANK_ENTRIES cycles longer
  // than the same pass with a bank for each lane. BANK_MARGIN allows for
  // the lanes starting and finishing out of step.
  localparam int BANK_ENTRIES = 64;
  localparam int BANK_MARGIN  = 32;

  task automatic bank_indices(input int bank);
    for (int lane = 0; lane < NLANES; lane++) begin
      for (int k = 0; k < BANK_ENTRIES; k++)
        plan_index[lane][k] = 16'(below(STREAM_TEST, COLUMNS / 16) * 16 + ((bank < 0) ? lane : bank));
      load_indices(lane, BANK_ENTRIES);
    end
    wait (!load_lock);
  endtask

  task automatic bank_passes();
    logic [31:0] own;
    logic [31:0] shared;
    longint      limit;
    bank_indices(-1);
    run_pass(128, 0, 0);
    reg_read(ADDR_PASS_CYCLES, own);
    limit = longint'(own) + longint'((NLANES - 1) * BANK_ENTRIES + BANK_MARGIN);
    $display("a bank for each lane: PASS_CYCLES %0d", own);
    for (int bank = 0; bank < 16; bank++) begin
      bank_indices(bank);
      run_pass(128, 0, 0);
      reg_read(ADDR_PASS_CYCLES, shared);
      $display("every lane on bank %0d: PASS_CYCLES %0d", bank, shared);
      if (longint'(shared) > limit)
        fail($sformatf("every lane on bank %0d: PASS_CYCLES %0d is over %0d, so the bank left a cycle without a grant",
                       bank, shared, limit));
    end
  endtask

  task automatic test_collisions();
    int bank;
    start_up();
    model_call(MODEL_OPERANDS, 0);
    bank = below(STREAM_TEST, 16);

    // Every lane on one bank
    use_rows(0, ROWS - 1, 1'b0);
    use_rows(0, 127, 1'b1);
    model_call(MODEL_MASK, 64, COLUMNS, bank, 0);
    load_mask(128);
    load_rows(0, 128);
    load_columns(0, COLUMNS);
    wait (!load_lock);
    run_pass(128, 0, 0);

    // Every lane on one column
    for (int lane = 0; lane < NLANES; lane++)
      for (int k = 0; k < 64; k++) plan_index[lane][k] = 16'(bank * 7 + 1);
    load_mask(128);
    wait (!load_lock);
    run_pass(128, 0, 0);

    // Two banks, alternating per request
    for (int lane = 0; lane < NLANES; lane++)
      for (int k = 0; k < 64; k++) plan_index[lane][k] = 16'((below(STREAM_TEST, 128) * 16) + ((k + lane) % 2) * 5);
    load_mask(128);
    wait (!load_lock);
    run_pass(128, 0, 0);

    // Every bank in turn against a pass with each lane on a bank of its own
    bank_passes();
    run_drain(64 / PER_BEAT, 1'b0);
  endtask

  // ==========================================================================
  // mask_shapes
  // ==========================================================================
  task automatic shape_pass(input int rows, input int per_lane, input string what, input bit backwards = 1'b0);
    logic [31:0] cycles;
    model_call(MODEL_MASK, per_lane, COLUMNS, -1, 0);
    if (backwards) begin
      for (int beat = ROWS / 32 - 1; beat >= 0; beat--) send_load(KIND_POINTERS, 0, 0, beat, 1);
      for (int lane = 0; lane < NLANES; lane++) load_indices(lane, plan_total[lane]);
    end else begin
      load_mask(ROWS);
    end
    wait (!load_lock);
    run_pass(rows, 0, 0);
    reg_read(ADDR_PASS_CYCLES, cycles);
    $display("%s: PASS_CYCLES %0d", what, cycles);
    if (cycles > PASS_LIMIT) fail($sformatf("%s: PASS_CYCLES %0d is over %0d", what, cycles, PASS_LIMIT));
  endtask

  // The last row of every group of four slots is empty, so no table word is
  // skipped and every lane meets an empty row in each word. A pass of two
  // rows comes before the whole mask on the same table.
  task automatic plan_gapped_mask();
    int per_row;
    int end_offset;
    per_row = ENTRIES / (SLOTS * 3 / 4);
    for (int lane = 0; lane < NLANES; lane++) begin
      end_offset = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot % 4 != 3) end_offset += per_row;
        plan_pointer[slot * NLANES + lane] = 16'(end_offset);
      end
      plan_total[lane] = end_offset;
      for (int k = 0; k < ENTRIES; k++) plan_index[lane][k] = 16'(below(STREAM_TEST, COLUMNS));
    end
  endtask

  // Lane 0 around the first slot of row-pointer beat 1: ends rise to
  // BOUNDARY - 1 below it, take the six given values from slot BOUNDARY - 1
  // and rise to 24 after them
  localparam int BOUNDARY = 32 / NLANES;

  task automatic plan_lane0(input int around [6]);
    int end_offset;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot < BOUNDARY - 1) end_offset = slot + 1;
      else if (slot <= BOUNDARY + 4) end_offset = around[slot - BOUNDARY + 1];
      else end_offset = (around[5] + slot - BOUNDARY - 4 < 24) ? around[5] + slot - BOUNDARY - 4 : 24;
      plan_pointer[slot * NLANES] = 16'(end_offset);
    end
    plan_total[0] = 24;
  endtask

  task automatic partial_pointer_pass(input string what);
    logic [31:0] cycles;
    run_pass(ROWS, 0, 0);
    reg_read(ADDR_PASS_CYCLES, cycles);
    $display("%s: PASS_CYCLES %0d", what, cycles);
    run_drain(32 / PER_BEAT, 1'b1);
  endtask

  // Every lane full: one nonzero in each of slots 0, 4, ..., 120 and the
  // other 993 in the last slot
  task automatic plan_short_rows();
    int slot;
    for (int r = 0; r < ROWS; r++) begin
      slot = r / NLANES;
      if (slot <= 120) plan_pointer[r] = 16'(slot / 4 + 1);
      else if (slot < SLOTS - 1) plan_pointer[r] = 16'd31;
      else plan_pointer[r] = 16'(ENTRIES);
    end
    for (int lane = 0; lane < NLANES; lane++) begin
      plan_total[lane] = ENTRIES;
      for (int k = 0; k < ENTRIES; k++) plan_index[lane][k] = 16'(below(STREAM_TEST, COLUMNS));
    end
  endtask

  // The table goes last, with the command at its last beat ("late"), last
  // with PREFETCH_LEAD cycles to spare ("least") or first ("early"). Every
  // case is held to the pass limit. A plusarg can hold the late case, and the
  // pass after rst_n of reset_no_reload, to a tighter one, never a looser one.
  int short_rows_limit;

  task automatic short_rows_pass(input string order, input string what);
    logic [31:0] cycles;
    longint      lead;
    int          limit;

    plan_short_rows();

    if (order == "late") begin
      for (int lane = 0; lane < NLANES; lane++) load_indices(lane, ENTRIES);
      load_pointers(ROWS);
    end else if (order == "least") begin
      for (int lane = 0; lane < NLANES; lane++) load_indices(lane, ENTRIES);
      load_rows(0, ROWS);
      load_pointers(ROWS);
      wait (!load_lock);
      while (clk_cycle < pointer_cycle + PREFETCH_LEAD) @(posedge clk);
    end else begin
      load_pointers(ROWS);
      for (int lane = 0; lane < NLANES; lane++) load_indices(lane, ENTRIES);
      load_rows(0, ROWS);
      wait (!load_lock);
      clk_wait(200);
      while (clk_cycle < pointer_cycle + PREFETCH_LEAD) @(posedge clk);
    end

    // The apply is not seen at the ports, so a case with lead measures it to
    // the command's request and the late case to the acknowledge.
    if (order == "late") pass_at_last_beat(lead, limit);
    else run_pass(ROWS, 0, 0);
    reg_read(ADDR_PASS_CYCLES, cycles);
    if (order == "late") begin
      limit += (short_rows_limit < PASS_LIMIT) ? short_rows_limit : PASS_LIMIT;
    end else begin
      lead  = command_request - pointer_cycle;
      limit = PASS_LIMIT;
      if (lead < PREFETCH_LEAD)
        fail($sformatf("short rows first, %s: the command came only %0d cycles after the last row-pointer beat, not %0d",
                       what, lead, PREFETCH_LEAD));
      if (core_reset_cycle > pointer_cycle)
        fail($sformatf("short rows first, %s: rst_n was asserted after the last row-pointer beat", what));
    end
    $display("NOTE short_rows_%s_pass_cycles %0d", order, cycles);
    $display("NOTE short_rows_%s_lead %0d", order, lead);
    if (cycles > limit)
      fail($sformatf("short rows first, %s (lead %0d cycles): PASS_CYCLES %0d is over the limit of %0d", what,
                     lead, cycles, limit));
  endtask

  // Word w of a lane is its slots 4w to 4w+3. In the stepped table every
  // row holds one nonzero. Word w of the flat table ends at the stepped
  // table's last end before the word in all four slots, so its first row
  // holds four nonzeros.
  function automatic void plan_stepped(input bit flat);
    for (int r = 0; r < ROWS; r++) plan_pointer[r] = flat ? 16'(r / NLANES / 4 * 4) : 16'(r / NLANES + 1);
  endfunction

  task automatic load_pointers_backwards();
    for (int beat = ROWS / 32 - 1; beat >= 0; beat--) send_load(KIND_POINTERS, 0, 0, beat, 1);
    wait (!load_lock);
  endtask

  task automatic word_pass(input string what);
    logic [31:0] cycles;
    run_pass(ROWS, 0, 0);
    reg_read(ADDR_PASS_CYCLES, cycles);
    $display("%s: PASS_CYCLES %0d", what, cycles);
    run_drain(SLOTS / PER_BEAT, 1'b0);
  endtask

  // Each flat word repeats the last end of the stepped word before it. When
  // the stepped table is written in order over the flat one, every old flat
  // word repeats the new word before it until it is written itself. When
  // the flat table is written from the last beat down over the stepped one,
  // every new flat word repeats the old word before it until that word is
  // written too. Either way the last write must decide.
  task automatic rewritten_tables();
    plan_stepped(1'b1);
    load_pointers(ROWS);
    plan_stepped(1'b0);
    load_pointers(ROWS);
    wait (!load_lock);
    word_pass("stepped rows written in order over flat words");

    plan_stepped(1'b1);
    load_pointers_backwards();
    word_pass("flat words written from the last beat down over stepped rows");
  endtask

  // Word w is empty when w holds an odd number of ones, or an even number
  // in every other pair of lanes, so every word next to it in one address
  // bit has the other kind. Beat 0 is loaded again last, and in lanes of
  // the first kind the word after it is empty.
  task automatic parity_words();
    int end_offset;
    for (int lane = 0; lane < NLANES; lane++) begin
      end_offset = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if ($countones(slot / 4) % 2 == (lane / 2) % 2) end_offset++;
        plan_pointer[slot * NLANES + lane] = 16'(end_offset);
      end
    end
    load_pointers(ROWS);
    send_load(KIND_POINTERS, 0, 0, 0, 1);
    wait (!load_lock);
    word_pass("empty words by the parity of the word number");
  endtask

  // The same 32 nonzeros, one a row, first in consecutive slots and then
  // each in the first slot of a word whose other three rows are empty.
  // Rows reach the walker at one a cycle and empty rows take none, so the
  // second pass takes no longer than the first. SPARSE_MARGIN is the
  // testbench's own allowance for the cycle by which one pass varies
  // between runs.
  localparam int SPARSE_ROWS   = 32;
  localparam int SPARSE_MARGIN = 4;

  task automatic sparse_rows();
    logic [31:0] dense;
    logic [31:0] sparse;
    for (int r = 0; r < ROWS; r++)
      plan_pointer[r] = 16'((r / NLANES < SPARSE_ROWS) ? r / NLANES + 1 : SPARSE_ROWS);
    load_pointers(ROWS);
    wait (!load_lock);
    run_pass(ROWS, 0, 0);
    reg_read(ADDR_PASS_CYCLES, dense);

    for (int r = 0; r < ROWS; r++)
      plan_pointer[r] = 16'((r / NLANES < 4 * SPARSE_ROWS) ? r / NLANES / 4 + 1 : SPARSE_ROWS);
    load_pointers(ROWS);
    wait (!load_lock);
    run_pass(ROWS, 0, 0);
    reg_read(ADDR_PASS_CYCLES, sparse);
    $display("NOTE rows of one nonzero: PASS_CYCLES %0d in consecutive slots, %0d with empty rows between them", dense,
             sparse);
    if (sparse > dense + SPARSE_MARGIN)
      fail($sformatf("rows of one nonzero with empty rows between them: PASS_CYCLES %0d, over %0d without them", sparse,
                     dense));
    run_drain(SPARSE_ROWS / PER_BEAT, 1'b0);
  endtask

  task automatic test_mask_shapes();
    logic [31:0] cycles;
    start_up();
    model_call(MODEL_OPERANDS, 0);
    load_rows(0, ROWS);
    load_columns(0, COLUMNS);

    // Empty leading half with every lane full
    use_rows(0, ROWS - 1, 1'b1);
    use_rows(0, 511, 1'b0);
    shape_pass(ROWS, ENTRIES, "empty leading half, lanes full");

    // Every lane full in its first row, table written from the last beat down
    run_clear();
    use_rows(0, ROWS - 1, 1'b0);
    use_rows(0, NLANES - 1, 1'b1);
    shape_pass(ROWS, ENTRIES, "empty trailing band, table written backwards", 1'b1);

    // Middle and trailing bands
    run_clear();
    use_rows(0, ROWS - 1, 1'b1);
    use_rows(300, 700, 1'b0);
    use_rows(900, ROWS - 1, 1'b0);
    shape_pass(ROWS, 40, "empty middle and trailing bands");

    // Lane 0 holds one row of 1,024 and the others single-entry rows
    for (int r = 0; r < ROWS; r++) begin
      if (r % NLANES == 0) plan_pointer[r] = (r < 5 * NLANES) ? 16'd0 : 16'(ENTRIES);
      else plan_pointer[r] = 16'((r / NLANES < 20) ? r / NLANES + 1 : 20);
    end
    for (int lane = 0; lane < NLANES; lane++) plan_total[lane] = (lane == 0) ? ENTRIES : 20;
    load_mask(ROWS);
    wait (!load_lock);
    run_pass(ROWS, 0, 0);

    // Zero rows, then every row empty
    run_pass(0, 0, 0);
    reg_read(ADDR_PASS_CYCLES, cycles);
    $display("zero rows: PASS_CYCLES %0d", cycles);
    if (cycles > PASS_LIMIT) fail($sformatf("a pass of zero rows took %0d cycles", cycles));
    use_rows(0, ROWS - 1, 1'b0);
    model_call(MODEL_MASK, 0, COLUMNS, -1, 0);
    load_pointers(ROWS);
    wait (!load_lock);
    run_pass(ROWS, 0, 0);
    reg_read(ADDR_PASS_CYCLES, cycles);
    $display("all rows empty: PASS_CYCLES %0d", cycles);
    if (cycles > PASS_LIMIT) fail($sformatf("a pass of empty rows took %0d cycles", cycles));

    // Short row counts leave later rows alone
    use_rows(0, ROWS - 1, 1'b1);
    shape_pass(37, 24, "37 rows of a longer mask");
    shape_pass(1, 24, "one row");
    run_drain(DRAIN_MAX, 1'b0);

    // Two rows of a prefetched mask, then the whole mask on the same table
    plan_gapped_mask();
    load_mask(ROWS);
    wait (!load_lock);
    clk_wait(PREFETCH_LEAD);
    run_pass(2 * NLANES, 0, 0);
    run_pass(ROWS, 0, 0);
    reg_read(ADDR_PASS_CYCLES, cycles);
    $display("gapped mask after a pass of two rows: PASS_CYCLES %0d", cycles);
    run_drain(DRAIN_MAX, 1'b0);

    // Beat 0 of the table reloaded alone, moving two entries into the next row
    use_rows(0, ROWS - 1, 1'b1);
    model_call(MODEL_MASK, 24, COLUMNS, -1, 0);
    plan_lane0('{10, 10, 12, 12, 12, 12});
    load_mask(ROWS);
    wait (!load_lock);
    partial_pointer_pass("table loaded in order");
    plan_lane0('{8, 10, 12, 12, 12, 12});
    send_load(KIND_POINTERS, 0, 0, 0, 1);
    wait (!load_lock);
    partial_pointer_pass("beat 0 reloaded alone");

    // Beat 1 loaded before beat 0
    plan_lane0('{10, 10, 10, 10, 10, 10});
    load_pointers(ROWS);
    plan_lane0('{8, 10, 12, 12, 12, 12});
    send_load(KIND_POINTERS, 0, 0, 1, 1);
    send_load(KIND_POINTERS, 0, 0, 0, 1);
    wait (!load_lock);
    partial_pointer_pass("beat 1 loaded before beat 0");

    // The reload gives entries to a word that was loaded empty
    plan_lane0('{10, 10, 10, 10, 10, 12});
    load_pointers(ROWS);
    wait (!load_lock);
    partial_pointer_pass("table with an empty word");
    plan_lane0('{8, 10, 10, 10, 10, 12});
    send_load(KIND_POINTERS, 0, 0, 0, 1);
    wait (!load_lock);
    partial_pointer_pass("beat 0 reloaded into an empty word");

    // Short rows ahead of one long row
    short_rows_pass("late", "command at the last row-pointer beat");
    run_drain(DRAIN_MAX, 1'b1);
    short_rows_pass("least", "table loaded 300 cycles before the command");
    short_rows_pass("early", "table loaded long before the command");
    run_drain(DRAIN_MAX, 1'b0);

    // Tables rewritten in either order, empty words by address and rows
    // between empty rows
    rewritten_tables();
    parity_words();
    sparse_rows();
  endtask

  // ==========================================================================
  // drain_clear
  // ==========================================================================
  // A command written while another runs is dropped with command_error and
  // leaves busy set
  task automatic command_while_busy(input logic [31:0] word, input string what);
    logic [31:0] status;
    logic [31:0] expected;
    reg_write_word(ADDR_COMMAND, word);
    command_error = 1'b1;
    expected      = expected_status(1'b0) | 32'h0000_0001;
    reg_read(ADDR_STATUS, status);
    if (status !== expected) fail($sformatf("%s: STATUS %h, expected %h", what, status, expected));
    reg_write_word(ADDR_STATUS, 32'h0000_0010);
    write_status(32'h0000_0010);
  endtask

  task automatic test_drain_clear();
    start_up();
    model_call(MODEL_OPERANDS, 0);
    plan_random(ROWS, 200, COLUMNS);
    reload_all(ROWS, COLUMNS);
    run_pass(ROWS, 0, 0);

    run_drain(DRAIN_MAX, 1'b0);
    drain_ready_percent = 50;
    run_drain(1, 1'b1);
    run_drain(41, 1'b1);
    drain_ready_percent = 100;
    run_drain(128, 1'b0);

    // Accumulate over the partly cleared state
    run_pass(ROWS, 0, 0);
    run_drain(128, 1'b0);
    run_clear();
    drain_ready_percent = 80;
    run_drain(256, 1'b0);

    // Pass, then commands against a drain stalled at beat 100
    drain_ready_percent = 100;
    run_pass(ROWS, 0, 0);
    drain_stall_at = 100;
    drain_count    = DRAIN_MAX;
    drain_seen     = 0;
    drain_clear    = 1'b1;
    send_command(command_word(OP_DRAIN, DRAIN_MAX, 0, 0, 1'b1));
    for (int cycle = 0; cycle < 4000 && drain_seen < 100; cycle++) @(posedge clk);
    clk_wait(20);
    if (drain_seen != 100) fail($sformatf("stalled drain: %0d beats taken, expected 100", drain_seen));
    command_while_busy(command_word(OP_PASS, ROWS, 0, 0, 1'b0), "pass during a stalled drain");
    command_while_busy(command_word(OP_CLEAR, 0, 0, 0, 1'b0), "clear during a stalled drain");
    command_while_busy(command_word(OP_DRAIN, 8, 0, 0, 1'b0), "drain during a stalled drain");
    drain_stall_at = -1;
    for (int cycle = 0; cycle < 40 * DRAIN_MAX && drain_seen < DRAIN_MAX; cycle++) @(posedge clk);
    if (drain_seen != DRAIN_MAX) fail($sformatf("stalled drain: %0d of %0d beats arrived", drain_seen, DRAIN_MAX));
    wait_done(1000, "stalled drain");
    if (irq_cycle < drain_last_cycle) fail("stalled drain: done was seen before the last beat");
    drain_count = 0;
    drain_seen  = 0;
    clk_wait(200);
    run_drain(DRAIN_MAX, 1'b0);
  endtask

  // ==========================================================================
  // errors
  // ==========================================================================
  task automatic expect_load_error(input string what);
    logic [31:0] status;
    wait (!load_lock);
    clk_wait(20);
    reg_read(ADDR_STATUS, status);
    if (status !== expected_status(1'b0)) fail($sformatf("%s: STATUS %h, expected %h", what, status, expected_status(1'b0)));
    if (!status[2]) fail($sformatf("%s: no load error", what));
    reg_write_word(ADDR_STATUS, 32'h0000_0004);
    write_status(32'h0000_0004);
    check_status($sformatf("%s: STATUS after clearing the load error", what));
  endtask

  // Every row ends above 1,024. The first row of each lane is clamped to
  // the whole list and every later row to an empty one, so this is a full
  // pass and is held to the pass limit. The table before it is loaded
  // again, so that later passes clamp nothing.
  task automatic clamped_full_pass();
    logic [15:0] kept [ROWS];
    logic [31:0] cycles;
    kept = plan_pointer;
    for (int r = 0; r < ROWS; r++) plan_pointer[r] = 16'(ENTRIES + 1 + below(STREAM_TEST, 256));
    load_pointers(ROWS);
    wait (!load_lock);
    run_pass(ROWS, 0, 0);
    reg_read(ADDR_PASS_CYCLES, cycles);
    $display("NOTE every end above 1,024: PASS_CYCLES %0d", cycles);
    if (cycles > PASS_LIMIT) fail($sformatf("every end above 1,024: PASS_CYCLES %0d is over %0d", cycles, PASS_LIMIT));
    if (!pass_error) fail("the testbench's own plan should clamp");
    reg_write_word(ADDR_STATUS, 32'h0000_0008);
    write_status(32'h0000_0008);

    plan_pointer = kept;
    load_pointers(ROWS);
    wait (!load_lock);
  endtask

  task automatic expect_command_error(input logic [31:0] word, input string what);
    send_command(word);
    command_error = 1'b1;
    clk_wait(20);
    check_status(what);
    reg_write_word(ADDR_STATUS, 32'h0000_0010);
    write_status(32'h0000_0010);
  endtask

  task automatic test_errors();
    logic [15:0] saved;
    start_up();
    model_call(MODEL_OPERANDS, 0);
    plan_random(128, 48, 512);
    reload_all(128, 512);
    check_status("STATUS after good loads");

    // Header errors drop the whole packet, a header alone included
    send_load(4 + below(STREAM_TEST, 12), 0, 0, 0, 3);
    expect_load_error("unknown kind");
    send_load(4 + below(STREAM_TEST, 12), 0, 0, 0, 0);
    expect_load_error("unknown kind in a header alone");
    for (int i = 0; i < 32; i++) plan_pointer[i] = 16'(next_random(STREAM_TEST));
    send_load(KIND_POINTERS, 1, 0, 0, 1);
    expect_load_error("row pointers into buffer 1");
    send_load(KIND_POINTERS, 1, 0, 0, 0);
    expect_load_error("row pointers into buffer 1, header alone");
    saved = plan_index[0][0];
    plan_index[0][0] = 16'(next_random(STREAM_TEST));
    send_load(KIND_INDICES, 1, 0, 0, 1);
    expect_load_error("column indices into buffer 1");
    plan_index[0][0] = saved;
    if (NLANES < 8) begin
      send_load(KIND_INDICES, 0, NLANES + below(STREAM_TEST, 8 - NLANES), 0, 2);
      expect_load_error("column indices of a lane out of range");
    end

    // Beats past the end are dropped from there on
    send_load(KIND_POINTERS, 0, 0, 31, 3);
    expect_load_error("row pointers past beat 31");
    send_load(KIND_INDICES, 0, 1, 30, 4);
    expect_load_error("column indices past beat 31");
    send_load(KIND_ROWS, 0, 0, 254, 4);
    expect_load_error("row operands past beat 255");
    send_load(KIND_COLUMNS, 0, 0, 510, 3);
    expect_load_error("activations past beat 511");
    send_load(KIND_COLUMNS, 1, 0, 1000, 2);
    expect_load_error("activations starting past the end");

    // A good header alone writes nothing
    send_load(KIND_ROWS, 0, 0, 0, 0);
    wait (!load_lock);
    clk_wait(20);
    check_status("STATUS after a header alone");

    // The table as the errors left it, new indices, then a pass
    for (int r = 0; r < 128; r++) plan_pointer[r] = pointer[r];
    for (int lane = 0; lane < NLANES; lane++) begin
      plan_total[lane] = ENTRIES;
      for (int k = 0; k < ENTRIES; k++) plan_index[lane][k] = 16'(below(STREAM_TEST, 512));
    end
    load_mask(128);
    wait (!load_lock);
    run_pass(32, 0, 0);
    clear_all_status();

    // End offsets past 1,024 and below the previous end
    use_rows(0, ROWS - 1, 1'b0);
    use_rows(0, 63, 1'b1);
    model_call(MODEL_MASK, 32, 512, -1, 0);
    plan_pointer[NLANES]         = 16'd4;
    plan_pointer[2 * NLANES]     = 16'd2;
    plan_pointer[3 * NLANES]     = 16'd10;
    plan_pointer[4 * NLANES + 1] = 16'hFFFF;
    plan_pointer[5 * NLANES + 1] = 16'd1030;
    plan_total[1] = ENTRIES;
    load_mask(64);
    wait (!load_lock);
    run_pass(64, 0, 0);
    if (!pass_error) fail("the testbench's own plan should clamp");
    reg_write_word(ADDR_STATUS, 32'h0000_0008);
    write_status(32'h0000_0008);
    clear_all_status();

    // Command errors leave the unit as it was
    expect_command_error(command_word(OP_NONE, 5, 0, 0, 1'b0), "op 0");
    expect_command_error(command_word(OP_PASS, 1025, 0, 0, 1'b0), "pass of 1,025 rows");
    expect_command_error(command_word(OP_PASS, 2047, 0, 0, 1'b0), "pass of 2,047 rows");
    expect_command_error(command_word(OP_DRAIN, 0, 0, 0, 1'b0), "drain of zero beats");
    expect_command_error(command_word(OP_DRAIN, DRAIN_MAX + 1, 0, 0, 1'b1), "drain past the last beat");

    // Commands while busy are dropped and the running pass goes on
    plan_random(ROWS, ENTRIES, 512);
    load_mask(ROWS);
    load_rows(0, ROWS);
    wait (!load_lock);
    start_pass(ROWS, 0, 0);
    model_call(MODEL_PASS, ROWS, 0, 0);
    check_model("pass");
    reg_write_word(ADDR_COMMAND, command_word(OP_DRAIN, 4, 0, 0, 1'b1));
    reg_write_word(ADDR_COMMAND, command_word(OP_CLEAR, 0, 0, 0, 1'b0));
    reg_write_word(ADDR_COMMAND, command_word(OP_PASS, 8, 1, 1, 1'b0));
    command_error = 1'b1;
    expect_read(ADDR_STATUS, expected_status(1'b0) | 32'h0000_0001, "STATUS after commands written during a pass");
    wait_done(1000, "pass with commands written while busy");
    reg_write_word(ADDR_STATUS, 32'h0000_0010);
    write_status(32'h0000_0010);

    // Full pass on ends above 1,024
    clamped_full_pass();

    // Register map corners
    reg_write_word(ADDR_STATUS, 32'h0000_0000);
    check_status("STATUS after writing zero");
    reg_write_word(ADDR_STATUS, 32'h0000_00E1);
    check_status("STATUS after writing read-only bits");
    expect_read(ADDR_COMMAND, 32'd0, "COMMAND reads zero");
    reg_write_word(ADDR_ID, 32'hFFFF_FFFF);
    expect_read(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write_word(ADDR_PASS_CYCLES, 32'hFFFF_FFFF);
    expect_read(16'h0002, ID_VALUE, "ID with address bits 1:0 set");
    expect_read(16'h000F, expected_status(1'b0), "STATUS with address bits 1:0 set");
    reg_write_word(16'h0014, 32'hFFFF_FFFF);
    expect_read(16'h0014, 32'd0, "unmapped address 0x0014");
    expect_read(16'hFFFC, 32'd0, "unmapped address 0xFFFC");
    reg_write_word(16'h0007, 32'd0);
    expect_read(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE through address bits 1:0");
    reg_write_word(ADDR_IRQ_ENABLE, 32'd1);
    clear_all_status();
    run_drain(DRAIN_MAX, 1'b0);
  endtask

  // ==========================================================================
  // reset_clk
  // ==========================================================================
  task automatic test_reset_clk();
    logic [31:0] status;
    start_up();
    model_call(MODEL_OPERANDS, 0);
    model_call(MODEL_OPERANDS, 1);
    plan_random(256, 256, 512);
    reload_all(256, 512);

    // Reset in the middle of a pass, a load and a STATUS read
    start_pass(256, 0, 0);
    load_gap_percent = 20;
    fork send_load(KIND_COLUMNS, 1, 0, 0, 128); join_none
    clk_wait(100 + below(STREAM_TEST, 100));
    fork
      begin
        reg_read(ADDR_STATUS, status);
        if (!ack_in_core_reset && status !== 32'd0)
          fail($sformatf("STATUS read across rst_n returned %h, expected the reset state", status));
      end
    join_none
    clk_wait(4);
    @(posedge clk);
    assert_resets(1'b1, 1'b0);
    hold_reset();
    wait (!load_lock);
    release_resets(1'b1, 1'b0);
    load_gap_percent = 0;

    // Accesses in the first cycle after the reset
    fork
      send_load(KIND_POINTERS, 0, 0, 0, 8);
      expect_read(ADDR_PASS_CYCLES, 32'd0, "PASS_CYCLES after rst_n");
    join
    wait (!reg_lock);
    check_status("STATUS after rst_n");
    expect_read(ADDR_IRQ_ENABLE, 32'd1, "IRQ_ENABLE kept across rst_n");

    // Tables, indices and row operands kept their contents
    run_clear();
    run_pass(256, 0, 0);

    // Reset during a drain under back-pressure
    drain_ready_percent = 30;
    drain_count = 256;
    drain_seen  = 0;
    drain_clear = 1'b0;
    send_command(command_word(OP_DRAIN, 256, 0, 0, 1'b0));
    wait (drain_seen >= 20);
    @(posedge clk);
    while (drain_valid !== 1'b1) @(posedge clk);
    assert_resets(1'b1, 1'b0);

    // Registers of reg_clk are served during rst_n
    fork
      begin
        expect_read(ADDR_ID, ID_VALUE, "ID during rst_n");
        expect_read(ADDR_IRQ_ENABLE, 32'd1, "IRQ_ENABLE during rst_n");
      end
    join_none
    hold_reset();
    wait (!reg_lock);
    release_resets(1'b1, 1'b0);
    drain_ready_percent = 100;
    fork
      send_command(command_word(OP_PASS, 0, 0, 0, 1'b0));
    join
    wait_done(1000, "pass of zero rows in the first cycle after rst_n");

    plan_random(256, 128, 512);
    load_mask(256);
    wait (!load_lock);
    run_pass(256, 0, 0);
    run_drain(128, 1'b0);

    // First accesses after rst_n, and full passes on the table loaded before it
    reset_timing("rst_n alone");
    short_rows_after_reset(1'b0);
    reset_after_pointers();
  endtask

  // ==========================================================================
  // reset_no_reload
  // ==========================================================================
  task automatic test_reset_no_reload();
    start_up();
    model_call(MODEL_OPERANDS, 0);
    short_rows_after_reset(1'b1);
  endtask

  // The short-rows mask is loaded long before rst_n, and a full pass is
  // commanded in the first reg_clk cycle after rst_n rises. The command waits
  // for the rebuild of the row stores, and the pass reads the table loaded
  // before the reset. It is held to the pass limit like every full pass.
  task automatic short_rows_after_reset(input bit pass_before);
    logic [31:0] cycles;
    longint      release_cycle;
    plan_short_rows();
    load_mask(ROWS);
    load_rows(0, ROWS);
    load_columns(0, COLUMNS);
    wait (!load_lock);
    if (pass_before) begin
      run_pass(ROWS, 0, 0);
      reg_read(ADDR_PASS_CYCLES, cycles);
      $display("NOTE reset_no_reload_first_pass_cycles %0d", cycles);
      if (cycles > PASS_LIMIT)
        fail($sformatf("short rows first, pass before rst_n: PASS_CYCLES %0d is over %0d", cycles, PASS_LIMIT));
      run_drain(DRAIN_MAX, 1'b1);
    end
    clk_wait(64);

    // rst_n alone for the minimum length
    pulse_resets(1'b1, 1'b0);
    release_cycle = clk_cycle;

    // Same pass in the first reg_clk cycle after the reset, with no new load
    run_pass(ROWS, 0, 0);
    check_first_access(release_cycle, command_acknowledge, "short rows after rst_n, pass command");
    reg_read(ADDR_PASS_CYCLES, cycles);
    if (pointer_cycle > core_reset_cycle) fail("a row-pointer beat was taken after rst_n");
    $display("NOTE reset_no_reload_pass_cycles %0d", cycles);
    if (cycles > PASS_LIMIT || cycles > short_rows_limit)
      fail($sformatf("short rows first, pass straight after rst_n with no reload: PASS_CYCLES %0d is over the limit of %0d",
                     cycles, (short_rows_limit < PASS_LIMIT) ? short_rows_limit : PASS_LIMIT));
    run_drain(DRAIN_MAX, 1'b0);
    check_status("STATUS after the pass that followed rst_n");
  endtask

  // ==========================================================================
  // reset_reg
  // ==========================================================================
  // Repeats activation beat 0 of buffer 0 as one-beat packets. Once a pass
  // on that buffer is applied the next packet holds its payload, which shows
  // at the port that the pass has begun. Row-pointer beats would not do,
  // because each takes several table writes and stalls the port anyway.
  localparam int PROBE_HELD = 6;

  bit probe_stop;

  task automatic column_probe();
    while (!probe_stop) send_load(KIND_COLUMNS, 0, 0, 0, 1);
  endtask

  // A pass command cut by reg_rst_n after the pass has begun. The requester
  // either keeps reg_req and its data high through the reset or lowers
  // reg_req during it; either way the pass must run once.
  localparam int REQUEST_HELD = 40;

  task automatic command_across_reg_reset(input bit keep_request, input string what);
    int     held;
    bit     started;
    longint request;
    run_clear();
    probe_stop = 1'b0;
    fork column_probe(); join_none
    clk_wait(20);

    // Own handshake, so that the request can outlive the reset
    wait (!reg_lock);
    reg_lock = 1'b1;
    @(posedge reg_clk);
    #(hold_reg());
    reg_write = 1'b1;
    reg_addr  = ADDR_COMMAND;
    reg_wdata = command_word(OP_PASS, 64, 0, 0, 1'b0);
    reg_req   = 1'b1;
    request   = clk_cycle;
    held      = 0;
    started   = 1'b0;
    for (int cycle = 0; cycle < 2000 && !started && reg_ack !== 1'b1; cycle++) begin
      @(posedge clk);
      if (load_valid && load_ready !== 1'b1 && packet_open && packet_kind == KIND_COLUMNS) held++;
      else held = 0;
      started = held >= PROBE_HELD;
    end
    probe_stop = 1'b1;
    if (started) $display("%s: pass seen to begin %0d clk cycles after the request", what, clk_cycle - request);
    else fail($sformatf("%s: the pass was not seen to begin before reg_ack, so the reset was not placed", what));

    // reg_rst_n alone, inside the access
    #(hold_clk());
    reg_rst_n   = 1'b0;
    irq_enabled = 1'b0;
    #(clk_period * 0.05);
    if (reg_ack !== 1'b0) fail($sformatf("%s: reg_ack did not fall with reg_rst_n", what));
    fork
      hold_reset();
      if (!keep_request) begin
        reg_wait(2);
        #(hold_reg());
        reg_req = 1'b0;
      end
    join
    reg_rst_n         = 1'b1;
    reg_release_cycle = reg_cycle;

    // No acknowledge until reg_req has been seen low
    if (keep_request) begin
      for (int cycle = 0; cycle < REQUEST_HELD; cycle++) begin
        @(posedge reg_clk);
        if (reg_ack !== 1'b0) begin
          fail($sformatf("%s: reg_ack rose %0d reg_clk cycles after reg_rst_n for a request held through the reset",
                         what, cycle + 1));
          break;
        end
      end
      #(hold_reg());
      reg_req = 1'b0;
      reg_wait(ACK_FALL + 2);
    end
    reg_write = 1'b0;
    reg_lock  = 1'b0;

    // First access after the reset, then one pass's result
    expect_read(ADDR_IRQ_ENABLE, 32'd0, $sformatf("%s: IRQ_ENABLE", what));
    reg_write_word(ADDR_IRQ_ENABLE, 32'd1);
    model_call(MODEL_PASS, 64, 0, 0);
    check_model("pass");
    wait_done(1000, what);
    wait (!load_lock);
    run_drain(32 / PER_BEAT, 1'b0);
  endtask

  task automatic test_reset_reg();
    logic [31:0] status;
    logic [31:0] unused;
    bit          ok;
    longint      taken;
    start_up();
    model_call(MODEL_OPERANDS, 0);
    model_call(MODEL_OPERANDS, 1);
    plan_random(ROWS, ENTRIES, COLUMNS);
    reload_all(ROWS, COLUMNS);

    // Reset in the middle of a pass, a load and a STATUS read
    start_pass(ROWS, 0, 0);
    model_call(MODEL_PASS, ROWS, 0, 0);
    check_model("pass");
    load_gap_percent = 10;
    fork send_load(KIND_COLUMNS, 1, 0, 0, 512); join_none
    fork reg_access(1'b0, ADDR_STATUS, 32'd0, unused, ok); join_none
    reg_wait(2 + below(STREAM_TEST, 4));
    @(posedge clk);
    taken = payload_taken;
    assert_resets(1'b0, 1'b1);
    hold_reset();
    if (payload_taken == taken) fail("the load stream stopped during reg_rst_n");
    release_resets(1'b0, 1'b1);

    // Access in the first reg_clk cycle after the reset
    reg_read(ADDR_STATUS, status);
    if (status[7:2] !== 6'd0 || status[0] == status[1])
      fail($sformatf("STATUS %h after reg_rst_n, expected the pass still busy or done", status));
    expect_read(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after reg_rst_n");
    reg_write_word(ADDR_IRQ_ENABLE, 32'd1);
    wait_done(1000, "pass across reg_rst_n");
    wait (!load_lock);
    load_gap_percent = 0;

    // A write cut off by the reset may or may not land
    fork reg_access(1'b1, ADDR_COMMAND, command_word(OP_PASS, 0, 0, 0, 1'b0), unused, ok); join_none
    reg_wait(3);
    @(posedge clk);
    assert_resets(1'b0, 1'b1);
    hold_reset();
    release_resets(1'b0, 1'b1);
    wait (!reg_lock);
    clk_wait(40);
    reg_write_word(ADDR_STATUS, 32'h0000_0002);
    expect_read(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after the second reg_rst_n");
    reg_write_word(ADDR_IRQ_ENABLE, 32'd1);
    check_status("STATUS after a write cut off by reg_rst_n");

    load_rows(1, ROWS);
    wait (!load_lock);
    run_pass(ROWS, 1, 1);
    run_drain(DRAIN_MAX, 1'b0);

    // Pass command cut by reg_rst_n once the pass has begun
    use_rows(0, ROWS - 1, 1'b0);
    use_rows(0, 63, 1'b1);
    model_call(MODEL_MASK, 8, COLUMNS, -1, 0);
    load_mask(64);
    wait (!load_lock);
    command_across_reg_reset(1'b0, "pass command with reg_req dropped during reg_rst_n");
    command_across_reg_reset(1'b1, "pass command with reg_req held through reg_rst_n");
  endtask

  // ==========================================================================
  // reset_both
  // ==========================================================================
  bit traffic_stop;
  bit traffic_running;

  task automatic random_traffic(input int cycles);
    logic [31:0] data;
    bit          ok;
    longint      stop;
    traffic_running = 1'b1;
    stop = clk_cycle + longint'(cycles);
    while (clk_cycle < stop && !traffic_stop) begin
      case (below(STREAM_TEST, 6))
        0: send_load(below(STREAM_TEST, 16), below(STREAM_TEST, 2), below(STREAM_TEST, 8), below(STREAM_TEST, 600),
                     below(STREAM_TEST, 6), chance(STREAM_TEST, 50));
        1: reg_access(1'b1, ADDR_COMMAND, command_word(OP_PASS, below(STREAM_TEST, 64), below(STREAM_TEST, 2),
                      below(STREAM_TEST, 2), 1'b0), data, ok);
        2: reg_access(1'b1, ADDR_COMMAND, command_word(OP_DRAIN, 1 + below(STREAM_TEST, 8), 0, 0,
                      chance(STREAM_TEST, 50)), data, ok);
        3: reg_access(1'b1, ADDR_STATUS, next_random(STREAM_TEST), data, ok);
        4: begin
          reg_access(1'b0, ADDR_ID, 32'd0, data, ok);
          if (ok && data !== ID_VALUE) fail($sformatf("ID read %h in random traffic", data));
        end
        default: clk_wait(below(STREAM_TEST, 40));
      endcase
    end
    traffic_running = 1'b0;
  endtask

  // Access in flight when the reset comes, delay in clk cycles after its request
  task automatic reset_in_crossing(input int delay, input bit core, input bit registers, input bit write);
    logic [31:0] data;
    bit          ok;
    longint      asserted;
    fork reg_access(write, write ? ADDR_COMMAND : ADDR_STATUS, command_word(OP_PASS, 0, 0, 0, 1'b0), data, ok); join_none
    wait (reg_req === 1'b1);
    @(posedge clk);
    clk_wait(delay);
    asserted = clk_cycle;
    assert_resets(core, registers);
    hold_reset();
    release_resets(core, registers);
    wait (!reg_lock);

    // rst_n alone: the access takes effect once, before or after the reset
    if (core && !registers) begin
      if (!ok) fail($sformatf("delay %0d: an access was cut off by rst_n alone", delay));
      if (ok && acknowledge_cycle > asserted && !ack_in_core_reset) begin
        if (!write && data !== 32'd0) fail($sformatf("delay %0d: STATUS %h across rst_n, expected zero", delay, data));
        if (write) begin
          for (int read = 0; read < 40; read++) begin
            reg_read(ADDR_STATUS, data);
            if (data[1]) break;
          end
          if (data !== 32'h0000_0002) fail($sformatf("delay %0d: STATUS %h after the pass command across rst_n", delay, data));
        end
      end else begin
        check_status($sformatf("delay %0d: STATUS after rst_n", delay));
      end
    end
    if (core && registers) check_status($sformatf("delay %0d: STATUS after both resets", delay));
    expect_read(ADDR_IRQ_ENABLE, registers ? 32'd0 : 32'd1, $sformatf("delay %0d: IRQ_ENABLE", delay));
    reg_write_word(ADDR_IRQ_ENABLE, 32'd1);
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_read(ADDR_STATUS, 32'd0, $sformatf("delay %0d: STATUS once cleared", delay));
    clear_status();
  endtask

  task automatic test_reset_both();
    logic [31:0] data;
    longint      span;
    start_up();

    // Both together from a random state
    model_call(MODEL_OPERANDS, 0);
    model_call(MODEL_OPERANDS, 1);
    plan_random(256, 64, 512);
    reload_all(256, 512);
    load_rows(1, 256);
    load_columns(1, 512);
    wait (!load_lock);
    load_gap_percent    = 15;
    drain_ready_percent = 50;
    drain_unchecked     = 1'b1;
    irq_unchecked       = 1'b1;
    accumulators_at_risk = 1'b1;
    random_traffic(1500 + below(STREAM_TEST, 1500));
    fork random_traffic(100000); join_none
    clk_wait(below(STREAM_TEST, 300));
    traffic_stop = 1'b1;
    pulse_resets(1'b1, 1'b1);
    wait (!traffic_running);
    traffic_stop        = 1'b0;
    drain_unchecked     = 1'b0;
    irq_unchecked       = 1'b0;
    load_gap_percent    = 0;
    drain_ready_percent = 100;
    model_call(MODEL_FORGET, 0);

    // First cycle after both: a header and a STATUS read
    fork
      send_load(KIND_POINTERS, 0, 0, 0, 8);
      expect_read(ADDR_STATUS, 32'd0, "STATUS in the first cycle after both resets");
    join
    expect_read(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after both resets");
    expect_read(ADDR_PASS_CYCLES, 32'd0, "PASS_CYCLES after both resets");
    reg_write_word(ADDR_IRQ_ENABLE, 32'd1);
    run_clear();
    reload_all(256, 512);
    run_pass(256, 0, 0);
    run_drain(64 / PER_BEAT, 1'b0);

    // A reset in each clk cycle of a register crossing
    reg_read(ADDR_STATUS, data);
    span = acknowledge_cycle - request_cycle;
    $display("a STATUS read takes %0d clk cycles from request to acknowledge", span);
    for (int delay = 0; longint'(delay) <= span + 2; delay++) begin
      case (delay % 3)
        0: reset_in_crossing(delay, 1'b1, 1'b1, 1'(delay % 2));
        1: reset_in_crossing(delay, 1'b1, 1'b0, 1'(delay % 2));
        default: reset_in_crossing(delay, 1'b0, 1'b1, 1'(delay % 2));
      endcase
    end

    // The unit still works
    run_clear();
    run_pass(256, 0, 0);
    run_drain(64 / PER_BEAT, 1'b0);
  endtask

  // ==========================================================================
  // arith
  // ==========================================================================
  localparam int RECORD  = 24;
  localparam int RECORDS = 4096;

  logic [31:0] vectors [RECORD * RECORDS];
  int          unit_records [$];

  function automatic logic [127:0] vector_operand(input int base);
    return {vectors[base + 3], vectors[base + 2], vectors[base + 1], vectors[base]};
  endfunction

  task automatic check_vectors();
    logic [31:0] result;
    logic [2:0]  flags;
    int          base;
    int          count;
    count = 0;
    for (int i = 0; i < RECORDS; i++) begin
      base = i * RECORD;
      if (vectors[base] !== 32'd1 && vectors[base] !== 32'd2) break;
      count++;
      for (int even = 0; even < 2; even++) begin
        result = dot_accumulate(vectors[base + 1], vector_operand(base + 2), vector_operand(base + 6), even[0], flags);
        if (result !== vectors[base + 10 + 2 * even] || 32'(flags) !== vectors[base + 11 + 2 * even])
          fail($sformatf("vector %0d (%s): testbench gives %h flags %b, model %h flags %0h", i,
                         (even != 0) ? "even" : "away", result, flags, vectors[base + 10 + 2 * even], vectors[base + 11 + 2 * even]));
      end
      if (vectors[base] === 32'd2) begin
        result = dot_accumulate(32'd0, vector_operand(base + 14), vector_operand(base + 18), 1'b0, flags);
        if (result !== vectors[base + 22] || 32'(flags) !== vectors[base + 23] || result !== vectors[base + 1])
          fail($sformatf("vector %0d: build step gives %h, model %h, wanted %h", i, result, vectors[base + 22],
                         vectors[base + 1]));
        unit_records.push_back(base);
      end
    end
    $display("%0d vectors agree with the model, %0d of them also run through the unit", count, unit_records.size());
    if (count < 100) fail($sformatf("only %0d vectors in tests/cases/tb_arith_vectors.hex", count));
  endtask

  task automatic check_lane_flags(input string what);
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    if (status !== expected_status(1'b0)) fail($sformatf("%s: STATUS %h, expected %h", what, status, expected_status(1'b0)));
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    write_status(32'hFFFF_FFFF);
  endtask

  // Cases 0 to 4 put a sum of one bit, window bit k, 2^40 below the
  // accumulator 2^45, so the sum leaves the adder's frame and only the
  // inexact flag shows it. Cases 5 and 6 cancel two products of the
  // smallest exponent sum (2) exactly, with a zero operand in every other
  // sample, so a zero product that entered the window would show as an
  // inexact result.
  localparam int DIRECTED_CASES = 7;

  localparam logic [15:0] BF16_ONE       = 16'h3F80;
  localparam logic [15:0] BF16_MINUS_ONE = 16'hBF80;
  localparam logic [15:0] BF16_TINY      = 16'h0080;
  localparam logic [15:0] BF16_ZEROS [4] = '{16'h0000, 16'h8000, 16'h007F, 16'h0055};

  function automatic logic [15:0] bf16_power(input int unbiased);
    return {1'b0, 8'(unbiased + 127), 7'd0};
  endfunction

  task automatic directed_case(input int number, input int lane);
    logic [15:0] build_row [8];
    logic [15:0] build_column [8];
    logic [15:0] row [8];
    logic [15:0] column [8];
    int          first;
    for (int s = 0; s < 8; s++) begin
      build_row[s]    = 16'h0000;
      build_column[s] = 16'h0000;
      row[s]          = 16'h0000;
      column[s]       = 16'h0000;
    end

    if (number < 5) begin
      build_row[0]    = bf16_power(22);
      build_column[0] = bf16_power(23);
      row[0]          = BF16_ONE;
      column[0]       = BF16_ONE;
      row[1]          = BF16_MINUS_ONE;
      column[1]       = BF16_ONE;
      row[2]          = BF16_ONE;
      column[2]       = bf16_power(number - 30);
    end else begin
      if (number == 5) begin
        build_row[0]    = BF16_ONE;
        build_column[0] = BF16_ONE;
      end
      first = (number == 5) ? 0 : 6;
      for (int s = 0; s < 8; s++) begin
        row[s]    = BF16_ZEROS[s % 4];
        column[s] = (s % 2 == 0) ? BF16_ONE : 16'h407F;
      end
      row[first]        = BF16_TINY;
      column[first]     = BF16_TINY;
      row[first + 1]    = BF16_TINY | 16'h8000;
      column[first + 1] = BF16_TINY;
    end

    for (int s = 0; s < 8; s++) begin
      plan_row[0][lane][16*s +: 16]    = build_row[s];
      plan_column[0][lane][16*s +: 16] = build_column[s];
      plan_row[1][lane][16*s +: 16]    = row[s];
      plan_column[1][lane][16*s +: 16] = column[s];
    end
  endtask

  task automatic test_arith();
    int base;
    $readmemh("tests/cases/tb_arith_vectors.hex", vectors);
    check_vectors();
    start_up();

    // Row l holds one nonzero: accumulator 0 and column l of lane l
    for (int r = 0; r < ROWS; r++) plan_pointer[r] = 16'(r < NLANES);
    for (int lane = 0; lane < NLANES; lane++) begin
      plan_index[lane][0] = 16'(lane);
      plan_total[lane]    = 1;
    end
    load_mask(32);

    // Build each accumulator, apply its vector, then drain and clear
    for (int group = 0; group < unit_records.size(); group += NLANES) begin
      for (int lane = 0; lane < NLANES; lane++) begin
        base = (group + lane < unit_records.size()) ? unit_records[group + lane] : -1;
        plan_row[0][lane]    = (base >= 0) ? vector_operand(base + 14) : '0;
        plan_column[0][lane] = (base >= 0) ? vector_operand(base + 18) : '0;
        plan_row[1][lane]    = (base >= 0) ? vector_operand(base + 2) : '0;
        plan_column[1][lane] = (base >= 0) ? vector_operand(base + 6) : '0;
      end
      for (int buffer = 0; buffer < 2; buffer++) begin
        load_rows(buffer, NLANES);
        load_columns(buffer, NLANES);
      end
      wait (!load_lock);
      run_pass(NLANES, 0, 0);
      check_lane_flags("flags of the build step");
      run_pass(NLANES, 1, 1);
      check_lane_flags("flags of the vector step");
      run_drain(1, 1'b1);
    end

    // Directed cases, each one in every lane
    for (int group = 0; group < DIRECTED_CASES; group++) begin
      for (int lane = 0; lane < NLANES; lane++) directed_case((group + lane) % DIRECTED_CASES, lane);
      for (int buffer = 0; buffer < 2; buffer++) begin
        load_rows(buffer, NLANES);
        load_columns(buffer, NLANES);
      end
      wait (!load_lock);
      run_pass(NLANES, 0, 0);
      check_lane_flags("flags of a directed build step");
      run_pass(NLANES, 1, 1);
      check_lane_flags("flags of a directed vector step");
      run_drain(1, 1'b1);
    end
  endtask

  // ==========================================================================
  // Row stores: rebuild after rst_n, last row-pointer beat, loads beside a pass
  // ==========================================================================
  // Row-pointer beats taken less than this many clk cycles before rst_n may
  // be lost from the table
  localparam int TABLE_SETTLE = 12;

  longint core_release_reg;

  always @(posedge rst_n) core_release_reg = reg_cycle;

  function automatic int clk_in_reg(input int cycles);
    return int'(real'(cycles) * clk_period / reg_period) + 1;
  endfunction

  // A clk-domain access that meets rst_n, or the rebuild of the row stores
  // that follows it, is acknowledged at most READY_AFTER clk cycles and
  // REG_COPY_RELEASE + CLK_DOMAIN_ACK reg_clk cycles after rst_n rises. The
  // end of the rebuild is not seen at the ports, so every access raised
  // before it could have ended is given that limit.
  function automatic longint rebuild_deadline(input longint deadline, input logic [15:0] address);
    longint latest;
    if (!clk_domain(address)) return deadline;
    latest = (rst_n !== 1'b1) ? reg_cycle : core_release_reg;
    latest += longint'(clk_in_reg(READY_AFTER) + REG_COPY_RELEASE + CLK_DOMAIN_ACK) + 2;
    return (latest > deadline) ? latest : deadline;
  endfunction

  // A closed row-pointer beat is lost only while the table takes its words.
  // Other loads count as lost for 64 cycles, because no depth is given for
  // the queued writes that rst_n discards.
  function automatic bit lost_by_reset(input target_t entry);
    return entry.cycle + longint'((entry.kind == KIND_POINTERS) ? TABLE_SETTLE : 64) >= clk_cycle;
  endfunction

  // Acknowledge of an access raised in the first reg_clk cycle after rst_n
  // rises. The bench sees reg_ack one reg_clk edge after it rises.
  task automatic check_first_access(input longint release_cycle, input longint acknowledge, input string what);
    longint limit;
    limit = longint'(READY_AFTER + reg_in_clk(REG_COPY_RELEASE + CLK_DOMAIN_ACK + 1));
    $display("NOTE %s: acknowledged %0d clk cycles after rst_n rose, limit %0d", what, acknowledge - release_cycle, limit);
    if (acknowledge - release_cycle > limit)
      fail($sformatf("%s: acknowledged %0d clk cycles after rst_n rose, over %0d", what, acknowledge - release_cycle,
                     limit));
  endtask

  // rst_n alone at its minimum length, then a STATUS read raised in the
  // first reg_clk cycle after it
  task automatic reset_timing(input string what);
    logic [31:0] status;
    longint      release_cycle;
    longint      ready_cycle;
    pulse_resets(1'b1, 1'b0);
    release_cycle = clk_cycle;
    fork
      begin
        while (load_ready !== 1'b1 && clk_cycle <= release_cycle + longint'(READY_AFTER)) @(posedge clk);
        ready_cycle = clk_cycle;
      end
      reg_read(ADDR_STATUS, status);
    join
    $display("NOTE %s: load_ready rose %0d clk cycles after rst_n rose, limit %0d", what, ready_cycle - release_cycle,
             READY_AFTER);
    check_first_access(release_cycle, acknowledge_cycle, $sformatf("%s, STATUS read", what));
    if (status !== 32'd0) fail($sformatf("%s: STATUS %h in the first reg_clk cycle after rst_n, expected 0", what, status));
    expect_read(ADDR_PASS_CYCLES, 32'd0, $sformatf("%s: PASS_CYCLES", what));
  endtask

  // Every lane full in the slots before the last LAST_BEATS row-pointer
  // beats: one nonzero in every fourth slot and the rest in the slot before
  // those beats. Their rows all end at 1,024, so a row that rst_n left
  // undefined can set pass_error but change no accumulator.
  localparam int LAST_BEATS = 2;

  task automatic plan_full_before_last_beats();
    int last_slot;
    int slot;
    last_slot = (ROWS - 32 * LAST_BEATS) / NLANES - 1;
    for (int r = 0; r < ROWS; r++) begin
      slot = r / NLANES;
      plan_pointer[r] = (slot < last_slot) ? 16'(slot / 4 + 1) : 16'(ENTRIES);
    end
    for (int lane = 0; lane < NLANES; lane++) begin
      plan_total[lane] = ENTRIES;
      for (int k = 0; k < ENTRIES; k++) plan_index[lane][k] = 16'(below(STREAM_TEST, COLUMNS));
    end
  endtask

  // rst_n asserted in each clk cycle up to TABLE_SETTLE after the last
  // row-pointer beat, then a full pass commanded in the first reg_clk cycle
  // after rst_n rises, on the table loaded before the reset
  task automatic reset_after_pointers();
    logic [31:0] cycles;
    logic [31:0] status;
    longint      release_cycle;
    int          lost;
    int          waited;
    string       what;
    plan_full_before_last_beats();
    load_mask(ROWS);
    wait (!load_lock);
    clk_wait(64);

    for (int delay = 0; delay <= TABLE_SETTLE; delay++) begin
      what = $sformatf("rst_n %0d cycles after the last row-pointer beat", delay);
      send_load(KIND_POINTERS, 0, 0, 32 - LAST_BEATS, LAST_BEATS);
      clk_wait(delay);
      assert_resets(1'b1, 1'b0);
      if (clk_cycle != pointer_cycle + longint'(delay) + 1)
        fail($sformatf("%s: rst_n was asserted %0d cycles after the beat", what, clk_cycle - pointer_cycle - 1));
      hold_reset();
      release_resets(1'b1, 1'b0);
      release_cycle = clk_cycle;

      // The rows that the reset left undefined end where their lanes end
      lost = 0;
      for (int r = ROWS - 32 * LAST_BEATS; r < ROWS; r++) begin
        if (!pointer_known[r]) lost++;
        pointer[r]       = plan_pointer[r];
        pointer_known[r] = 1'b1;
      end

      start_pass(ROWS, 0, 0);
      model_call(MODEL_PASS, ROWS, 0, 0);
      check_model("pass");
      check_first_access(release_cycle, command_acknowledge, {what, ", pass command"});
      waited = 0;
      while (lost > 0 && reg_irq !== 1'b1 && waited < 1000) begin
        @(posedge reg_clk);
        waited++;
      end
      if (lost > 0) begin
        reg_read(ADDR_STATUS, status);
        pass_error = status[3];
      end
      wait_done(1000, what);
      reg_read(ADDR_PASS_CYCLES, cycles);
      $display("NOTE %s: %0d rows undefined, PASS_CYCLES %0d", what, lost, cycles);
      if (cycles > PASS_LIMIT) fail($sformatf("%s: the pass after it took PASS_CYCLES %0d, over %0d", what, cycles, PASS_LIMIT));
    end
    run_drain(DRAIN_MAX, 1'b1);
  endtask

  // Beat 31 of the short-rows mask in two versions: the long row of every
  // lane in its last slot, or moved to its first slot of the beat
  function automatic void last_beat_version(input bit moved);
    for (int r = ROWS - 32; r < ROWS; r++)
      plan_pointer[r] = (moved || r / NLANES == SLOTS - 1) ? 16'(ENTRIES) : 16'd31;
  endfunction

  // Late case of the short-rows mask. Beat 31 is sent again and again, each
  // time as a packet of its own in the other version, while the pass command
  // is raised. The first header taken after the apply holds its payload
  // until the pass ends, so the last payload beat before the acknowledge is
  // the table's last beat. Its header may have been taken at the apply, and
  // then the pass waits for the payload, so the limit grows by the cycles
  // from that header to its payload. The packets are PROBE_GAP cycles
  // apart, so that a payload follows its header at once, and the command is
  // raised at several offsets within that spacing. Every pass but the last
  // is judged here, and the last one by the caller.
  localparam int PROBE_GAP        = 16;
  localparam int LATE_OFFSETS [6] = '{0, 3, 6, 9, 12, 15};

  bit     repeat_stop;
  bit     repeat_running;
  bit     repeat_watch;
  bit     repeat_was_open;
  longint repeat_opened;
  longint repeat_payload;
  longint repeat_payload_opened;

  always @(negedge clk) begin
    if (repeat_watch && packet_open && !repeat_was_open) repeat_opened = clk_cycle - 1;
    if (repeat_watch && pointer_cycle != repeat_payload) begin
      repeat_payload        = pointer_cycle;
      repeat_payload_opened = repeat_opened;
    end
    repeat_was_open = packet_open;
  end

  task automatic repeat_last_beat();
    repeat_running = 1'b1;
    for (int version = 1; !repeat_stop; version++) begin
      clk_wait(PROBE_GAP);
      if (repeat_stop) break;
      last_beat_version(1'(version % 2));
      send_load(KIND_POINTERS, 0, 0, 31, 1);
    end
    repeat_running = 1'b0;
  endtask

  task automatic pass_at_last_beat(output longint lead, output int held);
    logic [31:0] cycles;
    longint      table_end;
    int          limit;
    foreach (LATE_OFFSETS[i]) begin
      table_end             = pointer_cycle;
      repeat_stop           = 1'b0;
      repeat_payload        = pointer_cycle;
      repeat_payload_opened = pointer_cycle;
      repeat_watch          = 1'b1;
      fork repeat_last_beat(); join_none
      wait (pointer_cycle != table_end);
      clk_wait(LATE_OFFSETS[i]);
      start_pass(ROWS, 0, 0);
      repeat_stop  = 1'b1;
      repeat_watch = 1'b0;
      lead = command_acknowledge - repeat_payload;
      held = int'(repeat_payload - repeat_payload_opened);
      model_call(MODEL_PASS, ROWS, 0, 0);
      check_model("pass");
      wait_done(1000, "pass at the last row-pointer beat");
      wait (!repeat_running);
      if (i == $size(LATE_OFFSETS) - 1) break;

      reg_read(ADDR_PASS_CYCLES, cycles);
      limit = ((short_rows_limit < PASS_LIMIT) ? short_rows_limit : PASS_LIMIT) + held;
      $display("NOTE short rows, command %0d cycles after a beat: PASS_CYCLES %0d, payload %0d after its header, %0d before the acknowledge",
               LATE_OFFSETS[i], cycles, held, lead);
      if (cycles > limit)
        fail($sformatf("short rows, command %0d cycles after a beat: PASS_CYCLES %0d is over the limit of %0d",
                       LATE_OFFSETS[i], cycles, limit));
    end
    $display("NOTE short_rows_late_beat_after_header %0d", held);
  endtask

  // Full passes commanded while row-operand and activation packets for the
  // other buffers are offered without gaps, at the given payload beat of
  // those loads. Each load beat must be taken before the pass ends, which
  // is no later than PASS_CYCLES after the command's acknowledge.
  localparam int INSIDE_BEATS [3] = '{100, 266, 700};

  bit inside_loads_done;

  task automatic passes_inside_loads();
    logic [31:0] cycles;
    longint      start;
    int          buffer;
    string       what;
    foreach (INSIDE_BEATS[i]) begin
      buffer = i % 2;
      what   = $sformatf("pass on buffers %0d from load beat %0d of the other buffers", buffer, INSIDE_BEATS[i]);
      model_call(MODEL_OPERANDS, 1 - buffer);
      inside_loads_done = 1'b0;
      start = payload_taken;
      fork
        begin
          send_load(KIND_ROWS, 1 - buffer, 0, 0, 256);
          send_load(KIND_COLUMNS, 1 - buffer, 0, 0, 512);
          inside_loads_done = 1'b1;
        end
      join_none
      wait (payload_taken >= start + longint'(INSIDE_BEATS[i]));
      start_pass(ROWS, buffer, buffer);
      model_call(MODEL_PASS, ROWS, buffer, buffer);
      check_model("pass");
      wait_done(1000, what);
      wait (inside_loads_done);
      reg_read(ADDR_PASS_CYCLES, cycles);
      $display("NOTE %s: PASS_CYCLES %0d, last load beat %0d clk cycles after the acknowledge", what, cycles,
               last_payload_cycle - command_acknowledge);
      if (cycles > PASS_LIMIT) fail($sformatf("%s: PASS_CYCLES %0d is over %0d", what, cycles, PASS_LIMIT));
      if (last_payload_cycle > command_acknowledge + longint'(cycles))
        fail($sformatf("%s: the last load beat came %0d clk cycles after the pass ended", what,
                       last_payload_cycle - command_acknowledge - longint'(cycles)));
    end
  endtask

  // ==========================================================================
  // reset_access
  // ==========================================================================
  // rst_n is asserted in each reg_clk cycle of a clk-domain access, at each
  // clk edge of that cycle. An access acknowledged before the assertion has
  // completed. Any other access must take effect once after the reset, on
  // the reset state.
  localparam int ACCESS_CLEAR       = 0;
  localparam int ACCESS_STATUS      = 1;
  localparam int ACCESS_PASS_CYCLES = 2;
  localparam int ACCESS_KINDS       = 3;
  localparam int ACCESS_ENTRIES     = 32;
  localparam int EDGES_PER_CYCLE    = 6;

  // A second clear would be applied right after the first one ends, so
  // SECOND_CLEAR_WAIT clk cycles are enough to see its done bit
  localparam int SECOND_CLEAR_WAIT = 600;

  int accesses_met;
  int accesses_completed;
  int placements_missed;

  function automatic string access_name(input int kind);
    case (kind)
      ACCESS_CLEAR:  return "clear written to COMMAND";
      ACCESS_STATUS: return "STATUS read";
      default:       return "PASS_CYCLES read";
    endcase
  endfunction

  function automatic logic [15:0] access_register(input int kind);
    case (kind)
      ACCESS_CLEAR:  return ADDR_COMMAND;
      ACCESS_STATUS: return ADDR_STATUS;
      default:       return ADDR_PASS_CYCLES;
    endcase
  endfunction

  // State that the access reads or changes, set away from the reset state
  task automatic prepare_access(input int kind, output logic [31:0] kept);
    kept = 32'd0;
    case (kind)
      ACCESS_CLEAR: begin
        run_pass(ROWS, 0, 0);
        accumulators_at_risk = 1'b1;
      end
      ACCESS_STATUS: begin
        reg_write_word(ADDR_COMMAND, command_word(OP_NONE, 0, 0, 0, 1'b0));
        command_error = 1'b1;
        kept = expected_status(1'b0);
      end
      default: begin
        run_pass(ROWS, 0, 0);
        reg_read(ADDR_PASS_CYCLES, kept);
        if (kept == 32'd0) fail("PASS_CYCLES reads 0 after a pass");
      end
    endcase
  endtask

  // The clear must show in STATUS once its write is acknowledged, end with
  // done, and not run a second time
  task automatic check_clear_once(input string what);
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    if (status[1:0] === 2'b00) begin
      fail($sformatf("%s: STATUS %h after the acknowledge, so the clear did not run", what, status));
      run_clear();
      return;
    end
    model_call(MODEL_CLEAR, 0);
    wait_done(1000, what);
    clk_wait(SECOND_CLEAR_WAIT);
    check_status({what, ", STATUS after waiting for a second done"});
    run_drain(ACCESS_ENTRIES / PER_BEAT, 1'b0);
  endtask

  // reg_clk edges from the request to the edge that shows reg_ack
  task automatic access_span(input int kind, output int span);
    logic [31:0] kept;
    logic [31:0] data;
    bit          ok;
    prepare_access(kind, kept);
    fork reg_access(kind == ACCESS_CLEAR, access_register(kind), command_word(OP_CLEAR, 0, 0, 0, 1'b0), data, ok); join_none
    wait (reg_req === 1'b1);
    span = 0;
    while (reg_ack !== 1'b1) begin
      @(posedge reg_clk);
      span++;
    end
    wait (!reg_lock);
    if (kind == ACCESS_CLEAR) check_clear_once("clear without a reset");
    else if (data !== kept)
      fail($sformatf("%s without a reset: read %h, expected %h", access_name(kind), data, kept));
    $display("NOTE %s: reg_ack seen %0d reg_clk edges after the request", access_name(kind), span);
  endtask

  task automatic access_across_reset(input int kind, input int cycle, input int edge_number);
    logic [31:0] kept;
    logic [31:0] data;
    logic [31:0] expected;
    bit          ok;
    bit          placed;
    bit          completed;
    realtime     cycle_end;
    realtime     asserted;
    string       what;

    what = $sformatf("%s, rst_n in reg_clk cycle %0d at clk edge %0d", access_name(kind), cycle, edge_number);
    prepare_access(kind, kept);
    fork reg_access(kind == ACCESS_CLEAR, access_register(kind), command_word(OP_CLEAR, 0, 0, 0, 1'b0), data, ok); join_none

    // Cycle 0 runs from the request to the first reg_clk edge after it
    wait (reg_req === 1'b1);
    cycle_end = $realtime - hold_reg() + reg_period;
    for (int i = 0; i < cycle; i++) begin
      @(posedge reg_clk);
      cycle_end = $realtime + reg_period;
    end
    repeat (edge_number + 1) @(posedge clk);

    // assert_resets acts a tenth of a clk period after the edge
    placed = $realtime + clk_period * 0.1 < cycle_end;
    if (placed) begin
      assert_resets(1'b1, 1'b0);
      asserted = core_fall_time;
      hold_reset();
      release_resets(1'b1, 1'b0);
    end
    wait (!reg_lock);
    if (!ok) begin
      fail($sformatf("%s: the access was cut off by rst_n alone", what));
      return;
    end

    completed = !placed || ack_rise_time < asserted;
    if (!placed) placements_missed++;
    else if (completed) accesses_completed++;
    else accesses_met++;
    if (kind == ACCESS_CLEAR) begin
      if (completed && placed) begin
        check_status({what, ", STATUS after a clear that the reset cut short"});
        run_clear();
      end else begin
        check_clear_once(what);
      end
    end else begin
      expected = completed ? kept : 32'd0;
      if (data !== expected && completed)
        fail($sformatf("%s: read %h, expected %h as acknowledged before the reset", what, data, expected));
      else if (data !== expected)
        fail($sformatf("%s: read %h, expected the state after the reset, %h", what, data, expected));
    end
    if (placed) expect_read(ADDR_PASS_CYCLES, 32'd0, {what, ", PASS_CYCLES after the reset"});
  endtask

  task automatic test_reset_access();
    start_up();
    reset_access_cases();
  endtask

  task automatic reset_access_cases();
    int spans [ACCESS_KINDS];
    int longest;
    model_call(MODEL_OPERANDS, 0);
    plan_random(ROWS, ACCESS_ENTRIES, COLUMNS);
    reload_all(ROWS, COLUMNS);

    accesses_met       = 0;
    accesses_completed = 0;
    placements_missed  = 0;
    longest            = 0;
    for (int kind = 0; kind < ACCESS_KINDS; kind++) begin
      access_span(kind, spans[kind]);
      if (spans[kind] > longest) longest = spans[kind];
    end

    // The kinds take turns, so a fault in the last cycles shows for each
    for (int cycle = 0; cycle <= longest; cycle++)
      for (int edge_number = 0; edge_number < EDGES_PER_CYCLE; edge_number++)
        for (int kind = 0; kind < ACCESS_KINDS; kind++)
          if (cycle <= spans[kind]) access_across_reset(kind, cycle, edge_number);
    $display("NOTE reset_access: %0d accesses met rst_n, %0d were acknowledged before it, %0d clk edges fell past their reg_clk cycle",
             accesses_met, accesses_completed, placements_missed);
  endtask

  // ==========================================================================
  // loads_hide
  // ==========================================================================
  // Full masks of the families of the throughput study. Row lengths are drawn
  // as the reference model draws them, and the columns of a row without
  // repetition and in order, except in the short rows to slot 120, whose
  // columns are drawn one by one as mask_shapes draws them.
  localparam int FAMILY_RANDOM        = 0;
  localparam int FAMILY_LEADING_BAND  = 1;
  localparam int FAMILY_MIDDLE_BAND   = 2;
  localparam int FAMILY_TRAILING_BAND = 3;
  localparam int FAMILY_SHORT_LEADING = 4;
  localparam int FAMILY_SHORT_MIXED   = 5;
  localparam int FAMILY_LONG_ROW      = 6;
  localparam int FAMILY_LONG_LAST_ROW = 7;
  localparam int FAMILY_ONE_PER_WORD  = 8;
  localparam int FAMILY_SLOT_120      = 12;

  // Four and three short rows a word and the short rows first, then the rest
  localparam int HIDE_FAMILIES [15] = '{11, 10, 4, 5, 0, 0, 0, 1, 2, 3, 6, 7, 8, 9, 12};

  typedef int lengths_t [$];

  function automatic string family_name(input int family);
    case (family)
      FAMILY_RANDOM:        return "random";
      FAMILY_LEADING_BAND:  return "empty_leading_band";
      FAMILY_MIDDLE_BAND:   return "empty_middle_band";
      FAMILY_TRAILING_BAND: return "empty_trailing_band";
      FAMILY_SHORT_LEADING: return "short_rows_leading";
      FAMILY_SHORT_MIXED:   return "short_rows_mixed";
      FAMILY_LONG_ROW:      return "long_row";
      FAMILY_LONG_LAST_ROW: return "long_last_row";
      FAMILY_SLOT_120:      return "short_rows_to_slot_120";
      default:              return $sformatf("%0d_short_rows_per_word", family - FAMILY_ONE_PER_WORD + 1);
    endcase
  endfunction

  function automatic lengths_t composition(input int total, input int parts);
    int       cuts [$];
    int       previous;
    lengths_t lengths;
    for (int i = 0; i + 1 < parts; i++) cuts.push_back(below(STREAM_TEST, total + 1));
    cuts.sort();
    cuts.push_back(total);
    previous = 0;
    foreach (cuts[i]) begin
      lengths.push_back(cuts[i] - previous);
      previous = cuts[i];
    end
    return lengths;
  endfunction

  function automatic bit in_band(input int family, input int slot);
    int first;
    first = (family == FAMILY_LEADING_BAND) ? 0 : (family == FAMILY_MIDDLE_BAND) ? ROWS / 4 : ROWS / 2;
    return slot * NLANES >= first && slot * NLANES < first + ROWS / 2;
  endfunction

  // Row lengths of one lane, by slot
  function automatic lengths_t family_lengths(input int family);
    lengths_t lengths;
    lengths_t parts;
    int       count;
    int       other;
    int       swap;
    for (int slot = 0; slot < SLOTS; slot++) lengths.push_back(0);
    case (family)
      FAMILY_RANDOM: lengths = composition(ENTRIES, SLOTS);
      FAMILY_LEADING_BAND, FAMILY_MIDDLE_BAND, FAMILY_TRAILING_BAND: begin
        count = 0;
        for (int slot = 0; slot < SLOTS; slot++) if (!in_band(family, slot)) count++;
        parts = composition(ENTRIES, count);
        count = 0;
        for (int slot = 0; slot < SLOTS; slot++) if (!in_band(family, slot)) lengths[slot] = parts[count++];
      end
      FAMILY_SHORT_LEADING, FAMILY_SHORT_MIXED: begin
        parts = composition(ENTRIES - SLOTS * 7 / 8, SLOTS / 8);
        for (int slot = 0; slot < SLOTS; slot++) lengths[slot] = (slot < SLOTS * 7 / 8) ? 1 : parts[slot - SLOTS * 7 / 8];
        if (family == FAMILY_SHORT_MIXED) begin
          for (int slot = SLOTS - 1; slot > 0; slot--) begin
            other          = below(STREAM_TEST, slot + 1);
            swap           = lengths[slot];
            lengths[slot]  = lengths[other];
            lengths[other] = swap;
          end
        end
      end
      FAMILY_LONG_ROW:      lengths[below(STREAM_TEST, SLOTS)] = ENTRIES;
      FAMILY_LONG_LAST_ROW: lengths[SLOTS - 1] = ENTRIES;
      FAMILY_SLOT_120: begin
        for (int slot = 0; slot <= 120; slot += 4) lengths[slot] = 1;
        lengths[SLOTS - 1] = ENTRIES - 31;
      end
      default: begin
        count = family - FAMILY_ONE_PER_WORD + 1;
        for (int slot = 0; slot < SLOTS - 4; slot++) if (slot % 4 < count) lengths[slot] = 1;
        lengths[SLOTS - 1] = ENTRIES - (SLOTS / 4 - 1) * count;
      end
    endcase
    return lengths;
  endfunction

  task automatic plan_family(input int family);
    lengths_t lengths;
    int       row [$];
    bit       taken [COLUMNS];
    int       column;
    int       entry;
    for (int lane = 0; lane < NLANES; lane++) begin
      lengths = family_lengths(family);
      entry   = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        row.delete();
        while (row.size() < lengths[slot]) begin
          column = below(STREAM_TEST, COLUMNS);
          if (family == FAMILY_SLOT_120) begin
            row.push_back(column);
          end else if (!taken[column]) begin
            taken[column] = 1'b1;
            row.push_back(column);
          end
        end
        if (family != FAMILY_SLOT_120) begin
          foreach (row[i]) taken[row[i]] = 1'b0;
          row.sort();
        end
        foreach (row[i]) plan_index[lane][entry + i] = 16'(row[i]);
        entry += row.size();
        plan_pointer[slot * NLANES + lane] = 16'(entry);
      end
      plan_total[lane] = entry;
    end
  endtask

  // Apply edge of a pass command
  // The apply is not seen at the ports, so it is found by calibration. A
  // train of one-beat activation packets into the pass's own column buffer
  // runs across the command. A header taken at or before the apply edge lets
  // its payload through, and the first header taken after it holds its
  // payload until the pass ends. Trains one clk cycle apart narrow the apply
  // down to one edge.
  //
  // The crossing then has to take the same time for every timed command.
  // Both clocks are periodic, so each timed command is written at the same
  // phase of the two, and a reg_rst_n pulse just before it clears both sides
  // of the crossing, whose own traffic would otherwise delay the command by
  // whole reg_clk cycles. The acknowledge must then come as many clk cycles
  // after the request as at the calibration.
  localparam int APPLY_TRAINS = 4;

  longint phase_reg_cycles;
  longint phase_clk_cycles;
  longint phase_reg_edge;
  longint phase_clk_request;
  int     apply_offset;
  int     acknowledge_offset;
  bit     train_stop;

  function automatic longint common_divisor(input longint first, input longint second);
    longint rest;
    while (second != 0) begin
      rest   = first % second;
      first  = second;
      second = rest;
    end
    return first;
  endfunction

  // reg_rst_n for the minimum length from a reg_clk edge at the calibrated
  // phase, then the interrupt enabled again
  task automatic crossing_reset();
    wait (!reg_lock);
    do @(posedge reg_clk); while ((reg_cycle - phase_reg_edge) % phase_reg_cycles != 0);
    #(hold_reg());
    reg_rst_n   = 1'b0;
    irq_enabled = 1'b0;
    hold_reset();
    @(posedge reg_clk);
    #(hold_reg());
    reg_rst_n         = 1'b1;
    reg_release_cycle = reg_cycle;
    reg_write_word(ADDR_IRQ_ENABLE, 32'd1);
  endtask

  task automatic check_phase(input string what);
    if (phase_clk_request < 0) phase_clk_request = command_request;
    if ((command_request - phase_clk_request) % phase_clk_cycles != 0)
      fail($sformatf("%s: the command was not raised at the calibrated clock phase", what));
    else if (acknowledge_offset >= 0 && command_acknowledge - command_request != longint'(acknowledge_offset))
      fail($sformatf("%s: acknowledged %0d clk cycles after the request, %0d at the calibration, so the apply edge is not known",
                     what, command_acknowledge - command_request, acknowledge_offset));
  endtask

  task automatic apply_train(input int buffer, input int delay, output longint low, output longint high);
    longint first;
    longint last;
    bit     found;
    bit     watched;
    string  what;
    what    = $sformatf("apply train %0d", delay);
    watched = 1'b0;
    crossing_reset();
    train_stop = 1'b0;
    fork
      begin
        clk_wait(delay);
        while (!train_stop) send_load(KIND_COLUMNS, buffer, 0, 0, 1);
      end
      begin
        int held;
        held = 0;
        for (int cycle = 0; cycle < 2000 && held < PROBE_HELD; cycle++) begin
          @(posedge clk);
          if (load_valid && load_ready !== 1'b1 && packet_open && packet_kind == KIND_COLUMNS) held++;
          else held = 0;
        end
        found      = held >= PROBE_HELD;
        first      = previous_header_cycle;
        last       = header_cycle - 1;
        train_stop = 1'b1;
        watched    = 1'b1;
      end
    join_none
    start_pass(ROWS, buffer, buffer);
    check_phase(what);
    if (acknowledge_offset < 0) acknowledge_offset = int'(command_acknowledge - command_request);
    model_call(MODEL_PASS, ROWS, buffer, buffer);
    check_model("pass");
    wait (watched);
    wait_done(1000, what);
    wait (!load_lock);
    if (!found) fail($sformatf("%s: no activation payload was held, so the apply edge was not found", what));
    low  = first - command_request;
    high = last - command_request;
    $display("NOTE %s: apply %0d to %0d clk cycles after the request, acknowledge %0d after it", what, low, high,
             command_acknowledge - command_request);
  endtask

  task automatic locate_apply(input int buffer);
    longint low;
    longint high;
    longint train_low;
    longint train_high;
    longint clk_ps;
    longint reg_ps;
    clk_ps             = 2 * longint'($rtoi(clk_period * 500.0 + 0.5));
    reg_ps             = 2 * longint'($rtoi(reg_period * 500.0 + 0.5));
    phase_reg_cycles   = clk_ps / common_divisor(clk_ps, reg_ps);
    phase_clk_cycles   = reg_ps / common_divisor(clk_ps, reg_ps);
    phase_clk_request  = -1;
    acknowledge_offset = -1;
    if (phase_reg_cycles > 4000) fail($sformatf("the clocks repeat their phase only every %0d reg_clk cycles", phase_reg_cycles));
    @(posedge reg_clk);
    phase_reg_edge = reg_cycle + 1;

    low  = 0;
    high = 1 << 20;
    for (int delay = 0; delay < APPLY_TRAINS && low < high; delay++) begin
      apply_train(buffer, delay, train_low, train_high);
      if (train_low > low) low = train_low;
      if (train_high < high) high = train_high;
    end
    if (low > high) fail("the apply trains disagree on the apply edge");
    else if (low < high) $display("NOTE the apply edge is known to within %0d clk cycles, and the earliest is used", high - low + 1);
    apply_offset = int'(low);
    $display("NOTE apply edge %0d clk cycles after the request, acknowledge %0d after it", apply_offset,
             acknowledge_offset);
  endtask

  // Row operands and activations for the other buffers, offered without
  // gaps from the apply edge of a full pass (A), must all be taken no later
  // than the edge that sets done (A + PASS_CYCLES)
  localparam int HIDDEN_BEATS = 2 + 256 + 512;

  bit     hidden_watch = 1'b0;
  longint hidden_stalls;
  longint hide_least_margin;

  always @(posedge clk) if (hidden_watch && load_valid && load_ready !== 1'b1) hidden_stalls++;

  task automatic hidden_loads(input int family, input bit columns_first, input int buffer);
    logic [31:0] cycles;
    longint      apply;
    longint      rows_last;
    longint      columns_last;
    longint      last;
    longint      gaps;
    longint      margin;
    bit          sent;
    string       order;
    string       what;
    if (columns_first) order = "activations_first";
    else order = "rows_first";
    what = $sformatf("%s, %s, pass on buffers %0d", family_name(family), order, buffer);
    model_call(MODEL_OPERANDS, 1 - buffer);
    sent = 1'b0;
    crossing_reset();
    fork
      begin
        wait (reg_req === 1'b1);
        apply = request_cycle + longint'(apply_offset);
        do @(posedge clk); while (clk_cycle < apply);
        hidden_stalls = 0;
        hidden_watch  = 1'b1;
        if (columns_first) begin
          send_load(KIND_COLUMNS, 1 - buffer, 0, 0, 512);
          columns_last = last_payload_cycle;
          send_load(KIND_ROWS, 1 - buffer, 0, 0, 256);
          rows_last = last_payload_cycle;
        end else begin
          send_load(KIND_ROWS, 1 - buffer, 0, 0, 256);
          rows_last = last_payload_cycle;
          send_load(KIND_COLUMNS, 1 - buffer, 0, 0, 512);
          columns_last = last_payload_cycle;
        end
        hidden_watch = 1'b0;
        sent         = 1'b1;
      end
    join_none
    start_pass(ROWS, buffer, buffer);
    check_phase(what);
    model_call(MODEL_PASS, ROWS, buffer, buffer);
    check_model("pass");
    wait_done(1000, what);
    wait (sent);
    reg_read(ADDR_PASS_CYCLES, cycles);

    last   = (rows_last > columns_last) ? rows_last : columns_last;
    gaps   = last - apply - longint'(HIDDEN_BEATS) - hidden_stalls;
    margin = apply + longint'(cycles) - last;
    $display("NOTE %s: PASS_CYCLES %0d, last row-operand beat at A + %0d, last activation beat at A + %0d", what,
             cycles, rows_last - apply, columns_last - apply);
    $display("NOTE loads_hide_margin %s %s %0d", family_name(family), order, margin);
    if (gaps != 0) fail($sformatf("%s: the testbench left %0d clk cycles without an offer", what, gaps));
    if (margin < 0)
      fail($sformatf("%s: the last load beat was taken at A + %0d, %0d clk cycles after the edge that set done (A + %0d)",
                     what, last - apply, -margin, cycles));
    if (margin < hide_least_margin) hide_least_margin = margin;
  endtask

  task automatic test_loads_hide();
    start_up();
    loads_hide_cases();
  endtask

  task automatic loads_hide_cases();
    int buffer;
    model_call(MODEL_OPERANDS, 0);
    plan_family(FAMILY_RANDOM);
    load_mask(ROWS);
    load_rows(0, ROWS);
    load_columns(0, COLUMNS);
    wait (!load_lock);
    locate_apply(0);

    hide_least_margin = PASS_LIMIT;
    buffer = 0;
    foreach (HIDE_FAMILIES[i]) begin
      plan_family(HIDE_FAMILIES[i]);
      load_mask(ROWS);
      wait (!load_lock);
      for (int order = 0; order < 2; order++) begin
        hidden_loads(HIDE_FAMILIES[i], 1'(order), buffer);
        buffer = 1 - buffer;
      end
    end
    $display("FIGURE loads_hide_margin %0d", hide_least_margin);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.714;
    if (!$value$plusargs("reg_period_ns=%f", reg_period)) reg_period = 4.0;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = (test_name inside {"reset_access", "loads_hide", "back_to_back", "reset_both"}) ? 1000.0 : 200.0;
    if (!$value$plusargs("short_rows_limit=%d", short_rows_limit)) short_rows_limit = PASS_LIMIT;
    seed_streams(seed);
    $display("%s: seed %0d, LANES_PER_TILE %0d, clk %0.3f ns, reg_clk %0.3f ns", test_name, seed, LANES_PER_TILE,
             clk_period, reg_period);

    // The runs of back_to_back and reset_both go on with the hidden loads and
    // the accesses across rst_n, which keeps the bench at twelve runs
    case (test_name)
      "workload":           test_workload();
      "loads_backpressure": test_loads_backpressure();
      "back_to_back":       begin test_back_to_back(); loads_hide_cases(); end
      "busy_buffer":        test_busy_buffer();
      "collisions":         test_collisions();
      "mask_shapes":        test_mask_shapes();
      "drain_clear":        test_drain_clear();
      "errors":             test_errors();
      "reset_clk":          test_reset_clk();
      "reset_reg":          test_reset_reg();
      "reset_both":         begin test_reset_both(); reset_access_cases(); end
      "reset_no_reload":    test_reset_no_reload();
      "arith":              test_arith();
      "reset_access":       test_reset_access();
      "loads_hide":         test_loads_hide();
      default:              fail($sformatf("unknown test %s", test_name));
    endcase

    wait (!load_lock);
    clk_wait(50);
    if (drain_count != 0) fail("a drain was left running");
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
