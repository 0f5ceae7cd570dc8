// South merger: source queues, record arbiter, skid register and the south port
// Each partition's record words wait in a six-entry queue whose credits the partition holds, and the dispatcher's
// ASSIGN records wait in a queue of their own. A round-robin arbiter gives the port to one source for a whole
// record. The port register and a skid register behind it absorb s_ready, so the arbiter only sees whether the
// skid register is empty, which is a flop.
module bsu_merge (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic [3:0]   result_valid,
  input  logic [7:0]   result_kind,
  input  logic [3:0]   result_last,
  input  logic [511:0] result_data,
  output logic [3:0]   result_credit,

  input  logic         assign_valid,
  input  logic [38:0]  assign_word,
  output logic         assign_sent,

  output logic         s_valid,
  input  logic         s_ready,
  output logic [1:0]   s_kind,
  output logic         s_last,
  output logic [127:0] s_data,

  output logic [4:0]   source_empty,
  output logic         record_open,
  output logic [2:0]   record_source
);

  localparam int SOURCES = 5;
  localparam int WORD_WIDTH = 131;
  localparam logic [1:0] KIND_ASSIGN = 2'd0;

  logic [WORD_WIDTH-1:0] head [SOURCES];
  logic [38:0]           assign_head;
  logic [SOURCES-1:0]    request;
  logic [SOURCES-1:0]    grant;
  logic [2:0]            grant_source;
  logic                  grant_valid;
  logic [2:0]            last_source;
  logic                  take;
  logic [WORD_WIDTH-1:0] word;
  logic                  word_last;

  logic                  skid_valid;
  logic [WORD_WIDTH-1:0] skid_word;
  logic                  skid_clk;
  logic                  port_valid;
  logic [1:0]            port_kind;
  logic                  port_last;
  logic [127:0]          port_data;
  logic                  port_load;
  logic                  port_clk;

  // Partition queues
  for (genvar p = 0; p < 4; p++) begin : g_partition
    bsu_record_queue #(
      .WIDTH (WORD_WIDTH),
      .DEPTH (6)
    ) u_queue (
      .clk        (clk),
      .reset_n    (reset_n),
      .scan_en    (scan_en),
      .write      (result_valid[p]),
      .write_data ({result_kind[2*p +: 2], result_last[p], result_data[128*p +: 128]}),
      .read       (take && grant[p]),
      .read_data  (head[p]),
      .empty      (source_empty[p])
    );
  end

  // ASSIGN queue
  bsu_record_queue #(
    .WIDTH (39),
    .DEPTH (4)
  ) u_assign_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .write      (assign_valid),
    .write_data (assign_word),
    .read       (take && grant[4]),
    .read_data  (assign_head),
    .empty      (source_empty[4])
  );

  assign head[4] = {KIND_ASSIGN, 1'b1, 54'd0, assign_head[38:37], 1'b0, assign_head[36:34], 2'd0,
                    assign_head[33:32], 32'd0, assign_head[31:0]};

  // Round-robin arbiter, held by a source until its record ends
  assign request = ~source_empty;

  always_comb begin
    int candidate;
    candidate = 0;
    grant = '0;
    if (record_open) begin
      grant[record_source] = request[record_source];
    end else begin
      for (int offset = SOURCES; offset >= 1; offset--) begin
        candidate = int'(last_source) + offset;
        if (candidate >= SOURCES) begin
          candidate = candidate - SOURCES;
        end
        if (request[candidate]) begin
          grant = '0;
          grant[candidate] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    grant_source = '0;
    word = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (grant[s]) begin
        grant_source = grant_source | 3'(s);
        word = word | head[s];
      end
    end
  end

  assign grant_valid = |grant;
  assign word_last = word[128];
  assign take = grant_valid && !skid_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_open <= 1'b0;
      record_source <= '0;
      last_source <= 3'(SOURCES - 1);
    end else if (take) begin
      record_open <= !word_last;
      record_source <= grant_source;
      last_source <= grant_source;
    end
  end

  // Queue credits back to the stations, and to the dispatcher each ASSIGN taken at the south port (one word)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_credit <= '0;
      assign_sent <= 1'b0;
    end else begin
      result_credit <= take ? grant[3:0] : 4'd0;
      assign_sent <= port_valid && s_ready && port_kind == KIND_ASSIGN;
    end
  end

  // Skid register
  assign port_load = !port_valid || s_ready;

  bsu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!skid_valid && grant_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_word <= word;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= !port_load;
    end else begin
      skid_valid <= take && !port_load;
    end
  end

  // South port register
  bsu_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load && (skid_valid || grant_valid)),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= skid_valid ? skid_word[127:0] : word[127:0];
  end

  // Kind and last are reset so that no framing output is unknown after a reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
      port_kind <= '0;
      port_last <= 1'b0;
    end else if (port_load) begin
      port_valid <= skid_valid || take;
      port_kind <= skid_valid ? skid_word[130:129] : word[130:129];
      port_last <= skid_valid ? skid_word[128] : word[128];
    end
  end

  // The port drops with the asynchronous edge of the synchronized reset, like the north credits
  assign s_valid = port_valid && reset_n;
  assign s_kind = port_kind;
  assign s_last = port_last;
  assign s_data = port_data;

endmodule
