// ============================================================================
// dp_sequencer.sv
// Frame schedule stand-in for the datapath unit benches
// ============================================================================

`timescale 1ns/1ps

module dp_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  int         stall_percent,
  input  int         frame_limit,
  input  int         gap_limit,
  input  logic       toggle_at_end,
  output logic       advance,
  output logic       clearing,
  output logic [5:0] clear_addr,
  output logic       boundary,
  output logic       tone_active,
  output logic [7:0] tone_f,
  output logic       place_set,
  output logic       ifft_active,
  output logic [2:0] ifft_pass,
  output logic [6:0] ifft_step,
  output logic       ifft_set,
  output logic       out_active,
  output logic [6:0] out_m,
  output logic       out_set,
  output logic       out_start,
  output int         frames_started,
  output int         advance_count
);

  localparam int TONE_LAST  = 140;
  localparam int STEP_LAST  = 68;
  localparam int LATE_FROM  = 539;
  localparam int OUT_FROM   = 552;
  localparam int FRAME_LAST = 679;

  logic stall_q;
  logic clear_run;
  logic tone_run;
  int   g;
  int   gap;
  int   waited;

  assign advance = ~stall_q;

  always_ff @(posedge clk) begin
    stall_q <= ($urandom_range(99) < stall_percent);
  end

  // ==========================================================================
  // Memory clearing
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_run  <= 1'b1;
      clear_addr <= '0;
    end else if (clear_run) begin
      clear_addr <= clear_addr + 6'd1;
      if (&clear_addr) begin
        clear_run <= 1'b0;
      end
    end
  end

  assign clearing = clear_run & rst_n;

  // ==========================================================================
  // Frames
  // ==========================================================================

  // A frame starts once the previous one has reached g = 539 and a random
  // number of further advancing cycles has passed
  logic late;

  assign late     = (g < 0) || (g >= LATE_FROM && waited >= gap);
  assign boundary = rst_n & ~clear_run & advance & ~tone_run & late & (frames_started < frame_limit);

  assign tone_active = boundary | tone_run;
  assign ifft_active = (g >= 0) && (g < OUT_FROM);
  assign ifft_pass   = 3'((g >= 0 && g < OUT_FROM) ? g / (STEP_LAST + 1) : 0);
  assign ifft_step   = 7'((g >= 0 && g < OUT_FROM) ? g % (STEP_LAST + 1) : 0);
  assign out_active  = (g >= OUT_FROM);
  assign out_m       = 7'(out_active ? g - OUT_FROM : 0);
  assign out_start   = out_active && (out_m == 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone_run       <= 1'b0;
      tone_f         <= '0;
      g              <= -1;
      place_set      <= 1'b0;
      ifft_set       <= 1'b0;
      out_set        <= 1'b0;
      frames_started <= 0;
      gap            <= 0;
      waited         <= 0;
      advance_count  <= 0;
    end else if (advance) begin
      advance_count <= advance_count + 1;

      if (g >= LATE_FROM) begin
        waited <= waited + 1;
      end

      if (g >= 0) begin
        g <= (g == FRAME_LAST) ? -1 : g + 1;
      end

      if (boundary) begin
        tone_run       <= 1'b1;
        tone_f         <= 8'd1;
        frames_started <= frames_started + 1;
        if (!toggle_at_end && frames_started > 0) begin
          place_set <= ~place_set;
        end
      end else if (tone_run) begin
        if (tone_f == 8'(TONE_LAST)) begin
          tone_run <= 1'b0;
          tone_f   <= '0;
          g        <= 0;
          gap      <= $urandom_range(gap_limit);
          waited   <= 0;
          ifft_set <= place_set;
          out_set  <= place_set;
          if (toggle_at_end) begin
            place_set <= ~place_set;
          end
        end else begin
          tone_f <= tone_f + 8'd1;
        end
      end
    end
  end

endmodule
