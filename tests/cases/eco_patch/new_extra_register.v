// Patch derivation case: a register that the release netlist lacks
module block(clk, rst_n, a, b, y, z);
  input clk;
  input rst_n;
  input a;
  input b;
  output y;
  output z;
  wire q1;
  wire q2;
  wire m1;
  wire m2;
  wire m3;
  wire m4;
  sg13g2_dfrbpq_1 r1 (.Q(q1), .CLK(clk), .D(a), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 r2 (.Q(q2), .CLK(clk), .D(b), .RESET_B(rst_n));
  sg13g2_xor2_1 h1 (.X(m1), .A(q1), .B(q2));
  sg13g2_inv_1 h2 (.Y(m2), .A(q1));
  sg13g2_inv_1 h3 (.Y(m3), .A(q2));
  sg13g2_nor2_1 h4 (.Y(m4), .A(m2), .B(m3));
  sg13g2_dfrbpq_1 r3 (.Q(y), .CLK(clk), .D(m1), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 r4 (.Q(z), .CLK(clk), .D(m4), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 r5 (.Q(), .CLK(clk), .D(m4), .RESET_B(rst_n));
endmodule
