diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-22 23:29:52.641526321 +0000
+++ b/tb/README.rst	2026-12-22 23:29:52.652245360 +0000
@@ -4,6 +4,7 @@
 ``sbuf_tb`` drives the eight ingress ports, plays the eight egress neighbours and the register ring master, and checks ``sbuf_top`` at its ports against a cell-level reference model.
 The model is written from the mitre-sbuf specification and the mitre-sbuf interface note, not from the RTL.
 The design stands once, as ``dut``, with its default parameters, and the bench reads nothing inside it.
+This is the B revision's bench, in which the egress bus and credit of port 7 pass one register each in the top (mitre-sbuf specification, B revision).
 
 Every beat carries its cell number in bits 127 to 96, the beat number in bits 81 and 80 and a hash of both below, so every delivered beat is checked for its cell, its position and its data.
 
@@ -23,7 +24,7 @@
    * - ``sbuf_tb_tests.svh``
      - the runs
    * - ``sbuf_tb_cases.svh``
-     - the runs at the admission bound, the congested output and the beat gap
+     - the runs at the admission bound, the congested output and the beat gap, and the lone cells to output 7 that end the runs at the admission bound
    * - ``sbuf_tb_access.svh``
      - the sweep of register accesses cut by core resets, part of the core reset run
    * - ``sbuf_latency_tb.sv``, ``sbuf_write_probe.sv``
@@ -43,17 +44,17 @@
      - traffic and events
      - result checked beyond the common checks
    * - ``+test=workload +seed=1``
-     - every port first sends to output k for four slots, for k = 1 to 7, which leaves output k 4k slots behind; then every port sends a cell every slot at a fixed phase, and each slot's destinations are a permutation of the outputs, for 1,500 slots, so the cells of one departure slot come from eight batches
-     - ``FIGURE cycles_per_cell``, the worst output's cycles per delivered cell over the steady window (slots 100 to 1,490)
+     - every port first sends to output k for four slots, for k = 1 to 7, which leaves output k 4k slots behind; then every port sends a cell every slot at a fixed phase, and each slot's destinations are a permutation of the outputs, for 1,500 slots, so the cells of one departure slot come from eight batches; the neighbour of output 7 returns every credit 22 cycles after the first beat, the latest its contract allows
+     - ``FIGURE cycles_per_cell``, the worst output's cycles per delivered cell over the steady window (slots 100 to 1,490), which stays 4 only if output 7's eight credits carry one cell a slot
    * - ``+test=counter_carry +seed=2``
-     - one lone cell per port and phase; then eight cells to one output in one slot, for every output; two such batches back to back; two outputs interleaved in one batch; then every port sends a cell every slot in phase p mod 4, each slot's destinations a permutation of the outputs, until every port has sent and every output has been offered 65,536 cells since the reset (about 262,000 cycles)
-     - 38, 37, 36 and 35 cycles from the ingress port register to the egress first beat for phases 0 to 3; departure slot s + 8 + rank, cells leave in port order four cycles apart; the closing check reads every partition's received and sent counters with bit 16 set
+     - one lone cell per port and phase; then eight cells to one output in one slot, for every output; two such batches back to back; two outputs interleaved in one batch; then the neighbour of output 7 keeps back its credits while eight cells use them up, and gives single credits exactly 10 cycles before the start they must allow, to a cell coming off the lane, to two cells of consecutive slots and to a cell waiting in the holding buffer for the start two slots after its own; then every port sends a cell every slot in phase p mod 4, each slot's destinations a permutation of the outputs, until every port has sent and every output has been offered 65,536 cells since the reset (about 262,000 cycles)
+     - 38, 37, 36 and 35 cycles from the ingress port register to the egress first beat for phases 0 to 3, and 39, 38, 37 and 36 at output 7; departure slot s + 8 + rank, cells leave in port order four cycles apart; each cell of output 7 leaves by the start 10 cycles after its credit, the first three in their own slots; the closing check reads every partition's received and sent counters with bit 16 set
    * - ``+test=random +seed=3``
      - 97% load with one hot output for 500 slots, then 90% uniform load for 700 slots
      - ranks and departure slots beyond s + 8 under a building and draining queue
    * - ``+test=core_reset +seed=4``
-     - four core resets in 90% traffic: 42 cycles with a ring write to slice 7 taken just before, the shortest allowed (8 cycles) with a write to the top taken just before, one with a read offered during the reset, and 42 cycles with a read of slice 7's identity taken just before; after each reset the neighbours give their credits 80 cycles late; then, in 10% traffic, a read of slice 7's identity, a read of the top's identity and a write of slice 3's scratch register, each cut by a core reset of 8 and of 24 cycles that falls at every core cycle from 12 cycles before the access is taken to 12 cycles after it is answered, with a second access (an identity read of another node) offered while the first is outstanding
-     - each access is answered exactly once, a scratch register written across a reset reads the value or 0, a read returns its register's value, the read offered during the reset is taken after it; cells are delivered again after every reset, and the cells that waited for the late credits leave at the first credit; in the sweep every access is taken and answered within 200 ring cycles, exactly once, the second never before the first is answered, a read returns its register's value and the second access its own node's identity, and the scratch register reads the written value or 0 (the value when the write was taken after the reset)
+     - four core resets in 90% traffic: 42 cycles with a ring write to slice 7 taken just before, the shortest allowed (8 cycles) with a write to the top taken just before, one with a read offered during the reset, and 42 cycles with a read of slice 7's identity taken just before; after each reset the neighbours give their credits 80 cycles late; then two core resets with the buffer idle, after which the neighbour of output 7 keeps back its credits and gives a single one, in the last cycle of the first reset and in the first cycle after the second; then, in 10% traffic, a read of slice 7's identity, a read of the top's identity and a write of slice 3's scratch register, each cut by a core reset of 8 and of 24 cycles that falls at every core cycle from 12 cycles before the access is taken to 12 cycles after it is answered, with a second access (an identity read of another node) offered while the first is outstanding
+     - each access is answered exactly once, a scratch register written across a reset reads the value or 0, a read returns its register's value, the read offered during the reset is taken after it; cells are delivered again after every reset, and the cells that waited for the late credits leave at the first credit; output 7's egress credits read 0 after the credit in the last cycle of the reset and 1 after the one in the first cycle after it, and a cell for output 7 then waits for the neighbour's later credits in the first case and leaves in its slot in the second; in the sweep every access is taken and answered within 200 ring cycles, exactly once, the second never before the first is answered, a read returns its register's value and the second access its own node's identity, and the scratch register reads the written value or 0 (the value when the write was taken after the reset)
    * - ``+test=ring_reset +seed=5``
      - light traffic, then every register of every node read and written, scratch patterns, unused addresses; then eight ring resets of 8 to 10 ring cycles cut a ring write 0 to 3 ring cycles after it was taken, and a write follows in the first ring cycle after each; one ring reset while idle
      - identities, scratch values and reset values, writes to read-only registers ignored, unused addresses read 0; the following write is performed, a write cut two or more cycles after it was taken is performed too, no stale response, traffic untouched
@@ -67,16 +68,16 @@
      - first, right after the reset, a rewrite of the slot 128 on: output 2 queued to slot 699 and output 5 to slot 702, so that the first booking of slot 534 in partition 2 is the fourth entry of its booking queue and a later cell of output 5 asks map copy 1 for slot 662; then the cases found by the protocol models, each once every cell of the one before has left: the boundary compare (port 0 or port 1 of the next batch on the bank of port 6) and the window edge (port 5 merged 4 cycles after the pick of an earlier cell of its slot), each at the 24 start banks, and a booking-queue peak, three times in every partition; ports 0 and 6 in one write slot, to one output and to two; ports 0, 1, 6 and 7 to one output in one slot; address reuse, where a cell alone in its batch is picked on the bank of a cell read in slot D, from 5 cycles before that cell's address is freed to 2 cycles after; a booking that only the map shows, where a cell on an even port and a cell of another output four batches later share a departure slot and the later one would take the earlier one's bank, at the 24 start banks, with the later cell alone on an odd port, beside an even partner of another slot, or alone on an even port, and the first of these once more with the earlier cell on bank 8 for slot 243 of the slot count, once no cell leaves in slot 227 or later; four batches that leave the odd port of the last pair only position 10 from the start bank as its highest preferred bank; for every partition, three full batches to one output, which put one cell on every bank, with that partition's free addresses read while its cells are stored; then every port sends every slot to output 3 until it has dropped 512 cells at its cap
      - every listed cell, fillers included, leaves intact in the departure slot the case gives it, two cells of one departure slot included, and the placement failure register reads 0 after each group; every partition reads 127 free addresses in each of its banks with one cell in every bank; at the cap no port ever waits for an ingress credit
    * - ``+test=even_fill +seed=11``
-     - every port sends every slot, port p to output (p + s) mod 6, until the top reports fewer than 22 free banks, then 400 more slots in which the free counts of the top and of every partition are read over the ring
-     - the first admission drop is a bank drop at 90% of 3,072 cells or more, outputs 0 to 5 send one cell a slot while batches are dropped, the placement failure register reads 0 at every reading, and no bank holds more than 5 cells above the mean of all banks or 16 below it (Cells per bank); prints the fewest banks reporting free and the fewest free addresses seen in a bank
+     - every port sends every slot, port p to output (p + s) mod 6, until the top reports fewer than 22 free banks, then 400 more slots in which the free counts of the top and of every partition are read over the ring; after the buffer has drained, one lone cell to output 7 from each phase
+     - the first admission drop is a bank drop at 90% of 3,072 cells or more, outputs 0 to 5 send one cell a slot while batches are dropped, the placement failure register reads 0 at every reading, and no bank holds more than 5 cells above the mean of all banks or 16 below it (Cells per bank); prints the fewest banks reporting free and the fewest free addresses seen in a bank; the lone cells leave output 7 39, 38, 37 and 36 cycles after their first beats
    * - ``+test=congested_output +seed=12``
      - ports 0 and 1 send every slot to output 3 for 300 slots, the other ports 30% to the other outputs; first the neighbour of output 3 returns every credit 24 cycles after the cell's first beat, then, after the buffer has drained, it forwards cells at the 100G rate only (25 credits in 144 cycles)
      - output 3 sends one cell a slot and drops nothing while credits come back in time; at the 100G rate it drops cells, exactly where the replay of the holding buffer finds it full; prints the share dropped
    * - ``+test=burst_period +seed=13``
-     - every port sends every slot, port p to output (p + s) mod 3, for 480 slots, then all ports send only in the first 12 of every 24 slots until the top reports fewer than 22 free banks; after the buffer has drained, the same with 24 of every 48 slots
-     - in both passes the first admission drop is a bank drop at 90% of 3,072 cells or more; prints the cells held at that drop and the free addresses of every bank read just after it
+     - every port sends every slot, port p to output (p + s) mod 3, for 480 slots, then all ports send only in the first 12 of every 24 slots until the top reports fewer than 22 free banks; after the buffer has drained, the same with 24 of every 48 slots; after the buffer has drained again, one lone cell to output 7 from each phase
+     - in both passes the first admission drop is a bank drop at 90% of 3,072 cells or more; prints the cells held at that drop and the free addresses of every bank read just after it; the lone cells leave output 7 39, 38, 37 and 36 cycles after their first beats
    * - ``+test=periodic_fill +seed=15``
-     - from an even slot, for 2,400 slots, every port sends in phase 0: ports 2 and 6 every slot to output 2, port 4 to output 0 and port 5 to output 1, and ports 0, 1, 3 and 7 to output 7 in even slots only; the neighbours return each credit 1 to 24 cycles after the cell's first beat; the free addresses of every bank are read over the ring while the traffic runs; then, after the buffer has drained, a three-slot pattern for 3,300 slots, in phase 0: in slot 3k ports 5, 6 and 7 send to outputs 0, 6 and 1, in slot 3k + 1 ports 1, 2, 3, 5 and 7 to outputs 5, 3, 1, 3 and 6, and in slot 3k + 2 ports 0, 1, 2, 4, 5, 6 and 7 to outputs 6, 4, 0, 1, 0, 1 and 6, with the free addresses read as in the first pattern
+     - from an even slot, for 2,400 slots, every port sends in phase 0: ports 2 and 6 every slot to output 2, port 4 to output 0 and port 5 to output 1, and ports 0, 1, 3 and 7 to output 7 in even slots only; the neighbours return each credit 1 to 24 cycles after the cell's first beat, or 1 to 22 at output 7; the free addresses of every bank are read over the ring while the traffic runs; then, after the buffer has drained, a three-slot pattern for 3,300 slots, in phase 0: in slot 3k ports 5, 6 and 7 send to outputs 0, 6 and 1, in slot 3k + 1 ports 1, 2, 3, 5 and 7 to outputs 5, 3, 1, 3 and 6, and in slot 3k + 2 ports 0, 1, 2, 4, 5, 6 and 7 to outputs 6, 4, 0, 1, 0, 1 and 6, with the free addresses read as in the first pattern
      - in each pattern the outputs offered more than one cell a slot (2 and 7, then 1 and 6) reach their caps, with the first cap drop at 1,024 held cells, and lose cells only there, and the other outputs lose none; a bank drop, if any, comes at 90% of the buffer or more, which this traffic, holding about 2,070 cells, never reaches; at every reading of either pattern no bank holds more than 5 cells above the mean of all banks or 16 below it (Cells per bank); prints ``FIGURE bank_drop_held`` with the cells held at the first bank drop of the first pattern, if there is one, and ``FIGURE bank_cells_fewest`` and ``FIGURE bank_cells_most`` with the fewest and most cells in a bank at the first reading that found the fullest bank
 
 The periodic fill sends 8 and 4 cells in turn, so a start bank that moved only by the admitted cells would come back to the same few banks every four slots at 24 banks.
@@ -192,7 +193,7 @@
 
 - Four consecutive beats per egress cell, ``first`` on the first only, and the data of every beat.
 - Every cell of an output in order and in its departure slot, from the reference model.
-- Egress cells start one cycle after slot boundaries, with the first beat in phase 2, and never without a credit: the cells started up to cycle e never outnumber the credit pulses before e.
+- Egress cells start one cycle after slot boundaries, with the first beat in phase 2, and at output 7 two cycles after, in phase 3. They never start without a credit: the cells started up to cycle e never outnumber the credit pulses before e.
 - Ingress credits: 16 in consecutive cycles within 8 cycles of each reset's release, never more than 16 beyond the cells sent, and all of them back at the end.
 - No egress valid or first beat registered while the logic is in reset, that is from the fifth ``core_clk`` edge after ``core_rst_n`` falls to the fourth after it rises. The fourth edge after the fall sets the partition's reset register, so a beat may still leave in the cycle that follows it.
 - No ingress credit during a core reset once 8 cycles have passed.
@@ -290,7 +291,7 @@
 ---------------
 
 The bench counts core cycles from its first edge and needs the phase of cycle 0 (mitre-sbuf specification, Time base).
-The first cell after the reset is sent alone. A lone cell leaves at 4(s + 8) + 6, so its latency gives the phase of its first beat, and the bench then checks that cycle 0 begins at the fourth edge after the reset input rises (mitre-sbuf interface, Resets).
+The first cell after the reset is sent alone, from port 0 to output 0. A lone cell leaves at 4(s + 8) + 6, so its latency gives the phase of its first beat, and the bench then checks that cycle 0 begins at the fourth edge after the reset input rises (mitre-sbuf interface, Resets).
 A first beat driven in cycle x is in the port register in cycle x + 1, which sets its batch.
 
 Batches are stamped in port order with the rules of the specification's Stamper section.
@@ -302,11 +303,14 @@
 When the cause of a drop cannot be told, the counters are checked as a sum.
 
 Each output's slot boundaries are then replayed against what left it, with the rules of the specification's Egress section.
-The cell of departure slot D comes off the lane at the boundary of cycle 4D + 6.
+The cell of departure slot D comes off the lane at the boundary of cycle 4D + 6, or 4D + 7 at output 7.
 A credit is surely held at a boundary when a pulse came at least 3 cycles before it and is not yet used, which is the credit path that the interface note gives (c + 3). A bound of 2 cycles fails the congested output run.
+At output 7 the two registers in the top add a cycle each, so the pulse must come 5 cycles before the boundary.
+A pulse that came later may or may not be used there, because the specification bounds the credit path only from above.
 At every boundary only the oldest waiting cell, or else the cell coming off the lane, may leave, and it must leave when a credit is surely held.
 A cell coming off the lane while two cells wait is dropped exactly when none of them leaves at that boundary, so both the cells lost and the drop registers follow from what was seen.
-The neighbours give 8 credits after each core reset and return each credit within 24 cycles of the cell's first beat, except where a run makes a credit gap or holds a neighbour to the 100G rate.
+The neighbours give 8 credits after each core reset and return each credit within 24 cycles of the cell's first beat, or 22 at output 7, except where a run makes a credit gap or holds a neighbour to the 100G rate.
+A neighbour that keeps its credits back gives them at chosen cycles or, when the run lets them go, one a cycle.
 
 Latency
 -------
diff -ruN a/tb/sbuf_model.sv b/tb/sbuf_model.sv
--- a/tb/sbuf_model.sv	2026-12-22 23:29:52.641647829 +0000
+++ b/tb/sbuf_model.sv	2026-12-22 23:29:52.652710893 +0000
@@ -306,6 +306,7 @@
       int pulse = 0;
       int pulse_first;
       int started = 0;
+      int offset = start_cycle(o);
 
       for (int i = 0; i < out_order[o].size(); i++)
         if (cell_epoch[out_order[o][i]] == ep)
@@ -315,9 +316,9 @@
         pulse++;
       pulse_first = pulse;
 
-      // cells start one cycle after slot boundaries, first beat in phase 2
+      // cells start one cycle after slot boundaries, first beat in phase 2, or two cycles and phase 3 at output 7
       foreach (list[i])
-        if (((cell_out[list[i]] - zero) & 3) != 2) begin
+        if (((cell_out[list[i]] - zero) & 3) != (offset & 3)) begin
           fail($sformatf("output %0d: cell %0d started at cycle %0d, in phase %0d of its slot", o, list[i],
                          cell_out[list[i]], (cell_out[list[i]] - zero) & 3));
           return;
@@ -325,13 +326,13 @@
 
       // An epoch cut by a core reset is replayed up to a few cycles before it, where cells may still be cut.
       limit = stop < now ? stop - RESET_GRACE : now;
-      first_at = zero + longint'(4 * LATENCY_SLOTS + 6);
+      first_at = zero + longint'(4 * LATENCY_SLOTS + offset);
       for (longint at = first_at; at < limit && (k < kept.size() || j < list.size() || waiting.size() > 0); at += 4) begin
         int arriving = -1;
         int leaving = -1;
         int sure;
 
-        if (k < kept.size() && zero + 4 * cell_depart[kept[k]] + 6 == at) begin
+        if (k < kept.size() && zero + 4 * cell_depart[kept[k]] + offset == at) begin
           arriving = kept[k];
           k++;
         end
@@ -339,7 +340,7 @@
           leaving = list[j];
           j++;
         end
-        while (pulse < credit_at[o].size() && credit_at[o][pulse] <= at - CREDIT_LAG)
+        while (pulse < credit_at[o].size() && credit_at[o][pulse] <= at - credit_lag(o))
           pulse++;
         sure = pulse - pulse_first - started;
 
@@ -352,7 +353,7 @@
             else if (expected < 0)
               fail($sformatf("output %0d: cell %0d (slot %0d, port %0d, D %0d) left at cycle %0d, before its slot at %0d",
                              o, leaving, cell_slot[leaving], cell_port[leaving], cell_depart[leaving], at,
-                             zero + 4 * cell_depart[leaving] + 6));
+                             zero + 4 * cell_depart[leaving] + offset));
             else
               fail($sformatf("output %0d: cell %0d (slot %0d, port %0d, D %0d) left at cycle %0d, where cell %0d (D %0d) was due",
                              o, leaving, cell_slot[leaving], cell_port[leaving], cell_depart[leaving], at, expected,
@@ -362,7 +363,7 @@
           started++;
           if (waiting.size() > 0)
             void'(waiting.pop_front());
-          if (zero + 4 * cell_depart[leaving] + 6 == at)
+          if (zero + 4 * cell_depart[leaving] + offset == at)
             exact_departures++;
           else
             late_departures++;
@@ -401,11 +402,11 @@
       foreach (rest[i]) begin
         int x = rest[i];
         if (j < list.size() && list[j] == x) begin
-          if (cell_out[x] < zero + 4 * cell_depart[x] + 6)
+          if (cell_out[x] < zero + 4 * cell_depart[x] + offset)
             fail($sformatf("output %0d: cell %0d (slot %0d, port %0d, D %0d) left at cycle %0d, before its slot", o, x,
                            cell_slot[x], cell_port[x], cell_depart[x], cell_out[x]));
           j++;
-          if (cell_out[x] == zero + 4 * cell_depart[x] + 6)
+          if (cell_out[x] == zero + 4 * cell_depart[x] + offset)
             exact_departures++;
           else
             late_departures++;
diff -ruN a/tb/sbuf_tb.sv b/tb/sbuf_tb.sv
--- a/tb/sbuf_tb.sv	2026-12-22 23:29:52.641839919 +0000
+++ b/tb/sbuf_tb.sv	2026-12-22 23:29:52.653054227 +0000
@@ -125,6 +125,10 @@
   int drain_cycles [PORTS];              // in every drain_cycles cycles, or without limit if 0
   longint drain_next [PORTS];            // earliest next return, in cycles times drain_credits
   bit credits_started [PORTS];
+  bit holding_credits [PORTS];           // the neighbour keeps its credits back as owed
+  int credits_owed [PORTS];
+  longint timed_credit_cycle [PORTS][$]; // single credits at chosen cycles
+  bit timed_credit_counts [PORTS][$];    // the buffer must take the credit
   longint last_egress = 0;
 
   // HELPERS
@@ -150,6 +154,8 @@
       script_phase[p].delete();
       script_dest[p].delete();
       plan_send[p] = 0;
+      timed_credit_cycle[p].delete();
+      timed_credit_counts[p].delete();
     end
   endfunction
 
@@ -162,6 +168,7 @@
       out_started[p] = 0;
       out_credits_given[p] = 0;
       credits_started[p] = 0;
+      credits_owed[p] = 0;
       credit_due[p].delete();
       plan_slot[p] = -1;
       plan_send[p] = 0;
@@ -330,8 +337,11 @@
           if (!credits_started[p]) begin
             // the neighbour starts its credits once the slice shows it is out of reset
             credits_started[p] = 1;
-            for (int k = 1; k <= EGRESS_CREDITS; k++)
-              credit_due[p].push_back(cycle + longint'(credit_delay) + longint'(k));
+            if (holding_credits[p])
+              credits_owed[p] += EGRESS_CREDITS;
+            else
+              for (int k = 1; k <= EGRESS_CREDITS; k++)
+                credit_due[p].push_back(cycle + longint'(credit_delay) + longint'(k));
           end
         end
       end
@@ -426,9 +436,26 @@
       end
 
       // neighbour credits, one pulse a cycle at most
-      if (!core_held && credit_due[p].size() > 0 && credit_due[p][0] <= cycle && !in_gap(p, cycle)) begin
+      if (timed_credit_cycle[p].size() > 0 && timed_credit_cycle[p][0] < cycle) begin
+        fail($sformatf("bench fault: credit of output %0d for cycle %0d missed", p, timed_credit_cycle[p][0]));
+        void'(timed_credit_cycle[p].pop_front());
+        void'(timed_credit_counts[p].pop_front());
+      end
+      if (timed_credit_cycle[p].size() > 0 && timed_credit_cycle[p][0] == cycle) begin
+        void'(timed_credit_cycle[p].pop_front());
+        egress_credit[p] <= 1;
+        if (trace)
+          $display("%0d: timed credit on output %0d", cycle, p);
+        if (timed_credit_counts[p].pop_front()) begin
+          out_credits_given[p]++;
+          credits_owed[p]--;
+          model.note_credit(p, cycle);
+        end
+      end else if (!core_held && credit_due[p].size() > 0 && credit_due[p][0] <= cycle && !in_gap(p, cycle)) begin
         void'(credit_due[p].pop_front());
         egress_credit[p] <= 1;
+        if (trace)
+          $display("%0d: egress credit on output %0d", cycle, p);
         out_credits_given[p]++;
         model.note_credit(p, cycle);
       end else
@@ -438,6 +465,10 @@
 
   function automatic void schedule_return(int p, longint first_beat);
     longint due = first_beat + longint'(rng.range(return_min[p], return_max[p]));
+    if (holding_credits[p]) begin
+      credits_owed[p]++;
+      return;
+    end
     if (drain_credits[p] > 0) begin
       longint scaled = due * longint'(drain_credits[p]);
       if (scaled < drain_next[p])
@@ -450,6 +481,22 @@
     credit_due[p].push_back(due);
   endfunction
 
+  function automatic void timed_credit(int p, longint at, bit counts);
+    timed_credit_cycle[p].push_back(at);
+    timed_credit_counts[p].push_back(counts);
+  endfunction
+
+  // The owed credits follow one a cycle.
+  function automatic void release_credits(int p);
+    longint due = cycle;
+    if (credit_due[p].size() > 0 && credit_due[p][credit_due[p].size() - 1] > due)
+      due = credit_due[p][credit_due[p].size() - 1];
+    for (int k = 1; k <= credits_owed[p]; k++)
+      credit_due[p].push_back(due + longint'(k));
+    credits_owed[p] = 0;
+    holding_credits[p] = 0;
+  endfunction
+
   // REGISTER RING
   logic [31:0] ring_response;
   int ring_responses = 0;
@@ -729,9 +776,11 @@
       "directed", "counter_carry": begin
         check_single();
         check_same_slot();
+        check_credit_edge();
         if (test == "counter_carry")
           check_counter_carry();
       end
+      "core_reset": check_reset_credit();
       "cap": check_cap();
       "credit_gap", "credit_gap_short", "credit_gap_long": check_credit_gap();
       "model_cases": check_model_cases();
@@ -812,6 +861,7 @@
       ingress_dest[p] = 0;
       ingress_data[p] = '0;
       egress_credit[p] = 0;
+      holding_credits[p] = 0;
       in_left[p] = 0;
       out_beat[p] = 0;
       stalls[p] = 0;
@@ -846,12 +896,14 @@
       "directed", "counter_carry": begin
         run_single();
         run_same_slot();
+        run_credit_edge();
         if (test == "counter_carry")
           run_counter_carry();
       end
       "random": run_random();
       "core_reset": begin
         run_core_reset();
+        run_reset_credit();
         run_access_reset();
       end
       "ring_reset": begin
diff -ruN a/tb/sbuf_tb_cases.svh b/tb/sbuf_tb_cases.svh
--- a/tb/sbuf_tb_cases.svh	2026-12-22 23:29:52.641953191 +0000
+++ b/tb/sbuf_tb_cases.svh	2026-12-22 23:29:52.653410235 +0000
@@ -258,6 +258,7 @@
     spread_readings = 0;
     stop_traffic();
     drain(1200);
+    run_east_cells();
   endtask
 
   function automatic void check_even_fill();
@@ -266,6 +267,7 @@
              fill_readings, fewest_free_banks, fewest_free_addresses, most_near_threshold);
     if (fill_readings < 2)
       fail($sformatf("only %0d readings of the free counts at the bound", fill_readings));
+    check_east_cells();
   endfunction
 
   // CONGESTED OUTPUT
@@ -430,6 +432,7 @@
       wait_slots(burst_every);
       drain(1400);
     end
+    run_east_cells();
   endtask
 
   function automatic void check_burst_period();
@@ -459,6 +462,38 @@
           break;
         end
     end
+    check_east_cells();
+  endfunction
+
+  // LONE CELLS TO OUTPUT 7
+  // The runs at the bank bound leave output 7 out, so they end with a lone cell to it from each phase.
+  int east_ids[$];
+
+  task automatic run_east_cells();
+    traffic = TRAFFIC_SCRIPT;
+    for (int phase = 0; phase < 4; phase++) begin
+      script_cell(2 * phase + 1, drive_slot() + 2, phase, EAST_OUTPUT);
+      wait_script();
+      east_ids.push_back(last_id[2 * phase + 1]);
+      wait_slots(LATENCY_SLOTS + 3);
+    end
+    drain(50);
+  endtask
+
+  function automatic void check_east_cells();
+    string text = "";
+    foreach (east_ids[i]) begin
+      int id = east_ids[i];
+      int latency = int'(model.cell_out[id] - model.cell_in[id]);
+      int expected = 4 * LATENCY_SLOTS + start_cycle(EAST_OUTPUT) - i;
+      text = {text, $sformatf(" %0d", latency)};
+      if (model.cell_out[id] < 0)
+        fail($sformatf("lone cell %0d to output 7 never left", id));
+      else if (latency != expected)
+        fail($sformatf("lone cell %0d to output 7 with its first beat in phase %0d took %0d cycles, expected %0d", id,
+                       i, latency, expected));
+    end
+    $display("lone cells to output 7, first beats in phases 0 to 3:%s cycles", text);
   endfunction
 
   // PERIODIC TRAFFIC ON TWO CONGESTED OUTPUTS
@@ -495,6 +530,7 @@
       return_min[p] = 1;
       return_max[p] = RETURN_CYCLES;
     end
+    return_max[EAST_OUTPUT] = EAST_RETURN_CYCLES;
     if (pattern < 0 || pattern > 1) begin
       fail($sformatf("bench fault: no periodic pattern for %0d banks a partition", BANKS));
       return;
diff -ruN a/tb/sbuf_tb_pkg.sv b/tb/sbuf_tb_pkg.sv
--- a/tb/sbuf_tb_pkg.sv	2026-12-22 23:29:52.642071193 +0000
+++ b/tb/sbuf_tb_pkg.sv	2026-12-22 23:29:52.653690601 +0000
@@ -32,6 +32,21 @@
   localparam int RING_RESET_MIN = 8;     // ring_clk cycles a reset input is held low
   localparam int CORE_RESET_MIN = 8;     // core_clk cycles a reset input is held low
 
+  // EGRESS TIMING
+  // In the B revision the egress bus and credit of output 7 pass one register each in the top. Its cells start
+  // one cycle later than on the other outputs, and its credits reach the egress one cycle later.
+  localparam int START_CYCLE = 6;        // first beat of the cell of slot D in cycle 4D + 6
+  localparam int EAST_OUTPUT = 7;
+  localparam int EAST_RETURN_CYCLES = 22; // latest credit return at output 7, at line rate
+
+  function automatic int start_cycle(int o);
+    return o == EAST_OUTPUT ? START_CYCLE + 1 : START_CYCLE;
+  endfunction
+
+  function automatic longint credit_lag(int o);
+    return o == EAST_OUTPUT ? CREDIT_LAG + 2 : CREDIT_LAG;
+  endfunction
+
   // REGISTERS
   localparam int REG_IDENTITY = 'h000;
   localparam int REG_RECEIVED = 'h001;
diff -ruN a/tb/sbuf_tb_tests.svh b/tb/sbuf_tb_tests.svh
--- a/tb/sbuf_tb_tests.svh	2026-12-22 23:29:52.641393371 +0000
+++ b/tb/sbuf_tb_tests.svh	2026-12-22 23:29:52.653986335 +0000
@@ -19,7 +19,7 @@
                                         'h040, 'h042};
 
   function automatic longint due_cycle(int id);
-    return model.epoch_zero[model.cell_epoch[id]] + 4 * model.cell_depart[id] + 6;
+    return model.epoch_zero[model.cell_epoch[id]] + 4 * model.cell_depart[id] + start_cycle(model.cell_dest[id]);
   endfunction
 
   // WORKLOAD
@@ -32,6 +32,9 @@
     watchdog_cycles = cycle + 40000;
     return_min = '{4, 4, 4, 4, 4, 4, 4, 4};
     return_max = '{12, 12, 12, 12, 12, 12, 12, 12};
+    // output 7's neighbour returns at its latest, and eight credits must still carry a cell a slot
+    return_min[EAST_OUTPUT] = EAST_RETURN_CYCLES;
+    return_max[EAST_OUTPUT] = EAST_RETURN_CYCLES;
     foreach (port_phase[p])
       port_phase[p] = rng.below(4);
 
@@ -89,27 +92,34 @@
   function automatic void check_single();
     int shortest [4];
     int longest [4];
+    int east_latency [4];
     foreach (shortest[phase]) begin
       shortest[phase] = 1000;
       longest[phase] = 0;
+      east_latency[phase] = -1;
     end
     foreach (single_ids[i]) begin
       int id = single_ids[i];
       int phase = single_phases[i];
       int latency = int'(model.cell_out[id] - model.cell_in[id]);
+      int expected = 4 * LATENCY_SLOTS + start_cycle(model.cell_dest[id]) - phase;
       if (model.cell_out[id] < 0)
         fail($sformatf("lone cell %0d never left", id));
-      else if (latency != 4 * LATENCY_SLOTS + 6 - phase)
-        fail($sformatf("lone cell %0d with its first beat in phase %0d took %0d cycles, expected %0d",
-                       id, phase, latency, 4 * LATENCY_SLOTS + 6 - phase));
+      else if (latency != expected)
+        fail($sformatf("lone cell %0d to output %0d with its first beat in phase %0d took %0d cycles, expected %0d",
+                       id, model.cell_dest[id], phase, latency, expected));
+      if (model.cell_dest[id] == EAST_OUTPUT) begin
+        east_latency[phase] = latency;
+        continue;
+      end
       if (latency < shortest[phase])
         shortest[phase] = latency;
       if (latency > longest[phase])
         longest[phase] = latency;
     end
     foreach (shortest[phase])
-      $display("latency, first beat in phase %0d: %0d to %0d cycles from the ingress port register to the egress first beat",
-               phase, shortest[phase], longest[phase]);
+      $display("latency, first beat in phase %0d: %0d to %0d cycles from the ingress port register to the egress first beat, %0d to output 7",
+               phase, shortest[phase], longest[phase], east_latency[phase]);
   endfunction
 
   // EIGHT CELLS TO ONE OUTPUT IN ONE SLOT
@@ -166,6 +176,69 @@
     end
   endfunction
 
+  // CREDIT EDGE AT OUTPUT 7
+  // The neighbour of output 7 keeps back every credit, so that eight cells use up those the buffer holds, and then
+  // gives single credits exactly 10 cycles before the start they must allow: to a cell coming off the lane, to two
+  // cells of consecutive slots, and to a cell that waits in the holding buffer for the start two slots on. A credit
+  // path one cycle longer than the specification's sends each of them a slot late.
+  localparam int EDGE_CASES = 4;
+  localparam int edge_slots [EDGE_CASES] = '{10, 12, 13, 15};  // arrival slots after the first of the eight
+  localparam int edge_aims [EDGE_CASES] = '{0, 0, 0, 8};       // cycles from the cell's slot to the start aimed at
+  localparam int EDGE_PORT = 1;
+  string edge_names [EDGE_CASES] = '{"cell off the lane",
+                                     "first of two cells in consecutive slots",
+                                     "second of two cells in consecutive slots",
+                                     "cell in the holding buffer, credit for the start two slots on"};
+  longint edge_from;
+
+  task automatic run_credit_edge();
+    longint zero;
+    longint due;
+    watchdog_cycles = cycle + 20000;
+    traffic = TRAFFIC_SCRIPT;
+    holding_credits[EAST_OUTPUT] = 1;
+    edge_from = drive_slot() + 2;
+    for (int j = 0; j < EGRESS_CREDITS; j++)
+      script_cell(0, edge_from + j, 1, EAST_OUTPUT);
+    zero = model.epoch_zero[model.epoch()];
+    for (int i = 0; i < EDGE_CASES; i++) begin
+      script_cell(EDGE_PORT, edge_from + edge_slots[i], i, EAST_OUTPUT);
+      due = zero + 4 * (edge_from + edge_slots[i] + LATENCY_SLOTS) + start_cycle(EAST_OUTPUT);
+      timed_credit(EAST_OUTPUT, due + edge_aims[i] - credit_lag(EAST_OUTPUT), 1);
+    end
+    wait_script();
+    wait_slots(LATENCY_SLOTS + 6);
+    release_credits(EAST_OUTPUT);
+    drain(60);
+  endtask
+
+  // The specification bounds the credit path only from above, so the held cell may leave before the start aimed at.
+  function automatic void check_credit_edge();
+    for (int i = 0; i < EDGE_CASES; i++) begin
+      int found = -1;
+      longint aimed;
+      string what = {"output 7, ", edge_names[i]};
+      for (int id = 0; id < model.cells(); id++)
+        if (model.cell_port[id] == EDGE_PORT && model.cell_slot[id] == edge_from + edge_slots[i])
+          found = id;
+      if (found < 0 || model.cell_out[found] < 0) begin
+        fail($sformatf("%s: the cell never left", what));
+        continue;
+      end
+      aimed = due_cycle(found) + edge_aims[i];
+      $display("%s: credit at cycle %0d, start aimed at %0d, left at %0d", what, aimed - credit_lag(EAST_OUTPUT), aimed,
+               model.cell_out[found]);
+      if (model.cell_depart[found] != edge_from + edge_slots[i] + LATENCY_SLOTS)
+        fail($sformatf("%s: cell %0d got slot %0d, expected %0d", what, found, model.cell_depart[found],
+                       edge_from + edge_slots[i] + LATENCY_SLOTS));
+      else if (edge_aims[i] == 0 && model.cell_out[found] != aimed)
+        fail($sformatf("%s: cell %0d left at cycle %0d, expected %0d", what, found, model.cell_out[found], aimed));
+      else if (edge_aims[i] > 0 && (model.cell_out[found] > aimed || model.cell_out[found] == due_cycle(found)))
+        fail($sformatf("%s: cell %0d left at cycle %0d, expected after its slot at %0d and by %0d", what, found,
+                       model.cell_out[found], due_cycle(found), aimed));
+    end
+  endfunction
+
   // RANDOM TRAFFIC WITH A BUILDING AND DRAINING HOT SPOT
   task automatic run_random();
     watchdog_cycles = cycle + 40000;
@@ -318,6 +391,57 @@
       fail($sformatf("no cell delivered in the 150 slots after core reset %0d", model.epoch()));
   endfunction
 
+  // OUTPUT 7 CREDIT AT THE END OF A CORE RESET
+  // With the buffer idle, the neighbour of output 7 keeps back its credits after two core resets, and gives one
+  // credit in the last cycle of the first reset and one in the first cycle after the second. The top clears its
+  // credit register during the reset, so the first is lost and the second counts. A cell for output 7 then waits
+  // for the owed credits after the first reset and leaves in its slot after the second.
+  int reset_credit_ids [2];
+
+  task automatic run_reset_credit();
+    watchdog_cycles = cycle + 20000;
+    traffic = TRAFFIC_SCRIPT;
+    for (int counted = 0; counted < 2; counted++) begin
+      holding_credits[EAST_OUTPUT] = 1;
+      core_rst_n = 0;
+      repeat (CORE_RESET_MIN) @(negedge core_clk);
+      core_rst_n = 1;
+      wait (!core_held);
+      // cycle -1 or 0 of the time base
+      timed_credit(EAST_OUTPUT, model.epoch_zero[model.epoch()] - 1 + counted, counted);
+      wait_cycles(16);
+      expect_register(EAST_OUTPUT, REG_CREDITS, counted,
+                      counted ? "credits after one in the first cycle after a core reset"
+                              : "credits after one in the last cycle of a core reset");
+      script_cell(0, drive_slot() + 2, 0, EAST_OUTPUT);
+      wait_script();
+      reset_credit_ids[counted] = last_id[0];
+      wait_slots(LATENCY_SLOTS + 4);
+      release_credits(EAST_OUTPUT);
+      wait_slots(8);
+    end
+    drain(100);
+  endtask
+
+  function automatic void check_reset_credit();
+    for (int counted = 0; counted < 2; counted++) begin
+      int id = reset_credit_ids[counted];
+      string what = counted ? "after a credit in the first cycle after a core reset"
+                            : "after a credit in the last cycle of a core reset";
+      if (model.cell_out[id] < 0 || model.cell_depart[id] < 0) begin
+        fail($sformatf("output 7, cell %0d %s: never left", id, what));
+        continue;
+      end
+      $display("output 7, cell %0d %s: left %0d cycles after its slot", id, what, model.cell_out[id] - due_cycle(id));
+      if (counted && model.cell_out[id] != due_cycle(id))
+        fail($sformatf("output 7, cell %0d %s: left at cycle %0d, not in its slot at %0d", id, what,
+                       model.cell_out[id], due_cycle(id)));
+      if (!counted && model.cell_out[id] == due_cycle(id))
+        fail($sformatf("output 7, cell %0d %s: left in its slot at cycle %0d with no credit", id, what,
+                       model.cell_out[id]));
+    end
+  endfunction
+
   // RING RESET IN MID-TRAFFIC
   // A ring write is cut by a ring reset at several points of its way, and a second write is offered in the first
   // ring cycle after the reset. The second must be performed, and the first too once its core access has started.
