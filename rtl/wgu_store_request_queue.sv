// ============================================================================
// wgu_store_request_queue.sv
// In-order column request queue of one lane
// ============================================================================

module wgu_store_request_queue #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        in_valid,
  input  logic [11:0] in_address,
  input  logic [6:0]  in_stamp,
  input  logic        granted,
  output logic        empty,
  output logic        head_valid,
  output logic [15:0] head_request,
  output logic [3:0]  head_bank,
  output logic [7:0]  head_word,
  output logic [6:0]  head_stamp,
  output logic        next_valid,
  output logic [6:0]  next_stamp,
  output logic        overflow
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic                 head_occupied;
  logic [11:0]          head_address;
  logic [15:0]          head_onehot;
  logic [6:0]           head_entry;
  logic [11:0]          body [DEPTH];
  logic [6:0]           body_stamp [DEPTH];
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W:0]   body_count;
  logic                 body_empty;
  logic [11:0]          body_head;
  logic [15:0]          body_onehot;
  logic [15:0]          in_onehot;
  logic [11:0]          request_address;
  logic                 pop;
  logic                 body_push;
  logic                 body_pop;
  logic                 head_load;
  logic                 head_from_body;

  // --------------------------------------------------------------------------
  // Head and bypass
  // --------------------------------------------------------------------------
  // An empty queue presents the input register directly, so that a request
  // can win its bank in the cycle after it arrives.
  assign empty     = !head_occupied;
  assign in_onehot = 16'b1 << in_address[3:0];

  assign head_valid      = head_occupied || in_valid;
  assign request_address = head_occupied ? head_address : in_address;
  assign head_bank       = request_address[3:0];
  assign head_word       = request_address[11:4];
  assign head_request    = head_occupied ? head_onehot : (in_valid ? in_onehot : 16'b0);
  assign head_stamp      = head_occupied ? head_entry : in_stamp;

  // --------------------------------------------------------------------------
  // Entry behind the head
  // --------------------------------------------------------------------------
  // This entry becomes the head if the lane is granted in this cycle. Without
  // one, the next head can only be a request that enters in the next cycle.
  assign next_valid = head_occupied && (!body_empty || in_valid);
  assign next_stamp = body_empty ? in_stamp : body_stamp[read_pointer];

  // --------------------------------------------------------------------------
  // Queue control
  // --------------------------------------------------------------------------
  // The grant arrives late in the cycle, so it only steers the head register
  // and the pointers. The body is written at its write pointer whenever a
  // request arrives, which is harmless when the request is not kept because
  // the head and body together never hold more than the lane's credits.
  assign body_empty     = body_count == '0;
  assign pop            = granted && head_occupied;
  assign body_push      = in_valid && head_occupied && !(pop && body_empty);
  assign body_pop       = pop && !body_empty;
  assign head_load      = !head_occupied || pop;
  assign head_from_body = head_occupied && !body_empty;
  assign overflow       = body_push && !body_pop && body_count == (POINTER_W + 1)'(DEPTH);

  assign body_head   = body[read_pointer];
  assign body_onehot = 16'b1 << body_head[3:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_occupied <= 1'b0;
      read_pointer  <= '0;
      write_pointer <= '0;
      body_count    <= '0;
    end else begin
      if (head_occupied) begin
        head_occupied <= !pop || !body_empty || in_valid;
      end else begin
        head_occupied <= in_valid && !granted;
      end
      if (body_push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (body_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (body_push && !body_pop) begin
        body_count <= body_count + 1'b1;
      end else if (body_pop && !body_push) begin
        body_count <= body_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_address <= head_from_body ? body_head : in_address;
      head_onehot  <= head_from_body ? body_onehot : in_onehot;
      head_entry   <= head_from_body ? body_stamp[read_pointer] : in_stamp;
    end
    if (in_valid) begin
      body[write_pointer]       <= in_address;
      body_stamp[write_pointer] <= in_stamp;
    end
  end

endmodule
