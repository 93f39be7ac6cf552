// ======================================================================
// top.v : reduced bdu with two slices for the flat timing cases
// ======================================================================

module bdu (clk, din, dout);
 input clk;
 input din;
 output dout;

 wire a;
 wire mid;
 wire b;

 sg13g2_buf_1 in_buffer (.A(din),
    .X(a));
 bdu_slice u_slice0 (.clk(clk),
    .d(a),
    .q(mid));
 bdu_slice u_slice1 (.clk(clk),
    .d(mid),
    .q(b));
 sg13g2_buf_1 out_buffer (.A(b),
    .X(dout));
endmodule
