// ============================================================================
// ece_csr.sv
// APB registers, clock crossing and BIST control
// ============================================================================

module ece_csr #(
  parameter int NUM_SLOTS = 8
) (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_in_reset_p,

  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  output logic        cfg_enable,
  output logic [1:0]  cfg_epoch,
  output logic [39:0] cfg_parity_base,
  output logic [39:0] cfg_record_base,
  output logic        drain_start,

  output logic        sched_valid,
  output logic [2:0]  sched_word,
  output logic [5:0]  sched_addr,
  output logic [31:0] sched_data,

  input  logic        st_idle,
  input  logic        st_draining,
  input  logic [3:0]  st_resident,

  output logic        bist_start,
  input  logic [4:0]  bist_done_in,
  input  logic [32:0] bist_fail_in,
  output logic        bist_active
);

  logic        request;
  logic        request_sync;
  logic        apb_reset_sync;
  logic [11:0] request_addr;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        response_error;
  logic [31:0] response_data;
  logic        reset_flag;
  logic        reset_flag_sync;
  logic        reset_ack;
  logic        reset_ack_sync;

  logic        bist_request;
  logic        bist_done;
  logic        bist_pass;
  logic [32:0] bist_fail;
  logic [15:0] bist_cycles;

  // ----------------------------------------------------------------------------
  // APB side
  // ----------------------------------------------------------------------------

  ece_apb_slave u_apb (
    .pclk             (pclk),
    .prst_n           (prst_n),
    .core_in_reset_p  (core_in_reset_p),
    .apb_sel          (apb_sel),
    .apb_enable       (apb_enable),
    .apb_write        (apb_write),
    .apb_addr         (apb_addr),
    .apb_wdata        (apb_wdata),
    .apb_rdata        (apb_rdata),
    .apb_ready        (apb_ready),
    .apb_slverr       (apb_slverr),
    .request          (request),
    .request_addr     (request_addr),
    .request_write    (request_write),
    .request_wdata    (request_wdata),
    .acknowledge_sync (acknowledge_sync),
    .response_error   (response_error),
    .response_data    (response_data),
    .reset_flag_sync  (reset_flag_sync),
    .reset_ack        (reset_ack)
  );

  // ----------------------------------------------------------------------------
  // Handshake synchronizers
  // ----------------------------------------------------------------------------

  // Only the request and acknowledge phases, the core reset handshake and the
  // APB reset state cross. The held request and the response are sampled on
  // the far side after the phase change has been seen.
  ece_sync u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  ece_sync u_sync_acknowledge (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  ece_sync u_sync_reset_flag (
    .clk (pclk),
    .d   (reset_flag),
    .q   (reset_flag_sync)
  );

  ece_sync u_sync_reset_ack (
    .clk (clk),
    .d   (reset_ack),
    .q   (reset_ack_sync)
  );

  ece_sync u_sync_apb_reset (
    .clk (clk),
    .d   (prst_n),
    .q   (apb_reset_sync)
  );

  // ----------------------------------------------------------------------------
  // Core side
  // ----------------------------------------------------------------------------

  ece_csr_regs #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .request_sync    (request_sync),
    .apb_reset_sync  (apb_reset_sync),
    .reset_ack       (reset_ack_sync),
    .reset_flag      (reset_flag),
    .request_addr    (request_addr),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_error  (response_error),
    .response_data   (response_data),
    .cfg_enable      (cfg_enable),
    .cfg_epoch       (cfg_epoch),
    .cfg_parity_base (cfg_parity_base),
    .cfg_record_base (cfg_record_base),
    .drain_start     (drain_start),
    .sched_valid     (sched_valid),
    .sched_word      (sched_word),
    .sched_addr      (sched_addr),
    .sched_data      (sched_data),
    .st_idle         (st_idle),
    .st_draining     (st_draining),
    .st_resident     (st_resident),
    .bist_request    (bist_request),
    .bist_active     (bist_active),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .bist_fail       (bist_fail),
    .bist_cycles     (bist_cycles)
  );

  ece_bist_ctrl u_bist (
    .clk          (clk),
    .rst_n        (rst_n),
    .bist_request (bist_request),
    .bist_start   (bist_start),
    .bist_done_in (bist_done_in),
    .bist_fail_in (bist_fail_in),
    .bist_active  (bist_active),
    .bist_done    (bist_done),
    .bist_pass    (bist_pass),
    .bist_fail    (bist_fail),
    .bist_cycles  (bist_cycles)
  );

endmodule
