  // FREE ADDRESSES OF EVERY BANK
  // Every reading is kept with its window, from the first access taken to the last one answered, and its sum is
  // compared with the model once the run is resolved.
  longint free_read_from[$];
  longint free_read_to[$];
  int free_read_total[$];
  bit spread_readings = 0;               // readings in even traffic, held to the bank spread bound
  int spread_cells[$];                   // cells of every bank, BANK_COUNT entries a reading
  longint spread_from[$];                // access window of every partition, PORTS entries a reading
  longint spread_to[$];

  task automatic read_free_addresses(output int free_addresses [BANK_COUNT]);
    logic [31:0] data;
    longint from;
    int total = 0;
    for (int p = 0; p < PORTS; p++) begin
      ring_read(p, REG_FREE_ADDRESSES, data);
      if (p == 0)
        from = ring_accept_cycle;
      if (spread_readings) begin
        spread_from.push_back(ring_accept_cycle);
        spread_to.push_back(cycle);
      end
      for (int b = 0; b < BANKS; b++) begin
        int g = p * BANKS + b;
        free_addresses[g] = int'(data[8 * b +: 8]);
        total += free_addresses[g];
        if (free_addresses[g] > CELLS_PER_BANK)
          fail($sformatf("bank %0d reports %0d free addresses at cycle %0d", g, free_addresses[g], cycle));
        if (spread_readings)
          spread_cells.push_back(CELLS_PER_BANK - free_addresses[g]);
      end
    end
    free_read_from.push_back(from);
    free_read_to.push_back(cycle);
    free_read_total.push_back(total);
  endtask

  // A bank's count is sampled once within its own access, so the sum holds every cell stored throughout the
  // reading and none that was never stored during it. The pipeline's pop and free cycles get a few cycles of margin.
  localparam longint POP_FIRST = 12;
  localparam longint POP_LAST = 24;
  localparam longint FREE_FIRST = 0;
  localparam longint FREE_LAST = 12;

  function automatic void check_free_readings();
    int closest_high = BUFFER_CELLS;
    int closest_low = BUFFER_CELLS;
    foreach (free_read_total[r]) begin
      longint from = free_read_from[r];
      longint to = free_read_to[r];
      int ep = -1;
      int always_stored = 0;
      int ever_stored = 0;
      for (int e = 0; e <= model.epoch(); e++)
        if (model.epoch_start[e] <= from && to < model.epoch_end[e])
          ep = e;
      if (ep < 0) begin
        fail($sformatf("bench fault: the free addresses read from cycle %0d to %0d cross a core reset", from, to));
        continue;
      end
      for (int id = 0; id < model.cells(); id++)
        if (model.cell_epoch[id] == ep && model.cell_depart[id] >= 0) begin
          longint picked = model.epoch_zero[ep] + 4 * model.cell_slot[id];
          longint read = model.epoch_zero[ep] + 4 * model.cell_depart[id];
          always_stored += picked + POP_LAST <= from && to < read + FREE_FIRST;
          ever_stored += picked + POP_FIRST <= to && from < read + FREE_LAST;
        end
      if (free_read_total[r] > BUFFER_CELLS - always_stored)
        fail($sformatf("free addresses read from cycle %0d to %0d total %0d, more than %0d less the %0d cells stored throughout",
                       from, to, free_read_total[r], BUFFER_CELLS, always_stored));
      if (free_read_total[r] < BUFFER_CELLS - ever_stored)
        fail($sformatf("free addresses read from cycle %0d to %0d total %0d, fewer than %0d less the %0d cells stored at some cycle",
                       from, to, free_read_total[r], BUFFER_CELLS, ever_stored));
      if (BUFFER_CELLS - always_stored - free_read_total[r] < closest_high)
        closest_high = BUFFER_CELLS - always_stored - free_read_total[r];
      if (free_read_total[r] - BUFFER_CELLS + ever_stored < closest_low)
        closest_low = free_read_total[r] - BUFFER_CELLS + ever_stored;
    end
    if (free_read_total.size() > 0)
      $display("free addresses against the model, %0d readings: at least %0d below the upper bound and %0d above the lower",
               free_read_total.size(), closest_high, closest_low);
  endfunction

  // CELLS PER BANK AGAINST THE MEAN
  // A bank takes at most one cell a batch, and the fill unit's sample misses the picks of the last three batches, so
  // preferred picks take a bank at most 3 cells above the mean. Two more cells cover picks that find no preferred
  // bank available. Below the mean the rule guarantees only the zero sum of the deviations, 23 x 5 cells, so the
  // bound of an eighth of a bank comes from runs of the RTL, which have stayed within 10.2 cells.
  localparam int SPREAD_ABOVE = 5;
  localparam int SPREAD_BELOW = CELLS_PER_BANK / 8;

  // Each bank is compared with the mean over its own partition's access, from the cells that the model holds stored
  // at either end of it, so the buffer's growth during a reading of about 400 cycles does not count against it. A
  // cell is stored from its pop in cycle 15 + i of its batch (pair i) to its free in cycle 4 of its departure slot.
  function automatic void check_bank_spread();
    int readings = spread_cells.size() / BANK_COUNT;
    int worst_above [BANK_COUNT];        // in 1/BANK_COUNT of a cell
    int worst_below [BANK_COUNT];
    int over_above [BANK_COUNT];         // readings beyond the bound
    int over_below [BANK_COUNT];
    string seen_above [BANK_COUNT];
    string seen_below [BANK_COUNT];
    int most_above = 0;
    int most_below = 0;
    longint popped [];
    longint freed [];

    foreach (worst_above[g]) begin
      worst_above[g] = -BUFFER_CELLS;
      worst_below[g] = -BUFFER_CELLS;
      over_above[g] = 0;
      over_below[g] = 0;
    end
    popped = new[model.cells()];
    freed = new[model.cells()];
    for (int id = 0; id < model.cells(); id++) begin
      longint zero = model.epoch_zero[model.cell_epoch[id]];
      popped[id] = zero + 4 * model.cell_slot[id] + 15 + model.cell_port[id] / 2;
      freed[id] = model.cell_depart[id] >= 0 ? zero + 4 * model.cell_depart[id] + 4 : popped[id];
    end

    for (int r = 0; r < readings; r++) begin
      int ep = -1;
      int low [PORTS];
      int high [PORTS];
      for (int e = 0; e <= model.epoch(); e++)
        if (model.epoch_start[e] <= spread_from[r * PORTS] && spread_to[r * PORTS + PORTS - 1] < model.epoch_end[e])
          ep = e;
      if (ep < 0) begin
        fail($sformatf("bench fault: the free addresses read from cycle %0d to %0d cross a core reset",
                       spread_from[r * PORTS], spread_to[r * PORTS + PORTS - 1]));
        continue;
      end

      // stored cells at both ends of every partition's access
      foreach (low[p]) begin
        low[p] = 0;
        high[p] = 0;
      end
      for (int id = 0; id < model.cells(); id++)
        if (model.cell_epoch[id] == ep)
          for (int p = 0; p < PORTS; p++) begin
            low[p] += popped[id] <= spread_from[r * PORTS + p] && spread_from[r * PORTS + p] < freed[id];
            high[p] += popped[id] <= spread_to[r * PORTS + p] && spread_to[r * PORTS + p] < freed[id];
          end

      for (int g = 0; g < BANK_COUNT; g++) begin
        int p = g / BANKS;
        int cells = spread_cells[r * BANK_COUNT + g];
        int mean_low = low[p] < high[p] ? low[p] : high[p];
        int mean_high = low[p] < high[p] ? high[p] : low[p];
        int above = cells * BANK_COUNT - mean_high;
        int below = mean_low - cells * BANK_COUNT;
        string seen = $sformatf("%0d cells from cycle %0d to %0d, mean %0.2f to %0.2f", cells, spread_from[r * PORTS + p],
                                spread_to[r * PORTS + p], real'(mean_low) / BANK_COUNT, real'(mean_high) / BANK_COUNT);
        over_above[g] += above > SPREAD_ABOVE * BANK_COUNT;
        over_below[g] += below > SPREAD_BELOW * BANK_COUNT;
        if (above > worst_above[g]) begin
          worst_above[g] = above;
          seen_above[g] = seen;
        end
        if (below > worst_below[g]) begin
          worst_below[g] = below;
          seen_below[g] = seen;
        end
      end
    end

    // one line per bank and side, with its worst reading
    for (int g = 0; g < BANK_COUNT && readings > 0; g++) begin
      if (over_above[g] > 0)
        fail($sformatf("bank %0d above the mean by more than %0d cells in %0d of %0d readings, by %0.2f at most (%s)", g,
                       SPREAD_ABOVE, over_above[g], readings, real'(worst_above[g]) / BANK_COUNT, seen_above[g]));
      if (over_below[g] > 0)
        fail($sformatf("bank %0d below the mean by more than %0d cells in %0d of %0d readings, by %0.2f at most (%s)", g,
                       SPREAD_BELOW, over_below[g], readings, real'(worst_below[g]) / BANK_COUNT, seen_below[g]));
      if (worst_above[g] > worst_above[most_above])
        most_above = g;
      if (worst_below[g] > worst_below[most_below])
        most_below = g;
    end
    if (readings > 0)
      $display("cells per bank against the mean, %0d readings: at most %0.2f above (bank %0d, bound %0d) and %0.2f below (bank %0d, bound %0d)",
               readings, real'(worst_above[most_above]) / BANK_COUNT, most_above, SPREAD_ABOVE,
               real'(worst_below[most_below]) / BANK_COUNT, most_below, SPREAD_BELOW);
  endfunction

  function automatic string bank_list(int free_addresses [BANK_COUNT]);
    string text = "";
    foreach (free_addresses[g])
      text = {text, $sformatf(" %0d", free_addresses[g])};
    return text;
  endfunction

  // Polls the top's count of banks reporting free addresses until it falls below the admission bound.
  task automatic wait_for_bound(int limit_slots, output bit reached);
    logic [31:0] data;
    longint limit = cycle + 4 * longint'(limit_slots);
    reached = 0;
    while (!reached && cycle < limit) begin
      ring_read(TOP_NODE, REG_FREE_BANKS, data);
      reached = data < ADMIT_BANKS;
    end
  endtask

  // EVEN FILL AT THE ADMISSION BOUND
  // Every port sends every slot, port p to output (p + s) mod 6, so the buffer gains two cells a slot on outputs
  // 0 to 5 and the start bank must spread them over all banks. Once the bank rule binds, cells keep coming for 400
  // slots while the free counts are read over the ring. Many banks then stand a few addresses above the threshold,
  // and pops of the batches in flight take them below it between a batch's admission and its own picks.
  localparam int FILL_OUTPUTS = 6;
  int fewest_free_banks;
  int fewest_free_addresses;
  int most_near_threshold;               // banks with 4 to 7 free addresses in one reading
  int fill_readings;

  task automatic run_even_fill();
    int free_addresses [BANK_COUNT];
    logic [31:0] data;
    longint limit;
    bit reached;
    watchdog_cycles = cycle + 40000;
    traffic = TRAFFIC_RANDOM;
    round_outputs = FILL_OUTPUTS;
    foreach (port_phase[p])
      port_phase[p] = p % 4;
    fewest_free_banks = BANK_COUNT;
    fewest_free_addresses = CELLS_PER_BANK;
    most_near_threshold = 0;
    fill_readings = 0;

    wait_for_bound(2000, reached);
    if (!reached)
      fail("the bank rule never bound in 2,000 slots of even fill");

    // hold at the bound
    limit = cycle + 4 * 400;
    spread_readings = 1;
    while (reached && cycle < limit) begin
      int near = 0;
      ring_read(TOP_NODE, REG_FREE_BANKS, data);
      if (data < fewest_free_banks)
        fewest_free_banks = data;
      read_free_addresses(free_addresses);
      foreach (free_addresses[g]) begin
        if (free_addresses[g] < fewest_free_addresses)
          fewest_free_addresses = free_addresses[g];
        near += free_addresses[g] >= FREE_THRESHOLD && free_addresses[g] < 2 * FREE_THRESHOLD;
      end
      if (near > most_near_threshold)
        most_near_threshold = near;
      fill_readings++;
      if (fill_readings == 1)
        $display("free addresses per bank at the bound:%s", bank_list(free_addresses));
      expect_no_failure("cells kept coming at the bank bound");
    end
    spread_readings = 0;
    stop_traffic();
    drain(1200);
  endtask

  function automatic void check_even_fill();
    check_bank_bound(FILL_OUTPUTS);
    $display("at the bound, %0d readings: fewest banks reporting free %0d, fewest free addresses in a bank %0d, up to %0d banks with 4 to 7 free",
             fill_readings, fewest_free_banks, fewest_free_addresses, most_near_threshold);
    if (fill_readings < 2)
      fail($sformatf("only %0d readings of the free counts at the bound", fill_readings));
  endfunction

  // CONGESTED OUTPUT
  // Ports 0 and 1 send every slot to output 3 for 300 slots, so that output 3 has a cell in every departure slot
  // and its egress sends one cell a slot. The other ports send 30% to the other outputs. In the first part the
  // neighbour of output 3 returns every credit 24 cycles after the cell's first beat, the latest the contract
  // allows, and nothing may be lost. In the second part it forwards cells at the 100G rate only, 25 credits in
  // 144 cycles, which breaks the contract, and the holding-buffer drops must follow the replay.
  localparam int CONGESTED_OUTPUT = 3;
  localparam int CONGESTED_SLOTS = 300;
  longint congested_second;              // first cycle of the second part
  int congested_credits;                 // credits given to output 3 in the second part
  longint congested_span;

  task automatic congested_traffic();
    traffic = TRAFFIC_RANDOM;
    load_percent = 30;
    avoid[CONGESTED_OUTPUT] = 1;
    for (int p = 0; p < 2; p++) begin
      fixed_dest[p] = CONGESTED_OUTPUT;
      port_phase[p] = 2 * p + 1;
      port_load[p] = 100;
    end
    wait_slots(CONGESTED_SLOTS);
    drain(CONGESTED_SLOTS * 2 + 200);
  endtask

  task automatic run_congested_output();
    int given;
    watchdog_cycles = cycle + 30000;
    return_min[CONGESTED_OUTPUT] = RETURN_CYCLES;
    return_max[CONGESTED_OUTPUT] = RETURN_CYCLES;
    congested_traffic();

    congested_second = cycle;
    given = out_credits_given[CONGESTED_OUTPUT];
    return_min[CONGESTED_OUTPUT] = 4;
    return_max[CONGESTED_OUTPUT] = 4;
    drain_credits[CONGESTED_OUTPUT] = 25;
    drain_cycles[CONGESTED_OUTPUT] = 144;
    congested_traffic();
    congested_credits = out_credits_given[CONGESTED_OUTPUT] - given;
    congested_span = cycle - congested_second;
  endtask

  function automatic void check_congested_output();
    int admitted [2] = '{0, 0};
    int dropped [2] = '{0, 0};
    int waited [2] = '{0, 0};
    int run = 0;
    int longest = 0;
    longint previous = -10;
    for (int id = 0; id < model.cells(); id++) begin
      int part = model.cell_in[id] >= congested_second;
      if (model.cell_dest[id] != CONGESTED_OUTPUT || model.cell_depart[id] < 0)
        continue;
      admitted[part]++;
      dropped[part] += model.cell_cause[id] == EGRESS_DROP;
      waited[part] += model.cell_out[id] > due_cycle(id);
      if (part == 0) begin
        run = model.cell_depart[id] == previous + 1 ? run + 1 : 1;
        previous = model.cell_depart[id];
        if (run > longest)
          longest = run;
      end
    end
    $display("output %0d, credits at the latest return: %0d cells admitted, %0d waited, %0d dropped, up to %0d consecutive departure slots",
             CONGESTED_OUTPUT, admitted[0], waited[0], dropped[0], longest);
    $display("output %0d, credits at the 100G rate (%0d in %0d cycles): %0d cells admitted, %0d waited, %0d dropped (%0.1f%%)",
             CONGESTED_OUTPUT, congested_credits, congested_span, admitted[1], waited[1], dropped[1],
             admitted[1] > 0 ? 100.0 * dropped[1] / admitted[1] : 0.0);
    if (dropped[0] != 0)
      fail($sformatf("output %0d dropped %0d cells with every credit returned in time", CONGESTED_OUTPUT, dropped[0]));
    if (longest < CONGESTED_SLOTS)
      fail($sformatf("output %0d had only %0d consecutive departure slots", CONGESTED_OUTPUT, longest));
    if (dropped[1] == 0)
      fail($sformatf("output %0d dropped nothing with credits at the 100G rate", CONGESTED_OUTPUT));
  endfunction

  // BEAT GAP
  // Port 2 sends one cell with a cycle between its second and third beats, which the ingress cell bus does not
  // allow. The ingress must stop the run on an assertion, so reaching the end of this run is a failure.
  localparam int GAP_PORT = 2;
  localparam int GAP_OUTPUT = 5;
  string gap_beats[$];

  always @(negedge core_clk)
    if (gap_cell >= 0 && egress_valid[GAP_OUTPUT] === 1'b1) begin
      logic [127:0] data;
      string beat;
      data = egress_data[GAP_OUTPUT];
      beat = $sformatf("cell %0d beat %0d", beat_id(data), data[81:80]);
      if (data !== beat_data(beat_id(data), int'(data[81:80])))
        beat = {beat, " (data corrupted)"};
      if (egress_first[GAP_OUTPUT] === 1'b1 && beat_id(data) == gap_cell)
        gap_beats.delete();
      if (gap_beats.size() < 4 && (gap_beats.size() > 0 || egress_first[GAP_OUTPUT] === 1'b1 && beat_id(data) == gap_cell))
        gap_beats.push_back(beat);
    end

  task automatic run_beat_gap();
    longint slot;
    watchdog_cycles = cycle + 20000;
    traffic = TRAFFIC_SCRIPT;
    gap_port = GAP_PORT;
    slot = drive_slot() + 2;
    script_cell(GAP_PORT, slot, 0, GAP_OUTPUT);
    script_cell(GAP_PORT, slot + 2, 1, GAP_OUTPUT);
    script_cell(GAP_PORT, slot + 3, 2, GAP_OUTPUT);
    wait_script();
    drain(60);
  endtask

  function automatic void check_beat_gap();
    string text = "";
    foreach (gap_beats[i])
      text = {text, i == 0 ? " " : ", ", gap_beats[i]};
    if (gap_cell < 0 || !gap_made)
      fail("bench fault: the cell with the beat gap was never sent");
    else
      $display("cell %0d with a gap after its second beat on port %0d: left output %0d at cycle %0d with%s",
               gap_cell, GAP_PORT, GAP_OUTPUT, model.cell_out[gap_cell], gap_beats.size() > 0 ? text : " no beat");
    fail("no assertion stopped the run on a cell whose beats were not on consecutive cycles");
  endfunction

  // BURSTS WITH A PERIOD OF THE BANK COUNT
  // Outputs 0 to 2 are first filled to about 78% of the buffer by every port sending every slot, port p to output
  // (p + s) mod 3. Then all eight ports send only in the same first half of every period, 12 of 24 slots and in a
  // second pass 24 of 48, still to outputs 0 to 2. Three outputs leave three cells a slot, so the buffer keeps
  // growing by one cell a slot until the bank rule binds. The start bank must spread these bursts over all banks,
  // so the first bank drop must not come before 90% of the buffer.
  localparam int BURST_OUTPUTS = 3;
  localparam int BURST_BUILD_SLOTS = 480;
  int burst_every_of [2] = '{24, 48};
  int burst_length_of [2] = '{12, 24};
  longint burst_from [2];                // first slot of each pass
  int burst_free [2][BANK_COUNT];
  int burst_free_banks [2];
  bit burst_reached [2];

  task automatic run_burst_period();
    logic [31:0] data;
    watchdog_cycles = cycle + 60000;
    foreach (port_phase[p])
      port_phase[p] = p % 4;
    for (int pass = 0; pass < 2; pass++) begin
      burst_from[pass] = drive_slot();
      traffic = TRAFFIC_RANDOM;
      round_outputs = BURST_OUTPUTS;
      burst_every = 0;
      wait_slots(BURST_BUILD_SLOTS);

      burst_every = burst_every_of[pass];
      burst_length = burst_length_of[pass];
      wait_for_bound(1500, burst_reached[pass]);
      if (!burst_reached[pass])
        fail($sformatf("bursts of %0d in %0d slots: the bank rule never bound in 1,500 slots", burst_length,
                       burst_every));
      ring_read(TOP_NODE, REG_FREE_BANKS, data);
      burst_free_banks[pass] = data;
      read_free_addresses(burst_free[pass]);
      wait_slots(burst_every);
      drain(1400);
    end
  endtask

  function automatic void check_burst_period();
    for (int pass = 0; pass < 2; pass++) begin
      longint pass_end = pass == 0 ? burst_from[1] : 64'h3FFF_FFFF_FFFF_FFFF;
      int first = -1;
      string what = $sformatf("bursts of %0d in %0d slots", burst_length_of[pass], burst_every_of[pass]);
      foreach (model.bank_drop_slot[i])
        if (first < 0 && model.bank_drop_slot[i] >= burst_from[pass] && model.bank_drop_slot[i] < pass_end)
          first = i;
      if (first < 0) begin
        fail($sformatf("%s: the model found no bank drop", what));
        continue;
      end
      $display("%s: first bank drop in slot %0d with %0d cells held (%0.1f%% of %0d)", what,
               model.bank_drop_slot[first], model.bank_drop_held[first],
               100.0 * model.bank_drop_held[first] / BUFFER_CELLS, BUFFER_CELLS);
      $display("%s: %0d banks reporting free, free addresses per bank:%s", what, burst_free_banks[pass],
               bank_list(burst_free[pass]));
      if (model.bank_drop_held[first] * 10 < BUFFER_CELLS * 9)
        fail($sformatf("%s: the first bank drop came at %0d held cells, below 90%% of the buffer", what,
                       model.bank_drop_held[first]));
      for (int id = 0; id < model.cells(); id++)
        if (model.cell_cause[id] == CAP_DROP && model.cell_slot[id] >= burst_from[pass] &&
            model.cell_slot[id] <= model.bank_drop_slot[first]) begin
          fail($sformatf("%s: a cap drop in slot %0d came before the first bank drop", what, model.cell_slot[id]));
          break;
        end
    end
  endfunction

  // PERIODIC TRAFFIC ON TWO CONGESTED OUTPUTS
  // From an even slot every port sends in phase 0, some ports every slot and the rest only in even slots. Outputs 2
  // and 7 are offered two cells a slot and fill to their caps, the other outputs one a slot. The buffer then holds
  // about 2,070 cells, 67% of it at 3 banks a partition and 50% at 4, so no batch may be dropped for banks and only
  // the cap may drop cells. A start bank that moves by the admitted cells alone comes back to a few banks with the
  // period of this traffic, at 24 banks from the start and at 32 once the caps bind, and the picks pile up there.
  // At 4 banks that takes about 2,000 slots.
  // A second pass repeats a three-slot pattern of 3, 5 and 7 cells from an empty buffer, in which outputs 1 and 6
  // are offered four cells every three slots and fill to their caps after about 3,050 slots. A placement unit that
  // merges the last pair of a batch with the preference rotated by the next batch's start fills a few banks with
  // these outputs' cells and drops batches for banks at about half the buffer.
  localparam int PERIODIC_SLOTS = 2400;
  localparam int THREE_SLOTS = 3300;
  localparam int three_pattern [3][PORTS] = '{'{-1, -1, -1, -1, -1, 0, 6, 1}, '{-1, 5, 3, 1, -1, 3, -1, 6},
                                              '{6, 4, 0, -1, 1, 0, 1, 6}};
  localparam int periodic_every [2][PORTS] = '{'{-1, -1, 2, -1, 0, 1, 2, -1}, '{-1, -1, 2, -1, 0, -1, 2, 3}};
  localparam int periodic_even [2][PORTS] = '{'{7, 7, -1, 7, -1, -1, -1, 7}, '{7, 7, -1, 7, -1, 7, -1, -1}};
  longint periodic_from;
  longint three_from;
  int periodic_readings;
  int periodic_cells [BANK_COUNT];       // cells per bank at the first reading with the fullest bank
  int periodic_most;
  int periodic_total;
  longint periodic_at;

  task automatic run_periodic_fill();
    int free_addresses [BANK_COUNT];
    int pattern = BANKS - 3;
    longint stop;
    watchdog_cycles = cycle + 4 * (PERIODIC_SLOTS + THREE_SLOTS + 6000);
    foreach (return_min[p]) begin
      return_min[p] = 1;
      return_max[p] = RETURN_CYCLES;
    end
    if (pattern < 0 || pattern > 1) begin
      fail($sformatf("bench fault: no periodic pattern for %0d banks a partition", BANKS));
      return;
    end

    traffic = TRAFFIC_SCRIPT;
    periodic_from = drive_slot() + 2;
    periodic_from += periodic_from % 2;
    for (int j = 0; j < PERIODIC_SLOTS; j++)
      for (int p = 0; p < PORTS; p++) begin
        int dest = j % 2 == 0 && periodic_even[pattern][p] >= 0 ? periodic_even[pattern][p] : periodic_every[pattern][p];
        if (dest >= 0)
          script_cell(p, periodic_from + j, 0, dest);
      end

    // cells per bank over the ring while the traffic runs
    periodic_readings = 0;
    periodic_most = -1;
    stop = model.epoch_zero[model.epoch()] + 4 * (periodic_from + PERIODIC_SLOTS);
    spread_readings = 1;
    while (cycle < stop) begin
      int total = 0;
      int most = 0;
      read_free_addresses(free_addresses);
      foreach (free_addresses[g]) begin
        total += CELLS_PER_BANK - free_addresses[g];
        if (CELLS_PER_BANK - free_addresses[g] > most)
          most = CELLS_PER_BANK - free_addresses[g];
      end
      if (most > periodic_most) begin
        periodic_most = most;
        periodic_total = total;
        periodic_at = drive_slot() - periodic_from;
        foreach (free_addresses[g])
          periodic_cells[g] = CELLS_PER_BANK - free_addresses[g];
      end
      periodic_readings++;
    end
    spread_readings = 0;
    wait_script();
    drain(1300);

    // three-slot pattern
    traffic = TRAFFIC_SCRIPT;
    three_from = drive_slot() + 2;
    for (int j = 0; j < THREE_SLOTS; j++)
      for (int p = 0; p < PORTS; p++)
        if (three_pattern[j % 3][p] >= 0)
          script_cell(p, three_from + j, 0, three_pattern[j % 3][p]);
    stop = model.epoch_zero[model.epoch()] + 4 * (three_from + THREE_SLOTS);
    spread_readings = 1;
    while (cycle < stop)
      read_free_addresses(free_addresses);
    spread_readings = 0;
    wait_script();
    drain(1400);
  endtask

  // Outputs offered at most one cell a slot lose nothing, and the others lose cells only at the cap, the first at
  // 1,024 held cells. A bank drop in the pass, if any, comes at 90% of the buffer or more.
  function automatic void check_periodic_pass(string what, longint from, longint to, int slots);
    int offered [PORTS];
    int lost [PORTS];
    int capped [PORTS];
    int bank_cells = 0;
    int sent = 0;
    int first = -1;
    int batches = 0;
    foreach (offered[o]) begin
      offered[o] = 0;
      lost[o] = 0;
      capped[o] = 0;
    end
    for (int id = 0; id < model.cells(); id++)
      if (model.cell_slot[id] >= from && model.cell_slot[id] < to) begin
        int o = model.cell_dest[id];
        offered[o]++;
        lost[o] += model.cell_out[id] < 0;
        capped[o] += model.cell_cause[id] == CAP_DROP;
        bank_cells += model.cell_cause[id] == BANK_DROP;
        sent++;
      end

    for (int o = 0; o < PORTS; o++) begin
      bit congested = offered[o] > slots;
      if (offered[o] == 0)
        continue;
      if (congested)
        $display("output %0d: %0d cells offered, %0d lost, %0d of them at the cap, first cap drop at %0d held (%s)",
                 o, offered[o], lost[o], capped[o], model.cap_held[o], what);
      else
        $display("output %0d: %0d cells offered, %0d lost (%s)", o, offered[o], lost[o], what);
      if (!congested && lost[o] != 0)
        fail($sformatf("output %0d, offered at most one cell a slot, lost %0d cells in the %s", o, lost[o], what));
      if (congested && lost[o] != capped[o])
        fail($sformatf("output %0d lost %0d cells other than at its cap in the %s", o, lost[o] - capped[o], what));
      if (congested && model.cap_held[o] < 0)
        fail($sformatf("output %0d never reached its cap in the %s", o, what));
      else if (congested && model.cap_held[o] != OUTPUT_CAP)
        fail($sformatf("output %0d: first cap drop at %0d held cells, not 1,024, in the %s", o, model.cap_held[o], what));
    end

    foreach (model.bank_drop_slot[i])
      if (model.bank_drop_slot[i] >= from && model.bank_drop_slot[i] < to) begin
        batches++;
        if (first < 0)
          first = i;
      end
    if (first >= 0) begin
      $display("first bank drop of the %s in slot %0d, %0d slots into the traffic, with %0d cells held (%0.1f%% of %0d); %0d batches and %0d of %0d cells dropped for banks",
               what, model.bank_drop_slot[first], model.bank_drop_slot[first] - from, model.bank_drop_held[first],
               100.0 * model.bank_drop_held[first] / BUFFER_CELLS, BUFFER_CELLS, batches, bank_cells, sent);
      if (model.bank_drop_held[first] * 10 < BUFFER_CELLS * 9)
        fail($sformatf("the first bank drop came at %0d held cells, below 90%% of the buffer, in the %s",
                       model.bank_drop_held[first], what));
    end else
      $display("no bank drop in the %s", what);
  endfunction

  function automatic void check_periodic_fill();
    int pattern = BANKS - 3;
    int fewest = CELLS_PER_BANK;
    int most = 0;
    int first = -1;
    string cells_text = "";
    if (pattern < 0 || pattern > 1)
      return;

    check_periodic_pass("two-slot pattern", periodic_from, three_from, PERIODIC_SLOTS);
    check_periodic_pass("three-slot pattern", three_from, three_from + THREE_SLOTS, THREE_SLOTS);

    foreach (model.bank_drop_slot[i])
      if (first < 0 && model.bank_drop_slot[i] >= periodic_from && model.bank_drop_slot[i] < three_from)
        first = i;
    foreach (periodic_cells[g]) begin
      cells_text = {cells_text, $sformatf(" %0d", periodic_cells[g])};
      if (periodic_cells[g] < fewest)
        fewest = periodic_cells[g];
      if (periodic_cells[g] > most)
        most = periodic_cells[g];
    end
    $display("cells per bank at the first reading with the fullest bank, %0d slots into the traffic, of %0d readings (%0d cells held):%s",
             periodic_at, periodic_readings, periodic_total, cells_text);
    if (first >= 0)
      $display("FIGURE bank_drop_held %0d", model.bank_drop_held[first]);
    $display("FIGURE bank_cells_fewest %0d", fewest);
    $display("FIGURE bank_cells_most %0d", most);
    if (periodic_readings < 2)
      fail($sformatf("only %0d readings of the free addresses", periodic_readings));
  endfunction
