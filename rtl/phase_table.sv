module phase_table (
  input  logic [23:0] phase,
  input  logic        sine,
  output logic signed [12:0] value
);

  logic [7:0] index;
  logic [1:0] quadrant;
  logic [5:0] offset;
  logic [6:0] entry;
  logic [11:0] magnitude;

  // nearest of 256 phases, and a sine is the cosine a quarter cycle earlier
  always_comb begin
    index = 8'((phase + 24'h00_8000) >> 16);
    quadrant = index[7:6] - 2'(sine);
    offset = index[5:0];
    entry = quadrant[0] ? {1'b0, offset} : 7'd64 - {1'b0, offset};
    magnitude = quarter_sine(entry);
    value = quadrant[1] ^ quadrant[0] ? -signed'({1'b0, magnitude}) : signed'({1'b0, magnitude});
  end

  // round(4095 sin(pi j / 128))
  function automatic logic [11:0] quarter_sine(logic [6:0] j);
    case (j)
      7'd0: return 12'd0;
      7'd1: return 12'd100;
      7'd2: return 12'd201;
      7'd3: return 12'd301;
      7'd4: return 12'd401;
      7'd5: return 12'd501;
      7'd6: return 12'd601;
      7'd7: return 12'd700;
      7'd8: return 12'd799;
      7'd9: return 12'd897;
      7'd10: return 12'd995;
      7'd11: return 12'd1092;
      7'd12: return 12'd1189;
      7'd13: return 12'd1285;
      7'd14: return 12'd1380;
      7'd15: return 12'd1474;
      7'd16: return 12'd1567;
      7'd17: return 12'd1659;
      7'd18: return 12'd1751;
      7'd19: return 12'd1841;
      7'd20: return 12'd1930;
      7'd21: return 12'd2018;
      7'd22: return 12'd2105;
      7'd23: return 12'd2191;
      7'd24: return 12'd2275;
      7'd25: return 12'd2358;
      7'd26: return 12'd2439;
      7'd27: return 12'd2519;
      7'd28: return 12'd2598;
      7'd29: return 12'd2675;
      7'd30: return 12'd2750;
      7'd31: return 12'd2824;
      7'd32: return 12'd2896;
      7'd33: return 12'd2966;
      7'd34: return 12'd3034;
      7'd35: return 12'd3101;
      7'd36: return 12'd3165;
      7'd37: return 12'd3228;
      7'd38: return 12'd3289;
      7'd39: return 12'd3348;
      7'd40: return 12'd3405;
      7'd41: return 12'd3460;
      7'd42: return 12'd3512;
      7'd43: return 12'd3563;
      7'd44: return 12'd3611;
      7'd45: return 12'd3658;
      7'd46: return 12'd3702;
      7'd47: return 12'd3744;
      7'd48: return 12'd3783;
      7'd49: return 12'd3821;
      7'd50: return 12'd3856;
      7'd51: return 12'd3888;
      7'd52: return 12'd3919;
      7'd53: return 12'd3947;
      7'd54: return 12'd3972;
      7'd55: return 12'd3996;
      7'd56: return 12'd4016;
      7'd57: return 12'd4035;
      7'd58: return 12'd4051;
      7'd59: return 12'd4064;
      7'd60: return 12'd4075;
      7'd61: return 12'd4084;
      7'd62: return 12'd4090;
      7'd63: return 12'd4094;
      7'd64: return 12'd4095;
      default: return 12'd0;
    endcase
  endfunction

endmodule
