// ======================================================================
// sram_sp.sv : single-port SRAM wrapper over the kit macros
// ======================================================================

module sram_sp #(
  parameter int WORDS = 256,
  parameter int BITS  = 64,
  localparam int ADDR_BITS = $clog2(WORDS)
) (
  input  logic                 clk,
  input  logic                 enable,
  input  logic                 write,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [BITS-1:0]      wdata,
  output logic [BITS-1:0]      rdata
);

  // Macro pins
  // A_DLY is tied high as the macro's datasheet asks; BIST pins are off.
  logic                 mem_enable;
  logic                 mem_write;
  logic                 mem_read;
  logic [BITS-1:0]      mask_all;
  logic [BITS-1:0]      bist_zero_data;
  logic [ADDR_BITS-1:0] bist_zero_addr;

  assign mem_enable     = enable;
  assign mem_write      = enable & write;
  assign mem_read       = enable & ~write;
  assign mask_all       = '1;
  assign bist_zero_data = '0;
  assign bist_zero_addr = '0;

  // Shape selection
  // Only the shapes of the current memory release are offered. The withdrawn
  // 1024x64 shape has no branch, and the netlist check refuses it as well.
  generate
    if (WORDS == 512 && BITS == 64) begin : g_512x64
      RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (mem_enable),
        .A_WEN       (mem_write),
        .A_REN       (mem_read),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BM        (mask_all),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (bist_zero_addr),
        .A_BIST_DIN  (bist_zero_data),
        .A_BIST_BM   (bist_zero_data)
      );
    end else if (WORDS == 256 && BITS == 64) begin : g_256x64
      RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (mem_enable),
        .A_WEN       (mem_write),
        .A_REN       (mem_read),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BM        (mask_all),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (bist_zero_addr),
        .A_BIST_DIN  (bist_zero_data),
        .A_BIST_BM   (bist_zero_data)
      );
    end else if (WORDS == 64 && BITS == 64) begin : g_64x64
      RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (mem_enable),
        .A_WEN       (mem_write),
        .A_REN       (mem_read),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BM        (mask_all),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (bist_zero_addr),
        .A_BIST_DIN  (bist_zero_data),
        .A_BIST_BM   (bist_zero_data)
      );
    end else if (WORDS == 256 && BITS == 32) begin : g_256x32
      RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (mem_enable),
        .A_WEN       (mem_write),
        .A_REN       (mem_read),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BM        (mask_all),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (bist_zero_addr),
        .A_BIST_DIN  (bist_zero_data),
        .A_BIST_BM   (bist_zero_data)
      );
    end
  endgenerate

endmodule
