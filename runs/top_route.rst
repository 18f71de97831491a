Top clock tree and routing
==========================

The top was first taken from placement through its clock tree and global routing with the flow of e066294 (``make top_route``), at SS and FF with the partition's views from its routed database.
It met timing after the clock tree, missed it after global routing, and did not route in detail.
The sections up to "What was open" record those runs.
The last section, "Bit rows and a 181 um spine", records the runs that routed it.

Clock tree
----------

``core_clk`` enters on the west edge and runs through three repeaters and a buffer at the spine's centre to an H of two branch points, which feeds four column taps.
Tap p feeds ``u_slice<p>`` and ``u_slice<p+4>`` at their spine-edge clock pins, and the top's registers and the 32 spare flip-flops hang on the nearest tap.
The tree builder works below the taps only, and balances each tap's tree against the partitions' insertion delay from their views (213 ps at SS, 118 ps at FF).
The columns carry very different loads, from a few hundred to over 3,000 of the top's registers, and two of them came out about 100 ps later than the others, so the tree stage adds buffers ahead of the quicker taps until the four agree.
The column means then lie within 781 to 792 ps at SS, and the top's registers are clocked within about 15 ps of the partitions' registers at SS and about 20 ps later at FF.
The spare flip-flops sit on four leaves that drive 8 to 18 loads each.
``ring_clk`` has its own tree of 6 buffers with 10 to 14 ps of skew.

Two constraint faults showed once the tree existed:

- The scan enable missed the ring front end's flip-flops by 438 ps in the layout mode, because the one-cycle bound of the core-to-ring crossing overrode the test ports' eleven-cycle multicycle. The test ports now get the eleven cycles across that crossing too (-438.7 ps to +15.0 ps).
- ``-ignore_clock_latency`` leaves the reference pin's arrival in the path, so the reset inputs' one-cycle bound shrank with the tree and failed by 213 to 330 ps. Their input delays now count from the clock edge itself.

Routing
-------

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow or DRC
   * - committed flow
     - clock tree
     - +42.6
     - 0
     - +8.0
     - -
   * - committed flow
     - global route, after repair
     - -287.5
     - -401,714
     - +2.8
     - 5,524 tracks over the adjusted capacity
   * - trial, routing reserve 0.25
     - global route, after repair
     - -691.7
     - -
     - -
     - 29,260 tracks on 26,671 edges
   * - trial, 180 um spine
     - global route
     - -420.8
     - -398k
     - -
     - hard M3 overflow at the north partitions' pin edge
   * - trial, bands along the spine edges, margins closed
     - detailed route
     - -
     - -
     - -
     - 2,278,051 after the first pass
   * - trial, density 0.15, no repair at global route
     - detailed route
     - -19.9 (on shorted wires)
     - -
     - -
     - 424,451, the router gave up
   * - trial, density 0.08
     - detailed route
     - -
     - -
     - -
     - 605,247

Global routing first crowded the bands within about 25 um of the partitions' spine edges, where the placer had put the cells, while the middle of the spine was nearly empty, and the failing hops ran at 900 to 1,900 ps/mm against a best of about 333 ps/mm.
Placement bands along both edges moved the cells off them, and the north and south margins are closed during global placement so that the cells do not leave the spine.
The router's layer rules for the spine are costs at global routing, not bounds: 47% of the lanes' wire and 23% of the buses' wire left their layers, some of it on M2.
Repairing slew on global-route estimates added about 54,000 buffers and left setup at -268 ps against -89 ps without it, so the global-route stage no longer repairs slew.
Setup repair at global route is still unstable: in the committed flow it went from -231 ps to -288 ps, and its hold fixes broke 1,892 endpoints that had met.

The trial detailed routes all fail on more nets than tracks around the lane-merge registers and their OR gates, near (877 to 914, 187), (728 to 740, 223) and (789 to 799, 180) um.
At every cross-section of the spine about 1,024 write-bus bits, 1,024 lane bits and 300 control bits run east and west, and only M2, M4 and M6 run that way below the locked top layer M7.
The 140 um spine leaves too few of those tracks once the partitions' 2,675 pins on each spine edge have escaped.
A 180 um spine brought the use of M4 and M6 from 44% and 51% to 36% and 38%, and failed on pin access at the north partitions' spine edge instead, which we take to be the partitions' edge lying off the global-route grid.

Taller spine trials
-------------------

We then tried taller spines on copies of the flow, with the same netlist and partition views, the partitions' spine edges set just below a line of the global router's 0.57 um grid, and the spine's write-bus registers kept in a middle band.
The earlier 180 um spine had failed because its north edge lay 0.02 um above such a line, so its pins fell in grid cells that were almost all partition.

.. list-table::
   :header-rows: 1

   * - trial
     - spine (um)
     - die height (um)
     - stage
     - overflow, first and after repair
     - WNS and TNS after repair (ps)
     - detailed route violations
   * - committed flow
     - 140.11
     - 415.0
     - global route
     - 14,372 and 5,524
     - -287.5 and -401,714
     - 424,451 (trial)
   * - spine only
     - 181.15
     - 456.03
     - global route
     - 6,654 and 5,254
     - -37.5 and -75.6
     - -
   * - spine only
     - 201.67
     - 476.55
     - global route
     - 27,784 and 9,348
     - -26.9 and -80.8
     - -
   * - write-bus registers in a 48 um middle band, layer adjustments given to the placer
     - 181.15
     - 456.03
     - detailed route, start gate passed by hand
     - 5,954 and 3,370
     - -35.2 and -35.8
     - 7.42 million after the first pass, 887,339 at the end

Hold after repair was +7.9 to +8.3 ps in every trial, and the overflow before repair ranged from 3,561 to 14,203 tracks between placements of the same 181 um floorplan.
A taller spine brings global routing close to timing, but not detailed routing.
About 15,000 OR gates, lane registers and repeaters of the lane merge crowd two strips just inside the placement bands at any spine height, and every one of their nets climbs to M5 and M6: 97% of the 514,000 shorts on M6 lie in those strips.
Global routing cannot see this, because it reports M6 at 28% use with only 483 tracks over.
Allowing the buses on M3 to M6 or the lanes on M4 to M6 made the overflow five times worse.
A sample of 200,000 of those shorts put 99.6% of their net ends on the lanes' long trunks (nets whose cells span 60 um or more), and 1.4% on nets under 20 um, so it is the lanes' wires, not the OR gates' local wiring.
In the global-route guides the strip rows carry M6 wire on 56 to 67% of their tracks, against 3 to 5% in the middle of the spine.

Spreading the lane merge's cells did not help, on the 181 um floorplan at global route:

.. list-table::
   :header-rows: 1

   * - trial
     - overflow, first and after repair
     - WNS and TNS after repair (ps)
   * - none (the write-bus band trial above)
     - 5,954 and 3,370
     - -35.2 and -35.8
   * - lane-merge cells padded by 8 sites a side
     - 4,619 and 2,707
     - -89.4 and -11,972
   * - padded by 16 sites
     - 13,469 and 9,779
     - -374.8 and -481,771
   * - lane merge in an 80 um middle band with the write-bus registers
     - 20,889 and 11,524
     - -162.6 and -22,690
   * - M5 and M6 capacity halved in the two strips, global route only
     - 266,704 and 205,410 (against the reduced capacity)
     - +3.2 and 0

The wires follow the cells, grow longer, and crowd the write-bus repeaters, while the fullest rows stay at 55 to 68%.
Halving M5 and M6 in the strips brought them to 35 to 45% with setup met after repair, but the demand cannot leave the strips, so global routing reports a large overflow; a detailed route of that trial is the next run to make.

What was open then:

- The floorplan of the specification (1,170 x 415 um, a 140 um spine) does not route. The choices are a taller spine with the partitions aligned to the routing grid, fewer wires along the spine, or spreading the lane-merge logic, each of which changes the specification's floorplan or the RTL.
- The power grid's straps stand 9 nm past the die at the top and bottom edges (1,981 shapes).
- The GDS merge was tried on a placed DEF only (eight partition instances, the SRAMs as black boxes), and extraction in the finishing stage has not run on a clean route.
- Flat timing on the global-routed top with estimated wires (``make flat_timing`` run against that database, four sessions of about 11 minutes and 6.4 GB each) puts the partitions' registers 58 to 71 ps before the top's at SS, against the 15 ps that the tree stage reports from the partitions' views, and the hops into the partitions miss setup by up to 207 ps. Hops into the top miss hold by up to 52 ps at FF.
- In the functional mode the flat timing also times the scan-in paths at the core period and misses them by up to 1,752 ps, and in shift mode the ring to core crossing misses hold by up to 1,058 ps. Both are constraint questions for the top's sign-off modes.

Bit rows and a 181 um spine
---------------------------

These runs started from a new build of both levels (the partition at the signed-off flow of 0a87f9e, unchanged since) and ran at 8 threads.

The placer had put the lane merge's gates and registers in two strips of the spine, and their trunks crowded M6 there.
We now give every bit of a read lane and of a write bus a y of its own across the spine, 0.18 um apart, and move every top cell on its path to that y after global placement, keeping its x.
The bits of the north partitions' own buses and lanes take the upper half, because a north pin's drop runs down to its y and the south copy of the same pin, on the same track, runs up.
A first run left the edge bands hard for the legalizer, which piled the cells of the outer bits at the bands' inner edges (8,806 cells between 160 and 165 um against about 2,000 in other 5 um bands), so the bands now turn soft once the bits are placed.

That run's global route missed by 330.7 ps before repair, and its worst paths showed two faults that the bit rows had exposed:

- A write-bus register stood midway but drove its inverter 54 to 318 um away, where the placer had left it, so the bit ran east to the inverter and back west. Registers now stand midway between the partition pins before and after them, and the bit's other cells move to the median x of what they connect to.
- The tap balancing added 40 buffers ahead of the taps: once the four columns' means lay within one buffer's delay of each other, each buffer made another column the latest. It now stops when a buffer would not narrow the spread.

The global routes also put the columns' clocks up to 70 ps apart (partition pins at 678.7 to 749.1 ps) where the placement estimates had them within 8 ps, so the tap and partition-pin balancing runs again after the first global route.

.. list-table::
   :header-rows: 1

   * - run
     - spine (um)
     - global route, first pass overflow
     - setup after global-route repair (ps)
     - detailed route
   * - committed flow before (e066294)
     - 140.11
     - 14,372 tracks
     - -287.5
     - 424,451 violations (trial)
   * - bit rows, edge bands soft
     - 140.11
     - 75 tracks
     - -256.4
     - -
   * - registers midway, gates at the median, tap pads stop
     - 140.11
     - 2,725 tracks over the adjusted capacity, all with free tracks
     - -59.7
     - 1,170,273 after the first pass, 437,502 when the router gave up (trial, start gate passed by hand)
   * - clock columns balanced again on global routes
     - 140.11
     - 2,515 tracks over the adjusted capacity
     - -37.4
     - -
   * - spine 181.15 um (fe044d5)
     - 181.15
     - 14,880 tracks over the adjusted capacity, all with free tracks
     - -1.9 (start gate passed)
     - 281,610 after the first pass, 16 to 28 from the sixth; 27 left

At 140 um the detailed router's violations lay over the whole height of the spine, on M4 (144,214), M6 (129,273) and the vias V3 and V5, with M4 at 47% and M6 at 59% of the global router's resources.
It reported 90,328 nets that met in far more places than its rounds could part.
Each bit is repeated every 30 to 60 um, and every repeater takes its net down to M1 and back, so the spine's east-west tracks carry many more wire ends and vias than its trunks alone.
A spine of 181.15 um (die 1,170.0 x 456.0 um) gives 29% more tracks, and M4 and M6 then stood at 37% and 49%.
An earlier trial at 180 um had failed on pin access at the north partitions' spine edge (above), and this one did not.

The 181.15 um run routed: 281,610 violations after the first pass, 50,217 after the fifth, then 16 to 28 in every later round.
The 27 that stayed were all between west-edge ports on M6 (scan inputs and outputs, ring data) and the M6 supply straps that end at the die's west edge, so those ports now lie on M4 alone.
After repair on extracted wires the router's timing gave +5.05 ps setup and +0.66 ps hold, and the finishing stage refused to extract a layout with 8 shorts (RCX-0577), so that run has no SPEF or GDS.

With the west-edge ports on M4, the same flow routed clean: 344,954 violations after the first pass, 91,375 after the fifth and none from the sixth on.
After the detailed route the extracted wires gave -4.43 ps setup and +6.30 ps hold, and the repair on them met setup in its first round.
Its further rounds then worked on slew and load limits alone: in 28 rounds of 2 to 4 minutes the pins at or over a limit fell from 4,139 to 1,576 while setup stayed at +7.4 ps, and the stage had not ended after an hour, so we stopped it.
The route stage now repairs timing alone, in at most three rounds, and leaves the limits to the sign-off's electrical report.
That run, made from the same global route with the route stage at 6 threads where make runs it at 8, ended with no violation, 0 wiring faults, +5.38 ps setup and +8.08 ps hold, and 4,657 pins at or over a limit.
The detailed router gave the same counts as at 8 threads in every pass that both runs made.

.. list-table::
   :header-rows: 1

   * - check on the routed top
     - result
   * - detailed routing
     - 0 violations, 0 wiring faults
   * - setup and hold on the router's extraction
     - +5.38 ps, +8.08 ps
   * - flat timing, func SS (``make flat_timing``)
     - setup +5.9 ps, hold +20.0 ps, 0 failing endpoints
   * - flat timing, func FF
     - setup +206.0 ps, hold +7.6 ps, 0 failing endpoints
   * - flat timing, shift SS and FF
     - setup +559.6 ps and +736.7 ps, hold +20.0 ps and +7.6 ps, 0 failing endpoints
   * - clock arrival at SS, flat
     - top registers 710.2 to 739.7 ps, partitions' registers 736.7 to 777.9 ps, 67.7 ps spread over all 57,488
   * - scan shift of all 36 chains on the routed netlist (``make scan_shift_top``)
     - pass, and its fault run fails as it must
   * - scan inputs reach only scan inputs (``make scan_ports``)
     - pass, and its fault run fails as it must

The worst spine hop in flat timing is the read lanes into the top at +40.7 ps, and the read request's single hop, which the review of the spine's change expected to miss (DR14), has +90.3 ps.

The top's first whole sign-off run on this layout (``runs/signoff/sbuf_top_1942ebf.txt``) passed lock, design, bench, coverage, size and mutants.
Structure, equivalence, RTL, gate-level simulation and antenna failed only on open-item rows under which nothing failed any more, and those rows are gone.
OpenROAD's check_placement stopped with an index fault (899 against 716) and gave no verdict, which stands as a tool fault; the layout tool's own check_placement in the finishing stage found nothing.
The run was then stopped by the machine's out-of-memory killer, with 26.8 GB in its own process while a landing-check run and flat timing ran beside it, during its timing sessions, which run one at a time at about 15 minutes each.
So the top has no sign-off verdict yet, and the next run must have the machine to itself.


The picture ``runs/pictures/sbuf_top_final.png`` is the routed top after the ECO stage of 7d20e2c, drawn by ``make top_routed_picture`` (``build/sbuf_top/final.png``) and scaled to 1,200 pixels wide (ImageMagick's ``convert -resize 1200x``).

Second sign-off run and the ECO stage
-------------------------------------

The second whole sign-off run on the layout of 1942ebf had the machine to itself (``runs/signoff/sbuf_top_1942ebf_run2.txt``).
It passed lock, design, bench, coverage, size, structure, equivalence, RTL, gate-level simulation, mutants and grid, and was stopped after 2 h 4 min by the machine's out-of-memory killer, with the sign-off's own process at 45.3 GB of the machine's 47 GB, while its timing sessions (one at a time, 25 to 32 minutes each, up to 19 GB) and its DRC windows ran.
So the top still has no sign-off verdict.
The checks it did finish found five faults, each now mended:

- Crossings: the functional mode times the scan inputs without setup, so the check took them as asynchronous and found 32 crossings from them into the partitions' scan inputs with no entry. They are now listed as static in that mode, with the reason that the scan enable is held low there, so no flop takes its SI pin, and that the scan inputs reach nothing else (``make scan_ports``). A shift-mode entry for the resets matched nothing, since the check does not search the shift mode, and is gone.
- LVS: the GDS held the four mirrored partitions one partition height too low. The GDS merge read the partition's abstract by a path relative to the DEF's folder, found none, and placed the MX copies as cells of no height. The path is now absolute, and the merge checks that each copy covers its outline inside the die; with the abstract taken away, that check fails as it must.
- Placement: OpenROAD's check_placement stops with an index out of range (899 against 716). The top has rows only in the spine and in the narrow bands above and below the partitions, 713 of the 1,689 row positions, and the same command on a copy of the layout with rows added in the gaps under the partitions ran to the end with no fault. The crash comes from row sets that leave out whole bands, so it stays open as a tool fault, and the layout tool's own check_placement in the finishing stage stands in.
- Electrical (from the timing reports of the sessions that ended): 35 pins at FF and 37 at SS were past their slew limit, by up to 1.97 ns. Synthesis leaves one tie-low and one tie-high cell for the whole top, and these two carry the partitions' port numbers (``spine_port``) and ``node_in_done`` to all eight partitions and to eight top registers across the die. The two others were a lane-merge bit whose register, inverter and OR gate stood 180 um apart each.
- Hold: at FF in the functional mode five paths from ingress ports into partition pins missed hold by 0.9 to 1.4 ps, where the router's extraction gave them +11.3 to +12.3 ps. The sign-off's extraction puts about 8% more capacitance on the clock trunks (28.2 against 26.0 fF on the first trunk buffer), so its FF clock latencies run about 15% longer, and the port's reference register and the partition's clock pin hang on different taps (reference at 577.8 ps against 505.3 ps, partition clock pin at 529.2 ps against 444.0 ps). Shift mode at SS met setup and hold.

Rerouting the whole top for these would take over an hour, so the route stage's database now goes through a scripted ECO stage (``flow/top/eco.tcl``, ``make top_eco``) before finishing.
Its first version (c887113):

- gave each load of the two tie nets its own tie cell beside it (33 cells);
- gave every other input past a limit a buffer midway from its driver (the two lane-merge pins);
- routed again only the cells that were new or that legalization moved, and their nets (37 nets), so that the router left every other wire as it was;
- then repaired hold into the partitions on extracted wires with 10 ps more hold uncertainty at the partitions' clock pins, in that session only (447 hold buffers);
- stops on any wiring fault or routing marker, and reports the limits before and after.

An earlier try called repair_design for the two lane-merge pins; on the routed top it buffered 4,533 nets against crosstalk, which no limit asks for, and it was stopped.

A partial sign-off run on the layout of c887113 (``--only slack,electrical,clocks,crossings,placement``, 4 cores, ``runs/signoff/sbuf_top_c887113_partial.txt``) then found:

- crossings pass, with the scan inputs listed as static in the functional mode, and clocks pass (after 2 h 32 min, with a constraint audit session of about 27 minutes for each mode at SS);
- placement: the same crash of OpenROAD's check_placement;
- at FF in the functional mode no pin past a limit and setup met, but one hold miss of -0.1 ps, on a scan path between two top registers clocked from different taps (launch at 576.5 ps, capture at 671.8 ps), which this tool's extraction had repaired to +8.1 ps; 32 endpoints lay under +5 ps, 17 of them in the partitions;
- at SS in the shift mode setup and hold met, and one lane-merge pin at 321.6 ps of slew against 320, where this tool read 316.4 ps;
- at TT in the functional mode setup and hold met.

So the difference between the two extractions is not limited to paths into the partitions, and a limit reached within a few percent is not safe.
The second version of the stage (7d20e2c) buffers every input over 90% of its slew limit (five more lane-merge pins; one driver's own pin over 288 ps is reported and left), and repairs hold with 10 ps more hold uncertainty on both clocks.

.. list-table::
   :header-rows: 1

   * - figure, router's extraction
     - route stage (1942ebf)
     - ECO stage (c887113)
     - ECO stage (7d20e2c)
   * - pins past a slew, load or fanout limit
     - 35
     - 0
     - 0
   * - pins over 288 ps of slew or past a limit
     - 41
     - -
     - 0
   * - setup, worst and total
     - +5.38 ps, 0
     - +5.42 ps, 0
     - +5.52 ps, 0
   * - hold, worst and total
     - +8.08 ps, 0
     - +8.07 ps, 0
     - +17.71 ps, 0
   * - hold buffers added by the stage
     - -
     - 447
     - 671
   * - routing violations, wiring faults
     - 0, 0
     - 0, 0
     - 0, 0

The partition's own GDS merge (``flow/gds.py``) still ends its failed checks with a message that KLayout drops with exit status 0; it is left as it is until the partition's next sign-off run, since a new partition GDS would need one.

Own checks on the layout of 7d20e2c:

.. list-table::
   :header-rows: 1

   * - check on the routed top after the ECO stage
     - result
   * - flat timing, func SS (``make flat_timing``)
     - setup +2.1 ps, hold +20.0 ps, 0 failing endpoints
   * - flat timing, func FF
     - setup +202.7 ps, hold +7.6 ps, 0 failing endpoints
   * - flat timing, shift SS and FF
     - setup +559.6 ps and +736.7 ps, hold +20.0 ps and +7.6 ps, 0 failing endpoints
   * - scan shift of all 36 chains on the routed netlist (``make scan_shift_top``)
     - pass
   * - scan inputs reach only scan inputs (``make scan_ports``)
     - pass
   * - SLVT share (``make vt_share``)
     - 19.4% of 79,173 cells

Flat setup at SS fell from +5.9 ps to +2.1 ps: the worst paths are now ingress ports into the partitions' beat registers, on which the ECO stage put hold buffers.
The fault runs of these checks were not run again on this layout.
The whole sign-off run on this layout is the next run, alone on the machine and with 4 cores; LVS, DRC, power, IR drop, routing and the levels check have not yet given a verdict on the top.

Third sign-off run: the DRC's markers outgrow the sign-off
----------------------------------------------------------

The whole sign-off run on the layout of 7d20e2c had the machine to itself for its first half hour and ran with 4 cores (``runs/signoff/sbuf_top_7d20e2c_run3.txt``).
It passed lock, design, bench, coverage, size, structure, equivalence, RTL, gate-level simulation, crossings and mutants, gave the known tool fault in placement, and finished the timing sessions at SS and TT in both modes.
After 2 h 8 min the machine's out-of-memory killer stopped it, with the sign-off's own process at 47.9 GB, while its DRC windows ran, so the run gave no verdict.

Its process held 25.7 GB through the timing sessions, which took up to 20 GB each on top of that.
Once the DRC windows began to report, it grew from 28 GB to 46.7 GB in seven minutes.
By then 186 of the 1,086 windows had reported 221,617 markers, about 1,200 a window.
These are the classes that the partition's DRC also reports and that its sign-off passed (42,800 markers in its 73 windows), V5.M6.AUX.2 first (128,879), then V4.M5.AUX.2, V2.M3.AUX.2, M4.S.5, M5.S.5, LIG.S.4-5 and a few others, with one class more: V6.M7.AUX.2 (11,136), on the top's M6 to M7 vias, which the partition does not have.
At that rate the whole top brings about 1.3 million markers, which the sign-off holds in memory.
So its DRC cannot judge this top on this machine, and the item stands as a tool fault.
Whether V6.M7.AUX.2 lies within a stock block's classes is not known yet.

The timing sessions that ended gave these worst slacks (``timing/MODE/CORNER/sta.tsv``; no verdict):

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup
     - hold
   * - func SS
     - +4.7 ps
     - +27.0 ps
   * - func TT
     - +132.7 ps
     - +17.2 ps
   * - shift SS
     - +569.9 ps
     - +27.0 ps
   * - shift TT
     - +682.8 ps
     - +17.2 ps

The FF sessions, where the partial run on c887113 missed hold by 0.09 ps, did not start.

Layout checks of the sign-off alone
-----------------------------------

A run of the layout checks alone on the same layout (``--only macros,placement,grid,routing,power,ir``, 4 cores, ``runs/signoff/sbuf_top_7d20e2c_layout.txt``) kept the sign-off's own process at about 21 GB, beside sessions of up to 19 GB.

- Macros, grid and power pass. Power counts each partition with the 132.4 mW of its own run, 1.12 W for the top in all.
- Placement gives the same tool fault as before.
- IR drop fails: 3.15% on VDD at ``u_slice3`` and 4.11% on VSS at ``u_slice1``, against the top's 2%. The check draws each partition's current at one point, the middle of its outline, and the drop there sets the figure: on VDD 2.88% at ``u_slice0`` and ``u_slice4``, 1.66% at ``u_slice2`` and ``u_slice6`` and 1.24% at ``u_slice1`` and ``u_slice5``, while no top cell drops more than 0.93% (``clock_centre``). The check fed each net over the top's supply pins (118 pin shapes on VDD, 113 on VSS), because the sign-off configuration gave no feed points. These pins are the M7 straps themselves, in lengths of 140 to 208 um, not only their ends at the north and south edges, as this record first read them; so the check held the whole M7 grid at the supply (see the feed-point run below). The plan and the flow's own estimate (``make top_ir``, 0.63% on the 140 um spine's placement) take the chip grid's feed points on the M7 straps at a 21.6 um pitch, which the configuration must list as ``power.sources``.
- Routing gave no verdict: its check reads the routed layout back in vertical strips of about 81 um and had reached the third strip (x 197 to 278 um) after 2 h 20 min, when the run was stopped so that this work could land. The strips it ended report OpenROAD DRC markers that the router's own check did not: 10, 7 and 35, of minimum width on M3 and M5 (12 to 13 nm pieces at y 269.92 and 290.93 um), end-of-line keep-out and spacing on M4 to M6, and corner spacing. Their cause is not known yet.

The IR drop is the next work on the top: the chip grid's feed points go into the sign-off configuration, and the check runs again; if the drop at the partitions still passes 2%, the M7 straps over them come next.


IR drop with the chip grid's feed points
----------------------------------------

``scripts/ir_sources.py`` reads the M7 stripes of VDD and VSS from the routed top's DEF and writes one feed point on each stripe at every multiple of 21.6 um in y, where the chip grid's M8 straps of that net cross it (2,407 points on VDD, 2,390 on VSS), into ``signoff/sbuf_top.sources.toml``, which the top's and the B revision's configurations include.
``make ir_sources`` holds that file to both final DEFs; its fault run, with one VDD stripe taken out of a copy of the grid, fails on the 22 points of that stripe.

The power and IR checks alone on the layout of 7d20e2c with these points (``--only power,ir``, 4 cores, ``runs/signoff/sbuf_top_7d20e2c_ir.txt``) passed power again (1.12 W, 132.4 mW a partition) and wrote a first VDD solution after 1 h 18 min; the check then began to solve VDD a second time, and the run was stopped after 1 h 36 min so that the timing checks could have the machine.
That solution gives a worse drop than the edge-fed one: 5.65% at ``u_slice3`` (3.15% before) and 3.35 to 5.44% at the other partitions, while no top cell drops more than 0.99%.

The check draws each partition's current, 189 mA, into the partition's M6 pin stripes (0.288 um wide, 24 a net) at the middle x of its outline, and from there it runs along the stripes to the nearest M7 straps of the net, up the V6 arrays and along M7 to the feed points.
In the edge-fed solution every stripe of ``u_slice1`` carried the same 7.2 mA and the M7 straps carried none: the top's supply pins in its DEF are not only the strap ends but the M7 straps themselves, in lengths of 140 to 208 um, so the check then held the whole M7 grid at the supply and measured only the partitions' side (M6 and V6).
With the feed points the M7 straps carry current too, and the figure counts the whole path.
With the kit's resistances that the check uses (M6 0.38 and M7 0.401 ohm a square, 8.2 ohm a V6 cut), the path of a loaded stripe of ``u_slice1``, whose middle lies 0.69 um from a VDD strap, reads about 1.5 ohm: 0.9 ohm of M6 (0.69 um of a 0.288 um stripe), 0.3 ohm of V6 (28 cuts) and 0.34 ohm of M7 to a feed point 0.46 um away; at up to 14.7 mA a stripe that gives most of the 28.9 mV seen there.
So the drop is local: the check's point current at each partition's middle and the thin M6 stripes between it and the nearest M7 strap set it, and at ``u_slice3``, 2.6 um from its nearest VDD strap, it is worst.
The candidates are M7 straps of both nets right over each partition's middle, more M7 straps near it, and wider pin stripes in the partition; the first two are what the next section does.

M7 bands over the partitions
----------------------------

The drop of the section above lies within a few microns of each partition's middle, so the fix is local too.
We first wrote the check's network as a small model (``scripts/ir_estimate.py``, ``make top_ir_estimate``): for one partition at a time, its 24 pin stripes of the net joined at the middle x, the M7 straps over it with a via array at every crossing of the same net, and the feed points held at the supply, with the check's resistances.
On the layout of 7d20e2c and the feed points of bcd281c it gives the check's VDD figures of all eight partitions within 0.04% of the supply (5.63% against 5.65% at ``u_slice3``); it also puts VSS, which the check had not solved, at 6.27%.

Trials in the model showed what the grid needs:

.. list-table::
   :header-rows: 1

   * - M7 over each partition's middle (both nets)
     - worst drop in the model
   * - the top's straps only, 0.544 um every 10.8 um a net (7d20e2c)
     - 6.27% (VSS)
   * - one strap a net, 0.544 um, 0.4 um from the middle
     - 3.0%
   * - straps 0.544 um every 5.4 um a net over the whole die
     - 4.0%
   * - straps 1.6 um wide every 10.8 um a net over the whole die
     - 4.1%
   * - a band of 0.416 um straps, 1.2 um a net, through the top's straps, 16 um wide
     - 1.83%
   * - a band of 0.544 um straps at the rules' closest spacing, centred, 16 um wide
     - 1.67%

Wider straps help little, because the check models a via array as one resistor at the strap's centre line, and the rules allow at most 0.64 um on M7.
What counts is how many straps of the net lie within a few microns of the middle, each with its own feed points every 21.6 um.
The technology LEF asks 0.072 um between M7 wires wider than 0.032 um, so 0.544 um straps can stand 1.232 um apart a net, interleaved.

The new grid stage (``flow/top/grid.tcl``, ``make top_grid``) edits the ECO stage's database before finishing.
Over the middle 16 um of each partition it adds 13 straps a net, 0.544 um wide and 1.232 um apart, with the nearest strap of each net 0.308 um from the middle, and a via array of the top's kind (4 x 7 cuts) on every pin stripe of the net under each.
The top's own straps in that width, which are also its supply pins, are cut back to 0.5 um short of each partition's outline, with their V6 arrays.
No signal wire runs on M7 over the partitions (17 M7 wires of the top lie over the partitions' rows at all, at the die's edges, none in a band), so no net is routed again; the router's check reads no marker after the edit, the power grid check finds every shape of both nets connected, and the router's extraction gives the same slack as before (+5.52 ps setup, +17.71 ps hold).
In all, 28 straps and 26 pins were cut back, 672 V6 arrays removed, and 208 straps with 4,992 V6 arrays added.
The feed points were written again from the new DEF: 2,959 on VDD and 2,918 on VSS.
The model then read 1.65% at worst (VDD, top row) and 1.61% on VSS.

The bands touch M6 to M7 alone, so an own check of those layers stands beside the sampled DRC windows: ``make drc_windows_grid`` cuts twelve windows of M6, V6, M7, V7 and M8 over the bands' ends, where the straps are cut back, and over their middles, in the first and last column, and passes with only V6.M7.AUX.2 inside them (4,736 markers, the rule that the top's via arrays already show).
Its fault run puts a 20 nm M7 bar between two straps and fails on M7.W.1.

The sign-off has not yet judged the new layout's drop at the partitions.
Its power and IR checks alone on the new layout (``--only power,ir``, 4 cores, 3 h 14 min, ``runs/signoff/sbuf_top_5eb7621_ir.txt``) ran on a build folder made afresh from the committed files, which did not hold the partition's own sign-off run.
The power check then counted each partition at 0 W (56 mW for the whole top, against 1.12 W with the partitions), with only a note to say so, and the IR check passed both nets on the top's own cells alone: 0.99% on VDD at the clock tree's centre buffer, as on 7d20e2c, and 1.42% on VSS at a hold buffer at the die's north edge (x 247.5 um).
Each partition's current point reads exactly the supply in both solutions, so the run says nothing about the figure that failed before, and the open item stays.
The top's run needs the partition's run in ``build/signoff/sbuf_slice`` first, as ``make signoff`` orders them; a power and IR run with the partition's run in place (over 3 h) has not been made yet.
The partition's whole run on the same build then gave SIGNOFF PASS with its recorded figures (``runs/signoff/sbuf_slice_da9080f.txt``).
After it, a run of the LVS, grid, macros and placement checks alone on the new layout (``runs/signoff/sbuf_top_5eb7621_lvs.txt``) met the placement check's index fault again, wrote in the grid check's sessions that every shape of both nets is connected, and was stopped after 53 min, before LVS, so that the work could land: LVS has not been run on the layout with the bands.

.. list-table::
   :header-rows: 1

   * - net
     - 7d20e2c, feed points of bcd281c (sign-off)
     - 5eb7621, bands (model)
   * - VDD, top row
     - 4.12 to 5.65%
     - 1.65%
   * - VDD, bottom row
     - 3.35 to 5.20%
     - 1.35%
   * - VSS
     - not solved
     - 1.47 to 1.61%

Own DRC in windows
------------------

The sign-off's DRC cannot end on this top (see the third run), so ``make drc_windows`` stands in: ``scripts/drc_windows.py`` cuts 36 windows of 10 um from the top's GDS with 2 um margins (seed 1, half of them in the spine's band from y 141 to 314 um), runs the flow's KLayout deck for ASAP7 on each, flat and on one thread, counts only markers wholly inside the window, and fails on any rule that ``scripts/drc_allowed.txt`` does not list: the 12 rules of the partition's signed-off DRC and V6.M7.AUX.2, the same via-array rule one layer up.
Only the latch-up rule ACTIVE.LUP.1 looks further than the margin (30 um); where a window breaks it, that window is cut again with a 32 um margin and only what remains fails.
A window whose deck writes no report fails.
Its fault run puts a 30 nm wide M4 bar into one window of the partition's GDS and fails on M4.W.5.

Two points came out of building it.
The deck as shipped runs hierarchically in 1 mm tiles; on a window cut by KLayout's clip it reported hundreds of M5.W.5 and M5.S.2 markers on router patches that the flat run, which merges each via cell with its wire, does not.
And KLayout's ``delete_cell_rec`` on a clip also deleted the via cells that the die shares with it, so that later windows lost their vias; the script prunes only the clip.

The first full run on the top, before the wide-margin pass existed, found only allowed rules inside its windows, except two ACTIVE.LUP.1 markers in one window over ``u_slice7``.
``make drc_windows`` with the script of 7a73642 then passed on the layout of 7d20e2c (``runs/signoff/sbuf_top_7d20e2c_drc_windows.txt``): 36 windows, 26 of them in the spine's band, 8,581 markers inside them, all of allowed rules (V4.M5.AUX.2 3,901, V2.M3.AUX.2 2,276, V5.M6.AUX.2 1,126, V6.M7.AUX.2 556, M1.S.2 257, LIG.S.4-5 198, M4.S.5 169, M5.S.5 90, M4.S.3 and M4.S.4 8), and the two ACTIVE.LUP.1 markers gone with the 32 um margin.
The narrow windows took 20 minutes on 3 cores, the wide cut 58 minutes on one.
It samples about 0.7% of the die, where the sign-off would check a fifth.
On the layout of 5eb7621, built again from the committed files, it passed with the same figures rule for rule (``runs/signoff/sbuf_top_5eb7621_drc_windows.txt``, 1 h 31 min on 2 cores beside the sign-off's IR check): none of its windows reaches an M7 band, which ``make drc_windows_grid`` samples instead.
``make drc_windows_wide_fault`` draws an n-type device into a window over one of the partition's SRAMs, which its GDS leaves empty, and checks it again with a 1.5 um margin that stays over the SRAM; the wide-margin pass fails it on ACTIVE.LUP.1.

The third run's non-stock markers
---------------------------------

The sign-off's DRC windows of the third run had also reported 358 M4.W.5, 90 GCUT.AUX.1 and 25 V1.M2.EN.2 markers, rules that the stock list of the sign-off does not cover.
All 473 lie within 0.3 um of their window's edge.
At the first of them (x 932.641 to 932.681 um, y 218.448 um) the window holds the VIA34 landing of ``net39528`` but not its M4 wire, which begins at x 932.649 um inside the window and runs east out of it; the full GDS has the wire, and the merged metal there is 1.9 um long.

Routing check markers examined
------------------------------

At the three places of the layout run's first strip that were examined (``net69898`` on M3 at y 269.92 um, ``net96135`` and ``_08667_`` on M5 at y 290.93 um, ``net96222`` on M4 at y 256.94 um), the marked pieces are the router's patches and via enclosures, and the GDS's merged metal there is continuous and breaks no width or spacing.
The router's own checker on the final database finds no marker in a 20 x 50 um box around them (x 70 to 90, y 250 to 300 um).
OpenROAD's checker, run on the sign-off's own export of the layout in the same box, reports five others (end-of-line and spacing on M5 of ``net101775`` at y 288.75 um), inside M5 that the GDS has as one piece from y 288.692 to 288.803 um.
The cause is not settled; the whole routing check needs more than 8 h on this top.

Timing checks alone
-------------------

The timing group and the levels check alone on the layout of 7d20e2c (``--only timing,levels,placement``, 4 cores, 2 h 47 min, ``runs/signoff/sbuf_top_7d20e2c_timing.txt``) passed every check they ran: corners, parasitics, slack, clocks, electrical, SDC, constrained paths, exceptions and levels.
The four checks that read FAIL in its log failed only on the open items then on file for them, which the sign-off asks to remove once nothing else fails; they are removed.
Placement gave the known tool fault again.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup
     - hold
   * - func SS
     - +4.7 ps (``u_stamper.pair_slot[69]``)
     - +27.0 ps
   * - func TT
     - +132.7 ps
     - +17.2 ps
   * - func FF
     - +193.1 ps
     - +1.5 ps (``u_stamper.bank_free[5]``, scan input)
   * - shift SS, TT, FF
     - +569.9, +682.8, +741.1 ps
     - +27.0, +17.2, +1.5 ps

Clock skew 43.3 ps, insertion 808 ps at SS, clock slew 43.8 ps at most, port skew 17.4 ps at most; no pin over its slew or capacitance limit (worst slew 294.6 ps of 320 at SS).
The partial run on c887113 missed hold at FF by 0.09 ps; the ECO stage of 7d20e2c leaves 1.5 ps, on a scan-input path of the stamper, which the flat timing of both levels read as +7.6 ps.
The timing sessions ran beside the own DRC windows and, from 07:32 UTC, the LVS check alone; the sign-off's process held 7.4 GB and its sessions up to 19.9 GB.

LVS alone
---------

The LVS check alone on the layout of 7d20e2c (``--only lvs``, 4 cores, 45 min, its process at up to 20.7 GB; ``runs/signoff/sbuf_top_7d20e2c_lvs.txt``) passed every item: the GDS holds every wire, via, pin and cell of the database, no n-well lacks a tap, no device shape is drawn over a cell, all 2,282 ports carry their label, and no short and none of the 91,408 nets is open.
The kit has no LVS deck, so the check traces metal and vias to the cells' pins and extracts no device; the partitions are traced to their pins and not checked inside, where their own sign-off run passed LVS.
Its one FAIL was the open item then on file for LVS, which is removed.

Fill unit and the power-up hold
-------------------------------

The RTL of b00507a adds the fill unit, which counts each bank's cells for the placement unit's preference (specification, Placement bound), and the ring master's hold after overlapping resets.
Synthesis gives 31,287 cells against 27,750 for the RTL of 3e3a98d, most of them the fill unit's 24 counts, its read-request decode and its 24 compares.

The first layout of the change kept the counts inside the placement unit, in its region at the spine's centre, and decoded the read requests and summed the moves in the cycle that updates the counts.
Its global route missed by 27.1 ps, past the 2% that the detailed routing stage accepts, and the stage stopped:

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack after global route
     - cause
   * - ``u_slice7/spine_rreq_in_addr[6]``
     - -27.1 ps
     - the read request's hop across the whole spine (DR14), 14 buffers from ``u_slice0``; the counts' new logic near the centre, where the hop passes
   * - ``u_placer.column_pick_valid[1]``
     - -20.4 ps
     - the odd port's success signal, which now waited for the choice between the preferred and the other banks, to a column copy at the far end
   * - ``u_placer.stored[10]``, ``[11]``
     - -8.1, -7.2 ps
     - the total count, added from the decoded picks and read requests in one cycle
   * - ``u_slice4/spine_rreq_in_bank[15]``
     - -5.0 ps
     - the read request's hop, with the new tap at the centre

The fill unit became a unit of its own (``rtl/sbuf_fill.sv``), outside the centre region, so that the placer puts it where its inputs and the placement unit meet, and it registers its inputs and the decoded moves before it updates the counts.
The pick's success signals are again taken from all the available banks, as before the change, and each candidate pick is rotated for the batch boundary before the choice between the groups, with a copy of the start's step for each rotation.
The synthesis estimate of the boundary path went from -205 ps (one rotation after the choice) through -250 ps (four rotations on one step register) to out of the 20 worst paths with the four copies.

.. list-table::
   :header-rows: 1

   * - stage
     - 3e3a98d
     - first layout of the change
     - b00507a
   * - global route, setup and hold
     - +6.7 ps, +8.2 ps
     - -27.1 ps, +9.9 ps
     - +8.6 ps, +8.1 ps
   * - after detailed routing and the ECO stage
     - +5.5 ps, +17.7 ps
     - not routed
     - +7.8 ps, +18.1 ps
   * - router's check
     - 0 violations
     - not routed
     - 0 violations

The flat timing of both levels (``make flat_timing``) then failed at SS in the functional mode: -12.6 ps over 411 endpoints, all of them cell bus inputs into the partitions' beat registers (``ingress7_data[39]`` into ``u_slice7``, ``ingress3_data[56]`` into ``u_slice3``).
Each of these paths passes the top's input buffer and four hold buffers, the last one added by the ECO stage, then the partition's input buffer and its three hold buffers.
The sign-off's timing run on the same layout, stopped after its functional sessions when this was found, read the same inputs' hold at FF at +11.7 ps (``ingress2_valid`` into ``u_slice2``, with the partition view's hold time of 83 ps), 1.7 ps above the aim of the ECO stage, which repairs hold with 10 ps more than the constraints' 8 ps of uncertainty.
The flat timing read their hold at FF at +30 ps and more, so the partition's view asks for more hold and gives more setup on these pins than the flat timing of its netlist does, by 20 to 30 ps, and the ECO's extra margin put the paths past the flat setup.

The ECO stage now repairs the cell bus inputs into the partitions with 2 ps beyond the constraints' uncertainty, by raising their minimum input delay in its session by the other 8 ps, and keeps the 10 ps on every other path (f6e0a63).
A trial of that stage on a copy of the routed database gave +5.2 ps setup and +10.1 ps hold on the router's extraction, with no routing violation, and the flat timing at SS passed at +7.8 ps; the top built again by make from f6e0a63 gave the same slacks.
On that top the own checks pass: the four-state reset check on the routed netlists, all 36 scan chains, the scan ports, the SLVT share (18.5% of 80,391 cells), the feed points and the floorplan check.

The sign-off's timing checks on the layout of f6e0a63 (``--only timing,levels``, 4 cores, 1 h 28 min, ``runs/signoff/sbuf_top_f6e0a63_timing.txt``) passed slack, corners, parasitics, clocks, constrained paths, exceptions and SDC, with setup +11.8 ps at SS (``u_fill.stored`` to ``u_fill.preferred``) and hold +0.6 ps at FF on a cell bus input into ``u_slice4``, where the partition's view asks 83 ps of hold time.
Its electrical check failed on one pin: a lane-merge input in ``g_lane[2]`` at 352 ps of slew against the limit of 320 ps.
The ECO stage's own extraction puts that pin at 285 ps, just under its aim of 90% of the limit, on a 172 um net driven by an INVx3; the sign-off's reads 23% more, where a few percent had been seen on c887113.
The ECO stage now buffers every input over 80% of the limit (d76fee1). On a copy of the routed database it buffered 27 inputs, that one among them, left no pin over the limit and none over 282 ps on its own extraction, gave +5.8 ps setup and +10.3 ps hold, and the flat timing at SS passed at +8.3 ps.
The levels check failed only because the partition's run then on file had failed its mutant check.

Sign-off checks on the build of 543b75a
---------------------------------------

The whole design was built again by make from the committed files of 543b75a on a new machine, and the router gave the same figures as on d76fee1 (+5.84 ps setup, +10.26 ps hold after the ECO stage).
The partition's whole run on that build gives SIGNOFF PASS with unchanged figures (``runs/signoff/sbuf_slice_543b75a.txt``).

The top's timing checks, levels and placement (``--only timing,levels,placement``, 4 cores, 1 h 29 min, ``runs/signoff/sbuf_top_543b75a_timing.txt``) pass all nine timing checks: setup +12.9 ps at SS (``u_fill.stored[4]`` to ``u_fill.preferred[17]``), hold +1.0 ps at FF (``ingress4_data[6]`` into ``u_slice4``), and the worst slew 281 ps against 320 ps.
The levels check passes on the partition's run.
OpenROAD's placement check stops again with an index fault (772 of 716), so that item stays open as a tool fault.

The power and IR checks alone (4 cores, 1 h 53 min, ``runs/signoff/sbuf_top_543b75a_ir.txt``) give 1,117 mW at TT on the workload and judge the drop with the chip grid's feed points for the first time since the M7 bands.

.. list-table::
   :header-rows: 1

   * - net
     - 7d20e2c, no bands
     - d76fee1, M7 bands
     - own resistor model
   * - VDD
     - 5.65% (``u_slice3``)
     - 1.52% (northern partitions)
     - 1.65%
   * - VSS
     - not reached
     - 1.43% (northern partitions)
     - -

The southern partitions read 1.13% (VDD) and 1.25% (VSS), and the worst top cell 1.07% and 1.27%.
The own DRC windows pass on this layout, 36 over the die and 12 over the M7 bands (``runs/signoff/sbuf_top_543b75a_drc_windows.txt`` and ``_drc_windows_grid.txt``).
The sign-off's DRC and routing checks were not run.
