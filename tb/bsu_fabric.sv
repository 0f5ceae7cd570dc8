// Memory-fabric model on the north lanes
`timescale 1ns / 1ps

module bsu_fabric
  import bsu_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [3:0]   n_credit,
  input  logic         n_open_credit,
  output logic [3:0]   n_valid,
  output logic [63:0]  n_head,
  output logic [511:0] n_data
);

  bit     active [4];
  job_t   job [4];
  int     word [4];
  int     total [4];
  longint last_word_at [4];
  int     reset_edges;
  longint sent_at [4][$];
  longint held_until [4][$];
  bit     credit_since_reset;
  bit     quiet [4];

  // Both arrays are cleared before the first credit of a core reset
  localparam int CLEAR_CYCLES = 256;

  initial begin
    n_valid = '0;
    n_head = '0;
    n_data = '0;
  end

  function automatic logic [15:0] header(logic [1:0] kind, int slot, int index, int chunk, bit last);
    return {kind, 3'(slot), 5'(index), 4'(chunk), 1'b0, last};
  endfunction

  function automatic int answer_count(job_t item);
    int node;

    if (item.hop == 0) begin
      return 1;
    end
    node = node_of(item.node);
    return node < 0 ? 0 : neighbor_count(node);
  endfunction

  function automatic int job_words(job_t item);
    int count;

    if (item.hop < 0) begin
      return chunks_of(item.record);
    end
    count = answer_count(item);
    return (count == 0 ? 1 : (count + 3) / 4) + count * chunks_of(item.record);
  endfunction

  // bytes past the last dimension carry junk or zeros
  function automatic logic [127:0] tail(logic [127:0] chunk, int record, int index);
    int used;

    used = queries[record].dimensions - 16 * index;
    for (int j = 0; j < 16; j++) begin
      if (j >= used) begin
        chunk[8 * j +: 8] = (junk_fill || queries[record].junk) ? 8'(draw_word(STREAM_JUNK)) : 8'd0;
      end
    end
    return chunk;
  endfunction

  function automatic int unsigned candidate_id(job_t item, int index);
    if (item.hop == 0) begin
      return queries[item.record].entry;
    end
    return neighbor_id(node_of(item.node), index);
  endfunction

  task automatic job_word(input job_t item, input int index, input int count,
                          output logic [15:0] head, output logic [127:0] data);
    int slot;
    int chunks;
    int list_words;
    bit last;
    int candidate;
    int chunk;
    int node;

    slot = assigned_slot[item.record];
    chunks = chunks_of(item.record);
    last = (index == count - 1);

    if (item.hop < 0) begin
      head = header(KIND_QUERY, slot, 0, index, last);
      data = tail(query_chunk(item.record, index), item.record, index);
      return;
    end

    list_words = answer_count(item) == 0 ? 1 : (answer_count(item) + 3) / 4;
    if (index < list_words) begin
      head = header(KIND_NEIGHBORS, slot, answer_count(item), index, last);
      for (int j = 0; j < 4; j++) begin
        if (4 * index + j < answer_count(item)) begin
          data[32 * j +: 32] = candidate_id(item, 4 * index + j);
        end else begin
          data[32 * j +: 32] = junk_fill ? draw_word(STREAM_JUNK) : 32'd0;
        end
      end
      return;
    end

    candidate = (index - list_words) / chunks;
    chunk = (index - list_words) % chunks;
    node = node_of(candidate_id(item, candidate));
    head = header(KIND_CANDIDATE, slot, candidate, chunk, last);
    if (node < 0) begin
      fail($sformatf("no vector for candidate %08x", candidate_id(item, candidate)));
      data = '0;
    end else begin
      data = tail(node_chunk(node, chunk), item.record, chunk);
    end
  endtask

  // The bound holds only while the query has its partition to itself, so no other bank is computed first.
  function automatic void watch_abort(int lane, job_t item);
    if (live_in_partition(lane) != 1) begin
      abort_shared++;
      return;
    end
    abort_armed[item.record] = 1;
    abort_hop[item.record] = item.hop;
    abort_start[item.record] = cycle;
    abort_words[item.record] = south_words;
    abort_low[item.record] = ready_low_cycles;
  endfunction

  // An answer that finds its partition quiet is read as soon as its bank is written and checked, provided its
  // fill outlasts the two beam-set switches that can stand ahead of its own.
  localparam int SWITCH_CYCLES = 67;
  localparam int QUIET_FILL_WORDS = 2 * SWITCH_CYCLES + 16;

  function automatic void watch_compute(int lane, job_t item);
    if (!quiet[lane] || total[lane] < QUIET_FILL_WORDS) begin
      return;
    end
    compute_armed[item.record] = 1;
    compute_reads[item.record] = answer_count(item) * chunks_of(item.record) * CHUNK_PASSES;
    compute_start[item.record] = cycle;
    compute_words[item.record] = south_words;
    compute_low[item.record] = ready_low_cycles;
  endfunction

  // First job whose time has come. Answers keep their HOP order, and a vector may pass them.
  function automatic int next_job(int lane);
    bit answer_ahead;

    answer_ahead = 0;
    for (int j = 0; j < lane_jobs[lane].size(); j++) begin
      if (lane_jobs[lane][j].hop < 0 && (hold_vectors || vector_held[lane_jobs[lane][j].record])) begin
        continue;
      end
      if (lane_jobs[lane][j].hop >= 0 && answer_ahead) begin
        continue;
      end
      if (lane_jobs[lane][j].ready_at <= cycle) begin
        return j;
      end
      if (lane_jobs[lane][j].hop >= 0) begin
        answer_ahead = 1;
      end
    end
    return -1;
  endfunction

  // a split vector holds its last word back while the lane idles
  function automatic longint last_word_time(job_t item, int count);
    if (item.hop >= 0 || count < 2 || draw(STREAM_SPLIT, 99) >= vector_split_percent) begin
      return 0;
    end
    vectors_split++;
    return cycle + longint'(draw(STREAM_SPLIT, vector_split_most, vector_split_most / 3));
  endfunction

  // one clock edge, called by the testbench top in a fixed order
  task automatic step();
    logic [3:0]   valid;
    logic [63:0]  head;
    logic [511:0] data;

    valid = '0;
    head = n_head;
    data = n_data;

    if (!armed) begin
      reset_edges = 0;
    end else if (!core_rst_n) begin
      reset_edges++;
      if (reset_edges > 1 && (n_credit != 0 || n_open_credit)) begin
        fail("credit pulse during core reset");
      end
      for (int i = 0; i < 4; i++) begin
        active[i] = 0;
        lane_credits[i] = 0;
        credits_granted[i] = 0;
        sent_at[i].delete();
        held_until[i].delete();
        lane_jobs[i].delete();
      end
      open_credits = 0;
      opens_unassigned = 0;
      open_credits_granted = 0;
      credit_since_reset = 0;
    end else begin
      reset_edges = 0;

      if (armed && !credit_since_reset && (n_credit != 0 || n_open_credit)) begin
        credit_since_reset = 1;
        if (cycle - released_at < CLEAR_CYCLES) begin
          fail($sformatf("first credit %0d cycles after core reset, before the %0d-cycle array clear",
                         cycle - released_at, CLEAR_CYCLES));
        end
      end

      // Credit returns. With the hold on, the fabric takes the 3 cycles that the interface allows it, so each credit
      // is used again exactly LANE_CREDIT_LOOP cycles after the word that returned it.
      for (int i = 0; i < 4; i++) begin
        if (n_credit[i]) begin
          credits_granted[i]++;
          if (sent_at[i].size() != 0) begin
            longint sent;

            sent = sent_at[i].pop_front();
            if (cycle - sent > credit_loop_max) begin
              credit_loop_max = int'(cycle - sent);
            end
            if (credit_hold_on) begin
              held_until[i].push_back(sent + LANE_CREDIT_LOOP);
            end else begin
              lane_credits[i]++;
            end
          end else begin
            lane_credits[i]++;
          end
          if (lane_credits[i] + held_until[i].size() > LANE_CREDITS) begin
            fail($sformatf("lane %0d returned more than %0d credits", i, LANE_CREDITS));
          end
        end
        while (held_until[i].size() != 0 && held_until[i][0] <= cycle) begin
          void'(held_until[i].pop_front());
          lane_credits[i]++;
        end
      end
      if (n_open_credit) begin
        open_credits++;
        open_credits_granted++;
        // A credit stays outstanding until the ASSIGN of the OPEN that spent it has left the south port.
        if (open_credits + opens_unassigned > 4) begin
          fail($sformatf("more than four OPEN credits outstanding: %0d held, %0d OPENs without their ASSIGN",
                         open_credits, opens_unassigned));
        end
      end

      for (int i = 0; i < 4; i++) begin
        logic [15:0]  word_head;
        logic [127:0] word_data;

        // OPEN between jobs
        if (!active[i] && open_credits > 0 && open_queue[i].size() != 0) begin
          int record;

          record = open_queue[i].pop_front();
          open_credits--;
          opens_unassigned++;
          lane_words[record]++;
          start_words[record]++;
          valid[i] = 1'b1;
          head[16 * i +: 16] = header(KIND_OPEN, 0, 0, 0, 1'b1);
          data[128 * i +: 128] = queries[record].payload;
          state[record] = QUERY_OPEN_SENT;
          record_of_host[queries[record].host] = record;
          continue;
        end

        if (!active[i] && next_job(i) >= 0) begin
          int index;

          index = next_job(i);
          job[i] = lane_jobs[i][index];
          lane_jobs[i].delete(index);
          active[i] = 1;
          word[i] = 0;
          total[i] = job_words(job[i]);
          last_word_at[i] = last_word_time(job[i], total[i]);
          if (verbose) begin
            $display("%t lane %0d starts host %08x hop %0d node %08x, %0d words", $time, i,
                     queries[job[i].record].host, job[i].hop, job[i].node, total[i]);
          end
          if (job[i].grant >= 0 && job[i].grant < answer_started[i].size()) begin
            answer_started[i][job[i].grant] = cycle;
          end
          if (job[i].hop >= 0) begin
            answer_log_t entry;

            // the fabric's own order: no expanding answer before its query vector
            if (job[i].hop > 0 && vector_done_at[job[i].record] < 0) begin
              fail($sformatf("lane %0d answer to hop %0d of host %08x before its query vector was sent", i,
                             job[i].hop, queries[job[i].record].host));
            end

            quiet[i] = (open_answers(i) == 0);
            answer_open[job[i].record] = 1;

            entry.record = job[i].record;
            entry.first_word = cycle;
            entry.last_word = cycle;
            entry.candidates = answer_count(job[i]);
            entry.seed = (job[i].hop == 0);
            entry.live = live_in_partition(i);
            entry.hop_to_grant = job[i].hop_to_grant;
            answer_log[i].push_back(entry);
          end
        end

        if (active[i] && lane_credits[i] == 0) begin
          credit_waits++;
        end
        if (active[i] && lane_credits[i] > 0 && !(word[i] == total[i] - 1 && cycle < last_word_at[i])) begin
          job_word(job[i], word[i], total[i], word_head, word_data);
          valid[i] = 1'b1;
          head[16 * i +: 16] = word_head;
          data[128 * i +: 128] = word_data;
          lane_credits[i]--;
          sent_at[i].push_back(cycle);
          lane_words[job[i].record]++;
          if (job[i].hop <= 0) begin
            start_words[job[i].record]++;
          end
          if (sent_at[i].size() + held_until[i].size() > credits_out_most) begin
            credits_out_most = sent_at[i].size() + held_until[i].size();
          end
          word[i]++;
          if (word[i] == total[i]) begin
            active[i] = 0;
            if (job[i].hop < 0) begin
              vector_done_at[job[i].record] = cycle;
            end else begin
              answers_done[job[i].record]++;
              answer_log[i][$].last_word = cycle;
              if (job[i].hop < 32 && queries[job[i].record].abort_hops[job[i].hop]) begin
                watch_abort(i, job[i]);
              end
              watch_compute(i, job[i]);
            end
          end
        end
      end
    end

    n_valid <= valid;
    n_head <= head;
    n_data <= data;
  endtask

endmodule
