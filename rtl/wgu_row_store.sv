// ============================================================================
// wgu_row_store.sv
// Row end words of the tile's lanes, with repeat flags
// ============================================================================

module wgu_row_store
  import wgu_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          reset_n,
  input  logic                                          scan_en,

  input  logic                                          write_enable,
  input  logic [4:0]                                    write_entry,
  input  logic [1:0]                                    write_groups,
  input  logic [127:0]                                  write_data,
  input  logic                                          write_owed,

  input  logic [LANES_PER_TILE-1:0][LANE_WORD_BITS-1:0] read_word,
  output logic [LANES_PER_TILE-1:0][3:0][10:0]          read_ends,
  output logic [LANES_PER_TILE-1:0][LANE_WORDS-1:0]     word_repeats,
  output logic                                          quiet
);

  localparam int L         = LANES_PER_TILE;
  localparam int ENTRIES   = ROW_STORE_ENTRIES;
  localparam int MAX_END   = 1024;
  localparam int ABOVE_END = 2047;

  // --------------------------------------------------------------------------
  // Write conversion
  // --------------------------------------------------------------------------
  logic [1:0][3:0][10:0] write_ends;
  logic [1:0]            write_uniform;

  // Every end above the limit is kept as one value, so that its clamp is
  // still seen and two such ends compare equal
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      for (int j = 0; j < 4; j++) begin
        if (write_data[64 * g + 16 * j +: 16] > 16'(MAX_END)) begin
          write_ends[g][j] = 11'(ABOVE_END);
        end else begin
          write_ends[g][j] = write_data[64 * g + 16 * j +: 11];
        end
      end
      write_uniform[g] = (write_ends[g][1] == write_ends[g][0])
                      && (write_ends[g][2] == write_ends[g][0])
                      && (write_ends[g][3] == write_ends[g][0]);
    end
  end

  // --------------------------------------------------------------------------
  // Words
  // --------------------------------------------------------------------------
  logic [3:0][10:0] stored_ends    [ENTRIES][2];
  logic             stored_uniform [ENTRIES][2];

  // The words keep their contents through a reset, so their gates are not
  // forced open while it is asserted
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    for (genvar g = 0; g < 2; g++) begin : g_group
      logic             word_clk;
      logic [3:0][10:0] ends;
      logic             uniform;

      wgu_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (write_enable && (write_entry == 5'(e)) && write_groups[g]),
        .test_enable (scan_en),
        .force_on    (1'b0),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        ends    <= write_ends[g];
        uniform <= write_uniform[g];
      end

      assign stored_ends[e][g]    = ends;
      assign stored_uniform[e][g] = uniform;
    end
  end

  // --------------------------------------------------------------------------
  // Neighbour reads
  // --------------------------------------------------------------------------
  logic [4:0]       entry_before;
  logic [4:0]       entry_after;
  logic [1:0][10:0] before_last;
  logic [1:0][10:0] after_first;
  logic [1:0]       after_uniform;

  assign entry_before = write_entry - 5'd1;
  assign entry_after  = write_entry + 5'd1;

  // The word before word 0 of a lane ends at 0. A lane's last word has no
  // word after it, and what is read for it goes unused.
  if (L == 2) begin : g_two_lanes_read
    for (genvar g = 0; g < 2; g++) begin : g_group
      assign before_last[g]   = (write_entry == '0) ? '0 : stored_ends[entry_before][g][3];
      assign after_first[g]   = stored_ends[entry_after][g][0];
      assign after_uniform[g] = stored_uniform[entry_after][g];
    end
  end else begin : g_one_lane_read
    assign before_last[0]   = (write_entry == '0) ? '0 : stored_ends[entry_before][1][3];
    assign before_last[1]   = write_groups[0] ? write_ends[0][3] : stored_ends[write_entry][0][3];
    assign after_first[0]   = stored_ends[write_entry][1][0];
    assign after_uniform[0] = stored_uniform[write_entry][1];
    assign after_first[1]   = stored_ends[entry_after][0][0];
    assign after_uniform[1] = stored_uniform[entry_after][0];
  end

  // --------------------------------------------------------------------------
  // Flag update stage
  // --------------------------------------------------------------------------
  logic             update_clk;
  logic             update_valid;
  logic [4:0]       update_entry;
  logic [1:0]       update_groups;
  logic [1:0][10:0] update_first;
  logic [1:0][10:0] update_last;
  logic [1:0]       update_uniform;
  logic [1:0][10:0] update_before_last;
  logic [1:0][10:0] update_after_first;
  logic [1:0]       update_after_uniform;

  wgu_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .force_on    (1'b0),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= write_enable;
    end
  end

  always_ff @(posedge update_clk) begin
    update_entry         <= write_entry;
    update_groups        <= write_groups;
    update_uniform       <= write_uniform;
    update_before_last   <= before_last;
    update_after_first   <= after_first;
    update_after_uniform <= after_uniform;
    for (int g = 0; g < 2; g++) begin
      update_first[g] <= write_ends[g][0];
      update_last[g]  <= write_ends[g][3];
    end
  end

  // --------------------------------------------------------------------------
  // Repeat flags
  // --------------------------------------------------------------------------
  logic [1:0] written_repeats;
  logic [1:0] next_repeats;
  logic       flag_clk;
  logic       flag_write [ENTRIES][2];
  logic       flag_value [ENTRIES][2];
  logic       repeats    [ENTRIES][2];

  for (genvar g = 0; g < 2; g++) begin : g_flag_value
    assign written_repeats[g] = update_uniform[g] && (update_first[g] == update_before_last[g]);
    assign next_repeats[g]    = update_after_uniform[g] && (update_after_first[g] == update_last[g]);
  end

  // Each written word and the word after it in its lane take a new flag
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int g = 0; g < 2; g++) begin
        flag_write[e][g] = update_valid && update_groups[g] && (update_entry == 5'(e));
        flag_value[e][g] = written_repeats[g];
        if (!flag_write[e][g]) begin
          if (L == 2) begin
            flag_write[e][g] = update_valid && update_groups[g] && (e > 0) && (update_entry == 5'(e - 1));
            flag_value[e][g] = next_repeats[g];
          end else if (g == 1) begin
            flag_write[e][g] = update_valid && update_groups[0] && (update_entry == 5'(e));
            flag_value[e][g] = next_repeats[0];
          end else begin
            flag_write[e][g] = update_valid && update_groups[1] && (e > 0) && (update_entry == 5'(e - 1));
            flag_value[e][g] = next_repeats[1];
          end
        end
      end
    end
  end

  // A reset sets every flag, so that the store reads as empty until its
  // words are written again
  wgu_clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (update_valid),
    .test_enable (scan_en),
    .force_on    (!reset_n),
    .gated_clk   (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int g = 0; g < 2; g++) begin
        if (!reset_n) begin
          repeats[e][g] <= 1'b1;
        end else if (flag_write[e][g]) begin
          repeats[e][g] <= flag_value[e][g];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane views
  // --------------------------------------------------------------------------
  // Size 2 gives group g to local lane g, size 1 gives word 2b+g to the one lane
  if (L == 2) begin : g_two_lanes_view
    for (genvar l = 0; l < 2; l++) begin : g_lane
      assign read_ends[l] = stored_ends[read_word[l]][l];
      for (genvar w = 0; w < LANE_WORDS; w++) begin : g_word
        assign word_repeats[l][w] = repeats[w][l];
      end
    end
  end else begin : g_one_lane_view
    assign read_ends[0] = stored_ends[read_word[0][LANE_WORD_BITS-1:1]][read_word[0][0]];
    for (genvar w = 0; w < LANE_WORDS; w++) begin : g_word
      assign word_repeats[0][w] = repeats[w / 2][w % 2];
    end
  end

  assign quiet = !write_owed && !update_valid;

endmodule
