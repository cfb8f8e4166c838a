// ============================================================================
// wgu_scan_tb.sv
// Scan shift test through every chain
// ============================================================================

`timescale 1ns/1ps

module wgu_scan_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;

  logic                   clk;
  logic                   reg_clk;
  logic                   rst_n;
  logic                   reg_rst_n;
  logic                   scan_en;
  logic                   test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire  [SCAN_CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // Both clocks shift at 100 MHz in phase. No chain crosses between them.
  initial begin
    clk     = 1'b0;
    reg_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2);
      clk     = ~clk;
      reg_clk = ~reg_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------

  // Three segments, each longer than the longest chain: a walking one, a
  // walking zero and random bits. The walking bit enters chain c at cycle c,
  // so two chains swapped at their ports would not match.
  int longest;
  int segment;
  int cycles;
  logic pattern [SCAN_CHAINS][];

  function automatic logic pattern_bit(int chain, int cycle);
    int position;
    position = cycle % segment;
    case (cycle / segment)
      0:       return position == chain;
      1:       return position != chain;
      default: return 1'($urandom());
    endcase
  endfunction

  initial begin
    longest = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] < 1) begin
        $fatal(1, "SCAN FAIL chain %0d has no flops", chain);
      end
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end
    segment = longest + SCAN_CHAINS + 16;
    cycles  = 3 * segment;

    void'($urandom(32'h5CA7));
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain][cycle] = pattern_bit(chain, cycle);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  // Inputs change and outputs are read at the falling edge. After rising edge
  // n, the bit applied before edge n - N + 1 stands in the last flop of a
  // chain of N flops, and every SDFH in the chain has inverted it once.
  int errors [SCAN_CHAINS];
  int checked [SCAN_CHAINS];

  initial begin
    int   length;
    logic expected;
    int   total_errors;

    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = '0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      errors[chain]  = 0;
      checked[chain] = 0;
    end

    repeat (4) @(negedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    wait (cycles > 0);
    $display("SCAN %0d chains, longest %0d flops, %0d shift cycles", SCAN_CHAINS, longest, cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        length = CHAIN_LENGTH[chain];
        if (cycle < length) continue;
        expected = pattern[chain][cycle - length] ^ length[0];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 4) begin
            $display("SCAN MISMATCH chain %0d cycle %0d: scan_out %b, expected %b",
                     chain, cycle, scan_out[chain], expected);
          end
          errors[chain]++;
        end
      end
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    total_errors = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      $display("SCAN chain %2d  flops %5d  bits checked %5d  errors %5d",
               chain, CHAIN_LENGTH[chain], checked[chain], errors[chain]);
      total_errors += errors[chain];
      if (checked[chain] < 2 * CHAIN_LENGTH[chain]) begin
        $display("SCAN chain %0d was checked over too few bits", chain);
        total_errors++;
      end
    end

    if (total_errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $fatal(1, "%0d scan errors", total_errors);
    end
    $finish;
  end

endmodule
