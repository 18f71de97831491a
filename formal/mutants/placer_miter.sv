// Placement unit with the mutated in-flight compare against the true one, with shared inputs.
module placer_miter
  import sbuf_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst,
  input  logic [1:0]                    phase,
  input  logic [1:0]                    query_valid,
  input  logic [1:0][SLOT_W-1:0]        query_slot,
  input  logic [1:0][PORT_W-1:0]        query_dest,
  input  logic [PORTS*SLICE_BANKS-1:0]  answer0,
  input  logic [PORTS*SLICE_BANKS-1:0]  answer1,
  input  logic [PORTS*SLICE_BANKS-1:0]  bank_free,
  input  logic [PORTS*SLICE_BANKS-1:0]  preferred
);

  localparam int COLUMNS = PORTS / 2;
  localparam int MUTANT_BANK = 17;
  localparam int SHOWN_FROM = 4;     // entries that the partitions' answers already show
  localparam int ENTRIES = 11;

  logic [1:0][1:0]                           pick_valid;
  logic [1:0][1:0][BANK_W-1:0]               pick_bank;
  logic [1:0][1:0][SLOT_W-1:0]               pick_slot;
  logic [1:0][1:0][PORT_W-1:0]               pick_dest;
  logic [1:0][COLUMNS-1:0][1:0]              column_pick_valid;
  logic [1:0][COLUMNS-1:0][1:0][BANK_W-1:0]  column_pick_bank;
  logic [1:0][COLUMNS-1:0][1:0][PORT_W-1:0]  column_pick_port;
  logic [1:0][COLUMNS-1:0][1:0][SLOT_W-1:0]  column_pick_slot;
  logic [1:0][1:0]                           pick_failed;

  sbuf_placer #(
    .BANKS (SLICE_BANKS)
  ) u_true (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .phase             (phase),
    .query_valid       (query_valid),
    .query_slot        (query_slot),
    .query_dest        (query_dest),
    .answer0           (answer0),
    .answer1           (answer1),
    .bank_free         (bank_free),
    .preferred         (preferred),
    .pick_valid        (pick_valid[0]),
    .pick_bank         (pick_bank[0]),
    .pick_slot         (pick_slot[0]),
    .pick_dest         (pick_dest[0]),
    .column_pick_valid (column_pick_valid[0]),
    .column_pick_bank  (column_pick_bank[0]),
    .column_pick_port  (column_pick_port[0]),
    .column_pick_slot  (column_pick_slot[0]),
    .pick_failed       (pick_failed[0])
  );

  sbuf_placer_mutant #(
    .BANKS (SLICE_BANKS)
  ) u_mutant (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .phase             (phase),
    .query_valid       (query_valid),
    .query_slot        (query_slot),
    .query_dest        (query_dest),
    .answer0           (answer0),
    .answer1           (answer1),
    .bank_free         (bank_free),
    .preferred         (preferred),
    .pick_valid        (pick_valid[1]),
    .pick_bank         (pick_bank[1]),
    .pick_slot         (pick_slot[1]),
    .pick_dest         (pick_dest[1]),
    .column_pick_valid (column_pick_valid[1]),
    .column_pick_bank  (column_pick_bank[1]),
    .column_pick_port  (column_pick_port[1]),
    .column_pick_slot  (column_pick_slot[1]),
    .pick_failed       (pick_failed[1])
  );

  // RESET
  logic started = 1'b0;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (core_rst);
    end
  end

  // ANSWERS
  // A pick in the pick out register in cycle P is seen by the query that leaves the query out
  // register in cycle q when P <= q - 1. The pair's answers come in three cycles after q, when
  // the in-flight compare holds that pick as entry 4 or older.
  always_comb begin
    for (int k = SHOWN_FROM; k < ENTRIES; k++) begin
      for (int j = 0; j < 2; j++) begin
        for (int p = 0; p < 2; p++) begin
          if (u_true.u_inflight.entry_valid[k][j] && u_true.stage_valid[11][p]
              && u_true.u_inflight.entry_slot[k][j] == u_true.stage_slot[11][p]) begin
            assume ((p == 0 ? answer0 : answer1) >> u_true.u_inflight.entry_bank[k][j] & 1'b1);
          end
        end
      end
    end
  end

  // REGISTERS
  // Both copies power up in the same state, and every register stays equal except the in-flight
  // compare's bit of bank 17, which may differ only while the pair's answer excludes that bank,
  // so the merged exclusions stay equal too.
  logic same;

`define SAME(name) (u_true.name == u_mutant.name)

  always_comb begin
    same = `SAME(stage_valid) && `SAME(stage_slot) && `SAME(stage_dest)
        && `SAME(answer0_q) && `SAME(answer1_q)
        && `SAME(free_admitted) && `SAME(free_placing) && `SAME(preferred_placing)
        && `SAME(batch_cells) && `SAME(advance) && `SAME(start_merge) && `SAME(start_pick)
        && `SAME(preferred_rotated) && `SAME(reserved) && `SAME(carried)
        && `SAME(pick_valid) && `SAME(pick_failed) && `SAME(pick_bank) && `SAME(pick_slot) && `SAME(pick_dest)
        && `SAME(column_pick_valid) && `SAME(column_pick_bank) && `SAME(column_pick_port) && `SAME(column_pick_slot)
        && `SAME(u_inflight.older_valid) && `SAME(u_inflight.older_bank) && `SAME(u_inflight.older_slot)
        && `SAME(u_inflight.newest_hit);
  end

  logic [PORTS*SLICE_BANKS-1:0] booked_apart;

  assign booked_apart = u_true.u_inflight.older_booked ^ u_mutant.u_inflight.older_booked;

  always_comb begin
    if (!started) begin
      assume (same && `SAME(excluded_rotated) && booked_apart == '0);
    end
    if (started) begin
      assert (same);
      assert (`SAME(excluded_rotated));
      assert ((booked_apart & ~((PORTS*SLICE_BANKS)'(1) << MUTANT_BANK)) == '0);
      if (booked_apart[MUTANT_BANK]) begin
        assert (u_true.stage_valid[12][0] && u_true.answer0_q[MUTANT_BANK]);
      end
    end
  end

`undef SAME

  // OUTPUTS
  always_comb begin
    assert (pick_valid[0] == pick_valid[1]);
    assert (pick_bank[0] == pick_bank[1]);
    assert (pick_slot[0] == pick_slot[1]);
    assert (pick_dest[0] == pick_dest[1]);
    assert (column_pick_valid[0] == column_pick_valid[1]);
    assert (column_pick_bank[0] == column_pick_bank[1]);
    assert (column_pick_port[0] == column_pick_port[1]);
    assert (column_pick_slot[0] == column_pick_slot[1]);
    assert (pick_failed[0] == pick_failed[1]);
  end

endmodule
