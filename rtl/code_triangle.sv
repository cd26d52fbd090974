module code_triangle (
  input  logic signed [15:0] tap_delay,
  input  logic signed [15:0] path_delay,
  output logic        [11:0] weight,
  output logic               in_range,
  output logic               negative
);

  logic signed [16:0] offset;
  logic        [16:0] magnitude;

  always_comb begin
    offset = 17'(tap_delay) - 17'(path_delay);
    magnitude = offset[16] ? 17'(-offset) : 17'(offset);
    in_range = magnitude[16:12] == 5'd0;
    negative = offset[16];
    weight = in_range ? ~magnitude[11:0] : 12'd0;
  end

endmodule
