Mutants of the first bench
==========================

The sign-off command drew 50 mutants over the RTL of ``sbuf_top`` (30 over all modules, 20 in control logic) and ran the bench on each (``signoff run signoff/sbuf_top.toml --only mutants``, about 16 minutes).

.. list-table::
   :header-rows: 1

   * - bench
     - all modules
     - control logic
   * - first bench
     - 26 of 30
     - 17 of 20
   * - revised bench, shift-built write mask
     - 26 of 30
     - 18 of 20

   * - bench with the spine registers in the RTL (5d4d9b3)
     - 24 of 30
     - 18 of 20
   * - plus the model cases and the egress reset check
     - 25 of 30
     - 19 of 20
   * - second review runs, start bank by cells placed (df89640), new draw
     - 25 of 30
     - 18 of 20
   * - plus the map-booking and narrow-pick cases (c87e6a1)
     - 26 of 30
     - 18 of 20
   * - bench of b21d516 on the RTL of c4ea599, new draw
     - 25 of 30
     - 16 of 20
   * - plus the stale flag case of slot 243 (ab79b29)
     - 26 of 30
     - 16 of 20
   * - plus the cells-per-bank check (956b8f3)
     - 27 of 30
     - 18 of 20

The bars are 26 of 30 and 14 of 20, and the top now meets both.
The start-bank change of d1f7b0e moved the draw.
Of its survivors, mutant 7 (bit 10 forced into the highest-free-bank search) is caught by the narrow-pick case, in which four full batches leave the last odd pick a single position.
The map-booking cases pick two cells of one departure slot 13 to 19 cycles apart at every start bank, so that the second can learn of the first only from the map; a hand-made copy of mutant 28 (a booking clears the stale flag of slot x^16 instead of x, in one partition) fails them, but the sign-off command's mutant 28 still survives, and we have not found why.
The partition's own draw (``signoff run signoff/sbuf_slice.toml --only mutants``) caught 25 of 30 and 17 of 20 at 8ed88b0, one short of its bar, and catches 26 of 30 and 17 of 20 at 1510616.
The added case is its mutant 19, which inverts bit 7 of the slot of queue entry 3 in one nibble compare of map copy 1's write mask, so that the first booking of a slot from 512 to 575 made from that entry erases copy 1's bits of the slot 128 later.
Right after the reset, 393 cells found with the specification's stamper and placement rules queue outputs 2 and 5 so that this happens for slot 530 in partition 2, and a later query of slot 658 to copy 1 then puts two outputs' reads on one bank.
The remaining survivors are two mutants of the reservation agent's forwarding, which the top's in-flight compare makes redundant at the ports, bit 15 of a received-cells counter, and a pop when address 106 of a bank is its last free one, which needs a bank filled to 127 cells and then picked by four batches in a row.
With the re-derived model cases of ab79b29 the draw caught 25 of 30 and 17 of 20 again, and with the free-address check of 7413153 it catches 26 of 30 and 17 of 20 (``--only lock,design,bench,mutants -j 3``, in which the bench also passed all its runs).
The new catch is mutant 21, which holds the free count of local bank 2 at 128 whenever the core is out of reset, in every partition since all eight share the netlist.
Register 0x004 then reads that bank empty and its free bit stays set, while its picks still take real addresses from the free map, so nothing at the ports changed before the check.
It fails the burst period run, whose two readings of the free addresses lie 654 and 644 cells above the bound that the cells stored throughout each reading give.
The spine-register change of the RTL moved the draw: two new survivors were both in the egress.
Mutant 1 (the reset of ``egress_valid`` dropped in one slice) is now caught by a check that no egress valid is seen from the fifth core edge after the reset input falls until the release.
Mutant 23 (the egress beat index counted from phase 0 instead of phase 1) renumbers the four beat places of the holding buffer alike for a store and for a send, so its behaviour at the ports is that of the design.
The register file model now returns unknown data for a read of the word being written, which catches the reservation agent's missing conflict check (mutant 95 of that draw).

Two survivors got tests.
Mutant 4 read output 3's cap-drop count at output 2's address, and the cap run now fills outputs 2 and 5 to the cap and checks that no other output counts a cap drop.
Mutant 99 turned a re-sent read into a write in the ring front end, and the core reset run now reads slice 7 across a reset and expects its identity.

The revised workload staggers the outputs so that queries meet earlier bookings in the maps.
It showed that the mutant flow's own netlist failed without any mutant.
An indexed part-select in the reservation agent's write mask was written by the flow's Yosys as a part-select with a negative base, which Verilator evaluated as zero, so stale map bits were never cleared there.
The RTL now builds the mask by a shift, and the unmutated netlist passes.
The first row's figures were measured on the faulty netlist, where some catches came from the stale bits.

Survivors
---------

The draw of c4ea599 left mutant 29 of the reservation agent among its survivors, and the stale flag case of the model cases now catches it.
It makes a booking of slot 227 from the even pick in partition 2 clear the stale flag of slot 243, and a booking of slot 243 leave that flag set.
A copy of the RTL with exactly this change passed the bench of c4ea599 and fails the run with the case (cell A never leaves, and output 0 delivers corrupted beats).
The figures of the stale flag row come from ``signoff run signoff/sbuf_top.toml --only lock,design,bench,coverage,mutants -j 4`` on ab79b29, in which the bench also passed all its runs.
With the free-address check of 7413153 the top's draw gives the same, 26 of 30 and 16 of 20 with the same survivors (``--only mutants -j 3``), and its bench passes all 12 runs (``--only lock,design,bench -j 3``).

Mutants 13, 98 and 100 change only the fill unit's count of one bank: bank 8's count falls only when a pick and a read of bank 8 meet, bit 6 of bank 0's count is inverted on a decrement, and bank 7's count rises in every cycle with neither a pick nor a read of bank 7.
The free bits alone decide whether a bank may take a cell, so every placement stays legal, but the bank is shunned or favoured and nothing at the ports showed it.
The cells-per-bank check of 956b8f3 compares every bank's cells, read from register 0x004 in the even fill and in both patterns of the periodic fill, with the mean of all banks, and fails a bank more than 5 cells above it or 16 below (Testbench, Cells per bank).
Copies of the RTL with these three changes, run without the RTL's assertions as the sign-off runs its mutants, fail it in two-state and four-state runs, and the good RTL keeps within 2.42 cells above and 5.46 below at three banks a partition and 2.88 above and 10.16 below at four.
The same command, ``signoff run signoff/sbuf_top.toml --only lock,design,bench,mutants -j 3``, gave 26 of 30 and 16 of 20 on 543b75a, before the check, and on 956b8f3 it makes the same draw and catches all three, 27 of 30 and 18 of 20, with the bench passing all 12 runs.

.. list-table::
   :header-rows: 1

   * - mutant
     - before (ab79b29 to 543b75a)
     - with the cells-per-bank check (956b8f3)
   * - 13, bank 8
     - survived
     - caught by the even fill, bank 8 26.33 cells below the mean at the bound (85.58 below in the periodic fill)
   * - 98, bank 0
     - survived
     - caught by the periodic fill, bank 0 11.42 cells above the mean, 6 of 57 readings above the bound
   * - 100, bank 7
     - survived
     - caught by the periodic fill, bank 7 24.33 cells below the mean while the buffer fills and 7.42 above later

Mutant 103 makes the ring master load the access address in every cycle, not only when it leaves idle.
The master uses the address only in the two cycles after it leaves idle, for the local decision and the top registers' request in START and for the ring's valid in the first ROUND cycle.
It leaves idle on the synchronized request, so the front end's request was high at the core edge before.
The front end loads a new address only when it takes an access, which needs its request low, and it lowers the request only on the synchronized acknowledge of this access or on a ring reset, which holds ready low while it lasts.
A new address therefore comes at least one ring cycle (5 ns, 5.6 core cycles) after the request falls, which is after those two cycles, and busy then holds the front end off until the master is idle again.
The same holds after a ring reset alone, whose request the master may still see and perform, after a core reset alone, when the front end keeps its request and address and the master starts the access again, and at power-up with an unreset front end, whose address register changes only when an access is taken.
Outside those two cycles the address reaches the ring nodes and the top registers only without a valid.
No legal port sequence tells the mutant apart, so we take it as equivalent and add no case; the sign-off did not try it for differences that no output uses, because the design is too large.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why the bench does not catch it
   * - 0
     - the current slot marked stale one slot early, in slice 1
     - proved equivalent at the reservation agent's ports and map pins by k-induction, while no booking names the current slot (nor, in phase 0, the slot before) and no query reads the moving flag, which the bench checks in all its runs (Proofs of surviving mutants)
   * - 10
     - the in-flight compare of entry 5 never matches the even cell's slot, for bank 17 only
     - proved equivalent at the placement unit's ports by k-induction, while every pick made 4 to 10 cycles before a pair's answers shows in them, which the bench checks in all its runs (Proofs of surviving mutants)
   * - 24
     - the egress beat index counted from phase 0 instead of phase 1, in slice 4
     - proved equivalent at the egress's ports by PDR from any power-up state, once the partition's reset and counter have acted; the four beat places of the holding buffer are renumbered alike for a store and a send
   * - 103
     - the ring master loads the access address in every cycle, not only when it leaves idle
     - the front end changes the address no earlier than one ring cycle after the request that the master took has fallen, and the master uses it only in the two cycles after leaving idle, so we take it as equivalent

The sign-off does not try survivors of a design this large for differences that no output uses, so these proofs are the project's own (``make mutant_proofs``, 9 minutes, with ``make mutant_proofs_fault`` failing on non-equivalent copies).
Mutant 103 rests on the argument above, which no proof or check covers.

The draw on f52dc9a (``--only lock,design,bench,coverage,mutants,gatesim,goals,faults,rebuilt,levels -j 4`` on the build of a22e164, ``runs/signoff/sbuf_top_f52dc9a_function.txt``) catches mutant 93 with the counter run and gives 27 of 30 and 19 of 20, with 0, 10, 24 and 103 surviving.
The partition's draw on the same commit gives 27 of 30 and 17 of 20 (``runs/signoff/sbuf_slice_f52dc9a.txt``).

Mutant 93
---------

The mutant holds the next value of bit 16 of ``received`` in slice 5's ring node at 0 (the multiplexer after ``if (rst)`` in ``sbuf_node``), so register 0x001 of partition 5 wraps at 65,536 cells.
No run sent that many cells on one port, and the closing check read every counter below the carry.
The counter run (``+test=counter_carry +seed=2``, which replaces the directed run in both levels' lists and opens with the same directed cells) has every port send a cell every slot to a permutation of the outputs until every port has sent and every output has been offered 65,536 cells, then drains the buffer and reads the counters.
This needs 262,144 cycles at one cell a slot, the least that any traffic allows, and the run ends 269,759 cycles after its start.

We ran it in Verilator, built as the sign-off builds its bench, on the RTL and on a copy whose ``sbuf_node`` clears ``received[16]`` in every cycle when its port is 5.

.. list-table::
   :header-rows: 1

   * - RTL
     - counter run
     - time
   * - as committed
     - BENCH PASS
     - 12.4 s, 77 MB (15 to 18 s with the machine loaded)
   * - bit 16 of slice 5's received counter never sets
     - BENCH FAIL, ``node 5 register 0x001 (cells received) reads 0x00000003, expected 0x00010003``
     - 18.0 s, machine loaded

The same copy passes the directed, workload and periodic fill runs.
``signoff run signoff/sbuf_top.toml --only lock,design,bench -j 3`` passes all 12 runs with the counter run in the list, and gives 28.4 s for them together (12.5 s before), within its 40 s, of which the counter run took 14.6 s.
In the last draw every mutant's runs went shortest first, each with a processor-time limit that grew with the run's own time (12 to 25 s), so only mutants that pass every other run will pay for the counter run.
The draw of f52dc9a catches it.
