// ============================================================================
// ece_sram_64x256.sv
// Schedule macro with BIST collar
// ============================================================================

module ece_sram_64x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,
  input  logic         bist_sel,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic [255:0] bist_wdata
);

  // --------------------------------------------------------------------------
  // BIST collar
  // --------------------------------------------------------------------------
  logic         mem_ce;
  logic         mem_we;
  logic [5:0]   mem_addr;
  logic [255:0] mem_wdata;

  // The March engine accesses the macro in every cycle of a run.
  assign mem_ce    = bist_sel ? 1'b1       : ce;
  assign mem_we    = bist_sel ? bist_we    : we;
  assign mem_addr  = bist_sel ? bist_addr  : addr;
  assign mem_wdata = bist_sel ? bist_wdata : wdata;

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------
  fakeram7_64x256 u_mem (
    .clk     (clk),
    .ce_in   (mem_ce),
    .we_in   (mem_we),
    .addr_in (mem_addr),
    .wd_in   (mem_wdata),
    .rd_out  (rdata)
  );

endmodule
