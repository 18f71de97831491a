Second review cases
===================

A second review of the plan gave five cases (design review, DR9 to DR13).
We wrote a bench run for each, ran it on the RTL of 5721e1c, and changed the design only where a run failed.
The runs are those of the bench's list, on the simulator of the sign-off command's bench check.

.. list-table::
   :header-rows: 1

   * - case
     - run
     - RTL of 5721e1c
     - RTL of d1f7b0e
   * - DR9, free banks read again at placement
     - ``even_fill``
     - no placement failure, fewest free addresses in a bank 2; first bank drop at 86.7% of 3,072 cells (below the 90% bar)
     - no placement failure, fewest free addresses 3, up to 23 banks with 4 to 7 free; first bank drop at 97.5%
   * - DR10, credits at the 100G rate
     - ``congested_output``
     - no drop with credits at the contract's latest time; 175 of 600 cells (29.2%) dropped at 25 credits in 144 cycles, as the model's replay gives
     - the same
   * - DR11, gap inside an ingress cell
     - ``beat_gap`` (``make beat_gap``)
     - no check fired; the cell left intact, because staging is indexed by beat count and a one-cycle gap is shorter than the schedule's slack
     - the ingress assertion on consecutive beats fires
   * - DR12, core reset during a register access
     - ``core_reset`` (the access sweep)
     - 333 access pairs over 162 offsets and two reset lengths, each access answered once, no late answer taken for the next access
     - the same
   * - DR13, bursts with a period of the bank count
     - ``burst_period``
     - first bank drop at 82.5% with bursts in 12 of 24 slots, 95.7% with 24 of 48
     - 97.6% in both

DR9 held for the plan but not for the design, whose placement already used the free bits counted at admission.
The even-fill run failed its occupancy bar on the old RTL for the cause of DR13, not of DR9: with the start bank advancing once a slot, the six loaded outputs filled some banks long before others.
The free addresses per bank at the first drop show it (the first burst pass):

.. code-block:: text

   old rule:  38 33 27 20 15 8 1 1 1 3 5 12 19 26 33 40 46 51 56 56 56 56 56 49
   new rule:   4  4  4  5  5 5 4 4 4 4 4  4  4  5  5  4  4  4  4  4  3  4  4  5

The start bank now advances by the cells admitted in each batch (d1f7b0e), so the banks fill in the order of the traffic and not of time.
The change adds a cell count and a step register to the placer (8 flip-flops) and keeps both out of the one-cycle pick loop; synthesis estimates the placer's worst path unchanged.

For DR10 the design has 5 cycles to spare against the contract: it starts a cell 3 cycles after a credit where the interface note allows 8.
Credits returned 29 cycles after the first beat still lose nothing, and at 30 cycles 64 of 600 cells are dropped.

For DR12 the sweep was seen to fail on two altered copies of the RTL: a front end whose ready ignores the busy flag took a late answer for the next access, and a core side that starts on a rising request never answered an access taken during the reset.

Still open: the model case of the eight-port write-queue peak reaches at most 6 bookings in 4 cycles at three banks a partition, so the write queue of eight is never stressed, and a copy with a queue of two still passes.
