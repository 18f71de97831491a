Design review
=============

The plan was reviewed once before design work, from the requirements and the plan alone, by three reviews that each hunted one kind of failure: ordinary operation, limits and mode changes, and budgets.
Each finding below gives the failing case, its severity, the fix taken into the specification, and the test or run that covers it.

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
     - Bench runs ``test=credit_gap_short`` and ``test=credit_gap_long``.
   * - DR4
     - next[out] advances at stamping. With the buffer full, cells that fail placement leave their slots empty, and an output sends 4 to 14 cells per 100 slots.
     - high
     - The stamper drops a cell before giving it a slot when fewer than 22 banks have free addresses, and the pick search starts from a bank that advances every slot.
     - Bench run ``test=overload``: occupancy at the first admission drop and the egress rate of every output while the buffer is full.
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
