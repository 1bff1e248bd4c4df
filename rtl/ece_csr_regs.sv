// ============================================================================
// ece_csr_regs.sv
// Control and status registers, core side
// ============================================================================

module ece_csr_regs #(
  parameter int NUM_SLOTS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request_sync,
  input  logic        apb_reset_sync,
  input  logic        reset_ack,
  output logic        reset_flag,
  input  logic [11:0] request_addr,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic        response_error,
  output logic [31:0] response_data,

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

  output logic        bist_request,
  input  logic        bist_active,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [32:0] bist_fail,
  input  logic [15:0] bist_cycles
);

  // ----------------------------------------------------------------------------
  // Register offsets
  // ----------------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_EPOCH       = 12'h00C;
  localparam logic [11:0] ADDR_PARITY_LO   = 12'h010;
  localparam logic [11:0] ADDR_PARITY_HI   = 12'h014;
  localparam logic [11:0] ADDR_RECORD_LO   = 12'h018;
  localparam logic [11:0] ADDR_RECORD_HI   = 12'h01C;
  localparam logic [11:0] ADDR_SCHED_ADDR  = 12'h020;
  localparam logic [6:0]  PAGE_SCHED_DATA  = 7'h02;
  localparam logic [11:0] ADDR_BIST_CTRL   = 12'h080;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h084;
  localparam logic [11:0] ADDR_BIST_FAIL0  = 12'h088;
  localparam logic [11:0] ADDR_BIST_FAIL1  = 12'h08C;
  localparam logic [11:0] ADDR_BIST_CYCLES = 12'h090;

  localparam logic [15:0] ID_CODE     = 16'hECE0;
  localparam logic [7:0]  ID_REVISION = 8'h01;
  localparam logic [7:0]  ID_SLOTS    = 8'(NUM_SLOTS);

  logic [1:0]   apb_reset_tail;
  logic         apb_in_reset;
  logic         reset_previous;
  logic         reset_start;
  logic         reset_renew;
  logic         reset_hold;
  logic         pending;
  logic         decline;
  logic         decode;
  logic         access;
  logic         access_phase;
  logic [11:0]  access_addr;
  logic         access_write;
  logic [31:0]  access_wdata;
  logic         access_start;

  logic         enable;
  logic [1:0]   epoch;
  logic [31:12] parity_base_low;
  logic [7:0]   parity_base_high;
  logic [31:5]  record_base_low;
  logic [7:0]   record_base_high;
  logic [5:0]   schedule_addr;

  // ----------------------------------------------------------------------------
  // APB reset state
  // ----------------------------------------------------------------------------

  // The APB side clears the request phase as late as the edge that releases
  // its reset, and the two synchronizers may differ by one cycle, so the APB
  // reset is stretched by two core cycles here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_reset_tail <= '1;
    end else begin
      apb_reset_tail <= {apb_reset_tail[0], ~apb_reset_sync};
    end
  end

  assign apb_in_reset = ~apb_reset_sync | (|apb_reset_tail);

  // ----------------------------------------------------------------------------
  // Core reset handshake
  // ----------------------------------------------------------------------------

  // A request launched before the APB side could see a core reset may reach
  // the core after the branches release. Requests are therefore declined from
  // the reset until an exchange of reset_flag that began after the reset has
  // come back through the APB side's register, at least two pclk edges after
  // the flag rose, when every request launched ahead of it has arrived. An
  // exchange still open when a reset begins may already have been seen by
  // the APB side, so it is finished and its return let fall before the
  // reset's own exchange starts. A long reset finishes the exchange while it
  // is held. While the APB side is in reset it launches nothing, so an
  // exchange started then counts as the reset's own, which also makes the
  // handshake known from power-up.
  always_ff @(posedge clk) begin
    reset_previous <= rst_n;
  end

  assign reset_start = ~rst_n & reset_previous;

  always_ff @(posedge clk) begin
    if (!apb_reset_sync) begin
      reset_renew <= 1'b0;
    end else if (reset_start) begin
      reset_renew <= 1'b1;
    end else if (!reset_flag && !reset_ack) begin
      reset_renew <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!apb_reset_sync) begin
      reset_flag <= 1'b1;
    end else if (reset_renew) begin
      if (!reset_flag && !reset_ack) begin
        reset_flag <= 1'b1;
      end else if (reset_flag && reset_ack) begin
        reset_flag <= 1'b0;
      end
    end else if (reset_flag && reset_ack && rst_n) begin
      reset_flag <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_hold <= 1'b1;
    end else if (!reset_renew && reset_flag && reset_ack) begin
      reset_hold <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Request capture
  // ----------------------------------------------------------------------------

  // A request is new while its phase differs from the acknowledge phase. The
  // held request is taken once, decoded in the next cycle, performed in the
  // cycle after, and answered by copying its phase.
  assign pending      = request_sync ^ acknowledge;
  assign decline      = apb_in_reset | reset_hold;
  assign access_start = pending & ~decode & ~access & ~decline;

  always_ff @(posedge clk) begin
    if (access_start) begin
      access_phase <= request_sync;
      access_addr  <= request_addr;
      access_write <= request_write;
      access_wdata <= request_wdata;
    end
  end

  // ----------------------------------------------------------------------------
  // Address decode
  // ----------------------------------------------------------------------------

  logic hit_id;
  logic hit_ctrl;
  logic hit_status;
  logic hit_epoch;
  logic hit_parity_low;
  logic hit_parity_high;
  logic hit_record_low;
  logic hit_record_high;
  logic hit_sched_addr;
  logic hit_sched_data;
  logic hit_bist_ctrl;
  logic hit_bist_status;
  logic hit_bist_fail0;
  logic hit_bist_fail1;
  logic hit_bist_cycles;
  logic mapped;

  logic decode_sched_data;
  logic decode_single;

  assign decode_sched_data = (access_addr[11:5] == PAGE_SCHED_DATA) & (access_addr[1:0] == 2'b00);

  assign decode_single = (access_addr == ADDR_ID)
                       | (access_addr == ADDR_CTRL)
                       | (access_addr == ADDR_STATUS)
                       | (access_addr == ADDR_EPOCH)
                       | (access_addr == ADDR_PARITY_LO)
                       | (access_addr == ADDR_PARITY_HI)
                       | (access_addr == ADDR_RECORD_LO)
                       | (access_addr == ADDR_RECORD_HI)
                       | (access_addr == ADDR_SCHED_ADDR)
                       | (access_addr == ADDR_BIST_CTRL)
                       | (access_addr == ADDR_BIST_STATUS)
                       | (access_addr == ADDR_BIST_FAIL0)
                       | (access_addr == ADDR_BIST_FAIL1)
                       | (access_addr == ADDR_BIST_CYCLES);

  // decoded one cycle ahead to keep the refusal and write enables short
  always_ff @(posedge clk) begin
    if (decode) begin
      hit_id          <= access_addr == ADDR_ID;
      hit_ctrl        <= access_addr == ADDR_CTRL;
      hit_status      <= access_addr == ADDR_STATUS;
      hit_epoch       <= access_addr == ADDR_EPOCH;
      hit_parity_low  <= access_addr == ADDR_PARITY_LO;
      hit_parity_high <= access_addr == ADDR_PARITY_HI;
      hit_record_low  <= access_addr == ADDR_RECORD_LO;
      hit_record_high <= access_addr == ADDR_RECORD_HI;
      hit_sched_addr  <= access_addr == ADDR_SCHED_ADDR;
      hit_sched_data  <= decode_sched_data;
      hit_bist_ctrl   <= access_addr == ADDR_BIST_CTRL;
      hit_bist_status <= access_addr == ADDR_BIST_STATUS;
      hit_bist_fail0  <= access_addr == ADDR_BIST_FAIL0;
      hit_bist_fail1  <= access_addr == ADDR_BIST_FAIL1;
      hit_bist_cycles <= access_addr == ADDR_BIST_CYCLES;
      mapped          <= decode_single | decode_sched_data;
    end
  end

  // ----------------------------------------------------------------------------
  // Refusals
  // ----------------------------------------------------------------------------

  logic start_bit;
  logic schedule_locked;
  logic refuse_schedule;
  logic refuse_start;
  logic refuse_enable;
  logic refuse_config;
  logic refuse;
  logic commit;

  assign start_bit       = access_wdata[0];
  assign schedule_locked = enable | bist_active;
  assign refuse_schedule = (hit_sched_addr | hit_sched_data) & schedule_locked;
  assign refuse_start    = hit_bist_ctrl & start_bit & (~st_idle | enable | bist_active);
  assign refuse_enable   = hit_ctrl & access_wdata[0] & bist_active;

  // A new epoch or base under outstanding loads or open stripes would
  // misdirect the load queue, so these registers change only while the
  // engine is disabled and idle.
  assign refuse_config   = (hit_epoch | hit_parity_low | hit_parity_high | hit_record_low | hit_record_high) & (enable | ~st_idle);

  assign refuse          = ~mapped | (access_write & (refuse_schedule | refuse_start | refuse_enable | refuse_config));
  assign commit          = access & access_write & ~refuse;

  assign bist_request = commit & hit_bist_ctrl & start_bit;

  // ----------------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------------

  logic [31:0] read_value;

  assign read_value = ({32{hit_id}}          & {ID_CODE, ID_SLOTS, ID_REVISION})
                    | ({32{hit_ctrl}}        & {30'b0, st_draining, enable})
                    | ({32{hit_status}}      & {20'b0, st_resident, 5'b0, bist_active, st_draining, st_idle})
                    | ({32{hit_epoch}}       & {30'b0, epoch})
                    | ({32{hit_parity_low}}  & {parity_base_low, 12'b0})
                    | ({32{hit_parity_high}} & {24'b0, parity_base_high})
                    | ({32{hit_record_low}}  & {record_base_low, 5'b0})
                    | ({32{hit_record_high}} & {24'b0, record_base_high})
                    | ({32{hit_sched_addr}}  & {26'b0, schedule_addr})
                    | ({32{hit_bist_status}} & {29'b0, bist_active, bist_pass, bist_done})
                    | ({32{hit_bist_fail0}}  & bist_fail[31:0])
                    | ({32{hit_bist_fail1}}  & {31'b0, bist_fail[32]})
                    | ({32{hit_bist_cycles}} & {16'b0, bist_cycles});

  // ----------------------------------------------------------------------------
  // Response
  // ----------------------------------------------------------------------------

  // A request that meets a core reset, the reset handshake or an APB reset is
  // answered with an error and not performed. The response changes only
  // together with the acknowledge phase, because the APB side may be taking
  // an earlier response until its request phase changes again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode      <= 1'b0;
      access      <= 1'b0;
      acknowledge <= request_sync;
      if (pending) begin
        response_error <= 1'b1;
      end
    end else begin
      decode <= access_start;
      access <= decode;
      if (access) begin
        acknowledge    <= access_phase;
        response_error <= refuse;
      end else if (decline && pending && !decode) begin
        acknowledge    <= request_sync;
        response_error <= 1'b1;
      end
    end
  end

  // no reset, so a core reset never changes read data under a pending capture
  always_ff @(posedge clk) begin
    if (access) begin
      response_data <= read_value;
    end
  end

  // ----------------------------------------------------------------------------
  // Configuration registers
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable           <= 1'b0;
      epoch            <= '0;
      parity_base_low  <= '0;
      parity_base_high <= '0;
      record_base_low  <= '0;
      record_base_high <= '0;
      schedule_addr    <= '0;
    end else if (commit) begin
      if (hit_ctrl) begin
        enable <= access_wdata[0] & ~access_wdata[1];
      end
      if (hit_epoch) begin
        epoch <= access_wdata[1:0];
      end
      if (hit_parity_low) begin
        parity_base_low <= access_wdata[31:12];
      end
      if (hit_parity_high) begin
        parity_base_high <= access_wdata[7:0];
      end
      if (hit_record_low) begin
        record_base_low <= access_wdata[31:5];
      end
      if (hit_record_high) begin
        record_base_high <= access_wdata[7:0];
      end
      if (hit_sched_addr) begin
        schedule_addr <= access_wdata[5:0];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Command pulses
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_start <= 1'b0;
      sched_valid <= 1'b0;
    end else begin
      drain_start <= commit & hit_ctrl & access_wdata[1];
      sched_valid <= commit & hit_sched_data;
    end
  end

  // ----------------------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------------------

  // Word and data of a schedule write come from the captured request, which
  // holds until the next access, long after the write pulse.
  assign cfg_enable      = enable;
  assign cfg_epoch       = epoch;
  assign cfg_parity_base = {parity_base_high, parity_base_low, 12'b0};
  assign cfg_record_base = {record_base_high, record_base_low, 5'b0};
  assign sched_word      = access_addr[4:2];
  assign sched_addr      = schedule_addr;
  assign sched_data      = access_wdata;

endmodule
