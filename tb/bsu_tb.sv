// Self-checking testbench of bsu_top
`timescale 1ns / 1ps

module bsu_tb;
  import bsu_tb_pkg::*;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_NARROW_STEP = 12'h004;
  localparam logic [11:0] ADDRESS_HASH_SEED = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h4253_5501;
  localparam int READY_CYCLES = 300;
  localparam int IDLE_CYCLES = 1000;
  localparam logic [31:0] STATUS_IN_RESET = 32'd1;
  localparam int SPILLED_GATHER_LATENCY = 2000;
  localparam int REUSE_CLEAR_CYCLES = 600;
  localparam int REUSE_ASSIGN_CYCLES = 100;

  // a memory lookup in the gather engine, in cycles from the HOP at the south pins
  localparam int WORKLOAD_GATHER_LATENCY = 300;

  localparam real MOST_LANE_DIMENSION_CYCLES = 1.05;

  logic         core_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         apb_rst_n = 1'b1;
  logic [3:0]   n_valid;
  logic [63:0]  n_head;
  logic [511:0] n_data;
  logic [3:0]   n_credit;
  logic         n_open_credit;
  logic         s_valid;
  logic         s_ready;
  logic [1:0]   s_kind;
  logic         s_last;
  logic [127:0] s_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   scan_out;

  real    core_period;
  string  test;
  longint watchdog_cycles;
  int unsigned bench_seed;
  bit     backlog_seen;
  int     backlog_hops;
  bit     outputs_known;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.0;
    end
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      #5.0;
      apb_clk = ~apb_clk;
    end
  end

  // The gather engine acts before the fabric, so a GRANT can release its answer in the same cycle.
  always @(posedge core_clk) begin
    cycle++;
    u_gather.step();
    u_fabric.step();
  end

  bsu_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .n_valid       (n_valid),
    .n_head        (n_head),
    .n_data        (n_data),
    .n_credit      (n_credit),
    .n_open_credit (n_open_credit),
    .s_valid       (s_valid),
    .s_ready       (s_ready),
    .s_kind        (s_kind),
    .s_last        (s_last),
    .s_data        (s_data),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  bsu_fabric u_fabric (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .n_credit      (n_credit),
    .n_open_credit (n_open_credit),
    .n_valid       (n_valid),
    .n_head        (n_head),
    .n_data        (n_data)
  );

  bsu_gather u_gather (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .s_valid    (s_valid),
    .s_kind     (s_kind),
    .s_last     (s_last),
    .s_data     (s_data),
    .s_ready    (s_ready)
  );

  bsu_apb_driver u_apb (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // watchdog
  always @(posedge core_clk) begin
    if (cycle > watchdog_cycles && watchdog_cycles != 0) begin
      $display("BENCH FAIL watchdog after %0d cycles in test %s (%0d results, %0d errors)", cycle, test,
               results_checked, errors);
      $finish;
    end
  end

  // control outputs are known once a reset has acted
  always @(posedge core_clk) begin
    if (outputs_known && $isunknown({n_credit, n_open_credit, s_valid, s_kind, s_last})) begin
      fail($sformatf("unknown control output: n_credit %b n_open_credit %b s_valid %b s_kind %b s_last %b", n_credit,
                     n_open_credit, s_valid, s_kind, s_last));
    end
  end

  always @(posedge apb_clk) begin
    if (outputs_known && $isunknown({apb_pready, apb_pslverr})) begin
      fail($sformatf("unknown APB output: apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr));
    end
  end

  // backlog coverage: slots live, OPENs unanswered and OPEN credits held
  always @(posedge core_clk) begin
    int live;

    live = open_credits;
    for (int p = 0; p < 4; p++) begin
      live += live_in_partition(p);
    end
    for (int i = 0; i < query_count; i++) begin
      live += (state[i] == QUERY_OPEN_SENT);
    end
    if (live >= 32 && open_queue[0].size() != 0 && open_queue[1].size() != 0 && open_queue[2].size() != 0 &&
        open_queue[3].size() != 0) begin
      backlog_seen = 1;
      if (s_valid && s_ready && s_kind == RECORD_HOP) begin
        backlog_hops++;
      end
    end
  end

  // sequencing tasks

  task automatic load_cases();
    string base;

    base = {"tests/cases/", test == "xcheck" ? "min_resets" : test};
    $readmemh({base, ".graph.hex"}, graph_memory);
    $readmemh({base, ".queries.hex"}, query_memory);
    $readmemh({base, ".hops.hex"}, hop_memory);
    $readmemh({base, ".results.hex"}, result_memory);
    reset_scoreboard();
    decode_cases();
    if (query_count == 0 || node_count == 0) begin
      fail($sformatf("no cases read for test %s", test));
    end
  endtask

  // OPENs of a group, or of its queries numbered first to last
  task automatic send_group(int group, int first = 0, int last = MAX_QUERIES);
    int position;

    position = 0;
    for (int i = 0; i < query_count; i++) begin
      if (queries[i].group == group && (queries[i].flags & FLAG_PAIR_SECOND) == 0) begin
        if (position >= first && position <= last) begin
          open_queue[queries[i].lane].push_back(i);
        end
        position++;
      end
    end
  endtask

  task automatic wait_group(int group);
    while (!all_done(group)) begin
      @(posedge core_clk);
    end
  endtask

  // every OPEN of the group has its ASSIGN
  task automatic wait_assigned(int group);
    bit pending;

    do begin
      @(posedge core_clk);
      pending = 0;
      for (int i = 0; i < query_count; i++) begin
        if (queries[i].group == group && (queries[i].flags & FLAG_PAIR_SECOND) == 0 &&
            (state[i] == QUERY_WAITING || state[i] == QUERY_OPEN_SENT)) begin
          pending = 1;
        end
      end
    end while (pending);
  endtask

  function automatic int group_record(int group);
    for (int i = 0; i < query_count; i++) begin
      if (queries[i].group == group) begin
        return i;
      end
    end
    return 0;
  endfunction

  // lane credits and the first OPEN credit arrive within the ready time of the last core reset
  task automatic wait_ready();
    longint start;
    bit ready;

    start = released_at;
    do begin
      @(posedge core_clk);
      ready = open_credits_granted > 0;
      for (int i = 0; i < 4; i++) begin
        ready &= credits_granted[i] >= 16;
      end
    end while (!ready && cycle - start < 4 * READY_CYCLES);
    if (!ready || cycle - start > READY_CYCLES) begin
      fail($sformatf("unit ready %0d cycles after core reset, credits %0d %0d %0d %0d, OPEN credits %0d",
                     cycle - start, credits_granted[0], credits_granted[1], credits_granted[2],
                     credits_granted[3], open_credits_granted));
    end
  endtask

  task automatic core_reset(real length_ns);
    core_rst_n = 1'b0;
    drop_in_flight();
    #(length_ns);
    core_rst_n = 1'b1;
    released_at = cycle;
  endtask

  task automatic write_config(int group);
    int record;

    record = group_record(group);
    u_apb.expect_write(ADDRESS_NARROW_STEP, 32'(queries[record].step));
    u_apb.expect_write(ADDRESS_HASH_SEED, 32'(queries[record].seed));
  endtask

  // an access in the first apb_clk cycle after a reset, which may still see the core in reset
  task automatic first_access_after_core_reset();
    logic [31:0] data;
    bit error;

    u_apb.read(ADDRESS_ID, data, error);
    if (!error && data != ID_VALUE) begin
      fail($sformatf("ID read right after core reset gave %08x", data));
    end
  endtask

  task automatic first_access_after_apb_reset(logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    bit error;
    int cycles;
    bit aborted;

    u_apb.access(0, address, '0, data, error, cycles, aborted);
    if (aborted || error || data != expected || cycles > 4) begin
      fail($sformatf("read of %03x right after APB reset gave %08x error %0d in %0d cycles", address, data, error,
                     cycles));
    end
  endtask

  // STATUS shows the core in reset within a few apb_clk cycles, and other accesses then fail
  task automatic expect_core_in_reset(string when);
    logic [31:0] data;
    bit error;
    int reads;

    reads = 0;
    do begin
      u_apb.read(ADDRESS_STATUS, data, error);
      reads++;
    end while (!error && data != STATUS_IN_RESET && reads < 4);
    if (error || data != STATUS_IN_RESET) begin
      fail($sformatf("STATUS %s reads %08x error %0d after %0d reads, expected %08x", when, data, error, reads,
                     STATUS_IN_RESET));
    end
    u_apb.read(ADDRESS_NARROW_STEP, data, error);
    if (!error) begin
      fail($sformatf("NARROW_STEP read %s completed without PSLVERR", when));
    end
    u_apb.expect_read(ADDRESS_ID, ID_VALUE, 0);
  endtask

  task automatic start_unit(logic [31:0] narrow_step, logic [31:0] hash_seed);
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    armed = 1;
    #100;
    apb_rst_n = 1'b1;
    core_rst_n = 1'b1;
    released_at = cycle;
    outputs_known = 1;
    wait_ready();
    u_apb.expect_read(ADDRESS_ID, ID_VALUE, 0);
    u_apb.expect_write(ADDRESS_NARROW_STEP, narrow_step);
    u_apb.expect_write(ADDRESS_HASH_SEED, hash_seed);
  endtask

  // register behaviour
  task automatic check_registers();
    bit error;
    int cycles;

    u_apb.expect_read(ADDRESS_ID, ID_VALUE, 0);
    u_apb.expect_read(ADDRESS_NARROW_STEP, 32'd4, 0);
    u_apb.expect_read(ADDRESS_HASH_SEED, 32'd0, 0);
    u_apb.expect_read(ADDRESS_STATUS, 32'd0, 0);
    u_apb.expect_write(ADDRESS_NARROW_STEP, 32'hFFFF_FFC5);
    u_apb.expect_write(ADDRESS_HASH_SEED, 32'hFFFF_1234);
    u_apb.expect_read(ADDRESS_NARROW_STEP, 32'h05, 0);
    u_apb.expect_read(ADDRESS_HASH_SEED, 32'h1234, 0);
    u_apb.expect_read(12'h007, 32'h05, 0);
    u_apb.expect_read(12'h00A, 32'h1234, 0);

    // unmapped addresses
    u_apb.expect_read(12'h010, 32'd0, 1);
    u_apb.expect_read(12'hFFC, 32'd0, 1);
    u_apb.write(12'h010, 32'h0000_0009, error, cycles);
    if (!error) begin
      fail("write to unmapped address 010 completed without PSLVERR");
    end
    u_apb.write(12'h804, 32'h0000_0009, error, cycles);
    if (!error) begin
      fail("write to unmapped address 804 completed without PSLVERR");
    end
    u_apb.write(ADDRESS_ID, 32'h0, error, cycles);
    u_apb.expect_read(ADDRESS_ID, ID_VALUE, 0);
    u_apb.expect_read(ADDRESS_NARROW_STEP, 32'h05, 0);
    u_apb.expect_read(ADDRESS_HASH_SEED, 32'h1234, 0);
  endtask

  task automatic check_every_slot_used();
    int unused;

    unused = 0;
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 8; s++) begin
        if (assigns_to_slot[p][s] == 0) begin
          unused++;
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      $display("P%0d queries by slot: %0d %0d %0d %0d %0d %0d %0d %0d", p, assigns_to_slot[p][0], assigns_to_slot[p][1],
               assigns_to_slot[p][2], assigns_to_slot[p][3], assigns_to_slot[p][4], assigns_to_slot[p][5],
               assigns_to_slot[p][6], assigns_to_slot[p][7]);
    end
    if (unused != 0) begin
      fail($sformatf("%0d slots were never assigned", unused));
    end
  endtask

  // Mean cycles a candidate over the full hops that overlap other queries
  task automatic report_candidate_cycles();
    real total;
    real figure;
    int partitions;
    int lookup_held;
    longint shortest_lead;

    total = 0.0;
    partitions = 0;
    lookup_held = 0;
    shortest_lead = -1;
    for (int p = 0; p < 4; p++) begin
      int last_seed;
      int first;
      int last;
      int candidates;

      last_seed = -1;
      for (int i = 0; i < answer_log[p].size(); i++) begin
        if (answer_log[p][i].seed) begin
          last_seed = i;
        end
      end
      // The first two full answers fill both banks at lane speed, and only the third waits for a GRANT from
      // the compute, so the window opens at the end of the second.
      first = last_seed + 2;
      last = first - 1;
      candidates = 0;
      for (int i = first; i < answer_log[p].size(); i++) begin
        if (answer_log[p][i].live < 2) begin
          break;
        end
        if (answer_log[p][i].candidates != 16) begin
          fail($sformatf("P%0d answer %0d in the measuring window has %0d candidates", p, i,
                         answer_log[p][i].candidates));
        end
        last = i;
        candidates += answer_log[p][i].candidates;
        lookup_held += (answer_log[p][i].hop_to_grant < gather_latency);
        if (shortest_lead < 0 || answer_log[p][i].hop_to_grant < shortest_lead) begin
          shortest_lead = answer_log[p][i].hop_to_grant;
        end
      end
      if (candidates < 64) begin
        fail($sformatf("P%0d had only %0d candidates in its measuring window", p, candidates));
        continue;
      end
      // Count from the end of the first answer, so the window holds whole answer periods in steady state
      candidates -= answer_log[p][first].candidates;
      figure = real'(answer_log[p][last].last_word - answer_log[p][first].last_word) / real'(candidates);
      total += figure;
      partitions++;
      $display("P%0d: %0d candidates from cycle %0d to %0d, %0.3f cycles each", p, candidates,
               answer_log[p][first].last_word, answer_log[p][last].last_word, figure);

      // no candidate is skipped or aborted, so each takes every pass of every chunk
      if (figure < 0.99 * 256.0 / PLANNED_LANES) begin
        fail($sformatf("P%0d: %0.3f cycles a candidate is below the %0d passes of an unaborted candidate", p,
                       figure, 256 / PLANNED_LANES));
      end
    end
    $display("measuring windows: least %0d cycles from a HOP to its GRANT, %0d answers held by the lookup",
             shortest_lead, lookup_held);
    if (partitions == 4) begin
      $display("FIGURE candidate_cycles %0.3f", total / 4.0);
      if (total / 4.0 * PLANNED_LANES / 256.0 > MOST_LANE_DIMENSION_CYCLES) begin
        fail($sformatf("%0.3f cycles a candidate is over %0.2f cycles a dimension for %0d lanes", total / 4.0,
                       MOST_LANE_DIMENSION_CYCLES, PLANNED_LANES));
      end
    end
    $display("FIGURE lanes %0d", PLANNED_LANES);
  endtask

  // full-beam and empty-beam queries meet on consecutive banks
  task automatic report_bank_switches();
    int switches;

    switches = 0;
    for (int p = 0; p < 4; p++) begin
      for (int i = 1; i < answer_log[p].size(); i++) begin
        if ((queries[answer_log[p][i].record].flags & FLAG_PAIR_SECOND) !=
            (queries[answer_log[p][i - 1].record].flags & FLAG_PAIR_SECOND)) begin
          switches++;
        end
      end
    end
    $display("bank switches between full and empty beams: %0d", switches);
    if (switches < 8) begin
      fail("too few switches between full-beam and empty-beam queries");
    end
  endtask

  // Each answer of the group comes long after its HOP, so it finds its partition idle and, with three queries
  // to two beam sets, its own beam spilled. The set is loaded during the fill, so its reads start at once.
  task automatic run_spilled_beams(int group);
    int first;

    gather_latency = SPILLED_GATHER_LATENCY;
    first = compute_checks;
    run_group(group);
    $display("answers with the partition to themselves: %0d checked in group %0d", compute_checks - first, group);
    if (compute_checks - first < 16) begin
      fail($sformatf("only %0d answers of group %0d found their partition idle", compute_checks - first, group));
    end
  endtask

  // Every slot is taken, most of them by queries whose vectors are held back. Three long queries of P0 switch
  // full beams at every bank, so its spill array is seldom idle, and the queries in P0 slots 4 and 5 end first. A
  // slot is reported free only once its spill words are cleared, so the OPENs queued behind the first 32, which can
  // only land in those slots, must get back exactly the beams they spill while the partition goes on switching.
  task automatic run_reuse_while_switching(int group);
    int first;
    int position;
    int tails;
    int tails_done;
    int others_done;
    bit tail [MAX_QUERIES];

    gather_latency = 0;
    repeat (IDLE_CYCLES) @(posedge core_clk);
    position = 0;
    tails = 0;
    for (int i = 0; i < query_count; i++) begin
      vector_held[i] = (queries[i].group == group && (queries[i].flags & FLAG_HELD) != 0);
      tail[i] = (queries[i].group == group && position >= 32);
      tails += tail[i];
      position += (queries[i].group == group);
    end
    first = placement_checked;
    expect_placement();
    send_group(group);

    do begin
      @(posedge core_clk);
      tails_done = 0;
      for (int i = 0; i < query_count; i++) begin
        tails_done += (tail[i] && state[i] == QUERY_DONE);
      end
    end while (tails_done < tails);

    others_done = 0;
    for (int i = 0; i < query_count; i++) begin
      if (tail[i] && assigned_partition[i] != 0) begin
        fail($sformatf("OPEN for host %08x behind the full unit went to P%0d", queries[i].host, assigned_partition[i]));
      end
      others_done += (queries[i].group == group && !tail[i] && state[i] == QUERY_DONE);
    end
    $display("%0d queries behind the full unit finished while %0d other queries of group %0d were done", tails,
             others_done, group);
    if (others_done != tails) begin
      fail("the long queries of P0 did not outlast the queries that reused its slots");
    end
    if (placement_checked - first != 32) begin
      fail($sformatf("%0d of 32 ASSIGNs checked against the slot choice", placement_checked - first));
    end
    release_vectors(FLAG_HELD);
    wait_group(group);
  endtask

  // QUERY words of half the queries wait up to 300 cycles after the ASSIGN, and some split vectors hold back
  // their last word
  task automatic late_vectors(int split_percent);
    vector_delay_percent = 50;
    vector_delay_most = 300;
    vector_split_percent = split_percent;
    vector_split_most = 300;
  endtask

  task automatic check_late_vectors();
    $display("late query vectors: %0d delayed, %0d split", vectors_delayed, vectors_split);
    if (vectors_delayed == 0 || (vector_split_percent != 0 && vectors_split == 0)) begin
      fail("no query vector was delayed or split");
    end
  endtask

  // tests

  task automatic run_workload();
    $display("gather lookup %0d cycles after each HOP", gather_latency);
    grant_lead_on = 1;
    credit_hold_on = 1;
    start_unit(4, 32'(queries[0].seed));
    send_group(0);
    wait_group(0);
    report_candidate_cycles();
    report_query_start();
    report_grant_leads();
    $display("lane credits used again %0d cycles after their words: at most %0d of %0d out, %0d cycles of a lane job waited for one",
             LANE_CREDIT_LOOP, credits_out_most, LANE_CREDITS, credit_waits);
    if (credit_waits != 0) begin
      fail($sformatf("lane words waited %0d cycles for a credit with the credit loop at %0d cycles", credit_waits,
                     LANE_CREDIT_LOOP));
    end
    if (credits_out_most < LANE_CREDIT_LOOP) begin
      fail($sformatf("at most %0d lane credits were out, so no lane ran a whole %0d-cycle credit loop at one word a cycle",
                     credits_out_most, LANE_CREDIT_LOOP));
    end
  endtask

  task automatic report_grant_leads();
    $display("GRANTs under the last reads of their bank: %0d checked, least lead %0d cycles of %0d", grant_lead_checks,
             grant_lead_least, u_gather.GRANT_LEAD);
    $display("their answers: %0d started in the cycle after the GRANT, least turnaround %0d cycles",
             grant_answered_at_once, grant_turnaround_least);
    if (grant_lead_checks < 16) begin
      fail($sformatf("only %0d GRANTs were checked against the next record of their bank's query",
                     grant_lead_checks));
    end
    if (grant_answered_at_once == 0) begin
      fail("no GRANT under the last reads of its bank was answered in the cycle after it");
    end
  endtask

  // Lane words of a query's start (its OPEN, its QUERY words and the answer to its seed HOP), and of whole queries
  // against the candidates of their expanding hops
  task automatic report_query_start();
    longint most;
    longint words;
    longint candidates;
    real figure;

    most = 0;
    words = 0;
    for (int i = 0; i < query_count; i++) begin
      if (start_words[i] > most) begin
        most = start_words[i];
      end
      words += lane_words[i];
    end
    candidates = 0;
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < answer_log[p].size(); i++) begin
        candidates += answer_log[p][i].seed ? 0 : answer_log[p][i].candidates;
      end
    end
    $display("FIGURE query_start_words %0d", most);
    if (candidates != 0) begin
      figure = real'(words) / real'(candidates);
      $display("whole queries: %0d lane words for %0d candidates, %0.3f lane cycles a candidate, %0.3f a lane dimension where the lane sets the rate",
               words, candidates, figure, figure * PLANNED_LANES / 256.0);
    end
  endtask

  task automatic run_plain(int percent);
    ready_mode = 1;
    ready_percent = percent;
    start_unit(32'(queries[0].step), 32'(queries[0].seed));
    send_group(0);
    wait_group(0);
  endtask

  // The first 32 queries get no vector until all of them are assigned, so every slot stays busy. Only
  // then are the others queued, ten on each lane, because with idle lanes lane 0 takes every OPEN credit
  // and would run dry first.
  task automatic run_open_backlog();
    longint start;
    int busy;

    late_vectors(30);
    ready_mode = 1;
    ready_percent = 100;
    start_unit(32'(queries[0].step), 32'(queries[0].seed));
    hold_vectors = 1;
    send_group(0, 0, 31);
    start = cycle;
    do begin
      @(posedge core_clk);
      busy = 0;
      for (int p = 0; p < 4; p++) begin
        busy += live_in_partition(p);
      end
    end while (busy < 32 && cycle - start < IDLE_CYCLES);
    if (busy < 32) begin
      fail($sformatf("only %0d slots busy %0d cycles after 32 OPENs were queued", busy, cycle - start));
    end
    send_group(0, 32);
    hold_vectors = 0;
    wait_group(0);
    if (!backlog_seen || backlog_hops == 0) begin
      fail($sformatf("OPEN backlog on four lanes with every slot busy was not reached (%0d HOPs)", backlog_hops));
    end
    $display("HOPs during the OPEN backlog: %0d", backlog_hops);
    every_slot_free_again(1);
  endtask

  // The time from a RESULT to its slot's release is not specified, so the unit idles well past it.
  task automatic every_slot_free_again(int group);
    repeat (IDLE_CYCLES) @(posedge core_clk);
    expect_placement();
    run_group(group);
    if (placement_checked != 32) begin
      fail($sformatf("%0d of 32 ASSIGNs checked against the slot choice", placement_checked));
    end
  endtask

  // one aborting query in each partition, sent once the slots of the earlier queries are free again
  task automatic run_aborts(int group);
    repeat (IDLE_CYCLES) @(posedge core_clk);
    expect_placement();
    run_group(group);
    $display("aborting hops: %0d checked, %0d shared a partition, worst %0d cycles of %0d", abort_checks,
             abort_shared, abort_worst, u_gather.ABORT_BOUND);
    if (abort_checks < 16) begin
      fail($sformatf("only %0d aborting hops were checked", abort_checks));
    end
  endtask

  // Group 0 holds every slot that the dispatcher picks ahead of P0 slot 5, with their vectors held back, and a
  // short query in that slot. Its last GRANT stops the south port, so its RESULT waits in the merger behind two
  // records of P0 slot 6 while the slot is cleared and given to the OPEN of group 1. P0 was served last, so round
  // robin sends that ASSIGN first once the port runs again.
  task automatic run_slot_reuse();
    ready_mode = 1;
    ready_percent = 100;
    start_unit(32'(queries[0].step), 32'(queries[0].seed));
    for (int i = 0; i < query_count; i++) begin
      vector_held[i] = (queries[i].group == 0);
    end
    expect_placement();
    send_group(0);
    wait_assigned(0);
    placement_on = 0;
    release_vectors(FLAG_REUSE_FIRST);
    while (!south_hold) begin
      @(posedge core_clk);
    end

    // The partition is otherwise idle, so this covers the last answer, the RESULT and the clear several times.
    repeat (REUSE_CLEAR_CYCLES) @(posedge core_clk);
    send_group(1);
    repeat (REUSE_ASSIGN_CYCLES) @(posedge core_clk);
    south_hold = 0;
    release_vectors(0);
    wait_group(1);
    $display("ASSIGNs ahead of the RESULT of the query that last held their slot: %0d", reuse_ahead);
    if (reuse_ahead != 1) begin
      fail("the OPEN of group 1 did not take P0 slot 5 ahead of the RESULT that freed it");
    end

    // every slot reused while the visited checker is busy, then a slow gather engine
    late_vectors(0);
    run_group(2);
    ready_percent = 5;
    run_group(3);
    $display("ASSIGNs of a slot whose RESULT was still pending: %0d", reused_early);
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    bit error;
    int cycles;

    ready_mode = 1;
    ready_percent = 85;
    start_unit(32'(queries[0].step), 32'(queries[0].seed));
    send_group(0);
    while (results_checked < 12) begin
      @(posedge core_clk);
    end
    repeat (draw(STREAM_RESET, 40)) @(posedge core_clk);

    // accesses during the reset fail at once
    fork
      core_reset(160.0);
      begin
        #35;
        u_apb.write(ADDRESS_HASH_SEED, 32'h0000_DEAD, error, cycles);
        if (!error || cycles != 1) begin
          fail($sformatf("write during core reset: error %0d after %0d cycles", error, cycles));
        end
        u_apb.read(ADDRESS_NARROW_STEP, data, error);
        if (!error) begin
          fail("read during core reset completed without PSLVERR");
        end
        u_apb.expect_read(ADDRESS_STATUS, STATUS_IN_RESET, 0);
      end
    join
    $display("%t core reset released with %0d results checked", $time, results_checked);

    // the same queries again, one in every slot first
    expect_placement();
    send_group(1);
    fork
      first_access_after_core_reset();
      wait_ready();
    join
    u_apb.expect_read(ADDRESS_HASH_SEED, 32'(queries[0].seed), 0);
    u_apb.expect_read(ADDRESS_STATUS, 32'd0, 0);
    wait_group(1);
    if (placement_checked < 32) begin
      fail($sformatf("only %0d ASSIGNs after the core reset came before the first RESULT", placement_checked));
    end
  endtask

  // Each group runs with its own configuration, written while the earlier groups still run. No OPEN is
  // sent between the last ASSIGN of one group and the end of the write for the next.
  task automatic run_groups();
    int groups;

    groups = queries[query_count - 1].group + 1;
    for (int g = 0; g < groups; g++) begin
      if (g > 0) begin
        wait_assigned(g - 1);
        write_config(g);
      end
      send_group(g);
    end
    wait_group(groups - 1);
  endtask

  task automatic run_apb_reset();
    start_unit(32'(queries[0].step), 32'(queries[0].seed));
    send_group(0);
    while (results_checked < 6) begin
      @(posedge core_clk);
    end
    apb_rst_n = 1'b0;
    #60;
    apb_rst_n = 1'b1;
    first_access_after_apb_reset(ADDRESS_NARROW_STEP, 32'd4);
    u_apb.expect_read(ADDRESS_HASH_SEED, 32'd0, 0);
    u_apb.expect_read(ADDRESS_STATUS, 32'd0, 0);

    // the core keeps its copy until the next write
    send_group(1);
    wait_group(1);
    u_apb.expect_write(ADDRESS_HASH_SEED, 32'(queries[group_record(2)].seed));
    send_group(2);
    wait_group(2);

    // an APB reset inside a core reset: the core then copies the defaults
    fork
      core_reset(300.0);
      begin
        #45;
        expect_core_in_reset("during core reset");
        apb_rst_n = 1'b0;
        #40;
        apb_rst_n = 1'b1;
        first_access_after_apb_reset(ADDRESS_ID, ID_VALUE);
        expect_core_in_reset("after an APB reset during core reset");
      end
    join
    wait_ready();
    u_apb.expect_read(ADDRESS_STATUS, 32'd0, 0);
    u_apb.expect_read(ADDRESS_NARROW_STEP, 32'd4, 0);
    u_apb.expect_read(ADDRESS_HASH_SEED, 32'd0, 0);
    run_group(3);
  endtask

  task automatic run_group(int group);
    send_group(group);
    wait_group(group);
  endtask

  task automatic run_min_resets();
    bit error;
    int cycles;
    int record;

    // from a random state, both resets at their minimum length
    armed = 1;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    drop_in_flight();
    #40;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    released_at = cycle;
    outputs_known = 1;
    fork
      first_access_after_apb_reset(ADDRESS_ID, ID_VALUE);
      wait_ready();
    join
    u_apb.expect_read(ADDRESS_NARROW_STEP, 32'd4, 0);
    run_group(0);
    if (test == "xcheck") begin
      return;
    end

    // core reset alone
    write_config(1);
    core_reset(40.0);
    fork
      first_access_after_core_reset();
      wait_ready();
    join
    run_group(1);

    // APB reset alone: the core keeps its copy
    apb_rst_n = 1'b0;
    #40;
    apb_rst_n = 1'b1;
    first_access_after_apb_reset(ADDRESS_NARROW_STEP, 32'd4);
    u_apb.expect_read(ADDRESS_STATUS, 32'd0, 0);
    run_group(2);

    // both together
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    drop_in_flight();
    #40;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    released_at = cycle;
    fork
      first_access_after_apb_reset(ADDRESS_HASH_SEED, 32'd0);
      wait_ready();
    join
    u_apb.expect_read(ADDRESS_STATUS, 32'd0, 0);
    run_group(3);

    // a core reset in each cycle of a configuration transfer
    for (int j = 0; j < 8; j++) begin
      record = group_record(4 + j);
      u_apb.expect_write(ADDRESS_HASH_SEED, 32'(queries[record].seed));
      fork
        u_apb.write(ADDRESS_NARROW_STEP, 32'(queries[record].step), error, cycles);
        begin
          repeat (j + 1) @(posedge apb_clk);
          #1;
          core_reset(40.0);
        end
      join
      wait_ready();
      u_apb.expect_read(ADDRESS_NARROW_STEP, 32'(queries[record].step), 0);
      run_group(4 + j);
    end

    // an APB reset in each cycle of a configuration transfer
    for (int j = 0; j < 8; j++) begin
      logic [31:0] data;
      bit aborted;

      record = group_record(12 + j);
      fork
        u_apb.access(1, ADDRESS_NARROW_STEP, 32'h0000_003F, data, error, cycles, aborted);
        begin
          repeat (j + 1) @(posedge apb_clk);
          #1;
          apb_rst_n = 1'b0;
          #40;
          apb_rst_n = 1'b1;
        end
      join
      if (!apb_rst_n) begin
        @(posedge apb_rst_n);
      end
      u_apb.write(ADDRESS_NARROW_STEP, 32'(queries[record].step), error, cycles);
      if (error || cycles > 12) begin
        fail($sformatf("first write after APB reset: error %0d after %0d cycles", error, cycles));
      end
      u_apb.expect_write(ADDRESS_HASH_SEED, 32'(queries[record].seed));
      run_group(12 + j);
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    watchdog_cycles = 400000;

    // another seed of the bench's own streams, for trying other traffic
    if (!$value$plusargs("bench_seed=%d", bench_seed)) begin
      bench_seed = 0;
    end
    seed_streams(test, bench_seed);

    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("gather_latency=%d", gather_latency)) begin
      gather_latency = test == "workload" ? WORKLOAD_GATHER_LATENCY : 0;
    end
    load_cases();

    case (test)
      "workload": run_workload();
      "short_hops": begin
        junk_fill = 1;
        run_plain(90);
        check_every_slot_used();
        every_slot_free_again(1);
      end
      "open_backlog": run_open_backlog();
      "bank_switch": begin
        run_plain(100);
        report_bank_switches();
        run_spilled_beams(1);
        run_reuse_while_switching(2);
      end
      "slot_reuse": run_slot_reuse();
      "core_reset": run_core_reset();
      "edges": begin
        junk_fill = 1;
        ready_mode = 1;
        ready_percent = 70;
        start_unit(4, 0);
        check_registers();
        write_config(0);
        run_groups();
      end
      "empty_hops": begin
        run_plain(100);
        run_aborts(1);
        if (u_gather.long_records == 0) begin
          fail($sformatf("no record of more than %0d words went out with s_ready high", RESULT_CREDITS));
        end
      end
      "contention": begin
        ready_mode = 2;
        stall_low = 20;
        stall_high = 60;
        start_unit(32'(queries[0].step), 32'(queries[0].seed));
        run_group(0);
        run_group(1);
        run_aborts(2);
      end
      "config_writes": begin
        late_vectors(30);
        start_unit(32'(queries[0].step), 32'(queries[0].seed));
        run_groups();
      end
      "apb_reset": run_apb_reset();
      "min_resets", "xcheck": run_min_resets();
      default: fail({"unknown test ", test});
    endcase

    repeat (20) @(posedge core_clk);
    if (s_valid) begin
      fail("records left over at the end");
    end
    $display("test %s: %0d ASSIGNs (%0d refused), %0d HOPs, %0d GRANTs, %0d RESULTs in %0d cycles", test,
             assigns_checked, refused_checked, hops_checked, grants_checked, results_checked, cycle);
    $display("seed HOPs: %0d checked, closest %0d cycles after the last QUERY word", seed_checks, seed_closest);
    $display("answers with the partition to themselves: %0d checked, worst %0d cycles beyond their reads",
             compute_checks, compute_worst);
    if (seed_checks == 0) begin
      fail("no seed HOP was checked against its query vector");
    end
    if (vector_delay_percent != 0) begin
      check_late_vectors();
    end
    $display("FIGURE credit_loop %0d", credit_loop_max);
    if (credit_loop_max > UNIT_CREDIT_CYCLES + 1) begin
      fail($sformatf("a lane credit came back %0d cycles after its word, more than the unit's %0d and the cycle that samples it",
                     credit_loop_max, UNIT_CREDIT_CYCLES));
    end
    $display("records of more than %0d words with s_ready high: %0d, longest %0d words; %0d cycles without a word inside a record",
             RESULT_CREDITS, u_gather.long_records, u_gather.long_record_most, u_gather.record_gaps);
    $display("aborting hops in the run: %0d checked, worst %0d cycles of %0d", abort_checks, abort_worst,
             u_gather.ABORT_BOUND);
    if (errors != 0) begin
      $display("BENCH FAIL %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
