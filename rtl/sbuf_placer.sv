// Placement unit: merges the partitions' answers and picks a bank for each cell of a pair.
module sbuf_placer
  import sbuf_pkg::*;
#(
  parameter int BANKS = 4,
  localparam int COLUMNS = PORTS / 2
) (
  input  logic                           core_clk,
  input  logic                           core_rst,
  input  logic [1:0]                     phase,

  // PAIR FROM THE QUERY OUT REGISTER
  input  logic [1:0]                     query_valid,
  input  logic [1:0][SLOT_W-1:0]         query_slot,
  input  logic [1:0][PORT_W-1:0]         query_dest,

  // SPINE AND FREE BANKS
  input  logic [PORTS*BANKS-1:0]         answer0,
  input  logic [PORTS*BANKS-1:0]         answer1,
  input  logic [PORTS*BANKS-1:0]         bank_free,

  input  logic [PORTS*BANKS-1:0]         preferred,     // banks at or below the mean fill

  // PICK OUT REGISTER
  output logic [1:0]                     pick_valid,
  output logic [1:0][BANK_W-1:0]         pick_bank,
  output logic [1:0][SLOT_W-1:0]         pick_slot,
  output logic [1:0][PORT_W-1:0]         pick_dest,

  // PICK OUT REGISTER, ONE COPY PER COLUMN OF PARTITIONS
  output logic [COLUMNS-1:0][1:0]              column_pick_valid,
  output logic [COLUMNS-1:0][1:0][BANK_W-1:0]  column_pick_bank,
  output logic [COLUMNS-1:0][1:0][PORT_W-1:0]  column_pick_port,
  output logic [COLUMNS-1:0][1:0][SLOT_W-1:0]  column_pick_slot,

  output logic [1:0]                     pick_failed
);

  localparam int BANK_COUNT = PORTS * BANKS;

  // Bit r of a rotated map is bank (r + start) mod BANK_COUNT.
  function automatic logic [BANK_COUNT-1:0] rotate(input logic [BANK_COUNT-1:0] bits,
                                                   input logic [BANK_W-1:0] amount);
    logic [BANK_COUNT-1:0] result;
    logic [BANK_COUNT-1:0] shifted;
    result = bits;
    for (int k = 0; k < BANK_W; k++) begin
      for (int r = 0; r < BANK_COUNT; r++) begin
        shifted[r] = result[(r + (1 << k)) % BANK_COUNT];
      end
      if (amount[k]) begin
        result = shifted;
      end
    end
    return result;
  endfunction

  function automatic logic [BANK_COUNT-1:0] lowest(input logic [BANK_COUNT-1:0] bits);
    logic [BANK_COUNT-1:0] below;
    below = bits << 1;
    for (int span = 1; span < BANK_COUNT; span = span * 2) begin
      below = below | (below << span);
    end
    return bits & ~below;
  endfunction

  function automatic logic [BANK_COUNT-1:0] highest(input logic [BANK_COUNT-1:0] bits);
    logic [BANK_COUNT-1:0] above;
    above = bits >> 1;
    for (int span = 1; span < BANK_COUNT; span = span * 2) begin
      above = above | (above >> span);
    end
    return bits & ~above;
  endfunction

  function automatic logic [BANK_W-1:0] encode(input logic [BANK_COUNT-1:0] onehot);
    logic [BANK_W-1:0] index;
    index = '0;
    for (int r = 0; r < BANK_COUNT; r++) begin
      if (onehot[r]) begin
        index = index | BANK_W'(r);
      end
    end
    return index;
  endfunction

  // Sum of two bank numbers modulo BANK_COUNT.
  function automatic logic [BANK_W-1:0] add_modulo(input logic [BANK_W-1:0] position,
                                                   input logic [BANK_W-1:0] amount);
    logic [BANK_W:0] sum;
    sum = {1'b0, position} + {1'b0, amount};
    if (sum >= (BANK_W + 1)'(BANK_COUNT)) begin
      sum = sum - (BANK_W + 1)'(BANK_COUNT);
    end
    return sum[BANK_W-1:0];
  endfunction

  // PAIR PIPELINE
  // Stage k holds the pair in cycle 4s + k + i, from the query out register (8) to the pick (13).
  logic [13:9][1:0]              stage_valid;
  logic [13:9][1:0][SLOT_W-1:0]  stage_slot;
  logic [13:9][1:0][PORT_W-1:0]  stage_dest;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[12:9], query_valid};
    end
    stage_slot <= {stage_slot[12:9], query_slot};
    stage_dest <= {stage_dest[12:9], query_dest};
  end

  // SPINE REGISTERS
  logic [BANK_COUNT-1:0]  answer0_q;
  logic [BANK_COUNT-1:0]  answer1_q;

  always_ff @(posedge core_clk) begin
    answer0_q <= answer0;
    answer1_q <= answer1;
  end

  // FREE BANKS OF THE BATCH
  // The batch is placed on the free bits that admitted it, so the placement bound of 22 banks
  // holds for all four pairs. A bank reported free holds at least four addresses, which covers
  // one pick from each of the batches s-3 to s.
  logic [BANK_COUNT-1:0]  free_admitted;
  logic [BANK_COUNT-1:0]  free_placing;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      free_admitted <= '0;
      free_placing <= '0;
    end else if (phase == 2'd3) begin
      free_admitted <= bank_free;
      free_placing <= free_admitted;
    end
  end

  // PREFERRED BANKS
  // The fill unit's preference is sampled once a slot and holds for all four pairs of a batch.
  logic [BANK_COUNT-1:0]  preferred_placing;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      preferred_placing <= '1;
    end else if (phase == 2'd3) begin
      preferred_placing <= preferred;
    end
  end

  // START BANK
  // The start moves on by the number of admitted cells of the batch whose merges end in phase 3,
  // at the end of phase 3 for the merges and one cycle later for the picks. The cells are counted a
  // stage ahead of the merge, so neither the count nor the add reaches the pick loop.
  localparam int COUNT_W = $clog2(PORTS + 1);

  logic [COUNT_W-1:0] pair_cells;
  logic [COUNT_W-1:0] batch_cells;      // admitted cells of the batch in stage 11 so far
  logic [3:0][COUNT_W-1:0] advance;     // the last step of the start, one copy per rotation below
  logic [BANK_W-1:0]  start_merge;
  logic [BANK_W-1:0]  start_pick;

  assign pair_cells = COUNT_W'(stage_valid[11][0]) + COUNT_W'(stage_valid[11][1]);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      batch_cells <= '0;
      advance <= '0;
      start_merge <= '0;
      start_pick <= '0;
    end else begin
      if (phase == 2'd3) begin
        batch_cells <= pair_cells;
        advance <= {4{batch_cells}};
        start_merge <= add_modulo(start_merge, BANK_W'(batch_cells));
      end else begin
        batch_cells <= batch_cells + pair_cells;
      end
      start_pick <= start_merge;
    end
  end

  // IN-FLIGHT COMPARE
  logic [BANK_COUNT-1:0]  inflight_booked;

  sbuf_inflight #(
    .BANKS (BANKS)
  ) u_inflight (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .pick_valid   (pick_valid),
    .pick_bank    (pick_bank),
    .pick_slot    (pick_slot),
    .picking_slot (stage_slot[13]),
    .query_valid  (stage_valid[11]),
    .query_slot   (stage_slot[11]),
    .booked       (inflight_booked)
  );

  // MERGE AND ROTATION
  logic [BANK_COUNT-1:0]  excluded;
  logic [BANK_COUNT-1:0]  excluded_rotated;
  logic [BANK_COUNT-1:0]  preferred_rotated;

  always_comb begin
    excluded = ~free_placing | inflight_booked;
    if (stage_valid[12][0]) begin
      excluded = excluded | answer0_q;
    end
    if (stage_valid[12][1]) begin
      excluded = excluded | answer1_q;
    end
  end

  always_ff @(posedge core_clk) begin
    excluded_rotated <= rotate(excluded, start_merge);
    preferred_rotated <= rotate(preferred_placing, start_merge);
  end

  // PICK
  // Among the available banks the preferred ones go first. The pair's even port takes the lowest
  // position of its group and the odd port the highest. When only one preferred bank is left
  // and both ports place a cell, the even port takes it and the odd port the highest of the rest.
  logic [BANK_COUNT-1:0]  reserved;         // picked earlier in this batch, rotated
  logic [BANK_COUNT-1:0]  carried;          // last pick of the previous batch, rotated
  logic [BANK_COUNT-1:0]  available;
  logic [BANK_COUNT-1:0]  first_choice;
  logic [BANK_COUNT-1:0]  second_choice;
  logic [BANK_COUNT-1:0]  first_low;
  logic [BANK_COUNT-1:0]  first_high;
  logic [BANK_COUNT-1:0]  second_low;
  logic [BANK_COUNT-1:0]  second_high;
  logic                   first_any;
  logic                   first_single;
  logic                   odd_first;
  logic [BANK_COUNT-1:0]  low;
  logic [BANK_COUNT-1:0]  high;
  logic                   even_ok;
  logic                   odd_ok;

  always_comb begin
    available = ~excluded_rotated & ~reserved & ~carried;
    first_choice = available & preferred_rotated;
    second_choice = available & ~preferred_rotated;
    first_low = lowest(first_choice);
    first_high = highest(first_choice);
    second_low = lowest(second_choice);
    second_high = highest(second_choice);
    first_any = |first_choice;
    first_single = |(first_low & first_high);
    odd_first = first_any && !(stage_valid[13][0] && first_single);
    low = first_any ? first_low : second_low;
    high = odd_first ? first_high : second_high;
    even_ok = stage_valid[13][0] && |available;
    odd_ok = stage_valid[13][1] && |available && !(stage_valid[13][0] && |(lowest(available) & highest(available)));
  end

  // BATCH BOUNDARY
  // The pick of phase 0 closes batch s-1 while the first pair of batch s is merged. A bank it takes
  // at a slot of that pair is carried into the first pick of batch s, rotated by the step between
  // the two starts. Every candidate pick is rotated before the choice between the groups and the
  // carry condition are applied, so the rotations run beside the one-bank tests rather than after
  // them.
  logic                   carry_even;
  logic                   carry_odd;
  logic [BANK_COUNT-1:0]  closing_low;
  logic [BANK_COUNT-1:0]  closing_high;
  logic [BANK_COUNT-1:0]  closing;

  always_comb begin
    carry_even = even_ok && ((stage_valid[12][0] && stage_slot[13][0] == stage_slot[12][0])
                          || (stage_valid[12][1] && stage_slot[13][0] == stage_slot[12][1]));
    carry_odd = odd_ok && ((stage_valid[12][0] && stage_slot[13][1] == stage_slot[12][0])
                        || (stage_valid[12][1] && stage_slot[13][1] == stage_slot[12][1]));
    closing_low = first_any ? rotate(first_low, BANK_W'(advance[0])) : rotate(second_low, BANK_W'(advance[1]));
    closing_high = odd_first ? rotate(first_high, BANK_W'(advance[2])) : rotate(second_high, BANK_W'(advance[3]));
    closing = (closing_low & {BANK_COUNT{carry_even}}) | (closing_high & {BANK_COUNT{carry_odd}});
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      reserved <= '0;
      carried <= '0;
    end else if (phase == 2'd0) begin
      reserved <= '0;
      carried <= closing;
    end else begin
      reserved <= reserved | (low & {BANK_COUNT{even_ok}}) | (high & {BANK_COUNT{odd_ok}});
      carried <= '0;
    end
  end

  // PICK OUT REGISTER
  // The pick of pair i runs in phase i + 1.
  logic [1:0]              iteration;
  logic [1:0][BANK_W-1:0]  picked_bank;
  logic [1:0][PORT_W-1:0]  picked_port;

  assign iteration = phase - 2'd1;
  assign picked_bank[0] = add_modulo(encode(low), start_pick);
  assign picked_bank[1] = add_modulo(encode(high), start_pick);
  assign picked_port[0] = {iteration, 1'b0};
  assign picked_port[1] = {iteration, 1'b1};

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pick_valid <= '0;
      pick_failed <= '0;
    end else begin
      pick_valid <= {odd_ok, even_ok};
      pick_failed <= stage_valid[13] & ~{odd_ok, even_ok};
    end
    pick_bank <= picked_bank;
    pick_slot <= stage_slot[13];
    pick_dest <= stage_dest[13];
  end

  // PICK COPIES
  // The address merge and the in-flight compare read the register above, and every column of
  // partitions a copy of its own, which can stand next to the column's spine pins.
  always_ff @(posedge core_clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      if (core_rst) begin
        column_pick_valid[c] <= '0;
      end else begin
        column_pick_valid[c] <= {odd_ok, even_ok};
      end
      column_pick_bank[c] <= picked_bank;
      column_pick_port[c] <= picked_port;
      column_pick_slot[c] <= stage_slot[13];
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

  // No admitted cell finds all banks excluded; the placement bound leaves two banks for every pair.
  no_failed_pick: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !armed)
    pick_failed == '0);

  distinct_pair_banks: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !armed)
    !(pick_valid == 2'b11 && pick_bank[0] == pick_bank[1]));
`endif

endmodule
