// Case data and scoreboard state shared by the testbench modules
`timescale 1ns / 1ps

package bsu_tb_pkg;

  localparam int MAX_NODES = 4096;
  localparam int NODE_WORDS = 21;
  localparam int MAX_QUERIES = 256;
  localparam int RECORD_WORDS = 19;
  localparam int MAX_HOPS = 8192;
  localparam int MAX_ENTRIES = 8192;

  localparam logic [1:0] KIND_OPEN = 2'd0;
  localparam logic [1:0] KIND_QUERY = 2'd1;
  localparam logic [1:0] KIND_NEIGHBORS = 2'd2;
  localparam logic [1:0] KIND_CANDIDATE = 2'd3;

  localparam logic [1:0] RECORD_ASSIGN = 2'd0;
  localparam logic [1:0] RECORD_HOP = 2'd1;
  localparam logic [1:0] RECORD_RESULT = 2'd2;
  localparam logic [1:0] RECORD_GRANT = 2'd3;

  localparam int FLAG_PAIR_FIRST = 1;
  localparam int FLAG_PAIR_SECOND = 2;
  localparam int FLAG_REUSE_FIRST = 4;
  localparam int FLAG_REUSE_LATE = 8;
  localparam int FLAG_HELD = 16;

  // The lane count the design is built with: the define BSU_DIST_LANES of the level's design
  // description, which sets the partition's DIST_LANES too
  localparam int PLANNED_LANES = `BSU_DIST_LANES;
  localparam int CHUNK_PASSES = 16 / PLANNED_LANES;
  localparam int ADDER_LEVELS = $clog2(PLANNED_LANES);

  // Credit loops of the interface: a lane credit spends 7 cycles in the unit and up to 3 in the fabric, and a
  // partition holds 6 result credits
  localparam int LANE_CREDITS = 16;
  localparam int UNIT_CREDIT_CYCLES = 7;
  localparam int LANE_CREDIT_LOOP = 10;
  localparam int RESULT_CREDITS = 6;

  // The count word of a queries file names the lane count of each field of abort marks in the config words
  localparam int MARK_FIELDS = 3;

  typedef enum int {
    QUERY_WAITING,
    QUERY_OPEN_SENT,
    QUERY_ASSIGNED,
    QUERY_DONE,
    QUERY_DROPPED
  } query_state_t;

  typedef struct {
    logic [127:0] payload;
    int unsigned  host;
    int unsigned  entry;
    int           dimensions;
    int           width;
    int           k;
    int           hop_limit;
    int           status;
    int           valid;
    int           expanding;
    int           hop_offset;
    int           result_offset;
    int           group;
    int           lane;
    int           flags;
    bit           junk;
    int           step;
    int           seed;
    logic [31:0]  abort_hops;
  } query_t;

  typedef struct {
    int          record;
    int          hop;
    int unsigned node;
    longint      seen_at;
  } hop_t;

  // lane job: a query vector (hop < 0) or the answer to one HOP, not started before ready_at; grant numbers the
  // answer's GRANT within its partition
  typedef struct {
    int          record;
    int          hop;
    int unsigned node;
    longint      ready_at;
    longint      hop_to_grant;
    int          grant;
  } job_t;

  typedef struct {
    int     record;
    longint first_word;
    longint last_word;
    int     candidates;
    bit     seed;
    int     live;
    longint hop_to_grant;
  } answer_log_t;

  // case data
  logic [127:0] graph_memory [MAX_NODES * NODE_WORDS + 1];
  logic [127:0] query_memory [MAX_QUERIES * RECORD_WORDS + 1];
  logic [31:0]  hop_memory [MAX_HOPS];
  logic [63:0]  result_memory [MAX_ENTRIES];

  int node_count;
  int query_count;
  int node_index [int unsigned];
  query_t queries [MAX_QUERIES];

  // scoreboard state
  query_state_t state [MAX_QUERIES];
  int record_of_host [int unsigned];
  int assigned_partition [MAX_QUERIES];
  int assigned_slot [MAX_QUERIES];
  int hops_seen [MAX_QUERIES];
  int answers_done [MAX_QUERIES];
  int pair_count [4];
  int slot_owner [4][8][$];
  hop_t waiting_grant [4][$];
  job_t lane_jobs [4][$];
  int open_queue [4][$];

  longint cycle;
  longint released_at;
  bit armed;
  int lane_credits [4];
  int open_credits;
  // OPENs sent whose ASSIGN has not yet been taken at the south port
  int opens_unassigned;
  int credits_granted [4];
  int open_credits_granted;
  int credit_loop_max;
  // s_ready: 0 always high, 1 high with ready_percent, 2 low for stall_low cycles then high for stall_high
  int ready_mode;
  int ready_percent;
  int stall_low;
  int stall_high;

  int errors;
  int results_checked;
  int assigns_checked;
  int refused_checked;
  int hops_checked;
  int grants_checked;
  int reused_early;
  int assigns_to_slot [4][8];
  bit junk_fill;
  bit verbose;
  answer_log_t answer_log [4][$];

  // first word of each GRANT's answer, by grant number, -1 until it starts
  longint answer_started [4][$];

  // lane words and the fabric's credit hold
  bit     credit_hold_on;
  int     credit_waits;
  int     credits_out_most;
  longint lane_words [MAX_QUERIES];
  longint start_words [MAX_QUERIES];

  // south traffic, for the waits that the latency rule allows
  longint south_words;
  longint ready_low_cycles;

  // hops whose candidates all abort: the answer's last word and the traffic seen by then
  bit     abort_armed [MAX_QUERIES];
  int     abort_hop [MAX_QUERIES];
  longint abort_start [MAX_QUERIES];
  longint abort_words [MAX_QUERIES];
  longint abort_low [MAX_QUERIES];
  int     abort_checks;
  int     abort_shared;
  longint abort_worst;

  // gather lookup: an answer leaves at its GRANT or gather_latency cycles after its HOP, whichever is later
  int gather_latency;

  // late query vectors: a delay after the ASSIGN, and a wait before the last word of a split vector
  int     vector_delay_percent;
  int     vector_delay_most;
  int     vector_split_percent;
  int     vector_split_most;
  int     vectors_delayed;
  int     vectors_split;
  longint vector_done_at [MAX_QUERIES];

  // QUERY jobs wait on their lanes while this is set, or while their own query is held
  bit hold_vectors;
  bit vector_held [MAX_QUERIES];

  // s_ready stays low while this is set
  bit south_hold;

  // ASSIGNs that left ahead of the RESULT of a FLAG_REUSE_FIRST query in the same slot
  int reuse_ahead;

  // answers computed with the partition to themselves, against the read count
  bit     compute_armed [MAX_QUERIES];
  int     compute_reads [MAX_QUERIES];
  longint compute_start [MAX_QUERIES];
  longint compute_words [MAX_QUERIES];
  longint compute_low [MAX_QUERIES];
  bit     answer_open [MAX_QUERIES];
  int     compute_checks;
  longint compute_worst;

  // GRANTs of a bank under its last reads, against the next record of the bank's query, and how soon their
  // answers started
  bit     grant_lead_on;
  int     grant_lead_checks;
  longint grant_lead_least;
  int     grant_answered_at_once;
  longint grant_turnaround_least;

  // The bench draws from streams of its own, seeded by the run's name, so that a run's traffic is the same
  // under any simulator seed and start state. Each kind of choice has a stream, so the order in which
  // processes draw does not matter.
  typedef enum int {
    STREAM_READY,
    STREAM_DELAY,
    STREAM_SPLIT,
    STREAM_JUNK,
    STREAM_RESET,
    STREAM_COUNT
  } stream_t;

  int unsigned stream_state [STREAM_COUNT];

  // seed HOPs against the last QUERY word of their vector
  int     seed_checks;
  longint seed_closest;

  // slot choice of the dispatcher while no slot can have been freed
  bit placement_on;
  bit placement_used [4][8];
  int placement_checked;

  function automatic void fail(string message);
    errors++;
    $display("%t BENCH ERROR %s", $time, message);
  endfunction

  // FNV-1a of the run's name
  function automatic void seed_streams(string name, int unsigned seed);
    int unsigned hash;

    hash = 32'h811C_9DC5 ^ seed;
    for (int i = 0; i < name.len(); i++) begin
      hash = (hash ^ name[i]) * 32'h0100_0193;
    end
    for (int i = 0; i < STREAM_COUNT; i++) begin
      stream_state[i] = (hash ^ (32'h9E37_79B9 * (i + 1))) | 1;
    end
  endfunction

  // xorshift32
  function automatic int unsigned draw_word(stream_t stream);
    int unsigned x;

    x = stream_state[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    stream_state[stream] = x;
    return x;
  endfunction

  // uniform from least to most
  function automatic int unsigned draw(stream_t stream, int unsigned most, int unsigned least = 0);
    return least + draw_word(stream) % (most - least + 1);
  endfunction

  function automatic void decode_cases();
    int word;
    int field;

    node_count = int'(graph_memory[0]);
    node_index.delete();
    for (int i = 0; i < node_count; i++) begin
      node_index[graph_memory[1 + i * NODE_WORDS][31:0]] = i;
    end

    query_count = int'(query_memory[0][31:0]);
    field = -1;
    for (int f = 0; f < MARK_FIELDS; f++) begin
      if (int'(query_memory[0][32 + 8 * f +: 8]) == PLANNED_LANES) begin
        field = f;
      end
    end
    if (field < 0 && query_count != 0) begin
      fail($sformatf("case file has no abort marks for %0d lanes", PLANNED_LANES));
      field = 0;
    end
    for (int i = 0; i < query_count; i++) begin
      logic [127:0] payload;
      logic [127:0] control;
      logic [127:0] config_word;

      word = 1 + i * RECORD_WORDS;
      payload = query_memory[word];
      control = query_memory[word + 1];
      config_word = query_memory[word + 2];
      queries[i].payload = payload;
      queries[i].host = payload[31:0];
      queries[i].entry = payload[63:32];
      queries[i].dimensions = int'(payload[72:64]);
      queries[i].width = int'(payload[85:80]);
      queries[i].k = int'(payload[93:88]);
      queries[i].hop_limit = int'(payload[103:96]);
      queries[i].status = int'(control[33:32]);
      queries[i].valid = int'(control[39:34]);
      queries[i].expanding = int'(control[47:40]);
      queries[i].hop_offset = int'(control[63:48]);
      queries[i].result_offset = int'(control[79:64]);
      queries[i].group = int'(control[87:80]);
      queries[i].lane = int'(control[89:88]);
      queries[i].flags = int'(control[94:90]);
      queries[i].junk = control[95];
      queries[i].step = int'(config_word[5:0]);
      queries[i].seed = int'(config_word[31:16]);
      queries[i].abort_hops = config_word[32 + 32 * field +: 32];
      if (control[31:0] != payload[31:0]) begin
        fail($sformatf("case record %0d is inconsistent", i));
      end
    end
  endfunction

  function automatic void reset_scoreboard();
    errors = 0;
    results_checked = 0;
    assigns_checked = 0;
    refused_checked = 0;
    hops_checked = 0;
    grants_checked = 0;
    reused_early = 0;
    abort_checks = 0;
    abort_shared = 0;
    abort_worst = 0;
    placement_on = 0;
    placement_checked = 0;
    vectors_delayed = 0;
    vectors_split = 0;
    seed_checks = 0;
    seed_closest = -1;
    south_hold = 0;
    reuse_ahead = 0;
    compute_checks = 0;
    compute_worst = 0;
    grant_lead_checks = 0;
    grant_lead_least = -1;
    grant_answered_at_once = 0;
    grant_turnaround_least = -1;
    credit_waits = 0;
    credits_out_most = 0;
    record_of_host.delete();
    for (int i = 0; i < MAX_QUERIES; i++) begin
      state[i] = QUERY_WAITING;
      hops_seen[i] = 0;
      answers_done[i] = 0;
      assigned_partition[i] = -1;
      assigned_slot[i] = -1;
      abort_armed[i] = 0;
      vector_done_at[i] = -1;
      vector_held[i] = 0;
      compute_armed[i] = 0;
      answer_open[i] = 0;
      lane_words[i] = 0;
      start_words[i] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      pair_count[p] = 0;
      answer_started[p].delete();
      for (int s = 0; s < 8; s++) begin
        assigns_to_slot[p][s] = 0;
      end
      waiting_grant[p].delete();
      lane_jobs[p].delete();
      open_queue[p].delete();
      answer_log[p].delete();
      for (int s = 0; s < 8; s++) begin
        slot_owner[p][s].delete();
      end
    end
  endfunction

  // neighbor list and vector chunks of a node
  function automatic int node_of(int unsigned id);
    if (!node_index.exists(id)) begin
      return -1;
    end
    return node_index[id];
  endfunction

  function automatic int neighbor_count(int node);
    return int'(graph_memory[1 + node * NODE_WORDS][36:32]);
  endfunction

  function automatic logic [127:0] neighbor_word(int node, int index);
    return graph_memory[1 + node * NODE_WORDS + 1 + index];
  endfunction

  function automatic int unsigned neighbor_id(int node, int index);
    logic [127:0] word;

    word = neighbor_word(node, index / 4);
    return word[32 * (index % 4) +: 32];
  endfunction

  function automatic logic [127:0] node_chunk(int node, int chunk);
    return graph_memory[1 + node * NODE_WORDS + 5 + chunk];
  endfunction

  function automatic logic [127:0] query_chunk(int record, int chunk);
    return query_memory[1 + record * RECORD_WORDS + 3 + chunk];
  endfunction

  function automatic int chunks_of(int record);
    return (queries[record].dimensions + 15) / 16;
  endfunction

  // every query of the groups so far has finished or was dropped
  function automatic bit all_done(int group_last);
    for (int i = 0; i < query_count; i++) begin
      if (queries[i].group > group_last) begin
        continue;
      end
      if ((queries[i].flags & FLAG_PAIR_SECOND) != 0 && state[i] == QUERY_WAITING) begin
        continue;
      end
      if (state[i] != QUERY_DONE && state[i] != QUERY_DROPPED) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // a core reset drops every query that has not finished
  function automatic void drop_in_flight();
    placement_on = 0;
    for (int i = 0; i < query_count; i++) begin
      abort_armed[i] = 0;
      compute_armed[i] = 0;
      answer_open[i] = 0;
      if (state[i] == QUERY_OPEN_SENT || state[i] == QUERY_ASSIGNED) begin
        state[i] = QUERY_DROPPED;
      end
    end
    for (int p = 0; p < 4; p++) begin
      waiting_grant[p].delete();
      lane_jobs[p].delete();
      for (int i = 0; i < open_queue[p].size(); i++) begin
        state[open_queue[p][i]] = QUERY_DROPPED;
      end
      open_queue[p].delete();
      for (int s = 0; s < 8; s++) begin
        slot_owner[p][s].delete();
      end
    end
  endfunction

  // every slot is free, so each accepted OPEN until the next RESULT has exactly one place
  function automatic void expect_placement();
    placement_on = 1;
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 8; s++) begin
        placement_used[p][s] = 0;
      end
    end
  endfunction

  function automatic int open_answers(int partition);
    int count;

    count = 0;
    for (int i = 0; i < query_count; i++) begin
      count += (answer_open[i] && assigned_partition[i] == partition);
    end
    return count;
  endfunction

  function automatic void release_vectors(int flag);
    for (int i = 0; i < query_count; i++) begin
      if (flag == 0 || (queries[i].flags & flag) != 0) begin
        vector_held[i] = 0;
      end
    end
  endfunction

  function automatic int live_in_partition(int partition);
    int count;

    count = 0;
    for (int s = 0; s < 8; s++) begin
      count += slot_owner[partition][s].size();
    end
    return count;
  endfunction

endpackage
