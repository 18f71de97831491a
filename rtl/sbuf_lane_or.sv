// One OR stage of the read-lane merge, kept whole by synthesis so the chain follows the spine.
module sbuf_lane_or
  import sbuf_pkg::*;
(
  input  logic [BEAT_W-1:0] a,
  input  logic [BEAT_W-1:0] b,
  output logic [BEAT_W-1:0] y
);
  assign y = a | b;
endmodule
