// ============================================================================
// tgen_tone_engine.sv
// Tone advance, sine lookup and coefficient multiply
// ============================================================================

module tgen_tone_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        boundary,
  input  logic        tone_active,
  input  logic [7:0]  tone_f,
  input  logic        clearing,
  input  logic [5:0]  clear_addr,
  input  logic        drain,
  input  logic [5:0]  head_index,
  input  logic [1:0]  head_field,
  input  logic [31:0] head_value,
  input  logic [63:0] enable_mask,
  output logic        tc0_enable,
  output logic        tc0_write,
  output logic [5:0]  tc0_addr,
  output logic [63:0] tc0_wdata,
  output logic [63:0] tc0_wmask,
  input  logic [63:0] tc0_rdata,
  output logic        tc1_enable,
  output logic        tc1_write,
  output logic [5:0]  tc1_addr,
  output logic [63:0] tc1_wdata,
  output logic [63:0] tc1_wmask,
  input  logic [63:0] tc1_rdata,
  output logic        coef_valid,
  output logic [7:0]  coef_bin,
  output logic [15:0] coef_re,
  output logic [15:0] coef_im
);

  // --------------------------------------------------------------------------
  // Quarter-wave sine table
  // --------------------------------------------------------------------------

  function automatic logic [14:0] quarter_sine(input logic [8:0] j);
    case (j)
      9'd0  : quarter_sine = 15'd0;
      9'd1  : quarter_sine = 15'd201;
      9'd2  : quarter_sine = 15'd402;
      9'd3  : quarter_sine = 15'd603;
      9'd4  : quarter_sine = 15'd804;
      9'd5  : quarter_sine = 15'd1005;
      9'd6  : quarter_sine = 15'd1206;
      9'd7  : quarter_sine = 15'd1407;
      9'd8  : quarter_sine = 15'd1608;
      9'd9  : quarter_sine = 15'd1809;
      9'd10 : quarter_sine = 15'd2009;
      9'd11 : quarter_sine = 15'd2210;
      9'd12 : quarter_sine = 15'd2411;
      9'd13 : quarter_sine = 15'd2611;
      9'd14 : quarter_sine = 15'd2811;
      9'd15 : quarter_sine = 15'd3012;
      9'd16 : quarter_sine = 15'd3212;
      9'd17 : quarter_sine = 15'd3412;
      9'd18 : quarter_sine = 15'd3612;
      9'd19 : quarter_sine = 15'd3812;
      9'd20 : quarter_sine = 15'd4011;
      9'd21 : quarter_sine = 15'd4211;
      9'd22 : quarter_sine = 15'd4410;
      9'd23 : quarter_sine = 15'd4609;
      9'd24 : quarter_sine = 15'd4808;
      9'd25 : quarter_sine = 15'd5007;
      9'd26 : quarter_sine = 15'd5205;
      9'd27 : quarter_sine = 15'd5404;
      9'd28 : quarter_sine = 15'd5602;
      9'd29 : quarter_sine = 15'd5800;
      9'd30 : quarter_sine = 15'd5998;
      9'd31 : quarter_sine = 15'd6195;
      9'd32 : quarter_sine = 15'd6393;
      9'd33 : quarter_sine = 15'd6590;
      9'd34 : quarter_sine = 15'd6787;
      9'd35 : quarter_sine = 15'd6983;
      9'd36 : quarter_sine = 15'd7180;
      9'd37 : quarter_sine = 15'd7376;
      9'd38 : quarter_sine = 15'd7571;
      9'd39 : quarter_sine = 15'd7767;
      9'd40 : quarter_sine = 15'd7962;
      9'd41 : quarter_sine = 15'd8157;
      9'd42 : quarter_sine = 15'd8351;
      9'd43 : quarter_sine = 15'd8546;
      9'd44 : quarter_sine = 15'd8740;
      9'd45 : quarter_sine = 15'd8933;
      9'd46 : quarter_sine = 15'd9127;
      9'd47 : quarter_sine = 15'd9319;
      9'd48 : quarter_sine = 15'd9512;
      9'd49 : quarter_sine = 15'd9704;
      9'd50 : quarter_sine = 15'd9896;
      9'd51 : quarter_sine = 15'd10088;
      9'd52 : quarter_sine = 15'd10279;
      9'd53 : quarter_sine = 15'd10469;
      9'd54 : quarter_sine = 15'd10660;
      9'd55 : quarter_sine = 15'd10850;
      9'd56 : quarter_sine = 15'd11039;
      9'd57 : quarter_sine = 15'd11228;
      9'd58 : quarter_sine = 15'd11417;
      9'd59 : quarter_sine = 15'd11605;
      9'd60 : quarter_sine = 15'd11793;
      9'd61 : quarter_sine = 15'd11980;
      9'd62 : quarter_sine = 15'd12167;
      9'd63 : quarter_sine = 15'd12354;
      9'd64 : quarter_sine = 15'd12540;
      9'd65 : quarter_sine = 15'd12725;
      9'd66 : quarter_sine = 15'd12910;
      9'd67 : quarter_sine = 15'd13095;
      9'd68 : quarter_sine = 15'd13279;
      9'd69 : quarter_sine = 15'd13463;
      9'd70 : quarter_sine = 15'd13646;
      9'd71 : quarter_sine = 15'd13828;
      9'd72 : quarter_sine = 15'd14010;
      9'd73 : quarter_sine = 15'd14192;
      9'd74 : quarter_sine = 15'd14373;
      9'd75 : quarter_sine = 15'd14553;
      9'd76 : quarter_sine = 15'd14733;
      9'd77 : quarter_sine = 15'd14912;
      9'd78 : quarter_sine = 15'd15091;
      9'd79 : quarter_sine = 15'd15269;
      9'd80 : quarter_sine = 15'd15447;
      9'd81 : quarter_sine = 15'd15624;
      9'd82 : quarter_sine = 15'd15800;
      9'd83 : quarter_sine = 15'd15976;
      9'd84 : quarter_sine = 15'd16151;
      9'd85 : quarter_sine = 15'd16326;
      9'd86 : quarter_sine = 15'd16500;
      9'd87 : quarter_sine = 15'd16673;
      9'd88 : quarter_sine = 15'd16846;
      9'd89 : quarter_sine = 15'd17018;
      9'd90 : quarter_sine = 15'd17190;
      9'd91 : quarter_sine = 15'd17361;
      9'd92 : quarter_sine = 15'd17531;
      9'd93 : quarter_sine = 15'd17700;
      9'd94 : quarter_sine = 15'd17869;
      9'd95 : quarter_sine = 15'd18037;
      9'd96 : quarter_sine = 15'd18205;
      9'd97 : quarter_sine = 15'd18372;
      9'd98 : quarter_sine = 15'd18538;
      9'd99 : quarter_sine = 15'd18703;
      9'd100: quarter_sine = 15'd18868;
      9'd101: quarter_sine = 15'd19032;
      9'd102: quarter_sine = 15'd19195;
      9'd103: quarter_sine = 15'd19358;
      9'd104: quarter_sine = 15'd19520;
      9'd105: quarter_sine = 15'd19681;
      9'd106: quarter_sine = 15'd19841;
      9'd107: quarter_sine = 15'd20001;
      9'd108: quarter_sine = 15'd20160;
      9'd109: quarter_sine = 15'd20318;
      9'd110: quarter_sine = 15'd20475;
      9'd111: quarter_sine = 15'd20632;
      9'd112: quarter_sine = 15'd20788;
      9'd113: quarter_sine = 15'd20943;
      9'd114: quarter_sine = 15'd21097;
      9'd115: quarter_sine = 15'd21251;
      9'd116: quarter_sine = 15'd21403;
      9'd117: quarter_sine = 15'd21555;
      9'd118: quarter_sine = 15'd21706;
      9'd119: quarter_sine = 15'd21856;
      9'd120: quarter_sine = 15'd22006;
      9'd121: quarter_sine = 15'd22154;
      9'd122: quarter_sine = 15'd22302;
      9'd123: quarter_sine = 15'd22449;
      9'd124: quarter_sine = 15'd22595;
      9'd125: quarter_sine = 15'd22740;
      9'd126: quarter_sine = 15'd22884;
      9'd127: quarter_sine = 15'd23028;
      9'd128: quarter_sine = 15'd23170;
      9'd129: quarter_sine = 15'd23312;
      9'd130: quarter_sine = 15'd23453;
      9'd131: quarter_sine = 15'd23593;
      9'd132: quarter_sine = 15'd23732;
      9'd133: quarter_sine = 15'd23870;
      9'd134: quarter_sine = 15'd24008;
      9'd135: quarter_sine = 15'd24144;
      9'd136: quarter_sine = 15'd24279;
      9'd137: quarter_sine = 15'd24414;
      9'd138: quarter_sine = 15'd24548;
      9'd139: quarter_sine = 15'd24680;
      9'd140: quarter_sine = 15'd24812;
      9'd141: quarter_sine = 15'd24943;
      9'd142: quarter_sine = 15'd25073;
      9'd143: quarter_sine = 15'd25202;
      9'd144: quarter_sine = 15'd25330;
      9'd145: quarter_sine = 15'd25457;
      9'd146: quarter_sine = 15'd25583;
      9'd147: quarter_sine = 15'd25708;
      9'd148: quarter_sine = 15'd25833;
      9'd149: quarter_sine = 15'd25956;
      9'd150: quarter_sine = 15'd26078;
      9'd151: quarter_sine = 15'd26199;
      9'd152: quarter_sine = 15'd26320;
      9'd153: quarter_sine = 15'd26439;
      9'd154: quarter_sine = 15'd26557;
      9'd155: quarter_sine = 15'd26674;
      9'd156: quarter_sine = 15'd26791;
      9'd157: quarter_sine = 15'd26906;
      9'd158: quarter_sine = 15'd27020;
      9'd159: quarter_sine = 15'd27133;
      9'd160: quarter_sine = 15'd27246;
      9'd161: quarter_sine = 15'd27357;
      9'd162: quarter_sine = 15'd27467;
      9'd163: quarter_sine = 15'd27576;
      9'd164: quarter_sine = 15'd27684;
      9'd165: quarter_sine = 15'd27791;
      9'd166: quarter_sine = 15'd27897;
      9'd167: quarter_sine = 15'd28002;
      9'd168: quarter_sine = 15'd28106;
      9'd169: quarter_sine = 15'd28209;
      9'd170: quarter_sine = 15'd28311;
      9'd171: quarter_sine = 15'd28411;
      9'd172: quarter_sine = 15'd28511;
      9'd173: quarter_sine = 15'd28610;
      9'd174: quarter_sine = 15'd28707;
      9'd175: quarter_sine = 15'd28803;
      9'd176: quarter_sine = 15'd28899;
      9'd177: quarter_sine = 15'd28993;
      9'd178: quarter_sine = 15'd29086;
      9'd179: quarter_sine = 15'd29178;
      9'd180: quarter_sine = 15'd29269;
      9'd181: quarter_sine = 15'd29359;
      9'd182: quarter_sine = 15'd29448;
      9'd183: quarter_sine = 15'd29535;
      9'd184: quarter_sine = 15'd29622;
      9'd185: quarter_sine = 15'd29707;
      9'd186: quarter_sine = 15'd29792;
      9'd187: quarter_sine = 15'd29875;
      9'd188: quarter_sine = 15'd29957;
      9'd189: quarter_sine = 15'd30038;
      9'd190: quarter_sine = 15'd30118;
      9'd191: quarter_sine = 15'd30196;
      9'd192: quarter_sine = 15'd30274;
      9'd193: quarter_sine = 15'd30350;
      9'd194: quarter_sine = 15'd30425;
      9'd195: quarter_sine = 15'd30499;
      9'd196: quarter_sine = 15'd30572;
      9'd197: quarter_sine = 15'd30644;
      9'd198: quarter_sine = 15'd30715;
      9'd199: quarter_sine = 15'd30784;
      9'd200: quarter_sine = 15'd30853;
      9'd201: quarter_sine = 15'd30920;
      9'd202: quarter_sine = 15'd30986;
      9'd203: quarter_sine = 15'd31050;
      9'd204: quarter_sine = 15'd31114;
      9'd205: quarter_sine = 15'd31177;
      9'd206: quarter_sine = 15'd31238;
      9'd207: quarter_sine = 15'd31298;
      9'd208: quarter_sine = 15'd31357;
      9'd209: quarter_sine = 15'd31415;
      9'd210: quarter_sine = 15'd31471;
      9'd211: quarter_sine = 15'd31527;
      9'd212: quarter_sine = 15'd31581;
      9'd213: quarter_sine = 15'd31634;
      9'd214: quarter_sine = 15'd31686;
      9'd215: quarter_sine = 15'd31737;
      9'd216: quarter_sine = 15'd31786;
      9'd217: quarter_sine = 15'd31834;
      9'd218: quarter_sine = 15'd31881;
      9'd219: quarter_sine = 15'd31927;
      9'd220: quarter_sine = 15'd31972;
      9'd221: quarter_sine = 15'd32015;
      9'd222: quarter_sine = 15'd32058;
      9'd223: quarter_sine = 15'd32099;
      9'd224: quarter_sine = 15'd32138;
      9'd225: quarter_sine = 15'd32177;
      9'd226: quarter_sine = 15'd32214;
      9'd227: quarter_sine = 15'd32251;
      9'd228: quarter_sine = 15'd32286;
      9'd229: quarter_sine = 15'd32319;
      9'd230: quarter_sine = 15'd32352;
      9'd231: quarter_sine = 15'd32383;
      9'd232: quarter_sine = 15'd32413;
      9'd233: quarter_sine = 15'd32442;
      9'd234: quarter_sine = 15'd32470;
      9'd235: quarter_sine = 15'd32496;
      9'd236: quarter_sine = 15'd32522;
      9'd237: quarter_sine = 15'd32546;
      9'd238: quarter_sine = 15'd32568;
      9'd239: quarter_sine = 15'd32590;
      9'd240: quarter_sine = 15'd32610;
      9'd241: quarter_sine = 15'd32629;
      9'd242: quarter_sine = 15'd32647;
      9'd243: quarter_sine = 15'd32664;
      9'd244: quarter_sine = 15'd32679;
      9'd245: quarter_sine = 15'd32693;
      9'd246: quarter_sine = 15'd32706;
      9'd247: quarter_sine = 15'd32718;
      9'd248: quarter_sine = 15'd32729;
      9'd249: quarter_sine = 15'd32738;
      9'd250: quarter_sine = 15'd32746;
      9'd251: quarter_sine = 15'd32753;
      9'd252: quarter_sine = 15'd32758;
      9'd253: quarter_sine = 15'd32762;
      9'd254: quarter_sine = 15'd32766;
      9'd255: quarter_sine = 15'd32767;
      9'd256: quarter_sine = 15'd32767;
      default: quarter_sine = 15'd0;
    endcase
  endfunction

  function automatic logic [257*15-1:0] quarter_table();
    for (int j = 0; j <= 256; j++)
      quarter_table[15*j +: 15] = quarter_sine(9'(j));
  endfunction

  localparam logic [257*15-1:0] QUARTER_TABLE = quarter_table();

  // --------------------------------------------------------------------------
  // Tone schedule
  // --------------------------------------------------------------------------

  // Tone t is read at f = 2t, and valid_q[s] marks its stage in f = 2t + s.
  logic       read_tone;
  logic [5:0] read_addr;
  logic [6:1] valid_q;
  logic [5:0] tone1_q;

  assign read_tone = tone_active & ~tone_f[0] & ~tone_f[7];
  assign read_addr = tone_f[6:1];

  always_ff @(posedge clk)
    if (!rst_n)
      valid_q <= '0;
    else if (advance)
      valid_q <= {valid_q[5:1], read_tone};

  always_ff @(posedge clk)
    if (advance && read_tone)
      tone1_q <= read_addr;

  // Enable mask
  logic        gclk_mask;
  logic [63:0] mask_q;

  tgen_clock_gate u_gate_mask (
    .clk       (clk),
    .enable    (boundary | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (gclk_mask)
  );

  always_ff @(posedge gclk_mask)
    if (!rst_n)
      mask_q <= '0;
    else
      mask_q <= enable_mask;

  // --------------------------------------------------------------------------
  // Read data, advance and bin
  // --------------------------------------------------------------------------

  logic        gclk_read;
  logic [31:0] phase_q;
  logic [31:0] frequency_q;
  logic [15:0] amplitude_q;
  logic [31:0] chirp_q;
  logic [5:0]  tone2_q;

  tgen_clock_gate u_gate_read (
    .clk       (clk),
    .enable    (advance & valid_q[1]),
    .scan_en   (scan_en),
    .gated_clk (gclk_read)
  );

  always_ff @(posedge gclk_read) begin
    {phase_q, frequency_q}  <= tc0_rdata;
    {amplitude_q, chirp_q}  <= tc1_rdata[47:0];
    tone2_q                 <= tone1_q;
  end

  // Next state, bin and sine index
  logic [31:0] frequency_shifted;
  logic [31:0] phase_next;
  logic [31:0] frequency_next;
  logic [31:0] phase_rounded;
  logic [7:0]  bin;
  logic [9:0]  sine_index;
  logic [8:0]  offset;
  logic [8:0]  offset_complement;

  // The half-step rounding of the sine index is folded into a second adder,
  // and bit 31 is flipped after it for an odd bin.
  assign frequency_shifted = {frequency_q[24:0], 7'b0};
  assign phase_next        = phase_q + frequency_shifted;
  assign phase_rounded     = phase_q + frequency_shifted + 32'h0020_0000;
  assign frequency_next    = frequency_q + chirp_q;
  assign bin               = frequency_q[31:24] + 8'(frequency_q[23]);
  assign sine_index        = {phase_rounded[31] ^ bin[0], phase_rounded[30:22]};
  assign offset            = {1'b0, sine_index[7:0]};
  assign offset_complement = 9'd256 - offset;

  logic        gclk_stage;
  logic [63:0] write_word_q;
  logic [1:0]  quadrant_q;
  logic [8:0]  offset_q;
  logic [8:0]  offset_complement_q;
  logic [7:0]  bin_q;
  logic        enabled_q;
  logic [15:0] amplitude_stage_q;
  logic [5:0]  tone3_q;

  tgen_clock_gate u_gate_stage (
    .clk       (clk),
    .enable    (advance & valid_q[2]),
    .scan_en   (scan_en),
    .gated_clk (gclk_stage)
  );

  always_ff @(posedge gclk_stage) begin
    write_word_q        <= {phase_next, frequency_next};
    quadrant_q          <= sine_index[9:8];
    offset_q            <= offset;
    offset_complement_q <= offset_complement;
    bin_q               <= bin;
    enabled_q           <= mask_q[tone2_q];
    amplitude_stage_q   <= amplitude_q;
    tone3_q             <= tone2_q;
  end

  // --------------------------------------------------------------------------
  // Cosine and sine
  // --------------------------------------------------------------------------

  // One lookup and one multiplier serve both components: the cosine in the
  // first cycle of a tone's stage, the sine in the second. The sign of the
  // quadrant is applied to the 17-bit amplitude, beside the lookup.
  logic               cosine_turn;
  logic               complement;
  logic               negate;
  logic [8:0]         lookup_index;
  logic [14:0]        magnitude;
  logic signed [16:0] amplitude_wide;

  assign cosine_turn    = valid_q[3];
  assign complement     = quadrant_q[0] ^ cosine_turn;
  assign negate         = quadrant_q[1] ^ (quadrant_q[0] & cosine_turn);
  assign lookup_index   = complement ? offset_complement_q : offset_q;
  assign magnitude      = QUARTER_TABLE[15*lookup_index +: 15];
  assign amplitude_wide = 17'(signed'(amplitude_stage_q));

  logic               gclk_trig;
  logic [14:0]        magnitude_q;
  logic signed [16:0] amplitude_mult_q;
  logic [7:0]         bin_mult_q;
  logic               enabled_mult_q;

  tgen_clock_gate u_gate_trig (
    .clk       (clk),
    .enable    (advance & (valid_q[3] | valid_q[4])),
    .scan_en   (scan_en),
    .gated_clk (gclk_trig)
  );

  always_ff @(posedge gclk_trig) begin
    magnitude_q      <= magnitude;
    amplitude_mult_q <= negate ? -amplitude_wide : amplitude_wide;
    bin_mult_q       <= bin_q;
    enabled_mult_q   <= enabled_q;
  end

  // --------------------------------------------------------------------------
  // Amplitude product and rounding
  // --------------------------------------------------------------------------

  // The product is registered in carry-save form, and its final addition
  // shares the next cycle with the rounding to keep the Booth tree alone in
  // its cycle.
  logic [32:0] sum_row;
  logic [32:0] carry_row;
  logic [32:0] unused_product;

  tgen_booth_mult #(
    .CARRY_SAVE (1)
  ) u_mult (
    .multiplicand (amplitude_mult_q),
    .multiplier   ({1'b0, magnitude_q}),
    .product      (unused_product),
    .sum_row      (sum_row),
    .carry_row    (carry_row)
  );

  logic        gclk_mult;
  logic [32:0] sum_row_q;
  logic [32:0] carry_row_q;
  logic [32:0] rounding_sum;
  logic [15:0] rounded;
  logic [15:0] rounded_q;
  logic [7:0]  bin_round_q;
  logic        enabled_round_q;

  tgen_clock_gate u_gate_mult (
    .clk       (clk),
    .enable    (advance & (valid_q[4] | valid_q[5])),
    .scan_en   (scan_en),
    .gated_clk (gclk_mult)
  );

  // The table peaks at 32767, so the rounded product of any amplitude lies
  // within [-32767, 32767] and needs no saturation.
  assign rounding_sum = sum_row_q + carry_row_q + 33'h0_0000_4000;
  assign rounded      = rounding_sum[30:15];

  always_ff @(posedge gclk_mult) begin
    sum_row_q       <= sum_row;
    carry_row_q     <= carry_row;
    rounded_q       <= rounded;
    bin_round_q     <= bin_mult_q;
    enabled_round_q <= enabled_mult_q;
  end

  // --------------------------------------------------------------------------
  // Coefficient
  // --------------------------------------------------------------------------

  logic gclk_coef;

  tgen_clock_gate u_gate_coef (
    .clk       (clk),
    .enable    (advance & valid_q[6]),
    .scan_en   (scan_en),
    .gated_clk (gclk_coef)
  );

  always_ff @(posedge gclk_coef) begin
    coef_re  <= rounded_q;
    coef_im  <= rounded;
    coef_bin <= bin_round_q;
  end

  // Coefficient valid
  always_ff @(posedge clk)
    if (!rst_n)
      coef_valid <= 1'b0;
    else if (advance)
      coef_valid <= valid_q[6] & enabled_round_q;

  // --------------------------------------------------------------------------
  // Tone memories
  // --------------------------------------------------------------------------

  // Tone reads, write-backs and queue drains never share a cycle.
  logic        write_back;
  logic [63:0] field_mask;

  assign write_back = valid_q[3];
  assign field_mask = head_field[0] ? {32'h0, 32'hFFFF_FFFF} : {32'hFFFF_FFFF, 32'h0};

  assign tc0_enable = clearing | (advance & (read_tone | write_back | (drain & ~head_field[1])));
  assign tc0_write  = clearing | write_back | drain;
  assign tc1_enable = clearing | (advance & (read_tone | (drain & head_field[1])));
  assign tc1_write  = clearing | drain;

  // Address and data select
  always_comb begin
    tc0_addr  = write_back ? tone3_q : read_addr;
    tc0_wdata = write_word_q;
    tc0_wmask = '1;
    tc1_addr  = read_addr;
    tc1_wdata = {16'h0, head_value[15:0], head_value};
    tc1_wmask = field_mask;
    if (clearing) begin
      tc0_addr  = clear_addr;
      tc0_wdata = '0;
      tc1_addr  = clear_addr;
      tc1_wdata = '0;
      tc1_wmask = '1;
    end else if (drain) begin
      tc0_addr  = head_index;
      tc0_wdata = {head_value, head_value};
      tc0_wmask = field_mask;
      tc1_addr  = head_index;
    end
  end

endmodule
