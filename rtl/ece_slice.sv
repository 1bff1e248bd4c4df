// ============================================================================
// ece_slice.sv
// Parity slice with two-bank read-modify-write buffer
// ============================================================================

module ece_slice #(
  parameter int NUM_SLOTS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         ctl_valid,
  input  logic [1:0]   ctl_op,
  input  logic [2:0]   ctl_slot,
  input  logic [6:0]   ctl_beat,
  input  logic [255:0] delta,
  output logic         rd_valid,
  output logic [255:0] rd_data,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [7:0]   bist_fail
);

  localparam logic [1:0] OP_UPDATE = 2'd1;
  localparam logic [1:0] OP_READ   = 2'd2;
  localparam logic [1:0] OP_CLEAR  = 2'd3;

  // Chains are stitched after placement.
  assign scan_out = 4'b0;

  // --------------------------------------------------------------------------
  // Reset register
  // --------------------------------------------------------------------------
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Control register
  // --------------------------------------------------------------------------
  logic       op_valid;
  logic [1:0] op_code;
  logic [2:0] op_slot;
  logic [6:0] op_beat;
  logic       op_update;
  logic       op_read;
  logic       op_clear;
  logic       op_access;
  logic       op_depth;
  logic [7:0] op_addr;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= ctl_valid;
    end
  end

  always_ff @(posedge clk) begin
    op_code <= ctl_op;
    op_slot <= ctl_slot;
    op_beat <= ctl_beat;
  end

  // With four slots or fewer the second depth is reached only by BIST.
  assign op_update = op_valid && (op_code == OP_UPDATE);
  assign op_read   = op_valid && (op_code == OP_READ);
  assign op_clear  = op_valid && (op_code == OP_CLEAR);
  assign op_access = op_update || op_read;
  assign op_depth  = (NUM_SLOTS > 4) && op_slot[2];
  assign op_addr   = {op_slot[1:0], op_beat[6:1]};

  // --------------------------------------------------------------------------
  // Beat valid bits
  // --------------------------------------------------------------------------
  // Each slot row has its own clock gate, enabled by an UPDATE or CLEAR of
  // that slot and during reset, so a bit only needs its clear and set terms.
  logic [127:0]         beat_select;
  logic                 row_clear;
  logic [NUM_SLOTS-1:0] row_hits;
  logic                 beat_valid;

  assign beat_select = 128'b1 << op_beat;
  assign row_clear   = !reset_n || op_clear;

  for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : g_row
    logic         row_enable;
    logic         row_clk;
    logic [127:0] bits;

    assign row_enable     = !reset_n || ((op_update || op_clear) && (op_slot == slot));
    assign row_hits[slot] = bits[op_beat] && (op_slot == slot);

    always_ff @(posedge row_clk) begin
      bits <= row_clear ? '0 : (bits | beat_select);
    end

    ece_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_enable),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );
  end

  assign beat_valid = |row_hits;

  // --------------------------------------------------------------------------
  // Old parity selects
  // --------------------------------------------------------------------------
  // The selects are decoded a cycle early so that the macro output passes a
  // single AND-OR level before the old parity register. Forwarding takes the
  // write register of an UPDATE two cycles ahead on the same beat. It is
  // qualified by the valid bit, so a CLEAR in between still reads zero.
  logic       read_valid;
  logic       read_update;
  logic       read_is_read;
  logic [2:0] read_slot;
  logic [6:0] read_beat;
  logic [3:0] read_select;
  logic       read_forward;

  logic       modify_update;
  logic [2:0] modify_slot;
  logic [6:0] modify_beat;
  logic       forward_hit;

  assign forward_hit = modify_update
                    && (modify_slot == op_slot)
                    && (modify_beat == op_beat);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= op_access;
    end
  end

  always_ff @(posedge clk) begin
    read_update  <= op_update;
    read_is_read <= op_read;
    read_slot    <= op_slot;
    read_beat    <= op_beat;
    read_forward <= op_access && beat_valid && forward_hit;
    for (int pair = 0; pair < 4; pair++) begin
      read_select[pair] <= op_access
                        && beat_valid
                        && !forward_hit
                        && (op_beat[0] == pair[1])
                        && (op_depth == pair[0]);
    end
  end

  // --------------------------------------------------------------------------
  // Parity buffer macros
  // --------------------------------------------------------------------------
  // Bank = beat bit 0, depth = slot bit 2, pair = 2 * bank + depth, and
  // macro k = 2 * pair + half. The cycle parity rule gives each bank a read
  // and a write in alternate cycles, and the write wins if both appear.
  logic [3:0]   write_enable;
  logic [7:0]   write_addr;
  logic [255:0] write_data;

  logic [3:0]   pair_ce;
  logic [7:0]   pair_addr [4];
  logic [127:0] macro_rdata [8];

  logic         bist_active;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic [127:0] bist_wdata;

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_ce[pair]   = write_enable[pair]
                     || (op_access && (op_beat[0] == pair[1]) && (op_depth == pair[0]));
      pair_addr[pair] = write_enable[pair] ? write_addr : op_addr;
    end
  end

  ece_sram_256x128 u_mem_b0_d0_h0 (
    .clk        (clk),
    .ce         (pair_ce[0]),
    .we         (write_enable[0]),
    .addr       (pair_addr[0]),
    .wdata      (write_data[127:0]),
    .rdata      (macro_rdata[0]),
    .bist_sel   (bist_active),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  ece_sram_256x128 u_mem_b0_d0_h1 (
    .clk        (clk),
    .ce         (pair_ce[0]),
    .we         (write_enable[0]),
    .addr       (pair_addr[0]),
    .wdata      (write_data[255:128]),
    .rdata      (macro_rdata[1]),
    .bist_sel   (bist_active),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  ece_sram_256x128 u_mem_b0_d1_h0 (
    .clk        (clk),
    .ce         (pair_ce[1]),
    .we         (write_enable[1]),
    .addr       (pair_addr[1]),
    .wdata      (write_data[127:0]),
    .rdata      (macro_rdata[2]),
    .bist_sel   (bist_active),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  ece_sram_256x128 u_mem_b0_d1_h1 (
    .clk        (clk),
    .ce         (pair_ce[1]),
    .we         (write_enable[1]),
    .addr       (pair_addr[1]),
    .wdata      (write_data[255:128]),
    .rdata      (macro_rdata[3]),
    .bist_sel   (bist_active),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  ece_sram_256x128 u_mem_b1_d0_h0 (
    .clk        (clk),
    .ce         (pair_ce[2]),
    .we         (write_enable[2]),
    .addr       (pair_addr[2]),
    .wdata      (write_data[127:0]),
    .rdata      (macro_rdata[4]),
    .bist_sel   (bist_active),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  ece_sram_256x128 u_mem_b1_d0_h1 (
    .clk        (clk),
    .ce         (pair_ce[2]),
    .we         (write_enable[2]),
    .addr       (pair_addr[2]),
    .wdata      (write_data[255:128]),
    .rdata      (macro_rdata[5]),
    .bist_sel   (bist_active),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  ece_sram_256x128 u_mem_b1_d1_h0 (
    .clk        (clk),
    .ce         (pair_ce[3]),
    .we         (write_enable[3]),
    .addr       (pair_addr[3]),
    .wdata      (write_data[127:0]),
    .rdata      (macro_rdata[6]),
    .bist_sel   (bist_active),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  ece_sram_256x128 u_mem_b1_d1_h1 (
    .clk        (clk),
    .ce         (pair_ce[3]),
    .we         (write_enable[3]),
    .addr       (pair_addr[3]),
    .wdata      (write_data[255:128]),
    .rdata      (macro_rdata[7]),
    .bist_sel   (bist_active),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  ece_mbist #(
    .NUM_MACROS (8),
    .ADDR_WIDTH (8),
    .DATA_WIDTH (128)
  ) u_mbist (
    .clk       (clk),
    .rst_n     (reset_n),
    .start     (bist_start),
    .active    (bist_active),
    .mem_we    (bist_we),
    .mem_addr  (bist_addr),
    .mem_wdata (bist_wdata),
    .mem_rdata ({macro_rdata[7], macro_rdata[6], macro_rdata[5], macro_rdata[4],
                 macro_rdata[3], macro_rdata[2], macro_rdata[1], macro_rdata[0]}),
    .done      (bist_done),
    .fail      (bist_fail)
  );

  // --------------------------------------------------------------------------
  // Old parity and delta registers
  // --------------------------------------------------------------------------
  // Both halves of a pair are read together. Unselected macros may hold
  // unknown data, which the AND-OR removes.
  logic         delta_clk;
  logic         old_clk;
  logic [255:0] old_parity;
  logic [255:0] delta_q;
  logic [255:0] old_next;

  logic         modify_is_read;

  ece_clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (read_valid && read_update),
    .test_enable (scan_en),
    .gated_clk   (delta_clk)
  );

  ece_clock_gate u_old_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (old_clk)
  );

  always_comb begin
    old_next = write_data & {256{read_forward}};
    for (int pair = 0; pair < 4; pair++) begin
      old_next |= {macro_rdata[2*pair + 1], macro_rdata[2*pair]} & {256{read_select[pair]}};
    end
  end

  always_ff @(posedge delta_clk) begin
    delta_q <= delta;
  end

  always_ff @(posedge old_clk) begin
    old_parity <= old_next;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      modify_update  <= 1'b0;
      modify_is_read <= 1'b0;
    end else begin
      modify_update  <= read_valid && read_update;
      modify_is_read <= read_valid && read_is_read;
    end
  end

  always_ff @(posedge clk) begin
    modify_slot <= read_slot;
    modify_beat <= read_beat;
  end

  // --------------------------------------------------------------------------
  // Write register
  // --------------------------------------------------------------------------
  // A READ loads the old parity unchanged, so the write register also
  // serves as the read data register.
  logic write_clk;

  ece_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (modify_update || modify_is_read),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= old_parity ^ (delta_q & {256{modify_update}});
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable <= 4'b0;
      rd_valid     <= 1'b0;
    end else begin
      for (int pair = 0; pair < 4; pair++) begin
        write_enable[pair] <= modify_update
                           && (modify_beat[0] == pair[1])
                           && (((NUM_SLOTS > 4) && modify_slot[2]) == pair[0]);
      end
      rd_valid <= modify_is_read;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= {modify_slot[1:0], modify_beat[6:1]};
  end

  assign rd_data = write_data;

endmodule
