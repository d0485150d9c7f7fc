// Behavioural model of the fakeram7_64x256 single-port SRAM macro
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [64];

  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if ($isunknown({ce_in, we_in, addr_in})) begin
        // unknown control corrupts the read and any row it may write
        rd_out <= 'x;
        if (we_in !== 1'b0) begin
          if ($isunknown(addr_in)) begin
            for (int row = 0; row < 64; row++) begin
              memory[row] <= 'x;
            end
          end else begin
            memory[addr_in] <= 'x;
          end
        end
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
