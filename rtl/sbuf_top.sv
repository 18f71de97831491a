// Shared-memory cell buffer of eight ports: stamper, placement unit, spine, read merge and ring master.
module sbuf_top
  import sbuf_pkg::*;
#(
  parameter int BANKS = 4
) (
  input  logic                      core_clk,
  input  logic                      ring_clk,
  input  logic                      core_rst_n,
  input  logic                      ring_rst_n,

  // INGRESS CELL BUSES
  input  logic                      ingress0_valid,
  input  logic                      ingress0_first,
  input  logic [PORT_W-1:0]         ingress0_dest,
  input  logic [BEAT_W-1:0]         ingress0_data,
  output logic                      ingress0_credit,
  // ... ports 1 to 7 alike

  // EGRESS CELL BUSES
  output logic                      egress0_valid,
  output logic                      egress0_first,
  output logic [BEAT_W-1:0]         egress0_data,
  input  logic                      egress0_credit,
  // ... ports 1 to 7 alike

  // REGISTER RING
  input  logic                      ring_in_valid,
  input  logic                      ring_in_write,
  input  logic [NODE_W+REG_W-1:0]   ring_in_addr,
  input  logic [DATA_W-1:0]         ring_in_data,
  output logic                      ring_out_ready,
  output logic                      ring_out_valid,
  output logic [DATA_W-1:0]         ring_out_data,

  // SCAN
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [TOP_CHAINS-1:0]     scan_in,
  output logic [TOP_CHAINS-1:0]     scan_out
);

endmodule
