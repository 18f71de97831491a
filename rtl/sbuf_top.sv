// Shared-memory cell buffer of eight ports: stamper, placement unit, spine, read merge and ring master.
module sbuf_top
  import sbuf_pkg::*;
#(
  parameter int BANKS = SLICE_BANKS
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
  input  logic                      ingress1_valid,
  input  logic                      ingress1_first,
  input  logic [PORT_W-1:0]         ingress1_dest,
  input  logic [BEAT_W-1:0]         ingress1_data,
  output logic                      ingress1_credit,
  input  logic                      ingress2_valid,
  input  logic                      ingress2_first,
  input  logic [PORT_W-1:0]         ingress2_dest,
  input  logic [BEAT_W-1:0]         ingress2_data,
  output logic                      ingress2_credit,
  input  logic                      ingress3_valid,
  input  logic                      ingress3_first,
  input  logic [PORT_W-1:0]         ingress3_dest,
  input  logic [BEAT_W-1:0]         ingress3_data,
  output logic                      ingress3_credit,
  input  logic                      ingress4_valid,
  input  logic                      ingress4_first,
  input  logic [PORT_W-1:0]         ingress4_dest,
  input  logic [BEAT_W-1:0]         ingress4_data,
  output logic                      ingress4_credit,
  input  logic                      ingress5_valid,
  input  logic                      ingress5_first,
  input  logic [PORT_W-1:0]         ingress5_dest,
  input  logic [BEAT_W-1:0]         ingress5_data,
  output logic                      ingress5_credit,
  input  logic                      ingress6_valid,
  input  logic                      ingress6_first,
  input  logic [PORT_W-1:0]         ingress6_dest,
  input  logic [BEAT_W-1:0]         ingress6_data,
  output logic                      ingress6_credit,
  input  logic                      ingress7_valid,
  input  logic                      ingress7_first,
  input  logic [PORT_W-1:0]         ingress7_dest,
  input  logic [BEAT_W-1:0]         ingress7_data,
  output logic                      ingress7_credit,

  // EGRESS CELL BUSES
  output logic                      egress0_valid,
  output logic                      egress0_first,
  output logic [BEAT_W-1:0]         egress0_data,
  input  logic                      egress0_credit,
  output logic                      egress1_valid,
  output logic                      egress1_first,
  output logic [BEAT_W-1:0]         egress1_data,
  input  logic                      egress1_credit,
  output logic                      egress2_valid,
  output logic                      egress2_first,
  output logic [BEAT_W-1:0]         egress2_data,
  input  logic                      egress2_credit,
  output logic                      egress3_valid,
  output logic                      egress3_first,
  output logic [BEAT_W-1:0]         egress3_data,
  input  logic                      egress3_credit,
  output logic                      egress4_valid,
  output logic                      egress4_first,
  output logic [BEAT_W-1:0]         egress4_data,
  input  logic                      egress4_credit,
  output logic                      egress5_valid,
  output logic                      egress5_first,
  output logic [BEAT_W-1:0]         egress5_data,
  input  logic                      egress5_credit,
  output logic                      egress6_valid,
  output logic                      egress6_first,
  output logic [BEAT_W-1:0]         egress6_data,
  input  logic                      egress6_credit,
  output logic                      egress7_valid,
  output logic                      egress7_first,
  output logic [BEAT_W-1:0]         egress7_data,
  input  logic                      egress7_credit,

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

  localparam int HELD_W = $clog2(OUTPUT_CAP) + 1;
  localparam int COLUMNS = PORTS / 2;      // u_slice<p> stands in column p mod 4, west to east

  // RESETS
  logic core_rst_sync;
  logic core_rst;
  logic ring_rst;
  logic ring_hold;

  sbuf_reset_sync u_reset_sync (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .core_rst_sync (core_rst_sync),
    .core_rst      (core_rst),
    .ring_rst      (ring_rst),
    .ring_hold     (ring_hold)
  );

  // CYCLE COUNTER
  logic [SLOT_W-1:0] slot;
  logic [1:0]        phase;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      slot <= '0;
      phase <= '0;
    end else begin
      {slot, phase} <= {slot, phase} + (SLOT_W + 2)'(1);
    end
  end

  // SPINE FROM THE PARTITIONS
  logic [PORTS-1:0]                    arrival_valid;
  logic [PORTS-1:0][PORT_W-1:0]        arrival_dest;
  logic [PORTS-1:0][BANKS-1:0]         answer0;
  logic [PORTS-1:0][BANKS-1:0]         answer1;
  logic [PORTS-1:0][BANKS-1:0]         free;
  logic [PORTS-1:0][1:0]               addr_valid;
  logic [PORTS-1:0][ADDR_W-1:0]        addr0;
  logic [PORTS-1:0][ADDR_W-1:0]        addr1;
  logic [PORTS-1:0]                    rreq_valid;
  logic [PORTS-1:0][BANK_W-1:0]        rreq_bank;
  logic [PORTS-1:0][ADDR_W-1:0]        rreq_addr;
  logic [PORTS-1:0][BEAT_W-1:0]        wbus;
  logic [PORTS-1:0][PORTS*BEAT_W-1:0]  lanes;
  logic [PORTS-1:0][BEAT_W-1:0]        lane_in;

  // PAIR AND PICKS IN THE TOP
  logic [1:0]                          query_valid;
  logic [1:0][SLOT_W-1:0]              query_slot;
  logic [1:0][PORT_W-1:0]              query_dest;
  logic [1:0]                          pick_valid;
  logic [1:0][BANK_W-1:0]              pick_bank;
  logic [1:0][SLOT_W-1:0]              pick_slot;
  logic [1:0][PORT_W-1:0]              pick_dest;

  // SPINE TO THE PARTITIONS, ONE COPY PER COLUMN
  logic [COLUMNS-1:0][1:0]              column_query_valid;
  logic [COLUMNS-1:0][1:0][SLOT_W-1:0]  column_query_slot;
  logic [COLUMNS-1:0][1:0]              column_pick_valid;
  logic [COLUMNS-1:0][1:0][BANK_W-1:0]  column_pick_bank;
  logic [COLUMNS-1:0][1:0][PORT_W-1:0]  column_pick_port;
  logic [COLUMNS-1:0][1:0][SLOT_W-1:0]  column_pick_slot;
  logic [COLUMNS-1:0][1:0]              desc_valid;
  logic [COLUMNS-1:0][1:0][PORT_W-1:0]  desc_dest;
  logic [COLUMNS-1:0][1:0][BANK_W-1:0]  desc_bank;
  logic [COLUMNS-1:0][1:0][ADDR_W-1:0]  desc_addr;
  logic [COLUMNS-1:0][1:0][SLOT_W-1:0]  desc_slot;

  // REGISTER RING
  // The ring runs from the top through u_slice0 to u_slice3 in the north row, back west through
  // u_slice7 to u_slice4 in the south row, and into the top again, so every hop is short.
  logic [PORTS:0]                      node_valid;         // into the partition at ring position k at index k, out at k + 1
  logic [PORTS:0]                      node_write;
  logic [PORTS:0]                      node_done;
  logic [PORTS:0][NODE_W+REG_W-1:0]    node_addr;
  logic [PORTS:0][DATA_W-1:0]          node_data;

  // STAMPER
  logic [PORTS*BANKS-1:0]              bank_free;
  logic [5:0]                          free_banks;
  logic [PORTS-1:0][HELD_W-1:0]        held;
  logic [PORTS-1:0][3:0]               cap_drops;
  logic [PORTS-1:0]                    bank_drops;

  sbuf_stamper #(
    .BANKS (BANKS)
  ) u_stamper (
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .phase              (phase),
    .slot               (slot),
    .arrival_valid      (arrival_valid),
    .arrival_dest       (arrival_dest),
    .free               (free),
    .rreq_valid         (rreq_valid),
    .query_valid        (query_valid),
    .query_slot         (query_slot),
    .query_dest         (query_dest),
    .column_query_valid (column_query_valid),
    .column_query_slot  (column_query_slot),
    .bank_free          (bank_free),
    .free_banks         (free_banks),
    .held               (held),
    .cap_drops          (cap_drops),
    .bank_drops         (bank_drops)
  );

  // BANK FILL
  logic [PORTS*BANKS-1:0] preferred;

  sbuf_fill #(
    .BANKS (BANKS)
  ) u_fill (
    .core_clk   (core_clk),
    .core_rst   (core_rst),
    .pick_valid (pick_valid),
    .pick_bank  (pick_bank),
    .rreq_valid (rreq_valid),
    .rreq_bank  (rreq_bank),
    .preferred  (preferred)
  );

  // PLACEMENT UNIT
  logic [1:0] pick_failed;

  sbuf_placer #(
    .BANKS (BANKS)
  ) u_placer (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .phase             (phase),
    .query_valid       (query_valid),
    .query_slot        (query_slot),
    .query_dest        (query_dest),
    .answer0           (answer0),
    .answer1           (answer1),
    .bank_free         (bank_free),
    .preferred         (preferred),
    .pick_valid        (pick_valid),
    .pick_bank         (pick_bank),
    .pick_slot         (pick_slot),
    .pick_dest         (pick_dest),
    .column_pick_valid (column_pick_valid),
    .column_pick_bank  (column_pick_bank),
    .column_pick_port  (column_pick_port),
    .column_pick_slot  (column_pick_slot),
    .pick_failed       (pick_failed)
  );

  // ADDRESS MERGE AND DESCRIPTORS
  sbuf_addr_merge u_addr_merge (
    .core_clk   (core_clk),
    .core_rst   (core_rst),
    .pick_valid (pick_valid),
    .pick_bank  (pick_bank),
    .pick_slot  (pick_slot),
    .pick_dest  (pick_dest),
    .addr_valid (addr_valid),
    .addr0      (addr0),
    .addr1      (addr1),
    .desc_valid (desc_valid),
    .desc_dest  (desc_dest),
    .desc_bank  (desc_bank),
    .desc_addr  (desc_addr),
    .desc_slot  (desc_slot)
  );

  // WRITE BUSES
  // Every write bus is registered once in the top, in one copy for the partitions in the source's
  // half of the spine and one for the other half, so that each copy drives only half the spine.
  logic [PORTS-1:0][BEAT_W-1:0]        wbus_near;
  logic [PORTS-1:0][BEAT_W-1:0]        wbus_far;
  logic [1:0][PORTS*BEAT_W-1:0]        wbus_in;            // as the partitions of each half see them

  always_ff @(posedge core_clk) begin
    wbus_near <= wbus;
    wbus_far <= wbus;
  end

  for (genvar h = 0; h < 2; h++) begin : g_wbus_half
    for (genvar p = 0; p < PORTS; p++) begin : g_source
      if ((p % COLUMNS) / (COLUMNS / 2) == h) begin : g_near
        assign wbus_in[h][p*BEAT_W +: BEAT_W] = wbus_near[p];
      end else begin : g_far
        assign wbus_in[h][p*BEAT_W +: BEAT_W] = wbus_far[p];
      end
    end
  end

  // READ LANES
  sbuf_lane_merge u_lane_merge (
    .core_clk (core_clk),
    .lanes    (lanes),
    .lane_in  (lane_in)
  );

  // REGISTER RING
  logic                     request;
  logic                     access_write;
  logic [NODE_W+REG_W-1:0]  access_addr;
  logic [DATA_W-1:0]        access_data;
  logic                     core_ack;
  logic                     core_busy;
  logic [DATA_W-1:0]        core_result;
  logic                     reg_request;
  logic                     reg_write;
  logic [REG_W-1:0]         reg_addr;
  logic [DATA_W-1:0]        reg_write_data;
  logic                     reg_done;
  logic [DATA_W-1:0]        reg_read_data;

  sbuf_ring_front u_ring_front (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_ready (ring_out_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .request        (request),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_data    (access_data),
    .core_ack       (core_ack),
    .core_busy      (core_busy),
    .core_result    (core_result)
  );

  sbuf_ring_master u_ring_master (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .ring_hold      (ring_hold),
    .request        (request),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_data    (access_data),
    .ack            (core_ack),
    .busy           (core_busy),
    .result         (core_result),
    .node_out_valid (node_valid[0]),
    .node_out_write (node_write[0]),
    .node_out_done  (node_done[0]),
    .node_out_addr  (node_addr[0]),
    .node_out_data  (node_data[0]),
    .node_in_valid  (node_valid[PORTS]),
    .node_in_write  (node_write[PORTS]),
    .node_in_done   (node_done[PORTS]),
    .node_in_addr   (node_addr[PORTS]),
    .node_in_data   (node_data[PORTS]),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_write_data (reg_write_data),
    .reg_done       (reg_done),
    .reg_read_data  (reg_read_data)
  );

  sbuf_top_regs u_top_regs (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_write_data (reg_write_data),
    .reg_done       (reg_done),
    .reg_read_data  (reg_read_data),
    .cap_drops      (cap_drops),
    .bank_drops     (bank_drops),
    .pick_failed    (pick_failed),
    .held           (held),
    .free_banks     (free_banks)
  );

  // PARTITIONS
  sbuf_slice u_slice0 (
    .core_clk            (core_clk),
    .core_rst_sync       (core_rst_sync),
    .ingress_valid       (ingress0_valid),
    .ingress_first       (ingress0_first),
    .ingress_dest        (ingress0_dest),
    .ingress_data        (ingress0_data),
    .ingress_credit      (ingress0_credit),
    .egress_valid        (egress0_valid),
    .egress_first        (egress0_first),
    .egress_data         (egress0_data),
    .egress_credit       (egress0_credit),
    .spine_port          (PORT_W'(0)),
    .spine_query_valid   (column_query_valid[0]),
    .spine_query_slot0   (column_query_slot[0][0]),
    .spine_query_slot1   (column_query_slot[0][1]),
    .spine_pick_valid    (column_pick_valid[0]),
    .spine_pick_bank0    (column_pick_bank[0][0]),
    .spine_pick_bank1    (column_pick_bank[0][1]),
    .spine_pick_port0    (column_pick_port[0][0]),
    .spine_pick_port1    (column_pick_port[0][1]),
    .spine_pick_slot0    (column_pick_slot[0][0]),
    .spine_pick_slot1    (column_pick_slot[0][1]),
    .spine_desc_valid    (desc_valid[0]),
    .spine_desc_dest0    (desc_dest[0][0]),
    .spine_desc_dest1    (desc_dest[0][1]),
    .spine_desc_bank0    (desc_bank[0][0]),
    .spine_desc_bank1    (desc_bank[0][1]),
    .spine_desc_addr0    (desc_addr[0][0]),
    .spine_desc_addr1    (desc_addr[0][1]),
    .spine_desc_slot0    (desc_slot[0][0]),
    .spine_desc_slot1    (desc_slot[0][1]),
    .spine_rreq_in_valid (rreq_valid),
    .spine_rreq_in_bank  (rreq_bank),
    .spine_rreq_in_addr  (rreq_addr),
    .spine_wbus_in       (wbus_in[0]),
    .spine_lane_in       (lane_in[0]),
    .spine_arrival_valid (arrival_valid[0]),
    .spine_arrival_dest  (arrival_dest[0]),
    .spine_answer0       (answer0[0]),
    .spine_answer1       (answer1[0]),
    .spine_free          (free[0]),
    .spine_addr_valid    (addr_valid[0]),
    .spine_addr0         (addr0[0]),
    .spine_addr1         (addr1[0]),
    .spine_rreq_valid    (rreq_valid[0]),
    .spine_rreq_bank     (rreq_bank[0]),
    .spine_rreq_addr     (rreq_addr[0]),
    .spine_wbus          (wbus[0]),
    .spine_lane          (lanes[0]),
    .node_in_valid       (node_valid[0]),
    .node_in_write       (node_write[0]),
    .node_in_done        (node_done[0]),
    .node_in_addr        (node_addr[0]),
    .node_in_data        (node_data[0]),
    .node_out_valid      (node_valid[1]),
    .node_out_write      (node_write[1]),
    .node_out_done       (node_done[1]),
    .node_out_addr       (node_addr[1]),
    .node_out_data       (node_data[1]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out            (scan_out[0*SLICE_CHAINS +: SLICE_CHAINS])
  );

  sbuf_slice u_slice1 (
    .core_clk            (core_clk),
    .core_rst_sync       (core_rst_sync),
    .ingress_valid       (ingress1_valid),
    .ingress_first       (ingress1_first),
    .ingress_dest        (ingress1_dest),
    .ingress_data        (ingress1_data),
    .ingress_credit      (ingress1_credit),
    .egress_valid        (egress1_valid),
    .egress_first        (egress1_first),
    .egress_data         (egress1_data),
    .egress_credit       (egress1_credit),
    .spine_port          (PORT_W'(1)),
    .spine_query_valid   (column_query_valid[1]),
    .spine_query_slot0   (column_query_slot[1][0]),
    .spine_query_slot1   (column_query_slot[1][1]),
    .spine_pick_valid    (column_pick_valid[1]),
    .spine_pick_bank0    (column_pick_bank[1][0]),
    .spine_pick_bank1    (column_pick_bank[1][1]),
    .spine_pick_port0    (column_pick_port[1][0]),
    .spine_pick_port1    (column_pick_port[1][1]),
    .spine_pick_slot0    (column_pick_slot[1][0]),
    .spine_pick_slot1    (column_pick_slot[1][1]),
    .spine_desc_valid    (desc_valid[1]),
    .spine_desc_dest0    (desc_dest[1][0]),
    .spine_desc_dest1    (desc_dest[1][1]),
    .spine_desc_bank0    (desc_bank[1][0]),
    .spine_desc_bank1    (desc_bank[1][1]),
    .spine_desc_addr0    (desc_addr[1][0]),
    .spine_desc_addr1    (desc_addr[1][1]),
    .spine_desc_slot0    (desc_slot[1][0]),
    .spine_desc_slot1    (desc_slot[1][1]),
    .spine_rreq_in_valid (rreq_valid),
    .spine_rreq_in_bank  (rreq_bank),
    .spine_rreq_in_addr  (rreq_addr),
    .spine_wbus_in       (wbus_in[0]),
    .spine_lane_in       (lane_in[1]),
    .spine_arrival_valid (arrival_valid[1]),
    .spine_arrival_dest  (arrival_dest[1]),
    .spine_answer0       (answer0[1]),
    .spine_answer1       (answer1[1]),
    .spine_free          (free[1]),
    .spine_addr_valid    (addr_valid[1]),
    .spine_addr0         (addr0[1]),
    .spine_addr1         (addr1[1]),
    .spine_rreq_valid    (rreq_valid[1]),
    .spine_rreq_bank     (rreq_bank[1]),
    .spine_rreq_addr     (rreq_addr[1]),
    .spine_wbus          (wbus[1]),
    .spine_lane          (lanes[1]),
    .node_in_valid       (node_valid[1]),
    .node_in_write       (node_write[1]),
    .node_in_done        (node_done[1]),
    .node_in_addr        (node_addr[1]),
    .node_in_data        (node_data[1]),
    .node_out_valid      (node_valid[2]),
    .node_out_write      (node_write[2]),
    .node_out_done       (node_done[2]),
    .node_out_addr       (node_addr[2]),
    .node_out_data       (node_data[2]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out            (scan_out[1*SLICE_CHAINS +: SLICE_CHAINS])
  );

  sbuf_slice u_slice2 (
    .core_clk            (core_clk),
    .core_rst_sync       (core_rst_sync),
    .ingress_valid       (ingress2_valid),
    .ingress_first       (ingress2_first),
    .ingress_dest        (ingress2_dest),
    .ingress_data        (ingress2_data),
    .ingress_credit      (ingress2_credit),
    .egress_valid        (egress2_valid),
    .egress_first        (egress2_first),
    .egress_data         (egress2_data),
    .egress_credit       (egress2_credit),
    .spine_port          (PORT_W'(2)),
    .spine_query_valid   (column_query_valid[2]),
    .spine_query_slot0   (column_query_slot[2][0]),
    .spine_query_slot1   (column_query_slot[2][1]),
    .spine_pick_valid    (column_pick_valid[2]),
    .spine_pick_bank0    (column_pick_bank[2][0]),
    .spine_pick_bank1    (column_pick_bank[2][1]),
    .spine_pick_port0    (column_pick_port[2][0]),
    .spine_pick_port1    (column_pick_port[2][1]),
    .spine_pick_slot0    (column_pick_slot[2][0]),
    .spine_pick_slot1    (column_pick_slot[2][1]),
    .spine_desc_valid    (desc_valid[2]),
    .spine_desc_dest0    (desc_dest[2][0]),
    .spine_desc_dest1    (desc_dest[2][1]),
    .spine_desc_bank0    (desc_bank[2][0]),
    .spine_desc_bank1    (desc_bank[2][1]),
    .spine_desc_addr0    (desc_addr[2][0]),
    .spine_desc_addr1    (desc_addr[2][1]),
    .spine_desc_slot0    (desc_slot[2][0]),
    .spine_desc_slot1    (desc_slot[2][1]),
    .spine_rreq_in_valid (rreq_valid),
    .spine_rreq_in_bank  (rreq_bank),
    .spine_rreq_in_addr  (rreq_addr),
    .spine_wbus_in       (wbus_in[1]),
    .spine_lane_in       (lane_in[2]),
    .spine_arrival_valid (arrival_valid[2]),
    .spine_arrival_dest  (arrival_dest[2]),
    .spine_answer0       (answer0[2]),
    .spine_answer1       (answer1[2]),
    .spine_free          (free[2]),
    .spine_addr_valid    (addr_valid[2]),
    .spine_addr0         (addr0[2]),
    .spine_addr1         (addr1[2]),
    .spine_rreq_valid    (rreq_valid[2]),
    .spine_rreq_bank     (rreq_bank[2]),
    .spine_rreq_addr     (rreq_addr[2]),
    .spine_wbus          (wbus[2]),
    .spine_lane          (lanes[2]),
    .node_in_valid       (node_valid[2]),
    .node_in_write       (node_write[2]),
    .node_in_done        (node_done[2]),
    .node_in_addr        (node_addr[2]),
    .node_in_data        (node_data[2]),
    .node_out_valid      (node_valid[3]),
    .node_out_write      (node_write[3]),
    .node_out_done       (node_done[3]),
    .node_out_addr       (node_addr[3]),
    .node_out_data       (node_data[3]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out            (scan_out[2*SLICE_CHAINS +: SLICE_CHAINS])
  );

  sbuf_slice u_slice3 (
    .core_clk            (core_clk),
    .core_rst_sync       (core_rst_sync),
    .ingress_valid       (ingress3_valid),
    .ingress_first       (ingress3_first),
    .ingress_dest        (ingress3_dest),
    .ingress_data        (ingress3_data),
    .ingress_credit      (ingress3_credit),
    .egress_valid        (egress3_valid),
    .egress_first        (egress3_first),
    .egress_data         (egress3_data),
    .egress_credit       (egress3_credit),
    .spine_port          (PORT_W'(3)),
    .spine_query_valid   (column_query_valid[3]),
    .spine_query_slot0   (column_query_slot[3][0]),
    .spine_query_slot1   (column_query_slot[3][1]),
    .spine_pick_valid    (column_pick_valid[3]),
    .spine_pick_bank0    (column_pick_bank[3][0]),
    .spine_pick_bank1    (column_pick_bank[3][1]),
    .spine_pick_port0    (column_pick_port[3][0]),
    .spine_pick_port1    (column_pick_port[3][1]),
    .spine_pick_slot0    (column_pick_slot[3][0]),
    .spine_pick_slot1    (column_pick_slot[3][1]),
    .spine_desc_valid    (desc_valid[3]),
    .spine_desc_dest0    (desc_dest[3][0]),
    .spine_desc_dest1    (desc_dest[3][1]),
    .spine_desc_bank0    (desc_bank[3][0]),
    .spine_desc_bank1    (desc_bank[3][1]),
    .spine_desc_addr0    (desc_addr[3][0]),
    .spine_desc_addr1    (desc_addr[3][1]),
    .spine_desc_slot0    (desc_slot[3][0]),
    .spine_desc_slot1    (desc_slot[3][1]),
    .spine_rreq_in_valid (rreq_valid),
    .spine_rreq_in_bank  (rreq_bank),
    .spine_rreq_in_addr  (rreq_addr),
    .spine_wbus_in       (wbus_in[1]),
    .spine_lane_in       (lane_in[3]),
    .spine_arrival_valid (arrival_valid[3]),
    .spine_arrival_dest  (arrival_dest[3]),
    .spine_answer0       (answer0[3]),
    .spine_answer1       (answer1[3]),
    .spine_free          (free[3]),
    .spine_addr_valid    (addr_valid[3]),
    .spine_addr0         (addr0[3]),
    .spine_addr1         (addr1[3]),
    .spine_rreq_valid    (rreq_valid[3]),
    .spine_rreq_bank     (rreq_bank[3]),
    .spine_rreq_addr     (rreq_addr[3]),
    .spine_wbus          (wbus[3]),
    .spine_lane          (lanes[3]),
    .node_in_valid       (node_valid[3]),
    .node_in_write       (node_write[3]),
    .node_in_done        (node_done[3]),
    .node_in_addr        (node_addr[3]),
    .node_in_data        (node_data[3]),
    .node_out_valid      (node_valid[4]),
    .node_out_write      (node_write[4]),
    .node_out_done       (node_done[4]),
    .node_out_addr       (node_addr[4]),
    .node_out_data       (node_data[4]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out            (scan_out[3*SLICE_CHAINS +: SLICE_CHAINS])
  );

  sbuf_slice u_slice4 (
    .core_clk            (core_clk),
    .core_rst_sync       (core_rst_sync),
    .ingress_valid       (ingress4_valid),
    .ingress_first       (ingress4_first),
    .ingress_dest        (ingress4_dest),
    .ingress_data        (ingress4_data),
    .ingress_credit      (ingress4_credit),
    .egress_valid        (egress4_valid),
    .egress_first        (egress4_first),
    .egress_data         (egress4_data),
    .egress_credit       (egress4_credit),
    .spine_port          (PORT_W'(4)),
    .spine_query_valid   (column_query_valid[0]),
    .spine_query_slot0   (column_query_slot[0][0]),
    .spine_query_slot1   (column_query_slot[0][1]),
    .spine_pick_valid    (column_pick_valid[0]),
    .spine_pick_bank0    (column_pick_bank[0][0]),
    .spine_pick_bank1    (column_pick_bank[0][1]),
    .spine_pick_port0    (column_pick_port[0][0]),
    .spine_pick_port1    (column_pick_port[0][1]),
    .spine_pick_slot0    (column_pick_slot[0][0]),
    .spine_pick_slot1    (column_pick_slot[0][1]),
    .spine_desc_valid    (desc_valid[0]),
    .spine_desc_dest0    (desc_dest[0][0]),
    .spine_desc_dest1    (desc_dest[0][1]),
    .spine_desc_bank0    (desc_bank[0][0]),
    .spine_desc_bank1    (desc_bank[0][1]),
    .spine_desc_addr0    (desc_addr[0][0]),
    .spine_desc_addr1    (desc_addr[0][1]),
    .spine_desc_slot0    (desc_slot[0][0]),
    .spine_desc_slot1    (desc_slot[0][1]),
    .spine_rreq_in_valid (rreq_valid),
    .spine_rreq_in_bank  (rreq_bank),
    .spine_rreq_in_addr  (rreq_addr),
    .spine_wbus_in       (wbus_in[0]),
    .spine_lane_in       (lane_in[4]),
    .spine_arrival_valid (arrival_valid[4]),
    .spine_arrival_dest  (arrival_dest[4]),
    .spine_answer0       (answer0[4]),
    .spine_answer1       (answer1[4]),
    .spine_free          (free[4]),
    .spine_addr_valid    (addr_valid[4]),
    .spine_addr0         (addr0[4]),
    .spine_addr1         (addr1[4]),
    .spine_rreq_valid    (rreq_valid[4]),
    .spine_rreq_bank     (rreq_bank[4]),
    .spine_rreq_addr     (rreq_addr[4]),
    .spine_wbus          (wbus[4]),
    .spine_lane          (lanes[4]),
    .node_in_valid       (node_valid[7]),
    .node_in_write       (node_write[7]),
    .node_in_done        (node_done[7]),
    .node_in_addr        (node_addr[7]),
    .node_in_data        (node_data[7]),
    .node_out_valid      (node_valid[8]),
    .node_out_write      (node_write[8]),
    .node_out_done       (node_done[8]),
    .node_out_addr       (node_addr[8]),
    .node_out_data       (node_data[8]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[4*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out            (scan_out[4*SLICE_CHAINS +: SLICE_CHAINS])
  );

  sbuf_slice u_slice5 (
    .core_clk            (core_clk),
    .core_rst_sync       (core_rst_sync),
    .ingress_valid       (ingress5_valid),
    .ingress_first       (ingress5_first),
    .ingress_dest        (ingress5_dest),
    .ingress_data        (ingress5_data),
    .ingress_credit      (ingress5_credit),
    .egress_valid        (egress5_valid),
    .egress_first        (egress5_first),
    .egress_data         (egress5_data),
    .egress_credit       (egress5_credit),
    .spine_port          (PORT_W'(5)),
    .spine_query_valid   (column_query_valid[1]),
    .spine_query_slot0   (column_query_slot[1][0]),
    .spine_query_slot1   (column_query_slot[1][1]),
    .spine_pick_valid    (column_pick_valid[1]),
    .spine_pick_bank0    (column_pick_bank[1][0]),
    .spine_pick_bank1    (column_pick_bank[1][1]),
    .spine_pick_port0    (column_pick_port[1][0]),
    .spine_pick_port1    (column_pick_port[1][1]),
    .spine_pick_slot0    (column_pick_slot[1][0]),
    .spine_pick_slot1    (column_pick_slot[1][1]),
    .spine_desc_valid    (desc_valid[1]),
    .spine_desc_dest0    (desc_dest[1][0]),
    .spine_desc_dest1    (desc_dest[1][1]),
    .spine_desc_bank0    (desc_bank[1][0]),
    .spine_desc_bank1    (desc_bank[1][1]),
    .spine_desc_addr0    (desc_addr[1][0]),
    .spine_desc_addr1    (desc_addr[1][1]),
    .spine_desc_slot0    (desc_slot[1][0]),
    .spine_desc_slot1    (desc_slot[1][1]),
    .spine_rreq_in_valid (rreq_valid),
    .spine_rreq_in_bank  (rreq_bank),
    .spine_rreq_in_addr  (rreq_addr),
    .spine_wbus_in       (wbus_in[0]),
    .spine_lane_in       (lane_in[5]),
    .spine_arrival_valid (arrival_valid[5]),
    .spine_arrival_dest  (arrival_dest[5]),
    .spine_answer0       (answer0[5]),
    .spine_answer1       (answer1[5]),
    .spine_free          (free[5]),
    .spine_addr_valid    (addr_valid[5]),
    .spine_addr0         (addr0[5]),
    .spine_addr1         (addr1[5]),
    .spine_rreq_valid    (rreq_valid[5]),
    .spine_rreq_bank     (rreq_bank[5]),
    .spine_rreq_addr     (rreq_addr[5]),
    .spine_wbus          (wbus[5]),
    .spine_lane          (lanes[5]),
    .node_in_valid       (node_valid[6]),
    .node_in_write       (node_write[6]),
    .node_in_done        (node_done[6]),
    .node_in_addr        (node_addr[6]),
    .node_in_data        (node_data[6]),
    .node_out_valid      (node_valid[7]),
    .node_out_write      (node_write[7]),
    .node_out_done       (node_done[7]),
    .node_out_addr       (node_addr[7]),
    .node_out_data       (node_data[7]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[5*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out            (scan_out[5*SLICE_CHAINS +: SLICE_CHAINS])
  );

  sbuf_slice u_slice6 (
    .core_clk            (core_clk),
    .core_rst_sync       (core_rst_sync),
    .ingress_valid       (ingress6_valid),
    .ingress_first       (ingress6_first),
    .ingress_dest        (ingress6_dest),
    .ingress_data        (ingress6_data),
    .ingress_credit      (ingress6_credit),
    .egress_valid        (egress6_valid),
    .egress_first        (egress6_first),
    .egress_data         (egress6_data),
    .egress_credit       (egress6_credit),
    .spine_port          (PORT_W'(6)),
    .spine_query_valid   (column_query_valid[2]),
    .spine_query_slot0   (column_query_slot[2][0]),
    .spine_query_slot1   (column_query_slot[2][1]),
    .spine_pick_valid    (column_pick_valid[2]),
    .spine_pick_bank0    (column_pick_bank[2][0]),
    .spine_pick_bank1    (column_pick_bank[2][1]),
    .spine_pick_port0    (column_pick_port[2][0]),
    .spine_pick_port1    (column_pick_port[2][1]),
    .spine_pick_slot0    (column_pick_slot[2][0]),
    .spine_pick_slot1    (column_pick_slot[2][1]),
    .spine_desc_valid    (desc_valid[2]),
    .spine_desc_dest0    (desc_dest[2][0]),
    .spine_desc_dest1    (desc_dest[2][1]),
    .spine_desc_bank0    (desc_bank[2][0]),
    .spine_desc_bank1    (desc_bank[2][1]),
    .spine_desc_addr0    (desc_addr[2][0]),
    .spine_desc_addr1    (desc_addr[2][1]),
    .spine_desc_slot0    (desc_slot[2][0]),
    .spine_desc_slot1    (desc_slot[2][1]),
    .spine_rreq_in_valid (rreq_valid),
    .spine_rreq_in_bank  (rreq_bank),
    .spine_rreq_in_addr  (rreq_addr),
    .spine_wbus_in       (wbus_in[1]),
    .spine_lane_in       (lane_in[6]),
    .spine_arrival_valid (arrival_valid[6]),
    .spine_arrival_dest  (arrival_dest[6]),
    .spine_answer0       (answer0[6]),
    .spine_answer1       (answer1[6]),
    .spine_free          (free[6]),
    .spine_addr_valid    (addr_valid[6]),
    .spine_addr0         (addr0[6]),
    .spine_addr1         (addr1[6]),
    .spine_rreq_valid    (rreq_valid[6]),
    .spine_rreq_bank     (rreq_bank[6]),
    .spine_rreq_addr     (rreq_addr[6]),
    .spine_wbus          (wbus[6]),
    .spine_lane          (lanes[6]),
    .node_in_valid       (node_valid[5]),
    .node_in_write       (node_write[5]),
    .node_in_done        (node_done[5]),
    .node_in_addr        (node_addr[5]),
    .node_in_data        (node_data[5]),
    .node_out_valid      (node_valid[6]),
    .node_out_write      (node_write[6]),
    .node_out_done       (node_done[6]),
    .node_out_addr       (node_addr[6]),
    .node_out_data       (node_data[6]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[6*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out            (scan_out[6*SLICE_CHAINS +: SLICE_CHAINS])
  );

  sbuf_slice u_slice7 (
    .core_clk            (core_clk),
    .core_rst_sync       (core_rst_sync),
    .ingress_valid       (ingress7_valid),
    .ingress_first       (ingress7_first),
    .ingress_dest        (ingress7_dest),
    .ingress_data        (ingress7_data),
    .ingress_credit      (ingress7_credit),
    .egress_valid        (egress7_valid),
    .egress_first        (egress7_first),
    .egress_data         (egress7_data),
    .egress_credit       (egress7_credit),
    .spine_port          (PORT_W'(7)),
    .spine_query_valid   (column_query_valid[3]),
    .spine_query_slot0   (column_query_slot[3][0]),
    .spine_query_slot1   (column_query_slot[3][1]),
    .spine_pick_valid    (column_pick_valid[3]),
    .spine_pick_bank0    (column_pick_bank[3][0]),
    .spine_pick_bank1    (column_pick_bank[3][1]),
    .spine_pick_port0    (column_pick_port[3][0]),
    .spine_pick_port1    (column_pick_port[3][1]),
    .spine_pick_slot0    (column_pick_slot[3][0]),
    .spine_pick_slot1    (column_pick_slot[3][1]),
    .spine_desc_valid    (desc_valid[3]),
    .spine_desc_dest0    (desc_dest[3][0]),
    .spine_desc_dest1    (desc_dest[3][1]),
    .spine_desc_bank0    (desc_bank[3][0]),
    .spine_desc_bank1    (desc_bank[3][1]),
    .spine_desc_addr0    (desc_addr[3][0]),
    .spine_desc_addr1    (desc_addr[3][1]),
    .spine_desc_slot0    (desc_slot[3][0]),
    .spine_desc_slot1    (desc_slot[3][1]),
    .spine_rreq_in_valid (rreq_valid),
    .spine_rreq_in_bank  (rreq_bank),
    .spine_rreq_in_addr  (rreq_addr),
    .spine_wbus_in       (wbus_in[1]),
    .spine_lane_in       (lane_in[7]),
    .spine_arrival_valid (arrival_valid[7]),
    .spine_arrival_dest  (arrival_dest[7]),
    .spine_answer0       (answer0[7]),
    .spine_answer1       (answer1[7]),
    .spine_free          (free[7]),
    .spine_addr_valid    (addr_valid[7]),
    .spine_addr0         (addr0[7]),
    .spine_addr1         (addr1[7]),
    .spine_rreq_valid    (rreq_valid[7]),
    .spine_rreq_bank     (rreq_bank[7]),
    .spine_rreq_addr     (rreq_addr[7]),
    .spine_wbus          (wbus[7]),
    .spine_lane          (lanes[7]),
    .node_in_valid       (node_valid[4]),
    .node_in_write       (node_write[4]),
    .node_in_done        (node_done[4]),
    .node_in_addr        (node_addr[4]),
    .node_in_data        (node_data[4]),
    .node_out_valid      (node_valid[5]),
    .node_out_write      (node_write[5]),
    .node_out_done       (node_done[5]),
    .node_out_addr       (node_addr[5]),
    .node_out_data       (node_data[5]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[7*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out            (scan_out[7*SLICE_CHAINS +: SLICE_CHAINS])
  );

  // TOP SCAN CHAINS
  // The chains through the top's own registers are stitched in the layout.
  assign scan_out[TOP_CHAINS-1:PORTS*SLICE_CHAINS] = '0;

endmodule
