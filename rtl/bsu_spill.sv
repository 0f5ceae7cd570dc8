// Beam spill array and the ownership of the two beam sets. Ahead of each bank whose query
// holds no set, a free set is unloaded to its own query's spill area and then loaded with
// the next query's entries, so the switch happens while the current bank computes. The
// array is cleared after reset and a slot's area when its query ends.
module bsu_spill (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [1:0]       claimed,
  input  logic [1:0]       full,
  input  logic [1:0][2:0]  bank_slot,
  input  logic             sequencer_active,
  input  logic             sequencer_bank,
  input  logic             next_bank,

  input  logic [1:0]       set_busy,
  input  logic [1:0][5:0]  set_count,
  input  logic [1:0][56:0] first_entry,
  input  logic [1:0][56:0] second_entry,

  input  logic             result_done,
  input  logic             result_done_set,
  input  logic [2:0]       result_done_slot,

  output logic [1:0]       owner_valid,
  output logic [1:0][2:0]  owner_slot,
  output logic [1:0]       loading,
  output logic [1:0]       append_valid,
  output logic [56:0]      append_entry,
  output logic [1:0]       unload_pair,
  output logic [1:0]       clear_set,

  output logic             clear_done,
  output logic [2:0]       clear_done_slot,
  output logic             init_done
);

  typedef enum logic [1:0] {
    SPILL_INIT,
    SPILL_IDLE,
    SPILL_UNLOAD,
    SPILL_LOAD
  } spill_state_t;

  spill_state_t    state;
  logic [7:0]      word_index;
  logic            victim;
  logic [2:0]      old_slot;
  logic [5:0]      total;
  logic [7:0][5:0] saved_count;
  logic            read_pending;
  logic            word_valid;
  logic [56:0]     array_read_data_q;
  logic [7:0]      clear_pending;
  logic            clearing;
  logic [2:0]      clear_slot;
  logic [4:0]      clear_index;

  logic        array_enable;
  logic        array_write;
  logic [7:0]  array_address;
  logic [63:0] array_write_data;
  logic [63:0] array_read_data;

  bsu_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (array_enable),
    .write      (array_write),
    .address    (array_address),
    .write_data (array_write_data),
    .read_data  (array_read_data)
  );

  // Queries of the next two bank contents in compute order
  logic       first_valid;
  logic [2:0] first_slot;
  logic       second_valid;
  logic [2:0] second_slot;

  always_comb begin
    if (sequencer_active) begin
      first_valid = claimed[!sequencer_bank] || full[!sequencer_bank];
      first_slot = bank_slot[!sequencer_bank];
      second_valid = claimed[sequencer_bank];
      second_slot = bank_slot[sequencer_bank];
    end else begin
      first_valid = claimed[next_bank] || full[next_bank];
      first_slot = bank_slot[next_bank];
      second_valid = claimed[!next_bank] || full[!next_bank];
      second_slot = bank_slot[!next_bank];
    end
  end

  // Target query and a set that may be given up for it
  logic [1:0] holds_first;
  logic [1:0] holds_second;
  logic [1:0] free_set;
  logic       target_valid;
  logic [2:0] target_slot;

  for (genvar s = 0; s < 2; s++) begin : g_owner
    assign holds_first[s] = owner_valid[s] && first_valid && (owner_slot[s] == first_slot);
    assign holds_second[s] = owner_valid[s] && second_valid && (owner_slot[s] == second_slot);
    assign free_set[s] = !set_busy[s] && !loading[s] && !holds_first[s] && !holds_second[s];
  end

  always_comb begin
    if (first_valid && (holds_first == 2'b00)) begin
      target_valid = 1'b1;
      target_slot = first_slot;
    end else begin
      target_valid = second_valid && (holds_second == 2'b00);
      target_slot = second_slot;
    end
  end

  // Array port
  logic issue_read;

  always_comb begin
    array_enable = 1'b0;
    array_write = 1'b0;
    array_address = word_index;
    array_write_data = '0;
    issue_read = 1'b0;
    case (state)
      SPILL_INIT: begin
        array_enable = 1'b1;
        array_write = 1'b1;
      end
      SPILL_UNLOAD: begin
        array_enable = 1'b1;
        array_write = 1'b1;
        array_address = {old_slot, word_index[4:0]};
        array_write_data = {7'd0, word_index[0] ? second_entry[victim] : first_entry[victim]};
      end
      SPILL_LOAD: begin
        issue_read = (word_index[5:0] != total);
        array_enable = issue_read;
        array_address = {owner_slot[victim], word_index[4:0]};
      end
      default: begin
        array_enable = clearing;
        array_write = clearing;
        array_address = {clear_slot, clear_index};
      end
    endcase
  end

  // Unload and load sequence
  logic start;
  logic victim_choice;

  assign start = (state == SPILL_IDLE) && target_valid && (free_set != 2'b00);
  assign victim_choice = !free_set[0];
  assign append_entry = array_read_data_q;

  for (genvar s = 0; s < 2; s++) begin : g_set_control
    assign unload_pair[s] = (state == SPILL_UNLOAD) && (victim == 1'(s)) && word_index[0];
    assign clear_set[s] = start && (victim_choice == 1'(s));
    assign append_valid[s] = word_valid && (victim == 1'(s));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SPILL_INIT;
      word_index <= '0;
      victim <= 1'b0;
      old_slot <= '0;
      total <= '0;
      owner_valid <= '0;
      owner_slot <= '0;
      loading <= '0;
      saved_count <= '0;
      read_pending <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      read_pending <= issue_read;
      word_valid <= read_pending;

      case (state)
        SPILL_INIT: begin
          word_index <= word_index + 8'd1;
          if (word_index == 8'd255) begin
            state <= SPILL_IDLE;
          end
        end
        SPILL_IDLE: begin
          word_index <= '0;
          if (start) begin
            victim <= victim_choice;
            old_slot <= owner_slot[victim_choice];
            owner_valid[victim_choice] <= 1'b1;
            owner_slot[victim_choice] <= target_slot;
            loading[victim_choice] <= 1'b1;
            if (owner_valid[victim_choice] && (set_count[victim_choice] != 6'd0)) begin
              total <= set_count[victim_choice];
              state <= SPILL_UNLOAD;
            end else begin
              if (owner_valid[victim_choice]) begin
                saved_count[owner_slot[victim_choice]] <= 6'd0;
              end
              total <= saved_count[target_slot];
              state <= SPILL_LOAD;
            end
          end
        end
        SPILL_UNLOAD: begin
          word_index <= word_index + 8'd1;
          if (word_index[5:0] == total - 6'd1) begin
            saved_count[old_slot] <= total;
            total <= saved_count[owner_slot[victim]];
            word_index <= '0;
            state <= SPILL_LOAD;
          end
        end
        default: begin
          if (issue_read) begin
            word_index <= word_index + 8'd1;
          end
          if (!issue_read && !read_pending && !word_valid) begin
            loading[victim] <= 1'b0;
            state <= SPILL_IDLE;
          end
        end
      endcase

      // A finished query gives up its set without an unload
      if (result_done) begin
        owner_valid[result_done_set] <= 1'b0;
        saved_count[result_done_slot] <= 6'd0;
      end
    end
  end

  // Loaded entries are registered before they enter the set
  always_ff @(posedge clk) begin
    if (read_pending) begin
      array_read_data_q <= array_read_data[56:0];
    end
  end

  // Slot area clears use the port whenever no set moves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= '0;
      clearing <= 1'b0;
      clear_slot <= '0;
      clear_index <= '0;
      clear_done <= 1'b0;
      clear_done_slot <= '0;
    end else begin
      clear_done <= 1'b0;
      if (result_done) begin
        clear_pending[result_done_slot] <= 1'b1;
      end
      if (!clearing && (clear_pending != 8'd0)) begin
        clearing <= 1'b1;
        clear_slot <= first_slot_of(clear_pending);
        clear_index <= '0;
      end else if (clearing && (state == SPILL_IDLE)) begin
        clear_index <= clear_index + 5'd1;
        if (clear_index == 5'd31) begin
          clearing <= 1'b0;
          clear_pending[clear_slot] <= 1'b0;
          clear_done <= 1'b1;
          clear_done_slot <= clear_slot;
        end
      end
    end
  end

  function automatic logic [2:0] first_slot_of(input logic [7:0] mask);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (mask[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  assign init_done = (state != SPILL_INIT);

endmodule
