// ============================================================================
// ring_node.sv : register ring node, configuration and status counters
// ============================================================================

module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  output logic [14:0] weight_low,
  output logic [14:0] weight_high,
  output logic [15:0] det_threshold,
  output logic [15:0] water_min,
  output logic [15:0] water_max,
  output logic [15:0] iodine_min,
  output logic [15:0] iodine_max,

  input  logic        received_low,
  input  logic        received_high,
  input  logic        restart_pending,
  input  logic        waiting,
  output logic        restart,

  output logic        coefficient_valid,
  output logic        coefficient_write,
  output logic        coefficient_broadcast,
  output logic [8:0]  coefficient_column,
  output logic [4:0]  coefficient_index,
  output logic [15:0] coefficient_data,
  input  logic        coefficient_done,
  input  logic        coefficient_accepted,
  input  logic [15:0] coefficient_read_data,

  input  logic        ray_event,
  input  logic        stale_event,
  input  logic        ill_event,
  input  logic        clamp_event,
  input  logic        range_event,
  input  logic        dropped_event,
  input  logic        kv_repeat_event,
  input  logic        length_event
);

  localparam logic [3:0] NOP          = 4'h0;
  localparam logic [3:0] CFG_WRITE    = 4'h1;
  localparam logic [3:0] CFG_READ     = 4'h2;
  localparam logic [3:0] COEF_WRITE   = 4'h3;
  localparam logic [3:0] COEF_READ    = 4'h4;
  localparam logic [3:0] CNT_SNAPSHOT = 4'h5;
  localparam logic [3:0] CNT_READ     = 4'h6;
  localparam logic [3:0] RESTART      = 4'h7;
  localparam logic [3:0] READBACK     = 4'h8;

  // Request crossing, ring to core and back
  logic        request;
  logic        ring_up;
  logic [34:0] payload;
  logic        acknowledge;
  logic        core_ready;
  logic        reset_tag;
  logic        reset_echo;
  logic        response_accepted;
  logic [15:0] response_data;

  // ==========================================================================
  // Ring domain
  // ==========================================================================

  logic core_ready_seen;
  logic acknowledge_seen;
  logic reset_tag_seen;

  // The synchronizers from the other domain carry no reset, so after a reset
  // of this domain alone they show the other side's state from the start.
  sync2 #(.WIDTH(3)) ring_synchronizer (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     ({core_ready, acknowledge, reset_tag}),
    .q     ({core_ready_seen, acknowledge_seen, reset_tag_seen})
  );

  // Reset state towards the core
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_up <= 1'b0;
    end else begin
      ring_up <= 1'b1;
    end
  end

  // The ring returns the core's reset tag only at an edge at which it sees
  // the core in reset. At that edge and as long as it sees the core in
  // reset, its request line is low (the pending request logic below), so an
  // echo of the current tag tells the core that the ring has seen its reset
  // and has dropped every request raised before.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      reset_echo <= 1'b0;
    end else if (!core_ready_seen) begin
      reset_echo <= reset_tag_seen;
    end
  end

  // --------------------------------------------------------------------------
  // Frame decode
  // --------------------------------------------------------------------------

  logic [2:0] position;
  logic       own_frame;
  logic [7:0] frame_command;
  logic       frame_request;
  logic       pending;
  logic       command_known;
  logic       command_request;
  logic       claim;
  logic       refused;
  logic       launch;

  assign command_known   = (ring_in_data[7:4] == 4'h0) && (ring_in_data[3:0] <= READBACK);
  assign command_request = command_known && (ring_in_data[3:0] != NOP) && (ring_in_data[3:0] != READBACK);
  assign claim           = ring_in_frame && own_frame && (position == 3'd1) && command_request && !pending;
  assign refused         = ring_in_frame && own_frame && (position == 3'd1) && command_request && pending;
  assign launch          = ring_in_frame && frame_request && (position == 3'd5);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      position      <= 3'd0;
      own_frame     <= 1'b0;
      frame_command <= 8'h00;
      frame_request <= 1'b0;
    end else if (!ring_in_frame) begin
      position      <= 3'd0;
      own_frame     <= 1'b0;
      frame_request <= 1'b0;
    end else begin
      if (position != 3'd6) begin
        position <= position + 3'd1;
      end
      if (position == 3'd0) begin
        own_frame <= (ring_in_data == 8'h00);
      end
      if (own_frame && (position == 3'd1)) begin
        frame_command <= ring_in_data;
      end
      if (claim) begin
        frame_request <= 1'b1;
      end
    end
  end

  // Payload shifts in B1 to B5 of a claimed frame and keeps the low three
  // bits of B1. It has no reset and stays still while the request is
  // pending, because no frame can claim then.
  logic payload_clk;

  clock_gate payload_gate (
    .clk         (ring_clk),
    .enable      (claim || (ring_in_frame && frame_request && (position <= 3'd5))),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload <= {payload[26:0], ring_in_data};
  end

  // --------------------------------------------------------------------------
  // Pending request
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_WAIT,
    RING_REQUEST
  } ring_state_t;

  ring_state_t ring_state;
  logic        done;
  logic        accepted;
  logic [15:0] readback;

  assign pending = (ring_state != RING_IDLE);

  // A request is abandoned only at an edge at which the ring sees the core in
  // reset, and the core takes no request until the ring has echoed its reset
  // tag with the request line low, so an abandoned request is never carried
  // out there.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_state <= RING_IDLE;
      request    <= 1'b0;
      done       <= 1'b0;
      accepted   <= 1'b0;
      readback   <= 16'd0;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          if (launch && !core_ready_seen) begin
            done     <= 1'b1;
            accepted <= 1'b0;
            readback <= 16'd0;
          end else if (launch) begin
            ring_state <= RING_WAIT;
            done       <= 1'b0;
          end
        end
        RING_WAIT: begin
          if (!core_ready_seen) begin
            ring_state <= RING_IDLE;
            done       <= 1'b1;
            accepted   <= 1'b0;
            readback   <= 16'd0;
          end else if (!acknowledge_seen) begin
            ring_state <= RING_REQUEST;
            request    <= 1'b1;
          end
        end
        RING_REQUEST: begin
          if (acknowledge_seen) begin
            ring_state <= RING_IDLE;
            request    <= 1'b0;
            done       <= 1'b1;
            accepted   <= response_accepted;
            readback   <= response_data;
          end else if (!core_ready_seen) begin
            ring_state <= RING_IDLE;
            request    <= 1'b0;
            done       <= 1'b1;
            accepted   <= 1'b0;
            readback   <= 16'd0;
          end
        end
        default: begin
          ring_state <= RING_IDLE;
          request    <= 1'b0;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Forwarding
  // --------------------------------------------------------------------------

  logic [7:0] status;
  logic [7:0] forward;
  logic       readback_frame;

  assign status         = {1'b1, 3'b000, !core_ready_seen, refused, done, accepted};
  assign readback_frame = own_frame && (frame_command == {4'h0, READBACK});

  always_comb begin
    forward = ring_in_data;
    if (ring_in_frame) begin
      if (position == 3'd0) begin
        forward = (ring_in_data == 8'h00) ? 8'hFF : ring_in_data - 8'd1;
      end else if (own_frame && (position == 3'd1)) begin
        forward = status;
      end else if (readback_frame && (position == 3'd4)) begin
        forward = readback[15:8];
      end else if (readback_frame && (position == 3'd5)) begin
        forward = readback[7:0];
      end
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_data  <= 8'h00;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data  <= forward;
      ring_out_frame <= ring_in_frame;
    end
  end

  // ==========================================================================
  // Core domain
  // ==========================================================================

  logic request_seen;
  logic ring_seen;
  logic reset_echo_seen;
  logic released;

  sync2 #(.WIDTH(3)) core_synchronizer (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     ({request, ring_up, reset_echo}),
    .q     ({request_seen, ring_seen, reset_echo_seen})
  );

  // Each core reset takes as its tag the inverse of the echo that the core
  // sees when the reset ends, so only an echo that the ring makes after it
  // has seen this reset matches it, however short the reset and however
  // close to an earlier one. The tag has no reset: it is loaded in every
  // cycle of the reset and in the first cycle after it, and held from then
  // on. The ring's echo register is reset to 0 by the ring reset.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!released) begin
      reset_tag <= !reset_echo_seen;
    end
  end

  // After a core reset the core shows its reset to the ring, and takes no
  // request, until the ring has echoed the tag and the request line is low.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else if (released && (reset_echo_seen == reset_tag) && !request_seen) begin
      core_ready <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Request decode
  // --------------------------------------------------------------------------

  // Payload fields, stable whenever request_seen is high
  logic [3:0]  command;
  logic [7:0]  register_index;
  logic [15:0] write_value;
  logic        take;

  assign command        = {1'b0, payload[34:32]};
  assign register_index = payload[23:16];
  assign write_value    = payload[15:0];

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_CALIB,
    CORE_ACK
  } core_state_t;

  core_state_t core_state;

  assign take = (core_state == CORE_IDLE) && request_seen && ring_seen && core_ready;

  assign coefficient_valid     = take && ((command == COEF_WRITE) || (command == COEF_READ));
  assign coefficient_write     = (command == COEF_WRITE);
  assign coefficient_broadcast = payload[30];
  assign coefficient_column    = payload[29:21];
  assign coefficient_index     = payload[20:16];
  assign coefficient_data      = write_value;

  assign restart = take && (command == RESTART);

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic [6:0] config_write;

  always_comb begin
    for (int index = 0; index < 7; index++) begin
      config_write[index] = take && (command == CFG_WRITE) && (register_index == 8'(index));
    end
  end

  logic [15:0] config_value [7];
  logic [15:0] config_reset [7];

  assign config_reset[0] = 16'h4000;
  assign config_reset[1] = 16'h4000;
  assign config_reset[2] = 16'h0100;
  assign config_reset[3] = 16'hF800;
  assign config_reset[4] = 16'h7FFF;
  assign config_reset[5] = 16'hC000;
  assign config_reset[6] = 16'h3FFF;

  // The two weights are fifteen bits wide, so their banks leave out bit 15
  for (genvar index = 0; index < 7; index++) begin : config_register

    localparam int WIDTH = (index < 2) ? 15 : 16;

    logic             config_clk;
    logic [WIDTH-1:0] config_bank;

    clock_gate gate (
      .clk         (core_clk),
      .enable      (config_write[index]),
      .test_enable (scan_en),
      .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        config_bank <= config_reset[index][WIDTH-1:0];
      end else begin
        config_bank <= write_value[WIDTH-1:0];
      end
    end

    assign config_value[index] = 16'(config_bank);

  end

  assign weight_low    = config_value[0][14:0];
  assign weight_high   = config_value[1][14:0];
  assign det_threshold = config_value[2];
  assign water_min     = config_value[3];
  assign water_max     = config_value[4];
  assign iodine_min    = config_value[5];
  assign iodine_max    = config_value[6];

  // --------------------------------------------------------------------------
  // Status counters
  // --------------------------------------------------------------------------

  logic [31:0] rays_out;
  logic [15:0] dropped;
  logic [15:0] kv_repeats;
  logic [15:0] length_errors;
  logic [15:0] stale_rays;
  logic [15:0] ill_rays;
  logic [15:0] clamped_rays;
  logic [15:0] range_rays;

  event_counter #(.WIDTH(32), .SATURATE(1'b0)) rays_out_counter (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .event_pulse (ray_event),
    .count       (rays_out)
  );

  event_counter #(.WIDTH(16), .SATURATE(1'b1)) dropped_counter (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .event_pulse (dropped_event),
    .count       (dropped)
  );

  event_counter #(.WIDTH(16), .SATURATE(1'b1)) kv_repeat_counter (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .event_pulse (kv_repeat_event),
    .count       (kv_repeats)
  );

  event_counter #(.WIDTH(16), .SATURATE(1'b1)) length_error_counter (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .event_pulse (length_event),
    .count       (length_errors)
  );

  event_counter #(.WIDTH(16), .SATURATE(1'b1)) stale_counter (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .event_pulse (stale_event),
    .count       (stale_rays)
  );

  event_counter #(.WIDTH(16), .SATURATE(1'b1)) ill_counter (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .event_pulse (ill_event),
    .count       (ill_rays)
  );

  event_counter #(.WIDTH(16), .SATURATE(1'b1)) clamp_counter (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .event_pulse (clamp_event),
    .count       (clamped_rays)
  );

  event_counter #(.WIDTH(16), .SATURATE(1'b1)) range_counter (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .event_pulse (range_event),
    .count       (range_rays)
  );

  // Snapshot of every counter in one cycle
  logic [15:0] snapshot [9];
  logic        snapshot_clk;

  clock_gate snapshot_gate (
    .clk         (core_clk),
    .enable      (take && (command == CNT_SNAPSHOT)),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int index = 0; index < 9; index++) begin
        snapshot[index] <= 16'd0;
      end
    end else begin
      snapshot[0] <= rays_out[15:0];
      snapshot[1] <= rays_out[31:16];
      snapshot[2] <= dropped;
      snapshot[3] <= kv_repeats;
      snapshot[4] <= length_errors;
      snapshot[5] <= stale_rays;
      snapshot[6] <= ill_rays;
      snapshot[7] <= clamped_rays;
      snapshot[8] <= range_rays;
    end
  end

  // --------------------------------------------------------------------------
  // Execution
  // --------------------------------------------------------------------------

  logic        local_accepted;
  logic [15:0] local_data;

  always_comb begin
    local_accepted = 1'b0;
    local_data     = 16'd0;
    case (command)
      CFG_WRITE: begin
        local_accepted = (register_index <= 8'd6);
      end
      CFG_READ: begin
        local_accepted = (register_index <= 8'd7);
        if (register_index <= 8'd1) begin
          local_data = {1'b0, config_value[register_index[2:0]][14:0]};
        end else if (register_index <= 8'd6) begin
          local_data = config_value[register_index[2:0]];
        end else if (register_index == 8'd7) begin
          local_data = {12'd0, waiting, restart_pending, received_high, received_low};
        end
      end
      CNT_SNAPSHOT: begin
        local_accepted = 1'b1;
      end
      CNT_READ: begin
        local_accepted = (register_index <= 8'd8);
        if (register_index <= 8'd8) begin
          local_data = snapshot[register_index[3:0]];
        end
      end
      RESTART: begin
        local_accepted = 1'b1;
      end
      default: begin
        local_accepted = 1'b0;
      end
    endcase
  end

  // A request whose line drops while the coefficient store works on it is
  // finished without an acknowledge, because the ring has already given up.
  logic withdrawn;
  logic finish;
  logic response_clk;

  assign finish = (take && !coefficient_valid) || ((core_state == CORE_CALIB) && coefficient_done);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state  <= CORE_IDLE;
      acknowledge <= 1'b0;
      withdrawn   <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          withdrawn <= 1'b0;
          if (coefficient_valid) begin
            core_state <= CORE_CALIB;
          end else if (take) begin
            core_state  <= CORE_ACK;
            acknowledge <= 1'b1;
          end
        end
        CORE_CALIB: begin
          if (!request_seen || !ring_seen) begin
            withdrawn <= 1'b1;
          end
          if (coefficient_done && (withdrawn || !request_seen || !ring_seen)) begin
            core_state <= CORE_IDLE;
          end else if (coefficient_done) begin
            core_state  <= CORE_ACK;
            acknowledge <= 1'b1;
          end
        end
        CORE_ACK: begin
          if (!request_seen) begin
            core_state  <= CORE_IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          core_state  <= CORE_IDLE;
          acknowledge <= 1'b0;
        end
      endcase
    end
  end

  clock_gate response_gate (
    .clk         (core_clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (coefficient_done) begin
      response_accepted <= coefficient_accepted;
      response_data     <= coefficient_read_data;
    end else begin
      response_accepted <= local_accepted;
      response_data     <= local_data;
    end
  end

endmodule
