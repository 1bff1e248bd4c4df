// ============================================================================
// ece_bist_ctrl.sv
// Memory BIST run control and result collection
// ============================================================================

module ece_bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bist_request,
  output logic        bist_start,
  input  logic [4:0]  bist_done_in,
  input  logic [32:0] bist_fail_in,

  output logic        bist_active,
  output logic        bist_done,
  output logic        bist_pass,
  output logic [32:0] bist_fail,
  output logic [15:0] bist_cycles
);

  logic [4:0] done_sample;
  logic [4:0] armed;
  logic [4:0] finished;
  logic       run_end;

  // ----------------------------------------------------------------------------
  // Partition done tracking
  // ----------------------------------------------------------------------------

  // A partition counts as finished only after its done has been seen low
  // during the run, because each done stays high from the previous run until
  // the partition has registered the new start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_sample <= '0;
      armed       <= '0;
      finished    <= '0;
    end else begin
      done_sample <= bist_done_in;
      if (bist_request) begin
        armed    <= '0;
        finished <= '0;
      end else if (bist_active) begin
        armed    <= armed | ~done_sample;
        finished <= finished | (armed & done_sample);
      end
    end
  end

  assign run_end = bist_active & (&finished);

  // ----------------------------------------------------------------------------
  // Run state and results
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start  <= 1'b0;
      bist_active <= 1'b0;
      bist_done   <= 1'b0;
      bist_fail   <= '0;
    end else begin
      bist_start <= bist_request;
      if (bist_request) begin
        bist_active <= 1'b1;
        bist_done   <= 1'b0;
        bist_fail   <= '0;
      end else if (run_end) begin
        bist_active <= 1'b0;
        bist_done   <= 1'b1;
        bist_fail   <= bist_fail_in;
      end
    end
  end

  assign bist_pass = bist_done & ~(|bist_fail);

  // ----------------------------------------------------------------------------
  // Cycle count
  // ----------------------------------------------------------------------------

  // counts the cycles with ACTIVE set, and holds at its maximum
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_cycles <= '0;
    end else if (bist_request) begin
      bist_cycles <= '0;
    end else if (bist_active & ~(&bist_cycles)) begin
      bist_cycles <= bist_cycles + 16'd1;
    end
  end

endmodule
