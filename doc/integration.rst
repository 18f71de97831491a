Integration notes
=================

These notes are for the chip team that places ``sbuf_top`` 32 times on the die.
The ports, protocols and registers are in the interface note (mitre-sbuf interface).

Block and pins
--------------

``sbuf_top`` is 1,170.0 x 456.0 um and is routed on M1 to M7.
Ports 0 to 3 lie on the north edge and ports 4 to 7 on the south edge, each straight out from the pins of its partition, with the egress pins at the east end of the partition's span.
The ring, clocks, resets and test ports lie on the west edge.
A 40 x 40 um keep-out at the middle of the east edge is left for the chip's process and thermal monitor, and the block has no shape there on any layer.

Clocks and resets
-----------------

``core_clk`` (888 ps) enters on the west edge and feeds every register of the block, its partitions and the SRAMs.
``ring_clk`` (5 ns) is asynchronous to it and clocks only the ring master's front end.
Both resets are asynchronous, active low, and must be held low for at least eight cycles of their own clock.
A ring reset alone leaves cell traffic running, and a core reset alone leaves the ring front end running.
After a core reset both neighbours must treat their credits as void.

Budgets
-------

The cell bus ports (``ingress*``, ``egress*``) are closed to 444 ps of outside delay on either side, counted from the mean clock arrival at the block's port registers.
This is the B revision's budget, which covers the base revision's 356 ps.
The ring ports are closed to 2.0 ns against ``ring_clk``.
The test ports are static in functional mode and timed at the 10 ns shift clock.

Power
-----

The block's supply pins are its M7 straps, 0.544 um wide at a pitch of 10.8 um.
The chip grid must feed them from above at a pitch of 21.6 um or finer.
At that pitch the block's own static drop was estimated at 0.63% on VDD and 0.44% on VSS, inside its 2% share of the 3% limit, with 1% left to each partition.

Test
----

The block has 36 scan chains: 4 through each partition (``scan_in[4p]`` to ``scan_in[4p+3]``), 3 through the top's ``core_clk`` registers (32 to 34), and 1 through its ``ring_clk`` registers (35).
Scan flip-flops have only an inverting output, so each chain is stitched to pass its pattern unchanged from ``scan_in`` to ``scan_out``.

B revision
----------

In the B revision port 7's egress bus and credit input move from the south edge to the east edge below the keep-out, and port 7 gains one register stage on each.
The east margin and the spine's east end below the keep-out are kept free for the new route and registers, and 32 spare scan flip-flops on ``core_clk`` and 54 spare gates already stand there.
The partition's pins do not move, so the eight instances stay one master.
