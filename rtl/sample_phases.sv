module sample_phases #(
  parameter int WIDTH = 32
) (
  input  logic [31:0]            base,
  input  logic [31:0]            step,
  output logic [8:0][WIDTH-1:0]  phases
);

  logic [WIDTH-1:0] base_wide;
  logic [WIDTH-1:0] step_1;
  logic [WIDTH-1:0] step_2;
  logic [WIDTH-1:0] step_4;
  logic [WIDTH-1:0] step_8;

  // odd multiples go through one carry-save stage, so that every sum is a
  // single carry-propagate adder deep
  function automatic logic [WIDTH-1:0] add_three(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c,
    input logic             carry_in
  );
    logic [WIDTH-1:0] partial;
    logic [WIDTH-2:0] majority;
    partial = a ^ b ^ c;
    majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
    return partial + {majority, carry_in};
  endfunction

  assign base_wide = WIDTH'(base);
  assign step_1 = WIDTH'(step);
  assign step_2 = WIDTH'({step, 1'b0});
  assign step_4 = WIDTH'({step, 2'b0});
  assign step_8 = WIDTH'({step, 3'b0});

  assign phases[0] = base_wide;
  assign phases[1] = base_wide + step_1;
  assign phases[2] = base_wide + step_2;
  assign phases[3] = add_three(base_wide, step_2, step_1, 1'b0);
  assign phases[4] = base_wide + step_4;
  assign phases[5] = add_three(base_wide, step_4, step_1, 1'b0);
  assign phases[6] = add_three(base_wide, step_4, step_2, 1'b0);
  assign phases[7] = add_three(base_wide, step_8, ~step_1, 1'b1);
  assign phases[8] = base_wide + step_8;

endmodule
