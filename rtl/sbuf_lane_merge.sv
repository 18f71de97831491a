// Read-lane merge: ORs lane o of every partition onto the lane input of partition o.
module sbuf_lane_merge
  import sbuf_pkg::*;
(
  input  logic [PORTS-1:0][PORTS*BEAT_W-1:0]  lanes,       // spine_lane of each partition
  output logic [PORTS-1:0][BEAT_W-1:0]        lane_in      // spine_lane_in of each partition
);

  // Only the partition that reads a cell for output o drives lane o, the others drive zero.
  // Both ends are registered inside the partitions, so the merge stays combinational.
  always_comb begin
    lane_in = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int o = 0; o < PORTS; o++) begin
        lane_in[o] = lane_in[o] | lanes[p][o*BEAT_W +: BEAT_W];
      end
    end
  end

endmodule
