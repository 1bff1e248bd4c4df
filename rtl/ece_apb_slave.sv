// ============================================================================
// ece_apb_slave.sv
// APB3 slave and request handshake, pclk side
// ============================================================================

module ece_apb_slave (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        core_in_reset_p,

  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  output logic        request,
  output logic [11:0] request_addr,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge_sync,
  input  logic        response_error,
  input  logic [31:0] response_data,

  input  logic        reset_flag_sync,
  output logic        reset_ack
);

  logic        live;
  logic        reset_seen;
  logic        ready;
  logic        slverr;
  logic [31:0] rdata;

  logic        pending;
  logic        transfer;
  logic        launch;
  logic        respond_core;
  logic        respond_local;
  logic        respond;
  logic        refused;

  // ----------------------------------------------------------------------------
  // Transfer control
  // ----------------------------------------------------------------------------

  // A request is pending while its phase differs from the acknowledge phase.
  // While the core is seen in reset, an access not yet sent is refused here at
  // once. One already sent waits for the acknowledge, which the core returns
  // with an error from reset, because the reset seen here may have ended
  // before the request reached the core.
  assign pending       = request ^ acknowledge_sync;
  assign transfer      = apb_sel & apb_enable & ~ready & prst_n;
  assign launch        = transfer & ~live & ~pending & ~core_in_reset_p;
  assign respond_core  = transfer & live & ~pending;
  assign respond_local = transfer & ~live & core_in_reset_p;
  assign respond       = respond_core | respond_local;
  assign refused       = respond_local | response_error;

  // ----------------------------------------------------------------------------
  // Request handshake
  // ----------------------------------------------------------------------------

  // The request phase toggles once per access. The APB reset clears it only
  // from its second cycle on, after the core has seen the APB reset and
  // follows the phase without performing it.
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!prst_n && reset_seen) begin
      request <= 1'b0;
    end else begin
      request <= request ^ launch;
    end
  end

  // the access in flight belongs to the current APB transfer
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      live <= 1'b0;
    end else if (launch) begin
      live <= 1'b1;
    end else if (!pending) begin
      live <= 1'b0;
    end
  end

  // held request, stable until the acknowledge phase matches
  always_ff @(posedge pclk) begin
    if (launch) begin
      request_addr  <= apb_addr;
      request_write <= apb_write;
      request_wdata <= apb_wdata;
    end
  end

  // ----------------------------------------------------------------------------
  // Core reset handshake
  // ----------------------------------------------------------------------------

  // The core's reset flag is returned through one more register, so the core
  // sees it only after every request launched before the flag was seen here
  // has reached the core. It is cleared in an APB reset, which makes it known
  // from power-up.
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      reset_ack <= 1'b0;
    end else begin
      reset_ack <= reset_flag_sync;
    end
  end

  // ----------------------------------------------------------------------------
  // Response
  // ----------------------------------------------------------------------------

  // The response is taken only in the cycle that sees the acknowledge phase
  // match, while the core holds it stable.
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      ready  <= 1'b0;
      slverr <= 1'b0;
      rdata  <= '0;
    end else begin
      ready <= respond;
      if (respond) begin
        slverr <= refused;
        rdata  <= refused ? '0 : response_data;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------------------

  assign apb_ready  = ready & prst_n;
  assign apb_slverr = slverr & ready & prst_n;
  assign apb_rdata  = rdata & {32{prst_n}};

endmodule
