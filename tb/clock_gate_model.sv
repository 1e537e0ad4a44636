// ============================================================================
// clock_gate_model.sv : behavioural stand-in for rtl/clock_gate.sv
// ============================================================================
//
// For the node bench (tb/ring_node_reset_tb.sv) only, which runs without the
// kit's cell models: a latch that is open while the clock is low, as in the
// kit's sg13g2_slgcp_1.

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = enable || test_enable;
    end
  end

  assign gated_clk = clk && enable_latched;

endmodule
