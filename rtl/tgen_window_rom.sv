// ============================================================================
// tgen_window_rom.sv
// Sine window, first half
// ============================================================================

// Entry m holds w[m] = round(32768 sin(pi (m + 0.5) / 256)) for m = 0 .. 127,
// where round(x) = floor(x + 0.5). The second half mirrors the first,
// w[255 - m] = w[m].

module tgen_window_rom (
  input  logic [6:0]  index,
  output logic [15:0] value
);

  always_comb begin
    case (index)
      7'd0   : value =   16'd201;
      7'd1   : value =   16'd603;
      7'd2   : value =  16'd1005;
      7'd3   : value =  16'd1407;
      7'd4   : value =  16'd1809;
      7'd5   : value =  16'd2210;
      7'd6   : value =  16'd2611;
      7'd7   : value =  16'd3012;
      7'd8   : value =  16'd3412;
      7'd9   : value =  16'd3812;
      7'd10  : value =  16'd4211;
      7'd11  : value =  16'd4609;
      7'd12  : value =  16'd5007;
      7'd13  : value =  16'd5404;
      7'd14  : value =  16'd5800;
      7'd15  : value =  16'd6195;
      7'd16  : value =  16'd6590;
      7'd17  : value =  16'd6983;
      7'd18  : value =  16'd7376;
      7'd19  : value =  16'd7767;
      7'd20  : value =  16'd8157;
      7'd21  : value =  16'd8546;
      7'd22  : value =  16'd8933;
      7'd23  : value =  16'd9319;
      7'd24  : value =  16'd9704;
      7'd25  : value = 16'd10088;
      7'd26  : value = 16'd10469;
      7'd27  : value = 16'd10850;
      7'd28  : value = 16'd11228;
      7'd29  : value = 16'd11605;
      7'd30  : value = 16'd11980;
      7'd31  : value = 16'd12354;
      7'd32  : value = 16'd12725;
      7'd33  : value = 16'd13095;
      7'd34  : value = 16'd13463;
      7'd35  : value = 16'd13828;
      7'd36  : value = 16'd14192;
      7'd37  : value = 16'd14553;
      7'd38  : value = 16'd14912;
      7'd39  : value = 16'd15269;
      7'd40  : value = 16'd15624;
      7'd41  : value = 16'd15976;
      7'd42  : value = 16'd16326;
      7'd43  : value = 16'd16673;
      7'd44  : value = 16'd17018;
      7'd45  : value = 16'd17361;
      7'd46  : value = 16'd17700;
      7'd47  : value = 16'd18037;
      7'd48  : value = 16'd18372;
      7'd49  : value = 16'd18703;
      7'd50  : value = 16'd19032;
      7'd51  : value = 16'd19358;
      7'd52  : value = 16'd19681;
      7'd53  : value = 16'd20001;
      7'd54  : value = 16'd20318;
      7'd55  : value = 16'd20632;
      7'd56  : value = 16'd20943;
      7'd57  : value = 16'd21251;
      7'd58  : value = 16'd21555;
      7'd59  : value = 16'd21856;
      7'd60  : value = 16'd22154;
      7'd61  : value = 16'd22449;
      7'd62  : value = 16'd22740;
      7'd63  : value = 16'd23028;
      7'd64  : value = 16'd23312;
      7'd65  : value = 16'd23593;
      7'd66  : value = 16'd23870;
      7'd67  : value = 16'd24144;
      7'd68  : value = 16'd24414;
      7'd69  : value = 16'd24680;
      7'd70  : value = 16'd24943;
      7'd71  : value = 16'd25202;
      7'd72  : value = 16'd25457;
      7'd73  : value = 16'd25708;
      7'd74  : value = 16'd25956;
      7'd75  : value = 16'd26199;
      7'd76  : value = 16'd26439;
      7'd77  : value = 16'd26674;
      7'd78  : value = 16'd26906;
      7'd79  : value = 16'd27133;
      7'd80  : value = 16'd27357;
      7'd81  : value = 16'd27576;
      7'd82  : value = 16'd27791;
      7'd83  : value = 16'd28002;
      7'd84  : value = 16'd28209;
      7'd85  : value = 16'd28411;
      7'd86  : value = 16'd28610;
      7'd87  : value = 16'd28803;
      7'd88  : value = 16'd28993;
      7'd89  : value = 16'd29178;
      7'd90  : value = 16'd29359;
      7'd91  : value = 16'd29535;
      7'd92  : value = 16'd29707;
      7'd93  : value = 16'd29875;
      7'd94  : value = 16'd30038;
      7'd95  : value = 16'd30196;
      7'd96  : value = 16'd30350;
      7'd97  : value = 16'd30499;
      7'd98  : value = 16'd30644;
      7'd99  : value = 16'd30784;
      7'd100 : value = 16'd30920;
      7'd101 : value = 16'd31050;
      7'd102 : value = 16'd31177;
      7'd103 : value = 16'd31298;
      7'd104 : value = 16'd31415;
      7'd105 : value = 16'd31527;
      7'd106 : value = 16'd31634;
      7'd107 : value = 16'd31737;
      7'd108 : value = 16'd31834;
      7'd109 : value = 16'd31927;
      7'd110 : value = 16'd32015;
      7'd111 : value = 16'd32099;
      7'd112 : value = 16'd32177;
      7'd113 : value = 16'd32251;
      7'd114 : value = 16'd32319;
      7'd115 : value = 16'd32383;
      7'd116 : value = 16'd32442;
      7'd117 : value = 16'd32496;
      7'd118 : value = 16'd32546;
      7'd119 : value = 16'd32590;
      7'd120 : value = 16'd32629;
      7'd121 : value = 16'd32664;
      7'd122 : value = 16'd32693;
      7'd123 : value = 16'd32718;
      7'd124 : value = 16'd32738;
      7'd125 : value = 16'd32753;
      7'd126 : value = 16'd32762;
      7'd127 : value = 16'd32767;
    endcase
  end

endmodule
