Runs
====

One row for each run that decided something.

RTL freeze: the RTL of both levels is frozen at d1f7b0e, the last commit that changed ``rtl/``.
The routed top met setup and hold with it on the router's extraction and in flat timing across both levels, the read request's single hop included (DR14).
Later RTL changes need a reason from a report, a review or a failing test, and the landing checks measure coverage from here on.
The RTL of the top changed since for two failing tests: the ring master's hold after overlapping resets (9d70b13, the reset check's power-up runs) and the fill unit with the placement unit's preference for banks at or below the mean (72bcc78 and b00507a, the bench run ``periodic_fill``); the partition's RTL is unchanged.
WNS and TNS are slow-corner setup, hold is the worst over the loaded corners, and area is the cell area without macros, taps and fill.
A dash means the stage did not measure the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synthesis at 4 banks
     - 2928353
     - sbuf_slice
     - synthesis
     - 0 (estimate)
     - 0
     - -
     - -
     - -
     - 3,880
     - ``trial_synthesis.rst``
   * - synthesis at 3 banks
     - a006c99
     - sbuf_slice
     - synthesis
     - +1 (estimate)
     - 0
     - -
     - -
     - -
     - 3,625
     - ``trial_synthesis.rst``
   * - first partition placement, 4 banks
     - 2928353
     - sbuf_slice
     - detailed placement
     - +8.2
     - 0
     - -
     - -
     - -
     - 5,604
     - ``partition_layout.rst``
   * - partition at 3 banks
     - a84e512
     - sbuf_slice
     - sign-off
     - +1.2
     - 0
     - +4.0
     - 0
     - 0
     - 5,303
     - ``partition_layout.rst``
   * - partition after the spine registers
     - ae7bb81
     - sbuf_slice
     - sign-off timing
     - +0.7
     - 0
     - +6.7
     - 0
     - 0
     - -
     - ``signoff/sbuf_slice_ae7bb81_timing.txt``
   * - top, flat read merge
     - a3dc22e
     - sbuf_top
     - placement, trial global route
     - -1,117
     - -
     - +34 (ideal clock)
     - 39,498 edges
     - -
     - 6,006
     - ``top_placement.rst``
   * - top, chained read merge
     - a3dc22e
     - sbuf_top
     - placement, trial global route
     - -164
     - -
     - -
     - 0
     - -
     - 6,002
     - ``top_placement.rst``
   * - top with spine registers
     - ae7bb81
     - sbuf_top
     - placement
     - -39.3
     - -418
     - +37.6 (ideal clock)
     - -
     - -
     - 8,216
     - ``top_placement.rst``
   * - mutants of the first bench
     - 32a3aa8
     - sbuf_top
     - bench
     - -
     - -
     - -
     - -
     - -
     - -
     - ``mutants.rst``
   * - partition, whole sign-off run
     - 8ed88b0
     - sbuf_slice
     - sign-off (OPEN on mutants, 25 of 30)
     - +0.7
     - 0
     - +6.7
     - 0
     - 0
     - 5,357
     - ``mutants.rst``
   * - second review cases on the bench
     - d1f7b0e
     - both
     - bench
     - -
     - -
     - -
     - -
     - -
     - -
     - ``review_cases.rst``
   * - top, clock tree
     - e066294
     - sbuf_top
     - clock tree
     - +42.6
     - 0
     - +8.0
     - -
     - -
     - 8,334 (placed)
     - ``top_route.rst``
   * - top, global route
     - e066294
     - sbuf_top
     - global route
     - -287.5
     - -401,714
     - +2.8
     - 5,524
     - -
     - 12,437
     - ``top_route.rst``
   * - top, trial detailed route
     - e066294 with density 0.15
     - sbuf_top
     - detailed route (failed)
     - -
     - -
     - -
     - -
     - 424,451
     - -
     - ``top_route.rst``
   * - top, 181 um spine, write-bus band (trial)
     - 23be342 flow with a taller spine
     - sbuf_top
     - detailed route (failed)
     - -35.2
     - -35.8
     - +7.9
     - 3,370
     - 887,339
     - -
     - ``top_route.rst``
   * - partition, whole sign-off run
     - 0a87f9e
     - sbuf_slice
     - sign-off (PASS)
     - +0.7
     - 0
     - +6.7
     - 0
     - 0
     - 5,357
     - ``signoff/sbuf_slice_0a87f9e.txt``
   * - top, bit rows on the 140 um spine (trial detailed route)
     - 1533b83
     - sbuf_top
     - detailed route (failed)
     - -59.7
     - -857
     - +9.1
     - 2,725
     - 437,502
     - -
     - ``top_route.rst``
   * - top, 181.15 um spine, first detailed route
     - fe044d5
     - sbuf_top
     - detailed route, 27 markers at west ports
     - +5.1 (router's extraction)
     - 0
     - +0.7
     - 0
     - 27
     - -
     - ``top_route.rst``
   * - top, first clean route
     - 1942ebf (route stage at 6 threads)
     - sbuf_top
     - GDS; sign-off run stopped for memory
     - +5.4 (router's extraction), +5.9 flat
     - 0
     - +8.1 (router's extraction), +7.6 flat
     - 0
     - 0
     - -
     - ``top_route.rst``

   * - top, second sign-off run, stopped for memory
     - 1942ebf
     - sbuf_top
     - sign-off: 11 checks passed; crossings, LVS, FF hold and slew found faults
     - met at FF and in shift at SS
     - 0
     - -1.4 (FF, five ingress-to-partition paths)
     - -
     - -
     - -
     - ``top_route.rst``
   * - top, ECO stage on the routed database
     - c887113
     - sbuf_top
     - GDS; no pin past a limit
     - +5.4 (router's extraction)
     - 0
     - +8.1 (router's extraction)
     - 0
     - 0
     - -
     - ``top_route.rst``
   * - top, partial sign-off run (timing, crossings, placement)
     - c887113
     - sbuf_top
     - sign-off, partial: crossings pass, 34 of 36 slack items
     - +4.2
     - 0
     - -0.09 (FF, one scan path)
     - -
     - -
     - -
     - ``top_route.rst``
   * - top, ECO stage with 10 ps more hold in hand
     - 7d20e2c
     - sbuf_top
     - GDS; flat timing met; no pin over 90% of its slew limit
     - +5.5 (router's extraction), +2.1 flat
     - 0
     - +17.7 (router's extraction), +7.6 flat
     - 0
     - 0
     - -
     - ``top_route.rst``
   * - top, third whole sign-off run, 4 cores
     - 7d20e2c
     - sbuf_top
     - sign-off, stopped by the memory limit after 2 h 8 min in its DRC windows; passed up to mutants, timing sessions at SS and TT ended
     - +4.7
     - -
     - +17.2 (TT); FF not run
     - -
     - 221,617 markers in 186 of 1,086 windows, classes the partition also shows, plus V6.M7.AUX.2
     - -
     - ``top_route.rst``
   * - top, layout checks of the sign-off (macros, placement, grid, routing, power, IR drop)
     - 7d20e2c
     - sbuf_top
     - sign-off, partial: macros, grid, power pass; IR drop 3.15% VDD and 4.11% VSS (at most 2%); routing stopped after 3 strips
     - -
     - -
     - -
     - -
     - -
     - -
     - ``top_route.rst``
   * - B revision ECO on the base revision's final top
     - 0af3ec0
     - sbuf_top
     - GDS; equivalent to the patched RTL; flat timing met in the functional mode
     - +5.6 (router's extraction), +2.4 flat
     - 0
     - +18.1 (router's extraction), +7.6 flat
     - 0
     - 0
     - -
     - ``eco_b.rst``
   * - top, IR drop with the chip grid's feed points (power and IR checks alone)
     - 7d20e2c
     - sbuf_top
     - sign-off, partial: power passes; first VDD solution 5.65% at ``u_slice3`` (at most 2%); stopped before VSS
     - -
     - -
     - -
     - -
     - -
     - -
     - ``top_route.rst``
   * - top, own DRC in 36 windows (``make drc_windows``)
     - 7d20e2c
     - sbuf_top
     - pass: 8,581 markers, all of allowed rules
     - -
     - -
     - -
     - -
     - 0 outside the allowed rules
     - -
     - ``top_route.rst``
   * - top, timing and levels checks of the sign-off alone
     - 7d20e2c
     - sbuf_top
     - sign-off, partial: every timing check and levels pass; placement tool fault
     - +4.7
     - 0
     - +1.5 (FF)
     - -
     - -
     - -
     - ``top_route.rst``
   * - top, LVS check of the sign-off alone
     - 7d20e2c
     - sbuf_top
     - sign-off, partial: LVS passes (no open of 91,408 nets, no short, 2,282 ports labelled)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``top_route.rst``
   * - top, M7 bands of both supply nets over each partition's middle (grid stage)
     - 5eb7621
     - sbuf_top
     - GDS; power grid connected; no routing marker; IR model 1.65% at worst
     - +5.5 (router's extraction)
     - 0
     - +17.7 (router's extraction)
     - 0
     - 0
     - -
     - ``top_route.rst``
   * - top, own DRC over the M7 bands (``make drc_windows_grid``)
     - 5eb7621
     - sbuf_top
     - pass: 12 windows of M6 to M8, only V6.M7.AUX.2 (4,736 markers); its fault run fails on M7.W.1
     - -
     - -
     - -
     - -
     - 0 outside the allowed rules
     - -
     - ``top_route.rst``
   * - B revision built again on the final top with the M7 bands, own checks (``make eco_checks``)
     - 5eb7621
     - sbuf_top
     - GDS; scan reach, shift of 36 chains and flat timing pass in both modes
     - +5.6 (router's extraction), +2.4 flat
     - 0
     - +18.1 (router's extraction), +7.6 flat
     - 0
     - 0
     - -
     - ``eco_b.rst``
   * - top, own DRC in 36 windows (``make drc_windows``) on the build from committed files
     - 5eb7621
     - sbuf_top
     - pass: the same 8,581 markers of allowed rules as on 7d20e2c; no window reaches an M7 band
     - -
     - -
     - -
     - -
     - 0 outside the allowed rules
     - -
     - ``top_route.rst``
   * - top, power and IR checks alone, without the partition's own run in the build folder
     - 5eb7621
     - sbuf_top
     - sign-off, partial: each partition counted at 0 W; the top's cells alone 0.99% VDD and 1.42% VSS; no judgement at the partitions
     - -
     - -
     - -
     - -
     - -
     - -
     - ``top_route.rst``
   * - partition, whole sign-off run on a build made afresh from the committed files, 8 cores, 43 min
     - da9080f
     - sbuf_slice
     - sign-off (PASS)
     - +0.7
     - 0
     - +6.7
     - 0
     - 0
     - 5,357
     - ``signoff/sbuf_slice_da9080f.txt``
   * - top, LVS, grid, macros and placement checks alone, stopped before LVS
     - 5eb7621
     - sbuf_top
     - sign-off, partial: placement tool fault again; both nets' shapes connected in the grid check's sessions; LVS not reached
     - -
     - -
     - -
     - -
     - -
     - -
     - ``top_route.rst``
   * - top, first layout of the fill counts inside the placement unit (RTL not committed, between 4d8b69b and 72bcc78)
     - 4d8b69b
     - sbuf_top
     - global route; detailed routing refused (setup past 2% of the period)
     - -27.1 (global route)
     - -
     - +9.9
     - -
     - -
     - -
     - ``top_route.rst``
   * - top, routed with the fill unit and the ring master's hold
     - b00507a
     - sbuf_top
     - GDS; router's check clean
     - +7.8 (router's extraction, after the ECO stage)
     - 0
     - +18.1
     - 0
     - 0
     - -
     - ``top_route.rst``
   * - top, flat timing of both levels
     - b00507a
     - sbuf_top
     - own check: func SS fails on 411 cell bus inputs into the partitions
     - -12.6
     - -1,933
     - +7.6 (func FF)
     - -
     - -
     - -
     - ``top_route.rst``
   * - top, ECO stage with 2 ps of hold margin on the cell bus inputs
     - f6e0a63
     - sbuf_top
     - GDS; router's check clean; flat timing passes (func SS +7.8 ps)
     - +5.2 (router's extraction)
     - 0
     - +10.1
     - 0
     - 0
     - -
     - ``top_route.rst``
   * - partition, whole sign-off run on the build of 155e7fd, 8 cores, 24 min
     - 155e7fd
     - sbuf_slice
     - sign-off (FAIL: mutants 24 of 30, record of two new bench figures); every other check passes
     - +0.7
     - 0
     - +6.7
     - 0
     - 0
     - 5,357
     - ``signoff/sbuf_slice_155e7fd.txt``
   * - top, sign-off timing checks and levels (electrical fails on one pin at 352 ps of slew; levels on the partition's failed run)
     - f6e0a63
     - sbuf_top
     - sign-off, partial: slack, corners, parasitics, clocks, constrained, exceptions, SDC pass
     - +11.8
     - 0
     - +0.6
     - -
     - -
     - -
     - ``signoff/sbuf_top_f6e0a63_timing.txt``
   * - top, ECO stage buffering every input over 80% of its slew limit
     - d76fee1
     - sbuf_top
     - GDS; router's check clean; 27 inputs buffered
     - +5.8 (router's extraction)
     - 0
     - +10.3
     - 0
     - 0
     - -
     - ``top_route.rst``
   * - partition, whole sign-off run with the bench of 7413153, 8 cores, 31 min
     - 20bb0b2
     - sbuf_slice
     - sign-off (PASS); mutants 26 of 30 and 17 of 20
     - +0.7
     - 0
     - +6.7
     - 0
     - 0
     - 5,357
     - ``signoff/sbuf_slice_20bb0b2.txt``
   * - top, sign-off timing checks and levels, taken before clocks, constrained paths, exceptions, SDC and levels reported
     - d76fee1
     - sbuf_top
     - sign-off, partial: electrical, slack, corners, parasitics pass
     - +12.9
     - 0
     - +1.0
     - -
     - -
     - -
     - ``signoff/sbuf_top_d76fee1_timing.txt``
   * - B revision, built again on the top of d76fee1 with the cell bus inputs' hold margin in its routing
     - 0a4cd16
     - sbuf_top_b
     - GDS; router's check clean; ``make eco_checks`` and ``make eco_equiv`` pass
     - +5.8 (router's extraction), +8.3 flat
     - 0
     - +10.3 (router's extraction), +7.6 flat
     - 0
     - 0
     - -
     - ``eco_b.rst``
   * - partition, whole sign-off run, built again from the committed files
     - 543b75a
     - sbuf_slice
     - sign-off (PASS); mutants 26 of 30 and 17 of 20
     - +0.7
     - 0
     - +6.7
     - 0
     - 0
     - 5,357
     - ``signoff/sbuf_slice_543b75a.txt``
   * - top, sign-off timing checks, levels and placement, on d76fee1's layout built again
     - 543b75a
     - sbuf_top
     - sign-off, partial: all nine timing checks and levels pass, placement open (tool)
     - +12.9
     - 0
     - +1.0
     - -
     - -
     - 10,797
     - ``signoff/sbuf_top_543b75a_timing.txt``
   * - B revision, sign-off logic and frozen checks
     - 05d34e5
     - sbuf_top_b
     - sign-off, partial: lock, design, size, structure, equivalence, RTL and frozen pass
     - -
     - -
     - -
     - -
     - -
     - -
     - ``signoff/sbuf_top_b_543b75a_logic.txt``
   * - top mutant draw with the cells-per-bank check
     - 956b8f3
     - sbuf_top
     - sign-off, partial: bench passes its 12 runs; mutants 27 of 30 and 18 of 20
     - -
     - -
     - -
     - -
     - -
     - -
     - ``mutants.rst``
   * - top, LVS and the power and IR checks
     - 543b75a
     - sbuf_top
     - sign-off, partial: LVS, power and IR pass (1.52% VDD, 1.43% VSS, 1,117 mW)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``signoff/sbuf_top_543b75a_ir.txt``, ``signoff/sbuf_top_543b75a_lvs.txt``
   * - B revision with escaped register names, sign-off logic, crossings and timing checks
     - 5bff7c5
     - sbuf_top_b
     - sign-off, partial: size, structure, equivalence, RTL, crossings and all nine timing checks pass; ``make eco_checks`` and ``make eco_equiv`` pass
     - +8.3 flat
     - 0
     - +7.6 flat (FF)
     - 0
     - 0
     - -
     - ``signoff/sbuf_top_b_5bff7c5.txt``
   * - partition, whole sign-off run with the counter run and the model cases' bank check
     - f52dc9a
     - sbuf_slice
     - sign-off: SIGNOFF PASS; mutants 27 of 30 and 17 of 20
     - +0.7
     - 0
     - +6.7
     - -
     - 0
     - 5,357
     - ``signoff/sbuf_slice_f52dc9a.txt``
   * - top with rows under the partitions, placement, macros, grid and logic checks
     - a22e164
     - sbuf_top
     - sign-off, partial: placement runs to its end and passes; macros, grid, size, equivalence, RTL, structure and crossings pass
     - -
     - -
     - -
     - -
     - -
     - 10,797
     - ``signoff/sbuf_top_a22e164_layout.txt``
   * - top, function checks with the counter run
     - f52dc9a
     - sbuf_top
     - sign-off, partial: bench, coverage, gate-level simulation, levels and goals pass; mutants 27 of 30 and 19 of 20
     - -
     - -
     - -
     - -
     - -
     - -
     - ``signoff/sbuf_top_f52dc9a_function.txt``
   * - B revision, frozen check and function checks
     - 1c5b3de
     - sbuf_top_b
     - sign-off, partial: frozen passes on the build with escaped register names; bench, coverage, gate-level simulation and mutants pass with the bench of 1c5b3de
     - -
     - -
     - -
     - -
     - -
     - -
     - ``signoff/sbuf_top_b_1c5b3de.txt``
   * - B revision, function checks with the counter run
     - f52dc9a
     - sbuf_top_b
     - sign-off, partial: bench, coverage, gate-level simulation and levels pass; mutants 27 of 30 and 19 of 20
     - -
     - -
     - -
     - -
     - -
     - -
     - ``signoff/sbuf_top_b_f52dc9a_function.txt``
   * - proofs of the top's surviving mutants 0, 10 and 24
     - cc5443b
     - sbuf_top
     - ``make mutant_proofs mutant_proofs_fault mutant_environment mutant_environment_fault``: the three proofs and the time base proof pass, the four fault setups fail as they must, the bench checks of the assumptions pass all 12 runs
     - -
     - -
     - -
     - -
     - -
     - -
     - ``mutants.rst``
   * - B revision with rows under the partitions, power and IR checks
     - a22e164
     - sbuf_top_b
     - sign-off, partial: power and IR pass (1,118 mW, 1.52% VDD, 1.43% VSS)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``signoff/sbuf_top_b_a22e164_ir.txt``
   * - B revision with rows under the partitions, frozen, placement, goals, LVS, macros and grid checks, and the own DRC windows over the ECO's area
     - a22e164
     - sbuf_top_b
     - sign-off, partial: frozen, placement, LVS, macros and grid pass, the ECO goal 0.67%; the throughput goal has no bench figure in that group; ``make drc_windows_eco`` passes
     - -
     - -
     - -
     - -
     - -
     - 10,857
     - ``signoff/sbuf_top_b_a22e164_layout.txt``
