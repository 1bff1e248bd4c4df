// ============================================================================
// ece_reset_sync.sv
// Reset synchronizer with scan bypass
// ============================================================================

module ece_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  // Assertion and release both pass through the two stages, so every flop
  // behind this block uses a synchronous reset and sees both on clock edges.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
