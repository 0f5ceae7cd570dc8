// Wadena-BSU top level: spine logic around the four partitions
// North lane words pass the port registers, the router and a station beside each partition, and OPEN words go to
// the dispatcher, which assigns each query a slot and answers with an ASSIGN record. The merger collects records
// from the partitions and the dispatcher and drives the south port. Configuration arrives over APB on its own clock.
module bsu_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  input  logic [3:0]   n_valid,
  input  logic [63:0]  n_head,
  input  logic [511:0] n_data,
  output logic [3:0]   n_credit,
  output logic         n_open_credit,

  output logic         s_valid,
  input  logic         s_ready,
  output logic [1:0]   s_kind,
  output logic         s_last,
  output logic [127:0] s_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         core_reset_n;
  logic         apb_reset_n;

  logic [3:0]   word_valid;
  logic [63:0]  word_head;
  logic [511:0] word_data;
  logic [3:0]   lane_valid;
  logic [63:0]  lane_head;
  logic [511:0] lane_data;
  logic [3:0]   lane_credit;
  logic [3:0]   credit_return;
  logic         open_credit_grant;
  logic         open_credit_return;

  logic         open_valid;
  logic [103:0] open_payload;
  logic         open_take;
  logic         config_loaded;
  logic [5:0]   cfg_narrow_step;
  logic [15:0]  cfg_hash_seed;

  logic [3:0]   desc_valid;
  logic [2:0]   desc_slot;
  logic [103:0] desc;
  logic [3:0]   free_valid;
  logic [11:0]  free_slot;
  logic         assign_valid;
  logic [38:0]  assign_word;
  logic         assign_sent;

  logic [3:0]   result_valid;
  logic [7:0]   result_kind;
  logic [3:0]   result_last;
  logic [511:0] result_data;
  logic [3:0]   result_credit;
  logic [4:0]   source_empty;
  logic         record_open;
  logic [2:0]   record_source;

  // Partition ports
  logic         l_valid [4];
  logic [15:0]  l_head [4];
  logic [127:0] l_data [4];
  logic         l_credit [4];
  logic         r_valid [4];
  logic [1:0]   r_kind [4];
  logic         r_last [4];
  logic [127:0] r_data [4];
  logic         r_credit [4];
  logic         q_valid [4];
  logic [2:0]   q_slot [4];
  logic [103:0] q_desc [4];
  logic         q_free [4];
  logic [2:0]   q_free_slot [4];
  logic [7:0]   scan_chain [5];

  // Reset synchronizers
  bsu_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (core_reset_n)
  );

  bsu_sync u_apb_reset_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (1'b1),
    .q     (apb_reset_n)
  );

  // North path
  bsu_ingress u_ingress (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .n_valid           (n_valid),
    .n_head            (n_head),
    .n_data            (n_data),
    .n_credit          (n_credit),
    .n_open_credit     (n_open_credit),
    .word_valid        (word_valid),
    .word_head         (word_head),
    .word_data         (word_data),
    .credit_return     (credit_return),
    .open_credit_grant (open_credit_return)
  );

  bsu_router u_router (
    .clk                (core_clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .word_valid         (word_valid),
    .word_head          (word_head),
    .word_data          (word_data),
    .lane_valid         (lane_valid),
    .lane_head          (lane_head),
    .lane_data          (lane_data),
    .open_valid         (open_valid),
    .open_payload       (open_payload),
    .open_take          (open_take),
    .lane_credit        (lane_credit),
    .open_credit_grant  (open_credit_grant),
    .credit_return      (credit_return),
    .open_credit_return (open_credit_return)
  );

  // Dispatcher
  bsu_dispatch u_dispatch (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .config_loaded     (config_loaded),
    .open_valid        (open_valid),
    .open_payload      (open_payload),
    .open_take         (open_take),
    .open_credit_grant (open_credit_grant),
    .free_valid        (free_valid),
    .free_slot         (free_slot),
    .desc_valid        (desc_valid),
    .desc_slot         (desc_slot),
    .desc              (desc),
    .assign_valid      (assign_valid),
    .assign_word       (assign_word),
    .assign_sent       (assign_sent)
  );

  // Stations
  for (genvar i = 0; i < 4; i++) begin : g_lane
    bsu_station u_station (
      .clk           (core_clk),
      .reset_n       (core_reset_n),
      .lane_valid    (lane_valid[i]),
      .lane_head     (lane_head[16*i +: 16]),
      .lane_data     (lane_data[128*i +: 128]),
      .l_valid       (l_valid[i]),
      .l_head        (l_head[i]),
      .l_data        (l_data[i]),
      .l_credit      (l_credit[i]),
      .lane_credit   (lane_credit[i]),
      .desc_valid    (desc_valid[i]),
      .desc_slot     (desc_slot),
      .desc          (desc),
      .q_valid       (q_valid[i]),
      .q_slot        (q_slot[i]),
      .q_desc        (q_desc[i]),
      .q_free        (q_free[i]),
      .q_free_slot   (q_free_slot[i]),
      .free_valid    (free_valid[i]),
      .free_slot     (free_slot[3*i +: 3]),
      .r_valid       (r_valid[i]),
      .r_kind        (r_kind[i]),
      .r_last        (r_last[i]),
      .r_data        (r_data[i]),
      .result_valid  (result_valid[i]),
      .result_kind   (result_kind[2*i +: 2]),
      .result_last   (result_last[i]),
      .result_data   (result_data[128*i +: 128]),
      .result_credit (result_credit[i]),
      .r_credit      (r_credit[i])
    );
  end

  // South path
  bsu_merge u_merge (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .result_valid  (result_valid),
    .result_kind   (result_kind),
    .result_last   (result_last),
    .result_data   (result_data),
    .result_credit (result_credit),
    .assign_valid  (assign_valid),
    .assign_word   (assign_word),
    .assign_sent   (assign_sent),
    .s_valid       (s_valid),
    .s_ready       (s_ready),
    .s_kind        (s_kind),
    .s_last        (s_last),
    .s_data        (s_data),
    .source_empty  (source_empty),
    .record_open   (record_open),
    .record_source (record_source)
  );

  // Configuration
  bsu_apb u_apb (
    .apb_clk         (apb_clk),
    .apb_reset_n     (apb_reset_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .core_rst_n      (core_rst_n),
    .config_loaded   (config_loaded),
    .cfg_narrow_step (cfg_narrow_step),
    .cfg_hash_seed   (cfg_hash_seed)
  );

  // Partitions
  // The chains run through the partitions in order; the top's own flops are stitched in front of u_part0 later.
  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[4];

  bsu_part u_part0 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .l_valid         (l_valid[0]),
    .l_head          (l_head[0]),
    .l_data          (l_data[0]),
    .l_credit        (l_credit[0]),
    .r_valid         (r_valid[0]),
    .r_kind          (r_kind[0]),
    .r_last          (r_last[0]),
    .r_data          (r_data[0]),
    .r_credit        (r_credit[0]),
    .q_valid         (q_valid[0]),
    .q_slot          (q_slot[0]),
    .q_desc          (q_desc[0]),
    .q_free          (q_free[0]),
    .q_free_slot     (q_free_slot[0]),
    .cfg_narrow_step (cfg_narrow_step),
    .cfg_hash_seed   (cfg_hash_seed),
    .cfg_partition   (2'd0),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[0]),
    .scan_out        (scan_chain[1])
  );

  bsu_part u_part1 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .l_valid         (l_valid[1]),
    .l_head          (l_head[1]),
    .l_data          (l_data[1]),
    .l_credit        (l_credit[1]),
    .r_valid         (r_valid[1]),
    .r_kind          (r_kind[1]),
    .r_last          (r_last[1]),
    .r_data          (r_data[1]),
    .r_credit        (r_credit[1]),
    .q_valid         (q_valid[1]),
    .q_slot          (q_slot[1]),
    .q_desc          (q_desc[1]),
    .q_free          (q_free[1]),
    .q_free_slot     (q_free_slot[1]),
    .cfg_narrow_step (cfg_narrow_step),
    .cfg_hash_seed   (cfg_hash_seed),
    .cfg_partition   (2'd1),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[1]),
    .scan_out        (scan_chain[2])
  );

  bsu_part u_part2 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .l_valid         (l_valid[2]),
    .l_head          (l_head[2]),
    .l_data          (l_data[2]),
    .l_credit        (l_credit[2]),
    .r_valid         (r_valid[2]),
    .r_kind          (r_kind[2]),
    .r_last          (r_last[2]),
    .r_data          (r_data[2]),
    .r_credit        (r_credit[2]),
    .q_valid         (q_valid[2]),
    .q_slot          (q_slot[2]),
    .q_desc          (q_desc[2]),
    .q_free          (q_free[2]),
    .q_free_slot     (q_free_slot[2]),
    .cfg_narrow_step (cfg_narrow_step),
    .cfg_hash_seed   (cfg_hash_seed),
    .cfg_partition   (2'd2),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[2]),
    .scan_out        (scan_chain[3])
  );

  bsu_part u_part3 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .l_valid         (l_valid[3]),
    .l_head          (l_head[3]),
    .l_data          (l_data[3]),
    .l_credit        (l_credit[3]),
    .r_valid         (r_valid[3]),
    .r_kind          (r_kind[3]),
    .r_last          (r_last[3]),
    .r_data          (r_data[3]),
    .r_credit        (r_credit[3]),
    .q_valid         (q_valid[3]),
    .q_slot          (q_slot[3]),
    .q_desc          (q_desc[3]),
    .q_free          (q_free[3]),
    .q_free_slot     (q_free_slot[3]),
    .cfg_narrow_step (cfg_narrow_step),
    .cfg_hash_seed   (cfg_hash_seed),
    .cfg_partition   (2'd3),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[3]),
    .scan_out        (scan_chain[4])
  );

  // North latency
  // A lane word sampled at the pins is at its partition's lane ports three edges later, and nothing else is. The
  // checks are plain Boolean properties, because synthesis reads no implication. The reset history is compared
  // with === so that the unknown history before the first edges of a four-state run leaves them vacuous.
  for (genvar i = 0; i < 4; i++) begin : g_north_latency
    north_word_arrives: assert property (@(posedge core_clk)
      !(($past(core_reset_n, 3) === 1'b1) && ($past(core_reset_n, 2) === 1'b1) && ($past(core_reset_n, 1) === 1'b1)
        && $past(n_valid[i], 3) && $past(n_head[16*i+14 +: 2], 3) != 2'd0)
      || (l_valid[i] && l_head[i] == $past(n_head[16*i +: 16], 3) && l_data[i] == $past(n_data[128*i +: 128], 3)));

    north_word_has_source: assert property (@(posedge core_clk)
      !(core_reset_n && l_valid[i])
      || ($past(n_valid[i], 3) && $past(n_head[16*i+14 +: 2], 3) != 2'd0));
  end

  // South latency
  // A record word leaving a partition reaches the south port register by edge 3 when its queue was empty, no
  // other source had a word or an open record, and s_ready was high.
  for (genvar p = 0; p < 4; p++) begin : g_south_latency
    south_word_leaves: assert property (@(posedge core_clk)
      !(($past(core_reset_n, 3) === 1'b1) && ($past(core_reset_n, 2) === 1'b1) && ($past(core_reset_n, 1) === 1'b1) && core_reset_n
        && $past(r_valid[p], 3) && $past(source_empty[p], 2) && $past(s_ready, 2) && $past(s_ready, 1)
        && ($past(source_empty, 1) | 5'(1 << p)) == 5'h1f
        && !($past(record_open, 1) && $past(record_source, 1) != 3'(p)))
      || (s_valid && s_kind == $past(r_kind[p], 3) && s_last == $past(r_last[p], 3)
          && s_data == $past(r_data[p], 3)));
  end

endmodule
