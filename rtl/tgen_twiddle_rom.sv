// ============================================================================
// tgen_twiddle_rom.sv
// IFFT twiddle table, cosine and sine
// ============================================================================

// Entry t holds {C[t], S[t]} with C[t] = round(32768 cos(2 pi t / 256)) and
// S[t] = round(32768 sin(2 pi t / 256)), where round(x) = floor(x + 0.5) and
// every entry is limited to 32767, which changes C[0] alone.

module tgen_twiddle_rom (
  input  logic [6:0]  index,
  output logic [15:0] cosine,
  output logic [15:0] sine
);

  logic [31:0] value;

  always_comb begin
    case (index)
      7'd0   : value = { 16'sd32767,      16'sd0};
      7'd1   : value = { 16'sd32758,    16'sd804};
      7'd2   : value = { 16'sd32729,   16'sd1608};
      7'd3   : value = { 16'sd32679,   16'sd2411};
      7'd4   : value = { 16'sd32610,   16'sd3212};
      7'd5   : value = { 16'sd32522,   16'sd4011};
      7'd6   : value = { 16'sd32413,   16'sd4808};
      7'd7   : value = { 16'sd32286,   16'sd5602};
      7'd8   : value = { 16'sd32138,   16'sd6393};
      7'd9   : value = { 16'sd31972,   16'sd7180};
      7'd10  : value = { 16'sd31786,   16'sd7962};
      7'd11  : value = { 16'sd31581,   16'sd8740};
      7'd12  : value = { 16'sd31357,   16'sd9512};
      7'd13  : value = { 16'sd31114,  16'sd10279};
      7'd14  : value = { 16'sd30853,  16'sd11039};
      7'd15  : value = { 16'sd30572,  16'sd11793};
      7'd16  : value = { 16'sd30274,  16'sd12540};
      7'd17  : value = { 16'sd29957,  16'sd13279};
      7'd18  : value = { 16'sd29622,  16'sd14010};
      7'd19  : value = { 16'sd29269,  16'sd14733};
      7'd20  : value = { 16'sd28899,  16'sd15447};
      7'd21  : value = { 16'sd28511,  16'sd16151};
      7'd22  : value = { 16'sd28106,  16'sd16846};
      7'd23  : value = { 16'sd27684,  16'sd17531};
      7'd24  : value = { 16'sd27246,  16'sd18205};
      7'd25  : value = { 16'sd26791,  16'sd18868};
      7'd26  : value = { 16'sd26320,  16'sd19520};
      7'd27  : value = { 16'sd25833,  16'sd20160};
      7'd28  : value = { 16'sd25330,  16'sd20788};
      7'd29  : value = { 16'sd24812,  16'sd21403};
      7'd30  : value = { 16'sd24279,  16'sd22006};
      7'd31  : value = { 16'sd23732,  16'sd22595};
      7'd32  : value = { 16'sd23170,  16'sd23170};
      7'd33  : value = { 16'sd22595,  16'sd23732};
      7'd34  : value = { 16'sd22006,  16'sd24279};
      7'd35  : value = { 16'sd21403,  16'sd24812};
      7'd36  : value = { 16'sd20788,  16'sd25330};
      7'd37  : value = { 16'sd20160,  16'sd25833};
      7'd38  : value = { 16'sd19520,  16'sd26320};
      7'd39  : value = { 16'sd18868,  16'sd26791};
      7'd40  : value = { 16'sd18205,  16'sd27246};
      7'd41  : value = { 16'sd17531,  16'sd27684};
      7'd42  : value = { 16'sd16846,  16'sd28106};
      7'd43  : value = { 16'sd16151,  16'sd28511};
      7'd44  : value = { 16'sd15447,  16'sd28899};
      7'd45  : value = { 16'sd14733,  16'sd29269};
      7'd46  : value = { 16'sd14010,  16'sd29622};
      7'd47  : value = { 16'sd13279,  16'sd29957};
      7'd48  : value = { 16'sd12540,  16'sd30274};
      7'd49  : value = { 16'sd11793,  16'sd30572};
      7'd50  : value = { 16'sd11039,  16'sd30853};
      7'd51  : value = { 16'sd10279,  16'sd31114};
      7'd52  : value = {  16'sd9512,  16'sd31357};
      7'd53  : value = {  16'sd8740,  16'sd31581};
      7'd54  : value = {  16'sd7962,  16'sd31786};
      7'd55  : value = {  16'sd7180,  16'sd31972};
      7'd56  : value = {  16'sd6393,  16'sd32138};
      7'd57  : value = {  16'sd5602,  16'sd32286};
      7'd58  : value = {  16'sd4808,  16'sd32413};
      7'd59  : value = {  16'sd4011,  16'sd32522};
      7'd60  : value = {  16'sd3212,  16'sd32610};
      7'd61  : value = {  16'sd2411,  16'sd32679};
      7'd62  : value = {  16'sd1608,  16'sd32729};
      7'd63  : value = {   16'sd804,  16'sd32758};
      7'd64  : value = {     16'sd0,  16'sd32767};
      7'd65  : value = {  -16'sd804,  16'sd32758};
      7'd66  : value = { -16'sd1608,  16'sd32729};
      7'd67  : value = { -16'sd2411,  16'sd32679};
      7'd68  : value = { -16'sd3212,  16'sd32610};
      7'd69  : value = { -16'sd4011,  16'sd32522};
      7'd70  : value = { -16'sd4808,  16'sd32413};
      7'd71  : value = { -16'sd5602,  16'sd32286};
      7'd72  : value = { -16'sd6393,  16'sd32138};
      7'd73  : value = { -16'sd7180,  16'sd31972};
      7'd74  : value = { -16'sd7962,  16'sd31786};
      7'd75  : value = { -16'sd8740,  16'sd31581};
      7'd76  : value = { -16'sd9512,  16'sd31357};
      7'd77  : value = {-16'sd10279,  16'sd31114};
      7'd78  : value = {-16'sd11039,  16'sd30853};
      7'd79  : value = {-16'sd11793,  16'sd30572};
      7'd80  : value = {-16'sd12540,  16'sd30274};
      7'd81  : value = {-16'sd13279,  16'sd29957};
      7'd82  : value = {-16'sd14010,  16'sd29622};
      7'd83  : value = {-16'sd14733,  16'sd29269};
      7'd84  : value = {-16'sd15447,  16'sd28899};
      7'd85  : value = {-16'sd16151,  16'sd28511};
      7'd86  : value = {-16'sd16846,  16'sd28106};
      7'd87  : value = {-16'sd17531,  16'sd27684};
      7'd88  : value = {-16'sd18205,  16'sd27246};
      7'd89  : value = {-16'sd18868,  16'sd26791};
      7'd90  : value = {-16'sd19520,  16'sd26320};
      7'd91  : value = {-16'sd20160,  16'sd25833};
      7'd92  : value = {-16'sd20788,  16'sd25330};
      7'd93  : value = {-16'sd21403,  16'sd24812};
      7'd94  : value = {-16'sd22006,  16'sd24279};
      7'd95  : value = {-16'sd22595,  16'sd23732};
      7'd96  : value = {-16'sd23170,  16'sd23170};
      7'd97  : value = {-16'sd23732,  16'sd22595};
      7'd98  : value = {-16'sd24279,  16'sd22006};
      7'd99  : value = {-16'sd24812,  16'sd21403};
      7'd100 : value = {-16'sd25330,  16'sd20788};
      7'd101 : value = {-16'sd25833,  16'sd20160};
      7'd102 : value = {-16'sd26320,  16'sd19520};
      7'd103 : value = {-16'sd26791,  16'sd18868};
      7'd104 : value = {-16'sd27246,  16'sd18205};
      7'd105 : value = {-16'sd27684,  16'sd17531};
      7'd106 : value = {-16'sd28106,  16'sd16846};
      7'd107 : value = {-16'sd28511,  16'sd16151};
      7'd108 : value = {-16'sd28899,  16'sd15447};
      7'd109 : value = {-16'sd29269,  16'sd14733};
      7'd110 : value = {-16'sd29622,  16'sd14010};
      7'd111 : value = {-16'sd29957,  16'sd13279};
      7'd112 : value = {-16'sd30274,  16'sd12540};
      7'd113 : value = {-16'sd30572,  16'sd11793};
      7'd114 : value = {-16'sd30853,  16'sd11039};
      7'd115 : value = {-16'sd31114,  16'sd10279};
      7'd116 : value = {-16'sd31357,   16'sd9512};
      7'd117 : value = {-16'sd31581,   16'sd8740};
      7'd118 : value = {-16'sd31786,   16'sd7962};
      7'd119 : value = {-16'sd31972,   16'sd7180};
      7'd120 : value = {-16'sd32138,   16'sd6393};
      7'd121 : value = {-16'sd32286,   16'sd5602};
      7'd122 : value = {-16'sd32413,   16'sd4808};
      7'd123 : value = {-16'sd32522,   16'sd4011};
      7'd124 : value = {-16'sd32610,   16'sd3212};
      7'd125 : value = {-16'sd32679,   16'sd2411};
      7'd126 : value = {-16'sd32729,   16'sd1608};
      7'd127 : value = {-16'sd32758,    16'sd804};
    endcase
  end

  assign cosine = value[31:16];
  assign sine   = value[15:0];

endmodule
