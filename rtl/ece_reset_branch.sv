// ============================================================================
// ece_reset_branch.sv
// Core reset branch register with scan bypass
// ============================================================================

module ece_reset_branch (
  input  logic clk,
  input  logic rst_n_sync,
  input  logic test_mode,
  output logic rst_n_out
);

  // Each unit takes its own copy of the synchronized reset, one edge later,
  // so that only this register's output fans out inside the unit. The keep
  // stops synthesis from merging the copies, which have the same input.
  logic branch;

  (* keep *)
  always_ff @(posedge clk) begin
    branch <= rst_n_sync;
  end

  assign rst_n_out = test_mode ? rst_n_sync : branch;

endmodule
