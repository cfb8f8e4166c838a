// ============================================================================
// wgu_register_block.sv
// Register port, local registers and crossing requester
// ============================================================================

module wgu_register_block
  import wgu_pkg::*;
(
  input  logic        reg_clk,
  input  logic        register_reset_n,
  input  logic        crossing_reset_n,
  input  logic        scan_en,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  output logic        trip_toggle,
  output logic        trip_write,
  output logic [1:0]  trip_select,
  output logic [31:0] trip_data,
  input  logic        return_toggle,
  input  logic [31:0] return_word
);

  localparam logic [31:0] ID_VALUE = 32'h5747_0000 + 32'(LANES_PER_TILE);

  localparam logic [13:0] INDEX_ID          = 14'd0;
  localparam logic [13:0] INDEX_IRQ_ENABLE  = 14'd1;
  localparam logic [13:0] INDEX_COMMAND     = 14'd2;
  localparam logic [13:0] INDEX_STATUS      = 14'd3;
  localparam logic [13:0] INDEX_PASS_CYCLES = 14'd4;

  localparam logic [1:0] SELECT_REFRESH     = 2'd0;
  localparam logic [1:0] SELECT_COMMAND     = 2'd1;
  localparam logic [1:0] SELECT_STATUS      = 2'd2;
  localparam logic [1:0] SELECT_PASS_CYCLES = 2'd3;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_REMOTE,
    ACCESS_RESPOND,
    ACCESS_DONE
  } access_state_t;

  logic          port_clk;
  logic          register_reset_q;
  logic          request_seen_low;
  logic          request_q;
  logic          write_q;
  logic [13:0]   index_q;
  logic [31:0]   write_data_q;

  access_state_t access_state;
  logic          ack_q;
  logic [31:0]   read_data_q;
  logic          irq_enable;
  logic          irq_q;
  logic          remote;
  logic [1:0]    remote_select;
  logic [31:0]   local_read;

  logic          return_sync;
  logic          trip_busy;
  logic          trip_access;
  logic          trip_returned;
  logic          done_copy;

  // --------------------------------------------------------------------------
  // Port capture
  // --------------------------------------------------------------------------
  // Clock the capture registers only at the edge that first sees reg_req.
  // The bundled data is valid there and must hold for the whole access.
  wgu_clock_gate u_port_gate (
    .clk         (reg_clk),
    .enable      (reg_req && !request_q),
    .test_enable (scan_en),
    .force_on    (!register_reset_n),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    write_q      <= reg_write;
    index_q      <= reg_addr[15:2];
    write_data_q <= reg_wdata;
  end

  // A request held high through reg_rst_n belongs to an access that the
  // reset abandoned, and taking it again could apply a write twice. A request
  // therefore counts only once reg_req has been sampled low at an edge since
  // the reset was asserted. Edges inside the reset count, so that an access
  // raised in the first cycle after the reset is still taken.
  always_ff @(posedge reg_clk) begin
    register_reset_q <= register_reset_n;
    if (!register_reset_n && register_reset_q) begin
      request_seen_low <= !reg_req;
    end else begin
      request_seen_low <= request_seen_low || !reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!register_reset_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= reg_req && request_seen_low;
    end
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  always_comb begin
    remote        = 1'b1;
    remote_select = SELECT_STATUS;
    local_read    = '0;
    case (index_q)
      INDEX_ID:          begin remote = 1'b0; local_read = ID_VALUE; end
      INDEX_IRQ_ENABLE:  begin remote = 1'b0; local_read = {31'b0, irq_enable}; end
      INDEX_COMMAND:     remote_select = SELECT_COMMAND;
      INDEX_STATUS:      remote_select = SELECT_STATUS;
      INDEX_PASS_CYCLES: remote_select = SELECT_PASS_CYCLES;
      default:           remote = 1'b0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Four-phase access
  // --------------------------------------------------------------------------
  always_ff @(posedge reg_clk) begin
    if (!register_reset_n) begin
      access_state <= ACCESS_IDLE;
      ack_q        <= 1'b0;
      irq_enable   <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (request_q) begin
            if (remote) begin
              access_state <= ACCESS_REMOTE;
            end else begin
              access_state <= ACCESS_RESPOND;
              if (write_q && index_q == INDEX_IRQ_ENABLE) begin
                irq_enable <= write_data_q[0];
              end
            end
          end
        end
        ACCESS_REMOTE: begin
          if (trip_returned && trip_access) begin
            access_state <= ACCESS_RESPOND;
          end
        end
        // A core reset met in this cycle abandons what the trip applied or
        // read, so the access goes back for a new trip after the reset.
        ACCESS_RESPOND: begin
          if (remote && !crossing_reset_n) begin
            access_state <= ACCESS_REMOTE;
          end else begin
            access_state <= ACCESS_DONE;
            ack_q        <= 1'b1;
          end
        end
        ACCESS_DONE: begin
          if (!request_q) begin
            access_state <= ACCESS_IDLE;
            ack_q        <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge reg_clk) begin
    if (access_state == ACCESS_IDLE && request_q && !remote) begin
      read_data_q <= local_read;
    end else if (access_state == ACCESS_REMOTE && trip_returned && trip_access) begin
      read_data_q <= (remote_select == SELECT_COMMAND) ? '0 : return_word;
    end
  end

  assign reg_ack   = ack_q && register_reset_n;
  assign reg_rdata = read_data_q;

  // --------------------------------------------------------------------------
  // Interrupt
  // --------------------------------------------------------------------------
  always_ff @(posedge reg_clk) begin
    if (!register_reset_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= irq_enable && done_copy;
    end
  end

  assign reg_irq = irq_q && register_reset_n;

  // --------------------------------------------------------------------------
  // Crossing requester
  // --------------------------------------------------------------------------
  // A reset of either domain clears this side of the crossing. The access
  // state survives a reset of rst_n alone, and a trip lost to it is launched
  // again once the reset has ended.
  wgu_sync u_return_sync (
    .clk      (reg_clk),
    .reset_n  (crossing_reset_n),
    .data_in  (return_toggle),
    .data_out (return_sync)
  );

  // Gate the return with the reset. The synchronizer clears at once but the
  // toggle only at the next edge, and the two may match in between.
  assign trip_returned = crossing_reset_n && trip_busy && (return_sync == trip_toggle);
  assign trip_data     = write_data_q;

  always_ff @(posedge reg_clk) begin
    if (!crossing_reset_n) begin
      trip_toggle <= 1'b0;
      trip_busy   <= 1'b0;
      trip_access <= 1'b0;
      trip_write  <= 1'b0;
      trip_select <= SELECT_REFRESH;
    end else if (trip_returned) begin
      trip_busy <= 1'b0;
    end else if (!trip_busy) begin
      trip_toggle <= !trip_toggle;
      trip_busy   <= 1'b1;
      if (access_state == ACCESS_REMOTE) begin
        trip_access <= 1'b1;
        trip_write  <= write_q;
        trip_select <= remote_select;
      end else begin
        trip_access <= 1'b0;
        trip_write  <= 1'b0;
        trip_select <= SELECT_REFRESH;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!crossing_reset_n) begin
      done_copy <= 1'b0;
    end else if (trip_returned && trip_select != SELECT_PASS_CYCLES) begin
      done_copy <= return_word[1];
    end
  end

endmodule
