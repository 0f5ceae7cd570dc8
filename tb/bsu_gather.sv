// Gather-engine model and scoreboard on the south port
`timescale 1ns / 1ps

module bsu_gather
  import bsu_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         s_valid,
  input  logic [1:0]   s_kind,
  input  logic         s_last,
  input  logic [127:0] s_data,
  output logic         s_ready
);

  logic [127:0] words [$];
  logic [1:0]   record_kind;
  int           record_length;
  int           reset_edges;
  int           pattern_count;
  bit           held;
  logic [1:0]   held_kind;
  logic         held_last;
  logic [127:0] held_data;
  longint       record_start;
  longint       record_words;
  longint       record_low;
  longint       busy_cycles;
  longint       record_busy;
  bit           record_stalled;

  // Abort bound from the answer's last word on the north pins to the next record at the south pins: the
  // north path, 16 candidates of at most 12 read cycles, then the compute pipeline, the pick and the HOP
  // queue, for which the specification gives no figure, and the south path.
  localparam int NORTH_EDGES = 5;
  localparam int SOUTH_EDGES = 4;
  localparam int ABORT_READS = 16 * 12;
  localparam int PIPELINE_ALLOWANCE = 40;
  localparam int ABORT_BOUND = NORTH_EDGES + ABORT_READS + PIPELINE_ALLOWANCE + SOUTH_EDGES;
  localparam int COMPUTE_ALLOWANCE = NORTH_EDGES + PIPELINE_ALLOWANCE + SOUTH_EDGES;

  // A last QUERY word driven after edge t is written at edge t + 5, and the seed HOP can enter the result
  // register one edge after that write at the earliest. With the south path no seed HOP is sampled before
  // edge t + 10.
  localparam int SEED_EDGES = NORTH_EDGES + 1 + SOUTH_EDGES;

  // Early grants. A waiting GRANT leaves once at most 8 reads of its bank remain: the read count is a
  // register one cycle old, and the grant takes one more edge into the result register, so the GRANT is
  // there 6 edges before the SRAM read of the bank's last chunk. That chunk's token is in the insert register
  // 6 + L edges after its SRAM read (edge 7 + L of the pipeline table), and the beam insert, narrow, pick,
  // HOP queue and result register add one edge each, so the query's next HOP or RESULT is in the result
  // register 11 + L edges after the read. Both records take the same path to the south pins.
  localparam int GRANT_LEAD = 6 + 11 + ADDER_LEVELS;
  localparam int LEAD_WAITING = 40;
  localparam int LEAD_HISTORY = 64;

  int     grant_number [4];
  longint grant_time [4][$];
  longint grant_hop_time [4][$];
  longint grant_busy [4][$];
  int     released_by [MAX_QUERIES];

  // Inside a record the words come one a cycle while s_ready is high, because the six result credits cover their
  // 6-cycle loop. Full rate at 16 lanes rests on it, and the same RTL is built at 8 lanes.

  // records longer than the result credits with s_ready high throughout, and cycles without a word inside a record
  int long_records;
  int long_record_most;
  int record_gaps;

  initial begin
    s_ready = 1'b0;
    for (int i = 0; i < MAX_QUERIES; i++) begin
      released_by[i] = -1;
    end
  end

  function automatic int lookup(logic [127:0] word, string what);
    int unsigned host;

    host = word[31:0];
    if (!record_of_host.exists(host)) begin
      fail($sformatf("%s for unknown host id %08x", what, host));
      return -1;
    end
    return record_of_host[host];
  endfunction

  function automatic int expected_length(logic [1:0] kind, logic [127:0] first);
    int record;

    if (kind != RECORD_RESULT) begin
      return 1;
    end
    if (!record_of_host.exists(first[31:0])) begin
      return 0;
    end
    record = record_of_host[first[31:0]];
    return 1 + (queries[record].k + 1) / 2;
  endfunction

  // the query must be live in the slot that the record names
  function automatic bit owner_ok(int record, logic [127:0] word, string what);
    int partition;
    int slot;

    partition = int'(word[65:64]);
    slot = int'(word[70:68]);
    if (state[record] != QUERY_ASSIGNED) begin
      fail($sformatf("%s for host %08x in state %s", what, queries[record].host, state[record].name()));
      return 0;
    end
    if (partition != assigned_partition[record] || slot != assigned_slot[record]) begin
      fail($sformatf("%s for host %08x names P%0d slot %0d, assigned P%0d slot %0d", what,
                     queries[record].host, partition, slot, assigned_partition[record], assigned_slot[record]));
      return 0;
    end
    if (slot_owner[partition][slot].size() == 0 || slot_owner[partition][slot][0] != record) begin
      fail($sformatf("%s for host %08x, which is not the oldest owner of P%0d slot %0d", what,
                     queries[record].host, partition, slot));
      return 0;
    end
    return 1;
  endfunction

  // Records ahead of it may hold the word back by their own length, and so may every cycle of s_ready low.
  function automatic void check_abort_bound(int record, string what);
    longint elapsed;
    longint allowed;

    if (!abort_armed[record]) begin
      return;
    end
    abort_armed[record] = 0;
    abort_checks++;
    elapsed = record_start - abort_start[record];
    allowed = ABORT_BOUND + (record_words - abort_words[record]) + (record_low - abort_low[record]);
    if (elapsed - (allowed - ABORT_BOUND) > abort_worst) begin
      abort_worst = elapsed - (allowed - ABORT_BOUND);
    end
    if (elapsed > allowed) begin
      fail($sformatf("%s for host %08x came %0d cycles after the answer to aborting hop %0d, allowed %0d (%0d + %0d words + %0d stalls)",
                     what, queries[record].host, elapsed, abort_hop[record], allowed, ABORT_BOUND,
                     record_words - abort_words[record], record_low - abort_low[record]));
    end
  endfunction

  // lowest free slot of the partition with the fewest slots in use, the lowest partition on a tie
  function automatic void check_placement(int record, int partition, int slot);
    int best;
    int best_used;
    int expected_slot;

    best = -1;
    best_used = 9;
    for (int p = 0; p < 4; p++) begin
      int used;

      used = 0;
      for (int s = 0; s < 8; s++) begin
        used += placement_used[p][s];
      end
      if (used < 8 && used < best_used) begin
        best = p;
        best_used = used;
      end
    end
    if (best < 0) begin
      fail($sformatf("ASSIGN for host %08x while every slot is in use", queries[record].host));
      return;
    end
    expected_slot = 0;
    while (placement_used[best][expected_slot]) begin
      expected_slot++;
    end
    placement_checked++;
    if (partition != best || slot != expected_slot) begin
      fail($sformatf("ASSIGN for host %08x names P%0d slot %0d, expected P%0d slot %0d with every slot free",
                     queries[record].host, partition, slot, best, expected_slot));
    end
    placement_used[partition][slot] = 1;
  endfunction

  // An answer that began with no other answer of its partition in flight, counted from its last word
  function automatic void check_compute_bound(int record, string what);
    longint elapsed;
    longint waits;
    longint overhead;

    answer_open[record] = 0;
    if (!compute_armed[record]) begin
      return;
    end
    compute_armed[record] = 0;
    compute_checks++;
    elapsed = record_start - compute_start[record];
    waits = (record_words - compute_words[record]) + (record_low - compute_low[record]);
    overhead = elapsed - waits - compute_reads[record];
    if (overhead > compute_worst) begin
      compute_worst = overhead;
    end
    if (overhead > COMPUTE_ALLOWANCE) begin
      fail($sformatf("%s for host %08x came %0d cycles after an answer of %0d reads that had its partition to itself, allowed %0d (%0d + %0d + %0d words + %0d stalls)",
                     what, queries[record].host, elapsed, compute_reads[record],
                     compute_reads[record] + COMPUTE_ALLOWANCE + waits, compute_reads[record], COMPUTE_ALLOWANCE,
                     record_words - compute_words[record], record_low - compute_low[record]));
    end
  endfunction

  function automatic int vector_delay();
    if (draw(STREAM_DELAY, 99) >= vector_delay_percent) begin
      return 0;
    end
    vectors_delayed++;
    return draw(STREAM_DELAY, vector_delay_most);
  endfunction

  // The bank that held the query's last answer is granted again by the partition's GRANT two after the one that
  // released that answer. If that GRANT's HOP was waiting well before this record, the GRANT must lead it by
  // GRANT_LEAD cycles, less the cycles that the GRANT can have waited at the south port. The merger moves a word
  // in every cycle while one waits and s_ready is high, so those are the busy cycles just ahead of the GRANT.
  function automatic void check_grant_lead(int record, string what);
    int partition;
    int next;
    longint lead;
    longint waits;
    longint turnaround;

    partition = assigned_partition[record];
    next = released_by[record] + 2;
    if (!grant_lead_on || released_by[record] < 0 || next >= grant_time[partition].size()) begin
      return;
    end
    if (grant_hop_time[partition][next] > record_start - LEAD_WAITING) begin
      return;
    end
    lead = record_start - grant_time[partition][next];
    if (lead >= LEAD_HISTORY - SOUTH_EDGES) begin
      return;
    end
    waits = grant_busy[partition][next];
    grant_lead_checks++;
    if (grant_lead_least < 0 || lead + waits < grant_lead_least) begin
      grant_lead_least = lead + waits;
    end
    if (lead + waits < GRANT_LEAD) begin
      fail($sformatf("%s for host %08x came %0d cycles after the GRANT of its bank from P%0d, at least %0d (%0d less %0d busy cycles ahead of the GRANT)",
                     what, queries[record].host, lead, partition, GRANT_LEAD - waits, GRANT_LEAD, waits));
    end

    // the answer to that GRANT, if it has started, against the earliest the interface allows
    if (answer_started[partition][next] >= 0) begin
      turnaround = answer_started[partition][next] - grant_time[partition][next];
      grant_answered_at_once += (turnaround == 0);
      if (grant_turnaround_least < 0 || turnaround < grant_turnaround_least) begin
        grant_turnaround_least = turnaround;
      end
    end
  endfunction

  // the seed HOP comes after the last QUERY word of its vector is written
  function automatic void check_seed(int record);
    longint elapsed;

    if (vector_done_at[record] < 0) begin
      fail($sformatf("seed HOP for host %08x before the last word of its query vector was sent",
                     queries[record].host));
      return;
    end
    seed_checks++;
    elapsed = record_start - vector_done_at[record];
    if (seed_closest < 0 || elapsed < seed_closest) begin
      seed_closest = elapsed;
    end
    if (elapsed < SEED_EDGES) begin
      fail($sformatf("seed HOP for host %08x came %0d cycles after the last word of its query vector, at least %0d",
                     queries[record].host, elapsed, SEED_EDGES));
    end
  endfunction

  function automatic void check_assign(logic [127:0] word);
    int record;
    int partition;
    int slot;
    int status;

    record = lookup(word, "ASSIGN");
    opens_unassigned--;
    if (record < 0) begin
      return;
    end
    if (state[record] != QUERY_OPEN_SENT) begin
      fail($sformatf("ASSIGN for host %08x in state %s", queries[record].host, state[record].name()));
      return;
    end
    assigns_checked++;

    partition = int'(word[65:64]);
    slot = int'(word[70:68]);
    status = int'(word[73:72]);
    if (word[63:32] != 0 || word[67:66] != 0 || word[71] != 0 || word[127:74] != 0) begin
      fail($sformatf("ASSIGN for host %08x has non-zero unused bits: %032x", queries[record].host, word));
    end
    if (status != queries[record].status) begin
      fail($sformatf("ASSIGN for host %08x: status %0d, expected %0d (D %0d, W %0d, k %0d)",
                     queries[record].host, status, queries[record].status, queries[record].dimensions,
                     queries[record].width, queries[record].k));
    end
    if (status != 0 || queries[record].status != 0) begin
      if (status != 0 && (partition != 0 || slot != 0)) begin
        fail($sformatf("refused ASSIGN for host %08x names P%0d slot %0d", queries[record].host, partition, slot));
      end
      state[record] = QUERY_DONE;
      refused_checked++;
      return;
    end

    // the second query of a pair takes every other assignment of a partition
    if ((queries[record].flags & FLAG_PAIR_FIRST) != 0) begin
      if (pair_count[partition] % 2 == 1) begin
        state[record] = QUERY_DONE;
        record++;
        record_of_host[queries[record].host] = record;
      end
      pair_count[partition]++;
    end

    if (slot_owner[partition][slot].size() != 0) begin
      int previous;

      previous = slot_owner[partition][slot][0];
      reused_early++;
      if ((queries[previous].flags & FLAG_REUSE_FIRST) != 0) begin
        reuse_ahead++;
      end
      if (slot_owner[partition][slot].size() > 1 || answers_done[previous] != hops_seen[previous] ||
          hops_seen[previous] != queries[previous].expanding + 1) begin
        fail($sformatf("P%0d slot %0d assigned to host %08x while host %08x is live", partition, slot,
                       queries[record].host, queries[previous].host));
      end
    end
    if (placement_on) begin
      check_placement(record, partition, slot);
    end
    slot_owner[partition][slot].push_back(record);
    assigns_to_slot[partition][slot]++;
    state[record] = QUERY_ASSIGNED;
    assigned_partition[record] = partition;
    assigned_slot[record] = slot;
    lane_jobs[partition].push_back('{record: record, hop: -1, node: 0, ready_at: cycle + vector_delay(),
                                     hop_to_grant: 0, grant: -1});
  endfunction

  function automatic void check_hop(logic [127:0] word);
    int record;
    int hop;
    int unsigned expected;

    record = lookup(word, "HOP");
    if (record < 0 || !owner_ok(record, word, "HOP")) begin
      return;
    end
    hops_checked++;
    check_abort_bound(record, "HOP");
    check_compute_bound(record, "HOP");
    check_grant_lead(record, "HOP");
    hop = int'(word[87:80]);
    if (word[127:89] != 0 || word[79:71] != 0 || word[67:66] != 0) begin
      fail($sformatf("HOP for host %08x has non-zero unused bits: %032x", queries[record].host, word));
    end
    if (slot_owner[assigned_partition[record]][assigned_slot[record]].size() > 1) begin
      fail($sformatf("HOP for host %08x after its slot was assigned again", queries[record].host));
    end
    if (answers_done[record] != hops_seen[record]) begin
      fail($sformatf("HOP for host %08x while its previous HOP is unanswered", queries[record].host));
    end
    if (hop != hops_seen[record] || word[88] != (hop == 0)) begin
      fail($sformatf("HOP for host %08x numbered %0d seed %0d, expected %0d", queries[record].host, hop, word[88],
                     hops_seen[record]));
    end
    if (hops_seen[record] > queries[record].expanding) begin
      fail($sformatf("HOP %0d for host %08x, expected %0d expanding HOPs", hops_seen[record],
                     queries[record].host, queries[record].expanding));
    end else begin
      expected = hop_memory[queries[record].hop_offset + hops_seen[record]];
      if (word[63:32] != expected) begin
        fail($sformatf("HOP %0d for host %08x names node %08x, expected %08x", hops_seen[record],
                       queries[record].host, word[63:32], expected));
      end
    end
    if (hop == 0) begin
      check_seed(record);
    end
    hops_seen[record]++;
    waiting_grant[assigned_partition[record]].push_back('{record: record, hop: hop, node: word[63:32],
                                                          seen_at: record_start});
  endfunction

  function automatic longint ready_time(hop_t item);
    longint lookup_done;

    lookup_done = item.seen_at + gather_latency;
    return lookup_done > cycle ? lookup_done : cycle;
  endfunction

  function automatic void check_grant(logic [127:0] word);
    int partition;
    hop_t oldest;

    partition = int'(word[65:64]);
    grants_checked++;
    if (waiting_grant[partition].size() == 0) begin
      fail($sformatf("GRANT from P%0d with no HOP waiting: %032x", partition, word));
      return;
    end
    oldest = waiting_grant[partition].pop_front();
    released_by[oldest.record] = grant_number[partition];
    grant_time[partition].push_back(record_start);
    grant_hop_time[partition].push_back(oldest.seen_at);
    grant_busy[partition].push_back(record_busy);
    answer_started[partition].push_back(-1);
    if (word[31:0] != queries[oldest.record].host || word[63:32] != oldest.node || word[87:80] != 8'(oldest.hop) ||
        word[88] != (oldest.hop == 0) || int'(word[70:68]) != assigned_slot[oldest.record] ||
        word[127:89] != 0 || word[79:71] != 0 || word[67:66] != 0) begin
      fail($sformatf("GRANT from P%0d is %032x, expected host %08x node %08x slot %0d hop %0d", partition, word,
                     queries[oldest.record].host, oldest.node, assigned_slot[oldest.record], oldest.hop));
    end
    // The last GRANT of the reused query stops the south port and lets the next query's vector go, so that two
    // of its records fill the port and skid registers ahead of the RESULT.
    if ((queries[oldest.record].flags & FLAG_REUSE_FIRST) != 0 && oldest.hop == queries[oldest.record].expanding) begin
      south_hold = 1;
      release_vectors(FLAG_REUSE_LATE);
    end
    if (state[oldest.record] == QUERY_ASSIGNED) begin
      lane_jobs[partition].push_back('{record: oldest.record, hop: oldest.hop, node: oldest.node,
                                       ready_at: ready_time(oldest), hop_to_grant: cycle - oldest.seen_at,
                                       grant: grant_number[partition]});
    end
    grant_number[partition]++;
  endfunction

  function automatic void check_result();
    int record;
    int partition;
    int slot;
    int k;
    logic [63:0] entry;
    logic [63:0] expected;

    record = lookup(words[0], "RESULT");
    if (record < 0 || !owner_ok(record, words[0], "RESULT")) begin
      return;
    end
    results_checked++;
    placement_on = 0;
    check_abort_bound(record, "RESULT");
    check_compute_bound(record, "RESULT");
    check_grant_lead(record, "RESULT");
    partition = assigned_partition[record];
    slot = assigned_slot[record];
    k = queries[record].k;

    if (hops_seen[record] != queries[record].expanding + 1 || answers_done[record] != hops_seen[record]) begin
      fail($sformatf("RESULT for host %08x after %0d HOPs and %0d answers, expected %0d", queries[record].host,
                     hops_seen[record], answers_done[record], queries[record].expanding + 1));
    end
    if (int'(words[0][77:72]) != queries[record].valid || int'(words[0][87:80]) != queries[record].expanding) begin
      fail($sformatf("RESULT for host %08x counts %0d valid and %0d HOPs, expected %0d and %0d", queries[record].host,
                     words[0][77:72], words[0][87:80], queries[record].valid, queries[record].expanding));
    end
    for (int i = 0; i < 2 * (words.size() - 1); i++) begin
      entry = words[1 + i / 2][64 * (i % 2) +: 64];
      expected = i < k ? result_memory[queries[record].result_offset + i] : 64'h00ff_ffff_ffff_ffff;
      if (entry != expected) begin
        fail($sformatf("RESULT for host %08x entry %0d is %016x, expected %016x", queries[record].host, i, entry,
                       expected));
      end
    end

    state[record] = QUERY_DONE;
    void'(slot_owner[partition][slot].pop_front());
  endfunction

  function automatic void check_record(logic [1:0] kind);
    if (verbose) begin
      $display("%t south kind %0d: %032x", $time, kind, words[0]);
    end
    case (kind)
      RECORD_ASSIGN: check_assign(words[0]);
      RECORD_HOP: check_hop(words[0]);
      RECORD_GRANT: check_grant(words[0]);
      default: check_result();
    endcase
  endfunction

  // ready pattern
  function automatic bit next_ready();
    pattern_count++;
    if (south_hold) begin
      return 1'b0;
    end
    case (ready_mode)
      1: return (draw(STREAM_READY, 99) < ready_percent);
      2: begin
        if (pattern_count >= stall_low + stall_high) begin
          pattern_count = 0;
        end
        return pattern_count >= stall_low;
      end
      default: return 1'b1;
    endcase
  endfunction

  // one clock edge, called by the testbench top in a fixed order
  task automatic step();
    if (!armed) begin
      reset_edges = 0;
    end else if (!core_rst_n) begin
      reset_edges++;
      if (reset_edges > 1 && s_valid) begin
        fail("s_valid during core reset");
      end
      words.delete();
      held = 0;
      busy_cycles = 0;
      for (int p = 0; p < 4; p++) begin
        grant_number[p] = 0;
        grant_time[p].delete();
        grant_hop_time[p].delete();
        grant_busy[p].delete();
        answer_started[p].delete();
      end
      for (int i = 0; i < MAX_QUERIES; i++) begin
        released_by[i] = -1;
      end
    end else begin
      reset_edges = 0;

      // a stalled word stays unchanged
      if (held && (!s_valid || s_kind != held_kind || s_last != held_last || s_data != held_data)) begin
        fail("south word changed while s_ready was low");
      end
      held = s_valid && !s_ready;
      held_kind = s_kind;
      held_last = s_last;
      held_data = s_data;

      if (!s_ready) begin
        ready_low_cycles++;
      end

      if (words.size() != 0 && s_ready && !s_valid) begin
        record_gaps++;
        fail($sformatf("no word in a cycle inside a record of kind %0d after its word %0d, with s_ready high",
                       record_kind, words.size()));
      end
      if (words.size() != 0 && !s_ready) begin
        record_stalled = 1;
      end

      if (s_valid && s_ready) begin
        if (words.size() == 0) begin
          record_start = cycle;
          record_words = south_words;
          record_low = ready_low_cycles;
          record_busy = busy_cycles;
          record_stalled = !s_ready;
          record_kind = s_kind;
          record_length = expected_length(s_kind, s_data);
        end else if (s_kind != record_kind) begin
          fail($sformatf("record kind changed from %0d to %0d inside a record", record_kind, s_kind));
        end
        words.push_back(s_data);
        south_words++;
        if (record_length != 0 && s_last != (words.size() == record_length)) begin
          fail($sformatf("s_last %0d on word %0d of a record of kind %0d and %0d words", s_last, words.size(),
                         record_kind, record_length));
        end
        if (s_last || (record_length != 0 && words.size() == record_length)) begin
          if (record_length != 0) begin
            check_record(record_kind);
          end
          if (!record_stalled && words.size() > RESULT_CREDITS) begin
            long_records++;
            if (words.size() > long_record_most) begin
              long_record_most = words.size();
            end
          end
          words.delete();
        end
      end

      // cycles in a row, up to this one, with a word at the port
      busy_cycles = s_valid ? busy_cycles + 1 : 0;
    end

    s_ready <= (armed && core_rst_n) ? next_ready() : 1'b0;
  endtask

endmodule
