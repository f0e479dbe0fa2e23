// ============================================================================
// frame_seq_tb.sv
// Sequencer and update queue unit testbench
// ============================================================================

`timescale 1ns/1ps

module frame_seq_tb;

  localparam int CLEAR_CYCLES = 64;
  localparam int TONE_LAST    = 140;
  localparam int DRAIN_FROM   = 130;
  localparam int IFFT_CYCLES  = 552;
  localparam int BACK_CYCLES  = 680;
  localparam int HOLD_FROM    = 535;
  localparam int LATE_FROM    = 539;
  localparam int PASS_CYCLES  = 69;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic        rst_n            = 1'b0;
  logic        dac_ready        = 1'b1;
  logic        frame_trigger    = 1'b0;
  logic        sat_place        = 1'b0;
  logic        sat_ifft         = 1'b0;
  logic        sat_out          = 1'b0;
  logic        clear_underrun   = 1'b0;
  logic        clear_saturation = 1'b0;
  logic        tone_valid       = 1'b0;
  logic [5:0]  tone_index       = '0;
  logic [1:0]  tone_field       = '0;
  logic [31:0] tone_value       = '0;

  logic        stall_q;
  logic        advance;
  logic        up;
  logic        clearing;
  logic [5:0]  clear_addr;
  logic        boundary;
  logic        hold;
  logic        drain;
  logic        tone_active;
  logic [7:0]  tone_f;
  logic        place_set;
  logic        ifft_active;
  logic [2:0]  ifft_pass;
  logic [6:0]  ifft_step;
  logic        ifft_set;
  logic        out_active;
  logic [6:0]  out_m;
  logic        out_set;
  logic        out_start;
  logic [31:0] underrun_count;
  logic [31:0] saturation_count;
  logic        queue_empty;
  logic        tone_ready;
  logic [5:0]  head_index;
  logic [1:0]  head_field;
  logic [31:0] head_value;

  tgen_frame_seq u_seq (.*);

  tgen_update_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .up         (up),
    .hold       (hold),
    .drain      (drain),
    .tone_valid (tone_valid),
    .tone_index (tone_index),
    .tone_field (tone_field),
    .tone_value (tone_value),
    .tone_ready (tone_ready),
    .empty      (queue_empty),
    .head_index (head_index),
    .head_field (head_field),
    .head_value (head_value)
  );

  // A run with +break expects a wrong value once and must fail.
  bit break_expectation = $test$plusargs("break");

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------

  // f is the tone-pass count (0 when none runs), g the count of the frame in
  // the IFFT or output phase (-1 when none runs).
  int          cycle = 0;
  int          errors;
  int          checks;
  int          model_clear;
  bit          model_stall;
  bit          model_pending;
  int          model_f;
  int          model_g = -1;
  int          model_frames;
  int          model_tone_frame;
  int          model_back_frame;
  longint      model_underrun;
  longint      model_saturation;
  bit [2:0]    model_sat_q;
  bit [39:0]   model_queue [$];

  bit          expect_up;
  bit          expect_clearing;
  bit          expect_busy;
  bit          expect_hold;
  bit          expect_boundary;
  bit          expect_ready;
  bit          expect_drain;

  int          boundary_cycles [$];
  int          ready_fall_cycle;
  int          hold_ahead [$];
  int          drain_count;
  bit          accepted;

  task automatic check(input string name, input longint actual, input longint expected);
    checks++;
    if (actual !== expected) begin
      errors++;
      if (errors <= 20)
        $display("cycle %0d: %s is %0d, expected %0d", cycle, name, actual, expected);
    end
  endtask

  function automatic void model_terms();
    expect_up       = rst_n && model_clear >= CLEAR_CYCLES;
    expect_clearing = rst_n && model_clear < CLEAR_CYCLES;
    expect_busy     = model_f > 0;
    expect_hold     = model_pending && !expect_busy && (model_g < 0 || model_g >= HOLD_FROM);
    expect_boundary = model_pending && expect_up && !expect_busy && (model_g < 0 || model_g >= LATE_FROM)
                      && model_queue.size() == 0 && !model_stall;
    expect_ready    = expect_up && model_queue.size() < 4 && !expect_hold;
    expect_drain    = expect_up && model_queue.size() > 0 && !model_stall
                      && (!expect_busy || model_f >= DRAIN_FROM);
  endfunction

  task automatic compare();
    model_terms();
    check("up", up, expect_up);
    check("clearing", clearing, expect_clearing);
    if (expect_clearing)
      check("clear_addr", clear_addr, model_clear);
    check("stall_q", stall_q, model_stall);
    check("hold", hold, expect_hold);
    check("boundary", boundary, expect_boundary);
    check("tone_ready", tone_ready, expect_ready);
    check("drain", drain, expect_drain);
    check("queue_empty", queue_empty, model_queue.size() == 0);
    check("tone_active", tone_active, expect_boundary || expect_busy);
    check("tone_f", tone_f, expect_busy ? model_f : 0);
    if (expect_boundary)
      check("place_set", place_set, model_frames % 2);
    else if (expect_busy)
      check("place_set", place_set, model_tone_frame % 2);
    check("ifft_active", ifft_active, model_g >= 0 && model_g < IFFT_CYCLES);
    check("out_active", out_active, model_g >= IFFT_CYCLES);
    check("out_start", out_start, model_g == IFFT_CYCLES);
    if (model_g >= 0 && model_g < IFFT_CYCLES) begin
      check("ifft_pass", ifft_pass, model_g / PASS_CYCLES);
      check("ifft_step", ifft_step, model_g % PASS_CYCLES);
      check("ifft_set", ifft_set, model_back_frame % 2);
    end
    if (model_g >= IFFT_CYCLES) begin
      check("out_m", out_m, model_g - IFFT_CYCLES);
      check("out_set", out_set, model_back_frame % 2);
    end
    if (expect_drain)
      check("queue head", {head_index, head_field, head_value}, model_queue[0]);
    check("underrun_count", underrun_count, model_underrun);
    check("saturation_count", saturation_count, model_saturation);
  endtask

  // Advances the model across the edge that ends the current cycle.
  task automatic model_edge();
    bit push;
    int next_g;

    push = tone_valid && expect_ready;

    if (!rst_n) begin
      model_clear      = 0;
      model_pending    = 0;
      model_f          = 0;
      model_g          = -1;
      model_frames     = 0;
      model_underrun   = 0;
      model_saturation = 0;
      model_sat_q      = '0;
      model_queue.delete();
      model_stall = !dac_ready;
      return;
    end

    if (model_clear < CLEAR_CYCLES)
      model_clear++;

    if (clear_underrun)
      model_underrun = 0;
    else if (expect_up && frame_trigger && model_pending && !expect_boundary && model_underrun < 64'hFFFF_FFFF)
      model_underrun++;
    model_pending = expect_up && (frame_trigger || (model_pending && !expect_boundary));

    if (clear_saturation)
      model_saturation = 0;
    else
      model_saturation = model_saturation + model_sat_q[0] + model_sat_q[1] + model_sat_q[2];
    if (model_saturation > 64'hFFFF_FFFF)
      model_saturation = 64'hFFFF_FFFF;
    model_sat_q = {sat_place, sat_ifft, sat_out};

    if (!model_stall) begin
      next_g = model_g < 0 ? -1 : (model_g == BACK_CYCLES - 1 ? -1 : model_g + 1);
      if (expect_boundary) begin
        model_f          = 1;
        model_tone_frame = model_frames;
        model_frames++;
      end else if (model_f == TONE_LAST) begin
        if (next_g >= 0) begin
          errors++;
          $display("cycle %0d: IFFT start while the previous frame is running", cycle);
        end
        model_f          = 0;
        next_g           = 0;
        model_back_frame = model_tone_frame;
      end else if (model_f > 0) begin
        model_f++;
      end
      model_g = next_g;
    end

    if (expect_drain)
      void'(model_queue.pop_front());
    if (push)
      model_queue.push_back({tone_index, tone_field, tone_value});

    model_stall = !dac_ready;
  endtask

  // --------------------------------------------------------------------------
  // Cycle loop
  // --------------------------------------------------------------------------

  // Inputs change just after the rising edge, and outputs are compared at the
  // falling edge.
  always @(negedge clk) begin
    compare();
    if (expect_boundary)
      boundary_cycles.push_back(cycle);
    if (tone_ready)
      ready_fall_cycle = cycle + 1;
    if (expect_boundary && model_queue.size() == 0)
      hold_ahead.push_back(cycle - ready_fall_cycle);
    if (expect_drain)
      drain_count++;
    accepted = tone_valid && tone_ready;
    model_edge();
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles)
      next_cycle();
  endtask

  task automatic pulse_trigger();
    frame_trigger = 1'b1;
    next_cycle();
    frame_trigger = 1'b0;
  endtask

  // Presents one update until it is accepted.
  task automatic send_update(input bit [5:0] index, input bit [1:0] field, input bit [31:0] value);
    tone_valid = 1'b1;
    tone_index = index;
    tone_field = field;
    tone_value = value;
    do begin
      @(negedge clk);
    end while (!tone_ready);
    next_cycle();
    tone_valid = 1'b0;
  endtask

  task automatic wait_boundary(output int at, input int limit);
    at = -1;
    for (int i = 0; i < limit && at < 0; i++) begin
      @(negedge clk);
      if (boundary)
        at = cycle;
    end
    next_cycle();
  endtask

  // --------------------------------------------------------------------------
  // Scenarios
  // --------------------------------------------------------------------------

  int at;
  int first;
  int released;
  int pending_cycle;

  initial begin
    errors           = 0;
    checks           = 0;
    ready_fall_cycle = 0;
    drain_count      = 0;

    // Reset, clearing and triggers while not up
    idle(4);
    rst_n = 1'b1;
    released = cycle;
    idle(10);
    pulse_trigger();
    idle(20);
    while (!up)
      next_cycle();
    check("clearing length", cycle - released, CLEAR_CYCLES);
    check("underrun while not up", underrun_count, 0);

    // Trigger always pending: frames every 680 cycles
    boundary_cycles.delete();
    for (int i = 0; i < 12 * BACK_CYCLES; i++) begin
      frame_trigger = (i % 300) == 0;
      next_cycle();
    end
    frame_trigger = 1'b0;
    for (int i = 1; i < boundary_cycles.size(); i++)
      check("frame period", boundary_cycles[i] - boundary_cycles[i-1], BACK_CYCLES + break_expectation);
    check("frames at full rate", boundary_cycles.size() >= 11, 1);
    foreach (hold_ahead[i])
      if (i > 0)
        check("tone_ready low ahead of a planned boundary", hold_ahead[i], 4);
    check("underruns at full rate", underrun_count > 0, 1);
    idle(1000);

    // Late trigger with a full queue under a stall
    dac_ready = 1'b0;
    idle(2);
    for (int u = 0; u < 4; u++)
      send_update(6'(u), 2'(u), 32'h1000_0000 * u + 32'h55);
    check("queue full", tone_ready, 0);
    pulse_trigger();
    idle(20);
    check("no boundary while stalled", boundary_cycles.size() > 0 && boundary_cycles[$] > cycle - 20, 0);
    dac_ready = 1'b1;
    released = cycle;
    drain_count = 0;
    wait_boundary(at, 20);
    check("late boundary after the queue drains", at - released, 5);
    check("drains before the late boundary", drain_count, 4);
    idle(2 * BACK_CYCLES);

    // Trigger in the boundary cycle becomes the next pending trigger
    pulse_trigger();
    wait_boundary(first, 10);
    idle(100);
    pulse_trigger();
    while (!expect_boundary_next())
      next_cycle();
    at = underrun_count;
    frame_trigger = 1'b1;
    next_cycle();
    frame_trigger = 1'b0;
    check("trigger in the boundary cycle is not counted", underrun_count, at);
    first = cycle - 1;
    wait_boundary(at, BACK_CYCLES + 10);
    check("frame from the trigger taken in the boundary cycle", at - first, BACK_CYCLES);

    // A trigger while one is pending and not consumed is counted
    idle(100);
    pulse_trigger();
    at = underrun_count;
    pulse_trigger();
    idle(1);
    check("dropped trigger counted", underrun_count, at + 1);
    idle(2 * BACK_CYCLES);

    // Steady updates while idle with a trigger pending
    fork
      begin
        for (int u = 0; u < 40; u++)
          send_update(6'(u), 2'(u), 32'(u));
      end
      begin
        idle(8);
        pulse_trigger();
        pending_cycle = cycle;
        wait_boundary(at, 20);
        check("boundary waits at most four drains", at - pending_cycle <= 4 && at > 0, 1);
      end
    join
    idle(2 * BACK_CYCLES);

    // Random traffic against the model
    boundary_cycles.delete();
    drain_count = 0;
    first = underrun_count;
    for (int i = 0; i < 60000; i++) begin
      dac_ready        = $urandom_range(0, 99) >= 30;
      frame_trigger    = $urandom_range(0, 399) == 0;
      sat_place        = $urandom_range(0, 9) == 0;
      sat_ifft         = $urandom_range(0, 9) == 0;
      sat_out          = $urandom_range(0, 9) == 0;
      clear_underrun   = $urandom_range(0, 2999) == 0;
      clear_saturation = $urandom_range(0, 2999) == 0;
      if (!tone_valid || accepted) begin
        tone_valid = $urandom_range(0, 2) == 0;
        tone_index = 6'($urandom);
        tone_field = 2'($urandom);
        tone_value = $urandom;
      end
      if (i % 20000 == 9999) begin
        rst_n = 1'b0;
        idle(3);
        rst_n = 1'b1;
      end
      next_cycle();
    end
    $display("random traffic: %0d frames, %0d drains, %0d underruns in the last reset period",
             boundary_cycles.size(), drain_count, underrun_count);
    check("random traffic reaches frames and drains", boundary_cycles.size() > 40 && drain_count > 1000, 1);

    $display("frame_seq_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0)
      $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

  // Boundary of the next cycle, from register values only
  function automatic bit expect_boundary_next();
    return model_pending && expect_up && model_f == 0 && (model_g < 0 || model_g >= LATE_FROM)
           && model_queue.size() == 0 && !model_stall;
  endfunction

  initial begin
    #20ms;
    $fatal(1, "watchdog");
  end

endmodule
