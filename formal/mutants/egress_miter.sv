// Mutated egress against the true one, with shared inputs and every output compared.
module egress_miter
  import sbuf_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic [1:0]                       phase,
  input  logic [SLOT_W-1:0]                slot,
  input  logic                             fetched,
  input  logic [SLOT_W+BANK_W+ADDR_W-1:0]  fetched_entry,
  input  logic [BEAT_W-1:0]                spine_lane_in,
  input  logic                             egress_credit
);

  localparam int OUT_W = 1 + 1 + 1 + BANK_W + ADDR_W + 1 + 1 + BEAT_W + 1 + 1 + 4;

  logic [1:0][OUT_W-1:0] outputs;   // true copy, mutated copy

  sbuf_egress u_true (
    .clk              (clk),
    .rst              (rst),
    .phase            (phase),
    .slot             (slot),
    .fetch            (outputs[0][0]),
    .fetched          (fetched),
    .fetched_entry    (fetched_entry),
    .consume          (outputs[0][1]),
    .spine_rreq_valid (outputs[0][2]),
    .spine_rreq_bank  (outputs[0][3 +: BANK_W]),
    .spine_rreq_addr  (outputs[0][3 + BANK_W +: ADDR_W]),
    .spine_lane_in    (spine_lane_in),
    .egress_valid     (outputs[0][3 + BANK_W + ADDR_W]),
    .egress_first     (outputs[0][4 + BANK_W + ADDR_W]),
    .egress_data      (outputs[0][5 + BANK_W + ADDR_W +: BEAT_W]),
    .egress_credit    (egress_credit),
    .cell_sent        (outputs[0][5 + BANK_W + ADDR_W + BEAT_W]),
    .cell_dropped     (outputs[0][6 + BANK_W + ADDR_W + BEAT_W]),
    .credits          (outputs[0][7 + BANK_W + ADDR_W + BEAT_W +: 4])
  );

  sbuf_egress_mutant u_mutant (
    .clk              (clk),
    .rst              (rst),
    .phase            (phase),
    .slot             (slot),
    .fetch            (outputs[1][0]),
    .fetched          (fetched),
    .fetched_entry    (fetched_entry),
    .consume          (outputs[1][1]),
    .spine_rreq_valid (outputs[1][2]),
    .spine_rreq_bank  (outputs[1][3 +: BANK_W]),
    .spine_rreq_addr  (outputs[1][3 + BANK_W +: ADDR_W]),
    .spine_lane_in    (spine_lane_in),
    .egress_valid     (outputs[1][3 + BANK_W + ADDR_W]),
    .egress_first     (outputs[1][4 + BANK_W + ADDR_W]),
    .egress_data      (outputs[1][5 + BANK_W + ADDR_W +: BEAT_W]),
    .egress_credit    (egress_credit),
    .cell_sent        (outputs[1][5 + BANK_W + ADDR_W + BEAT_W]),
    .cell_dropped     (outputs[1][6 + BANK_W + ADDR_W + BEAT_W]),
    .credits          (outputs[1][7 + BANK_W + ADDR_W + BEAT_W +: 4])
  );

  // RESET AND TIME BASE
  // Each copy powers up in a state of its own. The partition's reset register is high in cycle 0,
  // and its counter then gives the phase and slot (cycle 0 after a reset is phase 0 of slot 0).
  logic [1:0]            age = '0;
  logic                  rst_last;
  logic [SLOT_W+1:0]     time_last;

  always_ff @(posedge clk) begin
    age <= age == 2'd2 ? age : age + 2'd1;
    rst_last <= rst;
    time_last <= {slot, phase};
  end

  always_comb begin
    if (age == 2'd0) begin
      assume (rst);
    end else begin
      assume ({slot, phase} == (rst_last ? '0 : time_last + 1'b1));
    end
  end

  // OUTPUTS
  // Registers without a reset are compared once the reset has reached their inputs.
  always_comb begin
    if (age == 2'd2) begin
      assert (outputs[0] == outputs[1]);
    end
  end

endmodule
