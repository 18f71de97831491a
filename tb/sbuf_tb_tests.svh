  // RESULTS KEPT FOR THE CHECKS AT THE END
  longint window_from;
  longint window_to;
  int cap_outputs [2] = '{5, 2};
  int single_ids[$];
  int single_phases[$];
  int batch_ids[$];
  bit short_gap [PORTS] = '{default: 0};
  bit long_gap [PORTS] = '{default: 0};

  // REGISTER ADDRESSES FOR THE REGISTER RUN
  localparam logic [31:0] scratch_patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
  localparam int slice_unused_addresses [3] = '{'h008, 'h00F, 'h3FF};
  localparam int top_unused_addresses [9] = '{'h001, 'h00F, 'h018, 'h01F, 'h028, 'h038, 'h03F, 'h043, 'h3FF};
  localparam int top_read_only_addresses [27] = '{'h000,
                                        'h010, 'h011, 'h012, 'h013, 'h014, 'h015, 'h016, 'h017,
                                        'h020, 'h021, 'h022, 'h023, 'h024, 'h025, 'h026, 'h027,
                                        'h030, 'h031, 'h032, 'h033, 'h034, 'h035, 'h036, 'h037,
                                        'h040, 'h042};

  function automatic longint due_cycle(int id);
    return model.epoch_zero[model.cell_epoch[id]] + 4 * model.cell_depart[id] + 6;
  endfunction

  // WORKLOAD
  // Every port sends a cell every slot at a fixed phase, and the destinations of each slot are a permutation of the
  // outputs, so that every output is offered exactly one cell a slot.
  task automatic run_workload();
    longint first_slot;
    longint last_slot;
    longint slot;
    watchdog_cycles = cycle + 40000;
    return_min = '{4, 4, 4, 4, 4, 4, 4, 4};
    return_max = '{12, 12, 12, 12, 12, 12, 12, 12};
    foreach (port_phase[p])
      port_phase[p] = rng.below(4);

    // Every port sends to output k for four slots, for k = 1 to 7, which leaves output k 4k slots behind. The
    // cells of one departure slot then come from eight batches, and most queries find earlier bookings in the maps.
    traffic = TRAFFIC_SCRIPT;
    slot = drive_slot() + 2;
    for (int k = 1; k < PORTS; k++)
      repeat (4) begin
        for (int p = 0; p < PORTS; p++)
          script_cell(p, slot, port_phase[p], k);
        slot++;
      end
    wait_script();

    first_slot = drive_slot() + 1;
    traffic = TRAFFIC_PERMUTATION;
    wait_slots(1500);
    last_slot = drive_slot() - 1;
    stop_traffic();
    // steady window: departures of the batches from the 100th on
    window_from = model.epoch_zero[model.epoch()] + 4 * (first_slot + 100 + longint'(LATENCY_SLOTS)) + 6;
    window_to = model.epoch_zero[model.epoch()] + 4 * (last_slot - 10 + longint'(LATENCY_SLOTS)) + 6;
    drain(200);
  endtask

  function automatic void check_workload();
    int fewest = -1;
    real cycles_per_cell;
    for (int o = 0; o < PORTS; o++) begin
      int count = model.delivered_between(o, window_from, window_to);
      $display("output %0d: %0d cells in %0d cycles", o, count, window_to - window_from);
      if (fewest < 0 || count < fewest)
        fewest = count;
    end
    cycles_per_cell = fewest > 0 ? real'(window_to - window_from) / real'(fewest) : 999.0;
    $display("FIGURE cycles_per_cell %0.3f", cycles_per_cell);
  endfunction

  // SINGLE CELLS
  task automatic run_single();
    watchdog_cycles = cycle + 20000;
    traffic = TRAFFIC_SCRIPT;
    for (int p = 0; p < PORTS; p++)
      for (int phase = 0; phase < 4; phase++) begin
        script_cell(p, drive_slot() + 2, phase, (p + 3 * phase + 1) % PORTS);
        wait_script();
        single_ids.push_back(last_id[p]);
        single_phases.push_back(phase);
        wait_slots(LATENCY_SLOTS + 3);
      end
    drain(50);
  endtask

  function automatic void check_single();
    int shortest [4];
    int longest [4];
    foreach (shortest[phase]) begin
      shortest[phase] = 1000;
      longest[phase] = 0;
    end
    foreach (single_ids[i]) begin
      int id = single_ids[i];
      int phase = single_phases[i];
      int latency = int'(model.cell_out[id] - model.cell_in[id]);
      if (model.cell_out[id] < 0)
        fail($sformatf("lone cell %0d never left", id));
      else if (latency != 4 * LATENCY_SLOTS + 6 - phase)
        fail($sformatf("lone cell %0d with its first beat in phase %0d took %0d cycles, expected %0d",
                       id, phase, latency, 4 * LATENCY_SLOTS + 6 - phase));
      if (latency < shortest[phase])
        shortest[phase] = latency;
      if (latency > longest[phase])
        longest[phase] = latency;
    end
    foreach (shortest[phase])
      $display("latency, first beat in phase %0d: %0d to %0d cycles from the ingress port register to the egress first beat",
               phase, shortest[phase], longest[phase]);
  endfunction

  // EIGHT CELLS TO ONE OUTPUT IN ONE SLOT
  task automatic run_same_slot();
    longint slot;
    watchdog_cycles = cycle + 20000;
    traffic = TRAFFIC_SCRIPT;

    // every output in turn, phases drawn per port
    for (int o = 0; o < PORTS; o++) begin
      slot = drive_slot() + 2;
      for (int p = 0; p < PORTS; p++)
        script_cell(p, slot, rng.below(4), o);
      wait_script();
      for (int p = 0; p < PORTS; p++)
        batch_ids.push_back(last_id[p]);
      wait_slots(2 * PORTS + LATENCY_SLOTS);
    end

    // two full batches back to back: the second waits behind the first
    slot = drive_slot() + 2;
    for (int p = 0; p < PORTS; p++) begin
      script_cell(p, slot, 3, 2);
      script_cell(p, slot + 1, 3, 2);
    end
    wait_script();
    wait_slots(3 * PORTS + LATENCY_SLOTS);

    // two outputs interleaved in one batch, and the even ports in phase 0 with the odd ports in phase 3
    slot = drive_slot() + 2;
    for (int p = 0; p < PORTS; p++)
      script_cell(p, slot, (p % 2) * 3, p % 2 == 0 ? 4 : 6);
    wait_script();
    wait_slots(PORTS + LATENCY_SLOTS + 4);
    drain(60);
  endtask

  function automatic void check_same_slot();
    for (int b = 0; b < batch_ids.size() / PORTS; b++) begin
      string order = "";
      for (int p = 0; p < PORTS; p++) begin
        int id = batch_ids[b * PORTS + p];
        longint first = model.cell_out[batch_ids[b * PORTS]];
        if (model.cell_depart[id] != model.cell_slot[id] + longint'(LATENCY_SLOTS) + longint'(p))
          fail($sformatf("cell of port %0d in a full batch to output %0d got slot %0d, expected %0d", p,
                         model.cell_dest[id], model.cell_depart[id], model.cell_slot[id] + longint'(LATENCY_SLOTS) + longint'(p)));
        if (model.cell_out[id] != first + 4 * p)
          fail($sformatf("cell of port %0d in a full batch to output %0d left at cycle %0d, expected %0d", p,
                         model.cell_dest[id], model.cell_out[id], first + 4 * p));
        order = {order, $sformatf(" %0d", model.cell_port[id])};
      end
      if (b == 0)
        $display("eight cells to output 0 in slot %0d leave in port order%s", model.cell_slot[batch_ids[0]], order);
    end
  endfunction

  // RANDOM TRAFFIC WITH A BUILDING AND DRAINING HOT SPOT
  task automatic run_random();
    watchdog_cycles = cycle + 40000;
    foreach (return_min[p]) begin
      return_min[p] = rng.range(1, 6);
      return_max[p] = return_min[p] + rng.range(0, 16);
    end
    traffic = TRAFFIC_RANDOM;
    load_percent = 97;
    hot_outputs = 1;
    hot_percent = 16;
    wait_slots(500);
    hot_outputs = 0;
    load_percent = 90;
    wait_slots(700);
    drain(400);
  endtask

  // COUNTER CARRY
  // Every port sends a cell every slot at a fixed phase, to a permutation of the outputs, until each port has sent
  // and each output has been offered 65,536 cells since the reset. Every partition's received and sent counters then
  // carry into bit 16 just before the closing check reads them. That takes about 262,000 cycles, the least that one
  // cell a slot on each port allows.
  localparam int CARRY_CELLS = 1 << 16;

  task automatic run_counter_carry();
    int offered [PORTS] = '{default: 0};
    int counted = 0;
    bit more = 1;
    watchdog_cycles = cycle + 4 * longint'(CARRY_CELLS) + 20000;
    return_min = '{4, 4, 4, 4, 4, 4, 4, 4};
    return_max = '{12, 12, 12, 12, 12, 12, 12, 12};
    foreach (port_phase[p])
      port_phase[p] = p % 4;
    traffic = TRAFFIC_PERMUTATION;
    while (more) begin
      wait_slots(1);
      for (; counted < model.cells(); counted++)
        if (model.cell_epoch[counted] == model.epoch())
          offered[model.cell_dest[counted]]++;
      more = 0;
      for (int p = 0; p < PORTS; p++)
        more |= in_cells[p] < CARRY_CELLS || offered[p] < CARRY_CELLS;
    end
    drain(200);
  endtask

  function automatic void check_counter_carry();
    for (int p = 0; p < PORTS; p++)
      if (model.received[p] < CARRY_CELLS || model.sent[p] < CARRY_CELLS)
        fail($sformatf("bench fault: partition %0d counted %0d cells in and %0d out, short of %0d", p,
                       model.received[p], model.sent[p], CARRY_CELLS));
    $display("every port sent and every output delivered at least %0d cells", CARRY_CELLS);
  endfunction

  // CORE RESET IN MID-TRAFFIC
  // Four core resets cut running traffic. Before the first two a ring write is taken just ahead of the reset, once
  // for the last slice on the ring and once for the top, which is the first node, and the second reset is held low
  // for the shortest time allowed. During the third an access is offered, and before the fourth a read of the last
  // slice is taken. Every access is answered once, a read with its register's value, and a scratch register
  // written across a reset reads its value or 0. The neighbours give their credits late after each reset, so that
  // cells wait for the first one.
  task automatic run_core_reset();
    watchdog_cycles = cycle + 40000;
    traffic = TRAFFIC_RANDOM;
    load_percent = 90;
    eager_after_reset = 1;
    credit_delay = 80;
    wait_slots(150);
    ring_write(3, REG_SCRATCH, 32'h1234_5678);
    reset_with_pending_access(1, 7, REG_SCRATCH, 32'hC0DE_0007, 42);
    expect_register(3, REG_SCRATCH, 32'h0, "scratch after the core reset");
    wait_slots(150);
    check_resumed();
    reset_with_pending_access(1, TOP_NODE, REG_TOP_SCRATCH, 32'hC0DE_0041, CORE_RESET_MIN);
    wait_slots(150);
    check_resumed();
    reset_with_offered_read();
    wait_slots(150);
    check_resumed();
    reset_with_pending_access(0, 7, REG_IDENTITY, SLICE_IDENTITY + 7, 42);
    wait_slots(150);
    check_resumed();
    drain(400);
  endtask

  // A write must leave its register with the value or 0, and a read must return the value.
  task automatic reset_with_pending_access(bit write, int node, int register, logic [31:0] value, int length);
    logic [31:0] data;
    ring_offer(write, node, register, write ? value : 32'h0);
    #(0.3);
    core_rst_n = 0;
    @(negedge core_clk);
    repeat (length) @(negedge core_clk);
    core_rst_n = 1;
    ring_wait(write, node, register, data);
    if (!write) begin
      if (data !== value)
        fail($sformatf("a read of node %0d register 0x%03x taken before a core reset returned 0x%08x, expected 0x%08x",
                       node, register, data, value));
      return;
    end

    // a second answer would come while the ring is idle, where the monitor fails it
    repeat (40) @(negedge ring_clk);
    ring_read(node, register, data);
    $display("node %0d register 0x%03x reads 0x%08x after a write taken just before a core reset of %0d cycles", node,
             register, data, length);
    if (data !== value && data !== 32'h0)
      fail($sformatf("node %0d register 0x%03x reads 0x%08x after a write of 0x%08x taken before a core reset", node,
                     register, data, value));
  endtask

  task automatic reset_with_offered_read();
    logic [31:0] data;
    real released;
    bit done = 0;
    #(0.61);
    core_rst_n = 0;
    #(READY_FALL_NS);
    fork
      begin
        ring_read(TOP_NODE, REG_IDENTITY, data);
        done = 1;
      end
    join_none
    #(44.4);
    core_rst_n = 1;
    released = $realtime;
    while (!done)
      @(negedge ring_clk);
    if (ring_accept_time < released)
      fail($sformatf("a ring access offered during the core reset was taken at %0.3f ns, before the release at %0.3f ns",
                     ring_accept_time, released));
    if (data !== TOP_IDENTITY)
      fail($sformatf("the access offered during the core reset read 0x%08x", data));
  endtask

  // Cells of the current epoch were taken in and delivered.
  function automatic void check_resumed();
    int taken = 0;
    int delivered = 0;
    for (int id = 0; id < model.cells(); id++)
      if (model.cell_epoch[id] == model.epoch()) begin
        taken++;
        delivered += model.cell_out[id] >= 0;
      end
    $display("after core reset %0d: %0d cells taken, %0d delivered", model.epoch(), taken, delivered);
    if (delivered == 0)
      fail($sformatf("no cell delivered in the 150 slots after core reset %0d", model.epoch()));
  endfunction

  // RING RESET IN MID-TRAFFIC
  // A ring write is cut by a ring reset at several points of its way, and a second write is offered in the first
  // ring cycle after the reset. The second must be performed, and the first too once its core access has started.
  task automatic run_ring_reset();
    logic [31:0] data;
    watchdog_cycles = cycle + 40000;
    foreach (port_phase[p])
      port_phase[p] = rng.below(4);
    traffic = TRAFFIC_PERMUTATION;
    wait_slots(20);
    for (int round = 0; round < 8; round++) begin
      int node = (round * 3 + 1) % PORTS;
      int delay = round % 4;
      int length = RING_RESET_MIN + round % 3;
      logic [31:0] first = 32'hD500_0000 + round;
      logic [31:0] second = 32'h5D00_0000 + round;
      ring_write(node, REG_SCRATCH, 32'h0);
      ring_offer(1, node, REG_SCRATCH, first);
      repeat (delay) @(negedge ring_clk);
      #(1.1);
      ring_rst_n = 0;
      ring_reset_fall = $realtime;
      ring_busy = 0;
      repeat (length) @(negedge ring_clk);
      #(0.7);
      ring_rst_n = 1;
      ring_release_time = $realtime;
      ring_write(TOP_NODE, REG_TOP_SCRATCH, second);
      ring_read(node, REG_SCRATCH, data);
      if (delay >= 2 && data !== first)
        fail($sformatf("ring write to node %0d cut by a ring reset %0d ring cycles after it was taken was lost (0x%08x)",
                       node, delay, data));
      else if (data !== first && data !== 32'h0)
        fail($sformatf("scratch of node %0d reads 0x%08x after a cut write", node, data));
      expect_register(TOP_NODE, REG_TOP_SCRATCH, second, "write in the first ring cycle after the ring reset");
      wait_slots(10);
    end

    // a ring reset with the ring idle
    #(2.2);
    ring_rst_n = 0;
    ring_reset_fall = $realtime;
    #(5.0 * RING_RESET_MIN + 2.9);
    ring_rst_n = 1;
    ring_release_time = $realtime;
    expect_register(TOP_NODE, REG_IDENTITY, TOP_IDENTITY, "identity after an idle ring reset");
    wait_slots(50);
    drain(200);
  endtask

  // OUTPUT CAP
  // Ports 0 to 2 send every cell to output 5 and ports 3 to 5 every cell to output 2. Each of these outputs leaves
  // one cell a slot, so its held count grows by two a slot until the cap binds. Ports 6 and 7 keep light traffic
  // on the other outputs. Two outputs at the cap, with their neighbours below it, tell the counters apart.
  task automatic run_cap();
    logic [31:0] held;
    watchdog_cycles = cycle + 50000;
    traffic = TRAFFIC_RANDOM;
    for (int p = 0; p < 6; p++) begin
      fixed_dest[p] = cap_outputs[p / 3];
      port_phase[p] = p % 4;
      port_load[p] = 100;
    end
    foreach (cap_outputs[i])
      avoid[cap_outputs[i]] = 1;
    load_percent = 40;
    wait_slots(560);
    repeat (6) begin
      foreach (cap_outputs[i]) begin
        ring_read(TOP_NODE, REG_HELD + cap_outputs[i], held);
        if (held > OUTPUT_CAP || held < OUTPUT_CAP - 8)
          fail($sformatf("output %0d holds %0d cells at the cap", cap_outputs[i], held));
      end
      wait_slots(10);
    end
    stop_traffic();
    drain(1200);
  endtask

  function automatic void check_cap();
    if (model.first_cap_slot < 0)
      fail("the output cap never bound");
    else
      $display("first admission drop: cap drop of output %0d in slot %0d with %0d cells held",
               model.first_cap_output, model.first_cap_slot, model.first_cap_held);
    for (int o = 0; o < PORTS; o++) begin
      bit loaded = o == cap_outputs[0] || o == cap_outputs[1];
      if (loaded && model.cap_held[o] != OUTPUT_CAP)
        fail($sformatf("the first cap drop of output %0d came at %0d held cells, not 1,024", o, model.cap_held[o]));
      if (!loaded && model.cap_drops[o] != 0)
        fail($sformatf("output %0d, never near the cap, has %0d cap drops", o, model.cap_drops[o]));
      if (loaded)
        $display("output %0d: %0d cap drops, %0d cells delivered, peak %0d held", o, model.cap_drops[o], model.sent[o],
                 model.peak_held[o]);
    end
    if (model.first_bank_slot >= 0)
      fail("bank drops in the cap run");
  endfunction

  // CREDIT GAPS
  // Ports 0 and 1 send to one of outputs 0 to 3 at a time, 20 slots each, so that every one of these outputs sends
  // in bursts of about 40 back-to-back cells and then idles. Ports 2 to 7 load outputs 4 to 7 at 90%.
  // Short gaps: the neighbours of outputs 0 to 3 return every credit 6 slots after the first beat, the latest the
  // contract allows, and once within each burst give no credit for one or two slots. The cells after a gap wait in
  // the holding buffer until the burst ends, and none may be lost.
  // Long gaps: the neighbours of outputs 4 to 7 each pause once for 100 slots.
  task automatic run_credit_gap(bit short_gaps, bit long_gaps);
    longint start;
    int count = 0;
    watchdog_cycles = cycle + 40000;
    traffic = TRAFFIC_RANDOM;
    load_percent = 60;
    hot_outputs = 4;
    hot_percent = 0;
    port_load[0] = 100;
    port_load[1] = 100;
    start = cycle;
    for (int o = 0; o < 4 && short_gaps; o++) begin
      short_gap[o] = 1;
      return_min[o] = RETURN_CYCLES;
      return_max[o] = RETURN_CYCLES;
      for (longint at = start + 4 * (30 + 20 * o); at < start + 4 * 800; at += 4 * 80) begin
        gap_from[o].push_back(at);
        gap_to[o].push_back(at + (count % 2 == 0 ? 4 : 8));
        count++;
      end
    end
    for (int o = 4; o < PORTS && long_gaps; o++) begin
      long_gap[o] = 1;
      gap_from[o].push_back(start + 600 * longint'(o) - 1800);
      gap_to[o].push_back(start + 600 * longint'(o) - 1400);
    end
    for (int burst = 0; burst < 40; burst++) begin
      fixed_dest[0] = burst % 4;
      fixed_dest[1] = burst % 4;
      wait_slots(20);
    end
    drain(200);
  endtask

  function automatic void check_credit_gap();
    int waited [PORTS];
    int short_waits = 0;
    foreach (waited[o])
      waited[o] = 0;
    for (int id = 0; id < model.cells(); id++)
      if (model.cell_out[id] >= 0 && model.cell_depart[id] >= 0 && model.cell_out[id] > due_cycle(id))
        waited[model.cell_dest[id]]++;
    for (int o = 0; o < PORTS; o++) begin
      $display("output %0d: %0d cells waited for a credit, %0d dropped from the holding buffer", o, waited[o],
               model.egress_drops[o]);
      if (short_gap[o] && model.egress_drops[o] != 0)
        fail($sformatf("output %0d lost %0d cells to credit gaps of one or two slots", o, model.egress_drops[o]));
      if (short_gap[o])
        short_waits += waited[o];
      if (long_gap[o] && model.egress_drops[o] == 0)
        fail($sformatf("output %0d: a gap of 100 slots dropped nothing", o));
    end
    if ((test == "credit_gap_short" || test == "credit_gap") && short_waits == 0)
      fail("the short credit gaps never made a cell wait");
  endfunction

  // The first admission drop is a bank drop at 90% of the buffer or more, and every loaded output sends one cell a
  // slot while batches are dropped for banks.
  function automatic void check_bank_bound(int loaded_outputs);
    longint from;
    longint to;
    if (model.first_bank_slot < 0) begin
      fail("the model found no bank drop");
      return;
    end
    $display("first admission drop: bank drop in slot %0d with %0d cells held (%0.1f%% of %0d), at most %0d stored",
             model.first_bank_slot, model.first_bank_held, 100.0 * model.first_bank_held / BUFFER_CELLS, BUFFER_CELLS,
             model.first_bank_stored);
    if (model.first_cap_slot >= 0 && model.first_cap_slot <= model.first_bank_slot)
      fail("a cap drop came before the first bank drop");
    if (model.first_bank_held * 10 < BUFFER_CELLS * 9)
      fail($sformatf("the first bank drop came at %0d held cells, below 90%% of the buffer", model.first_bank_held));
    from = model.epoch_zero[model.epoch()] + 4 * model.first_bank_slot;
    to = model.epoch_zero[model.epoch()] + 4 * model.last_bank_slot;
    $display("%0d batches dropped for banks in slots %0d to %0d", model.bank_batches, model.first_bank_slot,
             model.last_bank_slot);
    for (int o = 0; o < PORTS; o++) begin
      int count = model.delivered_between(o, from, to);
      int offered = 0;
      real rate = to > from ? 400.0 * count / real'(to - from) : 0.0;
      for (int id = 0; id < model.cells(); id++)
        if (model.cell_dest[id] == o && model.cell_in[id] >= from && model.cell_in[id] < to)
          offered++;
      $display("output %0d: %0.1f cells per 100 slots while the buffer is full, %0.1f offered", o, rate,
               to > from ? 400.0 * offered / real'(to - from) : 0.0);
      if (o < loaded_outputs && rate < 98.0)
        fail($sformatf("output %0d sent only %0.1f cells per 100 slots with a full queue", o, rate));
    end
  endfunction

  // REGISTERS
  task automatic run_registers();
    logic [31:0] data;
    watchdog_cycles = cycle + 60000;
    traffic = TRAFFIC_RANDOM;
    load_percent = 50;
    wait_slots(100);
    drain(100);

    // identities and scratch reset values
    for (int node = 0; node <= TOP_NODE; node++) begin
      expect_register(node, REG_IDENTITY, node == TOP_NODE ? TOP_IDENTITY : SLICE_IDENTITY + node, "identity");
      expect_register(node, scratch_of(node), 32'h0, "scratch after reset");
    end

    // scratch registers hold their own values
    for (int node = 0; node <= TOP_NODE; node++)
      ring_write(node, scratch_of(node), 32'h3C00_0000 + node * 32'h0101_0101);
    for (int node = 0; node <= TOP_NODE; node++)
      expect_register(node, scratch_of(node), 32'h3C00_0000 + node * 32'h0101_0101, "scratch");
    foreach (scratch_patterns[i]) begin
      ring_write(0, REG_SCRATCH, scratch_patterns[i]);
      ring_write(7, REG_SCRATCH, ~scratch_patterns[i]);
      ring_write(TOP_NODE, REG_TOP_SCRATCH, scratch_patterns[i] ^ 32'h0F0F_0F0F);
      expect_register(0, REG_SCRATCH, scratch_patterns[i], "scratch pattern");
      expect_register(7, REG_SCRATCH, ~scratch_patterns[i], "scratch pattern");
      expect_register(TOP_NODE, REG_TOP_SCRATCH, scratch_patterns[i] ^ 32'h0F0F_0F0F, "scratch pattern");
    end

    // writes to read-only registers are ignored, and the closing counter check reads them back
    for (int node = 0; node < PORTS; node++)
      for (int register = REG_IDENTITY; register <= REG_CREDITS; register++)
        ring_write(node, register, 32'hFFFF_FFFF);
    foreach (top_read_only_addresses[i])
      ring_write(TOP_NODE, top_read_only_addresses[i], 32'hFFFF_FFFF);
    expect_register(0, REG_IDENTITY, SLICE_IDENTITY, "identity after a write");
    expect_register(TOP_NODE, REG_IDENTITY, TOP_IDENTITY, "identity after a write");
    for (int o = 0; o < PORTS; o++)
      expect_register(TOP_NODE, REG_HELD + o, 32'h0, "cells held after a write");

    // unused addresses read 0, before and after a write
    for (int node = 0; node < PORTS; node++)
      foreach (slice_unused_addresses[i]) begin
        ring_write(node, slice_unused_addresses[i], 32'hFFFF_FFFF);
        expect_register(node, slice_unused_addresses[i], 32'h0, "unused address");
      end
    foreach (top_unused_addresses[i]) begin
      ring_write(TOP_NODE, top_unused_addresses[i], 32'hFFFF_FFFF);
      expect_register(TOP_NODE, top_unused_addresses[i], 32'h0, "unused address");
    end
  endtask

  function automatic int scratch_of(int node);
    return node == TOP_NODE ? REG_TOP_SCRATCH : REG_SCRATCH;
  endfunction

  // CASES FROM THE PROTOCOL MODELS
  // Directed batches, each case from a buffer whose earlier cells have all left, so that the fill unit counts no
  // cell when the case begins. Every cell of a case is listed with its port, arrival slot and the departure slot it
  // must get.
  int case_port[$];
  longint case_slot[$];
  longint case_depart[$];
  string case_name[$];
  longint quiet_slot;                    // latest departure slot of the cases so far
  longint plan_next [PORTS];             // next departure slot of each output within a case
  int cap_case_output = 3;
  int cap_case_drops;
  localparam int FILLER_SLOTS = 8;       // start fillers go 8 to 6 slots ahead of a case
  localparam int REUSE_OUTPUT_A = 6;
  localparam int REUSE_OUTPUT_B = 1;
  localparam int reuse_filler_outputs [6] = '{0, 2, 3, 4, 5, 7};
  localparam int reuse_fillers [2][3] = '{'{9, 23, 12}, '{5, 28, 5}};   // early, counted and late fillers
  localparam longint NIBBLE_FROM = 500;   // first slot of the rewrite case, counted from the reset
  localparam int nibble_fill_outputs [6] = '{0, 1, 3, 4, 6, 7};
  localparam int NIBBLE_FILL_A = 19;      // fillers from slot 496, six a slot
  localparam int NIBBLE_A_SLOTS = 24;     // full batches of output 2 from slot 500
  localparam int NIBBLE_FILL_B = 16;      // fillers after them
  localparam int NIBBLE_B_FROM = 27;      // first slot of output 5, counted from slot 500
  localparam int NIBBLE_B_SLOTS = 21;
  localparam int map_filler_outputs [6] = '{1, 2, 4, 5, 6, 7};    // added to output A's number
  localparam longint SLOT_COUNT = 1024;   // departure slots of the slot count, before it wraps
  localparam longint STALE_SLOT = 243;
  longint stale_case;
  // outputs of ports 0 to 7 in the four batches of the narrow pick, -1 for no cell
  localparam int narrow_outputs [4][PORTS] = '{'{2, -1, 1, 2, 4, 0, 1, -1}, '{0, 5, 3, 7, -1, -1, -1, -1},
                                              '{-1, -1, -1, 0, -1, -1, -1, -1}, '{1, 6, 6, 0, 3, 1, 3, 7}};
  // booking-queue peak: slots 0 to 5 of the lead-in, as port, slot and output
  localparam int PEAK_LEAD_CELLS = 22;
  localparam int peak_lead [PEAK_LEAD_CELLS][3] = '{
    '{1, 0, 0}, '{3, 0, 0}, '{4, 0, 3}, '{5, 0, 2}, '{3, 1, 7}, '{7, 1, 1}, '{1, 2, 2}, '{2, 2, 1}, '{4, 2, 1},
    '{0, 3, 1}, '{7, 3, 2}, '{0, 4, 1}, '{1, 4, 0}, '{2, 4, 2}, '{4, 4, 2}, '{5, 4, 0}, '{1, 5, 2}, '{3, 5, 1},
    '{4, 5, 0}, '{5, 5, 2}, '{6, 5, 0}, '{7, 5, 1}};
  localparam int peak_ports [3] = '{0, 1, 3};

  function automatic void case_cell(string name, int p, longint slot, int phase, int dest, longint depart);
    script_cell(p, slot, phase, dest);
    case_port.push_back(p);
    case_slot.push_back(slot);
    case_depart.push_back(depart);
    case_name.push_back(name);
    if (depart > quiet_slot)
      quiet_slot = depart;
    if (depart + 1 > plan_next[dest])
      plan_next[dest] = depart + 1;
  endfunction

  // A cell whose departure slot follows from the earlier cells of the case, scripted in slot and port order.
  function automatic void plan_cell(string name, int p, longint slot, int dest);
    longint depart = slot + LATENCY_SLOTS > plan_next[dest] ? slot + LATENCY_SLOTS : plan_next[dest];
    case_cell(name, p, slot, p % 4, dest, depart);
  endfunction

  function automatic void plan_reset();
    foreach (plan_next[o])
      plan_next[o] = 0;
  endfunction

  task automatic expect_no_failure(string after);
    logic [31:0] data;
    ring_read(TOP_NODE, REG_PLACEMENT_FAILURES, data);
    if (data !== 32'h0)
      fail($sformatf("%0d placement failures after %s", data, after));
  endtask

  // The start bank is the number of cells admitted since the core reset, modulo the bank count, and every cell
  // before the cap case is admitted.
  function automatic int start_bank();
    int count = 0;
    for (int id = 0; id < model.cells(); id++)
      count += model.cell_epoch[id] == model.epoch();
    return count % BANK_COUNT;
  endfunction

  // Chooses the first slot s of a case after every earlier case cell has left, and sends filler cells to distinct
  // outputs 8 to 6 slots ahead of it, so that batch s starts on bank k and no filler is counted at its sample.
  task automatic align_case(int k, output longint s, input longint earliest = 0);
    int count = (k - start_bank() + BANK_COUNT) % BANK_COUNT;
    s = drive_slot() + 2 + FILLER_SLOTS;
    if (s < quiet_slot + 1)
      s = quiet_slot + 1;
    if (s < earliest)
      s = earliest;
    for (int i = 0; i < count; i++) begin
      longint slot = s - FILLER_SLOTS + i / PORTS;
      script_cell(i % PORTS, slot, i % PORTS % 4, int'((longint'(i % PORTS) + slot) % PORTS));
    end
    plan_reset();
  endtask

  function automatic void map_booking(string what, int step, int variant, longint s);
    int output_a = (step + variant) % PORTS;
    int output_b = (step + variant + 3) % PORTS;
    int pair_a = (step + variant) % 4;
    int pair_b = (pair_a + 2 + (step / 4 + variant) % 3) % 4;
    int rank = 0;
    int filler = 0;
    int extra = (variant == 2 ? 8 : 9) + pair_a;
    for (int q = 0; q < PORTS; q++)
      if (q != 2 * pair_a && rank < 5) begin
        case_cell({what, ", queue"}, q, s, q % 4, output_a, s + 8 + rank);
        rank++;
      end else
        plan_cell({what, ", filler"}, q, s, (output_a + map_filler_outputs[filler++ % 6]) % PORTS);
    for (int q = 0; q < PORTS; q++)
      if (q == 2 * pair_a)
        case_cell({what, ", cell A"}, q, s + 1, q % 4, output_a, s + 13);
      else
        plan_cell({what, ", filler"}, q, s + 1, (output_a + map_filler_outputs[filler++ % 6]) % PORTS);
    for (int q = 0; q < PORTS; q++)
      plan_cell({what, ", filler"}, q, s + 2, (output_a + map_filler_outputs[filler++ % 6]) % PORTS);
    for (int i = 0; i < extra; i++)
      plan_cell({what, ", filler"}, i < 4 ? i + 4 : i - 4, s + (i < 4 ? 3 : 4),
                (output_a + map_filler_outputs[filler++ % 6]) % PORTS);
    if (variant == 2)
      case_cell({what, ", cell B"}, 2 * pair_b, s + 5, 2 * pair_b % 4, output_b, s + 13);
    else begin
      if (variant == 1)
        case_cell({what, ", partner"}, 2 * pair_b, s + 5, 2 * pair_b % 4, output_a, s + 14);
      case_cell({what, ", cell B"}, 2 * pair_b + 1, s + 5, (2 * pair_b + 1) % 4, output_b, s + 13);
    end
  endfunction

  // Stale flag of one slot: the first map booking case, with cell A on bank 8 of partition 2 booking slot 243 of the
  // slot count, whose stale flag that booking alone must clear. The case begins once no earlier cell leaves in slot
  // 227 or later, because a booking of slot 227 that also cleared the flag of slot 243 would hide a lost clear.
  function automatic longint stale_start();
    longint first = drive_slot() + 2 + FILLER_SLOTS;
    if (first < quiet_slot + 4)
      first = quiet_slot + 4;
    return first + ((STALE_SLOT - 13 - first) % SLOT_COUNT + SLOT_COUNT) % SLOT_COUNT;
  endfunction

  task automatic run_stale_flag(longint first);
    longint s;
    align_case(0, s, first);
    stale_case = s;
    map_booking("stale flag", 0, 0, s);
    wait_script();
  endtask

  task automatic run_model_cases();
    logic [31:0] data;
    longint s;
    int a;
    int b;
    int c;
    int next_phase;
    watchdog_cycles = cycle + 90000;
    traffic = TRAFFIC_SCRIPT;
    quiet_slot = 0;
    stale_case = -1;
    plan_reset();

    // Rewrite of a slot 128 on: first, right after the reset, while the start bank and every partition's booking
    // count are known. Output 2 is queued until its cells book slots 508 to 699, and output 5 from slot 527 until
    // its cells book slots 535 to 702. The filler of port 1 in slot 526 then makes the first booking of slot 534 in
    // partition 2, as the fourth entry of its booking queue, and the cell of port 7 in slot 542 asks map copy 1 of
    // that partition for slot 662, where output 2's cell of slot 662 (port 2, slot 519) must still exclude its
    // bank. The numbers were found with a slot-level model of the stamper and placement rules of the specification
    // and the booking count of every partition.
    if (drive_slot() + 2 > NIBBLE_FROM - 4)
      fail($sformatf("bench fault: the rewrite case cannot start by slot %0d", NIBBLE_FROM - 4));
    for (int i = 0; i < NIBBLE_FILL_A; i++) begin
      s = NIBBLE_FROM - 4 + i / 6;
      case_cell("slot rewrite, filler", i % 6, s, i % 6 % 4, nibble_fill_outputs[int'((i + s) % 6)], s + 8);
    end
    for (int j = 0; j < NIBBLE_A_SLOTS; j++)
      for (int p = 0; p < PORTS; p++)
        case_cell("slot rewrite, output 2", p, NIBBLE_FROM + j, p % 4, 2, NIBBLE_FROM + 8 + PORTS * j + p);
    for (int i = 0; i < NIBBLE_FILL_B; i++) begin
      s = NIBBLE_FROM + NIBBLE_A_SLOTS + i / 6;
      case_cell("slot rewrite, filler", i % 6, s, i % 6 % 4, nibble_fill_outputs[int'((i + s) % 6)], s + 8);
    end
    for (int j = 0; j < NIBBLE_B_SLOTS; j++)
      for (int p = 0; p < PORTS; p++)
        case_cell("slot rewrite, output 5", p, NIBBLE_FROM + NIBBLE_B_FROM + j, p % 4, 5,
                  NIBBLE_FROM + NIBBLE_B_FROM + 8 + PORTS * j + p);
    wait_script();
    wait_slots(int'(quiet_slot - drive_slot()) + 4);
    expect_no_failure("the slot rewrite case");

    // Each step runs three cases, each once every cell of the one before has left. The boundary compare and the
    // window edge take every start bank over the 24 steps.
    for (int step = 0; step < BANK_COUNT; step++) begin
      a = step % PORTS;
      b = (step + 3) % PORTS;
      c = (step + 5) % PORTS;
      next_phase = step % 4 == 3 ? 3 : (step + 1) % 4;   // port 0 is still busy in slot s + 1 until phase step % 4

      // Boundary compare: three cells leave in slot s + 9. With the start one bank on in the next batch, port 0
      // of slot s + 1 meets the bank of port 6. With the start two banks on, after the two cells of slot s, port 1
      // meets it instead.
      align_case((11 * step) % BANK_COUNT, s);
      case_cell("boundary compare", 0, s, step % 4, a, s + 8);
      case_cell("boundary compare", 6, s, 3 - step % 4, a, s + 9);
      case_cell("boundary compare", 0, s + 1, next_phase, b, s + 9);
      case_cell("boundary compare", 1, s + 1, (step + 2) % 4, c, s + 9);
      wait_script();

      // Window edge: port 5 of slot s + 2 is merged 4 cycles after the pick of port 0 of slot s + 1 leaves the
      // pick register, too late for the booking queue to show it, and both leave in slot s + 10. Port 0 takes the
      // bank at its start, the last before the start of slot s + 2, and port 5, alone in its batch, the highest bank
      // at or below the mean, which is the same bank.
      align_case((11 * step + 11) % BANK_COUNT, s);
      case_cell("window edge", 0, s, step % 4, b, s + 8);
      case_cell("window edge", 1, s, (step + 2) % 4, b, s + 9);
      case_cell("window edge", 0, s + 1, next_phase, b, s + 10);
      case_cell("window edge", 5, s + 2, 3 - step % 4, a, s + 10);
      wait_script();

      // Booking queue peak: the 22 cells of slots s to s + 5 queue outputs A to C (step + 0 to 2) to slot s + 15.
      // Of the banks from the start of slot s + 6 on they leave the first above the mean and the next three, which
      // are one partition's, at or below it. Ports 2, 4 and 6 of slot s + 6 then put three cells of slot s + 16 on
      // those three banks, and ports 0, 1 and 3 of slot s + 7, whose batch starts on the third of them, add three of
      // slot s + 17 as the lowest and the two highest banks at or below the mean. Every pair of slot s + 8 asks for
      // slot s + 16 while those bookings wait, so the two map copies hold back in turn and the queue holds four
      // bookings while a fifth enters. The three banks lie one bank before the start of slot s, which is set to the
      // second bank of partition step mod 8.
      align_case(3 * (step % PORTS) + 1, s);
      for (int i = 0; i < PEAK_LEAD_CELLS; i++)
        plan_cell("booking queue peak, lead-in", peak_lead[i][0], s + peak_lead[i][1], (peak_lead[i][2] + step) % PORTS);
      for (int j = 0; j < 3; j++)
        case_cell("booking queue peak", 2 * j + 2, s + 6, (2 * j + 2) % 4, (j + step) % PORTS, s + 16);
      for (int j = 0; j < 3; j++)
        case_cell("booking queue peak", peak_ports[j], s + 7, peak_ports[j] % 4, (j + step) % PORTS, s + 17);
      for (int j = 0; j < 4; j++)
        case_cell("booking queue peak", 2 * j, s + 8, 2 * j % 4, (j + 3 + step) % PORTS, s + 16);
      wait_script();
    end
    wait_slots(int'(quiet_slot - drive_slot()) + 4);
    expect_no_failure("the cases at every rotation start");

    // same write slot, to one output and to two
    for (int k = 0; k < 8; k++) begin
      align_case(k, s);
      case_cell("same write slot", 0, s, k % 4, k, s + 8);
      case_cell("same write slot", 6, s, (k + 1) % 4, k % 2 == 0 ? k : (k + 5) % PORTS, k % 2 == 0 ? s + 9 : s + 8);
      wait_script();
    end

    // order within one batch
    for (int k = 0; k < 4; k++) begin
      align_case(k, s);
      case_cell("port order", 0, s, 3, 2 * k + 1, s + 8);
      case_cell("port order", 1, s, 0, 2 * k + 1, s + 9);
      case_cell("port order", 6, s, k, 2 * k + 1, s + 10);
      case_cell("port order", 7, s, 3 - k, 2 * k + 1, s + 11);
      wait_script();
    end
    wait_slots(int'(quiet_slot - drive_slot()) + 4);

    // Address reuse: cell A is read in slot D, and cell B, alone in its batch, is picked on A's bank between 5
    // cycles before A's address is freed and 2 cycles after, as its port sets. Ports 0 and 1 first queue 19 or 20
    // cells on A's output, which puts D 27 or 28 slots after A's batch and B's batch 3 or 4 slots before D, 24
    // slots after A's. With 19 queued cells A's bank is empty when A is picked, so A takes its lowest address, and
    // B takes the same address again when it is picked after A's read has freed it. The fillers between them bring
    // B's start to A's bank and leave one counted cell on every bank but A's at B's sample (two on some with 20
    // queued cells), so that A's bank is at or below the mean and B takes it. Their numbers (early, counted in slots
    // B - 5 to B - 3, late) were found with the slot-level model of the stamper and placement rules.
    for (int queued = 19; queued <= 20; queued++)
      for (int p = 0; p < PORTS; p += 2) begin
        longint first;
        longint a_slot;
        longint b_slot;
        int early = reuse_fillers[queued - 19][0];
        int counted = reuse_fillers[queued - 19][1];
        int late = reuse_fillers[queued - 19][2];
        int filler = 0;
        align_case(0, first);
        a_slot = first + queued;
        b_slot = a_slot + BANK_COUNT;
        for (int j = 0; j < queued; j++) begin
          case_cell("address reuse, queue", 0, first + j, 0, REUSE_OUTPUT_A, first + 8 + 2 * j);
          case_cell("address reuse, queue", 1, first + j, 2, REUSE_OUTPUT_A, first + 9 + 2 * j);
        end
        case_cell("address reuse, cell A", 6, a_slot, 1, REUSE_OUTPUT_A, a_slot + 8 + queued);
        for (int i = 0; i < early; i++)
          plan_cell("address reuse, filler", i % PORTS, a_slot + 2 + i / PORTS, reuse_filler_outputs[filler++ % 6]);
        for (int i = 0; i < counted; i++)
          plan_cell("address reuse, filler", i % PORTS, b_slot - 5 + i / PORTS, reuse_filler_outputs[filler++ % 6]);
        for (int i = 0; i < late; i++)
          plan_cell("address reuse, filler", i < 4 ? i + 4 : i - 4, b_slot - (i < 4 ? 2 : 1),
                    reuse_filler_outputs[filler++ % 6]);
        case_cell("address reuse, cell B", p, b_slot, 3, REUSE_OUTPUT_B, b_slot + 8);
        wait_script();
      end
    wait_slots(int'(quiet_slot - drive_slot()) + 4);
    expect_no_failure("the directed cases");

    // Booking seen only in the map: cell A, on an even port, takes a bank for slot s + 13, which five queued cells
    // of its output give it, and cell B of another output asks for the same slot four batches later, its pick 14
    // to 19 cycles after A's, when A's pick has left the in-flight compare and the booking queue. Slots s to s + 2
    // are full, and from an empty buffer three full batches put one cell on every bank, so at B's sample every bank
    // holds one counted cell and all are preferred. The fillers of slot s + 3 (pairs 2 and 3) and s + 4, which the
    // sample does not count, bring B's start next to A's bank, so that B alone on an odd port would take A's bank as the highest,
    // and so would B on an odd port beside an even partner of another slot, whose query the other map copy
    // serves, or B alone on an even port as the lowest.
    for (int step = 0; step < BANK_COUNT; step++)
      for (int variant = 0; variant < 3; variant++) begin
        if (stale_case < 0 && stale_start() < drive_slot() + 2 + FILLER_SLOTS + 2 * LATENCY_SLOTS)
          run_stale_flag(stale_start());
        align_case(step, s);
        map_booking("map booking", step, variant, s);
        wait_script();
      end
    wait_slots(int'(quiet_slot - drive_slot()) + 4);
    expect_no_failure("the map booking cases");

    if (stale_case < 0)
      run_stale_flag(stale_start());

    // Narrow odd pick: four batches of 6, 4, 1 and 8 cells, found by a search over the stamper and placement rules,
    // leave the odd port of the last pair only position 10 from its start as the highest bank at or below the mean,
    // so it must take position 10. The geometry does not depend on the start bank.
    align_case(0, s);
    for (int batch = 0; batch < 4; batch++)
      for (int p = 0; p < PORTS; p++)
        if (narrow_outputs[batch][p] >= 0)
          plan_cell("narrow odd pick", p, s + batch, narrow_outputs[batch][p]);
    wait_script();
    wait_slots(int'(quiet_slot - drive_slot()) + 4);
    expect_no_failure("the narrow odd pick");

    for (int p = 0; p < PORTS; p++)
      run_one_per_bank(p);
    wait_slots(int'(quiet_slot - drive_slot()) + 4);
    expect_no_failure("the cells of one per bank");

    // Every port sends to one output until it is at its cap, then keeps sending. A dropped cell that kept its
    // ingress credit would stall its port after 16 drops, so the drops are run well past that.
    traffic = TRAFFIC_RANDOM;
    foreach (fixed_dest[p]) begin
      fixed_dest[p] = cap_case_output;
      port_phase[p] = p % 4;
      port_load[p] = 100;
    end
    cap_case_drops = 0;
    while (cap_case_drops < 4 * PORTS * STAGE_CREDITS && cycle < watchdog_cycles - 12000) begin
      wait_slots(10);
      ring_read(TOP_NODE, REG_CAP_DROPS + cap_case_output, data);
      cap_case_drops = data;
    end
    if (cap_case_drops < 4 * PORTS * STAGE_CREDITS)
      fail($sformatf("output %0d made only %0d cap drops", cap_case_output, cap_case_drops));
    stop_traffic();
    drain(1200);
  endtask

  // One cell in every bank: from an empty buffer, three full batches to one output put one cell on every bank. Batch
  // s + j starts on bank k + 8j, its even ports take the four banks from its start and its odd ports the four before
  // it, and the 24 departure slots differ, so no booking excludes a bank. At the sample of batch s + 2 only the
  // picks of pairs 0 and 1 of batch s are counted, on banks that batch s + 2 does not reach. With k = 3p - 13,
  // ports 5, 3 and 1 of batch s + 2 put the cells of slots s + 29, s + 27 and s + 25 on partition p's banks, which
  // then hold one cell each from cycle 4s + 26 to cycle 4s + 104, and the partition is read within that window.
  localparam longint ONE_FIRST = 28;     // cycles from 4s to the earliest taking of the access
  localparam longint ONE_LAST = 104;     // cycles from 4s to the first free of the partition's cells
  localparam logic [31:0] ONE_PER_BANK = EMPTY_FREE_ADDRESSES - (32'h01010101 >> (8 * (4 - BANKS)));

  task automatic run_one_per_bank(int p);
    logic [31:0] data;
    longint s;
    longint first;
    int dest = (p + 3) % PORTS;
    align_case((3 * p - 13 + 2 * BANK_COUNT) % BANK_COUNT, s);
    for (int j = 0; j < 3; j++)
      for (int q = 0; q < PORTS; q++)
        plan_cell("one per bank", q, s + j, dest);
    first = model.epoch_zero[model.epoch()] + 4 * s + ONE_FIRST;
    while (cycle < first)
      @(negedge core_clk);
    ring_read(p, REG_FREE_ADDRESSES, data);
    if (ring_accept_cycle < first || cycle >= model.epoch_zero[model.epoch()] + 4 * s + ONE_LAST)
      fail($sformatf("bench fault: the free addresses of partition %0d read from cycle %0d to %0d, outside the cells' window",
                     p, ring_accept_cycle, cycle));
    if (data !== ONE_PER_BANK)
      fail($sformatf("partition %0d reads free addresses 0x%08x with one cell in each of its banks, expected 0x%08x", p,
                     data, ONE_PER_BANK));
    $display("one cell per bank: partition %0d reads 0x%08x from cycle %0d to %0d of slot %0d", p, data,
             unit_cycle(ring_accept_cycle) - 4 * s, unit_cycle(cycle) - 4 * s, s);
    wait_script();
  endtask

  function automatic void check_model_cases();
    int found;
    int stall = 0;
    for (int i = 0; i < case_port.size(); i++) begin
      found = -1;
      for (int id = 0; id < model.cells(); id++)
        if (model.cell_port[id] == case_port[i] && model.cell_slot[id] == case_slot[i])
          found = id;
      if (found < 0)
        fail($sformatf("%s: cell of port %0d in slot %0d was never sent", case_name[i], case_port[i], case_slot[i]));
      else if (model.cell_out[found] < 0)
        fail($sformatf("%s: cell %0d of port %0d in slot %0d never left", case_name[i], found, case_port[i],
                       case_slot[i]));
      else if (model.cell_depart[found] != case_depart[i] || model.cell_out[found] != due_cycle(found))
        fail($sformatf("%s: cell %0d of port %0d in slot %0d left at cycle %0d in slot %0d, expected slot %0d",
                       case_name[i], found, case_port[i], case_slot[i], model.cell_out[found],
                       model.cell_depart[found], case_depart[i]));
    end
    $display("%0d cells of the protocol model cases checked", case_port.size());

    foreach (stalls[p])
      stall += stalls[p];
    $display("output %0d: %0d cap drops, first at %0d held cells, %0d ingress slots lost to credits", cap_case_output,
             model.cap_drops[cap_case_output], model.cap_held[cap_case_output], stall);
    if (model.cap_held[cap_case_output] != OUTPUT_CAP)
      fail($sformatf("the first cap drop of output %0d came at %0d held cells, not 1,024", cap_case_output,
                     model.cap_held[cap_case_output]));
    if (stall != 0)
      fail($sformatf("ports lost %0d slots for want of an ingress credit while cells were dropped at the cap", stall));
  endfunction
