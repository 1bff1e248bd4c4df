// ============================================================================
// ece_tb_ref_pkg.sv
// Reference model, DRAM image and scoreboard of the testbench
// ============================================================================

package ece_tb_ref_pkg;

  typedef bit [255:0] beat_t;
  typedef bit [39:0]  addr_t;

  localparam int BEATS = 128;

  // One ingress beat of the host model; a gap keeps ing_valid low for a cycle
  typedef struct {
    bit        gap;
    bit        first;
    bit [63:0] desc;
    beat_t     old_data;
    beat_t     new_data;
    int        chunk;
    int        beat;
  } ingress_beat_t;

  // One chunk for the host model to send
  typedef struct {
    int        chunk;
    bit [63:0] desc;
    int        gap_before;
    int        gap_beat;     // idle cycles before this beat, -1 for none
    int        gap_len;
    int        random_gaps;
    bit        from_case;
    bit [31:0] seed;
  } chunk_request_t;

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  int errors = 0;
  int checks = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 25)
      $display("BENCH FAIL %s (at %0.3f ns)", text, $realtime);
  endfunction

  function automatic void check(bit good, string text);
    checks++;
    if (!good)
      fail(text);
  endfunction

  // --------------------------------------------------------------------------
  // Engine configuration as software wrote it
  // --------------------------------------------------------------------------

  addr_t     parity_base = '0;
  addr_t     record_base = '0;
  bit [1:0]  epoch       = '0;
  int        num_slots   = 8;
  beat_t     sched[64];
  bit        sched_loaded[64];

  // --------------------------------------------------------------------------
  // Patterns shared with the Python model (splitmix64)
  // --------------------------------------------------------------------------

  function automatic bit [63:0] mix64(bit [63:0] x);
    /* verilator no_inline_task */
    bit [63:0] z;
    z = x + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic beat_t pattern(bit [63:0] key);
    /* verilator no_inline_task */
    beat_t     value;
    bit [63:0] x;
    x = key;
    for (int k = 0; k < 4; k++) begin
      x = mix64(x);
      value[64*k +: 64] = x;
    end
    return value;
  endfunction

  // Stimulus of the case files: beat b of a chunk with seed s
  function automatic beat_t case_data(bit [31:0] seed, int beat, bit is_new);
    /* verilator no_inline_task */
    return pattern({16'hCA5E, seed, beat[6:0], is_new});
  endfunction

  // --------------------------------------------------------------------------
  // Addresses and the schedule product
  // --------------------------------------------------------------------------

  function automatic addr_t parity_addr(int stripe, int parity, int beat);
    bit [37:0] offset;
    offset = {stripe[23:0], parity[1:0], beat[6:0], 5'b0};
    return parity_base + {2'b0, offset};
  endfunction

  function automatic addr_t record_addr(int stripe);
    bit [28:0] offset;
    offset = {stripe[23:0], 5'b0};
    return record_base + {11'b0, offset};
  endfunction

  // Decode a DRAM address; kind 0..3 = parity beat, 4 = record, -1 = neither
  function automatic void decode(addr_t addr, output int kind, output int stripe, output int beat);
    addr_t offset;
    kind   = -1;
    stripe = -1;
    beat   = -1;
    offset = addr - parity_base;
    if (offset[39:38] == 2'b00 && offset[4:0] == 5'b0) begin
      kind   = int'(offset[13:12]);
      stripe = int'(offset[37:14]);
      beat   = int'(offset[11:5]);
      return;
    end
    offset = addr - record_base;
    if (offset[39:29] == '0 && offset[4:0] == 5'b0) begin
      kind   = 4;
      stripe = int'(offset[28:5]);
      beat   = 0;
    end
  endfunction

  function automatic beat_t delta(beat_t word, int parity, beat_t change);
    /* verilator no_inline_task */
    beat_t     result;
    bit [63:0] block;
    block  = word[64*parity +: 64];
    result = '0;
    for (int j = 0; j < 8; j++)
      for (int i = 0; i < 8; i++)
        if (block[8*j + i])
          result[32*j +: 32] ^= change[32*i +: 32];
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // DRAM image
  // --------------------------------------------------------------------------

  beat_t dram_init[addr_t];     // contents that software placed before the run
  beat_t dram[addr_t];          // beats written by flushes
  int    dram_writes = 0;

  function automatic beat_t initial_value(addr_t addr);
    if (dram_init.exists(addr))
      return dram_init[addr];
    return pattern({24'h00D7A5, addr});
  endfunction

  function automatic beat_t dram_read(addr_t addr);
    if (dram.exists(addr))
      return dram[addr];
    return initial_value(addr);
  endfunction

  function automatic void dram_write(addr_t addr, beat_t value);
    dram[addr] = value;
    dram_writes++;
  endfunction

  // --------------------------------------------------------------------------
  // Stripes
  // --------------------------------------------------------------------------

  bit [15:0] version[int];      // next expected version
  bit        updated[int];      // at least one chunk granted
  bit        used[int];         // named by a chunk
  bit        tainted[int];      // open at a core reset, so not checked
  bit        open_since_idle[int];
  beat_t     change[addr_t];    // XOR of every granted delta
  int        grants[int];       // chunks granted per stripe

  // Parity change of a stripe after its first n granted chunks, key
  // {stripe, n, parity, beat}
  beat_t     image[longint];

  // Parity beats of the flush under way, by 128 * parity + beat
  beat_t     flushed_parity[int];

  function automatic longint image_key(int stripe, int applied, int index);
    return {15'b0, stripe[23:0], applied[15:0], index[8:0]};
  endfunction

  // Software creates the stripe with its version record
  function automatic void create_stripe(int stripe, bit [15:0] first_version);
    beat_t record;
    record                                 = pattern({24'h00BEEF, 16'h0, stripe[23:0]});
    record[15:0]                           = first_version;
    dram_init[record_addr(stripe)]         = record;
  endfunction

  function automatic bit [15:0] next_version(int stripe);
    if (version.exists(stripe))
      return version[stripe];
    return initial_value(record_addr(stripe))[15:0];
  endfunction

  // --------------------------------------------------------------------------
  // Ingress and completions
  // --------------------------------------------------------------------------

  typedef struct {
    bit [15:0] tag;
    bit        error;
    int        stripe;
  } completion_t;

  completion_t expected[$];
  int          completions      = 0;
  int          errors_completed = 0;
  int          lost_completions = 0;
  int          granted_chunks   = 0;
  int          dropped_chunks   = 0;
  int          dropped_beats    = 0;

  bit    chunk_open   = 1'b0;
  bit    chunk_grant  = 1'b0;
  int    chunk_stripe = 0;
  int    chunk_entry  = 0;
  int    chunk_beat   = 0;

  function automatic void ingress(bit first, bit [63:0] desc, beat_t old_data, beat_t new_data);
    beat_t       difference;
    completion_t entry;
    if (first) begin
      if (chunk_open)
        fail("testbench sent a first beat inside an open chunk");
      chunk_stripe = int'(desc[63:40]);
      chunk_entry  = int'({desc[21:20], desc[19:16]});
      chunk_grant  = desc[39:24] == next_version(chunk_stripe);
      chunk_open   = 1'b1;
      chunk_beat   = 0;
      used[chunk_stripe]            = 1'b1;
      open_since_idle[chunk_stripe] = 1'b1;
      if (chunk_grant) begin
        version[chunk_stripe] = desc[39:24] + 16'd1;
        updated[chunk_stripe] = 1'b1;
        grants[chunk_stripe]  = grants.exists(chunk_stripe) ? grants[chunk_stripe] + 1 : 1;
        granted_chunks++;
        if (!sched_loaded[chunk_entry])
          fail($sformatf("testbench used schedule entry %0d before loading it", chunk_entry));
      end
      else begin
        dropped_chunks++;
      end
      entry.tag    = desc[15:0];
      entry.error  = !chunk_grant;
      entry.stripe = chunk_stripe;
      expected.push_back(entry);
    end
    else if (!chunk_open) begin
      dropped_beats++;
      return;
    end

    if (chunk_grant) begin
      difference = old_data ^ new_data;
      for (int p = 0; p < 4; p++) begin
        addr_t addr;
        addr = parity_addr(chunk_stripe, p, chunk_beat);
        if (change.exists(addr))
          change[addr] ^= delta(sched[chunk_entry], p, difference);
        else
          change[addr] = delta(sched[chunk_entry], p, difference);
      end
    end
    chunk_beat++;
    if (chunk_beat == BEATS) begin
      chunk_open = 1'b0;
      if (chunk_grant)
        take_image(chunk_stripe);
    end
  endfunction

  function automatic void take_image(int stripe);
    for (int p = 0; p < 4; p++)
      for (int b = 0; b < BEATS; b++) begin
        addr_t addr;
        addr = parity_addr(stripe, p, b);
        image[image_key(stripe, grants[stripe], BEATS * p + b)] = change.exists(addr) ? change[addr] : '0;
      end
  endfunction

  // A flush writes a whole stripe: its parity must be the reference parity
  // for the version in its record
  function automatic void check_flush(int stripe, beat_t record);
    int     applied;
    int     bad;
    beat_t  want;
    if (tainted.exists(stripe))
      return;
    applied = int'(16'(record[15:0] - initial_value(record_addr(stripe))[15:0]));
    if (applied > (grants.exists(stripe) ? grants[stripe] : 0)) begin
      fail($sformatf("flush of stripe %06h records version %04h, ahead of its %0d granted chunks", stripe, record[15:0], grants.exists(stripe) ? grants[stripe] : 0));
      return;
    end
    if (applied > 0 && !image.exists(image_key(stripe, applied, 0))) begin
      fail($sformatf("flush of stripe %06h records version %04h before that chunk had all its beats", stripe, record[15:0]));
      return;
    end
    bad = 0;
    for (int k = 0; k < 4 * BEATS; k++) begin
      want = initial_value(parity_addr(stripe, k / BEATS, k % BEATS));
      if (applied > 0)
        want ^= image[image_key(stripe, applied, k)];
      if (flushed_parity[k] != want) begin
        bad++;
        if (bad <= 3)
          fail($sformatf("flush of stripe %06h with version %04h: parity %0d beat %0d is %064h, expected %064h",
                         stripe, record[15:0], k / BEATS, k % BEATS, flushed_parity[k], want));
      end
    end
    checks++;
    if (bad > 3)
      fail($sformatf("flush of stripe %06h: %0d parity beats differ from version %04h", stripe, bad, record[15:0]));
  endfunction

  function automatic void completion(bit [31:0] data);
    completion_t want;
    completions++;
    if (data[31:17] != '0)
      fail($sformatf("completion %08h has bits 31:17 set", data));
    if (expected.size() == 0) begin
      fail($sformatf("completion %08h with no chunk outstanding", data));
      return;
    end
    want = expected.pop_front();
    checks++;
    if (data[15:0] != want.tag || data[16] != want.error)
      fail($sformatf("completion tag %04h error %0d, expected tag %04h error %0d", data[15:0], data[16], want.tag, want.error));
    if (data[16])
      errors_completed++;
  endfunction

  // --------------------------------------------------------------------------
  // Core reset and drain
  // --------------------------------------------------------------------------

  function automatic void core_reset();
    lost_completions += expected.size();
    expected.delete();
    chunk_open = 1'b0;
    foreach (open_since_idle[stripe])
      tainted[stripe] = 1'b1;
    open_since_idle.delete();
    epoch = '0;
  endfunction

  function automatic void idle_reached();
    open_since_idle.delete();
  endfunction

  // --------------------------------------------------------------------------
  // Final DRAM comparison
  // --------------------------------------------------------------------------

  function automatic void check_dram(output int stripes_checked, output int beats_checked);
    int kind;
    int stripe;
    int beat;
    int bad;
    stripes_checked = 0;
    beats_checked   = 0;
    bad             = 0;

    // Every written address belongs to a stripe of the run
    foreach (dram[addr]) begin
      decode(addr, kind, stripe, beat);
      if (kind < 0 || !used.exists(stripe)) begin
        fail($sformatf("DRAM beat at %010h written outside every stripe of the run", addr));
        bad++;
      end
    end

    // Every parity beat and record of every checked stripe
    foreach (used[s]) begin
      beat_t want;
      beat_t have;
      if (tainted.exists(s))
        continue;
      stripes_checked++;
      for (int p = 0; p < 4; p++) begin
        for (int b = 0; b < BEATS; b++) begin
          addr_t addr;
          addr = parity_addr(s, p, b);
          want = initial_value(addr);
          if (change.exists(addr))
            want ^= change[addr];
          have = dram_read(addr);
          beats_checked++;
          if (have != want) begin
            bad++;
            if (bad <= 8)
              fail($sformatf("stripe %06h parity %0d beat %0d: DRAM %064h, expected %064h", s, p, b, have, want));
          end
        end
      end
      want = initial_value(record_addr(s));
      if (updated.exists(s))
        want = {240'b0, version[s]};
      have = dram_read(record_addr(s));
      beats_checked++;
      if (have != want) begin
        bad++;
        fail($sformatf("stripe %06h record: DRAM %064h, expected %064h", s, have, want));
      end
    end
    checks += beats_checked;
    if (bad > 8)
      fail($sformatf("%0d DRAM beats differ from the reference", bad));
  endfunction

endpackage
