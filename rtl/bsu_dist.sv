// Distance pipeline: byte capture, absolute difference, square, sums of four lanes and the
// partial-sum accumulator. The accumulator is compared with the threshold of its token's set
// in the same cycle, and that result steers the sequencer's next read.
module bsu_dist #(
  parameter int DIST_LANES = `BSU_DIST_LANES
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            token_valid,
  input  logic            token_first,
  input  logic            token_last,
  input  logic            token_end,
  input  logic            token_set,
  input  logic [4:0]      token_tag,
  input  logic            token_part,
  input  logic [4:0]      token_lanes,
  input  logic [31:0]     token_node,
  input  logic [127:0]    chunk_data,
  input  logic [127:0]    query_data,

  input  logic [1:0][23:0] threshold,
  output logic            abort,
  output logic [4:0]      abort_tag,

  output logic            insert_valid,
  output logic            insert_set,
  output logic [23:0]     insert_distance,
  output logic [31:0]     insert_node,
  output logic            hop_end,
  output logic            hop_end_set
);

  localparam int LEVELS = $clog2(DIST_LANES);
  localparam int TREE_LANES = 1 << LEVELS;
  localparam int STAGES = 5 + LEVELS;

  // Token fields of stages 2 to 6 + LEVELS (index 0 is stage 2)
  logic [STAGES-1:0]       stage_valid;
  logic [STAGES-1:0]       stage_first;
  logic [STAGES-1:0]       stage_last;
  logic [STAGES-1:0]       stage_end;
  logic [STAGES-1:0]       stage_set;
  logic [STAGES-1:0][4:0]  stage_tag;
  logic [STAGES-1:0][31:0] stage_node;

  logic [STAGES-1:0] entering_valid;
  logic [STAGES-1:0] entering_first;
  logic [STAGES-1:0] entering_last;
  logic [STAGES-1:0] entering_end;
  logic [STAGES-1:0] entering_set;
  logic [STAGES-1:0][4:0] entering_tag;
  logic [STAGES-1:0][31:0] entering_node;

  assign entering_valid = {stage_valid[STAGES-2:0], token_valid};
  assign entering_first = {stage_first[STAGES-2:0], token_first};
  assign entering_last = {stage_last[STAGES-2:0], token_last};
  assign entering_end = {stage_end[STAGES-2:0], token_end};
  assign entering_set = {stage_set[STAGES-2:0], token_set};
  assign entering_tag = {stage_tag[STAGES-2:0], token_tag};
  assign entering_node = {stage_node[STAGES-2:0], token_node};

  // Token pipeline with the squash of an aborted candidate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
      stage_end <= '0;
      stage_set <= '0;
      stage_tag <= '0;
    end else begin
      for (int i = 0; i < STAGES; i++) begin
        stage_valid[i] <= entering_valid[i] && !(abort && (entering_tag[i] == abort_tag));
      end
      stage_first <= entering_first;
      stage_last <= entering_last;
      stage_end <= entering_end;
      stage_set <= entering_set;
      stage_tag <= entering_tag;
    end
  end

  always_ff @(posedge clk) begin
    stage_node <= entering_node;
  end

  // Stage 2: bytes of this pass
  logic [DIST_LANES-1:0][7:0] query_bytes;
  logic [DIST_LANES-1:0][7:0] chunk_bytes;
  logic [4:0]                 lanes;

  always_ff @(posedge clk) begin
    lanes <= token_lanes;
  end

  for (genvar j = 0; j < DIST_LANES; j++) begin : g_capture
    if (DIST_LANES + j < 16) begin : g_second_pass
      always_ff @(posedge clk) begin
        query_bytes[j] <= token_part ? query_data[8 * (DIST_LANES + j) +: 8] : query_data[8 * j +: 8];
        chunk_bytes[j] <= token_part ? chunk_data[8 * (DIST_LANES + j) +: 8] : chunk_data[8 * j +: 8];
      end
    end else begin : g_first_pass
      always_ff @(posedge clk) begin
        query_bytes[j] <= query_data[8 * j +: 8];
        chunk_bytes[j] <= chunk_data[8 * j +: 8];
      end
    end
  end

  // Stage 3: absolute difference, zero for lanes past the vector's dimension count
  logic [DIST_LANES-1:0][7:0] difference;

  for (genvar j = 0; j < DIST_LANES; j++) begin : g_difference
    logic signed [7:0] query_value;
    logic signed [7:0] chunk_value;

    assign query_value = query_bytes[j];
    assign chunk_value = chunk_bytes[j];

    always_ff @(posedge clk) begin
      if (5'(j) >= lanes) begin
        difference[j] <= 8'd0;
      end else if (query_value >= chunk_value) begin
        difference[j] <= 8'(query_value - chunk_value);
      end else begin
        difference[j] <= 8'(chunk_value - query_value);
      end
    end
  end

  // Stages 4 and 5: square from the products of the two halves of the difference
  logic [DIST_LANES-1:0][7:0]  high_product;
  logic [DIST_LANES-1:0][7:0]  cross_product;
  logic [DIST_LANES-1:0][7:0]  low_product;
  logic [DIST_LANES-1:0][15:0] square;

  for (genvar j = 0; j < DIST_LANES; j++) begin : g_square
    logic [3:0] high;
    logic [3:0] low;

    assign high = difference[j][7:4];
    assign low = difference[j][3:0];

    always_ff @(posedge clk) begin
      high_product[j] <= high * high;
      cross_product[j] <= high * low;
      low_product[j] <= low * low;
    end

    always_ff @(posedge clk) begin
      square[j] <= {high_product[j], low_product[j]} + {3'd0, cross_product[j], 5'd0};
    end
  end

  // Stages 6 to 5 + LEVELS: adder tree, one level of pair sums a stage
  logic [15+LEVELS:0] tree [LEVELS+1][TREE_LANES];

  for (genvar j = 0; j < TREE_LANES; j++) begin : g_leaf
    if (j < DIST_LANES) begin : g_lane
      assign tree[0][j] = (16 + LEVELS)'(square[j]);
    end else begin : g_pad
      assign tree[0][j] = '0;
    end
  end

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    for (genvar j = 0; j < TREE_LANES; j++) begin : g_node
      if (j < (TREE_LANES >> level)) begin : g_sum
        always_ff @(posedge clk) begin
          tree[level][j] <= tree[level-1][2*j] + tree[level-1][2*j+1];
        end
      end else begin : g_unused
        assign tree[level][j] = '0;
      end
    end
  end

  // Stage 6 + LEVELS: accumulator
  logic [23:0] accumulator;

  always_ff @(posedge clk) begin
    if (stage_valid[STAGES-2]) begin
      accumulator <= (stage_first[STAGES-2] ? 24'd0 : accumulator) + 24'(tree[LEVELS][0]);
    end
  end

  // Abort compare against the threshold of the token's own set
  assign abort = stage_valid[STAGES-1] && !stage_last[STAGES-1]
              && (accumulator >= threshold[stage_set[STAGES-1]]);
  assign abort_tag = stage_tag[STAGES-1];

  // Finished candidates and the end of a bank
  // The finished distance is registered once more before the insert, to keep the accumulator
  // off the beam compare. The end of a bank waits with it, so a hop still closes after its
  // last insert.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_valid <= 1'b0;
      hop_end <= 1'b0;
    end else begin
      insert_valid <= stage_valid[STAGES-1] && stage_last[STAGES-1];
      hop_end <= stage_end[STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    insert_set <= stage_set[STAGES-1];
    insert_distance <= accumulator;
    insert_node <= stage_node[STAGES-1];
  end

  assign hop_end_set = insert_set;

endmodule
