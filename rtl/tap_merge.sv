module tap_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        valid_in,
  input  logic        first,
  input  logic        negate,
  input  logic [47:0] average_in,
  input  logic [39:0] sums_in,
  output logic        valid_out,
  output logic [47:0] average_out
);

  logic [23:0] merged_i;
  logic [23:0] merged_q;
  logic        average_clk;

  always_comb begin
    merged_i = merge(first, negate, average_in[23:0], sums_in[19:0]);
    merged_q = merge(first, negate, average_in[47:24], sums_in[39:20]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= valid_in;
    end
  end

  // the merged word is read only with valid_out
  clock_gate u_average_gate (
    .clk(clk),
    .enable(valid_in),
    .scan_en(scan_en),
    .gated_clk(average_clk)
  );

  always_ff @(posedge average_clk or negedge rst_n) begin
    if (!rst_n) begin
      average_out <= '0;
    end else begin
      average_out <= {merged_q, merged_i};
    end
  end

  // The average is added in before the shift, as y + fl(x - y, 2) = fl(4 y - y + x, 2), so that
  // synthesis builds one sum with a single carry chain. The result lies between the old average
  // and the new dump, so 24 bits hold it.
  function automatic logic [23:0] merge(logic initialize, logic invert, logic signed [23:0] average,
                                        logic signed [19:0] sum);
    localparam int SHIFT = estimator_pkg::AVERAGE_SHIFT;
    logic signed [SHIFT+26:0] scaled;
    logic signed [SHIFT+26:0] weighted;
    logic signed [SHIFT+26:0] total;
    scaled = {{(SHIFT + 7){sum[19]}}, sum, 4'd0};
    weighted = ((SHIFT + 27)'(average) <<< SHIFT) - (SHIFT + 27)'(average);
    if (initialize) begin
      return scaled[23:0];
    end
    if (invert) begin
      total = weighted - scaled;
    end else begin
      total = weighted + scaled;
    end
    return total[SHIFT +: 24];
  endfunction

endmodule
