// ============================================================================
// reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

module reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic early_rst_n,
  output logic rst_n
);

  logic synchronized_n;
  logic domain_n;

  generate
    if (SYNC_ASSERT) begin : sync_assert

      // Both edges of the pin pass the synchronizer, and the domain reset
      // follows one cycle after it. The cycle in between lets registers
      // without a reset (SRAM controls) clear before any asynchronous clear.
      sync2 #(.WIDTH(1)) synchronizer (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (reset_n),
        .q     (synchronized_n)
      );

      always_ff @(posedge clk) begin
        domain_n <= synchronized_n;
      end

    end else begin : async_assert

      sync2 #(.WIDTH(1)) synchronizer (
        .clk   (clk),
        .rst_n (reset_n),
        .d     (1'b1),
        .q     (synchronized_n)
      );

      assign domain_n = synchronized_n;

    end
  endgenerate

  // Test bypass
  assign early_rst_n = test_mode ? reset_n : synchronized_n;
  assign rst_n       = test_mode ? reset_n : domain_n;

endmodule
