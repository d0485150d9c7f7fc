// Behavioural model of the fakeregfile_128x64 macro (128 words of 64 bits, one read and one write port)

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // write, one bit per mask bit; unknown controls corrupt what they may write
  always_ff @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      if ($isunknown(waddr_in)) begin
        for (int row = 0; row < 128; row++) begin
          memory[row] <= 'x;
        end
      end else if (wen_in === 1'b1) begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end else begin
        memory[waddr_in] <= 'x;
      end
    end
  end

  // A row read while it is written gives unknown data.
  always_ff @(posedge rclk) begin
    if (ren_in !== 1'b0) begin
      if ($isunknown({ren_in, raddr_in})) begin
        rdata_out <= 'x;
      end else if ((wen_in !== 1'b0) && (waddr_in === raddr_in || $isunknown(waddr_in))) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
