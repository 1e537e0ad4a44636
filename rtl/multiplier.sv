// ============================================================================
// multiplier.sv : shared 16x16 signed multiplier, two register stages
// ============================================================================

module multiplier #(
  parameter int PHASES = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    start,
  input  logic [PHASES-1:0][15:0] operand_a,
  input  logic [PHASES-1:0][15:0] operand_b,
  output logic [PHASES-1:0][31:0] product
);

  // Each Booth row carries its sign as one inverted bit, which adds
  // 2**(16+2i) to row i. This constant takes the eight of them back.
  localparam logic [31:0] SIGN_CONSTANT = 32'haaab0000;

  function automatic logic [63:0] compress(input logic [31:0] x, input logic [31:0] y,
                                           input logic [31:0] z);
    logic [31:0] sum;
    logic [30:0] carry;
    sum = x ^ y ^ z;
    carry = (x[30:0] & y[30:0]) | (x[30:0] & z[30:0]) | (y[30:0] & z[30:0]);
    return {carry, 1'b0, sum};
  endfunction

  // ---- Phase pulses --------------------------------------------------------

  // Each multiplier keeps its own copy of the ray pulse, so the operand
  // select is driven locally and not from the unit's shared chain. The keep
  // attribute stops synthesis from merging the copies back into one flop.
  logic [PHASES:1] phase;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase[1] <= start;
      for (int p = 2; p <= PHASES; p++) begin
        phase[p] <= phase[p-1];
      end
    end
  end

  // ==== Stage 1: operand select, Booth rows and carry-save tree =============

  logic [15:0] a;
  logic [15:0] b;

  always_comb begin
    a = operand_a[0];
    b = operand_b[0];
    for (int p = 1; p < PHASES; p++) begin
      if (phase[p]) begin
        a = operand_a[p];
        b = operand_b[p];
      end
    end
  end

  // Radix-4 Booth rows
  logic [16:0]      extended;
  logic [16:0]      recoded;
  logic [7:0]       negative;
  logic [8:0][31:0] row;

  assign extended = {a[15], a};
  assign recoded = {b, 1'b0};

  for (genvar i = 0; i < 8; i++) begin : booth
    logic [2:0]  digit;
    logic        one;
    logic        two;
    logic [16:0] selected;

    assign digit = recoded[2*i +: 3];
    assign negative[i] = digit[2];
    assign one = digit[1] ^ digit[0];
    assign two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
    assign selected = (({17{one}} & extended) | ({17{two}} & {extended[15:0], 1'b0})) ^ {17{digit[2]}};

    // The +1 of a negative row i-1 rides in the free low bits of row i
    if (i == 0) begin : first
      assign row[i] = {15'd0, ~selected[16], selected[15:0]};
    end else begin : next
      assign row[i] = 32'({~selected[16], selected[15:0], 1'b0, negative[i-1]}) << (2 * i - 2);
    end
  end

  assign row[8] = SIGN_CONSTANT | (32'(negative[7]) << 14);

  // Carry-save tree, nine rows to two
  logic [31:0] level1 [6];
  logic [31:0] level2 [4];
  logic [31:0] level3 [2];
  logic [31:0] tree_sum;
  logic [31:0] tree_carry;

  assign {level1[0], level1[1]} = compress(row[0], row[1], row[2]);
  assign {level1[2], level1[3]} = compress(row[3], row[4], row[5]);
  assign {level1[4], level1[5]} = compress(row[6], row[7], row[8]);
  assign {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5]);
  assign {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
  assign {tree_carry, tree_sum} = compress(level3[0], level3[1], level2[3]);

  logic [31:0] partial_sum;
  logic [31:0] partial_carry;

  always_ff @(posedge clk) begin
    partial_sum   <= tree_sum;
    partial_carry <= tree_carry;
  end

  // ==== Stage 2: carry-propagate add into the phase registers ===============

  logic [31:0] total;

  assign total = partial_sum + partial_carry;

  for (genvar p = 0; p < PHASES; p++) begin : phase_register
    ray_register #(
      .WIDTH (32)
    ) held (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (phase[p+1]),
      .d       (total),
      .q       (product[p])
    );
  end

endmodule
