// Read-lane merge: ORs lane o of every partition along the spine, through one register, onto the lane input of partition o.
module sbuf_lane_merge
  import sbuf_pkg::*;
(
  input  logic                                core_clk,
  input  logic [PORTS-1:0][PORTS*BEAT_W-1:0]  lanes,
  output logic [PORTS-1:0][BEAT_W-1:0]        lane_in
);
  localparam int COLUMNS = PORTS / 2;
  localparam int HALF = COLUMNS / 2;       // two columns in each half of the spine

  // Each half of the spine ORs its two columns at one of them and registers the result: at the
  // sink's column in the sink's own half, and at the column next to the centre in the other half.
  // A lane bit from any partition therefore passes one register, and the halves meet at the sink.
  for (genvar o = 0; o < PORTS; o++) begin : g_lane
    localparam int SINK = o % COLUMNS;
    logic [COLUMNS-1:0][BEAT_W-1:0] column;
    logic [1:0][BEAT_W-1:0] partial;
    logic [1:0][BEAT_W-1:0] partial_q;

    // COLUMN MERGE
    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      sbuf_lane_or u_column (.a(lanes[c][o*BEAT_W +: BEAT_W]), .b(lanes[c+COLUMNS][o*BEAT_W +: BEAT_W]), .y(column[c]));
    end

    // HALF MERGE
    for (genvar h = 0; h < 2; h++) begin : g_half
      localparam int TARGET = SINK / HALF == h ? SINK : (h == 0 ? HALF - 1 : HALF);
      localparam int OTHER = TARGET == h * HALF ? h * HALF + 1 : h * HALF;
      sbuf_lane_or u_half (.a(column[OTHER]), .b(column[TARGET]), .y(partial[h]));
    end

    // LANE REGISTERS
    always_ff @(posedge core_clk) begin
      partial_q <= partial;
    end

    // SINK MERGE
    sbuf_lane_or u_sink (.a(partial_q[0]), .b(partial_q[1]), .y(lane_in[o]));
  end
endmodule
