// ============================================================================
// ece_tb_asserts.sv
// Internal invariants bound into the design under test
// ============================================================================

// ----------------------------------------------------------------------------
// Flush stripe and version
// ----------------------------------------------------------------------------

module ece_tb_flush_checks (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush_start,
  input  logic [23:0] flush_stripe,
  input  logic [15:0] flush_version,
  input  logic        flush_done,
  input  logic        fl_valid,
  input  logic        fl_ready,
  input  logic        fl_last
);

  logic record_pending;
  logic arbiter_busy;

  // Pending from flush_start until the record beat is accepted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_pending <= 1'b0;
    end else if (flush_start) begin
      record_pending <= 1'b1;
    end else if (fl_valid && fl_ready && fl_last) begin
      record_pending <= 1'b0;
    end
  end

  // Busy from flush_start until flush_done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arbiter_busy <= 1'b0;
    end else if (flush_start) begin
      arbiter_busy <= 1'b1;
    end else if (flush_done) begin
      arbiter_busy <= 1'b0;
    end
  end

  flush_values_held: assert property (
    @(posedge clk) disable iff (!rst_n)
    record_pending |-> $stable(flush_stripe) && $stable(flush_version)
  ) else $error("flush_values_held: flush stripe %06h version %04h changed before the record beat was accepted",
                flush_stripe, flush_version);

  flush_start_idle: assert property (
    @(posedge clk) disable iff (!rst_n)
    (flush_start || $changed(flush_stripe) || $changed(flush_version)) |-> !arbiter_busy
  ) else $error("flush_start_idle: flush_start %0b, stripe %06h, version %04h while the arbiter holds a flush",
                flush_start, flush_stripe, flush_version);

endmodule

// ----------------------------------------------------------------------------
// Slice write register
// ----------------------------------------------------------------------------

module ece_tb_slice_checks (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       write_load,
  input  logic       rd_valid,
  input  logic [3:0] write_enable,
  input  logic       read_forward
);

  logic armed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      armed <= 1'b1;
    end
  end

  // rd_valid, the macro write enables and the forward select are the only
  // readers of the write register.
  write_register_fresh: assert property (
    @(posedge clk) disable iff (!armed || !reset_n)
    (rd_valid || (write_enable != 4'b0) || read_forward) |-> $past(write_load)
  ) else $error("write_register_fresh: the slice read its write register (rd_valid %0b, write_enable %04b, forward %0b) a cycle after no load",
                rd_valid, write_enable, read_forward);

endmodule

// ----------------------------------------------------------------------------
// Flush arbiter read buses
// ----------------------------------------------------------------------------

module ece_tb_read_bus_checks (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [3:0]    rd_valid,
  input  logic [1023:0] rd_data,
  input  logic          capture_valid,
  input  logic          capture_last,
  input  logic [255:0]  capture_data
);

  logic [255:0] valid_bus;

  always_comb begin
    valid_bus = '0;
    for (int p = 0; p < 4; p++) begin
      if (rd_valid[p]) begin
        valid_bus = valid_bus | rd_data[256*p +: 256];
      end
    end
  end

  // Every parity beat that enters the flush FIFO is the rd_data of the one
  // slice whose rd_valid was high two cycles before.
  read_bus_valid: assert property (
    @(posedge clk) disable iff (!rst_n)
    (capture_valid && !capture_last) |-> ($past(rd_valid, 2) != 4'b0) && (capture_data == $past(valid_bus, 2))
  ) else $error("read_bus_valid: flush FIFO beat %h is not the valid slice's rd_data (rd_valid %04b two cycles before)",
                capture_data[31:0], $past(rd_valid, 2));

endmodule

// ----------------------------------------------------------------------------
// XOR partition delta after a core reset
// ----------------------------------------------------------------------------

module ece_tb_reset_delta_checks (
  input  logic       clk,
  input  logic       xor_reset_n,
  input  logic       in_valid,
  input  logic       beat_valid,
  input  logic [3:0] delta_take
);

  logic reset_before;
  logic armed;
  logic stale;

  // Armed by two reset samples in a row, since the reset registers may
  // start at any value before the first reset.
  always_ff @(posedge clk) begin
    reset_before <= !xor_reset_n;
    if (!xor_reset_n && reset_before) begin
      armed <= 1'b1;
    end
  end

  // Stale from the partition's reset until a beat enters it again
  always_ff @(posedge clk) begin
    if (!xor_reset_n) begin
      stale <= 1'b1;
    end else if (in_valid) begin
      stale <= 1'b0;
    end
  end

  reset_delta_unused: assert property (
    @(posedge clk) disable iff (!armed)
    stale |-> !beat_valid && (delta_take == 4'b0)
  ) else $error("reset_delta_unused: delta read after a core reset before the next beat (output load %0b, slices %04b)",
                beat_valid, delta_take);

endmodule

// ----------------------------------------------------------------------------
// Register response under the APB side's capture
// ----------------------------------------------------------------------------

module ece_tb_response_checks (
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        apb_reset_sync,
  input  logic        acknowledge,
  input  logic        acknowledge_sync,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  logic armed;
  logic acknowledge_taken;
  logic capture_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  // The APB side registers apb_slverr and apb_rdata at the first pclk edge
  // that sees acknowledge_sync equal to its request phase, so
  // acknowledge_taken, one pclk edge behind acknowledge_sync, is the phase
  // whose response it has taken. The capture is pending from the clk edge
  // that toggles acknowledge until that pclk edge. During an APB reset the
  // acknowledge follows the request with no capture, so it is left out. The
  // core's own view of the APB reset is not used, because a core reset
  // stretches it.
  always_ff @(posedge pclk) begin
    acknowledge_taken <= acknowledge_sync;
  end

  assign capture_pending = acknowledge != acknowledge_taken;

  response_held: assert property (
    @(posedge clk) disable iff (!armed || !apb_reset_sync)
    $past(capture_pending) |-> $stable(response_error) && $stable(response_data)
  ) else $error("response_held: response error %0b data %08h changed before the APB side took the response (acknowledge %0b, taken %0b)",
                response_error, response_data, acknowledge, acknowledge_taken);

endmodule

// ----------------------------------------------------------------------------
// Binds
// ----------------------------------------------------------------------------

// The binds reach inside the design, which the sign-off bench must not do
// and a netlist could not serve, so tb/assert_cases.sh compiles this file
// beside the bench instead of design.json listing it.

bind ece_top ece_tb_flush_checks u_flush_checks (
  .clk           (clk),
  .rst_n         (unit_rst_n[BRANCH_SEQUENCER]),
  .flush_start   (flush_start),
  .flush_stripe  (flush_stripe),
  .flush_version (flush_version),
  .flush_done    (flush_done),
  .fl_valid      (fl_valid),
  .fl_ready      (fl_ready),
  .fl_last       (fl_last)
);

bind ece_slice ece_tb_slice_checks u_write_checks (
  .clk          (clk),
  .reset_n      (reset_n),
  .write_load   (modify_update || modify_is_read),
  .rd_valid     (rd_valid),
  .write_enable (write_enable),
  .read_forward (read_forward)
);

bind ece_flush_arbiter ece_tb_read_bus_checks u_read_bus_checks (
  .clk           (clk),
  .rst_n         (rst_n),
  .rd_valid      (rd_valid),
  .rd_data       (rd_data),
  .capture_valid (capture_valid),
  .capture_last  (capture_last),
  .capture_data  (capture_data)
);

bind ece_top ece_tb_reset_delta_checks u_reset_delta_checks (
  .clk         (clk),
  .xor_reset_n (u_xor.reset_n),
  .in_valid    (in_valid),
  .beat_valid  (u_xor.beat_valid),
  .delta_take  ({u_slice3.read_valid && u_slice3.read_update,
                 u_slice2.read_valid && u_slice2.read_update,
                 u_slice1.read_valid && u_slice1.read_update,
                 u_slice0.read_valid && u_slice0.read_update})
);

bind ece_csr ece_tb_response_checks u_response_checks (
  .clk              (clk),
  .pclk             (pclk),
  .rst_n            (rst_n),
  .apb_reset_sync   (apb_reset_sync),
  .acknowledge      (acknowledge),
  .acknowledge_sync (acknowledge_sync),
  .response_error   (response_error),
  .response_data    (response_data)
);
