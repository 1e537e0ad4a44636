// ============================================================================
// sync2_model.sv : two-flop synchronizer with a model of metastability
// ============================================================================
//
// For the node bench (tb/ring_node_reset_tb.sv) only, in place of
// rtl/sync2.sv. A bit whose input changed less than WINDOW_NS before the
// clock edge resolves at random to its old or its new value in the first
// flop, so the bench sees each crossing one cycle early or late, as silicon
// can.

module sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam realtime WINDOW_NS = 2.0;

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] d_last;
  logic [WIDTH-1:0] d_before;
  realtime          changed [WIDTH];

  initial begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      changed[bit_index] = -1000.0;
    end
    d_last = 'x;
    d_before = 'x;
  end

  always @(d) begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (d[bit_index] !== d_last[bit_index]) begin
        d_before[bit_index] = d_last[bit_index];
        d_last[bit_index] = d[bit_index];
        changed[bit_index] = $realtime;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= '0;
      q    <= '0;
    end else begin
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        if ($realtime - changed[bit_index] < WINDOW_NS && $urandom_range(1) == 1) begin
          meta[bit_index] <= d_before[bit_index];
        end else begin
          meta[bit_index] <= d[bit_index];
        end
      end
      q <= meta;
    end
  end

endmodule
