// ============================================================================
// wgu_store_write_queue.sv
// Queue of beat slots waiting to write one bank
// ============================================================================

module wgu_store_write_queue #(
  parameter int WIDTH = 2,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_slot,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_slot,
  output logic             overflow
);

  // Pointers wrap by overflow, so DEPTH must be a power of two
  localparam int POINTER_W = $clog2(DEPTH);

  logic [WIDTH-1:0]     slot [DEPTH];
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W:0]   count;

  assign head_valid = count != 0;
  assign head_slot  = slot[read_pointer];
  assign overflow   = push && !pop && count == (POINTER_W + 1)'(DEPTH);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      slot[write_pointer] <= push_slot;
    end
  end

endmodule
