// ======================================================================
// slice.v : reduced bdu_slice for the flat timing cases
// ======================================================================

module bdu_slice (clk, d, q);
 input clk;
 input d;
 output q;

 wire n1;
 wire n2;
 wire high;

 sg13g2_tiehi tie (.L_HI(high));
 sg13g2_dfrbpq_1 first (.Q(n1),
    .CLK(clk),
    .D(d),
    .RESET_B(high));
 sg13g2_buf_1 middle (.A(n1),
    .X(n2));
 sg13g2_dfrbpq_1 last (.Q(q),
    .CLK(clk),
    .D(n2),
    .RESET_B(high));
endmodule
