// Slots with a HOP to send or an answer to grant, in HOP order (at most one per slot)
module bsu_hop_queue (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       push,
  input  logic [2:0] push_slot,
  input  logic       hop_sent,
  input  logic       grant_sent,

  output logic       hop_waiting,
  output logic [2:0] hop_slot,
  output logic       grant_waiting,
  output logic [2:0] grant_slot
);

  logic [7:0][2:0] slots;
  logic [3:0]      write_pointer;
  logic [3:0]      hop_pointer;
  logic [3:0]      grant_pointer;

  always_ff @(posedge clk) begin
    if (push) begin
      slots[write_pointer[2:0]] <= push_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      hop_pointer <= '0;
      grant_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (hop_sent) begin
        hop_pointer <= hop_pointer + 4'd1;
      end
      if (grant_sent) begin
        grant_pointer <= grant_pointer + 4'd1;
      end
    end
  end

  assign hop_waiting = (hop_pointer != write_pointer);
  assign hop_slot = slots[hop_pointer[2:0]];
  assign grant_waiting = (grant_pointer != hop_pointer);
  assign grant_slot = slots[grant_pointer[2:0]];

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

  // One outstanding HOP per slot bounds the queue at eight
  always_ff @(posedge clk) begin
    if (checking && (rst_n === 1'b1) && push) begin
      assert (write_pointer - grant_pointer != 4'd8);
    end
  end

endmodule
