module clean_netlist (
  input  wire clk,
  input  wire d,
  output wire q
);

  wire d_buffered;

  // sg13g2_buf_1 is barred, so the input takes the drive-2 buffer
  sg13g2_buf_2 u_input_buffer (
    .A(d),
    .X(d_buffered)
  );

  sg13g2_dfrbpq_1 u_register (
    .CLK(clk),
    .D(d_buffered),
    .RESET_B(1'b1),
    .Q(q)
  );

endmodule
