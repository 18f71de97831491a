// In-flight compare: banks that recent picks booked at either departure slot of the merged pair.
module sbuf_inflight
  import sbuf_pkg::*;
#(
  parameter int BANKS = 4
) (
  input  logic                           core_clk,
  input  logic                           core_rst,

  // NEWEST PICKS (PICK OUT REGISTER)
  input  logic [1:0]                     pick_valid,
  input  logic [1:0][BANK_W-1:0]         pick_bank,
  input  logic [1:0][SLOT_W-1:0]         pick_slot,

  // PAIR IN THE PICK STEP, NEWEST ENTRY IN THE NEXT CYCLE
  input  logic [1:0][SLOT_W-1:0]         picking_slot,

  // PAIR ONE CYCLE BEFORE ITS MERGE
  input  logic [1:0]                     query_valid,
  input  logic [1:0][SLOT_W-1:0]         query_slot,

  output logic [PORTS*BANKS-1:0]         booked
);

  localparam int BANK_COUNT = PORTS * BANKS;
  localparam int DEPTH = 12;       // cycles of picks that the reservation map may not show yet

  function automatic logic slot_hit(input logic [SLOT_W-1:0] entry_slot,
                                   input logic [1:0] valid,
                                   input logic [1:0][SLOT_W-1:0] slots);
    return (valid[0] && entry_slot == slots[0]) || (valid[1] && entry_slot == slots[1]);
  endfunction

  // ENTRIES
  // Entry 0 is the pick out register itself. In the merge cycle the picks of the last DEPTH
  // cycles count, which are entries 0 to DEPTH - 2 of the cycle before and the newest pick.
  logic [DEPTH-2:0][1:0]              entry_valid;
  logic [DEPTH-2:0][1:0][BANK_W-1:0]  entry_bank;
  logic [DEPTH-2:0][1:0][SLOT_W-1:0]  entry_slot;
  logic [DEPTH-2:1][1:0]              older_valid;
  logic [DEPTH-2:1][1:0][BANK_W-1:0]  older_bank;
  logic [DEPTH-2:1][1:0][SLOT_W-1:0]  older_slot;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      older_valid <= '0;
    end else begin
      older_valid <= {older_valid[DEPTH-3:1], pick_valid};
    end
    older_bank <= {older_bank[DEPTH-3:1], pick_bank};
    older_slot <= {older_slot[DEPTH-3:1], pick_slot};
  end

  assign entry_valid = {older_valid, pick_valid};
  assign entry_bank = {older_bank, pick_bank};
  assign entry_slot = {older_slot, pick_slot};

  // SLOT HITS
  // The older entries are compared and decoded one cycle ahead, against the pair that is merged
  // next. Only the newest picks are decoded in the merge cycle, which keeps the comparators and
  // the wide OR off the merge and rotation path.
  logic [1:0]             newest_hit;
  logic [BANK_COUNT-1:0]  older_booked;
  logic [BANK_COUNT-1:0]  older_booked_next;

  always_comb begin
    older_booked_next = '0;
    for (int k = 0; k < DEPTH - 1; k++) begin
      for (int j = 0; j < 2; j++) begin
        for (int g = 0; g < BANK_COUNT; g++) begin
          if (entry_valid[k][j] && entry_bank[k][j] == BANK_W'(g)
              && slot_hit(entry_slot[k][j], query_valid, query_slot)) begin
            older_booked_next[g] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      older_booked <= '0;
    end else begin
      older_booked <= older_booked_next;
    end
    for (int j = 0; j < 2; j++) begin
      newest_hit[j] <= slot_hit(picking_slot[j], query_valid, query_slot);
    end
  end

  // BOOKED BANKS
  always_comb begin
    booked = older_booked;
    for (int j = 0; j < 2; j++) begin
      for (int g = 0; g < BANK_COUNT; g++) begin
        if (newest_hit[j] && pick_valid[j] && pick_bank[j] == BANK_W'(g)) begin
          booked[g] = 1'b1;
        end
      end
    end
  end

  // ASSERTIONS
  // Two live bookings of one bank at one slot would make that bank read two cells in the slot.
  logic double_booking;

  always_comb begin
    double_booking = 1'b0;
    for (int j = 0; j < 2; j++) begin
      for (int k = 1; k < DEPTH - 1; k++) begin
        for (int m = 0; m < 2; m++) begin
          if (entry_valid[0][j] && entry_valid[k][m] && entry_bank[0][j] == entry_bank[k][m]
              && entry_slot[0][j] == entry_slot[k][m]) begin
            double_booking = 1'b1;
          end
        end
      end
    end
  end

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

  no_double_booking: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !armed)
    !double_booking);
`endif

endmodule
