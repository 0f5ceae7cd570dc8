// Node ids of the candidates in each chunk-store bank, as the NEIGHBORS words deliver them
module bsu_cand_ids (
  input  logic         clk,
  input  logic         test_enable,

  input  logic         write_valid,
  input  logic         write_bank,
  input  logic [1:0]   write_word,
  input  logic [127:0] write_data,

  input  logic         check_bank,
  input  logic [3:0]   check_index,
  output logic [31:0]  check_node,

  input  logic         read_bank,
  input  logic [3:0]   read_index,
  output logic [31:0]  read_node
);

  logic [1:0][15:0][31:0] nodes;

  // Four ids per NEIGHBORS word, each group of four behind its own clock gate
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar w = 0; w < 4; w++) begin : g_word
      logic         word_clock;
      logic [127:0] group;

      bsu_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_valid && (write_bank == 1'(b)) && (write_word == 2'(w))),
        .test_enable (test_enable),
        .gated_clk   (word_clock)
      );

      always_ff @(posedge word_clock) begin
        group <= write_data;
      end

      assign nodes[b][4 * w +: 4] = group;
    end
  end

  assign check_node = nodes[check_bank][check_index];
  assign read_node = nodes[read_bank][read_index];

endmodule
