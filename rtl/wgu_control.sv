// ============================================================================
// wgu_control.sv
// Command, status and pass, drain and clear control
// ============================================================================

module wgu_control
  import wgu_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,

  input  logic              command_write,
  input  logic              status_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       write_word,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]       status_word,
  output logic [31:0]       pass_cycles,

  output logic              pass_request,
  output logic              pass_active,
  output logic              pass_row_buffer,
  output logic              pass_column_buffer,
  input  logic              pass_grant,
  output logic              pass_end,
  input  logic              load_error,

  output logic [10:0]       sequence_rows,

  output logic              drain_start,
  output logic [10:0]       drain_beats,
  input  logic              drain_end,

  output logic              cfg_start,
  output logic              cfg_row_buffer,
  output logic              cfg_col_buffer,
  output logic              cfg_drain_start,
  output logic [10:0]       cfg_drain_count,
  output logic              cfg_drain_clear,
  output logic              cfg_clear_start,

  input  logic [NLANES-1:0] stat_pass_end,
  input  logic [NLANES-1:0] stat_clear_end,
  input  logic [NLANES-1:0] stat_overflow,
  input  logic [NLANES-1:0] stat_invalid,
  input  logic [NLANES-1:0] stat_inexact,
  input  logic [NLANES-1:0] stat_clamp
);

  localparam int          DRAIN_MAX       = 128 * NLANES;
  localparam int          DRAIN_MULTIPLE  = 8 / NLANES;

  localparam logic [1:0]  OP_PASS         = 2'd1;
  localparam logic [1:0]  OP_DRAIN        = 2'd2;
  localparam logic [1:0]  OP_CLEAR        = 2'd3;

  typedef enum logic [2:0] {
    CONTROL_IDLE,
    CONTROL_PASS_WAIT,
    CONTROL_PASS_RUN,
    CONTROL_DRAIN,
    CONTROL_CLEAR
  } control_state_t;

  control_state_t    state;
  logic              sequence_start;
  logic [1:0]        command_op;
  logic [10:0]       command_count;
  logic              command_valid;
  logic              busy;
  logic [10:0]       pass_rows;
  logic [31:0]       pass_count;
  logic [31:0]       pass_count_next;
  logic              low_wraps;
  logic [NLANES-1:0] lanes_ended;
  logic [NLANES-1:0] lanes_ended_next;
  logic              finish;
  logic              drain_clear;
  logic [10:0]       drain_count;
  logic              clear_start;

  logic              grant_q;
  logic              drain_end_q;
  logic              load_error_q;
  logic [NLANES-1:0] pass_end_q;
  logic [NLANES-1:0] clear_end_q;
  logic [NLANES-1:0] overflow_q;
  logic [NLANES-1:0] invalid_q;
  logic [NLANES-1:0] inexact_q;
  logic [NLANES-1:0] clamp_q;
  logic              clamp_any_q;

  logic              done_bit;
  logic              load_error_bit;
  logic              pass_error_bit;
  logic              command_error_bit;
  logic              command_error;
  logic [NLANES-1:0] overflow_bits;
  logic [NLANES-1:0] invalid_bits;
  logic [NLANES-1:0] inexact_bits;
  logic              clear_done;
  logic              clear_load_error;
  logic              clear_pass_error;
  logic              clear_command_error;
  logic [NLANES-1:0] clear_overflow;
  logic [NLANES-1:0] clear_invalid;
  logic [NLANES-1:0] clear_inexact;

  // --------------------------------------------------------------------------
  // Event inputs
  // --------------------------------------------------------------------------
  // The clamp pulses of all lanes are merged a cycle after they arrive, so
  // that no cycle holds both the wire from the east tiles and the merge. The
  // pass error still sets before done, because a lane ends its pass after
  // its last clamp.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_q      <= 1'b0;
      drain_end_q  <= 1'b0;
      load_error_q <= 1'b0;
      pass_end_q   <= '0;
      clear_end_q  <= '0;
      overflow_q   <= '0;
      invalid_q    <= '0;
      inexact_q    <= '0;
      clamp_q      <= '0;
      clamp_any_q  <= 1'b0;
    end else begin
      grant_q      <= pass_grant;
      drain_end_q  <= drain_end;
      load_error_q <= load_error;
      pass_end_q   <= stat_pass_end;
      clear_end_q  <= stat_clear_end;
      overflow_q   <= stat_overflow;
      invalid_q    <= stat_invalid;
      inexact_q    <= stat_inexact;
      clamp_q      <= stat_clamp;
      clamp_any_q  <= |clamp_q;
    end
  end

  // --------------------------------------------------------------------------
  // Command check
  // --------------------------------------------------------------------------
  assign command_op    = write_word[1:0];
  assign command_count = write_word[26:16];
  assign busy          = (state != CONTROL_IDLE);

  always_comb begin
    case (command_op)
      OP_PASS:  command_valid = (command_count <= 11'd1024);
      OP_DRAIN: command_valid = (command_count != '0) && (command_count <= 11'(DRAIN_MAX));
      OP_CLEAR: command_valid = 1'b1;
      default:  command_valid = 1'b0;
    endcase
  end

  assign command_error = command_write && (busy || !command_valid);

  // --------------------------------------------------------------------------
  // Command sequencing
  // --------------------------------------------------------------------------
  assign lanes_ended_next = lanes_ended | ((state == CONTROL_CLEAR) ? clear_end_q : pass_end_q);

  always_comb begin
    case (state)
      CONTROL_PASS_WAIT: finish = grant_q && (pass_rows == '0);
      CONTROL_PASS_RUN:  finish = &lanes_ended_next;
      CONTROL_DRAIN:     finish = drain_end_q;
      CONTROL_CLEAR:     finish = &lanes_ended_next;
      default:           finish = 1'b0;
    endcase
  end

  // Pass length counter. The upper half takes a carry registered a cycle
  // ahead, when the lower half is one short of wrapping, to keep the adder
  // short.
  assign pass_count_next[15:0]  = pass_count[15:0] + 1'b1;
  assign pass_count_next[31:16] = pass_count[31:16] + 16'(low_wraps);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state           <= CONTROL_IDLE;
      pass_rows       <= '0;
      pass_row_buffer    <= 1'b0;
      pass_column_buffer <= 1'b0;
      drain_clear     <= 1'b0;
      drain_count     <= '0;
      drain_beats     <= '0;
      lanes_ended     <= '0;
      pass_count      <= '0;
      pass_cycles     <= '0;
      low_wraps       <= 1'b0;
      pass_end        <= 1'b0;
      sequence_start  <= 1'b0;
      clear_start     <= 1'b0;
      drain_start     <= 1'b0;
    end else begin
      pass_end        <= 1'b0;
      sequence_start  <= 1'b0;
      clear_start     <= 1'b0;
      drain_start     <= 1'b0;

      // The register takes the count only at done, so that a read during a
      // pass returns the previous pass's figure.
      if (state == CONTROL_PASS_WAIT || state == CONTROL_PASS_RUN) begin
        pass_count <= pass_count_next;
        low_wraps  <= (pass_count[15:0] == 16'hFFFE);
        if (finish) begin
          pass_cycles <= pass_count_next;
        end
      end

      case (state)
        CONTROL_IDLE: begin
          lanes_ended <= '0;
          if (command_write && command_valid) begin
            case (command_op)
              OP_PASS: begin
                state              <= CONTROL_PASS_WAIT;
                pass_rows          <= command_count;
                pass_row_buffer    <= write_word[4];
                pass_column_buffer <= write_word[5];
                pass_count         <= '0;
                low_wraps          <= 1'b0;
              end
              OP_DRAIN: begin
                state           <= CONTROL_DRAIN;
                drain_beats     <= command_count;
                drain_start     <= 1'b1;
                drain_count     <= 11'(command_count * DRAIN_MULTIPLE);
                drain_clear     <= write_word[8];
              end
              default: begin
                state           <= CONTROL_CLEAR;
                clear_start     <= 1'b1;
              end
            endcase
          end
        end
        CONTROL_PASS_WAIT: begin
          if (finish) begin
            state    <= CONTROL_IDLE;
            pass_end <= 1'b1;
          end else if (grant_q) begin
            state          <= CONTROL_PASS_RUN;
            sequence_start <= 1'b1;
          end
        end
        CONTROL_PASS_RUN: begin
          lanes_ended <= lanes_ended_next;
          if (finish) begin
            state    <= CONTROL_IDLE;
            pass_end <= 1'b1;
          end
        end
        default: begin
          lanes_ended <= lanes_ended_next;
          if (finish) begin
            state <= CONTROL_IDLE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Tile configuration
  // --------------------------------------------------------------------------
  // The tiles take copies a cycle late. Placement holds these registers at
  // the middle of the strip, under the pins of all four tiles, so that
  // nothing but wire lies between them and the control logic.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_start       <= 1'b0;
      cfg_drain_start <= 1'b0;
      cfg_clear_start <= 1'b0;
      cfg_row_buffer  <= 1'b0;
      cfg_col_buffer  <= 1'b0;
      cfg_drain_count <= '0;
      cfg_drain_clear <= 1'b0;
    end else begin
      cfg_start       <= sequence_start;
      cfg_drain_start <= drain_start;
      cfg_clear_start <= clear_start;
      cfg_row_buffer  <= pass_row_buffer;
      cfg_col_buffer  <= pass_column_buffer;
      cfg_drain_count <= drain_count;
      cfg_drain_clear <= drain_clear;
    end
  end

  assign pass_request  = (state == CONTROL_PASS_WAIT);
  assign pass_active   = (state == CONTROL_PASS_WAIT) || (state == CONTROL_PASS_RUN);
  assign sequence_rows = pass_rows;

  // --------------------------------------------------------------------------
  // Status bits
  // --------------------------------------------------------------------------
  // An event in the cycle of a clearing write wins, so that it is never lost.
  assign clear_done          = status_write && write_word[1];
  assign clear_load_error    = status_write && write_word[2];
  assign clear_pass_error    = status_write && write_word[3];
  assign clear_command_error = status_write && write_word[4];
  assign clear_overflow      = {NLANES{status_write}} & write_word[8  +: NLANES];
  assign clear_invalid       = {NLANES{status_write}} & write_word[16 +: NLANES];
  assign clear_inexact       = {NLANES{status_write}} & write_word[24 +: NLANES];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_bit          <= 1'b0;
      load_error_bit    <= 1'b0;
      pass_error_bit    <= 1'b0;
      command_error_bit <= 1'b0;
      overflow_bits     <= '0;
      invalid_bits      <= '0;
      inexact_bits      <= '0;
    end else begin
      done_bit          <= finish        || (done_bit          && !clear_done);
      load_error_bit    <= load_error_q  || (load_error_bit    && !clear_load_error);
      pass_error_bit    <= clamp_any_q   || (pass_error_bit    && !clear_pass_error);
      command_error_bit <= command_error || (command_error_bit && !clear_command_error);
      overflow_bits     <= overflow_q    | (overflow_bits      & ~clear_overflow);
      invalid_bits      <= invalid_q     | (invalid_bits       & ~clear_invalid);
      inexact_bits      <= inexact_q     | (inexact_bits       & ~clear_inexact);
    end
  end

  always_comb begin
    status_word                 = '0;
    status_word[0]              = busy;
    status_word[1]              = done_bit;
    status_word[2]              = load_error_bit;
    status_word[3]              = pass_error_bit;
    status_word[4]              = command_error_bit;
    status_word[8  +: NLANES]   = overflow_bits;
    status_word[16 +: NLANES]   = invalid_bits;
    status_word[24 +: NLANES]   = inexact_bits;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // A lane's last clamp arrives before its pass end, so the merged clamp
  // reaches the pass error bit no later than done
  assert property (@(posedge clk) disable iff (!reset_n)
    (pass_end_q & clamp_q) == '0);

endmodule
