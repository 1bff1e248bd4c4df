// ============================================================================
// ece_sram_256x128.sv
// Parity buffer macro with BIST collar
// ============================================================================

module ece_sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_sel,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata
);

  // --------------------------------------------------------------------------
  // BIST collar
  // --------------------------------------------------------------------------
  logic         mem_ce;
  logic         mem_we;
  logic [7:0]   mem_addr;
  logic [127:0] mem_wdata;

  // The March engine accesses the macro in every cycle of a run.
  assign mem_ce    = bist_sel ? 1'b1       : ce;
  assign mem_we    = bist_sel ? bist_we    : we;
  assign mem_addr  = bist_sel ? bist_addr  : addr;
  assign mem_wdata = bist_sel ? bist_wdata : wdata;

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------
  fakeram_256x128 u_mem (
    .clk     (clk),
    .ce_in   (mem_ce),
    .we_in   (mem_we),
    .addr_in (mem_addr),
    .wd_in   (mem_wdata),
    .rd_out  (rdata)
  );

endmodule
