// ============================================================================
// vpd.sv : view pairing and material decomposition block
// ============================================================================

module vpd #(
  parameter int CYCLES_PER_RAY = 3
) (
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,

  input  logic        in_valid,
  input  logic [15:0] in_sample,
  input  logic        in_view_start,
  input  logic        in_row_start,
  input  logic        in_kv,

  output logic        out_valid,
  output logic [15:0] out_water,
  output logic [15:0] out_iodine,
  output logic [3:0]  out_flags,
  output logic        out_view_start,
  output logic        out_row_start,
  output logic        out_kv,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  // Scan chains are stitched by the flow
  assign scan_out = 8'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_sram_enable;
  logic core_reset_n;
  logic ring_reset_n;

  reset_sync #(.SYNC_ASSERT(1'b1)) core_reset (
    .clk         (core_clk),
    .reset_n     (core_rst_n),
    .test_mode   (test_mode),
    .early_rst_n (core_sram_enable),
    .rst_n       (core_reset_n)
  );

  reset_sync #(.SYNC_ASSERT(1'b0)) ring_reset (
    .clk         (ring_clk),
    .reset_n     (ring_rst_n),
    .test_mode   (test_mode),
    .early_rst_n (),
    .rst_n       (ring_reset_n)
  );

  // ==========================================================================
  // West stream and view buffer
  // ==========================================================================

  logic        broadcast_running;
  logic        store_next;
  logic [8:0]  column_next;
  logic        half_next;
  logic        store;
  logic [15:0] sample;
  logic [2:0]  row;
  logic [8:0]  column;
  logic        kv;
  logic        view_start;
  logic        row_start;
  logic        carried;
  logic        view_begin;
  logic        begin_kv;
  logic        view_end;
  logic        end_kv;
  logic        end_bad;
  logic        waiting;
  logic        stream_busy;
  logic        dropped_event;
  logic        length_event;

  stream_in #(.CYCLES_PER_RAY(CYCLES_PER_RAY)) stream_in (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .in_valid          (in_valid),
    .in_sample         (in_sample),
    .in_view_start     (in_view_start),
    .in_row_start      (in_row_start),
    .in_kv             (in_kv),
    .broadcast_running (broadcast_running),
    .store_next        (store_next),
    .column_next       (column_next),
    .half_next         (half_next),
    .store             (store),
    .sample            (sample),
    .row               (row),
    .column            (column),
    .kv                (kv),
    .view_start        (view_start),
    .row_start         (row_start),
    .carried           (carried),
    .view_begin        (view_begin),
    .begin_kv          (begin_kv),
    .view_end          (view_end),
    .end_kv            (end_kv),
    .end_bad           (end_bad),
    .waiting           (waiting),
    .busy              (stream_busy),
    .dropped_event     (dropped_event),
    .length_event      (length_event)
  );

  logic        restart;
  logic        ray_valid;
  logic [15:0] ray_a;
  logic [15:0] ray_b;
  logic [15:0] ray_c;
  logic        ray_kv;
  logic [8:0]  ray_column;
  logic        ray_view_start;
  logic        ray_row_start;
  logic        ray_stale;
  logic        received_low;
  logic        received_high;
  logic        restart_pending;
  logic        buffer_busy;
  logic        kv_repeat_event;

  view_buffer view_buffer (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .sram_enable     (core_sram_enable),
    .scan_en         (scan_en),
    .store_next      (store_next),
    .column_next     (column_next),
    .half_next       (half_next),
    .store           (store),
    .sample          (sample),
    .row             (row),
    .column          (column),
    .kv              (kv),
    .view_start      (view_start),
    .row_start       (row_start),
    .carried         (carried),
    .view_begin      (view_begin),
    .begin_kv        (begin_kv),
    .view_end        (view_end),
    .end_kv          (end_kv),
    .end_bad         (end_bad),
    .restart         (restart),
    .ray_valid       (ray_valid),
    .ray_a           (ray_a),
    .ray_b           (ray_b),
    .ray_c           (ray_c),
    .ray_kv          (ray_kv),
    .ray_column      (ray_column),
    .ray_view_start  (ray_view_start),
    .ray_row_start   (ray_row_start),
    .ray_stale       (ray_stale),
    .received_low    (received_low),
    .received_high   (received_high),
    .restart_pending (restart_pending),
    .busy            (buffer_busy),
    .kv_repeat_event (kv_repeat_event)
  );

  // ==========================================================================
  // Calibration store
  // ==========================================================================

  logic        output_busy;
  logic        in_flight;
  logic        coefficient_valid;
  logic        coefficient_write;
  logic        coefficient_broadcast;
  logic [8:0]  coefficient_column;
  logic [4:0]  coefficient_index;
  logic [15:0] coefficient_data;
  logic        coefficient_done;
  logic        coefficient_accepted;
  logic [15:0] coefficient_read_data;
  logic [63:0] calib0_word;
  logic [63:0] calib1_word;
  logic [63:0] calib2_word;
  logic [63:0] calib3_word;
  logic [63:0] calib4_word;

  assign in_flight = stream_busy || buffer_busy || output_busy;

  calib_store #(.CYCLES_PER_RAY(CYCLES_PER_RAY)) calib_store (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .sram_enable       (core_sram_enable),
    .scan_en           (scan_en),
    .ray_valid         (ray_valid),
    .ray_column        (ray_column),
    .in_flight         (in_flight),
    .request_valid     (coefficient_valid),
    .request_write     (coefficient_write),
    .request_broadcast (coefficient_broadcast),
    .request_column    (coefficient_column),
    .request_index     (coefficient_index),
    .request_data      (coefficient_data),
    .response_valid    (coefficient_done),
    .response_accepted (coefficient_accepted),
    .response_data     (coefficient_read_data),
    .broadcast_running (broadcast_running),
    .calib0_word       (calib0_word),
    .calib1_word       (calib1_word),
    .calib2_word       (calib2_word),
    .calib3_word       (calib3_word),
    .calib4_word       (calib4_word)
  );

  // ==========================================================================
  // Solver
  // ==========================================================================

  logic [14:0] weight_low;
  logic [14:0] weight_high;
  logic [15:0] det_threshold;
  logic [15:0] water_min;
  logic [15:0] water_max;
  logic [15:0] iodine_min;
  logic [15:0] iodine_max;

  logic        interpolated_valid;
  logic [15:0] interpolated_low;
  logic [15:0] interpolated_high;

  resampler #(.CYCLES_PER_RAY(CYCLES_PER_RAY)) resampler (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .in_valid    (ray_valid),
    .in_a        (ray_a),
    .in_b        (ray_b),
    .in_c        (ray_c),
    .in_kv       (ray_kv),
    .weight_low  (weight_low),
    .weight_high (weight_high),
    .out_valid   (interpolated_valid),
    .out_low     (interpolated_low),
    .out_high    (interpolated_high)
  );

  logic        seed_valid;
  logic [15:0] seed_water;
  logic [15:0] seed_iodine;
  logic [15:0] seed_low;
  logic [15:0] seed_high;

  seed #(.CYCLES_PER_RAY(CYCLES_PER_RAY)) seed (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .in_valid    (interpolated_valid),
    .in_low      (interpolated_low),
    .in_high     (interpolated_high),
    .calib0_word (calib0_word),
    .calib1_word (calib1_word),
    .calib2_word (calib2_word),
    .out_valid   (seed_valid),
    .out_water   (seed_water),
    .out_iodine  (seed_iodine),
    .out_low     (seed_low),
    .out_high    (seed_high)
  );

  logic        result_valid;
  logic [15:0] result_water;
  logic [15:0] result_iodine;
  logic        result_ill;
  logic        result_clamp;
  logic        result_range;

  newton #(.CYCLES_PER_RAY(CYCLES_PER_RAY)) newton (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .in_valid      (seed_valid),
    .in_water      (seed_water),
    .in_iodine     (seed_iodine),
    .in_low        (seed_low),
    .in_high       (seed_high),
    .calib2_word   (calib2_word),
    .calib3_word   (calib3_word),
    .calib4_word   (calib4_word),
    .det_threshold (det_threshold),
    .water_min     (water_min),
    .water_max     (water_max),
    .iodine_min    (iodine_min),
    .iodine_max    (iodine_max),
    .out_valid     (result_valid),
    .out_water     (result_water),
    .out_iodine    (result_iodine),
    .out_ill       (result_ill),
    .out_clamp     (result_clamp),
    .out_range     (result_range)
  );

  // ==========================================================================
  // East stream
  // ==========================================================================

  logic ray_event;
  logic stale_event;
  logic ill_event;
  logic clamp_event;
  logic range_event;

  stream_out #(.CYCLES_PER_RAY(CYCLES_PER_RAY)) stream_out (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .ray_valid      (ray_valid),
    .ray_view_start (ray_view_start),
    .ray_row_start  (ray_row_start),
    .ray_kv         (ray_kv),
    .ray_stale      (ray_stale),
    .result_valid   (result_valid),
    .result_water   (result_water),
    .result_iodine  (result_iodine),
    .result_ill     (result_ill),
    .result_clamp   (result_clamp),
    .result_range   (result_range),
    .out_valid      (out_valid),
    .out_water      (out_water),
    .out_iodine     (out_iodine),
    .out_flags      (out_flags),
    .out_view_start (out_view_start),
    .out_row_start  (out_row_start),
    .out_kv         (out_kv),
    .busy           (output_busy),
    .ray_event      (ray_event),
    .stale_event    (stale_event),
    .ill_event      (ill_event),
    .clamp_event    (clamp_event),
    .range_event    (range_event)
  );

  // ==========================================================================
  // Ring node
  // ==========================================================================

  ring_node ring_node (
    .ring_clk              (ring_clk),
    .ring_rst_n            (ring_reset_n),
    .core_clk              (core_clk),
    .core_rst_n            (core_reset_n),
    .scan_en               (scan_en),
    .ring_in_data          (ring_in_data),
    .ring_in_frame         (ring_in_frame),
    .ring_out_data         (ring_out_data),
    .ring_out_frame        (ring_out_frame),
    .weight_low            (weight_low),
    .weight_high           (weight_high),
    .det_threshold         (det_threshold),
    .water_min             (water_min),
    .water_max             (water_max),
    .iodine_min            (iodine_min),
    .iodine_max            (iodine_max),
    .received_low          (received_low),
    .received_high         (received_high),
    .restart_pending       (restart_pending),
    .waiting               (waiting),
    .restart               (restart),
    .coefficient_valid     (coefficient_valid),
    .coefficient_write     (coefficient_write),
    .coefficient_broadcast (coefficient_broadcast),
    .coefficient_column    (coefficient_column),
    .coefficient_index     (coefficient_index),
    .coefficient_data      (coefficient_data),
    .coefficient_done      (coefficient_done),
    .coefficient_accepted  (coefficient_accepted),
    .coefficient_read_data (coefficient_read_data),
    .ray_event             (ray_event),
    .stale_event           (stale_event),
    .ill_event             (ill_event),
    .clamp_event           (clamp_event),
    .range_event           (range_event),
    .dropped_event         (dropped_event),
    .kv_repeat_event       (kv_repeat_event),
    .length_event          (length_event)
  );

endmodule
