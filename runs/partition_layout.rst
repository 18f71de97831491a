Partition layout
================

First placement at four banks
-----------------------------

The first flow took ``sbuf_slice`` at four banks from synthesis to detailed placement (commit 2928353).
It placed 33,928 cells in a 280.0 x 140.4 um outline at 50% utilization, with +8.2 ps of setup slack at SS and no SLVT cells.
The worst path ran from a ``spine_lane`` output register through an inverter to the port buffer, 101.8 of the 110 ps that the spine budget leaves inside the partition.
The stitched netlist after global placement proved equivalent to the RTL.

Three banks to GDS
------------------

At three banks the outline became 280.0 x 127.44 um, sized for 46% utilization from the placed cell area (5,012 um2), 10,768 um2 of macros and 157 um2 of taps.
The width stays at 280 um because the spine edge holds 2,675 pins on M3 and M5 outside its east 45 um.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow or DRC
     - utilization
     - cells
   * - placement
     - +8.0
     - 0
     - ideal clock
     - -
     - 45.8%
     - 30,909
   * - clock tree
     - +0.8
     - 0
     - +7.8
     - -
     - 46.3%
     - 32,955
   * - global route
     - -6.8
     - -1,825
     - +0.5
     - no overflow
     - 46.5%
     - 33,966
   * - detailed route
     - +1.1
     - 0
     - +5.6
     - 0 markers
     - 46.6%
     - 34,196
   * - sign-off
     - +1.2
     - 0
     - +4.0 (SS), +5.7 (FF)
     - 0 violations
     - 46.6%
     - 34,196

Three findings decided the result.

- On the leaf nets the SRAMs were clocked 80 to 100 ps late, which left -50 ps of hold at their inputs. Hung one level higher without a buffer of their own, they needed 7,304 hold buffers. Each SRAM now has its own clock buffer beside its clock pins, fed from the net above its nearest leaf, and only 5 hold buffers stand at SRAM inputs. Of the 2,710 hold buffers left, about 650 are on scan shift paths and 660 on spine and ingress inputs with minimum budgets of 0 to 30 ps.
- The spine outputs' 110 ps inside the partition also carry the 5% derate of the clock tree. With LVT or RVT tree buffers (230 to 300 ps of latency) they missed by 18 to 30 ps at global route. An SLVT tree, SLVT allowed in repair from the tree on, and the constraints read again after each new set of parasitics closed them. SLVT is 16.6% of the cells.
- The first sign-off try missed setup by 2.3 ps on four endpoints, and setup repair at global route had removed the buffer of port ``spine_wbus_in[320]``. A 5 ps setup margin in repair and keeping the port buffers cleared both.

The sign-off run on this layout (excerpt in ``signoff/sbuf_slice_a84e512.txt``) passed every timing and layout check: IR drop 0.77% against the partition's 1%, clock skew 26 ps, port skew 10 ps, clock slew 29 ps at typical, 132 mW of which 113 mW are the SRAMs.
Line and branch coverage were 100%.
Its DRC sampled 73 of 364 windows, and its LVS traces metal only, since ASAP7 has no device deck.
SRAM timing rests on typical-only views, so those figures are estimates.

It failed on three items.
Mutants and gatesim stopped on an assertion of the top's RTL, for the reasons given in ``signoff/pending``.
The unread ``test_mode`` input is now listed with its reason.
