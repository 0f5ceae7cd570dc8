// Query dispatcher: OPEN credits, descriptor checks and slot allocation
// A busy bit is kept for each of the 32 slots, and every slot counts as busy after a reset until its partition
// reports it free. An OPEN credit is granted for each free slot that no earlier credit has claimed, once the core
// holds its configuration. Each OPEN from the router's queue is checked and either placed in the least-loaded
// partition or refused, and both outcomes leave as an ASSIGN record.
module bsu_dispatch (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         config_loaded,

  input  logic         open_valid,
  input  logic [103:0] open_payload,
  output logic         open_take,
  output logic         open_credit_grant,

  input  logic [3:0]   free_valid,
  input  logic [11:0]  free_slot,

  output logic [3:0]   desc_valid,
  output logic [2:0]   desc_slot,
  output logic [103:0] desc,

  output logic         assign_valid,
  output logic [38:0]  assign_word,
  input  logic         assign_sent
);

  localparam logic [1:0] STATUS_ACCEPTED = 2'd0;
  localparam logic [1:0] STATUS_DIMENSIONS = 2'd1;
  localparam logic [1:0] STATUS_BEAM_WIDTH = 2'd2;
  localparam logic [1:0] STATUS_RESULT_COUNT = 2'd3;

  logic [31:0] host_id;
  logic [8:0]  dimensions;
  logic [5:0]  beam_width;
  logic [5:0]  result_count;
  logic [1:0]  status;
  logic        accepted;
  logic        refused;

  logic [3:0]  free_pending;
  logic [2:0]  free_pending_slot [4];
  logic [7:0]  busy [4];
  logic [3:0]  load [4];
  logic [2:0]  lowest_free [4];
  logic [1:0]  pair_low;
  logic [1:0]  pair_high;
  logic [1:0]  partition;
  logic [2:0]  slot;

  logic [5:0]  available;
  logic [2:0]  outstanding;
  logic [2:0]  free_count;
  logic        grant;

  logic        record_clk;

  // OPEN fields
  assign host_id = open_payload[31:0];
  assign dimensions = open_payload[72:64];
  assign beam_width = open_payload[85:80];
  assign result_count = open_payload[93:88];

  // Descriptor checks, first failure wins
  always_comb begin
    if (dimensions < 9'd16 || dimensions > 9'd256) begin
      status = STATUS_DIMENSIONS;
    end else if (beam_width == 6'd0 || beam_width > 6'd32) begin
      status = STATUS_BEAM_WIDTH;
    end else if (result_count == 6'd0 || result_count > beam_width) begin
      status = STATUS_RESULT_COUNT;
    end else begin
      status = STATUS_ACCEPTED;
    end
  end

  assign open_take = open_valid;
  assign accepted = open_valid && status == STATUS_ACCEPTED;
  assign refused = open_valid && status != STATUS_ACCEPTED;

  // Slot free reports
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_pending <= '0;
    end else begin
      free_pending <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      free_pending_slot[p] <= free_slot[3*p +: 3];
    end
  end

  // Lowest free slot of each partition
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      lowest_free[p] = 3'd0;
      for (int s = 7; s >= 0; s--) begin
        if (!busy[p][s]) begin
          lowest_free[p] = 3'(s);
        end
      end
    end
  end

  // Least-loaded partition, lowest number on a tie
  assign pair_low = load[1] < load[0] ? 2'd1 : 2'd0;
  assign pair_high = load[3] < load[2] ? 2'd3 : 2'd2;
  assign partition = load[pair_high] < load[pair_low] ? pair_high : pair_low;
  assign slot = lowest_free[partition];

  // Slot table
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int p = 0; p < 4; p++) begin
        busy[p] <= '1;
        load[p] <= 4'd8;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        for (int s = 0; s < 8; s++) begin
          if (accepted && partition == 2'(p) && slot == 3'(s)) begin
            busy[p][s] <= 1'b1;
          end else if (free_pending[p] && free_pending_slot[p] == 3'(s)) begin
            busy[p][s] <= 1'b0;
          end
        end
        load[p] <= load[p] + 4'(accepted && partition == 2'(p)) - 4'(free_pending[p]);
      end
    end
  end

  // OPEN credits
  // available counts free slots not claimed by a credit, and outstanding counts credits until the ASSIGN of the
  // OPEN that spent each, refused or not, has been taken at the south port (assign_sent follows that handshake by
  // a cycle). This bounds the OPEN queue and the ASSIGN records in the merger (its queue, skid and port registers)
  // at four.
  assign free_count = 3'(free_pending[0]) + 3'(free_pending[1]) + 3'(free_pending[2]) + 3'(free_pending[3]);
  assign grant = config_loaded && available != 6'd0 && outstanding != 3'd4;
  assign open_credit_grant = grant;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      available <= '0;
      outstanding <= '0;
    end else begin
      available <= available + 6'(free_count) + 6'(refused) - 6'(grant);
      outstanding <= outstanding + 3'(grant) - 3'(assign_sent);
    end
  end

  // Descriptor and ASSIGN registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      desc_valid <= '0;
      assign_valid <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        desc_valid[p] <= accepted && partition == 2'(p);
      end
      assign_valid <= open_valid;
    end
  end

  bsu_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (open_valid),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    desc_slot <= slot;
    desc <= open_payload;
    assign_word[38:37] <= status;
    assign_word[36:34] <= accepted ? slot : 3'd0;
    assign_word[33:32] <= accepted ? partition : 2'd0;
    assign_word[31:0] <= host_id;
  end

endmodule
