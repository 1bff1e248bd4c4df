// ============================================================================
// ece_tb_host.sv
// Host model for the ingress and completion ports
// ============================================================================

module ece_tb_host
  import ece_tb_ref_pkg::*;
(
  input  logic         clk,
  input  logic         core_armed,
  input  logic         core_in_reset,

  output logic         ing_valid,
  input  logic         ing_ready,
  output logic         ing_first,
  output logic [63:0]  ing_desc,
  output logic [255:0] ing_old,
  output logic [255:0] ing_new,

  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [31:0]  cpl_data
);

  // --------------------------------------------------------------------------
  // Beat queue
  // --------------------------------------------------------------------------

  ingress_beat_t queue[$];
  ingress_beat_t current;
  bit     presenting = 1'b0;

  // --------------------------------------------------------------------------
  // Controls and statistics
  // --------------------------------------------------------------------------

  int     cpl_ready_pct   = 100;
  bit     cpl_hold        = 1'b0;
  longint cycle           = 0;
  longint accepted        = 0;
  longint first_cycle[int];
  longint beat_cycle[int];        // by 128 * chunk + beat
  longint last_cycle[int];
  longint mark_count      = 0;
  realtime mark_accept_time = 0.0;
  longint completions_seen = 0;
  longint cpl_wait_max     = 0;
  longint cpl_wait         = 0;
  bit [31:0] cpl_log[$];

  function automatic void push(ingress_beat_t item);
    queue.push_back(item);
  endfunction

  function automatic void push_gap(int cycles);
    ingress_beat_t item;
    item     = '{default: '0};
    item.gap = 1'b1;
    for (int i = 0; i < cycles; i++)
      queue.push_back(item);
  endfunction

  // At a core reset: keep the rest of the chunk on the port, drop later chunks
  function automatic void cut_later_chunks();
    int cut;
    cut = -1;
    foreach (queue[i])
      if (cut < 0 && !queue[i].gap && queue[i].first)
        cut = i;
    if (cut >= 0)
      while (queue.size() > cut)
        void'(queue.pop_back());
    requests.delete();
  endfunction

  function automatic bit idle();
    return requests.size() == 0 && queue.size() == 0 && !presenting;
  endfunction

  // --------------------------------------------------------------------------
  // Chunk requests, expanded into beats at the next clock edge
  // --------------------------------------------------------------------------

  chunk_request_t requests[$];

  function automatic void request(chunk_request_t chunk);
    requests.push_back(chunk);
  endfunction

  function automatic void expand(chunk_request_t chunk);
    ingress_beat_t item;
    int            gap_at[int];
    for (int g = 0; g < chunk.random_gaps; g++)
      gap_at[int'($urandom_range(BEATS - 1, 1))] = int'($urandom_range(3, 1));
    if (chunk.gap_beat >= 0)
      gap_at[chunk.gap_beat] = chunk.gap_len;
    push_gap(chunk.gap_before);
    for (int b = 0; b < BEATS; b++) begin
      if (gap_at.exists(b))
        push_gap(gap_at[b]);
      item       = '{default: '0};
      item.first = b == 0;
      item.desc  = chunk.desc;
      item.chunk = chunk.chunk;
      item.beat  = b;
      if (chunk.from_case) begin
        item.old_data = case_data(chunk.seed, b, 1'b0);
        item.new_data = case_data(chunk.seed, b, 1'b1);
      end
      else begin
        item.old_data = pattern({$urandom, $urandom});
        item.new_data = pattern({$urandom, $urandom});
      end
      queue.push_back(item);
    end
  endfunction

  // Accepted beats after the mark, and the time of the first of them
  function automatic void set_mark();
    mark_count       = accepted;
    mark_accept_time = 0.0;
  endfunction

  initial begin
    ing_valid = 1'b0;
    ing_first = 1'b0;
    ing_desc  = '0;
    ing_old   = '0;
    ing_new   = '0;
    cpl_ready = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Ingress
  // --------------------------------------------------------------------------

  // Nothing is driven or judged until the core reset has acted
  always @(posedge clk) begin
    cycle++;

    if (core_in_reset)
      check(!ing_ready, "ing_ready high while the core is in reset");

    if (!core_armed) begin
      ing_valid <= 1'b0;
    end
    else if (ing_valid && ing_ready) begin
      ingress(current.first, current.desc, current.old_data, current.new_data);
      accepted++;
      if (accepted == mark_count + 1)
        mark_accept_time = $realtime;
      if (current.chunk >= 0 && current.beat == 0)
        first_cycle[current.chunk] = cycle;
      if (current.chunk >= 0)
        beat_cycle[BEATS * current.chunk + current.beat] = cycle;
      if (current.chunk >= 0 && current.beat == BEATS - 1)
        last_cycle[current.chunk] = cycle;
      presenting = 1'b0;
    end

    while (requests.size() > 0)
      expand(requests.pop_front());

    // Data stays put until accepted
    if (core_armed && !presenting) begin
      if (queue.size() > 0 && queue[0].gap) begin
        void'(queue.pop_front());
        ing_valid <= 1'b0;
        ing_first <= 1'b0;
      end
      else if (queue.size() > 0) begin
        current    = queue.pop_front();
        presenting = 1'b1;
        ing_valid <= 1'b1;
        ing_first <= current.first;
        ing_desc  <= current.desc;
        ing_old   <= current.old_data;
        ing_new   <= current.new_data;
      end
      else begin
        ing_valid <= 1'b0;
        ing_first <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Completions
  // --------------------------------------------------------------------------

  logic        was_valid    = 1'b0;
  logic        was_ready    = 1'b0;
  logic [31:0] was_data     = '0;
  bit          was_in_reset = 1'b1;

  always @(posedge clk) begin
    if (!core_armed) begin
      cpl_ready <= 1'b0;
    end
    else begin
      completion_cycle();
    end
  end

  task automatic completion_cycle();
    if (core_in_reset)
      check(!cpl_valid, "cpl_valid high while the core is in reset");

    if (!core_in_reset && !was_in_reset && was_valid && !was_ready)
      check(cpl_valid && cpl_data == was_data, "completion changed before cpl_ready");
    was_valid    = cpl_valid;
    was_ready    = cpl_ready;
    was_data     = cpl_data;
    was_in_reset = core_in_reset;

    if (cpl_valid && cpl_ready) begin
      completion(cpl_data);
      cpl_log.push_back(cpl_data);
      completions_seen++;
    end

    if (cpl_valid && !cpl_ready)
      cpl_wait++;
    else
      cpl_wait = 0;
    if (cpl_wait > cpl_wait_max)
      cpl_wait_max = cpl_wait;

    if (cpl_hold)
      cpl_ready <= 1'b0;
    else if (cpl_ready_pct >= 100)
      cpl_ready <= 1'b1;
    else
      cpl_ready <= int'($urandom_range(99, 0)) < cpl_ready_pct;
  endtask

endmodule
