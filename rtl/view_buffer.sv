// ============================================================================
// view_buffer.sv : stored views, pairing state and lane select
// ============================================================================

module view_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sram_enable,
  input  logic        scan_en,

  input  logic        store_next,
  input  logic [8:0]  column_next,
  input  logic        half_next,

  input  logic        store,
  input  logic [15:0] sample,
  input  logic [2:0]  row,
  input  logic [8:0]  column,
  input  logic        kv,
  input  logic        view_start,
  input  logic        row_start,
  input  logic        carried,

  input  logic        view_begin,
  input  logic        begin_kv,
  input  logic        view_end,
  input  logic        end_kv,
  input  logic        end_bad,
  input  logic        restart,

  output logic        ray_valid,
  output logic [15:0] ray_a,
  output logic [15:0] ray_b,
  output logic [15:0] ray_c,
  output logic        ray_kv,
  output logic [8:0]  ray_column,
  output logic        ray_view_start,
  output logic        ray_row_start,
  output logic        ray_stale,

  output logic        received_low,
  output logic        received_high,
  output logic        restart_pending,
  output logic        busy,
  output logic        kv_repeat_event
);

  // SRAM index is {pair, half}: 0 view_l0, 1 view_l1, 2 view_h0, 3 view_h1

  // --------------------------------------------------------------------------
  // SRAM controls
  // --------------------------------------------------------------------------

  logic [3:0]  read_access;
  logic [3:0]  write_access;
  logic [3:0]  memory_enable;
  logic [3:0]  write_enable;
  logic [3:0]  read_enable;
  logic [3:0]  read_done;
  logic [8:0]  address      [4];
  logic [15:0] write_data   [4];
  logic [3:0]  write_lanes  [4];
  logic [63:0] write_mask   [4];
  logic [63:0] read_data    [4];
  logic [63:0] captured     [4];

  // The sample reads both pairs at stage 2 and writes its own pair at stage 3
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      read_access[index]  = store_next && (half_next == index[0]);
      write_access[index] = store && (kv == index[1]) && (row[2] == index[0]);
    end
  end

  // Control registers carry no reset and clear from the early reset state,
  // so an asynchronous clear never reaches a macro pin.
  always_ff @(posedge clk) begin
    memory_enable <= {4{sram_enable}} & (read_access | write_access);
    write_enable  <= {4{sram_enable}} & write_access;
    read_enable   <= {4{sram_enable}} & read_access;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 4'd0;
    end else begin
      read_done <= memory_enable & read_enable;
    end
  end

  for (genvar index = 0; index < 4; index++) begin : control

    logic        address_clk;
    logic        data_clk;
    logic        capture_clk;
    logic [8:0]  address_bank;
    logic [15:0] data_bank;
    logic [3:0]  lanes_bank;
    logic [63:0] capture_bank;

    clock_gate address_gate (
      .clk         (clk),
      .enable      (read_access[index] || !sram_enable),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      address_bank <= sram_enable ? column_next : 9'd0;
    end

    assign address[index] = address_bank;

    clock_gate data_gate (
      .clk         (clk),
      .enable      (write_access[index] || !sram_enable),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_bank  <= sram_enable ? sample : 16'd0;
      lanes_bank <= sram_enable ? 4'(1 << row[1:0]) : 4'd0;
    end

    assign write_data[index]  = data_bank;
    assign write_lanes[index] = lanes_bank;

    for (genvar lane = 0; lane < 4; lane++) begin : mask
      assign write_mask[index][16 * lane +: 16] = {16{write_lanes[index][lane]}};
    end

    // Capture at the macro pins
    clock_gate capture_gate (
      .clk         (clk),
      .enable      (read_done[index]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_bank <= read_data[index];
    end

    assign captured[index] = capture_bank;

  end

  // --------------------------------------------------------------------------
  // View SRAMs
  // --------------------------------------------------------------------------

  sram_512x64 view_l0 (
    .clk        (clk),
    .enable     (memory_enable[0]),
    .write      (write_enable[0]),
    .read       (read_enable[0]),
    .address    (address[0]),
    .write_data ({4{write_data[0]}}),
    .write_mask (write_mask[0]),
    .read_data  (read_data[0])
  );

  sram_512x64 view_l1 (
    .clk        (clk),
    .enable     (memory_enable[1]),
    .write      (write_enable[1]),
    .read       (read_enable[1]),
    .address    (address[1]),
    .write_data ({4{write_data[1]}}),
    .write_mask (write_mask[1]),
    .read_data  (read_data[1])
  );

  sram_512x64 view_h0 (
    .clk        (clk),
    .enable     (memory_enable[2]),
    .write      (write_enable[2]),
    .read       (read_enable[2]),
    .address    (address[2]),
    .write_data ({4{write_data[2]}}),
    .write_mask (write_mask[2]),
    .read_data  (read_data[2])
  );

  sram_512x64 view_h1 (
    .clk        (clk),
    .enable     (memory_enable[3]),
    .write      (write_enable[3]),
    .read       (read_enable[3]),
    .address    (address[3]),
    .write_data ({4{write_data[3]}}),
    .write_mask (write_mask[3]),
    .read_data  (read_data[3])
  );

  // --------------------------------------------------------------------------
  // View state
  // --------------------------------------------------------------------------

  logic [1:0] received;
  logic [1:0] bad;
  logic       kv_repeat;

  assign kv_repeat = view_end && (begin_kv == end_kv) && !restart_pending;

  // A completing view is marked first, then a restart or a kV repeat clears
  // both pairs, so the view stored before either never pairs again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received        <= 2'b00;
      bad             <= 2'b00;
      restart_pending <= 1'b0;
      kv_repeat_event <= 1'b0;
    end else begin
      if (view_begin && (restart_pending || kv_repeat)) begin
        received <= 2'b00;
      end else if (view_end) begin
        received[end_kv] <= 1'b1;
      end
      if (view_end) begin
        bad[end_kv] <= end_bad;
      end
      restart_pending <= (restart_pending && !view_begin) || restart;
      kv_repeat_event <= view_begin && kv_repeat;
    end
  end

  assign received_low  = received[0];
  assign received_high = received[1];

  // --------------------------------------------------------------------------
  // Stage 3
  // --------------------------------------------------------------------------

  // The stage 3 bank also serves the lane select in cycle 4, because the next
  // sample loads it no earlier than the edge ending cycle 4.
  logic        valid_3;
  logic [15:0] sample_3;
  logic [2:0]  row_3;
  logic [8:0]  column_3;
  logic        kv_3;
  logic        view_start_3;
  logic        row_start_3;
  logic        carried_3;
  logic        stage_3_clk;

  clock_gate stage_3_gate (
    .clk         (clk),
    .enable      (store),
    .test_enable (scan_en),
    .gated_clk   (stage_3_clk)
  );

  always_ff @(posedge stage_3_clk) begin
    sample_3     <= sample;
    row_3        <= row;
    column_3     <= column;
    kv_3         <= kv;
    view_start_3 <= view_start;
    row_start_3  <= row_start;
    carried_3    <= carried;
  end

  // --------------------------------------------------------------------------
  // Release and stale flag
  // --------------------------------------------------------------------------

  logic valid_4;
  logic release_4;
  logic stale_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3   <= 1'b0;
      valid_4   <= 1'b0;
      release_4 <= 1'b0;
      stale_4   <= 1'b0;
    end else begin
      valid_3   <= store;
      valid_4   <= valid_3;
      release_4 <= received[0] && received[1];
      stale_4   <= bad[0] || bad[1] || carried_3;
    end
  end

  // --------------------------------------------------------------------------
  // Lane select
  // --------------------------------------------------------------------------

  logic [63:0] own_word;
  logic [63:0] other_word;
  logic        ray_next;
  logic        ray_clk;

  assign own_word   = captured[{kv_3, row_3[2]}];
  assign other_word = captured[{!kv_3, row_3[2]}];
  assign ray_next   = valid_4 && release_4;

  clock_gate ray_gate (
    .clk         (clk),
    .enable      (ray_next),
    .test_enable (scan_en),
    .gated_clk   (ray_clk)
  );

  always_ff @(posedge ray_clk) begin
    ray_a          <= own_word[16 * row_3[1:0] +: 16];
    ray_b          <= sample_3;
    ray_c          <= other_word[16 * row_3[1:0] +: 16];
    ray_kv         <= !kv_3;
    ray_column     <= column_3;
    ray_view_start <= view_start_3;
    ray_row_start  <= row_start_3;
    ray_stale      <= stale_4;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ray_valid <= 1'b0;
    end else begin
      ray_valid <= ray_next;
    end
  end

  assign busy = valid_3 || valid_4;

endmodule
