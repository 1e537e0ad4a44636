// ============================================================================
// scan_shift_tb.sv : shift test through every scan chain of a netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int    CHAINS     = 8;
  localparam int    RING_CHAIN = 7;
  localparam time   PERIOD     = 40ns;
  localparam time   RING_SKEW  = 10ns;
  localparam int    REPORTED   = 5;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    return longest;
  endfunction

  // All-0 and all-1 flushes fill the longest chain, then random bits pass
  // through it twice.
  localparam int FLUSH  = longest_chain() + 4;
  localparam int CYCLES = 4 * FLUSH;

  // --------------------------------------------------------------------------
  // Block in shift mode
  // --------------------------------------------------------------------------

  logic       core_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic [7:0] scan_in  = 8'd0;
  logic [7:0] scan_out;

  always #(PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(RING_SKEW);
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  vpd dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (1'b1),
    .ring_rst_n     (1'b1),
    .in_valid       (1'b0),
    .in_sample      (16'd0),
    .in_view_start  (1'b0),
    .in_row_start   (1'b0),
    .in_kv          (1'b0),
    .out_valid      (),
    .out_water      (),
    .out_iodine     (),
    .out_flags      (),
    .out_view_start (),
    .out_row_start  (),
    .out_kv         (),
    .ring_in_data   (8'd0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (),
    .ring_out_frame (),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (1'b1),
    .test_mode      (1'b1)
  );

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------

  bit stimulus [CHAINS][CYCLES];
  int compared [CHAINS];
  int errors   [CHAINS];

  initial begin
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (32'(chain) * 32'h0101_0101);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stimulus[chain][cycle] = cycle < FLUSH ? 1'b0 : cycle < 2 * FLUSH ? 1'b1 : state[31];
      end
    end
  end

  // A bit driven after the falling edge of cycle t must be seen at scan_out
  // after the falling edge of cycle t + length, and not a cycle sooner or later.
  task automatic shift_cycle(int first, int last, int cycle);
    for (int chain = first; chain <= last; chain++) begin
      int length = CHAIN_LENGTH[chain];
      if (cycle >= length) begin
        bit expected = stimulus[chain][cycle - length] ^ CHAIN_INVERTED[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          errors[chain]++;
          if (errors[chain] <= REPORTED) begin
            $display("FAIL  shift  chain %0d cycle %0d: scan_out %b, sent %b at cycle %0d",
                     chain, cycle, scan_out[chain], expected, cycle - length);
          end
        end
      end
      scan_in[chain] = stimulus[chain][cycle];
    end
  endtask

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  bit core_done = 1'b0;
  bit ring_done = 1'b0;

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      shift_cycle(0, RING_CHAIN - 1, cycle);
    end
    core_done = 1'b1;
  end

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge ring_clk);
      shift_cycle(RING_CHAIN, RING_CHAIN, cycle);
    end
    ring_done = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  initial begin
    int failed = 0;
    wait (core_done && ring_done);
    $display("chain  length  compared  errors");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%-5d  %6d  %8d  %6d", chain, CHAIN_LENGTH[chain], compared[chain], errors[chain]);
      if (errors[chain] != 0 || compared[chain] < 3 * FLUSH) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("FAIL  shift  %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("PASS  shift  %0d chains, %0d cycles each", CHAINS, CYCLES);
    $finish;
  end

endmodule
