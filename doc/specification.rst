mitre-sbuf specification
========================

mitre-sbuf is the cell buffer of one group of eight 100G ports in a 25.6 Tb/s switch.
A 64-byte cell arrives as four 128-bit beats on a credit-based cell bus, is stored in one of 24 payload banks, and leaves on its destination port in the slot that an output-queued switch would have used.
The design is built in ASAP7 at 1.125 GHz (888 ps) as a top level, ``sbuf_top``, with eight copies of one hardened partition, ``sbuf_slice``.
Instance ``u_slice<p>`` serves port p.

A slot is four core cycles, the time of one cell on one port, so each port carries 144 Gb/s.
In every slot at most eight cells arrive and at most eight leave.
The port-level behaviour, the registers and the credit contracts are in the interface document (mitre-sbuf interface).

Levels, clocks and resets
-------------------------

.. list-table::
   :header-rows: 1

   * - item
     - name
     - notes
   * - top level
     - ``sbuf_top``
     - stamper, fill unit, placement unit, spine repeaters and registers, read merge, ring master
   * - partition
     - ``sbuf_slice``
     - one master, instances ``u_slice0`` to ``u_slice7``
   * - core clock
     - ``core_clk``
     - 888 ps; also the scan shift clock at 10 ns
   * - ring clock
     - ``ring_clk``
     - 5 ns, asynchronous to ``core_clk``, clocks only the ring master's front end
   * - resets
     - ``core_rst_n``, ``ring_rst_n``
     - asynchronous, active low; synchronized in the top, synchronous resets inside
   * - modes
     - ``func``, ``shift``
     - shift runs every clock at 10 ns with ``scan_en`` high
   * - sizing parameter
     - ``BANKS``
     - payload banks per partition, 3 (4 is supported)

Sizing
------

The number of banks per partition sets the partition's size more than anything else, and the plan allowed 3 to 5.
Five would overrun the reservation map (five bookings a slot against four write cycles, and 5,120 bits against 4,096), so the trial synthesis chose between 3 and 4, whichever came nearer the estimate of 24,000 cells per partition.
Synthesis gave 27,198 cells at 4 banks and 25,055 at 3, so BANKS is 3.
Most of the rest is the partition's spine registers (about 2,400 flip-flops), which do not depend on BANKS.
The buffer then has 24 banks of 128 cells (3,072 cells), keeps 2 banks above the placement bound of 22, and holds 112 macros, 14 in each partition.

Time base
---------

Every unit counts the same core cycle number T from the end of the core reset.
The phase is T mod 4 and the slot is T div 4, taken modulo 1024 (10 bits) wherever a slot is carried.
The top synchronizes ``core_rst_n`` and sends ``core_rst_sync`` to every partition through the same number of register stages as its own logic sees, so the cycle counters of all nine units start in the same cycle.
Cycle 0 is the first cycle after the reset is released at the unit, and it is phase 0 of slot 0.

Below, t0 = 4s is the first cycle of slot s, and "valid in cycle x" means that a register's output holds the value during cycle x.
A spine hop is one cycle: a register in the sending unit, wires and repeaters in the top, and a register in the receiving unit.
The write buses and read lanes pass one register in the top, so each of them takes two hops.
The top's query, pick and descriptor out registers have one copy for each column of partitions (``u_slice<p>`` stands in column p mod 4), all loaded in the same cycle.

Data flow
---------

1. The ingress of partition p registers each beat in its port register.
   The cycle c in which the first beat of a cell is in the port register defines the cell's batch, the slot c div 4.
   A port delivers at most one first beat per slot, so a batch holds at most one cell per port.
   The beats are written into the staging memory, and the arrival (destination) goes to the top with the first beat.
2. The stamper gives each cell of the batch its departure slot D = max(s + L, next[out]), in port order, with L = 8.
   Before a cell gets a slot it is dropped when its output already holds 1,024 cells, or when fewer than 22 banks have free addresses.
   Every stamped cell is placed, so no departure slot is left unused behind a failed placement.
3. The placement unit places the batch in four iterations, one per cycle.
   Iteration i places the cells of ports 2i (even) and 2i+1 (odd).
   It sends both departure slots to all partitions, each partition answers with the bank bits booked at those slots, and the top merges the answers into one map of 8 x BANKS banks.
   A bank is excluded when it is booked to read at either departure slot, already picked for this batch (the bank-reservation register), booked by a pick that the map cannot show yet (the in-flight compare), or without free addresses.
   Of the banks left, those that hold no more cells than the mean over all banks are preferred (Placement bound).
   The even port takes the lowest preferred bank and the odd port the highest, counted from the batch's start bank, and a port that finds no preferred bank takes the lowest or highest of the others.
   When one preferred bank is left and both ports place a cell, the even port takes it and the odd port the highest of the others.
   The start bank of the next batch is this batch's plus the number of cells admitted in it, modulo 8 x BANKS, and a core reset sets it to bank 0.
4. The pick is broadcast.
   The bank's partition pops a free address, books the read at slot D in its reservation map, selects the ingress port's write bus for the batch's write, and returns the address.
   The top merges the returned addresses and broadcasts the descriptor (destination, bank, address, D).
   The destination's partition appends it to its descriptor queue.
5. The ingress reads each cell from staging on the batch's fixed schedule and drives it onto its own write bus, without waiting for the pick.
   The top registers every write bus once, in one copy for the partitions in the source's half of the spine and one for the other half.
   A dropped cell's beats go out, but no bank selects them.
6. One slot ahead of slot D the egress of the output broadcasts a read request (bank, address).
   The bank's partition reads the cell in slot D, frees the address, and drives the beats onto read lane ``out``.
   The top ORs the eight partitions' lanes and delivers lane ``out`` to its partition.
   Each half of the spine ORs the lanes of its four partitions into one register, and the two registers are ORed at the output's partition.
7. The egress sends the cell when it holds a credit from its neighbour.
   A cell that arrives without a credit waits in a two-cell holding buffer, and a cell that finds the buffer full is dropped and counted.

Global bank g lies in partition g div BANKS as its local bank g mod BANKS.

Pipeline
--------

The cycles below are those of batch s, counted from t0 = 4s.
Iteration i (0 to 3) adds i to every step from the query on.

.. list-table::
   :header-rows: 1

   * - cycle
     - unit
     - step
   * - 0 to 3
     - slice ingress
     - first beat valid in the port register (cycle c)
   * - c + 1
     - slice
     - ``spine_arrival_valid``, ``spine_arrival_dest`` out register
   * - c + 2
     - top
     - arrival in register
   * - 6
     - top
     - batch register complete
   * - 7
     - top
     - stamping and admission
   * - 8 + i
     - top
     - ``spine_query_*`` out register (slots of ports 2i and 2i+1), one copy per column
   * - 9 + i
     - slice
     - query in register; map read address and stale flag
   * - 10 + i
     - slice
     - map read data
   * - 11 + i
     - slice
     - ``spine_answer0``, ``spine_answer1`` out register
   * - 11 + i
     - top
     - the pair's admitted cells added to the batch's count
   * - 11
     - top
     - fill unit's preference sampled for batch s (end of the cycle)
   * - 12 + i
     - top
     - answers in register; merge, in-flight compare, rotation of the map and the preference
   * - 13 + i
     - top
     - pick: lowest and highest bank, preferred banks first; bank-reservation register update
   * - 14 + i
     - top
     - ``spine_pick_*`` out register, one copy per column
   * - 15
     - top
     - start bank of batch s + 1 for its merges (this batch's start plus its count); its picks take it one cycle later
   * - 15 + i
     - slice
     - pick in register; address pop, booking queued, write-bus select recorded
   * - 16 + i
     - slice
     - ``spine_addr*`` out register
   * - 17 + i
     - top
     - addresses in register, merged
   * - 18 + i
     - top
     - ``spine_desc_*`` out register, one copy per column
   * - 19 + i
     - slice
     - descriptor in register; appended to the descriptor queue
   * - 14 + k
     - slice ingress
     - staging read address for beat k (k = 0 to 3)
   * - 16 + k
     - slice ingress
     - ``spine_wbus`` out register holds beat k
   * - 17 + k
     - top
     - write bus register holds beat k (one copy for each half of the spine)
   * - 18 + k
     - bank's slice
     - write bus in register holds beat k
   * - 19 + k
     - bank's slice
     - bank write register holds beat k; the macro captures it at the end of the cycle

The first payload write is captured at the end of cycle 19.
With the worst alignment (first beat in cycle 0) the latency from the ingress port register to the first payload write is 20 cycles, inside the specification's 24.
The top's write bus register costs no cycle here, because the staging read starts one cycle earlier to make room for it.
At most one added stage fits on this path.

For a read at slot D, counted from 4D:

.. list-table::
   :header-rows: 1

   * - cycle
     - unit
     - step
   * - -1
     - output's slice
     - ``spine_rreq_*`` out register
   * - 0
     - bank's slice
     - read request in register
   * - 1 + k
     - bank's slice
     - read address for beat k presented to the macro (A for beats 0 and 1, B for 2 and 3)
   * - 3 + k
     - bank's slice
     - ``spine_lane`` out register holds beat k on lane ``out``
   * - 4 + k
     - top
     - lane register holds beat k, ORed over one half of the spine (one register for each half)
   * - 5 + k
     - output's slice
     - ``spine_lane_in`` register holds beat k
   * - 6 + k
     - output's slice
     - egress port register, when a credit is held

Each bank has two payload macros.
Macro A holds beats 0 and 1 and macro B beats 2 and 3 of each of 128 cells, at address {cell, beat bit 0}.
Writes reach A in phases 3 and 0 and B in phases 1 and 2; reads reach A in phases 1 and 2 and B in phases 3 and 0.
One read and one write per slot therefore never meet on one macro.
The address of a read is freed in the cycle of its last macro access, so a later pick can never overwrite a cell that is still being read.

Latency L of 8 slots leaves the descriptor of the last pair of a batch at least 8 cycles between its append and the read request of its departure slot.

Placement bound
---------------

For one pair the merged map excludes at most 7 banks booked at the even departure slot, 7 at the odd one, and 6 already picked in this batch, so 20.
Both picks then succeed with 22 banks.
BANKS of 3 or 4 gives 24 or 32 banks and keeps 2 or 10 spare.
The stamper's admission check keeps at least 22 banks with free addresses, and the preference for banks at or below the mean keeps the banks evenly filled.
With the start bank alone a cell's bank is a fixed function of the start and its port's place in the batch.
When batch sizes repeat with a short period the starts repeat too, and the cells of congested outputs, which stay about a thousand slots, go to the same few banks while the other cells leave within a few slots, and admission drops batches with the buffer one third full.
The top's fill unit therefore counts the cells of every bank, adding the picks (the pick out register) and taking off the outputs' read requests (``spine_rreq_*``, registered once in the top).
A bank is preferred when its cells times the number of banks are at most the cells of all banks. The placement unit samples the preference at the end of cycle 4s + 11 and applies it in the merges of batch s (cycles 4s + 12 to 4s + 15), rotated with the map, so all four pairs see the same sample.
The fill unit's counts move with the picks and the read requests, a few cycles before the partitions' pops and frees. Through the fill unit's registers, the sample of batch s counts the picks of the batches up to s - 3 and of pairs 0 and 1 of batch s - 2, and the read requests of the slots up to s + 2. This only moves the preference, since the free bits alone decide whether a bank may take a cell, and the bound above is unchanged.
The aim is that admission drops batches for banks only with the buffer 90% full or more, for any legal traffic.
The start bank still moves on by the cells of each batch, so that ties among preferred banks go round the banks with the traffic and not with time.
This is the scheme of Li and Elhanany, "A Pipelined Memory Management Algorithm for Distributed Shared Memory Switches", section V, with N = 8 and processing speedup s = 4, whose bound N(N+3s)/(2s) is 20. Merging both departure maps costs two more banks.

A partition reports a bank free (``spine_free``) while it holds at least 4 free addresses.
The placement unit uses the free bits that the admission check counted (the top's register in cycle 4s + 7) for all four pairs of batch s, so the bound of 22 banks holds for every pair.
Between that report and the batch's own pop a bank can be popped at most once by each of the batches s - 3 to s, so a bank reported free always has an address for its pick.
One more register stage on ``spine_free`` would still be safe, and two would not.

Reservation map and in-flight compare
-------------------------------------

Each partition keeps two equal copies of its reservation map in 64x64 two-port register files.
Word D mod 64 holds slots D mod 64, D mod 64 + 64, ... D mod 64 + 960, 4 bits each, bit 4(D div 64) + b for local bank b, so that bookings of neighbouring slots fall in different words.
Bookings enter a booking queue of eight, and each copy writes them in order, one a cycle at its own head, with the write mask.
A read and a write of one word of one copy in the same cycle would return undefined data, and either copy can serve either query port, so a query is read from a copy that does not write its word in that cycle.
Only when both heads would write the word that a query reads does one copy wait a cycle (the one ahead, or copy 1 when both are level).
A booking stays in the queue until both copies hold it, and a query answer ORs in the queued bookings of its slot.
A queued first booking of a stale slot also masks that slot's bits in the map.
A partition takes at most two bookings a cycle, but the waits of the two copies can alternate, so that copy 1 writes only every other cycle, and counting alone gives no bound on the queue.
The deepest case we have found holds four bookings while a fifth enters, and the assertions on the queue's room fire if it ever overflows.
One stale flag per slot (1,024 flip-flops) is set in the first cycle of slot x + 1 for slot x, and masks that slot out of query answers.
The first booking into a stale slot writes all four bits of the slot, its own set and the others cleared, and clears the flag.
Departure slots therefore may lie up to 1,023 slots ahead, and the 1,024-cell output cap is the limit that binds.
Counted from its batch slot s a departure slot lies at most 1,025 slots ahead, but its query reads the map in slot s + 2 and its booking is written in slot s + 4 or later, so slot D - 1,024 has always passed by then.

A booking picked in cycle P (pick out register) is in the partition's booking queue from P + 2.
A query whose map read is captured at the end of cycle Q + 1 sees every booking with P + 2 <= Q + 1, from the map or from the queue.
The top keeps the picks of the last 12 cycles (24 entries of bank and slot) and ORs every entry whose slot equals either departure slot of the pair into the exclusion map.
Twelve cycles are more than the partitions' queues need, and they also cover a partition that would show a booking only once it is written (P + 6 <= Q + 1), which needs nine.
Picks of the same batch are covered by the bank-reservation register as well.
The previous cycle's two picks are compared in the pick cycle (13 + i) together with the bank-reservation register, because at a batch boundary they belong to the previous batch, whose register has just been cleared.
At a batch boundary they are rotated by the step between the two batches' start banks, the number of cells admitted in the earlier batch.
The core reset sets every stale flag, because the map macros are not reset.
A booking tests and clears its slot's stale flag when it is written from the head of the queue, not when it enters, so that two queued bookings of one slot never both rewrite the whole slot.
The protocol models (mitre-sbuf protocol models) check these rules and fail without each of them.

Stamper
-------

held[o] counts the cells admitted for output o that have not yet been requested for reading (the output's ``spine_rreq_valid`` decrements it).
next[o] is the first departure slot not yet given to output o.
For the cells of a batch in port order, rank is the number of earlier cells of the batch with the same destination.
A cell is admitted when held[o] + rank < 1024 and at least 22 banks report free addresses; its slot is max(s + 8, next[o]) + rank.
The top keeps next[o] as its lead over s + 8, floored at zero and lowered by one every slot, so max() stays exact however long an output is idle.

Egress
------

The egress keeps the head of its descriptor queue in a register and sends its read request in the last cycle of slot D - 1.
Cells start one cycle after the slot boundaries: beat k of the cell of slot D is in the egress port register in cycle 4(D + 1) + 2 + k, so a first beat is always in phase 2.
The egress decides on each cell in phase 1, the cycle before its first beat.
A cell arriving on the lane is sent at once when the egress holds a credit and the holding buffer is empty.
Otherwise it enters the holding buffer of two cells, which sends its oldest cell at the first cell start at which a credit is held.
A cell that arrives while the buffer is full and its oldest cell leaves takes that cell's place.
A cell that finds the buffer full otherwise is dropped and counted in the egress drop register.

Descriptor queue
----------------

1,024 entries of 22 bits (bank, address, departure slot) in four 256x32 macros, entry n in macro n mod 4.
Up to two appends a cycle and one head read a slot.
Appends are written in the cycle of the descriptor register.
A head read that meets an append on its macro waits one cycle, and the next cycle's appends, at most two entries further on, cannot meet it again.

Ingress and staging
-------------------

Staging holds 16 cells, 64 beats of 128 bits, in two 64x64 two-port register files (the low and high 64 bits).
Cells leave staging in arrival order on the batch schedule, so staging is a ring of 16 cells.
After a core reset the ingress gives one credit for each staging cell, one a cycle, and then one credit for each cell read from staging.

Register ring
-------------

The ring master in the top sends one access at a time round the ring: top, ``u_slice0`` to ``u_slice3`` along the north row, ``u_slice7`` to ``u_slice4`` back along the south row, and the top again, so that every hop joins neighbours.
Node numbers stay those of the ports.
Each node registers the ring in one cycle.
An access to the top's own registers (node 8) is registered on its way in and its read data on the way back, because the ring master stands at the west end of the spine and the stamper's counters at its centre.
The node whose number matches performs the access, puts the read data in place, and sets ``done``.
The front end on ``ring_clk`` passes each access to the core side by a four-phase request and acknowledge handshake through two-stage synchronizers.

Floorplan
---------

The partition is 280.0 by 127.44 um (2.2:1), drawn for the north row with its spine edge at the bottom and its port edge at the top.
Its width is set by the spine edge, which carries 2,675 signal pins on the 234.5 um west of a pin-free east end of 45 um, alternately on M3 and M5.
Pins on one layer are then 175 nm apart, which leaves at least two free tracks between neighbours.
Its height is sized for 46% utilization counting macros and the cells that placement gives:

.. list-table::
   :header-rows: 1

   * - item
     - um2
   * - macros (6 payload, 4 descriptor, 4 register files)
     - 10,768
   * - cells after repair and detailed placement
     - 5,012
   * - taps and end caps
     - 157
   * - total
     - 15,937

At 46% the core needs 34,645 um2, 124.7 um over a core width of 277.84 um, and whole rows with their margins give a die of 127.44 um.

.. list-table::
   :header-rows: 1

   * - band
     - from y (um)
     - height (um)
     - contents
   * - spine
     - 1.08
     - 22.68
     - spine registers, port buffers, lane steering, write-bus selects
   * - macros
     - 23.76
     - 84.0
     - all 14 macros
   * - ports
     - 108.72
     - 17.64
     - ingress and egress port registers, holding buffer

From the west stand the three payload pairs, each 45.44 um with its pins facing a 12 um bank channel.
The remaining 139 um holds four columns of small macros: the map pair low beside the spine band, the staging pair high beside the ingress pins, and two descriptor stacks facing each other near the egress pins.
Every macro bottom lies on the M4 track grid and every pin edge on an M5 track.
The partition routes on M1 to M6, supply included, with its supply pins on M6.

The top is 1,170.0 by 456.0 um: two mirrored rows of four partitions (north R0, south MX) on a 181.15 um spine, with 10 um channels and 10 um margins.
The spine's height is set by its east-west tracks.
At every cross-section about 1,024 write-bus bits, 1,024 to 1,280 lane bits and 300 control bits run east and west on M4 and M6, each repeated every 30 to 60 um with a via stack from M1, and a bit whose nets overlap along the spine takes two or three tracks.
At the plan's 140 um the lanes took about 71% of M6 at the worst cross-section, and the detailed router left 437,502 violations over the whole spine.
181.15 um brings that to about 58%.
An earlier trial at 180 um failed on pin access at the north partitions' spine edge, and 181.15 um did not.
Every bit of a read lane and of a write bus has a y of its own across the spine, 0.18 um apart.
The top's cells on its path (lane merge gates, lane and write-bus registers and their buffers) stand at that y, the registers midway between the partition pins before and after them, so that the bit's drops run straight on its pins' own M3 or M5 tracks and its trunk along that y.
Ports 0 to 3 lie on the north edge and 4 to 7 on the south edge, straight out from their partitions' pins.
The ring, clocks, resets and test ports lie on the west edge.
A 40 x 40 um keep-out at the middle of the east edge blocks placement and every routing layer.
The stamper, placement unit and address merge sit at the spine's centre and the ring master at its west end.
The top routes on M1 to M7, with the read lanes on M5 and M6 and the write buses on M3 and M4.
The east margin and the spine's east end below the keep-out are kept free for the B revision, with 32 spare scan flip-flops on ``core_clk`` and 54 spare gates placed there.

Spine budgets
-------------

A spine hop has 888 - 25 = 863 ps from register to register.
The receiving partition keeps 120 ps for its port buffer, a short wire and the scan flip-flop's setup, so a spine input carries an outside delay of 743 ps.
The sending partition keeps 110 ps for the scan flip-flop's clock to output, an inverter and the port buffer, so a spine output carries 753 ps.
That leaves 633 ps for the top's repeaters and merges.
A ring input is decoded before the node's register and keeps 360 ps inside (503 ps outside).
The cell bus ports carry 444 ps each way at both levels, the B revision's budget, which covers the base revision's 356 ps.
Every budget counts from the mean clock arrival at the registers.
At about 1.05 mm between the far columns, the read lanes and write buses could not make one hop in 633 ps at placement, so each passes one register in the top and takes two hops (see Time base).

Clocks, scan and power
----------------------

``core_clk`` enters the top on the west edge and reaches each partition at its spine-edge clock pin, near the middle of the spine edge.
Inside the partition each SRAM has a clock buffer of its own beside its clock pins, fed from the net above its nearest leaf, so that the SRAMs are not clocked later than the registers that feed them.
``ring_clk`` clocks only the ring master's front end.
The layout times one mode with the scan enable free; there the test ports get the eleven core cycles of the 10 ns shift clock, because they are static in functional mode.

Full scan swaps every flip-flop for an SDFH scan flip-flop after the floorplan and stitches chains by location after global placement.
Each partition has four chains of 1,583 or 1,584 flip-flops, and the top three on ``core_clk`` and one on ``ring_clk``.
SDFH has only an inverting output, so a chain of odd length ends in an inverter and every chain passes its pattern unchanged.
No chain mixes clocks or ends on a synchronizer's first stage.

The partition's grid has M1 and M2 rails under M5 and M6 straps, with M5 straps over the SRAMs' M4 supply pins.
The top adds M7 straps of 0.544 um at a 10.8 um pitch over everything, joining the partitions' M6 pins.
The IR-drop limit of 3% per rail is shared as 1% in each partition and 2% at the top, because the drops add.
The top's feed points are modelled on its M7 straps at a chip-grid pitch of 21.6 um.

Resets
------

A core reset alone empties the buffer: staging, banks, maps, queues, counters and credits.
Both neighbours must treat credits as void and start again from zero.
During a core reset no ingress credit is given and no egress cell is sent.
An access accepted before ``ring_out_ready`` falls is answered once.
The ring master starts an access on the level of the synchronized request, so one whose request it still sees when the reset ends is sent again, whether it was on its way round the ring or already answered.
A write may therefore be performed, cleared by the reset and performed again.
The ring master's busy flag is high through the reset and while it sees a request, and the front end takes no new access until the synchronized busy flag and acknowledge are both low, so a late acknowledge is never taken for the next access.
A ring reset alone leaves traffic running.
It does not abort a core access that has started, and the front end raises its next request only when the synchronized core busy flag and the acknowledge are both low.
``ring_out_ready`` is low during either reset.

The two resets may overlap in any order, as at power-up.
The ring reset reaches the front end's request only at the third ``ring_clk`` edge after ``ring_rst_n`` falls, which can come after a short core reset has ended, and the front end's request and access registers are unknown until then.
The top therefore also synchronizes ``ring_rst_n`` to ``core_clk``, and when it is low during a core reset the ring master takes no request until it has risen (``ring_hold``), and holds its busy flag high.
This needs ``ring_rst_n`` to fall no later than ``core_rst_n`` rises at power-up, which the interface note requires.
A core reset alone or a ring reset alone does not set the hold.

B revision
----------

In the B revision the egress neighbour of port 7 moves to the east edge, below the keep-out.
Port 7's egress bus (``egress7_valid``, ``egress7_first``, ``egress7_data``) and its credit input (``egress7_credit``) move with it, and every cell bus port carries 444 ps each way.
The neighbour accepts up to two more cycles on that port, so the top gains one ``core_clk`` register on the egress bus and one on the credit, between ``u_slice7`` and the die edge.
The valid, first and credit registers are cleared by the top's core reset, so during a core reset port 7 sends no beat and takes no credit, as in the base revision.
The other ports, the partition and its pins are unchanged, so the eight instances stay one master.
The timing that results at port 7, and the neighbour's credit contract there, are in the interface note (mitre-sbuf interface, Egress cell bus).

The clock tree is frozen.
The new registers are scan flip-flops on existing ``core_clk`` leaves in the reserve at the spine's east end, and they join an existing top chain.
The change is a script on the base revision's routed database, which is proved equivalent to the patched RTL and signed off again with the same limits.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - per partition
     - use
   * - payload
     - fakeram_256x128
     - 2 x BANKS (6)
     - beats 0 and 1 in A, 2 and 3 in B, 128 cells per bank
   * - descriptor queue
     - fakeram7_256x32
     - 4
     - 1,024 entries, interleaved by entry
   * - reservation map
     - fakeregfile_64x64
     - 2
     - 1,024 slots by 4 banks, two copies, either serving either query port
   * - staging
     - fakeregfile_64x64
     - 2
     - 64 beats of 128 bits

Every macro sits behind a wrapper module.
The views of these macros have a typical corner only, so timing figures that rest on them are estimates.
