Top placement
=============

The top was placed with the partition's views from its placed database, at SS with ideal clocks, 5% derates and 25 ps of uncertainty (commit a3dc22e and the run before it).
The die is 1,170.0 x 415.0 um, with a spine of 140 um, channels of 10 um and margins of 10 um.
The partitions' 23,520 pins all land on the top's tracks in both orientations.

.. list-table::
   :header-rows: 1

   * - run
     - read lane hop (ps)
     - write bus hop (ps)
     - read request hop (ps)
     - ring hop (ps)
     - worst slack (ps)
     - overflow after a trial global route
   * - flat read merge, scan ports at 888 ps
     - -381
     - -412
     - -292
     - -396
     - -1,117 (top scan output)
     - 39,498 edges, 14.6% of the die above 100%
   * - flat read merge, scan ports at the shift period
     - -103
     - -65
     - -73
     - -115
     - -368
     - 27,065 edges
   * - chained read merge, scan ports at the shift period
     - -83
     - -49
     - -10
     - -126
     - -164 (top register read)
     - none, about 6% of the die above 100%

The flat OR of the read lanes brings every partition's 1,024 lane bits to every other partition, and global routing could not place them.
A chain of OR stages along the spine (``sbuf_lane_merge``, one ``sbuf_lane_or`` a stage, kept whole in synthesis) carries each lane only from column to column, which removed the overflow.

The layout times one mode with the scan enable free, and at first it timed the test ports at 888 ps with 400 ps outside.
``scan_en`` from the west edge to ``u_slice7`` missed by 803 ps, and repair gave up early on every other path after it.
The test ports now get the eleven core cycles of the 10 ns shift clock in that mode alone, since they are static in functional mode.

What is still open:

- Every spine hop misses by 10 to 126 ps at placement, and the placement noise is about 60 ps from run to run. A trial global route on a stand-in was about 700 ps worse. This is the case of the design review's DR8, whose fallback is one register on the read lanes and one on the write buses.
- The single-cycle path from the ring master at the west end through the top's registers to the stamper's counters at the centre misses by 160 to 680 ps.
- The register ring's order 0 to 7 makes two hops of about 1 mm (u_slice3 to u_slice4, and u_slice7 back to the ring master).
- The IR estimate of the top's grid (M7 straps at 10.8 um, feed points on a 21.6 um chip grid) gave 0.63% on VDD and 0.44% on VSS against the top's 2%, with the partitions' power estimated. At a 43.2 um feed pitch it was 1.3 to 1.4%.

Spine registers (DR8 fallbacks)
-------------------------------

The RTL then took both fallbacks of the design review's DR8 (commit 5d4d9b3): one top register on every read lane after the OR of each half of the spine, one on every write bus with a copy for each half, one copy of the broadcast out registers per column, two pipeline stages on the top's own register reads, and the ring along the north row and back along the south row.
The top gained 4,544 registers, 27,523 cells in all after synthesis.

Placed at commit ae7bb81 (``make top``, SS, ideal clocks, the partition's views from its routed database):

.. list-table::
   :header-rows: 1

   * - hop
     - slack (ps)
   * - partition to read-lane register
     - +64.9
   * - read-lane register to partition
     - +100.6
   * - partition to write-bus register
     - +258.5
   * - write-bus register to partition
     - +43.2
   * - read request
     - +56.0
   * - register ring
     - +201.8

The worst slack is -39.3 ps (TNS -418 ps), inside the stamper, within the 44 ps allowed at placement.
Worst hold with ideal clocks is +37.6 ps.
The top holds 69,578 cells (72.0% LVT, 28.0% RVT, no SLVT) with 8,216 um2 of cell area.
The IR estimate is unchanged at 0.63% (VDD) and 0.44% (VSS).

The partition was laid out again for its earlier staging read and later egress, and its sign-off timing checks (slack and electrical) passed on that layout.
