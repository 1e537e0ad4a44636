// ============================================================================
// reciprocal.sv : determinant magnitude, ill test and reciprocal
// ============================================================================

// valid[i] is the ray pulse i cycles after the determinant first shows. The
// sign, ill flag and shift show from cycle 2, the reciprocal from cycle 9.
module reciprocal #(
  parameter int CYCLES_PER_RAY = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [8:0]  valid,
  input  logic [32:0] determinant,
  input  logic [15:0] threshold,
  output logic        negative,
  output logic        ill,
  output logic [4:0]  step_shift,
  output logic [15:0] inverse
);

  // ---- Magnitude and ill test ----------------------------------------------

  logic signed [33:0] signed_determinant;
  logic signed [33:0] limit;
  logic        [33:0] magnitude;
  logic        [15:0] threshold_min;

  assign signed_determinant = 34'($signed(determinant));
  assign threshold_min = (threshold == 16'd0) ? 16'd1 : threshold;
  assign limit = $signed({10'd0, threshold_min, 8'd0});
  assign magnitude = signed_determinant[33] ? 34'(-signed_determinant) : signed_determinant;

  // The ill test, magnitude below max(threshold, 1) * 256, is made on the
  // signed value so that it runs beside the negation.
  logic        r1_negative;
  logic        r1_ill;
  logic [33:0] r1_magnitude;

  ray_register #(
    .WIDTH (36)
  ) magnitude_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (valid[0]),
    .d       ({signed_determinant[33],
               (signed_determinant < limit) && (signed_determinant > -limit),
               magnitude}),
    .q       ({r1_negative, r1_ill, r1_magnitude})
  );

  // ---- Normalize -----------------------------------------------------------

  logic [33:0] shifted_16;
  logic [33:0] shifted_8;
  logic [33:0] shifted_4;
  logic [33:0] shifted_2;
  logic [33:0] shifted_1;
  logic [4:0]  leading_zeros;

  assign leading_zeros[4] = (r1_magnitude[33:18] == 16'd0);
  assign shifted_16 = leading_zeros[4] ? {r1_magnitude[17:0], 16'd0} : r1_magnitude;
  assign leading_zeros[3] = (shifted_16[33:26] == 8'd0);
  assign shifted_8 = leading_zeros[3] ? {shifted_16[25:0], 8'd0} : shifted_16;
  assign leading_zeros[2] = (shifted_8[33:30] == 4'd0);
  assign shifted_4 = leading_zeros[2] ? {shifted_8[29:0], 4'd0} : shifted_8;
  assign leading_zeros[1] = (shifted_4[33:32] == 2'd0);
  assign shifted_2 = leading_zeros[1] ? {shifted_4[31:0], 2'd0} : shifted_4;
  assign leading_zeros[0] = ~shifted_2[33];
  assign shifted_1 = leading_zeros[0] ? {shifted_2[32:0], 1'b0} : shifted_2;

  // With the leading one at bit k the step shift is k - 8, which is 25 less
  // the leading zeros. It is only meaningful for a magnitude of 256 or more.
  logic [14:0] mantissa;

  ray_register #(
    .WIDTH (22)
  ) normal_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (valid[1]),
    .d       ({shifted_1[33:19], 5'd25 - leading_zeros, r1_negative, r1_ill}),
    .q       ({mantissa, step_shift, negative, ill})
  );

  // ---- Table ---------------------------------------------------------------

  // Entry i is round(2**15 / (1 + (i + 0.5) / 64)).
  logic [15:0] table_value [64];

  for (genvar i = 0; i < 64; i++) begin : entry
    assign table_value[i] = 16'((2 ** 23 + 129 + 2 * i) / (258 + 4 * i));
  end

  // Every entry lies between 16448 and 32514, so its top two bits are always
  // 01 and only the low fourteen are held in the banks.
  logic [15:0] first_guess;
  logic [13:0] first_fraction;

  ray_register #(
    .WIDTH (14)
  ) table_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (valid[2]),
    .d       (table_value[mantissa[13:8]][13:0]),
    .q       (first_fraction)
  );

  assign first_guess = {2'b01, first_fraction};

  // ---- Refinement ----------------------------------------------------------

  logic [31:0] error_product;

  product_step #(
    .CYCLES_PER_RAY (CYCLES_PER_RAY),
    .COUNT          (1)
  ) error_step (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (valid[3]),
    .operand_a ({1'b0, mantissa}),
    .operand_b (first_guess),
    .product   (error_product)
  );

  logic signed [32:0] correction_rounded;
  logic        [15:0] correction;

  assign correction_rounded = (33'sd1073741824 - 33'($signed(error_product)) + 33'sd16384) >>> 15;

  always_comb begin
    if (correction_rounded > 33'sd32767) begin
      correction = 16'h7fff;
    end else if (correction_rounded < -33'sd32768) begin
      correction = 16'h8000;
    end else begin
      correction = correction_rounded[15:0];
    end
  end

  // The guess is copied forward for the second product, because the table
  // bank can hold the next ray by then.
  logic [15:0] late_guess;
  logic [13:0] late_fraction;
  logic [15:0] late_correction;

  ray_register #(
    .WIDTH (14)
  ) guess_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (valid[4]),
    .d       (first_fraction),
    .q       (late_fraction)
  );

  assign late_guess = {2'b01, late_fraction};

  ray_register #(
    .WIDTH (16)
  ) correction_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (valid[5]),
    .d       (correction),
    .q       (late_correction)
  );

  logic [31:0] refined_product;

  product_step #(
    .CYCLES_PER_RAY (CYCLES_PER_RAY),
    .COUNT          (1)
  ) refine_step (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (valid[6]),
    .operand_a (late_guess),
    .operand_b (late_correction),
    .product   (refined_product)
  );

  logic signed [17:0] refined_rounded;

  assign refined_rounded = 18'(($signed(refined_product) + 32'sd8192) >>> 14);

  ray_register #(
    .WIDTH (16)
  ) inverse_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (valid[8]),
    .d       ((refined_rounded > 18'sd32767) ? 16'h7fff : refined_rounded[15:0]),
    .q       (inverse)
  );

endmodule
