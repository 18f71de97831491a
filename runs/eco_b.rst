B revision ECO
==============

The B revision moves port 7's egress bus and credit input from the south edge to the east edge below the keep-out and puts one ``core_clk`` register on each, between ``u_slice7`` and the die edge (mitre-sbuf specification, B revision).
The RTL and bench changes are patches in ``eco/``, which ``make eco_sources`` applies to a copy.
The layout change is a script on the base revision's final database, the layout of 7d20e2c, so the base revision's scripts stay as they are.

Patches
-------

``eco/rtl.patch`` adds the two register stages to ``sbuf_top``.
Valid, first and credit are cleared by the top's core reset, the data register has no reset.
``eco/bench.patch`` gives the bench port 7's new timing: first beat in phase 3 and one cycle later, a credit 10 cycles ahead of the start it allows, and a neighbour that returns each credit within 22 cycles.
It adds an exact-edge credit case to the directed run, a credit in the last cycle of a core reset and in the first cycle after it to the core reset run, and lone cells to output 7 at the end of the two runs at the admission bound.

.. list-table::
   :header-rows: 1

   * - bench
     - RTL
     - result
   * - patched
     - patched
     - 12 of 12 runs pass, 4.000 cycles per cell in the workload
   * - patched
     - base
     - 0 of 12 runs pass (cells of output 7 start in phase 2)
   * - base
     - patched
     - 2 of 12 runs pass (the two that send nothing to output 7)

The bench was also run against a copy with the credit register left out of the reset, which fails the core reset run (node 7's credit count reads 1 after a credit in the last reset cycle), and against copies with longer credit paths, of which 11 cycles fails the directed and workload runs and 10 passes.

Layout
------

``eco/edit.tcl`` (``make eco_edit``) reads the base revision's final database, removes the fill, and locks every cell, so that legalization moves only what the edit adds or moves.

- The 131 registers are scan flip-flops in a block of eight columns in the reserve, next to the drivers of the two clock leaves that already clock the 32 spare flops there (a BUFx12 and a BUFx8). No clock buffer is added, moved or resized.
- Each of the 130 partition outputs drives a new BUFx4 in the south band beside its pin, which drives the 140 um up to its register. The register's inverted output drives an inverter, and that drives the port buffer, which moves to the port.
- The credit port's buffer moves to the port and drives an AND gate with the reset and the register. The four hold buffers that stood between the old port and the partition pin are gone, since the register now ends that path, and an INVx4 drives the 140 um down to the partition pin.
- The reset comes from the top's core reset tree, 534 um away at the spine's centre, through three new repeaters.
- Four new buffers take the scan enable from the net of the nearest top register to the new registers.
- The registers join chain 34 between ``u_placer.column_pick_port[22]`` and ``u_placer.column_pick_port[20]``, the link nearest the reserve, the credit register first. Each register with its output inverter keeps the polarity, so the chain still passes its pattern unchanged, 131 shifts later.
- The 131 ports go onto M4 on the east edge, 0.48 um apart from y 139.5 to 201.9 um, below the keep-out that starts at 208.0 um, in the order of their partition pins.

Legalization moved no new cell more than 0.2 um.
``eco/route.tcl`` (``make eco_route``) routes the 669 nets that lost their wires and repairs hold on extracted wires with the base ECO stage's 18 ps of hold uncertainty.
The base revision's finishing stage and GDS merge then give the final database, netlist, SPEF and GDS (``make eco_finish eco_gds``).

.. list-table::
   :header-rows: 1

   * - figure
     - base revision (7d20e2c)
     - B revision
   * - setup, router's extraction
     - +5.5 ps
     - +5.6 ps
   * - hold, router's extraction
     - +17.7 ps
     - +18.1 ps
   * - routing violations, wiring faults
     - 0, 0
     - 0, 0
   * - setup on port 7's new register paths
     - -
     - +421 ps (worst, from ``u_slice7`` to ``egress7_data[119]``)

Cells against the base revision's final DEF, fill and taps left out, counted from the two DEFs:

.. list-table::
   :header-rows: 1

   * - change
     - cells
   * - added
     - 424: 131 scan flip-flops, 131 inverters, 3 AND gates, 137 BUFx4 (130 partition output drivers, 4 scan enable, 3 reset repeaters), 22 hold buffers
   * - removed
     - 4 hold buffers on the old credit path
   * - moved
     - 131 port buffers
   * - resized by the routed repair
     - 18, none of them in the clock tree
   * - added or moved, against the specification's 4%
     - 555 of 79,181, 0.70%

The partition is unchanged, so its share is 0% and the eight instances stay one master.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equivalence of the final netlist with the patched RTL (``make eco_equiv``), partitions as black boxes, scan enable and test mode low
     - equivalent
   * - the same with the base revision's final netlist (``make eco_equiv_fault``)
     - not equivalent, first at ``egress7_data[102]``, as it must be
   * - scan inputs reach only scan inputs (``make eco_checks``)
     - pass
   * - shift of all 36 chains on the final netlist, chain 34 with the new registers
     - pass
   * - flat timing across both levels at SS and FF in both modes
     - met in both modes: functional SS setup +2.4 ps and hold +20.0 ps, FF setup +202.3 ps and hold +7.6 ps; shift SS setup +559.6 ps and hold +20.0 ps, FF setup +736.7 ps and hold +7.6 ps (the shift mode on the rebuild of 5eb7621)

The base revision's top later gained M7 bands over its partitions in a grid stage before finishing (5eb7621, ``top_route.rst``).
The B revision was built again from that final database with its scripts unchanged: the edit, routing and finishing gave the same router's slack (+5.58 ps setup, +18.08 ps hold), no wiring fault or routing marker, and a DEF whose M7 straps give exactly the feed points of ``signoff/sbuf_top.sources.toml`` (``make ir_sources``).
``make eco_checks`` on that build passed the scan inputs' reach, the shift of all 36 chains and flat timing in both modes at SS and FF, with the figures of the table above.

At that build the B revision's sign-off checks had not been run.

The base revision's top was laid out again with the fill unit and the ring master's hold (``top_route.rst``), and the B revision was built again on its final database of d76fee1.
Its routing stage first repaired hold with the 10 ps extra margin on every path, as the base revision's ECO stage then did, and added 577 hold buffers, most of them on the cell bus inputs into the partitions, where the base revision's ECO stage now keeps 2 ps beyond the uncertainty so that their flat setup is met.
The routing stage now does the same (0a4cd16), and the B revision adds 407 cells (131 scan flip-flops, 130 inverters, 137 BUFx4 and the rest hold buffers and gates), removes 142, moves 134 and resizes 2: 542 of the base revision's 80,419 cells (0.67%), none of them in the clock tree, counted from the two DEFs.
The router's extraction gives +5.84 ps setup and +10.26 ps hold, with no routing violation.
``make eco_checks`` on that build passed the scan inputs' reach, the shift of all 36 chains, the floorplan check of the B revision (port 7's 131 pins on the east edge below the keep-out), the four-state reset check on its routed netlist and flat timing in both modes at SS and FF (functional SS setup +8.3 ps, FF hold +7.6 ps; shift FF setup +732.7 ps), and ``make eco_equiv`` proved it equal to the patched RTL.

The sign-off's timing run on the B revision built at 543b75a failed its parasitics check on 390 nets, the data, output and clock leaf nets of the 128 bus registers that the edit stage adds (``runs/signoff/sbuf_top_b_05d34e5_timing.txt``).
The edit stage had named them ``egress7_data[N]$_DFF_P_``, while synthesis's registers stand in the database as ``wbus_far\[N\]$_DFF_P_``, and the timing sessions found no instance for the extracted pins of the new ones.
The edit stage now escapes the brackets (5bff7c5).
Built again, the B revision routes clean with the same slacks, changes 542 cells by a count of the two DEFs (407 added, 133 moved and 2 resized, with 142 removed), and passes its equivalence with the patched RTL and ``make eco_checks``: flat timing in both modes at SS and FF, the scan ports, the shift of all 36 chains, the floorplan check and the four-state reset check in three runs.

Sign-off checks on the build of a22e164
---------------------------------------

The base revision's finishing stage now adds rows under the partitions, which the B revision's edit removes before it legalizes, so the B revision rebuilt on it gives the DEF of 5bff7c5 but for those rows.
Its sign-off checks were run in groups, since the routing and DRC checks cannot end on this machine at this size (``signoff/pending``).

.. list-table::
   :header-rows: 1

   * - checks
     - result
     - record
   * - frozen, placement, goals
     - frozen passes (no change to the clock tree, outline or pins beyond port 7's), placement passes (check_placement clean, taps within 12.42 um), the ECO goal gives 0.67% of at most 4%; the throughput goal has no bench figure in this group
     - ``signoff/sbuf_top_b_a22e164_layout.txt``
   * - power, IR
     - 1,118 mW at TT on the workload, 1.52% on VDD and 1.43% on VSS at the chip grid's feed points, at most 2%
     - ``signoff/sbuf_top_b_a22e164_ir.txt``
   * - lock, design, bench, coverage, mutants, gatesim, levels (bench of f52dc9a)
     - pass; mutants 27 of 30 and 19 of 20
     - ``signoff/sbuf_top_b_f52dc9a_function.txt``
   * - LVS, macros, grid
     - LVS passes (no open among 93,082 nets, no short, every port labelled), macros and grid pass
     - ``signoff/sbuf_top_b_a22e164_layout.txt``

The size, structure, equivalence, RTL, crossings and nine timing checks passed on the build of 5bff7c5, whose DEF differs only in the rows.
``make drc_windows_eco`` runs the flow's deck on 12 windows of 10 um where the ECO placed the most cells, and passes with only allowed rules inside them.
