// ============================================================================
// ece_tb.sv
// Self-checking top-level testbench of ece_top
// ============================================================================

module ece_tb;
  import ece_tb_ref_pkg::*;

  // --------------------------------------------------------------------------
  // Register offsets
  // --------------------------------------------------------------------------

  localparam bit [11:0] REG_ID          = 12'h000;
  localparam bit [11:0] REG_CTRL        = 12'h004;
  localparam bit [11:0] REG_STATUS      = 12'h008;
  localparam bit [11:0] REG_EPOCH       = 12'h00C;
  localparam bit [11:0] REG_PBASE_LO    = 12'h010;
  localparam bit [11:0] REG_PBASE_HI    = 12'h014;
  localparam bit [11:0] REG_RBASE_LO    = 12'h018;
  localparam bit [11:0] REG_RBASE_HI    = 12'h01C;
  localparam bit [11:0] REG_SCHED_ADDR  = 12'h020;
  localparam bit [11:0] REG_SCHED_DATA  = 12'h040;
  localparam bit [11:0] REG_BIST_CTRL   = 12'h080;
  localparam bit [11:0] REG_BIST_STATUS = 12'h084;
  localparam bit [11:0] REG_BIST_FAIL0  = 12'h088;
  localparam bit [11:0] REG_BIST_FAIL1  = 12'h08C;
  localparam bit [11:0] REG_BIST_CYCLES = 12'h090;

  localparam addr_t RUN_PARITY_BASE = 40'hC5_4321_0000;
  localparam addr_t RUN_RECORD_BASE = 40'h3A_BCDE_F0E0;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  localparam real PCLK_PERIOD_NS = 10.0;

  real     period_ns     = 0.909;
  logic    clk           = 1'b0;
  logic    pclk          = 1'b0;
  realtime clk_rise_time = 0.0;

  initial begin
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns  = period_ns - high_ns;
    #0.2;
    forever begin
      #(low_ns);
      clk           = 1'b1;
      clk_rise_time = $realtime;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // pclk is 100 MHz with an offset that drifts against clk
  initial begin
    #1.37;
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      pclk = ~pclk;
    end
  end

  // --------------------------------------------------------------------------
  // Resets and the bench's view of when each domain is in reset
  // --------------------------------------------------------------------------

  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  // Ports are judged only once a reset has acted, since the design's
  // synchronizers start from unknown values
  logic core_sync1 = 1'b1;
  logic core_sync2 = 1'b1;
  logic core_sync3 = 1'b1;
  logic apb_sync1  = 1'b1;
  logic apb_sync2  = 1'b1;
  logic core_armed = 1'b0;
  logic apb_armed  = 1'b0;

  always @(posedge clk) begin
    core_sync1 <= rst_n;
    core_sync2 <= core_sync1;
    core_sync3 <= core_sync2;
    if (!core_sync3)
      core_armed <= 1'b1;
  end

  always @(posedge pclk) begin
    apb_sync1 <= presetn;
    apb_sync2 <= apb_sync1;
    if (!apb_sync2)
      apb_armed <= 1'b1;
  end

  wire core_in_reset = !core_sync3;
  wire apb_in_reset  = !apb_sync2;

  // The reference forgets what a core reset loses once the reset has acted
  int core_resets_seen = 0;
  bit core_reset_noted = 1'b0;

  always @(posedge clk) begin
    if (core_armed && core_in_reset && !core_reset_noted) begin
      core_reset();
      core_resets_seen++;
      core_reset_noted = 1'b1;
    end
    if (!core_in_reset)
      core_reset_noted = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Design and bench models
  // --------------------------------------------------------------------------

  logic         ing_valid;
  logic         ing_ready;
  logic         ing_first;
  logic [63:0]  ing_desc;
  logic [255:0] ing_old;
  logic [255:0] ing_new;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [31:0]  cpl_data;
  logic         ld_req_valid;
  logic         ld_req_ready;
  logic [39:0]  ld_req_addr;
  logic [7:0]   ld_req_tag;
  logic         ld_valid;
  logic         ld_ready;
  logic [7:0]   ld_tag;
  logic [255:0] ld_data;
  logic         fl_valid;
  logic         fl_ready;
  logic [39:0]  fl_addr;
  logic         fl_last;
  logic [255:0] fl_data;
  logic         apb_sel;
  logic         apb_enable;
  logic         apb_write;
  logic [11:0]  apb_addr;
  logic [31:0]  apb_wdata;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic [23:0]  scan_out;

  ece_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .ing_valid    (ing_valid),
    .ing_ready    (ing_ready),
    .ing_first    (ing_first),
    .ing_desc     (ing_desc),
    .ing_old      (ing_old),
    .ing_new      (ing_new),
    .cpl_valid    (cpl_valid),
    .cpl_ready    (cpl_ready),
    .cpl_data     (cpl_data),
    .ld_req_valid (ld_req_valid),
    .ld_req_ready (ld_req_ready),
    .ld_req_addr  (ld_req_addr),
    .ld_req_tag   (ld_req_tag),
    .ld_valid     (ld_valid),
    .ld_ready     (ld_ready),
    .ld_tag       (ld_tag),
    .ld_data      (ld_data),
    .fl_valid     (fl_valid),
    .fl_ready     (fl_ready),
    .fl_addr      (fl_addr),
    .fl_last      (fl_last),
    .fl_data      (fl_data),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (24'b0),
    .scan_out     (scan_out)
  );

  ece_tb_host u_host (
    .clk           (clk),
    .core_armed    (core_armed),
    .core_in_reset (core_in_reset),
    .ing_valid     (ing_valid),
    .ing_ready     (ing_ready),
    .ing_first     (ing_first),
    .ing_desc      (ing_desc),
    .ing_old       (ing_old),
    .ing_new       (ing_new),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data)
  );

  ece_tb_ddr u_ddr (
    .clk           (clk),
    .core_armed    (core_armed),
    .core_in_reset (core_in_reset),
    .ld_req_valid  (ld_req_valid),
    .ld_req_ready  (ld_req_ready),
    .ld_req_addr   (ld_req_addr),
    .ld_req_tag    (ld_req_tag),
    .ld_valid      (ld_valid),
    .ld_ready      (ld_ready),
    .ld_tag        (ld_tag),
    .ld_data       (ld_data),
    .fl_valid      (fl_valid),
    .fl_ready      (fl_ready),
    .fl_addr       (fl_addr),
    .fl_last       (fl_last),
    .fl_data       (fl_data)
  );

  ece_tb_apb u_apb (
    .pclk         (pclk),
    .apb_armed    (apb_armed),
    .apb_in_reset (apb_in_reset),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr)
  );

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  task automatic apb_do(input bit write, input bit [11:0] addr, input bit [31:0] wdata, input bit refused,
                        input bit compare, input bit [31:0] want, input bit [31:0] mask, input string what);
    int ticket;
    ticket = u_apb.post(write, addr, wdata, refused, compare, want, mask, what);
    wait (u_apb.served >= ticket);
  endtask

  task automatic wr(input bit [11:0] addr, input bit [31:0] data);
    apb_do(1'b1, addr, data, 1'b0, 1'b0, '0, '0, "register write");
  endtask

  task automatic wr_refused(input bit [11:0] addr, input bit [31:0] data, input string why);
    apb_do(1'b1, addr, data, 1'b1, 1'b0, '0, '0, why);
  endtask

  task automatic rd(input bit [11:0] addr, output bit [31:0] data);
    apb_do(1'b0, addr, '0, 1'b0, 1'b0, '0, '0, "register read");
    data = u_apb.last_rdata;
  endtask

  task automatic rd_refused(input bit [11:0] addr, input string why);
    apb_do(1'b0, addr, '0, 1'b1, 1'b0, '0, '0, why);
  endtask

  task automatic rd_expect(input bit [11:0] addr, input bit [31:0] want, input bit [31:0] mask, input string what);
    apb_do(1'b0, addr, '0, 1'b0, 1'b1, want, mask, what);
  endtask

  // --------------------------------------------------------------------------
  // Software steps
  // --------------------------------------------------------------------------

  beat_t sched_word[64];
  bit    sched_made[64];

  task automatic configure(input bit [1:0] new_epoch);
    parity_base = RUN_PARITY_BASE;
    record_base = RUN_RECORD_BASE;
    wr(REG_PBASE_LO, RUN_PARITY_BASE[31:0] | 32'h0000_0ABC);
    wr(REG_PBASE_HI, {24'hA5_5A5A, RUN_PARITY_BASE[39:32]});
    wr(REG_RBASE_LO, RUN_RECORD_BASE[31:0] | 32'h0000_0011);
    wr(REG_RBASE_HI, {24'h5A_A5A5, RUN_RECORD_BASE[39:32]});
    wr(REG_EPOCH, {30'h2AAA_AAAA, new_epoch});
    epoch = new_epoch;
    rd_expect(REG_PBASE_LO, RUN_PARITY_BASE[31:0], 32'hFFFF_FFFF, "PARITY_BASE_LO");
    rd_expect(REG_PBASE_HI, {24'h0, RUN_PARITY_BASE[39:32]}, 32'h0000_00FF, "PARITY_BASE_HI");
    rd_expect(REG_RBASE_LO, RUN_RECORD_BASE[31:0], 32'hFFFF_FFFF, "RECORD_BASE_LO");
    rd_expect(REG_RBASE_HI, {24'h0, RUN_RECORD_BASE[39:32]}, 32'h0000_00FF, "RECORD_BASE_HI");
    rd_expect(REG_EPOCH, {30'h0, new_epoch}, 32'h0000_0003, "EPOCH");
  endtask

  task automatic load_entry(input int entry);
    if (!sched_made[entry]) begin
      sched_word[entry] = pattern({$urandom, $urandom});
      sched_made[entry] = 1'b1;
    end
    wr(REG_SCHED_ADDR, 32'(entry));
    for (int k = 0; k < 8; k++)
      wr(REG_SCHED_DATA + 12'(4 * k), sched_word[entry][32*k +: 32]);
    sched[entry]        = sched_word[entry];
    sched_loaded[entry] = 1'b1;
  endtask

  // A new word for the entry, with a read of each staging word after its
  // write. The reads return 0 and carry random write data, which must not
  // reach the staged words.
  task automatic load_entry_read_back(input int entry);
    sched_word[entry] = pattern({$urandom, $urandom});
    sched_made[entry] = 1'b1;
    wr(REG_SCHED_ADDR, 32'(entry));
    for (int k = 0; k < 8; k++) begin
      wr(REG_SCHED_DATA + 12'(4 * k), sched_word[entry][32*k +: 32]);
      if (k < 7)
        rd_expect(REG_SCHED_DATA + 12'(4 * k), 32'h0, 32'hFFFF_FFFF, $sformatf("SCHED_DATA%0d reads zero", k));
    end
    sched[entry]        = sched_word[entry];
    sched_loaded[entry] = 1'b1;
  endtask

  task automatic load_entries(input int entries[$]);
    foreach (entries[i])
      load_entry(entries[i]);
  endtask

  // Enable with a beat already waiting: the beat is refused until ENABLE is
  // set, and taken before the enabling write is answered.
  task automatic enable_with_waiting_beat(input string after);
    realtime accepted_at;
    check(!u_host.idle(), $sformatf("%s: no beat was waiting for ENABLE", after));
    check(u_host.accepted == u_host.mark_count, $sformatf("%s: %0d beats accepted before ENABLE was set", after, u_host.accepted - u_host.mark_count));
    wr(REG_CTRL, 32'h1);
    repeat (2) @(posedge clk);
    accepted_at = u_host.mark_accept_time;
    check(u_host.accepted > u_host.mark_count, $sformatf("%s: no beat accepted after ENABLE was set", after));
    check(accepted_at > u_apb.setup_time && accepted_at <= u_apb.done_time,
          $sformatf("%s: first beat accepted at %0.3f ns, outside the ENABLE write (%0.3f to %0.3f ns)", after, accepted_at, u_apb.setup_time, u_apb.done_time));
    $display("NOTE %s: first beat accepted %0.1f core cycles after the ENABLE write's access phase began", after, (accepted_at - u_apb.access_time) / period_ns);
  endtask

  task automatic read_status(output bit [31:0] status);
    rd(REG_STATUS, status);
  endtask

  task automatic wait_idle_status(input int limit_us, input string what);
    bit [31:0] status;
    realtime   give_up;
    give_up = $realtime + limit_us * 1000.0;
    forever begin
      read_status(status);
      if (status[0] && !status[1])
        break;
      if ($realtime > give_up) begin
        fail($sformatf("%s: STATUS %08h did not reach IDLE", what, status));
        break;
      end
    end
  endtask

  task automatic wait_completions(input int limit_cycles, input string what);
    int waited;
    waited = 0;
    while (expected.size() > 0 && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
    end
    check(expected.size() == 0, $sformatf("%s: %0d completions missing", what, expected.size()));
  endtask

  task automatic wait_host(input int limit_cycles, input string what);
    int waited;
    waited = 0;
    while (!u_host.idle() && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
    end
    check(u_host.idle(), $sformatf("%s: host still has %0d beats after %0d cycles", what, u_host.queue.size(), limit_cycles));
  endtask

  // Loads returned and merged, so no service work is pending
  task automatic wait_loads(input int limit_cycles, input string what);
    int waited;
    waited = 0;
    while ((u_ddr.pending_beats() > 0 || u_ddr.outstanding > 0) && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
    end
    check(u_ddr.pending_beats() == 0, $sformatf("%s: %0d load beats not taken", what, u_ddr.pending_beats()));
    repeat (80) @(posedge clk);
  endtask

  // A drain that has a dirty slot to flush is seen running
  task automatic drain(input string what, input bit busy = 1'b1);
    bit [31:0] status;
    wr(REG_CTRL, 32'h2);
    if (busy) begin
      read_status(status);
      check(status[1] && !status[0], $sformatf("%s: STATUS %08h during a drain with dirty stripes", what, status));
      rd_expect(REG_CTRL, 32'h2, 32'h3, $sformatf("%s: CTRL during the drain", what));
    end
    wait_idle_status(200, what);
    wait_completions(2000, what);
    read_status(status);
    check(status[0] && status[11:8] == 4'd0 && !status[1] && !status[2], $sformatf("%s: STATUS %08h after the drain", what, status));
    rd_expect(REG_CTRL, 32'h0, 32'h3, $sformatf("%s: CTRL after the drain", what));
    check(u_ddr.flush_stripe < 0, $sformatf("%s: a flush is still open", what));
    idle_reached();
  endtask

  // EPOCH and the base registers are refused while ENABLE is 1 or IDLE is 0.
  // A write that gets through is undone, so that the rest of the run keeps
  // its meaning.
  task automatic config_refused(input string what);
    bit [11:0] offset[5];
    bit [31:0] held[5];
    bit [31:0] mask[5];
    bit [31:0] flip[5];
    bit [31:0] value;
    offset = '{REG_EPOCH, REG_PBASE_LO, REG_PBASE_HI, REG_RBASE_LO, REG_RBASE_HI};
    held   = '{{30'h0, epoch}, parity_base[31:0], {24'h0, parity_base[39:32]}, record_base[31:0], {24'h0, record_base[39:32]}};
    mask   = '{32'h0000_0003, 32'hFFFF_F000, 32'h0000_00FF, 32'hFFFF_FFE0, 32'h0000_00FF};
    flip   = '{32'h0000_0003, 32'h0040_1000, 32'h0000_0081, 32'h0000_0120, 32'h0000_0042};
    foreach (offset[i]) begin
      wr_refused(offset[i], held[i] ^ flip[i], what);
      rd(offset[i], value);
      check((value & mask[i]) == (held[i] & mask[i]), $sformatf("%s: register %03h reads %08h after a refused write, expected %08h", what, offset[i], value, held[i] & mask[i]));
      if ((value & mask[i]) != (held[i] & mask[i]))
        wr(offset[i], held[i]);
    end
  endtask

  // No flush open and no load beat owed for a while
  task automatic wait_quiet(input int limit_cycles, input string what);
    int waited;
    int calm;
    waited = 0;
    calm   = 0;
    while (calm < 40 && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
      if (u_ddr.flush_stripe < 0 && u_ddr.pending_beats() == 0 && u_ddr.outstanding == 0)
        calm++;
      else
        calm = 0;
    end
    check(calm >= 40, $sformatf("%s: flushes or loads still running after %0d cycles", what, limit_cycles));
  endtask

  // --------------------------------------------------------------------------
  // Stripes and chunks
  // --------------------------------------------------------------------------

  bit        stripe_taken[int];
  int        chunks_queued = 0;
  bit [15:0] tag_next      = 16'h0001;

  // Stripe numbers mix random values, values with few zeros or few ones,
  // and neighbours one bit away from a taken stripe, so that every bit of
  // the directory's stripe compare matters. Numbers with at most one zero
  // bit are kept for the rewrite run's stripes of nearly all ones.
  int        stripe_list[$];

  function automatic int new_stripe();
    int        stripe;
    bit [15:0] first;
    do begin
      case ($urandom_range(3, 0))
        0:       stripe = int'($urandom_range(32'hFF_FFFF, 0) | 32'hFF_F0F0);
        1:       stripe = int'($urandom_range(32'hFF_FFFF, 0) & 32'h0F_0F0F);
        2:       stripe = stripe_list.size() > 0 ? stripe_list[$urandom_range(stripe_list.size() - 1, 0)] ^ (1 << $urandom_range(23, 0)) : 0;
        default: stripe = int'($urandom_range(32'hFF_FFFF, 0));
      endcase
    end while (stripe_taken.exists(stripe) || ($countones(stripe) >= 23));
    stripe_list.push_back(stripe);
    stripe_taken[stripe] = 1'b1;
    case ($urandom_range(5, 0))
      0:       first = 16'hFFFE;
      1:       first = 16'h0000;
      default: first = 16'($urandom);
    endcase
    create_stripe(stripe, first);
    return stripe;
  endfunction

  // A stripe of a given number, or -1 where that number is taken
  function automatic int fixed_stripe(int stripe);
    if (stripe_taken.exists(stripe))
      return -1;
    stripe_list.push_back(stripe);
    stripe_taken[stripe] = 1'b1;
    create_stripe(stripe, 16'($urandom));
    return stripe;
  endfunction

  // Version of the next chunk queued for a stripe, counting queued chunks
  bit [15:0] queued_version[int];

  function automatic bit [15:0] upcoming(int stripe);
    if (queued_version.exists(stripe))
      return queued_version[stripe];
    return next_version(stripe);
  endfunction

  // Queue one chunk; gap_beat gets gap_len idle cycles before it
  function automatic int send(int stripe, int entry, bit [15:0] version_field,
                              int gap_before = 0, int gap_beat = -1, int gap_len = 1,
                              int random_gaps = 0, bit from_case = 1'b0, bit [31:0] seed = 0);
    chunk_request_t chunk;
    chunk.chunk       = chunks_queued++;
    chunk.desc        = {stripe[23:0], version_field, 2'($urandom), entry[5:0], tag_next};
    chunk.gap_before  = gap_before;
    chunk.gap_beat    = gap_beat;
    chunk.gap_len     = gap_len;
    chunk.random_gaps = random_gaps;
    chunk.from_case   = from_case;
    chunk.seed        = seed;
    u_host.request(chunk);
    tag_next++;
    if (version_field == upcoming(stripe))
      queued_version[stripe] = version_field + 16'd1;
    return chunk.chunk;
  endfunction

  // Chunk with the stripe's next version
  function automatic int send_next(int stripe, int entry, int gap_before = 0, int gap_beat = -1, int random_gaps = 0);
    return send(stripe, entry, upcoming(stripe), gap_before, gap_beat, 1, random_gaps);
  endfunction

  function automatic real gbps_of(int first_chunk, int last_chunk, output longint beats, output longint cycles);
    beats  = longint'(last_chunk - first_chunk + 1) * BEATS;
    cycles = u_host.last_cycle[last_chunk] - u_host.first_cycle[first_chunk] + 1;
    return 256.0 * beats / (cycles * period_ns);
  endfunction

  function automatic int pick_entry(int entries[$]);
    return entries[$urandom_range(entries.size() - 1, 0)];
  endfunction

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Pin edges fall between clock edges, at a random point
  task automatic core_reset_assert();
    @(posedge clk);
    #($urandom_range(800, 50) / 1000.0 * period_ns);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #($urandom_range(800, 50) / 1000.0 * period_ns);
    rst_n = 1'b1;
    while (core_in_reset)
      @(posedge clk);
  endtask

  // Releases presetn and returns just ahead of the pclk edge that ends the
  // reset, so the next access's setup phase is the first cycle after it
  task automatic apb_reset_release();
    @(posedge pclk);
    #($urandom_range(8000, 1000) / 1000.0);
    presetn = 1'b1;
    do
      @(negedge pclk);
    while (!(apb_sync1 && !apb_sync2));
  endtask

  // Both resets from time zero; the first access follows the APB reset at once
  task automatic power_up();
    bit [31:0] id;
    repeat (24) @(posedge clk);
    core_reset_release();
    repeat (6) @(posedge pclk);
    apb_reset_release();
    rd(REG_ID, id);
    check(id[31:16] == 16'hECE0 && id[7:0] == 8'h01, $sformatf("ID reads %08h", id));
    check(id[15:8] >= 8'd4 && id[15:8] <= 8'd8, $sformatf("ID gives %0d slots", id[15:8]));
    num_slots = int'(id[15:8]);
    rd_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after reset");
    rd_expect(REG_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after reset");
    rd_expect(REG_EPOCH, 32'h0, 32'hFFFF_FFFF, "EPOCH after reset");
  endtask

  // --------------------------------------------------------------------------
  // Run control
  // --------------------------------------------------------------------------

  string  test_name     = "workload";
  int     seed          = 1;
  longint limit_cycles  = 200000;

  task automatic finish_run();
    int stripes_checked;
    int beats_checked;
    check(u_host.idle(), "host beats left at the end");
    check(expected.size() == 0, $sformatf("%0d completions missing at the end", expected.size()));
    check_dram(stripes_checked, beats_checked);
    $display("NOTE %s: %0d granted and %0d dropped chunks, %0d completions (%0d with error), %0d lost to reset",
             test_name, granted_chunks, dropped_chunks, completions, errors_completed, lost_completions);
    $display("NOTE %s: %0d load requests, %0d load beats (%0d stale), %0d flushes, %0d flush beats",
             test_name, u_ddr.requests, u_ddr.load_beats, u_ddr.stale_beats, u_ddr.flushes, u_ddr.flush_beats);
    $display("NOTE %s: DRAM checked for %0d stripes (%0d beats), %0d checks, %0d errors",
             test_name, stripes_checked, beats_checked, checks, errors);
    $display("FIGURE cycles %0d", u_host.cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    $finish;
  endtask

  initial begin : watchdog
    #1;
    wait (limit_cycles > 0);
    while (u_host.cycle < limit_cycles)
      #1000.0;
    fail($sformatf("watchdog: %s still running after %0d core cycles", test_name, limit_cycles));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // --------------------------------------------------------------------------
  // Sustained workload
  // --------------------------------------------------------------------------

  task automatic test_workload();
    int        entries[$];
    int        warm[$];
    int        clean;
    int        first_id;
    int        last_id;
    int        id;
    longint    beats;
    longint    cycles;
    real       gbps;
    bit [31:0] status;

    entries = '{6'h00, 6'h05, 6'h0A, 6'h1F, 6'h13, 6'h26, 6'h38, 6'h3C};
    warm.push_back(new_stripe());
    void'(send_next(warm[0], entries[0]));
    power_up();
    configure(2'd1);
    load_entries(entries);
    enable_with_waiting_beat("power-up");

    // Warm-up: one slot stays free, so nothing is evicted
    for (int s = 1; s < num_slots - 1; s++) begin
      warm.push_back(new_stripe());
      void'(send_next(warm[s], pick_entry(entries)));
    end
    wait_host(40000, "warm-up");
    wait_loads(20000, "warm-up");
    read_status(status);
    check(status[11:8] == 4'(num_slots - 1), $sformatf("STATUS %08h after warm-up, expected %0d resident", status, num_slots - 1));

    // Every chunk hits, back to back, with profile and column changing
    first_id = -1;
    for (int round = 0; round < 3; round++) begin
      foreach (warm[s]) begin
        id = send_next(warm[s], pick_entry(entries));
        if (first_id < 0)
          first_id = id;
        last_id = id;
      end
    end
    repeat (300) @(posedge clk);
    config_refused("hit stream");
    wait_host(20000, "hit stream");
    gbps = gbps_of(first_id + 1, last_id, beats, cycles);
    $display("NOTE workload: %0d beats in %0d cycles over chunks %0d to %0d", beats, cycles, first_id + 1, last_id);
    $display("FIGURE ingress_gbps %0.2f", gbps);
    check(cycles == beats, $sformatf("hit stream took %0d cycles for %0d beats", cycles, beats));

    // Replays after the window complete with an error; a stripe that only
    // ever had a dropped chunk stays clean and is freed without a flush
    void'(send(warm[0], entries[1], upcoming(warm[0]) - 16'd1));
    void'(send(warm[1], entries[2], upcoming(warm[1]) + 16'd3));
    clean = new_stripe();
    void'(send(clean, entries[3], upcoming(clean) + 16'd1));
    wait_host(4000, "replays");
    drain("workload");
    check(!u_ddr.flushes_of.exists(clean), "a stripe with only a dropped chunk was flushed");
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // BIST and the register map
  // --------------------------------------------------------------------------

  task automatic run_bist(input string what, output bit [31:0] bist_status, output bit [31:0] fail0,
                          output bit [31:0] fail1, output bit [31:0] bist_cycles);
    realtime started;
    realtime give_up;
    ece_tb_fault_pkg::macro_writes = 0;
    wr(REG_BIST_CTRL, 32'h1);
    started = u_apb.setup_time;
    sched_loaded = '{default: 1'b0};
    rd(REG_BIST_STATUS, bist_status);
    check(bist_status[2] && !bist_status[0], $sformatf("%s: BIST_STATUS %08h just after START", what, bist_status));
    give_up = $realtime + 12000.0 * period_ns;
    forever begin
      rd(REG_BIST_STATUS, bist_status);
      if (bist_status[0] || $realtime > give_up)
        break;
    end
    check(bist_status[0] && !bist_status[2], $sformatf("%s: BIST_STATUS %08h, no end", what, bist_status));
    rd(REG_BIST_FAIL0, fail0);
    rd(REG_BIST_FAIL1, fail1);
    rd(REG_BIST_CYCLES, bist_cycles);
    check(bist_cycles[15:0] > 16'd0 && real'(bist_cycles[15:0]) <= ($realtime - started) / period_ns,
          $sformatf("%s: BIST_CYCLES %0d against %0.0f cycles seen", what, bist_cycles[15:0], ($realtime - started) / period_ns));
    check(bist_cycles[15:0] == 16'd5126, $sformatf("%s: BIST_CYCLES %0d, not the 5126 of March C- with two backgrounds on 256 words", what, bist_cycles[15:0]));
    // March C- writes each word five times a background: 10 x 256 in each of
    // the 32 buffer macros and 10 x 64 in the schedule macro.
    check(ece_tb_fault_pkg::macro_writes == 32 * 2560 + 640,
          $sformatf("%s: %0d macro writes, not the %0d of March C- on every macro", what,
                    ece_tb_fault_pkg::macro_writes, 32 * 2560 + 640));
    $display("NOTE %s: BIST_STATUS %08h FAIL0 %08h FAIL1 %08h, %0d cycles", what, bist_status, fail0, fail1, bist_cycles[15:0]);
  endtask

  // A first beat held at the hold stage when a drain begins: the drain still
  // ends with every dirty stripe flushed, IDLE stays 0 and BIST is refused
  // while the beat is held, and the chunk goes on once ENABLE is set again.
  // The caller has made the hold (ld_req_ready or cpl_ready held low); both
  // are let go once the drain has been seen running.
  task automatic drain_behind_held_beat(input string what, input int stripe, input int entry, input int dirty[$]);
    int        id;
    bit [31:0] status;
    realtime   give_up;
    longint    last_flush;

    id = send_next(stripe, entry);
    while (!u_host.first_cycle.exists(id))
      @(posedge clk);
    repeat (40) @(posedge clk);
    check(!u_host.beat_cycle.exists(BEATS * id + 2), $sformatf("%s: the chunk was not held", what));
    wr(REG_CTRL, 32'h2);
    read_status(status);
    check(status[1] && !status[0], $sformatf("%s: STATUS %08h at the start of the drain", what, status));
    wr_refused(REG_BIST_CTRL, 32'h1, $sformatf("%s: BIST START during the drain", what));
    config_refused($sformatf("%s: drain running", what));
    u_ddr.request_hold = 1'b0;

    // With completions still waiting for the host, IDLE stays 0 after the
    // last flush, whether or not DRAINING has cleared
    if (u_host.cpl_hold) begin
      foreach (dirty[i]) begin
        give_up = $realtime + 20000.0;
        while (!(u_ddr.flush_end_cycle.exists(dirty[i]) && u_ddr.flush_end_cycle[dirty[i]] > u_host.first_cycle[id]) && $realtime < give_up)
          @(posedge clk);
      end
      repeat (100) @(posedge clk);
      last_flush = 0;
      foreach (dirty[i])
        if (u_ddr.flush_end_cycle.exists(dirty[i]) && u_ddr.flush_end_cycle[dirty[i]] > last_flush)
          last_flush = u_ddr.flush_end_cycle[dirty[i]];
      read_status(status);
      check(!status[0] && expected.size() > 1,
            $sformatf("%s: STATUS %08h at cycle %0d, after the last flush (cycle %0d) with %0d completions not accepted, expected IDLE 0",
                      what, status, u_host.cycle, last_flush, expected.size() - 1));
    end
    u_host.cpl_hold = 1'b0;

    // DRAINING clears with the beat still held
    give_up = $realtime + 200000.0;
    do
      read_status(status);
    while (status[1] && $realtime < give_up);
    check(!status[1], $sformatf("%s: STATUS %08h, the drain did not end behind the held beat", what, status));
    check(!status[0] && status[11:8] == 4'd0, $sformatf("%s: STATUS %08h after the drain, expected IDLE 0 and no slot resident", what, status));
    check(expected.size() == 1, $sformatf("%s: %0d completions outstanding after the drain, expected only the held chunk's", what, expected.size()));
    foreach (dirty[i])
      check(u_ddr.flushes_of.exists(dirty[i]) && u_ddr.flush_end_cycle[dirty[i]] > u_host.first_cycle[id],
            $sformatf("%s: dirty stripe %06h was not flushed by the drain", what, dirty[i]));
    check(u_ddr.flush_stripe < 0, $sformatf("%s: a flush is still open after the drain", what));
    wr_refused(REG_BIST_CTRL, 32'h1, $sformatf("%s: BIST START with a first beat held", what));
    config_refused($sformatf("%s: first beat held", what));
    rd_expect(REG_STATUS, 32'h0, 32'h0000_0F07, $sformatf("%s: STATUS with the beat held", what));
    rd_expect(REG_CTRL, 32'h0, 32'h3, $sformatf("%s: CTRL with the beat held", what));
    check(!u_host.beat_cycle.exists(BEATS * id + 2), $sformatf("%s: the held chunk went on with ENABLE clear", what));

    // ENABLE again: the chunk misses, loads the drained stripe and completes
    wr(REG_CTRL, 32'h1);
    wait_host(20000, what);
    wait_completions(2000, what);
  endtask

  task automatic test_bist();
    int        entries[$];
    int        stripes[$];
    bit [31:0] value;
    bit [31:0] bist_status;
    bit [31:0] fail0;
    bit [31:0] fail1;
    bit [31:0] bist_cycles;
    int        late;
    bit [11:0] holes[$];

    holes = '{12'h024, 12'h03C, 12'h060, 12'h094, 12'h7FC, 12'hFFC};

    entries = '{6'h01, 6'h12, 6'h23, 6'h34};
    stripes.push_back(new_stripe());
    void'(send_next(stripes[0], entries[0]));
    power_up();
    configure(2'd2);
    load_entries(entries);

    // Register map
    rd_expect(REG_SCHED_ADDR, 32'h34, 32'hFFFF_FFFF, "SCHED_ADDR");
    rd_expect(REG_SCHED_DATA, 32'h0, 32'hFFFF_FFFF, "SCHED_DATA0 reads zero");
    rd_expect(REG_SCHED_DATA + 12'h1C, 32'h0, 32'hFFFF_FFFF, "SCHED_DATA7 reads zero");
    rd_expect(REG_BIST_CTRL, 32'h0, 32'hFFFF_FFFF, "BIST_CTRL reads zero");
    rd_expect(REG_BIST_STATUS, 32'h0, 32'h0000_0007, "BIST_STATUS before any run");
    foreach (holes[i]) begin
      rd_refused(holes[i], "unmapped offset");
      wr_refused(holes[i], 32'hFFFF_FFFF, "unmapped offset");
    end
    enable_with_waiting_beat("power-up");
    wr_refused(REG_SCHED_ADDR, 32'h3, "SCHED_ADDR while ENABLE is set");
    wr_refused(REG_SCHED_DATA + 12'h1C, 32'h3, "SCHED_DATA7 while ENABLE is set");
    wr_refused(REG_BIST_CTRL, 32'h1, "BIST START while ENABLE is set");
    rd_expect(REG_SCHED_ADDR, 32'h34, 32'h3F, "SCHED_ADDR after a refused write");
    rd_expect(REG_CTRL, 32'h1, 32'h3, "CTRL with ENABLE");
    config_refused("ENABLE set");

    // Drain behind a first beat that waits for its record
    wait_host(20000, "traffic before the held miss");
    wait_loads(20000, "traffic before the held miss");
    stripes.push_back(new_stripe());
    u_ddr.request_hold = 1'b1;
    drain_behind_held_beat("miss held for its record", stripes[stripes.size() - 1], entries[2], stripes[0:0]);

    // Drain behind a first beat that waits for a completion entry
    wait_host(20000, "traffic before the held hit");
    u_host.cpl_hold = 1'b1;
    for (int k = 0; k < 4; k++)
      void'(send_next(stripes[k % 2 ? 0 : stripes.size() - 1], entries[k]));
    drain_behind_held_beat("hit held for a completion entry", stripes[0], entries[1], '{stripes[0], stripes[1]});

    // BIST refused until the drain has reached IDLE
    stripes.push_back(new_stripe());
    void'(send_next(stripes[$], entries[1]));
    stripes.push_back(new_stripe());
    void'(send_next(stripes[$], entries[3]));
    wait_host(20000, "traffic before BIST");
    wr(REG_CTRL, 32'h2);
    wr_refused(REG_BIST_CTRL, 32'h1, "BIST START during a drain");
    read_status(value);
    check(value[1] && !value[0], $sformatf("STATUS %08h during the drain", value));
    wait_idle_status(200, "drain before BIST");
    wait_completions(2000, "drain before BIST");
    idle_reached();

    // A waiting first beat stays refused through the run
    stripes.push_back(new_stripe());
    u_host.set_mark();
    void'(send_next(stripes[$], entries[3]));
    run_bist("BIST", bist_status, fail0, fail1, bist_cycles);
    check(bist_status[1] && fail0 == 32'h0 && fail1[0] == 1'b0, $sformatf("BIST failed: FAIL0 %08h FAIL1 %08h", fail0, fail1));
    check(bist_cycles[15:0] <= 16'd8000, $sformatf("BIST took %0d cycles", bist_cycles[15:0]));
    $display("FIGURE bist_cycles %0d", bist_cycles[15:0]);
    read_status(value);
    check(value[0] && value[11:8] == 4'd0 && !value[2], $sformatf("STATUS %08h after BIST", value));
    rd_expect(REG_CTRL, 32'h0, 32'h3, "CTRL after BIST");

    // Refusals while a run is active
    wr(REG_BIST_CTRL, 32'h1);
    sched_loaded = '{default: 1'b0};
    read_status(value);
    check(value[2], $sformatf("STATUS %08h while BIST runs", value));
    wr_refused(REG_CTRL, 32'h1, "ENABLE while BIST runs");
    wr_refused(REG_SCHED_ADDR, 32'h1, "SCHED_ADDR while BIST runs");
    wr_refused(REG_SCHED_DATA, 32'h1, "SCHED_DATA0 while BIST runs");
    wr_refused(REG_BIST_CTRL, 32'h1, "START while BIST runs");
    late = 0;
    do begin
      rd(REG_BIST_STATUS, value);
      late++;
    end while (!value[0] && late < 400);
    check(value[1:0] == 2'b11, $sformatf("second BIST run: BIST_STATUS %08h", value));

    // Schedule reload, then the waiting beat is taken once ENABLE is set
    load_entries(entries);
    enable_with_waiting_beat("BIST");
    void'(send_next(stripes[0], entries[2]));
    void'(send_next(stripes[$], entries[1], 0, -1, 3));
    void'(send_next(stripes[1], entries[0]));
    wait_host(20000, "traffic after BIST");
    drain("BIST");
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // BIST with a stuck bit in one macro model
  // --------------------------------------------------------------------------

  task automatic test_bist_fault();
    bit [31:0] bist_status;
    bit [31:0] fail0;
    bit [31:0] fail1;
    bit [31:0] bist_cycles;
    int        stripe;

    power_up();
    configure(2'd3);

    // Slice 2, bank 1, depth 0, half 1 is macro 5 of slice 2
    ece_tb_fault_pkg::arm("u_slice2.u_mem_b1_d0_h1", 77, 1'b1);
    run_bist("stuck bit in u_slice2 macro 5", bist_status, fail0, fail1, bist_cycles);
    check(ece_tb_fault_pkg::faulty_models == 1, $sformatf("%0d macro models took the fault in u_slice2 macro 5", ece_tb_fault_pkg::faulty_models));
    check(bist_status[1:0] == 2'b01 && fail0 == 32'h0020_0000 && fail1[0] == 1'b0,
          $sformatf("stuck bit in u_slice2 macro 5: BIST_STATUS %08h FAIL0 %08h FAIL1 %08h", bist_status, fail0, fail1));

    ece_tb_fault_pkg::disarm();
    ece_tb_fault_pkg::arm("u_xor.u_mem_sched", 200, 1'b0);
    run_bist("stuck bit in the schedule macro", bist_status, fail0, fail1, bist_cycles);
    check(ece_tb_fault_pkg::faulty_models == 1, $sformatf("%0d macro models took the fault in the schedule macro", ece_tb_fault_pkg::faulty_models));
    check(bist_status[1:0] == 2'b01 && fail0 == 32'h0 && fail1[0] == 1'b1,
          $sformatf("stuck bit in the schedule macro: BIST_STATUS %08h FAIL0 %08h FAIL1 %08h", bist_status, fail0, fail1));

    // One fault in every partition at once
    ece_tb_fault_pkg::disarm();
    ece_tb_fault_pkg::arm("u_slice0.u_mem_b0_d0_h0", 0, 1'b0);
    ece_tb_fault_pkg::arm("u_slice1.u_mem_b0_d1_h1", 127, 1'b1);
    ece_tb_fault_pkg::arm("u_slice3.u_mem_b1_d1_h0", 64, 1'b0);
    ece_tb_fault_pkg::arm("u_xor.u_mem_sched", 0, 1'b1);
    run_bist("stuck bits in four partitions", bist_status, fail0, fail1, bist_cycles);
    check(ece_tb_fault_pkg::faulty_models == 4, $sformatf("%0d macro models took the four faults", ece_tb_fault_pkg::faulty_models));
    check(bist_status[1:0] == 2'b01 && fail0 == 32'h4000_0801 && fail1[0] == 1'b1,
          $sformatf("stuck bits in four partitions: BIST_STATUS %08h FAIL0 %08h FAIL1 %08h", bist_status, fail0, fail1));

    // Without the fault the engine works again
    ece_tb_fault_pkg::disarm();
    load_entry(6'h2B);
    stripe = new_stripe();
    u_host.set_mark();
    void'(send_next(stripe, 6'h2B));
    repeat (20) @(posedge clk);
    enable_with_waiting_beat("faulty BIST");
    void'(send_next(stripe, 6'h2B));
    wait_host(8000, "traffic after faulty BIST");
    drain("faulty BIST");
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Coupling faults, then a clean run after a failing one
  // --------------------------------------------------------------------------

  task automatic test_march();
    bit [31:0] bist_status;
    bit [31:0] fail0;
    bit [31:0] fail1;
    bit [31:0] bist_cycles;
    int        stripe;

    power_up();
    configure(2'd1);

    // With the aggressor above the victim, the last write of the victim in
    // the descending elements comes after the aggressor's, so only the reads
    // of the middle elements find these two. The third has its aggressor
    // below the victim.
    ece_tb_fault_pkg::arm_coupling("u_slice0.u_mem_b0_d1_h0", 8'hC7, 8'h35, 93, 1'b1);
    ece_tb_fault_pkg::arm_coupling("u_xor.u_mem_sched", 6'h2D, 6'h0A, 171, 1'b0);
    ece_tb_fault_pkg::arm_coupling("u_slice2.u_mem_b1_d0_h1", 8'h12, 8'hE8, 6, 1'b0);
    run_bist("coupling faults", bist_status, fail0, fail1, bist_cycles);
    check(ece_tb_fault_pkg::faulty_models == 3, $sformatf("%0d macro models took the three coupling faults", ece_tb_fault_pkg::faulty_models));
    check(bist_status[1:0] == 2'b01 && fail0 == 32'h0020_0004 && fail1[0] == 1'b1,
          $sformatf("coupling faults: BIST_STATUS %08h FAIL0 %08h FAIL1 %08h, expected FAIL0 00200004 FAIL1 1", bist_status, fail0, fail1));

    // START clears the fail bits of the run before
    ece_tb_fault_pkg::disarm();
    run_bist("clean run after a failing one", bist_status, fail0, fail1, bist_cycles);
    check(bist_status[1:0] == 2'b11 && fail0 == 32'h0 && fail1[0] == 1'b0,
          $sformatf("clean run after a failing one: BIST_STATUS %08h FAIL0 %08h FAIL1 %08h", bist_status, fail0, fail1));

    // Traffic through the tested macros
    load_entry(6'h1A);
    stripe = new_stripe();
    u_host.set_mark();
    void'(send_next(stripe, 6'h1A));
    repeat (20) @(posedge clk);
    enable_with_waiting_beat("march");
    void'(send_next(stripe, 6'h1A));
    wait_host(8000, "traffic after the coupling faults");
    drain("march");
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Core reset alone, in mid-traffic
  // --------------------------------------------------------------------------

  // With the core held in reset: no transfer on any port (checked by the
  // models), an APB access is answered with an error, and the chunk for the
  // stripe given is queued so that it waits at the port through the release
  task automatic core_reset_cycle(input string what, input int hold_cycles, input int stripe, input int entry);
    core_reset_assert();
    while (!core_in_reset)
      @(posedge clk);
    @(posedge clk);
    u_host.cut_later_chunks();
    queued_version.delete();
    u_host.set_mark();
    void'(send_next(stripe, entry));
    repeat (4) @(posedge pclk);
    rd_refused(REG_STATUS, $sformatf("%s: core in reset", what));
    wr_refused(REG_EPOCH, 32'h1, $sformatf("%s: core in reset", what));
    repeat (hold_cycles) @(posedge clk);
    core_reset_release();

    // Every core register is back at its reset value
    rd_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: CTRL", what));
    rd_expect(REG_EPOCH, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: EPOCH", what));
    rd_expect(REG_PBASE_LO, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: PARITY_BASE_LO", what));
    rd_expect(REG_RBASE_HI, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: RECORD_BASE_HI", what));
    rd_expect(REG_STATUS, 32'h1, 32'h0000_0F07, $sformatf("%s: STATUS", what));
    $display("NOTE %s: %0d load beats still owed after the release", what, u_ddr.pending_beats());
  endtask

  task automatic test_core_reset();
    int entries[$];
    int group[$];
    int id;
    int stale_at_enable;
    int stale_second;

    entries = '{6'h02, 6'h0D, 6'h17, 6'h21, 6'h2E, 6'h3A};
    group.push_back(new_stripe());
    void'(send_next(group[0], entries[0]));
    power_up();
    configure(2'd1);
    load_entries(entries);
    enable_with_waiting_beat("power-up");
    u_ddr.latency_min       = 40;
    u_ddr.latency_max       = 120;
    u_ddr.load_valid_pct    = 50;
    u_ddr.request_ready_pct = 70;
    u_ddr.flush_ready_pct   = 60;

    // Reset while loads return; the schedule is kept across it
    for (int s = 1; s < 3; s++) begin
      group.push_back(new_stripe());
      void'(send_next(group[s], pick_entry(entries), 0, -1, 2));
    end
    while (u_ddr.load_beats < 150)
      @(posedge clk);
    group.delete();
    group.push_back(new_stripe());
    core_reset_cycle("reset during a load", 60, group[0], entries[1]);
    check(u_ddr.pending_beats() > 0, "reset during a load: no load beat was still owed");
    configure(2'd2);
    stale_at_enable = u_ddr.stale_beats;
    enable_with_waiting_beat("reset during a load");
    for (int s = 1; s < 3; s++) begin
      group.push_back(new_stripe());
      void'(send_next(group[s], pick_entry(entries)));
    end
    void'(send_next(group[0], pick_entry(entries)));
    wait_host(40000, "after reset during a load");
    check(u_ddr.stale_beats > stale_at_enable, "reset during a load: no stale beat came back after ENABLE");
    drain("after reset during a load");
    wr(REG_CTRL, 32'h1);

    // Reset while a drain flushes
    group.delete();
    for (int s = 0; s < 3; s++) begin
      group.push_back(new_stripe());
      void'(send_next(group[s], pick_entry(entries)));
    end
    wait_host(40000, "before reset during a flush");
    wr(REG_CTRL, 32'h2);
    while (u_ddr.flush_stripe < 0 || u_ddr.flush_count < 200)
      @(posedge clk);
    group.delete();
    group.push_back(new_stripe());
    core_reset_cycle("reset during a flush", 20, group[0], entries[2]);
    configure(2'd3);
    enable_with_waiting_beat("reset during a flush");
    for (int s = 1; s < 3; s++) begin
      group.push_back(new_stripe());
      void'(send_next(group[s], pick_entry(entries)));
    end
    wait_host(40000, "after reset during a flush");
    drain("after reset during a flush");
    wr(REG_CTRL, 32'h1);

    // Reset in the middle of a granted chunk
    group.delete();
    for (int s = 0; s < 2; s++) begin
      group.push_back(new_stripe());
      void'(send_next(group[s], pick_entry(entries)));
    end
    wait_host(40000, "before reset mid-chunk");
    wait_loads(20000, "before reset mid-chunk");
    id = send_next(group[0], pick_entry(entries));
    void'(send_next(group[1], pick_entry(entries)));
    while (!u_host.first_cycle.exists(id) || u_host.cycle < u_host.first_cycle[id] + 60)
      @(posedge clk);
    group.delete();
    group.push_back(new_stripe());
    core_reset_cycle("reset mid-chunk", 10, group[0], entries[3]);
    configure(2'd1);
    enable_with_waiting_beat("reset mid-chunk");
    for (int s = 1; s < 3; s++) begin
      group.push_back(new_stripe());
      void'(send_next(group[s], pick_entry(entries), 0, -1, 2));
    end
    void'(send_next(group[0], pick_entry(entries)));
    void'(send_next(group[1], pick_entry(entries)));
    wait_host(40000, "after reset mid-chunk");
    drain("after reset mid-chunk");

    // Two resets in quick succession while the controller still owes beats
    // of both earlier epochs; the third epoch is one that no owed request has
    wr(REG_CTRL, 32'h1);
    u_ddr.latency_min    = 150;
    u_ddr.latency_max    = 250;
    u_ddr.load_valid_pct = 20;
    group.delete();
    for (int s = 0; s < 3; s++) begin
      group.push_back(new_stripe());
      void'(send_next(group[s], pick_entry(entries)));
    end
    while (u_ddr.outstanding < 6)
      @(posedge clk);
    group.delete();
    group.push_back(new_stripe());
    core_reset_cycle("first of two resets", 10, group[0], entries[4]);
    configure(2'd2);
    enable_with_waiting_beat("first of two resets");
    while (u_ddr.outstanding < 3)
      @(posedge clk);
    group.delete();
    group.push_back(new_stripe());
    core_reset_cycle("second of two resets", 10, group[0], entries[5]);
    check(u_ddr.pending_of_epoch(2'd1) > 0 && u_ddr.pending_of_epoch(2'd2) > 0,
          $sformatf("second of two resets: %0d beats of epoch 1 and %0d of epoch 2 owed, expected both",
                    u_ddr.pending_of_epoch(2'd1), u_ddr.pending_of_epoch(2'd2)));
    configure(2'd3);
    stale_at_enable = u_ddr.stale_of_epoch[1];
    stale_second    = u_ddr.stale_of_epoch[2];
    check(u_ddr.pending_of_epoch(2'd1) > 0 && u_ddr.pending_of_epoch(2'd2) > 0,
          $sformatf("third epoch: %0d beats of epoch 1 and %0d of epoch 2 still owed at ENABLE, expected both",
                    u_ddr.pending_of_epoch(2'd1), u_ddr.pending_of_epoch(2'd2)));
    enable_with_waiting_beat("second of two resets");
    u_ddr.load_valid_pct = 80;

    // Every new request is also answered late under both earlier epochs, with
    // its own slot and kind, ahead of its own beats
    u_ddr.echo_epochs = '{2'd1, 2'd2};
    for (int s = 1; s < 4; s++) begin
      group.push_back(new_stripe());
      void'(send_next(group[s], pick_entry(entries), 0, -1, s == 2));
    end
    void'(send_next(group[0], pick_entry(entries)));
    void'(send_next(group[2], pick_entry(entries)));
    wait_host(40000, "after two resets");
    u_ddr.echo_epochs.delete();
    check(u_ddr.stale_of_epoch[1] > stale_at_enable && u_ddr.stale_of_epoch[2] > stale_second,
          "after two resets: beats of both earlier epochs did not come back under the third");
    drain("after two resets");
    check(core_resets_seen == 6, $sformatf("%0d core resets seen", core_resets_seen));

    // Short resets against APB accesses, with the engine idle again
    short_reset_cases();
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // APB accesses around a short core reset
  // --------------------------------------------------------------------------

  localparam int SHORT_RESET_CYCLES   = 4;
  localparam int PAIR_GAP_FIRST       = 16;
  localparam int PAIR_GAP_LAST        = 48;
  localparam int PAIR_OFFSET          = 9;
  localparam int PAIR_OFFSET_FIRST    = -3;
  localparam int PAIR_SAMPLE_GAP_LAST = 40;
  localparam int PAIR_SAMPLE_GAP_STEP = 4;

  bit ready_watch = 1'b0;
  int ready_high  = 0;

  always @(posedge clk) begin
    if (ready_watch && ing_ready)
      ready_high++;
  end

  // First point at or after the time given that lies halfway between two
  // clk rising edges, so that rst_n never moves on a clk edge
  function automatic realtime clk_middle_from(realtime from);
    real phase;
    phase = from - clk_rise_time;
    phase = phase - period_ns * $floor(phase / period_ns);
    if (phase <= period_ns / 2.0)
      return from + period_ns / 2.0 - phase;
    return from + 1.5 * period_ns - phase;
  endfunction

  function automatic string reset_place(int offset);
    string unit;
    unit = (offset == 1 || offset == -1) ? "cycle" : "cycles";
    if (offset < 0)
      return $sformatf("rst_n falling %0d clk %s before the setup edge", -offset, unit);
    return $sformatf("rst_n falling %0d clk %s after the setup edge", offset, unit);
  endfunction

  // rst_n falls offset clk cycles after the setup edge, or before it when
  // offset is negative, and rises four cycles later. Macro writes and
  // ing_ready are counted from the end of the reset, because a write in
  // flight may take effect before the reset acts.
  task automatic short_core_reset(input realtime setup_at, input int offset);
    realtime fall_at;
    fall_at = clk_middle_from(setup_at + offset * period_ns);
    #(fall_at - $realtime);
    rst_n = 1'b0;
    #(SHORT_RESET_CYCLES * period_ns);
    rst_n = 1'b1;
    do
      @(posedge clk);
    while (core_in_reset);
    ece_tb_fault_pkg::macro_writes = 0;
    ready_high                     = 0;
  endtask

  // One access whose setup phase begins at the second pclk edge from now,
  // with a short core reset placed against that edge. It may complete with
  // apb_slverr or normally.
  task automatic access_across_reset(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                                     input bit [31:0] want, input bit [31:0] mask, input int offset,
                                     input string what);
    realtime setup_at;
    int      ticket;
    int      resets_before;
    string   outcome;
    resets_before = core_resets_seen;
    @(posedge pclk);
    setup_at = $realtime + PCLK_PERIOD_NS;
    ticket   = u_apb.post(write, addr, wdata, 1'b0, !write, want, mask, what, 1'b1);
    short_core_reset(setup_at, offset);
    wait (u_apb.served >= ticket);
    check(u_apb.setup_time > setup_at - 0.01 && u_apb.setup_time < setup_at + 0.01,
          $sformatf("%s: setup phase at %0.3f ns, expected %0.3f ns", what, u_apb.setup_time, setup_at));
    check(core_resets_seen == resets_before + 1, $sformatf("%s: the short reset was not seen", what));
    outcome = u_apb.last_slverr ? "answered with apb_slverr" : "completed normally";
    $display("NOTE %s: %s", what, outcome);
  endtask

  // The first read is repeated while it is answered with an error, as
  // software does after a core reset. Every later access completes normally.
  task automatic expect_reset_values(input string what);
    int ticket;
    int tries;
    tries = 0;
    do begin
      ticket = u_apb.post(1'b0, REG_ID, '0, 1'b0, 1'b1, 32'hECE0_0001, 32'hFFFF_00FF, $sformatf("%s: ID", what), 1'b1);
      wait (u_apb.served >= ticket);
      tries++;
    end while (u_apb.last_slverr && tries < 8);
    check(!u_apb.last_slverr, $sformatf("%s: ID answered with apb_slverr %0d times after the reset", what, tries));
    rd_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: CTRL", what));
    rd_expect(REG_EPOCH, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: EPOCH", what));
    rd_expect(REG_PBASE_LO, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: PARITY_BASE_LO", what));
    rd_expect(REG_RBASE_LO, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: RECORD_BASE_LO", what));
    rd_expect(REG_BIST_STATUS, 32'h0, 32'h0000_0007, $sformatf("%s: BIST_STATUS", what));
    check(ece_tb_fault_pkg::macro_writes == 0,
          $sformatf("%s: %0d macro writes after the reset, so a BIST run overwrote the schedule", what, ece_tb_fault_pkg::macro_writes));
    check(ready_high == 0, $sformatf("%s: ing_ready high in %0d cycles after the reset, with ENABLE not set by software", what, ready_high));
  endtask

  // A case that failed is followed by a full reset, so that what it left
  // running does not reach the next case
  task automatic short_reset_case(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                                  input bit [31:0] want, input bit [31:0] mask, input int offset,
                                  input string what);
    int errors_before;
    errors_before = errors;
    access_across_reset(write, addr, wdata, want, mask, offset, what);
    expect_reset_values(what);
    if (errors > errors_before) begin
      core_reset_assert();
      repeat (8) @(posedge clk);
      core_reset_release();
    end
  endtask

  // STATUS reads with the reset falling while the read crosses into the core
  // and while its response crosses back. A STATUS read that completes
  // normally shows IDLE, as the engine is idle before and after the reset.
  // Then writes in flight as the reset falls (offsets 0 to 2) and writes
  // whose setup phase falls inside the reset (offsets -3 to -1). The base
  // write goes to PARITY_BASE_LO at even offsets and RECORD_BASE_LO at odd
  // ones.
  task automatic short_reset_cases();
    bit [11:0] addr[4];
    bit [31:0] data[4];
    string     name[4];
    bit [31:0] value;

    addr = '{REG_CTRL, REG_EPOCH, REG_PBASE_LO, REG_BIST_CTRL};
    data = '{32'h1, 32'h3, RUN_PARITY_BASE[31:0], 32'h1};
    name = '{"CTRL", "EPOCH", "PARITY_BASE_LO", "BIST_CTRL"};
    ready_watch = 1'b1;
    for (int offset = 14; offset <= 38; offset += 8)
      short_reset_case(1'b0, REG_STATUS, '0, 32'h1, 32'h0000_0F07, offset,
                       $sformatf("STATUS read, %s", reset_place(offset)));
    foreach (addr[t]) begin
      for (int offset = -3; offset <= 2; offset++) begin
        if (addr[t] == REG_PBASE_LO && offset % 2 != 0)
          short_reset_case(1'b1, REG_RBASE_LO, RUN_RECORD_BASE[31:0], '0, '0, offset,
                           $sformatf("RECORD_BASE_LO write %08h, %s", RUN_RECORD_BASE[31:0], reset_place(offset)));
        else
          short_reset_case(1'b1, addr[t], data[t], '0, '0, offset,
                           $sformatf("%s write %08h, %s", name[t], data[t], reset_place(offset)));
      end
    end

    // two resets in a row against a CTRL write
    for (int offset = PAIR_OFFSET_FIRST; offset < PAIR_OFFSET; offset++)
      for (int gap = PAIR_GAP_FIRST; gap <= PAIR_SAMPLE_GAP_LAST; gap += PAIR_SAMPLE_GAP_STEP)
        reset_pair_case(gap, offset);
    for (int gap = PAIR_GAP_FIRST; gap <= PAIR_GAP_LAST; gap++)
      reset_pair_case(gap, PAIR_OFFSET);

    // ing_ready rises once software sets ENABLE
    ready_watch = 1'b0;
    wr(REG_CTRL, 32'h1);
    repeat (4) @(posedge clk);
    check(ing_ready, "ing_ready still low after ENABLE was set");
    rd(REG_CTRL, value);
    check(value[0], $sformatf("CTRL reads %08h after ENABLE was set", value));
  endtask

  // Two short resets, the second gap clk cycles after the first, against a
  // write of CTRL = ENABLE. The second reset falls offset clk cycles after
  // the write's setup edge, or before it when offset is negative. A register
  // file that takes the first reset's return for the second's performs the
  // write after the reset at offsets -2 to 8. From -1 to 7 it does so over
  // at least ten consecutive gaps between 16 and 34, so every fourth gap is
  // enough there. At -2 and 8 the failing gaps are fewer and move with the
  // clk phase at the pclk edges, so one run can miss them. At an offset of 9
  // the second reset falls just before the access phase, so the request
  // reaches the core after that reset ends. As the gap grows, the first
  // reset's return reaches the core together with the request, in the second
  // reset's first two cycles, and then before that reset. CTRL is written
  // because EPOCH and the bases are refused while STATUS.IDLE is 0, as it is
  // when the request arrives.
  task automatic access_across_reset_pair(input int gap, input int offset, input string what);
    realtime setup_at;
    realtime second_at;
    int      ticket;
    int      resets_before;
    string   outcome;
    resets_before = core_resets_seen;
    @(posedge pclk);
    setup_at  = $realtime + 6 * PCLK_PERIOD_NS;
    second_at = clk_middle_from(setup_at + offset * period_ns);
    fork
      begin
        #(second_at - gap * period_ns - $realtime);
        rst_n = 1'b0;
        #(SHORT_RESET_CYCLES * period_ns);
        rst_n = 1'b1;
        #(second_at - $realtime);
        rst_n = 1'b0;
        #(SHORT_RESET_CYCLES * period_ns);
        rst_n = 1'b1;
        do
          @(posedge clk);
        while (core_in_reset);
        ece_tb_fault_pkg::macro_writes = 0;
        ready_high                     = 0;
      end
      begin
        #(setup_at - PCLK_PERIOD_NS / 2.0 - $realtime);
        ticket = u_apb.post(1'b1, REG_CTRL, 32'h1, 1'b0, 1'b0, '0, '0, what, 1'b1);
      end
    join
    wait (u_apb.served >= ticket);
    check(u_apb.setup_time > setup_at - 0.01 && u_apb.setup_time < setup_at + 0.01,
          $sformatf("%s: setup phase at %0.3f ns, expected %0.3f ns", what, u_apb.setup_time, setup_at));
    check(core_resets_seen == resets_before + 2, $sformatf("%s: %0d core resets seen, expected 2", what, core_resets_seen - resets_before));
    outcome = u_apb.last_slverr ? "answered with apb_slverr" : "completed normally";
    $display("NOTE %s: %s", what, outcome);
  endtask

  // After a failed case the full reset's exchange is left to finish, so that
  // its return is low again when the next pair starts
  task automatic reset_pair_case(input int gap, input int offset);
    string what;
    int    errors_before;
    what          = $sformatf("CTRL write 00000001, second reset %0d clk cycles after the first, %s", gap, reset_place(offset));
    errors_before = errors;
    access_across_reset_pair(gap, offset, what);
    expect_reset_values(what);
    if (errors > errors_before) begin
      core_reset_assert();
      repeat (8) @(posedge clk);
      core_reset_release();
      repeat (16) @(posedge pclk);
    end
  endtask

  task automatic test_csr_reset();
    power_up();
    short_reset_cases();
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // APB reset alone, in mid-traffic
  // --------------------------------------------------------------------------

  task automatic test_apb_reset();
    int        entries[$];
    int        group[$];
    bit [31:0] rdata;
    bit        slverr;
    bit        completed;
    realtime   ended;

    entries = '{6'h04, 6'h09, 6'h1B, 6'h2C, 6'h31};
    group.push_back(new_stripe());
    void'(send_next(group[0], entries[0]));
    power_up();
    configure(2'd2);
    load_entries(entries);
    enable_with_waiting_beat("power-up");
    u_ddr.latency_max       = 60;
    u_ddr.load_valid_pct    = 80;
    u_ddr.flush_ready_pct   = 80;
    u_host.cpl_ready_pct    = 70;

    for (int s = 1; s < 4; s++)
      group.push_back(new_stripe());
    for (int round = 0; round < 3; round++)
      foreach (group[s])
        void'(send_next(group[s], pick_entry(entries), 0, -1, round));
    repeat (400) @(posedge clk);

    // The write in flight rewrites EPOCH with its value, so either outcome is right
    fork
      u_apb.access(1'b1, REG_EPOCH, 32'h2, rdata, slverr, completed);
    join_none
    wait (u_apb.in_access);
    @(posedge pclk);
    #2.3;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    u_apb.abandon = 1'b1;
    wait (!u_apb.in_access);
    u_apb.abandon = 1'b0;
    check(!completed, "APB access in flight completed across the APB reset");
    check(!u_host.idle() && u_host.accepted > 0, "APB reset: no ingress traffic during the reset");
    repeat (3) @(posedge pclk);
    apb_reset_release();
    ended = $realtime;

    // First cycle after the reset: core registers and traffic are untouched
    rd_expect(REG_CTRL, 32'h1, 32'h3, "first access after the APB reset");
    check(u_apb.setup_time - ended < 10.0, $sformatf("first access after the APB reset started %0.3f ns late", u_apb.setup_time - ended));
    rd_expect(REG_EPOCH, 32'h2, 32'h3, "EPOCH after the APB reset");
    rd_expect(REG_PBASE_LO, RUN_PARITY_BASE[31:0], 32'hFFFF_FFFF, "PARITY_BASE_LO after the APB reset");
    rd_expect(REG_RBASE_LO, RUN_RECORD_BASE[31:0], 32'hFFFF_FFFF, "RECORD_BASE_LO after the APB reset");

    foreach (group[s])
      void'(send_next(group[s], pick_entry(entries)));
    wait_host(60000, "APB reset traffic");
    drain("APB reset");
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Eviction: misses with every slot dirty, miss cost, hit during a flush
  // --------------------------------------------------------------------------

  // With service pending, a hit chunk that follows another at full rate is
  // held for one service window (and a parity wait) at most. It takes its
  // beat 2 three cycles after the last beat ahead of it, so any more is time
  // held at the hold stage.
  localparam int WINDOW_CYCLES = 64;

  task automatic check_windows(input int first_chunk, input int last_chunk, input string what);
    longint held;
    int     windows;
    windows = 0;
    for (int chunk = first_chunk; chunk <= last_chunk; chunk++) begin
      if (!u_host.beat_cycle.exists(BEATS * chunk + 2) || !u_host.last_cycle.exists(chunk - 1)) begin
        fail($sformatf("%s: chunk %0d or the chunk ahead of it was not sent", what, chunk));
        continue;
      end
      held = u_host.beat_cycle[BEATS * chunk + 2] - u_host.last_cycle[chunk - 1] - 3;
      $display("NOTE %s: chunk %0d held %0d cycles at the hold stage", what, chunk, held);
      check(held <= WINDOW_CYCLES + 1,
            $sformatf("%s: chunk %0d held %0d cycles, more than one %0d-cycle service window and a parity wait",
                      what, chunk, held, WINDOW_CYCLES));
      if (held >= WINDOW_CYCLES - 1)
        windows++;
    end
    check(windows > 0, $sformatf("%s: no chunk met a full service window", what));
  endtask

  task automatic test_evict();
    int        entries[$];
    int        order[$];
    int        clean[$];
    int        id;
    int        first_id;
    int        victim;
    longint    beats;
    longint    cycles;
    longint    base_cycles;

    entries = '{6'h03, 6'h0E, 6'h18, 6'h25, 6'h33, 6'h3F};
    order.push_back(new_stripe());
    void'(send_next(order[0], entries[0]));
    power_up();
    configure(2'd1);
    load_entries(entries);
    enable_with_waiting_beat("power-up");

    // Every slot dirty, then back-to-back misses that each need an eviction;
    // two stripes only get a dropped chunk, so their slots are reused unflushed
    for (int s = 1; s < num_slots + 4; s++) begin
      order.push_back(new_stripe());
      void'(send_next(order[s], pick_entry(entries)));
      if (s == 3 || s == num_slots + 1) begin
        clean.push_back(new_stripe());
        void'(send(clean[clean.size() - 1], pick_entry(entries), upcoming(clean[clean.size() - 1]) - 16'd1));
      end
    end
    wait_host(60000, "back-to-back misses");
    wait_loads(20000, "back-to-back misses");
    repeat (600) @(posedge clk);

    // Hits on the most recent stripes, then the same with one miss inside
    first_id = -1;
    for (int k = 0; k < 6; k++) begin
      id = send_next(order[order.size() - 1 - (k % 3)], pick_entry(entries));
      if (first_id < 0)
        first_id = id;
    end
    wait_host(20000, "hits before the miss");
    void'(gbps_of(first_id + 1, id, beats, base_cycles));
    wait_loads(20000, "hits before the miss");
    first_id = -1;
    for (int k = 0; k < 6; k++) begin
      if (k == 1) begin
        order.push_back(new_stripe());
        id = send_next(order[order.size() - 1], pick_entry(entries));
      end
      else begin
        id = send_next(order[order.size() - 2 - (k % 3)], pick_entry(entries));
      end
      if (first_id < 0)
        first_id = id;
    end
    wait_host(20000, "hits with a miss");
    check_windows(first_id + 2, id, "hits after the miss");
    void'(gbps_of(first_id + 1, id, beats, cycles));
    $display("NOTE evict: 5 hit chunks took %0d cycles, 5 chunks with one miss took %0d cycles", base_cycles, cycles);
    $display("FIGURE miss_cost_cycles %0d", cycles - base_cycles);
    check(cycles - base_cycles < 3000, $sformatf("one miss cost %0d cycles", cycles - base_cycles));
    wait_loads(20000, "hits with a miss");

    // Slow flushes; a chunk for the stripe under flush waits and reloads it
    // One new stripe takes the free slot, which starts the slow eviction
    while (u_ddr.flush_stripe >= 0)
      @(posedge clk);
    u_ddr.flush_ready_pct = 25;
    order.push_back(new_stripe());
    void'(send_next(order[order.size() - 1], pick_entry(entries)));
    wait_host(20000, "miss before the slow eviction");
    while (u_ddr.flush_stripe < 0 || u_ddr.flush_count < 40)
      @(posedge clk);
    victim = u_ddr.flush_stripe;
    check(upcoming(victim) == next_version(victim), "victim stripe has chunks queued");
    id = send_next(victim, pick_entry(entries));
    void'(send_next(victim, pick_entry(entries)));
    void'(send(victim, pick_entry(entries), upcoming(victim) - 16'd2));
    wait_host(60000, "hit during a flush");
    check(u_ddr.flushes_of.exists(victim), "the stripe under flush never finished its flush");
    if (u_ddr.flush_end_cycle.exists(victim)) begin
      check(u_host.first_cycle[id] < u_ddr.flush_end_cycle[victim], "hit during a flush: the chunk came after the flush");
      // The first beat waits in the hold stage and the second in the port
      // register, so the third is the first that must wait for the record
      check(u_host.beat_cycle[BEATS * id + 2] > u_ddr.flush_end_cycle[victim], "hit during a flush: the chunk went ahead before the record beat was accepted");
      $display("NOTE evict: chunk for the flushing stripe: beat 0 at cycle %0d, beat 2 at %0d, beat 127 at %0d; record beat at %0d",
               u_host.first_cycle[id], u_host.beat_cycle[BEATS * id + 2], u_host.last_cycle[id], u_ddr.flush_end_cycle[victim]);
    end
    u_ddr.flush_ready_pct = 90;
    drain("evict");
    foreach (clean[i])
      check(!u_ddr.flushes_of.exists(clean[i]), "a stripe with only a dropped chunk was flushed");
    check(u_ddr.flushes_of[victim] == 2, $sformatf("stripe hit during its flush was flushed %0d times", u_ddr.flushes_of[victim]));
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Eviction under a stream of hits
  // --------------------------------------------------------------------------

  // Each service window of the stream carries a burst of flush beats, which
  // a gap of a whole chunk separates from the next. Only bursts that end
  // before the last chunk of the stream starts are counted.
  localparam int WINDOW_READS   = 64;
  localparam int STREAM_WINDOWS = 8;
  localparam int STREAM_EVICT   = 1411;
  localparam int MERGE_REFUSED  = 4;

  bit     flush_watch = 1'b0;
  longint flush_seen_cycle[$];

  bit     load_watch = 1'b0;
  longint load_seen_cycle[$];
  int     load_refused = 0;

  always @(posedge clk) begin
    if (flush_watch && fl_valid && fl_ready)
      flush_seen_cycle.push_back(u_host.cycle);
    if (load_watch && ld_valid && ld_ready)
      load_seen_cycle.push_back(u_host.cycle);
    if (load_watch && ld_valid && !ld_ready)
      load_refused++;
  end

  task automatic test_stream();
    int     entries[$];
    int     order[$];
    int     clean;
    int     victim;
    int     id;
    int     last_id;
    int     burst;
    int     windows;
    longint stream_end;
    longint evict_cycles;

    entries = '{6'h07, 6'h11, 6'h1C, 6'h2A, 6'h34, 6'h3D};
    order.push_back(new_stripe());
    void'(send_next(order[0], entries[0]));
    power_up();
    configure(2'd2);
    load_entries(entries);
    enable_with_waiting_beat("power-up");

    // A miss whose chunk is dropped leaves every slice cycle to its merges,
    // so its load beats are taken at one a cycle
    wait_host(20000, "first stripe");
    wait_loads(20000, "first stripe");
    clean = new_stripe();
    load_watch = 1'b1;
    void'(send(clean, pick_entry(entries), upcoming(clean) - 16'd1));
    wait_host(20000, "clean slot");
    wait_loads(20000, "clean slot");
    load_watch = 1'b0;
    check(load_seen_cycle.size() == 4 * BEATS + 1, $sformatf("stream: %0d load beats for one miss", load_seen_cycle.size()));
    $display("NOTE stream: %0d load beats of the miss from cycle %0d to %0d, ld_ready low under an offered beat in %0d cycles",
             load_seen_cycle.size(), load_seen_cycle[0], load_seen_cycle[$], load_refused);
    check(load_refused <= MERGE_REFUSED,
          $sformatf("stream: ld_ready low under an offered beat in %0d cycles of a miss with no chunk streaming", load_refused));

    // Every slot resident and all but one dirty. The clean slot's loads are
    // merged before the last slot is taken, so that no eviction starts yet.
    for (int s = 1; s < num_slots - 1; s++) begin
      order.push_back(new_stripe());
      void'(send_next(order[s], pick_entry(entries)));
    end
    wait_host(40000, "slots filled");
    wait_loads(20000, "slots filled");
    repeat (600) @(posedge clk);
    check(u_ddr.flushes == 0, $sformatf("stream: %0d flushes before the stream", u_ddr.flushes));

    // The clean stripe's grant takes the last clean free slot and starts the
    // eviction of the least recently granted stripe, while hits stream on
    victim = order[0];
    flush_watch = 1'b1;
    id = send_next(clean, pick_entry(entries));
    for (int k = 0; k < 15; k++)
      last_id = send_next(k % 4 == 3 ? clean : order[order.size() - 1 - (k % 3)], pick_entry(entries));
    wait_host(40000, "hits during the eviction");
    while (!u_ddr.flush_end_cycle.exists(victim) && u_host.cycle < limit_cycles - 1000)
      @(posedge clk);
    flush_watch = 1'b0;

    check(u_ddr.flush_end_cycle.exists(victim), "the eviction under the hit stream never ended");
    check(!u_ddr.flushes_of.exists(clean), "the stripe that took the last clean free slot was flushed");
    stream_end = u_host.first_cycle[last_id];
    windows    = 0;
    burst      = 0;
    foreach (flush_seen_cycle[i]) begin
      burst++;
      if (i == flush_seen_cycle.size() - 1 || flush_seen_cycle[i + 1] - flush_seen_cycle[i] > 16) begin
        if (flush_seen_cycle[i] < stream_end) begin
          windows++;
          $display("NOTE stream: window %0d carried %0d flush beats, the last at cycle %0d", windows, burst, flush_seen_cycle[i]);
          if (i != flush_seen_cycle.size() - 1)
            check(burst >= WINDOW_READS,
                  $sformatf("stream: window %0d carried %0d flush beats, fewer than %0d", windows, burst, WINDOW_READS));
        end
        burst = 0;
      end
    end
    if (u_ddr.flush_end_cycle.exists(victim)) begin
      evict_cycles = u_ddr.flush_end_cycle[victim] - u_ddr.first_flush_cycle[victim] + 1;
      $display("NOTE stream: eviction of %0d flush beats took %0d cycles, the stream ended at cycle %0d",
               flush_seen_cycle.size(), evict_cycles, stream_end);
      $display("FIGURE stream_evict_cycles %0d", evict_cycles);
      check(u_ddr.flush_end_cycle[victim] < stream_end, "stream: the eviction outlasted the hit stream");
      check(windows <= STREAM_WINDOWS, $sformatf("stream: the eviction took %0d service windows", windows));
      check(evict_cycles <= STREAM_EVICT, $sformatf("stream: the eviction took %0d cycles", evict_cycles));
    end
    drain("stream");
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // One stripe rewritten in every column, replays, completion backpressure
  // --------------------------------------------------------------------------

  task automatic test_rewrite();
    int        entries[$];
    int        stripe;
    int        other;
    int        near;
    int        far;
    int        ones[$];
    int        requests;
    int        first_id;
    int        id;
    longint    beats;
    longint    cycles;
    longint    taken;
    longint    seen;
    real       gbps;
    bit [15:0] done_version;

    for (int column = 0; column < 16; column++)
      entries.push_back(6'h10 | column);
    stripe = new_stripe();
    void'(send_next(stripe, entries[0]));
    power_up();
    configure(2'd0);
    load_entries(entries);
    enable_with_waiting_beat("power-up");
    wait_host(20000, "warm-up");
    wait_loads(20000, "warm-up");

    // Sixteen columns at full rate
    first_id = -1;
    for (int column = 0; column < 16; column++) begin
      id = send_next(stripe, entries[column]);
      if (first_id < 0)
        first_id = id;
    end
    wait_host(20000, "16-column rewrite");
    gbps = gbps_of(first_id + 1, id, beats, cycles);
    $display("NOTE rewrite: 15 chunks of one stripe, %0d beats in %0d cycles, %0.2f Gb/s", beats, cycles, gbps);
    check(cycles == beats, $sformatf("16-column rewrite took %0d cycles for %0d beats", cycles, beats));
    wait_completions(400, "16-column rewrite");

    // Replays while resident, after eviction, and after reload
    done_version = upcoming(stripe) - 16'd1;
    void'(send(stripe, entries[3], done_version));
    void'(send(stripe, entries[4], done_version + 16'd7));
    wait_host(4000, "replay while resident");
    drain("replay while resident");
    wr(REG_CTRL, 32'h1);
    void'(send(stripe, entries[5], done_version));
    void'(send(stripe, entries[6], done_version - 16'd4));
    void'(send_next(stripe, entries[7]));
    void'(send(stripe, entries[8], done_version + 16'd1));
    wait_host(20000, "replay after eviction");

    // Pairs of stripes one bit apart, resident together, for every bit of
    // the stripe number
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      do
        near = new_stripe();
      while (stripe_taken.exists(near ^ (1 << bit_index)) || ($countones(near ^ (1 << bit_index)) >= 23));
      far  = fixed_stripe(near ^ (1 << bit_index));
      check(far >= 0, $sformatf("no free neighbour of stripe %06h at bit %0d", near, bit_index));
      if (far >= 0) begin
        void'(send_next(near, pick_entry(entries)));
        void'(send_next(far, pick_entry(entries)));
        void'(send_next(near, pick_entry(entries)));
      end
    end
    wait_host(80000, "stripes one bit apart");
    wait_loads(20000, "stripes one bit apart");

    // Stripes of nearly all ones take the slots, in three rounds whose zero
    // bits differ, so that every bit of each slot's stripe compare is seen
    // at 1. A round holds one stripe fewer than the slots, because the
    // sequencer keeps one slot clean and free. Each stripe is then resident,
    // and its next chunk must hit and load nothing.
    for (int round = 0; round < 3; round++) begin
      ones.delete();
      for (int k = 0; k < num_slots - 1; k++) begin
        near = fixed_stripe(24'hFF_FFFF ^ (1 << (8 * round + k)));
        check(near >= 0, $sformatf("stripe of nearly all ones %0d in round %0d is taken", k, round));
        if (near >= 0)
          ones.push_back(near);
      end
      foreach (ones[k])
        void'(send_next(ones[k], pick_entry(entries)));
      wait_host(40000, "stripes of nearly all ones");
      wait_loads(20000, "stripes of nearly all ones");
      requests = u_ddr.requests;
      foreach (ones[k])
        void'(send_next(ones[k], pick_entry(entries)));
      wait_host(20000, "hits on stripes of nearly all ones");
      wait_loads(20000, "hits on stripes of nearly all ones");
      check(u_ddr.requests == requests, $sformatf("%0d load requests in round %0d of hits on resident stripes",
                                                  u_ddr.requests - requests, round));
    end

    // Completions held back: at most four chunks are taken
    u_host.cpl_hold = 1'b1;
    other = new_stripe();
    repeat (20) @(posedge clk);
    taken = u_host.accepted;
    seen  = u_host.completions_seen;
    for (int k = 0; k < 8; k++)
      void'(send_next(k % 2 ? other : stripe, pick_entry(entries)));
    repeat (3000) @(posedge clk);
    check(u_host.completions_seen == seen, "completion taken with cpl_ready low");
    check(u_host.accepted - taken <= 4 * BEATS + 2, $sformatf("%0d beats accepted with no completion entry free", u_host.accepted - taken));
    check(u_host.accepted - taken >= 3 * BEATS, $sformatf("only %0d beats accepted before completions stalled", u_host.accepted - taken));
    check(u_host.cpl_wait_max >= 2000, $sformatf("cpl_valid held for only %0d cycles", u_host.cpl_wait_max));
    u_host.cpl_hold = 1'b0;
    wait_host(20000, "completion backpressure");
    drain("rewrite");
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Cycle parity, flush at release, gaps and profile changes
  // --------------------------------------------------------------------------

  task automatic test_parity();
    int     entries[$];
    int     stripe;
    int     second;
    int     third;
    int     id;
    longint after_release;

    entries = '{6'h07, 6'h16, 6'h29, 6'h3B, 6'h0C, 6'h1E, 6'h20, 6'h35};
    stripe = new_stripe();
    void'(send_next(stripe, entries[0]));
    power_up();
    configure(2'd3);
    load_entries(entries);
    enable_with_waiting_beat("power-up");
    wait_host(20000, "warm-up");
    wait_loads(20000, "warm-up");

    // A one-cycle gap after a full-rate chunk puts the next beat 0 in the
    // wrong cycle parity; the drain lands before that chunk's release
    void'(send_next(stripe, entries[1]));
    id = send_next(stripe, entries[2], 1);
    while (!u_host.first_cycle.exists(id) || u_host.cycle < u_host.first_cycle[id] + 30)
      @(posedge clk);
    wr(REG_CTRL, 32'h2);
    check(!u_host.last_cycle.exists(id), "drain answered after the chunk ended");
    wait_idle_status(200, "flush at release");
    wait_completions(2000, "flush at release");
    idle_reached();
    $display("NOTE parity: the chunk started after the gap took %0d cycles for its 128 beats",
             u_host.last_cycle[id] - u_host.first_cycle[id] + 1);
    check(u_host.last_cycle[id] - u_host.first_cycle[id] + 1 == BEATS + 1,
          "a chunk started in the wrong cycle parity took other than one wait cycle");
    after_release = u_ddr.first_flush_cycle[stripe] - u_host.last_cycle[id];
    $display("NOTE parity: first flush beat %0d cycles after the last beat of the chunk", after_release);
    check(after_release > 11, $sformatf("flush began %0d cycles after the chunk's last beat, before its release", after_release));
    check(after_release < 60, $sformatf("flush began %0d cycles after the chunk's last beat", after_release));

    // A gap before beat 127, then at once a chunk of another column
    second = new_stripe();
    third  = new_stripe();
    void'(send_next(second, entries[3]));
    void'(send_next(third, entries[4]));
    repeat (20) @(posedge clk);
    wr(REG_CTRL, 32'h1);
    wait_host(20000, "warm-up of the gap stripes");
    wait_loads(20000, "warm-up of the gap stripes");
    void'(send_next(second, entries[5], 0, 127));
    void'(send_next(second, entries[6], 0, 127));
    void'(send_next(third, entries[7], 0, 127, 1));
    void'(send_next(second, entries[0], 1, 126));

    // Consecutive chunks change profile and column
    for (int k = 0; k < 8; k++)
      void'(send_next(k % 2 ? second : third, entries[k], k % 3 == 1, -1, k % 4 == 3));
    wait_host(20000, "profile changes");

    // A gap right after beat 0 with no merge pending, so the partition sees
    // no beat at all in the cycles after the first beat takes its word
    wait_loads(20000, "profile changes");
    void'(send(second, entries[2], upcoming(second), 0, 1, 1));
    void'(send(third, entries[4], upcoming(third), 0, 1, 3));
    wait_host(20000, "gap after beat 0");

    // An entry is rewritten with ENABLE clear and each staging word read
    // back between the writes. Chunks granted after ENABLE use the new word.
    wr(REG_CTRL, 32'h0);
    load_entry_read_back(entries[6]);
    wr(REG_CTRL, 32'h1);
    void'(send_next(third, entries[6]));
    void'(send_next(second, entries[6], 0, 1));
    wait_host(20000, "rewritten entry");
    drain("parity");
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Slot reuse behind late merges, fast loads during a flush, flush tails
  // --------------------------------------------------------------------------

  // A dropped chunk of stripe B takes the last clean free slot, which starts
  // an eviction, and stripe A misses while B's last load beats are owed.
  // Hold mode 0 offers B's last beats some cycles after A is sent, with the
  // eviction held back. Mode 1 offers them during a hit chunk sent ahead of
  // A, so that they wait in the merge buffer when A arrives. Mode 2 lets the
  // eviction stream and answers A's loads within two cycles.
  int reuse_streaming = 0;

  task automatic reuse_round(input int mode, input int delay, input int entries[$], inout int recent, inout int dropped[$]);
    int     stripe_a;
    int     stripe_b;
    int     id_a;
    int     id_c;
    int     requests;
    longint released;
    string  what;

    what = $sformatf("reuse mode %0d delay %0d", mode, delay);
    wait_quiet(20000, what);
    stripe_b = new_stripe();
    stripe_a = new_stripe();
    dropped.push_back(stripe_b);
    if (mode == 2) begin
      u_ddr.latency_min     = 0;
      u_ddr.latency_max     = 1;
      u_ddr.flush_ready_pct = 60;
    end
    else begin
      u_ddr.latency_min     = 8;
      u_ddr.latency_max     = 24;
      u_ddr.flush_ready_pct = 100;
      u_ddr.flush_hold      = 1'b1;
      u_ddr.hold_at_beats   = mode == 0 ? 1 + delay % 3 : 3;
    end
    requests = u_ddr.requests;
    void'(send(stripe_b, pick_entry(entries), upcoming(stripe_b) - 16'd1));

    // A is sent once B's loads are all but done
    if (mode == 2) begin
      while (u_ddr.requests < requests + 5 || u_ddr.pending_beats() > 0 || u_ddr.outstanding > 0)
        @(posedge clk);
      repeat (delay) @(posedge clk);
      id_a = send_next(stripe_a, pick_entry(entries));
      released = u_host.cycle;
    end
    else begin
      while (!u_ddr.load_hold)
        @(posedge clk);
      if (mode == 1) begin
        id_c = send_next(recent, pick_entry(entries));
        id_a = send_next(stripe_a, pick_entry(entries));
        while (!u_host.first_cycle.exists(id_c))
          @(posedge clk);
      end
      else begin
        id_a = send_next(stripe_a, pick_entry(entries));
      end
      repeat (delay) @(posedge clk);
      u_ddr.load_hold = 1'b0;
      released = u_host.cycle;
    end

    // The eviction resumes once A has its slot, or after a while
    while (!u_host.first_cycle.exists(id_a) || (!u_host.beat_cycle.exists(BEATS * id_a + 2) && u_host.cycle < released + 800))
      @(posedge clk);
    if (u_ddr.flush_stripe >= 0 && mode == 2)
      reuse_streaming++;
    $display("NOTE %s: A's first beat at cycle %0d, B's last beats offered at %0d, A's beat 2 at %0d, flush %s",
             what, u_host.first_cycle[id_a], released,
             u_host.beat_cycle.exists(BEATS * id_a + 2) ? u_host.beat_cycle[BEATS * id_a + 2] : -1,
             u_ddr.flush_stripe >= 0 ? "open" : "closed");
    u_ddr.flush_hold = 1'b0;
    wait_host(20000, what);
    recent = stripe_a;
  endtask

  task automatic test_merge();
    int entries[$];
    int warm[$];
    int dropped[$];
    int recent;
    int stripe;

    entries = '{6'h06, 6'h11, 6'h1D, 6'h2A, 6'h36, 6'h3D};
    warm.push_back(new_stripe());
    void'(send_next(warm[0], entries[0]));
    power_up();
    configure(2'd2);
    load_entries(entries);
    enable_with_waiting_beat("power-up");

    // Every slot but one dirty
    for (int s = 1; s < num_slots - 1; s++) begin
      warm.push_back(new_stripe());
      void'(send_next(warm[s], pick_entry(entries)));
    end
    wait_host(40000, "warm-up");
    wait_loads(20000, "warm-up");
    recent = warm[warm.size() - 1];

    // The last beats of B offered around A's arrival at the hold stage
    for (int delay = 0; delay < 7; delay++)
      reuse_round(0, delay, entries, recent, dropped);
    foreach (dropped[i])
      check(!u_ddr.flushes_of.exists(dropped[i]), $sformatf("stripe %06h with only a dropped chunk was flushed", dropped[i]));

    // The last beats of B taken into the merge buffer behind a hit chunk
    reuse_round(1, 60, entries, recent, dropped);
    reuse_round(1, 122, entries, recent, dropped);
    reuse_round(1, 126, entries, recent, dropped);

    // A's record and parity returned within two cycles while an eviction
    // streams, with the flush port stalled near the end of each flush
    u_ddr.tail_stall_cycles = 24;
    u_ddr.tail_stall_from   = 500;
    for (int delay = 0; delay < 40; delay += 13)
      reuse_round(2, delay, entries, recent, dropped);
    check(reuse_streaming > 0, "no miss with fast loads met a streaming eviction");

    // Back-to-back misses with fast loads, every one waiting for an eviction
    for (int k = 0; k < 4; k++) begin
      stripe = new_stripe();
      void'(send_next(stripe, pick_entry(entries), 0, -1, k % 2));
    end
    wait_host(20000, "back-to-back misses with fast loads");

    u_ddr.latency_min     = 8;
    u_ddr.latency_max     = 40;
    u_ddr.flush_ready_pct = 80;
    u_ddr.tail_stall_from = 510;
    drain("merge");
    foreach (dropped[i])
      check(!u_ddr.flushes_of.exists(dropped[i]), $sformatf("stripe %06h with only a dropped chunk was flushed", dropped[i]));
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Case file from the Python reference model
  // --------------------------------------------------------------------------

  localparam int CASE_WORDS = 8192;

  logic [255:0] case_words [0:CASE_WORDS-1];

  task automatic test_cases();
    string     path;
    int        next;
    int        entries;
    int        stripes;
    int        chunks;
    int        stripe_of[$];
    bit [16:0] want_cpl[$];
    int        bad;

    path = "tests/cases/ece_case_mixed.hex";
    void'($value$plusargs("case=%s", path));
    foreach (case_words[i])
      case_words[i] = '0;
    $readmemh(path, case_words);
    if (case_words[0][31:0] != 32'hECE0_CA5E) begin
      fail($sformatf("case file %s is missing or has no header", path));
      finish_run();
    end
    entries = int'(case_words[0][47:32]);
    stripes = int'(case_words[0][63:48]);
    chunks  = int'(case_words[0][79:64]);
    check(case_words[0][119:80] == RUN_PARITY_BASE && case_words[0][159:120] == RUN_RECORD_BASE, "case file bases differ from the bench's");
    next = 1;

    power_up();
    configure(2'(case_words[0][161:160]));
    for (int e = 0; e < entries; e++) begin
      int entry;
      entry = int'(case_words[next][5:0]);
      sched_word[entry] = case_words[next + 1];
      sched_made[entry] = 1'b1;
      load_entry(entry);
      next += 2;
    end
    for (int s = 0; s < stripes; s++) begin
      stripe_of.push_back(int'(case_words[next][23:0]));
      stripe_taken[stripe_of[s]] = 1'b1;
      create_stripe(stripe_of[s], case_words[next][39:24]);
      next++;
    end
    wr(REG_CTRL, 32'h1);
    u_ddr.flush_ready_pct = 70;
    u_ddr.load_valid_pct  = 80;

    for (int c = 0; c < chunks; c++) begin
      logic [255:0] word;
      int           gap_beat;
      word     = case_words[next + c];
      gap_beat = word[111:104] == 8'hFF ? -1 : int'(word[111:104]);
      tag_next = word[15:0];
      void'(send(int'(word[63:40]), int'(word[21:16]), word[39:24], int'(word[103:96]), gap_beat,
                 int'(word[119:112]), 0, 1'b1, word[95:64]));
      want_cpl.push_back(case_words[next + chunks + c][16:0]);
    end

    next += 2 * chunks;
    wait_host(80000, "case file");
    drain("case file");

    // Completions against the file
    check(u_host.cpl_log.size() == want_cpl.size(), $sformatf("%0d completions, case file has %0d", u_host.cpl_log.size(), want_cpl.size()));
    foreach (want_cpl[i])
      if (i < u_host.cpl_log.size())
        check(u_host.cpl_log[i][16:0] == want_cpl[i], $sformatf("completion %0d is %08h, case file %05h", i, u_host.cpl_log[i], want_cpl[i]));

    // DRAM against the file
    bad = 0;
    foreach (stripe_of[s]) begin
      if (dram_read(record_addr(stripe_of[s])) != case_words[next])
        bad++;
      next++;
      for (int p = 0; p < 4; p++)
        for (int b = 0; b < BEATS; b++) begin
          if (dram_read(parity_addr(stripe_of[s], p, b)) != case_words[next])
            bad++;
          next++;
        end
    end
    check(bad == 0, $sformatf("%0d DRAM beats differ from the case file", bad));
    check(case_words[next][31:0] == 32'hECE0_0E0F, "case file has no end marker where expected");
    $display("NOTE cases: %0d chunks, %0d stripes compared with %s", chunks, stripes, path);
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Run selection
  // --------------------------------------------------------------------------

  initial begin : run
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed * 7919 + test_name.len()));
    parity_base = RUN_PARITY_BASE;
    record_base = RUN_RECORD_BASE;
    $display("NOTE %s: seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":   begin limit_cycles = 60000;  test_workload();   end
      "bist":       begin limit_cycles = 60000;  test_bist();       end
      "bist_fault": begin limit_cycles = 40000;  test_bist_fault(); end
      "core_reset": begin limit_cycles = 160000; test_core_reset(); end
      "csr_reset":  begin limit_cycles = 110000; test_csr_reset();  end
      "apb_reset":  begin limit_cycles = 80000;  test_apb_reset();  end
      "evict":      begin limit_cycles = 120000; test_evict();      end
      "rewrite":    begin limit_cycles = 160000; test_rewrite();    end
      "parity":     begin limit_cycles = 60000;  test_parity();     end
      "cases":      begin limit_cycles = 80000;  test_cases();      end
      "merge":      begin limit_cycles = 80000;  test_merge();      end
      "march":      begin limit_cycles = 40000;  test_march();      end
      "stream":     begin limit_cycles = 60000;  test_stream();     end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

endmodule
