// ============================================================================
// wgu_drain_collector.sv
// Drain word FIFOs and beat assembly
// ============================================================================

module wgu_drain_collector
  import wgu_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    port_reset_n,

  input  logic                    drain_start,
  input  logic [10:0]             drain_beats,
  output logic                    drain_end,

  input  logic [NLANES-1:0]       lane_valid,
  input  logic [NLANES-1:0][31:0] lane_data,
  output logic [NLANES-1:0]       lane_credit,

  output logic                    drain_valid,
  input  logic                    drain_ready,
  output logic [255:0]            drain_data,
  output logic                    drain_last
);

  localparam int WORDS_PER_LANE = 8 / NLANES;
  localparam int COUNT_BITS     = $clog2(WORDS_PER_LANE + 1);

  logic [NLANES-1:0]                           input_valid;
  logic [NLANES-1:0][31:0]                     input_data;
  logic [NLANES-1:0]                           fifo_pop;
  logic [NLANES-1:0]                           fifo_empty;
  logic [NLANES-1:0][31:0]                     fifo_data;
  logic [NLANES-1:0][COUNT_BITS-1:0]           slot_count;
  logic [NLANES-1:0][WORDS_PER_LANE-1:0][31:0] slot_data;
  logic [NLANES-1:0]                           slot_full;
  logic [NLANES-1:0]                           full_after_form;
  logic [NLANES-1:0]                           full_after_hold;
  logic                                        all_full;

  logic                                        form;
  logic [255:0]                                beat_data;
  logic                                        beat_last;
  logic [10:0]                                 beat_index;
  logic [10:0]                                 beats_q;

  logic                                        out_valid;
  logic                                        out_last;
  logic [255:0]                                out_data;
  logic                                        skid_valid;
  logic                                        skid_last;
  logic [255:0]                                skid_data;
  logic                                        out_take;

  // --------------------------------------------------------------------------
  // Lane inputs
  // --------------------------------------------------------------------------
  // Push without a check. A lane sends only against a credit, and every credit
  // stands for a free FIFO entry.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= '0;
      lane_credit <= '0;
    end else begin
      input_valid <= lane_valid;
      lane_credit <= fifo_pop;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= lane_data;
  end

  // --------------------------------------------------------------------------
  // Lane FIFOs and word slots
  // --------------------------------------------------------------------------
  for (genvar l = 0; l < NLANES; l++) begin : g_lane
    /* verilator lint_off PINCONNECTEMPTY */
    wgu_fifo #(
      .WIDTH (32),
      .DEPTH (DRAIN_FIFO_DEPTH)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (reset_n),
      .push      (input_valid[l]),
      .push_data (input_data[l]),
      .pop       (fifo_pop[l]),
      .pop_data  (fifo_data[l]),
      .empty     (fifo_empty[l]),
      .full      (),
      .count     ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign slot_full[l] = (slot_count[l] == COUNT_BITS'(WORDS_PER_LANE));
    assign fifo_pop[l]  = !fifo_empty[l] && (!slot_full[l] || form);

    // Whether the slots are full in the next cycle, with and without a beat
    // formed in this one
    assign full_after_form[l] = (WORDS_PER_LANE == 1) && !fifo_empty[l];
    assign full_after_hold[l] = slot_full[l]
                             || (slot_count[l] == COUNT_BITS'(WORDS_PER_LANE - 1) && !fifo_empty[l]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        slot_count[l] <= '0;
      end else if (form) begin
        slot_count[l] <= COUNT_BITS'(fifo_pop[l]);
      end else if (fifo_pop[l]) begin
        slot_count[l] <= slot_count[l] + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (fifo_pop[l]) begin
        slot_data[l][form ? 0 : 32'(slot_count[l])] <= fifo_data[l];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat assembly
  // --------------------------------------------------------------------------
  // Lane i fills words WORDS_PER_LANE*i onwards, its earlier accumulator in
  // the lower word.
  //
  // all_full repeats the AND of every lane's slot_full in a register of its
  // own. The lanes' slots stand under their tiles across the whole strip,
  // and the AND and the beat decision would otherwise cross it twice in one
  // cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      all_full <= 1'b0;
    end else begin
      all_full <= form ? (&full_after_form) : (&full_after_hold);
    end
  end

  assign form      = all_full && !skid_valid;
  assign beat_data = slot_data;
  assign beat_last = (beat_index == beats_q - 1'b1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_index <= '0;
      beats_q    <= '0;
    end else if (drain_start) begin
      beat_index <= '0;
      beats_q    <= drain_beats;
    end else if (form) begin
      beat_index <= beat_index + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------
  // The skid register lets the beat side run from a registered ready, and
  // drain_ready reaches only the output registers.
  assign out_take = out_valid && drain_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      drain_end  <= 1'b0;
    end else begin
      drain_end <= out_take && out_last;
      if (!out_valid || out_take) begin
        out_valid  <= skid_valid || form;
        skid_valid <= 1'b0;
      end else if (form) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || out_take) begin
      out_data <= skid_valid ? skid_data : beat_data;
      out_last <= skid_valid ? skid_last : beat_last;
    end
    if (form) begin
      skid_data <= beat_data;
      skid_last <= beat_last;
    end
  end

  assign drain_valid = out_valid && port_reset_n;
  assign drain_data  = out_data;
  assign drain_last  = out_last;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!reset_n)
    all_full == (&slot_full));

endmodule
