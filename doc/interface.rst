mitre-sbuf interface
====================

This note gives what is seen at the ports and registers of ``sbuf_top``.
Timing inside the buffer is in the specification (mitre-sbuf specification).

Ports
-----

Port p runs from 0 to 7.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 888 ps
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 5 ns, asynchronous
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ingress<p>_valid``
     - in
     - 1
     - core_clk
     - a beat is on the bus
   * - ``ingress<p>_first``
     - in
     - 1
     - core_clk
     - the beat is the first of a cell
   * - ``ingress<p>_dest``
     - in
     - 3
     - core_clk
     - destination port, with the first beat
   * - ``ingress<p>_data``
     - in
     - 128
     - core_clk
     - beat data
   * - ``ingress<p>_credit``
     - out
     - 1
     - core_clk
     - one staging entry freed (one credit for one cell)
   * - ``egress<p>_valid``
     - out
     - 1
     - core_clk
     - a beat is on the bus
   * - ``egress<p>_first``
     - out
     - 1
     - core_clk
     - the beat is the first of a cell
   * - ``egress<p>_data``
     - out
     - 128
     - core_clk
     - beat data
   * - ``egress<p>_credit``
     - in
     - 1
     - core_clk
     - the neighbour returns one credit (room for one cell)
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - a register access is offered
   * - ``ring_in_write``
     - in
     - 1
     - ring_clk
     - the access is a write
   * - ``ring_in_addr``
     - in
     - 14
     - ring_clk
     - node (bits 13 to 10) and register (bits 9 to 0)
   * - ``ring_in_data``
     - in
     - 32
     - ring_clk
     - write data
   * - ``ring_out_ready``
     - out
     - 1
     - ring_clk
     - an access offered now is accepted
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - the access has been performed (one cycle)
   * - ``ring_out_data``
     - out
     - 32
     - ring_clk
     - read data with ``ring_out_valid`` (0 for a write)
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode (0 in functional mode)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36
     - core_clk, ring_clk
     - scan chains: 4p to 4p+3 run through ``u_slice<p>``, 32 to 34 through the top's core_clk registers, 35 through the ring_clk registers

Ingress cell bus
----------------

A cell is four beats on consecutive cycles with ``ingress<p>_valid`` high, and ``ingress<p>_first`` and ``ingress<p>_dest`` on the first beat.
A gap between the beats of a cell, a first beat inside a cell and a beat outside a cell break the contract, and the buffer's behaviour is then undefined.
A new cell may start in the cycle after the last beat of the previous one, at any phase.
A beat on the bus in cycle x is in the ingress port register in cycle x + 1, and the slot in which a cell's first beat is in that register is the cell's arrival slot.
The sender holds one credit for each cell it may send.
After a core reset it holds none, and the buffer gives 16 credits, one pulse of ``ingress<p>_credit`` a cycle, in the cycles given under Resets.
Afterwards the buffer returns one credit for every cell taken, admitted or dropped.
The credit of a cell of arrival slot s comes in cycle 4s + 19, 16 to 19 cycles after its first beat entered the port register.
A sender that starts a cell without a credit breaks the contract, and the buffer's behaviour is then undefined.
During a core reset the buffer takes no beat and gives no credit.
A cell that has started when ``core_rst_n`` falls is sent whole.

Egress cell bus
---------------

A cell leaves as four beats on consecutive cycles with ``egress<p>_valid`` high and ``egress<p>_first`` on the first beat.
The buffer starts a cell only while it holds a credit, and uses one credit a cell.
After a core reset it holds none, and the neighbour gives 8 credits, one pulse of ``egress<p>_credit`` each, and never has more than 8 outstanding.
A credit pulse in cycle c lets the buffer start a cell whose first beat is in the egress port register in cycle c + 3 or later.
Line rate on this bus is the cell rate of the buffer, one cell a slot (144 Gb/s), which an output sends for as long as its queue is not empty.
The neighbour must sustain it: it returns the credit of each cell within 6 slots of the cell's first beat, in time for the cell 8 slots later, so that its 8 credits carry one cell a slot.
A later credit is a credit gap, which the holding buffer absorbs up to two cells.
A neighbour that drains only at the 100G port rate (one cell in about 5.8 cycles) breaks the contract under a congested output, and the buffer then drops about 31% of that output's cells at the egress and counts them.
A cell whose departure slot comes while no credit is held waits in a holding buffer of two cells.
A cell that finds the holding buffer full, with no cell leaving it at that slot boundary, is dropped and counted in the output's egress drop register.
Cells of one output leave in the order of their departure slots, which is the order of their arrival slots and, within one arrival slot, of their ingress ports.

In the B revision port 7's egress bus and credit pass one register each in the top (mitre-sbuf specification, B revision).
Every egress beat at port 7 then comes one cycle later than at the other ports, so a first beat is in phase 3 and the latencies under Admission and drops are one cycle longer there.
A credit pulse in cycle c lets the buffer start a cell whose first beat is at port 7 in cycle c + 5 or later.
The neighbour returns the credit of each cell within 22 cycles of the cell's first beat, 6 slots less the two registers, so that its 8 credits still carry one cell a slot.

Register access
---------------

An access is accepted at a ``ring_clk`` edge at which ``ring_in_valid`` and ``ring_out_ready`` are both high.
An access that no reset meets is answered within 8 ``ring_clk`` cycles of its acceptance, and ``ring_out_ready`` rises again within 4 ``ring_clk`` cycles after ``ring_out_valid``.

Admission and drops
-------------------

Cells of one arrival slot are stamped in ingress port order.
A cell is dropped at admission, and counted by cause, when its output already holds 1,024 cells (cap drop, counted per output), or when fewer than 22 banks report free addresses (bank drop, counted per ingress port).
The cap check of a cell of arrival slot s counts as held every cell admitted before it for the same output whose departure slot is after s + 1.
A bank reports free addresses to the cells of arrival slot s when at least 4 of its addresses are free after the addresses taken by the cells admitted in arrival slots up to s - 4 and on ports 0 to 3 in slot s - 3, and after the reads of departure slots up to s.
When the cells of one arrival slot fail the bank check, every one of them is counted as a bank drop, also a cell whose output is full.
A cell is held from admission until the read request of its departure slot.
An admitted cell always leaves, unless its output's holding buffer is full.
Its first beat leaves in cycle 4(D + 1) + 2 or later, where D is its departure slot, and no earlier than 38 cycles after it entered the ingress port register in phase 0 of the arrival slot (37, 36 and 35 cycles for phases 1, 2 and 3).

Resets
------

Both reset inputs are synchronized, and each must be held low for at least eight cycles of its clock.

The fourth ``core_clk`` edge after ``core_rst_n`` falls loads the partitions' reset registers, so the registers they reset are cleared at the fifth edge, and an egress beat may still leave in the cycle after the fourth edge.
The fourth edge after ``core_rst_n`` rises releases the logic, and cycle 0 begins at that edge.
From cycle 0 the ingress ports take beats and egress credits are counted, also at port 7 of the B revision, and a beat or credit pulse before cycle 0 is lost.
The ingress credits come in cycles 1 to 16.

The third ``ring_clk`` edge after ``ring_rst_n`` falls puts the front end in reset, so ``ring_out_ready`` is low from that edge and ``ring_out_valid`` from the next one.
The third edge after ``ring_rst_n`` rises releases it.
A ring access accepted before a ring reset takes effect is performed, but dropped without ``ring_out_valid``.
At power-up both reset inputs must be low, and ``ring_rst_n`` must fall no later than ``core_rst_n`` rises; the two may then be released in either order.
When ``ring_rst_n`` is low during a core reset, no ring access is performed until ``ring_rst_n`` has risen, and an access accepted before the resets is performed at most once and not answered.

``ring_out_ready`` falls within four ``ring_clk`` cycles after ``core_rst_n`` falls.
An access accepted before then is answered once.
An access whose request the ring master still sees when the core reset ends is sent again after it.
This is an access still on its way round the ring, and also one that was answered just before the reset, whose request had not yet fallen at the ring master.
The front end answers each access once and takes no new access until the ring master's busy flag and acknowledge have both fallen.
A write can therefore be performed before the reset, cleared by it, and performed again, and whether a written scratch register holds the value after the reset depends on that.
Reads have no side effects.
A ring reset alone leaves cell traffic running, and a core reset alone leaves the ring front end running.

Resources where requests meet
-----------------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two picks of one pair on one bank
     - cannot happen: the two ports of a pair take different banks, and with 22 free banks at least two remain for every pair
   * - a read and a write on one bank in one slot
     - both are done; the write and the read use the bank's two macros in different phases
   * - two appends on one descriptor queue in one cycle
     - both are kept, the even port's first
   * - a booking racing a query on the same slot
     - the top's in-flight compare excludes the booked bank
   * - a cell for an output that holds 1,024 cells
     - dropped and counted as a cap drop of that output
   * - the cells of an arrival slot while fewer than 22 banks have free addresses
     - every one is dropped and counted as a bank drop of its ingress port
   * - an egress cell without a credit
     - held in the holding buffer; dropped and counted when the buffer is full
   * - a ring access during a core reset
     - accepted only if offered before ``ring_out_ready`` falls; answered once, and sent again after the reset if the ring master still sees its request then
   * - a ring access during a ring reset
     - not accepted (``ring_out_ready`` low); a started core access completes
   * - the first ring access after a ring reset
     - accepted once ``ring_out_ready`` rises, and performed

Registers
---------

Registers are 32 bits wide and reached over the register ring.
Node 0 to 7 is partition 0 to 7 and node 8 the top.
A read of an unused address returns 0, and a write to a read-only register is ignored.
Counters count up from 0 after a core reset and wrap at 2^32.

Partition registers (node p):

.. list-table::
   :header-rows: 1

   * - register
     - access
     - meaning
   * - 0x000
     - RO
     - identity, 0x5B0F0000 + p
   * - 0x001
     - RO
     - cells received on the ingress (first beats)
   * - 0x002
     - RO
     - cells sent on the egress
   * - 0x003
     - RO
     - egress holding-buffer drops
   * - 0x004
     - RO
     - free addresses of local bank b in bits 8b + 7 to 8b, for each of the BANKS banks (other bits read 0)
   * - 0x005
     - RO
     - descriptors appended whose read request has not yet been sent
   * - 0x006
     - RO
     - egress credits held
   * - 0x007
     - RW
     - scratch, 0 after a core reset

Top registers (node 8):

.. list-table::
   :header-rows: 1

   * - register
     - access
     - meaning
   * - 0x000
     - RO
     - identity, 0x5B0F0100
   * - 0x010 + o
     - RO
     - cap drops of output o
   * - 0x020 + p
     - RO
     - bank drops of ingress port p
   * - 0x030 + o
     - RO
     - cells held for output o
   * - 0x040
     - RO
     - banks reporting free addresses
   * - 0x041
     - RW
     - scratch, 0 after a core reset
   * - 0x042
     - RO
     - placement failures (no free bank for an admitted cell); 0 in correct operation
