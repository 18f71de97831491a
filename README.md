# mitre-sbuf

mitre-sbuf is the shared-memory cell buffer of eight 100G ports in a 25.6 Tb/s switch, built in ASAP7 at 1.125 GHz.
Each 64-byte cell arrives as four 128-bit beats, is stored in one of 24 payload banks spread over eight partitions, and leaves on its output in the slot that an output-queued switch would have used.
The top level `sbuf_top` holds the stamper, the pipelined placement unit, the spine and the register ring master, around eight copies of one hardened partition, `sbuf_slice`.

![The partition sbuf_slice after routing](runs/pictures/sbuf_slice_final.png)

The design is **not signed off**.
The partition `sbuf_slice` is routed to GDS and signed off: its whole sign-off run at commit 0a87f9e gives SIGNOFF PASS (`runs/signoff/sbuf_slice_0a87f9e.txt`).
The top has its designed clock tree and meets timing after it, but it does not route: the 140 um spine of the specification's floorplan has too few east-west tracks below M7 for the buses and lanes (`runs/top_route.rst`).
So the top has no GDS and no sign-off run yet, and the RTL is not frozen.

## Targets

Figures come from the runs named, on the commits given in `runs/runs.rst`.

| target | specification | measured | run | status |
|---|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 888 ps, 25 ps uncertainty, 5% OCV | partition +0.7 ps; top +42.6 ps after the clock tree, -287.5 ps after global routing | partition sign-off (0a87f9e); top clock tree and global route (e066294) | partition met, top open |
| hold at FF | 8 ps uncertainty | partition +6.7 ps; top +8.0 ps after the clock tree | as above | partition met, top open |
| ring clock | 200 MHz asynchronous, I/O 2.0 ns | partition crossings pass; top tree of 6 buffers, 10 to 14 ps skew | partition sign-off; top clock tree | top not timed on a routed layout |
| scan shift | 100 MHz, full scan | partition setup +9.1 ns in shift; all 36 chains of the top shift on its netlist after the clock tree | partition sign-off; `make scan_shift scan_shift_top` | partition met, top open until routed |
| cell bus and credit delays | 356 ps | constrained at 444 ps (the B revision's budget); partition met | partition sign-off | top not timed on a routed layout |
| partition outline and utilization | about 2:1, 46% | 280.0 x 127.44 um (2.2:1), 46.6% routed | partition sign-off | met |
| partition routing layers | M1 to M6 | M2 to M6 signal, M6 supply pins | partition sign-off | met |
| top floorplan | two mirrored rows, channels at most 12 um, M1 to M7, 40 x 40 um keep-out at mid east | 10 um channels, R0 and MX rows, keep-out blocked on all layers; does not route | top global and trial detailed routes | open |
| SLVT share | at most 32% per level | partition 16.2%, top 0.0% (placed) | `make vt_share` | met |
| static IR drop | 3% per rail, 1% partition and 2% top | partition 0.96% (VSS), 0.78% (VDD); top estimate 0.63% | partition sign-off (0a87f9e); top IR estimate | partition met, top estimate only |
| ingress to first payload write | at most 24 cycles | 20 cycles at the worst alignment | `scripts/latency.sh` | met |
| throughput | one cell per port every 4 cycles | 4.000 cycles per cell | bench workload | met |
| admission drops only above 90% occupancy | plan's placement bound | first bank drop at 97.5% with even filling, 97.6% with bursts in 12 of 24 and 24 of 48 slots | bench `even_fill`, `burst_period` (df89640) | met |
| no control output unknown after reset | four-state simulation | none unknown in 982 cycles | `make reset_check` | met |
| line and branch coverage | 90% | partition 100% and 100%; top 99.4% and 99.4% | partition sign-off; top coverage check | met |
| mutants | 26 of 30, 14 of 20 in control logic | partition 26 and 17 (0a87f9e); top 26 and 18 (1510616) | sign-off mutant check | met |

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
| `make top_route` | the top's clock tree, global routing and detailed routing, which stops at its start gate today |
| `make equiv` | equivalence of the partition's stitched netlist with the RTL |
| `make model` | the protocol models (outside CI) |
| `scripts/latency.sh` | the ingress-to-payload-write latency at the worst alignment |
| `make reset_check beat_gap scan_shift scan_shift_top vt_share flat_timing` | the project's own checks, each with a `_fault` target that must fail |
| `make signoff` | every level rebuilt to GDS, the sign-off command on each, and the own checks |

`make ci` runs the lock check, the bench and mutants on the RTL, the partition's flow through global placement, the equivalence check, early sign-off of both levels, the four-state reset check and the floorplan check, and ends with a line `N passed, N failed`.
