// ============================================================================
// stream_out.sv : ray tag delay and east port register
// ============================================================================

module stream_out #(
  parameter int CYCLES_PER_RAY = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ray_valid,
  input  logic        ray_view_start,
  input  logic        ray_row_start,
  input  logic        ray_kv,
  input  logic        ray_stale,

  input  logic        result_valid,
  input  logic [15:0] result_water,
  input  logic [15:0] result_iodine,
  input  logic        result_ill,
  input  logic        result_clamp,
  input  logic        result_range,

  output logic        out_valid,
  output logic [15:0] out_water,
  output logic [15:0] out_iodine,
  output logic [3:0]  out_flags,
  output logic        out_view_start,
  output logic        out_row_start,
  output logic        out_kv,

  output logic        busy,
  output logic        ray_event,
  output logic        stale_event,
  output logic        ill_event,
  output logic        clamp_event,
  output logic        range_event
);

  // Solver latencies from the ray pulse at stage 5
  localparam int STEP              = CYCLES_PER_RAY + 2;
  localparam int RESAMPLER_LATENCY = 4;
  localparam int SEED_LATENCY      = 2 * STEP;
  localparam int NEWTON_LATENCY    = 2 * STEP + 15;
  localparam int RESULT_STAGE      = 5 + RESAMPLER_LATENCY + SEED_LATENCY + NEWTON_LATENCY;
  localparam int BANKS             = (RESULT_STAGE - 5) / CYCLES_PER_RAY;

  // --------------------------------------------------------------------------
  // Valid delay line
  // --------------------------------------------------------------------------

  // stage[k] is the ray valid visible in cycle k
  logic [RESULT_STAGE:6] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[RESULT_STAGE-1:6], ray_valid};
    end
  end

  assign busy = ray_valid || (|stage);

  // --------------------------------------------------------------------------
  // Tag banks
  // --------------------------------------------------------------------------

  // Tags move in once-per-ray banks spaced CYCLES_PER_RAY apart. Each bank
  // holds its ray until the next ray reaches it, which is never sooner.
  logic [3:0] tags [BANKS+1];

  assign tags[0] = {ray_stale, ray_kv, ray_row_start, ray_view_start};

  for (genvar bank = 1; bank <= BANKS; bank++) begin : tag_bank

    logic       bank_clk;
    logic [3:0] bank_tags;

    clock_gate gate (
      .clk         (clk),
      .enable      (stage[4 + bank * CYCLES_PER_RAY]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank_tags <= tags[bank-1];
    end

    assign tags[bank] = bank_tags;

  end

  // --------------------------------------------------------------------------
  // East port register
  // --------------------------------------------------------------------------

  logic port_clk;

  clock_gate port_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_water      <= 16'd0;
      out_iodine     <= 16'd0;
      out_flags      <= 4'd0;
      out_view_start <= 1'b0;
      out_row_start  <= 1'b0;
      out_kv         <= 1'b0;
    end else begin
      out_water      <= result_water;
      out_iodine     <= result_iodine;
      out_flags      <= {result_range, result_clamp, result_ill, tags[BANKS][3]};
      out_view_start <= tags[BANKS][0];
      out_row_start  <= tags[BANKS][1];
      out_kv         <= tags[BANKS][2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= result_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Counter events
  // --------------------------------------------------------------------------

  assign ray_event   = out_valid;
  assign stale_event = out_valid && out_flags[0];
  assign ill_event   = out_valid && out_flags[1];
  assign clamp_event = out_valid && out_flags[2];
  assign range_event = out_valid && out_flags[3];

endmodule
