// ============================================================================
// ece_xprop_tb.sv
// Four-state check of the outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module ece_xprop_tb;

  localparam real CLK_NS        = 0.910;
  localparam real PCLK_NS       = 10.0;
  localparam int  RESET_PCLKS   = 6;
  localparam int  RUN_PCLKS     = 24;
  localparam int  SYNC_EDGES    = 2;
  localparam int  RESET_EDGES   = 2;

  // --------------------------------------------------------------------------
  // Clocks and quiet inputs
  // --------------------------------------------------------------------------

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  always #(CLK_NS / 2.0) clk = !clk;
  always #(PCLK_NS / 2.0) pclk = !pclk;

  logic         ing_ready;
  logic         cpl_valid;
  logic [31:0]  cpl_data;
  logic         ld_req_valid;
  logic [39:0]  ld_req_addr;
  logic [7:0]   ld_req_tag;
  logic         ld_ready;
  logic         fl_valid;
  logic [39:0]  fl_addr;
  logic         fl_last;
  logic [255:0] fl_data;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic [23:0]  scan_out;

  ece_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .ing_valid    (1'b0),
    .ing_ready    (ing_ready),
    .ing_first    (1'b0),
    .ing_desc     (64'd0),
    .ing_old      (256'd0),
    .ing_new      (256'd0),
    .cpl_valid    (cpl_valid),
    .cpl_ready    (1'b1),
    .cpl_data     (cpl_data),
    .ld_req_valid (ld_req_valid),
    .ld_req_ready (1'b1),
    .ld_req_addr  (ld_req_addr),
    .ld_req_tag   (ld_req_tag),
    .ld_valid     (1'b0),
    .ld_ready     (ld_ready),
    .ld_tag       (8'd0),
    .ld_data      (256'd0),
    .fl_valid     (fl_valid),
    .fl_ready     (1'b1),
    .fl_addr      (fl_addr),
    .fl_last      (fl_last),
    .fl_data      (fl_data),
    .apb_sel      (1'b0),
    .apb_enable   (1'b0),
    .apb_write    (1'b0),
    .apb_addr     (12'd0),
    .apb_wdata    (32'd0),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (24'd0),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Reset sequence
  // --------------------------------------------------------------------------

  // Both reset pins are low from time zero. A domain's outputs are judged
  // once its synchronized reset has been asserted for two rising edges.
  int core_edges = 0;
  int apb_edges  = 0;

  always @(posedge clk) core_edges <= core_edges + 1;
  always @(posedge pclk) apb_edges <= apb_edges + 1;

  wire core_judged = core_edges >= SYNC_EDGES + RESET_EDGES;
  wire apb_judged  = apb_edges >= SYNC_EDGES + RESET_EDGES;

  int failures = 0;
  int samples  = 0;

  // The first unknown value of each output is printed, the rest counted.
  string reported [$];

  task automatic report(input string name, input string value);
    bit seen;
    failures = failures + 1;
    seen = 1'b0;
    for (int i = 0; i < reported.size(); i++)
      if (reported[i] == name)
        seen = 1'b1;
    if (!seen) begin
      reported.push_back(name);
      $display("unknown at %0.3f ns: %s = %s (core edge %0d, pclk edge %0d, rst_n %b, presetn %b)",
               $realtime, name, value, core_edges, apb_edges, rst_n, presetn);
    end
  endtask

  initial begin
    repeat (RESET_PCLKS) @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    repeat (RUN_PCLKS) @(negedge pclk);
    if (samples == 0)
      failures = failures + 1;
    $display("%0d core cycles judged, %0d unknown values", samples, failures);
    if (failures == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "unknown output after reset");
    end
    $finish;
  end

  // --------------------------------------------------------------------------
  // Core domain outputs
  // --------------------------------------------------------------------------

  always @(negedge clk) begin
    if (core_judged) begin
      samples = samples + 1;

      if ($isunknown(ing_ready))    report("ing_ready", $sformatf("%b", ing_ready));
      if ($isunknown(cpl_valid))    report("cpl_valid", $sformatf("%b", cpl_valid));
      if ($isunknown(ld_req_valid)) report("ld_req_valid", $sformatf("%b", ld_req_valid));
      if ($isunknown(ld_ready))     report("ld_ready", $sformatf("%b", ld_ready));
      if ($isunknown(fl_valid))     report("fl_valid", $sformatf("%b", fl_valid));
      if ($isunknown(fl_last))      report("fl_last", $sformatf("%b", fl_last));

      if (cpl_valid !== 1'b0 && $isunknown(cpl_data))
        report("cpl_data", $sformatf("%h", cpl_data));
      if (ld_req_valid !== 1'b0 && $isunknown(ld_req_addr))
        report("ld_req_addr", $sformatf("%h", ld_req_addr));
      if (ld_req_valid !== 1'b0 && $isunknown(ld_req_tag))
        report("ld_req_tag", $sformatf("%h", ld_req_tag));
      if (fl_valid !== 1'b0 && $isunknown(fl_addr))
        report("fl_addr", $sformatf("%h", fl_addr));
      if (fl_valid !== 1'b0 && $isunknown(fl_data))
        report("fl_data", $sformatf("%h", fl_data));

      if (apb_judged && $isunknown(scan_out))
        report("scan_out", $sformatf("%h", scan_out));
    end
  end

  // --------------------------------------------------------------------------
  // APB domain outputs
  // --------------------------------------------------------------------------

  always @(negedge pclk) begin
    if (apb_judged) begin
      if ($isunknown(apb_ready))  report("apb_ready", $sformatf("%b", apb_ready));
      if ($isunknown(apb_slverr)) report("apb_slverr", $sformatf("%b", apb_slverr));

      if (apb_ready !== 1'b0 && $isunknown(apb_rdata))
        report("apb_rdata", $sformatf("%h", apb_rdata));
    end
  end

endmodule
