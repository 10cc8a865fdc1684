=====================================================================
r17: release 1.7, the reset handling of the FIFO and ring toggles mended
=====================================================================

Two faults of the input FIFO's reset handling were seen at the ports after
release 1.6. Words written before the write side heard of a core reset of
three or four cycles reached delineation after the reset, and a short core
reset at the end of a word reset left the read pointer out of step with a
write pointer reset at the word reset's last edge. Both had one cause: the
read side stopped following the synchronized write pointer as soon as its
own in-reset flags fell, before the effects of the reset on the write side
had crossed. The ring's two handshake toggles followed the same pattern and
shared the fault.

Fix
===

A core reset now raises a hold to the write side, which blocks writes while
it sees the core's reset or the hold and acknowledges the block once it is
out of word reset. The core drops the hold when the acknowledge arrives and
goes on discarding, with the level shown as 0, until the acknowledge has
fallen (464ced9). The ring's counter-copy seen flop follows for three ring
edges after a ring reset, the core sends no copy request until it hears
that the first has passed, and the core's threshold seen flop follows for
two core cycles after the ring's in-reset flag falls.

The new unit bench of the FIFO (``make unit-fifo-reset``, 48 phases, core
resets of 3 to 20 cycles and the issue's overlap of the two resets, both
grades, both simulators) passes, and fails on the FIFO before the mend
(``unit-fifo-reset-before``): case 1 failed 192 of 192 trials with
three-cycle resets in both grades, case 2 failed at every lead with
three-cycle resets. The counter-copy bench's new cases fail on the ring
before the mend (1072 of 1944 count-toggle trials, 59 threshold trials,
with and without a split of the synchronizers) and pass after it.

Layout
======

The whole flow was run again from synthesis. The first layout (464ced9's
flow) met timing but clocked the macros up to 44.4 ps after their
registers at SS, against the specification's 30 ps: the tree had given the
net the macro gates hang on a BUFx4 that drove one buffer, and the eight
gates and their wire made it slow. The clock tree stage now swaps that
driver to BUFx12f (9612e8d). A trial of the clock tree stage alone gave
11.4 ps, and the routed block 12.6 ps at SS and 8.8 ps at FF.

At global route the first routes overflowed 1,051 gcell edges and the
extra passes left none above the adjusted capacity (tightest 98%, 22.2% of
tracks in use). Setup on the global routes read +63.0 ps, detailed routing
ended with 0 violations, and the hold repair added 16 cells and rerouted
33 nets.

.. image:: ../doc/layout.png
   :alt: routed release 1.7

Figures
=======

The sign-off of the development build of 144d557's layout (commit
9612e8d's flow, views of dba6043) gave:

.. code-block:: text

   SIGNOFF PASS dsfec: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: ... synth_cells=38751 ... cell_area_um2=6140.8 wire_length_um=2.2071e+05 power_mw=32.093
            period_ns=0.98923 setup_slack_ns=0.12702 hold_slack_ns=0.010983 ...
   exit 0 in 1055 s

.. list-table::
   :header-rows: 1

   * - Figure
     - r16 (release 1.6)
     - r17 (release 1.7)
   * - Setup at SS, sign-off
     - +125.3 ps
     - +127.0 ps
   * - Setup at SS with the reserve load (floor +10 ps)
     - +75.2 ps on 8,899 nets
     - +69.2 ps on 8,923 nets
   * - Hold at FF, sign-off
     - +11.6 ps
     - +11.0 ps (+12.20 ps in ``targets``)
   * - Macro clock pins against their registers, SS / FF
     - 14.0 / 9.8 ps
     - 12.6 / 8.8 ps (slew 22.7 ps)
   * - ``power_mw``
     - 32.046 mW
     - 32.093 mW
   * - IR under the top's feed at SS, VDD / VSS
     - 1.23 / 1.50%
     - 1.23 / 1.92%
   * - IR in sign-off
     - 0.60%
     - 1.71% (12.0 mV)
   * - Cells after routing (flow), LVT, SLVT
     - 45,047, 5,111, 0
     - 44,549, 5,994, 0
   * - Synthesized cells
     - 39,334
     - 38,751

The ten worst setup ends at SS after routing are the FIFO level compare
into delineation's outstanding count (+123.0 and +125.4 ps) and the Chien
stage's word-0 sums (+125.3 to +134.9 ps), with one syndrome path (+133.9
ps), as in r16.

What was run and what was not
=============================

In the same build: equivalence of the routed netlist (EQUIVALENT), the
unit benches with every failing case, status timing and cycle count with
their cases, ``make grade-proofs`` (the 855.36 MHz grade equal to release
1.5's RTL with the mended ``in_fifo.sv`` and ``reg_ring.sv``), reserve
timing, targets, macro edges, scan flush, reset-X, spares, port buffers,
floorplan and the views. ``make release`` on this build gave "SIGNOFF PASS dsfec: 30
passed", and ``.ci/run`` passed (exit 0) in a fresh clone of 144d557 with
an empty ``HOME``. A make signoff from a clean checkout was
not run: the session's time did not allow its two hours. The sign-off's
``ir`` rose from 0.60% to 1.71% and the report's VSS figure from 1.50% to
1.92% of its 2.0% share; the worst VSS point is a ``clk_core`` tree buffer
near (91.8, 53.5) um, which was not looked into.
