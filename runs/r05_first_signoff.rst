================================
r05: first whole sign-off run
================================

The sign-off command ran once on the routed block of r04 (RTL at 9954ec8,
layout at 503f7f4, configuration at 9d39c06), with
``signoff run signoff/dsfec.toml``. It took about 16 minutes and ended
SIGNOFF FAIL with 26 checks passed and three failed: crossings, drc and
record. Antenna, levels, faults, frozen and rebuilt did not apply.

.. code-block:: text

   FAIL  crossings    1 of 2 items passed, 141 s
           fail unlisted/func: 1398 crossings with no [[crossing]] entry
   FAIL  drc          3 of 5 items passed, 773 s
           fail rule/M6.W.2: 7 of 'Max. vertical width of M6 : 640nm'
           fail rule/V6.S.1-2-3: 6134 of 'Min. spacing between V6 : 45nm'
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dsfec

.. list-table:: Main figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +85.9 ps
   * - Hold slack, func, FF
     - +12.7 ps
   * - Hold slack, shift, FF
     - +13.8 ps
   * - Clock skew, clock latency (clk_core, SS)
     - 27.1 ps, 203.5 ps
   * - Port register skew
     - 6.6 ps
   * - Clock pin slew
     - 31.3 ps
   * - Static IR drop
     - 2.67% (18.7 mV)
   * - Power (workload, TT)
     - 48.4 mW, of which 35.5 mW in the macros
   * - Lines and branches covered
     - 100% and 100%
   * - Mutants caught
     - 93.3% of all, 85.0% of control (5 survivors)
   * - Router violations
     - 0
   * - Synthesized cells
     - 41,620
   * - Bench figures
     - ``bench_line_mbps`` 24,883.2, ``bench_latency_cycles`` 102

The crossings had no entries yet. They are now listed with their reasons
(commit 172f4c2), and ``--only crossings`` passes 10 of 10.

The drc markers come from the power grid. The rails join the M9 straps by
via stacks that carry the default V6 arrays, whose cuts stand closer than
the deck's 45 nm, and the stacks over the SRAM columns leave M6 pads wider
than the 640 nm that M6 allows. The rest of the deck's markers (39,249 in
15 rules) are ones that stock blocks break too and are not judged.

The record check fails until a run is recorded with ``--record``. The
macro's Liberty view is typical only, so paths through ``fakeram_32x46`` are
estimates, and its power and the IR drop rest on the 2 mW per macro that
the specification gives.
