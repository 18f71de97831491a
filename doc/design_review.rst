Design review
=============

The plan was reviewed once before design work, from the requirements and the plan alone, by three reviews that each hunted one kind of failure: ordinary operation, limits and mode changes, and budgets.
Each finding below gives the failing case, its severity, the fix taken into the specification, and the test or run that covers it.
A second review of the plan, again from the requirements and the plan alone, worked five more cases through it (DR9 to DR13). Each of them held for the plan, which left the behaviour open or took the other reading.
The spine's change from 140 to 181.15 um, made after the 140 um spine failed detailed routing, was reviewed the same way (DR14 to DR16).
Two later changes of the architecture were reviewed the same way, from the requirements and the specification alone: the placement unit's preference for banks at or below the mean fill (DR17) and the ring master's hold after overlapping resets (DR18). The review worked their cases in a slot-level model of the stamper and placement rules and found DR19 to DR25.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - A cell registered in cycle 0 of a slot shares its write slot with a cell whose first beat came in cycle 3 and whose pair is placed in iteration 3. With the staging read waiting for the pick, the first payload write lands in cycle 24, so any added stage breaks the 24-cycle limit.
     - medium
     - Staging read and write-bus launch run on the batch's fixed schedule, and only the bank select and address wait for the pick. The first write is captured at the end of cycle 19 (20 cycles).
     - Latency simulation at the worst-case alignment (``scripts/latency.sh``), 20 cycles; placed timing of the pick-to-write-select path.
   * - DR2
     - With one stale flag per 16-slot map word, departures can lie at most 1,008 slots ahead. Two ports sending every cell to one output fill it to 1,008 cells, and later cells are dropped for the horizon while the 1,024-cell cap never fires.
     - high
     - One stale flag per slot. The first booking into a stale slot writes the slot's four bits in one masked write. The horizon is 1,023 slots and the cap binds.
     - Bench run ``test=cap``: the first drop is a cap drop at 1,024 held cells. Pipeline model with the coarse stale flag shows the failure.
   * - DR3
     - A cell whose departure slot comes one cycle before its credit is read, its address freed, and lost without a count.
     - high
     - A two-cell holding buffer in the egress, drained by credits. A cell that finds it full is dropped and counted. The interface note states the credit contract.
     - Bench run ``test=credit_gap``: gaps of one or two slots on four outputs, pauses of 100 slots on the other four.
   * - DR4
     - next[out] advances at stamping. With the buffer full, cells that fail placement leave their slots empty, and an output sends 4 to 14 cells per 100 slots.
     - high
     - The stamper drops a cell before giving it a slot when fewer than 22 banks have free addresses, and the pick search starts from a bank that advances with the cells placed (DR13).
     - Bench run ``test=even_fill``: occupancy at the first admission drop and the egress rate of every loaded output while the buffer is full.
   * - DR5
     - A short ring reset clears a ring write in flight. The first request after the reset takes the late acknowledge of the old one and is never performed.
     - medium
     - A ring reset does not abort a started core access. After it the front end raises its first request only when the synchronized core busy flag and the acknowledge are both low.
     - Bench run ``test=ring_reset``: a ring reset in mid-access and an access in the first cycle after it.
   * - DR6
     - At five banks a partition takes five bookings a slot against four map write cycles, so the write queue grows until a booking outlives the in-flight compare and two reads meet on one bank. The map also needs 5,120 bits against 4,096.
     - medium
     - The trial synthesis chooses between 3 and 4 banks, whichever is nearer 24,000 cells. It gave 27,198 cells at 4 and 25,055 at 3, so BANKS is 3. Five would need four map macros per partition and a new review.
     - Trial synthesis record ``runs/trial_synthesis.rst``. RTL assertions that no bank takes two reads in one slot or two writes in one batch, active in every bench run.
   * - DR7
     - A 140 um partition with a 30 um spine band and 84 um payload macros leaves 26 um for the outer band, where the 42 um descriptor macros and 28 um register files were placed.
     - high
     - All macros stand in the middle band: the payload pairs from the west (three at BANKS = 3), then the map pair, the staging pair and two stacks of descriptor macros.
     - Partition floorplan run, its picture, and the floorplan check of macro positions, orientations and utilization.
   * - DR8
     - A read lane from a west-column to an east-column partition is about 1.05 mm with three OR merges. It misses by 100 ps on M6 with RVT repeaters and by 36 ps on M4 with LVT. Write buses on M4 with RVT miss by 74 ps.
     - medium
     - Read lanes on M6 and write buses and control on M4, both with LVT repeaters, and every bus bit at the same pin offset in every instance. Placement still missed, so both fallbacks are taken: one top register on every read lane bit (the OR of each half of the spine, one more cycle of exit latency) and one top register on every write bus (a copy for each half of the spine, with the staging read one cycle earlier, so the first payload write stays at 20 cycles). The top's broadcast out registers have one copy per column, its own register reads take two pipeline stages, and the ring runs along the north row and back along the south row.
     - Placed top with the partitions' timing views, and flat timing of the longest lane and write-bus hops at SS and FF.
   * - DR9
     - The buffer is nearly full and evenly filled, with many banks a few addresses above the reporting threshold. A batch passes admission on 22 free banks, earlier batches then pop addresses in eight of them, and if placement read the free bits again, a pair in iteration 3 could find all free banks excluded.
     - high
     - Placement uses the free bits that the admission check counted, for all four pairs of the batch, and a bank is reported free only while it holds at least 4 addresses, one for each batch that can pop it between the report and the batch's own pop (specification, Placement bound). The plan read the free bits again at placement.
     - Bench run ``test=even_fill``: the buffer held at the admission bound with even filling, the fewest free banks and free addresses seen, no placement failure. The pipeline model's variant whose merges read the current free reports fails (mitre-sbuf protocol models, placement variant 4).
   * - DR10
     - Two ports send every cell to output 3, so it sends one cell a slot (144 Gb/s). A neighbour that reads "line rate" as 100 Gb/s returns credits at that rate, the holding buffer fills and about 31% of the output's cells are dropped while the banks have room.
     - medium
     - The interface note defines line rate on the egress bus as one cell a slot and requires the neighbour to sustain one credit a slot, each within 6 slots of the cell's first beat. Departure slots stay those of the output-queued schedule.
     - Bench run ``test=congested_output``: credits at the latest time the contract allows lose no cell; credits at the 100G rate drop the cells that the model's replay gives.
   * - DR11
     - The ingress bus runs at 144 Gb/s for a 100G source, so a sender might pause inside a cell. Staging is read on the batch's fixed schedule, so a missing beat would be replaced by an older cell's beat and leave without an error.
     - medium
     - The interface note requires the four beats of a cell on consecutive cycles. Assertions in the ingress fire on a gap, on a first beat inside a cell, and on a beat outside a cell.
     - Fault run ``test=beat_gap`` (``make beat_gap_fault``), which must stop on the assertion.
   * - DR12
     - A core reset alone clears the ring master's core side but not the front end on ``ring_clk``. A core side started on the request's edge would hang the front end, and one started on its level could run an old request again after a short reset and have its acknowledge taken for the next access.
     - medium
     - The core side starts on the synchronized request level and holds its busy flag high through the reset and while it still sees the request. The front end takes a new access only when the synchronized busy flag and acknowledge are both low, so an access cut by a core reset is performed again and answered once (specification, Resets).
     - Bench run ``test=access_reset``: core resets of the shortest length and a longer one started at every cycle of an access, each followed at once by another access.
   * - DR13
     - With a start bank that advances once a slot, bursts whose period is a multiple of the 24 banks always see the same starts, so a few banks take most cells, fill at little over half occupancy, and admission drops cells long before 90%.
     - medium
     - The start bank advances by the number of cells placed in each batch, so the filling does not depend on when bursts arrive.
     - Bench run ``test=burst_period``: bursts in 12 of every 24 slots and 24 of every 48, first bank drop at 90% of 3,072 cells or more.
   * - DR14
     - The read request crosses the spine in one hop with no register in the top. From ``u_slice0`` to a bank in ``u_slice7`` it runs about 870 um along the spine and 181 um across it, 41 um more than at 140 um, which costs 25 to 33 ps against the 633 ps of the spine budget, and an estimate from the lanes' earlier placed timing puts it 17 to 24 ps short.
     - high
     - Kept as one hop while routed timing meets it. Should it miss, the read request gets a register at mid-spine and is sent one cycle earlier, which the latency L of 8 slots allows.
     - Global and detailed routing of the top: the worst read-request path in ``runs/top_route.rst``.
   * - DR15
     - A bit cannot have a routing track of its own: a write bus's source net and its near copy's output net, and a lane's column feeds and its output, overlap along the spine, so a bit needs two or three tracks, and at the worst cross-section the lanes take about 58% of M6 at 181.15 um (71% at 140 um).
     - medium
     - The bits get a y of their own for their cells, not a track, and the specification's Floorplan section says so and gives the track share.
     - Detailed routing of the top (``runs/top_route.rst``).
   * - DR16
     - The specification still gave the 140 um spine and a 415 um die, and the flow's note on the spine edges and the global router's grid was not derived anywhere.
     - low
     - The Floorplan section gives the new die and derives the spine's height from its tracks.
     - Documents only.
   * - DR17
     - Periodic traffic from an empty buffer: ingress 2 and 6 send to output 2 and ingress 4 and 5 to outputs 0 and 1 in every slot, ingress 0, 1, 3 and 7 to output 7 in every even slot. Batches of 8 and 4 cells bring a start bank that moves by the admitted cells back to the same positions, so the congested outputs' cells, which stay about 1,000 slots, go to the same four banks. Admission drops whole batches at 33.6% occupancy, cells for outputs 0 and 1 included (50.5% at BANKS = 4).
     - high
     - A fill unit in the top counts the cells of every bank from the picks and the read requests, and the placement unit prefers the banks at or below the mean fill (specification, Data flow and Placement bound). The start bank still advances by the admitted cells.
     - Bench run ``test=periodic_fill`` at BANKS = 3 and, through ``scripts/bench_banks.sh``, at BANKS = 4: no bank drop, losses only at the caps. Pipeline model variant 8 (the odd port on the even port's only preferred bank) fails.
   * - DR18
     - Power-up with both resets low and each released after eight cycles of its clock. The ring reset reaches the front end's request at the third ``ring_clk`` edge, after the short core reset has ended, so the ring master performs the front end's powered-up request and a scratch register reads that value after both resets. In a four-state netlist simulation the ring outputs stay unknown.
     - high
     - The top synchronizes ``ring_rst_n`` to ``core_clk``. When it is low during a core reset, the ring master takes no request and keeps its busy flag high until ``ring_rst_n`` has risen (specification, Resets).
     - The reset check (``make reset_check``): power-up in three orders with the front end's request starting high, scratch registers read 0, no access performed that was not offered; it fails on the RTL without the hold.
   * - DR19
     - The specification did not say in which cycle the preference is sampled and applied. A placement unit that applied the next batch's sample, or rotated it by the next start, to the last pair of a batch fills five banks and drops batches at 64.8% occupancy under a three-slot pattern, and none of the bench runs then in place showed it.
     - medium
     - The preference is sampled at the end of cycle 4s + 11 and applied in the merges of batch s, rotated with the map (specification, Pipeline and Placement bound).
     - Bench run ``test=periodic_fill``, second pass: the three-slot pattern for 3,300 slots, no bank drop, outputs 1 and 6 lose cells only at their caps. On a copy whose last pair takes the preference rotated by the next batch's start it drops batches at 52.5% (54.6% with the next batch's sample as well). A copy that takes the next batch's sample with the right rotation passes, and its banks fill as evenly. The pipeline model samples the preference at stamping for the whole batch.
   * - DR20
     - The scripted cases of the bench run ``test=model_cases`` were found with the start bank alone. Under the preference some of them still pass but no longer reach the fault they were built for; a lost booking of a lone cell is no longer picked by the later cell at any of the 24 starts.
     - medium
     - Each case is derived again under the new rule, with a slot-level model of the stamper, the fill unit's sample and the pick that reproduces every pick of the RTL, and each begins only after the cells of the case before it have left.
     - Bench run ``test=model_cases`` on a fault copy for each case, at every start: the boundary compare, the window edge (against a 4-cycle in-flight compare), the booking-queue peak (a queue of four, by its assertion only), the map bookings of both copies and the stale clear of slot x^16 at 24 of 24 starts, the rewrite and the narrow pick; the write-slot and address-reuse cases at 6 and 5 of 8. A pop that takes an address in the cycle it is freed is caught by none of them.
   * - DR21
     - The hold needs the ring reset to be low while the core reset is. At power-up with ``ring_rst_n`` high and falling only after a short core reset has ended, the ring master again acts on the front end's powered-up request.
     - medium
     - The interface note requires both resets low at power-up, with ``ring_rst_n`` falling no later than ``core_rst_n`` rises.
     - Documents. The reset check's power-up orders all keep to the requirement; a run at its limit is not in the check.
   * - DR22
     - An access is taken just before a core reset, and the ring reset falls during it. The front end's reset clears the request, and when the hold lifts the access is neither answered nor performed, while the core reset's rule promises an answer and the ring reset's a performed access.
     - low
     - The interface note gives the outcome of overlapping resets: the access is performed at most once and not answered.
     - Documents; no bench run overlaps the two resets.
   * - DR23
     - The fill unit adds about 300 flip-flops and the preference two gate levels to the pick, at the spine's centre, where the stamper's paths closed with a few picoseconds to spare.
     - low
     - The fill unit counts through registered inputs and a registered total, and the preference is sampled and rotated before the pick. The pick's success signals keep their depth and the choice between the groups is made after the rotation of each candidate.
     - Global and detailed routing of the top: the placement unit's paths in ``runs/top_route.rst``.
   * - DR24
     - The fill unit's counts cannot be seen at the ports. A lost increment or decrement would show only as earlier bank drops, or as a count that wraps and leaves a bank never preferred.
     - low
     - RTL assertions that no count passes 128 or falls below zero.
     - Every bench run; the assertions fire in the workload run on a copy that counts no read request.
   * - DR25
     - The specification said that the counts run behind the partitions' free counts, which is the wrong way round for the counts and right only for the sample, and it gave the 90% aim nowhere.
     - low
     - The Placement bound section gives the counts' timing and the aim.
     - Documents only.
