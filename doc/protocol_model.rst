Protocol models
===============

The placement protocol is checked with two Murphi models before its RTL is written.
The message model (``model/sbuf_messages.m``) follows one cell from its arrival to its read as an exchange between the ingress, the stamper, the placement unit, the banks and the egress.
The pipeline model (``model/sbuf_pipeline.m``) follows the placement pipeline of the specification (mitre-sbuf specification, sections Pipeline and Reservation map and in-flight compare) cycle by cycle, with the reservation map and its stale flags, the write queues, the bank-reservation register, the in-flight compare, the free counts and the descriptor order.
Both run in Rumur (Debian package rumur, 2025.02.02), which turns a model into a C checker that explores every reachable state.

Running
-------

``make model`` compiles and runs three checks: the message model, and the pipeline model at two reduced sizes (placement and horizon).
Each run writes its model, checker, log and a summary to ``build/model/``, and make fails when a property fails, a state has no successor, or the run passes ``MODEL_TIMEOUT`` (600 s).
The runs use four threads (``MODEL_THREADS``).

Every model keeps the broken designs it must reject behind its constant ``VARIANT``, listed at the head of the model.
``make model-messages MESSAGES_VARIANT=N``, ``make model-placement PIPELINE_VARIANT=N`` and ``make model-horizon PIPELINE_VARIANT=N`` run one of them, and make then fails with the counterexample.

Message model
-------------

Two ports, which are also the two outputs, send cells into three banks of three addresses each.
A cell is named by its port and its arrival slot, which is enough to check data and order.
Time advances in slots, and everything tied to a slot boundary happens in one step: the reads of the new slot, the write bus of the batch due, the read requests one slot ahead, the stamping of the batch that closed and the new arrivals.
Within a slot the placement unit works through its backlog and each bank writes its queued bookings into its map, in every order (in variant 4 the banks also answer picks in every order).
A batch is stamped one slot after it arrives, placed within the next two slots and written three slots after it arrives, so two batches are placed at once as in the RTL.
Of the banks that are not excluded, those that hold no more cells than the mean go first, and port 0 takes the lowest of its group and port 1 the highest.

.. list-table::
   :header-rows: 1

   * - message
     - from, to
     - checks
   * - arrival
     - ingress, stamper
     - one per port and slot, only with a credit
   * - stamp
     - stamper, placement unit
     - cap of the output, free banks at admission
   * - query, answer
     - placement unit, every bank
     - none; a booking still queued is not in the answer
   * - pick
     - placement unit, bank
     - no read booked or queued at that slot, a free address, no other write in that slot
   * - address
     - bank, placement unit
     - a pick is outstanding at that bank
   * - descriptor
     - placement unit, egress
     - queue not full, departure slot after the last one
   * - read request
     - egress, bank and stamper
     - the address holds a cell, no other read in that slot
   * - read
     - bank, egress
     - a request is outstanding, same address, the cell written there, order of the output
   * - free
     - bank, stamper
     - a level, high while the bank holds at least two free addresses
   * - credit
     - staging, sender
     - returned for every cell driven on the write bus, placed or dropped

The model checks that no bank is read twice or written twice in a slot, that no address is given out while it holds a cell, that the cell read is the cell written, that the cells of each output leave in arrival order, that no state is stuck, and that every sender can always send again.
A message that the receiver does not expect in its state stops the run.

Pipeline model
--------------

The pipeline model uses the cycle numbers of the specification without change: four cycles a slot, four iterations a batch, latency L of 8 slots, the free threshold of 4, a write queue of four and an in-flight table of 12 cycles.
Stamping is in cycle 7, the map read in 9 + i, the merge in 12 + i, the pick in 13 + i, the address pop and booking in the partition in 15 + i, the descriptor append in 19 + i and the payload writes in cycles 19 to 22.
A read of slot D is requested in cycle 4D - 1, counted off the held count in 4D, and frees its address in 4D + 4.
Free reports pass the partition's spine register and the top's, so a merge in cycle x sees the count of cycle x - 2.
A map read returns the old word when the same word is written in the same cycle, as the register file does.
Slot numbers are held relative to the current slot, so the model does not count absolute time.
A batch samples its preferred banks at stamping, from the free counts of that cycle, and its picks follow the rule of the specification (Data flow, step 3).
The horizon run takes every bank as preferred: with the preference its state space passed 50 million states in 600 s without an end.

.. list-table::
   :header-rows: 1

   * - size
     - placement run
     - horizon run
   * - ingress ports
     - 0, 1 and 6 (iterations 0 and 3)
     - 0 and 1, port 0 in every slot
   * - outputs, cap
     - 2, 3 cells each
     - 1, 16 cells
   * - banks
     - 2 partitions of 2, 4 addresses each
     - 2 partitions of 2, 8 addresses each
   * - map depth
     - 16 slots
     - 16 slots
   * - banks needed to admit
     - 4
     - 2

Four addresses per bank make a bank free only while it is empty, so the free threshold binds at this size.
The horizon run fills its output to a cap equal to the map depth, which is the case of the design review (DR2).

The model checks every pick against a record of the booked reads kept apart from the design's own tables: no bank is booked for two reads in one slot, no bank is written twice in one slot, no departure slot is reused before its read, and every admitted cell finds a bank.
It also checks that a booking written into the map stays visible to queries until its slot passes, that no payload macro is accessed twice in a cycle, that no booking finds its write queue full or its bank without an address, that descriptors of one output are appended in departure order, and that every descriptor is in place before its read request.

Results
-------

Runs on the shared build machine with four threads:

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - message model
     - 927,187
     - 3,468,235
     - 70 s
     - pass
   * - pipeline, placement
     - 5,864,672
     - 11,026,296
     - 122 s
     - pass
   * - pipeline, horizon
     - 366,943
     - 438,558
     - 6 s
     - pass

Every broken variant is rejected:

.. list-table::
   :header-rows: 1

   * - run, variant
     - broken design
     - what the model reports
   * - messages 1
     - a pick leaves the in-flight list at the end of its own slot
     - bank booked for a second read in one slot
   * - messages 2
     - a bank frees the address at the read request
     - address given out twice
   * - messages 3
     - a dropped cell returns no ingress credit
     - liveness: a sender can never send again
   * - messages 4
     - descriptors sent as their addresses return
     - descriptors out of departure order
   * - messages 5
     - latency of 3 slots
     - read of an address that holds no cell
   * - placement 1
     - in-flight compare of 5 cycles
     - bank booked for two reads in one slot
   * - placement 2
     - in-flight compare in the merge cycle only
     - bank booked for two reads in one slot
   * - placement 4
     - merges read the current free reports
     - placement failure
   * - placement 5
     - write queue of one entry
     - write queue overflow
   * - placement 6
     - latency L of 5 slots
     - read request due before its descriptor
   * - placement 7
     - no bank-reservation register
     - bank written twice in one slot
   * - placement 8
     - the odd port takes the highest preferred bank also when the even port has taken the only one
     - one free bank for both ports of a pair
   * - horizon 3
     - one stale flag per word of four slots
     - a written booking is hidden before its slot passes

Findings
--------

Two faults were found in the pipeline as specified.

**The in-flight compare misses the previous cycle's pick at a batch boundary.**
The merge in cycle 12 + i compares the departure slots with the picks already registered, but the pick of the previous iteration is made in that same cycle.
For iterations 1 to 3 the bank-reservation register excludes that bank anyway, but for iteration 0 the previous pick belongs to the previous batch, whose register has been cleared.
Counterexample (placement variant 2, the same at four banks and at 32): from an empty buffer, ports 0 and 6 send to output A in slot s (departures s + 8 and s + 9) and port 0 sends to output B in slot s + 1 (departure s + 9).
With banks counted modulo 32, port 0 takes bank s, port 6 takes the lowest bank after it, bank s + 1, in cycle 4s + 16, and port 0 of the next batch takes the lowest bank from its own start, also bank s + 1, in cycle 4s + 17, for the same departure slot.
We compare the picks of the previous cycle in the pick cycle 13 + i, where the bank-reservation register is applied as well.
Their departure slots can be compared in 12 + i, so only the bank decode is added to the pick cycle.

**A batch admitted on 22 free banks can find fewer at its merges.**
The stamper counts free banks in cycle 7 from the counts of cycle 5, while the merges read the reports again in cycles 12 to 15.
Pops of the three previous batches fall in between, one per batch and bank, and each can take a bank from 4 to 3 free addresses.
Counterexample (placement variant 4, 25 cycles at four banks): batch 0 sends ports 0 and 6 to output 0, batch 1 port 0 to output 0, and batch 2 ports 0, 1 and 6 to output 1.
Batch 2 is admitted with all four banks free, its first pair takes banks 2 and 3, and by port 6's merge the pops of batches 0 and 1 in cycles 15, 18 and 19 have taken banks 0 and 1 below the threshold, so no bank is left.
Every merge of a batch now uses the free-bank map sampled for its admission, held in the top with the batch. This takes two 32-bit registers, because a batch is stamped before the previous one has finished its merges.
The banks counted for admission are then exactly the banks offered to the picks.
The threshold of 4 still holds: after the sample of cycle 5 a bank can be popped by batches s - 3, s - 2 and s - 1 before the batch's own pop, four pops in all.
The specification's reason (at most two picks in flight) then reads three earlier pops and the pick's own.

We also checked, with no fault found:

- The in-flight window. At the reduced size the oldest booking that a query can miss was picked 6 cycles before the merge, and a 5-cycle table fails (placement variant 1). At full size a booking can also wait up to 3 cycles in the write queue, which takes the window to 9 cycles before the merge, so the 12 cycles of the specification leave 3.
- The write queue. A pair whose two picks fall in one partition puts two bookings in its queue at once, and a one-entry queue overflows (placement variant 5). With eight ports we first took as the worst case an empty buffer, the rotation start on the third bank of a partition, ports 4 to 7 in slot s and all eight ports in slot s + 1 to distinct outputs. A probe of the RTL later showed that this case holds at most 2 bookings in any partition's queue, because at three banks no partition takes more than 4 bookings in 4 cycles. The two copies' waits can alternate, so the queue is not bounded by counting bookings, and a case of six cells on one partition's banks, followed by a batch whose pairs all ask for their departure slot, holds 4 bookings while a fifth enters. The bench runs that case at every rotation start. We have no proof of the deepest occupancy, and the window of 12 cycles above assumes a wait of at most 3 cycles in the queue, which this case was not measured against.
- The stale-flag horizon. With one flag per slot, an output filled to a cap equal to the map depth keeps every booking visible. With one flag per word of four slots and a 16-slot map, a booking for slot 24 is written in cycle 48 into the word of slots 8 to 11, whose flag is set in the same cycle as slot 11 passes, and the booking is hidden 12 slots before its read (horizon variant 3). This is the failure of the design review's DR2 at reduced size.
- Latency. With L = 5 a read request is due before the descriptor of the last iteration is appended (placement variant 6).

Decisions
---------

- The bank-reservation register and the previous cycle's picks are applied in the pick cycle 13 + i. The register clears after the batch's last pick.
- Every stale flag is set by the core reset, since the map macros are not reset. The flag of slot x is written at the end of the first cycle of slot x + 1.
- A booking tests and clears its slot's stale flag when it is written from the head of the write queue, not when it enters. Two bookings for one slot of one partition can wait together, and the second must then write with its mask only.
- A batch's rank counts every earlier cell of the batch with the same destination. This equals counting admitted cells, because a cap drop also drops every later cell of that output and a bank drop drops the whole batch.
- The held count falls when the top registers the read request, in cycle 4D. For batch s it therefore covers departures from s + 2, and the last departure admitted under the cap is s + 1025, which uses the map entry of slot s + 1. That slot's flag is set in cycle 4s + 8, one cycle before the batch's first query and eight before its first booking is written.
- In the message model, the placement unit sends descriptors in stamp order, and the egress accepts a read request for the next slot while the read of the current slot is still outstanding.
- An address is freed at the read's last macro access, as specified. Freeing it at the read request would hand out an address whose cell is still to be read, which the message model rejects (messages variant 2).

What the models leave out
-------------------------

- Full size. The models have at most three ports, two outputs, four banks, eight addresses a bank, a cap of 16 and a map of 16 slots. The picks rotate over four banks, not 24.
- The start bank's rule. In the pipeline model the start advances by one a slot, while the design advances it by the cells admitted in each batch (design review, DR13). The placement bound does not depend on the start, but the model does not check the design's rule, and the bench's runs ``model_cases`` and ``even_fill`` stand in for it.
- The fill counts' lag. The models prefer banks by the free counts of the stamping cycle (pipeline model) or of the moment of the pick (message model), while the design's counts in the top run a few cycles behind the partitions. Which banks are preferred decides only the choice among banks that are not excluded, so the checks above hold for any preference, but the models do not check that the banks fill evenly. The bench's runs ``even_fill``, ``burst_period`` and ``periodic_fill`` measure that.
- Bursts that need more than two active pairs, such as the write-queue case above, which was worked by hand.
- In the message model, the spine's fixed latencies. A message is delivered in the step that sends it, and a query, its answers and the pick are one step.
- The egress holding buffer and its credits from the neighbour, which do not feed back into placement (design review, DR3), the register ring, and resets.
- In the pipeline model, the payload data (only the macro A and B phases are checked), the staging memory and write-bus schedule, and the descriptor macros with their short buffer for appends that meet the head read.
