module code_triangle (
  input  logic signed [15:0] tap_delay,
  input  logic signed [15:0] path_delay,
  output logic        [11:0] weight,
  output logic               in_range,
  output logic               negative
);

  logic signed [16:0] offset;
  logic signed [16:0] offset_less;

  // x and x - 1 are formed side by side, so that no negation follows the subtraction
  // Below zero, 4095 - |x| is the low part of x - 1.
  always_comb begin
    offset = 17'(tap_delay) - 17'(path_delay);
    offset_less = 17'(tap_delay) + ~17'(path_delay);
    negative = offset[16];
    if (negative) begin
      in_range = offset_less[16:12] == 5'h1F;
      weight = in_range ? offset_less[11:0] : 12'd0;
    end else begin
      in_range = offset[16:12] == 5'd0;
      weight = in_range ? ~offset[11:0] : 12'd0;
    end
  end

endmodule
