package sbuf_model_pkg;
  import sbuf_tb_pkg::*;

  class sbuf_model;

    // CELLS, INDEXED BY CELL NUMBER
    int cell_port[$];
    int cell_dest[$];
    int cell_epoch[$];
    longint cell_in[$];                  // cycle with the first beat in the ingress port register
    longint cell_out[$];                 // cycle with the first beat on the egress bus, -1 if none
    longint cell_slot[$];                // arrival slot
    longint cell_depart[$];              // departure slot D, -1 unless admitted
    cause_t cell_cause[$];

    // EPOCHS, ONE PER CORE RESET
    longint epoch_start[$];              // first cycle with the reset pin released
    longint epoch_zero[$];               // cycle 0 of the time base, modulo 4
    longint epoch_end[$];                // cycle of the next reset, or the largest value

    // EGRESS SIDE
    int out_order[PORTS][$];
    longint credit_at[PORTS][$];

    // COUNTS OF THE LAST EPOCH RESOLVED
    int received[PORTS];
    int sent[PORTS];
    int cap_drops[PORTS];
    int bank_drops[PORTS];
    int either_output[PORTS];
    int either_port[PORTS];
    int egress_drops[PORTS];
    int admitted;
    int exact_departures;
    int late_departures;

    // FIRST DROPS OF THE LAST EPOCH RESOLVED
    longint first_cap_slot;
    int first_cap_output;
    int first_cap_held;
    int cap_held [PORTS];                // cells held at each output's first cap drop, -1 if none
    longint first_bank_slot;
    longint last_bank_slot;
    int first_bank_stored;
    int first_bank_held;
    int bank_batches;
    int peak_held[PORTS];
    longint bank_drop_slot[$];           // every batch dropped for banks, with the cells held at its stamping
    int bank_drop_held[$];

    // STAMPER STATE DURING RESOLUTION
    longint departs[PORTS][$];
    int kept[PORTS][$];
    int held_from[PORTS];
    int stored_from[PORTS];
    longint next_slot[PORTS];

    longint now;                         // cycle at which the run is resolved
    int errors;
    int shown;

    function new();
      errors = 0;
      shown = 0;
    endfunction

    function void fail(string text);
      errors++;
      if (shown < 40)
        $display("ERROR: %s", text);
      else if (shown == 40)
        $display("ERROR: further errors are not shown");
      shown++;
    endfunction

    // RECORDING

    function void start_epoch(longint start, longint zero);
      epoch_start.push_back(start);
      epoch_zero.push_back(zero);
      epoch_end.push_back(64'h3FFF_FFFF_FFFF_FFFF);
    endfunction

    function void end_epoch(longint cycle);
      epoch_end[epoch_end.size() - 1] = cycle;
    endfunction

    function int epoch();
      return epoch_zero.size() - 1;
    endfunction

    function int add_cell(int port, int dest, longint in_cycle);
      cell_port.push_back(port);
      cell_dest.push_back(dest);
      cell_epoch.push_back(epoch());
      cell_in.push_back(in_cycle);
      cell_out.push_back(-1);
      cell_slot.push_back(-1);
      cell_depart.push_back(-1);
      cell_cause.push_back(VOID);
      return cell_port.size() - 1;
    endfunction

    function int cells();
      return cell_port.size();
    endfunction

    function void note_delivery(int port, int id, longint cycle);
      cell_out[id] = cycle;
      out_order[port].push_back(id);
    endfunction

    function void note_credit(int port, longint cycle);
      credit_at[port].push_back(cycle);
    endfunction

    function longint slot_of(int ep, longint cycle);
      return (cycle - epoch_zero[ep]) >>> 2;
    endfunction

    // RESOLUTION
    // Cells are stamped batch by batch in port order. Where the bank rule cannot be decided from the cells stored,
    // the batch's fate is read from the egress: a batch with a delivered cell was not dropped for banks.

    function void resolve(int ep, longint at_cycle);
      longint zero = epoch_zero[ep];
      longint stop = epoch_end[ep];
      int by_key[longint];
      longint key;
      int batch[$];
      longint batch_slot;

      now = at_cycle;
      foreach (received[o]) begin
        received[o] = 0;
        sent[o] = 0;
        cap_drops[o] = 0;
        bank_drops[o] = 0;
        either_output[o] = 0;
        either_port[o] = 0;
        egress_drops[o] = 0;
        held_from[o] = 0;
        stored_from[o] = 0;
        next_slot[o] = 0;
        peak_held[o] = 0;
        cap_held[o] = -1;
        departs[o].delete();
        kept[o].delete();
      end
      admitted = 0;
      exact_departures = 0;
      late_departures = 0;
      first_cap_slot = -1;
      first_cap_output = -1;
      first_cap_held = -1;
      first_bank_slot = -1;
      last_bank_slot = -1;
      first_bank_stored = -1;
      first_bank_held = -1;
      bank_batches = 0;
      bank_drop_slot.delete();
      bank_drop_held.delete();

      // batches
      for (int id = 0; id < cells(); id++) begin
        if (cell_epoch[id] != ep)
          continue;
        received[cell_port[id]]++;
        cell_slot[id] = slot_of(ep, cell_in[id]);
        key = cell_slot[id] * PORTS + longint'(cell_port[id]);
        if (by_key.exists(key))
          fail($sformatf("bench fault: port %0d has two first beats in slot %0d", cell_port[id], cell_slot[id]));
        by_key[key] = id;
      end

      if (by_key.first(key) != 0) begin
        batch_slot = key / longint'(PORTS);
        do begin
          if (key / longint'(PORTS) != batch_slot) begin
            stamp(batch, batch_slot);
            batch.delete();
            batch_slot = key / longint'(PORTS);
          end
          batch.push_back(by_key[key]);
        end while (by_key.next(key) != 0);
        stamp(batch, batch_slot);
      end

      for (int o = 0; o < PORTS; o++)
        walk(ep, o, kept[o]);
    endfunction

    function void stamp(int batch[$], longint s);
      int held[PORTS];
      int rank[PORTS];
      longint base[PORTS];
      int count[PORTS];
      int stored = 0;
      int held_total = 0;
      bit cap_ok[$];
      bit any_out = 0;
      bit any_cap_ok = 0;
      bit decidable;
      bit bank_ok;
      bit known = 1;

      // held at stamping: admitted cells whose read request has not reached the top
      for (int o = 0; o < PORTS; o++) begin
        while (held_from[o] < departs[o].size() && departs[o][held_from[o]] < s + 2)
          held_from[o]++;
        while (stored_from[o] < departs[o].size() && departs[o][stored_from[o]] < s - FREE_LAG_SLOTS)
          stored_from[o]++;
        held[o] = departs[o].size() - held_from[o];
        stored += departs[o].size() - stored_from[o];
        held_total += held[o];
        rank[o] = 0;
        count[o] = 0;
        base[o] = (s + longint'(LATENCY_SLOTS) > next_slot[o]) ? s + longint'(LATENCY_SLOTS) : next_slot[o];
      end

      foreach (batch[i]) begin
        int o = cell_dest[batch[i]];
        cap_ok.push_back(held[o] + rank[o] < OUTPUT_CAP);
        any_cap_ok |= cap_ok[i];
        any_out |= cell_out[batch[i]] >= 0;
        rank[o]++;
      end

      decidable = stored < BANK_DROP_CELLS;
      if (decidable || any_out)
        bank_ok = 1;
      else if (any_cap_ok)
        bank_ok = 0;
      else begin
        bank_ok = 0;
        known = 0;
      end

      if (!bank_ok && known) begin
        if (first_bank_slot < 0) begin
          first_bank_slot = s;
          first_bank_stored = stored;
          first_bank_held = held_total;
        end
        last_bank_slot = s;
        bank_batches++;
        bank_drop_slot.push_back(s);
        bank_drop_held.push_back(held_total);
      end

      foreach (rank[o])
        rank[o] = 0;
      foreach (batch[i]) begin
        int id = batch[i];
        int o = cell_dest[id];
        int p = cell_port[id];
        if (!bank_ok && !known) begin
          cell_cause[id] = EITHER_DROP;
          either_output[o]++;
          either_port[p]++;
        end else if (!bank_ok) begin
          cell_cause[id] = BANK_DROP;
          bank_drops[p]++;
        end else if (!cap_ok[i]) begin
          cell_cause[id] = CAP_DROP;
          cap_drops[o]++;
          if (cap_held[o] < 0)
            cap_held[o] = held[o] + rank[o];
          if (first_cap_slot < 0) begin
            first_cap_slot = s;
            first_cap_output = o;
            first_cap_held = held[o] + rank[o];
          end
        end else begin
          cell_cause[id] = KEPT;
          cell_depart[id] = base[o] + longint'(rank[o]);
          departs[o].push_back(cell_depart[id]);
          kept[o].push_back(id);
          count[o]++;
          admitted++;
        end
        rank[o]++;
      end

      for (int o = 0; o < PORTS; o++) begin
        if (count[o] > 0)
          next_slot[o] = base[o] + longint'(count[o]);
        if (held[o] + count[o] > peak_held[o])
          peak_held[o] = held[o] + count[o];
      end
    endfunction

    // Replays one output's slot boundaries against what left it. At each boundary the oldest waiting cell, or else
    // the cell coming off the lane, must leave when a credit is surely held, and nothing else may leave. A cell that
    // comes off the lane while two cells wait and none leaves is dropped, and only then.
    function void walk(int ep, int o, int kept[$]);
      longint zero = epoch_zero[ep];
      longint stop = epoch_end[ep];
      longint limit;
      longint first_at;
      int list[$];
      int waiting[$];
      int rest[$];
      int j = 0;
      int k = 0;
      int pulse = 0;
      int pulse_first;
      int started = 0;

      for (int i = 0; i < out_order[o].size(); i++)
        if (cell_epoch[out_order[o][i]] == ep)
          list.push_back(out_order[o][i]);
      sent[o] = list.size();
      while (pulse < credit_at[o].size() && credit_at[o][pulse] < epoch_start[ep])
        pulse++;
      pulse_first = pulse;

      // cells start one cycle after slot boundaries, first beat in phase 2
      foreach (list[i])
        if (((cell_out[list[i]] - zero) & 3) != 2) begin
          fail($sformatf("output %0d: cell %0d started at cycle %0d, in phase %0d of its slot", o, list[i],
                         cell_out[list[i]], (cell_out[list[i]] - zero) & 3));
          return;
        end

      // An epoch cut by a core reset is replayed up to a few cycles before it, where cells may still be cut.
      limit = stop < now ? stop - RESET_GRACE : now;
      first_at = zero + longint'(4 * LATENCY_SLOTS + 6);
      for (longint at = first_at; at < limit && (k < kept.size() || j < list.size() || waiting.size() > 0); at += 4) begin
        int arriving = -1;
        int leaving = -1;
        int sure;

        if (k < kept.size() && zero + 4 * cell_depart[kept[k]] + 6 == at) begin
          arriving = kept[k];
          k++;
        end
        if (j < list.size() && cell_out[list[j]] == at) begin
          leaving = list[j];
          j++;
        end
        while (pulse < credit_at[o].size() && credit_at[o][pulse] <= at - CREDIT_LAG)
          pulse++;
        sure = pulse - pulse_first - started;

        if (leaving >= 0) begin
          int expected = waiting.size() > 0 ? waiting[0] : arriving;
          if (leaving != expected) begin
            if (cell_cause[leaving] != KEPT)
              fail($sformatf("output %0d: cell %0d (slot %0d, port %0d) left at cycle %0d, but the stamper drops it (%s)",
                             o, leaving, cell_slot[leaving], cell_port[leaving], at, cell_cause[leaving].name()));
            else if (expected < 0)
              fail($sformatf("output %0d: cell %0d (slot %0d, port %0d, D %0d) left at cycle %0d, before its slot at %0d",
                             o, leaving, cell_slot[leaving], cell_port[leaving], cell_depart[leaving], at,
                             zero + 4 * cell_depart[leaving] + 6));
            else
              fail($sformatf("output %0d: cell %0d (slot %0d, port %0d, D %0d) left at cycle %0d, where cell %0d (D %0d) was due",
                             o, leaving, cell_slot[leaving], cell_port[leaving], cell_depart[leaving], at, expected,
                             cell_depart[expected]));
            return;
          end
          started++;
          if (waiting.size() > 0)
            void'(waiting.pop_front());
          if (zero + 4 * cell_depart[leaving] + 6 == at)
            exact_departures++;
          else
            late_departures++;
        end else if ((waiting.size() > 0 || arriving >= 0) && sure > 0) begin
          int oldest = waiting.size() > 0 ? waiting[0] : arriving;
          fail($sformatf("output %0d: cell %0d (slot %0d, port %0d, D %0d) not sent at cycle %0d with %0d credits surely held",
                         o, oldest, cell_slot[oldest], cell_port[oldest], cell_depart[oldest], at, sure));
          return;
        end

        if (arriving >= 0 && arriving != leaving) begin
          if (waiting.size() < HOLD_CELLS)
            waiting.push_back(arriving);
          else begin
            cell_cause[arriving] = EGRESS_DROP;
            egress_drops[o]++;
          end
        end
      end

      // what was left when the replay stopped
      rest = waiting;
      for (; k < kept.size(); k++)
        rest.push_back(kept[k]);
      if (stop >= now) begin
        if (rest.size() > 0)
          fail($sformatf("output %0d: admitted cell %0d (slot %0d, port %0d, D %0d) never left, and %0d more",
                         o, rest[0], cell_slot[rest[0]], cell_port[rest[0]], cell_depart[rest[0]], rest.size() - 1));
        if (j < list.size())
          fail($sformatf("output %0d: cell %0d (slot %0d, port %0d) left at cycle %0d, after the replay ended", o, list[j],
                         cell_slot[list[j]], cell_port[list[j]], cell_out[list[j]]));
        return;
      end

      // Near the reset a cell may be cut, but whatever left must still leave in order and not early.
      foreach (rest[i]) begin
        int x = rest[i];
        if (j < list.size() && list[j] == x) begin
          if (cell_out[x] < zero + 4 * cell_depart[x] + 6)
            fail($sformatf("output %0d: cell %0d (slot %0d, port %0d, D %0d) left at cycle %0d, before its slot", o, x,
                           cell_slot[x], cell_port[x], cell_depart[x], cell_out[x]));
          j++;
          if (cell_out[x] == zero + 4 * cell_depart[x] + 6)
            exact_departures++;
          else
            late_departures++;
        end else
          cell_cause[x] = VOID;
      end
      if (j < list.size())
        fail($sformatf("output %0d: cell %0d (slot %0d, port %0d) left out of order before the core reset", o, list[j],
                       cell_slot[list[j]], cell_port[list[j]]));
    endfunction

    // QUERIES

    function int delivered_between(int o, longint from, longint to);
      int n = 0;
      for (int i = 0; i < out_order[o].size(); i++)
        if (cell_out[out_order[o][i]] >= from && cell_out[out_order[o][i]] < to)
          n++;
      return n;
    endfunction

    function int total_either();
      int n = 0;
      foreach (either_output[o])
        n += either_output[o];
      return n;
    endfunction

  endclass

endpackage
