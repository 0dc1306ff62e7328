// Tile buffer macro wrapper

module rast_tile_ram (
  input  logic        clk,
  input  logic        fill_read,
  input  logic [6:0]  fill_address,
  input  logic        drain_owner,
  input  logic        drain_read,
  input  logic [6:0]  drain_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic       read_enable;
  logic [6:0] read_address;

  // steer the read port
  assign read_enable = fill_read | drain_read;
  assign read_address = drain_owner ? drain_address : fill_address;

  // Tie the mask high, because the accumulator writes whole words.
  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .wclk      (clk),
    .rclk      (clk)
  );

endmodule
