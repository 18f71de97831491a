Trial synthesis and the choice of BANKS
=======================================

The partition's RTL was synthesized at both bank counts that the design review left open, with the flow's own synthesis script (slow corner, LVT and RVT cells, registers kept by name, 888 ps clock and the partition's port budgets).

.. list-table::
   :header-rows: 1

   * - BANKS
     - cells
     - registers
     - area (um2, macros included)
     - estimated slack (ps)
   * - 4
     - 27,198
     - 6,665
     - 17,457
     - 0
   * - 3
     - 25,055
     - 6,333
     - 14,393
     - 1

The rule was to take whichever count comes nearer the estimate of 24,000 cells per partition, so BANKS is 3.
Neither count is near the estimate, because each partition holds about 2,400 spine registers (1,024 write-bus inputs, 1,024 read-lane outputs and the partition's own bus and lane) that the estimate did not count and that do not depend on BANKS.
The buffer keeps its function at 3 banks: 24 banks of 128 cells (3,072 cells in all), two above the placement bound of 22.

The top's own logic synthesized to 13,219 cells, against an estimate of 18,000.

After the change the testbench passes all eleven runs at BANKS = 3 (``FIGURE cycles_per_cell 4.000``).
The overload run now reports its first admission drop at 2,845 held cells (92.6% of 3,072).
