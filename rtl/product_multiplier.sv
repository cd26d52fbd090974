module product_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] x,
  input  logic signed [12:0] y,
  output logic signed [15:0] product
);

  localparam int ROWS = 7;
  localparam int WIDTH = 28;

  logic [13:0] y_extended;
  logic [WIDTH - 1:0] row [ROWS + 1];
  logic [WIDTH - 1:0] sum [4];
  logic [WIDTH - 1:0] carry [4];
  logic [WIDTH - 1:0] first_sum;
  logic [WIDTH - 1:0] first_carry;
  logic [WIDTH - 1:0] second_sum;
  logic [WIDTH - 1:0] second_carry;
  logic [WIDTH - 1:0] row_sum;
  logic [WIDTH - 1:1] row_carry;
  logic [WIDTH - 1:0] full;

  // radix-4 recoding of y, one row of x times -2 to 2 for every two bits
  // A negative row is the inverse of the multiple, and the carry-ins that complete the negations
  // form the eighth row.
  always_comb begin
    y_extended = {y[12], y};
    row[ROWS] = '0;
    for (int i = 0; i < ROWS; i++) begin
      logic high;
      logic middle;
      logic low;
      logic single;
      logic double;
      logic negate;
      logic [17:0] multiple;
      high = y_extended[2 * i + 1];
      middle = y_extended[2 * i];
      low = i == 0 ? 1'b0 : y_extended[2 * i - 1];
      single = middle ^ low;
      double = (high & !middle & !low) | (!high & middle & low);
      negate = high & !(middle & low);
      multiple = single ? 18'(x) : (double ? {x[15], x, 1'b0} : 18'd0);
      row[i] = WIDTH'(signed'(negate ? ~multiple : multiple)) << (2 * i);
      row[ROWS][2 * i] = negate;
    end
  end

  // carry-save tree, eight rows to two
  always_comb begin
    {sum[0], carry[0]} = compress(row[0], row[1], row[2]);
    {sum[1], carry[1]} = compress(row[3], row[4], row[5]);
    {first_sum, first_carry} = compress(sum[0], carry[0], sum[1]);
    {second_sum, second_carry} = compress(carry[1], row[6], row[7]);
    {sum[2], carry[2]} = compress(first_sum, first_carry, second_sum);
    {sum[3], carry[3]} = compress(sum[2], carry[2], second_carry);
  end

  // the two rows are added in the second cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_sum <= '0;
      row_carry <= '0;
    end else begin
      row_sum <= sum[3];
      row_carry <= carry[3][WIDTH - 1:1];
    end
  end

  always_comb begin
    full = row_sum + {row_carry, 1'b0};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= full[27:12];
    end
  end

  function automatic logic [2 * WIDTH - 1:0] compress(logic [WIDTH - 1:0] a, logic [WIDTH - 1:0] b,
                                                      logic [WIDTH - 1:0] c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

endmodule
