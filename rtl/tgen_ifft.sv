// ============================================================================
// tgen_ifft.sv
// IFFT pass control, twiddles, lanes and crossbar
// ============================================================================

module tgen_ifft #(
  parameter int MULTS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        scan_en,
  input  logic        clearing,
  input  logic [5:0]  clear_addr,
  input  logic        boundary,
  input  logic        place_set,

  input  logic        ifft_active,
  input  logic [2:0]  ifft_pass,
  input  logic [6:0]  ifft_step,
  input  logic        ifft_set,

  input  logic        out_active,
  input  logic [6:0]  out_m,
  input  logic        out_set,

  input  logic        place_rd_en,
  input  logic        place_rd_bank,
  input  logic [5:0]  place_rd_addr,
  output logic [63:0] place_rdata,
  input  logic        place_wr_en,
  input  logic        place_wr_bank,
  input  logic [5:0]  place_wr_addr,
  input  logic [63:0] place_wdata,

  output logic        ola_valid,
  output logic [6:0]  ola_m,
  output logic [31:0] ola_lo,
  output logic [31:0] ola_hi,

  output logic        x0_enable,
  output logic        x0_write,
  output logic [5:0]  x0_addr,
  output logic [63:0] x0_wdata,
  output logic [63:0] x0_wmask,
  input  logic [63:0] x0_rdata,

  output logic        x1_enable,
  output logic        x1_write,
  output logic [5:0]  x1_addr,
  output logic [63:0] x1_wdata,
  output logic [63:0] x1_wmask,
  input  logic [63:0] x1_rdata,

  output logic        y0_enable,
  output logic        y0_write,
  output logic [5:0]  y0_addr,
  output logic [63:0] y0_wdata,
  output logic [63:0] y0_wmask,
  input  logic [63:0] y0_rdata,

  output logic        y1_enable,
  output logic        y1_write,
  output logic [5:0]  y1_addr,
  output logic [63:0] y1_wdata,
  output logic [63:0] y1_wmask,
  input  logic [63:0] y1_rdata,

  output logic        sat_ifft
);

  if (MULTS != 3 && MULTS != 4) begin : g_bad_mults
    $error("tgen_ifft: MULTS must be 3 or 4");
  end

  // Memories are numbered {set, bank}: X0, X1, Y0, Y1
  logic        mem_enable [4];
  logic        mem_write  [4];
  logic [5:0]  mem_addr   [4];
  logic [63:0] mem_wdata  [4];
  logic [63:0] mem_rdata  [4];

  // --------------------------------------------------------------------------
  // Pass addressing
  // --------------------------------------------------------------------------

  // Word v of butterfly i0 (upper clear) or i1 (upper set) in cycle c. The
  // pass writes its two output words back to the same two locations.
  function automatic logic [6:0] word_index(input logic [2:0] pass, input logic [5:0] c, input logic upper);
    case (pass)
      3'd0    : return {c[5:0], upper};
      3'd1    : return {c[5:1], upper, c[0]};
      3'd2    : return {c[5:2], upper, c[1:0]};
      3'd3    : return {c[5:3], upper, c[2:0]};
      3'd4    : return {c[5:4], upper, c[3:0]};
      3'd5    : return {c[5], upper, c[4:0]};
      default : return {upper, c[5:0]};
    endcase
  endfunction

  function automatic logic [6:0] twiddle_index(input logic [2:0] pass, input logic [5:0] c);
    case (pass)
      3'd0    : return 7'd0;
      3'd1    : return {c[0], 6'd0};
      3'd2    : return {c[1:0], 5'd0};
      3'd3    : return {c[2:0], 4'd0};
      3'd4    : return {c[3:0], 3'd0};
      3'd5    : return {c[4:0], 2'd0};
      3'd6    : return {c[5:0], 1'd0};
      default : return {1'b0, c[5:0]};
    endcase
  endfunction

  logic       ifft_read;
  logic [5:0] read_cycle;
  logic       read_parity;
  logic       read_set;
  logic       last_pass;
  logic [5:0] ifft_read_addr [2];

  assign ifft_read   = ifft_active & (ifft_step < 7'd64);
  assign read_cycle  = ifft_step[5:0];
  assign read_parity = ^read_cycle;
  assign read_set    = ifft_set ^ ifft_pass[0];
  assign last_pass   = &ifft_pass;

  // Lane b reads the word of butterfly i0 or i1 whichever lies in bank b
  for (genvar bank = 0; bank < 2; bank++) begin : g_read_addr
    assign ifft_read_addr[bank] = 6'(word_index(ifft_pass, read_cycle, read_parity ^ 1'(bank)));
  end

  // --------------------------------------------------------------------------
  // Word-valid map
  // --------------------------------------------------------------------------

  // One bit per word of the placement set, {bank, address}. A word not yet
  // written by the frame's placer reads as zero for the placer and pass 0.

  logic [127:0] word_valid;
  logic         map_place_bit;
  logic         map_lane_bit [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= '0;
    end else if (advance && boundary) begin
      word_valid <= '0;
    end else if (advance && place_wr_en) begin
      word_valid[{place_wr_bank, place_wr_addr}] <= 1'b1;
    end
  end

  assign map_place_bit   = word_valid[{place_rd_bank, place_rd_addr}];
  assign map_lane_bit[0] = word_valid[{1'b0, ifft_read_addr[0]}];
  assign map_lane_bit[1] = word_valid[{1'b1, ifft_read_addr[1]}];

  // --------------------------------------------------------------------------
  // Lane outputs and write crossbar
  // --------------------------------------------------------------------------

  logic        lane_valid   [2];
  logic [7:0]  lane_tag     [2];
  logic [31:0] lane_y0      [2];
  logic [31:0] lane_y1      [2];
  logic        lane_saturated [2];
  logic [63:0] cross_word   [2];
  logic        cross_last;
  logic        cross_parity;

  // Tag bits: last pass, parity of c, word address
  assign cross_last   = lane_tag[0][7];
  assign cross_parity = lane_tag[0][6];

  // Outside the last pass, bank 0 holds x'[i0] and x'[i1] when the parity is
  // even and x'[i0 + S] and x'[i1 + S] when it is odd
  always_comb begin
    if (cross_last) begin
      cross_word[0] = {lane_y1[0], lane_y0[0]};
      cross_word[1] = {lane_y1[1], lane_y0[1]};
    end else if (cross_parity) begin
      cross_word[0] = {lane_y1[0], lane_y1[1]};
      cross_word[1] = {lane_y0[0], lane_y0[1]};
    end else begin
      cross_word[0] = {lane_y0[1], lane_y0[0]};
      cross_word[1] = {lane_y1[1], lane_y1[0]};
    end
  end

  logic        ifft_write;
  logic [5:0]  ifft_write_addr [2];
  logic [63:0] ifft_write_data [2];
  logic        write_set;

  assign write_set = ~read_set;

  if (MULTS == 4) begin : g_cross_reg
    logic        clk_cross;
    logic        cross_valid;
    logic [5:0]  cross_addr [2];
    logic [63:0] cross_data [2];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cross_valid <= 1'b0;
      end else if (advance) begin
        cross_valid <= lane_valid[0];
      end
    end

    tgen_clock_gate u_cg_cross (
      .clk       (clk),
      .enable    (advance & lane_valid[0]),
      .scan_en   (scan_en),
      .gated_clk (clk_cross)
    );

    always_ff @(posedge clk_cross) begin
      for (int bank = 0; bank < 2; bank++) begin
        cross_addr[bank] <= lane_tag[bank][5:0];
        cross_data[bank] <= cross_word[bank];
      end
    end

    assign ifft_write = cross_valid;
    assign ifft_write_addr = cross_addr;
    assign ifft_write_data = cross_data;
  end else begin : g_cross_direct
    assign ifft_write = lane_valid[0];
    assign ifft_write_addr[0] = lane_tag[0][5:0];
    assign ifft_write_addr[1] = lane_tag[1][5:0];
    assign ifft_write_data = cross_word;
  end

  // --------------------------------------------------------------------------
  // Memory ports
  // --------------------------------------------------------------------------

  logic out_bank;

  assign out_bank = ^out_m;

  logic read_issued [4];
  logic use_place   [4];
  logic use_out     [4];
  logic use_lane    [4];

  for (genvar mem = 0; mem < 4; mem++) begin : g_port
    localparam logic SET  = 1'(mem >> 1);
    localparam logic BANK = 1'(mem & 1);

    logic ifft_read_hit;
    logic ifft_write_hit;
    logic place_read_hit;
    logic place_write_hit;
    logic out_read_hit;

    assign ifft_read_hit   = ifft_read & (read_set == SET);
    assign ifft_write_hit  = ifft_write & (write_set == SET);
    assign place_read_hit  = place_rd_en & (place_set == SET) & (place_rd_bank == BANK);
    assign place_write_hit = place_wr_en & (place_set == SET) & (place_wr_bank == BANK);
    assign out_read_hit    = out_active & (out_set == SET) & (out_bank == BANK);

    // Placer and pass-0 reads of a word that the map marks empty are not
    // issued, to save their energy. The macro keeps its old output, which the
    // select replaces by zero. Note that the map lookup behind the read
    // address lies in the path to the enable pin.
    always_comb begin
      mem_enable[mem] = 1'b1;
      mem_write[mem]  = 1'b1;
      mem_addr[mem]   = clear_addr;
      mem_wdata[mem]  = '0;
      if (!clearing) begin
        mem_enable[mem] = advance & (use_lane[mem] | ifft_write_hit | use_place[mem] | place_write_hit | out_read_hit);
        mem_write[mem]  = ifft_write_hit | place_write_hit;
        mem_wdata[mem]  = ifft_write_hit ? ifft_write_data[BANK] : place_wdata;
        if (ifft_write_hit) begin
          mem_addr[mem] = ifft_write_addr[BANK];
        end else if (place_write_hit) begin
          mem_addr[mem] = place_wr_addr;
        end else if (ifft_read_hit) begin
          mem_addr[mem] = ifft_read_addr[BANK];
        end else if (place_read_hit) begin
          mem_addr[mem] = place_rd_addr;
        end else begin
          mem_addr[mem] = out_m[5:0];
        end
      end
    end

    assign read_issued[mem] = ~clearing & (ifft_read_hit | place_read_hit | out_read_hit) & ~mem_write[mem];
    assign use_place[mem]   = place_read_hit & map_place_bit;
    assign use_out[mem]     = out_read_hit;
    assign use_lane[mem]    = ifft_read_hit & ((ifft_pass != 3'd0) | map_lane_bit[BANK]);
  end

  assign x0_enable = mem_enable[0];
  assign x0_write  = mem_write[0];
  assign x0_addr   = mem_addr[0];
  assign x0_wdata  = mem_wdata[0];
  assign x0_wmask  = '1;
  assign mem_rdata[0] = x0_rdata;

  assign x1_enable = mem_enable[1];
  assign x1_write  = mem_write[1];
  assign x1_addr   = mem_addr[1];
  assign x1_wdata  = mem_wdata[1];
  assign x1_wmask  = '1;
  assign mem_rdata[1] = x1_rdata;

  assign y0_enable = mem_enable[2];
  assign y0_write  = mem_write[2];
  assign y0_addr   = mem_addr[2];
  assign y0_wdata  = mem_wdata[2];
  assign y0_wmask  = '1;
  assign mem_rdata[2] = y0_rdata;

  assign y1_enable = mem_enable[3];
  assign y1_write  = mem_write[3];
  assign y1_addr   = mem_addr[3];
  assign y1_wdata  = mem_wdata[3];
  assign y1_wmask  = '1;
  assign mem_rdata[3] = y1_rdata;

  // --------------------------------------------------------------------------
  // Read data registers
  // --------------------------------------------------------------------------

  // Each memory has its own register, so no logic sits between the macro
  // output and the first flip-flop. The selects travel two stages beside the
  // read and pick the word after the register.

  logic        read_pending [4];
  logic        place_select [2][4];
  logic        out_select   [2][4];
  logic        lane_select  [2][4];
  logic [63:0] read_word    [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int mem = 0; mem < 4; mem++) begin
        read_pending[mem]    <= 1'b0;
        place_select[0][mem] <= 1'b0;
        place_select[1][mem] <= 1'b0;
        out_select[0][mem]   <= 1'b0;
        out_select[1][mem]   <= 1'b0;
        lane_select[0][mem]  <= 1'b0;
        lane_select[1][mem]  <= 1'b0;
      end
    end else if (advance) begin
      for (int mem = 0; mem < 4; mem++) begin
        read_pending[mem]    <= read_issued[mem];
        place_select[0][mem] <= use_place[mem];
        place_select[1][mem] <= place_select[0][mem];
        out_select[0][mem]   <= use_out[mem];
        out_select[1][mem]   <= out_select[0][mem];
        lane_select[0][mem]  <= use_lane[mem];
        lane_select[1][mem]  <= lane_select[0][mem];
      end
    end
  end

  for (genvar mem = 0; mem < 4; mem++) begin : g_read_reg
    logic        clk_read;
    logic [63:0] word;

    tgen_clock_gate u_cg_read (
      .clk       (clk),
      .enable    (advance & read_pending[mem]),
      .scan_en   (scan_en),
      .gated_clk (clk_read)
    );

    always_ff @(posedge clk_read) begin
      word <= mem_rdata[mem];
    end

    assign read_word[mem] = word;
  end

  always_comb begin
    place_rdata = '0;
    for (int mem = 0; mem < 4; mem++) begin
      place_rdata = place_rdata | (read_word[mem] & {64{place_select[1][mem]}});
    end
  end

  logic [63:0] out_word;

  always_comb begin
    out_word = '0;
    for (int mem = 0; mem < 4; mem++) begin
      out_word = out_word | (read_word[mem] & {64{out_select[1][mem]}});
    end
  end

  assign ola_lo = out_word[31:0];
  assign ola_hi = out_word[63:32];

  logic       out_valid [2];
  logic [6:0] out_index [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid[0] <= 1'b0;
      out_valid[1] <= 1'b0;
    end else if (advance) begin
      out_valid[0] <= out_active;
      out_valid[1] <= out_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_index[0] <= out_m;
      out_index[1] <= out_index[0];
    end
  end

  assign ola_valid = out_valid[1];
  assign ola_m     = out_index[1];

  // --------------------------------------------------------------------------
  // Twiddle table
  // --------------------------------------------------------------------------

  logic [6:0]  table_index;
  logic [15:0] table_cosine;
  logic [15:0] table_sine;

  assign table_index = twiddle_index(ifft_pass, read_cycle);

  tgen_twiddle_rom u_twiddle (
    .index  (table_index),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  // Read ahead one cycle, so the broadcast to both lanes has a cycle of its
  // own before the multiply
  logic        clk_twiddle;
  logic [15:0] twiddle_cosine;
  logic [15:0] twiddle_sine;
  logic        ahead_valid;
  logic        ahead_last;
  logic        ahead_parity;
  logic [5:0]  ahead_addr [2];

  tgen_clock_gate u_cg_twiddle (
    .clk       (clk),
    .enable    (advance & ifft_read),
    .scan_en   (scan_en),
    .gated_clk (clk_twiddle)
  );

  always_ff @(posedge clk_twiddle) begin
    twiddle_cosine <= table_cosine;
    twiddle_sine   <= table_sine;
    ahead_last     <= last_pass;
    ahead_parity   <= read_parity;
    ahead_addr[0]  <= ifft_read_addr[0];
    ahead_addr[1]  <= ifft_read_addr[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_valid <= 1'b0;
    end else if (advance) begin
      ahead_valid <= ifft_read;
    end
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic operand_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else if (advance) begin
      operand_valid <= ahead_valid;
    end
  end

  logic [15:0] beside_re  [2];
  logic [15:0] beside_im  [2];
  logic [7:0]  beside_tag [2];
  logic [63:0] operand    [2];
  logic        clk_lane   [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_beside
    localparam int X_MEM = bank;
    localparam int Y_MEM = 2 + bank;

    logic        clk_beside;
    logic        quarter;
    logic [15:0] twiddle_re;
    logic [15:0] twiddle_im;
    logic [7:0]  tag;

    tgen_clock_gate u_cg_beside (
      .clk       (clk),
      .enable    (advance & ahead_valid),
      .scan_en   (scan_en),
      .gated_clk (clk_beside)
    );

    // In the last pass the lane holding i1 = c + 64 turns the twiddle by a
    // quarter, to (-sine, cosine). That is lane 0 when c has odd parity. The
    // turn is made here, so no select sits behind the lane's multipliers. The
    // sine is never negative, so -sine fits in 16 bits.
    assign quarter = ahead_last & (ahead_parity ^ 1'(bank));

    always_ff @(posedge clk_beside) begin
      twiddle_re <= quarter ? -twiddle_sine : twiddle_cosine;
      twiddle_im <= quarter ? twiddle_cosine : twiddle_sine;
      tag        <= {ahead_last, ahead_parity, ahead_addr[bank]};
    end

    assign beside_re[bank]  = twiddle_re;
    assign beside_im[bank]  = twiddle_im;
    assign beside_tag[bank] = tag;

    assign operand[bank] = (read_word[X_MEM] & {64{lane_select[1][X_MEM]}}) | (read_word[Y_MEM] & {64{lane_select[1][Y_MEM]}});

    tgen_clock_gate u_cg_lane (
      .clk       (clk),
      .enable    (advance & ifft_active),
      .scan_en   (scan_en),
      .gated_clk (clk_lane[bank])
    );
  end

  tgen_butterfly #(.MULTS(MULTS), .TAG_WIDTH(8)) u_lane0 (
    .clk       (clk_lane[0]),
    .rst_n     (rst_n),
    .in_valid  (operand_valid),
    .in_tag    (beside_tag[0]),
    .a_re      (operand[0][15:0]),
    .a_im      (operand[0][31:16]),
    .b_re      (operand[0][47:32]),
    .b_im      (operand[0][63:48]),
    .w_re      (beside_re[0]),
    .w_im      (beside_im[0]),
    .out_valid (lane_valid[0]),
    .out_tag   (lane_tag[0]),
    .y0_re     (lane_y0[0][15:0]),
    .y0_im     (lane_y0[0][31:16]),
    .y1_re     (lane_y1[0][15:0]),
    .y1_im     (lane_y1[0][31:16]),
    .saturated (lane_saturated[0])
  );

  tgen_butterfly #(.MULTS(MULTS), .TAG_WIDTH(8)) u_lane1 (
    .clk       (clk_lane[1]),
    .rst_n     (rst_n),
    .in_valid  (operand_valid),
    .in_tag    (beside_tag[1]),
    .a_re      (operand[1][15:0]),
    .a_im      (operand[1][31:16]),
    .b_re      (operand[1][47:32]),
    .b_im      (operand[1][63:48]),
    .w_re      (beside_re[1]),
    .w_im      (beside_im[1]),
    .out_valid (lane_valid[1]),
    .out_tag   (lane_tag[1]),
    .y0_re     (lane_y0[1][15:0]),
    .y0_im     (lane_y0[1][31:16]),
    .y1_re     (lane_y1[1][15:0]),
    .y1_im     (lane_y1[1][31:16]),
    .saturated (lane_saturated[1])
  );

  // --------------------------------------------------------------------------
  // Saturation event
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sat_ifft <= 1'b0;
    end else begin
      sat_ifft <= advance & ((lane_valid[0] & lane_saturated[0]) | (lane_valid[1] & lane_saturated[1]));
    end
  end

endmodule
