module product_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] x,
  input  logic signed [12:0] y,
  output logic signed [15:0] product
);

  logic signed [22:0] partial_low;
  logic signed [21:0] partial_high;
  logic signed [28:0] full;

  // split y so that each cycle holds a 16 x 7 multiply or an add
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_low <= '0;
      partial_high <= '0;
    end else begin
      partial_low <= x * signed'({1'b0, y[6:0]});
      partial_high <= x * signed'(y[12:7]);
    end
  end

  always_comb begin
    full = (29'(partial_high) <<< 7) + 29'(partial_low);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= full[27:12];
    end
  end

endmodule
