  // DESIGN PORTS
  logic core_rst_n;
  logic ring_rst_n;
  logic         ingress_valid [PORTS];
  logic         ingress_first [PORTS];
  logic [2:0]   ingress_dest [PORTS];
  logic [127:0] ingress_data [PORTS];
  logic         ingress_credit [PORTS];
  logic         egress_valid [PORTS];
  logic         egress_first [PORTS];
  logic [127:0] egress_data [PORTS];
  logic         egress_credit [PORTS];
  logic         ring_in_valid;
  logic         ring_in_write;
  logic [13:0]  ring_in_addr;
  logic [31:0]  ring_in_data;
  logic         ring_out_ready;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         scan_en;
  logic         test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  sbuf_top dut (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .ingress0_valid  (ingress_valid[0]),
    .ingress0_first  (ingress_first[0]),
    .ingress0_dest   (ingress_dest[0]),
    .ingress0_data   (ingress_data[0]),
    .ingress0_credit (ingress_credit[0]),
    .ingress1_valid  (ingress_valid[1]),
    .ingress1_first  (ingress_first[1]),
    .ingress1_dest   (ingress_dest[1]),
    .ingress1_data   (ingress_data[1]),
    .ingress1_credit (ingress_credit[1]),
    .ingress2_valid  (ingress_valid[2]),
    .ingress2_first  (ingress_first[2]),
    .ingress2_dest   (ingress_dest[2]),
    .ingress2_data   (ingress_data[2]),
    .ingress2_credit (ingress_credit[2]),
    .ingress3_valid  (ingress_valid[3]),
    .ingress3_first  (ingress_first[3]),
    .ingress3_dest   (ingress_dest[3]),
    .ingress3_data   (ingress_data[3]),
    .ingress3_credit (ingress_credit[3]),
    .ingress4_valid  (ingress_valid[4]),
    .ingress4_first  (ingress_first[4]),
    .ingress4_dest   (ingress_dest[4]),
    .ingress4_data   (ingress_data[4]),
    .ingress4_credit (ingress_credit[4]),
    .ingress5_valid  (ingress_valid[5]),
    .ingress5_first  (ingress_first[5]),
    .ingress5_dest   (ingress_dest[5]),
    .ingress5_data   (ingress_data[5]),
    .ingress5_credit (ingress_credit[5]),
    .ingress6_valid  (ingress_valid[6]),
    .ingress6_first  (ingress_first[6]),
    .ingress6_dest   (ingress_dest[6]),
    .ingress6_data   (ingress_data[6]),
    .ingress6_credit (ingress_credit[6]),
    .ingress7_valid  (ingress_valid[7]),
    .ingress7_first  (ingress_first[7]),
    .ingress7_dest   (ingress_dest[7]),
    .ingress7_data   (ingress_data[7]),
    .ingress7_credit (ingress_credit[7]),
    .egress0_valid   (egress_valid[0]),
    .egress0_first   (egress_first[0]),
    .egress0_data    (egress_data[0]),
    .egress0_credit  (egress_credit[0]),
    .egress1_valid   (egress_valid[1]),
    .egress1_first   (egress_first[1]),
    .egress1_data    (egress_data[1]),
    .egress1_credit  (egress_credit[1]),
    .egress2_valid   (egress_valid[2]),
    .egress2_first   (egress_first[2]),
    .egress2_data    (egress_data[2]),
    .egress2_credit  (egress_credit[2]),
    .egress3_valid   (egress_valid[3]),
    .egress3_first   (egress_first[3]),
    .egress3_data    (egress_data[3]),
    .egress3_credit  (egress_credit[3]),
    .egress4_valid   (egress_valid[4]),
    .egress4_first   (egress_first[4]),
    .egress4_data    (egress_data[4]),
    .egress4_credit  (egress_credit[4]),
    .egress5_valid   (egress_valid[5]),
    .egress5_first   (egress_first[5]),
    .egress5_data    (egress_data[5]),
    .egress5_credit  (egress_credit[5]),
    .egress6_valid   (egress_valid[6]),
    .egress6_first   (egress_first[6]),
    .egress6_data    (egress_data[6]),
    .egress6_credit  (egress_credit[6]),
    .egress7_valid   (egress_valid[7]),
    .egress7_first   (egress_first[7]),
    .egress7_data    (egress_data[7]),
    .egress7_credit  (egress_credit[7]),
    .ring_in_valid   (ring_in_valid),
    .ring_in_write   (ring_in_write),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_out_ready  (ring_out_ready),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
