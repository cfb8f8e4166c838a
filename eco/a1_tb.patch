--- a/tb/wgu_tb.sv
+++ b/tb/wgu_tb.sv
@@ -104,6 +104,13 @@
   real    watchdog_us;
   int     errors;
 
+  // WGU_A1 selects the A1 stepping, and +stepping=A0 or A1 overrides it
+  initial begin
+    string stepping;
+    if ($value$plusargs("stepping=%s", stepping)) stepping_a1 = (stepping.toupper() == "A1");
+    $display("stepping %s", stepping_a1 ? "A1" : "A0");
+  end
+
   task automatic fail(input string message);
     errors++;
     $display("ERROR %0.3f ns %s: %s", $realtime, test_name, message);
@@ -216,6 +223,11 @@
   longint core_reset_cycle = -1;
   longint offer_gaps;
 
+  // Column buffers of passes that may be running, from the request of their
+  // command until done is seen. An activation header into one of them may
+  // have set STATUS bit 5, so wait_done takes that bit from the unit.
+  bit pass_may_run [2];
+
   // Inputs change a tenth of a period after the edge, as from a register
   // with clock-to-output delay. Driving them at the edge itself lets a
   // simulator that orders gated clocks after plain ones sample the new value.
@@ -385,6 +397,7 @@
           headers_taken++;
           previous_header_cycle = header_cycle;
           header_cycle          = clk_cycle;
+          if (load_data[3:0] == 4'(KIND_COLUMNS) && pass_may_run[load_data[4]]) busy_buffer_load_unsure = 1'b1;
         end else begin
           payload_taken++;
           last_payload_cycle = clk_cycle;
@@ -671,6 +684,11 @@
   longint command_acknowledge;
   bit     accumulators_at_risk;
 
+  always @(posedge reg_clk) begin
+    if (reg_req === 1'b1 && reg_write === 1'b1 && reg_addr[15:2] == ADDR_COMMAND[15:2] && reg_wdata[1:0] == 2'(OP_PASS))
+      pass_may_run[reg_wdata[5]] = 1'b1;
+  end
+
   task automatic send_command(input logic [31:0] word);
     if (word[1:0] == 2'(OP_PASS) || word[1:0] == 2'(OP_CLEAR) || word[8]) accumulators_at_risk = 1'b1;
     reg_write_word(ADDR_COMMAND, word);
@@ -679,7 +697,8 @@
   endtask
 
   // Waits for reg_irq, checks STATUS and clears done
-  longint irq_cycle;
+  longint      irq_cycle;
+  logic [31:0] done_status;
 
   task automatic wait_done(input int limit, input string what);
     logic [31:0] status;
@@ -692,8 +711,12 @@
         return;
       end
     end
-    irq_cycle = clk_cycle;
+    irq_cycle    = clk_cycle;
+    pass_may_run = '{1'b0, 1'b0};
     reg_read(ADDR_STATUS, status);
+    done_status = status;
+    if (busy_buffer_load_unsure) busy_buffer_load |= status[5];
+    busy_buffer_load_unsure = 1'b0;
     if (status !== expected_status(1'b1))
       fail($sformatf("%s: STATUS %h after done, expected %h", what, status, expected_status(1'b1)));
     accumulators_at_risk = 1'b0;
@@ -785,8 +808,9 @@
       if (accumulators_at_risk) model_call(MODEL_LOST, 0);
       reset_packet();
       clear_status();
-      drain_count = 0;
-      drain_seen  = 0;
+      pass_may_run = '{1'b0, 1'b0};
+      drain_count  = 0;
+      drain_seen   = 0;
     end
   endtask
 
@@ -1702,6 +1726,335 @@
   endtask
 
   // ==========================================================================
+  // STATUS bit 5 (errors run)
+  // ==========================================================================
+  // The errors run holds reg_clk at 39/7 of the clk period unless a plusarg
+  // gives it, so the phase between the clocks repeats every 7 reg_clk
+  // cycles. A sweep also places its requests a multiple of ALIGN_CYCLES
+  // reg_clk cycles apart, so that the status refresh through the crossing
+  // stands at the same point at each request and every access meets the
+  // same clk edges. Each sweep checks this by the latency from request to
+  // acknowledge.
+  localparam int PHASE_SLOTS  = 7;
+  localparam int PHASE_TICKS  = 39;
+  localparam int ALIGN_CYCLES = 28;
+
+  real last_clk_rise;
+  real sweep_phase = -1.0;
+
+  always @(posedge clk) last_clk_rise = $realtime;
+
+  task automatic align_phase();
+    real phase;
+    wait (!reg_lock && !load_lock);
+    @(posedge reg_clk);
+    while (reg_cycle % ALIGN_CYCLES != 0) @(posedge reg_clk);
+    phase = $realtime - last_clk_rise;
+    if (sweep_phase < 0.0) sweep_phase = phase;
+    if (phase > sweep_phase + 0.001 || phase < sweep_phase - 0.001)
+      fail($sformatf("a sweep's reg_clk edge came %0.3f ns after clk, not %0.3f ns", phase, sweep_phase));
+  endtask
+
+  // Latency of a sweep's accesses, from request to acknowledge
+  task automatic same_latency(inout longint latency, input longint measured, input string what);
+    if (latency < 0) latency = measured;
+    else if (measured != latency)
+      fail($sformatf("%s took %0d clk cycles from request to acknowledge, not %0d as before, so the sweep lost its timing",
+                     what, measured, latency));
+  endtask
+
+  task automatic column_header(input int buffer);
+    send_load(KIND_COLUMNS, buffer, 0, 0, 0);
+  endtask
+
+  // Bits 7:0 only, because the lane flags of a running pass are still moving
+  task automatic expect_pass_status(input string what);
+    logic [31:0] status;
+    logic [31:0] expected;
+    expected = expected_status(1'b0) | 32'h0000_0001;
+    reg_read(ADDR_STATUS, status);
+    if (status[7:0] !== expected[7:0])
+      fail($sformatf("%s: STATUS %h during a pass, expected bits 7:0 of %h", what, status, expected[7:0]));
+  endtask
+
+  // What sets the bit and what leaves it, during a full pass on each column
+  // buffer
+  task automatic busy_load_conditions();
+    column_header(0);
+    column_header(1);
+    wait (!load_lock);
+    check_status("bit 5 after activation headers with no pass");
+
+    for (int buffer = 0; buffer < 2; buffer++) begin
+      start_pass(ROWS, 0, buffer);
+      model_call(MODEL_PASS, ROWS, 0, buffer);
+      check_model("pass");
+      column_header(1 - buffer);
+      send_load(KIND_ROWS, 0, 0, 0, 0);
+      send_load(KIND_POINTERS, 0, 0, 0, 0);
+      send_load(KIND_INDICES, 0, 0, 0, 0);
+      wait (!load_lock);
+      expect_pass_status($sformatf("headers of other kinds and of column buffer %0d during a pass on buffer %0d",
+                                   1 - buffer, buffer));
+
+      column_header(buffer);
+      wait (!load_lock);
+      busy_buffer_load = 1'b1;
+      expect_pass_status($sformatf("activation header into column buffer %0d during its pass", buffer));
+
+      // Writing 0 to bit 5 keeps it, and it raises no interrupt
+      reg_write_word(ADDR_STATUS, 32'h0000_0000);
+      reg_write_word(ADDR_STATUS, 32'h0000_00DE);
+      write_status(32'h0000_00DE);
+      expect_pass_status("bit 5 after writes of 0 to it");
+      if (reg_irq !== 1'b0) fail($sformatf("reg_irq is %b with done clear and bit 5 set", reg_irq));
+      reg_write_word(ADDR_STATUS, 32'h0000_0020);
+      write_status(32'h0000_0020);
+      expect_pass_status("bit 5 after writing 1 to it");
+
+      // Set again, kept past the end of the pass and past a header with no pass
+      column_header(buffer);
+      wait (!load_lock);
+      busy_buffer_load = 1'b1;
+      wait_done(1000, "pass with an activation header into its column buffer");
+      column_header(buffer);
+      wait (!load_lock);
+      check_status("bit 5 after the pass");
+      reg_write_word(ADDR_STATUS, 32'h0000_0020);
+      write_status(32'h0000_0020);
+      check_status("bit 5 cleared after the pass");
+    end
+  endtask
+
+  // A pass command meets an activation packet of one payload beat into its
+  // column buffer, whose header comes one clk cycle later in each trial. The
+  // payload waits for the pass exactly when the header was taken after the
+  // apply, and bit 5 must follow the wait.
+  localparam int SWEEP_DELAYS = 64;
+  localparam int SWEEP_ROWS   = 128;
+  localparam int HELD_CYCLES  = 32;
+
+  task automatic busy_load_pass_start();
+    bit     held;
+    bit     any_held;
+    string  payload;
+    int     held_in_row;
+    longint offset;
+    longint first_held;
+    longint latency;
+    any_held    = 1'b0;
+    held_in_row = 0;
+    latency     = -1;
+    for (int delay = 0; delay < SWEEP_DELAYS && held_in_row < 3; delay++) begin
+      align_phase();
+      fork
+        begin
+          clk_wait(delay);
+          send_load(KIND_COLUMNS, 0, 0, 0, 1);
+        end
+        start_pass(SWEEP_ROWS, 0, 0);
+      join
+      model_call(MODEL_PASS, SWEEP_ROWS, 0, 0);
+      check_model("pass");
+      same_latency(latency, command_acknowledge - command_request, "a pass command");
+      offset = header_cycle - command_request;
+      held   = last_payload_cycle - header_cycle >= longint'(HELD_CYCLES);
+      payload = held ? "held" : "not held";
+      wait_done(1000, "pass against an activation packet");
+      if (done_status[5] !== (stepping_a1 && held))
+        fail($sformatf("header %0d clk cycles after the pass command's request: payload %s, bit 5 is %b", offset,
+                       payload, done_status[5]));
+      if (held && offset < 0) fail($sformatf("a header %0d clk cycles before the pass command was held", -offset));
+      if (any_held && !held) fail($sformatf("the header %0d clk cycles after the pass command was not held", offset));
+      if (held && !any_held) first_held = offset;
+      any_held    |= held;
+      held_in_row  = held ? held_in_row + 1 : 0;
+      if (done_status[5]) begin
+        reg_write_word(ADDR_STATUS, 32'h0000_0020);
+        write_status(32'h0000_0020);
+      end
+    end
+    if (!any_held) fail("no activation payload of the sweep waited for its pass");
+    else $display("NOTE bit 5 follows the payload hold from a header %0d clk cycles after the pass command's request (acknowledge after %0d)",
+                  first_held, latency);
+  endtask
+
+  // reg_rst_n alone keeps the bit and a header during it sets it, rst_n alone
+  // and both resets clear it
+  task automatic busy_load_resets();
+    logic [31:0] status;
+    logic [31:0] expected;
+    start_pass(ROWS, 0, 0);
+    model_call(MODEL_PASS, ROWS, 0, 0);
+    check_model("pass");
+    @(posedge clk);
+    assert_resets(1'b0, 1'b1);
+    column_header(0);
+    wait (!load_lock);
+    busy_buffer_load = 1'b1;
+    hold_reset();
+    release_resets(1'b0, 1'b1);
+    expected = expected_status(1'b0) | 32'h0000_0001;
+    reg_read(ADDR_STATUS, status);
+    if (status[7:0] !== expected[7:0])
+      fail($sformatf("STATUS %h in the first reg_clk cycle after reg_rst_n, expected bits 7:0 of %h", status, expected[7:0]));
+    expect_read(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after reg_rst_n");
+    reg_write_word(ADDR_IRQ_ENABLE, 32'd1);
+    wait_done(1000, "pass across reg_rst_n with an activation header");
+
+    pulse_resets(1'b1, 1'b0);
+    expect_read(ADDR_STATUS, 32'd0, "STATUS in the first reg_clk cycle after rst_n");
+    expect_read(ADDR_IRQ_ENABLE, 32'd1, "IRQ_ENABLE after rst_n");
+
+    start_pass(ROWS, 0, 0);
+    model_call(MODEL_PASS, ROWS, 0, 0);
+    check_model("pass");
+    column_header(0);
+    wait (!load_lock);
+    busy_buffer_load = 1'b1;
+    wait_done(1000, "pass with an activation header before both resets");
+    pulse_resets(1'b1, 1'b1);
+    expect_read(ADDR_STATUS, 32'd0, "STATUS in the first reg_clk cycle after both resets");
+    expect_read(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after both resets");
+    reg_write_word(ADDR_IRQ_ENABLE, 32'd1);
+  endtask
+
+  // A write of 1 to bit 5 and a STATUS read, each met by an activation
+  // header into the running pass's buffer at every clk offset from the
+  // request. A read and a write requested at the same phase take the same
+  // crossing trip, so the read samples the state of the clk edge at which
+  // the write is applied. The last header that the read sees was therefore
+  // taken in the cycle of the clear, and it must stay set after the write.
+  // The pass has every lane on bank 0, so it lasts at least NLANES * 1,024
+  // cycles, and each one takes trials for LONG_PASS_USE cycles.
+  localparam int LONG_PASS_USE = 7000;
+
+  longint long_pass_start = -1;
+  bit     seen_at    [SWEEP_DELAYS];
+  bit     survive_at [SWEEP_DELAYS];
+  longint offset_at  [SWEEP_DELAYS];
+
+  task automatic long_pass();
+    if (long_pass_start >= 0 && clk_cycle - long_pass_start < longint'(LONG_PASS_USE)) return;
+    if (long_pass_start >= 0) wait_done(4000, "pass on one bank");
+    start_pass(ROWS, 0, 0);
+    model_call(MODEL_PASS, ROWS, 0, 0);
+    check_model("pass");
+    long_pass_start = clk_cycle;
+  endtask
+
+  task automatic busy_load_trial(input bit write, input int delay, inout longint latency);
+    logic [31:0] result;
+    logic [31:0] status;
+    longint      offset;
+    long_pass();
+    align_phase();
+    fork
+      begin
+        clk_wait(delay);
+        column_header(0);
+      end
+      if (write) reg_write_word(ADDR_STATUS, 32'h0000_0020);
+      else reg_read(ADDR_STATUS, result);
+    join
+    offset = header_cycle - request_cycle;
+    same_latency(latency, acknowledge_cycle - request_cycle, "a STATUS access");
+    reg_read(ADDR_STATUS, status);
+    if (status[0] !== 1'b1) fail($sformatf("the pass on one bank ended within %0d cycles", clk_cycle - long_pass_start));
+    if (write) begin
+      survive_at[delay] = status[5];
+      offset_at[delay]  = offset;
+    end else begin
+      seen_at[delay] = result[5];
+      if (offset != offset_at[delay])
+        fail($sformatf("the header came %0d clk cycles after a read's request but %0d after a write's", offset,
+                       offset_at[delay]));
+      if (status[5] !== stepping_a1)
+        fail($sformatf("bit 5 is %b after a header %0d clk cycles from a STATUS read during the pass", status[5], offset));
+    end
+    if (status[5]) reg_write_word(ADDR_STATUS, 32'h0000_0020);
+    write_status(32'h0000_0020);
+  endtask
+
+  task automatic busy_load_same_cycle();
+    longint latency;
+    int     delays;
+    int     last_seen;
+    int     first_kept;
+    latency = -1;
+    delays  = 0;
+    use_rows(0, ROWS - 1, 1'b1);
+    model_call(MODEL_MASK, ENTRIES, 512, 0, 0);
+    load_mask(ROWS);
+    wait (!load_lock);
+    while (delays < SWEEP_DELAYS && (delays == 0 || offset_at[delays - 1] <= latency + 2)) begin
+      busy_load_trial(1'b1, delays, latency);
+      busy_load_trial(1'b0, delays, latency);
+      delays++;
+    end
+    wait_done(4000, "pass on one bank");
+    long_pass_start = -1;
+
+    // The read sees every header taken before its request and none after
+    // its acknowledge, and the write clears every header taken before its
+    // request and none after its acknowledge, each with one change between
+    last_seen  = -1;
+    first_kept = -1;
+    for (int delay = 0; delay < delays; delay++) begin
+      if (offset_at[delay] < 0 && seen_at[delay] !== stepping_a1)
+        fail($sformatf("a STATUS read missed a header taken %0d clk cycles before its request", -offset_at[delay]));
+      if (offset_at[delay] > latency && seen_at[delay] !== 1'b0)
+        fail($sformatf("a STATUS read showed a header taken %0d clk cycles after its request, after its acknowledge",
+                       offset_at[delay]));
+      if (delay > 0 && seen_at[delay] && !seen_at[delay - 1])
+        fail($sformatf("a STATUS read showed a header taken %0d clk cycles after its request but not an earlier one",
+                       offset_at[delay]));
+      if (offset_at[delay] < 0 && survive_at[delay] !== 1'b0)
+        fail($sformatf("bit 5 survived a write of 1 to it after a header %0d clk cycles before the write's request",
+                       -offset_at[delay]));
+      if (offset_at[delay] > latency && survive_at[delay] !== stepping_a1)
+        fail($sformatf("bit 5 is %b after a header %0d clk cycles after a write's request, after its acknowledge",
+                       survive_at[delay], offset_at[delay]));
+      if (delay > 0 && !survive_at[delay] && survive_at[delay - 1])
+        fail($sformatf("a header %0d clk cycles after a write's request was cleared, but an earlier one was not",
+                       offset_at[delay]));
+      if (seen_at[delay]) last_seen = delay;
+      if (survive_at[delay] && first_kept < 0) first_kept = delay;
+    end
+
+    if (stepping_a1) begin
+      if (last_seen < 0 || first_kept < 0) begin
+        fail("the sweep of bit 5 against a read and a write found no change");
+      end else begin
+        $display("NOTE bit 5: a STATUS read sees headers up to %0d clk cycles after its request, a write of 1 keeps those from %0d (acknowledge after %0d)",
+                 offset_at[last_seen], offset_at[first_kept], latency);
+        if (!survive_at[last_seen])
+          fail($sformatf("the header taken in the cycle of the clear (%0d clk cycles after the request) was cleared: the set must win",
+                         offset_at[last_seen]));
+      end
+    end
+  endtask
+
+  task automatic busy_load_section();
+    if (reg_period * real'(PHASE_SLOTS) > clk_period * real'(PHASE_TICKS) + 0.001
+        || reg_period * real'(PHASE_SLOTS) < clk_period * real'(PHASE_TICKS) - 0.001) begin
+      fail($sformatf("the bit 5 sweeps need reg_clk at %0d/%0d of the clk period, not %0.4f ns", PHASE_TICKS, PHASE_SLOTS,
+                     reg_period));
+      return;
+    end
+    model_call(MODEL_OPERANDS, 1);
+    load_columns(1, 512);
+    wait (!load_lock);
+
+    busy_load_conditions();
+    busy_load_pass_start();
+    busy_load_resets();
+    busy_load_same_cycle();
+    run_drain(DRAIN_MAX, 1'b0);
+    check_status("STATUS after the bit 5 section");
+  endtask
+
+  // ==========================================================================
   // errors
   // ==========================================================================
   task automatic expect_load_error(input string what);
@@ -1751,6 +2104,8 @@
 
   task automatic test_errors();
     logic [15:0] saved;
+    if (!$test$plusargs("reg_period_ns=")) reg_period = clk_period * real'(PHASE_TICKS) / real'(PHASE_SLOTS);
+    $display("errors: reg_clk %0.3f ns, %0d cycles to %0d of clk", reg_period, PHASE_SLOTS, PHASE_TICKS);
     start_up();
     model_call(MODEL_OPERANDS, 0);
     plan_random(128, 48, 512);
@@ -1870,6 +2225,9 @@
     reg_write_word(ADDR_IRQ_ENABLE, 32'd1);
     clear_all_status();
     run_drain(DRAIN_MAX, 1'b0);
+
+    // STATUS bit 5
+    busy_load_section();
   endtask
 
   // ==========================================================================
@@ -2407,6 +2765,124 @@
     end
   endtask
 
+  // Rounding cases: accumulator, step samples 0 to 3 and the results with
+  // ties away from zero (A0) and to even (A1), as the reference model gives
+  // them. The step adds a single term unless noted.
+  localparam int ROUNDING_CASES = 19;
+
+  typedef struct packed {
+    logic [31:0] accumulator;
+    logic [63:0] row;
+    logic [63:0] column;
+    logic [31:0] away;
+    logic [31:0] even;
+  } rounding_t;
+
+  localparam rounding_t ROUNDING [ROUNDING_CASES] = '{
+    // Ties at the accumulator's last place, even and odd
+    '{32'h3F80_0000, 64'h3380,                64'h3F80,                32'h3F80_0001, 32'h3F80_0000},
+    '{32'h3F80_0001, 64'h3380,                64'h3F80,                32'h3F80_0002, 32'h3F80_0002},
+    '{32'hBF80_0000, 64'hB380,                64'h3F80,                32'hBF80_0001, 32'hBF80_0000},
+    '{32'hBF80_0001, 64'hB380,                64'h3F80,                32'hBF80_0002, 32'hBF80_0002},
+
+    // Ties inside a sum of two and three terms
+    '{32'h0000_0000, 64'h3F80_4580,           64'h3F80_4580,           32'h4B80_0001, 32'h4B80_0000},
+    '{32'h0000_0000, 64'h3F80_3F80_4580,      64'h3F80_4000_4580,      32'h4B80_0002, 32'h4B80_0002},
+
+    // Tie after cancellation, and just above and below a tie
+    '{32'h3F80_0000, 64'hB3C0,                64'h3F80,                32'h3F7F_FFFF, 32'h3F7F_FFFE},
+    '{32'h3F80_0000, 64'h2B80_3380,           64'h3F80_3F80,           32'h3F80_0001, 32'h3F80_0001},
+    '{32'h3F80_0000, 64'hAB80_3380,           64'h3F80_3F80,           32'h3F80_0000, 32'h3F80_0000},
+
+    // Carry into the exponent, and an even tie just below one
+    '{32'h3FFF_FFFE, 64'h3380,                64'h3F80,                32'h3FFF_FFFF, 32'h3FFF_FFFE},
+    '{32'h3FFF_FFFF, 64'h3380,                64'h3F80,                32'h4000_0000, 32'h4000_0000},
+    '{32'h0000_0000, 64'h437F_477F_4B7F_4580, 64'h3F80_3F80_3F80_4580, 32'h4C00_0000, 32'h4C00_0000},
+
+    // Overflow by rounding, and an even tie just below it
+    '{32'h7F7F_FFFF, 64'h7300,                64'h3F80,                32'h7F80_0000, 32'h7F80_0000},
+    '{32'hFF7F_FFFF, 64'hF300,                64'h3F80,                32'hFF80_0000, 32'hFF80_0000},
+    '{32'h7F7F_FFFE, 64'h7300,                64'h3F80,                32'h7F7F_FFFF, 32'h7F7F_FFFE},
+
+    // Around the least normal: rounded up to it, and flushed
+    '{32'h0080_0000, 64'h9980,                64'h1A00,                32'h0080_0000, 32'h0080_0000},
+    '{32'h0080_0000, 64'h99C0,                64'h1A00,                32'h0000_0000, 32'h0000_0000},
+    '{32'h0080_0000, 64'h9F80,                64'h2000,                32'h0000_0000, 32'h0000_0000},
+    '{32'h8080_0000, 64'h1F80,                64'h2000,                32'h0000_0000, 32'h0000_0000}
+  };
+
+  // Row and column whose product from zero is exactly the accumulator,
+  // one term for each byte of its significand
+  task automatic build_operands(input logic [31:0] value, output logic [127:0] row, output logic [127:0] column);
+    logic [23:0] significand;
+    logic [7:0]  chunk;
+    int          lead;
+    int          exponent;
+    int          row_exponent;
+    int          sample;
+    row         = '0;
+    column      = '0;
+    significand = {1'b1, value[22:0]};
+    sample      = 0;
+    if (value[30:23] == 0) return;
+    for (int shift = 16; shift >= 0; shift -= 8) begin
+      chunk = significand[shift +: 8];
+      if (chunk == 0) continue;
+      lead = 7;
+      while (!chunk[lead]) lead--;
+      exponent     = int'(value[30:23]) - 150 + shift + lead;
+      row_exponent = (exponent > 127) ? 127 : (exponent < -126) ? -126 : exponent;
+      row[16*sample +: 16]    = {value[31], 8'(row_exponent + 127), 7'(chunk << (7 - lead))};
+      column[16*sample +: 16] = {1'b0, 8'(exponent - row_exponent + 127), 7'd0};
+      sample++;
+    end
+  endtask
+
+  // The table against the reference in both steppings
+  task automatic check_rounding_table();
+    logic [127:0] row;
+    logic [127:0] column;
+    logic [31:0]  result;
+    logic [2:0]   flags;
+    string        ties;
+    int           differ;
+    differ = 0;
+    for (int i = 0; i < ROUNDING_CASES; i++) begin
+      build_operands(ROUNDING[i].accumulator, row, column);
+      result = dot_accumulate(32'd0, row, column, stepping_a1, flags);
+      if (result !== ROUNDING[i].accumulator || flags !== 3'b000)
+        fail($sformatf("rounding case %0d: the build step gives %h flags %b, not %h exactly", i, result, flags,
+                       ROUNDING[i].accumulator));
+      for (int even = 0; even < 2; even++) begin
+        result = dot_accumulate(ROUNDING[i].accumulator, {64'd0, ROUNDING[i].row}, {64'd0, ROUNDING[i].column}, even[0],
+                                flags);
+        ties = (even != 0) ? "to even" : "away";
+        if (result !== ((even != 0) ? ROUNDING[i].even : ROUNDING[i].away))
+          fail($sformatf("rounding case %0d: the reference gives %h with ties %s", i, result, ties));
+      end
+      if (ROUNDING[i].even != ROUNDING[i].away) differ++;
+    end
+    $display("%0d rounding cases agree with the reference, %0d of them differ between A0 and A1", ROUNDING_CASES, differ);
+  endtask
+
+  task automatic rounding_case(input int number, input int lane);
+    logic [127:0] row;
+    logic [127:0] column;
+    build_operands(ROUNDING[number].accumulator, row, column);
+    plan_row[0][lane]    = row;
+    plan_column[0][lane] = column;
+    plan_row[1][lane]    = {64'd0, ROUNDING[number].row};
+    plan_column[1][lane] = {64'd0, ROUNDING[number].column};
+  endtask
+
+  task automatic check_rounding_result(input int number, input int lane);
+    logic [31:0] expected;
+    expected = stepping_a1 ? ROUNDING[number].even : ROUNDING[number].away;
+    if (accumulator[lane][0] !== expected)
+      fail($sformatf("rounding case %0d in lane %0d: the model holds %h, expected %h", number, lane, accumulator[lane][0],
+                     expected));
+  endtask
+
   task automatic test_arith();
     int base;
     $readmemh("tests/cases/tb_arith_vectors.hex", vectors);
@@ -2456,6 +2932,23 @@
       check_lane_flags("flags of a directed vector step");
       run_drain(1, 1'b1);
     end
+
+    // Rounding cases, each one in every lane
+    check_rounding_table();
+    for (int group = 0; group < ROUNDING_CASES; group++) begin
+      for (int lane = 0; lane < NLANES; lane++) rounding_case((group + lane) % ROUNDING_CASES, lane);
+      for (int buffer = 0; buffer < 2; buffer++) begin
+        load_rows(buffer, NLANES);
+        load_columns(buffer, NLANES);
+      end
+      wait (!load_lock);
+      run_pass(NLANES, 0, 0);
+      check_lane_flags("flags of a rounding build step");
+      run_pass(NLANES, 1, 1);
+      for (int lane = 0; lane < NLANES; lane++) check_rounding_result((group + lane) % ROUNDING_CASES, lane);
+      check_lane_flags("flags of a rounding step");
+      run_drain(1, 1'b1);
+    end
   endtask
 
   // ==========================================================================
--- a/tb/wgu_tb_model_pkg.sv
+++ b/tb/wgu_tb_model_pkg.sv
@@ -15,6 +15,13 @@
   localparam int PER_BEAT      = 8 / NLANES;
   localparam int DRAIN_MAX     = ENTRIES / PER_BEAT;
 
+  // A1 rounds ties to even and has STATUS bit 5
+`ifdef WGU_A1
+  bit stepping_a1 = 1'b1;
+`else
+  bit stepping_a1 = 1'b0;
+`endif
+
   // Load kinds and their beat limits
   localparam int KIND_POINTERS = 0;
   localparam int KIND_INDICES  = 1;
@@ -167,6 +174,8 @@
   bit           load_error;
   bit           pass_error;
   bit           command_error;
+  bit           busy_buffer_load;
+  bit           busy_buffer_load_unsure;
   int           unknown_reads;
 
   function automatic void forget_memories();
@@ -209,6 +218,8 @@
     load_error    = 1'b0;
     pass_error    = 1'b0;
     command_error = 1'b0;
+    busy_buffer_load        = 1'b0;
+    busy_buffer_load_unsure = 1'b0;
   endfunction
 
   function automatic void clear_accumulators();
@@ -228,6 +239,7 @@
     status[2] = load_error;
     status[3] = pass_error;
     status[4] = command_error;
+    status[5] = stepping_a1 && busy_buffer_load;
     status[15:8]  = overflow_lanes;
     status[23:16] = invalid_lanes;
     status[31:24] = inexact_lanes;
@@ -239,6 +251,10 @@
     if (value[2]) load_error = 1'b0;
     if (value[3]) pass_error = 1'b0;
     if (value[4]) command_error = 1'b0;
+    if (value[5]) begin
+      busy_buffer_load        = 1'b0;
+      busy_buffer_load_unsure = 1'b0;
+    end
     overflow_lanes &= ~value[15:8];
     invalid_lanes  &= ~value[23:16];
     inexact_lanes  &= ~value[31:24];
@@ -369,7 +385,7 @@
             continue;
           end
           accumulator[lane][k] = dot_accumulate(accumulator[lane][k], row_operand[row_buffer][r],
-                                                column[column_buffer][c], 1'b0, flags);
+                                                column[column_buffer][c], stepping_a1, flags);
           overflow_lanes[lane] |= flags[FLAG_OVERFLOW];
           invalid_lanes[lane]  |= flags[FLAG_INVALID];
           inexact_lanes[lane]  |= flags[FLAG_INEXACT];
