// ======================================================================
// broken_slice.v : slice stand-in whose scan chains cannot be traced
// ======================================================================

module bdu_slice (clk,
    rst_n,
    scan_en,
    test_mode,
    bc_in_valid,
    bc_in_pair,
    bc_in_beam,
    bc_in_sample,
    bc_in_first,
    bc_in_end,
    bc_in_monitor,
    bc_in_permit,
    cfg_in_gate_start,
    cfg_in_gate_end,
    cfg_in_threshold,
    res_out_ready,
    scan_in,
    res_in_valid,
    res_in_data,
    res_in_kind,
    res_in_beam,
    res_in_lag,
    res_in_pos,
    res_out_valid,
    res_out_data,
    res_out_kind,
    res_out_beam,
    res_out_lag,
    res_out_pos,
    bc_out_valid,
    bc_out_pair,
    bc_out_beam,
    bc_out_sample,
    bc_out_first,
    bc_out_end,
    bc_out_monitor,
    bc_out_permit,
    cfg_out_gate_start,
    cfg_out_gate_end,
    cfg_out_threshold,
    res_in_ready,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input [3:0] bc_in_valid;
 input [63:0] bc_in_pair;
 input [5:0] bc_in_beam;
 input [15:0] bc_in_sample;
 input bc_in_first;
 input bc_in_end;
 input bc_in_monitor;
 input bc_in_permit;
 input [15:0] cfg_in_gate_start;
 input [15:0] cfg_in_gate_end;
 input [7:0] cfg_in_threshold;
 input res_out_ready;
 input [7:0] scan_in;
 input res_in_valid;
 input [63:0] res_in_data;
 input res_in_kind;
 input [5:0] res_in_beam;
 input [2:0] res_in_lag;
 input [1:0] res_in_pos;
 output res_out_valid;
 output [63:0] res_out_data;
 output res_out_kind;
 output [5:0] res_out_beam;
 output [2:0] res_out_lag;
 output [1:0] res_out_pos;
 output [3:0] bc_out_valid;
 output [63:0] bc_out_pair;
 output [5:0] bc_out_beam;
 output [15:0] bc_out_sample;
 output bc_out_first;
 output bc_out_end;
 output bc_out_monitor;
 output bc_out_permit;
 output [15:0] cfg_out_gate_start;
 output [15:0] cfg_out_gate_end;
 output [7:0] cfg_out_threshold;
 output res_in_ready;
 output [7:0] scan_out;

 // ======================================================================
 // Outputs held low
 // ======================================================================
 assign res_out_valid      = 1'b0;
 assign res_out_data       = 64'd0;
 assign res_out_kind       = 1'b0;
 assign res_out_beam       = 6'd0;
 assign res_out_lag        = 3'd0;
 assign res_out_pos        = 2'd0;
 assign bc_out_valid       = 4'd0;
 assign bc_out_pair        = 64'd0;
 assign bc_out_beam        = 6'd0;
 assign bc_out_sample      = 16'd0;
 assign bc_out_first       = 1'b0;
 assign bc_out_end         = 1'b0;
 assign bc_out_monitor     = 1'b0;
 assign bc_out_permit      = 1'b0;
 assign cfg_out_gate_start = 16'd0;
 assign cfg_out_gate_end   = 16'd0;
 assign cfg_out_threshold  = 8'd0;
 assign res_in_ready       = 1'b0;

 wire chain0_q0, chain0_q1, chain0_q2;
 wire chain1_q0, chain1_q1, chain1_q2;
 wire chain2_q0, chain2_q1, chain2_q2;
 wire chain3_q0, chain3_q1, chain3_q2;
 wire chain4_q0, chain4_q1, chain4_q2;
 wire chain5_q0, chain5_q1, chain5_q2;
 wire chain6_q0, chain6_q1, chain6_q2;
 wire chain7_q0, chain7_q1, chain7_q2;
 wire bypass;

 // ======================================================================
 // Chain 0
 // ======================================================================
 sg13g2_sdfrbpq_1 chain0_flop0 (.Q(chain0_q0),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in[0]),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain0_flop1 (.Q(chain0_q1),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(chain0_q0),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain0_flop2 (.Q(chain0_q2),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(chain0_q1),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_buf_1 scan_out_0_buffer (.A(chain0_q2),
    .X(scan_out[0]));

 // ======================================================================
 // Chain 1: third flop takes SCD from a functional net, so the chain breaks
 // ======================================================================
 sg13g2_sdfrbpq_1 chain1_flop0 (.Q(chain1_q0),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in[1]),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain1_flop1 (.Q(chain1_q1),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(chain1_q0),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_nand2_1 chain1_logic (.Y(bypass),
    .A(chain1_q1),
    .B(rst_n));
 sg13g2_sdfrbpq_1 chain1_flop2 (.Q(chain1_q2),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(bypass),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_buf_1 scan_out_1_buffer (.A(chain1_q2),
    .X(scan_out[1]));

 // ======================================================================
 // Chain 2
 // ======================================================================
 sg13g2_sdfrbpq_1 chain2_flop0 (.Q(chain2_q0),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in[2]),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain2_flop1 (.Q(chain2_q1),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(chain2_q0),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain2_flop2 (.Q(chain2_q2),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(chain2_q1),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_buf_1 scan_out_2_buffer (.A(chain2_q2),
    .X(scan_out[2]));

 // ======================================================================
 // Chain 3: first flop feeds the SCD of two flops
 // ======================================================================
 sg13g2_sdfrbpq_1 chain3_flop0 (.Q(chain3_q0),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in[3]),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain3_flop1 (.Q(chain3_q1),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(chain3_q0),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain3_flop2 (.Q(chain3_q2),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(chain3_q0),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_buf_1 scan_out_3_buffer (.A(chain3_q2),
    .X(scan_out[3]));

 // ======================================================================
 // Chain 4
 // ======================================================================
 sg13g2_sdfrbpq_1 chain4_flop0 (.Q(chain4_q0),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in[4]),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain4_flop1 (.Q(chain4_q1),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(chain4_q0),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain4_flop2 (.Q(chain4_q2),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(chain4_q1),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_buf_1 scan_out_4_buffer (.A(chain4_q2),
    .X(scan_out[4]));

 // ======================================================================
 // Chain 5
 // ======================================================================
 sg13g2_sdfrbpq_1 chain5_flop0 (.Q(chain5_q0),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in[5]),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain5_flop1 (.Q(chain5_q1),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(chain5_q0),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain5_flop2 (.Q(chain5_q2),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(chain5_q1),
    .D(1'b0),
    .SCE(scan_en));

 // ======================================================================
 // Chain 6: swapped with chain 5 at the output buffers
 // ======================================================================
 sg13g2_sdfrbpq_1 chain6_flop0 (.Q(chain6_q0),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in[6]),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain6_flop1 (.Q(chain6_q1),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(chain6_q0),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain6_flop2 (.Q(chain6_q2),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(chain6_q1),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_buf_1 scan_out_6_buffer (.A(chain5_q2),
    .X(scan_out[6]));
 sg13g2_buf_1 scan_out_5_buffer (.A(chain6_q2),
    .X(scan_out[5]));

 // ======================================================================
 // Chain 7
 // ======================================================================
 sg13g2_sdfrbpq_1 chain7_flop0 (.Q(chain7_q0),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in[7]),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain7_flop1 (.Q(chain7_q1),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(chain7_q0),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain7_flop2 (.Q(chain7_q2),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(chain7_q1),
    .D(1'b0),
    .SCE(scan_en));
 sg13g2_buf_1 scan_out_7_buffer (.A(chain7_q2),
    .X(scan_out[7]));
endmodule
