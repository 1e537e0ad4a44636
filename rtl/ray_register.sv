// ============================================================================
// ray_register.sv : register bank loaded once per ray
// ============================================================================

module ray_register #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic bank_clk;

  clock_gate gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    q <= d;
  end

endmodule
