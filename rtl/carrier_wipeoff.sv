module carrier_wipeoff (
  input  logic              enable,
  input  logic [3:0]        sample,
  input  logic [2:0]        octant,
  output logic signed [3:0] half_i,
  output logic signed [3:0] half_q
);

  logic signed [4:0] in_phase;
  logic signed [4:0] quadrature;
  logic cosine_double;
  logic cosine_negative;
  logic sine_negative;

  function automatic logic signed [4:0] scale(
    input logic signed [4:0] value,
    input logic              double,
    input logic              negative
  );
    logic signed [4:0] scaled;
    scaled = double ? value <<< 1 : value;
    return negative ? -scaled : scaled;
  endfunction

  // sample bits are I sign, I magnitude, Q sign, Q magnitude
  assign in_phase = sample[3] ? (sample[2] ? -5'sd3 : -5'sd1) : (sample[2] ? 5'sd3 : 5'sd1);
  assign quadrature = sample[1] ? (sample[0] ? -5'sd3 : -5'sd1) : (sample[0] ? 5'sd3 : 5'sd1);

  // cosine is 2 in magnitude in octants 0, 3, 4 and 7, and sine in the others
  assign cosine_double = octant[0] == octant[1];
  assign cosine_negative = octant[2] != octant[1];
  assign sine_negative = octant[2];

  // multiply by cos - j sin and keep (x - 1) / 2 of each result x
  // x = a + b with a even and b odd, so (x - 1) / 2 = a / 2 + floor(b / 2)
  assign half_i = enable ? 4'((scale(in_phase, cosine_double, cosine_negative) >>> 1) + (scale(quadrature, !cosine_double, sine_negative) >>> 1)) : 4'd0;
  assign half_q = enable ? 4'((scale(quadrature, cosine_double, cosine_negative) >>> 1) + (scale(in_phase, !cosine_double, !sine_negative) >>> 1)) : 4'd0;

endmodule
