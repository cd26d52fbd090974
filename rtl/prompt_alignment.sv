module prompt_alignment (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] average,
  input  logic [39:0] sums,
  output logic        negate
);

  logic signed [5:0] sum_i;
  logic signed [5:0] sum_q;
  logic signed [5:0] average_i;
  logic signed [5:0] average_q;
  logic signed [11:0] product_i;
  logic signed [11:0] product_q;
  logic signed [12:0] dot;

  // Both pairs are taken at 128 sum units and limited to 6 bits. The limits, the products and
  // the sign take a cycle each, because the merge engine sits among the history memories and its
  // placed cells are slow.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
      average_i <= '0;
      average_q <= '0;
      product_i <= '0;
      product_q <= '0;
      negate <= 1'b0;
    end else begin
      sum_i <= limit6(13'(sums[19:7]));
      sum_q <= limit6(13'(sums[39:27]));
      average_i <= limit6(13'(average[23:11]));
      average_q <= limit6(13'(average[47:35]));
      product_i <= sum_i * average_i;
      product_q <= sum_q * average_q;
      negate <= dot[12];
    end
  end

  assign dot = 13'(product_i) + 13'(product_q);

  function automatic logic signed [5:0] limit6(logic signed [12:0] value);
    if (value > 13'sd31) begin
      return 6'sd31;
    end
    if (value < -13'sd32) begin
      return -6'sd32;
    end
    return value[5:0];
  endfunction

endmodule
