// ============================================================================
// wgu_tb_model_pkg.sv
// Testbench stimulus plans and expected unit state
// ============================================================================

package wgu_tb_model_pkg;

  import wgu_pkg::*;
  import wgu_tb_arith_pkg::*;

  localparam int ROWS          = 1024;
  localparam int COLUMNS       = 2048;
  localparam int ENTRIES       = 1024;
  localparam int SLOTS         = ROWS / NLANES;
  localparam int PER_BEAT      = 8 / NLANES;
  localparam int DRAIN_MAX     = ENTRIES / PER_BEAT;

  // Load kinds and their beat limits
  localparam int KIND_POINTERS = 0;
  localparam int KIND_INDICES  = 1;
  localparam int KIND_ROWS     = 2;
  localparam int KIND_COLUMNS  = 3;

  function automatic int beat_limit(input int kind);
    case (kind)
      KIND_POINTERS: return 32;
      KIND_INDICES:  return 32;
      KIND_ROWS:     return 256;
      default:       return 512;
    endcase
  endfunction

  // ==========================================================================
  // Random streams
  // ==========================================================================
  // Separate streams keep the test sequence the same whatever order the
  // simulator runs the back-pressure processes in.
  localparam int STREAM_TEST  = 0;
  localparam int STREAM_DRAIN = 1;
  localparam int STREAM_LOAD  = 2;

  // Held in a class so that the simulator calls it rather than copying it
  class random_streams;
    static longint unsigned state [3];

    static function void seed_all(input int seed);
      longint mix;
      for (int i = 0; i < 3; i++) begin
        mix      = longint'(seed) * 3 + longint'(i) + 1;
        state[i] = 64'h9E37_79B9_7F4A_7C15 * mix ^ 64'hD1B5_4A32_D192_ED03;
        if (state[i] == 0) state[i] = 1;
      end
    endfunction

    static function int unsigned next(input int stream);
      longint unsigned x;
      x = state[stream];
      x = x ^ (x >> 12);
      x = x ^ (x << 25);
      x = x ^ (x >> 27);
      state[stream] = x;
      return 32'((x * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction
  endclass

  function automatic void seed_streams(input int seed);
    random_streams::seed_all(seed);
  endfunction

  function automatic int unsigned next_random(input int stream);
    return random_streams::next(stream);
  endfunction

  function automatic int below(input int stream, input int limit);
    return (limit <= 1) ? 0 : int'(next_random(stream) % limit);
  endfunction

  function automatic bit chance(input int stream, input int percent);
    return below(stream, 100) < percent;
  endfunction

  // ==========================================================================
  // Stimulus plans
  // ==========================================================================
  logic [15:0]  plan_pointer [ROWS];
  logic [15:0]  plan_index   [NLANES][ENTRIES];
  logic [127:0] plan_row     [2][ROWS];
  logic [127:0] plan_column  [2][COLUMNS];
  int           plan_total   [NLANES];

  function automatic logic [15:0] random_sample(input int stream);
    if (chance(stream, 6)) return 16'h0000;
    return {1'(next_random(stream)), 8'(120 + below(stream, 15)), 7'(next_random(stream))};
  endfunction

  function automatic logic [127:0] random_operand(input int stream);
    logic [127:0] operand;
    for (int s = 0; s < 8; s++) operand[16*s +: 16] = random_sample(stream);
    return operand;
  endfunction

  function automatic void plan_operands(input int buffer);
    for (int r = 0; r < ROWS; r++) plan_row[buffer][r] = random_operand(STREAM_TEST);
    for (int c = 0; c < COLUMNS; c++) plan_column[buffer][c] = random_operand(STREAM_TEST);
  endfunction

  // --------------------------------------------------------------------------
  // Masks
  // --------------------------------------------------------------------------
  // row_used selects the rows that may hold nonzeros; every lane spreads
  // per_lane nonzeros over its used rows at random. Columns are drawn below
  // column_limit; bank >= 0 holds every column to that bank.
  bit row_used [ROWS];

  function automatic void use_rows(input int first, input int last, input bit used);
    for (int r = first; r <= last && r < ROWS; r++) row_used[r] = used;
  endfunction

  function automatic logic [15:0] plan_column_index(input int column_limit, input int bank, input bit upper_bits);
    logic [15:0] entry;
    if (bank >= 0) entry = 16'(below(STREAM_TEST, (column_limit + 15) / 16) * 16 + bank);
    else           entry = 16'(below(STREAM_TEST, column_limit));
    if (upper_bits) entry[15:11] = 5'(next_random(STREAM_TEST));
    return entry;
  endfunction

  function automatic void plan_mask(input int per_lane, input int column_limit, input int bank, input bit upper_bits);
    int slots [$];
    int cuts [$];
    int end_offset;
    for (int lane = 0; lane < NLANES; lane++) begin
      slots.delete();
      cuts.delete();
      for (int r = lane; r < ROWS; r += NLANES) if (row_used[r]) slots.push_back(r);
      plan_total[lane] = (slots.size() == 0) ? 0 : per_lane;
      for (int i = 0; i + 1 < slots.size(); i++) cuts.push_back(below(STREAM_TEST, per_lane + 1));
      cuts.sort();
      cuts.push_back(plan_total[lane]);
      end_offset = 0;
      for (int r = lane, i = 0; r < ROWS; r += NLANES) begin
        if (row_used[r]) begin
          end_offset = cuts[i];
          i++;
        end
        plan_pointer[r] = 16'(end_offset);
      end
      for (int k = 0; k < ENTRIES; k++) plan_index[lane][k] = plan_column_index(column_limit, bank, upper_bits);
    end
  endfunction

  // ==========================================================================
  // Expected unit state
  // ==========================================================================
  logic [15:0]  pointer           [ROWS];
  bit           pointer_known     [ROWS];
  logic [15:0]  index             [NLANES][ENTRIES];
  bit           index_known       [NLANES][ENTRIES];
  logic [127:0] row_operand       [2][ROWS];
  bit           row_known         [2][ROWS];
  logic [127:0] column            [2][COLUMNS];
  bit           column_known      [2][COLUMNS];
  logic [31:0]  accumulator       [NLANES][ENTRIES];
  bit           accumulator_known [NLANES][ENTRIES];
  logic [7:0]   overflow_lanes;
  logic [7:0]   invalid_lanes;
  logic [7:0]   inexact_lanes;
  bit           load_error;
  bit           pass_error;
  bit           command_error;
  int           unknown_reads;

  function automatic void forget_memories();
    for (int r = 0; r < ROWS; r++) begin
      pointer_known[r] = 1'b0;
      row_known[0][r] = 1'b0;
      row_known[1][r] = 1'b0;
    end
    for (int c = 0; c < COLUMNS; c++) begin
      column_known[0][c] = 1'b0;
      column_known[1][c] = 1'b0;
    end
    for (int lane = 0; lane < NLANES; lane++) begin
      for (int k = 0; k < ENTRIES; k++) begin
        index_known[lane][k]       = 1'b0;
        accumulator_known[lane][k] = 1'b0;
      end
    end
  endfunction

  // Target left undefined by a reset, with the beat or -1 as lane for row pointers
  function automatic void forget_target(input int kind, input int buffer, input int lane);
    for (int i = 0; i < COLUMNS; i++) begin
      if (kind == KIND_POINTERS && i < ROWS && (lane < 0 || i / 32 == lane)) pointer_known[i] = 1'b0;
      if (kind == KIND_INDICES && i < ENTRIES && lane < NLANES) index_known[lane][i] = 1'b0;
      if (kind == KIND_ROWS && i < ROWS) row_known[buffer][i] = 1'b0;
      if (kind == KIND_COLUMNS) column_known[buffer][i] = 1'b0;
    end
  endfunction

  function automatic void forget_accumulators();
    for (int lane = 0; lane < NLANES; lane++)
      for (int k = 0; k < ENTRIES; k++) accumulator_known[lane][k] = 1'b0;
  endfunction

  function automatic void clear_status();
    overflow_lanes = '0;
    invalid_lanes  = '0;
    inexact_lanes  = '0;
    load_error    = 1'b0;
    pass_error    = 1'b0;
    command_error = 1'b0;
  endfunction

  function automatic void clear_accumulators();
    for (int lane = 0; lane < NLANES; lane++) begin
      for (int k = 0; k < ENTRIES; k++) begin
        accumulator[lane][k]       = 32'd0;
        accumulator_known[lane][k] = 1'b1;
      end
    end
  endfunction

  // STATUS with done as given and busy clear
  function automatic logic [31:0] expected_status(input bit done);
    logic [31:0] status;
    status    = '0;
    status[1] = done;
    status[2] = load_error;
    status[3] = pass_error;
    status[4] = command_error;
    status[15:8]  = overflow_lanes;
    status[23:16] = invalid_lanes;
    status[31:24] = inexact_lanes;
    return status;
  endfunction

  // W1C of the sticky bits
  function automatic void write_status(input logic [31:0] value);
    if (value[2]) load_error = 1'b0;
    if (value[3]) pass_error = 1'b0;
    if (value[4]) command_error = 1'b0;
    overflow_lanes &= ~value[15:8];
    invalid_lanes  &= ~value[23:16];
    inexact_lanes  &= ~value[31:24];
  endfunction

  // ==========================================================================
  // Load packets
  // ==========================================================================
  bit packet_open;
  int packet_kind;
  int packet_buffer;
  int packet_lane;
  int packet_offset;
  int packet_count;
  bit packet_drop;
  int payload_written;
  int payload_dropped;

  function automatic void reset_packet();
    packet_open = 1'b0;
  endfunction

  function automatic void write_beat(input int kind, input int buffer, input int lane, input int beat,
                                     input logic [511:0] data);
    for (int j = 0; j < 32 && kind <= KIND_INDICES; j++) begin
      if (kind == KIND_POINTERS) begin
        pointer[32*beat + j]       = data[16*j +: 16];
        pointer_known[32*beat + j] = 1'b1;
      end else begin
        index[lane][32*beat + j]       = data[16*j +: 16];
        index_known[lane][32*beat + j] = 1'b1;
      end
    end
    for (int j = 0; j < 4 && kind >= KIND_ROWS; j++) begin
      if (kind == KIND_ROWS) begin
        row_operand[buffer][4*beat + j] = data[128*j +: 128];
        row_known[buffer][4*beat + j]   = 1'b1;
      end else begin
        column[buffer][4*beat + j]       = data[128*j +: 128];
        column_known[buffer][4*beat + j] = 1'b1;
      end
    end
  endfunction

  // One beat taken by the unit
  function automatic void load_beat(input logic [511:0] data, input bit last);
    int beat;
    if (!packet_open) begin
      packet_kind   = int'(data[3:0]);
      packet_buffer = int'(data[4]);
      packet_lane   = int'(data[10:8]);
      packet_offset = int'(data[25:16]);
      packet_count  = 0;
      packet_drop   = (packet_kind > KIND_COLUMNS)
                   || (packet_kind == KIND_INDICES && packet_lane >= NLANES)
                   || (packet_kind <= KIND_INDICES && packet_buffer != 0);
      if (packet_drop) load_error = 1'b1;
      packet_open = !last;
      return;
    end
    beat = packet_offset + packet_count;
    packet_count++;
    if (!packet_drop && beat >= beat_limit(packet_kind)) begin
      packet_drop = 1'b1;
      load_error  = 1'b1;
    end
    if (packet_drop) begin
      payload_dropped++;
    end else begin
      write_beat(packet_kind, packet_buffer, packet_lane, beat, data);
      payload_written++;
    end
    if (last) packet_open = 1'b0;
  endfunction

  // Payload beat from the plans
  function automatic logic [511:0] plan_beat(input int kind, input int buffer, input int lane, input int beat);
    logic [511:0] data;
    data = '0;
    for (int j = 0; j < 32 && kind <= KIND_INDICES; j++) begin
      if (beat >= 32) data[16*j +: 16] = 16'(next_random(STREAM_LOAD));
      else if (kind == KIND_POINTERS) data[16*j +: 16] = plan_pointer[32*beat + j];
      else data[16*j +: 16] = plan_index[lane % NLANES][32*beat + j];
    end
    for (int j = 0; j < 4 && kind >= KIND_ROWS; j++) begin
      if (kind == KIND_ROWS && beat < 256) data[128*j +: 128] = plan_row[buffer][4*beat + j];
      else if (kind == KIND_COLUMNS && beat < 512) data[128*j +: 128] = plan_column[buffer][4*beat + j];
      else data[128*j +: 128] = {4{next_random(STREAM_LOAD)}};
    end
    return data;
  endfunction

  // ==========================================================================
  // Pass
  // ==========================================================================
  // Skipping empty rows changes only the pass length, so every row below the
  // count reaches the walker here.
  function automatic void model_pass(input int rows, input int row_buffer, input int column_buffer);
    int          previous_end;
    int          end_offset;
    int          r;
    int          c;
    logic [2:0]  flags;
    for (int lane = 0; lane < NLANES; lane++) begin
      previous_end = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        r = slot * NLANES + lane;
        if (r >= rows) break;
        if (!pointer_known[r]) begin
          unknown_reads++;
          continue;
        end
        end_offset = int'(pointer[r]);
        if (end_offset > ENTRIES) begin
          end_offset = ENTRIES;
          pass_error = 1'b1;
        end
        if (end_offset < previous_end) begin
          end_offset = previous_end;
          pass_error = 1'b1;
        end
        for (int k = previous_end; k < end_offset; k++) begin
          c = int'(index[lane][k][10:0]);
          if (!index_known[lane][k] || !row_known[row_buffer][r] || !column_known[column_buffer][c]
              || !accumulator_known[lane][k]) begin
            unknown_reads++;
            accumulator_known[lane][k] = 1'b0;
            continue;
          end
          accumulator[lane][k] = dot_accumulate(accumulator[lane][k], row_operand[row_buffer][r],
                                                column[column_buffer][c], 1'b0, flags);
          overflow_lanes[lane] |= flags[FLAG_OVERFLOW];
          invalid_lanes[lane]  |= flags[FLAG_INVALID];
          inexact_lanes[lane]  |= flags[FLAG_INEXACT];
        end
        previous_end = end_offset;
      end
    end
  endfunction

  // ==========================================================================
  // Drain
  // ==========================================================================
  // Accumulator k of lane i for word w of beat j
  function automatic int drain_lane(input int word);
    return word / PER_BEAT;
  endfunction

  function automatic int drain_entry(input int beat, input int word);
    return beat * PER_BEAT + word % PER_BEAT;
  endfunction

endpackage
