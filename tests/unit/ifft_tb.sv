// ============================================================================
// ifft_tb.sv
// IFFT unit testbench against the integer transform
// ============================================================================

`timescale 1ns/1ps

module ifft_tb;

  parameter int MULTS = 4;

  localparam int FRAMES       = 6;
  localparam int ERROR_LIMIT  = 10;
  localparam int WATCHDOG     = 200000;

  `include "dp_ref.svh"

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.75 clk = ~clk;

  int  stall_percent = 0;
  int  gap_limit = 0;
  bit  toggle_at_end = 1'b0;
  bit  break_check = 1'b0;
  int  errors = 0;

  // ==========================================================================
  // Sequencer stand-in and device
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
    .gap_limit      (gap_limit),
    .toggle_at_end  (toggle_at_end),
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

  logic        place_rd_en;
  logic        place_rd_bank;
  logic [5:0]  place_rd_addr;
  logic [63:0] place_rdata;
  logic        place_wr_en;
  logic        place_wr_bank;
  logic [5:0]  place_wr_addr;
  logic [63:0] place_wdata;
  logic        ola_valid;
  logic [6:0]  ola_m;
  logic [31:0] ola_lo;
  logic [31:0] ola_hi;
  logic        sat_ifft;

  logic        mem_enable [4];
  logic        mem_write  [4];
  logic [5:0]  mem_addr   [4];
  logic [63:0] mem_wdata  [4];
  logic [63:0] mem_wmask  [4];
  logic [63:0] mem_rdata  [4];

  tgen_ifft #(.MULTS(MULTS)) dut (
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

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("%0t ERROR %s", $time, message);
    end
  endtask

  // ==========================================================================
  // Twiddle table
  // ==========================================================================

  logic [6:0]  rom_index;
  logic [15:0] rom_cosine;
  logic [15:0] rom_sine;

  tgen_twiddle_rom u_rom_check (
    .index  (rom_index),
    .cosine (rom_cosine),
    .sine   (rom_sine)
  );

  task automatic check_twiddles();
    for (int t = 0; t < 128; t++) begin
      rom_index = 7'(t);
      #1;
      if (signed16(rom_cosine) != twiddle_cos(t) || signed16(rom_sine) != twiddle_sin(t)) begin
        fail($sformatf("twiddle %0d is (%0d, %0d), formula (%0d, %0d)", t, signed16(rom_cosine), signed16(rom_sine), twiddle_cos(t), twiddle_sin(t)));
      end
    end
  endtask

  // ==========================================================================
  // Frame contents
  // ==========================================================================

  // Per frame: the tones, the words the placer stand-in writes, the data its
  // reads must return, and the expected transform
  bit          tone_enabled [FRAMES][64];
  logic [7:0]  tone_bin     [FRAMES][64];
  logic [31:0] tone_coef    [FRAMES][64];
  logic [63:0] write_word   [FRAMES][64];
  logic [63:0] read_word    [FRAMES][64];
  int          expect_re    [FRAMES][256];
  int          expect_im    [FRAMES][256];
  int          expect_sat   [FRAMES];

  function automatic logic [31:0] random_coef(input int kind);
    int re;
    int im;
    case (kind)
      0 : begin
        re = int'($urandom_range(4000)) - 2000;
        im = int'($urandom_range(4000)) - 2000;
      end
      2 : begin
        re = $urandom_range(1) ? 32767 : -32768;
        im = $urandom_range(1) ? 32767 : -32768;
      end
      default : begin
        re = int'($urandom_range(65535)) - 32768;
        im = int'($urandom_range(65535)) - 32768;
      end
    endcase
    return pack_sample(re, im);
  endfunction

  // Kinds: 0 small, 1 full-scale random, 2 blocks that saturate at a
  // 45-degree twiddle in pass 2, 3 no tone, 4 bins paired with k + 128 and
  // repeated, 5 full-scale extremes in one block of 64 positions
  function automatic void make_frame(input int frame);
    int          kind;
    int          block;
    int          turn;
    int          base;
    logic [31:0] pattern [4];
    logic [31:0] value;
    kind = frame % 6;
    pattern[0] = pack_sample(32767, -32767);
    pattern[1] = pack_sample(-32767, 32767);
    pattern[2] = pack_sample(-32767, -32767);
    pattern[3] = pack_sample(32767, 32767);
    base = 64 * int'($urandom_range(3));
    turn = 0;
    for (int t = 0; t < 64; t++) begin
      tone_enabled[frame][t] = (kind != 3) && ($urandom_range(9) < 8);
      tone_bin[frame][t] = 8'($urandom_range(255));
      tone_coef[frame][t] = random_coef(kind == 0 ? 0 : 1);
      if (kind == 2) begin
        block = t / 4;
        if (t % 4 == 0) begin
          turn = $urandom_range(3);
        end
        // Turning by a multiple of j keeps every value exact
        value = pattern[t % 4];
        for (int r = 0; r < turn; r++) begin
          value = pack_sample(-signed16(value[31:16]), signed16(value[15:0]));
        end
        tone_enabled[frame][t] = 1'b1;
        tone_bin[frame][t] = bitrev8(8'(8 * block + 4 + t % 4));
        tone_coef[frame][t] = value;
      end
      if (kind == 4 && t > 0 && $urandom_range(1) == 1) begin
        tone_bin[frame][t] = tone_bin[frame][t-1] ^ ($urandom_range(1) ? 8'h80 : 8'h00);
      end
      if (kind == 5) begin
        tone_enabled[frame][t] = 1'b1;
        tone_bin[frame][t] = bitrev8(8'(base + t));
        tone_coef[frame][t] = random_coef(2);
      end
    end
  endfunction

  // The stand-in writes the exact merged word, so the memory holds the
  // spectrum after the last write. A read sees the writes of tones up to
  // t - 2, because the write of tone t - 1 lands after the read of tone t.
  function automatic void place_frame(input int frame);
    logic [63:0] word [128];
    logic [63:0] seen [128];
    logic [7:0]  location;
    logic [6:0]  index;
    logic [32:0] added;
    int          pending [$];
    for (int w = 0; w < 128; w++) begin
      word[w] = '0;
      seen[w] = '0;
    end
    for (int t = 0; t < 64; t++) begin
      while (pending.size() > 0 && pending[0] <= t - 2) begin
        location = bin_word(tone_bin[frame][pending[0]]);
        seen[location[6:0]] = write_word[frame][pending[0]];
        void'(pending.pop_front());
      end
      if (!tone_enabled[frame][t]) begin
        continue;
      end
      location = bin_word(tone_bin[frame][t]);
      index = location[6:0];
      read_word[frame][t] = seen[index];
      if (location[7]) begin
        added = add_element(word[index][63:32], tone_coef[frame][t]);
        word[index][63:32] = added[31:0];
      end else begin
        added = add_element(word[index][31:0], tone_coef[frame][t]);
        word[index][31:0] = added[31:0];
      end
      write_word[frame][t] = word[index];
      pending.push_back(t);
    end
  endfunction

  // Plain radix-2 transform of the specification, with one saturation flag
  // per butterfly, counted per cycle of the two-lane schedule
  function automatic void transform(input int frame);
    longint re [256];
    longint im [256];
    bit     clipped [256];
    logic [7:0] position;
    logic [32:0] added;
    int     span;
    int     twiddle;
    int     i0;
    int     i1;
    longint product_re;
    longint product_im;
    longint sum_re;
    longint sum_im;
    longint difference_re;
    longint difference_im;
    bit     flag;
    logic [31:0] spectrum [256];

    for (int k = 0; k < 256; k++) begin
      spectrum[k] = '0;
    end
    for (int t = 0; t < 64; t++) begin
      if (tone_enabled[frame][t]) begin
        added = add_element(spectrum[tone_bin[frame][t]], tone_coef[frame][t]);
        spectrum[tone_bin[frame][t]] = added[31:0];
      end
    end
    for (int k = 0; k < 256; k++) begin
      position = bitrev8(8'(k));
      re[position] = signed16(spectrum[k][15:0]);
      im[position] = signed16(spectrum[k][31:16]);
    end

    expect_sat[frame] = 0;
    for (int s = 0; s < 8; s++) begin
      span = 1 << s;
      for (int i = 0; i < 256; i++) begin
        clipped[i] = 1'b0;
        if ((i & span) != 0) begin
          continue;
        end
        twiddle = (i % span) * (128 / span);
        product_re = (re[i+span] * twiddle_cos(twiddle) - im[i+span] * twiddle_sin(twiddle) + 16384) >>> 15;
        product_im = (re[i+span] * twiddle_sin(twiddle) + im[i+span] * twiddle_cos(twiddle) + 16384) >>> 15;
        flag = clips16(product_re) | clips16(product_im);
        product_re = sat16(product_re);
        product_im = sat16(product_im);
        sum_re = (re[i] + product_re + 1) >>> 1;
        sum_im = (im[i] + product_im + 1) >>> 1;
        difference_re = (re[i] - product_re + 1) >>> 1;
        difference_im = (im[i] - product_im + 1) >>> 1;
        flag |= clips16(sum_re) | clips16(sum_im) | clips16(difference_re) | clips16(difference_im);
        clipped[i] = flag;
        re[i] = sat16(sum_re);
        im[i] = sat16(sum_im);
        re[i+span] = sat16(difference_re);
        im[i+span] = sat16(difference_im);
      end
      for (int c = 0; c < 64; c++) begin
        if (s == 7) begin
          i0 = c;
          i1 = c + 64;
        end else begin
          i0 = ((c >> s) << (s + 2)) | (c & (span - 1));
          i1 = i0 + 2 * span;
        end
        if (clipped[i0] || clipped[i1]) begin
          expect_sat[frame]++;
        end
      end
    end

    for (int m = 0; m < 256; m++) begin
      expect_re[frame][m] = int'(re[m]);
      expect_im[frame][m] = int'(im[m]);
    end
    if (break_check && frame == 1) begin
      expect_re[frame][37] = expect_re[frame][37] ^ 1;
    end
  endfunction

  // ==========================================================================
  // Placer stand-in
  // ==========================================================================

  // Tone t reads at f = 2t + 8, takes the data at f = 2t + 10 and writes at
  // f = 2t + 11
  int place_frame_index;
  int read_tone;
  int write_tone;
  int check_tone;

  assign place_frame_index = frames_started - 1;
  assign read_tone  = (tone_f >= 8 && tone_f <= 134 && tone_f[0] == 1'b0) ? (int'(tone_f) - 8) / 2 : -1;
  assign write_tone = (tone_f >= 11 && tone_f <= 137 && tone_f[0] == 1'b1) ? (int'(tone_f) - 11) / 2 : -1;
  assign check_tone = (tone_f >= 10 && tone_f <= 136 && tone_f[0] == 1'b0) ? (int'(tone_f) - 10) / 2 : -1;

  always_comb begin
    logic [7:0] location;
    place_rd_en   = 1'b0;
    place_rd_bank = 1'b0;
    place_rd_addr = '0;
    place_wr_en   = 1'b0;
    place_wr_bank = 1'b0;
    place_wr_addr = '0;
    place_wdata   = '0;
    if (tone_active && place_frame_index >= 0 && place_frame_index < FRAMES) begin
      if (read_tone >= 0 && tone_enabled[place_frame_index][read_tone]) begin
        location = bin_word(tone_bin[place_frame_index][read_tone]);
        place_rd_en   = 1'b1;
        place_rd_bank = location[6];
        place_rd_addr = location[5:0];
      end
      if (write_tone >= 0 && tone_enabled[place_frame_index][write_tone]) begin
        location = bin_word(tone_bin[place_frame_index][write_tone]);
        place_wr_en   = 1'b1;
        place_wr_bank = location[6];
        place_wr_addr = location[5:0];
        place_wdata   = write_word[place_frame_index][write_tone];
      end
    end
  end

  int place_reads_checked = 0;

  always @(posedge clk) begin
    if (rst_n && advance && tone_active && check_tone >= 0 && tone_enabled[place_frame_index][check_tone]) begin
      place_reads_checked++;
      if (place_rdata !== read_word[place_frame_index][check_tone]) begin
        fail($sformatf("frame %0d tone %0d placer read %h, expected %h", place_frame_index, check_tone, place_rdata, read_word[place_frame_index][check_tone]));
      end
    end
  end

  // ==========================================================================
  // Schedule checks
  // ==========================================================================

  // Words written by the placer stand-in since the last boundary
  bit placed [2][64];
  int empty_reads = 0;

  always @(posedge clk) begin
    if (!rst_n || (advance && boundary)) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int address = 0; address < 64; address++) begin
          placed[bank][address] <= 1'b0;
        end
      end
    end else if (advance && place_wr_en) begin
      placed[place_wr_bank][place_wr_addr] <= 1'b1;
    end
  end

  // A placer read reaches its memory only when the word was written before
  always @(posedge clk) begin
    int mem;
    if (rst_n && !clearing && advance && place_rd_en) begin
      mem = 2 * int'(place_set) + int'(place_rd_bank);
      if ((mem_enable[mem] && !mem_write[mem]) != placed[place_rd_bank][place_rd_addr]) begin
        fail($sformatf("placer read of word %0d of memory %0d: enable %0d, written %0d", place_rd_addr, mem,
                       mem_enable[mem], placed[place_rd_bank][place_rd_addr]));
      end
      if (!placed[place_rd_bank][place_rd_addr]) begin
        empty_reads++;
      end
    end
  end

  // Every IFFT cycle reads both banks of the source set at steps 0 to 63,
  // except in pass 0 a word that the placer did not write, and writes both
  // banks of the other set at steps 5 to 68. No memory has two requesters in
  // one cycle.
  always @(posedge clk) begin
    int         source;
    int         target;
    logic       upper;
    logic [5:0] address;
    bit         wanted;
    if (rst_n && !clearing && advance && ifft_active) begin
      source = 2 * int'(ifft_set ^ ifft_pass[0]);
      target = 2 - source;
      for (int bank = 0; bank < 2; bank++) begin
        // Pass 0 reads word {c, upper} of the bank that holds it
        upper   = ^ifft_step[5:0] ^ 1'(bank);
        address = {ifft_step[4:0], upper};
        wanted  = (ifft_pass != 3'd0) || placed[bank][address];
        if (ifft_step < 64 && wanted && !(mem_enable[source+bank] && !mem_write[source+bank])) begin
          fail($sformatf("pass %0d step %0d: no read of memory %0d", ifft_pass, ifft_step, source + bank));
        end
        if (ifft_step < 64 && !wanted && mem_enable[source+bank]) begin
          fail($sformatf("pass 0 step %0d: memory %0d enabled for the empty word %0d", ifft_step, source + bank, address));
        end
        if (ifft_step < 64 && !wanted) begin
          empty_reads++;
        end
        if (ifft_step >= 5 && !(mem_enable[target+bank] && mem_write[target+bank])) begin
          fail($sformatf("pass %0d step %0d: no write of memory %0d", ifft_pass, ifft_step, target + bank));
        end
        if (ifft_step < 5 && mem_enable[target+bank]) begin
          fail($sformatf("pass %0d step %0d: access to memory %0d", ifft_pass, ifft_step, target + bank));
        end
      end
    end
  end

  always @(posedge clk) begin
    int requests;
    if (rst_n && !clearing) begin
      requests = int'(dut.g_port[0].ifft_read_hit) + int'(dut.g_port[0].ifft_write_hit) + int'(dut.g_port[0].place_read_hit) + int'(dut.g_port[0].place_write_hit) + int'(dut.g_port[0].out_read_hit);
      if (requests > 1) fail("two requests on memory 0");
      requests = int'(dut.g_port[1].ifft_read_hit) + int'(dut.g_port[1].ifft_write_hit) + int'(dut.g_port[1].place_read_hit) + int'(dut.g_port[1].place_write_hit) + int'(dut.g_port[1].out_read_hit);
      if (requests > 1) fail("two requests on memory 1");
      requests = int'(dut.g_port[2].ifft_read_hit) + int'(dut.g_port[2].ifft_write_hit) + int'(dut.g_port[2].place_read_hit) + int'(dut.g_port[2].place_write_hit) + int'(dut.g_port[2].out_read_hit);
      if (requests > 1) fail("two requests on memory 2");
      requests = int'(dut.g_port[3].ifft_read_hit) + int'(dut.g_port[3].ifft_write_hit) + int'(dut.g_port[3].place_read_hit) + int'(dut.g_port[3].place_write_hit) + int'(dut.g_port[3].out_read_hit);
      if (requests > 1) fail("two requests on memory 3");
    end
  end

  // ==========================================================================
  // Output words
  // ==========================================================================

  // Word m leaves exactly two advancing cycles after its read
  int read_cycle [128];
  int out_frame = 0;
  int out_next = 0;
  int words_checked = 0;
  int sat_seen = 0;

  always @(posedge clk) begin
    if (rst_n && advance && out_active) begin
      read_cycle[out_m] = advance_count;
    end
  end

  always @(posedge clk) begin
    if (rst_n && !clearing && advance && ola_valid) begin
      if (ola_m != 7'(out_next)) begin
        fail($sformatf("frame %0d: word %0d where %0d was due", out_frame, ola_m, out_next));
      end else if (advance_count - read_cycle[ola_m] != 2) begin
        fail($sformatf("frame %0d word %0d: %0d cycles after its read", out_frame, ola_m, advance_count - read_cycle[ola_m]));
      end else if (ola_lo !== pack_sample(expect_re[out_frame][out_next], expect_im[out_frame][out_next]) ||
                   ola_hi !== pack_sample(expect_re[out_frame][out_next+128], expect_im[out_frame][out_next+128])) begin
        fail($sformatf("frame %0d word %0d: %h %h, expected %h %h", out_frame, out_next, ola_hi, ola_lo,
                       pack_sample(expect_re[out_frame][out_next+128], expect_im[out_frame][out_next+128]),
                       pack_sample(expect_re[out_frame][out_next], expect_im[out_frame][out_next])));
      end
      words_checked++;
      if (out_next == 127) begin
        out_next = 0;
        out_frame++;
      end else begin
        out_next++;
      end
    end
    if (rst_n && sat_ifft) begin
      sat_seen++;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  int sat_expected;

  initial begin
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("gap=%d", gap_limit));
    toggle_at_end = $test$plusargs("toggle_at_end");
    break_check = $test$plusargs("break");

    for (int frame = 0; frame < FRAMES; frame++) begin
      make_frame(frame);
      place_frame(frame);
      transform(frame);
    end

    check_twiddles();

    // Stale contents before the clearing
    for (int a = 0; a < 64; a++) begin
      u_x0.u_macro.memory[a] = {$urandom, $urandom};
      u_x1.u_macro.memory[a] = {$urandom, $urandom};
      u_y0.u_macro.memory[a] = {$urandom, $urandom};
      u_y1.u_macro.memory[a] = {$urandom, $urandom};
    end

    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    wait (clearing);
    wait (!clearing);
    @(posedge clk);
    for (int a = 0; a < 64; a++) begin
      if (u_x0.u_macro.memory[a] != 0 || u_x1.u_macro.memory[a] != 0 || u_y0.u_macro.memory[a] != 0 || u_y1.u_macro.memory[a] != 0) begin
        fail($sformatf("address %0d not cleared", a));
      end
    end

    // Stale data again, which only the word-valid map can hide
    for (int a = 0; a < 64; a++) begin
      u_x0.u_macro.memory[a] = {$urandom, $urandom};
      u_x1.u_macro.memory[a] = {$urandom, $urandom};
      u_y0.u_macro.memory[a] = {$urandom, $urandom};
      u_y1.u_macro.memory[a] = {$urandom, $urandom};
    end

    fork
      wait (out_frame == FRAMES);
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

    $display("ifft_tb MULTS=%0d stall=%0d%% gap=%0d toggle_at_end=%0d: %0d words, %0d placer reads, %0d saturated cycles, %0d reads of empty words checked",
             MULTS, stall_percent, gap_limit, toggle_at_end, words_checked, place_reads_checked, sat_seen, empty_reads);
    if (errors != 0 || words_checked != FRAMES * 128) begin
      $display("FAIL (%0d errors)", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
