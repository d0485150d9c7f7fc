// Row buffer: the single-port 64x256 macro, where a pin write always takes the port
module tile_buffer
  import dfe_pkg::*;
(
  input  logic                 clk,

  input  logic                 write_enable,
  input  logic [5:0]           write_address,
  input  logic [BEAT_BITS-1:0] write_data,

  input  logic                 read_request,
  input  logic [5:0]           read_address,
  output logic                 read_granted,
  output logic [BEAT_BITS-1:0] read_data
);

  logic       chip_enable;
  logic [5:0] address;

  assign read_granted = read_request & ~write_enable;
  assign chip_enable = write_enable | read_request;
  assign address = write_enable ? write_address : read_address;

  fakeram7_64x256 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

endmodule
