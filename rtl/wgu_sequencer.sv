// ============================================================================
// wgu_sequencer.sv
// Row-pointer table, row-store rebuild and slot limits
// ============================================================================

module wgu_sequencer
  import wgu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic                  pointer_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]            pointer_lane,
  input  logic [5:0]            pointer_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]           pointer_data,

  input  logic [10:0]           sequence_rows,

  output logic                  rebuild_read,
  output logic [1:0]            rebuild_read_tile,
  input  logic                  rebuild_read_grant,
  output logic                  rebuild_write,
  output logic [1:0]            rebuild_write_tile,
  output logic [4:0]            rebuild_write_entry,
  output logic                  rebuild_write_group,
  output logic [63:0]           rebuild_write_data,
  input  logic                  tile_credits_home,
  output logic                  rebuild_done,

  output logic [3:0][8:0]       row_limit,
  output logic [NLANES-1:0]     row_extra
);

  localparam int L          = LANES_PER_TILE;
  localparam int WORDS      = 256 / NLANES;
  localparam int WORD_BITS  = $clog2(WORDS);
  localparam int LANE_BITS  = $clog2(NLANES);
  localparam int START_WAIT = 8;

  typedef logic [WORD_BITS-1:0] word_t;
  typedef logic [LANE_BITS-1:0] lane_t;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------
  logic         write_valid_q;
  lane_t        write_lane_q;
  word_t        write_word_q;
  logic [63:0]  write_data_q;

  logic [3:0]   start_count;
  logic         rebuild_started;
  logic [8:0]   read_count;
  logic         reads_done;
  lane_t        read_lane;
  word_t        read_word;
  logic         read_valid_q;
  lane_t        read_lane_q;
  word_t        read_word_q;

  logic         macro_enable;
  logic [7:0]   macro_address;
  logic [63:0]  macro_read;

  logic [8:0]   limit_base;
  logic [NLANES-1:0] limit_extra;

  // --------------------------------------------------------------------------
  // Table writes
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= pointer_valid;
    end
  end

  // Lane and word fields are wider than needed at one of the two sizes
  always_ff @(posedge clk) begin
    if (pointer_valid) begin
      write_lane_q <= pointer_lane[LANE_BITS-1:0];
      write_word_q <= pointer_word[WORD_BITS-1:0];
      write_data_q <= pointer_data;
    end
  end

  // --------------------------------------------------------------------------
  // Rebuild reads
  // --------------------------------------------------------------------------
  // The first read waits 8 cycles after this reset is released, by which
  // time every partition's own synchronizer has released as well. The count
  // carries the lane in its low bits, so word w of every lane is read before
  // word w+1 and each tile's writes are spread over the sweep.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_count <= '0;
    end else if (!rebuild_started) begin
      start_count <= start_count + 1'b1;
    end
  end

  assign rebuild_started = (start_count == 4'(START_WAIT));
  assign reads_done      = read_count[8];
  assign read_lane       = read_count[LANE_BITS-1:0];
  assign read_word       = read_count[7:LANE_BITS];

  // No table write meets the rebuild, because no beat is taken until it
  // ends. The read still gives way to one.
  assign rebuild_read      = rebuild_started && !reads_done && !write_valid_q;
  assign rebuild_read_tile = 2'(read_lane / L);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_count <= '0;
    end else if (rebuild_read_grant) begin
      read_count <= read_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= rebuild_read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (rebuild_read_grant) begin
      read_lane_q <= read_lane;
      read_word_q <= read_word;
    end
  end

  // --------------------------------------------------------------------------
  // Table macro
  // --------------------------------------------------------------------------
  assign macro_enable  = write_valid_q || rebuild_read_grant;
  assign macro_address = write_valid_q ? {write_lane_q, write_word_q} : {read_lane, read_word};

  wgu_sram_256x64 u_table (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (write_valid_q),
    .address    (macro_address),
    .write_data (write_data_q),
    .read_data  (macro_read)
  );

  // --------------------------------------------------------------------------
  // Rebuild writes
  // --------------------------------------------------------------------------
  // The read word is registered here before it travels to the load decoder
  // in the south strip. At size 2 a lane's word w is group (lane mod 2) of
  // entry w, at size 1 it is group (w mod 2) of entry w/2.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rebuild_write <= 1'b0;
    end else begin
      rebuild_write <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid_q) begin
      rebuild_write_tile <= 2'(read_lane_q / L);
      rebuild_write_data <= macro_read;
      if (L == 2) begin
        rebuild_write_entry <= 5'(read_word_q);
        rebuild_write_group <= read_lane_q[0];
      end else begin
        rebuild_write_entry <= 5'(read_word_q >> 1);
        rebuild_write_group <= read_word_q[0];
      end
    end
  end

  // The rebuild ends once every write has returned its tile credit. The last
  // grant has already taken its credit when reads_done is first seen.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rebuild_done <= 1'b0;
    end else if (reads_done && tile_credits_home) begin
      rebuild_done <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Slot limits
  // --------------------------------------------------------------------------
  // The slot limits follow the command's row count, which is set when the
  // command is applied and at least five cycles before the pass start. The
  // second register covers the wire to the east tiles.
  always_ff @(posedge clk) begin
    limit_base <= 9'(sequence_rows >> LANE_BITS);
    for (int l = 0; l < NLANES; l++) begin
      limit_extra[l] <= (32'(sequence_rows[LANE_BITS-1:0]) > l);
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      row_limit[t] <= limit_base;
    end
    row_extra <= limit_extra;
  end

endmodule
