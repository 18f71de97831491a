# mitre-sbuf

mitre-sbuf is the shared-memory cell buffer of eight 100G ports in a 25.6 Tb/s switch, built in ASAP7 at 1.125 GHz.
Each 64-byte cell arrives as four 128-bit beats, is stored in one of 24 payload banks spread over eight partitions, and leaves on its output in the slot that an output-queued switch would have used.
The top level `sbuf_top` holds the stamper, the pipelined placement unit, the spine and the register ring master, around eight copies of one hardened partition, `sbuf_slice`.

![The top sbuf_top after routing, its ECO stage and its grid stage (d76fee1), with its M2 to M7 wires](runs/pictures/sbuf_top_final.png)

The design is **not signed off**.

The RTL of the top changed after the freeze at d1f7b0e for two failing tests (`runs/runs.rst`).
A fill unit counts each bank's cells, and the placement unit prefers the banks at or below the mean fill, so that traffic whose batch sizes repeat with a short period fills the banks evenly (mitre-sbuf specification, Data flow and Placement bound; design review DR17 to DR25).
The ring master takes no request after a core reset that met a ring reset until `ring_rst_n` has risen, so that no access is made from the front end's state before its reset.
The partition's RTL is unchanged.

The partition `sbuf_slice` is routed to GDS with the layout of 0a87f9e.
Its whole sign-off run with the bench of f52dc9a gives SIGNOFF PASS (setup +0.7 ps, hold +6.7 ps, 132.5 mW, 27 of 30 and 17 of 20 mutants caught; `runs/signoff/sbuf_slice_f52dc9a.txt`).

The top `sbuf_top` is routed to GDS with the layout of d76fee1 (`runs/top_route.rst`), and since a22e164 its finishing stage adds a row at each free row position under the partitions, which changes only the DEF's rows.
The router's check reads no violation, and after the ECO stage the router's extraction gives +5.8 ps setup and +10.3 ps hold.
Flat timing across both levels passes at SS and FF in both modes (functional SS setup +8.3 ps, FF hold +7.6 ps), and the own checks pass on its routed netlist: all 36 scan chains, the scan ports, the four-state reset check, the SLVT share (18.5% of 80,411 cells), the feed points, the floorplan check, and 36 DRC windows over the die and 12 over the M7 bands.

The B revision, port 7's egress bus and credit moved to the east edge with a register each, is a patch of the RTL and bench in `eco/` and a script on the base revision's routed top (`make eco_gds`).
It routes clean, adds, moves or resizes 542 of the top's 80,419 cells (0.67%, counted from the two DEFs) and none of the clock tree's, and passes its own checks: flat timing in both modes at SS and FF, the scan ports, the shift of all 36 chains, the floorplan check, the four-state reset check on its netlist and its equivalence with the patched RTL (`runs/eco_b.rst`).

Neither the top nor the B revision has a whole sign-off run, since the sign-off's DRC process outgrows the machine's memory (a tool fault, for which the own DRC windows stand in) and its routing check needs more than 8 h.
Their other checks were run in groups on the builds named below.
The builds of 543b75a (top) and 5bff7c5 (B revision) differ from those of a22e164 only in the DEF's rows, and for the top the GDS streamed from either DEF is the same.

| sign-off checks | top `sbuf_top` | B revision | records in `runs/signoff/` |
|---|---|---|---|
| lock, design, bench, coverage, mutants, gatesim, levels, goals | pass with the bench of f52dc9a; mutants 27 of 30 and 19 of 20 | pass with the bench of f52dc9a; mutants 27 of 30 and 19 of 20; the ECO goal 0.67% of at most 4% (a22e164), the throughput goal's 4 cycles a cell from the bench run | `sbuf_top_f52dc9a_function.txt`, `sbuf_top_b_f52dc9a_function.txt`, `sbuf_top_b_a22e164_layout.txt` |
| size, equiv, rtl, structure, crossings | pass (a22e164) | pass (5bff7c5) | `sbuf_top_a22e164_layout.txt`, `sbuf_top_b_5bff7c5.txt` |
| frozen | nothing frozen | pass (a22e164): no change to the clock tree, outline or pins beyond port 7's | `sbuf_top_b_a22e164_layout.txt` |
| corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions | pass (543b75a): setup +12.9 ps at SS in the fill unit, hold +1.0 ps at FF on a cell bus input into `u_slice4`, worst slew 281 of 320 ps | pass (5bff7c5), the same figures | `sbuf_top_543b75a_timing.txt`, `sbuf_top_b_5bff7c5.txt` |
| placement, macros, grid | pass (a22e164) | pass (a22e164) | `sbuf_top_a22e164_layout.txt`, `sbuf_top_b_a22e164_layout.txt` |
| power, ir | pass (543b75a): 1,117 mW at TT on the workload, static drop 1.52% on VDD and 1.43% on VSS at the chip grid's feed points, within 2% | pass (a22e164): 1,118 mW, 1.52% on VDD and 1.43% on VSS | `sbuf_top_543b75a_ir.txt`, `sbuf_top_b_a22e164_ir.txt` |
| lvs | pass (543b75a): no open among 92,817 nets, no short, every port labelled | pass (a22e164): no open among 93,082 nets, no short, every port labelled | `sbuf_top_543b75a_lvs.txt`, `sbuf_top_b_a22e164_layout.txt` |
| routing | not run: more than 8 h | not run | |
| drc | tool fault: the process outgrows the memory; the own DRC windows pass, 36 over the die and 12 over the M7 bands (543b75a) | not run, as for the top; the own DRC windows over the ECO's area pass, 12 windows (a22e164) | `sbuf_top_543b75a_drc_windows.txt`, `sbuf_top_b_a22e164_layout.txt` |
| record | needs a whole run | needs a whole run | |

What is open stands in `signoff/pending`.
The top and the B revision have an abstract and SS, TT and FF Liberty views built from their final databases (`make top_views eco_views`).

![The top's M7 supply after the grid stage (d76fee1): the bands of both nets over each partition's middle](runs/pictures/sbuf_top_grid.png)

## Targets

Figures come from the runs named, on the commits given in `runs/runs.rst`.

| target | specification | measured | run | status |
|---|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 888 ps, 25 ps uncertainty, 5% OCV | partition +0.7 ps; top +5.8 ps on the router's extraction, flat across both levels +8.3 ps (d76fee1), the sign-off's timing checks +12.9 ps (in the fill unit) | partition sign-off (f52dc9a); top ECO stage and `make flat_timing` (d76fee1), the sign-off's timing checks alone (543b75a) | partition met; top met, its whole sign-off run open |
| hold at FF | 8 ps uncertainty | partition +6.7 ps; top +10.3 ps on the router's extraction, flat +7.6 ps (d76fee1), the sign-off's timing checks +1.0 ps (a cell bus input into `u_slice4`, where the ECO stage keeps 2 ps beyond the uncertainty, so that the flat setup of these inputs is met) | as above | partition met; top met with 1 ps in hand, its whole sign-off run open |
| ring clock | 200 MHz asynchronous, I/O 2.0 ns | partition crossings pass; top tree of 6 buffers; ring crossings listed in both modes, `ring_rst_n` also synchronized to `core_clk` for the ring master's hold; clocks check of the top passes | partition sign-off; top route (1942ebf); the top's crossings (third run, 7d20e2c) and timing checks (543b75a) | met, the top's whole sign-off run open |
| scan shift | 100 MHz, full scan | partition setup +9.1 ns in shift; all 36 chains of the top shift on its routed netlist; scan inputs reach only scan inputs (`make scan_ports`); flat timing in shift passes at SS and FF | partition sign-off; `make scan_shift scan_shift_top scan_ports flat_timing` (d76fee1) | partition met; top met by the own checks, its sign-off run open |
| cell bus and credit delays | 356 ps | constrained at 444 ps (the B revision's budget) at both levels; the top's port paths pass the sign-off's slack check | partition sign-off; the top's timing checks alone (543b75a) | met at the 444 ps budget, the top's whole sign-off run open |
| partition outline and utilization | about 2:1, 46% | 280.0 x 127.44 um (2.2:1), 46.6% routed | partition sign-off | met |
| partition routing layers | M1 to M6 | M2 to M6 signal, M6 supply pins | partition sign-off | met |
| top floorplan | two mirrored rows, channels at most 12 um, M1 to M7, 40 x 40 um keep-out at mid east, ports 0 to 3 north and 4 to 7 south, ring, clocks, resets and test west | 9.87 to 10.02 um channels, R0 and MX rows, keep-out blocked on M1 to M7 with no instance inside, every port on its edge, 181.15 um spine (die 1,170.0 x 456.0 um, above the plan's 420 to 440 um, DR14 to DR16); routed with no violation; on the B revision's final layout port 7's 131 egress and credit pins stand on the east edge from 139.4 to 201.9 um, below the keep-out from 208.0 um | top route (1942ebf); `make check_floorplan_top` on the final layout of the top (d76fee1) and on the B revision's ECO of it, which `make eco_checks` checks the same way, both part of `make signoff` | met |
| SLVT share | at most 32% per level | partition 16.2%; top 18.5% of 80,411 cells on its routed layout | `make vt_share` (d76fee1) | met |
| static IR drop | 3% per rail, 1% partition and 2% top | partition 0.96% (VSS), 0.78% (VDD); top 1.52% (VDD) and 1.43% (VSS) at the northern partitions, fed at the chip grid's points, with each partition at its own run's 132.5 mW; B revision the same | partition sign-off; the power and IR checks of the top (543b75a) and of the B revision (a22e164) | met |
| B revision: port 7's egress pins | east edge below the keep-out, partition pins unmoved | 131 ports on the east edge from 139.4 to 201.9 um, below the keep-out from 208.0 um; one partition master | `make check_floorplan_top` in `make eco_checks` (5bff7c5) | met, sign-off run open |
| B revision: budgets and latency | 444 ps on every cell bus port, up to two more cycles on port 7 | constrained at 444 ps; one register each on egress and credit, bench passes with port 7's new timing; flat timing func SS setup +8.3 ps, func FF hold +7.6 ps; the sign-off's timing checks +12.9 ps and +1.0 ps | B bench, `make eco_checks` (5bff7c5), the sign-off's timing checks (5bff7c5) | met, its whole sign-off run open |
| B revision: frozen clock tree and ECO size | no clock buffer added, moved or resized; at most 4% of the top's and 1% of the partition's cells added or moved | no clock cell changed; 131 registers on the two existing spare-flop leaves and in chain 34; 407 added, 134 moved and 2 resized (142 removed) of 80,676 placed cells, 0.67%, partition 0% | the sign-off's frozen check and ECO goal (a22e164); DEF comparison (`runs/eco_b.rst`) | met |
| B revision: equivalence | ECO proved equal to the patched RTL | equivalent; the base netlist against the patched RTL is not | `make eco_equiv eco_equiv_fault`; the sign-off's equivalence and RTL checks (5bff7c5) | met |
| ingress to first payload write | at most 24 cycles | 20 cycles at the worst alignment | `make latency` (28d2b20), part of `make ci` and `make signoff` | met |
| throughput | one cell per port every 4 cycles | 4.000 cycles per cell | bench workload | met |
| admission drops only above 90% occupancy | plan's placement bound | no bank drop under periodic traffic with two congested outputs at 3 and 4 banks a partition (cells lost only at the caps, 81 to 88 cells a bank at 3 banks, 62 to 66 at 4) and under a three-slot pattern; first bank drop at 96.8% with even filling, 96.8% and 97.2% with bursts in 12 of 24 and 24 of 48 slots; every bank within 2.42 cells above and 5.46 below the mean (10.16 below at 4 banks), where the bench allows 5 and 16 | bench `periodic_fill`, `even_fill`, `burst_period`, `make bench_banks4` (b00507a; bank spread 956b8f3) | met |
| no control output unknown after reset | four-state simulation | none unknown after both resets at their minimum in three power-up orders, with the ring front end's request starting high, on the RTL (6 runs of 2,040 cycles) and on the routed netlists of the top (3 runs) and of the B revision; every scratch register reads 0 | `make reset_check reset_check_gates` (d76fee1), `make eco_checks` | met |
| line and branch coverage | 90% | partition 100% and 100% (0a87f9e); the coverage check of the top and of the B revision passes | partition sign-off; the coverage checks of the top and the B revision (f52dc9a) | met |
| mutants | 26 of 30, 14 of 20 in control logic | partition 27 and 17; top 27 and 19, B revision 27 and 19; the top's survivors 0, 10 and 24 proved equivalent at their units' ports, 103 argued equivalent | sign-off mutant check (f52dc9a), `make mutant_proofs` (`runs/mutants.rst`) | met |

The SRAM views have a typical corner only, so every figure that includes an SRAM arc is an estimate.
What is open stands in `signoff/pending`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file, SRAMs and synchronizers behind wrappers |
| `models/` | behavioural models of the three SRAM macros |
| `tb/` | the self-checking testbench, its reference model and the latency bench |
| `model/` | the protocol models of the placement scheme |
| `formal/` | proofs that the surviving mutants are equivalent at their units' ports, and the bench checks of what they assume |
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
| `make eco_sources eco_synth eco_gds eco_views` | the B revision from the base revision's final database to GDS, with its LEF and per-corner Liberty, and the synthesized netlist of its patched RTL that its sign-off compares with the final netlist |
| `make equiv` | equivalence of the partition's stitched netlist with the RTL |
| `make model` | the protocol models (outside CI) |
| `make reset_check reset_check_gates beat_gap latency bench_banks4 scan_shift scan_shift_top scan_ports vt_share flat_timing ir_sources drc_windows drc_windows_grid check_floorplan_top` | the project's own checks, each with a `_fault` target that must fail; `make latency` runs the latency bench at the worst alignment, `make bench_banks4` the periodic fill run with four banks a partition, `make reset_check_gates` the four-state reset check on the routed netlists |
| `make mutant_proofs mutant_proofs_fault mutant_environment mutant_environment_fault` | the proofs of the top's surviving mutants 0, 10 and 24 and of the partition's time base, the same setups on copies that are not equivalent (which must fail), and the bench runs with the checks of what the proofs assume; part of `make signoff` |
| `make top_ir_estimate` | the own resistor model of the top's static drop at each partition, in seconds (an estimate, not a check) |
| `make signoff` | every level rebuilt to GDS with its LEF and Liberty, the sign-off command on each, and the own checks |

`make ci` runs the lock check, the bench, coverage and mutants on the RTL, the B revision's bench, the partition's flow through global placement, the equivalence check, early sign-off of both levels, the four-state reset check, the beat-gap check, the latency check, the periodic fill with four banks and the floorplan check, and ends with a line `N passed, N failed`.

The top's sign-off run counts each partition with the power and the DRC and LVS results of the partition's own run in `build/signoff/sbuf_slice`, so that run comes first, as `make signoff` orders them; without it the top's power counts each partition at 0 W, with only a note.
