// ============================================================================
// calib_store.sv : calibration coefficient SRAMs and per-ray reads
// ============================================================================

module calib_store #(
  parameter int CYCLES_PER_RAY = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sram_enable,
  input  logic        scan_en,

  input  logic        ray_valid,
  input  logic [8:0]  ray_column,
  input  logic        in_flight,

  input  logic        request_valid,
  input  logic        request_write,
  input  logic        request_broadcast,
  input  logic [8:0]  request_column,
  input  logic [4:0]  request_index,
  input  logic [15:0] request_data,
  output logic        response_valid,
  output logic        response_accepted,
  output logic [15:0] response_data,
  output logic        broadcast_running,

  output logic [63:0] calib0_word,
  output logic [63:0] calib1_word,
  output logic [63:0] calib2_word,
  output logic [63:0] calib3_word,
  output logic [63:0] calib4_word
);

  // Control stages of the three reads, each two cycles before its word
  localparam int STEP   = CYCLES_PER_RAY + 2;
  localparam int FIRST  = 7;
  localparam int SECOND = FIRST + STEP;
  localparam int THIRD  = FIRST + 2 * STEP;

  // --------------------------------------------------------------------------
  // Ray read schedule
  // --------------------------------------------------------------------------

  // ray_stage[k] is the ray valid visible in cycle k
  logic [THIRD-1:6] ray_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ray_stage <= '0;
    end else begin
      ray_stage <= {ray_stage[THIRD-2:6], ray_valid};
    end
  end

  logic [4:0] ray_read;

  assign ray_read[0] = ray_stage[FIRST-1];
  assign ray_read[1] = ray_stage[SECOND-1];
  assign ray_read[2] = ray_stage[SECOND-1];
  assign ray_read[3] = ray_stage[THIRD-1];
  assign ray_read[4] = ray_stage[THIRD-1];

  // Column hand-over between the reads. Each hold bank loads one cycle after
  // the address it copies and keeps the column until the next read issues.
  logic [8:0] address [5];
  logic [8:0] hold_second;
  logic [8:0] hold_third;
  logic       hold_second_clk;
  logic       hold_third_clk;

  clock_gate hold_second_gate (
    .clk         (clk),
    .enable      (ray_stage[SECOND-CYCLES_PER_RAY-1]),
    .test_enable (scan_en),
    .gated_clk   (hold_second_clk)
  );

  always_ff @(posedge hold_second_clk) begin
    hold_second <= address[0];
  end

  clock_gate hold_third_gate (
    .clk         (clk),
    .enable      (ray_stage[THIRD-CYCLES_PER_RAY-1]),
    .test_enable (scan_en),
    .gated_clk   (hold_third_clk)
  );

  always_ff @(posedge hold_third_clk) begin
    hold_third <= address[1];
  end

  logic [8:0] ray_address [5];

  assign ray_address[0] = ray_column;
  assign ray_address[1] = hold_second;
  assign ray_address[2] = hold_second;
  assign ray_address[3] = hold_third;
  assign ray_address[4] = hold_third;

  // --------------------------------------------------------------------------
  // Ring access
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    BROADCAST,
    READ,
    WAIT_READ,
    WAIT_CAPTURE,
    SELECT
  } access_state_t;

  access_state_t state;

  logic [2:0]  target;
  logic [1:0]  lane;
  logic        refused;
  logic        start;

  // Coefficient index to SRAM and lane
  always_comb begin
    case (request_index)
      5'd0:    {target, lane} = {3'd0, 2'd0};
      5'd1:    {target, lane} = {3'd0, 2'd1};
      5'd2:    {target, lane} = {3'd1, 2'd0};
      5'd3:    {target, lane} = {3'd1, 2'd1};
      5'd4:    {target, lane} = {3'd1, 2'd2};
      5'd5:    {target, lane} = {3'd0, 2'd2};
      5'd6:    {target, lane} = {3'd0, 2'd3};
      5'd7:    {target, lane} = {3'd1, 2'd3};
      5'd8:    {target, lane} = {3'd2, 2'd0};
      5'd9:    {target, lane} = {3'd2, 2'd1};
      5'd10:   {target, lane} = {3'd2, 2'd2};
      5'd11:   {target, lane} = {3'd2, 2'd3};
      5'd12:   {target, lane} = {3'd3, 2'd0};
      5'd13:   {target, lane} = {3'd3, 2'd1};
      5'd14:   {target, lane} = {3'd3, 2'd2};
      5'd15:   {target, lane} = {3'd3, 2'd3};
      5'd16:   {target, lane} = {3'd4, 2'd0};
      5'd17:   {target, lane} = {3'd4, 2'd1};
      5'd18:   {target, lane} = {3'd4, 2'd2};
      5'd19:   {target, lane} = {3'd4, 2'd3};
      default: {target, lane} = {3'd7, 2'd0};
    endcase
  end

  assign refused = in_flight || (target == 3'd7) || (request_broadcast && !request_write);
  assign start   = (state == IDLE) && request_valid && !refused;

  // Operation bank
  logic [2:0]  operation_target;
  logic [1:0]  operation_lane;
  logic        operation_read;
  logic [15:0] operation_data;
  logic [8:0]  operation_column;
  logic        operation_clk;
  logic        column_clk;

  clock_gate operation_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (operation_clk)
  );

  always_ff @(posedge operation_clk) begin
    operation_target <= target;
    operation_lane   <= lane;
    operation_read   <= !request_write;
    operation_data   <= request_data;
  end

  clock_gate column_gate (
    .clk         (clk),
    .enable      (start || (state == BROADCAST)),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    if (start) begin
      operation_column <= request_broadcast ? 9'd0 : request_column;
    end else begin
      operation_column <= operation_column + 9'd1;
    end
  end

  // Sequence
  logic [63:0] word [5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= IDLE;
      broadcast_running <= 1'b0;
      response_valid    <= 1'b0;
      response_accepted <= 1'b0;
      response_data     <= 16'd0;
    end else begin
      response_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (request_valid && refused) begin
            response_valid    <= 1'b1;
            response_accepted <= 1'b0;
            response_data     <= 16'd0;
          end else if (start && !request_write) begin
            state <= READ;
          end else if (start && request_broadcast) begin
            state             <= BROADCAST;
            broadcast_running <= 1'b1;
          end else if (start) begin
            state <= WRITE;
          end
        end
        WRITE: begin
          state             <= IDLE;
          response_valid    <= 1'b1;
          response_accepted <= 1'b1;
          response_data     <= 16'd0;
        end
        BROADCAST: begin
          if (operation_column == 9'd511) begin
            state             <= IDLE;
            broadcast_running <= 1'b0;
            response_valid    <= 1'b1;
            response_accepted <= 1'b1;
            response_data     <= 16'd0;
          end
        end
        READ: begin
          state <= WAIT_READ;
        end
        WAIT_READ: begin
          state <= WAIT_CAPTURE;
        end
        WAIT_CAPTURE: begin
          state <= SELECT;
        end
        SELECT: begin
          state             <= IDLE;
          response_valid    <= 1'b1;
          response_accepted <= 1'b1;
          response_data     <= word[operation_target][16 * operation_lane +: 16];
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  logic [4:0] ring_access;

  always_comb begin
    for (int index = 0; index < 5; index++) begin
      ring_access[index] = ((state == WRITE) || (state == BROADCAST) || (state == READ)) && (operation_target == 3'(index));
    end
  end

  // --------------------------------------------------------------------------
  // SRAM controls
  // --------------------------------------------------------------------------

  logic [4:0]  memory_enable;
  logic [4:0]  write_enable;
  logic [4:0]  read_enable;
  logic [4:0]  read_done;
  logic [15:0] write_data  [5];
  logic [3:0]  write_lanes [5];
  logic [63:0] write_mask  [5];
  logic [63:0] read_data   [5];

  // Control registers carry no reset and clear from the early reset state
  always_ff @(posedge clk) begin
    memory_enable <= {5{sram_enable}} & (ray_read | ring_access);
    read_enable   <= {5{sram_enable}} & (ray_read | (ring_access & {5{operation_read}}));
    write_enable  <= {5{sram_enable}} & ring_access & {5{!operation_read}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 5'd0;
    end else begin
      read_done <= memory_enable & read_enable;
    end
  end

  for (genvar index = 0; index < 5; index++) begin : control

    logic        address_clk;
    logic        data_clk;
    logic        capture_clk;
    logic [8:0]  address_bank;
    logic [15:0] data_bank;
    logic [3:0]  lanes_bank;
    logic [63:0] capture_bank;

    clock_gate address_gate (
      .clk         (clk),
      .enable      (ray_read[index] || ring_access[index] || !sram_enable),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      if (!sram_enable) begin
        address_bank <= 9'd0;
      end else if (ring_access[index]) begin
        address_bank <= operation_column;
      end else begin
        address_bank <= ray_address[index];
      end
    end

    assign address[index] = address_bank;

    clock_gate data_gate (
      .clk         (clk),
      .enable      ((ring_access[index] && !operation_read) || !sram_enable),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_bank  <= sram_enable ? operation_data : 16'd0;
      lanes_bank <= sram_enable ? 4'(1 << operation_lane) : 4'd0;
    end

    assign write_data[index]  = data_bank;
    assign write_lanes[index] = lanes_bank;

    for (genvar lane_index = 0; lane_index < 4; lane_index++) begin : mask
      assign write_mask[index][16 * lane_index +: 16] = {16{write_lanes[index][lane_index]}};
    end

    // Capture at the macro pins, held as a once-per-ray bank
    clock_gate capture_gate (
      .clk         (clk),
      .enable      (read_done[index]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_bank <= read_data[index];
    end

    assign word[index] = capture_bank;

  end

  // --------------------------------------------------------------------------
  // Calibration SRAMs
  // --------------------------------------------------------------------------

  sram_512x64 calib0 (
    .clk        (clk),
    .enable     (memory_enable[0]),
    .write      (write_enable[0]),
    .read       (read_enable[0]),
    .address    (address[0]),
    .write_data ({4{write_data[0]}}),
    .write_mask (write_mask[0]),
    .read_data  (read_data[0])
  );

  sram_512x64 calib1 (
    .clk        (clk),
    .enable     (memory_enable[1]),
    .write      (write_enable[1]),
    .read       (read_enable[1]),
    .address    (address[1]),
    .write_data ({4{write_data[1]}}),
    .write_mask (write_mask[1]),
    .read_data  (read_data[1])
  );

  sram_512x64 calib2 (
    .clk        (clk),
    .enable     (memory_enable[2]),
    .write      (write_enable[2]),
    .read       (read_enable[2]),
    .address    (address[2]),
    .write_data ({4{write_data[2]}}),
    .write_mask (write_mask[2]),
    .read_data  (read_data[2])
  );

  sram_512x64 calib3 (
    .clk        (clk),
    .enable     (memory_enable[3]),
    .write      (write_enable[3]),
    .read       (read_enable[3]),
    .address    (address[3]),
    .write_data ({4{write_data[3]}}),
    .write_mask (write_mask[3]),
    .read_data  (read_data[3])
  );

  sram_512x64 calib4 (
    .clk        (clk),
    .enable     (memory_enable[4]),
    .write      (write_enable[4]),
    .read       (read_enable[4]),
    .address    (address[4]),
    .write_data ({4{write_data[4]}}),
    .write_mask (write_mask[4]),
    .read_data  (read_data[4])
  );

  assign calib0_word = word[0];
  assign calib1_word = word[1];
  assign calib2_word = word[2];
  assign calib3_word = word[3];
  assign calib4_word = word[4];

endmodule
