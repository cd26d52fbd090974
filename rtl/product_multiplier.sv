module product_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] x,
  input  logic signed [12:0] y,
  output logic signed [15:0] product
);

  logic signed [15:0] x_held;
  logic signed [12:0] y_held;
  logic signed [28:0] full;

  // operands are registered so that the second cycle holds the whole multiply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_held <= '0;
      y_held <= '0;
    end else begin
      x_held <= x;
      y_held <= y;
    end
  end

  always_comb begin
    full = x_held * y_held;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= full[27:12];
    end
  end

endmodule
