// ============================================================================
// wgu_load_decoder.sv
// Load packet decode, checks and write distribution
// ============================================================================

module wgu_load_decoder
  import wgu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  port_reset_n,
  input  logic                  scan_en,

  input  logic                  load_valid,
  output logic                  load_ready,
  input  logic [511:0]          load_data,
  input  logic                  load_last,

  input  logic                  pass_request,
  input  logic                  pass_active,
  input  logic                  pass_row_buffer,
  input  logic                  pass_column_buffer,
  output logic                  pass_grant,
  input  logic                  pass_end,
  output logic                  load_error,

  output logic                  pointer_valid,
  output logic [2:0]            pointer_lane,
  output logic [5:0]            pointer_word,
  output logic [63:0]           pointer_data,

  input  logic                  rebuild_done,
  input  logic                  rebuild_read,
  input  logic [1:0]            rebuild_read_tile,
  output logic                  rebuild_read_grant,
  input  logic                  rebuild_write,
  input  logic [1:0]            rebuild_write_tile,
  input  logic [4:0]            rebuild_write_entry,
  input  logic                  rebuild_write_group,
  input  logic [63:0]           rebuild_write_data,
  output logic                  tile_credits_home,

  output logic [3:0]            tile_load_valid,
  output logic [3:0][1:0]       tile_load_target,
  output logic [3:0]            tile_load_lane,
  output logic [3:0][8:0]       tile_load_addr,
  output logic [3:0][127:0]     tile_load_data,
  input  logic [3:0]            tile_load_credit,

  output logic                  store_load_valid,
  output logic [9:0]            store_load_addr,
  output logic [511:0]          store_load_data,
  input  logic                  store_load_credit
);

  localparam int          L            = LANES_PER_TILE;

  localparam logic [1:0]  KIND_POINTER = 2'd0;
  localparam logic [1:0]  KIND_INDEX   = 2'd1;
  localparam logic [1:0]  KIND_ROW     = 2'd2;
  localparam logic [1:0]  KIND_COLUMN  = 2'd3;

  localparam logic [1:0]  TARGET_INDEX = 2'd0;
  localparam logic [1:0]  TARGET_ROW   = 2'd1;
  localparam logic [1:0]  TARGET_STORE = 2'd2;

  // Write classes of the holders: column indices, row operands by buffer
  localparam logic [1:0]  CLASS_INDEX  = 2'b00;

  localparam int          STORE_CREDIT_W = $clog2(STORE_LOAD_CREDITS + 1);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------
  logic                 ready_q;
  logic                 ready_allowed;
  logic                 accept;
  logic                 expect_header;
  logic                 head_load;
  logic                 header_to_head;
  logic                 payload_entering;
  logic                 pointer_entering;
  logic                 pointer_waiting;

  logic                 head_valid;
  logic [511:0]         head_data;
  logic                 head_last;
  logic                 head_in_pass;
  logic                 skid_valid;
  logic [511:0]         skid_data;
  logic                 skid_last;
  logic                 skid_header;
  logic                 skid_in_pass;
  logic                 head_take;

  logic                 packet_open;
  logic [1:0]           packet_kind;
  logic                 packet_buffer;
  logic [2:0]           packet_lane;
  logic [9:0]           packet_beat;
  logic                 packet_drop;
  logic                 packet_held;
  logic                 hold_start;
  logic                 hold_next;

  logic [3:0]           header_kind;
  logic                 header_buffer;
  logic [2:0]           header_lane;
  logic [9:0]           header_offset;
  logic                 header_error;
  logic [9:0]           header_limit;
  logic                 header_reads_pass;
  logic                 is_header;
  logic                 is_payload;
  logic [9:0]           beat_limit;
  logic                 beat_in_range;
  logic                 payload_write;
  logic                 range_error;

  logic                 pass_request_q;
  logic                 pass_row_buffer_q;
  logic                 pass_column_buffer_q;
  logic                 pass_end_q;
  logic                 pass_lock;
  logic                 pass_quiet;

  logic                 pointer_step;
  logic [2:0]           pointer_index;
  logic [1:0]           shares_sent;
  logic                 table_done;
  logic                 pointer_side;
  logic                 pointer_share_ready;
  logic                 pointer_send;
  logic                 pointer_shares_done;
  logic                 pointer_shares_out;
  logic [3:0][127:0]    tile_share;

  logic                 index_column;
  logic [1:0]           hold_needed;
  logic [1:0]           hold_free;
  logic                 hold_load_ready;
  logic [1:0]           hold_load;

  logic                 store_allowed;
  logic                 store_send;
  logic [STORE_CREDIT_W-1:0] store_credits;
  logic                 store_buffer;

  logic [3:0][2:0]      tile_credits;
  logic [3:0]           tile_full;
  logic [3:0]           tile_has_credit;
  logic [3:0][2:0]      tile_credits_next;
  logic [3:0]           tile_sent;
  logic [3:0]           tile_reserved;
  logic [3:0]           rebuild_tile;

  logic [1:0]           hold_clk;
  logic [1:0][3:0]      hold_pending;
  logic [1:0]           hold_target;
  logic [1:0]           hold_buffer;
  logic [1:0][3:0]      chunk_ready;
  logic [1:0][1:0][1:0] chunk_pick;
  logic [1:0][1:0]      chunk_send;
  logic [1:0][3:0]      chunk_sent;
  logic [1:0]           hold_finishing;
  logic [3:0]           tile_taken;
  logic [1:0][3:0]      chunk_side;
  logic [1:0][3:0]      chunk_local;
  logic [1:0][3:0][8:0] chunk_addr;
  logic [1:0][1:0]      hold_class;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  // Nothing is taken until the row stores have been rebuilt after reset
  assign ready_allowed = rebuild_done;
  assign accept        = load_valid && ready_q;

  // The payload of a packet may have to wait for a pass, which is known only
  // once its header is decoded. load_ready is therefore dropped for the cycle
  // in which a header with payload sits undecoded in the head register,
  // instead of decoding the header on its way in from the port.
  assign head_load      = !head_valid || head_take;
  assign header_to_head = skid_valid ? (skid_header && !skid_last)
                                     : (accept && expect_header && !load_last);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      expect_header <= 1'b1;
    end else if (accept) begin
      expect_header <= load_last;
    end
  end

  // A row-pointer payload beat is taken only at an edge where the head
  // register takes it at once, never into the skid register. Its table
  // words are then written within 10 cycles of the edge that accepts it,
  // which a clk reset relies on. The rate stays one beat in 8 cycles.
  assign payload_entering = skid_valid ? (!skid_header && !skid_last) : (accept && !expect_header && !load_last);
  assign pointer_entering = payload_entering && packet_open && (packet_kind == KIND_POINTER);
  assign pointer_waiting  = payload_write && (packet_kind == KIND_POINTER) && !head_last
                         && !(pointer_step && pointer_index == 3'd6 && pointer_shares_done);

  // ready_q repeats the free state of the skid register in a flop of its own,
  // to leave one gate between the port and a register.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else if (head_load) begin
      head_valid <= skid_valid || accept;
      skid_valid <= 1'b0;
      ready_q    <= ready_allowed && !header_to_head && !hold_next && !pointer_entering;
    end else begin
      skid_valid <= skid_valid || accept;
      ready_q    <= !(skid_valid || accept) && ready_allowed && !hold_next && !pointer_waiting;
    end
  end

  assign load_ready = ready_q && port_reset_n;

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= skid_valid ? skid_data : load_data;
      head_last <= skid_valid ? skid_last : load_last;
    end
    if (!skid_valid) begin
      skid_data <= load_data;
      skid_last <= load_last;
    end
  end

  // Whether the active pass was already applied when the beat was taken from
  // the port. The marks are cleared when that pass ends, because a header
  // taken during one pass and still waiting here when the next one is applied
  // goes ahead of the next pass.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_in_pass <= 1'b0;
      skid_in_pass <= 1'b0;
      skid_header  <= 1'b0;
    end else begin
      if (head_load) begin
        head_in_pass <= pass_active && (skid_valid ? skid_in_pass : 1'b1);
      end else begin
        head_in_pass <= pass_active && head_in_pass;
      end
      if (!skid_valid) begin
        skid_in_pass <= pass_active;
        skid_header  <= expect_header;
      end else begin
        skid_in_pass <= pass_active && skid_in_pass;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Header decode
  // --------------------------------------------------------------------------
  assign header_kind   = head_data[3:0];
  assign header_buffer = head_data[4];
  assign header_lane   = head_data[10:8];
  assign header_offset = head_data[25:16];

  always_comb begin
    header_error = 1'b0;
    if (header_kind > 4'd3) begin
      header_error = 1'b1;
    end
    if (header_kind == 4'(KIND_INDEX) && 32'(header_lane) >= NLANES) begin
      header_error = 1'b1;
    end
    if ((header_kind == 4'(KIND_POINTER) || header_kind == 4'(KIND_INDEX)) && header_buffer) begin
      header_error = 1'b1;
    end
  end

  always_comb begin
    case (header_kind)
      4'(KIND_POINTER):  header_limit = 10'd32;
      4'(KIND_INDEX):    header_limit = 10'd32;
      4'(KIND_ROW):      header_limit = 10'd256;
      default:           header_limit = 10'd512;
    endcase
  end

  always_comb begin
    case (header_kind)
      4'(KIND_POINTER):  header_reads_pass = 1'b1;
      4'(KIND_INDEX):    header_reads_pass = 1'b1;
      4'(KIND_ROW):      header_reads_pass = (header_buffer == pass_row_buffer_q);
      default:           header_reads_pass = 1'b0;
    endcase
  end

  assign is_header  = head_valid && !packet_open;
  assign is_payload = head_valid && packet_open;

  // --------------------------------------------------------------------------
  // Payload checks and interlock
  // --------------------------------------------------------------------------
  always_comb begin
    case (packet_kind)
      KIND_POINTER: beat_limit = 10'd32;
      KIND_INDEX:   beat_limit = 10'd32;
      KIND_ROW:     beat_limit = 10'd256;
      default:      beat_limit = 10'd512;
    endcase
  end

  assign beat_in_range = (packet_beat < beat_limit);
  assign payload_write = is_payload && !packet_drop && beat_in_range;
  assign range_error   = is_payload && !packet_drop && !beat_in_range;

  // Activation header taken during a pass into that pass's column buffer.
  // The A1 status bit needs this term kept apart from the wider hold.
  (* keep *) logic busy_column_load;
  assign busy_column_load = is_header && head_in_pass && (header_kind == 4'(KIND_COLUMN))
                         && (header_buffer == pass_column_buffer_q);

  // Payload hold. A packet whose header was taken during a pass and which
  // writes a memory of that pass keeps load_ready low until the pass ends.
  // Dropped beats never wait, so a packet that drops its first beat is let
  // through. The buffers of the pass come from the local copies, a cycle
  // late, because a header taken during a pass is decoded in its second
  // cycle at the earliest.
  assign hold_start = (busy_column_load || (is_header && head_in_pass && header_reads_pass && !header_error))
                   && !head_last && pass_active && (header_offset < header_limit);
  assign hold_next  = hold_start || (packet_held && pass_active);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      packet_held <= 1'b0;
    end else begin
      packet_held <= hold_next;
    end
  end

  // --------------------------------------------------------------------------
  // Beat dispatch
  // --------------------------------------------------------------------------
  assign index_column = (32'(packet_lane) / (2 * L)) != 0;

  always_comb begin
    hold_needed = 2'b00;
    if (packet_kind == KIND_INDEX) begin
      hold_needed[index_column] = 1'b1;
    end else if (L == 2) begin
      hold_needed[packet_beat[0]] = 1'b1;
    end else begin
      hold_needed = 2'b11;
    end
  end

  assign hold_free       = ~{|hold_pending[1], |hold_pending[0]} | hold_finishing;
  assign hold_load_ready = ((hold_needed & hold_free) == hold_needed);
  assign store_allowed   = (store_credits != '0)
                        && (store_credits == STORE_CREDIT_W'(STORE_LOAD_CREDITS) || store_buffer == packet_buffer);

  // Beside its eight table steps, a row-pointer beat sends the tiles their
  // shares straight from the head register, tiles 0 and 2 and then tiles 1
  // and 3, normally in the first two steps. A share short of a credit keeps
  // the beat in the head register after its table steps, which go on at
  // their own pace.
  assign pointer_side        = shares_sent[0];
  assign pointer_share_ready = tile_has_credit[{1'b0, pointer_side}] && tile_has_credit[{1'b1, pointer_side}]
                            && (rebuild_tile == 4'b0000);

  always_comb begin
    head_take    = 1'b0;
    pointer_step = 1'b0;
    hold_load    = 2'b00;
    store_send   = 1'b0;
    if (is_header || (is_payload && !payload_write)) begin
      head_take = 1'b1;
    end else if (payload_write) begin
      case (packet_kind)
        KIND_POINTER: begin
          pointer_step = !table_done;
          head_take    = (table_done || pointer_index == 3'd7) && pointer_shares_done;
        end
        KIND_INDEX: begin
          head_take = hold_load_ready;
          hold_load = head_take ? hold_needed : 2'b00;
        end
        KIND_ROW: begin
          head_take = hold_load_ready;
          hold_load = head_take ? hold_needed : 2'b00;
        end
        default: begin
          head_take  = store_allowed;
          store_send = head_take;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Packet state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      packet_open   <= 1'b0;
      packet_kind   <= KIND_POINTER;
      packet_buffer <= 1'b0;
      packet_lane   <= '0;
      packet_beat   <= '0;
      packet_drop   <= 1'b0;
      load_error    <= 1'b0;
    end else begin
      load_error <= (is_header && header_error) || range_error;
      if (is_header) begin
        packet_open   <= !head_last;
        packet_kind   <= header_kind[1:0];
        packet_buffer <= header_buffer;
        packet_lane   <= header_lane;
        packet_beat   <= header_offset;
        packet_drop   <= header_error;
      end else if (head_take) begin
        packet_open <= !head_last;
        packet_beat <= packet_beat + 1'b1;
        if (range_error) begin
          packet_drop <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row-pointer words
  // --------------------------------------------------------------------------
  // Every beat gives eight table words, one for each lane at size 2 and two
  // for each lane at size 1. Entry j of the beat is row 32b+j.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer_index <= '0;
      pointer_valid <= 1'b0;
    end else begin
      pointer_valid <= pointer_step;
      if (pointer_step) begin
        pointer_index <= pointer_index + 1'b1;
      end
    end
  end

  // The word registers load every cycle and pointer_valid marks the real ones
  always_ff @(posedge clk) begin
    for (int f = 0; f < 4; f++) begin
      if (L == 2) begin
        pointer_data[16 * f +: 16] <= head_data[16 * (32'(pointer_index) + 8 * f) +: 16];
      end else begin
        pointer_data[16 * f +: 16] <= head_data[16 * (32'(pointer_index[2:1]) + 16 * 32'(pointer_index[0]) + 4 * f) +: 16];
      end
    end
    if (L == 2) begin
      pointer_lane <= pointer_index;
      pointer_word <= {1'b0, packet_beat[4:0]};
    end else begin
      pointer_lane <= {1'b0, pointer_index[2:1]};
      pointer_word <= {packet_beat[4:0], pointer_index[0]};
    end
  end

  // --------------------------------------------------------------------------
  // Row-store shares
  // --------------------------------------------------------------------------
  // Tile t takes table words 2t and 2t+1 of the beat as its groups 0 and 1,
  // in the word order above. At size 2 these are the words of its lanes, at
  // size 1 the two words of its one lane. The shares are wiring only.
  for (genvar t = 0; t < 4; t++) begin : g_share
    for (genvar g = 0; g < 2; g++) begin : g_group
      for (genvar f = 0; f < 4; f++) begin : g_end
        localparam int WORD  = 2 * t + g;
        localparam int ENTRY = (L == 2) ? (WORD + 8 * f) : (WORD / 2 + 16 * (WORD % 2) + 4 * f);

        assign tile_share[t][64 * g + 16 * f +: 16] = head_data[16 * ENTRY +: 16];
      end
    end
  end

  assign pointer_send        = payload_write && (packet_kind == KIND_POINTER) && (shares_sent != 2'b11) && pointer_share_ready;
  assign pointer_shares_done = (shares_sent == 2'b11) || (pointer_send && pointer_side);

  always_ff @(posedge clk) begin
    if (!reset_n || head_take) begin
      shares_sent <= 2'b00;
      table_done  <= 1'b0;
    end else begin
      if (pointer_send) begin
        shares_sent[pointer_side] <= 1'b1;
      end
      if (pointer_step && pointer_index == 3'd7) begin
        table_done <= 1'b1;
      end
    end
  end

  // Once the last beat of a row-pointer packet has sent both shares, or
  // sends the second in this cycle, the packet has nothing left for a pass.
  // Its table words may still be on their way, but no pass reads the table.
  assign pointer_shares_out = is_payload && head_last && (packet_kind == KIND_POINTER) && pointer_shares_done;

  // --------------------------------------------------------------------------
  // Tile credits
  // --------------------------------------------------------------------------
  // A rebuild read takes its tile's credit when it is granted, two cycles
  // before its write reaches the tile register. The write then has the
  // register to itself, so it never waits. The grant gives way to a load
  // write for the same tile, which keeps one credit from being spent twice.
  // Returned credits count at once, because every cycle of the loop costs
  // load rate.

  assign rebuild_read_grant = rebuild_read && tile_has_credit[rebuild_read_tile] && !tile_sent[rebuild_read_tile];

  for (genvar t = 0; t < 4; t++) begin : g_tile_credit
    assign tile_sent[t]         = chunk_send[t / 2][t % 2] || (pointer_send && (pointer_side == 1'(t % 2)));
    assign tile_reserved[t]     = rebuild_read_grant && (rebuild_read_tile == 2'(t));
    assign tile_credits_next[t] = tile_credits[t] + 3'(tile_load_credit[t]) - 3'(tile_sent[t]) - 3'(tile_reserved[t]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        tile_credits[t]    <= 3'(TILE_LOAD_CREDITS);
        tile_full[t]       <= 1'b1;
        tile_has_credit[t] <= 1'b1;
      end else begin
        tile_credits[t]    <= tile_credits_next[t];
        tile_full[t]       <= (tile_credits_next[t] == 3'(TILE_LOAD_CREDITS));
        tile_has_credit[t] <= (tile_credits_next[t] != '0);
      end
    end
  end

  assign tile_credits_home = &tile_full;

  for (genvar t = 0; t < 4; t++) begin : g_rebuild_tile
    assign rebuild_tile[t] = rebuild_write && (rebuild_write_tile == 2'(t));
  end

  // --------------------------------------------------------------------------
  // Column write holders
  // --------------------------------------------------------------------------
  for (genvar c = 0; c < 2; c++) begin : g_column
    logic [511:0] hold_data;

    // The holder registers load whenever the holder is free, and hold_pending
    // alone tells whether they carry a beat. This keeps the gate enable and
    // the routing registers off the dispatch decision.
    wgu_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (hold_free[c]),
      .test_enable (scan_en),
      .force_on    (!reset_n),
      .gated_clk   (hold_clk[c])
    );

    always_ff @(posedge hold_clk[c]) begin
      hold_data <= head_data;
    end

    assign hold_class[c] = hold_target[c] ? {1'b1, hold_buffer[c]} : CLASS_INDEX;

    // A rebuild write or a row-pointer share has the tile register first
    for (genvar s = 0; s < 2; s++) begin : g_taken
      assign tile_taken[2 * c + s] = rebuild_tile[2 * c + s] || (pointer_send && pointer_side == 1'(s));
    end

    // Tile side, local lane and address of each 128-bit chunk
    for (genvar j = 0; j < 4; j++) begin : g_chunk
      always_ff @(posedge clk) begin
        if (hold_free[c]) begin
          if (packet_kind == KIND_INDEX) begin
            chunk_side[c][j]  <= 1'((32'(packet_lane) / L) % 2);
            chunk_local[c][j] <= (L == 2) ? packet_lane[0] : 1'b0;
            chunk_addr[c][j]  <= {2'b00, packet_beat[4:0], 2'(j)};
          end else if (L == 2) begin
            chunk_side[c][j]  <= 1'(j / 2);
            chunk_local[c][j] <= 1'(j % 2);
            chunk_addr[c][j]  <= {packet_buffer, 1'b0, packet_beat[7:1]};
          end else begin
            chunk_side[c][j]  <= 1'(j % 2);
            chunk_local[c][j] <= 1'b0;
            chunk_addr[c][j]  <= {packet_buffer, packet_beat[7:0]};
          end
        end
      end

      assign chunk_ready[c][j] = hold_pending[c][j] && !tile_taken[2 * c + 32'(chunk_side[c][j])]
                              && tile_has_credit[2 * c + 32'(chunk_side[c][j])];
    end

    // Each side takes its lowest ready chunk, so a holder sends up to two
    // chunks a cycle, one to each tile of its column
    always_comb begin
      chunk_pick[c] = '0;
      chunk_send[c] = '0;
      chunk_sent[c] = '0;
      for (int s = 0; s < 2; s++) begin
        for (int j = 3; j >= 0; j--) begin
          if (chunk_ready[c][j] && chunk_side[c][j] == 1'(s)) begin
            chunk_pick[c][s] = 2'(j);
            chunk_send[c][s] = 1'b1;
          end
        end
        if (chunk_send[c][s]) begin
          chunk_sent[c][chunk_pick[c][s]] = 1'b1;
        end
      end
    end

    assign hold_finishing[c] = (|chunk_send[c]) && ((hold_pending[c] & ~chunk_sent[c]) == 4'b0000);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        hold_pending[c] <= '0;
      end else if (hold_load[c]) begin
        if (packet_kind == KIND_INDEX) begin
          hold_pending[c] <= 4'b1111;
        end else if (L == 2) begin
          hold_pending[c] <= 4'b1111;
        end else begin
          hold_pending[c] <= (c == 0) ? 4'b0011 : 4'b1100;
        end
      end else begin
        hold_pending[c] <= hold_pending[c] & ~chunk_sent[c];
      end
    end

    always_ff @(posedge clk) begin
      if (hold_free[c]) begin
        hold_target[c] <= (packet_kind == KIND_ROW);
        hold_buffer[c] <= packet_buffer;
      end
    end

    // Tile bus registers, one set for each tile of the column
    for (genvar s = 0; s < 2; s++) begin : g_side
      localparam int T = 2 * c + s;

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          tile_load_valid[T] <= 1'b0;
        end else begin
          tile_load_valid[T] <= tile_sent[T] || rebuild_tile[T];
        end
      end

      // A row-store write carries the entry in address bits [4:0] and the
      // group mask in bits [6:5]. A rebuild write fills one group, and its
      // word is repeated in both halves of the data.
      always_ff @(posedge clk) begin
        if (rebuild_tile[T]) begin
          tile_load_target[T] <= TARGET_STORE;
          tile_load_lane[T]   <= 1'b0;
          tile_load_addr[T]   <= {2'b00, rebuild_write_group, !rebuild_write_group, rebuild_write_entry};
          tile_load_data[T]   <= {2{rebuild_write_data}};
        end else if (pointer_send && pointer_side == 1'(s)) begin
          tile_load_target[T] <= TARGET_STORE;
          tile_load_lane[T]   <= 1'b0;
          tile_load_addr[T]   <= {2'b00, 2'b11, packet_beat[4:0]};
          tile_load_data[T]   <= tile_share[T];
        end else if (chunk_send[c][s]) begin
          tile_load_target[T] <= hold_target[c] ? TARGET_ROW : TARGET_INDEX;
          tile_load_lane[T]   <= chunk_local[c][chunk_pick[c][s]];
          tile_load_addr[T]   <= chunk_addr[c][chunk_pick[c][s]];
          tile_load_data[T]   <= hold_data[128 * chunk_pick[c][s] +: 128];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Store writes
  // --------------------------------------------------------------------------
  // The store takes writes of one buffer at a time
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      store_credits    <= STORE_CREDIT_W'(STORE_LOAD_CREDITS);
      store_buffer     <= 1'b0;
      store_load_valid <= 1'b0;
    end else begin
      store_credits    <= store_credits + STORE_CREDIT_W'(store_load_credit) - STORE_CREDIT_W'(store_send);
      store_load_valid <= store_send;
      if (store_send) begin
        store_buffer <= packet_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    store_load_addr <= {packet_buffer, packet_beat[8:0]};
    store_load_data <= head_data;
  end

  // --------------------------------------------------------------------------
  // Pass interlock
  // --------------------------------------------------------------------------
  // A pass is granted once no packet for its memories is open and their
  // writes have left the holders. Tile credits are not waited for, because a
  // tile starts its lanes only after the writes queued ahead of cfg_start.
  // The grant reaches cfg_start three registers later, so the last tile write
  // has left its tile register by then. The store takes one buffer at a
  // time, so its credits count the outstanding writes of store_buffer alone,
  // and only those of the pass's column buffer hold the grant.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pass_request_q       <= 1'b0;
      pass_row_buffer_q    <= 1'b0;
      pass_column_buffer_q <= 1'b0;
      pass_end_q           <= 1'b0;
    end else begin
      pass_request_q       <= pass_request;
      pass_row_buffer_q    <= pass_row_buffer;
      pass_column_buffer_q <= pass_column_buffer;
      pass_end_q           <= pass_end;
    end
  end

  function automatic logic pass_reads(logic [1:0] write_class, logic row_buffer);
    return (write_class == CLASS_INDEX) || (write_class == {1'b1, row_buffer});
  endfunction

  always_comb begin
    pass_quiet = 1'b1;

    // Headers taken before the command and not yet decoded
    if (is_header && !head_in_pass) begin
      pass_quiet = 1'b0;
    end
    if (skid_valid && !skid_in_pass) begin
      pass_quiet = 1'b0;
    end

    // Open packets that go ahead of the pass
    if (packet_open && !packet_held && packet_kind == KIND_POINTER && !pointer_shares_out) begin
      pass_quiet = 1'b0;
    end
    if (packet_open && !packet_held && packet_kind == KIND_INDEX) begin
      pass_quiet = 1'b0;
    end
    if (packet_open && !packet_held && packet_kind == KIND_ROW && packet_buffer == pass_row_buffer_q) begin
      pass_quiet = 1'b0;
    end
    if (packet_open && !packet_held && packet_kind == KIND_COLUMN && packet_buffer == pass_column_buffer_q) begin
      pass_quiet = 1'b0;
    end

    // Holder writes for the pass, unless the last one leaves in this cycle
    for (int c = 0; c < 2; c++) begin
      if (hold_pending[c] != '0 && !hold_finishing[c] && pass_reads(hold_class[c], pass_row_buffer_q)) begin
        pass_quiet = 1'b0;
      end
    end

    if (store_credits != STORE_CREDIT_W'(STORE_LOAD_CREDITS) && store_buffer == pass_column_buffer_q) begin
      pass_quiet = 1'b0;
    end
    if (store_load_valid && store_load_addr[9] == pass_column_buffer_q) begin
      pass_quiet = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pass_lock  <= 1'b0;
      pass_grant <= 1'b0;
    end else begin
      pass_grant <= pass_request_q && !pass_lock && pass_quiet;
      if (pass_request_q && !pass_lock && pass_quiet) begin
        pass_lock <= 1'b1;
      end else if (pass_end_q) begin
        pass_lock <= 1'b0;
      end
    end
  end

endmodule
