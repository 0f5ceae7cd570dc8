// Wadena-BSU partition: eight query slots sharing two chunk-store banks, one distance
// pipeline and two beam sets
// The lane count comes from the define BSU_DIST_LANES, which each level's design description
// gives (8 for the released build, 16 for the derivative). There is no default, so a tool that
// reads the RTL without the define stops.
module bsu_part (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         l_valid,
  input  logic [15:0]  l_head,
  input  logic [127:0] l_data,
  output logic         l_credit,

  output logic         r_valid,
  output logic [1:0]   r_kind,
  output logic         r_last,
  output logic [127:0] r_data,
  input  logic         r_credit,

  input  logic         q_valid,
  input  logic [2:0]   q_slot,
  input  logic [103:0] q_desc,
  output logic         q_free,
  output logic [2:0]   q_free_slot,

  input  logic [5:0]   cfg_narrow_step,
  input  logic [15:0]  cfg_hash_seed,
  input  logic [1:0]   cfg_partition,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int DIST_LANES = `BSU_DIST_LANES;

  logic rst_n;

  // Reset release
  bsu_sync u_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (rst_n)
  );

  // Chains are stitched into the netlist after placement
  assign scan_out = '0;

  // Lane
  logic         ready;
  logic         fill_bank;
  logic         candidate_write;
  logic         candidate_bank;
  logic [7:0]   candidate_address;
  logic [127:0] word_data;
  logic         query_write;
  logic [6:0]   query_write_address;
  logic         neighbors_write;
  logic [1:0]   neighbors_word;
  logic         answer_done;
  logic         neighbors_done;
  logic [4:0]   neighbor_count;
  logic         query_loaded;
  logic [2:0]   word_slot;

  bsu_lane_in u_lane_in (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .l_valid           (l_valid),
    .l_head            (l_head),
    .l_data            (l_data),
    .l_credit          (l_credit),
    .ready             (ready),
    .fill_bank         (fill_bank),
    .candidate_write   (candidate_write),
    .candidate_bank    (candidate_bank),
    .candidate_address (candidate_address),
    .word_data         (word_data),
    .query_write       (query_write),
    .query_address     (query_write_address),
    .neighbors_write   (neighbors_write),
    .neighbors_word    (neighbors_word),
    .answer_done       (answer_done),
    .neighbors_done    (neighbors_done),
    .neighbor_count    (neighbor_count),
    .query_loaded      (query_loaded),
    .word_slot         (word_slot),
    .fill_slot         (bank_slot[fill_bank])
  );

  // Slots
  logic            result_done;
  logic            result_done_set;
  logic [2:0]      result_done_slot;
  logic            width_update;
  logic [2:0]      width_update_slot;
  logic [5:0]      width_update_value;
  logic            hop_issue;
  logic [2:0]      hop_issue_slot;
  logic [31:0]     hop_issue_node;
  logic            visited_clear_done;
  logic [2:0]      visited_clear_slot;
  logic            spill_clear_done;
  logic [2:0]      spill_clear_slot;
  logic            hop_push;
  logic [2:0]      hop_push_slot;
  logic [7:0][31:0] slot_host;
  logic [7:0][31:0] slot_node;
  logic [7:0][8:0]  slot_dimensions;
  logic [7:0][5:0]  slot_width;
  logic [7:0][5:0]  slot_result_count;
  logic [7:0][7:0]  slot_hop_limit;
  logic [7:0][7:0]  slot_hops;
  logic [7:0][15:0] slot_seed;
  logic [7:0][5:0]  slot_step;
  logic [7:0]       slot_seeded;

  bsu_slot_table u_slot_table (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .q_valid            (q_valid),
    .q_slot             (q_slot),
    .q_desc             (q_desc),
    .q_free             (q_free),
    .q_free_slot        (q_free_slot),
    .cfg_narrow_step    (cfg_narrow_step),
    .cfg_hash_seed      (cfg_hash_seed),
    .ready              (ready),
    .query_loaded       (query_loaded),
    .query_loaded_slot  (word_slot),
    .width_update       (width_update),
    .width_update_slot  (width_update_slot),
    .width_update_value (width_update_value),
    .hop_issue          (hop_issue),
    .hop_issue_slot     (hop_issue_slot),
    .hop_issue_node     (hop_issue_node),
    .visited_clear_done (visited_clear_done),
    .visited_clear_slot (visited_clear_slot),
    .spill_clear_done   (spill_clear_done),
    .spill_clear_slot   (spill_clear_slot),
    .hop_push           (hop_push),
    .hop_push_slot      (hop_push_slot),
    .slot_host          (slot_host),
    .slot_node          (slot_node),
    .slot_dimensions    (slot_dimensions),
    .slot_width         (slot_width),
    .slot_result_count  (slot_result_count),
    .slot_hop_limit     (slot_hop_limit),
    .slot_hops          (slot_hops),
    .slot_seed          (slot_seed),
    .slot_step          (slot_step),
    .slot_seeded        (slot_seeded)
  );

  // HOP order
  logic       grant_sent;
  logic       hop_sent;
  logic       hop_waiting;
  logic [2:0] hop_slot;
  logic       grant_waiting;
  logic [2:0] grant_slot;

  bsu_hop_queue u_hop_queue (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .push          (hop_push),
    .push_slot     (hop_push_slot),
    .hop_sent      (hop_sent),
    .grant_sent    (grant_sent),
    .hop_waiting   (hop_waiting),
    .hop_slot      (hop_slot),
    .grant_waiting (grant_waiting),
    .grant_slot    (grant_slot)
  );

  // Chunk store and bank state
  logic             read_valid;
  logic             active;
  logic             active_bank;
  logic             next_bank;
  logic [9:0]       reads_left;
  logic             bank_start;
  logic             bank_start_set;
  logic             bank_finish;
  logic [7:0]       read_address;
  logic [6:0]       query_read_address;
  logic [3:0]       read_candidate;
  logic [127:0]     chunk_data;
  logic [127:0]     query_data;
  logic [1:0]       check_done;
  logic             grant_ok;
  logic [1:0]       claimed;
  logic [1:0]       full;
  logic [1:0]       bank_ready;
  logic [1:0][2:0]  bank_slot;

  bsu_chunk_store u_chunk_store (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .write_valid      (candidate_write),
    .write_bank       (candidate_bank),
    .write_address    (candidate_address),
    .write_data       (word_data),
    .lane_word        (candidate_write || neighbors_write),
    .read_valid       (read_valid),
    .read_bank        (active_bank),
    .read_address     (read_address),
    .read_data        (chunk_data),
    .grant_sent       (grant_sent),
    .grant_slot       (grant_slot),
    .answer_done      (answer_done),
    .check_done       (check_done),
    .bank_finish      (bank_finish),
    .finish_bank      (active_bank),
    .sequencer_active (active),
    .sequencer_bank   (active_bank),
    .reads_left       (reads_left),
    .fill_bank        (fill_bank),
    .grant_ok         (grant_ok),
    .claimed          (claimed),
    .full             (full),
    .ready            (bank_ready),
    .bank_slot        (bank_slot)
  );

  bsu_query_store u_query_store (
    .clk           (core_clk),
    .write_valid   (query_write),
    .write_address (query_write_address),
    .write_data    (word_data),
    .read_valid    (read_valid),
    .read_address  (query_read_address),
    .read_data     (query_data)
  );

  // Candidate ids
  logic        check_bank;
  logic [3:0]  check_index;
  logic [31:0] check_node;
  logic [31:0] candidate_node;

  bsu_cand_ids u_cand_ids (
    .clk         (core_clk),
    .test_enable (scan_en),
    .write_valid (neighbors_write),
    .write_bank  (fill_bank),
    .write_word  (neighbors_word),
    .write_data  (word_data),
    .check_bank  (check_bank),
    .check_index (check_index),
    .check_node  (check_node),
    .read_bank   (active_bank),
    .read_index  (read_candidate),
    .read_node   (candidate_node)
  );

  // Visited check
  logic [1:0][15:0] live;
  logic             visited_ready;

  bsu_visited u_visited (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .check_request       (neighbors_done),
    .check_request_bank  (fill_bank),
    .check_request_count (neighbor_count),
    .bank_slot           (bank_slot),
    .slot_seed           (slot_seed),
    .check_bank          (check_bank),
    .check_index         (check_index),
    .check_node          (check_node),
    .live                (live),
    .check_done          (check_done),
    .clear_request       (result_done),
    .clear_request_slot  (result_done_slot),
    .clear_done          (visited_clear_done),
    .clear_done_slot     (visited_clear_slot),
    .init_done           (visited_ready)
  );

  // Beam sets and their spill array
  logic [1:0]       owner_valid;
  logic [1:0][2:0]  owner_slot;
  logic [1:0]       set_loading;
  logic [1:0]       append_valid;
  logic [56:0]      append_entry;
  logic [1:0]       unload_pair;
  logic [1:0]       clear_set;
  logic             spill_ready;
  logic [1:0][23:0] threshold;
  logic [1:0][5:0]  set_count;
  logic [1:0][56:0] first_entry;
  logic [1:0][56:0] second_entry;
  logic [1:0]       set_busy;
  logic [1:0]       result_request;
  logic [1:0]       result_pair;

  assign ready = visited_ready && spill_ready;

  bsu_spill u_spill (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .claimed          (claimed),
    .full             (full),
    .bank_slot        (bank_slot),
    .sequencer_active (active),
    .sequencer_bank   (active_bank),
    .next_bank        (next_bank),
    .set_busy         (set_busy),
    .set_count        (set_count),
    .first_entry      (first_entry),
    .second_entry     (second_entry),
    .result_done      (result_done),
    .result_done_set  (result_done_set),
    .result_done_slot (result_done_slot),
    .owner_valid      (owner_valid),
    .owner_slot       (owner_slot),
    .loading          (set_loading),
    .append_valid     (append_valid),
    .append_entry     (append_entry),
    .unload_pair      (unload_pair),
    .clear_set        (clear_set),
    .clear_done       (spill_clear_done),
    .clear_done_slot  (spill_clear_slot),
    .init_done        (spill_ready)
  );

  // Read sequencer and distance pipeline
  logic        abort;
  logic [4:0]  abort_tag;
  logic        token_valid;
  logic        token_first;
  logic        token_last;
  logic        token_end;
  logic        token_set;
  logic [4:0]  token_tag;
  logic        token_part;
  logic [4:0]  token_lanes;
  logic [31:0] token_node;

  bsu_read_seq #(
    .DIST_LANES (DIST_LANES)
  ) u_read_seq (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .bank_ready      (bank_ready),
    .bank_slot       (bank_slot),
    .bank_live       (live),
    .slot_dimensions (slot_dimensions),
    .owner_valid     (owner_valid),
    .owner_slot      (owner_slot),
    .set_loading     (set_loading),
    .abort           (abort),
    .abort_tag       (abort_tag),
    .active          (active),
    .active_bank     (active_bank),
    .next_bank       (next_bank),
    .reads_left      (reads_left),
    .bank_start      (bank_start),
    .bank_start_set  (bank_start_set),
    .bank_finish     (bank_finish),
    .read_valid      (read_valid),
    .read_address    (read_address),
    .query_address   (query_read_address),
    .read_candidate  (read_candidate),
    .candidate_node  (candidate_node),
    .token_valid     (token_valid),
    .token_first     (token_first),
    .token_last      (token_last),
    .token_end       (token_end),
    .token_set       (token_set),
    .token_tag       (token_tag),
    .token_part      (token_part),
    .token_lanes     (token_lanes),
    .token_node      (token_node)
  );

  logic        insert_valid;
  logic        insert_set;
  logic [23:0] insert_distance;
  logic [31:0] insert_node;
  logic        hop_end;
  logic        hop_end_set;

  bsu_dist #(
    .DIST_LANES (DIST_LANES)
  ) u_dist (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .token_valid     (token_valid),
    .token_first     (token_first),
    .token_last      (token_last),
    .token_end       (token_end),
    .token_set       (token_set),
    .token_tag       (token_tag),
    .token_part      (token_part),
    .token_lanes     (token_lanes),
    .token_node      (token_node),
    .chunk_data      (chunk_data),
    .query_data      (query_data),
    .threshold       (threshold),
    .abort           (abort),
    .abort_tag       (abort_tag),
    .insert_valid    (insert_valid),
    .insert_set      (insert_set),
    .insert_distance (insert_distance),
    .insert_node     (insert_node),
    .hop_end         (hop_end),
    .hop_end_set     (hop_end_set)
  );

  bsu_beam u_beam (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .test_enable        (scan_en),
    .owner_valid        (owner_valid),
    .owner_slot         (owner_slot),
    .set_loading        (set_loading),
    .slot_width         (slot_width),
    .slot_result_count  (slot_result_count),
    .slot_step          (slot_step),
    .slot_hop_limit     (slot_hop_limit),
    .slot_hops          (slot_hops),
    .slot_seeded        (slot_seeded),
    .insert_valid       (insert_valid),
    .insert_set         (insert_set),
    .insert_distance    (insert_distance),
    .insert_node        (insert_node),
    .hop_end            (hop_end),
    .hop_end_set        (hop_end_set),
    .bank_start         (bank_start),
    .bank_start_set     (bank_start_set),
    .append_valid       (append_valid),
    .append_entry       (append_entry),
    .unload_pair        (unload_pair),
    .clear_set          (clear_set),
    .result_pair        (result_pair),
    .result_done        (result_done),
    .result_done_set    (result_done_set),
    .threshold          (threshold),
    .count              (set_count),
    .first_entry        (first_entry),
    .second_entry       (second_entry),
    .set_busy           (set_busy),
    .result_request     (result_request),
    .width_update       (width_update),
    .width_update_slot  (width_update_slot),
    .width_update_value (width_update_value),
    .hop_issue          (hop_issue),
    .hop_issue_slot     (hop_issue_slot),
    .hop_issue_node     (hop_issue_node)
  );

  // Records
  bsu_result u_result (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .r_valid           (r_valid),
    .r_kind            (r_kind),
    .r_last            (r_last),
    .r_data            (r_data),
    .r_credit          (r_credit),
    .cfg_partition     (cfg_partition),
    .grant_ok          (grant_ok),
    .grant_waiting     (grant_waiting),
    .grant_slot        (grant_slot),
    .hop_waiting       (hop_waiting),
    .hop_slot          (hop_slot),
    .grant_sent        (grant_sent),
    .hop_sent          (hop_sent),
    .slot_host         (slot_host),
    .slot_node         (slot_node),
    .slot_result_count (slot_result_count),
    .slot_hops         (slot_hops),
    .slot_seeded       (slot_seeded),
    .result_request    (result_request),
    .owner_slot        (owner_slot),
    .set_count         (set_count),
    .first_entry       (first_entry),
    .second_entry      (second_entry),
    .result_pair       (result_pair),
    .result_done       (result_done),
    .result_done_set   (result_done_set),
    .result_done_slot  (result_done_slot)
  );

endmodule
