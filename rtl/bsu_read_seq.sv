// Chunk read sequencer. It walks the live candidates of one bank, one chunk read a cycle
// (each chunk is read once per pass when DIST_LANES is below 16), and banks follow each
// other in grant order. An abort from the accumulator replaces the next read with chunk 0
// of the next live candidate, and every read still in flight for that candidate is squashed.
module bsu_read_seq #(
  parameter int DIST_LANES = `BSU_DIST_LANES
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [1:0]       bank_ready,
  input  logic [1:0][2:0]  bank_slot,
  input  logic [1:0][15:0] bank_live,
  input  logic [7:0][8:0]  slot_dimensions,
  input  logic [1:0]       owner_valid,
  input  logic [1:0][2:0]  owner_slot,
  input  logic [1:0]       set_loading,

  input  logic             abort,
  input  logic [4:0]       abort_tag,

  output logic             active,
  output logic             active_bank,
  output logic             next_bank,
  output logic [9:0]       reads_left,
  output logic             bank_start,
  output logic             bank_start_set,
  output logic             bank_finish,

  output logic             read_valid,
  output logic [7:0]       read_address,
  output logic [6:0]       query_address,
  output logic [3:0]       read_candidate,
  input  logic [31:0]      candidate_node,

  output logic             token_valid,
  output logic             token_first,
  output logic             token_last,
  output logic             token_end,
  output logic             token_set,
  output logic [4:0]       token_tag,
  output logic             token_part,
  output logic [4:0]       token_lanes,
  output logic [31:0]      token_node
);

  localparam int PASSES = (16 + DIST_LANES - 1) / DIST_LANES;

  // Context of the bank being read
  logic        context_set;
  logic [2:0]  context_slot;
  logic [4:0]  context_chunks;
  logic [4:0]  context_last_lanes;
  logic [4:0]  context_first_lanes;
  logic [5:0]  context_tokens;
  logic [15:0] pending;
  logic [9:0]  pending_reads;

  // Token in the address register
  logic       read_end;
  logic       read_first;
  logic       read_last;
  logic [3:0] read_chunk;
  logic       read_part;
  logic [4:0] read_lanes;
  logic [5:0] tokens_left;

  function automatic logic [4:0] lanes_of(input logic [3:0] chunk, input logic part,
                                           input logic [4:0] chunks, input logic [4:0] last_lanes);
    logic [4:0] chunk_lanes;
    chunk_lanes = ({1'b0, chunk} == chunks - 5'd1) ? last_lanes : 5'd16;
    if (PASSES == 1) begin
      return chunk_lanes;
    end else if (!part) begin
      return (chunk_lanes > 5'(DIST_LANES)) ? 5'(DIST_LANES) : chunk_lanes;
    end else begin
      return (chunk_lanes > 5'(DIST_LANES)) ? chunk_lanes - 5'(DIST_LANES) : 5'd0;
    end
  endfunction

  function automatic logic [3:0] first_of(input logic [15:0] mask);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (mask[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [4:0] count_of(input logic [15:0] mask);
    logic [4:0] total;
    total = '0;
    for (int i = 0; i < 16; i++) begin
      total = total + {4'd0, mask[i]};
    end
    return total;
  endfunction

  // Bank parameters
  // Each bank's counts are registered from its slot's dimensions, so a bank start only selects
  // between two registers. A bank is ready many cycles after its GRANT sets the slot.
  logic [1:0][4:0] bank_chunks;
  logic [1:0][4:0] bank_last_lanes;
  logic [1:0][4:0] bank_first_lanes;
  logic [1:0][5:0] bank_tokens;
  logic [1:0][4:0] bank_live_count;
  logic [1:0][9:0] bank_reads;
  logic [1:0]      bank_counted;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [8:0] dimensions;
    logic [4:0] chunks;
    logic [4:0] last_lanes;

    assign dimensions = slot_dimensions[bank_slot[b]];
    assign chunks = dimensions[8:4] + {4'd0, dimensions[3:0] != 4'd0};
    assign last_lanes = (dimensions[3:0] == 4'd0) ? 5'd16 : {1'b0, dimensions[3:0]};

    always_ff @(posedge clk) begin
      bank_chunks[b] <= chunks;
      bank_last_lanes[b] <= last_lanes;
      bank_first_lanes[b] <= lanes_of(4'd0, 1'b0, chunks, last_lanes);
      bank_tokens[b] <= 6'(chunks * PASSES);
      bank_live_count[b] <= count_of(bank_live[b]);
      bank_reads[b] <= 10'(bank_live_count[b] * bank_tokens[b]);
    end
  end

  // The read count takes two edges after the live mask settles, so a bank starts one cycle after it is ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_counted <= '0;
    end else begin
      bank_counted <= bank_ready;
    end
  end

  // Next bank and the set that holds its query
  logic [2:0] start_slot;
  logic [1:0] set_match;
  logic       start_ok;
  logic [4:0] start_chunks;
  logic [4:0] start_last_lanes;
  logic [4:0] start_first_lanes;
  logic [5:0] start_tokens;
  logic [9:0] start_reads;

  assign start_slot = bank_slot[next_bank];

  for (genvar s = 0; s < 2; s++) begin : g_match
    assign set_match[s] = owner_valid[s] && !set_loading[s] && (owner_slot[s] == start_slot);
  end

  assign start_ok = bank_ready[next_bank] && bank_counted[next_bank] && (set_match != 2'b00);
  assign start_chunks = bank_chunks[next_bank];
  assign start_last_lanes = bank_last_lanes[next_bank];
  assign start_first_lanes = bank_first_lanes[next_bank];
  assign start_tokens = bank_tokens[next_bank];
  assign start_reads = bank_reads[next_bank];

  // Next token
  logic        abort_here;
  logic        bank_free;
  logic        continue_candidate;
  logic [15:0] candidates;
  logic [3:0]  candidate;
  logic [15:0] candidates_after;
  logic [4:0]  first_lanes;
  logic [5:0]  tokens;
  logic [3:0]  next_chunk;
  logic        next_part;

  assign abort_here = abort && read_valid && (abort_tag == {active_bank, read_candidate});
  assign bank_free = !active || read_end;
  assign continue_candidate = !bank_free && read_valid && !read_last && !abort_here;
  assign bank_start = bank_free && start_ok;
  assign bank_start_set = set_match[1];
  assign bank_finish = active && read_end;

  assign candidates = bank_free ? bank_live[next_bank] : pending;
  assign candidate = first_of(candidates);
  assign candidates_after = candidates & ~(16'd1 << candidate);
  assign first_lanes = bank_free ? start_first_lanes : context_first_lanes;
  assign tokens = bank_free ? start_tokens : context_tokens;

  if (PASSES == 1) begin : g_one_pass
    assign next_part = 1'b0;
    assign next_chunk = read_chunk + 4'd1;
  end else begin : g_two_passes
    assign next_part = !read_part;
    assign next_chunk = read_part ? read_chunk + 4'd1 : read_chunk;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      active_bank <= 1'b0;
      next_bank <= 1'b0;
      context_set <= 1'b0;
      context_slot <= '0;
      context_chunks <= '0;
      context_last_lanes <= '0;
      context_first_lanes <= '0;
      context_tokens <= '0;
      pending <= '0;
      pending_reads <= '0;
      read_valid <= 1'b0;
      read_end <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      read_candidate <= '0;
      read_chunk <= '0;
      read_part <= 1'b0;
      read_lanes <= '0;
      tokens_left <= '0;
    end else begin
      if (bank_free) begin
        active <= start_ok;
      end
      if (bank_start) begin
        active_bank <= next_bank;
        next_bank <= !next_bank;
        context_set <= set_match[1];
        context_slot <= start_slot;
        context_chunks <= start_chunks;
        context_last_lanes <= start_last_lanes;
        context_first_lanes <= start_first_lanes;
        context_tokens <= start_tokens;
      end

      if (continue_candidate) begin
        read_valid <= 1'b1;
        read_first <= 1'b0;
        read_last <= (tokens_left == 6'd1);
        read_end <= (tokens_left == 6'd1) && (pending == 16'd0);
        read_chunk <= next_chunk;
        read_part <= next_part;
        read_lanes <= lanes_of(next_chunk, next_part, context_chunks, context_last_lanes);
        tokens_left <= tokens_left - 6'd1;
      end else if (bank_free && !start_ok) begin
        pending <= '0;
        pending_reads <= '0;
        read_valid <= 1'b0;
        read_end <= 1'b0;
        read_last <= 1'b0;
        tokens_left <= '0;
      end else begin
        // First chunk of the next live candidate, or the end of the bank when none is left
        pending <= candidates_after;
        if (candidates == 16'd0) begin
          pending_reads <= '0;
        end else if (bank_free) begin
          pending_reads <= start_reads - 10'(start_tokens);
        end else begin
          pending_reads <= pending_reads - 10'(context_tokens);
        end
        read_valid <= (candidates != 16'd0);
        read_first <= 1'b1;
        read_last <= (tokens == 6'd1);
        read_end <= (candidates == 16'd0) || ((tokens == 6'd1) && (candidates_after == 16'd0));
        read_candidate <= candidate;
        read_chunk <= '0;
        read_part <= 1'b0;
        read_lanes <= first_lanes;
        tokens_left <= tokens - 6'd1;
      end
    end
  end

  // Array read ports
  assign read_address = {read_candidate, read_chunk};
  assign query_address = {context_slot, read_chunk};

  // Reads still to come, one cycle old. Within a bank that only makes a grant later, so in
  // the first cycle of a new bank, where the old count would be too small, it is all ones.
  // The reads of the candidates still pending are kept in their own register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_left <= '0;
    end else if (bank_start) begin
      reads_left <= '1;
    end else if (!active) begin
      reads_left <= '0;
    end else if (read_valid) begin
      reads_left <= pending_reads + 10'(tokens_left) + 10'd1;
    end else begin
      reads_left <= pending_reads;
    end
  end

  // Token in flight to the distance pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
      token_end <= 1'b0;
      token_first <= 1'b0;
      token_last <= 1'b0;
      token_set <= 1'b0;
      token_tag <= '0;
      token_part <= 1'b0;
      token_lanes <= '0;
    end else begin
      token_valid <= read_valid && !abort_here;
      token_end <= active && read_end;
      token_first <= read_first;
      token_last <= read_last;
      token_set <= context_set;
      token_tag <= {active_bank, read_candidate};
      token_part <= read_part;
      token_lanes <= read_lanes;
    end
  end

  always_ff @(posedge clk) begin
    token_node <= candidate_node;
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

  // Without an abort, the chunks of a candidate are read in consecutive cycles and in order
  always_ff @(posedge clk) begin
    if (checking && (rst_n === 1'b1) && read_valid && !read_first) begin
      assert (token_valid && !token_last && (token_tag == {active_bank, read_candidate}));
    end
    if (checking && (rst_n === 1'b1) && read_valid) begin
      assert (7'(read_chunk) * 7'(PASSES) + 7'(read_part) == 7'(context_tokens) - 7'd1 - 7'(tokens_left));
    end
  end

endmodule
