// Record words to the merger queue, one a cycle while credits last. Between records a
// GRANT goes first, then a HOP, then a RESULT, whose entries are taken two at a time from
// the front of its beam set.
module bsu_result (
  input  logic             clk,
  input  logic             rst_n,

  output logic             r_valid,
  output logic [1:0]       r_kind,
  output logic             r_last,
  output logic [127:0]     r_data,
  input  logic             r_credit,
  input  logic [1:0]       cfg_partition,

  input  logic             grant_ok,
  input  logic             grant_waiting,
  input  logic [2:0]       grant_slot,
  input  logic             hop_waiting,
  input  logic [2:0]       hop_slot,
  output logic             grant_sent,
  output logic             hop_sent,

  input  logic [7:0][31:0] slot_host,
  input  logic [7:0][31:0] slot_node,
  input  logic [7:0][5:0]  slot_result_count,
  input  logic [7:0][7:0]  slot_hops,
  input  logic [7:0]       slot_seeded,

  input  logic [1:0]       result_request,
  input  logic [1:0][2:0]  owner_slot,
  input  logic [1:0][5:0]  set_count,
  input  logic [1:0][56:0] first_entry,
  input  logic [1:0][56:0] second_entry,
  output logic [1:0]       result_pair,
  output logic             result_done,
  output logic             result_done_set,
  output logic [2:0]       result_done_slot
);

  localparam logic [1:0] KIND_HOP = 2'd1;
  localparam logic [1:0] KIND_RESULT = 2'd2;
  localparam logic [1:0] KIND_GRANT = 2'd3;
  localparam logic [63:0] PADDING = {8'd0, 56'hFF_FFFF_FFFF_FFFF};

  logic       credit_return;
  logic [1:0] partition;
  logic [2:0] credits;
  logic       body;
  logic       body_set;
  logic [5:0] entries_left;

  // Input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      partition <= '0;
    end else begin
      credit_return <= r_credit;
      partition <= cfg_partition;
    end
  end

  // Next word
  logic       can_send;
  logic       send_grant;
  logic       send_hop;
  logic       send_header;
  logic       send_body;
  logic       header_set;
  logic [2:0] record_slot;
  logic [2:0] result_slot;
  logic [5:0] result_count;
  logic [5:0] valid_count;
  logic       body_last;

  // A credit that comes back this cycle can be spent in it, which keeps the loop through the
  // merger queue at six cycles for its six credits.
  assign can_send = (credits != 3'd0) || credit_return;
  assign send_grant = can_send && !body && grant_waiting && grant_ok;
  assign send_hop = can_send && !body && !send_grant && hop_waiting;
  assign send_header = can_send && !body && !send_grant && !send_hop && (result_request != 2'b00);
  assign send_body = can_send && body;
  assign header_set = !result_request[0];

  assign record_slot = send_grant ? grant_slot : hop_slot;
  assign result_slot = owner_slot[send_body ? body_set : header_set];
  assign result_count = slot_result_count[result_slot];
  assign valid_count = (set_count[header_set] < result_count) ? set_count[header_set] : result_count;
  assign body_last = (entries_left <= 6'd2);

  assign grant_sent = send_grant;
  assign hop_sent = send_hop;

  for (genvar s = 0; s < 2; s++) begin : g_pair
    assign result_pair[s] = send_body && (body_set == 1'(s));
  end

  assign result_done = send_body && body_last;
  assign result_done_set = body_set;
  assign result_done_slot = result_slot;

  // Entries past the valid count and past k are padding
  logic [63:0] first_word;
  logic [63:0] second_word;

  assign first_word = (set_count[body_set] >= 6'd1)
                    ? {8'd0, first_entry[body_set][55:0]} : PADDING;
  assign second_word = ((set_count[body_set] >= 6'd2) && (entries_left >= 6'd2))
                     ? {8'd0, second_entry[body_set][55:0]} : PADDING;

  // Output registers and record state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_kind <= '0;
      r_last <= 1'b0;
      credits <= 3'd6;
      body <= 1'b0;
      body_set <= 1'b0;
      entries_left <= '0;
    end else begin
      r_valid <= send_grant || send_hop || send_header || send_body;
      credits <= credits - {2'd0, send_grant || send_hop || send_header || send_body}
               + {2'd0, credit_return};

      if (send_grant || send_hop) begin
        r_kind <= send_grant ? KIND_GRANT : KIND_HOP;
        r_last <= 1'b1;
      end else if (send_header) begin
        r_kind <= KIND_RESULT;
        r_last <= 1'b0;
        body <= 1'b1;
        body_set <= header_set;
        entries_left <= result_count;
      end else if (send_body) begin
        r_kind <= KIND_RESULT;
        r_last <= body_last;
        entries_left <= entries_left - 6'd2;
        body <= !body_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_grant || send_hop) begin
      r_data <= {39'd0, !slot_seeded[record_slot], slot_hops[record_slot], 9'd0, record_slot,
                 2'd0, partition, slot_node[record_slot], slot_host[record_slot]};
    end else if (send_header) begin
      r_data <= {40'd0, slot_hops[result_slot], 2'd0, valid_count, 1'b0, result_slot,
                 2'd0, partition, 32'd0, slot_host[result_slot]};
    end else if (send_body) begin
      r_data <= {second_word, first_word};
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

  // The merger queue never returns more credits than it was given
  always_ff @(posedge clk) begin
    if (checking && (rst_n === 1'b1)) begin
      assert (!(credit_return && (credits == 3'd6)));
    end
  end

endmodule
