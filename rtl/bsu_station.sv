// Spine station beside one partition: one register stage on every bus to and from it
module bsu_station (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         lane_valid,
  input  logic [15:0]  lane_head,
  input  logic [127:0] lane_data,
  output logic         l_valid,
  output logic [15:0]  l_head,
  output logic [127:0] l_data,
  input  logic         l_credit,
  output logic         lane_credit,

  input  logic         desc_valid,
  input  logic [2:0]   desc_slot,
  input  logic [103:0] desc,
  output logic         q_valid,
  output logic [2:0]   q_slot,
  output logic [103:0] q_desc,
  input  logic         q_free,
  input  logic [2:0]   q_free_slot,
  output logic         free_valid,
  output logic [2:0]   free_slot,

  input  logic         r_valid,
  input  logic [1:0]   r_kind,
  input  logic         r_last,
  input  logic [127:0] r_data,
  output logic         result_valid,
  output logic [1:0]   result_kind,
  output logic         result_last,
  output logic [127:0] result_data,
  input  logic         result_credit,
  output logic         r_credit
);

  // Valids and credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      l_valid <= 1'b0;
      lane_credit <= 1'b0;
      q_valid <= 1'b0;
      free_valid <= 1'b0;
      result_valid <= 1'b0;
      r_credit <= 1'b0;
    end else begin
      l_valid <= lane_valid;
      lane_credit <= l_credit;
      q_valid <= desc_valid;
      free_valid <= q_free;
      result_valid <= r_valid;
      r_credit <= result_credit;
    end
  end

  // Payloads
  always_ff @(posedge clk) begin
    l_head <= lane_head;
    l_data <= lane_data;
    q_slot <= desc_slot;
    q_desc <= desc;
    free_slot <= q_free_slot;
    result_kind <= r_kind;
    result_last <= r_last;
    result_data <= r_data;
  end

endmodule
