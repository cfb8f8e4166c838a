// ============================================================================
// wgu_accumulators.sv
// Accumulator macros of one lane with write queues
// ============================================================================

module wgu_accumulators (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        read_enable,
  input  logic [9:0]  read_index,
  output logic [31:0] read_value,
  output logic [31:0] read_other,

  input  logic        write_enable,
  input  logic [9:0]  write_index,
  input  logic [31:0] write_value,
  input  logic [31:0] write_other,

  input  logic        clear_start,
  output logic        clear_done,

  output logic        write_stall,
  output logic        idle
);

  // Reads of one pass or drain run in order of k, so a read never hits one macro in two cycles
  // running and a queue holds at most one write. The walker stall on a full queue guards that rule.
  localparam int QUEUE_DEPTH = 2;
  localparam int QUEUE_WIDTH = 8 + 64;
  localparam int COUNT_BITS  = $clog2(QUEUE_DEPTH + 1);

  logic [63:0] write_word;
  logic        clear_active;
  logic [7:0]  clear_address;
  logic [1:0]  queue_stall;
  logic [1:0]  queue_empty;
  logic [1:0]  read_pending;
  logic [63:0] macro_word [2];

  assign write_word = write_index[9] ? {write_value, write_other} : {write_other, write_value};

  // --------------------------------------------------------------------------
  // Clear sweep
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_active  <= 1'b0;
      clear_address <= '0;
    end else if (clear_start) begin
      clear_active  <= 1'b1;
      clear_address <= '0;
    end else if (clear_active) begin
      clear_address <= clear_address + 1'b1;
      if (clear_address == 8'hFF) begin
        clear_active <= 1'b0;
      end
    end
  end

  assign clear_done = clear_active && (clear_address == 8'hFF);

  // --------------------------------------------------------------------------
  // Macros, one per parity of k
  // --------------------------------------------------------------------------
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic                   read_hit;
    logic                   queue_push;
    logic                   queue_pop;
    logic [QUEUE_WIDTH-1:0] queue_head;
    logic [COUNT_BITS-1:0]  queue_count;
    logic                   macro_enable;
    logic [7:0]             macro_address;
    logic [63:0]            macro_write_data;
    logic [63:0]            macro_read_data;

    assign read_hit   = read_enable && (read_index[0] == m[0]);
    assign queue_push = write_enable && (write_index[0] == m[0]);

    // Write queue
    // verilator lint_off PINCONNECTEMPTY
    wgu_fifo #(
      .WIDTH (QUEUE_WIDTH),
      .DEPTH (QUEUE_DEPTH)
    ) u_write_queue (
      .clk       (clk),
      .rst_n     (reset_n),
      .push      (queue_push),
      .push_data ({write_index[8:1], write_word}),
      .pop       (queue_pop),
      .pop_data  (queue_head),
      .empty     (queue_empty[m]),
      .full      (),
      .count     (queue_count)
    );
    // verilator lint_on PINCONNECTEMPTY

    assign queue_pop      = !queue_empty[m] && !read_hit && !clear_active;
    assign queue_stall[m] = (queue_count == COUNT_BITS'(QUEUE_DEPTH));

    // Port arbitration, reads first
    assign macro_enable  = read_hit || queue_pop || clear_active;
    assign macro_address = read_hit     ? read_index[8:1] :
                           clear_active ? clear_address   :
                                          queue_head[71:64];
    assign macro_write_data = clear_active ? 64'd0 : queue_head[63:0];

    wgu_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (macro_enable),
      .write      (!read_hit),
      .address    (macro_address),
      .write_data (macro_write_data),
      .read_data  (macro_read_data)
    );

    // Output register
    always_ff @(posedge clk) begin
      read_pending[m] <= read_hit;
    end

    always_ff @(posedge clk) begin
      if (read_pending[m]) begin
        macro_word[m] <= macro_read_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Half select
  // --------------------------------------------------------------------------
  logic        select_macro [2];
  logic        select_half  [2];
  logic [63:0] selected_word;

  always_ff @(posedge clk) begin
    select_macro[0] <= read_index[0];
    select_half[0]  <= read_index[9];
    select_macro[1] <= select_macro[0];
    select_half[1]  <= select_half[0];
  end

  assign selected_word = macro_word[select_macro[1]];

  always_ff @(posedge clk) begin
    read_value <= select_half[1] ? selected_word[63:32] : selected_word[31:0];
    read_other <= select_half[1] ? selected_word[31:0]  : selected_word[63:32];
  end

  assign write_stall = |queue_stall;
  assign idle        = &queue_empty && !clear_active;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
`ifndef SYNTHESIS
  // From a random start state reset_n can read 1 before any reset has been
  // applied, so the checks wait until it has been seen low.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && reset_seen) begin
      assert (!(clear_active && (read_enable || write_enable || !(&queue_empty))))
        else $error("wgu_accumulators: access during a clear");
    end
  end
`endif

endmodule
