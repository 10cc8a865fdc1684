=============================
r07: sign-off passes
=============================

After the grid fix (r06) the whole sign-off failed only on electrical:
``scan_in[7]`` met a scan flop with no buffer. The scan inputs are held by
case analysis in the functional mode, which the port buffering passes over,
and earlier layouts had got hold buffers there by chance. Each scan input
now gets its buffer by hand (commit 57dbd8e), and the block was rebuilt with
``make final``. The whole sign-off then ran with
``signoff run signoff/dsfec.toml --record`` (16 minutes) and ended SIGNOFF
PASS; ``runs/signoff.csv`` holds its recorded figures. The scan flush, the
reset check, the target checks and the equivalence of the routed netlist
passed on the same layout.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 57 s
   PASS  placement    4 of 4 items passed, 58 s
   PASS  structure    6 of 6 items passed, 70 s
   PASS  grid         7 of 7 items passed, 80 s
   PASS  design       14 of 14 items passed, 83 s
   PASS  bench        17 of 17 items passed, 126 s
   PASS  macros       7 of 7 items passed, 127 s
   PASS  crossings    10 of 10 items passed, 161 s
   PASS  coverage     3 of 3 items passed, 174 s
   PASS  equiv        6 of 6 items passed, 180 s
   PASS  parasitics   3 of 3 items passed, 296 s
   PASS  electrical   13 of 13 items passed, 296 s
   PASS  slack        36 of 36 items passed, 302 s
   PASS  corners      11 of 11 items passed, 306 s
   PASS  lvs          7 of 7 items passed, 369 s
   PASS  rtl          7 of 7 items passed, 503 s
   PASS  routing      6 of 6 items passed, 569 s
   PASS  clocks       22 of 22 items passed, 622 s
   PASS  constrained  19 of 19 items passed, 622 s
   PASS  exceptions   3 of 3 items passed, 622 s
   PASS  sdc          24 of 24 items passed, 622 s
   PASS  gatesim      24 of 24 items passed, 653 s
   PASS  drc          3 of 3 items passed, 688 s
   PASS  mutants      2 of 2 items passed, 719 s
   PASS  power        5 of 5 items passed, 827 s
   PASS  ir           2 of 2 items passed, 946 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dsfec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Worst slack by mode and corner, in ps (TNS 0 everywhere)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +76.1
     - +39.7
   * - func
     - TT
     - +391.8
     - +22.2
   * - func
     - FF
     - +468.9
     - +11.6
   * - shift
     - SS
     - +537.4
     - +35.2
   * - shift
     - TT
     - +729.1
     - +21.1
   * - shift
     - FF
     - +838.0
     - +12.4

Global routing of this layout ended with 6 gcell edges over the router's
adjusted capacity, all over the SRAM bank and none over the real capacity;
detailed routing left 0 violations.

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +76.1 ps
   * - Setup slack, shift, SS
     - +537.4 ps
   * - Hold slack, func, FF
     - +11.6 ps
   * - Hold slack, shift, FF
     - +12.4 ps
   * - Clock skew, latency (clk_core, SS)
     - 24.5 ps, 206.1 ps
   * - Port register skew
     - 9.6 ps
   * - Clock pin slew
     - 28.3 ps
   * - Static IR drop (worst rail)
     - 1.99% (13.9 mV)
   * - Power at TT, workload
     - 48.4 mW (35.5 mW macros, 1.04 mW leakage)
   * - DRC markers judged
     - 0 (26,675 in rules that stock blocks also break)
   * - Router violations
     - 0
   * - Cells placed, cell area, utilization
     - 44,655, 6,194 um2, 54.8%
   * - Lines and branches covered
     - 100%, 100%
   * - Mutants caught
     - 100% of 30, 95% of 20 in control (survivor 102)
   * - Bench
     - 24,883.2 Mb/s, latency 102 cycles

The figures that rest on the macro's typical-only Liberty view (paths
through ``fakeram_32x46``, its power, and through that the IR drop) are
estimates. The deck ran on 36 of the die's 150 windows, as the command
chooses. The remaining survivor changes only macro reads that no output
uses (see the bench history in commit 9d76972).

``make signoff`` was then run in a clean checkout of commit a5359c3 with an
empty home folder. It rebuilt the block from synthesis to GDS with the same
flow figures (setup +61.8 ps and hold +11.7 ps in the flow's own report),
passed the routed equivalence, the scan flush, the reset check and the
target checks, and the sign-off ended SIGNOFF PASS with ``record`` passing
17 of 17 against ``runs/signoff.csv`` (18 minutes in all; lock was not
applicable there because the checkout had no locked copy beside it).
