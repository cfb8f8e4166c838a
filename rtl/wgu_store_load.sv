// ============================================================================
// wgu_store_load.sv
// Activation beat buffer and bank write scheduling
// ============================================================================

module wgu_store_load
  import wgu_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   beat_valid,
  input  logic [9:0]             beat_address,
  input  logic [511:0]           beat_data,
  input  logic [15:0]            bank_read,
  output logic [15:0]            write_valid,
  output logic [15:0][7:0]       write_word,
  output logic [15:0][127:0]     write_data,
  output logic                   credit,
  output logic                   idle,
  output logic                   overflow
);

  localparam int SLOTS  = STORE_LOAD_CREDITS;
  localparam int SLOT_W = $clog2(SLOTS);

  logic [SLOTS-1:0][511:0] slot_data;
  logic [SLOTS-1:0][7:0]   slot_word;
  logic [SLOTS-1:0][3:0]   pending;
  logic [SLOTS-1:0][3:0]   pending_next;
  logic [SLOTS-1:0]        slot_free;
  logic [SLOTS-1:0]        free_before;
  logic [SLOTS-1:0]        allocate;
  logic [SLOT_W-1:0]       allocate_slot;
  logic [SLOTS-1:0]        slot_clk;
  logic [SLOTS-1:0]        completed;
  logic [15:0]             queue_push;
  logic [15:0]             queue_valid;
  logic [15:0][SLOT_W-1:0] queue_slot;
  logic [15:0]             queue_overflow;
  logic [15:0]             written;
  logic [SLOTS-1:0]        owed;
  logic [SLOTS-1:0]        owing;
  logic [SLOTS-1:0]        owing_before;

  // --------------------------------------------------------------------------
  // Slot allocation
  // --------------------------------------------------------------------------
  // The top holds one credit per slot, so a beat always finds a free slot. A
  // slot whose credit is still owed stays taken, which keeps a second
  // completion of the slot from meeting the first one's flag.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_free[s] = pending[s] == 4'b0 && !owed[s];
    end
  end

  always_comb begin
    logic free_seen;
    free_seen = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      free_before[s] = free_seen;
      free_seen      = free_seen | slot_free[s];
    end
  end

  assign allocate = {SLOTS{beat_valid}} & slot_free & ~free_before;

  always_comb begin
    allocate_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (allocate[s]) begin
        allocate_slot = SLOT_W'(s);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot buffers
  // --------------------------------------------------------------------------
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [511:0] data;
    logic [7:0]   word;

    wgu_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (allocate[s]),
      .test_enable (scan_en),
      .force_on    (!reset_n),
      .gated_clk   (slot_clk[s])
    );

    always_ff @(posedge slot_clk[s]) begin
      data <= beat_data;
      word <= beat_address[9:2];
    end

    assign slot_data[s] = data;
    assign slot_word[s] = word;
  end

  // --------------------------------------------------------------------------
  // Bank write queues
  // --------------------------------------------------------------------------
  // Columns 4b to 4b+3 of beat b fall in banks 4*b[1:0] to 4*b[1:0]+3, all at
  // one word. Each bank keeps the order of its slots, so that a later beat to
  // the same address is written last. The queue depth is the slot count
  // rounded up to a power of two, because the queue pointers wrap by overflow.
  for (genvar b = 0; b < 16; b++) begin : g_bank
    assign queue_push[b] = beat_valid && beat_address[1:0] == 2'(b / 4);

    wgu_store_write_queue #(
      .WIDTH (SLOT_W),
      .DEPTH (1 << SLOT_W)
    ) u_queue (
      .clk        (clk),
      .reset_n    (reset_n),
      .push       (queue_push[b]),
      .push_slot  (allocate_slot),
      .pop        (written[b]),
      .head_valid (queue_valid[b]),
      .head_slot  (queue_slot[b]),
      .overflow   (queue_overflow[b])
    );

    assign write_valid[b] = queue_valid[b];
    assign write_word[b]  = slot_word[queue_slot[b]];
    assign write_data[b]  = slot_data[queue_slot[b]][128*(b%4) +: 128];
    assign written[b]     = queue_valid[b] && !bank_read[b];
  end

  // --------------------------------------------------------------------------
  // Write completion
  // --------------------------------------------------------------------------
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      pending_next[s] = pending[s];
      for (int b = 0; b < 16; b++) begin
        if (written[b] && queue_slot[b] == SLOT_W'(s)) begin
          pending_next[s][b%4] = 1'b0;
        end
      end
      if (allocate[s]) begin
        pending_next[s] = 4'b1111;
      end
      completed[s] = pending[s] != 4'b0 && pending_next[s] == 4'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Credit return
  // --------------------------------------------------------------------------
  // Several beats can finish in one cycle, but the credit output is a single
  // pulse. The lowest finished or owed slot is returned at once and the
  // others keep a flag each, to leave no adder between the bank grants and
  // the credit.
  assign owing = owed | completed;

  always_comb begin
    logic owing_seen;
    owing_seen = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      owing_before[s] = owing_seen;
      owing_seen      = owing_seen | owing[s];
    end
  end

  assign credit = |owing;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= '0;
      owed    <= '0;
    end else begin
      pending <= pending_next;
      owed    <= owing & owing_before;
    end
  end

  assign overflow = (beat_valid && !(|slot_free)) || (|queue_overflow);
  assign idle = !beat_valid && !(|pending);

endmodule
