// ============================================================================
// wgu_xcheck_tb.sv
// Four-state reset check of wgu_top from X
// ============================================================================

`timescale 1ns/1ps

module wgu_xcheck_tb;

  import wgu_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam real CLK_PERIOD = 0.714;
  localparam real REG_PERIOD = 4.0;

  // reg_clk starts off the clk grid so that no two edges of the clocks meet
  localparam real REG_PHASE = 0.31;

  localparam int RESET_CLK_CYCLES = 64;
  localparam int RESET_REG_CYCLES = 8;

  // Minimum reset length, the longer of the two clocks' counts
  localparam real RESET_NS = (RESET_CLK_CYCLES * CLK_PERIOD > RESET_REG_CYCLES * REG_PERIOD) ?
                             RESET_CLK_CYCLES * CLK_PERIOD : RESET_REG_CYCLES * REG_PERIOD;

  localparam int  SETTLE_CLK       = 16;
  localparam int  SETTLE_REG       = 4;
  localparam int  WATCH_CLK        = 400;
  localparam int  ACCESS_LIMIT     = 64;
  localparam int  CLEAR_HEAD_START = 120;
  localparam int  MOST_MESSAGES    = 20;
  localparam real WATCHDOG_NS      = 20000.0;

  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0004;
  localparam logic [15:0] ADDR_COMMAND    = 16'h0008;
  localparam logic [15:0] ADDR_STATUS     = 16'h000C;

  localparam logic [31:0] ID_VALUE      = 32'h5747_0000 + 32'(LANES_PER_TILE);
  localparam logic [31:0] COMMAND_CLEAR = 32'h0000_0003;

  // ==========================================================================
  // Design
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
  // Clocks and idle inputs
  // ==========================================================================
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = !clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(REG_PHASE);
    forever #(REG_PERIOD / 2.0) reg_clk = !reg_clk;
  end

  initial begin
    load_valid  = 1'b0;
    load_data   = '0;
    load_last   = 1'b0;
    drain_ready = 1'b1;
    reg_req     = 1'b0;
    reg_write   = 1'b0;
    reg_addr    = '0;
    reg_wdata   = '0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================
  string phase_name = "power-up";
  int    errors;

  task automatic fail(input string message);
    errors++;
    if (errors <= MOST_MESSAGES) begin
      $error("%s: %s", phase_name, message);
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $display("XCHECK FAIL with %0d errors", errors);
    $fatal(1, "four-state reset check failed");
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================
  // Cycle counts restart at every reset assertion and release, so a message
  // names the cycle of the own clock since that event.
  string event_name = "power-up";
  logic  core_in_reset;
  logic  register_in_reset;
  logic  armed;
  int    clk_count;
  int    reg_count;

  initial begin
    core_in_reset     = 1'b0;
    register_in_reset = 1'b0;
    armed             = 1'b0;
    clk_count         = 0;
    reg_count         = 0;
  end

  always @(posedge clk) clk_count++;
  always @(posedge reg_clk) reg_count++;

  // Handshakes forced low by their own reset
  always @(negedge clk) begin
    if (core_in_reset && load_ready !== 1'b0) begin
      fail($sformatf("load_ready is %b in clk cycle %0d of rst_n", load_ready, clk_count));
    end
    if (core_in_reset && drain_valid !== 1'b0) begin
      fail($sformatf("drain_valid is %b in clk cycle %0d of rst_n", drain_valid, clk_count));
    end
  end

  always @(negedge reg_clk) begin
    if (register_in_reset && reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack is %b in reg_clk cycle %0d of reg_rst_n", reg_ack, reg_count));
    end
    if (register_in_reset && reg_count >= 1 && reg_irq !== 1'b0) begin
      fail($sformatf("reg_irq is %b in reg_clk cycle %0d of reg_rst_n", reg_irq, reg_count));
    end
    if (core_in_reset && reg_count >= 2 && reg_irq !== 1'b0) begin
      fail($sformatf("reg_irq is %b in reg_clk cycle %0d of rst_n", reg_irq, reg_count));
    end
  end

  // Known control outputs once the first release has settled
  always @(negedge clk) begin
    if (armed && $isunknown({load_ready, drain_valid, drain_last})) begin
      fail($sformatf("clk cycle %0d after %s: load_ready %b, drain_valid %b, drain_last %b",
                     clk_count, event_name, load_ready, drain_valid, drain_last));
    end
  end

  always @(negedge reg_clk) begin
    if (armed && $isunknown({reg_ack, reg_irq})) begin
      fail($sformatf("reg_clk cycle %0d after %s: reg_ack %b, reg_irq %b", reg_count, event_name, reg_ack,
                     reg_irq));
    end
    if (armed && reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
      fail($sformatf("reg_clk cycle %0d after %s: reg_rdata %h with reg_ack", reg_count, event_name,
                     reg_rdata));
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================
  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output logic done);
    int wait_cycles;

    @(negedge reg_clk);
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;

    done      = 1'b0;
    read_data = 'x;
    for (wait_cycles = 0; wait_cycles < ACCESS_LIMIT; wait_cycles++) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1) begin
        done      = 1'b1;
        read_data = reg_rdata;
        break;
      end
    end
    reg_req = 1'b0;
    if (!done) begin
      fail($sformatf("no reg_ack within %0d reg_clk cycles for address %h", ACCESS_LIMIT, address));
    end

    for (wait_cycles = 0; wait_cycles < ACCESS_LIMIT && reg_ack !== 1'b0; wait_cycles++) begin
      @(negedge reg_clk);
    end
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack did not fall within %0d reg_clk cycles", ACCESS_LIMIT));
    end

    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  endtask

  task automatic read_expect_known(input logic [15:0] address, input string name, output logic [31:0] value);
    logic done;

    register_access(1'b0, address, '0, value, done);
    if (done && $isunknown(value)) begin
      fail($sformatf("%s reads %h", name, value));
    end
    $display("%0.3f ns %s: %s reads %h", $realtime, phase_name, name, value);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        done;

    register_access(1'b1, address, data, unused, done);
  endtask

  // ==========================================================================
  // Reset cases
  // ==========================================================================
  // Assertion and release fall between the edges of both clocks, as a reset
  // from outside would. The reset is held for exactly its minimum length.
  task automatic apply_reset(input string name, input logic core, input logic register);
    phase_name = name;

    if ($realtime > 0.0) @(posedge clk);
    #(CLK_PERIOD / 4.0);
    if (core) rst_n = 1'b0;
    if (register) reg_rst_n = 1'b0;
    event_name        = "assertion";
    clk_count         = 0;
    reg_count         = 0;
    core_in_reset     = core;
    register_in_reset = register;

    // Forced handshakes at the moment of assertion
    #0.001;
    if (core && (load_ready !== 1'b0 || drain_valid !== 1'b0)) begin
      fail($sformatf("load_ready %b, drain_valid %b at the assertion of rst_n", load_ready, drain_valid));
    end
    if (register && reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack %b at the assertion of reg_rst_n", reg_ack));
    end

    #(RESET_NS);
    if (core) rst_n = 1'b1;
    if (register) reg_rst_n = 1'b1;
    event_name        = "release";
    clk_count         = 0;
    reg_count         = 0;
    core_in_reset     = 1'b0;
    register_in_reset = 1'b0;
    $display("%0.3f ns %s: released", $realtime, phase_name);

    wait (clk_count >= SETTLE_CLK && reg_count >= SETTLE_REG);
    armed = 1'b1;
  endtask

  task automatic watch_after_release(input logic core);
    logic [31:0] value;

    read_expect_known(ADDR_STATUS, "STATUS", value);
    if (core && value !== 32'h0) begin
      fail($sformatf("STATUS reads %h after rst_n, not 0", value));
    end

    read_expect_known(ADDR_ID, "ID", value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID reads %h, not %h", value, ID_VALUE));
    end

    wait (clk_count >= WATCH_CLK);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    logic [31:0] value;

    errors = 0;
    $display("four-state reset check: LANES_PER_TILE %0d, clk %0.3f ns, reg_clk %0.3f ns",
             LANES_PER_TILE, CLK_PERIOD, REG_PERIOD);

    // Both resets from power-up, with every register, memory and reset pin at X
    apply_reset("both resets", 1'b1, 1'b1);
    watch_after_release(1'b1);

    // rst_n alone in the middle of a clear, with the done interrupt enabled
    phase_name = "clear before rst_n";
    write_register(ADDR_IRQ_ENABLE, 32'h1);
    write_register(ADDR_COMMAND, COMMAND_CLEAR);
    repeat (CLEAR_HEAD_START) @(posedge clk);
    apply_reset("rst_n alone", 1'b1, 1'b0);
    watch_after_release(1'b1);

    // reg_rst_n alone in the middle of a clear
    phase_name = "clear before reg_rst_n";
    write_register(ADDR_IRQ_ENABLE, 32'h1);
    write_register(ADDR_COMMAND, COMMAND_CLEAR);
    repeat (CLEAR_HEAD_START) @(posedge clk);
    apply_reset("reg_rst_n alone", 1'b0, 1'b1);
    watch_after_release(1'b0);

    // The clear kept through reg_rst_n ends and is seen as done
    phase_name = "after reg_rst_n";
    write_register(ADDR_IRQ_ENABLE, 32'h1);
    repeat (WATCH_CLK) @(posedge clk);
    read_expect_known(ADDR_STATUS, "STATUS", value);
    if (value[1] === 1'b1 && reg_irq !== 1'b1) begin
      fail($sformatf("reg_irq is %b with done set and enabled", reg_irq));
    end

    finish_run();
  end

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: the run passed %0.1f ns", WATCHDOG_NS));
    finish_run();
  end

endmodule
