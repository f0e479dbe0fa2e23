// ============================================================================
// tone_engine_tb.sv
// Tone engine unit testbench with sequencer and queue
// ============================================================================

`timescale 1ns/1ps

module tone_engine_tb;

  localparam int     TONES  = 64;
  localparam longint TWO_21 = 64'h0000_0000_0020_0000;
  localparam longint TWO_22 = 64'h0000_0000_0040_0000;
  localparam longint TWO_23 = 64'h0000_0000_0080_0000;
  localparam longint TWO_24 = 64'h0000_0000_0100_0000;
  localparam longint TWO_31 = 64'h0000_0000_8000_0000;
  localparam longint TWO_32 = 64'h0000_0001_0000_0000;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic        rst_n         = 1'b0;
  logic        dac_ready     = 1'b1;
  logic        frame_trigger = 1'b0;
  logic        tone_valid    = 1'b0;
  logic [5:0]  tone_index    = '0;
  logic [1:0]  tone_field    = '0;
  logic [31:0] tone_value    = '0;
  logic [63:0] enable_mask   = '0;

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
  logic        queue_empty;
  logic        tone_ready;
  logic [5:0]  head_index;
  logic [1:0]  head_field;
  logic [31:0] head_value;
  logic        tc0_enable;
  logic        tc0_write;
  logic [5:0]  tc0_addr;
  logic [63:0] tc0_wdata;
  logic [63:0] tc0_wmask;
  logic [63:0] tc0_rdata;
  logic        tc1_enable;
  logic        tc1_write;
  logic [5:0]  tc1_addr;
  logic [63:0] tc1_wdata;
  logic [63:0] tc1_wmask;
  logic [63:0] tc1_rdata;
  logic        coef_valid;
  logic [7:0]  coef_bin;
  logic [15:0] coef_re;
  logic [15:0] coef_im;

  tgen_frame_seq u_seq (
    .clk              (clk),
    .rst_n            (rst_n),
    .dac_ready        (dac_ready),
    .frame_trigger    (frame_trigger),
    .queue_empty      (queue_empty),
    .sat_place        (1'b0),
    .sat_ifft         (1'b0),
    .sat_out          (1'b0),
    .clear_underrun   (1'b0),
    .clear_saturation (1'b0),
    .stall_q          (stall_q),
    .advance          (advance),
    .up               (up),
    .clearing         (clearing),
    .clear_addr       (clear_addr),
    .boundary         (boundary),
    .hold             (hold),
    .drain            (drain),
    .tone_active      (tone_active),
    .tone_f           (tone_f),
    .place_set        (),
    .ifft_active      (),
    .ifft_pass        (),
    .ifft_step        (),
    .ifft_set         (),
    .out_active       (),
    .out_m            (),
    .out_set          (),
    .out_start        (),
    .underrun_count   (),
    .saturation_count ()
  );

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

  tgen_tone_engine u_tone (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .advance     (advance),
    .boundary    (boundary),
    .tone_active (tone_active),
    .tone_f      (tone_f),
    .clearing    (clearing),
    .clear_addr  (clear_addr),
    .drain       (drain),
    .head_index  (head_index),
    .head_field  (head_field),
    .head_value  (head_value),
    .enable_mask (enable_mask),
    .tc0_enable  (tc0_enable),
    .tc0_write   (tc0_write),
    .tc0_addr    (tc0_addr),
    .tc0_wdata   (tc0_wdata),
    .tc0_wmask   (tc0_wmask),
    .tc0_rdata   (tc0_rdata),
    .tc1_enable  (tc1_enable),
    .tc1_write   (tc1_write),
    .tc1_addr    (tc1_addr),
    .tc1_wdata   (tc1_wdata),
    .tc1_wmask   (tc1_wmask),
    .tc1_rdata   (tc1_rdata),
    .coef_valid  (coef_valid),
    .coef_bin    (coef_bin),
    .coef_re     (coef_re),
    .coef_im     (coef_im)
  );

  tgen_sram_64x64 u_tc0 (
    .clk    (clk),
    .enable (tc0_enable),
    .write  (tc0_write),
    .addr   (tc0_addr),
    .wdata  (tc0_wdata),
    .wmask  (tc0_wmask),
    .rdata  (tc0_rdata)
  );

  tgen_sram_64x64 u_tc1 (
    .clk    (clk),
    .enable (tc1_enable),
    .write  (tc1_write),
    .addr   (tc1_addr),
    .wdata  (tc1_wdata),
    .wmask  (tc1_wmask),
    .rdata  (tc1_rdata)
  );

  // --------------------------------------------------------------------------
  // Integer reference
  // --------------------------------------------------------------------------

  // A run with +break expects a wrong value once and must fail.
  bit break_expectation = $test$plusargs("break");

  int errors = 0;
  int checks = 0;
  int cycle  = 0;
  int table_hits [257];

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic check(input string name, input longint actual, input longint expected);
    checks++;
    if (actual !== expected) begin
      errors++;
      if (errors <= 20)
        $display("cycle %0d: %s is %0h, expected %0h", cycle, name, actual, expected);
    end
  endtask

  function automatic longint quarter(input int j);
    longint value;
    value = longint'($floor(32768.0 * $sin(3.14159265358979323846 * j / 512.0) + 0.5));
    table_hits[j]++;
    return value > 32767 ? 32767 : value;
  endfunction

  function automatic longint sat16(input longint x);
    return x > 32767 ? 32767 : (x < -32768 ? -32768 : x);
  endfunction

  function automatic longint rmul(input longint a, input longint b);
    return sat16((a * b + 16384) >>> 15);
  endfunction

  typedef struct {
    int          tone;
    int          bin;
    longint      re;
    longint      im;
  } coef_t;

  typedef struct {
    int          tone;
    logic [63:0] word;
  } write_back_t;

  logic [31:0] model_phase     [TONES];
  logic [31:0] model_frequency [TONES];
  logic [15:0] model_amplitude [TONES];
  logic [31:0] model_chirp     [TONES];
  logic [39:0] accepted [$];
  coef_t       expected_coef [$];
  write_back_t expected_write [$];
  int          frames       = 0;
  int          coefficients = 0;
  bit          handshake    = 1'b0;

  // Frame n of every tone, in plain wide-integer arithmetic
  task automatic model_frame(input logic [63:0] mask);
    coef_t       coef;
    write_back_t write;
    longint      k;
    longint      next_phase;
    longint      next_frequency;
    longint      theta;
    longint      i;
    longint      q;
    longint      r;
    longint      cosine;
    longint      sine;
    longint      amplitude;

    for (int t = 0; t < TONES; t++) begin
      k              = ((longint'(model_frequency[t]) + TWO_23) % TWO_32) / TWO_24;
      next_phase     = (longint'(model_phase[t]) + 128 * longint'(model_frequency[t])) % TWO_32;
      next_frequency = (longint'(model_frequency[t]) + longint'(model_chirp[t])) % TWO_32;
      theta          = (next_phase - k * TWO_31 + 256 * TWO_32) % TWO_32;
      i              = ((theta + TWO_21) % TWO_32) / TWO_22;
      q              = i / 256;
      r              = i % 256;
      cosine         = q == 0 || q == 2 ? quarter(int'(256 - r)) : quarter(int'(r));
      sine           = q == 0 || q == 2 ? quarter(int'(r)) : quarter(int'(256 - r));
      if (q == 1 || q == 2)
        cosine = -cosine;
      if (q >= 2)
        sine = -sine;
      amplitude = longint'(signed'(model_amplitude[t]));
      if (mask[t]) begin
        coef.tone = t;
        coef.bin  = int'(k);
        coef.re   = rmul(amplitude, cosine);
        coef.im   = rmul(amplitude, sine);
        expected_coef.push_back(coef);
      end
      write.tone = t;
      write.word = {32'(next_phase), 32'(next_frequency)};
      expected_write.push_back(write);
      model_phase[t]     = 32'(next_phase);
      model_frequency[t] = 32'(next_frequency);
    end
  endtask

  task automatic apply_updates();
    logic [5:0]  index;
    logic [1:0]  field;
    logic [31:0] value;

    while (accepted.size() > 0) begin
      {index, field, value} = accepted.pop_front();
      case (field)
        2'd0: model_phase[index]     = value;
        2'd1: model_frequency[index] = value;
        2'd2: model_amplitude[index] = value[15:0];
        2'd3: model_chirp[index]     = value;
      endcase
    end
  endtask

  // --------------------------------------------------------------------------
  // Monitor
  // --------------------------------------------------------------------------

  // Compared at the falling edge. Updates accepted before a boundary apply
  // to that frame, the later ones to the next.
  always @(negedge clk) begin
    coef_t       coef;
    write_back_t write;

    if (!rst_n) begin
      accepted.delete();
      expected_coef.delete();
      expected_write.delete();
    end

    if (boundary) begin
      check("coefficients left from the last frame", expected_coef.size(), 0);
      check("write-backs left from the last frame", expected_write.size(), 0);
      apply_updates();
      model_frame(enable_mask);
      frames++;
    end

    if (advance && coef_valid) begin
      if (expected_coef.size() == 0) begin
        check("unexpected coefficient", 1, 0);
      end else begin
        coef = expected_coef.pop_front();
        check("coefficient cycle f = 2t + 7", tone_f, 2 * coef.tone + 7 - break_expectation);
        check("coef_bin", coef_bin, coef.bin);
        check("coef_re", longint'(signed'(coef_re)), coef.re);
        check("coef_im", longint'(signed'(coef_im)), coef.im);
        coefficients++;
      end
    end

    if (advance && tc0_enable && !tc0_write)
      check("tone read cycle f = 2t", tone_f, 2 * tc0_addr);

    if (advance && tc0_enable && tc0_write && !drain && !clearing) begin
      if (expected_write.size() == 0) begin
        check("unexpected write-back", 1, 0);
      end else begin
        write = expected_write.pop_front();
        check("write-back cycle f = 2t + 3", tone_f, 2 * write.tone + 3);
        check("write-back address", tc0_addr, write.tone);
        check("write-back mask", tc0_wmask, '1);
        check("write-back phase", tc0_wdata[63:32], write.word[63:32]);
        check("write-back frequency", tc0_wdata[31:0], write.word[31:0]);
      end
    end

    if (drain)
      check("drain outside the tone accesses", !tone_active || tone_f >= 130, 1);

    handshake = tone_valid && tone_ready;
    if (handshake)
      accepted.push_back({tone_index, tone_field, tone_value});
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic send_update(input logic [5:0] index, input logic [1:0] field, input logic [31:0] value);
    tone_valid = 1'b1;
    tone_index = index;
    tone_field = field;
    tone_value = value;
    do
      @(negedge clk);
    while (!tone_ready);
    next_cycle();
    tone_valid = 1'b0;
  endtask

  task automatic run_frames(input int count, input bit stalls, input bit updates);
    int target;

    target = frames + count;
    while (frames < target) begin
      dac_ready     = !stalls || $urandom_range(0, 99) >= 30;
      frame_trigger = $urandom_range(0, 99) == 0;
      if (updates && (!tone_valid || handshake)) begin
        tone_valid = $urandom_range(0, 9) == 0;
        tone_index = 6'($urandom);
        tone_field = 2'($urandom);
        tone_value = $urandom;
      end
      next_cycle();
    end
    frame_trigger = 1'b0;
    dac_ready     = 1'b1;
    tone_valid    = 1'b0;
  endtask

  task automatic settle();
    repeat (900)
      next_cycle();
  endtask

  initial begin
    for (int t = 0; t < TONES; t++) begin
      model_phase[t]     = '0;
      model_frequency[t] = '0;
      model_amplitude[t] = '0;
      model_chirp[t]     = '0;
    end

    repeat (3)
      next_cycle();
    rst_n = 1'b1;
    while (!up)
      next_cycle();

    // Every sine index once, at amplitude -32768, which returns -T exactly.
    // A frequency of 2^21 turns the phase by 64 indices a frame in bin 0.
    for (int t = 0; t < TONES; t++) begin
      send_update(6'(t), 2'd0, 32'(t) << 22);
      send_update(6'(t), 2'd1, 32'h0020_0000);
      send_update(6'(t), 2'd2, 32'h0000_8000);
    end
    enable_mask = '1;
    run_frames(16, 1'b1, 1'b0);
    settle();
    foreach (table_hits[j])
      check("quarter table entry reached", table_hits[j] > 0, 1);

    // Random tones under random stalls and updates
    for (int t = 0; t < TONES; t++) begin
      send_update(6'(t), 2'd0, $urandom);
      send_update(6'(t), 2'd1, $urandom);
      send_update(6'(t), 2'd2, $urandom);
      send_update(6'(t), 2'd3, $urandom_range(0, 1) ? $urandom : $urandom_range(0, 2**20));
    end
    for (int n = 0; n < 12; n++) begin
      enable_mask = {$urandom, $urandom} | {$urandom, $urandom};
      run_frames(1, 1'b1, 1'b1);
    end
    settle();
    check("idle before the memory check", tone_active || !queue_empty, 0);

    // Tone memories against the model
    apply_updates();
    for (int t = 0; t < TONES; t++) begin
      check("TC0 phase", u_tc0.u_macro.memory[t][63:32], model_phase[t]);
      check("TC0 frequency", u_tc0.u_macro.memory[t][31:0], model_frequency[t]);
      check("TC1 amplitude", u_tc1.u_macro.memory[t][47:32], model_amplitude[t]);
      check("TC1 chirp", u_tc1.u_macro.memory[t][31:0], model_chirp[t]);
      check("TC1 upper bits", u_tc1.u_macro.memory[t][63:48], 0);
    end

    $display("tone_engine_tb: %0d frames, %0d coefficients checked", frames, coefficients);
    check("coefficients checked", coefficients > 1400, 1);
    $display("tone_engine_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0)
      $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "watchdog");
  end

endmodule
