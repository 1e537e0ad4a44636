// ============================================================================
// sg13g2_slgcp_1.sv : clock gate model for the scan shift bench
// ============================================================================

// Liberty gives this cell as a state table, which Yosys does not import.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
