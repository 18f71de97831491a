// Register ring front end on ring_clk: takes one access at a time and hands it to the core side.
module sbuf_ring_front
  import sbuf_pkg::*;
(
  input  logic                      ring_clk,
  input  logic                      ring_rst,

  // RING PORTS
  input  logic                      ring_in_valid,
  input  logic                      ring_in_write,
  input  logic [NODE_W+REG_W-1:0]   ring_in_addr,
  input  logic [DATA_W-1:0]         ring_in_data,
  output logic                      ring_out_ready,
  output logic                      ring_out_valid,
  output logic [DATA_W-1:0]         ring_out_data,

  // HANDSHAKE WITH THE CORE SIDE
  output logic                      request,
  output logic                      access_write,      // stable while request is high
  output logic [NODE_W+REG_W-1:0]   access_addr,
  output logic [DATA_W-1:0]         access_data,
  input  logic                      core_ack,
  input  logic                      core_busy,
  input  logic [DATA_W-1:0]         core_result        // stable while core_ack is high
);

  // SYNCHRONIZERS
  logic ack_sync;
  logic busy_sync;

  sbuf_sync u_ack_sync (
    .clk (ring_clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  sbuf_sync u_busy_sync (
    .clk (ring_clk),
    .d   (core_busy),
    .q   (busy_sync)
  );

  // ACCEPT
  // A new access waits until the core side is neither busy nor acknowledging. After a ring reset
  // this keeps the late acknowledge of an access that the reset left running from closing the
  // next one. The core holds busy high during its own reset, so ready is low then too.
  logic closing;
  logic accept;

  assign ring_out_ready = !ring_rst && !request && !closing && !ack_sync && !busy_sync;
  assign accept = ring_in_valid && ring_out_ready;

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      access_write <= ring_in_write;
      access_addr <= ring_in_addr;
      access_data <= ring_in_data;
    end
  end

  // FOUR-PHASE HANDSHAKE
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
      closing <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= request && ack_sync;
      if (request && ack_sync) begin
        ring_out_data <= core_result;
      end else begin
        ring_out_data <= '0;
      end
      if (accept) begin
        request <= 1'b1;
      end else if (ack_sync) begin
        request <= 1'b0;
      end
      if (request && ack_sync) begin
        closing <= 1'b1;
      end else if (!ack_sync && !busy_sync) begin
        closing <= 1'b0;
      end
    end
  end

endmodule
