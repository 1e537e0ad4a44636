// ============================================================================
// product_step.sv : independent products spread over the ray's phases
// ============================================================================

// Product j runs on multiplier (j mod UNITS) in phase (j div UNITS). Phase p
// selects its operands in cycle p after start and its product shows from
// cycle p + 2 until the next ray reloads that phase register.
module product_step #(
  parameter int CYCLES_PER_RAY = 3,
  parameter int COUNT          = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   start,
  input  logic [COUNT-1:0][15:0] operand_a,
  input  logic [COUNT-1:0][15:0] operand_b,
  output logic [COUNT-1:0][31:0] product
);

  localparam int UNITS = (COUNT + CYCLES_PER_RAY - 1) / CYCLES_PER_RAY;

  for (genvar m = 0; m < UNITS; m++) begin : unit
    localparam int USED = (COUNT - m + UNITS - 1) / UNITS;

    logic [USED-1:0][15:0] a;
    logic [USED-1:0][15:0] b;
    logic [USED-1:0][31:0] result;

    for (genvar p = 0; p < USED; p++) begin : phase
      assign a[p] = operand_a[m + p * UNITS];
      assign b[p] = operand_b[m + p * UNITS];
      assign product[m + p * UNITS] = result[p];
    end

    multiplier #(
      .PHASES (USED)
    ) core (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .start     (start),
      .operand_a (a),
      .operand_b (b),
      .product   (result)
    );
  end

endmodule
