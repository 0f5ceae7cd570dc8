// Two chunk-store banks and their ping-pong state. A bank is claimed by a GRANT, becomes
// full when the last word of its answer is written and is released when the sequencer
// issues its last read. Grants, fills and computes all alternate between the two banks.
module bsu_chunk_store (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            write_valid,
  input  logic            write_bank,
  input  logic [7:0]      write_address,
  input  logic [127:0]    write_data,
  input  logic            lane_word,

  input  logic            read_valid,
  input  logic            read_bank,
  input  logic [7:0]      read_address,
  output logic [127:0]    read_data,

  input  logic            grant_sent,
  input  logic [2:0]      grant_slot,
  input  logic            answer_done,
  input  logic [1:0]      check_done,
  input  logic            bank_finish,
  input  logic            finish_bank,

  input  logic            sequencer_active,
  input  logic            sequencer_bank,
  input  logic [9:0]      reads_left,

  output logic            fill_bank,
  output logic            grant_ok,
  output logic [1:0]      claimed,
  output logic [1:0]      full,
  output logic [1:0]      ready,
  output logic [1:0][2:0] bank_slot
);

  logic [1:0]       checked;
  logic             grant_bank;
  logic             read_bank_q;
  logic [1:0][127:0] bank_data;

  // Banks
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = write_valid && (write_bank == 1'(b));
    assign bank_read = read_valid && (read_bank == 1'(b));

    bsu_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (bank_write || bank_read),
      .write      (bank_write),
      .address    (bank_write ? write_address : read_address),
      .write_data (write_data),
      .read_data  (bank_data[b])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank_q <= 1'b0;
    end else if (read_valid) begin
      read_bank_q <= read_bank;
    end
  end

  assign read_data = bank_data[read_bank_q];

  // Bank state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claimed <= '0;
      full <= '0;
      checked <= '0;
      bank_slot <= '0;
      fill_bank <= 1'b0;
      grant_bank <= 1'b0;
    end else begin
      if (grant_sent) begin
        claimed[grant_bank] <= 1'b1;
        bank_slot[grant_bank] <= grant_slot;
        grant_bank <= !grant_bank;
      end
      if (answer_done) begin
        claimed[fill_bank] <= 1'b0;
        full[fill_bank] <= 1'b1;
        fill_bank <= !fill_bank;
      end
      for (int b = 0; b < 2; b++) begin
        if (check_done[b]) begin
          checked[b] <= 1'b1;
        end
      end
      if (bank_finish) begin
        full[finish_bank] <= 1'b0;
        checked[finish_bank] <= 1'b0;
      end
    end
  end

  assign ready = full & checked;

  // Grant once the bank is empty, or once its last reads are at most 8 cycles away and
  // cannot stall. The first word of the answer is at least 9 cycles behind the GRANT.
  assign grant_ok = !claimed[grant_bank]
                 && (!full[grant_bank]
                     || (sequencer_active && (sequencer_bank == grant_bank) && (reads_left <= 10'd8)));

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

  // Every answer word finds a claimed bank whose old contents have all been read
  always_ff @(posedge clk) begin
    if (checking && (rst_n === 1'b1) && lane_word) begin
      assert (claimed[fill_bank]);
      assert (!full[fill_bank]);
      assert (!(read_valid && (read_bank == fill_bank)));
    end
  end

endmodule
