// ======================================================================
// good_netlist.v : netlist with a current SRAM shape only
// ======================================================================

module good_bank (clk, enable, addr, wdata, rdata);
  input clk;
  input enable;
  input [8:0] addr;
  input [63:0] wdata;
  output [63:0] rdata;

  wire tie_high;
  wire tie_low;

  sg13g2_tiehi u_tie_high (.L_HI(tie_high));
  sg13g2_tielo u_tie_low (.L_LO(tie_low));

  // The withdrawn RM_IHPSG13_1P_1024x64_c2_bm_bist is named in this comment only.
  RM_IHPSG13_1P_512x64_c2_bm_bist \u_bank.g_512x64.u_macro  (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(tie_low),
    .A_REN(enable),
    .A_ADDR(addr),
    .A_DIN(wdata),
    .A_DLY(tie_high),
    .A_DOUT(rdata),
    .A_BM({64{tie_high}}),
    .A_BIST_CLK(tie_low),
    .A_BIST_EN(tie_low),
    .A_BIST_MEN(tie_low),
    .A_BIST_WEN(tie_low),
    .A_BIST_REN(tie_low),
    .A_BIST_ADDR({9{tie_low}}),
    .A_BIST_DIN({64{tie_low}}),
    .A_BIST_BM({64{tie_low}})
  );
endmodule
