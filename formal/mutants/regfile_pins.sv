// Stand-in for the 64x64 register file macro whose read data is free in every cycle.
module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        wclk
);

  // Undriven, so that the proof script makes it free in every cycle. The miter constrains the
  // read data of both copies' macros to be equal.
  logic [63:0] data;

  assign rdata_out = data;

endmodule
