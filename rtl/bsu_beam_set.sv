// One beam set of up to 32 entries (expanded bit, distance, node id) kept sorted by distance.
// Entries below count are valid. An insert shifts the entries behind its place down by one,
// a load appends at count, and an unload or a RESULT drops the first two entries at once.
// Each entry has its own clock gate, so an entry register only ever loads a new value.
module bsu_beam_set (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [5:0]  width,

  input  logic        insert_valid,
  input  logic [23:0] insert_distance,
  input  logic [31:0] insert_node,
  output logic        insert_taken,

  input  logic        append_valid,
  input  logic [56:0] append_entry,
  input  logic        drop_pair,
  input  logic        clear,
  input  logic        clip_valid,
  input  logic [5:0]  clip_width,
  input  logic        pick_take,

  output logic [5:0]  count,
  output logic [23:0] threshold,
  output logic        pick_found,
  output logic [31:0] pick_node,
  output logic [56:0] first_entry,
  output logic [56:0] second_entry
);

  logic [31:0][55:0] entries;
  logic [31:0]       expanded;
  logic [31:0]       occupied;
  logic [31:0]       ahead;
  logic [31:0]       place;
  logic [31:0]       behind;
  logic              full;
  logic              accept;
  logic [56:0]       new_entry;

  // Entries that stay ahead of the new one: ties stay ahead, and a load appends
  for (genvar i = 0; i < 32; i++) begin : g_compare
    assign occupied[i] = (6'(i) < count);
    assign ahead[i] = occupied[i] && (append_valid || (entries[i][55:32] <= insert_distance));
    if (i == 0) begin : g_head
      assign place[i] = !ahead[i];
    end else begin : g_tail
      assign place[i] = !ahead[i] && ahead[i-1];
    end
    assign behind[i] = !ahead[i] && !place[i];
  end

  // A full set takes only a distance below its last entry
  assign full = (count == width);
  assign insert_taken = insert_valid && !ahead[5'(width - 6'd1)];
  assign accept = append_valid || insert_taken;
  assign new_entry = append_valid ? append_entry : {1'b0, insert_distance, insert_node};

  // Pick: the nearest entry not yet expanded
  logic [31:0] unexpanded;
  logic [31:0] pick_onehot;

  for (genvar i = 0; i < 32; i++) begin : g_unexpanded
    assign unexpanded[i] = occupied[i] && !expanded[i];
  end

  assign pick_onehot = unexpanded & (~unexpanded + 32'd1);
  assign pick_found = (unexpanded != 32'd0);

  always_comb begin
    pick_node = '0;
    for (int i = 0; i < 32; i++) begin
      pick_node = pick_node | (pick_onehot[i] ? entries[i][31:0] : 32'd0);
    end
  end

  // Entries
  for (genvar i = 0; i < 32; i++) begin : g_entry
    logic        entry_enable;
    logic        entry_clock;
    logic [55:0] entry;

    assign entry_enable = drop_pair || (accept && !ahead[i]);

    bsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (drop_pair) begin
        entry <= entries[(i + 2) % 32];
      end else if (place[i]) begin
        entry <= new_entry[55:0];
      end else begin
        entry <= entries[(i + 31) % 32];
      end
    end

    assign entries[i] = entry;

    always_ff @(posedge clk) begin
      if (drop_pair) begin
        expanded[i] <= expanded[(i + 2) % 32];
      end else if (accept && place[i]) begin
        expanded[i] <= new_entry[56];
      end else if (accept && behind[i]) begin
        expanded[i] <= expanded[(i + 31) % 32];
      end else if (pick_take && pick_onehot[i]) begin
        expanded[i] <= 1'b1;
      end
    end
  end

  // Count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else if (drop_pair) begin
      count <= (count > 6'd2) ? count - 6'd2 : 6'd0;
    end else if (clip_valid) begin
      count <= (count > clip_width) ? clip_width : count;
    end else if (append_valid || (insert_taken && !full)) begin
      count <= count + 6'd1;
    end
  end

  // Threshold: the last entry of a full set, from registered state and so one cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold <= '1;
    end else if (full && (count != 6'd0)) begin
      threshold <= entries[5'(count - 6'd1)][55:32];
    end else begin
      threshold <= '1;
    end
  end

  assign first_entry = {expanded[0], entries[0]};
  assign second_entry = {expanded[1], entries[1]};

endmodule
