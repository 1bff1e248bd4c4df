// ============================================================================
// ece_xprop_macros.v
// Four-state SRAM macro models for Icarus
// ============================================================================

// ----------------------------------------------------------------------------
// 256 x 128
// ----------------------------------------------------------------------------

// Contents start unknown, and a cycle with ce_in low leaves rd_out unknown,
// as in the kit's own model.
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1)
        mem[addr_in] <= wd_in;
      rd_out <= (we_in === 1'bx) ? 128'bx : mem[addr_in];
    end
    else begin
      rd_out <= 128'bx;
    end
  end

endmodule

// ----------------------------------------------------------------------------
// 64 x 256
// ----------------------------------------------------------------------------

module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:63];

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1)
        mem[addr_in] <= wd_in;
      rd_out <= (we_in === 1'bx) ? 256'bx : mem[addr_in];
    end
    else begin
      rd_out <= 256'bx;
    end
  end

endmodule
