// ============================================================================
// ola_tb.sv
// Window, overlap-add and scale unit testbench
// ============================================================================

`timescale 1ns/1ps

module ola_tb;

  localparam int FRAMES      = 7;
  localparam int ERROR_LIMIT = 10;
  localparam int WATCHDOG    = 100000;
  localparam int LATENCY     = 6;

  `include "dp_ref.svh"

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.75 clk = ~clk;

  int stall_percent = 0;
  bit break_check = 1'b0;
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("%0t ERROR %s", $time, message);
    end
  endtask

  // ==========================================================================
  // Stall, clearing and device
  // ==========================================================================

  logic       stall_q;
  logic       advance;
  logic       clear_run;
  logic       clearing;
  logic [5:0] clear_addr;
  int         advance_count;

  assign advance = ~stall_q;

  always_ff @(posedge clk) begin
    stall_q <= ($urandom_range(99) < stall_percent);
  end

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance_count <= 0;
    end else if (advance) begin
      advance_count <= advance_count + 1;
    end
  end

  logic        out_start;
  logic [15:0] output_scale;
  logic        ola_valid;
  logic [6:0]  ola_m;
  logic [31:0] ola_lo;
  logic [31:0] ola_hi;
  logic        tail_enable;
  logic        tail_write;
  logic [5:0]  tail_addr;
  logic [63:0] tail_wdata;
  logic [63:0] tail_wmask;
  logic [63:0] tail_rdata;
  logic        push_valid;
  logic [15:0] push_i;
  logic [15:0] push_q;
  logic        sat_out;

  tgen_ola dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .advance      (advance),
    .scan_en      (1'b0),
    .clearing     (clearing),
    .clear_addr   (clear_addr),
    .out_start    (out_start),
    .output_scale (output_scale),
    .ola_valid    (ola_valid),
    .ola_m        (ola_m),
    .ola_lo       (ola_lo),
    .ola_hi       (ola_hi),
    .tail_enable  (tail_enable),
    .tail_write   (tail_write),
    .tail_addr    (tail_addr),
    .tail_wdata   (tail_wdata),
    .tail_wmask   (tail_wmask),
    .tail_rdata   (tail_rdata),
    .push_valid   (push_valid),
    .push_i       (push_i),
    .push_q       (push_q),
    .sat_out      (sat_out)
  );

  tgen_sram_64x64 u_tail (
    .clk    (clk),
    .enable (tail_enable),
    .write  (tail_write),
    .addr   (tail_addr),
    .wdata  (tail_wdata),
    .wmask  (tail_wmask),
    .rdata  (tail_rdata)
  );

  // ==========================================================================
  // Window table
  // ==========================================================================

  logic [6:0]  rom_index;
  logic [15:0] rom_value;

  tgen_window_rom u_rom_check (
    .index (rom_index),
    .value (rom_value)
  );

  task automatic check_window();
    for (int m = 0; m < 128; m++) begin
      rom_index = 7'(m);
      #1;
      if (int'(rom_value) != window_value(m) || window_value(255 - m) != window_value(m)) begin
        fail($sformatf("window %0d is %0d, formula %0d and %0d", m, rom_value, window_value(m), window_value(255 - m)));
      end
    end
  endtask

  // ==========================================================================
  // Frames and reference
  // ==========================================================================

  logic [15:0] frame_scale  [FRAMES];
  logic [31:0] frame_sample [FRAMES][256];
  logic [31:0] expect_dac   [FRAMES][128];
  int          expect_sat   [FRAMES];

  function automatic logic [31:0] random_sample(input int limit);
    int re;
    int im;
    re = int'($urandom_range(2 * limit)) - limit;
    im = int'($urandom_range(2 * limit)) - limit;
    return pack_sample(sat16(re), sat16(im));
  endfunction

  function automatic void make_frames();
    int limit;
    for (int frame = 0; frame < FRAMES; frame++) begin
      case (frame)
        0 : frame_scale[frame] = 16'h0100;
        1 : frame_scale[frame] = 16'h8000;
        2 : frame_scale[frame] = 16'hC000;
        3 : frame_scale[frame] = 16'hFFFF;
        4 : frame_scale[frame] = 16'h0100;
        5 : frame_scale[frame] = 16'h0001;
        default : frame_scale[frame] = 16'($urandom);
      endcase
      limit = (frame == 4) ? 200 : 32768;
      for (int m = 0; m < 256; m++) begin
        frame_sample[frame][m] = random_sample(limit);
      end
    end

    // Full-scale corners in the first frame
    frame_sample[0][64]  = pack_sample(-32768, 32767);
    frame_sample[0][192] = pack_sample(-32768, 32767);
    frame_sample[0][127] = pack_sample(32767, -32768);
    frame_sample[0][255] = pack_sample(32767, -32768);
  endfunction

  function automatic void reference();
    longint tail_re [128];
    longint tail_im [128];
    longint lo_re;
    longint lo_im;
    longint hi_re;
    longint hi_im;
    longint sum_re;
    longint sum_im;
    longint out_re;
    longint out_im;
    logic [31:0] lo;
    logic [31:0] hi;
    bit clipped;
    for (int m = 0; m < 128; m++) begin
      tail_re[m] = 0;
      tail_im[m] = 0;
    end
    for (int frame = 0; frame < FRAMES; frame++) begin
      expect_sat[frame] = 0;
      for (int m = 0; m < 128; m++) begin
        lo = frame_sample[frame][m];
        hi = frame_sample[frame][m+128];
        lo_re = rmul_raw(window_value(m), signed16(lo[15:0]));
        lo_im = rmul_raw(window_value(m), signed16(lo[31:16]));
        hi_re = rmul_raw(window_value(m + 128), signed16(hi[15:0]));
        hi_im = rmul_raw(window_value(m + 128), signed16(hi[31:16]));
        clipped = clips16(lo_re) | clips16(lo_im) | clips16(hi_re) | clips16(hi_im);
        sum_re = longint'(sat16(lo_re)) + tail_re[m];
        sum_im = longint'(sat16(lo_im)) + tail_im[m];
        clipped |= clips16(sum_re) | clips16(sum_im);
        out_re = (longint'(sat16(sum_re)) * longint'(frame_scale[frame]) + 128) >>> 8;
        out_im = (longint'(sat16(sum_im)) * longint'(frame_scale[frame]) + 128) >>> 8;
        clipped |= clips16(out_re) | clips16(out_im);
        tail_re[m] = sat16(hi_re);
        tail_im[m] = sat16(hi_im);
        expect_dac[frame][m] = pack_sample(sat16(out_re), sat16(out_im));
        if (clipped) begin
          expect_sat[frame]++;
        end
      end
    end
    if (break_check) begin
      expect_dac[2][5] = expect_dac[2][5] + 32'd1;
    end
  endfunction

  // ==========================================================================
  // Output phase stand-in
  // ==========================================================================

  // Word m is read in one advancing cycle and presented two advancing cycles
  // later, as the IFFT unit does
  logic       out_active;
  logic [6:0] out_m;
  int         out_frame;
  int         frames_requested = 0;
  logic       stage_valid [2];
  logic [6:0] stage_m     [2];
  int         stage_frame [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_active <= 1'b0;
      out_m      <= '0;
      out_frame  <= -1;
    end else if (advance) begin
      if (out_active) begin
        out_m <= out_m + 7'd1;
        if (out_m == 7'd127) begin
          out_active <= 1'b0;
        end
      end else if (out_frame + 1 < frames_requested) begin
        out_active <= 1'b1;
        out_m      <= '0;
        out_frame  <= out_frame + 1;
      end
    end
  end

  assign out_start = out_active && (out_m == 7'd0);

  // The scale is right only in the capture cycle, so a capture in any other
  // cycle shows
  assign output_scale = (out_frame < 0) ? 16'h0 : (out_start ? frame_scale[out_frame] : ~frame_scale[out_frame]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
      stage_valid[1] <= 1'b0;
    end else if (advance) begin
      stage_valid[0] <= out_active;
      stage_m[0]     <= out_m;
      stage_frame[0] <= out_frame;
      stage_valid[1] <= stage_valid[0];
      stage_m[1]     <= stage_m[0];
      stage_frame[1] <= stage_frame[0];
    end
  end

  assign ola_valid = stage_valid[1];
  assign ola_m     = stage_m[1];
  assign ola_lo    = stage_valid[1] ? frame_sample[stage_frame[1]][stage_m[1]] : 32'hdead_beef;
  assign ola_hi    = stage_valid[1] ? frame_sample[stage_frame[1]][stage_m[1] + 128] : 32'hdead_beef;

  // ==========================================================================
  // Checks
  // ==========================================================================

  int present_cycle [128];
  int push_frame = 0;
  int push_next = 0;
  int pushes = 0;
  int sat_seen = 0;
  bit tail_read_done [64];
  bit tail_write_done [64];
  int tail_reads = 0;
  int tail_writes = 0;

  always @(posedge clk) begin
    if (rst_n && advance && ola_valid) begin
      present_cycle[ola_m] = advance_count;
    end
  end

  always @(posedge clk) begin
    if (rst_n && push_valid) begin
      if (!advance) begin
        fail("push in a stalled cycle");
      end
      if (push_frame >= FRAMES) begin
        fail("push after the last frame");
      end else begin
        if (advance_count - present_cycle[push_next] != LATENCY) begin
          fail($sformatf("frame %0d sample %0d pushed %0d cycles after its word", push_frame, push_next, advance_count - present_cycle[push_next]));
        end
        if ({push_i, push_q} !== {expect_dac[push_frame][push_next][15:0], expect_dac[push_frame][push_next][31:16]}) begin
          fail($sformatf("frame %0d sample %0d scale %h: (%0d, %0d), expected (%0d, %0d)", push_frame, push_next, frame_scale[push_frame],
                         signed16(push_i), signed16(push_q), signed16(expect_dac[push_frame][push_next][15:0]), signed16(expect_dac[push_frame][push_next][31:16])));
        end
      end
      pushes++;
      if (push_next == 127) begin
        push_next = 0;
        push_frame++;
      end else begin
        push_next++;
      end
    end
    if (rst_n && sat_out) begin
      sat_seen++;
    end
  end

  // The tail word a is read once before it is written once in every frame
  always @(posedge clk) begin
    if (rst_n && !clearing && tail_enable) begin
      if (!advance) begin
        fail("tail access in a stalled cycle");
      end
      if (tail_write) begin
        if (!tail_read_done[tail_addr] || tail_write_done[tail_addr]) begin
          fail($sformatf("tail word %0d written out of turn", tail_addr));
        end
        tail_write_done[tail_addr] = 1'b1;
        tail_writes++;
      end else begin
        if (tail_read_done[tail_addr]) begin
          fail($sformatf("tail word %0d read twice", tail_addr));
        end
        tail_read_done[tail_addr] = 1'b1;
        tail_reads++;
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  int sat_expected;

  initial begin
    void'($value$plusargs("stall=%d", stall_percent));
    break_check = $test$plusargs("break");

    check_window();
    make_frames();
    reference();

    for (int a = 0; a < 64; a++) begin
      u_tail.u_macro.memory[a] = {$urandom, $urandom};
    end

    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    wait (clearing);
    wait (!clearing);
    @(posedge clk);
    for (int a = 0; a < 64; a++) begin
      if (u_tail.u_macro.memory[a] != 64'd0) begin
        fail($sformatf("tail word %0d not cleared", a));
      end
    end

    fork
      begin
        for (int frame = 0; frame < FRAMES; frame++) begin
          for (int a = 0; a < 64; a++) begin
            tail_read_done[a] = 1'b0;
            tail_write_done[a] = 1'b0;
          end
          repeat ($urandom_range(20, 12)) @(posedge clk);
          frames_requested = frame + 1;
          wait (push_frame == frame + 1);
        end
      end
      begin
        repeat (WATCHDOG) @(posedge clk);
        fail("watchdog");
      end
    join_any
    repeat (20) @(posedge clk);

    sat_expected = 0;
    for (int frame = 0; frame < FRAMES; frame++) begin
      sat_expected += expect_sat[frame];
    end
    if (sat_seen != sat_expected) begin
      fail($sformatf("%0d saturation events, expected %0d", sat_seen, sat_expected));
    end

    $display("ola_tb stall=%0d%%: %0d samples, %0d tail reads, %0d tail writes, %0d saturated samples checked", stall_percent, pushes, tail_reads, tail_writes, sat_seen);
    if (errors != 0 || pushes != FRAMES * 128 || tail_reads != FRAMES * 64 || tail_writes != FRAMES * 64) begin
      $display("FAIL (%0d errors)", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
