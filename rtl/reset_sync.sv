// ======================================================================
// reset_sync.sv : reset synchronizer with test bypass
// ======================================================================

module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [STAGES-1:0] chain;

  // Asynchronous assertion, release after STAGES edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain <= '0;
    end else begin
      chain <= {chain[STAGES-2:0], 1'b1};
    end
  end

  // Scan bypass
  // In test mode the reset input drives the registers directly, so the
  // tester controls reset and no synchronizer stage sits in a chain's path.
  assign rst_n_out = test_mode ? rst_n : chain[STAGES-1];

endmodule
