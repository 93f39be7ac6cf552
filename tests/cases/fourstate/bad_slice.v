// ======================================================================
// bad_slice.v : slice stand-in whose outputs stay unknown after reset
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
 assign res_out_data       = 64'd0;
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
 assign scan_out           = 8'd0;

 // ======================================================================
 // res_out_valid: flop without reset, holding its own value
 // ======================================================================
 wire no_reset;
 wire valid_q;
 sg13g2_tiehi valid_tie (.L_HI(no_reset));
 sg13g2_dfrbpq_1 valid_flop (.Q(valid_q),
    .CLK(clk),
    .RESET_B(no_reset),
    .D(valid_q));
 sg13g2_buf_1 valid_buffer (.A(valid_q),
    .X(res_out_valid));

 // ======================================================================
 // res_out_kind: SRAM word read before it was written
 // ======================================================================
 wire [63:0] word;
 RM_IHPSG13_1P_64x64_c2_bm_bist memory (.A_CLK(clk),
    .A_MEN(1'b1),
    .A_WEN(1'b0),
    .A_REN(1'b1),
    .A_ADDR(6'd0),
    .A_DIN(64'd0),
    .A_DLY(1'b1),
    .A_DOUT(word),
    .A_BM(64'd0),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(6'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0));
 sg13g2_buf_1 kind_buffer (.A(word[0]),
    .X(res_out_kind));

 // ======================================================================
 // res_in_ready: reset flop, known after reset
 // ======================================================================
 wire ready_q;
 sg13g2_dfrbpq_1 ready_flop (.Q(ready_q),
    .CLK(clk),
    .RESET_B(rst_n),
    .D(1'b1));
 sg13g2_buf_1 ready_buffer (.A(ready_q),
    .X(res_in_ready));
endmodule
