// ============================================================================
// newton.sv : one Newton step on the forward model, with clamp
// ============================================================================

module newton #(
  parameter int CYCLES_PER_RAY = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] in_water,
  input  logic [15:0] in_iodine,
  input  logic [15:0] in_low,
  input  logic [15:0] in_high,
  input  logic [63:0] calib2_word,
  input  logic [63:0] calib3_word,
  input  logic [63:0] calib4_word,
  input  logic [15:0] det_threshold,
  input  logic [15:0] water_min,
  input  logic [15:0] water_max,
  input  logic [15:0] iodine_min,
  input  logic [15:0] iodine_max,
  output logic        out_valid,
  output logic [15:0] out_water,
  output logic [15:0] out_iodine,
  output logic        out_ill,
  output logic        out_clamp,
  output logic        out_range
);

  // Schedule, in cycles after in_valid. The reciprocal shows 9 cycles after
  // the determinant. N3 waits one cycle for the residual saturation, which
  // costs nothing because it finishes well ahead of the reciprocal. F takes
  // two phases and then the shift, the update and the clamp, one cycle each.
  localparam int STEP     = CYCLES_PER_RAY + 2;
  localparam int N2_START = STEP;
  localparam int N2_DONE  = 2 * STEP;
  localparam int N3_START = N2_DONE + 1;
  localparam int N3_DONE  = N3_START + STEP;
  localparam int F_START  = N2_DONE + 9;
  localparam int LATENCY  = F_START + 6;

  // The numerators must hold in cycles F_START and F_START + 1, the tail in
  // cycles LATENCY - 3 and LATENCY - 2.
  localparam int NUMERATOR_DELAY = F_START + 2 - CYCLES_PER_RAY - N3_DONE;
  localparam int TAIL_DELAY      = LATENCY - 1 - CYCLES_PER_RAY - N3_DONE;

  function automatic logic [15:0] saturate(input logic signed [39:0] value);
    if (value[39:15] == '0 || value[39:15] == '1) begin
      return value[15:0];
    end
    return value[39] ? 16'h8000 : 16'h7fff;
  endfunction

  function automatic logic saturates(input logic signed [39:0] value);
    return !(value[39:15] == '0 || value[39:15] == '1);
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

  // calib2 shows STEP cycles ahead of in_valid, before this unit has any
  // pulse to load it with, so a0 and a1 run through a delay line on the free
  // clock and come out beside the ray.
  logic [STEP-1:0][31:0] early_delay;

  always_ff @(posedge clk) begin
    early_delay <= {early_delay[STEP-2:0], calib2_word[63:32]};
  end

  logic [15:0] a0;
  logic [15:0] a1;
  logic [15:0] a2;
  logic [15:0] a3;
  logic [15:0] a4;
  logic [15:0] b0;
  logic [15:0] b1;
  logic [15:0] b2;
  logic [15:0] b3;
  logic [15:0] b4;

  assign a0 = early_delay[STEP-1][15:0];
  assign a1 = early_delay[STEP-1][31:16];
  assign a2 = calib3_word[15:0];
  assign a3 = calib3_word[31:16];
  assign a4 = calib3_word[47:32];
  assign b0 = calib3_word[63:48];
  assign b1 = calib4_word[15:0];
  assign b2 = calib4_word[31:16];
  assign b3 = calib4_word[47:32];
  assign b4 = calib4_word[63:48];

  // ==== N1: forward model and Jacobian products =============================

  logic [14:0][15:0] n1_left;
  logic [14:0][15:0] n1_right;
  logic [14:0][31:0] n1_product;

  assign n1_left[0]   = in_water;
  assign n1_right[0]  = in_water;
  assign n1_left[1]   = in_water;
  assign n1_right[1]  = in_iodine;
  assign n1_left[2]   = in_iodine;
  assign n1_right[2]  = in_iodine;
  assign n1_left[3]   = a0;
  assign n1_right[3]  = in_water;
  assign n1_left[4]   = a1;
  assign n1_right[4]  = in_iodine;
  assign n1_left[5]   = b0;
  assign n1_right[5]  = in_water;
  assign n1_left[6]   = b1;
  assign n1_right[6]  = in_iodine;
  assign n1_left[7]   = a2;
  assign n1_right[7]  = in_water;
  assign n1_left[8]   = a3;
  assign n1_right[8]  = in_iodine;
  assign n1_left[9]   = a3;
  assign n1_right[9]  = in_water;
  assign n1_left[10]  = a4;
  assign n1_right[10] = in_iodine;
  assign n1_left[11]  = b2;
  assign n1_right[11] = in_water;
  assign n1_left[12]  = b3;
  assign n1_right[12] = in_iodine;
  assign n1_left[13]  = b3;
  assign n1_right[13] = in_water;
  assign n1_left[14]  = b4;
  assign n1_right[14] = in_iodine;

  product_step #(
    .CYCLES_PER_RAY (CYCLES_PER_RAY),
    .COUNT          (15)
  ) n1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (ray_valid[0]),
    .operand_a (n1_left),
    .operand_b (n1_right),
    .product   (n1_product)
  );

  logic        [15:0] n1_water;
  logic        [15:0] n1_iodine;
  logic        [15:0] n1_low;
  logic        [15:0] n1_high;
  logic signed [15:0] late_a0;
  logic signed [15:0] late_a1;
  logic signed [15:0] late_b0;
  logic signed [15:0] late_b1;
  logic        [95:0] late_quadratic;

  ray_register #(
    .WIDTH (224)
  ) n1_late_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (ray_valid[CYCLES_PER_RAY-1]),
    .d       ({in_water, in_iodine, in_low, in_high, a0, a1, b0, b1,
               a2, a3, a4, b2, b3, b4}),
    .q       ({n1_water, n1_iodine, n1_low, n1_high,
               late_a0, late_a1, late_b0, late_b1, late_quadratic})
  );

  // N1 sums
  logic signed [39:0] p1 [15];

  for (genvar j = 0; j < 15; j++) begin : n1_wide
    assign p1[j] = 40'($signed(n1_product[j]));
  end

  // The residual starts as x * 2**12 less the linear terms, so the
  // measurement need not travel on to N2.
  logic signed [33:0] low_partial;
  logic signed [33:0] high_partial;
  logic signed [39:0] jacobian_00_sum;
  logic signed [39:0] jacobian_01_sum;
  logic signed [39:0] jacobian_10_sum;
  logic signed [39:0] jacobian_11_sum;

  assign low_partial  = 34'($signed({12'd0, n1_low, 12'd0}) - p1[3] - p1[4]);
  assign high_partial = 34'($signed({12'd0, n1_high, 12'd0}) - p1[5] - p1[6]);

  assign jacobian_00_sum = ((40'(late_a0) <<< 14) + (p1[7] <<< 1) + p1[8] + 40'sd8192) >>> 14;
  assign jacobian_01_sum = ((40'(late_a1) <<< 14) + p1[9] + (p1[10] <<< 1) + 40'sd8192) >>> 14;
  assign jacobian_10_sum = ((40'(late_b0) <<< 14) + (p1[11] <<< 1) + p1[12] + 40'sd8192) >>> 14;
  assign jacobian_11_sum = ((40'(late_b1) <<< 14) + p1[13] + (p1[14] <<< 1) + 40'sd8192) >>> 14;

  logic [15:0] square_water;
  logic [15:0] square_mixed;
  logic [15:0] square_iodine;
  logic [33:0] n2_low_partial;
  logic [33:0] n2_high_partial;
  logic [15:0] jacobian_00;
  logic [15:0] jacobian_01;
  logic [15:0] jacobian_10;
  logic [15:0] jacobian_11;
  logic [15:0] n2_a2;
  logic [15:0] n2_a3;
  logic [15:0] n2_a4;
  logic [15:0] n2_b2;
  logic [15:0] n2_b3;
  logic [15:0] n2_b4;
  logic [15:0] n2_water;
  logic [15:0] n2_iodine;

  ray_register #(
    .WIDTH (308)
  ) n1_sum_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (ray_valid[N2_START-1]),
    .d       ({saturate((p1[0] + 40'sd16384) >>> 15),
               saturate((p1[1] + 40'sd16384) >>> 15),
               saturate((p1[2] + 40'sd16384) >>> 15),
               low_partial, high_partial,
               saturate(jacobian_00_sum), saturate(jacobian_01_sum),
               saturate(jacobian_10_sum), saturate(jacobian_11_sum),
               late_quadratic, n1_water, n1_iodine}),
    .q       ({square_water, square_mixed, square_iodine,
               n2_low_partial, n2_high_partial,
               jacobian_00, jacobian_01, jacobian_10, jacobian_11,
               n2_a2, n2_a3, n2_a4, n2_b2, n2_b3, n2_b4,
               n2_water, n2_iodine})
  );

  // ==== N2: residual and determinant ========================================

  logic [7:0][15:0] n2_left;
  logic [7:0][15:0] n2_right;
  logic [7:0][31:0] n2_product;

  assign n2_left[0]  = n2_a2;
  assign n2_right[0] = square_water;
  assign n2_left[1]  = n2_a3;
  assign n2_right[1] = square_mixed;
  assign n2_left[2]  = n2_a4;
  assign n2_right[2] = square_iodine;
  assign n2_left[3]  = n2_b2;
  assign n2_right[3] = square_water;
  assign n2_left[4]  = n2_b3;
  assign n2_right[4] = square_mixed;
  assign n2_left[5]  = n2_b4;
  assign n2_right[5] = square_iodine;
  assign n2_left[6]  = jacobian_00;
  assign n2_right[6] = jacobian_11;
  assign n2_left[7]  = jacobian_01;
  assign n2_right[7] = jacobian_10;

  product_step #(
    .CYCLES_PER_RAY (CYCLES_PER_RAY),
    .COUNT          (8)
  ) n2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (ray_valid[N2_START]),
    .operand_a (n2_left),
    .operand_b (n2_right),
    .product   (n2_product)
  );

  logic signed [33:0] late_low_partial;
  logic signed [33:0] late_high_partial;
  logic        [63:0] late_jacobian;
  logic        [15:0] late_water;
  logic        [15:0] late_iodine;

  ray_register #(
    .WIDTH (164)
  ) n2_late_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (ray_valid[N2_START+CYCLES_PER_RAY-1]),
    .d       ({n2_low_partial, n2_high_partial,
               jacobian_00, jacobian_01, jacobian_10, jacobian_11,
               n2_water, n2_iodine}),
    .q       ({late_low_partial, late_high_partial, late_jacobian,
               late_water, late_iodine})
  );

  // N2 sums
  logic signed [39:0] p2 [8];

  for (genvar j = 0; j < 8; j++) begin : n2_wide
    assign p2[j] = 40'($signed(n2_product[j]));
  end

  // The residual sums are registered with their rounding constant, and the
  // shift and saturation follow in the next cycle. They stay below 2**34 in
  // magnitude, so 36 bits hold them.
  logic signed [35:0] low_residual;
  logic signed [35:0] high_residual;
  logic signed [32:0] determinant;

  assign low_residual  = 36'(late_low_partial) - (36'(p2[0] + p2[1] + p2[2]) <<< 1) + 36'sd512;
  assign high_residual = 36'(late_high_partial) - (36'(p2[3] + p2[4] + p2[5]) <<< 1) + 36'sd512;
  assign determinant   = 33'(p2[6]) - 33'(p2[7]);

  logic signed [35:0] summed_low;
  logic signed [35:0] summed_high;
  logic        [32:0] summed_determinant;
  logic        [63:0] summed_jacobian;
  logic        [15:0] summed_water;
  logic        [15:0] summed_iodine;

  ray_register #(
    .WIDTH (201)
  ) n2_sum_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (ray_valid[N2_DONE-1]),
    .d       ({low_residual, high_residual,
               determinant, late_jacobian, late_water, late_iodine}),
    .q       ({summed_low, summed_high, summed_determinant, summed_jacobian,
               summed_water, summed_iodine})
  );

  logic signed [39:0] low_shifted;
  logic signed [39:0] high_shifted;

  assign low_shifted  = 40'(summed_low) >>> 10;
  assign high_shifted = 40'(summed_high) >>> 10;

  logic        [15:0] residual_low;
  logic        [15:0] residual_high;
  logic               residual_range;
  logic        [15:0] n3_jacobian_00;
  logic        [15:0] n3_jacobian_01;
  logic        [15:0] n3_jacobian_10;
  logic        [15:0] n3_jacobian_11;
  logic        [15:0] n3_water;
  logic        [15:0] n3_iodine;

  ray_register #(
    .WIDTH (129)
  ) residual_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (ray_valid[N3_START-1]),
    .d       ({saturate(low_shifted), saturate(high_shifted),
               saturates(low_shifted) || saturates(high_shifted),
               summed_jacobian, summed_water, summed_iodine}),
    .q       ({residual_low, residual_high, residual_range,
               n3_jacobian_00, n3_jacobian_01, n3_jacobian_10, n3_jacobian_11,
               n3_water, n3_iodine})
  );

  // ==== N3: step numerators =================================================

  logic [3:0][15:0] n3_left;
  logic [3:0][15:0] n3_right;
  logic [3:0][31:0] n3_product;

  assign n3_left[0]  = n3_jacobian_11;
  assign n3_right[0] = residual_low;
  assign n3_left[1]  = n3_jacobian_01;
  assign n3_right[1] = residual_high;
  assign n3_left[2]  = n3_jacobian_00;
  assign n3_right[2] = residual_high;
  assign n3_left[3]  = n3_jacobian_10;
  assign n3_right[3] = residual_low;

  product_step #(
    .CYCLES_PER_RAY (CYCLES_PER_RAY),
    .COUNT          (4)
  ) n3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (ray_valid[N3_START]),
    .operand_a (n3_left),
    .operand_b (n3_right),
    .product   (n3_product)
  );

  // ---- Reciprocal of the determinant ---------------------------------------

  logic        negative;
  logic        ill;
  logic [4:0]  step_shift;
  logic [15:0] inverse;

  reciprocal #(
    .CYCLES_PER_RAY (CYCLES_PER_RAY)
  ) determinant_inverse (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .valid       (ray_valid[N2_DONE+8:N2_DONE]),
    .determinant (summed_determinant),
    .threshold   (det_threshold),
    .negative    (negative),
    .ill         (ill),
    .step_shift  (step_shift),
    .inverse     (inverse)
  );

  // ---- Numerator sums and ray tail -----------------------------------------

  // The sign, ill flag and shift of the reciprocal are gone one cycle
  // before the numerator sums, so they are copied here as well.
  logic [15:0] n3_late_water;
  logic [15:0] n3_late_iodine;
  logic        n3_late_range;
  logic        late_negative;
  logic        late_ill;
  logic [4:0]  late_shift;

  ray_register #(
    .WIDTH (40)
  ) n3_late_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (ray_valid[N3_START+CYCLES_PER_RAY-1]),
    .d       ({n3_water, n3_iodine, residual_range, negative, ill, step_shift}),
    .q       ({n3_late_water, n3_late_iodine, n3_late_range, late_negative, late_ill, late_shift})
  );

  logic signed [39:0] water_numerator;
  logic signed [39:0] iodine_numerator;

  assign water_numerator  = (40'($signed(n3_product[0])) - 40'($signed(n3_product[1])) + 40'sd2048) >>> 12;
  assign iodine_numerator = (40'($signed(n3_product[2])) - 40'($signed(n3_product[3])) + 40'sd2048) >>> 12;

  logic [31:0] numerators;
  logic [39:0] tail;

  ray_register #(
    .WIDTH (72)
  ) n3_sum_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (ray_valid[N3_DONE-1]),
    .d       ({saturate(water_numerator), saturate(iodine_numerator),
               n3_late_water, n3_late_iodine, late_negative, late_ill, late_shift,
               n3_late_range || saturates(water_numerator) || saturates(iodine_numerator)}),
    .q       ({numerators, tail})
  );

  logic [15:0] step_water_numerator;
  logic [15:0] step_iodine_numerator;

  ray_delay #(
    .CYCLES_PER_RAY (CYCLES_PER_RAY),
    .WIDTH          (32),
    .DELAY          (NUMERATOR_DELAY)
  ) numerator_delay (
    .clk     (clk),
    .scan_en (scan_en),
    .valid   (ray_valid[N3_DONE+NUMERATOR_DELAY-1:N3_DONE]),
    .d       (numerators),
    .q       ({step_water_numerator, step_iodine_numerator})
  );

  logic signed [15:0] tail_water;
  logic signed [15:0] tail_iodine;
  logic               tail_negative;
  logic               tail_ill;
  logic        [4:0]  tail_shift;
  logic               tail_range;

  ray_delay #(
    .CYCLES_PER_RAY (CYCLES_PER_RAY),
    .WIDTH          (40),
    .DELAY          (TAIL_DELAY)
  ) tail_delay (
    .clk     (clk),
    .scan_en (scan_en),
    .valid   (ray_valid[N3_DONE+TAIL_DELAY-1:N3_DONE]),
    .d       (tail),
    .q       ({tail_water, tail_iodine, tail_negative, tail_ill, tail_shift, tail_range})
  );

  // ==== F: scaled step ======================================================

  logic [1:0][15:0] f_left;
  logic [1:0][15:0] f_right;
  logic [1:0][31:0] f_product;

  assign f_left[0]  = step_water_numerator;
  assign f_right[0] = inverse;
  assign f_left[1]  = step_iodine_numerator;
  assign f_right[1] = inverse;

  product_step #(
    .CYCLES_PER_RAY (CYCLES_PER_RAY),
    .COUNT          (2)
  ) f (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (ray_valid[F_START]),
    .operand_a (f_left),
    .operand_b (f_right),
    .product   (f_product)
  );

  // The step is rsh(product, shift + 1), negated for a negative determinant.
  // Rounding half up commutes with negation through the one's complement,
  // -rsh(x, s) = rsh(~x, s), so the sign costs no adder. Only the shift by
  // shift is done here. The last bit shifted out is the rounding bit, which
  // enters the update below as a carry, so this stage has no carry chain.
  logic signed [31:0] water_flipped;
  logic signed [31:0] iodine_flipped;
  logic signed [31:0] water_shifted;
  logic signed [31:0] iodine_shifted;

  assign water_flipped  = tail_negative ? ~f_product[0] : f_product[0];
  assign iodine_flipped = tail_negative ? ~f_product[1] : f_product[1];
  assign water_shifted  = tail_ill ? 32'sd0 : water_flipped >>> tail_shift;
  assign iodine_shifted = tail_ill ? 32'sd0 : iodine_flipped >>> tail_shift;

  logic signed [31:0] water_step;
  logic signed [31:0] iodine_step;

  ray_register #(
    .WIDTH (64)
  ) step_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (ray_valid[LATENCY-3]),
    .d       ({water_shifted, iodine_shifted}),
    .q       ({water_step, iodine_step})
  );

  // ---- Update --------------------------------------------------------------

  // W1 and I1 stay within 31 bits and a sign, so 32 bits are kept.
  logic signed [31:0] water_updated;
  logic signed [31:0] iodine_updated;

  assign water_updated  = 32'(tail_water) + (water_step >>> 1) + 32'($signed({1'b0, water_step[0]}));
  assign iodine_updated = 32'(tail_iodine) + (iodine_step >>> 1) + 32'($signed({1'b0, iodine_step[0]}));

  logic signed [31:0] water_sum;
  logic signed [31:0] iodine_sum;
  logic               sum_ill;
  logic               sum_range;

  ray_register #(
    .WIDTH (66)
  ) sum_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (ray_valid[LATENCY-2]),
    .d       ({water_updated, iodine_updated, tail_ill, tail_range && !tail_ill}),
    .q       ({water_sum, iodine_sum, sum_ill, sum_range})
  );

  // ---- Clamp ---------------------------------------------------------------

  // A lower bound above the upper one still gives min(max(x, lower), upper).
  logic        water_below;
  logic        water_above;
  logic        water_crossed;
  logic        iodine_below;
  logic        iodine_above;
  logic        iodine_crossed;
  logic [15:0] water_clamped;
  logic [15:0] iodine_clamped;
  logic        water_changed;
  logic        iodine_changed;

  assign water_below    = water_sum < 32'($signed(water_min));
  assign water_above    = water_sum > 32'($signed(water_max));
  assign water_crossed  = $signed(water_min) > $signed(water_max);
  assign iodine_below   = iodine_sum < 32'($signed(iodine_min));
  assign iodine_above   = iodine_sum > 32'($signed(iodine_max));
  assign iodine_crossed = $signed(iodine_min) > $signed(iodine_max);

  always_comb begin
    water_clamped = water_sum[15:0];
    if (water_below) begin
      water_clamped = water_crossed ? water_max : water_min;
    end else if (water_above) begin
      water_clamped = water_max;
    end
  end

  always_comb begin
    iodine_clamped = iodine_sum[15:0];
    if (iodine_below) begin
      iodine_clamped = iodine_crossed ? iodine_max : iodine_min;
    end else if (iodine_above) begin
      iodine_clamped = iodine_max;
    end
  end

  assign water_changed  = water_above || (water_below && !(water_crossed && water_sum == 32'($signed(water_max))));
  assign iodine_changed = iodine_above || (iodine_below && !(iodine_crossed && iodine_sum == 32'($signed(iodine_max))));

  ray_register #(
    .WIDTH (35)
  ) output_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (ray_valid[LATENCY-1]),
    .d       ({water_clamped, iodine_clamped, sum_ill,
               water_changed || iodine_changed, sum_range}),
    .q       ({out_water, out_iodine, out_ill, out_clamp, out_range})
  );

endmodule
