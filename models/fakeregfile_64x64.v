// Behavioural model of the 64x64 two-port register file macro, with a bit write mask.
module fakeregfile_64x64 (
  output reg [63:0] rdata_out,
  input [5:0] raddr_in,
  input ren_in,
  input rclk,
  input [5:0] waddr_in,
  input [63:0] wdata_in,
  input [63:0] wmask_in,
  input wen_in,
  input wclk
);

  reg [63:0] mem [0:63];

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // A read of the word being written in the same cycle returns unknown data.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= 64'bx;
      else
        rdata_out <= mem[raddr_in];
    end
  end

endmodule
