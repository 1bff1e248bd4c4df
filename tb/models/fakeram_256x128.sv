// ============================================================================
// fakeram_256x128.sv
// Behavioural 256x128 macro model with fault hooks
// ============================================================================

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];

  // --------------------------------------------------------------------------
  // Fault hooks
  // --------------------------------------------------------------------------

  int           seen_generation = -1;
  logic [127:0] stuck_mask      = '0;
  logic [127:0] stuck_ones      = '0;
  int           couple_aggressor[$];
  int           couple_victim[$];
  int           couple_bit[$];
  bit           couple_value[$];

  function automatic logic [127:0] stuck(input logic [127:0] word);
    return (word & ~stuck_mask) | stuck_ones;
  endfunction

  always @(posedge clk) begin
    if (seen_generation != ece_tb_fault_pkg::generation) begin
      seen_generation = ece_tb_fault_pkg::generation;
      stuck_mask      = '0;
      stuck_ones      = '0;
      foreach (ece_tb_fault_pkg::stuck_paths[i]) begin
        if (ece_tb_fault_pkg::path_matches($sformatf("%m"), ece_tb_fault_pkg::stuck_paths[i])
            && ece_tb_fault_pkg::stuck_bits[i] >= 0 && ece_tb_fault_pkg::stuck_bits[i] < 128) begin
          stuck_mask[ece_tb_fault_pkg::stuck_bits[i]] = 1'b1;
          stuck_ones[ece_tb_fault_pkg::stuck_bits[i]] = ece_tb_fault_pkg::stuck_values[i];
          ece_tb_fault_pkg::faulty_models++;
        end
      end
      couple_aggressor.delete();
      couple_victim.delete();
      couple_bit.delete();
      couple_value.delete();
      foreach (ece_tb_fault_pkg::couple_paths[i]) begin
        if (ece_tb_fault_pkg::path_matches($sformatf("%m"), ece_tb_fault_pkg::couple_paths[i])
            && ece_tb_fault_pkg::couple_bits[i] >= 0 && ece_tb_fault_pkg::couple_bits[i] < 128
            && ece_tb_fault_pkg::couple_victims[i] >= 0 && ece_tb_fault_pkg::couple_victims[i] < 256
            && ece_tb_fault_pkg::couple_aggressors[i] != ece_tb_fault_pkg::couple_victims[i]) begin
          couple_aggressor.push_back(ece_tb_fault_pkg::couple_aggressors[i]);
          couple_victim.push_back(ece_tb_fault_pkg::couple_victims[i]);
          couple_bit.push_back(ece_tb_fault_pkg::couple_bits[i]);
          couple_value.push_back(ece_tb_fault_pkg::couple_values[i]);
          ece_tb_fault_pkg::faulty_models++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Array
  // --------------------------------------------------------------------------

  // A write replaces the word, and a read in the same cycle returns the old
  // word. Output data is unknown after a cycle with ce_in low, as in the kit.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= stuck(wd_in);
        foreach (couple_aggressor[i])
          if (couple_aggressor[i] == int'(addr_in))
            mem[couple_victim[i]][couple_bit[i]] <= couple_value[i];
        ece_tb_fault_pkg::macro_writes++;
      end
      rd_out <= stuck(mem[addr_in]);
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
