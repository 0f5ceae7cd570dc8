// Descriptors and hop counters of the eight query slots, the seed HOP once a query vector is
// in, and the q_free reports (all slots after the arrays are cleared, then each slot once its
// query's areas have been cleared).
module bsu_slot_table (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             q_valid,
  input  logic [2:0]       q_slot,
  input  logic [103:0]     q_desc,
  output logic             q_free,
  output logic [2:0]       q_free_slot,
  input  logic [5:0]       cfg_narrow_step,
  input  logic [15:0]      cfg_hash_seed,

  input  logic             ready,
  input  logic             query_loaded,
  input  logic [2:0]       query_loaded_slot,

  input  logic             width_update,
  input  logic [2:0]       width_update_slot,
  input  logic [5:0]       width_update_value,
  input  logic             hop_issue,
  input  logic [2:0]       hop_issue_slot,
  input  logic [31:0]      hop_issue_node,

  input  logic             visited_clear_done,
  input  logic [2:0]       visited_clear_slot,
  input  logic             spill_clear_done,
  input  logic [2:0]       spill_clear_slot,

  output logic             hop_push,
  output logic [2:0]       hop_push_slot,

  output logic [7:0][31:0] slot_host,
  output logic [7:0][31:0] slot_node,
  output logic [7:0][8:0]  slot_dimensions,
  output logic [7:0][5:0]  slot_width,
  output logic [7:0][5:0]  slot_result_count,
  output logic [7:0][7:0]  slot_hop_limit,
  output logic [7:0][7:0]  slot_hops,
  output logic [7:0][15:0] slot_seed,
  output logic [7:0][5:0]  slot_step,
  output logic [7:0]       slot_seeded
);

  logic         descriptor_valid;
  logic [2:0]   descriptor_slot;
  logic [103:0] descriptor;
  logic [5:0]   narrow_step;
  logic [15:0]  hash_seed;
  logic [7:0]   seed_pending;
  logic [7:0]   visited_cleared;
  logic [7:0]   spill_cleared;
  logic [7:0]   report_pending;
  logic [7:0]   free_pending;
  logic         reported;

  // Input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_valid <= 1'b0;
      descriptor_slot <= '0;
      narrow_step <= '0;
      hash_seed <= '0;
    end else begin
      descriptor_valid <= q_valid;
      descriptor_slot <= q_slot;
      narrow_step <= cfg_narrow_step;
      hash_seed <= cfg_hash_seed;
    end
  end

  always_ff @(posedge clk) begin
    descriptor <= q_desc;
  end

  // Descriptor fields, narrowing and hop counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_dimensions <= '0;
      slot_width <= '0;
      slot_result_count <= '0;
      slot_hop_limit <= '0;
      slot_hops <= '0;
      slot_step <= '0;
      slot_seeded <= '0;
    end else begin
      if (descriptor_valid) begin
        slot_dimensions[descriptor_slot] <= descriptor[72:64];
        slot_width[descriptor_slot] <= descriptor[85:80];
        slot_result_count[descriptor_slot] <= descriptor[93:88];
        slot_hop_limit[descriptor_slot] <= descriptor[103:96];
        slot_hops[descriptor_slot] <= '0;
        slot_step[descriptor_slot] <= narrow_step;
        slot_seeded[descriptor_slot] <= 1'b0;
      end
      if (width_update) begin
        slot_width[width_update_slot] <= width_update_value;
        slot_seeded[width_update_slot] <= 1'b1;
      end
      if (hop_issue) begin
        slot_hops[hop_issue_slot] <= slot_hops[hop_issue_slot] + 8'd1;
      end
    end
  end

  // Wide fields go without reset, because no record or hash reads a slot before its descriptor
  always_ff @(posedge clk) begin
    if (descriptor_valid) begin
      slot_host[descriptor_slot] <= descriptor[31:0];
      slot_node[descriptor_slot] <= descriptor[63:32];
      slot_seed[descriptor_slot] <= hash_seed;
    end
    if (hop_issue) begin
      slot_node[hop_issue_slot] <= hop_issue_node;
    end
  end

  // HOP queue pushes: a picked node first, a seed HOP when the queue input is free
  logic [2:0] seed_slot;

  assign seed_slot = first_slot_of(seed_pending);
  assign hop_push = hop_issue || (seed_pending != 8'd0);
  assign hop_push_slot = hop_issue ? hop_issue_slot : seed_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_pending <= '0;
    end else begin
      if (!hop_issue && (seed_pending != 8'd0)) begin
        seed_pending[seed_slot] <= 1'b0;
      end
      if (query_loaded) begin
        seed_pending[query_loaded_slot] <= 1'b1;
      end
    end
  end

  // Free reports
  logic [2:0] free_slot;

  assign free_pending = report_pending | (visited_cleared & spill_cleared);
  assign free_slot = first_slot_of(free_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reported <= 1'b0;
      report_pending <= '0;
      visited_cleared <= '0;
      spill_cleared <= '0;
      q_free <= 1'b0;
      q_free_slot <= '0;
    end else begin
      q_free <= 1'b0;
      if (ready && !reported) begin
        reported <= 1'b1;
        report_pending <= '1;
      end else if (free_pending != 8'd0) begin
        q_free <= 1'b1;
        q_free_slot <= free_slot;
        report_pending[free_slot] <= 1'b0;
        visited_cleared[free_slot] <= 1'b0;
        spill_cleared[free_slot] <= 1'b0;
      end
      if (visited_clear_done) begin
        visited_cleared[visited_clear_slot] <= 1'b1;
      end
      if (spill_clear_done) begin
        spill_cleared[spill_clear_slot] <= 1'b1;
      end
    end
  end

  function automatic logic [2:0] first_slot_of(input logic [7:0] mask);
    logic [2:0] first;
    first = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (mask[i]) begin
        first = 3'(i);
      end
    end
    return first;
  endfunction

endmodule
