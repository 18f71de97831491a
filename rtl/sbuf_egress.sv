// Egress port: head descriptor, read request, lane input, holding buffer and credits.
module sbuf_egress
  import sbuf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic [1:0]                        phase,
  input  logic [SLOT_W-1:0]                 slot,

  // DESCRIPTOR QUEUE
  output logic                              fetch,
  input  logic                              fetched,
  input  logic [SLOT_W+BANK_W+ADDR_W-1:0]   fetched_entry,
  output logic                              consume,

  // READ REQUEST TO THE SPINE
  output logic                              spine_rreq_valid,
  output logic [BANK_W-1:0]                 spine_rreq_bank,
  output logic [ADDR_W-1:0]                 spine_rreq_addr,

  // READ LANE FROM THE SPINE
  input  logic [BEAT_W-1:0]                 spine_lane_in,

  // EGRESS CELL BUS
  output logic                              egress_valid,
  output logic                              egress_first,
  output logic [BEAT_W-1:0]                 egress_data,
  input  logic                              egress_credit,

  // STATUS
  output logic                              cell_sent,
  output logic                              cell_dropped,
  output logic [3:0]                        credits
);

  localparam int HOLD = 2;

  // HEAD DESCRIPTOR
  logic                   head_valid;
  logic [SLOT_W-1:0]      head_slot;
  logic [BANK_W-1:0]      head_bank;
  logic [ADDR_W-1:0]      head_addr;

  // LANE INPUT
  logic                   requested;      // request sent in the previous slot
  logic                   arriving;       // its beats pass the lane register in this slot
  logic [BEAT_W-1:0]      lane_beat;

  // CREDITS
  logic                   credit_in;

  // HOLDING BUFFER
  logic [BEAT_W-1:0]      hold_data [HOLD][4];
  logic [1:0]             held;
  logic                   hold_read;
  logic                   hold_write;

  // CELL DECISION
  logic                   start;          // first beat of the slot's cell in the lane register
  logic [1:0]             beat;
  logic                   send_held;
  logic                   send_lane;
  logic                   store;
  logic                   mode_held;
  logic                   mode_lane;
  logic                   mode_store;
  logic                   sending_held;
  logic                   sending_lane;
  logic                   storing;

  // HEAD DESCRIPTOR
  // The head of slot D leaves in phase 2 of slot D - 1, so the request register holds it in
  // the last cycle of that slot. The next head is fetched in the same cycle.
  assign consume = head_valid && phase == 2'd2 && head_slot == slot + 1'b1;
  assign fetch = !head_valid || consume;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (fetched) begin
      head_valid <= 1'b1;
    end else if (consume) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetched) begin
      {head_slot, head_bank, head_addr} <= fetched_entry;
    end
  end

  // READ REQUEST
  always_ff @(posedge clk) begin
    if (rst) begin
      spine_rreq_valid <= 1'b0;
    end else begin
      spine_rreq_valid <= consume;
    end
  end

  always_ff @(posedge clk) begin
    spine_rreq_bank <= consume ? head_bank : '0;
    spine_rreq_addr <= consume ? head_addr : '0;
  end

  // LANE INPUT
  // Beat k of a cell requested in the last cycle of slot D - 1 is in the lane register in cycle
  // 4(D + 1) + 1 + k, one cycle after the slot boundary, because the top registers every lane.
  // The arriving flag covers slot D + 1 and is read at the cell's start in phase 1.
  always_ff @(posedge clk) begin
    if (rst) begin
      requested <= 1'b0;
      arriving <= 1'b0;
    end else if (phase == 2'd3) begin
      requested <= spine_rreq_valid;
      arriving <= requested;
    end
  end

  always_ff @(posedge clk) begin
    lane_beat <= spine_lane_in;
  end

  // CELL DECISION
  // Cells start one cycle after the slot boundaries, with the decision in phase 1, and beat k is
  // in the port register in cycle 4(D + 1) + 2 + k. The buffer's counts move in the cell's last
  // cycle, phase 0. A cell stored into a full buffer while the oldest one leaves takes its place
  // beat by beat.
  assign start = phase == 2'd1;
  assign beat = phase - 2'd1;
  assign send_held = credits != '0 && held != '0;
  assign send_lane = credits != '0 && held == '0 && arriving;
  assign store = arriving && !send_lane && (held != 2'(HOLD) || send_held);

  always_ff @(posedge clk) begin
    if (rst) begin
      mode_held <= 1'b0;
      mode_lane <= 1'b0;
      mode_store <= 1'b0;
    end else if (start) begin
      mode_held <= send_held;
      mode_lane <= send_lane;
      mode_store <= store;
    end
  end

  assign sending_held = start ? send_held : mode_held;
  assign sending_lane = start ? send_lane : mode_lane;
  assign storing = start ? store : mode_store;

  assign cell_sent = start && (send_held || send_lane);
  assign cell_dropped = start && arriving && !send_lane && !store;

  // EGRESS PORT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      egress_valid <= 1'b0;
      egress_first <= 1'b0;
    end else begin
      egress_valid <= sending_held || sending_lane;
      egress_first <= cell_sent;
    end
  end

  always_ff @(posedge clk) begin
    egress_data <= (sending_lane ? lane_beat : '0) | (sending_held ? hold_data[hold_read][beat] : '0);
  end

  // HOLDING BUFFER
  always_ff @(posedge clk) begin
    if (storing) begin
      hold_data[hold_write][beat] <= lane_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      hold_read <= 1'b0;
      hold_write <= 1'b0;
    end else if (phase == 2'd0) begin
      held <= held - 2'(mode_held) + 2'(mode_store);
      hold_read <= hold_read ^ mode_held;
      hold_write <= hold_write ^ mode_store;
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in <= 1'b0;
      credits <= '0;
    end else begin
      credit_in <= egress_credit;
      credits <= credits + 4'(credit_in) - 4'(cell_sent);
    end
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

  head_in_time: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) !(head_valid && head_slot == slot));
`endif

endmodule
