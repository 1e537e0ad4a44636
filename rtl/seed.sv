// ============================================================================
// seed.sv : quadratic inverse polynomial for the water and iodine seeds
// ============================================================================

module seed #(
  parameter int CYCLES_PER_RAY = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] in_low,
  input  logic [15:0] in_high,
  input  logic [63:0] calib0_word,
  input  logic [63:0] calib1_word,
  input  logic [63:0] calib2_word,
  output logic        out_valid,
  output logic [15:0] out_water,
  output logic [15:0] out_iodine,
  output logic [15:0] out_low,
  output logic [15:0] out_high
);

  localparam int STEP    = CYCLES_PER_RAY + 2;
  localparam int LATENCY = 2 * STEP;

  function automatic logic [15:0] saturate(input logic signed [39:0] value);
    if (value[39:15] == '0 || value[39:15] == '1) begin
      return value[15:0];
    end
    return value[39] ? 16'h8000 : 16'h7fff;
  endfunction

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

  // ---- Coefficients --------------------------------------------------------

  logic [15:0] c0;
  logic [15:0] c1;
  logic [15:0] c2;
  logic [15:0] c3;
  logic [15:0] c4;
  logic [15:0] d0;
  logic [15:0] d1;
  logic [15:0] d2;
  logic [15:0] d3;
  logic [15:0] d4;

  assign c0 = calib0_word[15:0];
  assign c1 = calib0_word[31:16];
  assign d0 = calib0_word[47:32];
  assign d1 = calib0_word[63:48];
  assign c2 = calib1_word[15:0];
  assign c3 = calib1_word[31:16];
  assign c4 = calib1_word[47:32];
  assign d2 = calib1_word[63:48];
  assign d3 = calib2_word[15:0];
  assign d4 = calib2_word[31:16];

  // ==== S1: squares and linear terms ========================================

  logic [6:0][15:0] s1_left;
  logic [6:0][15:0] s1_right;
  logic [6:0][31:0] s1_product;

  assign s1_left[0]  = in_low;
  assign s1_right[0] = in_low;
  assign s1_left[1]  = in_low;
  assign s1_right[1] = in_high;
  assign s1_left[2]  = in_high;
  assign s1_right[2] = in_high;
  assign s1_left[3]  = c0;
  assign s1_right[3] = in_low;
  assign s1_left[4]  = c1;
  assign s1_right[4] = in_high;
  assign s1_left[5]  = d0;
  assign s1_right[5] = in_low;
  assign s1_left[6]  = d1;
  assign s1_right[6] = in_high;

  product_step #(
    .CYCLES_PER_RAY (CYCLES_PER_RAY),
    .COUNT          (7)
  ) s1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (ray_valid[0]),
    .operand_a (s1_left),
    .operand_b (s1_right),
    .product   (s1_product)
  );

  logic [15:0] s1_late_low;
  logic [15:0] s1_late_high;

  ray_register #(
    .WIDTH (32)
  ) s1_late_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (ray_valid[CYCLES_PER_RAY-1]),
    .d       ({in_low, in_high}),
    .q       ({s1_late_low, s1_late_high})
  );

  // S1 sums
  logic signed [39:0] low_low_rounded;
  logic signed [39:0] low_high_rounded;
  logic signed [39:0] high_high_rounded;
  logic signed [32:0] water_linear;
  logic signed [32:0] iodine_linear;

  assign low_low_rounded   = (40'($signed(s1_product[0])) + 40'sd16384) >>> 15;
  assign low_high_rounded  = (40'($signed(s1_product[1])) + 40'sd16384) >>> 15;
  assign high_high_rounded = (40'($signed(s1_product[2])) + 40'sd16384) >>> 15;
  assign water_linear  = 33'($signed(s1_product[3])) + 33'($signed(s1_product[4]));
  assign iodine_linear = 33'($signed(s1_product[5])) + 33'($signed(s1_product[6]));

  logic        [15:0] square_low_low;
  logic        [15:0] square_low_high;
  logic        [15:0] square_high_high;
  logic signed [32:0] s2_water_linear;
  logic signed [32:0] s2_iodine_linear;
  logic        [15:0] s2_low;
  logic        [15:0] s2_high;

  ray_register #(
    .WIDTH (146)
  ) s1_sum_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (ray_valid[STEP-1]),
    .d       ({saturate(low_low_rounded), saturate(low_high_rounded),
               saturate(high_high_rounded), water_linear, iodine_linear,
               s1_late_low, s1_late_high}),
    .q       ({square_low_low, square_low_high, square_high_high,
               s2_water_linear, s2_iodine_linear, s2_low, s2_high})
  );

  // ==== S2: quadratic terms and seeds =======================================

  logic [5:0][15:0] s2_left;
  logic [5:0][15:0] s2_right;
  logic [5:0][31:0] s2_product;

  assign s2_left[0]  = c2;
  assign s2_right[0] = square_low_low;
  assign s2_left[1]  = c3;
  assign s2_right[1] = square_low_high;
  assign s2_left[2]  = c4;
  assign s2_right[2] = square_high_high;
  assign s2_left[3]  = d2;
  assign s2_right[3] = square_low_low;
  assign s2_left[4]  = d3;
  assign s2_right[4] = square_low_high;
  assign s2_left[5]  = d4;
  assign s2_right[5] = square_high_high;

  product_step #(
    .CYCLES_PER_RAY (CYCLES_PER_RAY),
    .COUNT          (6)
  ) s2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (ray_valid[STEP]),
    .operand_a (s2_left),
    .operand_b (s2_right),
    .product   (s2_product)
  );

  logic signed [32:0] late_water_linear;
  logic signed [32:0] late_iodine_linear;
  logic        [15:0] s2_late_low;
  logic        [15:0] s2_late_high;

  ray_register #(
    .WIDTH (98)
  ) s2_late_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (ray_valid[STEP+CYCLES_PER_RAY-1]),
    .d       ({s2_water_linear, s2_iodine_linear, s2_low, s2_high}),
    .q       ({late_water_linear, late_iodine_linear, s2_late_low, s2_late_high})
  );

  // S2 sums
  logic signed [39:0] water_sum;
  logic signed [39:0] iodine_sum;

  assign water_sum = (40'(late_water_linear)
                      + (40'($signed(s2_product[0])) <<< 1)
                      + (40'($signed(s2_product[1])) <<< 1)
                      + (40'($signed(s2_product[2])) <<< 1)
                      + 40'sd2048) >>> 12;
  assign iodine_sum = (40'(late_iodine_linear)
                       + (40'($signed(s2_product[3])) <<< 1)
                       + (40'($signed(s2_product[4])) <<< 1)
                       + (40'($signed(s2_product[5])) <<< 1)
                       + 40'sd2048) >>> 12;

  ray_register #(
    .WIDTH (64)
  ) output_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (ray_valid[LATENCY-1]),
    .d       ({saturate(water_sum), saturate(iodine_sum), s2_late_low, s2_late_high}),
    .q       ({out_water, out_iodine, out_low, out_high})
  );

endmodule
