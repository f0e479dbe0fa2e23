// ============================================================================
// tgen_frame_seq.sv
// Frame schedule, trigger flag and stall register
// ============================================================================

module tgen_frame_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dac_ready,
  input  logic        frame_trigger,
  input  logic        queue_empty,
  input  logic        sat_place,
  input  logic        sat_ifft,
  input  logic        sat_out,
  input  logic        clear_underrun,
  input  logic        clear_saturation,
  output logic        stall_q,
  output logic        advance,
  output logic        up,
  output logic        clearing,
  output logic [5:0]  clear_addr,
  output logic        boundary,
  output logic        hold,
  output logic        drain,
  output logic        tone_active,
  output logic [7:0]  tone_f,
  output logic        place_set,
  output logic        ifft_active,
  output logic [2:0]  ifft_pass,
  output logic [6:0]  ifft_step,
  output logic        ifft_set,
  output logic        out_active,
  output logic [6:0]  out_m,
  output logic        out_set,
  output logic        out_start,
  output logic [31:0] underrun_count,
  output logic [31:0] saturation_count
);

  localparam logic [7:0] TONE_LAST  = 8'd140;
  localparam logic [7:0] DRAIN_FROM = 8'd130;
  localparam logic [6:0] STEP_LAST  = 7'd68;
  localparam logic [6:0] HOLD_STEP  = 7'd51;
  localparam logic [6:0] LATE_STEP  = 7'd55;

  // --------------------------------------------------------------------------
  // Stall register and memory clearing
  // --------------------------------------------------------------------------

  always_ff @(posedge clk)
    stall_q <= ~dac_ready;

  assign advance = ~stall_q;

  logic       clear_run_q;
  logic [5:0] clear_count_q;

  // Clearing runs every cycle, whatever the stall.
  always_ff @(posedge clk)
    if (!rst_n) begin
      clear_run_q   <= 1'b1;
      clear_count_q <= '0;
    end else if (clear_run_q) begin
      clear_count_q <= clear_count_q + 6'd1;
      if (&clear_count_q)
        clear_run_q <= 1'b0;
    end

  assign clearing   = clear_run_q & rst_n;
  assign clear_addr = clear_count_q;
  assign up         = ~clear_run_q & rst_n;

  // --------------------------------------------------------------------------
  // Sequencer rules
  // --------------------------------------------------------------------------

  logic       pending_q;
  logic       tone_run_q;
  logic [7:0] tone_f_q;
  logic       hold_window_q;
  logic       late_q;

  assign hold     = pending_q & ~tone_run_q & hold_window_q;
  assign boundary = pending_q & up & ~tone_run_q & late_q & queue_empty & ~stall_q;
  assign drain    = up & ~queue_empty & ~stall_q & (~tone_run_q | tone_f_q >= DRAIN_FROM);

  // Trigger flag
  always_ff @(posedge clk)
    if (!rst_n)
      pending_q <= 1'b0;
    else
      pending_q <= up & (frame_trigger | (pending_q & ~boundary));

  // --------------------------------------------------------------------------
  // Tone pass
  // --------------------------------------------------------------------------

  logic tone_end;
  logic place_set_q;
  logic ifft_set_q;

  assign tone_end = advance & (tone_f_q == TONE_LAST);

  always_ff @(posedge clk)
    if (!rst_n) begin
      tone_run_q <= 1'b0;
      tone_f_q   <= '0;
    end else if (boundary) begin
      tone_run_q <= 1'b1;
      tone_f_q   <= 8'd1;
    end else if (tone_end) begin
      tone_run_q <= 1'b0;
      tone_f_q   <= '0;
    end else if (advance && tone_run_q) begin
      tone_f_q <= tone_f_q + 8'd1;
    end

  // Frame sets
  always_ff @(posedge clk)
    if (!rst_n) begin
      place_set_q <= 1'b0;
      ifft_set_q  <= 1'b0;
    end else if (tone_end) begin
      place_set_q <= ~place_set_q;
      ifft_set_q  <= place_set_q;
    end

  assign tone_active = boundary | tone_run_q;
  assign tone_f      = tone_f_q;
  assign place_set   = place_set_q;

  // --------------------------------------------------------------------------
  // IFFT and output phase
  // --------------------------------------------------------------------------

  logic       ifft_run_q;
  logic       out_run_q;
  logic [2:0] pass_q;
  logic [6:0] step_q;
  logic [6:0] m_q;

  // The hold and late flags are set at the edges into g = 535 and g = 539
  // (pass 7, steps 52 and 56) and stay set while no IFFT or output phase
  // runs, which is also their reset value.
  always_ff @(posedge clk)
    if (!rst_n) begin
      ifft_run_q    <= 1'b0;
      out_run_q     <= 1'b0;
      pass_q        <= '0;
      step_q        <= '0;
      m_q           <= '0;
      hold_window_q <= 1'b1;
      late_q        <= 1'b1;
    end else if (advance) begin
      if (tone_end) begin
        ifft_run_q    <= 1'b1;
        hold_window_q <= 1'b0;
        late_q        <= 1'b0;
      end

      if (ifft_run_q) begin
        if (step_q == STEP_LAST) begin
          step_q <= '0;
          pass_q <= pass_q + 3'd1;
          if (&pass_q) begin
            ifft_run_q <= 1'b0;
            out_run_q  <= 1'b1;
          end
        end else begin
          step_q <= step_q + 7'd1;
        end
        if (&pass_q && step_q == HOLD_STEP)
          hold_window_q <= 1'b1;
        if (&pass_q && step_q == LATE_STEP)
          late_q <= 1'b1;
      end

      if (out_run_q) begin
        m_q <= m_q + 7'd1;
        if (&m_q)
          out_run_q <= 1'b0;
      end
    end

  // Phase outputs
  assign ifft_active = ifft_run_q;
  assign ifft_pass   = pass_q;
  assign ifft_step   = step_q;
  assign ifft_set    = ifft_set_q;
  assign out_active  = out_run_q;
  assign out_m       = m_q;
  assign out_set     = ifft_set_q;
  assign out_start   = out_run_q & (m_q == 7'd0);

  // --------------------------------------------------------------------------
  // Underrun and saturation counters
  // --------------------------------------------------------------------------

  logic underrun_event;

  assign underrun_event = up & frame_trigger & pending_q & ~boundary;

  always_ff @(posedge clk)
    if (!rst_n || clear_underrun)
      underrun_count <= '0;
    else if (underrun_event && !(&underrun_count))
      underrun_count <= underrun_count + 32'd1;

  logic [2:0]  sat_event_q;
  logic [1:0]  sat_events;
  logic [32:0] sat_total;

  // Events are registered once ahead of the adder to keep the unit outputs
  // off the counter path. A clear therefore acts on them one cycle earlier
  // than on underruns, which the counting latency allows.
  always_ff @(posedge clk)
    if (!rst_n)
      sat_event_q <= '0;
    else
      sat_event_q <= {sat_place, sat_ifft, sat_out};

  assign sat_events = 2'(sat_event_q[0]) + 2'(sat_event_q[1]) + 2'(sat_event_q[2]);
  assign sat_total  = {1'b0, saturation_count} + 33'(sat_events);

  always_ff @(posedge clk)
    if (!rst_n || clear_saturation)
      saturation_count <= '0;
    else if (|sat_event_q)
      saturation_count <= sat_total[32] ? '1 : sat_total[31:0];

endmodule
