// ============================================================================
// event_counter.sv : gated event counter, saturating or wrapping
// ============================================================================

module event_counter #(
  parameter int WIDTH    = 16,
  parameter bit SATURATE = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             event_pulse,
  output logic [WIDTH-1:0] count
);

  logic count_clk;
  logic full;

  assign full = SATURATE && (&count);

  clock_gate gate (
    .clk         (clk),
    .enable      (event_pulse && !full),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 1'b1;
    end
  end

endmodule
