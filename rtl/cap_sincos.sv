// Sine and cosine of the NCO phase from a quarter-wave table

module cap_sincos (
  input  logic        [8:0]  phase,
  input  logic               cosine,
  output logic signed [11:0] value
);

  logic [8:0]  angle;
  logic [6:0]  index;
  logic [10:0] magnitude;

  assign angle = cosine ? phase + 9'd128 : phase;
  assign index = angle[7] ? ~angle[6:0] : angle[6:0];

  // round(2047 * sin(2 pi (index + 0.5) / 512)). The half-step offset makes the
  // quadrant mirror exact and only adds a constant phase of 0.35 degrees.
  always_comb
    case (index)
      7'd0: magnitude = 11'd13;
      7'd1: magnitude = 11'd38;
      7'd2: magnitude = 11'd63;
      7'd3: magnitude = 11'd88;
      7'd4: magnitude = 11'd113;
      7'd5: magnitude = 11'd138;
      7'd6: magnitude = 11'd163;
      7'd7: magnitude = 11'd188;
      7'd8: magnitude = 11'd213;
      7'd9: magnitude = 11'd238;
      7'd10: magnitude = 11'd263;
      7'd11: magnitude = 11'd288;
      7'd12: magnitude = 11'd313;
      7'd13: magnitude = 11'd338;
      7'd14: magnitude = 11'd362;
      7'd15: magnitude = 11'd387;
      7'd16: magnitude = 11'd412;
      7'd17: magnitude = 11'd436;
      7'd18: magnitude = 11'd461;
      7'd19: magnitude = 11'd485;
      7'd20: magnitude = 11'd510;
      7'd21: magnitude = 11'd534;
      7'd22: magnitude = 11'd558;
      7'd23: magnitude = 11'd582;
      7'd24: magnitude = 11'd606;
      7'd25: magnitude = 11'd630;
      7'd26: magnitude = 11'd654;
      7'd27: magnitude = 11'd678;
      7'd28: magnitude = 11'd701;
      7'd29: magnitude = 11'd725;
      7'd30: magnitude = 11'd748;
      7'd31: magnitude = 11'd772;
      7'd32: magnitude = 11'd795;
      7'd33: magnitude = 11'd818;
      7'd34: magnitude = 11'd841;
      7'd35: magnitude = 11'd864;
      7'd36: magnitude = 11'd887;
      7'd37: magnitude = 11'd909;
      7'd38: magnitude = 11'd932;
      7'd39: magnitude = 11'd954;
      7'd40: magnitude = 11'd976;
      7'd41: magnitude = 11'd998;
      7'd42: magnitude = 11'd1020;
      7'd43: magnitude = 11'd1042;
      7'd44: magnitude = 11'd1063;
      7'd45: magnitude = 11'd1085;
      7'd46: magnitude = 11'd1106;
      7'd47: magnitude = 11'd1127;
      7'd48: magnitude = 11'd1148;
      7'd49: magnitude = 11'd1168;
      7'd50: magnitude = 11'd1189;
      7'd51: magnitude = 11'd1209;
      7'd52: magnitude = 11'd1229;
      7'd53: magnitude = 11'd1249;
      7'd54: magnitude = 11'd1269;
      7'd55: magnitude = 11'd1289;
      7'd56: magnitude = 11'd1308;
      7'd57: magnitude = 11'd1328;
      7'd58: magnitude = 11'd1347;
      7'd59: magnitude = 11'd1365;
      7'd60: magnitude = 11'd1384;
      7'd61: magnitude = 11'd1402;
      7'd62: magnitude = 11'd1421;
      7'd63: magnitude = 11'd1439;
      7'd64: magnitude = 11'd1456;
      7'd65: magnitude = 11'd1474;
      7'd66: magnitude = 11'd1491;
      7'd67: magnitude = 11'd1508;
      7'd68: magnitude = 11'd1525;
      7'd69: magnitude = 11'd1542;
      7'd70: magnitude = 11'd1558;
      7'd71: magnitude = 11'd1574;
      7'd72: magnitude = 11'd1590;
      7'd73: magnitude = 11'd1606;
      7'd74: magnitude = 11'd1621;
      7'd75: magnitude = 11'd1637;
      7'd76: magnitude = 11'd1652;
      7'd77: magnitude = 11'd1666;
      7'd78: magnitude = 11'd1681;
      7'd79: magnitude = 11'd1695;
      7'd80: magnitude = 11'd1709;
      7'd81: magnitude = 11'd1723;
      7'd82: magnitude = 11'd1736;
      7'd83: magnitude = 11'd1749;
      7'd84: magnitude = 11'd1762;
      7'd85: magnitude = 11'd1775;
      7'd86: magnitude = 11'd1787;
      7'd87: magnitude = 11'd1799;
      7'd88: magnitude = 11'd1811;
      7'd89: magnitude = 11'd1823;
      7'd90: magnitude = 11'd1834;
      7'd91: magnitude = 11'd1845;
      7'd92: magnitude = 11'd1856;
      7'd93: magnitude = 11'd1866;
      7'd94: magnitude = 11'd1876;
      7'd95: magnitude = 11'd1886;
      7'd96: magnitude = 11'd1896;
      7'd97: magnitude = 11'd1905;
      7'd98: magnitude = 11'd1914;
      7'd99: magnitude = 11'd1923;
      7'd100: magnitude = 11'd1932;
      7'd101: magnitude = 11'd1940;
      7'd102: magnitude = 11'd1948;
      7'd103: magnitude = 11'd1955;
      7'd104: magnitude = 11'd1962;
      7'd105: magnitude = 11'd1969;
      7'd106: magnitude = 11'd1976;
      7'd107: magnitude = 11'd1983;
      7'd108: magnitude = 11'd1989;
      7'd109: magnitude = 11'd1994;
      7'd110: magnitude = 11'd2000;
      7'd111: magnitude = 11'd2005;
      7'd112: magnitude = 11'd2010;
      7'd113: magnitude = 11'd2015;
      7'd114: magnitude = 11'd2019;
      7'd115: magnitude = 11'd2023;
      7'd116: magnitude = 11'd2027;
      7'd117: magnitude = 11'd2030;
      7'd118: magnitude = 11'd2033;
      7'd119: magnitude = 11'd2036;
      7'd120: magnitude = 11'd2038;
      7'd121: magnitude = 11'd2040;
      7'd122: magnitude = 11'd2042;
      7'd123: magnitude = 11'd2044;
      7'd124: magnitude = 11'd2045;
      7'd125: magnitude = 11'd2046;
      7'd126: magnitude = 11'd2047;
      default: magnitude = 11'd2047;
    endcase

  assign value = angle[8] ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});

endmodule
