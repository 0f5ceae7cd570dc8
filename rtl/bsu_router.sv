// Spine router: lane pipeline registers, the OPEN queue and the credit merge
// Every lane word passes one register here on its way to the partition's station. An OPEN word is kept off its
// lane and written into a four-entry queue for the dispatcher, OPENs of one cycle in lane order starting from lane
// 0. Four entries are enough because the dispatcher never has more than four OPEN credits outstanding.
module bsu_router (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic [3:0]   word_valid,
  input  logic [63:0]  word_head,
  input  logic [511:0] word_data,
  output logic [3:0]   lane_valid,
  output logic [63:0]  lane_head,
  output logic [511:0] lane_data,

  output logic         open_valid,
  output logic [103:0] open_payload,
  input  logic         open_take,

  input  logic [3:0]   lane_credit,
  input  logic         open_credit_grant,
  output logic [3:0]   credit_return,
  output logic         open_credit_return
);

  localparam logic [1:0] KIND_OPEN = 2'd0;

  logic [3:0]   open_arrived;
  logic [1:0]   open_offset [4];
  logic [1:0]   open_target [4];
  logic [2:0]   open_arrivals;
  logic [103:0] open_entry [4];
  logic [3:0]   entry_write;
  logic [103:0] entry_data [4];
  logic [3:0]   entry_clk;
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   open_count;

  // Lane registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid <= '0;
      open_arrived <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        lane_valid[i] <= word_valid[i] && word_head[16*i+14 +: 2] != KIND_OPEN;
        open_arrived[i] <= word_valid[i] && word_head[16*i+14 +: 2] == KIND_OPEN;
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_head <= word_head;
    lane_data <= word_data;
  end

  // OPEN queue slots for this cycle's arrivals
  always_comb begin
    open_offset[0] = 2'd0;
    for (int i = 1; i < 4; i++) begin
      open_offset[i] = open_offset[i-1] + 2'(open_arrived[i-1]);
    end
    for (int i = 0; i < 4; i++) begin
      open_target[i] = write_pointer + open_offset[i];
    end
  end

  assign open_arrivals = 3'(open_arrived[0]) + 3'(open_arrived[1]) + 3'(open_arrived[2]) + 3'(open_arrived[3]);

  // OPEN queue entries
  for (genvar e = 0; e < 4; e++) begin : g_entry
    always_comb begin
      entry_write[e] = 1'b0;
      entry_data[e] = '0;
      for (int i = 0; i < 4; i++) begin
        if (open_arrived[i] && open_target[i] == 2'(e)) begin
          entry_write[e] = 1'b1;
          entry_data[e] = entry_data[e] | lane_data[128*i +: 104];
        end
      end
    end

    bsu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [103:0] stored;

    always_ff @(posedge entry_clk[e]) begin
      stored <= entry_data[e];
    end

    assign open_entry[e] = stored;
  end

  assign open_valid = open_count != 3'd0;
  assign open_payload = open_entry[read_pointer];

  // OPEN queue pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      open_count <= '0;
    end else begin
      write_pointer <= write_pointer + open_arrivals[1:0];
      read_pointer <= read_pointer + 2'(open_take);
      open_count <= open_count + open_arrivals - 3'(open_take);
    end
  end

  // Credit merge toward the north port registers
  assign credit_return = lane_credit;
  assign open_credit_return = open_credit_grant;

endmodule
