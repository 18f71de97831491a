// Mutated reservation agent against the true one, with shared inputs; the map macros are compared at their pins.
module resv_miter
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
  input  logic [1:0][1:0]        book_bank,
  input  logic [1:0][SLOT_W-1:0] book_slot
);

  localparam int STALE_SLOT = 350;   // the flag that the mutant moves

  logic [1:0][SLICE_BANKS-1:0] answer0;
  logic [1:0][SLICE_BANKS-1:0] answer1;

  sbuf_resv #(
    .BANKS (SLICE_BANKS)
  ) u_true (
    .clk            (clk),
    .rst            (rst),
    .phase          (phase),
    .slot           (slot),
    .query_valid_in (query_valid_in),
    .query_slot0_in (query_slot0_in),
    .query_slot1_in (query_slot1_in),
    .spine_answer0  (answer0[0]),
    .spine_answer1  (answer1[0]),
    .book_valid     (book_valid),
    .book_bank      (book_bank),
    .book_slot      (book_slot)
  );

  sbuf_resv_mutant #(
    .BANKS (SLICE_BANKS)
  ) u_mutant (
    .clk            (clk),
    .rst            (rst),
    .phase          (phase),
    .slot           (slot),
    .query_valid_in (query_valid_in),
    .query_slot0_in (query_slot0_in),
    .query_slot1_in (query_slot1_in),
    .spine_answer0  (answer0[1]),
    .spine_answer1  (answer1[1]),
    .book_valid     (book_valid),
    .book_bank      (book_bank),
    .book_slot      (book_slot)
  );

  // RESET AND TIME BASE
  // Both copies power up in one state, since the map macros keep whatever the reset cycle writes
  // into them. The partition's reset register is high in cycle 0, and its counter gives the phase
  // and slot.
  logic                  started = 1'b0;
  logic                  rst_last;
  logic [SLOT_W+1:0]     time_last;
  logic [1:0]            query_last;
  logic [1:0][SLOT_W-1:0] query_slot_last;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    rst_last <= rst;
    time_last <= {slot, phase};
    query_last <= rst ? 2'b00 : query_valid_in;
    query_slot_last <= {query_slot1_in, query_slot0_in};
  end

`define SAME(name) (u_true.name == u_mutant.name)

  always_comb begin
    if (!started) begin
      assume (rst);
      assume (`SAME(stale) && `SAME(entry_slot) && `SAME(entry_bank) && `SAME(entry_first)
              && `SAME(entry_pending0) && `SAME(entry_pending1) && `SAME(tail) && `SAME(head0) && `SAME(head1)
              && `SAME(query_valid) && `SAME(query_slot) && `SAME(answer_valid) && `SAME(answer_slot)
              && `SAME(answer_stale) && `SAME(answer_forward) && `SAME(answer_hide) && `SAME(answer_copy)
              && `SAME(spine_answer0) && `SAME(spine_answer1));
    end else begin
      assume ({slot, phase} == (rst_last ? '0 : time_last + 1'b1));
    end
  end

  // SLOTS OF BOOKINGS AND QUERIES
  // In cycle 0 of slot x + 1 the true agent marks slot x stale, and in cycle 0 of slot x the
  // mutant does so for slot 350. No booking names the current slot, nor in cycle 0 the slot
  // before, and a query in the query register never names the slot whose flag is set at the
  // end of this phase 0 or was set in the one before.
  logic [SLOT_W-1:0] moving;

  assign moving = phase == 2'd0 ? slot - 1'b1 : slot;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      if (book_valid[j]) begin
        assume (book_slot[j] != slot && book_slot[j] != moving);
      end
      if (started && query_last[j]) begin
        assume (query_slot_last[j] != moving);
      end
    end
  end

  // MAP MACROS
  always_comb begin
    assume (u_true.u_map0.u_macro.rdata_out == u_mutant.u_map0.u_macro.rdata_out);
    assume (u_true.u_map1.u_macro.rdata_out == u_mutant.u_map1.u_macro.rdata_out);
  end

`undef SAME

  // OUTPUTS AND MACRO PINS
  always_comb begin
    assert (answer0[0] == answer0[1]);
    assert (answer1[0] == answer1[1]);
    assert (u_true.write0 == u_mutant.write0);
    assert (u_true.write1 == u_mutant.write1);
    assert (u_true.read0 == u_mutant.read0);
    assert (u_true.read1 == u_mutant.read1);
    if (u_true.write0) begin
      assert (u_true.head_word0 == u_mutant.head_word0);
      assert (u_true.write_data0 == u_mutant.write_data0);
      assert (u_true.write_mask0 == u_mutant.write_mask0);
    end
    if (u_true.write1) begin
      assert (u_true.head_word1 == u_mutant.head_word1);
      assert (u_true.write_data1 == u_mutant.write_data1);
      assert (u_true.write_mask1 == u_mutant.write_mask1);
    end
    if (u_true.read0) begin
      assert (u_true.read_word0 == u_mutant.read_word0);
    end
    if (u_true.read1) begin
      assert (u_true.read_word1 == u_mutant.read_word1);
    end
  end

  // INVARIANTS
`ifndef NO_INVARIANTS
  // Stated for the induction: only flag 350 may differ, and only while it is the moving slot,
  // when the mutant holds it set. Queue pointers and live entries are equal.
  logic [SLOTS-1:0] stale_apart;

  assign stale_apart = u_true.stale ^ u_mutant.stale;

  always_comb begin
    if (started) begin
      assert ((stale_apart & ~(SLOTS'(1) << STALE_SLOT)) == '0);
      if (moving == SLOT_W'(STALE_SLOT)) begin
        assert (u_mutant.stale[STALE_SLOT]);
      end else begin
        assert (!stale_apart[STALE_SLOT]);
      end
      assert (u_true.entry_pending0 == u_mutant.entry_pending0);
      assert (u_true.entry_pending1 == u_mutant.entry_pending1);
      assert (u_true.tail == u_mutant.tail);
      assert (u_true.head0 == u_mutant.head0);
      assert (u_true.head1 == u_mutant.head1);
      for (int e = 0; e < 8; e++) begin
        if (u_true.entry_live[e]) begin
          assert (u_true.entry_slot[e] == u_mutant.entry_slot[e]);
          assert (u_true.entry_bank[e] == u_mutant.entry_bank[e]);
          assert (u_true.entry_first[e] == u_mutant.entry_first[e]);
        end
      end
    end
  end
`endif

endmodule
