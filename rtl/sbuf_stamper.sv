// Stamper: gathers each slot's arrivals, admits them and gives them their departure slots.
module sbuf_stamper
  import sbuf_pkg::*;
#(
  parameter int BANKS = 4,
  localparam int HELD_W = $clog2(OUTPUT_CAP) + 1,
  localparam int COLUMNS = PORTS / 2
) (
  input  logic                           core_clk,
  input  logic                           core_rst,
  input  logic [1:0]                     phase,
  input  logic [SLOT_W-1:0]              slot,

  // SPINE
  input  logic [PORTS-1:0]               arrival_valid,
  input  logic [PORTS-1:0][PORT_W-1:0]   arrival_dest,
  input  logic [PORTS*BANKS-1:0]         free,
  input  logic [PORTS-1:0]               rreq_valid,

  // QUERY OUT REGISTER AND DESTINATIONS OF THE PAIR
  output logic [1:0]                     query_valid,
  output logic [1:0][SLOT_W-1:0]         query_slot,
  output logic [1:0][PORT_W-1:0]         query_dest,

  // QUERY OUT REGISTER, ONE COPY PER COLUMN OF PARTITIONS
  output logic [COLUMNS-1:0][1:0]              column_query_valid,
  output logic [COLUMNS-1:0][1:0][SLOT_W-1:0]  column_query_slot,

  // FREE BANKS
  output logic [PORTS*BANKS-1:0]         bank_free,
  output logic [5:0]                     free_banks,

  // COUNTS FOR THE REGISTERS
  output logic [PORTS-1:0][HELD_W-1:0]   held,
  output logic [PORTS-1:0][3:0]          cap_drops,
  output logic [PORTS-1:0]               bank_drops
);

  localparam int BANK_COUNT = PORTS * BANKS;
  localparam int PAIRS = PORTS / 2;

  // SPINE REGISTERS
  logic [PORTS-1:0]              arrival_valid_q;
  logic [PORTS-1:0][PORT_W-1:0]  arrival_dest_q;
  logic [PORTS-1:0]              rreq_valid_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      arrival_valid_q <= '0;
      rreq_valid_q <= '0;
      bank_free <= '0;
    end else begin
      arrival_valid_q <= arrival_valid;
      rreq_valid_q <= rreq_valid;
      bank_free <= free;
    end
    arrival_dest_q <= arrival_dest;
  end

  // BATCH REGISTER
  // Arrivals of batch s are registered in cycles 4s+2 to 4s+5, so the batch restarts at the end
  // of phase 2 and is complete in the next phase 2.
  logic [PORTS-1:0]              batch_valid;
  logic [PORTS-1:0][PORT_W-1:0]  batch_dest;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      batch_valid <= '0;
    end else if (phase == 2'd2) begin
      batch_valid <= arrival_valid_q;
    end else begin
      batch_valid <= batch_valid | arrival_valid_q;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (arrival_valid_q[p]) begin
        batch_dest[p] <= arrival_dest_q[p];
      end
    end
  end

  // RANK AND OUTPUT STATE
  logic [PORTS-1:0][HELD_W-1:0]  lead;             // slots that next[o] lies beyond s + L
  logic [PORTS-1:0][2:0]         rank;
  logic [PORTS-1:0][SLOT_W-1:0]  offset;
  logic [PORTS-1:0]              cap_ok;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      rank[p] = '0;
      for (int q = 0; q < p; q++) begin
        if (batch_valid[q] && batch_dest[q] == batch_dest[p]) begin
          rank[p] = rank[p] + 3'd1;
        end
      end
      offset[p] = SLOT_W'(lead[batch_dest[p]]) + SLOT_W'(rank[p]);
      cap_ok[p] = HELD_W'(held[batch_dest[p]]) + HELD_W'(rank[p]) < HELD_W'(OUTPUT_CAP);
    end
  end

  // STAMP REGISTER
  logic [PORTS-1:0]              stamp_valid;
  logic [PORTS-1:0][PORT_W-1:0]  stamp_dest;
  logic [PORTS-1:0][SLOT_W-1:0]  stamp_offset;
  logic [PORTS-1:0]              stamp_cap_ok;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      stamp_valid <= '0;
    end else begin
      stamp_valid <= batch_valid;
    end
    stamp_dest <= batch_dest;
    stamp_offset <= offset;
    stamp_cap_ok <= cap_ok;
  end

  // ADMISSION AND DEPARTURE SLOTS
  // In phase 3 the slot counter already reads s + 1.
  logic                          banks_ok;
  logic [SLOT_W-1:0]             base;
  logic [PORTS-1:0]              admit;
  logic [PORTS-1:0][SLOT_W-1:0]  departure;

  always_comb begin
    free_banks = '0;
    for (int g = 0; g < BANK_COUNT; g++) begin
      free_banks = free_banks + 6'(bank_free[g]);
    end
    banks_ok = free_banks >= 6'(ADMIT_BANKS);
    base = slot + SLOT_W'(LATENCY_SLOTS - 1);
    for (int p = 0; p < PORTS; p++) begin
      admit[p] = stamp_valid[p] && stamp_cap_ok[p] && banks_ok;
      departure[p] = base + stamp_offset[p];
    end
  end

  // QUERY QUEUE
  // The batch is loaded at the end of phase 3 and shifted one pair a cycle, so pair i is in the
  // query out register in cycle 4s+8+i. Entry 0 is that register.
  logic [PAIRS-1:0][1:0]              pair_valid;
  logic [PAIRS-1:0][1:0][SLOT_W-1:0]  pair_slot;
  logic [PAIRS-1:0][1:0][PORT_W-1:0]  pair_dest;

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < PAIRS; i++) begin
      if (core_rst) begin
        pair_valid[i] <= '0;
      end else if (phase == 2'd3) begin
        pair_valid[i] <= admit[2*i +: 2];
      end else if (i < PAIRS - 1) begin
        pair_valid[i] <= pair_valid[i+1];
      end else begin
        pair_valid[i] <= '0;
      end
      if (phase == 2'd3) begin
        pair_slot[i] <= departure[2*i +: 2];
        pair_dest[i] <= stamp_dest[2*i +: 2];
      end else if (i < PAIRS - 1) begin
        pair_slot[i] <= pair_slot[i+1];
        pair_dest[i] <= pair_dest[i+1];
      end
    end
  end

  assign query_valid = pair_valid[0];
  assign query_slot = pair_slot[0];
  assign query_dest = pair_dest[0];

  // QUERY COPIES
  // Every column of partitions takes the query from a copy of entry 0 of its own, which can stand
  // next to the column's spine pins.
  always_ff @(posedge core_clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      if (core_rst) begin
        column_query_valid[c] <= '0;
      end else if (phase == 2'd3) begin
        column_query_valid[c] <= admit[1:0];
      end else begin
        column_query_valid[c] <= pair_valid[1];
      end
      if (phase == 2'd3) begin
        column_query_slot[c] <= departure[1:0];
      end else begin
        column_query_slot[c] <= pair_slot[1];
      end
    end
  end

  // DROP FLAGS
  // A batch that fails the bank check is dropped whole and counted as bank drops, also for cells
  // whose output is full.
  logic [PORTS-1:0]  cap_drop_q;
  logic [PORTS-1:0]  bank_drop_q;

  always_ff @(posedge core_clk) begin
    if (core_rst || phase != 2'd3) begin
      cap_drop_q <= '0;
      bank_drop_q <= '0;
    end else begin
      cap_drop_q <= stamp_valid & ~stamp_cap_ok & {PORTS{banks_ok}};
      bank_drop_q <= stamp_valid & {PORTS{!banks_ok}};
    end
  end

  assign bank_drops = bank_drop_q;

  // PER-OUTPUT COUNTS
  // In phase 0 the queue still holds all four pairs of the batch just stamped.
  logic [PORTS-1:0][3:0]  admitted;

  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      admitted[o] = '0;
      cap_drops[o] = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (pair_dest[p/2][p%2] == PORT_W'(o)) begin
          admitted[o] = admitted[o] + 4'(pair_valid[p/2][p%2] && phase == 2'd0);
          cap_drops[o] = cap_drops[o] + 4'(cap_drop_q[p]);
        end
      end
    end
  end

  // HELD CELLS AND NEXT SLOTS
  // next[o] is kept as its lead over s + L, floored at 0, which makes max(s + L, next[o]) exact
  // without slot arithmetic. The lead drops by one every slot as s advances.
  always_ff @(posedge core_clk) begin
    for (int o = 0; o < PORTS; o++) begin
      if (core_rst) begin
        held[o] <= '0;
        lead[o] <= '0;
      end else begin
        held[o] <= held[o] + HELD_W'(admitted[o]) - HELD_W'(rreq_valid_q[o]);
        if (phase == 2'd0) begin
          if (lead[o] + HELD_W'(admitted[o]) == '0) begin
            lead[o] <= '0;
          end else begin
            lead[o] <= lead[o] + HELD_W'(admitted[o]) - HELD_W'(1);
          end
        end
      end
    end
  end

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

  for (genvar o = 0; o < PORTS; o++) begin : gen_held_checks
    held_underflow: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !armed)
      !(rreq_valid_q[o] && held[o] == '0 && admitted[o] == '0));
    held_cap: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !armed)
      held[o] <= HELD_W'(OUTPUT_CAP));
  end
`endif

endmodule
