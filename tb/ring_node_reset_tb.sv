// ============================================================================
// ring_node_reset_tb.sv : ring requests against short core resets
// ============================================================================
//
// Node bench of rtl/ring_node.sv with the core reset synchronizer of
// rtl/reset_sync.sv, run by `make check-ring-reset`. Each trial sends one
// CFG_WRITE, COEF_WRITE or RESTART frame and, in most trials, core resets of
// two to five cycles (some of 20 to 60) whose rise lies from 150 ns before to
// 250 ns after the ring_clk edge that takes the frame's B5, a third of them
// followed by a second reset one to fifteen cycles later. It then polls
// READBACK until done and checks, from the node's ports:
//
//   - a request reported accepted has been carried out once;
//   - a request reported not accepted has not been carried out, or a core
//     reset fell after it was carried out and before the ring completed it
//     (interface, sections 4.5, 6.2 and 7);
//   - nothing is carried out while no request is pending;
//   - the core does not show itself out of reset again before a ring_clk edge
//     has taken its reset indication low, once for resets that fall while it
//     is still low (interface, section 6.2);
//   - the status byte of a frame whose B1 is taken at the status_bound-th
//     ring_clk rising edge after the rise of core_rst_n, or later, no longer
//     shows core reset.
//
// The coefficient store is a model that answers after 1 to 6 cycles, or 300
// in a tenth of the coefficient trials. The synchronizers are those of
// tb/sync2_model.sv, which resolve a change near an edge at random.
//
// Plusargs: +seed=N, +trials=N, +ring_ns=X (ring_clk period, 40 by default),
// +status_bound=N (10 by default, the bound at the rated clocks).

`timescale 1ns/1ps

module ring_node_reset_tb;

  localparam real CORE_PERIOD  = 8.333;
  localparam int  POLL_LIMIT   = 400;

  real ring_period = 40.0;
  int  trials      = 1500;
  int  seed        = 1;
  int  status_bound = 10;

  // --------------------------------------------------------------------------
  // Clocks, resets and the node
  // --------------------------------------------------------------------------

  logic core_clk   = 1'b0;
  logic ring_clk   = 1'b0;
  logic core_pin_n = 1'b0;
  logic ring_pin_n = 1'b0;
  logic core_rst_n;
  logic ring_rst_n;

  initial begin
    void'($value$plusargs("ring_ns=%f", ring_period));
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("status_bound=%d", status_bound));
    void'($urandom(seed));
  end

  initial forever #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  initial begin
    #3.7;
    forever #(ring_period / 2.0) ring_clk = !ring_clk;
  end

  reset_sync #(.SYNC_ASSERT(1'b1)) core_reset (
    .clk         (core_clk),
    .reset_n     (core_pin_n),
    .test_mode   (1'b0),
    .early_rst_n (),
    .rst_n       (core_rst_n)
  );

  reset_sync #(.SYNC_ASSERT(1'b0)) ring_reset (
    .clk         (ring_clk),
    .reset_n     (ring_pin_n),
    .test_mode   (1'b0),
    .early_rst_n (),
    .rst_n       (ring_rst_n)
  );

  logic [7:0]  ring_in_data  = 8'h00;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [14:0] weight_low;
  logic [14:0] weight_high;
  logic [15:0] det_threshold;
  logic [15:0] water_min;
  logic [15:0] water_max;
  logic [15:0] iodine_min;
  logic [15:0] iodine_max;
  logic        restart;
  logic        coefficient_valid;
  logic        coefficient_write;
  logic        coefficient_broadcast;
  logic [8:0]  coefficient_column;
  logic [4:0]  coefficient_index;
  logic [15:0] coefficient_data;
  logic        coefficient_done;

  ring_node dut (
    .ring_clk              (ring_clk),
    .ring_rst_n            (ring_rst_n),
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .scan_en               (1'b0),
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
    .received_low          (1'b0),
    .received_high         (1'b0),
    .restart_pending       (1'b0),
    .waiting               (1'b0),
    .restart               (restart),
    .coefficient_valid     (coefficient_valid),
    .coefficient_write     (coefficient_write),
    .coefficient_broadcast (coefficient_broadcast),
    .coefficient_column    (coefficient_column),
    .coefficient_index     (coefficient_index),
    .coefficient_data      (coefficient_data),
    .coefficient_done      (coefficient_done),
    .coefficient_accepted  (1'b1),
    .coefficient_read_data (16'h0000),
    .ray_event             (1'b0),
    .stale_event           (1'b0),
    .ill_event             (1'b0),
    .clamp_event           (1'b0),
    .range_event           (1'b0),
    .dropped_event         (1'b0),
    .kv_repeat_event       (1'b0),
    .length_event          (1'b0)
  );

  // --------------------------------------------------------------------------
  // Coefficient store model
  // --------------------------------------------------------------------------

  int store_delay = 1;
  int store_left  = 0;
  bit store_busy  = 1'b0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      store_busy       <= 1'b0;
      coefficient_done <= 1'b0;
    end else begin
      coefficient_done <= 1'b0;
      if (coefficient_valid) begin
        store_busy <= 1'b1;
        store_left <= store_delay;
      end else if (store_busy) begin
        if (store_left <= 1) begin
          store_busy       <= 1'b0;
          coefficient_done <= 1'b1;
        end else begin
          store_left <= store_left - 1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Errors
  // --------------------------------------------------------------------------

  int errors = 0;

  task automatic report_error(input string text);
    errors++;
    if (errors <= 10)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
  endtask

  // --------------------------------------------------------------------------
  // Effects, seen at the node's ports
  // --------------------------------------------------------------------------

  localparam logic [7:0] CMD_CFG_WRITE  = 8'h01;
  localparam logic [7:0] CMD_COEF_WRITE = 8'h03;
  localparam logic [7:0] CMD_RESTART    = 8'h07;
  localparam logic [7:0] CMD_READBACK   = 8'h08;

  bit          outstanding  = 1'b0;
  bit          completed    = 1'b0;
  real         completion_time;
  logic [7:0]  command;
  int          target_register;
  logic [15:0] write_value;
  int          effects      = 0;
  real         effect_time;
  real         fall_times [$];

  logic [15:0] config_now [7];

  always_comb begin
    config_now[0] = {1'b0, weight_low};
    config_now[1] = {1'b0, weight_high};
    config_now[2] = det_threshold;
    config_now[3] = water_min;
    config_now[4] = water_max;
    config_now[5] = iodine_min;
    config_now[6] = iodine_max;
  end

  task automatic effect(input string what);
    if (!outstanding || completed)
      report_error($sformatf("%s while no request is pending", what));
    effects++;
    effect_time = $realtime;
  endtask

  always @(posedge core_clk) begin
    if (restart)
      effect("restart pulse");
    if (coefficient_valid && coefficient_write)
      effect("coefficient write");
    // a write is carried out at the edge that loads the register, even where
    // a core reset falls at that edge and restores the reset value at once
    for (int index = 0; index < 7; index++) begin
      if (dut.config_write[index])
        effect($sformatf("write of register %0d", index));
    end
  end

  always @(negedge core_rst_n) begin
    fall_times.push_back($realtime);
  end

  // The ring completes a request at the edge at which done rises, or at the
  // edge that takes B5 when it refuses the request there.
  always @(posedge ring_clk) begin
    #0.01;
    if (outstanding && !completed && dut.done) begin
      completed = 1'b1;
      completion_time = $realtime - 0.01;
    end
  end

  // --------------------------------------------------------------------------
  // Reset visibility and the status bound
  // --------------------------------------------------------------------------

  real last_fall   = -1.0;
  bit  fall_taken  = 1'b1;
  real pin_rise    = -1.0;
  int  rise_edges  = -1;
  int  status_max  = 0;
  int  bound_count = 0;

  // The core's reset indication is low from the first core reset after it
  // was last high, so resets close together share one low time.
  always @(negedge dut.core_ready) begin
    last_fall = $realtime;
    fall_taken = 1'b0;
  end

  // the first synchronizer flop of core_ready, bit 2, as it leaves each edge
  always @(posedge ring_clk) begin
    #0.01;
    if (!fall_taken && !dut.ring_synchronizer.meta[2] && $realtime - 0.01 > last_fall)
      fall_taken = 1'b1;
  end

  always @(posedge ring_clk) begin
    // values before this edge's updates
    if (rise_edges >= 0) begin
      rise_edges++;
      if (dut.core_ready_seen) begin
        if (rise_edges > status_max)
          status_max = rise_edges;
        bound_count++;
        if (rise_edges > status_bound)
          report_error($sformatf("status byte shows core reset up to ring_clk edge %0d after the rise of core_rst_n at %0.3f ns, bound %0d",
                                 rise_edges, pin_rise, status_bound));
        rise_edges = -1;
      end
    end
  end

  always @(posedge dut.core_ready) begin
    #0.01;
    if (dut.core_ready && !fall_taken)
      report_error($sformatf("core shows itself out of reset before a ring_clk edge took the reset indication that fell at %0.3f ns",
                             last_fall));
  end

  always @(posedge core_pin_n) begin
    pin_rise = $realtime;
    rise_edges = 0;
  end

  always @(negedge core_pin_n) begin
    rise_edges = -1;
  end

  real debug_from = -1.0;
  real debug_to    = -1.0;
  initial begin
    void'($value$plusargs("debug_from=%f", debug_from));
    void'($value$plusargs("debug_to=%f", debug_to));
  end
  always @(core_pin_n or core_rst_n or dut.core_ready or dut.core_ready_seen or dut.request or dut.request_seen
           or dut.reset_tag or dut.reset_echo or dut.reset_echo_seen or dut.reset_tag_seen or dut.take
           or dut.ring_state or dut.done or dut.acknowledge or dut.released)
    if ($realtime >= debug_from && $realtime <= debug_to)
      $display("%0.3f pin %b rst %b rel %b ready %b/%b req %b/%b tag %b/%b echo %b/%b take %b ring %0d done %b ack %b",
               $realtime, core_pin_n, core_rst_n, dut.released, dut.core_ready, dut.core_ready_seen, dut.request,
               dut.request_seen, dut.reset_tag, dut.reset_tag_seen, dut.reset_echo, dut.reset_echo_seen, dut.take,
               dut.ring_state, dut.done, dut.acknowledge);

  // --------------------------------------------------------------------------
  // Ring frames
  // --------------------------------------------------------------------------

  logic [7:0] frame_out [6];

  // Drives the frame from the next negedge and returns the node's bytes.
  task automatic send_frame(input logic [7:0] bytes [6]);
    for (int position = 0; position <= 6; position++) begin
      @(negedge ring_clk);
      if (position > 0)
        frame_out[position - 1] = ring_out_data;
      if (position < 6) begin
        ring_in_frame = 1'b1;
        ring_in_data = bytes[position];
      end else begin
        ring_in_frame = 1'b0;
        ring_in_data = 8'($urandom);
      end
    end
  endtask

  task automatic idle_ring(input int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b0;
      ring_in_data = 8'($urandom);
    end
  endtask

  // --------------------------------------------------------------------------
  // Core resets
  // --------------------------------------------------------------------------

  // Drives core_rst_n low at time fall and high at time rise, each moved to
  // lie at least 0.5 ns away from a core_clk edge.
  function automatic real off_edge(input real when);
    real phase;
    phase = when - CORE_PERIOD * $floor(when / CORE_PERIOD);
    if (phase < 0.5)
      return when + 0.5 - phase;
    if (phase > CORE_PERIOD - 0.5)
      return when - (phase - (CORE_PERIOD - 0.5));
    return when;
  endfunction

  task automatic core_pulse(input real fall, input real rise);
    fall = off_edge(fall);
    rise = off_edge(rise);
    if (fall <= $realtime)
      fall = off_edge($realtime + 1.0);
    if (rise < fall + 2.0 * CORE_PERIOD)
      rise = off_edge(fall + 2.0 * CORE_PERIOD + 0.6);
    #(fall - $realtime);
    core_pin_n = 1'b0;
    #(rise - $realtime);
    core_pin_n = 1'b1;
  endtask

  int resets_applied = 0;

  task automatic reset_plan(input real b5_time);
    real rise;
    real low;
    real gap;
    real second_low;
    if ($urandom_range(99) < 15)
      return;
    if ($urandom_range(9) == 0)
      low = real'($urandom_range(60, 20)) * CORE_PERIOD;
    else
      low = real'($urandom_range(5, 2)) * CORE_PERIOD + real'($urandom_range(90)) / 100.0;
    rise = b5_time - 150.0 + real'($urandom_range(40000)) / 100.0;
    core_pulse(rise - low, rise);
    resets_applied++;
    if ($urandom_range(2) == 0) begin
      gap = real'($urandom_range(15, 1)) * CORE_PERIOD + real'($urandom_range(90)) / 100.0;
      second_low = real'($urandom_range(4, 2)) * CORE_PERIOD + real'($urandom_range(90)) / 100.0;
      core_pulse($realtime + gap, $realtime + gap + second_low);
      resets_applied++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Trials
  // --------------------------------------------------------------------------

  int accepted_count       = 0;
  int refused_count        = 0;
  int refused_after_effect = 0;

  task automatic poll_done(output bit done, output bit accepted);
    logic [7:0] frame [6];
    frame = '{8'h00, CMD_READBACK, 8'h00, 8'h00, 8'h00, 8'h00};
    done = 1'b0;
    accepted = 1'b0;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      send_frame(frame);
      if (frame_out[1][1]) begin
        done = 1'b1;
        accepted = frame_out[1][0];
        return;
      end
      idle_ring(1);
    end
  endtask

  task automatic run_trial(input int trial);
    logic [7:0] frame [6];
    logic [15:0] address;
    real         b5_time;
    real         next_posedge;
    bit          done;
    bit          accepted;
    bit          reset_inside;
    int          choice;

    // wait until the core is out of reset and the ring sees it so
    while (!core_pin_n || !dut.core_ready_seen || store_busy)
      idle_ring(1);
    idle_ring($urandom_range(3));

    choice = $urandom_range(9);
    if (choice < 5) begin
      command = CMD_CFG_WRITE;
      target_register = $urandom_range(6);
      do
        write_value = 16'($urandom);
      while (write_value == config_now[target_register] || write_value == 16'h4000
             || write_value == 16'h0100 || write_value == 16'hF800 || write_value == 16'h7FFF
             || write_value == 16'hC000 || write_value == 16'h3FFF);
      if (target_register < 2)
        write_value[15] = 1'b0;
      frame = '{8'h00, CMD_CFG_WRITE, 8'h00, 8'(target_register), write_value[15:8], write_value[7:0]};
    end else if (choice < 8) begin
      command = CMD_COEF_WRITE;
      target_register = -1;
      write_value = 16'($urandom);
      address = {2'b00, 9'($urandom_range(511)), 5'($urandom_range(19))};
      frame = '{8'h00, CMD_COEF_WRITE, address[15:8], address[7:0], write_value[15:8], write_value[7:0]};
      store_delay = ($urandom_range(9) == 0) ? 300 : $urandom_range(6, 1);
    end else begin
      command = CMD_RESTART;
      target_register = -1;
      write_value = 16'h0000;
      frame = '{8'h00, CMD_RESTART, 8'h00, 8'h00, 8'h00, 8'h00};
    end

    // the frame starts at the next negedge, B0 is taken at the posedge after
    // it and B5 five ring cycles later
    @(posedge ring_clk);
    next_posedge = $realtime + ring_period;
    b5_time = next_posedge + 5.0 * ring_period;
    fall_times.delete();
    effects = 0;
    completed = 1'b0;

    fork
      begin
        @(negedge ring_clk);
        #(b5_time - $realtime - 0.005);
        outstanding = 1'b1;
      end
      reset_plan(b5_time);
      send_frame(frame);
    join_any
    wait fork;

    poll_done(done, accepted);
    if (!done) begin
      report_error($sformatf("trial %0d: request 0x%02h not done after %0d polls", trial, command, POLL_LIMIT));
      outstanding = 1'b0;
      return;
    end
    if (!completed)
      report_error($sformatf("trial %0d: READBACK shows done, but done did not rise after B5", trial));

    reset_inside = 1'b0;
    foreach (fall_times[index])
      if (fall_times[index] >= effect_time && fall_times[index] < completion_time)
        reset_inside = 1'b1;

    if (effects > 1)
      report_error($sformatf("trial %0d: request 0x%02h carried out %0d times", trial, command, effects));
    if (accepted) begin
      accepted_count++;
      if (effects != 1)
        report_error($sformatf("trial %0d: request 0x%02h reported accepted, but carried out %0d times",
                               trial, command, effects));
    end else begin
      refused_count++;
      if (effects != 0 && !reset_inside)
        report_error($sformatf("trial %0d: request 0x%02h reported not accepted, yet carried out at %0.3f ns with no core reset falling before its completion at %0.3f ns",
                               trial, command, effect_time, completion_time));
      if (effects != 0 && reset_inside)
        refused_after_effect++;
    end
    outstanding = 1'b0;
  endtask

  initial begin : stimulus
    real start;
    #1;
    repeat (3) @(posedge ring_clk);
    #1;
    ring_pin_n = 1'b1;
    repeat (5) @(posedge core_clk);
    #1;
    core_pin_n = 1'b1;

    for (int trial = 0; trial < trials; trial++)
      run_trial(trial);

    $display("trials %0d, ring_clk %0.1f ns, seed %0d: %0d accepted, %0d not accepted (%0d carried out before a core reset that fell during them), %0d core resets",
             trials, ring_period, seed, accepted_count, refused_count, refused_after_effect, resets_applied);
    $display("status byte clear from ring_clk edge %0d after the rise of core_rst_n at the latest (%0d rises measured, bound %0d)",
             status_max, bound_count, status_bound);
    if (refused_count == 0 || accepted_count == 0 || bound_count == 0)
      report_error("the trials did not reach both outcomes and a measured rise");
    if (errors == 0)
      $display("NODE BENCH PASS");
    else
      $display("NODE BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin : watchdog
    #(100_000_000.0);
    report_error("watchdog");
    $display("NODE BENCH FAIL: watchdog");
    $finish;
  end

endmodule
