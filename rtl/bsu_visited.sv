// Visited bitmaps of the eight slots. For each answer the neighbor ids are tested and set
// one at a time in list order (a read, then a write of the same word), which gives the
// bank's live mask before it is computed. Idle cycles clear the areas of finished slots.
module bsu_visited (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             check_request,
  input  logic             check_request_bank,
  input  logic [4:0]       check_request_count,
  input  logic [1:0][2:0]  bank_slot,
  input  logic [7:0][15:0] slot_seed,

  output logic             check_bank,
  output logic [3:0]       check_index,
  input  logic [31:0]      check_node,

  output logic [1:0][15:0] live,
  output logic [1:0]       check_done,

  input  logic             clear_request,
  input  logic [2:0]       clear_request_slot,
  output logic             clear_done,
  output logic [2:0]       clear_done_slot,
  output logic             init_done
);

  typedef enum logic [2:0] {
    VISITED_INIT,
    VISITED_IDLE,
    VISITED_HASH,
    VISITED_READ,
    VISITED_WRITE
  } visited_state_t;

  visited_state_t  state;
  logic [7:0]      init_index;
  logic [1:0]      check_pending;
  logic [1:0][4:0] check_count;
  logic [4:0]      index;
  logic [10:0]     hash;
  logic [2:0]      slot;
  logic [7:0]      clear_pending;
  logic            clearing;
  logic [2:0]      clear_slot;
  logic [4:0]      clear_index;

  logic        array_enable;
  logic        array_write;
  logic [7:0]  array_address;
  logic [63:0] array_write_data;
  logic [63:0] array_read_data;
  logic [63:0] bit_mask;

  bsu_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (array_enable),
    .write      (array_write),
    .address    (array_address),
    .write_data (array_write_data),
    .read_data  (array_read_data)
  );

  // Hash of the next id with the slot's seed
  // The add makes collisions depend on the seed. With XOR alone, two ids collide under every seed or none.
  logic [31:0] seeded;
  logic [31:0] hashed;
  logic [10:0] next_hash;
  logic [4:0]  next_index;

  assign check_index = (state == VISITED_WRITE) ? next_index[3:0] : index[3:0];
  assign seeded = check_node ^ {slot_seed[slot], slot_seed[slot]};
  assign hashed = seeded + {seeded[15:0], seeded[31:16]};
  assign next_hash = hashed[10:0] ^ hashed[21:11] ^ {1'b0, hashed[31:22]};
  assign next_index = index + 5'd1;

  // Array port: test and set, else clears
  assign bit_mask = 64'd1 << hash[5:0];

  always_comb begin
    array_enable = 1'b0;
    array_write = 1'b0;
    array_address = {slot, hash[10:6]};
    array_write_data = array_read_data | bit_mask;
    case (state)
      VISITED_INIT: begin
        array_enable = 1'b1;
        array_write = 1'b1;
        array_address = init_index;
        array_write_data = '0;
      end
      VISITED_READ: begin
        array_enable = 1'b1;
      end
      VISITED_WRITE: begin
        array_enable = 1'b1;
        array_write = 1'b1;
      end
      default: begin
        array_enable = clearing && (state == VISITED_IDLE) && !check_pending[check_bank];
        array_write = 1'b1;
        array_address = {clear_slot, clear_index};
        array_write_data = '0;
      end
    endcase
  end

  // Test and set sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= VISITED_INIT;
      init_index <= '0;
      check_pending <= '0;
      check_count <= '0;
      check_bank <= 1'b0;
      check_done <= '0;
      index <= '0;
      hash <= '0;
      slot <= '0;
      live <= '0;
    end else begin
      check_done <= '0;
      if (check_request) begin
        check_pending[check_request_bank] <= 1'b1;
        check_count[check_request_bank] <= check_request_count;
      end

      case (state)
        VISITED_INIT: begin
          init_index <= init_index + 8'd1;
          if (init_index == 8'd255) begin
            state <= VISITED_IDLE;
          end
        end
        VISITED_IDLE: begin
          index <= '0;
          slot <= bank_slot[check_bank];
          if (check_pending[check_bank]) begin
            live[check_bank] <= '0;
            if (check_count[check_bank] == 5'd0) begin
              check_pending[check_bank] <= 1'b0;
              check_done[check_bank] <= 1'b1;
              check_bank <= !check_bank;
            end else begin
              state <= VISITED_HASH;
            end
          end
        end
        VISITED_HASH: begin
          hash <= next_hash;
          state <= VISITED_READ;
        end
        VISITED_READ: begin
          state <= VISITED_WRITE;
        end
        default: begin
          live[check_bank][index[3:0]] <= !array_read_data[hash[5:0]];
          index <= next_index;
          hash <= next_hash;
          if (next_index == check_count[check_bank]) begin
            check_pending[check_bank] <= 1'b0;
            check_done[check_bank] <= 1'b1;
            check_bank <= !check_bank;
            state <= VISITED_IDLE;
          end else begin
            state <= VISITED_READ;
          end
        end
      endcase
    end
  end

  // Slot clears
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
      if (clear_request) begin
        clear_pending[clear_request_slot] <= 1'b1;
      end
      if (!clearing && (clear_pending != 8'd0)) begin
        clearing <= 1'b1;
        clear_slot <= first_slot_of(clear_pending);
        clear_index <= '0;
      end else if (array_enable && (state == VISITED_IDLE)) begin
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
    logic [2:0] first;
    first = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (mask[i]) begin
        first = 3'(i);
      end
    end
    return first;
  endfunction

  assign init_done = (state != VISITED_INIT);

endmodule
