// Active and shadow beam sets and the end of a hop. Each finished candidate goes to the set
// named by its token. When a bank's last token has passed, the hop is closed in three steps:
// narrow the width if nothing was inserted, pick the next node, and either issue its HOP or
// hand the set to the RESULT record.
module bsu_beam (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic [1:0]       owner_valid,
  input  logic [1:0][2:0]  owner_slot,
  input  logic [1:0]       set_loading,

  input  logic [7:0][5:0]  slot_width,
  input  logic [7:0][5:0]  slot_result_count,
  input  logic [7:0][5:0]  slot_step,
  input  logic [7:0][7:0]  slot_hop_limit,
  input  logic [7:0][7:0]  slot_hops,
  input  logic [7:0]       slot_seeded,

  input  logic             insert_valid,
  input  logic             insert_set,
  input  logic [23:0]      insert_distance,
  input  logic [31:0]      insert_node,
  input  logic             hop_end,
  input  logic             hop_end_set,

  input  logic             bank_start,
  input  logic             bank_start_set,

  input  logic [1:0]       append_valid,
  input  logic [56:0]      append_entry,
  input  logic [1:0]       unload_pair,
  input  logic [1:0]       clear_set,

  input  logic [1:0]       result_pair,
  input  logic             result_done,
  input  logic             result_done_set,

  output logic [1:0][23:0] threshold,
  output logic [1:0][5:0]  count,
  output logic [1:0][56:0] first_entry,
  output logic [1:0][56:0] second_entry,
  output logic [1:0]       set_busy,
  output logic [1:0]       result_request,

  output logic             width_update,
  output logic [2:0]       width_update_slot,
  output logic [5:0]       width_update_value,
  output logic             hop_issue,
  output logic [2:0]       hop_issue_slot,
  output logic [31:0]      hop_issue_node
);

  typedef enum logic [1:0] {
    CLOSE_IDLE,
    CLOSE_NARROW,
    CLOSE_PICK
  } close_state_t;

  close_state_t close_state;
  logic         close_set;
  logic [1:0]   end_pending;
  logic [1:0]   hop_inserted;

  logic [1:0]        insert_taken;
  logic [1:0]        pick_found;
  logic [1:0][31:0]  pick_node;
  logic [1:0]        clip_valid;
  logic [1:0]        pick_take;

  logic [2:0] close_slot;
  logic [5:0] width;
  logic [5:0] result_count;
  logic [5:0] step;
  logic [5:0] narrowed;
  logic       narrow;
  logic       query_over;

  // Sets
  for (genvar s = 0; s < 2; s++) begin : g_set
    bsu_beam_set u_set (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_enable     (test_enable),
      .width           (slot_width[owner_slot[s]]),
      .insert_valid    (insert_valid && (insert_set == 1'(s))),
      .insert_distance (insert_distance),
      .insert_node     (insert_node),
      .insert_taken    (insert_taken[s]),
      .append_valid    (append_valid[s]),
      .append_entry    (append_entry),
      .drop_pair       (unload_pair[s] || result_pair[s]),
      .clear           (clear_set[s]),
      .clip_valid      (clip_valid[s]),
      .clip_width      (narrowed),
      .pick_take       (pick_take[s]),
      .count           (count[s]),
      .threshold       (threshold[s]),
      .pick_found      (pick_found[s]),
      .pick_node       (pick_node[s]),
      .first_entry     (first_entry[s]),
      .second_entry    (second_entry[s])
    );
  end

  // Narrowing: W = max(k, W - step) without wrap, never for the seed hop
  assign close_slot = owner_slot[close_set];
  assign width = slot_width[close_slot];
  assign result_count = slot_result_count[close_slot];
  assign step = slot_step[close_slot];
  assign narrow = slot_seeded[close_slot] && !hop_inserted[close_set];

  always_comb begin
    if (!narrow) begin
      narrowed = width;
    end else if ((step >= width) || (width - step < result_count)) begin
      narrowed = result_count;
    end else begin
      narrowed = width - step;
    end
  end

  assign query_over = (slot_hops[close_slot] == slot_hop_limit[close_slot]) || !pick_found[close_set];

  for (genvar s = 0; s < 2; s++) begin : g_close
    assign clip_valid[s] = (close_state == CLOSE_NARROW) && (close_set == 1'(s));
    assign pick_take[s] = (close_state == CLOSE_PICK) && (close_set == 1'(s)) && !query_over;
  end

  assign width_update = (close_state == CLOSE_NARROW);
  assign width_update_slot = close_slot;
  assign width_update_value = narrowed;

  assign hop_issue = (close_state == CLOSE_PICK) && !query_over;
  assign hop_issue_slot = close_slot;
  assign hop_issue_node = pick_node[close_set];

  // Hop close sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_state <= CLOSE_IDLE;
      close_set <= 1'b0;
      end_pending <= '0;
      hop_inserted <= '0;
      set_busy <= '0;
      result_request <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (bank_start && (bank_start_set == 1'(s))) begin
          set_busy[s] <= 1'b1;
        end
        if (insert_taken[s]) begin
          hop_inserted[s] <= 1'b1;
        end
        if (hop_end && (hop_end_set == 1'(s))) begin
          end_pending[s] <= 1'b1;
        end
      end

      case (close_state)
        CLOSE_IDLE: begin
          if (end_pending != 2'b00) begin
            close_set <= !end_pending[0];
            close_state <= CLOSE_NARROW;
          end
        end
        CLOSE_NARROW: begin
          close_state <= CLOSE_PICK;
        end
        default: begin
          end_pending[close_set] <= 1'b0;
          hop_inserted[close_set] <= 1'b0;
          if (query_over) begin
            result_request[close_set] <= 1'b1;
          end else begin
            set_busy[close_set] <= 1'b0;
          end
          close_state <= CLOSE_IDLE;
        end
      endcase

      if (result_done) begin
        result_request[result_done_set] <= 1'b0;
        set_busy[result_done_set] <= 1'b0;
      end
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

  // Every insert goes to a set that is computing a bank of its own query
  always_ff @(posedge clk) begin
    if (checking && (rst_n === 1'b1) && insert_valid) begin
      assert (set_busy[insert_set] && owner_valid[insert_set] && !set_loading[insert_set]);
      assert (!end_pending[insert_set]);
    end
  end

endmodule
