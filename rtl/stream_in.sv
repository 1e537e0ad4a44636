// ============================================================================
// stream_in.sv : west port register and stream sequence checks
// ============================================================================

module stream_in #(
  parameter int CYCLES_PER_RAY = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [15:0] in_sample,
  input  logic        in_view_start,
  input  logic        in_row_start,
  input  logic        in_kv,

  input  logic        broadcast_running,

  output logic        store_next,
  output logic [8:0]  column_next,
  output logic        half_next,

  output logic        store,
  output logic [15:0] sample,
  output logic [2:0]  row,
  output logic [8:0]  column,
  output logic        kv,
  output logic        view_start,
  output logic        row_start,
  output logic        carried,

  output logic        view_begin,
  output logic        begin_kv,
  output logic        view_end,
  output logic        end_kv,
  output logic        end_bad,

  output logic        waiting,
  output logic        busy,
  output logic        dropped_event,
  output logic        length_event
);

  // --------------------------------------------------------------------------
  // West port register
  // --------------------------------------------------------------------------

  logic        port_valid;
  logic [15:0] port_sample;
  logic        port_view_start;
  logic        port_row_start;
  logic        port_kv;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid      <= 1'b0;
      port_view_start <= 1'b0;
      port_row_start  <= 1'b0;
      port_kv         <= 1'b0;
    end else begin
      port_valid      <= in_valid;
      port_view_start <= in_view_start;
      port_row_start  <= in_row_start;
      port_kv         <= in_kv;
    end
  end

  always_ff @(posedge clk) begin
    port_sample <= in_sample;
  end

  // --------------------------------------------------------------------------
  // Slot rule
  // --------------------------------------------------------------------------

  logic [1:0] distance;
  logic       active;
  logic       drop;
  logic       accept;

  // Samples before the first view start after reset are ignored outright
  assign active = port_valid && (!waiting || port_view_start);
  assign drop   = active && ((distance < 2'(CYCLES_PER_RAY)) || broadcast_running);
  assign accept = active && !drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance <= 2'(CYCLES_PER_RAY);
    end else if (accept) begin
      distance <= 2'd1;
    end else if (distance < 2'(CYCLES_PER_RAY)) begin
      distance <= distance + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Position
  // --------------------------------------------------------------------------

  // Row 8 and column 512 are the saturated out-of-range values
  logic [3:0] position_row;
  logic [9:0] position_column;
  logic [3:0] next_row;
  logic [9:0] next_column;
  logic       out_of_range;

  always_comb begin
    if (port_view_start) begin
      next_row    = 4'd0;
      next_column = 10'd0;
    end else if (port_row_start) begin
      next_row    = position_row[3] ? position_row : position_row + 4'd1;
      next_column = 10'd0;
    end else begin
      next_row    = position_row;
      next_column = position_column[9] ? position_column : position_column + 10'd1;
    end
  end

  assign out_of_range = next_row[3] || next_column[9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_row    <= 4'd0;
      position_column <= 10'd0;
    end else if (active) begin
      position_row    <= next_row;
      position_column <= next_column;
    end
  end

  // --------------------------------------------------------------------------
  // Length checks and view in progress
  // --------------------------------------------------------------------------

  logic view_kv;
  logic view_faulty;
  logic length_counted;
  logic short_row;
  logic short_view;
  logic length_fault;

  // A view start also ends the view in progress, which is faulty unless it
  // reached row 7, column 511

  assign short_row    = port_row_start && !port_view_start && (position_column != 10'd511);
  assign short_view   = port_view_start && !waiting && !((position_row == 4'd7) && (position_column == 10'd511));
  assign length_fault = short_row || out_of_range;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting        <= 1'b1;
      view_kv        <= 1'b0;
      view_faulty    <= 1'b0;
      length_counted <= 1'b0;
    end else if (active && port_view_start) begin
      waiting        <= 1'b0;
      view_kv        <= port_kv;
      view_faulty    <= drop;
      length_counted <= 1'b0;
    end else if (active) begin
      view_faulty    <= view_faulty || drop || length_fault;
      length_counted <= length_counted || length_fault;
    end
  end

  // --------------------------------------------------------------------------
  // Carried markers
  // --------------------------------------------------------------------------

  // Markers of dropped samples pass to the next accepted sample

  logic carry_view_start;
  logic carry_row_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_view_start <= 1'b0;
      carry_row_start  <= 1'b0;
    end else if (drop) begin
      carry_view_start <= carry_view_start || port_view_start;
      carry_row_start  <= carry_row_start || port_row_start;
    end else if (accept) begin
      carry_view_start <= 1'b0;
      carry_row_start  <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2
  // --------------------------------------------------------------------------

  assign store_next  = accept && !out_of_range;
  assign column_next = next_column[8:0];
  assign half_next   = next_row[2];

  // View events and counter events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store         <= 1'b0;
      view_begin    <= 1'b0;
      begin_kv      <= 1'b0;
      view_end      <= 1'b0;
      end_kv        <= 1'b0;
      end_bad       <= 1'b0;
      dropped_event <= 1'b0;
      length_event  <= 1'b0;
    end else begin
      store         <= store_next;
      view_begin    <= active && port_view_start;
      begin_kv      <= port_kv;
      view_end      <= active && port_view_start && !waiting;
      end_kv        <= view_kv;
      end_bad       <= view_faulty || short_view;
      dropped_event <= drop;
      length_event  <= active && !length_counted && (short_view || length_fault);
    end
  end

  // Sample bank
  logic sample_clk;

  clock_gate sample_gate (
    .clk         (clk),
    .enable      (store_next),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample     <= port_sample;
    row        <= next_row[2:0];
    column     <= next_column[8:0];
    kv         <= port_view_start ? port_kv : view_kv;
    view_start <= port_view_start || carry_view_start;
    row_start  <= port_row_start || carry_row_start;
    carried    <= carry_view_start || carry_row_start;
  end

  assign busy = accept || store;

endmodule
