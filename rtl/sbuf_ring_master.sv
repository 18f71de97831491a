// Register ring master on core_clk: performs each access on the top's registers or round the ring.
module sbuf_ring_master
  import sbuf_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst,
  input  logic                      ring_hold,         // ring reset seen during the core reset

  // HANDSHAKE WITH THE FRONT END
  input  logic                      request,
  input  logic                      access_write,
  input  logic [NODE_W+REG_W-1:0]   access_addr,
  input  logic [DATA_W-1:0]         access_data,
  output logic                      ack,
  output logic                      busy,
  output logic [DATA_W-1:0]         result,

  // RING, OUT TO THE FIRST PARTITION AND BACK FROM THE LAST
  output logic                      node_out_valid,
  output logic                      node_out_write,
  output logic                      node_out_done,
  output logic [NODE_W+REG_W-1:0]   node_out_addr,
  output logic [DATA_W-1:0]         node_out_data,
  input  logic                      node_in_valid,
  input  logic                      node_in_write,
  input  logic                      node_in_done,
  input  logic [NODE_W+REG_W-1:0]   node_in_addr,
  input  logic [DATA_W-1:0]         node_in_data,

  // TOP REGISTERS
  output logic                      reg_request,
  output logic                      reg_write,
  output logic [REG_W-1:0]          reg_addr,
  output logic [DATA_W-1:0]         reg_write_data,
  input  logic                      reg_done,
  input  logic [DATA_W-1:0]         reg_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    ROUND,
    LOCAL,
    DONE
  } state_t;

  state_t state;

  // SYNCHRONIZER
  logic request_sync;
  logic request_seen;

  sbuf_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_sync)
  );

  assign request_seen = request_sync && !ring_hold;

  // ACCESS REGISTER
  // The front end holds the access stable while its request is high, so it is taken in as a
  // whole once the synchronized request is seen.
  logic                     write;
  logic [NODE_W+REG_W-1:0]  addr;
  logic [DATA_W-1:0]        data;
  logic                     local_access;

  always_ff @(posedge core_clk) begin
    if (state == IDLE && request_seen) begin
      write <= access_write;
      addr <= access_addr;
      data <= access_data;
    end
  end

  assign local_access = addr[NODE_W+REG_W-1:REG_W] == NODE_W'(TOP_NODE);

  // RING RETURN REGISTER
  logic                     return_valid;
  logic                     return_write;
  logic                     return_done;
  logic [NODE_W+REG_W-1:0]  return_addr;
  logic [DATA_W-1:0]        return_data;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= node_in_valid;
    end
    return_write <= node_in_write;
    return_done <= node_in_done;
    return_addr <= node_in_addr;
    return_data <= node_in_data;
  end

  // ACCESS SEQUENCE
  // An access that a core reset cut short starts again once the reset ends, because the front
  // end still holds its request. A write or an access to no node returns 0.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      state <= IDLE;
      ack <= 1'b0;
      node_out_valid <= 1'b0;
    end else begin
      node_out_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (request_seen) begin
            state <= START;
          end
        end
        START: begin
          if (local_access) begin
            state <= LOCAL;
          end else begin
            state <= ROUND;
            node_out_valid <= 1'b1;
          end
        end
        ROUND: begin
          if (return_valid) begin
            state <= DONE;
            ack <= 1'b1;
          end
        end
        LOCAL: begin
          if (reg_done) begin
            state <= DONE;
            ack <= 1'b1;
          end
        end
        DONE: begin
          if (!request_sync) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == LOCAL && reg_done) begin
      result <= write ? '0 : reg_read_data;
    end else if (state == ROUND && return_valid) begin
      result <= (write || !return_done) ? '0 : return_data;
    end
  end

  // BUSY FLAG
  // Busy covers the core reset, the hold after it and a request still seen after them, so the
  // front end never sees a gap between an access that a reset interrupted and its restart.
  always_ff @(posedge core_clk) begin
    busy <= core_rst || ring_hold || request_sync || state != IDLE;
  end

  // RING OUT REGISTER
  assign node_out_write = write;
  assign node_out_done = 1'b0;
  assign node_out_addr = addr;
  assign node_out_data = data;

  // TOP REGISTER ACCESS
  // The top's registers answer two cycles after the request, through their access and read data
  // registers.
  assign reg_request = state == START && local_access;
  assign reg_write = write;
  assign reg_addr = addr[REG_W-1:0];
  assign reg_write_data = data;

  // ASSERTIONS
`ifndef SYNTHESIS
  // Gate-level runs start every flip-flop at random, so the checks arm only after six clock edges with the reset high.
  logic [2:0] reset_edges;
  logic       armed;

  initial begin
    reset_edges = '0;
  end

  always @(posedge core_clk) begin
    if (!armed) begin
      reset_edges <= core_rst === 1'b1 ? reset_edges + 3'd1 : 3'd0;
    end
  end

  assign armed = reset_edges == 3'd6;

  ring_return_expected: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !armed)
    return_valid |-> state == ROUND);

  local_answer_expected: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !armed)
    reg_done |-> state == LOCAL);

  ring_return_intact: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !armed)
    return_valid |-> return_write == write && return_addr == addr);
`endif

endmodule
