module sbuf_tb;
  import sbuf_tb_pkg::*;
  import sbuf_model_pkg::*;

  // CLOCKS
  real period_ns = 0.888;
  logic core_clk = 0;
  logic ring_clk = 0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.888;
    // verilator lint_off ZERODLY
    forever #(period_ns / 2.0) core_clk = ~core_clk;
    // verilator lint_on ZERODLY
  end

  // The ring clock starts at an offset unrelated to the core period, so its edges walk over the core cycle.
  initial begin
    #(1.3173);
    forever #(2.5) ring_clk = ~ring_clk;
  end

  always @(posedge core_clk)
    cycle = cycle + 1;

  `include "sbuf_tb_dut.svh"

  // RUN SETTINGS
  string test;
  int seed;
  bit trace;
  longint watchdog_cycles;
  sbuf_model model;
  sbuf_random rng;

  // CORE RESET TRACKING
  bit core_held = 1;
  bit first_release_seen = 0;
  longint assert_cycle = 0;
  longint release_cycle = 0;
  int zero_offset = -1;                  // cycles from the release edge to cycle 0, from the first cell

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1 && !core_held) begin
      core_held = 1;
      assert_cycle = cycle;
      model.end_epoch(cycle);
      void_ports();
    end else if (core_rst_n === 1'b1 && core_held) begin
      core_held = 0;
      release_cycle = cycle;
      first_release_seen = 1;
      model.start_epoch(cycle, zero_offset < 0 ? -1 : cycle + longint'(zero_offset));
      start_ports();
    end
  end

  // LOGIC RESET WINDOW
  // The four stages follow the reset synchronizer and the partition's reset register. An egress output
  // registered from the fifth edge after core_rst_n falls to the fourth after it rises must be low.
  logic [3:0] reset_stages = '0;
  bit egress_quiet = 0;
  int fall_edges = 0;                    // core_clk edges since core_rst_n fell

  always @(posedge core_clk) begin
    egress_quiet = reset_stages[3];
    reset_stages = {reset_stages[2:0], core_rst_n !== 1'b1};
    fall_edges = core_rst_n !== 1'b1 ? fall_edges + 1 : 0;
  end

  // TRAFFIC SETTINGS
  typedef enum {TRAFFIC_IDLE, TRAFFIC_PROBE, TRAFFIC_PERMUTATION, TRAFFIC_RANDOM, TRAFFIC_SCRIPT} traffic_t;
  traffic_t traffic = TRAFFIC_IDLE;
  int load_percent = 100;
  int hot_outputs = 0;                   // outputs 0 to hot_outputs-1 draw hot_percent of the cells
  int hot_percent = 0;
  int fixed_dest [PORTS];
  int port_phase [PORTS];                // fixed phase of each cell in its slot, or -1 for any
  int port_load [PORTS];                 // per port load, -1 for load_percent
  bit avoid [PORTS] = '{default: 0};    // outputs that random traffic leaves out
  bit eager_after_reset = 0;
  bit eager [PORTS];                     // send at the first credit after a core reset
  int credit_delay = 0;                  // cycles before the neighbours give their credits after a reset
  int round_outputs = 0;                 // port p sends to output (p + slot) mod round_outputs, if not 0
  int burst_every = 0;                   // ports send only in the first burst_length slots of every burst_every
  int burst_length = 0;
  int gap_port = -1;                     // the next cell of this port pauses for a cycle after its second beat
  int gap_cell = -1;
  bit gap_made = 0;

  // SCRIPTED CELLS
  longint script_slot [PORTS][$];
  int script_phase [PORTS][$];
  int script_dest [PORTS][$];

  // INGRESS STATE
  int in_left [PORTS];
  int in_id [PORTS];
  int in_credits [PORTS];
  int in_credit_total [PORTS];
  int in_cells [PORTS];
  longint in_first_credit [PORTS];
  longint plan_slot [PORTS];
  bit plan_send [PORTS];
  int plan_phase [PORTS];
  int plan_dest [PORTS];
  int stalls [PORTS];
  int last_id [PORTS];

  // EGRESS STATE
  int out_beat [PORTS];
  int out_id [PORTS];
  longint out_start [PORTS];
  bit out_counted [PORTS];
  int out_started [PORTS];
  int out_credits_given [PORTS];
  longint credit_due [PORTS][$];
  longint gap_from [PORTS][$];
  longint gap_to [PORTS][$];
  int return_min [PORTS];
  int return_max [PORTS];
  int drain_credits [PORTS];             // a neighbour at a port rate returns at most drain_credits credits
  int drain_cycles [PORTS];              // in every drain_cycles cycles, or without limit if 0
  longint drain_next [PORTS];            // earliest next return, in cycles times drain_credits
  bit credits_started [PORTS];
  longint last_egress = 0;

  // HELPERS

  function automatic void fail(string text);
    model.fail(text);
  endfunction

  function automatic longint unit_cycle(longint bench_cycle);
    return bench_cycle - model.epoch_zero[model.epoch()];
  endfunction

  // slot whose cycle a first beat driven now would fall in
  function automatic longint drive_slot();
    return unit_cycle(cycle + 1) >>> 2;
  endfunction

  function automatic void void_ports();
    foreach (in_credits[p]) begin
      in_credits[p] = 0;
      credit_due[p].delete();
      script_slot[p].delete();
      script_phase[p].delete();
      script_dest[p].delete();
      plan_send[p] = 0;
    end
  endfunction

  function automatic void start_ports();
    foreach (in_credits[p]) begin
      in_credits[p] = 0;
      in_credit_total[p] = 0;
      in_cells[p] = 0;
      in_first_credit[p] = -1;
      out_started[p] = 0;
      out_credits_given[p] = 0;
      credits_started[p] = 0;
      credit_due[p].delete();
      plan_slot[p] = -1;
      plan_send[p] = 0;
      eager[p] = eager_after_reset;
    end
  endfunction

  // One permutation of the outputs per slot, the same for every port that asks.
  function automatic int permuted_dest(int p, longint slot);
    sbuf_random draw = new(longint'(seed) * 1000003 + slot);
    int order [PORTS];
    foreach (order[i])
      order[i] = i;
    for (int i = PORTS - 1; i > 0; i--) begin
      int j = draw.below(i + 1);
      int keep = order[i];
      order[i] = order[j];
      order[j] = keep;
    end
    return order[p];
  endfunction

  function automatic int random_dest(int p, longint slot);
    if (fixed_dest[p] >= 0)
      return fixed_dest[p];
    if (round_outputs > 0)
      return int'((longint'(p) + slot) % longint'(round_outputs));
    if (traffic == TRAFFIC_PERMUTATION)
      return permuted_dest(p, slot);
    if (hot_outputs > 0) begin
      if (rng.chance(hot_percent))
        return rng.below(hot_outputs);
      return hot_outputs + rng.below(PORTS - hot_outputs);
    end
    if (avoid.or() != 0) begin
      int dest;
      do
        dest = rng.below(PORTS);
      while (avoid[dest]);
      return dest;
    end
    return rng.below(PORTS);
  endfunction

  // Destination of a cell that port p starts now, or -1.
  function automatic int choose(int p);
    longint unit = unit_cycle(cycle + 1);
    longint slot = unit >>> 2;
    int phase = int'(unit & 3);
    int load = port_load[p] >= 0 ? port_load[p] : load_percent;

    case (traffic)
      TRAFFIC_PROBE: begin
        if (p == 0 && in_cells[0] == 0)
          return 0;
        return -1;
      end
      TRAFFIC_SCRIPT: begin
        while (script_slot[p].size() > 0 &&
               (script_slot[p][0] < slot || (script_slot[p][0] == slot && script_phase[p][0] < phase))) begin
          fail($sformatf("bench fault: scripted cell of port %0d for slot %0d phase %0d missed", p,
                         script_slot[p][0], script_phase[p][0]));
          void'(script_slot[p].pop_front());
          void'(script_phase[p].pop_front());
          void'(script_dest[p].pop_front());
        end
        if (script_slot[p].size() > 0 && script_slot[p][0] == slot && script_phase[p][0] == phase) begin
          void'(script_slot[p].pop_front());
          void'(script_phase[p].pop_front());
          return script_dest[p].pop_front();
        end
        return -1;
      end
      TRAFFIC_PERMUTATION, TRAFFIC_RANDOM: begin
        if (eager[p]) begin
          eager[p] = 0;
          plan_slot[p] = slot;
          plan_send[p] = 0;
          return random_dest(p, slot);
        end
        if (plan_slot[p] != slot) begin
          if (plan_send[p])
            stalls[p]++;
          plan_slot[p] = slot;
          plan_send[p] = rng.chance(load);
          if (burst_every > 0 && slot % longint'(burst_every) >= longint'(burst_length))
            plan_send[p] = 0;
          plan_phase[p] = port_phase[p] >= 0 ? port_phase[p] : rng.range(phase, 3);
          plan_dest[p] = random_dest(p, slot);
        end
        if (plan_send[p] && phase >= plan_phase[p])
          return plan_dest[p];
        return -1;
      end
      default: return -1;
    endcase
  endfunction

  // INGRESS DRIVE AND CREDITS
  always @(negedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      bit credit;
      int dest;
      credit = ingress_credit[p] === 1'b1;

      if (in_left[p] == 2 && in_id[p] == gap_cell && !gap_made) begin
        gap_made = 1;
        ingress_valid[p] <= 0;
        ingress_first[p] <= 0;
        ingress_data[p] <= '0;
      end else if (in_left[p] > 0) begin
        ingress_valid[p] <= 1;
        ingress_first[p] <= 0;
        ingress_data[p] <= beat_data(in_id[p], 4 - in_left[p]);
        in_left[p]--;
      end else begin
        dest = (core_held || core_rst_n !== 1'b1) ? -1 : choose(p);
        if (dest >= 0 && in_credits[p] == 0) begin
          if (traffic == TRAFFIC_SCRIPT)
            fail($sformatf("port %0d holds no ingress credit for a scripted cell at cycle %0d", p, cycle));
          dest = -1;
        end
        if (dest >= 0) begin
          in_id[p] = model.add_cell(p, dest, cycle + 1);
          if (p == gap_port && gap_cell < 0)
            gap_cell = in_id[p];
          if (trace)
            $display("%0d: port %0d sends cell %0d to output %0d", cycle + 1, p, in_id[p], dest);
          last_id[p] = in_id[p];
          in_credits[p]--;
          in_cells[p]++;
          in_left[p] = 3;
          plan_send[p] = 0;
          ingress_valid[p] <= 1;
          ingress_first[p] <= 1;
          ingress_dest[p] <= 3'(dest);
          ingress_data[p] <= beat_data(in_id[p], 0);
        end else begin
          ingress_valid[p] <= 0;
          ingress_first[p] <= 0;
          ingress_dest[p] <= 0;
          ingress_data[p] <= '0;
        end
      end

      // credits seen now are used from the next cycle
      if (first_release_seen && !core_held && cycle >= release_cycle && $isunknown(ingress_credit[p]))
        fail($sformatf("ingress%0d_credit is unknown at cycle %0d", p, cycle));
      if (credit && trace)
        $display("%0d: ingress credit on port %0d", cycle, p);
      if (credit) begin
        if (core_held && cycle >= assert_cycle + RESET_GRACE)
          fail($sformatf("ingress%0d_credit during the core reset at cycle %0d", p, cycle));
        else if (!core_held) begin
          if (in_first_credit[p] < 0) begin
            in_first_credit[p] = cycle;
            if (cycle - release_cycle > FIRST_CREDIT_CYCLES)
              fail($sformatf("port %0d: first ingress credit %0d cycles after the reset", p, cycle - release_cycle));
          end
          if (in_credit_total[p] < STAGE_CREDITS && cycle != in_first_credit[p] + longint'(in_credit_total[p]))
            fail($sformatf("port %0d: initial ingress credit %0d at cycle %0d, not in a row", p, in_credit_total[p], cycle));
          in_credit_total[p]++;
          in_credits[p]++;
          if (in_credit_total[p] > STAGE_CREDITS + in_cells[p])
            fail($sformatf("port %0d: %0d ingress credits for %0d cells", p, in_credit_total[p], in_cells[p]));
          if (!credits_started[p]) begin
            // the neighbour starts its credits once the slice shows it is out of reset
            credits_started[p] = 1;
            for (int k = 1; k <= EGRESS_CREDITS; k++)
              credit_due[p].push_back(cycle + longint'(credit_delay) + longint'(k));
          end
        end
      end
    end
  end

  // EGRESS MONITOR AND NEIGHBOUR
  function automatic bit in_gap(int p, longint at);
    for (int i = 0; i < gap_from[p].size(); i++)
      if (at >= gap_from[p][i] && at < gap_to[p][i])
        return 1;
    return 0;
  endfunction

  always @(negedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      bit valid;
      bit grace;
      int id;
      valid = egress_valid[p] === 1'b1;
      grace = core_held && cycle < assert_cycle + RESET_GRACE;

      if (first_release_seen && !core_held && $isunknown({egress_valid[p], egress_first[p]}))
        fail($sformatf("egress%0d_valid or _first is unknown at cycle %0d", p, cycle));
      if (valid && $isunknown(egress_data[p]))
        fail($sformatf("egress%0d_data is unknown with valid at cycle %0d", p, cycle));

      if (valid)
        last_egress = cycle;

      if (egress_quiet && (valid || egress_first[p] === 1'b1))
        fail($sformatf("egress%0d_valid or _first high at cycle %0d with the logic in reset (%0s)", p, cycle,
                       core_rst_n === 1'b1 ? "after core_rst_n rose"
                                           : $sformatf("edge %0d after core_rst_n fell", fall_edges)));

      // before the first reset has acted the outputs mean nothing
      if (!first_release_seen) begin
        if (valid && cycle >= RESET_GRACE)
          fail($sformatf("egress%0d sends during the first core reset at cycle %0d", p, cycle));
        out_beat[p] = 0;
      end else if (core_held && !grace) begin
        if (valid)
          fail($sformatf("egress%0d sends during the core reset at cycle %0d", p, cycle));
        out_beat[p] = 0;
      end else if (valid && egress_first[p] === 1'b1) begin
        id = beat_id(egress_data[p]);
        if (trace)
          $display("%0d: output %0d starts cell %0d", cycle, p, id);
        if (out_beat[p] != 0 && !grace)
          fail($sformatf("egress%0d: a new cell starts at cycle %0d after %0d beats", p, cycle, out_beat[p]));
        out_beat[p] = 1;
        out_id[p] = id;
        out_start[p] = cycle;
        out_counted[p] = 0;
        out_started[p]++;
        if (!grace && out_started[p] > out_credits_given[p])
          fail($sformatf("egress%0d starts cell %0d at cycle %0d with no credit (%0d cells, %0d credits)",
                         p, id, cycle, out_started[p], out_credits_given[p]));
        if (id < 0 || id >= model.cells()) begin
          fail($sformatf("egress%0d: cell number %0d at cycle %0d was never sent", p, id, cycle));
          out_beat[p] = 0;
        end else begin
          if (model.cell_dest[id] != p)
            fail($sformatf("egress%0d: cell %0d at cycle %0d was sent to output %0d", p, id, cycle, model.cell_dest[id]));
          if (model.cell_out[id] >= 0)
            fail($sformatf("egress%0d: cell %0d delivered again at cycle %0d", p, id, cycle));
          if (model.cell_epoch[id] != model.epoch() && !grace)
            fail($sformatf("egress%0d: cell %0d from before the core reset delivered at cycle %0d", p, id, cycle));
          if (egress_data[p] !== beat_data(id, 0))
            fail($sformatf("egress%0d: cell %0d beat 0 corrupted at cycle %0d", p, id, cycle));
        end
      end else if (valid) begin
        if (out_beat[p] == 0 || out_beat[p] >= 4)
          fail($sformatf("egress%0d: beat without a first beat at cycle %0d", p, cycle));
        else begin
          if (egress_first[p] !== 1'b0)
            fail($sformatf("egress%0d: first is not low on beat %0d at cycle %0d", p, out_beat[p], cycle));
          if (egress_data[p] !== beat_data(out_id[p], out_beat[p]))
            fail($sformatf("egress%0d: cell %0d beat %0d corrupted at cycle %0d", p, out_id[p], out_beat[p], cycle));
          out_beat[p]++;
          if (out_beat[p] == 4) begin
            model.note_delivery(p, out_id[p], out_start[p]);
            if (!core_held)
              schedule_return(p, out_start[p]);
            out_beat[p] = 0;
          end
        end
      end else if (out_beat[p] != 0) begin
        if (!grace)
          fail($sformatf("egress%0d: cell %0d cut after %0d beats at cycle %0d", p, out_id[p], out_beat[p], cycle));
        out_beat[p] = 0;
      end

      // neighbour credits, one pulse a cycle at most
      if (!core_held && credit_due[p].size() > 0 && credit_due[p][0] <= cycle && !in_gap(p, cycle)) begin
        void'(credit_due[p].pop_front());
        egress_credit[p] <= 1;
        out_credits_given[p]++;
        model.note_credit(p, cycle);
      end else
        egress_credit[p] <= 0;
    end
  end

  function automatic void schedule_return(int p, longint first_beat);
    longint due = first_beat + longint'(rng.range(return_min[p], return_max[p]));
    if (drain_credits[p] > 0) begin
      longint scaled = due * longint'(drain_credits[p]);
      if (scaled < drain_next[p])
        scaled = drain_next[p];
      due = (scaled + longint'(drain_credits[p]) - 1) / longint'(drain_credits[p]);
      drain_next[p] = scaled + longint'(drain_cycles[p]);
    end
    if (credit_due[p].size() > 0 && credit_due[p][credit_due[p].size() - 1] >= due)
      due = credit_due[p][credit_due[p].size() - 1] + 1;
    credit_due[p].push_back(due);
  endfunction

  // REGISTER RING
  logic [31:0] ring_response;
  int ring_responses = 0;
  bit ring_busy = 0;
  int ring_accept_count;
  int ring_accesses = 0;
  longint ring_accept_cycle;
  real ring_accept_time;
  real ring_release_time = 0;
  real ring_reset_fall = 0;
  real core_reset_fall = 0;
  bit ready_fell = 1;

  always @(negedge ring_clk) begin
    if (ring_rst_n === 1'b1 && $realtime > ring_release_time + 20.0) begin
      if ($isunknown({ring_out_ready, ring_out_valid}))
        fail($sformatf("ring_out_ready or ring_out_valid is unknown at %0.3f ns", $realtime));
    end
    if (ring_out_valid === 1'b1) begin
      if ($isunknown(ring_out_data))
        fail("ring_out_data is unknown with ring_out_valid");
      // a response may still come out while a ring reset passes its synchronizer
      if (!ring_busy && $realtime > ring_reset_fall + RING_RESET_NS)
        fail($sformatf("ring response at %0.3f ns with no access outstanding", $realtime));
      ring_response = ring_out_data;
      ring_responses++;
      if (trace)
        $display("%0.3f ns: ring response 0x%08x", $realtime, ring_out_data);
    end
    if (ring_rst_n !== 1'b1 && $realtime > ring_reset_fall + RING_RESET_NS && ring_out_ready === 1'b1)
      fail($sformatf("ring_out_ready is high during the ring reset at %0.3f ns", $realtime));
    if (core_rst_n !== 1'b1 && $realtime > core_reset_fall + READY_FALL_NS && ring_out_ready === 1'b1)
      fail($sformatf("ring_out_ready is high during the core reset at %0.3f ns", $realtime));
    if (ring_out_ready !== 1'b1)
      ready_fell = 1;
    else if (!ready_fell && $realtime > core_reset_fall + READY_FALL_NS) begin
      fail($sformatf("ring_out_ready did not fall within four ring cycles of the core reset at %0.3f ns", core_reset_fall));
      ready_fell = 1;
    end
  end

  always @(negedge core_rst_n) begin
    core_reset_fall = $realtime;
    ready_fell = 0;
  end

  function automatic logic [13:0] ring_address(int node, int register);
    return {node[3:0], register[9:0]};
  endfunction

  // Offers one access and returns once the front end has taken it.
  task automatic ring_offer(bit write, int node, int register, logic [31:0] data);
    int waited = 0;
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_write = write;
    ring_in_addr = ring_address(node, register);
    ring_in_data = data;
    forever begin
      #(2.0);
      if (ring_out_ready === 1'b1)
        break;
      @(negedge ring_clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("ring access to node %0d register 0x%03x not accepted", node, register));
        break;
      end
    end
    ring_busy = 1;
    ring_accesses++;
    ring_accept_count = ring_responses;
    ring_accept_time = $realtime + 0.5;
    if (trace)
      $display("%0.3f ns: ring %s of node %0d register 0x%03x taken", ring_accept_time, write ? "write" : "read", node,
               register);
    ring_accept_cycle = cycle;
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_write = 0;
    ring_in_addr = '0;
    ring_in_data = '0;
  endtask

  // Waits for the response to the access taken last.
  task automatic ring_wait(bit write, int node, int register, output logic [31:0] data);
    int waited = 0;
    while (ring_responses == ring_accept_count) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("ring access to node %0d register 0x%03x never performed", node, register));
        break;
      end
    end
    @(negedge ring_clk);
    ring_busy = 0;
    data = ring_response;
    if (ring_responses > ring_accept_count + 1)
      fail($sformatf("ring access to node %0d register 0x%03x answered %0d times", node, register,
                     ring_responses - ring_accept_count));
    if (write && data !== 32'd0)
      fail($sformatf("ring write to node %0d register 0x%03x returned 0x%08x, not 0", node, register, data));
  endtask

  task automatic ring_access(bit write, int node, int register, logic [31:0] wdata, output logic [31:0] rdata);
    ring_offer(write, node, register, wdata);
    ring_wait(write, node, register, rdata);
  endtask

  task automatic ring_read(int node, int register, output logic [31:0] data);
    ring_access(0, node, register, 32'd0, data);
  endtask

  task automatic ring_write(int node, int register, logic [31:0] data);
    logic [31:0] ignored;
    ring_access(1, node, register, data, ignored);
  endtask

  task automatic expect_register(int node, int register, logic [31:0] expected, string what);
    logic [31:0] data;
    ring_read(node, register, data);
    if (data !== expected)
      fail($sformatf("node %0d register 0x%03x (%s) reads 0x%08x, expected 0x%08x", node, register, what, data, expected));
  endtask

  // SEQUENCING HELPERS

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_slots(int count);
    wait_cycles(4 * count);
  endtask

  function automatic void set_defaults();
    traffic = TRAFFIC_IDLE;
    load_percent = 100;
    hot_outputs = 0;
    hot_percent = 0;
    round_outputs = 0;
    burst_every = 0;
    burst_length = 0;
    foreach (fixed_dest[p]) begin
      fixed_dest[p] = -1;
      port_phase[p] = -1;
      port_load[p] = -1;
      return_min[p] = 4;
      return_max[p] = 16;
      drain_credits[p] = 0;
      drain_cycles[p] = 0;
      drain_next[p] = 0;
    end
  endfunction

  task automatic stop_traffic();
    traffic = TRAFFIC_IDLE;
    for (int p = 0; p < PORTS; p++)
      while (in_left[p] > 0)
        @(negedge core_clk);
    wait_cycles(2);
  endtask

  // Waits until every output has drained: nothing held for any output and the egress quiet.
  task automatic drain(int limit_slots);
    logic [31:0] held;
    longint deadline = cycle + 4 * limit_slots;
    bit empty = 0;
    stop_traffic();
    while (!empty && cycle < deadline) begin
      empty = 1;
      for (int o = 0; o < PORTS && empty; o++) begin
        ring_read(TOP_NODE, REG_HELD + o, held);
        empty = held == 0;
      end
      if (empty) begin
        wait_cycles(64);
        empty = cycle - last_egress >= 64;
      end
    end
    if (!empty)
      fail($sformatf("the buffer did not drain within %0d slots", limit_slots));
    foreach (gap_from[p]) begin
      gap_from[p].delete();
      gap_to[p].delete();
    end
    wait_cycles(64);
  endtask

  // SEND ONE CELL PER PORT FROM A SCRIPT
  function automatic void script_cell(int p, longint slot, int phase, int dest);
    script_slot[p].push_back(slot);
    script_phase[p].push_back(phase);
    script_dest[p].push_back(dest);
  endfunction

  task automatic wait_script();
    bit pending = 1;
    while (pending) begin
      @(negedge core_clk);
      pending = 0;
      foreach (script_slot[p])
        pending |= script_slot[p].size() > 0 || in_left[p] > 0;
    end
  endtask

  // CHECKS AT THE END OF A RUN

  task automatic check_counters();
    logic [31:0] data;
    int ep = model.epoch();
    int cap_total = 0;
    int bank_total = 0;
    int model_total = 0;

    model.resolve(ep, cycle);
    for (int p = 0; p < PORTS; p++) begin
      expect_register(p, REG_RECEIVED, model.received[p], "cells received");
      expect_register(p, REG_SENT, model.sent[p], "cells sent");
      expect_register(p, REG_EGRESS_DROPS, model.egress_drops[p], "holding-buffer drops");
      expect_register(p, REG_FREE_ADDRESSES, EMPTY_FREE_ADDRESSES, "free addresses");
      expect_register(p, REG_QUEUE_DEPTH, 0, "descriptor queue depth");
      expect_register(p, REG_CREDITS, out_credits_given[p] - out_started[p], "egress credits held");
      if (in_credit_total[p] != STAGE_CREDITS + in_cells[p])
        fail($sformatf("port %0d: %0d ingress credits returned for %0d cells", p, in_credit_total[p], in_cells[p]));
    end
    for (int o = 0; o < PORTS; o++) begin
      ring_read(TOP_NODE, REG_CAP_DROPS + o, data);
      cap_total += data;
      if (data < model.cap_drops[o] || data > model.cap_drops[o] + model.either_output[o])
        fail($sformatf("cap drops of output %0d read %0d, expected %0d (+%0d of either cause)",
                       o, data, model.cap_drops[o], model.either_output[o]));
      model_total += model.cap_drops[o] + model.either_output[o];
    end
    for (int p = 0; p < PORTS; p++) begin
      ring_read(TOP_NODE, REG_BANK_DROPS + p, data);
      bank_total += data;
      if (data < model.bank_drops[p] || data > model.bank_drops[p] + model.either_port[p])
        fail($sformatf("bank drops of port %0d read %0d, expected %0d (+%0d of either cause)",
                       p, data, model.bank_drops[p], model.either_port[p]));
      model_total += model.bank_drops[p];
    end
    if (cap_total + bank_total != model_total)
      fail($sformatf("admission drops total %0d, expected %0d", cap_total + bank_total, model_total));
    expect_register(TOP_NODE, REG_FREE_BANKS, PORTS * BANKS, "banks reporting free addresses");
    expect_register(TOP_NODE, REG_PLACEMENT_FAILURES, 0, "placement failures");
  endtask

  function automatic void report_model();
    int cap = 0;
    int bank = 0;
    int egress = 0;
    int stall = 0;
    foreach (model.cap_drops[o]) begin
      cap += model.cap_drops[o];
      bank += model.bank_drops[o];
      egress += model.egress_drops[o];
      stall += stalls[o];
    end
    $display("cells %0d, admitted %0d, cap drops %0d, bank drops %0d, either %0d, holding-buffer drops %0d",
             model.cells(), model.admitted, cap, bank, model.total_either(), egress);
    $display("departures exactly in their slot %0d, later %0d, ingress slots lost to credits %0d",
             model.exact_departures, model.late_departures, stall);
    $display("%0d core cycles, %0d ring accesses", cycle, ring_accesses);
  endfunction

  task automatic finish_run();
    for (int ep = 0; ep < model.epoch(); ep++)
      model.resolve(ep, cycle);
    check_counters();
    check_free_readings();
    case (test)
      "workload": check_workload();
      "single": check_single();
      "same_slot": check_same_slot();
      "directed", "counter_carry": begin
        check_single();
        check_same_slot();
        if (test == "counter_carry")
          check_counter_carry();
      end
      "cap": check_cap();
      "credit_gap", "credit_gap_short", "credit_gap_long": check_credit_gap();
      "model_cases": check_model_cases();
      "even_fill": check_even_fill();
      "congested_output": check_congested_output();
      "beat_gap": check_beat_gap();
      "burst_period": check_burst_period();
      "periodic_fill": check_periodic_fill();
      default: ;
    endcase
    check_bank_spread();
    report_model();
    if (model.errors > 0) begin
      $display("BENCH FAIL %0d errors", model.errors);
    end else
      $display("BENCH PASS");
    $finish;
  endtask

  // WATCHDOG
  always @(negedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      $display("ERROR: watchdog expired at cycle %0d in test %s", cycle, test);
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // START
  // The first cell after the reset is sent alone. Its latency gives the phase of cycle 0 against the bench's count,
  // because a lone cell leaves at 4(s+8)+6, which is 38 cycles after a first beat in phase 0.
  task automatic probe();
    longint start = cycle;
    int id;
    int latency;
    traffic = TRAFFIC_PROBE;
    while (in_cells[0] == 0 && cycle < start + 200)
      @(negedge core_clk);
    traffic = TRAFFIC_IDLE;
    if (in_cells[0] == 0) begin
      fail("port 0 got no ingress credit after the reset");
      $display("BENCH FAIL no ingress credit");
      $finish;
    end
    id = last_id[0];
    while (model.cell_out[id] < 0 && cycle < start + 400)
      @(negedge core_clk);
    if (model.cell_out[id] < 0) begin
      fail("the first cell after the reset never left the buffer");
      $display("BENCH FAIL no traffic");
      $finish;
    end
    latency = int'(model.cell_out[id] - model.cell_in[id]);
    if (latency < 4 * LATENCY_SLOTS + 3 || latency > 4 * LATENCY_SLOTS + 6)
      fail($sformatf("a lone cell took %0d cycles from the ingress port register to the egress, expected 35 to 38", latency));
    // cycle 0 lies within four cycles of the first edge that sees the reset input high
    zero_offset = 1 + int'((model.cell_in[id] + longint'(latency) - release_cycle - longint'(4 * LATENCY_SLOTS + 7)) & 3);
    model.epoch_zero[model.epoch()] = release_cycle + longint'(zero_offset);
    $display("cycle 0 starts at clock edge %0d after the reset input rises", zero_offset + 1);
    if (zero_offset < RESET_CYCLES - 1)
      fail($sformatf("the logic leaves reset %0d cycles after the reset input rises, expected %0d",
                     zero_offset + 1, RESET_CYCLES));
  endtask

  task automatic start_run();
    core_rst_n = 0;
    ring_rst_n = 0;
    ring_in_valid = 0;
    ring_in_write = 0;
    ring_in_addr = '0;
    ring_in_data = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    foreach (ingress_valid[p]) begin
      ingress_valid[p] = 0;
      ingress_first[p] = 0;
      ingress_dest[p] = 0;
      ingress_data[p] = '0;
      egress_credit[p] = 0;
      in_left[p] = 0;
      out_beat[p] = 0;
      stalls[p] = 0;
      last_id[p] = -1;
    end
    set_defaults();
    #(5.0 * (RING_RESET_MIN + 2));
    @(negedge core_clk);
    ring_rst_n = 1;
    ring_release_time = $realtime;
    wait_cycles(10);
    core_rst_n = 1;
    wait_cycles(2);
    probe();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    watchdog_cycles = 60000;
    model = new();
    rng = new(longint'(seed));
    $display("test %s, seed %0d, core clock %0.3f ns", test, seed, period_ns);
    start_run();
    case (test)
      "workload": run_workload();
      "single": run_single();
      "same_slot": run_same_slot();
      "directed", "counter_carry": begin
        run_single();
        run_same_slot();
        if (test == "counter_carry")
          run_counter_carry();
      end
      "random": run_random();
      "core_reset": begin
        run_core_reset();
        run_access_reset();
      end
      "ring_reset": begin
        run_registers();
        set_defaults();
        run_ring_reset();
      end
      "cap": run_cap();
      "credit_gap_short": run_credit_gap(1, 0);
      "credit_gap_long": run_credit_gap(0, 1);
      "credit_gap": run_credit_gap(1, 1);
      "registers": run_registers();
      "model_cases": run_model_cases();
      "access_reset": run_access_reset();
      "even_fill": run_even_fill();
      "congested_output": run_congested_output();
      "beat_gap": run_beat_gap();
      "burst_period": run_burst_period();
      "periodic_fill": run_periodic_fill();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  `include "sbuf_tb_tests.svh"
  `include "sbuf_tb_cases.svh"
  `include "sbuf_tb_access.svh"

endmodule
