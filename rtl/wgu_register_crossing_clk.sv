// ============================================================================
// wgu_register_crossing_clk.sv
// Core clock side of the register crossing
// ============================================================================

module wgu_register_crossing_clk (
  input  logic        clk,
  input  logic        crossing_reset_n,
  input  logic        trip_enable,

  input  logic        trip_toggle,
  input  logic        trip_write,
  input  logic [1:0]  trip_select,
  input  logic [31:0] trip_data,
  output logic        return_toggle,
  output logic [31:0] return_word,

  output logic        command_write,
  output logic        status_write,
  output logic [31:0] write_word,
  input  logic [31:0] status_word,
  input  logic [31:0] pass_cycles
);

  localparam logic [1:0] SELECT_COMMAND     = 2'd1;
  localparam logic [1:0] SELECT_STATUS      = 2'd2;
  localparam logic [1:0] SELECT_PASS_CYCLES = 2'd3;

  logic       request_sync;
  logic       request_seen;
  logic       new_trip;
  logic [1:0] select_q;
  logic       applied_q;
  logic       sample_q;

  // Kept whole for the A1 status bit, whose clear term reads bit 5
  (* keep *) logic [31:0] write_word_q;

  // Kept whole so that the reserved status bit keeps its crossing flop
  (* keep *) logic [31:0] return_word_q;

  // --------------------------------------------------------------------------
  // Trip detection
  // --------------------------------------------------------------------------
  wgu_sync u_request_sync (
    .clk      (clk),
    .reset_n  (crossing_reset_n),
    .data_in  (trip_toggle),
    .data_out (request_sync)
  );

  // Trips wait while trip_enable is low, as they wait during reset, and are
  // taken once it rises
  assign new_trip = trip_enable && (request_sync != request_seen);

  // --------------------------------------------------------------------------
  // Write apply
  // --------------------------------------------------------------------------
  // The trip fields are sampled without synchronizers. They were set with the
  // toggle and held since, and have settled before it clears two stages.
  always_ff @(posedge clk) begin
    if (!crossing_reset_n) begin
      request_seen  <= 1'b0;
      command_write <= 1'b0;
      status_write  <= 1'b0;
      applied_q     <= 1'b0;
      sample_q      <= 1'b0;
    end else begin
      if (trip_enable) begin
        request_seen <= request_sync;
      end
      command_write <= new_trip && trip_write && (trip_select == SELECT_COMMAND);
      status_write  <= new_trip && trip_write && (trip_select == SELECT_STATUS);
      applied_q     <= new_trip;
      sample_q      <= applied_q;
    end
  end

  always_ff @(posedge clk) begin
    if (new_trip) begin
      write_word_q <= trip_data;
      select_q     <= trip_select;
    end
  end

  assign write_word = write_word_q;

  // --------------------------------------------------------------------------
  // Return word
  // --------------------------------------------------------------------------
  // Sample one cycle after the write was applied, because the returned status
  // must already show its effect.
  always_ff @(posedge clk) begin
    if (!crossing_reset_n) begin
      return_toggle <= 1'b0;
    end else if (sample_q) begin
      return_toggle <= !return_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_q) begin
      return_word_q <= (select_q == SELECT_PASS_CYCLES) ? pass_cycles : status_word;
    end
  end

  assign return_word = return_word_q;

endmodule
