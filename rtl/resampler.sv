// ============================================================================
// resampler.sv : opposite-energy interpolation between views n-1 and n+1
// ============================================================================

module resampler #(
  parameter int CYCLES_PER_RAY = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] in_a,
  input  logic [15:0] in_b,
  input  logic [15:0] in_c,
  input  logic        in_kv,
  input  logic [14:0] weight_low,
  input  logic [14:0] weight_high,
  output logic        out_valid,
  output logic [15:0] out_low,
  output logic [15:0] out_high
);

  localparam int LATENCY = 4;

  // ---- Ray pulse chain -----------------------------------------------------

  logic [LATENCY:1] valid_chain;
  logic [LATENCY:0] ray_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_chain <= '0;
    end else begin
      valid_chain <= ray_valid[LATENCY-1:0];
    end
  end

  assign ray_valid = {valid_chain, in_valid};
  assign out_valid = ray_valid[LATENCY];

  // ---- Difference and weight -----------------------------------------------

  logic signed [16:0] difference;
  logic        [15:0] difference_sat;
  logic        [14:0] weight;

  assign difference = $signed({1'b0, in_b}) - $signed({1'b0, in_a});
  assign weight = in_kv ? weight_high : weight_low;

  always_comb begin
    if (difference > 17'sd32767) begin
      difference_sat = 16'h7fff;
    end else if (difference < -17'sd32768) begin
      difference_sat = 16'h8000;
    end else begin
      difference_sat = difference[15:0];
    end
  end

  logic [15:0] step_difference;
  logic [14:0] step_weight;

  ray_register #(
    .WIDTH (31)
  ) difference_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (ray_valid[0]),
    .d       ({difference_sat, weight}),
    .q       ({step_difference, step_weight})
  );

  // ---- Weighted difference -------------------------------------------------

  logic [31:0] product;

  product_step #(
    .CYCLES_PER_RAY (CYCLES_PER_RAY),
    .COUNT          (1)
  ) weighting (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (ray_valid[1]),
    .operand_a (step_difference),
    .operand_b ({1'b0, step_weight}),
    .product   (product)
  );

  // a, c and kV are taken again at the end of the slot, because the input
  // holds for CYCLES_PER_RAY cycles only and the sum needs them in cycle 3.
  logic [15:0] late_a;
  logic [15:0] late_c;
  logic        late_kv;

  ray_register #(
    .WIDTH (33)
  ) late_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (ray_valid[CYCLES_PER_RAY-1]),
    .d       ({in_a, in_c, in_kv}),
    .q       ({late_a, late_c, late_kv})
  );

  // ---- Interpolation and pair order ----------------------------------------

  logic signed [16:0] correction;
  logic signed [17:0] interpolated;
  logic        [15:0] interpolated_sat;
  logic        [15:0] pair_low;
  logic        [15:0] pair_high;

  assign correction = 17'(($signed(product) + 32'sd16384) >>> 15);
  assign interpolated = $signed({2'b00, late_a}) + 18'(correction);

  always_comb begin
    if (interpolated < 18'sd0) begin
      interpolated_sat = 16'h0000;
    end else if (interpolated > 18'sd65535) begin
      interpolated_sat = 16'hffff;
    end else begin
      interpolated_sat = interpolated[15:0];
    end
  end

  assign pair_low = late_kv ? interpolated_sat : late_c;
  assign pair_high = late_kv ? late_c : interpolated_sat;

  ray_register #(
    .WIDTH (32)
  ) output_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (ray_valid[LATENCY-1]),
    .d       ({1'b0, pair_low[15:1], 1'b0, pair_high[15:1]}),
    .q       ({out_low, out_high})
  );

endmodule
