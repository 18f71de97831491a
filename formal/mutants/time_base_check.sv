// Cycle counter of a partition as its reservation agent and egress see it.
module time_base_check
  import sbuf_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic [1:0]         phase,
  input  logic [SLOT_W-1:0]  slot
);

  logic                started = 1'b0;
  logic                rst_last;
  logic [SLOT_W+1:0]   time_last;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    rst_last <= rst;
    time_last <= {slot, phase};
  end

  always_comb begin
    if (started) begin
      assert ({slot, phase} == (rst_last ? '0 : time_last + 1'b1));
    end
  end

endmodule

`ifdef MUTANT_SLICE
bind sbuf_slice_mutant time_base_check u_time_base_check (
`else
bind sbuf_slice time_base_check u_time_base_check (
`endif
  .clk   (core_clk),
  .rst   (rst),
  .phase (phase),
  .slot  (slot)
);
