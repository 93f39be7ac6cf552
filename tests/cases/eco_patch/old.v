// Patch derivation case: release netlist of a small block
module block(clk, rst_n, a, b, y, z);
  input clk;
  input rst_n;
  input a;
  input b;
  output y;
  output z;
  wire q1;
  wire q2;
  wire n1;
  wire n2;
  sg13g2_dfrbpq_1 r1 (.Q(q1), .CLK(clk), .D(a), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 r2 (.Q(q2), .CLK(clk), .D(b), .RESET_B(rst_n));
  sg13g2_and2_1 g1 (.X(n1), .A(q1), .B(q2));
  sg13g2_and2_1 g2 (.X(n2), .A(q2), .B(q1));
  sg13g2_dfrbpq_1 r3 (.Q(y), .CLK(clk), .D(n1), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 r4 (.Q(z), .CLK(clk), .D(n2), .RESET_B(rst_n));
endmodule
