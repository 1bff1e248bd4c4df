// ============================================================================
// ece_tb_ddr.sv
// DDR5 controller model for the load and flush ports
// ============================================================================

module ece_tb_ddr
  import ece_tb_ref_pkg::*;
(
  input  logic         clk,
  input  logic         core_armed,
  input  logic         core_in_reset,

  input  logic         ld_req_valid,
  output logic         ld_req_ready,
  input  logic [39:0]  ld_req_addr,
  input  logic [7:0]   ld_req_tag,

  output logic         ld_valid,
  input  logic         ld_ready,
  output logic [7:0]   ld_tag,
  output logic [255:0] ld_data,

  input  logic         fl_valid,
  output logic         fl_ready,
  input  logic [39:0]  fl_addr,
  input  logic         fl_last,
  input  logic [255:0] fl_data
);

  // --------------------------------------------------------------------------
  // Controls set by the test
  // --------------------------------------------------------------------------

  int  request_ready_pct = 100;
  int  load_valid_pct    = 100;
  int  flush_ready_pct   = 100;
  int  latency_min       = 8;
  int  latency_max       = 40;
  bit  flush_hold        = 1'b0;   // fl_ready low while set
  bit  request_hold      = 1'b0;   // ld_req_ready low while set
  bit  load_hold         = 1'b0;   // no new load beat offered while set
  int  hold_at_beats     = -1;     // sets load_hold once this many beats of parity 3 are owed
  int  tail_stall_cycles = 0;      // fl_ready low this long near the end of each flush
  int  tail_stall_from   = 508;    // earliest parity beat count that starts the stall
  bit [1:0] echo_epochs[$];        // a late beat of each of these epochs goes ahead of every request

  // --------------------------------------------------------------------------
  // Statistics read by the test
  // --------------------------------------------------------------------------

  longint cycle            = 0;
  int     requests         = 0;
  int     load_beats       = 0;
  int     stale_beats      = 0;
  int     flush_beats      = 0;
  int     flushes          = 0;
  int     outstanding      = 0;    // requests of the current epoch not yet returned
  int     flush_stripe     = -1;   // stripe whose flush is open
  int     flush_count      = 0;    // parity beats of the open flush
  longint first_flush_cycle[int];  // first beat of the stripe's last flush
  longint flush_end_cycle[int];    // record beat of the stripe's last flush
  int     flushes_of[int];
  int     stale_of_epoch[4];       // discarded beats by the epoch of their tag
  longint hold_cycle       = 0;    // cycle at which hold_at_beats took effect

  // --------------------------------------------------------------------------
  // Returned load data, in request order
  // --------------------------------------------------------------------------

  typedef struct {
    bit [7:0] tag;
    beat_t    data;
    bit       last;
    bit       stale;
    longint   due;
  } load_beat_t;

  load_beat_t pending[$];
  int         next_kind[8];
  int         slot_stripe[8];
  bit         flush_seen[512];
  bit         flush_closed[int];   // record beat written, no load since
  int         tail_stall_at    = -1;
  int         tail_stall_left  = 0;

  function automatic int pending_beats();
    return pending.size();
  endfunction

  function automatic int pending_of_epoch(bit [1:0] value);
    int count;
    count = 0;
    foreach (pending[i])
      if (pending[i].tag[7:6] == value)
        count++;
    return count;
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom_range(high - low, 0));
  endfunction

  function automatic bit chance(int pct);
    if (pct >= 100)
      return 1'b1;
    return int'($urandom_range(99, 0)) < pct;
  endfunction

  initial begin
    foreach (next_kind[s])
      next_kind[s] = 4;
  end

  // --------------------------------------------------------------------------
  // Load requests
  // --------------------------------------------------------------------------

  function automatic void take_request(bit [39:0] addr, bit [7:0] tag);
    int         kind;
    int         stripe;
    int         beat;
    int         slot;
    int         count;
    longint     due;
    load_beat_t item;

    requests++;
    decode(addr, kind, stripe, beat);
    slot = int'(tag[5:3]);
    check(tag[7:6] == epoch, $sformatf("load request tag %02h carries epoch %0d, EPOCH is %0d", tag, tag[7:6], epoch));
    check(tag[2:0] <= 3'd4, $sformatf("load request tag %02h has kind %0d", tag, tag[2:0]));
    check(slot < num_slots, $sformatf("load request tag %02h names slot %0d of %0d", tag, slot, num_slots));
    if (tag[2:0] == 3'd4)
      check(kind == 4, $sformatf("record load request at %010h is not a record address", addr));
    else
      check(kind == int'(tag[2:0]) && beat == 0, $sformatf("parity load request tag %02h at %010h is not a chunk base of parity %0d", tag, addr, tag[2:0]));

    // Record first, then parity 0 to 3 of the same stripe
    check(int'(tag[2:0]) == next_kind[slot], $sformatf("slot %0d load kind %0d, expected kind %0d", slot, tag[2:0], next_kind[slot]));
    if (tag[2:0] == 3'd4) begin
      slot_stripe[slot] = stripe;
      flush_closed.delete(stripe);
    end
    else
      check(stripe == slot_stripe[slot], $sformatf("slot %0d parity load of stripe %06h after the record of stripe %06h", slot, stripe, slot_stripe[slot]));
    next_kind[slot] = (tag[2:0] == 3'd4) ? 0 : (tag[2:0] == 3'd3) ? 4 : int'(tag[2:0]) + 1;

    // A stripe is loaded only after every beat of its flush was accepted
    check(flush_stripe != stripe, $sformatf("load of stripe %06h while its flush is open", stripe));

    outstanding++;
    check(outstanding <= 8, $sformatf("%0d load requests outstanding", outstanding));

    // The beats are read now, so every earlier flush beat is seen
    count = (tag[2:0] == 3'd4) ? 1 : BEATS;
    due   = cycle + pick(latency_min, latency_max);
    foreach (echo_epochs[e]) begin
      item.tag   = {echo_epochs[e], tag[5:0]};
      item.data  = pattern({24'h0EC0, cycle[15:0], tag});
      item.last  = 1'b1;
      item.stale = 1'b1;
      item.due   = due;
      pending.push_back(item);
    end
    for (int b = 0; b < count; b++) begin
      item.tag   = tag;
      item.data  = dram_read(addr + 40'(32 * b));
      item.last  = b == count - 1;
      item.stale = 1'b0;
      item.due   = due;
      pending.push_back(item);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Flush beats
  // --------------------------------------------------------------------------

  function automatic void take_flush(bit [39:0] addr, bit last, beat_t data);
    int kind;
    int stripe;
    int beat;

    flush_beats++;
    decode(addr, kind, stripe, beat);
    if (kind < 0) begin
      fail($sformatf("flush beat at %010h outside both DRAM regions", addr));
      return;
    end
    // A flushed stripe is flushed again only after it has been loaded again
    if (flush_stripe < 0 && flush_closed.exists(stripe))
      fail($sformatf("flush beat %010h of stripe %06h after the record beat of its flush, with no load since", addr, stripe));
    if (flush_stripe < 0) begin
      flush_stripe = stripe;
      flush_count  = 0;
      tail_stall_at = tail_stall_cycles > 0 ? pick(tail_stall_from, 4 * BEATS) : -1;
      foreach (flush_seen[i])
        flush_seen[i] = 1'b0;
      flushed_parity.delete();
      first_flush_cycle[stripe] = cycle;
    end
    check(stripe == flush_stripe, $sformatf("flush beat of stripe %06h inside the flush of stripe %06h", stripe, flush_stripe));

    if (kind < 4) begin
      check(!last, $sformatf("fl_last set on parity beat %010h", addr));
      check(!flush_seen[128*kind + beat], $sformatf("flush repeats beat %010h", addr));
      flush_seen[128*kind + beat] = 1'b1;
      flushed_parity[128*kind + beat] = data;
      flush_count++;
      if (flush_count == tail_stall_at)
        tail_stall_left = pick(1, tail_stall_cycles);
    end
    else begin
      check(last, $sformatf("record beat %010h without fl_last", addr));
      check(flush_count == 4 * BEATS, $sformatf("record of stripe %06h after %0d parity beats", stripe, flush_count));
      check(data[255:16] == '0, $sformatf("record of stripe %06h has bits 255:16 set", stripe));
      if (stripe == flush_stripe && flush_count == 4 * BEATS)
        check_flush(stripe, data);
      flushes++;
      flush_end_cycle[stripe] = cycle;
      flush_closed[stripe]    = 1'b1;
      if (flushes_of.exists(stripe))
        flushes_of[stripe]++;
      else
        flushes_of[stripe] = 1;
      flush_stripe = -1;
    end
    dram_write(addr, data);
  endfunction

  // --------------------------------------------------------------------------
  // Port process
  // --------------------------------------------------------------------------

  logic         was_req_valid  = 1'b0;
  logic         was_req_ready  = 1'b0;
  logic [47:0]  was_req        = '0;
  logic         was_fl_valid   = 1'b0;
  logic         was_fl_ready   = 1'b0;
  logic [296:0] was_fl         = '0;
  bit           was_in_reset   = 1'b1;

  initial begin
    ld_req_ready = 1'b0;
    ld_valid     = 1'b0;
    ld_tag       = '0;
    ld_data      = '0;
    fl_ready     = 1'b0;
  end

  // Nothing is driven or judged until the core reset has acted
  always @(posedge clk) begin
    cycle++;
    if (core_armed)
      port_cycle();
  end

  task automatic port_cycle();
    // No transfer while the core is in reset
    if (core_in_reset) begin
      check(!ld_req_valid, "ld_req_valid high while the core is in reset");
      check(!ld_ready, "ld_ready high while the core is in reset");
      check(!fl_valid, "fl_valid high while the core is in reset");
    end

    // Held requests keep their contents
    if (!core_in_reset && !was_in_reset) begin
      if (was_req_valid && !was_req_ready)
        check(ld_req_valid && {ld_req_addr, ld_req_tag} == was_req, "load request changed before ld_req_ready");
      if (was_fl_valid && !was_fl_ready)
        check(fl_valid && {fl_addr, fl_last, fl_data} == was_fl, "flush beat changed before fl_ready");
    end
    was_req_valid = ld_req_valid;
    was_req_ready = ld_req_ready;
    was_req       = {ld_req_addr, ld_req_tag};
    was_fl_valid  = fl_valid;
    was_fl_ready  = fl_ready;
    was_fl        = {fl_addr, fl_last, fl_data};
    was_in_reset  = core_in_reset;

    // A core reset forgets every request; their beats still come back
    if (core_in_reset) begin
      outstanding  = 0;
      flush_stripe = -1;
      foreach (next_kind[s])
        next_kind[s] = 4;
      foreach (pending[i])
        pending[i].stale = 1'b1;
    end

    if (ld_req_valid && ld_req_ready)
      take_request(ld_req_addr, ld_req_tag);
    if (fl_valid && fl_ready)
      take_flush(fl_addr, fl_last, fl_data);

    if (ld_valid && ld_ready) begin
      load_beat_t item;
      item = pending.pop_front();
      load_beats++;
      if (item.stale) begin
        stale_beats++;
        stale_of_epoch[item.tag[7:6]]++;
      end
      else if (item.last)
        outstanding--;
    end

    // The last beats owed are kept back when the test asks for it
    if (hold_at_beats >= 0 && pending.size() > 0 && pending.size() <= hold_at_beats && pending[$].tag[2:0] == 3'd3) begin
      load_hold     = 1'b1;
      hold_at_beats = -1;
      hold_cycle    = cycle;
    end

    // Drive the next cycle
    ld_req_ready <= !request_hold && chance(request_ready_pct);
    if (tail_stall_left > 0) begin
      fl_ready <= 1'b0;
      tail_stall_left--;
    end
    else begin
      fl_ready <= !flush_hold && chance(flush_ready_pct);
    end
    if (!(ld_valid && !ld_ready)) begin
      if (!load_hold && pending.size() > 0 && pending[0].due <= cycle && chance(load_valid_pct)) begin
        ld_valid <= 1'b1;
        ld_tag   <= pending[0].tag;
        ld_data  <= pending[0].data;
      end
      else begin
        ld_valid <= 1'b0;
        ld_tag   <= 8'(~$urandom_range(255, 0));
        ld_data  <= pattern({32'h0, $urandom});
      end
    end
  endtask

endmodule
