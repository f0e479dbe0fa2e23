// ============================================================================
// placer_tb.sv
// Bin placer unit testbench with word merges
// ============================================================================

`timescale 1ns/1ps

module placer_tb;

  localparam int FRAMES      = 5;
  localparam int ERROR_LIMIT = 10;
  localparam int WATCHDOG    = 200000;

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
  // Sequencer stand-in, placer and memory port
  // ==========================================================================

  logic       advance;
  logic       clearing;
  logic [5:0] clear_addr;
  logic       boundary;
  logic       tone_active;
  logic [7:0] tone_f;
  logic       place_set;
  logic       ifft_active;
  logic [2:0] ifft_pass;
  logic [6:0] ifft_step;
  logic       ifft_set;
  logic       out_active;
  logic [6:0] out_m;
  logic       out_set;
  logic       out_start;
  int         frames_started;
  int         advance_count;

  dp_sequencer u_seq (
    .clk            (clk),
    .rst_n          (rst_n),
    .stall_percent  (stall_percent),
    .frame_limit    (FRAMES),
    .gap_limit      (4),
    .toggle_at_end  (1'b1),
    .advance        (advance),
    .clearing       (clearing),
    .clear_addr     (clear_addr),
    .boundary       (boundary),
    .tone_active    (tone_active),
    .tone_f         (tone_f),
    .place_set      (place_set),
    .ifft_active    (ifft_active),
    .ifft_pass      (ifft_pass),
    .ifft_step      (ifft_step),
    .ifft_set       (ifft_set),
    .out_active     (out_active),
    .out_m          (out_m),
    .out_set        (out_set),
    .out_start      (out_start),
    .frames_started (frames_started),
    .advance_count  (advance_count)
  );

  logic        coef_valid;
  logic [7:0]  coef_bin;
  logic [15:0] coef_re;
  logic [15:0] coef_im;
  logic        place_rd_en;
  logic        place_rd_bank;
  logic [5:0]  place_rd_addr;
  logic [63:0] place_rdata;
  logic        place_wr_en;
  logic        place_wr_bank;
  logic [5:0]  place_wr_addr;
  logic [63:0] place_wdata;
  logic        sat_place;

  tgen_bin_placer dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .advance       (advance),
    .scan_en       (1'b0),
    .coef_valid    (coef_valid),
    .coef_bin      (coef_bin),
    .coef_re       (coef_re),
    .coef_im       (coef_im),
    .place_rd_en   (place_rd_en),
    .place_rd_bank (place_rd_bank),
    .place_rd_addr (place_rd_addr),
    .place_rdata   (place_rdata),
    .place_wr_en   (place_wr_en),
    .place_wr_bank (place_wr_bank),
    .place_wr_addr (place_wr_addr),
    .place_wdata   (place_wdata),
    .sat_place     (sat_place)
  );

  logic        mem_enable [4];
  logic        mem_write  [4];
  logic [5:0]  mem_addr   [4];
  logic [63:0] mem_wdata  [4];
  logic [63:0] mem_wmask  [4];
  logic [63:0] mem_rdata  [4];
  logic        ola_valid;
  logic [6:0]  ola_m;
  logic [31:0] ola_lo;
  logic [31:0] ola_hi;
  logic        sat_ifft;

  tgen_ifft #(.MULTS(4)) u_ifft (
    .clk           (clk),
    .rst_n         (rst_n),
    .advance       (advance),
    .scan_en       (1'b0),
    .clearing      (clearing),
    .clear_addr    (clear_addr),
    .boundary      (boundary),
    .place_set     (place_set),
    .ifft_active   (ifft_active),
    .ifft_pass     (ifft_pass),
    .ifft_step     (ifft_step),
    .ifft_set      (ifft_set),
    .out_active    (out_active),
    .out_m         (out_m),
    .out_set       (out_set),
    .place_rd_en   (place_rd_en),
    .place_rd_bank (place_rd_bank),
    .place_rd_addr (place_rd_addr),
    .place_rdata   (place_rdata),
    .place_wr_en   (place_wr_en),
    .place_wr_bank (place_wr_bank),
    .place_wr_addr (place_wr_addr),
    .place_wdata   (place_wdata),
    .ola_valid     (ola_valid),
    .ola_m         (ola_m),
    .ola_lo        (ola_lo),
    .ola_hi        (ola_hi),
    .x0_enable     (mem_enable[0]),
    .x0_write      (mem_write[0]),
    .x0_addr       (mem_addr[0]),
    .x0_wdata      (mem_wdata[0]),
    .x0_wmask      (mem_wmask[0]),
    .x0_rdata      (mem_rdata[0]),
    .x1_enable     (mem_enable[1]),
    .x1_write      (mem_write[1]),
    .x1_addr       (mem_addr[1]),
    .x1_wdata      (mem_wdata[1]),
    .x1_wmask      (mem_wmask[1]),
    .x1_rdata      (mem_rdata[1]),
    .y0_enable     (mem_enable[2]),
    .y0_write      (mem_write[2]),
    .y0_addr       (mem_addr[2]),
    .y0_wdata      (mem_wdata[2]),
    .y0_wmask      (mem_wmask[2]),
    .y0_rdata      (mem_rdata[2]),
    .y1_enable     (mem_enable[3]),
    .y1_write      (mem_write[3]),
    .y1_addr       (mem_addr[3]),
    .y1_wdata      (mem_wdata[3]),
    .y1_wmask      (mem_wmask[3]),
    .y1_rdata      (mem_rdata[3]),
    .sat_ifft      (sat_ifft)
  );

  tgen_sram_64x64 u_x0 (.clk(clk), .enable(mem_enable[0]), .write(mem_write[0]), .addr(mem_addr[0]), .wdata(mem_wdata[0]), .wmask(mem_wmask[0]), .rdata(mem_rdata[0]));
  tgen_sram_64x64 u_x1 (.clk(clk), .enable(mem_enable[1]), .write(mem_write[1]), .addr(mem_addr[1]), .wdata(mem_wdata[1]), .wmask(mem_wmask[1]), .rdata(mem_rdata[1]));
  tgen_sram_64x64 u_y0 (.clk(clk), .enable(mem_enable[2]), .write(mem_write[2]), .addr(mem_addr[2]), .wdata(mem_wdata[2]), .wmask(mem_wmask[2]), .rdata(mem_rdata[2]));
  tgen_sram_64x64 u_y1 (.clk(clk), .enable(mem_enable[3]), .write(mem_write[3]), .addr(mem_addr[3]), .wdata(mem_wdata[3]), .wmask(mem_wmask[3]), .rdata(mem_rdata[3]));

  // ==========================================================================
  // Tone lists
  // ==========================================================================

  bit          tone_enabled [FRAMES][64];
  logic [7:0]  tone_bin     [FRAMES][64];
  logic [31:0] tone_coef    [FRAMES][64];
  logic [31:0] spectrum     [FRAMES][256];
  int          expect_sat   [FRAMES];

  function automatic void set_tone(input int frame, input int t, input bit enabled, input int bin, input int re, input int im);
    tone_enabled[frame][t] = enabled;
    tone_bin[frame][t] = 8'(bin);
    tone_coef[frame][t] = pack_sample(re, im);
  endfunction

  // Frame 0 holds the word cases in a fixed order, the other frames are
  // random with a bias towards repeated words
  function automatic void make_frame(input int frame);
    int previous;
    for (int t = 0; t < 64; t++) begin
      previous = (t > 0) ? int'(tone_bin[frame][t-1]) : 0;
      set_tone(frame, t, $urandom_range(9) < 8, $urandom_range(255), int'($urandom_range(65535)) - 32768, int'($urandom_range(65535)) - 32768);
      case ($urandom_range(3))
        0 : tone_bin[frame][t] = 8'(previous);
        1 : tone_bin[frame][t] = 8'(previous ^ 128);
        default : ;
      endcase
    end
    if (frame != 0) begin
      return;
    end

    // k and k + 128 in a row
    set_tone(0, 0, 1, 10, 20000, -20000);
    set_tone(0, 1, 1, 138, 15000, 3000);
    // k, k + 128, k with saturation on the second addition into k
    set_tone(0, 2, 1, 20, 30000, -30000);
    set_tone(0, 3, 1, 148, -30000, 30000);
    set_tone(0, 4, 1, 20, 30000, -30000);
    // one bin three times in a row, the order of saturation decides
    set_tone(0, 5, 1, 30, 30000, -30000);
    set_tone(0, 6, 1, 30, 30000, -30000);
    set_tone(0, 7, 1, 30, -30000, 30000);
    // one bin with a disabled tone between
    set_tone(0, 8, 1, 40, 25000, -25000);
    set_tone(0, 9, 0, 40, 25000, -25000);
    set_tone(0, 10, 1, 40, 25000, -25000);
    set_tone(0, 11, 1, 40, -25000, 25000);
    // one bin with an enabled tone in another word between
    set_tone(0, 12, 1, 50, 20000, 20000);
    set_tone(0, 13, 1, 51, 1, 2);
    set_tone(0, 14, 1, 50, 20000, 20000);
    // one bin with a tone in the same word between
    set_tone(0, 15, 1, 60, -20000, -20000);
    set_tone(0, 16, 1, 188, 7, 8);
    set_tone(0, 17, 1, 60, -20000, -20000);
    set_tone(0, 18, 1, 188, 9, 10);
    // extremes of the bin range
    set_tone(0, 19, 1, 0, 100, 200);
    set_tone(0, 20, 1, 128, 300, 400);
    set_tone(0, 21, 1, 127, 500, 600);
    set_tone(0, 22, 1, 255, 700, 800);
    set_tone(0, 23, 1, 127, 32767, 32767);
    set_tone(0, 24, 1, 255, -32768, -32768);
    set_tone(0, 25, 1, 255, -32768, -32768);
  endfunction

  function automatic void reference(input int frame);
    logic [32:0] added;
    expect_sat[frame] = 0;
    for (int k = 0; k < 256; k++) begin
      spectrum[frame][k] = '0;
    end
    for (int t = 0; t < 64; t++) begin
      if (tone_enabled[frame][t]) begin
        added = add_element(spectrum[frame][tone_bin[frame][t]], tone_coef[frame][t]);
        spectrum[frame][tone_bin[frame][t]] = added[31:0];
        if (added[32]) begin
          expect_sat[frame]++;
        end
      end
    end
    if (break_check && frame == 0) begin
      spectrum[frame][20] = pack_sample(32767, -32767);
    end
  endfunction

  // ==========================================================================
  // Tone engine stand-in
  // ==========================================================================

  // Tone t is presented at f = 2t + 7
  int frame_index;
  int coef_tone;

  assign frame_index = frames_started - 1;
  assign coef_tone = (tone_f >= 7 && tone_f <= 133 && tone_f[0] == 1'b1) ? (int'(tone_f) - 7) / 2 : -1;

  always_comb begin
    coef_valid = 1'b0;
    coef_bin   = '0;
    coef_re    = '0;
    coef_im    = '0;
    if (tone_active && coef_tone >= 0 && frame_index >= 0 && frame_index < FRAMES) begin
      coef_valid = tone_enabled[frame_index][coef_tone];
      coef_bin   = tone_bin[frame_index][coef_tone];
      coef_re    = tone_coef[frame_index][coef_tone][15:0];
      coef_im    = tone_coef[frame_index][coef_tone][31:16];
    end
  end

  // ==========================================================================
  // Request timing
  // ==========================================================================

  // Reads at f = 2t + 8 and writes at f = 2t + 11, each to the word of the
  // tone's bin
  always @(posedge clk) begin
    int         read_tone;
    int         write_tone;
    logic [7:0] location;
    bit         read_due;
    bit         write_due;
    if (rst_n && advance && tone_active && frame_index >= 0 && frame_index < FRAMES) begin
      read_tone  = (tone_f >= 8 && tone_f <= 134 && tone_f[0] == 1'b0) ? (int'(tone_f) - 8) / 2 : -1;
      write_tone = (tone_f >= 11 && tone_f <= 137 && tone_f[0] == 1'b1) ? (int'(tone_f) - 11) / 2 : -1;
      read_due   = (read_tone >= 0) && tone_enabled[frame_index][read_tone];
      write_due  = (write_tone >= 0) && tone_enabled[frame_index][write_tone];
      if (place_rd_en != read_due) begin
        fail($sformatf("frame %0d f %0d: read request %0d", frame_index, tone_f, place_rd_en));
      end else if (read_due) begin
        location = bin_word(tone_bin[frame_index][read_tone]);
        if ({place_rd_bank, place_rd_addr} != location[6:0]) begin
          fail($sformatf("frame %0d tone %0d: read of word %h, expected %h", frame_index, read_tone, {place_rd_bank, place_rd_addr}, location[6:0]));
        end
      end
      if (place_wr_en != write_due) begin
        fail($sformatf("frame %0d f %0d: write request %0d", frame_index, tone_f, place_wr_en));
      end else if (write_due) begin
        location = bin_word(tone_bin[frame_index][write_tone]);
        if ({place_wr_bank, place_wr_addr} != location[6:0]) begin
          fail($sformatf("frame %0d tone %0d: write of word %h, expected %h", frame_index, write_tone, {place_wr_bank, place_wr_addr}, location[6:0]));
        end
      end
    end
  end

  // ==========================================================================
  // Placement set after the tone pass
  // ==========================================================================

  // At f = 140 the placement set holds the spectrum, with words outside the
  // valid map reading as zero
  int frames_checked = 0;
  int sat_seen = 0;

  function automatic logic [63:0] stored_word(input bit set, input bit bank, input logic [5:0] address);
    logic [63:0] word;
    case ({set, bank})
      2'd0 : word = u_x0.u_macro.memory[address];
      2'd1 : word = u_x1.u_macro.memory[address];
      2'd2 : word = u_y0.u_macro.memory[address];
      default : word = u_y1.u_macro.memory[address];
    endcase
    return u_ifft.word_valid[{bank, address}] ? word : 64'd0;
  endfunction

  always @(posedge clk) begin
    logic [7:0]  location;
    logic [63:0] word;
    logic [31:0] element;
    if (rst_n && advance && tone_active && tone_f == 8'd140) begin
      for (int k = 0; k < 256; k++) begin
        location = bin_word(8'(k));
        word = stored_word(place_set, location[6], location[5:0]);
        element = location[7] ? word[63:32] : word[31:0];
        if (element !== spectrum[frame_index][k]) begin
          fail($sformatf("frame %0d bin %0d: %h, expected %h", frame_index, k, element, spectrum[frame_index][k]));
        end
      end
      frames_checked++;
    end
    if (rst_n && sat_place) begin
      sat_seen++;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  int sat_expected;

  initial begin
    void'($value$plusargs("stall=%d", stall_percent));
    break_check = $test$plusargs("break");

    for (int frame = 0; frame < FRAMES; frame++) begin
      make_frame(frame);
      reference(frame);
    end

    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    wait (clearing);
    wait (!clearing);

    // Stale data that the valid map must hide
    for (int a = 0; a < 64; a++) begin
      u_x0.u_macro.memory[a] = {$urandom, $urandom};
      u_x1.u_macro.memory[a] = {$urandom, $urandom};
      u_y0.u_macro.memory[a] = {$urandom, $urandom};
      u_y1.u_macro.memory[a] = {$urandom, $urandom};
    end

    fork
      wait (frames_checked == FRAMES);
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

    $display("placer_tb stall=%0d%%: %0d frames, %0d saturated additions checked", stall_percent, frames_checked, sat_seen);
    if (errors != 0 || frames_checked != FRAMES) begin
      $display("FAIL (%0d errors)", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
