// Checks on the partitions' slots and answers that the proofs of mutants 0 and 10 take as given.
module resv_slot_check
  import sbuf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic [1:0]             phase,
  input  logic [SLOT_W-1:0]      slot,
  input  logic [1:0]             query_valid_in,
  input  logic [SLOT_W-1:0]      query_slot0_in,
  input  logic [SLOT_W-1:0]      query_slot1_in,
  input  logic [1:0]             book_valid,
  input  logic [1:0][SLOT_W-1:0] book_slot
);

  // The slot whose stale flag is set at the end of this phase 0, or was set in the one before.
  logic [SLOT_W-1:0]      moving;
  logic                   seen_reset = 1'b0;
  logic [1:0]             query_last = '0;
  logic [1:0][SLOT_W-1:0] query_slot_last;
  int                     query_lead = SLOTS;    // fewest slots from the current slot to a query's
  int                     book_lead = SLOTS;

  assign moving = phase == 2'd0 ? slot - 1'b1 : slot;

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      seen_reset <= 1'b1;
    end
    query_last <= rst === 1'b0 ? query_valid_in : 2'b00;
    query_slot_last <= {query_slot1_in, query_slot0_in};

    if (seen_reset && rst === 1'b0) begin
      for (int j = 0; j < 2; j++) begin
        if (book_valid[j] === 1'b1) begin
          book_lead = int'(SLOT_W'(book_slot[j] - slot)) < book_lead ? int'(SLOT_W'(book_slot[j] - slot)) : book_lead;
          if (book_slot[j] == slot || book_slot[j] == moving) begin
            $error("SLOT CHECK FAIL: %m books slot %0d in phase %0d of slot %0d", book_slot[j], phase, slot);
          end
        end
        if (query_last[j] === 1'b1) begin
          query_lead = int'(SLOT_W'(query_slot_last[j] - slot)) < query_lead ? int'(SLOT_W'(query_slot_last[j] - slot)) : query_lead;
          if (query_slot_last[j] == moving) begin
            $error("SLOT CHECK FAIL: %m reads the stale flag of slot %0d in phase %0d of slot %0d", query_slot_last[j], phase, slot);
          end
        end
      end
    end
  end

  final begin
    $display("SLOT CHECK %m: bookings at least %0d slots ahead, queries at least %0d", book_lead, query_lead);
  end

endmodule

module placer_answer_check
  import sbuf_pkg::*;
#(
  parameter int BANKS = 4
) (
  input  logic                         core_clk,
  input  logic                         core_rst,
  input  logic [1:0]                   query_valid,
  input  logic [1:0][SLOT_W-1:0]       query_slot,
  input  logic [PORTS*BANKS-1:0]       answer0,
  input  logic [PORTS*BANKS-1:0]       answer1,
  input  logic [1:0]                   pick_valid,
  input  logic [1:0][BANK_W-1:0]       pick_bank,
  input  logic [1:0][SLOT_W-1:0]       pick_slot
);

  localparam int SHOWN_FROM = 4;   // picks this many cycles old when the pair's answers come in
  localparam int ENTRIES = 11;

  // The pair three cycles after the query out register, and the picks of the last cycles,
  // both cleared by the reset as in the placement unit.
  logic                                   seen_reset = 1'b0;
  logic [3:1][1:0]                        pair_valid = '0;
  logic [3:1][1:0][SLOT_W-1:0]            pair_slot;
  logic [ENTRIES-1:1][1:0]                older_valid = '0;
  logic [ENTRIES-1:1][1:0][BANK_W-1:0]    older_bank;
  logic [ENTRIES-1:1][1:0][SLOT_W-1:0]    older_slot;
  int                                     compared = 0;

  always @(posedge core_clk) begin
    if (core_rst === 1'b1) begin
      seen_reset <= 1'b1;
    end
    pair_valid <= core_rst === 1'b0 ? {pair_valid[2:1], query_valid} : '0;
    pair_slot <= {pair_slot[2:1], query_slot};
    older_valid <= core_rst === 1'b0 ? {older_valid[ENTRIES-2:1], pick_valid} : '0;
    older_bank <= {older_bank[ENTRIES-2:1], pick_bank};
    older_slot <= {older_slot[ENTRIES-2:1], pick_slot};

    if (seen_reset && core_rst === 1'b0) begin
      for (int k = SHOWN_FROM; k < ENTRIES; k++) begin
        for (int j = 0; j < 2; j++) begin
          for (int p = 0; p < 2; p++) begin
            if (older_valid[k][j] === 1'b1 && pair_valid[3][p] === 1'b1 && older_slot[k][j] == pair_slot[3][p]) begin
              compared++;
              if ((p == 0 ? answer0[older_bank[k][j]] : answer1[older_bank[k][j]]) !== 1'b1) begin
                $error("ANSWER CHECK FAIL: bank %0d picked %0d cycles ago for slot %0d is missing from answer %0d",
                       older_bank[k][j], k, older_slot[k][j], p);
              end
            end
          end
        end
      end
    end
  end

  final begin
    $display("ANSWER CHECK %m: %0d answers held a bank picked %0d to %0d cycles before for the same slot",
             compared, SHOWN_FROM, ENTRIES - 1);
  end

endmodule

bind sbuf_resv resv_slot_check u_slot_check (.*);
bind sbuf_placer placer_answer_check #(.BANKS (BANKS)) u_answer_check (.*);
