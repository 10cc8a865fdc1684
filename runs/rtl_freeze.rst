==========
RTL freeze
==========

The RTL is frozen at commit 9954ec8, the last commit that changed
``rtl/``. The first whole sign-off run (r05) found no fault in the RTL:
bench, gate-level simulation, coverage, mutants, equivalence and the RTL
comparison all passed, so the full pass called for no RTL change. Later RTL
changes need a reason from a report, a review or a failing test, and are
recorded here.

.. list-table:: Frozen figures
   :header-rows: 1

   * - Figure
     - Value
   * - ``PSYNC_LANES``
     - 32
   * - Cells after synthesis
     - 41,628 (4,883 registers)
   * - Cell area after synthesis
     - 5,559 um2
   * - Scan flop swap
     - +356 um2, 5,915 um2 with scan
   * - Macros
     - 8 x 6.08 x 11.2 um, 545 um2
   * - Core at 52% utilization, 1.6:1
     - 140.994 by 88.020 um (12,410 um2)
   * - Die
     - 145.314 by 92.340 um

The floorplan uses this outline from now on. The scan and clock-tree cells,
the repair buffers and the fillers bring the routed block to 55%
utilization (r04).

Changes after the freeze
========================

.. list-table::
   :header-rows: 1

   * - Commit
     - Reason
     - Change
     - Run again on it
   * - 92311eb
     - Finding F-1 of the design review: a word reset early in a burst,
       followed at once by a PSync, made codeword 0 wait behind the aborted
       slot and the FIFO could fill.
     - A codeword whose burst runs dry is dropped at once
       (``frame_sync``, ``syndrome``, ``delay_line``, ``dsfec``).
     - unit benches (both simulators), top-level bench (12 runs), coverage
       (100% lines and branches), mutants (30 of 30 and 19 of 20),
       gate-level simulation, equivalence, RTL comparison
   * - 92311eb
     - Finding F-3: the delay line's assertions fired from a random start.
     - The assertions start at the edge after the first reset edge
       (simulation only, no cell).
     - ``make unit-delay-checks``, as above

After these changes synthesis gives 41,433 cells (4,885 registers) against
41,628. The outline stays as frozen above, and the floorplan now takes it
from the configuration instead of sizing it from each netlist
(utilization 52.0% at the floorplan).
