// Query vectors of the eight slots, low and high half of each chunk in separate arrays
module bsu_query_store (
  input  logic         clk,

  input  logic         write_valid,
  input  logic [6:0]   write_address,
  input  logic [127:0] write_data,

  input  logic         read_valid,
  input  logic [6:0]   read_address,
  output logic [127:0] read_data
);

  bsu_rf_128x64 u_low (
    .clk           (clk),
    .write         (write_valid),
    .write_address (write_address),
    .write_data    (write_data[63:0]),
    .read          (read_valid),
    .read_address  (read_address),
    .read_data     (read_data[63:0])
  );

  bsu_rf_128x64 u_high (
    .clk           (clk),
    .write         (write_valid),
    .write_address (write_address),
    .write_data    (write_data[127:64]),
    .read          (read_valid),
    .read_address  (read_address),
    .read_data     (read_data[127:64])
  );

endmodule
