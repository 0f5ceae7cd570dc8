// North port registers and credit outputs
module bsu_ingress (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [3:0]   n_valid,
  input  logic [63:0]  n_head,
  input  logic [511:0] n_data,
  output logic [3:0]   n_credit,
  output logic         n_open_credit,
  output logic [3:0]   word_valid,
  output logic [63:0]  word_head,
  output logic [511:0] word_data,
  input  logic [3:0]   credit_return,
  input  logic         open_credit_grant
);

  logic [3:0] lane_clk;
  logic [3:0] credit;
  logic       open_credit;

  // Lane words
  for (genvar i = 0; i < 4; i++) begin : g_lane
    bsu_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (n_valid[i]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[i])
    );

    logic [15:0]  head;
    logic [127:0] data;

    always_ff @(posedge lane_clk[i]) begin
      head <= n_head[16*i +: 16];
      data <= n_data[128*i +: 128];
    end

    assign word_head[16*i +: 16] = head;
    assign word_data[128*i +: 128] = data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_valid <= '0;
    end else begin
      word_valid <= n_valid;
    end
  end

  // Credit outputs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit <= '0;
      open_credit <= 1'b0;
    end else begin
      credit <= credit_return;
      open_credit <= open_credit_grant;
    end
  end

  // Credits are void from the moment the reset asserts, so the outputs drop with the
  // asynchronous edge of the synchronized reset rather than at the next clock.
  assign n_credit = credit & {4{reset_n}};
  assign n_open_credit = open_credit & reset_n;

endmodule
