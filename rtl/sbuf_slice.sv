// One port slice: ingress staging, payload banks, reservation agent, descriptor queue and egress.
module sbuf_slice
  import sbuf_pkg::*;
#(
  parameter int BANKS = SLICE_BANKS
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

  localparam int COUNT_W = $clog2(CELLS_PER_BANK + 1);
  localparam int ENTRY_W = SLOT_W + BANK_W + ADDR_W;
  localparam int DEPTH_W = $clog2(OUTPUT_CAP + 1);

  // RESET AND TIME BASE
  logic                                rst;
  logic [1:0]                          phase;
  logic [SLOT_W-1:0]                   slot;

  // PORT NUMBER
  logic [PORT_W-1:0]                   port;
  logic [BANKS-1:0][BANK_W-1:0]        bank_id;

  // PICK REGISTER
  logic [1:0]                          pick_valid;
  logic [1:0][BANK_W-1:0]              pick_bank;
  logic [1:0][PORT_W-1:0]              pick_port;
  logic [1:0][SLOT_W-1:0]              pick_slot;
  logic [BANKS-1:0][1:0]               pick_hit;        // pick j names local bank b
  logic [1:0]                          book_valid;
  logic [1:0][1:0]                     book_bank;
  logic [1:0][ADDR_W-1:0]              book_addr;

  // BANKS
  logic [PORTS*BEAT_W-1:0]             wbus;
  logic [BANKS-1:0][ADDR_W-1:0]        pop_addr;
  logic [BANKS-1:0][COUNT_W-1:0]       free_count;
  logic [BANKS-1:0]                    read;
  logic [BANKS-1:0][ADDR_W-1:0]        read_addr;
  logic [BANKS-1:0][BEAT_W-1:0]        read_data;

  // OUTPUT PATH
  logic                                fetch;
  logic                                fetched;
  logic [ENTRY_W-1:0]                  fetched_entry;
  logic                                consume;
  logic [DEPTH_W-1:0]                  depth;

  // STATUS
  logic                                cell_received;
  logic                                cell_sent;
  logic                                cell_dropped;
  logic [3:0]                          credits;

  // RESET AND TIME BASE
  // Cycle 0 is the first cycle after the reset register falls, phase 0 of slot 0.
  always_ff @(posedge core_clk) begin
    rst <= core_rst_sync;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      {slot, phase} <= '0;
    end else begin
      {slot, phase} <= {slot, phase} + 1'b1;
    end
  end

  // PORT NUMBER
  always_ff @(posedge core_clk) begin
    port <= spine_port;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_id
    always_ff @(posedge core_clk) begin
      bank_id[b] <= BANK_W'(port * BANKS + b);
    end
  end

  // PICK REGISTER
  always_ff @(posedge core_clk) begin
    if (rst) begin
      pick_valid <= '0;
    end else begin
      pick_valid <= spine_pick_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    pick_bank[0] <= spine_pick_bank0;
    pick_bank[1] <= spine_pick_bank1;
    pick_port[0] <= spine_pick_port0;
    pick_port[1] <= spine_pick_port1;
    pick_slot[0] <= spine_pick_slot0;
    pick_slot[1] <= spine_pick_slot1;
  end

  // PICK DECODE
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      book_bank[j] = '0;
      book_addr[j] = '0;
      for (int b = 0; b < BANKS; b++) begin
        pick_hit[b][j] = pick_valid[j] && pick_bank[j] == bank_id[b];
        book_bank[j] = book_bank[j] | (pick_hit[b][j] ? 2'(b) : 2'd0);
        book_addr[j] = book_addr[j] | (pick_hit[b][j] ? pop_addr[b] : '0);
      end
      book_valid[j] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        book_valid[j] = book_valid[j] | pick_hit[b][j];
      end
    end
  end

  // ADDRESS REGISTER
  // The two picks of one cycle never name the same bank, so each address comes from one bank.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      spine_addr_valid <= '0;
    end else begin
      spine_addr_valid <= book_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    spine_addr0 <= book_addr[0];
    spine_addr1 <= book_addr[1];
  end

  // WRITE BUS REGISTER
  always_ff @(posedge core_clk) begin
    wbus <= spine_wbus_in;
  end

  // PAYLOAD BANKS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sbuf_bank u_bank (
      .clk        (core_clk),
      .rst        (rst),
      .phase      (phase),
      .pick       (|pick_hit[b]),
      .pick_port  (pick_hit[b][0] ? pick_port[0] : pick_port[1]),
      .pop_addr   (pop_addr[b]),
      .free_count (free_count[b]),
      .wbus       (wbus),
      .read       (read[b]),
      .read_addr  (read_addr[b]),
      .read_data  (read_data[b])
    );
  end

  // FREE REPORT
  always_ff @(posedge core_clk) begin
    if (rst) begin
      spine_free <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        spine_free[b] <= free_count[b] >= COUNT_W'(FREE_THRESHOLD);
      end
    end
  end

  // READ REQUESTS AND LANES
  sbuf_lane_steer #(
    .BANKS (BANKS)
  ) u_lane_steer (
    .clk           (core_clk),
    .rst           (rst),
    .phase         (phase),
    .bank_id       (bank_id),
    .rreq_valid_in (spine_rreq_in_valid),
    .rreq_bank_in  (spine_rreq_in_bank),
    .rreq_addr_in  (spine_rreq_in_addr),
    .read          (read),
    .read_addr     (read_addr),
    .read_data     (read_data),
    .spine_lane    (spine_lane)
  );

  // RESERVATION AGENT
  sbuf_resv #(
    .BANKS (BANKS)
  ) u_resv (
    .clk            (core_clk),
    .rst            (rst),
    .phase          (phase),
    .slot           (slot),
    .query_valid_in (spine_query_valid),
    .query_slot0_in (spine_query_slot0),
    .query_slot1_in (spine_query_slot1),
    .spine_answer0  (spine_answer0),
    .spine_answer1  (spine_answer1),
    .book_valid     (book_valid),
    .book_bank      (book_bank),
    .book_slot      (pick_slot)
  );

  // INGRESS
  sbuf_ingress u_ingress (
    .clk                 (core_clk),
    .rst                 (rst),
    .phase               (phase),
    .batch               (slot[1:0]),
    .ingress_valid       (ingress_valid),
    .ingress_first       (ingress_first),
    .ingress_dest        (ingress_dest),
    .ingress_data        (ingress_data),
    .ingress_credit      (ingress_credit),
    .spine_arrival_valid (spine_arrival_valid),
    .spine_arrival_dest  (spine_arrival_dest),
    .spine_wbus          (spine_wbus),
    .cell_received       (cell_received)
  );

  // DESCRIPTOR QUEUE
  sbuf_descq u_descq (
    .clk           (core_clk),
    .rst           (rst),
    .port          (port),
    .desc_valid_in (spine_desc_valid),
    .desc_dest0_in (spine_desc_dest0),
    .desc_dest1_in (spine_desc_dest1),
    .desc_bank0_in (spine_desc_bank0),
    .desc_bank1_in (spine_desc_bank1),
    .desc_addr0_in (spine_desc_addr0),
    .desc_addr1_in (spine_desc_addr1),
    .desc_slot0_in (spine_desc_slot0),
    .desc_slot1_in (spine_desc_slot1),
    .fetch         (fetch),
    .fetched       (fetched),
    .fetched_entry (fetched_entry),
    .consume       (consume),
    .depth         (depth)
  );

  // EGRESS
  sbuf_egress u_egress (
    .clk              (core_clk),
    .rst              (rst),
    .phase            (phase),
    .slot             (slot),
    .fetch            (fetch),
    .fetched          (fetched),
    .fetched_entry    (fetched_entry),
    .consume          (consume),
    .spine_rreq_valid (spine_rreq_valid),
    .spine_rreq_bank  (spine_rreq_bank),
    .spine_rreq_addr  (spine_rreq_addr),
    .spine_lane_in    (spine_lane_in),
    .egress_valid     (egress_valid),
    .egress_first     (egress_first),
    .egress_data      (egress_data),
    .egress_credit    (egress_credit),
    .cell_sent        (cell_sent),
    .cell_dropped     (cell_dropped),
    .credits          (credits)
  );

  // REGISTER RING
  sbuf_node #(
    .BANKS (BANKS)
  ) u_node (
    .clk            (core_clk),
    .rst            (rst),
    .port           (port),
    .node_in_valid  (node_in_valid),
    .node_in_write  (node_in_write),
    .node_in_done   (node_in_done),
    .node_in_addr   (node_in_addr),
    .node_in_data   (node_in_data),
    .node_out_valid (node_out_valid),
    .node_out_write (node_out_write),
    .node_out_done  (node_out_done),
    .node_out_addr  (node_out_addr),
    .node_out_data  (node_out_data),
    .cell_received  (cell_received),
    .cell_sent      (cell_sent),
    .cell_dropped   (cell_dropped),
    .free_count     (free_count),
    .depth          (depth),
    .credits        (credits)
  );

  // SCAN
  // The chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
