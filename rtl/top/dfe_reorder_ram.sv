// Reorder memory, 128 rows of two 32-bit output beats

module dfe_reorder_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_enable,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_row),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_row),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  // Checks begin once this module's registers have been reset, because a
  // simulation may start from random register values.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the macro gives unknown data for a row read and written at one edge
  a_no_read_of_written_row: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(read_enable && write_enable && (read_row == write_row)));

endmodule
