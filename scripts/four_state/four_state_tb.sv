// ============================================================================
// four_state_tb.sv : no unknown control output after reset
// ============================================================================

`timescale 1ns / 1ps

module four_state_tb;

  localparam realtime CORE_PERIOD  = 8.333ns;
  localparam realtime RING_PERIOD  = 40ns;
  localparam realtime RING_SKEW    = 3.1ns;
  localparam int      RESET_CYCLES = 40;
  localparam int      RUN_CYCLES   = 600;
  localparam int      REPORTED     = 10;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic core_clk   = 1'b0;
  logic ring_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(RING_SKEW);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // --------------------------------------------------------------------------
  // Block in functional mode
  // --------------------------------------------------------------------------

  // Every input but the clocks, the resets and the mode pins starts unknown.
  logic        in_valid       = 1'bx;
  logic [15:0] in_sample      = 'x;
  logic        in_view_start  = 1'bx;
  logic        in_row_start   = 1'bx;
  logic        in_kv          = 1'bx;
  logic [7:0]  ring_in_data   = 'x;
  logic        ring_in_frame  = 1'bx;
  logic [7:0]  scan_in        = 'x;

  logic        out_valid;
  logic [15:0] out_water;
  logic [15:0] out_iodine;
  logic [3:0]  out_flags;
  logic        out_view_start;
  logic        out_row_start;
  logic        out_kv;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [7:0]  scan_out;

  vpd dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (in_valid),
    .in_sample      (in_sample),
    .in_view_start  (in_view_start),
    .in_row_start   (in_row_start),
    .in_kv          (in_kv),
    .out_valid      (out_valid),
    .out_water      (out_water),
    .out_iodine     (out_iodine),
    .out_flags      (out_flags),
    .out_view_start (out_view_start),
    .out_row_start  (out_row_start),
    .out_kv         (out_kv),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (1'b0),
    .test_mode      (1'b0)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  bit core_checking = 1'b0;
  bit ring_checking = 1'b0;
  int checks        = 0;
  int unknowns      = 0;

  task automatic check(string name, bit unknown, string value);
    checks++;
    if (unknown) begin
      unknowns++;
      if (unknowns <= REPORTED) begin
        $display("FAIL  four_state  %s is %s at %0.1f ns", name, value, $realtime);
      end
    end
  endtask

  `define CHECK(signal) check(`"signal`", $isunknown(signal), $sformatf("%b", signal))

  always @(negedge core_clk) begin
    if (core_checking) begin
      `CHECK(out_valid);
      `CHECK(out_water);
      `CHECK(out_iodine);
      `CHECK(out_flags);
      `CHECK(out_view_start);
      `CHECK(out_row_start);
      `CHECK(out_kv);
      `CHECK(scan_out);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      `CHECK(ring_out_data);
      `CHECK(ring_out_frame);
    end
  end

  // --------------------------------------------------------------------------
  // Ring traffic
  // --------------------------------------------------------------------------

  task automatic send_frame(logic [47:0] frame);
    for (int index = 5; index >= 0; index--) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data  = frame[8 * index +: 8];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data  = 8'h00;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // Resets rise mid-cycle. The stream stays idle with unknown data, and the
  // ring reads WEIGHT_LOW once and collects the answer.
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);

    @(negedge ring_clk);
    ring_rst_n    = 1'b1;
    ring_in_frame = 1'b0;
    ring_in_data  = 8'h00;
    ring_checking = 1'b1;

    @(negedge core_clk);
    core_rst_n    = 1'b1;
    in_valid      = 1'b0;
    core_checking = 1'b1;

    fork
      repeat (RUN_CYCLES) @(posedge core_clk);
      begin
        repeat (4) @(negedge ring_clk);
        send_frame(48'h00_02_00_00_0000);
        repeat (20) @(negedge ring_clk);
        send_frame(48'h00_08_00_00_0000);
      end
    join

    if (unknowns != 0) begin
      $display("FAIL  four_state  %0d of %0d output samples unknown", unknowns, checks);
      $fatal(1);
    end
    $display("PASS  four_state  %0d output samples known over %0d core cycles after reset", checks, RUN_CYCLES);
    $finish;
  end

endmodule
