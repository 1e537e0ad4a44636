// ============================================================================
// ray_delay.sv : ray data carried across a span of cycles
// ============================================================================

// A bank holds its ray for CYCLES_PER_RAY cycles only, so the data hops
// through one bank every CYCLES_PER_RAY cycles and the last hop is shortened
// to land exactly DELAY cycles after d first shows. d must hold for
// CYCLES_PER_RAY cycles from valid[0].
module ray_delay #(
  parameter int CYCLES_PER_RAY = 3,
  parameter int WIDTH          = 16,
  parameter int DELAY          = 3
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [DELAY-1:0] valid,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int HOPS = (DELAY + CYCLES_PER_RAY - 1) / CYCLES_PER_RAY;

  logic [HOPS:0][WIDTH-1:0] stage;

  assign stage[0] = d;

  for (genvar i = 1; i <= HOPS; i++) begin : hop
    localparam int LOAD = (i == HOPS) ? DELAY - 1 : i * CYCLES_PER_RAY - 1;

    ray_register #(
      .WIDTH (WIDTH)
    ) bank (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (valid[LOAD]),
      .d       (stage[i-1]),
      .q       (stage[i])
    );
  end

  assign q = stage[HOPS];

endmodule
