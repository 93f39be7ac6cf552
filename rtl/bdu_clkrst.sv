// ======================================================================
// bdu_clkrst.sv : hub clock muxes and reset synchronizers
// ======================================================================

module bdu_clkrst (
  input  logic clk,
  input  logic pclk,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic presetn,
  input  logic test_mode,

  output logic core_clk,
  output logic core_rst_n,
  output logic apb_clk,
  output logic apb_rst_n,
  output logic core_up
);

  // Test clock selection
  clock_mux u_core_mux (
    .clk0    (clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_clk)
  );

  clock_mux u_apb_mux (
    .clk0    (pclk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (apb_clk)
  );

  // Reset release
  // The hub's core synchronizer is two stages longer than a slice's, so
  // the hub leaves reset after every slice.
  reset_sync #(
    .STAGES (4)
  ) u_core_reset (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync #(
    .STAGES (2)
  ) u_apb_reset (
    .clk       (apb_clk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // Core reset seen from pclk
  // Resets to 1 so that an access in the first cycle after an APB reset
  // waits for the configuration resend instead of failing; a core that is
  // really in reset shows as 0 two pclk edges later.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_core_seen (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (core_rst_n),
    .q     (core_up)
  );

endmodule
