// Lane input register, word decode and lane credits. Every word is written from this
// register into its array at the next edge, so the path from the lane never stalls.
module bsu_lane_in (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         l_valid,
  input  logic [15:0]  l_head,
  input  logic [127:0] l_data,
  output logic         l_credit,

  input  logic         ready,
  input  logic         fill_bank,

  output logic         candidate_write,
  output logic         candidate_bank,
  output logic [7:0]   candidate_address,
  output logic [127:0] word_data,

  output logic         query_write,
  output logic [6:0]   query_address,

  output logic         neighbors_write,
  output logic [1:0]   neighbors_word,

  output logic         answer_done,
  output logic         neighbors_done,
  output logic [4:0]   neighbor_count,
  output logic         query_loaded,
  output logic [2:0]   word_slot,

  input  logic [2:0]   fill_slot
);

  localparam logic [1:0] KIND_QUERY = 2'd1;
  localparam logic [1:0] KIND_NEIGHBORS = 2'd2;
  localparam logic [1:0] KIND_CANDIDATE = 2'd3;

  logic         lane_valid;
  logic [15:0]  lane_head;
  logic [127:0] lane_data;
  logic [4:0]   grants_left;
  logic         granting;

  logic [1:0] kind;
  logic [3:0] chunk;
  logic       last;
  logic       is_query;
  logic       is_neighbors;
  logic       is_candidate;

  // Lane register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_head <= '0;
    end else begin
      lane_valid <= l_valid;
      lane_head <= l_head;
    end
  end

  always_ff @(posedge clk) begin
    lane_data <= l_data;
  end

  // Decode
  assign kind = lane_head[15:14];
  assign word_slot = lane_head[13:11];
  assign neighbor_count = lane_head[10:6];
  assign chunk = lane_head[5:2];
  assign last = lane_head[0];

  assign is_query = lane_valid && (kind == KIND_QUERY);
  assign is_neighbors = lane_valid && (kind == KIND_NEIGHBORS);
  assign is_candidate = lane_valid && (kind == KIND_CANDIDATE);

  // Array writes at the next edge
  assign word_data = lane_data;

  assign candidate_write = is_candidate;
  assign candidate_bank = fill_bank;
  assign candidate_address = {lane_head[9:6], chunk};

  assign query_write = is_query;
  assign query_address = {word_slot, chunk};

  assign neighbors_write = is_neighbors;
  assign neighbors_word = chunk[1:0];

  // Events
  assign answer_done = (is_neighbors || is_candidate) && last;
  assign neighbors_done = is_neighbors && ({1'b0, chunk[1:0], 2'b00} + 5'd4 >= neighbor_count);
  assign query_loaded = is_query && last;

  // Credits: 16 after the arrays are cleared, then one for every word written.
  // A written word takes the credit pulse first and the grant waits a cycle.
  assign granting = ready && (grants_left != 5'd0) && !(is_query || is_neighbors || is_candidate);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grants_left <= 5'd16;
      l_credit <= 1'b0;
    end else begin
      if (granting) begin
        grants_left <= grants_left - 5'd1;
      end
      l_credit <= granting || is_query || is_neighbors || is_candidate;
    end
  end

  // Checks start after the first reset
  // The flags start at zero and use four-state compares, so a random start state before the
  // first reset fires nothing.
  logic reset_seen;
  logic checking;

  initial begin
    reset_seen = 1'b0;
    checking = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && (rst_n === 1'b1)) begin
      checking <= 1'b1;
    end
  end

  // An answer word names the slot of the HOP whose GRANT claimed its bank
  always_ff @(posedge clk) begin
    if (checking && (rst_n === 1'b1) && (is_neighbors || is_candidate)) begin
      assert (word_slot == fill_slot);
    end
  end

endmodule
