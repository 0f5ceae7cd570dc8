// APB3 requester on apb_clk
`timescale 1ns / 1ps

module bsu_apb_driver
  import bsu_tb_pkg::*;
(
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  int reset_edges;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // pready stays low while the APB side is in reset
  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      reset_edges++;
      if (armed && reset_edges > 1 && apb_pready) begin
        fail("apb_pready high during APB reset");
      end
    end else begin
      reset_edges = 0;
    end
  end

  // One transfer. Cycles counts the access phase including its last cycle, so a transfer takes one
  // more with its setup phase. Inputs change 1 ns after a rising edge and outputs are sampled 1 ns before
  // one, so the result is the same in every simulator. An APB reset ends the transfer with aborted set.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] value,
                        output logic [31:0] data, output bit error, output int cycles, output bit aborted);
    bit done;

    aborted = 0;
    error = 0;
    data = '0;
    cycles = 0;
    done = 0;

    @(posedge apb_clk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = value;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;

    while (!done) begin
      #8;
      cycles++;
      if (!apb_rst_n) begin
        aborted = 1;
        done = 1;
      end else if (apb_pready) begin
        data = apb_prdata;
        error = apb_pslverr;
        done = 1;
      end else if (cycles > 64) begin
        fail($sformatf("APB %s of %03x did not complete", write ? "write" : "read", address));
        done = 1;
      end
      @(posedge apb_clk);
      #1;
    end

    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit error);
    int cycles;
    bit aborted;

    access(0, address, '0, data, error, cycles, aborted);
    if (!aborted && cycles != 1) begin
      fail($sformatf("APB read of %03x took %0d access cycles, expected no wait state", address, cycles));
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] value, output bit error, output int cycles);
    logic [31:0] data;
    bit aborted;

    access(1, address, value, data, error, cycles, aborted);
  endtask

  // a read whose value and error flag must match
  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input bit expected_error);
    logic [31:0] data;
    bit error;

    read(address, data, error);
    if (error != expected_error || (!expected_error && data != expected)) begin
      fail($sformatf("APB read of %03x gave %08x error %0d, expected %08x error %0d", address, data, error,
                     expected, expected_error));
    end
  endtask

  // a register write that completes once the core holds it
  task automatic expect_write(input logic [11:0] address, input logic [31:0] value);
    bit error;
    int cycles;

    write(address, value, error, cycles);
    if (error) begin
      fail($sformatf("APB write of %03x completed with PSLVERR", address));
    end
    if (cycles + 1 < 3 || cycles + 1 > 8) begin
      fail($sformatf("APB write of %03x took %0d cycles with its setup phase, expected 3 to 8", address,
                     cycles + 1));
    end
  endtask

endmodule
