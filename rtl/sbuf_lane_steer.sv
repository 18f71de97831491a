// Read-request decode for the local banks and steering of their beats onto the read lanes.
module sbuf_lane_steer
  import sbuf_pkg::*;
#(
  parameter int BANKS = 4
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic [1:0]                     phase,
  input  logic [BANKS-1:0][BANK_W-1:0]   bank_id,

  // READ REQUESTS FROM THE SPINE
  input  logic [PORTS-1:0]               rreq_valid_in,
  input  logic [PORTS*BANK_W-1:0]        rreq_bank_in,
  input  logic [PORTS*ADDR_W-1:0]        rreq_addr_in,

  // LOCAL BANKS
  output logic [BANKS-1:0]               read,
  output logic [BANKS-1:0][ADDR_W-1:0]   read_addr,
  input  logic [BANKS-1:0][BEAT_W-1:0]   read_data,

  // READ LANES TO THE SPINE
  output logic [PORTS*BEAT_W-1:0]        spine_lane
);

  // REQUEST REGISTER
  logic [PORTS-1:0]               request_valid;
  logic [PORTS-1:0][BANK_W-1:0]   request_bank;
  logic [PORTS-1:0][ADDR_W-1:0]   request_addr;

  // DECODE
  logic [BANKS-1:0][PORTS-1:0]    names;         // request o names local bank b
  logic [BANKS-1:0][PORT_W-1:0]   read_port;

  // STEERING
  logic [BANKS-1:0]               hold_valid;    // request of this slot
  logic [BANKS-1:0][PORT_W-1:0]   hold_port;
  logic [BANKS-1:0]               steer_valid;   // beats leaving the macros
  logic [BANKS-1:0][PORT_W-1:0]   steer_port;
  logic [PORTS*BEAT_W-1:0]        lane_next;

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= '0;
    end else begin
      request_valid <= rreq_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    request_bank <= rreq_bank_in;
    request_addr <= rreq_addr_in;
  end

  // DECODE
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_addr[b] = '0;
      read_port[b] = '0;
      for (int o = 0; o < PORTS; o++) begin
        names[b][o] = request_valid[o] && request_bank[o] == bank_id[b];
        read_addr[b] = read_addr[b] | (names[b][o] ? request_addr[o] : '0);
        read_port[b] = read_port[b] | (names[b][o] ? PORT_W'(o) : '0);
      end
      read[b] = |names[b];
    end
  end

  // STEERING STATE
  // Beats leave the macros in phases 2, 3, 0 and 1, so the lane of a read is kept from
  // phase 1 on, while the next request of the bank may already be in decode.
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= '0;
      steer_valid <= '0;
    end else begin
      if (phase == 2'd0) begin
        hold_valid <= read;
      end
      if (phase == 2'd1) begin
        steer_valid <= hold_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      hold_port <= read_port;
    end
    if (phase == 2'd1) begin
      steer_port <= hold_port;
    end
  end

  // READ LANES
  always_comb begin
    lane_next = '0;
    for (int o = 0; o < PORTS; o++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (steer_valid[b] && steer_port[b] == PORT_W'(o)) begin
          lane_next[o*BEAT_W +: BEAT_W] = lane_next[o*BEAT_W +: BEAT_W] | read_data[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    spine_lane <= lane_next;
  end

  // CHECKS
`ifndef SYNTHESIS
  // Gate-level runs start every flip-flop at random, so the checks arm only after six clock edges with the reset high.
  logic [2:0] reset_edges;
  logic       armed;

  initial begin
    reset_edges = '0;
  end

  always @(posedge clk) begin
    if (!armed) begin
      reset_edges <= rst === 1'b1 ? reset_edges + 3'd1 : 3'd0;
    end
  end

  assign armed = reset_edges == 3'd6;

  request_in_phase_0: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) request_valid != '0 |-> phase == 2'd0);

  for (genvar b = 0; b < BANKS; b++) begin : g_check
    one_read_per_slot: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) $onehot0(names[b]));
  end
`endif

endmodule
