// Read-lane merge: ORs lane o of every partition onto the lane input of partition o, as a chain along the spine.
module sbuf_lane_merge
  import sbuf_pkg::*;
(
  input  logic [PORTS-1:0][PORTS*BEAT_W-1:0]  lanes,
  output logic [PORTS-1:0][BEAT_W-1:0]        lane_in
);
  localparam int COLUMNS = PORTS / 2;
  for (genvar o = 0; o < PORTS; o++) begin : g_lane
    localparam int SINK = o % COLUMNS;
    logic [COLUMNS-1:0][BEAT_W-1:0] column, west, east;
    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      sbuf_lane_or u_column (.a(lanes[c][o*BEAT_W +: BEAT_W]), .b(lanes[c+COLUMNS][o*BEAT_W +: BEAT_W]), .y(column[c]));
    end
    assign west[0] = column[0];
    for (genvar c = 1; c < COLUMNS; c++) begin : g_west
      if (c <= SINK) begin : g_or
        sbuf_lane_or u_west (.a(west[c-1]), .b(column[c]), .y(west[c]));
      end else begin : g_none
        assign west[c] = '0;
      end
    end
    assign east[COLUMNS-1] = column[COLUMNS-1];
    for (genvar c = COLUMNS - 2; c >= 0; c--) begin : g_east
      if (c >= SINK) begin : g_or
        sbuf_lane_or u_east (.a(east[c+1]), .b(column[c]), .y(east[c]));
      end else begin : g_none
        assign east[c] = '0;
      end
    end
    if (SINK == 0) begin : g_first
      assign lane_in[o] = east[0];
    end else if (SINK == COLUMNS - 1) begin : g_last
      assign lane_in[o] = west[COLUMNS-1];
    end else begin : g_middle
      sbuf_lane_or u_merge (.a(west[SINK-1]), .b(east[SINK]), .y(lane_in[o]));
    end
  end
endmodule
