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
