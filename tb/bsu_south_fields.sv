// Field check of the south port, bound into the gather-engine model by scripts/bench_fields.sh
// A RESULT header's bits that Wadena-BSU interface, RESULT words, does not list must be 0: 63:32, 67:66, 71,
// 79:78 and 127:88. The gather model checks the fields it lists and the unused bits of the other records; this
// module adds the header's unused bits. Its findings count with the bench's own errors, so a run with one ends in
// BENCH FAIL. Each RESULT that the gather model checks must have had its header seen here first, so a check that
// stopped seeing the port also fails the run. It is not in the design descriptions' bench, since the sign-off's
// bench check takes no bind.
`timescale 1ns / 1ps

module bsu_south_fields
  import bsu_tb_pkg::*;
(
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         s_valid,
  input logic [1:0]   s_kind,
  input logic         s_last,
  input logic [127:0] s_data,
  input logic         s_ready
);

  localparam logic [127:0] RESULT_HEADER_UNUSED = {40'hff_ffff_ffff, 8'h00, 2'b11, 6'd0, 1'b1, 3'd0, 2'b11, 2'd0,
                                                    32'hffff_ffff, 32'd0};

  bit     in_record;
  longint headers_checked;

  initial begin
    in_record = 0;
    headers_checked = 0;
  end

  // Sampled at the clock edge at which the gather model takes the same word
  always @(posedge core_clk) begin
    if (!armed || core_rst_n !== 1'b1) begin
      in_record = 0;
    end else if (s_valid && s_ready) begin
      if (!in_record && s_kind == RECORD_RESULT) begin
        headers_checked++;
        if ((s_data & RESULT_HEADER_UNUSED) != 0) begin
          fail($sformatf("RESULT for host %08x has non-zero unused header bits: %032x", s_data[31:0], s_data));
        end
      end
      in_record = !s_last;
    end
    if (results_checked > headers_checked) begin
      fail($sformatf("%0d RESULTs checked and only %0d RESULT headers seen by the field check", results_checked,
                     headers_checked));
      headers_checked = results_checked;
    end
  end

endmodule

bind bsu_gather bsu_south_fields u_south_fields (
  .core_clk  (core_clk),
  .core_rst_n(core_rst_n),
  .s_valid   (s_valid),
  .s_kind    (s_kind),
  .s_last    (s_last),
  .s_data    (s_data),
  .s_ready   (s_ready)
);
