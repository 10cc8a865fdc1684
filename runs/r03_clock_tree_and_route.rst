=====================================
r03: clock trees, routing and GDS
=====================================

The placed block of r02 was taken through the clock trees, repair at both
corners, global and detailed routing and the GDS merge (``make final``,
eight threads, about 2.5 minutes to the routed database and 50 s for the
GDS). Eight runs were made; the ones that decided something are below.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Change
     - Setup WNS
     - Hold WNS
     - GR overflow edges
     - DRC
   * - r03.1
     - cts
     - first tree, SRAM clock pins hung on the nearest register leaf
     - +107.8
     - +10.1
     -
     -
   * - r03.4
     - route
     - failed: no LVT fillers in the filler list
     -
     -
     - 16
     -
   * - r03.5
     - route
     - fillers of both flavours
     - +78.7 (global route)
     - +10.0
     - 9
     - 6
   * - r03.6
     - place to route
     - SRAM rows 11.28 um apart
     - +86.5
     - +7.6
     - 9
     - 0
   * - r03.8
     - cts to route
     - shift mode timed and repaired in the flow
     - +84.6
     - +12.8 func, +8.2 shift
     - 11
     - 0

Run r03.5 left six M4 spacing markers, one between each pair of stacked
SRAMs. The macro's M4 obstruction covers the whole macro, so two macros of
a column need 72 nm of M4 spacing, and rows 11.232 um apart left 32 nm. The
floorplan now reads the spacing from the technology LEF and sets the pitch
of a column to 11.28 um. The outline did not change.

Before r03.8 the flow timed only the functional mode, in which the scan
inputs are held by case analysis. Shift hold then failed by 25.8 ps at the
fast corner and 40.0 ps at the slow one on six ``scan_in`` endpoints. The
clock-tree and route stages now load both modes.

Figures of r03.8 on the extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func, slow
     - +84.6
     - +40.3
   * - func, fast
     - +440.9
     - +12.8
   * - shift, slow
     - +508.7
     - +21.9
   * - shift, fast
     - +824.7
     - +8.2

TNS is 0 everywhere. The router left 0 violations and 0 opens. Nothing is
above M7 and no M7 wire lies in the reserved stripes. The block has 46,462
cells (6,773 um2, 55% utilization, no SLVT). ``clk_core`` reaches its
registers in 189 to 216 ps at the slow corner, port registers lie within
7.4 ps of the mean, and the SRAM clock pins are 3 to 20 ps after it. The
largest clock-pin slew is 41 ps at the slow corner.

Global routing reports 11 gcell edges one track over the router's adjusted
capacity, all over the SRAM bank, where the SRAM grid's M5 to M8 via stacks
leave 1 to 6 M6 tracks per gcell. None is over the real capacity and
detailed routing is clean, but the overflow is not zero; the cure would be
in the SRAM grid. The kit has no GDS of ``fakeram_32x46``, so the merged GDS
holds the eight macros as empty cells.
