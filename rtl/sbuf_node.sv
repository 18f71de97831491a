// Register ring node of the partition and its status registers.
module sbuf_node
  import sbuf_pkg::*;
#(
  parameter int BANKS = 4
) (
  input  logic                                          clk,
  input  logic                                          rst,
  input  logic [PORT_W-1:0]                             port,

  // RING IN
  input  logic                                          node_in_valid,
  input  logic                                          node_in_write,
  input  logic                                          node_in_done,
  input  logic [NODE_W+REG_W-1:0]                       node_in_addr,
  input  logic [DATA_W-1:0]                             node_in_data,

  // RING OUT
  output logic                                          node_out_valid,
  output logic                                          node_out_write,
  output logic                                          node_out_done,
  output logic [NODE_W+REG_W-1:0]                       node_out_addr,
  output logic [DATA_W-1:0]                             node_out_data,

  // STATUS
  input  logic                                          cell_received,
  input  logic                                          cell_sent,
  input  logic                                          cell_dropped,
  input  logic [BANKS-1:0][$clog2(CELLS_PER_BANK+1)-1:0] free_count,
  input  logic [$clog2(OUTPUT_CAP+1)-1:0]               depth,
  input  logic [3:0]                                    credits
);

  localparam logic [DATA_W-1:0] IDENTITY = 32'h5B0F_0000;

  // REGISTER MAP
  localparam logic [REG_W-1:0] REG_IDENTITY = 10'h000;
  localparam logic [REG_W-1:0] REG_RECEIVED = 10'h001;
  localparam logic [REG_W-1:0] REG_SENT = 10'h002;
  localparam logic [REG_W-1:0] REG_DROPPED = 10'h003;
  localparam logic [REG_W-1:0] REG_FREE = 10'h004;
  localparam logic [REG_W-1:0] REG_DEPTH = 10'h005;
  localparam logic [REG_W-1:0] REG_CREDITS = 10'h006;
  localparam logic [REG_W-1:0] REG_SCRATCH = 10'h007;

  logic                received_event;
  logic                sent_event;
  logic                dropped_event;
  logic [DATA_W-1:0]   received;
  logic [DATA_W-1:0]   sent;
  logic [DATA_W-1:0]   dropped;
  logic [DATA_W-1:0]   scratch;
  logic [DATA_W-1:0]   free_word;
  logic                access;
  logic [REG_W-1:0]    index;
  logic [DATA_W-1:0]   read_value;

  // COUNTERS
  // The events are registered first so that each 32-bit increment has the whole cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      received_event <= 1'b0;
      sent_event <= 1'b0;
      dropped_event <= 1'b0;
      received <= '0;
      sent <= '0;
      dropped <= '0;
    end else begin
      received_event <= cell_received;
      sent_event <= cell_sent;
      dropped_event <= cell_dropped;
      received <= received + DATA_W'(received_event);
      sent <= sent + DATA_W'(sent_event);
      dropped <= dropped + DATA_W'(dropped_event);
    end
  end

  // REGISTER READ
  always_comb begin
    free_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      free_word[8*b +: 8] = 8'(free_count[b]);
    end
  end

  assign access = node_in_valid && !node_in_done && node_in_addr[NODE_W+REG_W-1:REG_W] == NODE_W'(port);
  assign index = node_in_addr[REG_W-1:0];

  always_comb begin
    unique case (index)
      REG_IDENTITY: read_value = IDENTITY | DATA_W'(port);
      REG_RECEIVED: read_value = received;
      REG_SENT: read_value = sent;
      REG_DROPPED: read_value = dropped;
      REG_FREE: read_value = free_word;
      REG_DEPTH: read_value = DATA_W'(depth);
      REG_CREDITS: read_value = DATA_W'(credits);
      REG_SCRATCH: read_value = scratch;
      default: read_value = '0;
    endcase
  end

  // SCRATCH
  always_ff @(posedge clk) begin
    if (rst) begin
      scratch <= '0;
    end else if (access && node_in_write && index == REG_SCRATCH) begin
      scratch <= node_in_data;
    end
  end

  // RING NODE
  // A write returns 0 in the data field.
  always_ff @(posedge clk) begin
    if (rst) begin
      node_out_valid <= 1'b0;
      node_out_write <= 1'b0;
      node_out_done <= 1'b0;
    end else begin
      node_out_valid <= node_in_valid;
      node_out_write <= node_in_write;
      node_out_done <= node_in_done || access;
    end
  end

  always_ff @(posedge clk) begin
    node_out_addr <= node_in_addr;
    if (access) begin
      node_out_data <= node_in_write ? '0 : read_value;
    end else begin
      node_out_data <= node_in_data;
    end
  end

endmodule
