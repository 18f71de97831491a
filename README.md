# mitre-sbuf

mitre-sbuf is the shared-memory cell buffer of eight 100G ports in a 25.6 Tb/s switch, built in ASAP7 at 1.125 GHz.
Each 64-byte cell arrives as four 128-bit beats, is stored in one of 24 payload banks spread over eight partitions, and leaves on its output in the slot that an output-queued switch would have used.
The top level `sbuf_top` holds the stamper, the pipelined placement unit, the spine and the register ring master, around eight copies of one hardened partition, `sbuf_slice`.

![The top sbuf_top after routing, its ECO stage and its grid stage (5eb7621), with its M2 to M7 wires](runs/pictures/sbuf_top_final.png)

The design is **not signed off**.
The partition `sbuf_slice` is routed to GDS and signed off: its whole sign-off run gives SIGNOFF PASS, at 0a87f9e, again on the build of 1942ebf, whose partition sources are unchanged (`runs/signoff/sbuf_slice_0a87f9e.txt`), and again on a build of da9080f made afresh from the committed files, with the same figures (`runs/signoff/sbuf_slice_da9080f.txt`).
The top `sbuf_top` is routed to GDS: the flow of 1942ebf routes it on a 181.15 um spine (die 1,170.0 x 456.0 um) with no routing violation, and a scripted ECO stage on the routed database (7d20e2c) gives each partition port number its own tie cell, buffers seven long lane-merge inputs and repairs hold with 10 ps more in hand (671 buffers), leaving no pin over 90% of its slew limit, +5.5 ps setup and +17.7 ps hold on the router's extraction, and flat timing across both levels met in both modes at SS and FF.
The top has no sign-off verdict yet, and on this machine its whole run cannot end.
Its third whole run, on the layout of 7d20e2c, passed lock, design, bench, coverage, size, structure, equivalence, RTL, gate-level simulation, crossings and mutants; then its DRC windows began to report, about 1,200 markers each of rules that stock blocks break too, and the sign-off's own process grew to 47.9 GB and was stopped by the machine's memory limit (`runs/signoff/sbuf_top_7d20e2c_run3.txt`).
The top's DRC is therefore listed as a tool fault.
A run of the timing checks and the levels check alone on the same layout then passed every one of them: corners, parasitics, slack, clocks, electrical, SDC, constrained paths, exceptions and levels, with setup +4.7 ps at SS and hold +1.5 ps at FF, both modes, clock skew 43 ps and clock slew 44 ps (`runs/signoff/sbuf_top_7d20e2c_timing.txt`).
LVS alone on the same layout passed too: no open among 91,408 nets, no short, every port labelled (`runs/signoff/sbuf_top_7d20e2c_lvs.txt`).
A run of the layout checks alone on the same layout passed macros, grid and power and found the static IR drop over the top's 2% with the top fed over its supply pins, which are its M7 straps, so that the whole M7 grid stood at the supply: 3.15% on VDD and 4.11% on VSS at the middle of a partition, where the check draws its current (`runs/signoff/sbuf_top_7d20e2c_layout.txt`).
With the chip grid's feed points on the M7 straps (`signoff/sbuf_top.sources.toml`, written from the routed DEF by `scripts/ir_sources.py`), the check's first VDD solution, which now counts the M7 straps too, reads 5.65% at `u_slice3`, and the run was stopped before VSS (`runs/signoff/sbuf_top_7d20e2c_ir.txt`): the drop lies within a few microns of each partition's middle, on its M6 pin stripes, the V6 arrays and the M7 straps next to it, so a grid stage after the ECO stage (5eb7621) puts a band of 13 M7 straps of each net, 1.232 um apart, over the middle 16 um of each partition, with via arrays onto every pin stripe below (picture below); no signal wire moves, and the router's slack and check are unchanged (`runs/top_route.rst`).
An own resistor model of the network that the check solves (`make top_ir_estimate`), which gives the check's VDD figures of 7d20e2c within 0.04%, reads 1.65% at worst on the new grid.
The sign-off's power and IR checks alone on the new layout have not judged it yet: they ran on a build folder made afresh without the partition's own sign-off run, counted each partition at 0 W, and so passed the top's own cells alone (0.99% on VDD, 1.42% on VSS; `runs/signoff/sbuf_top_5eb7621_ir.txt`); the IR item stays open until a run after the partition's run.
The routing check reads the layout back in 81 um strips and needs more than 8 h on this top; the markers of its first strips lie on metal that the GDS has in one piece, and their cause is not settled.
An own DRC check in 36 windows (`make drc_windows`) stands in for the sign-off's DRC: it passes on the layout of 7d20e2c, with only the rules that the partition's signed-off DRC also shows, and V6.M7.AUX.2 for the same via arrays one layer up, inside its windows (`runs/signoff/sbuf_top_7d20e2c_drc_windows.txt`), and again with the same figures on the layout of 5eb7621 (`runs/signoff/sbuf_top_5eb7621_drc_windows.txt`); it samples about 0.7% of the die. Over the M7 bands, twelve windows of M6 to M8 (`make drc_windows_grid`) pass with only V6.M7.AUX.2.
OpenROAD's placement check stops on the top's layout with an index fault, which is listed as a tool fault; it did so again on the layout of 5eb7621. LVS has not been run on that layout (`runs/signoff/sbuf_top_5eb7621_lvs.txt`).
What is open stands in `signoff/pending` (`runs/top_route.rst`).
The B revision, port 7's egress bus and credit moved to the east edge with a register each, is a patch of the RTL and bench in `eco/` and a script on the base revision's routed top (`make eco_gds`): it routes clean, adds or moves 0.70% of the top's cells and none of the clock tree's, passes its bench, its equivalence with the patched RTL and the own scan checks, and meets flat timing in both modes, also when built again on the top with the M7 bands; its sign-off run has not been made (`runs/eco_b.rst`).
The RTL is frozen at d1f7b0e (`runs/runs.rst`): later RTL changes need a reason from a report, a review or a failing test.

![The top's M7 supply after the grid stage (5eb7621): the bands of both nets over each partition's middle](runs/pictures/sbuf_top_grid.png)

## Targets

Figures come from the runs named, on the commits given in `runs/runs.rst`.

| target | specification | measured | run | status |
|---|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 888 ps, 25 ps uncertainty, 5% OCV | partition +0.7 ps; top +5.5 ps on the router's extraction and +2.1 ps flat across both levels in functional mode (7d20e2c); +4.7 ps in the sign-off's timing checks on 7d20e2c | partition sign-off (0a87f9e, again on the build of 1942ebf); top ECO stage, `make flat_timing`, the sign-off's timing checks alone (7d20e2c) | partition met; top met, its whole sign-off run open |
| hold at FF | 8 ps uncertainty | partition +6.7 ps; top +17.7 ps on the router's extraction and +7.6 ps flat in functional mode (7d20e2c); the sign-off missed by 1.4 ps on 1942ebf and by 0.09 ps on c887113, which the ECO stage of 7d20e2c repairs; the sign-off's timing checks on 7d20e2c give +1.5 ps (a scan input in `u_stamper`, both modes) | as above; top sign-off runs of 1942ebf and c887113, its timing checks alone (7d20e2c) | partition met; top met, with 1.5 ps in hand, its whole sign-off run open |
| ring clock | 200 MHz asynchronous, I/O 2.0 ns | partition crossings pass; top tree of 6 buffers; ring crossings listed in both modes; port skew 3.5 ps at most | partition sign-off; top route (1942ebf); the top's crossings (third run) and timing checks (7d20e2c) | met, the top's whole sign-off run open |
| scan shift | 100 MHz, full scan | partition setup +9.1 ns in shift; all 36 chains of the top shift on its routed netlist; scan inputs reach only scan inputs (`make scan_ports`); flat timing in shift passes at SS and FF | partition sign-off; `make scan_shift scan_shift_top scan_ports flat_timing` (7d20e2c) | partition met; top met by the own checks, its sign-off run open |
| cell bus and credit delays | 356 ps | constrained at 444 ps (the B revision's budget) at both levels; the top's output setup +38.8 ps at SS (`egress4_data[59]`) | partition sign-off; the top's timing checks alone (7d20e2c) | met at the 444 ps budget, the top's whole sign-off run open |
| partition outline and utilization | about 2:1, 46% | 280.0 x 127.44 um (2.2:1), 46.6% routed | partition sign-off | met |
| partition routing layers | M1 to M6 | M2 to M6 signal, M6 supply pins | partition sign-off | met |
| top floorplan | two mirrored rows, channels at most 12 um, M1 to M7, 40 x 40 um keep-out at mid east, ports 0 to 3 north and 4 to 7 south, ring, clocks, resets and test west | 9.87 to 10.02 um channels, R0 and MX rows, keep-out blocked on M1 to M7 with no instance inside, every port on its edge, 181.15 um spine (die 1,170.0 x 456.0 um, above the plan's 420 to 440 um, DR14 to DR16); routed with no violation; on the B revision's final layout port 7's 131 egress and credit pins stand on the east edge from 139.4 to 201.9 um, below the keep-out from 208.0 um | top route (1942ebf); `make check_floorplan_top` on the final layout of the top built at 72bcc78 and on the B revision's ECO of it, which `make eco_checks` checks the same way, both part of `make signoff` | met |
| SLVT share | at most 32% per level | partition 16.2%; top 19.4% of 79,173 cells on its routed layout | `make vt_share` (7d20e2c) | met |
| static IR drop | 3% per rail, 1% partition and 2% top | partition 0.96% (VSS), 0.78% (VDD); top fed over its M7 straps as pins 3.15% (VDD, at `u_slice3`) and 4.11% (VSS, at `u_slice1`); top fed at the chip grid's points every 21.6 um on M7: 5.65% (VDD, at `u_slice3`), VSS not solved; with M7 bands over the partitions (5eb7621): 1.65% in the own model, the sign-off not yet run with the partitions' power | partition sign-off (0a87f9e); top layout checks of the sign-off (7d20e2c), its IR check alone with the feed points (7d20e2c, configuration of bcd281c, stopped after the VDD solution); `make top_ir_estimate` (5eb7621) | partition met; top missed on 7d20e2c, open on 5eb7621 |
| B revision: port 7's egress pins | east edge below the keep-out, partition pins unmoved | 131 ports on M4 at the east edge, y 139.5 to 201.9 um, below the keep-out from 208.0 um; one partition master | B layout (0af3ec0) | met, sign-off run open |
| B revision: budgets and latency | 444 ps on every cell bus port, up to two more cycles on port 7 | constrained at 444 ps; one register each on egress and credit, bench passes with port 7's new timing; flat timing func SS setup +2.4 ps, func FF hold +7.6 ps | B bench, `make eco_checks` (0af3ec0) | met in the functional mode, shift and sign-off open |
| B revision: frozen clock tree and ECO size | no clock buffer added, moved or resized; at most 4% of the top's and 1% of the partition's cells added or moved | no clock cell changed; 131 registers on the two existing spare-flop leaves and in chain 34; 555 of 79,181 top cells (0.70%), partition 0% | B layout (0af3ec0), DEF comparison (`runs/eco_b.rst`) | met, sign-off's frozen check open |
| B revision: equivalence | ECO proved equal to the patched RTL | equivalent; the base netlist against the patched RTL is not | `make eco_equiv eco_equiv_fault` | met |
| ingress to first payload write | at most 24 cycles | 20 cycles at the worst alignment | `make latency` (28d2b20), part of `make ci` and `make signoff` | met |
| throughput | one cell per port every 4 cycles | 4.000 cycles per cell | bench workload | met |
| admission drops only above 90% occupancy | plan's placement bound | first bank drop at 97.5% with even filling, 97.6% with bursts in 12 of 24 and 24 of 48 slots | bench `even_fill`, `burst_period` (df89640) | met |
| no control output unknown after reset | four-state simulation | none unknown in 982 cycles | `make reset_check` | met |
| line and branch coverage | 90% | partition 100% and 100%; top 99.4% and 99.4% | partition sign-off; top coverage check | met |
| mutants | 26 of 30, 14 of 20 in control logic | partition 26 and 17 (0a87f9e); top 26 and 18 (1510616, again on 1942ebf with the new booking-queue case) | sign-off mutant check | met |

The SRAM views have a typical corner only, so every figure that includes an SRAM arc is an estimate.
What is open stands in `signoff/pending`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file, SRAMs and synchronizers behind wrappers |
| `models/` | behavioural models of the three SRAM macros |
| `tb/` | the self-checking testbench, its reference model and the latency bench |
| `model/` | the protocol models of the placement scheme |
| `constraints/` | one SDC a level, by mode |
| `flow/` | the layout scripts, one a stage; `flow/top/` for the top |
| `tools/` | the make include and scripts that name the synthesis, layout, equivalence and simulation tools, and their versions |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `designs/` | the design descriptions that the sign-off command reads |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records, pictures and report excerpts |
| `scripts/` | the project's own checks |

## Building

The flow needs the installed synthesis, layout, equivalence and simulation tools (see `tools/README.rst`), OpenROAD, KLayout, Verilator and the sign-off command `signoff`, which is the project's sign-off.
`build/` holds every result and may be a link to a cache folder.

| command | result |
|---|---|
| `make ci` | the landing checks; this is the project's test command |
| `make gds views` | the partition from RTL to GDS, with its LEF and per-corner Liberty |
| `make top` | the top from RTL to placement, with its reports and pictures |
| `make top_routed` | the top's clock tree, global and detailed routing, the ECO stage on the routed database, the grid stage, finishing, GDS and pictures, with its LEF and per-corner Liberty (`make top_views`) |
| `make eco_sources eco_gds eco_views` | the B revision from the base revision's final database to GDS, with its LEF and per-corner Liberty |
| `make equiv` | equivalence of the partition's stitched netlist with the RTL |
| `make model` | the protocol models (outside CI) |
| `make reset_check reset_check_gates beat_gap latency bench_banks4 scan_shift scan_shift_top scan_ports vt_share flat_timing ir_sources drc_windows drc_windows_grid check_floorplan_top` | the project's own checks, each with a `_fault` target that must fail; `make latency` runs the latency bench at the worst alignment, `make bench_banks4` the periodic fill run with four banks a partition, `make reset_check_gates` the four-state reset check on the routed netlists |
| `make top_ir_estimate` | the own resistor model of the top's static drop at each partition, in seconds (an estimate, not a check) |
| `make signoff` | every level rebuilt to GDS with its LEF and Liberty, the sign-off command on each, and the own checks |

`make ci` runs the lock check, the bench, coverage and mutants on the RTL, the B revision's bench, the partition's flow through global placement, the equivalence check, early sign-off of both levels, the four-state reset check, the beat-gap check, the latency check, the periodic fill with four banks and the floorplan check, and ends with a line `N passed, N failed`.

The top's sign-off run counts each partition with the power and the DRC and LVS results of the partition's own run in `build/signoff/sbuf_slice`, so that run comes first, as `make signoff` orders them; without it the top's power counts each partition at 0 W, with only a note.
