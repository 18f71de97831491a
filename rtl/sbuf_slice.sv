// One port slice: ingress staging, payload banks, reservation agent, descriptor queue and egress.
module sbuf_slice
  import sbuf_pkg::*;
#(
  parameter int BANKS = 4
) (
  input  logic                      core_clk,
  input  logic                      core_rst_sync,

  // INGRESS CELL BUS
  input  logic                      ingress_valid,
  input  logic                      ingress_first,
  input  logic [PORT_W-1:0]         ingress_dest,
  input  logic [BEAT_W-1:0]         ingress_data,
  output logic                      ingress_credit,

  // EGRESS CELL BUS
  output logic                      egress_valid,
  output logic                      egress_first,
  output logic [BEAT_W-1:0]         egress_data,
  input  logic                      egress_credit,

  // SPINE, FROM THE TOP
  input  logic [PORT_W-1:0]         spine_port,
  input  logic [1:0]                spine_query_valid,
  input  logic [SLOT_W-1:0]         spine_query_slot0,
  input  logic [SLOT_W-1:0]         spine_query_slot1,
  input  logic [1:0]                spine_pick_valid,
  input  logic [BANK_W-1:0]         spine_pick_bank0,
  input  logic [BANK_W-1:0]         spine_pick_bank1,
  input  logic [PORT_W-1:0]         spine_pick_port0,
  input  logic [PORT_W-1:0]         spine_pick_port1,
  input  logic [SLOT_W-1:0]         spine_pick_slot0,
  input  logic [SLOT_W-1:0]         spine_pick_slot1,
  input  logic [1:0]                spine_desc_valid,
  input  logic [PORT_W-1:0]         spine_desc_dest0,
  input  logic [PORT_W-1:0]         spine_desc_dest1,
  input  logic [BANK_W-1:0]         spine_desc_bank0,
  input  logic [BANK_W-1:0]         spine_desc_bank1,
  input  logic [ADDR_W-1:0]         spine_desc_addr0,
  input  logic [ADDR_W-1:0]         spine_desc_addr1,
  input  logic [SLOT_W-1:0]         spine_desc_slot0,
  input  logic [SLOT_W-1:0]         spine_desc_slot1,
  input  logic [PORTS-1:0]          spine_rreq_in_valid,
  input  logic [PORTS*BANK_W-1:0]   spine_rreq_in_bank,
  input  logic [PORTS*ADDR_W-1:0]   spine_rreq_in_addr,
  input  logic [PORTS*BEAT_W-1:0]   spine_wbus_in,
  input  logic [BEAT_W-1:0]         spine_lane_in,

  // SPINE, TO THE TOP
  output logic                      spine_arrival_valid,
  output logic [PORT_W-1:0]         spine_arrival_dest,
  output logic [BANKS-1:0]          spine_answer0,
  output logic [BANKS-1:0]          spine_answer1,
  output logic [BANKS-1:0]          spine_free,
  output logic [1:0]                spine_addr_valid,
  output logic [ADDR_W-1:0]         spine_addr0,
  output logic [ADDR_W-1:0]         spine_addr1,
  output logic                      spine_rreq_valid,
  output logic [BANK_W-1:0]         spine_rreq_bank,
  output logic [ADDR_W-1:0]         spine_rreq_addr,
  output logic [BEAT_W-1:0]         spine_wbus,
  output logic [PORTS*BEAT_W-1:0]   spine_lane,

  // REGISTER RING
  input  logic                      node_in_valid,
  input  logic                      node_in_write,
  input  logic                      node_in_done,
  input  logic [NODE_W+REG_W-1:0]   node_in_addr,
  input  logic [DATA_W-1:0]         node_in_data,
  output logic                      node_out_valid,
  output logic                      node_out_write,
  output logic                      node_out_done,
  output logic [NODE_W+REG_W-1:0]   node_out_addr,
  output logic [DATA_W-1:0]         node_out_data,

  // SCAN
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [SLICE_CHAINS-1:0]   scan_in,
  output logic [SLICE_CHAINS-1:0]   scan_out
);

endmodule
